SHELL := /bin/bash
PYTHON ?= python3
BUILD := build

include tools/sim.mk
-include flow/flow.mk

RTL_FILES := $(shell cat rtl/files.f)
SIM_MODELS := sim/fakeram7_256x256.v sim/fakeram_256x64.v sim/ICGx2_ASAP7_75t_L.v

.PHONY: test model-test unit-test xcheck xcheck-bad bench mutants coverage ci signoff picture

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

signoff:
	$(SIGNOFF) run signoff/slrx.toml

# README PICTURE
picture: $(BUILD)/flow/3_place.png
	convert $< -resize 640x doc/images/slrx_placed.png
