# VT RECOVERY
# Data cells taken to a higher Vt implant where their slack covers it. The R, L and SL cells of one name differ only
# in their implant layers, so no cell moves and no wire changes.
VT_INPUTS   := vt.mk flow/vt_eco.tcl flow/vt_session.tcl flow/eco_timing.tcl flow/libraries.tcl constraints/func.sdc \
	constraints/shift.sdc

# Margins derived in the specification, section Release 1.3 leakage ECO
VT_SETUP_MARGIN := 25
VT_HOLD_MARGIN  := 5
VT_SLEW_LIMIT   := 85
VT_ROUNDS       := 400 250 160 110
VT_SINGLE_PASSES := 2
VT_UPSWAP_PATHS := 10
# A part buffer taken to LVT keeps its registers this many ps before their clock's latest sink, and its net 5 ps inside
# the 60 ps clock slew limit, as the data nets keep 5 ps inside theirs.
VT_LEAF_GUARD   := 10
VT_CLOCK_SLEW   := 55
# Levels whose group drivers (the SLVT buffers that drive only part buffers) go to LVT under the same rules. Release
# 1.4, with its part groups over 40 um driven on their own, has 1,051 of them, and they took its leakage over release
# 1.3's (runs record 26). Release 2.1 meets its bound without and keeps its signed-off database.
VT_GROUP_DRIVER_LEVELS := l2_slice

# $(call vt-parasitics,routed DEF,parasitics,logs): the open timer's extraction, which every session of the stage reads
define vt-parasitics
	@mkdir -p $(dir $(2)) $(3)
	FLOW_HOME=$(FLOW_HOME) EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2).tmp \
	    openroad -exit -no_init -threads 4 flow/extract_def.tcl > $(3)/extract.log 2>&1 \
	    || { tail -20 $(3)/extract.log; exit 1; }
	mv $(2).tmp $(2)
endef

# $(call vt-recovery,routed database,parasitics,swap reports,variant,final folder,logs): the swaps on the routed
# database, written as the filled database of a variant whose final report and GDS merge the flow then redoes
define vt-recovery
	@mkdir -p $(5) $(3) $(6) $(ORFS_DIR)/results/asap7/l2_slice/$(4)
	@echo "leakage ECO"
	FLOW_HOME=$(FLOW_HOME) START_ODB=$(1) VT_SPEF=$(2) REPORT_DIR=$(3) \
	    ECO_ODB=$(ORFS_DIR)/results/asap7/l2_slice/$(4)/6_1_fill.odb VT_SETUP_MARGIN=$(VT_SETUP_MARGIN) VT_SLEW_LIMIT=$(VT_SLEW_LIMIT) \
	    VT_HOLD_MARGIN=$(VT_HOLD_MARGIN) VT_ROUNDS="$(VT_ROUNDS)" VT_SINGLE_PASSES=$(VT_SINGLE_PASSES) VT_UPSWAP_PATHS=$(VT_UPSWAP_PATHS) \
	    VT_LEAF_GUARD=$(VT_LEAF_GUARD) VT_CLOCK_SLEW=$(VT_CLOCK_SLEW) \
	    VT_GROUP_DRIVERS=$(if $(filter $(LEVEL),$(VT_GROUP_DRIVER_LEVELS)),1,0) \
	    $(call run-layout-script,flow/vt_eco.tcl) > $(6)/vt_eco.log 2>&1 || { tail -30 $(6)/vt_eco.log; exit 1; }
	@cat $(3)/summary.txt
	@! grep -q "^FAIL" $(3)/summary.txt
	cp $(ORFS_RESULTS)/5_route.sdc $(ORFS_DIR)/results/asap7/l2_slice/$(4)/5_route.sdc
	cp $(ORFS_RESULTS)/5_route.sdc $(ORFS_DIR)/results/asap7/l2_slice/$(4)/6_1_fill.sdc
	@for step in 6_final.sdc 6_report gds; do \
	    FLOW_VARIANT=$(4) $(call run-layout-step,$$step) RCX_RULES= > $(6)/$$step.log 2>&1 \
	        || { tail -30 $(6)/$$step.log; exit 1; }; \
	done
	cp $(ORFS_DIR)/results/asap7/l2_slice/$(4)/6_final.odb $(5)/l2_slice.odb
	cp $(ORFS_DIR)/results/asap7/l2_slice/$(4)/6_final.gds $(5)/l2_slice.gds
	cp $(ORFS_DIR)/results/asap7/l2_slice/$(4)/6_final.v $(5)/l2_slice.v
	cp $(ORFS_DIR)/results/asap7/l2_slice/$(4)/6_final.def $(5)/l2_slice.def
endef

# STAGE OF A LEVEL
# The last stage of a level's flow, on its ECO stage's database
LEVEL_VT       := $(L2_BUILD)/vt
LEVEL_VT_SPEF  := $(LEVEL_VT)/parasitics/rc.spef
LEVEL_VT_FINAL := $(LEVEL_VT)/final

$(LEVEL_VT_SPEF): $(call hash,$(FINAL_DIR)/l2_slice.def flow/extract_def.tcl flow/extraction.tcl flow/read_netlist.tcl)
	$(call vt-parasitics,$(FINAL_DIR)/l2_slice.def,$@,$(LOG_DIR))

$(call hash,$(LEVEL_VT_SPEF)): $(LEVEL_VT_SPEF)

$(LEVEL_VT_FINAL)/l2_slice.def: $(call hash,$(FINAL_DIR)/l2_slice.def $(LEVEL_VT_SPEF) $(VT_INPUTS))
	$(call vt-recovery,$(FINAL_DIR)/l2_slice.odb,$(LEVEL_VT_SPEF),$(LEVEL_VT)/swap,vt_recovery,$(LEVEL_VT_FINAL),$(LOG_DIR))

$(LEVEL_VT_FINAL)/l2_slice.odb $(LEVEL_VT_FINAL)/l2_slice.gds: $(LEVEL_VT_FINAL)/l2_slice.def ;
$(call hash,$(LEVEL_VT_FINAL)/l2_slice.def): $(LEVEL_VT_FINAL)/l2_slice.def

.PHONY: vt-stage
vt-stage: $(LEVEL_VT_FINAL)/l2_slice.def
