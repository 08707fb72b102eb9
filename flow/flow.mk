BUILD ?= build
SIGNOFF ?= signoff
PYTHON ?= python3
EARLY_JOBS ?= 4

include tools/tools.mk

# FOLDERS AND INPUTS
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
STAMP_DIR := $(FLOW_DIR)/stamps
EQUIVALENCE_DIR := $(FLOW_DIR)/equivalence
RTL_FILE_LIST ?= rtl/files.f
FUNC_SDC := constraints/slrx_func.sdc
SHIFT_SDC := constraints/slrx_shift.sdc

RTL_SOURCES = $(shell grep -v '^\s*\(#\|$$\)' $(RTL_FILE_LIST))
LAYOUT_COMMON = flow/settings.tcl flow/setup.tcl flow/scan_cells.tcl tools/tools.mk $(FUNC_SDC)
LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(abspath $(FLOW_DIR)) FLOW_SDC=$(abspath $(FUNC_SDC))
# From the clock tree on, both corners are loaded and shift hold is repaired.
ROUTE_ENV = $(LAYOUT_ENV) FLOW_CORNERS="slow fast" FLOW_SHIFT_SDC=$(abspath $(SHIFT_SDC))
ROUTE_COMMON = $(LAYOUT_COMMON) $(SHIFT_SDC)

.PHONY: synth floorplan place cts groute route final gds ci-flow flow-checks flow-checks-bad equivalence early-signoff FORCE

synth: $(SYNTH_DIR)/slrx.v
floorplan: $(FLOW_DIR)/2_scan.odb
place: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.png
cts: $(FLOW_DIR)/4_cts.odb
groute: $(FLOW_DIR)/5_1_groute.odb
route: $(FLOW_DIR)/5_route.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds

# CONTENT STAMPS
# A stage's stamp holds the checksums of its inputs and is rewritten only when
# they change, so that a stage runs again on new content, never on a new date.
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# A stage writes its log beside its results and shows the end of it on failure.
define run_logged
$(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# SYNTHESIS
$(STAMP_DIR)/synth.sum: $(RTL_FILE_LIST) $(RTL_SOURCES) $(SYNTHESIS_TOOL) $(FUNC_SDC) tools/tools.mk FORCE
	$(stamp)

$(SYNTH_DIR)/slrx.v: $(STAMP_DIR)/synth.sum
	rm -rf $@ $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	mkdir -p $(SYNTH_DIR)
	$(call run_logged,$(SYNTHESIZE) $(RTL_FILE_LIST) $(FUNC_SDC) $(SYNTH_DIR) $(SYNTHESIZE_ARGS),$(SYNTH_DIR)/synth.log)

# FLOORPLAN
$(STAMP_DIR)/floorplan.sum: $(SYNTH_DIR)/slrx.v flow/floorplan.tcl flow/pdn.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)

$(FLOW_DIR)/1_floorplan.odb: $(STAMP_DIR)/floorplan.sum
	rm -f $@
	mkdir -p $(FLOW_DIR)
	$(call run_logged,$(LAYOUT_ENV) FLOW_NETLIST=$(abspath $(SYNTH_DIR)/slrx.v) $(LAYOUT) flow/floorplan.tcl,$(FLOW_DIR)/1_floorplan.log)

# SCAN FLOPS
$(STAMP_DIR)/scan.sum: $(FLOW_DIR)/1_floorplan.odb flow/scan_swap.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)

$(FLOW_DIR)/2_scan.odb: $(STAMP_DIR)/scan.sum
	rm -f $@
	$(call run_logged,$(LAYOUT_ENV) FLOW_DB=$(abspath $(FLOW_DIR)/1_floorplan.odb) $(LAYOUT) flow/scan_swap.tcl,$(FLOW_DIR)/2_scan.log)

# FIRST PLACEMENT AND SCAN CHAINS
$(STAMP_DIR)/global.sum: $(FLOW_DIR)/2_scan.odb flow/place_global.tcl flow/scan_stitch.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)

$(FLOW_DIR)/3_2_stitch.odb: $(STAMP_DIR)/global.sum
	rm -f $@
	$(call run_logged,$(LAYOUT_ENV) FLOW_DB=$(abspath $(FLOW_DIR)/2_scan.odb) $(LAYOUT) flow/place_global.tcl,$(FLOW_DIR)/3_global.log)

# TIMING-DRIVEN PLACEMENT
$(STAMP_DIR)/place.sum: $(FLOW_DIR)/3_2_stitch.odb flow/place_timing.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)

