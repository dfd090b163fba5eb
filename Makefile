SHELL := /bin/bash
.DEFAULT_GOAL := ci
SIGNOFF_CONFIG := signoff/l2_slice.toml
SIGNOFF_COMMON := signoff/l2_slice.common.toml
SIGNOFF_JOBS ?= 4

-include tools/tools.mk
-include flow.mk
-include checks.mk
-include eco.mk
-include vt.mk
-include model/model.mk

.PHONY: ci bench signoff-ci signoff signoff-run

# CHECKS RUN ON EVERY LANDING
ci: signoff-ci signoff-ci-eco ci-flow test-leakage-check test-equivalence test-floorplan-check test-pdn-spread bench-assert bench-assert-selftest bench-assert-eco

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/ci

# Release 1.2's bench on the patched copy of the sources
signoff-ci-eco: eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/ci_eco

# FULL SIGN-OFF
# Release 1.1's layout is rebuilt to its GDS, release 1.2's ECO is laid on it and release 1.3's leakage ECO on that.
# The sign-off command then judges each database, and the project's own checks follow on the same database, the three
# releases side by side. Without a GDS nothing can be judged, so those steps stop the target; the hand-off views, the
# sign-off and the checks each run even when one before them fails, so that one run lists every miss, and any failure
# fails it.
signoff:
	$(MAKE) eco
	$(MAKE) eco-layout eco-synth
	$(MAKE) vt-layout
	$(MAKE) -j 3 --output-sync=recurse signoff-release-1.1 signoff-release-1.2 signoff-release-1.3; status=$$?; \
	$(MAKE) vt-headroom || status=1; exit $$status

.PHONY: signoff-release-1.1 signoff-release-1.2 signoff-release-1.3
signoff-release-1.1:
	$(MAKE) handoff; status=$$?; $(MAKE) signoff-run || status=1; $(MAKE) -k own-checks || status=1; exit $$status

signoff-release-1.2:
	$(MAKE) eco-handoff; status=$$?; $(MAKE) eco-signoff-run || status=1; $(MAKE) -k eco-own-checks || status=1; \
	exit $$status

signoff-release-1.3:
	$(MAKE) vt-handoff; status=$$?; $(MAKE) vt-signoff-run || status=1; $(MAKE) -k vt-own-checks || status=1; \
	exit $$status

# Each whole run renews runs/signoff.csv, which is committed with the figures that it records.
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record
