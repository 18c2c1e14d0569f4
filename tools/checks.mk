# LAYOUT EDITOR
# The kit's seal ring script draws with the kit's device library, which only KLayout itself
# loads, with the kit's technology named.
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SEAL_RING := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py

# NETLIST SIMULATION
# Four-state, from X, with the kit's cell, pad and SRAM models and no specify blocks.
NETLIST_MODELS := $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_DIR)/sg13g2_io/verilog/sg13g2_io.v \
  $(foreach sram,$(KIT_SRAMS),$(call kit_sram,$(sram),verilog,.v)) \
  $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
NETLIST_SIM = $(SIM) sim -nospecify
CHECK_NETLIST ?= $(RESULTS_DIR)/final.v
CHECK_CHAINS ?= $(RESULTS_DIR)/scan_chains.txt
CHECK_SCRATCH ?= build/backend_scratch/checks

# SCAN SHIFT
# A pattern through all eight chains from pix_data[7:0] to res_data[7:0], with the chain
# lengths of the stitch step's map. The self-test cuts one chain and must see the run fail.
$(CHECK_SCRATCH)/scan_chains.svh: scripts/scan_shift/chain_lengths.py $(CHECK_CHAINS)
	@mkdir -p $(CHECK_SCRATCH)
	python3 scripts/scan_shift/chain_lengths.py $(CHECK_CHAINS) $@

scan-shift: $(CHECK_SCRATCH)/scan_chains.svh $(CHECK_NETLIST)
	$(NETLIST_SIM) -I $(CHECK_SCRATCH) --top scan_shift_tb scripts/scan_shift/scan_shift_tb.sv \
	  $(CHECK_NETLIST) $(NETLIST_MODELS) > $(REPORTS_DIR)/scan_shift.log 2>&1 \
	  || { tail -20 $(REPORTS_DIR)/scan_shift.log; exit 1; }
	@grep -E "^chain|SCAN SHIFT" $(REPORTS_DIR)/scan_shift.log

scan-shift-selftest: $(CHECK_SCRATCH)/scan_chains.svh $(CHECK_NETLIST)
	python3 scripts/scan_shift/break_chain.py $(CHECK_CHAINS) $(CHECK_NETLIST) $(CHECK_SCRATCH)/broken_chain.v
	! $(NETLIST_SIM) -I $(CHECK_SCRATCH) --top scan_shift_tb scripts/scan_shift/scan_shift_tb.sv \
	  $(CHECK_SCRATCH)/broken_chain.v $(NETLIST_MODELS) > $(CHECK_SCRATCH)/broken_chain.log 2>&1
	grep -q "SCAN SHIFT FAIL" $(CHECK_SCRATCH)/broken_chain.log
	@echo "scan shift self-test: the cut chain fails"

# UNKNOWN CONTROL OUTPUTS
# The self-test ties every reset pin inactive and must see the run fail.
x-check: $(CHECK_NETLIST)
	$(NETLIST_SIM) --top xcheck_tb scripts/xcheck/xcheck_tb.sv $(CHECK_NETLIST) $(NETLIST_MODELS) \
	  > $(REPORTS_DIR)/x_check.log 2>&1 || { tail -20 $(REPORTS_DIR)/x_check.log; exit 1; }
	@grep -E "X CHECK|SPI ID" $(REPORTS_DIR)/x_check.log

x-check-selftest: $(CHECK_NETLIST)
	@mkdir -p $(CHECK_SCRATCH)
	python3 scripts/xcheck/drop_resets.py $(CHECK_NETLIST) $(CHECK_SCRATCH)/no_resets.v
	! $(NETLIST_SIM) --top xcheck_tb scripts/xcheck/xcheck_tb.sv $(CHECK_SCRATCH)/no_resets.v $(NETLIST_MODELS) \
	  > $(CHECK_SCRATCH)/no_resets.log 2>&1
	grep -q "X CHECK FAIL" $(CHECK_SCRATCH)/no_resets.log
	@echo "x-check self-test: the netlist without resets fails"

.PHONY: scan-shift scan-shift-selftest x-check x-check-selftest

# MEMORY SELF-TEST FAULTS
# One read data bit of each memory in a set is held, and the run must flag exactly that set.
# The self-test ties row buffer 1's fail flag input low and must see the run fail. CI runs the
# same bench on the RTL, whose self-test inverts that flag's clear condition.
BIST_FAULT_TB := scripts/bist_fault/bist_fault_tb.sv
BIST_FAULT_RTL_DIR := build/bist_fault
BIST_FAULT_RTL_DAMAGED := $(patsubst rtl/pem_bist_collar.v,$(BIST_FAULT_RTL_DIR)/pem_bist_collar.v,$(RTL_FILES))