$(FLOW_DIR)/3_place.odb: $(STAMP_DIR)/place.sum
	rm -f $@
	$(call run_logged,$(LAYOUT_ENV) FLOW_DB=$(abspath $(FLOW_DIR)/3_2_stitch.odb) $(LAYOUT) flow/place_timing.tcl,$(FLOW_DIR)/3_place.log)

$(FLOW_DIR)/3_place.png: $(FLOW_DIR)/3_place.odb flow/picture.tcl
	$(call run_logged,PICTURE_DEF=$(abspath $(FLOW_DIR)/3_place.def) PICTURE_PNG=$(abspath $@) $(VIEWER) flow/picture.tcl,$(FLOW_DIR)/3_place_picture.log)

# CLOCK TREE
$(STAMP_DIR)/cts.sum: $(FLOW_DIR)/3_place.odb flow/cts.tcl flow/scan_order.tcl $(ROUTE_COMMON) FORCE
	$(stamp)

$(FLOW_DIR)/4_cts.odb: $(STAMP_DIR)/cts.sum
	rm -f $@
	$(call run_logged,$(ROUTE_ENV) FLOW_DB=$(abspath $(FLOW_DIR)/3_place.odb) $(LAYOUT) flow/cts.tcl,$(FLOW_DIR)/4_cts.log)

# SHIFT HOLD
$(STAMP_DIR)/shift.sum: $(FLOW_DIR)/4_cts.odb flow/shift_hold.tcl $(ROUTE_COMMON) FORCE
	$(stamp)

$(FLOW_DIR)/4_shift.odb: $(STAMP_DIR)/shift.sum
	rm -f $@
	$(call run_logged,$(ROUTE_ENV) FLOW_DB=$(abspath $(FLOW_DIR)/4_cts.odb) $(LAYOUT) flow/shift_hold.tcl,$(FLOW_DIR)/4_shift.log)

# GLOBAL ROUTE
$(STAMP_DIR)/groute.sum: $(FLOW_DIR)/4_shift.odb flow/groute.tcl $(ROUTE_COMMON) FORCE
	$(stamp)

$(FLOW_DIR)/5_1_groute.odb: $(STAMP_DIR)/groute.sum
	rm -f $@
	$(call run_logged,$(ROUTE_ENV) FLOW_DB=$(abspath $(FLOW_DIR)/4_shift.odb) $(LAYOUT) flow/groute.tcl,$(FLOW_DIR)/5_1_groute.log)

# DETAILED ROUTE
$(STAMP_DIR)/route.sum: $(FLOW_DIR)/5_1_groute.odb flow/droute.tcl $(ROUTE_COMMON) FORCE
	$(stamp)

$(FLOW_DIR)/5_route.odb: $(STAMP_DIR)/route.sum
	rm -f $@
	$(call run_logged,$(ROUTE_ENV) FLOW_DB=$(abspath $(FLOW_DIR)/5_1_groute.odb) $(LAYOUT) flow/droute.tcl,$(FLOW_DIR)/5_route.log)

# DECAP, FILL AND RESULTS
$(STAMP_DIR)/final.sum: $(FLOW_DIR)/5_route.odb flow/final.tcl $(ROUTE_COMMON) FORCE
	$(stamp)

$(FLOW_DIR)/final.odb: $(STAMP_DIR)/final.sum
	rm -f $@
	$(call run_logged,$(ROUTE_ENV) FLOW_DB=$(abspath $(FLOW_DIR)/5_route.odb) $(LAYOUT) flow/final.tcl,$(FLOW_DIR)/final.log)

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.odb flow/picture.tcl
	$(call run_logged,PICTURE_ROUTED=1 PICTURE_DEF=$(abspath $(FLOW_DIR)/final.def) PICTURE_PNG=$(abspath $@) $(VIEWER) flow/picture.tcl,$(FLOW_DIR)/final_picture.log)

# GDS
# KLayout streams the DEF and puts the kit's cell layouts under it. The
# memories have only abstracts in the kit, so their cells stay empty.
KLAYOUT ?= klayout
GDS_TECH := $(FLOW_DIR)/gds/slrx.lyt
GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb
	rm -f $@
	mkdir -p $(FLOW_DIR)/gds
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(GDS_TECH) --lef-files $(GDS_LEFS) --reference-dir $(abspath $(FLOW_DIR))
	$(call run_logged,GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=slrx -rd in_def=$(abspath $(FLOW_DIR)/final.def) \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(GDS_TECH)) \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,$(FLOW_DIR)/final_gds.log)
	! grep -q "ERROR" $(FLOW_DIR)/final_gds.log

