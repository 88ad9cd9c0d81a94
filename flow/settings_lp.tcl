# Settings of the power-recovered 1.0 GHz part that differ from flow/settings.tcl

# The 24 macro clock gates stand beside their macros' clock pins, so that
# each gated net is short and the tree reaches the gate, not the macro.
set ::setting(macro_gates_at_pins) 1

# Each gate drives its macro's clock pin, 25 fF, with no tree below it. The
# gates came out of synthesis as ICGx1, whose edges there were 390 to 490 ps
# at SS (trial 1); ICGx8DC gives 50 ps, in line with the tree's 60 ps aim.
set ::setting(macro_gate_cell) ICGx8DC_ASAP7_75t_R

# With ideal clocks the gate's clock arrives with the registers', although
# the built tree clocks it ahead of the macro pin by its own delay and the
# gated net, about 20 to 30 ps at SS. The placed stages take 30 ps off its
# arrival so that the enable paths are repaired for that loss.
set ::setting(macro_gate_clock_latency) -30

# Hold padding in LVT and RVT only. SLVT stays for setup paths that LVT
# cannot close, as the Vt plan says.
set ::setting(hold_repair_slvt) 0

# Power recovery after post-route repair. Routing took 20 to 45 ps from the
# worst internal paths at 1.0 GHz, so cells are made smaller only where
# 40 ps of setup slack remain.
set ::setting(power_recovery_margin) 40
