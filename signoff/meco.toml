# Revision 1.2: CTRL.stash_disable, made in metal on the spare cells of the
# kit-update ECO's routed layout

name = "beamish_tph-meco"

# The RTL and bench of revision 1.2, a patched copy that make writes
[vars]
design = "eco/design_1_2.json"

# Revision 1.2 synthesized on the updated kit
[files]
synth = "build/meco/syn/beamish_tph.v"
def = "build/meco/route/beamish_tph.def"
gds = "build/meco/route/beamish_tph.gds"

# Updated kit, as for the kit-update ECO
[[corner]]
name = "SS"
role = "slow"
lib = [
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_*",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_*",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_*",
]
rcx = "build/kit/platforms/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = [
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_TT_*",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_*",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_TT_*",
]
rcx = "build/kit/platforms/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = [
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_FF_*",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_FF_nldm_211120.*",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_FF_nldm_22*",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_FF_nldm_FAKE.*",
    "build/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_FF_*",
]
rcx = "build/kit/platforms/asap7/rcx_patterns.rules"

# Against the kit-update ECO's routed layout: a metal-only change
# The change's wires and vias stay on M1 to M4 (V1 to V3), so every layer
# above is frozen. The used spare flop joins clock leaf 170, which is the
# one change to the clock tree.
[frozen]
start = "build/eco/route/beamish_tph.def"
keep = ["base_layers", "outline", "pins", "pin_order", "ports", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_c29_dff0"]
reason = "revision 1.2 is made in metal on spare cells, with every cell, pin and mask above M4 of release 1.1 kept; the spare flop spare_c29_dff0 becomes CTRL.stash_disable and gains clock leaf clknet_leaf_170_clk_core"