# HAND-OFF VIEWS
# The chip gets the GDS, a LEF abstract, the final netlist with and without
# supplies, and for each corner a timing view, the extracted parasitics and
# both modes' constraints with every value a number. Each view comes from a
# session of its own on the final database, one corner at a time.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,slrx.gds slrx.lef slrx.v slrx_supplies.v \
  $(foreach corner,$(HANDOFF_CORNERS),slrx_$(corner).lib slrx_$(corner).spef \
  $(foreach mode,$(HANDOFF_MODES),slrx_$(mode)_$(corner).sdc)))
HANDOFF_CHECKS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/model_$(corner).pass \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(mode)_$(corner).pass))
HANDOFF_DB := $(FLOW_DIR)/final.odb
HANDOFF_COMMON := flow/handoff.tcl flow/settings.tcl
HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DB=$(abspath $(HANDOFF_DB)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
  HANDOFF_WORK=$(abspath $(HANDOFF_WORK))
# The read-back reads the views alone, in a session of the same timer that
# wrote them unless another is named.
HANDOFF_TIMER ?= $(LAYOUT)

.PHONY: handoff handoff-check handoff-check-bad
.PRECIOUS: $(HANDOFF_WORK)/model_%.sdc
handoff: $(HANDOFF_VIEWS)
handoff-check: $(HANDOFF_CHECKS)

$(HANDOFF_DIR)/slrx.gds: $(FLOW_DIR)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/slrx.lef $(HANDOFF_DIR)/slrx.v $(HANDOFF_DIR)/slrx_supplies.v &: $(HANDOFF_DB) flow/handoff_abstract.tcl $(HANDOFF_COMMON)
	mkdir -p $(HANDOFF_WORK)
	$(call run_logged,$(HANDOFF_ENV) $(LAYOUT) flow/handoff_abstract.tcl,$(HANDOFF_WORK)/abstract.log)

# The parasitics come from the sign-off extraction, which OpenROAD runs on the
# final DEF, written beside the database.
HANDOFF_EXTRACTOR ?= openroad -exit -no_splash

$(HANDOFF_DIR)/slrx_%.spef: $(HANDOFF_DB) flow/handoff_parasitics.tcl $(HANDOFF_COMMON)
	mkdir -p $(HANDOFF_WORK)
	$(call run_logged,$(HANDOFF_ENV) FLOW_DEF=$(abspath $(FLOW_DIR)/final.def) HANDOFF_CORNER=$* \
	  $(HANDOFF_EXTRACTOR) flow/handoff_parasitics.tcl,$(HANDOFF_WORK)/parasitics_$*.log)

# Each mode's constraints are read with the sign-off helper in force, and
# written back with its values as numbers, beside the slacks they give.
HANDOFF_SDC_INPUTS = $(HANDOFF_DB) $(HANDOFF_DIR)/slrx_%.spef flow/handoff_constraints.tcl flow/handoff_sdc.tcl $(HANDOFF_COMMON)

$(HANDOFF_DIR)/slrx_func_%.sdc: $(FUNC_SDC) $(HANDOFF_SDC_INPUTS)
	$(call run_logged,$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_MODE=func HANDOFF_SDC=$(abspath $<) \
	  $(LAYOUT) flow/handoff_constraints.tcl,$(HANDOFF_WORK)/func_$*.log)

$(HANDOFF_DIR)/slrx_shift_%.sdc: $(SHIFT_SDC) $(HANDOFF_SDC_INPUTS)
	$(call run_logged,$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_MODE=shift HANDOFF_SDC=$(abspath $<) \
	  $(LAYOUT) flow/handoff_constraints.tcl,$(HANDOFF_WORK)/shift_$*.log)

# The timing view is written from the functional constraints without the
# boundary's driving cell, which would otherwise be counted into every arc.
$(HANDOFF_WORK)/model_%.sdc: $(HANDOFF_DIR)/slrx_func_%.sdc
	grep -v "^set_driving_cell" $< > $@

$(HANDOFF_DIR)/slrx_%.lib: $(HANDOFF_DB) $(HANDOFF_DIR)/slrx_%.spef $(HANDOFF_WORK)/model_%.sdc flow/handoff_liberty.tcl $(HANDOFF_COMMON)
	$(call run_logged,$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_SDC=$(abspath $(HANDOFF_WORK)/model_$*.sdc) \
	  $(LAYOUT) flow/handoff_liberty.tcl,$(HANDOFF_WORK)/liberty_$*.log)

# READ-BACK
# The netlist, parasitics and standalone constraints of each mode and corner
# give the same slacks as the database with the project's constraints, and
# the timing view gives each port the slack of the flat block.
HANDOFF_READBACK_INPUTS = $(HANDOFF_DIR)/slrx.v $(HANDOFF_DIR)/slrx_%.spef flow/handoff_readback.tcl $(HANDOFF_COMMON)

$(HANDOFF_WORK)/func_%.pass: $(HANDOFF_DIR)/slrx_func_%.sdc $(HANDOFF_READBACK_INPUTS)
	rm -f $@
	$(call run_logged,$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_MODE=func HANDOFF_SDC=$(abspath $<) \
	  $(HANDOFF_TIMER) flow/handoff_readback.tcl,$(HANDOFF_WORK)/func_$*_readback.log)
	touch $@

$(HANDOFF_WORK)/shift_%.pass: $(HANDOFF_DIR)/slrx_shift_%.sdc $(HANDOFF_READBACK_INPUTS)
	rm -f $@
	$(call run_logged,$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_MODE=shift HANDOFF_SDC=$(abspath $<) \
	  $(HANDOFF_TIMER) flow/handoff_readback.tcl,$(HANDOFF_WORK)/shift_$*_readback.log)
	touch $@

$(HANDOFF_WORK)/model_%.pass: $(HANDOFF_DIR)/slrx_%.lib $(HANDOFF_DIR)/slrx.lef $(HANDOFF_DIR)/slrx.v $(HANDOFF_WORK)/model_%.sdc flow/handoff_model.tcl $(HANDOFF_COMMON)
	rm -f $@
	$(call run_logged,$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_SDC=$(abspath $(HANDOFF_WORK)/model_$*.sdc) \
	  $(HANDOFF_TIMER) flow/handoff_model.tcl,$(HANDOFF_WORK)/model_$*_readback.log)
	touch $@

# Both checks must fail on a bad input: functional constraints of the slow
# corner without their case analysis and with one port budget 30 ps off, and
# the slow timing view read against the fast corner's flat slacks.
HANDOFF_BAD := $(HANDOFF_WORK)/bad

handoff-check-bad: $(HANDOFF_WORK)/func_slow.pass $(HANDOFF_WORK)/model_fast.pass
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	awk '/^set_case_analysis/ { next } /^set_input_delay .* -max / && !done { $$5 += 30; done = 1 } { print }' \
	  $(HANDOFF_DIR)/slrx_func_slow.sdc > $(HANDOFF_BAD)/slrx_func_slow.sdc
	! $(HANDOFF_ENV) HANDOFF_RESULT=$(abspath $(HANDOFF_BAD)) HANDOFF_CORNER=slow HANDOFF_MODE=func \
	  HANDOFF_SDC=$(abspath $(HANDOFF_BAD)/slrx_func_slow.sdc) $(HANDOFF_TIMER) flow/handoff_readback.tcl > $(HANDOFF_BAD)/readback.log 2>&1
	grep -q "^missing: set_case_analysis" $(HANDOFF_BAD)/func_slow_constraints.rpt
	grep -q "^differs: port " $(HANDOFF_BAD)/func_slow_slack.rpt
	! $(HANDOFF_ENV) HANDOFF_RESULT=$(abspath $(HANDOFF_BAD)) HANDOFF_CORNER=fast HANDOFF_MODEL_LIB=$(abspath $(HANDOFF_DIR)/slrx_slow.lib) \
	  HANDOFF_SDC=$(abspath $(HANDOFF_WORK)/model_fast.sdc) $(HANDOFF_TIMER) flow/handoff_model.tcl > $(HANDOFF_BAD)/model.log 2>&1
	grep -q "^HANDOFF MODEL fast FAIL" $(HANDOFF_BAD)/model_fast.rpt

# CI CHECKS
# The placed design fails on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an open supply pin, and then on any miss
# against the floorplan and scan targets.
$(STAMP_DIR)/checks.sum: $(FLOW_DIR)/3_place.odb flow/checks.tcl scripts/check_floorplan.py scripts/check_cells.py $(LAYOUT_COMMON) FORCE
	$(stamp)

$(FLOW_DIR)/checks.pass: $(STAMP_DIR)/checks.sum
	rm -f $@
	$(call run_logged,$(LAYOUT_ENV) FLOW_DB=$(abspath $(FLOW_DIR)/3_place.odb) $(LAYOUT) flow/checks.tcl,$(FLOW_DIR)/checks.log)
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/3_place.def --floorplan-def $(FLOW_DIR)/2_scan.def \
	  --chains $(FLOW_DIR)/scan_chains.rpt --settings flow/settings.tcl
	$(PYTHON) scripts/check_cells.py $(FLOW_DIR)/3_place.v
	touch $@

flow-checks: $(FLOW_DIR)/checks.pass

# Each check must fail on its deliberately bad input.
flow-checks-bad: $(FLOW_DIR)/3_place.odb
	! $(LAYOUT_ENV) FLOW_SDC=$(abspath tests/cases/constraints_bad.sdc) FLOW_DB=$(abspath $(FLOW_DIR)/3_place.odb) \
	  CHECKS_REPORT=$(abspath $(FLOW_DIR)/constraints_bad.rpt) $(LAYOUT) flow/checks.tcl > $(FLOW_DIR)/constraints_bad.log 2>&1
	grep -q "constraint matches nothing: get_ports s_axis_fft_tkeep" $(FLOW_DIR)/constraints_bad.rpt
	! $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def \
	  --floorplan-def tests/cases/floorplan_bad/placed.def --chains tests/cases/floorplan_bad/scan_chains.rpt \
	  --settings flow/settings.tcl > $(FLOW_DIR)/floorplan_bad.log
	grep -q "CHECK FLOORPLAN FAIL" $(FLOW_DIR)/floorplan_bad.log
	! $(PYTHON) scripts/check_cells.py tests/cases/cells_bad.v > $(FLOW_DIR)/cells_bad.log
	grep -q "CHECK CELLS FAIL" $(FLOW_DIR)/cells_bad.log

# EQUIVALENCE
# The synthesized netlist is proved against the RTL, and the placed and
# stitched netlist against the synthesized one.
$(STAMP_DIR)/equivalence_rtl.sum: $(SYNTH_DIR)/slrx.v $(RTL_FILE_LIST) $(RTL_SOURCES) $(EQUIVALENCE_TOOL) tools/tools.mk FORCE
	$(stamp)

$(EQUIVALENCE_DIR)/rtl.pass: $(STAMP_DIR)/equivalence_rtl.sum
	rm -f $@
	mkdir -p $(EQUIVALENCE_DIR)
	$(call run_logged,$(EQUIVALENCE) rtl $(RTL_FILE_LIST) $(SYNTH_DIR)/slrx.v $(SYNTH_DIR)/hints $(EQUIVALENCE_DIR)/rtl,$(EQUIVALENCE_DIR)/rtl.log)
	touch $@

$(STAMP_DIR)/equivalence_layout.sum: $(SYNTH_DIR)/slrx.v $(FLOW_DIR)/3_place.odb $(EQUIVALENCE_TOOL) tools/tools.mk FORCE
	$(stamp)

$(EQUIVALENCE_DIR)/layout.pass: $(STAMP_DIR)/equivalence_layout.sum
	rm -f $@
	mkdir -p $(EQUIVALENCE_DIR)
	$(call run_logged,$(EQUIVALENCE) layout $(SYNTH_DIR)/slrx.v $(FLOW_DIR)/3_place.v $(EQUIVALENCE_DIR)/layout,$(EQUIVALENCE_DIR)/layout.log)
	touch $@

equivalence: $(EQUIVALENCE_DIR)/layout.pass $(EQUIVALENCE_DIR)/rtl.pass

# EARLY SIGN-OFF
$(STAMP_DIR)/early.sum: $(FLOW_DIR)/3_place.odb $(FUNC_SDC) $(SHIFT_SDC) $(wildcard signoff/*.toml design.json) FORCE
	$(stamp)

$(FLOW_DIR)/early.pass: $(STAMP_DIR)/early.sum
	rm -f $@
	$(call run_logged,$(SIGNOFF) run signoff/slrx.toml --early $(FLOW_DIR)/3_place.def -j $(EARLY_JOBS) \
	  --out $(FLOW_DIR)/signoff-early,$(FLOW_DIR)/early.log)
	touch $@

early-signoff: $(FLOW_DIR)/early.pass

# The equivalence proofs and the early sign-off share no input but the placed
# design, so they run side by side.
ci-flow: flow-checks flow-checks-bad
	$(MAKE) --no-print-directory -j3 equivalence early-signoff
