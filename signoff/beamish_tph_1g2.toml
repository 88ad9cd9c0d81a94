# beamish_tph_1g2: the 1.2 GHz speed grade, revision 1.2's function on the
# updated kit, in the 1.0 GHz part's outline and pins

include = ["signoff/beamish_tph_1g2.limits.toml", "signoff/common.toml"]

# The RTL and bench of revision 1.2, a patched copy that make writes; the
# bench runs at a 0.834 ns core clock and a 10.008 ns APB clock (see the
# specification, "Speed grade at 1.2 GHz")
design = "eco/design_1g2.json"

[files]
synth = "build/1g2/syn/beamish_tph.v"
def = "build/1g2/route/beamish_tph.def"
gds = "build/1g2/route/beamish_tph.gds"

[[mode]]
name = "func"
sdc = ["constraints/1g2/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1g2/shift.sdc"]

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

# Against the kit-update ECO's routed layout: a new implementation in the
# same slot
[frozen]
start = "build/eco/route/beamish_tph.def"
keep = ["outline", "pins", "pin_order", "ports"]
reason = "the 1.2 GHz part drops into the 1.0 GHz part's slot in each root port, so its die outline, pins, pin order and ports are release 1.1's; its cells, placement, clock tree and wiring are its own"
