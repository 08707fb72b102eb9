SHELL := /bin/bash
PYTHON ?= python3
BUILD := build

include tools/sim.mk
-include flow/flow.mk

RTL_FILES := $(shell cat rtl/files.f)
SIM_MODELS := sim/fakeram7_256x256.v sim/fakeram_256x64.v sim/ICGx2_ASAP7_75t_L.v

.PHONY: test model-test unit-test xcheck xcheck-bad bench mutants coverage ci signoff signoff-scripts signoff-scripts-bad picture

# CI ENTRY
test: ci

ci:
	$(PYTHON) scripts/ci_run.py

# MODEL
model-test:
	cd model && $(PYTHON) -m pytest -q tests

# UNIT BENCHES
UNIT_RUNNERS := $(sort $(wildcard tests/unit/*/run.sh tests/unit/*/run.py))

unit-test:
	@status=0; for runner in $(UNIT_RUNNERS); do \
	  echo "--- $$runner"; \
	  case $$runner in *.py) $(PYTHON) $$runner ;; *) sh $$runner ;; esac || status=1; \
	done; exit $$status

# FOUR-STATE RESET CHECK
xcheck:
	mkdir -p $(BUILD)/xcheck
	$(SIMULATE) $(SIMULATE_FLAGS) $(RTL_FILES) $(SIM_MODELS) tests/xcheck/slrx_reset_xcheck_tb.sv --top slrx_reset_xcheck_tb | tee $(BUILD)/xcheck/xcheck.log
	grep -q "XCHECK PASS" $(BUILD)/xcheck/xcheck.log

xcheck-bad:
	mkdir -p $(BUILD)/xcheck
	! $(SIMULATE) $(SIMULATE_FLAGS) $(RTL_FILES) $(SIM_MODELS) tests/xcheck/slrx_reset_xcheck_tb.sv --top slrx_reset_xcheck_tb +skip_reset > $(BUILD)/xcheck/xcheck_bad.log 2>&1
	grep -q "XCHECK FAIL" $(BUILD)/xcheck/xcheck_bad.log

# SIGN-OFF
SIGNOFF_JOBS ?= 6

bench:
	$(SIGNOFF) run signoff/slrx.toml --only lock,design,bench --out $(BUILD)/signoff-bench -j $(SIGNOFF_JOBS)

mutants:
	$(SIGNOFF) run signoff/slrx.toml --only lock,design,bench,mutants --out $(BUILD)/signoff-mutants -j $(SIGNOFF_JOBS)

coverage:
	$(SIGNOFF) run signoff/slrx.toml --only lock,design,bench,coverage --out $(BUILD)/signoff-coverage -j $(SIGNOFF_JOBS)

# The whole run: the layout to GDS, the sign-off command, then the project's
# own checks on the final netlist and database. Each step runs even when one
# before it fails, and the target fails if any did.
# Memory bounds the whole run, not the cores. The sign-off command itself
# holds about 15 GB of layout, and each timing session about 4.6 GB. At eight
# jobs, with other work beside it, the machine's 48 GB ran out and the command
# was killed; five jobs keep it under about 40 GB.
SIGNOFF_FULL_JOBS ?= 5
SIGNOFF_ARGS ?=                        # --record renews runs/signoff.csv
FINAL_DIR := $(BUILD)/flow

signoff: gds $(FINAL_DIR)/final.png
	@status=0; \
	$(SIGNOFF) run signoff/slrx.toml -j $(SIGNOFF_FULL_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	exit $$status

signoff-scripts:
	@status=0; \
	$(PYTHON) scripts/scan_flush.py --netlist $(FINAL_DIR)/final.v --chains $(FINAL_DIR)/4_scan_chains.rpt || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(PYTHON) scripts/check_floorplan.py --def $(FINAL_DIR)/final.def --floorplan-def $(FINAL_DIR)/2_scan.def \
	  --chains $(FINAL_DIR)/4_scan_chains.rpt --settings flow/settings.tcl || status=1; \
	$(PYTHON) scripts/check_cells.py $(FINAL_DIR)/final.v || status=1; \
	LAYOUT="$(LAYOUT)" $(PYTHON) scripts/report_clocks.py --db $(FINAL_DIR)/final.odb || status=1; \
	LAYOUT="$(LAYOUT)" $(PYTHON) scripts/idle_power.py --netlist $(FINAL_DIR)/final.v --db $(FINAL_DIR)/final.odb || status=1; \
	exit $$status

# Each project check of the sign-off run fails on its bad input. The idle
# power's bad input reuses the full-load activity of the last idle-power run.
SCRIPTS_DIR := $(BUILD)/scripts

signoff-scripts-bad:
	mkdir -p $(SCRIPTS_DIR)
	! $(PYTHON) scripts/scan_flush.py --netlist $(FINAL_DIR)/final.v --chains $(FINAL_DIR)/4_scan_chains.rpt \
	  --work $(SCRIPTS_DIR)/scan_flush_broken --break-chain 3 > $(SCRIPTS_DIR)/scan_flush_broken.log
	grep -q "^SCAN FLUSH FAIL" $(SCRIPTS_DIR)/scan_flush_broken.log
	! LAYOUT="$(LAYOUT)" $(PYTHON) scripts/report_clocks.py --db $(FINAL_DIR)/final.odb \
	  --sdc $(FUNC_SDC) tests/cases/clocks_bad/late_bank.sdc --work $(SCRIPTS_DIR)/clocks_bad > $(SCRIPTS_DIR)/clocks_bad.log
	grep -q "u_xbar.g_channel\[3\].u_channel.u_bank.u_macro clocked" $(SCRIPTS_DIR)/clocks_bad.log
	! LAYOUT="$(LAYOUT)" $(PYTHON) scripts/idle_power.py --netlist $(FINAL_DIR)/final.v --db $(FINAL_DIR)/final.odb \
	  --idle-saif $(SCRIPTS_DIR)/idle_power/load.saif --load-saif $(SCRIPTS_DIR)/idle_power/load.saif \
	  --work $(SCRIPTS_DIR)/idle_power_bad > $(SCRIPTS_DIR)/idle_power_bad.log
	grep -q "processing units clocked in the idle window" $(SCRIPTS_DIR)/idle_power_bad.log

# README PICTURE
picture: $(BUILD)/flow/final.png
	convert $< -resize 800x doc/images/slrx_routed.png
