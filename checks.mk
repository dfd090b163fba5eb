-include tools/checks.mk

FLOW_HOME ?= /opt/orfs/flow

# INPUTS
# The final netlist and parasitics are the ones the sign-off command writes. CHECK_PARASITICS = estimated times a
# placed database with wire estimates instead.
SIGNOFF_OUT      ?= build/signoff/l2_slice
CHECK_NETLIST    ?= $(SIGNOFF_OUT)/layout/final.v
CHECK_DEF        ?= build/l2_slice/vt/final/l2_slice.def
CHECK_CHAINS     ?= build/l2_slice/flow/reports/asap7/l2_slice/base/scan_chains.txt
CHECK_PARASITICS ?= extracted
CHECK_SPEF_slow    ?= $(SIGNOFF_OUT)/parasitics/SS.spef
CHECK_SPEF_typical ?= $(SIGNOFF_OUT)/parasitics/TT.spef
CHECK_SPEF_fast    ?= $(SIGNOFF_OUT)/parasitics/FF.spef
CHECK_CORNERS    ?= slow typical fast
CHECK_MODES      ?= func shift
CHECK_JOBS       ?= 4
CHECK_OUT        ?= build/checks
CHECK_DESIGN     ?= $(PATCHED_DESIGN)
CHECK_SDC_EXTRA  ?=
CHECK_XPROP_ARGS ?=
CHECK_IDLE_ARGS  ?=

# Each corner's parasitics as a sign-off run wrote them, named outright: $(call check-spefs,sign-off folder)
check-spefs = $(foreach corner,slow:SS typical:TT fast:FF,\
	CHECK_SPEF_$(word 1,$(subst :, ,$(corner)))=$(1)/parasitics/$(word 2,$(subst :, ,$(corner))).spef)

CHECK_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x34.lef fakeram7_256x256.lef \
	fakeram_256x64.lef fakeram7_64x256.lef)

export CHECK_DEF CHECK_PARASITICS CHECK_SPEF_slow CHECK_SPEF_typical CHECK_SPEF_fast CHECK_CORNERS CHECK_MODES \
	CHECK_JOBS CHECK_SDC_EXTRA

.PHONY: own-checks own-checks-selftest check-scan check-xprop check-skew check-clock-slew check-grade \
	check-layout check-idle-power check-leakage bench-assert bench-assert-selftest

own-checks: check-scan check-xprop check-skew check-clock-slew check-grade check-layout check-idle-power

# CHECKS
check-scan:
	python3 scripts/scan_shift.py --chains $(CHECK_CHAINS) --netlist $(CHECK_NETLIST) \
	    --simulator $(CHECK_SIMULATOR) --out $(CHECK_OUT)/scan

check-xprop:
	python3 scripts/xprop.py --design $(CHECK_DESIGN) --simulator $(CHECK_SIMULATOR) --out $(CHECK_OUT)/xprop \
	    $(if $(CHECK_XPROP_ARGS),--plusargs $(CHECK_XPROP_ARGS))

check-skew:
	scripts/timing_sessions.sh scripts/clock_skew.tcl $(CHECK_OUT)/skew

check-clock-slew:
	scripts/timing_sessions.sh scripts/clock_slew.tcl $(CHECK_OUT)/clock_slew

check-grade:
	scripts/timing_sessions.sh scripts/grade_timing.tcl $(CHECK_OUT)/grade

check-layout:
	python3 scripts/layout_figures.py --def $(CHECK_DEF) --lef $(CHECK_LEFS)

check-idle-power:
	python3 scripts/idle_power.py --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) --simulator $(CHECK_SIMULATOR) \
	    $(if $(filter extracted,$(CHECK_PARASITICS)),--spef $(CHECK_SPEF_typical) --spef-slow $(CHECK_SPEF_slow)) \
	    $(if $(CHECK_IDLE_ARGS),--idle-args $(CHECK_IDLE_ARGS)) --out $(CHECK_OUT)/power

# Standard-cell leakage at SS 100 C over the idle window, from the figures of check-idle-power, against a reference
LEAKAGE_REFERENCE_MW ?=
LEAKAGE_LIMIT_PCT    ?= 60
LEAKAGE_FIGURES      ?= $(CHECK_OUT)/power/figures.txt

