#==============================================================================
# tools.mk  Commands of the synthesis, layout, simulation and proof tools
#==============================================================================

# Synthesis
SYNTH         = gatesyn
SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_VERSION = gatesyn --version

# Equivalence of a netlist with the RTL
EQUIV         = tools/equiv.sh
EQUIV_VERSION = eqcheck --version
EQUIV_FILES   = tools/equiv.sh tools/equiv.yaml

# Place and route
PNR           = laypnr -threads 8 -no_splash -exit
PNR_VERSION   = laypnr --version

# Simulation
SIM           = poppy sim
SIM_VERILATE  = poppy verilate
SIM_VERSION   = poppy --version

# Bench runs in four states, and a start from random register values
SIM_BENCH        = $(SIM) --top $(TOP) --seed $(SEED) +notimingchecks
SIM_RANDOM_START = --two-state=random:$(SEED) --two-state-module $(DUT)

# Short runs of the project's own checks, filled in by the check scripts
SIM_RUN          = $(SIM) -f {files} --top {top} --seed {seed}
