# PLATFORM
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# THREADS
SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 8
EQUIVALENCE_THREADS ?= 4

# SYNTHESIS
# $(SYNTHESIZE) FILE_LIST SDC OUT_DIR: gatesyn runs tools/synth.tcl and writes
# OUT_DIR/slrx.v, the stages and hints for equivalence, and its reports.
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTHESIZE_ARGS = $(SYNTH_THREADS)
SYNTHESIS_TOOL = tools/synth.tcl

# LAYOUT
# $(LAYOUT) SCRIPT: laypnr runs a script of OpenROAD commands.
LAYOUT = laypnr -exit -no_splash -threads $(LAYOUT_THREADS)

# PICTURES
# laypnr draws no picture, so OpenROAD's viewer renders the DEF off screen.
VIEWER = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash

# EQUIVALENCE
# $(EQUIVALENCE) rtl FILE_LIST NETLIST HINTS_DIR WORK_DIR: eqcheck proves the
# synthesized netlist against gatesyn's reference of the RTL.
# $(EQUIVALENCE) layout SYNTHESIZED PLACED WORK_DIR: eqcheck proves the placed
# and stitched netlist against the synthesized one.
EQUIVALENCE = tools/equivalence.sh
EQUIVALENCE_BUDGET ?= 2400
export EQUIVALENCE_THREADS EQUIVALENCE_BUDGET
EQUIVALENCE_TOOL = tools/equivalence.sh tools/netlist_without_port.py