check-leakage:
	@test -n "$(LEAKAGE_REFERENCE_MW)" || { echo "FAIL no LEAKAGE_REFERENCE_MW"; exit 1; }
	python3 scripts/leakage_check.py --figures $(LEAKAGE_FIGURES) --reference-mw $(LEAKAGE_REFERENCE_MW) \
	    --limit-pct $(LEAKAGE_LIMIT_PCT)

# SELF-TESTS
# Each check runs once on a bad input and must fail with the symptom given.
# $(call expect-failure,target and variables,symptom)
define expect-failure
	@mkdir -p $(CHECK_OUT)/selftest
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) > $(CHECK_OUT)/selftest/last.log 2>&1; then \
	    echo "SELFTEST FAIL: $(1) passed"; exit 1; \
	elif ! grep -q "$(2)" $(CHECK_OUT)/selftest/last.log; then \
	    echo "SELFTEST FAIL: $(1) failed without '$(2)'"; tail -5 $(CHECK_OUT)/selftest/last.log; exit 1; \
	else \
	    echo "selftest: $(1) fails with '$(2)'"; \
	fi
endef

# The timing checks on parasitics of the clk port's net alone
missing_nets = CHECK_SPEF_typical=tests/cases/missing_nets.spef CHECK_PARASITICS=extracted CHECK_CORNERS=typical \
	CHECK_MODES=func CHECK_OUT=$(CHECK_OUT)/selftest

own-checks-selftest:
	$(call expect-failure,check-scan CHECK_CHAINS=tests/cases/scan_chains_missing.txt,FAIL no chain report)
	$(call expect-failure,check-scan CHECK_CHAINS=tests/cases/scan_chains_swapped.txt CHECK_OUT=$(CHECK_OUT)/selftest,FAIL scan shift\|FAIL the netlist has)
	$(call expect-failure,check-xprop CHECK_XPROP_ARGS=tests/cases/xprop_no_reset.args CHECK_OUT=$(CHECK_OUT)/selftest,unknown after reset: cl_req_ready)
	$(call expect-failure,check-skew CHECK_SDC_EXTRA=tests/cases/late_root_gate.sdc CHECK_CORNERS=typical CHECK_MODES=func CHECK_OUT=$(CHECK_OUT)/selftest,FAIL clock skew over 80 ps on clk)
	$(call expect-failure,check-clock-slew CHECK_SDC_EXTRA=tests/cases/slow_clock_edge.sdc CHECK_CORNERS=typical CHECK_MODES=func CHECK_OUT=$(CHECK_OUT)/selftest,FAIL .* clock pins over 60 ps)
	$(call expect-failure,check-grade CHECK_SDC_EXTRA=tests/cases/short_period.sdc CHECK_CORNERS=slow CHECK_MODES=func CHECK_OUT=$(CHECK_OUT)/selftest,FAIL setup)
	$(call expect-failure,check-grade CHECK_SPEF_typical=tests/cases/truncated.spef CHECK_PARASITICS=extracted CHECK_CORNERS=typical CHECK_MODES=func CHECK_OUT=$(CHECK_OUT)/selftest,FAIL typical func: .*syntax error)
	$(call expect-failure,check-skew $(missing_nets),FAIL typical func: [0-9]* loaded nets without parasitics)
	$(call expect-failure,check-clock-slew $(missing_nets),FAIL typical func: [0-9]* loaded nets without parasitics)
	$(call expect-failure,check-grade $(missing_nets),FAIL typical func: [0-9]* loaded nets without parasitics)
	$(call expect-failure,check-layout CHECK_DEF=tests/cases/slvt_heavy.def,SLVT share)
	$(call expect-failure,check-idle-power CHECK_IDLE_ARGS=tests/cases/idle_runs_workload.args CHECK_OUT=$(CHECK_OUT)/selftest,prints no FIGURE idle_start_ns)
	$(MAKE) --no-print-directory test-leakage-check
	$(MAKE) --no-print-directory test-clock-network

# A slow input at the first clk buffer and late macro clock pins must each fail a clock check.
.PHONY: test-clock-network
test-clock-network:
	$(call expect-failure,check-clock-slew CHECK_SDC_EXTRA=tests/cases/slow_first_buffer.sdc CHECK_CORNERS=typical CHECK_MODES=func CHECK_OUT=$(CHECK_OUT)/selftest,150.0 ps tree cell inputs)
	$(call expect-failure,check-skew CHECK_SDC_EXTRA=tests/cases/late_macro_gate.sdc CHECK_CORNERS=typical CHECK_MODES=func CHECK_OUT=$(CHECK_OUT)/selftest,latest   macro)

