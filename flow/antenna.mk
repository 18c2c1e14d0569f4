# ANTENNA PROBE
# The kit's antenna deck on the final GDS, with no credit for a diode that only a higher layer
# joins (scripts/antenna_probe/probe.py writes that copy of the deck at run time). It covers the
# output pads' inputs, which have no antenna values in their LEF view. It takes about half an
# hour on one core, so make signoff runs it beside the other checks. The self-test builds three
# small layouts: a long Metal1 strip on an inverter's input must fail, also with a diode that
# only Metal2 joins, and a short strip must pass.
ANTENNA_SCRATCH ?= build/backend_scratch/antenna
ANTENNA_THREADS ?= 4

antenna-probe: $(RESULTS_DIR)/final.gds
	@mkdir -p $(REPORTS_DIR)
	python3 scripts/antenna_probe/probe.py --gds $(RESULTS_DIR)/final.gds --top $(DESIGN_NAME) \
	  --work $(ANTENNA_SCRATCH)/chip --threads $(ANTENNA_THREADS)
	cp $(ANTENNA_SCRATCH)/chip/antenna_strict.rpt $(REPORTS_DIR)/antenna_strict.rpt

antenna-probe-selftest:
	@mkdir -p $(ANTENNA_SCRATCH)
	python3 scripts/antenna_probe/test_layout.py --strip-um 700 --output $(ANTENNA_SCRATCH)/long.gds
	python3 scripts/antenna_probe/test_layout.py --strip-um 700 --diode-above --output $(ANTENNA_SCRATCH)/above.gds
	python3 scripts/antenna_probe/test_layout.py --strip-um 10 --output $(ANTENNA_SCRATCH)/short.gds
	! python3 scripts/antenna_probe/probe.py --gds $(ANTENNA_SCRATCH)/long.gds --top antenna_test \
	  --work $(ANTENNA_SCRATCH)/long > $(ANTENNA_SCRATCH)/long.log 2>&1
	grep -q "ANTENNA PROBE FAIL" $(ANTENNA_SCRATCH)/long.log
	! python3 scripts/antenna_probe/probe.py --gds $(ANTENNA_SCRATCH)/above.gds --top antenna_test \
	  --work $(ANTENNA_SCRATCH)/above > $(ANTENNA_SCRATCH)/above.log 2>&1
	grep -q "ANTENNA PROBE FAIL" $(ANTENNA_SCRATCH)/above.log
	python3 scripts/antenna_probe/probe.py --gds $(ANTENNA_SCRATCH)/short.gds --top antenna_test \
	  --work $(ANTENNA_SCRATCH)/short
	@echo "antenna probe self-test: both long strips fail and the short one passes"

.PHONY: antenna-probe antenna-probe-selftest