bist-fault: $(CHECK_NETLIST)
	$(NETLIST_SIM) --top bist_fault_tb $(BIST_FAULT_TB) $(CHECK_NETLIST) $(NETLIST_MODELS) \
	  > $(REPORTS_DIR)/bist_fault.log 2>&1 || { tail -20 $(REPORTS_DIR)/bist_fault.log; exit 1; }
	@grep -E "^run " $(REPORTS_DIR)/bist_fault.log
	@grep "BIST FAULT PASS" $(REPORTS_DIR)/bist_fault.log

bist-fault-selftest: $(CHECK_NETLIST)
	@mkdir -p $(CHECK_SCRATCH)
	python3 scripts/bist_fault/damage.py netlist $(CHECK_NETLIST) $(CHECK_SCRATCH)/damaged_flag.v
	! $(NETLIST_SIM) --top bist_fault_tb $(BIST_FAULT_TB) $(CHECK_SCRATCH)/damaged_flag.v \
	  $(NETLIST_MODELS) > $(CHECK_SCRATCH)/damaged_flag.log 2>&1
	grep -q "BIST FAULT FAIL" $(CHECK_SCRATCH)/damaged_flag.log
	@echo "BIST fault self-test: the netlist with a damaged fail flag fails"

bist-fault-rtl:
	@mkdir -p $(BIST_FAULT_RTL_DIR)
	$(NETLIST_SIM) --top bist_fault_tb $(BIST_FAULT_TB) $(RTL_FILES) $(NETLIST_MODELS) \
	  > $(BIST_FAULT_RTL_DIR)/rtl.log 2>&1 || { tail -20 $(BIST_FAULT_RTL_DIR)/rtl.log; exit 1; }
	@grep -E "^run " $(BIST_FAULT_RTL_DIR)/rtl.log
	@grep "BIST FAULT PASS" $(BIST_FAULT_RTL_DIR)/rtl.log

bist-fault-rtl-selftest:
	@mkdir -p $(BIST_FAULT_RTL_DIR)
	python3 scripts/bist_fault/damage.py rtl rtl/pem_bist_collar.v $(BIST_FAULT_RTL_DIR)/pem_bist_collar.v
	! $(NETLIST_SIM) --top bist_fault_tb $(BIST_FAULT_TB) $(BIST_FAULT_RTL_DAMAGED) $(NETLIST_MODELS) \
	  > $(BIST_FAULT_RTL_DIR)/damaged.log 2>&1
	grep -q "BIST FAULT FAIL" $(BIST_FAULT_RTL_DIR)/damaged.log
	@echo "BIST fault self-test: the RTL with a fail flag that does not hold fails"

.PHONY: bist-fault bist-fault-selftest bist-fault-rtl bist-fault-rtl-selftest

# LONG RUN
# The bench's saturation run (+test=saturation) drives the 16-bit counts past 65,535 and takes
# minutes, so it stands outside the bench's list of runs. It is built from the RTL with the
# simulator's compiled mode and the kit's memory and pad models. The self-test removes the
# saturation of the RECORDS count in a copy of the RTL and must see the run fail.
LONG_DIR := build/long_bench
LONG_DAMAGED_DIR := build/long_bench_damaged
LONG_FLAGS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --build -j $(NUM_THREADS) \
  --top-module pem_tb -o long_bench --x-initial unique --x-assign unique -Itb -Irtl
LONG_PLUSARGS := +test=saturation +period_ns=10 +verilator+seed+1
LONG_COUNT_LINE := rp_record_sent & ~&record_count
LONG_DAMAGED_RTL := $(patsubst rtl/pem_spi_status.v,$(LONG_DAMAGED_DIR)/pem_spi_status.v,$(RTL_FILES))

# $(call long_bench,FOLDER,RTL FILES[,PLUSARGS]): builds the bench in FOLDER and runs the
# saturation run, or the run that PLUSARGS name.
define long_bench
	rm -rf $(1)/obj && mkdir -p $(1)
	$(SIM) verilate $(LONG_FLAGS) --Mdir $(1)/obj $(NETLIST_MODELS) $(2) tb/pem_tb.sv > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
	$(1)/obj/long_bench $(or $(3),$(LONG_PLUSARGS)) > $(1)/run.log 2>&1 || true
endef

long-bench:
	$(call long_bench,$(LONG_DIR),$(RTL_FILES))
	@grep -E "edge count|IGNORED after 655|RECORDS after 6[0-9]{4} |DROPPED after 6[0-9]{4} |UNLABELED after|FAIL|checks passed" \
	  $(LONG_DIR)/run.log || true
	@grep -q "^BENCH PASS" $(LONG_DIR)/run.log || { tail -20 $(LONG_DIR)/run.log; echo "LONG BENCH FAIL"; exit 1; }
	@echo "LONG BENCH PASS"

