# beamish_tph_compact: the power-recovered part's RTL with the backlog drain,
# laid out in a smaller outline, with release 1.1's ports and pin order

include = ["signoff/beamish_tph_compact.limits.toml", "signoff/common.toml"]

# The power-recovered part's RTL with eco/latency_drain.patch after it, a
# copy that make writes, and that part's bench
design = "$design"

[vars]
design = "eco/design_compact.json"

[files]
synth = "build/compact/syn/beamish_tph.v"
def = "build/compact/route/beamish_tph.def"
gds = "build/compact/route/beamish_tph.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# Against the kit-update ECO's routed layout: a smaller outline with the same
# ports and the same order of pins along each edge
[frozen]
start = "build/eco/route/beamish_tph.def"
keep = ["ports", "pin_order"]
reason = "the root port's integration keeps its channel order, so the compact part has release 1.1's ports and the same pins, in the same order, along each edge; its outline, pin positions, cells, placement, clock tree and wiring are its own"

# Table slots against a steady TH-set stream to one bank, with extra lines
# placed around each access's tlp_ready drop
[[extra_bench]]
top = "slot_made_tb"
files = ["macros/fakeram7_256x32.v", "macros/fakeregfile_128x64.v", "tests/slot_made_tb.sv"]
plusargs = ["+test=slot_made"]

# Round-robin order of queue heads, also around a cycle that a fresh line
# takes ahead of them
[[extra_bench]]
top = "round_robin_tb"
files = ["macros/fakeram7_256x32.v", "macros/fakeregfile_128x64.v", "tests/round_robin_tb.sv"]
plusargs = ["+test=round_robin"]

# Mutants in the modules that the power-recovered part's patch, the drain
# patch and the fresh-line patch change; the others are revision 1.2's as they
# stand, and its configuration draws mutants from them.
[[mutants.keep]]
module = "tph_reset_sync"
reason = "unchanged from revision 1.2, whose mutants are drawn in its own run"

[[mutants.keep]]
module = "tph_apb_regs"
reason = "unchanged from revision 1.2, whose mutants are drawn in its own run"

[[mutants.keep]]
module = "tph_core_regs"
reason = "unchanged from revision 1.2, whose mutants are drawn in its own run"

[[mutants.keep]]
module = "tph_issue_queue"
reason = "unchanged from revision 1.2, whose mutants are drawn in its own run"

[[mutants.keep]]
module = "tph_rsp"
reason = "unchanged from revision 1.2, whose mutants are drawn in its own run"

[[mutants.keep]]
module = "tph_retire"
reason = "unchanged from revision 1.2, whose mutants are drawn in its own run"
