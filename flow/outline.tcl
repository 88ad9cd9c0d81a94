# Die outline in um, frozen at RTL freeze
set die_width 207.360
set die_height 122.040
