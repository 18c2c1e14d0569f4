BACKEND_COMMON = flow/backend.tcl flow/load.tcl flow/settings.tcl flow/config.mk tools/backend_hooks.tcl
ROUTE_THREADS ?= 8

# STAGE INPUTS
# Behind the tree every mode's constraints are read.
MODE_SDCS = $(MODE_CONSTRAINTS)
BACKEND_CTS_INPUTS = flow/cts.tcl $(BACKEND_COMMON) $(MODE_SDCS) $(RESULTS_DIR)/5_dpl.odb
BACKEND_ROUTE_INPUTS = flow/route.tcl $(BACKEND_COMMON) $(MODE_SDCS) $(RESULTS_DIR)/6_cts.odb
BACKEND_ECO_INPUTS = flow/eco.tcl $(BACKEND_COMMON) $(MODE_SDCS) $(RESULTS_DIR)/8_drt.odb
BACKEND_FINISH_INPUTS = flow/finish.tcl $(BACKEND_COMMON) $(MODE_SDCS) $(RESULTS_DIR)/9_eco.odb
BACKEND_GDS_INPUTS = flow/gds.py flow/backend.mk $(RESULTS_DIR)/final.def

# STAGES
# Routing runs take eight threads whatever the rest of the flow takes.
$(RESULTS_DIR)/6_cts.odb: $(call stamp,cts,$(BACKEND_CTS_INPUTS))
	$(PNR) -log $(LOG_DIR)/6_cts.log flow/cts.tcl

$(RESULTS_DIR)/7_grt.odb $(RESULTS_DIR)/8_drt.odb &: $(call stamp,route,$(BACKEND_ROUTE_INPUTS))
	NUM_THREADS=$(ROUTE_THREADS) $(PNR) -log $(LOG_DIR)/8_drt.log flow/route.tcl

$(RESULTS_DIR)/9_eco.odb: $(call stamp,eco,$(BACKEND_ECO_INPUTS))
	NUM_THREADS=$(ROUTE_THREADS) $(PNR) -log $(LOG_DIR)/9_eco.log flow/eco.tcl

$(RESULTS_DIR)/final.odb $(RESULTS_DIR)/final.def $(RESULTS_DIR)/final.v $(RESULTS_DIR)/final.lef &: \
    $(call stamp,finish,$(BACKEND_FINISH_INPUTS))
	$(PNR) -log $(LOG_DIR)/final.log flow/finish.tcl

# GDS
# Each cell's layout comes from the same place as its LEF view. The seal ring is the kit's own,
# placed in the chip's top cell, and the fill goes in last so that it keeps clear of the ring.
GDS_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_IO_LEF) $(IO_BONDPAD_LEF) $(KIT_SRAM_LEFS)
GDS_CELLS = $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds $(KIT_PLATFORM)/gds/sg13g2_io.gds $(IO_BONDPAD_GDS) \
  $(foreach sram,$(KIT_SRAMS),$(call kit_sram,$(sram),gds,.gds))
GDS_EMPTY_CELLS = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$$\d+)?

$(RESULTS_DIR)/final.gds: $(call stamp,gds,$(BACKEND_GDS_INPUTS))
	python3 flow/gds.py merge --def $(RESULTS_DIR)/final.def --top $(DESIGN_NAME) \
	  --layer-map $(KIT_PLATFORM)/sg13g2.map --lef $(GDS_LEFS) --cell-gds $(GDS_CELLS) \
	  --allow-empty '$(GDS_EMPTY_CELLS)' --die-file $(RESULTS_DIR)/final_die.txt \
	  --output $(RESULTS_DIR)/final_merged.gds > $(LOG_DIR)/gds.log 2>&1
	read width height < $(RESULTS_DIR)/final_die.txt && \
	  $(SEAL_RING) -rd width=$$width -rd height=$$height \
	  -rd input=$(RESULTS_DIR)/final_merged.gds -rd output=$(RESULTS_DIR)/final_sealed.gds >> $(LOG_DIR)/gds.log 2>&1
	python3 flow/gds.py fill --input $(RESULTS_DIR)/final_sealed.gds --block-cells 'RM_IHPSG13_.*' \
	  --bond-pad-cells '$(basename $(notdir $(IO_BONDPAD_GDS)))' \
	  --report $(REPORTS_DIR)/final_density.rpt --output $@ >> $(LOG_DIR)/gds.log 2>&1
	@cat $(REPORTS_DIR)/final_density.rpt

.PHONY: cts route eco final gds
cts: $(RESULTS_DIR)/6_cts.odb
route: $(RESULTS_DIR)/8_drt.odb
eco: $(RESULTS_DIR)/9_eco.odb
final: $(RESULTS_DIR)/final.def $(RESULTS_DIR)/final.gds
gds: $(RESULTS_DIR)/final.gds

