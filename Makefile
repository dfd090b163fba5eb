SHELL := /bin/bash
.DEFAULT_GOAL := ci
SIGNOFF_CONFIG := signoff/l2_slice.toml
SIGNOFF_JOBS ?= 4

-include tools/tools.mk
-include flow.mk
-include checks.mk
-include model/model.mk

.PHONY: ci bench signoff-ci signoff signoff-run

# CHECKS RUN ON EVERY LANDING
ci: signoff-ci ci-flow test-floorplan-check

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/ci

# FULL SIGN-OFF
# The layout is rebuilt to its GDS and views, the sign-off command judges it, and the project's own checks follow on
# the same database. Every step runs even when one before it fails, so that one run lists every miss.
signoff:
	$(MAKE) layout
	$(MAKE) signoff-run; status=$$?; $(MAKE) -k own-checks || status=1; exit $$status

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)
