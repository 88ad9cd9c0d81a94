[files]
synth = "build/eco/syn/beamish_tph.v"
def = "build/eco/route/beamish_tph.def"
gds = "build/eco/route/beamish_tph.gds"
