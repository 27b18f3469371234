# Tool commands
#
# Every command that the flow runs is named here, so that a change of tool
# touches this file and the scripts beside it only.

THREADS ?= 8

# Synthesis
SYNTH_TOOL    := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
export SYNTH_THREADS = $(THREADS)
SYNTH_RUN     = $(SYNTH_TOOL) --run-record $(1)/synth.run.json $(SYNTH_SCRIPT)
SYNTH_SUMMARY = grep -h "FLOW-040"

# Place and route, with OpenROAD's commands
PNR_TOOL      := laypnr
PNR_RUN       = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit
export PNR_HOOKS = tools/pnr_hooks.tcl
export TOP_HOOKS = tools/top_hooks.tcl
export ECO_HOOKS = tools/eco_hooks.tcl
export TIMER_HOOKS = tools/timer_hooks.tcl

# Pictures of a DEF
VIEW_RUN      = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# Hand-off parasitics from a routed DEF. The layout tool's own extraction
# read back up to 12 ps short of sign-off's setup slack at the top.
SPEF_RUN      = openroad -threads $(THREADS) -no_splash -exit

# Equivalence of a level's netlist with its RTL
EQUIVALENCE_TOOL := eqcheck
EQUIVALENCE_RUN  = tools/eqcheck_level.sh

# Simulation
SIM_TOOL      := poppy

# Versions, as each tool prints them
TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) --version; $(EQUIVALENCE_TOOL) --version; $(SIM_TOOL) --version; openroad -version

# GDS merge of a DEF with the cells' layouts, by the flow's own scripts
GDS_TECH_WRITE = $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py
GDS_MERGE      = klayout -zz -r $(FLOW_HOME)/util/def2stream.py
