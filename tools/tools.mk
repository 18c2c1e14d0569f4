# TOOL COMMANDS
SYNTH := gatesyn
PNR := laypnr -exit -no_init -no_splash -threads $(NUM_THREADS)
PNR_CHECK = laypnr --run-record
SIM := poppy
EQUIV := eqcheck
VIEW := openroad -exit -no_init -no_splash -threads $(NUM_THREADS)

# KIT FILES
# Sign-off reads the flow platform's copies of the kit's views (they differ from the PDK's own
# in via rules, pitches and tables), so the tools read the same files. Macros missing there
# come from the PDK.
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAMS := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
kit_sram = $(firstword $(wildcard $(KIT_PLATFORM)/$(2)/$(1)$(3) $(KIT_DIR)/sg13g2_sram/$(2)/$(1)$(3)))
KIT_TECH_LEF := $(KIT_PLATFORM)/lef/sg13g2_tech.lef
KIT_CELL_LEF := $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef
KIT_IO_LEF := $(KIT_PLATFORM)/lef/sg13g2_io.lef
KIT_SRAM_LEFS := $(foreach sram,$(KIT_SRAMS),$(call kit_sram,$(sram),lef,.lef))
KIT_LIBS_SLOW := $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(KIT_SRAMS),$(call kit_sram,$(sram),lib,_slow_1p08V_125C.lib)) \
  $(KIT_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
KIT_LIBS_TYP := $(KIT_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(KIT_SRAMS),$(call kit_sram,$(sram),lib,_typ_1p20V_25C.lib)) \
  $(KIT_PLATFORM)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
KIT_LIBS_FAST := $(KIT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(KIT_SRAMS),$(call kit_sram,$(sram),lib,_fast_1p32V_m55C.lib)) \
  $(KIT_PLATFORM)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
KIT_RCX_RULES := $(KIT_PLATFORM)/rcx_patterns.rules
KIT_SETRC := $(KIT_PLATFORM)/setRC.tcl
KIT_DONT_USE := sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2
export KIT_TECH_LEF KIT_CELL_LEF KIT_IO_LEF KIT_SRAM_LEFS KIT_LIBS_SLOW KIT_LIBS_TYP KIT_LIBS_FAST
export KIT_RCX_RULES KIT_SETRC KIT_DONT_USE NUM_THREADS

# CONTENT STAMPS
# $(call stamp,NAME,FILES[,TEXT]) names $(STAMP_DIR)/NAME.stamp, which changes only with the
# content of FILES and TEXT, so a stage reruns on new inputs and not on new dates.
STAMP_DIR ?= build/stamps

define stamp_rule
$(STAMP_DIR)/$(1).stamp: $(2) FORCE
	@scripts/stamp $$@ -t '$(3)' $(2)
endef
stamp = $(eval $(call stamp_rule,$(1),$(2),$(3)))$(STAMP_DIR)/$(1).stamp

.PHONY: FORCE
FORCE:

# SYNTHESIS
SYNTH_OUT_DIR := build/synth
SYNTH_INPUTS := tools/synth.tcl $(RTL_FILES) $(MODE_CONSTRAINTS)
export SYNTH_OUT_DIR

$(SYNTH_OUT_DIR)/$(TOP).v: $(call stamp,synth,$(SYNTH_INPUTS),$(TOP) $(SYNTH_PARAMETERS))
	@mkdir -p $(SYNTH_OUT_DIR)
	SYNTH_TOP=$(TOP) SYNTH_FILES='$(RTL_FILES)' SYNTH_SDC=$(FLOW_SDC) SYNTH_PARAMETERS='$(SYNTH_PARAMETERS)' \
	  $(SYNTH) --run-record $(SYNTH_OUT_DIR)/run.json tools/synth.tcl > $(SYNTH_OUT_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_OUT_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_OUT_DIR)/synth.log || true

# EQUIVALENCE
equiv-synth: $(SYNTH_OUT_DIR)/$(TOP).v
	tools/equiv.sh synth $(SYNTH_OUT_DIR)/$(TOP).v

equiv-placed: $(RESULTS_DIR)/5_dpl.v $(SYNTH_OUT_DIR)/$(TOP).v
	tools/equiv.sh placed $(RESULTS_DIR)/5_dpl.v

.PHONY: equiv-synth equiv-placed