long-bench-selftest:
	@mkdir -p $(LONG_DAMAGED_DIR)
	grep -q '$(LONG_COUNT_LINE)' rtl/pem_spi_status.v
	sed 's/$(LONG_COUNT_LINE)/rp_record_sent/' rtl/pem_spi_status.v > $(LONG_DAMAGED_DIR)/pem_spi_status.v
	! grep -q '$(LONG_COUNT_LINE)' $(LONG_DAMAGED_DIR)/pem_spi_status.v
	$(call long_bench,$(LONG_DAMAGED_DIR),$(LONG_DAMAGED_RTL))
	grep -q "^BENCH FAIL" $(LONG_DAMAGED_DIR)/run.log
	grep -m 1 "FAIL: RECORDS after" $(LONG_DAMAGED_DIR)/run.log
	@echo "long bench self-test: the RTL whose RECORDS count wraps fails"

# FRAMES AT SATURATION
# The bench's run +test=frame_count sends 65,540 frames, about 505 million pclk cycles, and takes
# four to five hours in the simulator's compiled mode, so neither CI nor make signoff runs it. Its
# self-test makes the FRAMES count saturate at 8,191 in a copy of the RTL, and must see the run
# fail at its first read of FRAMES, after 8,192 frames (about 40 minutes): a count that wraps at
# 65,536 instead shows only after the whole run.
FRAMES_DIR := build/long_frames
FRAMES_DAMAGED_DIR := build/long_frames_damaged
FRAMES_PLUSARGS := +test=frame_count +period_ns=10 +verilator+seed+1
FRAMES_COUNT_LINE := fe_frame_accepted & ~&frame_count
FRAMES_DAMAGED_RTL := $(patsubst rtl/pem_spi_status.v,$(FRAMES_DAMAGED_DIR)/pem_spi_status.v,$(RTL_FILES))

long-bench-frames:
	$(call long_bench,$(FRAMES_DIR),$(RTL_FILES),$(FRAMES_PLUSARGS))
	@grep -E "FRAMES after|FAIL|checks passed" $(FRAMES_DIR)/run.log || true
	@grep -q "^BENCH PASS" $(FRAMES_DIR)/run.log || { tail -20 $(FRAMES_DIR)/run.log; echo "LONG BENCH FRAMES FAIL"; exit 1; }
	@echo "LONG BENCH FRAMES PASS"

long-bench-frames-selftest:
	@mkdir -p $(FRAMES_DAMAGED_DIR)
	grep -q '$(FRAMES_COUNT_LINE)' rtl/pem_spi_status.v
	sed 's/\($(FRAMES_COUNT_LINE)\)/\1[12:0]/' rtl/pem_spi_status.v > $(FRAMES_DAMAGED_DIR)/pem_spi_status.v
	grep -q '$(FRAMES_COUNT_LINE)\[12:0\]' $(FRAMES_DAMAGED_DIR)/pem_spi_status.v
	$(call long_bench,$(FRAMES_DAMAGED_DIR),$(FRAMES_DAMAGED_RTL),$(FRAMES_PLUSARGS))
	grep -q "^BENCH FAIL" $(FRAMES_DAMAGED_DIR)/run.log
	grep -m 1 "FAIL: FRAMES after 8192 frames" $(FRAMES_DAMAGED_DIR)/run.log
	@echo "long bench FRAMES self-test: the RTL whose FRAMES count saturates at 8,191 fails"

# The second self-test lets the FRAMES count wrap at 65,536 in a copy of the RTL, and must see the
# run fail at its read after 65,536 frames, some four hours in.
FRAMES_WRAP_DIR := build/long_frames_wrap
FRAMES_WRAP_RTL := $(patsubst rtl/pem_spi_status.v,$(FRAMES_WRAP_DIR)/pem_spi_status.v,$(RTL_FILES))

long-bench-frames-wrap-selftest:
	@mkdir -p $(FRAMES_WRAP_DIR)
	grep -q '$(FRAMES_COUNT_LINE)' rtl/pem_spi_status.v
	sed 's/$(FRAMES_COUNT_LINE)/fe_frame_accepted/' rtl/pem_spi_status.v > $(FRAMES_WRAP_DIR)/pem_spi_status.v
	! grep -q '$(FRAMES_COUNT_LINE)' $(FRAMES_WRAP_DIR)/pem_spi_status.v
	$(call long_bench,$(FRAMES_WRAP_DIR),$(FRAMES_WRAP_RTL),$(FRAMES_PLUSARGS))
	grep -q "^BENCH FAIL" $(FRAMES_WRAP_DIR)/run.log
	! grep -q "FAIL: FRAMES after 65535 frames" $(FRAMES_WRAP_DIR)/run.log
	grep -m 1 "FAIL: FRAMES after 65536 frames" $(FRAMES_WRAP_DIR)/run.log
	@echo "long bench FRAMES self-test: the RTL whose FRAMES count wraps at 65,536 fails"

