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

.PHONY: ci bench signoff-ci signoff signoff-run signoff-memory test-signoff-memory

# CHECKS RUN ON EVERY LANDING
ci: signoff-ci signoff-ci-eco ci-flow test-signoff-memory test-leakage-check test-equivalence test-floorplan-check test-pdn-spread bench-assert bench-assert-selftest bench-assert-eco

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
# Three sign-off runs at once, each with two jobs, held 49 GB together (each run's own process keeps 7 to 10 GB for
# the whole run, and its tools up to 6 GB each); on a machine with 47 GB and no swap the kernel killed one of them.
# Memory and swap together must reach SIGNOFF_MEMORY_GB before anything is built.
SIGNOFF_MEMORY_GB ?= 72
signoff-memory:
	@total=$$(awk '/^(MemTotal|SwapTotal):/ {kb += $$2} END {printf "%d", kb / 1048576}' /proc/meminfo); \
	if [ -z "$$total" ] || [ "$$total" -lt $(SIGNOFF_MEMORY_GB) ]; then \
	    echo "make signoff: memory and swap give $${total:-no} GB, and three sign-off runs side by side need" \
	         "$(SIGNOFF_MEMORY_GB) GB; add swap (about 32 GB on a 47 GB machine)" >&2; exit 1; \
	else echo "make signoff: memory and swap give $$total GB (at least $(SIGNOFF_MEMORY_GB) GB needed)"; fi

# Its failing case: a bound that no machine reaches
test-signoff-memory:
	$(call expect-failure,signoff-memory SIGNOFF_MEMORY_GB=100000,add swap)

signoff: signoff-memory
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