# OWN CHECKS
# PCLK insertion and skew with the SRAM clock pins, and the share of hold cells, on the final
# database. Each self-test damages a copy and must see its check fail.
CHECK_ODB ?= $(RESULTS_DIR)/final.odb
CHECK_SCRATCH ?= build/backend_scratch/checks
CHECK_ENV = CHECK_ODB=$(CHECK_ODB) CHECK_REPORTS=$(REPORTS_DIR) FLOW_SDC=$(FLOW_SDC)

clock-check: $(CHECK_ODB)
	$(CHECK_ENV) $(PNR) -log $(LOG_DIR)/clock_check.log scripts/clock_check.tcl

clock-check-selftest: $(CHECK_ODB)
	@mkdir -p $(CHECK_SCRATCH)
	$(CHECK_ENV) DAMAGED_ODB=$(CHECK_SCRATCH)/clock_damaged.odb \
	  $(PNR) -log $(CHECK_SCRATCH)/clock_damage.log scripts/clock_check_damage.tcl
	! CHECK_ODB=$(CHECK_SCRATCH)/clock_damaged.odb CHECK_REPORTS=$(CHECK_SCRATCH) FLOW_SDC=$(FLOW_SDC) \
	  $(PNR) -log $(CHECK_SCRATCH)/clock_check.log scripts/clock_check.tcl
	grep -q "CLOCK CHECK FAIL" $(CHECK_SCRATCH)/clock_check.rpt
	@echo "clock check self-test: the damaged tree fails"

hold-share: $(CHECK_ODB)
	$(CHECK_ENV) $(PNR) -log $(LOG_DIR)/hold_share.log scripts/hold_share.tcl

hold-share-selftest: $(RESULTS_DIR)/6_cts.odb
	@mkdir -p $(CHECK_SCRATCH)
	DAMAGED_ODB=$(CHECK_SCRATCH)/hold_damaged.odb $(PNR) -log $(CHECK_SCRATCH)/hold_damage.log scripts/hold_share_damage.tcl
	! CHECK_ODB=$(CHECK_SCRATCH)/hold_damaged.odb CHECK_REPORTS=$(CHECK_SCRATCH) \
	  $(PNR) -log $(CHECK_SCRATCH)/hold_share.log scripts/hold_share.tcl
	grep -q "HOLD SHARE FAIL" $(CHECK_SCRATCH)/hold_share.rpt
	@echo "hold share self-test: the flooded database fails"

.PHONY: clock-check clock-check-selftest hold-share hold-share-selftest

# SIGNAL LAYERS
# No signal wire or via above Metal5 on the final database; a port pin above it only on a bond
# pad of its own net. It stands in for sign-off's top-layer item, which counts the bond pads'
# port pins. The self-test adds a TopMetal1 path and a port pin off its pad, and must see both.
signal-layers: $(CHECK_ODB)
	$(CHECK_ENV) $(PNR) -log $(LOG_DIR)/signal_layers.log scripts/signal_layers.tcl

signal-layers-selftest: $(CHECK_ODB)
	@mkdir -p $(CHECK_SCRATCH)
	CHECK_ODB=$(CHECK_ODB) DAMAGED_ODB=$(CHECK_SCRATCH)/layers_damaged.odb \
	  $(PNR) -log $(CHECK_SCRATCH)/layers_damage.log scripts/signal_layers_damage.tcl
	! CHECK_ODB=$(CHECK_SCRATCH)/layers_damaged.odb CHECK_REPORTS=$(CHECK_SCRATCH) \
	  $(PNR) -log $(CHECK_SCRATCH)/signal_layers.log scripts/signal_layers.tcl
	grep -q "ABOVE wire .*TopMetal1" $(CHECK_SCRATCH)/signal_layers.rpt
	grep -q "ABOVE port pin jtag_tdi on TopMetal2" $(CHECK_SCRATCH)/signal_layers.rpt
	grep -q "SIGNAL LAYERS FAIL" $(CHECK_SCRATCH)/signal_layers.rpt
	@echo "signal layers self-test: the TopMetal1 path and the port pin off its pad fail"

.PHONY: signal-layers signal-layers-selftest

# TEST-PIN MAP
# doc/test_pins.rst is generated from the routed netlist, each chain traced pin to pin and held
# to the stitching step's chain map. The check regenerates it and compares; the self-test cuts
# one chain in a copy of the netlist and must see the trace fail.
TEST_PIN_MAP = python3 scripts/test_pin_map.py --netlist $(RESULTS_DIR)/final.v --chains $(RESULTS_DIR)/scan_chains.txt

test-pin-map: $(RESULTS_DIR)/final.v $(RESULTS_DIR)/scan_chains.txt
	$(TEST_PIN_MAP) --output doc/test_pins.rst

