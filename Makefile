SHELL := /bin/bash
.DEFAULT_GOAL := ci
SIGNOFF_CONFIG := signoff/l2_slice.toml
SIGNOFF_COMMON := signoff/l2_slice.common.toml
SIGNOFF_JOBS ?= 4

-include tools/tools.mk
-include flow.mk
-include checks.mk
-include eco.mk
-include model/model.mk

.PHONY: ci bench signoff-ci signoff signoff-run

# CHECKS RUN ON EVERY LANDING
ci: signoff-ci ci-flow test-floorplan-check test-pdn-spread bench-assert

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/ci

# FULL SIGN-OFF
# The layout is rebuilt to its GDS, the sign-off command judges it, and the project's own checks follow on the same
# database. Without a GDS nothing can be judged, so that step stops the target; the hand-off views, the sign-off and
# the checks each run even when one before them fails, so that one run lists every miss, and any failure fails it.
signoff:
	$(MAKE) eco
	$(MAKE) handoff; status=$$?; $(MAKE) signoff-run || status=1; $(MAKE) -k own-checks || status=1; exit $$status

# Each whole run renews runs/signoff.csv, which is committed with the figures that it records.
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record
