include flow/config.mk

FLOW_COMMON = flow/config.mk flow/settings.tcl flow/load.tcl
FLOW_CONSTRAINTS = $(SDC_FILE) $(filter-out $(SDC_FILE),$(MODE_CONSTRAINTS))

# STAGE INPUTS
FLOW_FLOORPLAN_INPUTS = flow/floorplan.tcl $(FLOW_COMMON) $(SYNTH_NETLIST) $(FLOW_CONSTRAINTS)
FLOW_SCAN_INPUTS = flow/scan_swap.tcl flow/scan_common.tcl $(FLOW_COMMON) $(RESULTS_DIR)/1_floorplan.odb
FLOW_PDN_INPUTS = flow/pdn.tcl $(FLOW_COMMON) $(RESULTS_DIR)/3_scan.odb
FLOW_GPL_INPUTS = flow/place.tcl flow/scan_stitch.tcl flow/scan_common.tcl $(FLOW_COMMON) $(FLOW_CONSTRAINTS) \
  $(RESULTS_DIR)/2_pdn.odb
FLOW_DPL_INPUTS = flow/detail_place.tcl $(FLOW_COMMON) $(FLOW_CONSTRAINTS) $(RESULTS_DIR)/4_gpl.odb
FLOW_PICTURE_INPUTS = flow/picture.tcl $(RESULTS_DIR)/5_dpl.def

# STAGES
# The flip-flops are swapped for scan flip-flops before the power grid is built, because the
# swap fails on a design that already has its grid. The databases keep their stage numbers.
$(RESULTS_DIR)/1_floorplan.odb: $(call stamp,floorplan,$(FLOW_FLOORPLAN_INPUTS))
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR)
	$(PNR) -log $(LOG_DIR)/1_floorplan.log flow/floorplan.tcl

$(RESULTS_DIR)/3_scan.odb: $(call stamp,scan,$(FLOW_SCAN_INPUTS))
	$(PNR) -log $(LOG_DIR)/3_scan.log flow/scan_swap.tcl

$(RESULTS_DIR)/2_pdn.odb: $(call stamp,pdn,$(FLOW_PDN_INPUTS))
	$(PNR) -log $(LOG_DIR)/2_pdn.log flow/pdn.tcl

$(RESULTS_DIR)/4_gpl.odb $(RESULTS_DIR)/4_gpl.def $(RESULTS_DIR)/scan_chains.txt &: $(call stamp,gpl,$(FLOW_GPL_INPUTS))
	$(PNR) -log $(LOG_DIR)/4_gpl.log flow/place.tcl

$(RESULTS_DIR)/5_dpl.odb $(RESULTS_DIR)/5_dpl.def $(RESULTS_DIR)/5_dpl.v &: $(call stamp,dpl,$(FLOW_DPL_INPUTS))
	$(PNR) -log $(LOG_DIR)/5_dpl.log flow/detail_place.tcl

$(RESULTS_DIR)/placed.png: $(call stamp,picture,$(FLOW_PICTURE_INPUTS))
	QT_QPA_PLATFORM=offscreen $(VIEW) -log $(LOG_DIR)/picture.log flow/picture.tcl

$(RESULTS_DIR)/final.png: $(call stamp,picture_final,flow/picture.tcl $(RESULTS_DIR)/final.def)
	PICTURE_STAGE=final PICTURE_FILE=final.png QT_QPA_PLATFORM=offscreen $(VIEW) -log $(LOG_DIR)/picture_final.log \
	  flow/picture.tcl
	convert $@ -resize 1000x1000 -colors 64 $(RESULTS_DIR)/layout.png

.PHONY: floorplan scan pdn gpl dpl picture picture-final
floorplan: $(RESULTS_DIR)/1_floorplan.odb
scan: $(RESULTS_DIR)/3_scan.odb
pdn: $(RESULTS_DIR)/2_pdn.odb
gpl: $(RESULTS_DIR)/4_gpl.odb
dpl: $(RESULTS_DIR)/5_dpl.odb
picture: $(RESULTS_DIR)/placed.png
picture-final: $(RESULTS_DIR)/final.png
