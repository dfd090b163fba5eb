SHELL := /bin/bash
.DEFAULT_GOAL := ci
SIGNOFF_CONFIG := signoff/l2_slice.toml
SIGNOFF_SOURCES := signoff/l2_slice.sources.toml
SIGNOFF_JOBS ?= 4

-include tools/tools.mk
-include flow.mk
-include checks.mk
-include eco.mk
-include vt.mk
-include slice.mk
-include compact.mk
-include model/model.mk

.PHONY: ci ci-layouts ci-checks bench signoff-ci signoff signoff-memory test-signoff-memory

# CHECKS RUN ON EVERY LANDING
# The bench and mutant runs take four cores and the two flows through placement eight, so they run side by side.
# The patched sources are made first, because both branches read them.
ci:
	$(MAKE) sources
	$(MAKE) -j 2 --output-sync=recurse signoff-ci ci-layouts
	$(MAKE) ci-checks

ci-layouts:
	$(MAKE) ci-flow
	$(MAKE) compact-ci-flow
	$(MAKE) test-floorplan-level

ci-checks: test-signoff-memory test-checks-unclocked test-leakage-check test-equivalence test-floorplan-check test-pdn-spread bench-assert bench-assert-selftest

bench: sources
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

signoff-ci: sources
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/ci

# FULL SIGN-OFF
# Both levels are laid out from the patched sources to their GDS, and the sign-off command then judges them side by
# side, each followed by the project's own checks on the same database. Without a GDS nothing can be judged, so those
# steps stop the target; the hand-off views, the sign-off and the checks each run even when one before them fails,
# so that one run lists every miss, and any failure fails it.
# Memory, an estimate: two sign-off runs of two jobs side by side peaked at 34.8 GB without swap over their first
# 65 minutes (runs record 21). Two processes of 10 GB and four tools of 6 GB bound them at 44 GB; three jobs each
# would need about 48 GB, more than the machine's 47 GB.
# Time, also an estimate: about 3 h (layouts 45 min, sign-off runs 2 to 2.5 h, checks 20 min).
SIGNOFF_PAIR_JOBS := 2
SIGNOFF_MEMORY_GB ?= 44
signoff-memory:
	@total=$$(awk '/^(MemTotal|SwapTotal):/ {kb += $$2} END {printf "%d", kb / 1048576}' /proc/meminfo); \
	if [ -z "$$total" ] || [ "$$total" -lt $(SIGNOFF_MEMORY_GB) ]; then \
	    echo "signoff-memory: memory and swap give $${total:-no} GB, and two sign-off runs side by side need" \
	         "$(SIGNOFF_MEMORY_GB) GB (estimate); add swap" >&2; exit 1; \
	else echo "signoff-memory: memory and swap give $$total GB (at least $(SIGNOFF_MEMORY_GB) GB needed)"; fi

# Its failing case: a bound that no machine reaches
test-signoff-memory:
	$(call expect-failure,signoff-memory SIGNOFF_MEMORY_GB=100000,side by side need 100000 GB)

signoff: signoff-memory
	$(MAKE) sources
	$(MAKE) slice-layout
	$(MAKE) compact-layout
	$(MAKE) -j 2 --output-sync=recurse SIGNOFF_JOBS=$(SIGNOFF_PAIR_JOBS) signoff-release-1.4 signoff-release-2.1

.PHONY: signoff-release-1.4 signoff-release-2.1
signoff-release-1.4:
	$(MAKE) slice-handoff; status=$$?; $(MAKE) slice-signoff-run || status=1; \
	$(MAKE) -k slice-own-checks || status=1; exit $$status

signoff-release-2.1:
	$(MAKE) compact-handoff; status=$$?; $(MAKE) compact-signoff-run || status=1; \
	$(MAKE) -k compact-own-checks || status=1; exit $$status
