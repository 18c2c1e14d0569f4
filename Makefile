NUM_THREADS ?= 4
SIGNOFF_THREADS ?= 8

TOP := pem_chip
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LANES ?= 12
SYNTH_PARAMETERS = LANES=$(LANES)
FLOW_SDC := constraints/pem_func.sdc
MODEL_SDC := constraints/pem_model.sdc
MODE_CONSTRAINTS := $(filter-out $(MODEL_SDC),$(wildcard constraints/*.sdc))
SIGNOFF_CONFIG := signoff/$(TOP).toml
RESULTS_DIR ?= build/pnr
PLACED_DEF = $(RESULTS_DIR)/5_dpl.def
export TOP RTL_FILES FLOW_SDC

.DEFAULT_GOAL := help

include tools/tools.mk
-include flow/flow.mk
-include flow/backend.mk
-include flow/antenna.mk
-include tools/checks.mk

help:
	@echo "make synth | place | ci | check | check-selftest | early | equiv-synth | equiv-placed | signoff | antenna-probe | long-bench | lanes-bench"

# SYNTHESIS
synth: $(SYNTH_OUT_DIR)/$(TOP).v

# LAYOUT
place: $(PLACED_DEF)

# SIGN-OFF CHECKS
lock-design-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) \
	  --out build/signoff/function

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# OWN CHECKS
check: check-placed check-floorplan

# A constraint that matches nothing is only a warning to the timer, so its log is searched too.
check-placed: $(RESULTS_DIR)/5_dpl.odb
	CHECK_ODB=$(RESULTS_DIR)/5_dpl.odb CHECK_REPORTS=$(REPORTS_DIR)/check \
	  $(PNR) -log $(LOG_DIR)/check_placed.log scripts/check_placed.tcl
	@! grep -E 'WARNING STA-[0-9]+.*(not found|does nothing|matches nothing)' $(LOG_DIR)/check_placed.log

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan --def $(PLACED_DEF) --settings flow/settings.tcl \
	  --chains $(RESULTS_DIR)/scan_chains.txt

check-selftest: $(PLACED_DEF)
	python3 scripts/check_floorplan_selftest --def $(PLACED_DEF) --settings flow/settings.tcl \
	  --chains $(RESULTS_DIR)/scan_chains.txt

check-cases:
	python3 model/make_cases.py --check tests/cases

# The particles case, which the bench runs at every lane count, must change its words when any
# constant of the lanes' quarter table moves by one, at 12, 14 and 16 lanes. The self-test runs
# the record reads case, whose words hang on no constant, and must see the check fail.
lane-table-power:
	python3 model/lane_table_power.py --case particles

lane-table-power-selftest:
	@mkdir -p build/lane_table_power
	! python3 model/lane_table_power.py --case record_reads > build/lane_table_power/selftest.log 2>&1
	@cat build/lane_table_power/selftest.log
	grep -q "^lanes 16, case record_reads: .*, unseen " build/lane_table_power/selftest.log
	grep -q "^LANE TABLE POWER FAIL$$" build/lane_table_power/selftest.log
	@echo "lane table power self-test: the record reads case fails"

# CONTINUOUS INTEGRATION
# Every step runs even after a failure, so one landing shows all that is broken.
CI_STEPS := lock-design-bench check-cases lane-table-power lane-table-power-selftest lanes-bench lanes-bench-selftest \
  bist-fault-rtl bist-fault-rtl-selftest long-bench antenna-probe-selftest place \
  check check-selftest equiv-placed early

ci:
	@failed=""; \
	for step in $(CI_STEPS); do \
	  echo "CI STEP $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "CI FAIL:$$failed"; exit 1; fi; \
	echo "CI PASS"

# FULL RUN
# The project's own checks cover what the sign-off command does not measure: insertion and
# skew with the SRAM clock pins, the hold-cell share, the signal layers, the edge that the SPI
# and JTAG inputs are timed from, the scan shift through every chain, the four-state netlist run,
# the test-pin map, the self-test's fault detection, the bench's long run of the counts'
# saturation and the antenna probe of the GDS. Each runs once on a damaged input as well. The
# antenna probe takes about half an hour on one core, so it runs beside the others and its log
# is shown at the end.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures. The
# hand-off views follow, from the same layout, whatever the verdict.
OWN_CHECKS := clock-check hold-share signal-layers host-inputs scan-shift x-check test-pin-map-check bist-fault long-bench lanes-bench \
  lane-table-power
OWN_SELFTESTS := clock-check-selftest hold-share-selftest signal-layers-selftest host-inputs-selftest scan-shift-selftest \
  x-check-selftest \
  test-pin-map-selftest bist-fault-selftest long-bench-selftest lanes-bench-selftest lane-table-power-selftest \
  antenna-probe-selftest
ANTENNA_LOG := build/backend_scratch/antenna_probe.log

signoff:
	$(MAKE) NUM_THREADS=$(SIGNOFF_THREADS) final
	@failed=""; mkdir -p $(dir $(ANTENNA_LOG)); \
	$(MAKE) --no-print-directory antenna-probe > $(ANTENNA_LOG) 2>&1 & probe=$$!; \
	for step in $(OWN_CHECKS) $(OWN_SELFTESTS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	wait $$probe || failed="$$failed antenna-probe"; cat $(ANTENNA_LOG); \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "SIGNOFF STEPS FAILED:$$failed"; exit 1; fi

.PHONY: help synth place lock-design-bench early check check-placed check-floorplan check-selftest check-cases lane-table-power lane-table-power-selftest ci signoff

print-%:
	@echo '$($*)'
