# Tool commands, included by the Makefile and the layout stages

# Synthesis: $(SYNTH) TOP OUT_DIR SDC RTL_FILES..
SYNTH = gatesyn tools/synth.tcl

# Place and route: $(PNR) SCRIPT, with OpenROAD's commands
PNR = laypnr -no_init -no_splash -threads 4 -exit
PNR_EXE = $(shell command -v laypnr)

# Simulation in four states from all X, kit cells on their functional models: $(SIM) TOP FILES..
SIM = tools/simulate.sh

# Equivalence of a netlist with the RTL: $(EQUIV) NETLIST STAGES WORK_DIR TOP RTL_FILES..
EQUIV = tools/eqcheck.sh

# Gate netlist of a layout DEF: DEF=.. NETLIST=.. $(DEF_NETLIST)
DEF_NETLIST = $(PNR) tools/def_netlist.tcl

# Pictures, which the place and route tool does not draw
OPENROAD = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit
