# Die outline in um, frozen at RTL freeze
set die_width 205.200
set die_height 120.690
