# A clock-path slew limit of 20 ps, far under what any tree of this block
# reaches; the clock-tree check must fail on it.
set_max_transition -clock_path 20 [all_clocks]
