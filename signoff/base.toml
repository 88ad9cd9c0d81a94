[files]
synth = "build/syn/beamish_tph.v"
def = "build/route/beamish_tph.def"
gds = "build/route/beamish_tph.gds"

[vars]
design = "design.json"