.PHONY: long-bench long-bench-selftest long-bench-frames long-bench-frames-selftest \
  long-bench-frames-wrap-selftest

# OTHER LANE COUNTS
# The chip's LANES parameter takes 12, 14 or 16, and the bench proper runs the chip as built, at
# 12. This builds the bench with the chip at 14 and at 16 lanes and runs +test=particles on the
# cases that the reference model writes for that count: all its frames, records compared word for
# word at the result pins. The self-test moves one constant of the 16-lane table by one in a copy
# of the RTL and must see the run fail.
LANES_DIR := build/lanes_bench
LANES_COUNTS := 14 16
LANES_PLUSARGS := +test=particles +period_ns=10 +verilator+seed+1
LANES_CONSTANT_LINE := 3: quarter = 13623;
LANES_DAMAGED_DIR := build/lanes_bench_damaged
LANES_DAMAGED_RTL := $(patsubst rtl/pem_lane_projection.v,$(LANES_DAMAGED_DIR)/pem_lane_projection.v,$(RTL_FILES))

# $(call lanes_bench,FOLDER,LANES,RTL FILES): writes the cases for LANES, builds the bench with
# the chip at LANES in FOLDER and runs it.
define lanes_bench
	rm -rf $(1) && mkdir -p $(1)/cases
	python3 model/make_cases.py --out $(1)/cases --lanes $(2) > $(1)/cases.log
	grep -q "^lanes $(2), " $(1)/cases/particles.note.txt
	$(SIM) verilate $(LONG_FLAGS) -DPEM_TB_LANES=$(2) --Mdir $(1)/obj $(NETLIST_MODELS) $(3) tb/pem_tb.sv \
	  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	$(1)/obj/long_bench $(LANES_PLUSARGS) +cases=$(1)/cases/ > $(1)/run.log 2>&1 || true
	grep -q "chip built with LANES = $(2)$$" $(1)/run.log
endef

lanes-bench:
	@failed=""; \
	for lanes in $(LANES_COUNTS); do \
	  $(MAKE) --no-print-directory lanes-bench-one LANES_ONE=$$lanes || failed="$$failed $$lanes"; \
	done; \
	if [ -n "$$failed" ]; then echo "LANES BENCH FAIL at LANES =$$failed"; exit 1; fi; \
	echo "LANES BENCH PASS at LANES = $(LANES_COUNTS)"

lanes-bench-one:
	$(call lanes_bench,$(LANES_DIR)/lanes$(LANES_ONE),$(LANES_ONE),$(RTL_FILES))
	@grep -E "case particles:|checks passed|FAIL" $(LANES_DIR)/lanes$(LANES_ONE)/run.log || true
	@grep -q "^BENCH PASS" $(LANES_DIR)/lanes$(LANES_ONE)/run.log \
	  || { tail -20 $(LANES_DIR)/lanes$(LANES_ONE)/run.log; echo "LANES $(LANES_ONE) BENCH FAIL"; exit 1; }
	@echo "LANES $(LANES_ONE) BENCH PASS"

lanes-bench-selftest:
	@mkdir -p $(LANES_DAMAGED_DIR)
	test "$$(grep -c '$(LANES_CONSTANT_LINE)' rtl/pem_lane_projection.v)" = 1
	sed 's/$(LANES_CONSTANT_LINE)/3: quarter = 13624;/' rtl/pem_lane_projection.v \
	  > $(LANES_DAMAGED_DIR)/pem_lane_projection.v
	grep -q '3: quarter = 13624;' $(LANES_DAMAGED_DIR)/pem_lane_projection.v
	$(call lanes_bench,$(LANES_DAMAGED_DIR)/lanes16,16,$(LANES_DAMAGED_RTL))
	grep -q "^BENCH FAIL" $(LANES_DAMAGED_DIR)/lanes16/run.log
	grep -m 1 "records outside the model's" $(LANES_DAMAGED_DIR)/lanes16/run.log
	@echo "lanes bench self-test: the RTL whose 16-lane constant for step 3 is 13624 fails"

.PHONY: lanes-bench lanes-bench-one lanes-bench-selftest
