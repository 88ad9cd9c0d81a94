# Tool commands, kept here so that the rest of the build names no tool

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Synthesis: $(SYNTHESIZE) OUT THREADS [PARAMETER=VALUE ...]
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTHESIZE_VERSION = gatesyn --version

# Placement and routing take OpenROAD's command line and Tcl
PLACE_ROUTE_EXE = /usr/local/bin/laypnr
PLACE_ROUTE = $(PLACE_ROUTE_EXE) -exit -no_splash

# Simulation, four-state and through Verilator
SIMULATE = poppy sim
SIMULATE_VERILATOR = poppy verilate

# Equivalence: $(CHECK_EQUIVALENCE) NETLIST OUT STAGES THREADS
CHECK_EQUIVALENCE = bash tools/equiv.sh

# Equivalence of two netlists in functional mode: $(CHECK_NETLISTS) GOLDEN REVISED OUT THREADS
CHECK_NETLISTS = bash tools/equiv_netlists.sh
