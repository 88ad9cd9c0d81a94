# The kit-update ECO: the routed base with the withdrawn cells replaced,
# repaired and routed again under the updated kit

name = "beamish_tph-eco"

[vars]
design = "design.json"

# The frozen RTL synthesized on the updated kit: the base's synthesized
# netlist holds withdrawn cells that the updated Liberty no longer describes.
# make eco-equiv proves the ECO netlist equal to the base's as well.
[files]
synth = "build/eco/syn/beamish_tph.v"
def = "build/eco/route/beamish_tph.def"
gds = "build/eco/route/beamish_tph.gds"

# Updated kit
# Liberty without the withdrawn cells and extraction rules with the new
# wire capacitance, from the copy that eco/kit_update.py builds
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

# The kit holds a second SIMPLE RVT FF library (250407) with some of the
# same cells; the base's corner takes the 211120 one, and so does this.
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

# Against the routed base
# Left out, each because the ECO must change it: netlist (withdrawn cells
# are swapped and the adders rebuilt), placement (wider XOR and XNOR cells
# and repair's cells are legalized into the gaps) and base_layers (the
# touched nets are routed again).
[frozen]
start = "build/route/beamish_tph.def"
keep = ["outline", "pins", "pin_order", "ports", "clock_tree"]
reason = "the ECO keeps the floorplan, the pins and the clock tree of the routed base"