test-pin-map-check: $(RESULTS_DIR)/final.v $(RESULTS_DIR)/scan_chains.txt
	$(TEST_PIN_MAP) --output doc/test_pins.rst --check

test-pin-map-selftest: $(RESULTS_DIR)/final.v $(RESULTS_DIR)/scan_chains.txt
	@mkdir -p $(CHECK_SCRATCH)
	python3 scripts/scan_shift/break_chain.py $(RESULTS_DIR)/scan_chains.txt $(RESULTS_DIR)/final.v \
	  $(CHECK_SCRATCH)/cut_chain.v --chain 3
	! python3 scripts/test_pin_map.py --netlist $(CHECK_SCRATCH)/cut_chain.v --chains $(RESULTS_DIR)/scan_chains.txt \
	  --output $(CHECK_SCRATCH)/test_pins.rst > $(CHECK_SCRATCH)/test_pin_map.log 2>&1
	grep -q "chain 3" $(CHECK_SCRATCH)/test_pin_map.log
	@echo "test-pin map self-test: the cut chain fails"

.PHONY: test-pin-map test-pin-map-check test-pin-map-selftest

# HAND-OFF VIEWS
# GDS, DEF, abstract LEF, netlist, the mode constraints, and for each corner sign-off's SPEF
# and a Liberty timing model written from it. The models therefore follow the sign-off run.
HANDOFF_DIR ?= build/handoff
SIGNOFF_OUT ?= build/signoff/$(TOP)
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

handoff: $(RESULTS_DIR)/final.odb $(RESULTS_DIR)/final.gds
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/constraints
	for corner in $(HANDOFF_CORNERS); do \
	  spef=$(SIGNOFF_OUT)/parasitics/$$corner.spef; \
	  test -s $$spef || { echo "handoff: $$spef is missing, so sign-off must run first"; exit 1; }; \
	  HANDOFF_CORNER=$${corner%%_*} HANDOFF_NAME=$$corner HANDOFF_SPEF=$$spef HANDOFF_SDC=$(MODEL_SDC) \
	    HANDOFF_DIR=$(HANDOFF_DIR) DESIGN_NAME=$(TOP) \
	    $(PNR) -log $(HANDOFF_DIR)/$(TOP)_$$corner.log flow/handoff.tcl > /dev/null || exit 1; \
	  test -s $(HANDOFF_DIR)/$(TOP)_$$corner.lib || { echo "handoff: no model for $$corner"; exit 1; }; \
	  cp $$spef $(HANDOFF_DIR)/$(TOP)_$$corner.spef; \
	done
	cp $(RESULTS_DIR)/final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(RESULTS_DIR)/final.def $(HANDOFF_DIR)/$(TOP).def
	cp $(RESULTS_DIR)/final.lef $(HANDOFF_DIR)/$(TOP).lef
	cp $(RESULTS_DIR)/final.v $(HANDOFF_DIR)/$(TOP).v
	cp constraints/*.sdc $(HANDOFF_DIR)/constraints/
	@ls $(HANDOFF_DIR)

.PHONY: handoff

# HOST INPUT EDGE
# The SPI and JTAG inputs are timed from the falling edge of sclk and tck, where their hosts
# launch them, with slack at the slow corner in the functional mode; the other modes source the
# same budget file. Sign-off's budget item judges only the percentage. The self-test times a copy
# of the constraints whose input delays refer to the rising edge, and must see it fail.
host-inputs: $(CHECK_ODB)
	$(CHECK_ENV) $(PNR) -log $(LOG_DIR)/host_inputs.log scripts/host_inputs.tcl

host-inputs-selftest: $(CHECK_ODB)
	@rm -rf $(CHECK_SCRATCH)/rising_constraints && mkdir -p $(CHECK_SCRATCH)/rising_constraints
	cp constraints/*.sdc $(CHECK_SCRATCH)/rising_constraints/
	sed -i 's/ -clock_fall//' $(CHECK_SCRATCH)/rising_constraints/pem_host.sdc
	! grep -q clock_fall $(CHECK_SCRATCH)/rising_constraints/pem_host.sdc
	! CHECK_ODB=$(CHECK_ODB) CHECK_REPORTS=$(CHECK_SCRATCH) FLOW_SDC=$(CHECK_SCRATCH)/rising_constraints/pem_func.sdc \
	  $(PNR) -log $(CHECK_SCRATCH)/host_inputs.log scripts/host_inputs.tcl
	grep -q "HOST INPUTS FAIL: 8 of 8" $(CHECK_SCRATCH)/host_inputs.rpt
	@echo "host inputs self-test: the budgets on the rising edge fail"

.PHONY: host-inputs host-inputs-selftest
