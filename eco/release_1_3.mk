# RELEASE 1.3 LEAKAGE ECO, AS THE MAKEFILE OF COMMIT 62093BD INCLUDED IT
# Main no longer builds release 1.3: check out commit 62093bd to run these rules.

# RELEASE 1.3 LEAKAGE ECO
# Release 1.2's final database with data cells taken to a higher Vt implant where their slack covers it. The R, L and
# SL cells of one name differ only in their implant layers, so no cell moves and no wire changes.
VT_BUILD    := build/l2_slice_vt
VT_VARIANT  := release_1_3
VT_VARIANT_RESULTS := $(ORFS_DIR)/results/asap7/l2_slice/$(VT_VARIANT)
VT_FINAL    := $(VT_BUILD)/final
VT_SWAPS    := $(VT_BUILD)/swap
VT_LOGS     := $(VT_BUILD)/logs
VT_INPUTS   := flow/vt_eco.tcl flow/vt_session.tcl flow/eco_timing.tcl flow/libraries.tcl constraints/func.sdc \
	constraints/shift.sdc

# Margins derived in the specification, section Release 1.3 leakage ECO
VT_SETUP_MARGIN := 25
VT_SLEW_LIMIT   := 85
VT_ROUNDS       := 400 250 160 110
VT_SINGLE_PASSES := 2
VT_UPSWAP_PATHS := 10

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
	    VT_ROUNDS="$(VT_ROUNDS)" VT_SINGLE_PASSES=$(VT_SINGLE_PASSES) VT_UPSWAP_PATHS=$(VT_UPSWAP_PATHS) \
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

# The open timer's extraction of release 1.2's DEF
VT_SPEF := $(VT_BUILD)/parasitics/rc.spef

$(VT_SPEF): $(call hash,$(ECO_FINAL)/l2_slice.def flow/extract_def.tcl flow/extraction.tcl flow/read_netlist.tcl)
	$(call vt-parasitics,$(ECO_FINAL)/l2_slice.def,$@,$(VT_LOGS))

$(call hash,$(VT_SPEF)): $(VT_SPEF)

$(VT_FINAL)/l2_slice.def: $(call hash,$(ECO_FINAL)/l2_slice.def $(VT_SPEF) $(VT_INPUTS))
	$(call vt-recovery,$(ECO_FINAL)/l2_slice.odb,$(VT_SPEF),$(VT_SWAPS),$(VT_VARIANT),$(VT_FINAL),$(VT_LOGS))

# VT RECOVERY STAGE OF A LEVEL
# The same swaps with the same margins, as the last stage of a level's own flow, on its ECO stage's database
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

$(VT_FINAL)/l2_slice.odb $(VT_FINAL)/l2_slice.gds: $(VT_FINAL)/l2_slice.def ;
$(call hash,$(VT_FINAL)/l2_slice.def): $(VT_FINAL)/l2_slice.def

.PHONY: vt-layout vt-handoff vt-signoff-run vt-own-checks vt-equivalence
vt-layout: $(VT_FINAL)/l2_slice.def

# HAND-OFF, SIGN-OFF AND OWN CHECKS OF RELEASE 1.3
# The targets of release 1.2 on the leakage ECO's database. Its scan chains, function and design are release 1.2's.
VT_SIGNOFF_CONFIG := signoff/l2_slice_vt.toml
VT_SIGNOFF_OUT    := build/signoff/l2_slice-vt
VT_HANDOFF        := $(VT_BUILD)/handoff

vt-handoff:
	$(MAKE) handoff FINAL_ODB=$(VT_FINAL)/l2_slice.odb HANDOFF_DIR=$(VT_HANDOFF) \
	    HANDOFF_SOURCES=$(VT_BUILD)/handoff_sources.txt LOG_DIR=$(VT_LOGS)

vt-signoff-run:
	signoff run $(VT_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record

# Standard-cell leakage at SS 100 C over the idle window of release 1.2's final database (runs record 17)
VT_LEAKAGE_REFERENCE_MW := 4.050

VT_CHECK_SPEFS = $(call check-spefs,$(VT_SIGNOFF_OUT))

VT_CHECK_VARS = SIGNOFF_OUT=$(VT_SIGNOFF_OUT) $(VT_CHECK_SPEFS) CHECK_DEF=$(VT_FINAL)/l2_slice.def \
	CHECK_CHAINS=$(ECO_CHAINS) CHECK_DESIGN=$(ECO_DESIGN) CHECK_OUT=build/checks_vt

# The leakage check reads the figures that check-idle-power writes, so it runs after the own checks, not beside them
# (under make -j the two goals of one command run at once).
vt-own-checks:
	$(MAKE) -k own-checks $(VT_CHECK_VARS); status=$$?; \
	$(MAKE) check-leakage $(VT_CHECK_VARS) LEAKAGE_REFERENCE_MW=$(VT_LEAKAGE_REFERENCE_MW) || status=1; \
	$(MAKE) vt-equivalence || status=1; exit $$status

vt-equivalence:
	$(MAKE) eco-equivalence ECO_EQUIV=$(VT_BUILD)/equivalence ECO_EQUIV_ODB=$(VT_FINAL)/l2_slice.odb ECO_LOGS=$(VT_LOGS)

# HEADROOM AND SPLITS
# Each candidate of release 1.2 alone taken to its slower implant and retimed. The cells that keep both margins so,
# and the leakage they carry in release 1.2's own power check, are the headroom; then the swaps by unit and both
# releases' leakage by unit.
VT_ALONE := $(VT_BUILD)/alone

$(VT_ALONE)/alone.txt: $(call hash,$(ECO_FINAL)/l2_slice.def $(VT_SPEF) flow/vt_alone.tcl flow/vt_session.tcl \
	flow/eco_timing.tcl flow/libraries.tcl constraints/func.sdc constraints/shift.sdc)
	@mkdir -p $(VT_ALONE) $(VT_LOGS)
	FLOW_HOME=$(FLOW_HOME) START_ODB=$(ECO_FINAL)/l2_slice.odb VT_SPEF=$(VT_SPEF) REPORT_DIR=$(VT_ALONE) \
	    VT_SETUP_MARGIN=$(VT_SETUP_MARGIN) VT_SLEW_LIMIT=$(VT_SLEW_LIMIT) $(call run-layout-script,flow/vt_alone.tcl) > $(VT_LOGS)/vt_alone.log 2>&1 \
	    || { tail -30 $(VT_LOGS)/vt_alone.log; exit 1; }

VT_START_POWER := build/checks_eco/power
VT_END_POWER   := build/checks_vt/power

.PHONY: vt-headroom
vt-headroom: $(VT_ALONE)/alone.txt
	python3 scripts/vt_headroom.py --alone $(VT_ALONE)/alone.txt --leakage $(VT_START_POWER)/SS_idle_leakage.txt \
	    --setup-margin $(VT_SETUP_MARGIN) --slew-limit $(VT_SLEW_LIMIT)
	python3 scripts/leakage_split.py --def $(VT_FINAL)/l2_slice.def --lef $(CHECK_LEFS) --swaps $(VT_SWAPS)/swaps.txt \
	    --leakage $(VT_START_POWER)/SS_idle_leakage.txt $(VT_END_POWER)/SS_idle_leakage.txt

# PICTURE
# Release 1.3's changed cells, drawn by their new implant over the overview of its final layout.
.PHONY: vt-pictures
vt-pictures: $(VT_FINAL)/l2_slice.def
	python3 scripts/layout_picture.py --def $(VT_FINAL)/l2_slice.def --implants $(ECO_FINAL)/l2_slice.def \
	    --png doc/vt_overview.png
