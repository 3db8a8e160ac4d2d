# Tool commands of the flow, included by the root Makefile

# Thread count is fixed so that every run repeats exactly
THREADS := 8

# Synthesis: the script takes the level and the output folder
SYNTH := gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Place and route: OpenROAD scripts, one per stage
PNR := laypnr
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS) -log

# Hooks sourced by the stage scripts where a file of the stage's name exists
STAGE_HOOKS := tools/hooks

# Simulation: four-state runs from a file list; gate netlists run without specify blocks or timing checks
SIM := poppy
SIM_RUN = $(SIM) sim
SIM_TOP := --top
SIM_GATES := -nospecify -notimingchecks

# Equivalence
EQUIV := eqcheck

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version; $(SIM) --version; $(EQUIV) --version
