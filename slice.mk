# RELEASE 1.4
# l2_slice from the patched sources, laid out by the flow in the level's own outline and macro plan, with the Vt
# recovery as its last stage.
SLICE_BUILD          := build/l2_slice
SLICE_SIGNOFF_CONFIG := signoff/l2_slice.toml
SLICE_SIGNOFF_OUT    := build/signoff/l2_slice
SLICE_FINAL          := $(SLICE_BUILD)/vt/final
SLICE_LOGS           := $(SLICE_BUILD)/logs
SLICE_HANDOFF        := $(SLICE_BUILD)/handoff
SLICE_CHAINS         := $(SLICE_BUILD)/flow/reports/asap7/l2_slice/base/scan_chains.txt

.PHONY: slice-layout slice-handoff slice-signoff-run slice-own-checks slice-equivalence slice-pictures

slice-layout: sources
	$(MAKE) vt-stage

# HAND-OFF, SIGN-OFF AND OWN CHECKS
slice-handoff: slice-layout
	$(MAKE) handoff FINAL_ODB=$(SLICE_FINAL)/l2_slice.odb HANDOFF_DIR=$(SLICE_HANDOFF) \
	    HANDOFF_SOURCES=$(SLICE_BUILD)/handoff_sources.txt LOG_DIR=$(SLICE_LOGS)

slice-signoff-run:
	signoff run $(SLICE_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record

# Standard-cell leakage at SS 100 C over the idle window may not exceed release 1.3's (run 37).
SLICE_LEAKAGE_REFERENCE_MW := 1.926

SLICE_CHECK_VARS = SIGNOFF_OUT=$(SLICE_SIGNOFF_OUT) $(call check-spefs,$(SLICE_SIGNOFF_OUT)) \
	CHECK_DEF=$(SLICE_FINAL)/l2_slice.def CHECK_CHAINS=$(SLICE_CHAINS) CHECK_DESIGN=$(PATCHED_DESIGN) \
	CHECK_OUT=build/checks

# The leakage check reads the figures that check-idle-power writes, so it runs after the own checks, not beside them
# (under make -j the two goals of one command run at once).
slice-own-checks:
	$(MAKE) -k own-checks $(SLICE_CHECK_VARS); status=$$?; \
	$(MAKE) check-leakage $(SLICE_CHECK_VARS) LEAKAGE_REFERENCE_MW=$(SLICE_LEAKAGE_REFERENCE_MW) \
	    LEAKAGE_LIMIT_PCT=100 || status=1; \
	$(MAKE) slice-equivalence || status=1; exit $$status

slice-equivalence:
	$(MAKE) final-equivalence FINAL_EQUIV_ODB=$(SLICE_FINAL)/l2_slice.odb

# PICTURES
# The final layout, and the global router's congestion
slice-pictures:
	python3 scripts/layout_picture.py --def $(SLICE_FINAL)/l2_slice.def --png doc/overview.png
	python3 scripts/congestion_map.py --report $(SLICE_BUILD)/flow/reports/asap7/l2_slice/base/congestion.rpt \
	    --def $(SLICE_BUILD)/def/5_1_grt.def --png doc/congestion.png
