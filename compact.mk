# RELEASE 2.1
# The cost-down derivative l2_slice_compact from the patched sources, laid out by the same flow in the outline and
# macro plan of its own level, with spare cells, and with the Vt recovery as its last stage.
COMPACT_BUILD          := build/l2_slice_compact
COMPACT_SIGNOFF_CONFIG := signoff/l2_slice_compact.toml
COMPACT_SIGNOFF_OUT    := build/signoff/l2_slice_compact
COMPACT_SOURCES        := signoff/l2_slice_compact.sources.toml
COMPACT_FINAL          := $(COMPACT_BUILD)/vt/final
COMPACT_LOGS           := $(COMPACT_BUILD)/logs
COMPACT_HANDOFF        := $(COMPACT_BUILD)/handoff
COMPACT_CHAINS         := $(COMPACT_BUILD)/flow/reports/asap7/l2_slice/base/scan_chains.txt

# The level's settings for every stage of the flow
COMPACT_LEVEL = LEVEL=l2_slice_compact L2_BUILD=$(COMPACT_BUILD) \
	LEVEL_SIGNOFF_CONFIG=$(COMPACT_SIGNOFF_CONFIG) LEVEL_SOURCES=$(COMPACT_SOURCES) \
	LEVEL_EARLY_OUT=build/signoff/l2_slice_compact.early

.PHONY: compact-place compact-route compact-layout compact-ci-flow compact-handoff compact-signoff-run \
	compact-own-checks compact-equivalence compact-pictures

compact-place: sources
	$(MAKE) $(COMPACT_LEVEL) place congestion

compact-route: sources
	$(MAKE) $(COMPACT_LEVEL) grt route

compact-layout: sources
	$(MAKE) $(COMPACT_LEVEL) vt-stage

# CI: the flow through placement with its checks, the early sign-off and equivalence of the placed netlist
compact-ci-flow: sources
	$(MAKE) $(COMPACT_LEVEL) ci-flow

# HAND-OFF, SIGN-OFF AND OWN CHECKS
compact-handoff: compact-layout
	$(MAKE) handoff FINAL_ODB=$(COMPACT_FINAL)/l2_slice.odb HANDOFF_DIR=$(COMPACT_HANDOFF) \
	    HANDOFF_SOURCES=$(COMPACT_BUILD)/handoff_sources.txt LOG_DIR=$(COMPACT_LOGS)

compact-signoff-run:
	signoff run $(COMPACT_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record

# Standard-cell leakage at SS 100 C over the idle window may not exceed release 1.3's (run 37), spare cells included.
COMPACT_LEAKAGE_REFERENCE_MW := 1.926

COMPACT_CHECK_VARS = SIGNOFF_OUT=$(COMPACT_SIGNOFF_OUT) $(call check-spefs,$(COMPACT_SIGNOFF_OUT)) \
	CHECK_DEF=$(COMPACT_FINAL)/l2_slice.def CHECK_CHAINS=$(COMPACT_CHAINS) CHECK_DESIGN=$(PATCHED_DESIGN) \
	CHECK_OUT=build/checks_compact

compact-own-checks:
	$(MAKE) -k own-checks $(COMPACT_CHECK_VARS); status=$$?; \
	$(MAKE) check-leakage $(COMPACT_CHECK_VARS) LEAKAGE_REFERENCE_MW=$(COMPACT_LEAKAGE_REFERENCE_MW) \
	    LEAKAGE_LIMIT_PCT=100 || status=1; \
	$(MAKE) compact-equivalence || status=1; exit $$status

compact-equivalence:
	$(MAKE) $(COMPACT_LEVEL) final-equivalence

# PICTURES
# The derivative's final layout with its spare groups marked, and its global-route congestion
compact-pictures:
	python3 scripts/layout_picture.py --def $(COMPACT_FINAL)/l2_slice.def --spares --png doc/compact_overview.png
	python3 scripts/congestion_map.py --report $(COMPACT_BUILD)/flow/reports/asap7/l2_slice/base/congestion.rpt \
	    --def $(COMPACT_BUILD)/def/5_1_grt.def --png doc/compact_congestion.png