# Release 1.2's own figures must fail the leakage target of release 1.3.
.PHONY: test-leakage-check
test-leakage-check:
	$(call expect-failure,check-leakage LEAKAGE_FIGURES=tests/cases/leakage_release_1_2.txt LEAKAGE_REFERENCE_MW=4.050,FAIL standard-cell leakage is 100.0%)

# BENCH WITH ASSERTIONS
# The sign-off builds the bench without --assert, so the RTL's own assertions only run here. The RTL is copied
# first, and BENCH_ASSERT_EDIT names a sed script that a self-test applies to the copy.
BENCH_ASSERT_OUT    ?= build/bench_assert
BENCH_ASSERT_EDIT   ?=
BENCH_ASSERT_JOBS   ?= 4
BENCH_ASSERT_DESIGN ?= $(PATCHED_DESIGN)

# Writes the copy of the RTL, the simulator's file list and one line of plusargs for each run of design.json.
define BENCH_ASSERT_LISTS
import json, os, shutil, sys
out = sys.argv[1]
design = json.load(open(sys.argv[2]))
bench = design["bench"]
files = ["macros/%s.v" % name for name in design["macros"]]
for name in design["files"]:
    shutil.copy(name, out + "/rtl")
    files.append(out + "/rtl/" + os.path.basename(name))
files += [os.path.expandvars(name) for name in bench["files"]]
options = ["--top-module " + bench["top"], "--timescale " + bench.get("timescale", "1ns/1ps")]
open(out + "/files.f", "w").write("\n".join(options + files) + "\n")
period = design["clocks"][0]["period_ns"]
open(out + "/runs.txt", "w").write("".join("%s +period_ns=%g\n" % (run, period) for run in bench["plusargs"]))
endef
export BENCH_ASSERT_LISTS

bench-assert: sources
	rm -rf $(BENCH_ASSERT_OUT) && mkdir -p $(BENCH_ASSERT_OUT)/rtl
	FLOW_HOME=$(FLOW_HOME) python3 -c "$$BENCH_ASSERT_LISTS" $(BENCH_ASSERT_OUT) $(BENCH_ASSERT_DESIGN)
	$(if $(BENCH_ASSERT_EDIT),cp -r $(BENCH_ASSERT_OUT)/rtl $(BENCH_ASSERT_OUT)/unedited && \
	    sed -i -f $(BENCH_ASSERT_EDIT) $(BENCH_ASSERT_OUT)/rtl/*.sv && \
	    if diff -rq $(BENCH_ASSERT_OUT)/unedited $(BENCH_ASSERT_OUT)/rtl > /dev/null; then \
	        echo "FAIL $(BENCH_ASSERT_EDIT) changed no RTL line"; exit 1; fi)
	verilator --binary --timing --assert -j $(BENCH_ASSERT_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	    --Mdir $(BENCH_ASSERT_OUT)/obj -o bench -f $(BENCH_ASSERT_OUT)/files.f > $(BENCH_ASSERT_OUT)/build.log 2>&1 \
	    || { tail -20 $(BENCH_ASSERT_OUT)/build.log; echo "FAIL the bench did not build"; exit 1; }
	@status=0; while read -r run; do \
	    log=$(BENCH_ASSERT_OUT)/$$(echo $$run | tr -d + | tr ' ' ,).log; \
	    timeout 300 $(BENCH_ASSERT_OUT)/obj/bench $$run > $$log 2>&1; code=$$?; \
	    if [ $$code -ne 0 ] || grep -q "Assertion failed\|%Error\|BENCH FAIL" $$log || ! grep -q "^BENCH PASS" $$log; then \
	        echo "FAIL $$run (exit $$code): $$(grep -m 1 "Assertion failed\|%Error\|BENCH FAIL" $$log)"; status=1; \
	    else \
	        echo "pass $$run"; \
	    fi; \
	done < $(BENCH_ASSERT_OUT)/runs.txt; exit $$status

# The staging credit of the broken copy admits a 65th logged write, whose push overruns the queue.
bench-assert-selftest:
	$(call expect-failure,bench-assert BENCH_ASSERT_EDIT=tests/cases/staging_overrun.sed BENCH_ASSERT_OUT=$(BENCH_ASSERT_OUT)/selftest,Assertion failed in l2_slice_tb.dut.u_hazard_ctrl)
