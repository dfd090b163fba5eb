# SIGN-OFF OF RELEASES 1.1 TO 1.3, AS THE MAKEFILE OF COMMIT 62093BD HELD IT
# Main no longer builds these releases: check out commit 62093bd to run these rules.

# FULL SIGN-OFF
# Release 1.1's layout is rebuilt to its GDS, release 1.2's ECO is laid on it and release 1.3's leakage ECO on that,
# and release 2.0 is laid out anew. The sign-off command then judges the two releases that main ships, 1.3 and 2.0,
# side by side, and the project's own checks follow on the same database. Without a GDS nothing can be judged, so
# those steps stop the target; the hand-off views, the sign-off and the checks each run even when one before them
# fails, so that one run lists every miss, and any failure fails it.
# Memory, an estimate until a run measures it: in run 37 three runs of two jobs peaked at 55.5 GB with swap, each
# run's own process holding 7 to 10 GB throughout and its tools up to 6 GB each. Two runs of two jobs need about 2/3
# of that (37 GB) and at most 44 GB (two processes of 10 GB, four tools of 6 GB). Three jobs each would need about
# 48 GB (two processes of 10 GB and run 37's 28 GB of tools, which also ran six jobs), more than the machine's 47 GB.
# Run 43 measured a peak of 34.8 GB without swap over the first 65 minutes of the two sign-off runs.
# Time, also an estimate: about 4 h (builds 30 min, sign-off runs 2.5 to 3 h as in run 37, checks and headroom 30 min).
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
	$(MAKE) eco
	$(MAKE) eco-layout eco-synth
	$(MAKE) vt-layout
	$(MAKE) compact-layout
	$(MAKE) -j 2 --output-sync=recurse SIGNOFF_JOBS=$(SIGNOFF_PAIR_JOBS) signoff-release-1.3 signoff-release-2.0

.PHONY: signoff-superseded signoff-release-1.1 signoff-release-1.2 signoff-release-1.3 signoff-release-2.0 \
	superseded-checks-1.1 superseded-checks-1.2 listed-idle-power listed-misses test-listed-misses
signoff-release-1.3:
	$(MAKE) vt-handoff; status=$$?; $(MAKE) vt-signoff-run || status=1; $(MAKE) -k vt-own-checks || status=1; \
	exit $$status

signoff-release-2.0:
	$(MAKE) compact-handoff; status=$$?; $(MAKE) compact-signoff-run || status=1; \
	$(MAKE) -k compact-own-checks || status=1; exit $$status

# Each whole run renews runs/signoff.csv, which is committed with the figures that it records.
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record

# SUPERSEDED RELEASES
# Releases 1.1 and 1.2 side by side, as make signoff runs its two, under the same memory bound. Time, an estimate
# from run 37: about 3 h (their sign-off runs took 2 h 27 min and 2 h 28 min, their own checks 28 min).
# Release 1.3's headroom then reads the idle leakage of release 1.2's checks beside that of release 1.3's, which
# make signoff writes.
signoff-superseded: signoff-memory
	$(MAKE) eco
	$(MAKE) eco-layout eco-synth
	$(MAKE) -j 2 --output-sync=recurse SIGNOFF_JOBS=$(SIGNOFF_PAIR_JOBS) signoff-release-1.1 signoff-release-1.2; \
	status=$$?; $(MAKE) vt-headroom || status=1; exit $$status

signoff-release-1.1:
	$(MAKE) handoff; status=$$?; $(MAKE) signoff-run || status=1; $(MAKE) superseded-checks-1.1 || status=1; \
	exit $$status

signoff-release-1.2:
	$(MAKE) eco-handoff; status=$$?; $(MAKE) eco-signoff-run || status=1; $(MAKE) superseded-checks-1.2 || status=1; \
	exit $$status

# OWN CHECKS OF THE SUPERSEDED RELEASES
# The own checks of release 1.1 and of eco-own-checks, the idle-power check apart (-o keeps it out of own-checks):
# a miss that signoff/pending lists is reported and passes, and any other failure fails.
superseded-checks-1.1:
	$(MAKE) -k own-checks -o check-idle-power; status=$$?; \
	$(MAKE) listed-idle-power LISTED_RELEASE=1.1 || status=1; exit $$status

superseded-checks-1.2:
	$(MAKE) -k own-checks -o check-idle-power $(ECO_OWN_CHECK_VARS); status=$$?; \
	$(MAKE) listed-idle-power LISTED_RELEASE=1.2 $(ECO_OWN_CHECK_VARS) || status=1; \
	$(MAKE) eco-equivalence || status=1; exit $$status

IDLE_RATIO_LIMIT_PCT := 15
LISTED_PENDING ?= signoff/pending
LISTED_FIGURES ?= $(CHECK_OUT)/power/figures.txt
LISTED_STATUS  ?= 1

# The figures are removed first, because a check that stops early leaves an earlier run's in place.
listed-idle-power:
	rm -f $(LISTED_FIGURES)
	$(MAKE) check-idle-power; status=$$?; $(MAKE) listed-misses LISTED_STATUS=$$status

listed-misses:
	python3 scripts/listed_misses.py --pending $(LISTED_PENDING) --release $(LISTED_RELEASE) \
	    --figures $(LISTED_FIGURES) --status $(LISTED_STATUS) --limit-pct $(IDLE_RATIO_LIMIT_PCT)

# A listed miss passes; an unlisted miss, a row whose figure now passes and missing figures fail.
listed_case = LISTED_PENDING=tests/cases/listed_misses.pending LISTED_RELEASE=1.1

test-listed-misses:
	@mkdir -p $(CHECK_OUT)/selftest
	@if $(MAKE) --no-print-directory listed-misses $(listed_case) LISTED_FIGURES=tests/cases/idle_listed_miss.txt \
	        > $(CHECK_OUT)/selftest/last.log 2>&1 && grep -q "^listed miss" $(CHECK_OUT)/selftest/last.log; then \
	    echo "selftest: listed-misses passes a listed miss with 'listed miss'"; \
	else \
	    echo "SELFTEST FAIL: listed-misses did not pass a listed miss"; tail -5 $(CHECK_OUT)/selftest/last.log; exit 1; \
	fi
	$(call expect-failure,listed-misses $(listed_case) LISTED_FIGURES=tests/cases/idle_unlisted_miss.txt,not listed)
	$(call expect-failure,listed-misses $(listed_case) LISTED_FIGURES=tests/cases/idle_mended.txt LISTED_STATUS=0,remove it)
	$(call expect-failure,listed-misses $(listed_case) LISTED_FIGURES=$(CHECK_OUT)/selftest/absent.txt,FAIL no figures)
