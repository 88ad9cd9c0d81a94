# Bad input: the functional constraints with a slew limit of 5 ps on the
# scan_en port, whose net repair may not touch, so the post-route stage must
# stop on it

source [file join [file dirname [info script]] .. .. constraints func.sdc]
set_max_transition 5 [get_ports scan_en]
