# RELEASE 1.2 ECO, AS THE MAKEFILE OF COMMIT 62093BD INCLUDED IT
# Main no longer builds release 1.2: check out commit 62093bd (tag release-2.0 and after) to run these rules.

# RELEASE 1.2 ECO
# Release 1.2 adds DATA_UE_LOC as a functional ECO on release 1.1's final database. Its RTL, testbench and bench-run
# changes are a patch applied to a copy of rtl/, tb/ and design.json, so release 1.1 still builds from its own sources.
ECO_BUILD   := build/l2_slice_eco
ECO_PATCH   := eco/data_ue_loc.patch
ECO_SRC     := $(ECO_BUILD)/src
ECO_DESIGN  := $(ECO_BUILD)/design.json
ECO_RTL      = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
TB_FILES    := $(sort $(wildcard tb/*.sv))

.PHONY: eco-sources

eco-sources: $(ECO_DESIGN)

# The copy's design file names the patched sources in place of rtl/ and tb/.
define ECO_DESIGN_FILE
import json, sys
design = json.load(open(sys.argv[1] + "/design.json"))
source = sys.argv[1]
moved = lambda name: source + "/" + name if name.startswith(("rtl/", "tb/")) else name
design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
json.dump(design, open(sys.argv[2], "w"), indent=2)
endef
export ECO_DESIGN_FILE

$(ECO_DESIGN): $(call hash,$(ECO_PATCH) $(RTL_FILES) $(TB_FILES) design.json)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	patch -p1 --quiet -d $(ECO_SRC) < $(ECO_PATCH)
	python3 -c "$$ECO_DESIGN_FILE" $(ECO_SRC) $@

# SYNTHESIS OF THE PATCHED RTL
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_LOGS  := $(ECO_BUILD)/logs

$(ECO_SYNTH)/l2_slice.v: $(ECO_DESIGN) $(call hash,$(ECO_PATCH) $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl)
	@mkdir -p $(ECO_SYNTH) $(ECO_LOGS)
	@echo "synthesis of the patched RTL"
	$(call run-synthesis,$(ECO_SYNTH),$(FLOW_SDC),$(ECO_RTL)) > $(ECO_LOGS)/synth.log 2>&1 \
	    || { tail -40 $(ECO_LOGS)/synth.log; exit 1; }
	@grep -h "^cells\|^registers" $(ECO_SYNTH)/results.txt

# PATCH
# Both netlists are dumped in the database's names, and the patch script finds the new and changed registers, copies
# their input cones from the new netlist where the database has no net of the same function, and lists the cells
# that are left without a load.
ECO_PATCH_DIR := $(ECO_BUILD)/patch
ECO_CLOCK_GATE := u_cg_free.u_cell
ECO_SS_LIBS    = $(foreach vt,RVT LVT SLVT,$(foreach family,AO INVBUF OA SIMPLE,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_2*.lib.gz)))

$(ECO_PATCH_DIR)/old.txt: $(call hash,$(FINAL_DIR)/l2_slice.def flow/netlist_dump.tcl flow/read_netlist.tcl)
	@mkdir -p $(ECO_PATCH_DIR) $(ECO_LOGS)
	DUMP_ODB=$(FINAL_DIR)/l2_slice.odb DUMP_OUT=$@ $(call run-layout-script,flow/netlist_dump.tcl) \
	    > $(ECO_LOGS)/dump_old.log 2>&1 || { tail -20 $(ECO_LOGS)/dump_old.log; exit 1; }

$(ECO_PATCH_DIR)/new.txt: $(call hash,$(ECO_SYNTH)/l2_slice.v flow/netlist_dump.tcl flow/read_netlist.tcl)
	@mkdir -p $(ECO_PATCH_DIR) $(ECO_LOGS)
	FLOW_HOME=$(FLOW_HOME) DUMP_VERILOG=$(ECO_SYNTH)/l2_slice.v DUMP_OUT=$@ $(call run-layout-script,flow/netlist_dump.tcl) \
	    > $(ECO_LOGS)/dump_new.log 2>&1 || { tail -20 $(ECO_LOGS)/dump_new.log; exit 1; }

$(ECO_PATCH_DIR)/edits.tcl: $(call hash,$(ECO_PATCH_DIR)/old.txt $(ECO_PATCH_DIR)/new.txt scripts/eco_patch.py)
	python3 scripts/eco_patch.py --old $(ECO_PATCH_DIR)/old.txt --new $(ECO_PATCH_DIR)/new.txt --lib $(ECO_SS_LIBS) \
	    --clock-gate $(ECO_CLOCK_GATE) --tcl $@.tmp --report $(ECO_PATCH_DIR)/report.txt > $(ECO_LOGS)/patch.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/patch.log; exit 1; }
	mv $@.tmp $@
	@grep -v "^  " $(ECO_PATCH_DIR)/report.txt | cut -c1-160

# SYNTHESIZED NETLIST OF RELEASE 1.2
# Release 1.1's synthesized netlist with the same functional patch, made by the same script against that netlist's
# own names: the reference of the sign-off's equivalence check. Its flops stay plain, as synthesis maps them. A
# resynthesis of the whole patched RTL builds the unchanged SEC-DED decoders' XOR trees otherwise than release 1.1,
# and the check's SAT limit then leaves registers behind them undecided.
ECO_SYNTH_PATCHED := $(ECO_BUILD)/synth_patched

$(ECO_PATCH_DIR)/synth_old.txt: $(call hash,$(SYNTH_DIR)/l2_slice.v flow/netlist_dump.tcl flow/read_netlist.tcl)
	@mkdir -p $(ECO_PATCH_DIR) $(ECO_LOGS)
	FLOW_HOME=$(FLOW_HOME) DUMP_VERILOG=$(SYNTH_DIR)/l2_slice.v DUMP_OUT=$@ $(call run-layout-script,flow/netlist_dump.tcl) \
	    > $(ECO_LOGS)/dump_synth_old.log 2>&1 || { tail -20 $(ECO_LOGS)/dump_synth_old.log; exit 1; }

$(ECO_PATCH_DIR)/synth_edits.tcl: $(call hash,$(ECO_PATCH_DIR)/synth_old.txt $(ECO_PATCH_DIR)/new.txt scripts/eco_patch.py)
	python3 scripts/eco_patch.py --old $(ECO_PATCH_DIR)/synth_old.txt --new $(ECO_PATCH_DIR)/new.txt --lib $(ECO_SS_LIBS) \
	    --clock-gate $(ECO_CLOCK_GATE) --tcl $@.tmp --report $(ECO_PATCH_DIR)/synth_report.txt \
	    > $(ECO_LOGS)/synth_patch.log 2>&1 || { tail -20 $(ECO_LOGS)/synth_patch.log; exit 1; }
	mv $@.tmp $@
	@grep -v "^  " $(ECO_PATCH_DIR)/synth_report.txt | cut -c1-160

$(ECO_SYNTH_PATCHED)/l2_slice.v: $(call hash,$(SYNTH_DIR)/l2_slice.v $(ECO_PATCH_DIR)/synth_edits.tcl flow/patch_netlist.tcl \
	flow/eco_edits.tcl flow/read_netlist.tcl)
	@mkdir -p $(ECO_SYNTH_PATCHED) $(ECO_LOGS)
	FLOW_HOME=$(FLOW_HOME) NETLIST_VERILOG=$(SYNTH_DIR)/l2_slice.v PATCH_TCL=$(ECO_PATCH_DIR)/synth_edits.tcl \
	    ECO_FLOP_MASTER=DFFHQNx1_ASAP7_75t_R ECO_CLOCK_GATE=$(ECO_CLOCK_GATE) NETLIST_OUT=$@.tmp.v \
	    $(call run-layout-script,flow/patch_netlist.tcl) > $(ECO_LOGS)/patch_netlist.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/patch_netlist.log; exit 1; }
	mv $@.tmp.v $@
	@grep "^netlist patch" $(ECO_LOGS)/patch_netlist.log

# LAYOUT
# The patch is laid into release 1.1's final database: new cells placed with every other cell locked, their long
# connections buffered, the touched nets routed again. The ECO stage of release 1.1 then reads the routed result in a
# session timed as the sign-off times it and mends what it misses, and the flow's final report and GDS merge follow
# under a variant of their own.
ECO_LAYOUT     := $(ECO_BUILD)/layout
ECO_VARIANT    := release_1_2
ECO_VARIANT_RESULTS := $(ORFS_DIR)/results/asap7/l2_slice/$(ECO_VARIANT)
ECO_FINAL      := $(ECO_BUILD)/final
ECO_CHAINS     := $(ECO_LAYOUT)/scan_chains.txt
ECO_LAYOUT_INPUTS = flow/functional_eco.tcl flow/eco_edits.tcl flow/route_repair.tcl flow/libraries.tcl $(SYNTH_DIR)/l2_slice.sdc

$(ECO_LAYOUT)/patched.odb: $(call hash,$(FINAL_DIR)/l2_slice.def $(ECO_PATCH_DIR)/edits.tcl $(ECO_LAYOUT_INPUTS))
	@mkdir -p $(ECO_LAYOUT) $(ECO_LOGS)
	@echo "functional ECO"
	$(ROUTING_LAYERS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" FLOW_HOME=$(FLOW_HOME) FLOW_DIR=flow REPORT_DIR=$(ECO_LAYOUT) \
	    START_ODB=$(FINAL_DIR)/l2_slice.odb START_CHAINS=$(CHECK_CHAINS) PATCH_TCL=$(ECO_PATCH_DIR)/edits.tcl \
	    TIMING_SDC=$(SYNTH_DIR)/l2_slice.sdc ECO_CLOCK_GATE=$(ECO_CLOCK_GATE) ECO_ODB=$@ \
	    $(call run-layout-script,flow/functional_eco.tcl) > $(ECO_LOGS)/functional_eco.log 2>&1 \
	    || { tail -30 $(ECO_LOGS)/functional_eco.log; exit 1; }
	@grep -v "^u_ring_node" $(ECO_LAYOUT)/summary.txt

$(ECO_FINAL)/l2_slice.def: $(call hash,$(ECO_LAYOUT)/patched.odb $(ECO_INPUTS) flow/eco_timing.tcl constraints/func.sdc \
	constraints/shift.sdc)
	@mkdir -p $(ECO_FINAL) $(ECO_LAYOUT)/repair $(ECO_VARIANT_RESULTS)
	$(ROUTING_LAYERS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" FLOW_HOME=$(FLOW_HOME) FLOW_DIR=flow ECO_SESSION=signoff \
	    REPORT_DIR=$(ECO_LAYOUT)/repair ROUTED_ODB=$(ECO_LAYOUT)/patched.odb TIMING_SDC=$(SYNTH_DIR)/l2_slice.sdc \
	    ECO_ODB=$(ECO_VARIANT_RESULTS)/6_1_fill.odb \
	    $(call run-layout-script,flow/eco.tcl) > $(ECO_LOGS)/repair.log 2>&1 || { tail -30 $(ECO_LOGS)/repair.log; exit 1; }
	cp $(ORFS_RESULTS)/5_route.sdc $(ECO_VARIANT_RESULTS)/5_route.sdc
	cp $(ORFS_RESULTS)/5_route.sdc $(ECO_VARIANT_RESULTS)/6_1_fill.sdc
	@for step in 6_final.sdc 6_report gds; do \
	    FLOW_VARIANT=$(ECO_VARIANT) $(call run-layout-step,$$step) RCX_RULES= > $(ECO_LOGS)/$$step.log 2>&1 \
	        || { tail -30 $(ECO_LOGS)/$$step.log; exit 1; }; \
	done
	cp $(ECO_VARIANT_RESULTS)/6_final.odb $(ECO_FINAL)/l2_slice.odb
	cp $(ECO_VARIANT_RESULTS)/6_final.gds $(ECO_FINAL)/l2_slice.gds
	cp $(ECO_VARIANT_RESULTS)/6_final.v $(ECO_FINAL)/l2_slice.v
	cp $(ECO_VARIANT_RESULTS)/6_final.def $(ECO_FINAL)/l2_slice.def
	@cat $(ECO_LAYOUT)/repair/summary.txt

$(call hash,$(ECO_SYNTH)/l2_slice.v): $(ECO_SYNTH)/l2_slice.v
$(call hash,$(ECO_PATCH_DIR)/old.txt): $(ECO_PATCH_DIR)/old.txt
$(call hash,$(ECO_PATCH_DIR)/new.txt): $(ECO_PATCH_DIR)/new.txt
$(call hash,$(ECO_PATCH_DIR)/edits.tcl): $(ECO_PATCH_DIR)/edits.tcl
$(call hash,$(ECO_PATCH_DIR)/synth_old.txt): $(ECO_PATCH_DIR)/synth_old.txt
$(call hash,$(ECO_PATCH_DIR)/synth_edits.tcl): $(ECO_PATCH_DIR)/synth_edits.tcl
$(call hash,$(ECO_LAYOUT)/patched.odb): $(ECO_LAYOUT)/patched.odb
$(call hash,$(ECO_FINAL)/l2_slice.def): $(ECO_FINAL)/l2_slice.def

.PHONY: eco-synth eco-layout
eco-synth: $(ECO_SYNTH)/l2_slice.v $(ECO_SYNTH_PATCHED)/l2_slice.v
eco-layout: $(ECO_FINAL)/l2_slice.def

# BENCH WITH ASSERTIONS
# The patched RTL's bench runs with the RTL's assertions, the new one in the tag pipeline among them.
.PHONY: bench-assert-eco
bench-assert-eco: eco-sources
	$(MAKE) bench-assert BENCH_ASSERT_DESIGN=$(ECO_DESIGN) BENCH_ASSERT_OUT=build/bench_assert_eco

# HAND-OFF, SIGN-OFF AND OWN CHECKS OF RELEASE 1.2
# The same targets as release 1.1's, on the ECO's database, its scan chains and the patched design.
ECO_SIGNOFF_CONFIG := signoff/l2_slice_eco.toml
ECO_SIGNOFF_OUT    := build/signoff/l2_slice-eco
ECO_HANDOFF        := $(ECO_BUILD)/handoff

.PHONY: eco-handoff eco-signoff-run eco-own-checks
eco-handoff:
	$(MAKE) handoff FINAL_ODB=$(ECO_FINAL)/l2_slice.odb HANDOFF_DIR=$(ECO_HANDOFF) \
	    HANDOFF_SOURCES=$(ECO_BUILD)/handoff_sources.txt LOG_DIR=$(ECO_LOGS)

eco-signoff-run:
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record

# The parasitics are named outright, because this make exports release 1.1's to the one below. The equivalence
# checker proves the final netlist equal to the patched RTL in full, where the sign-off's rtl check rests part of its
# compare points on random cycles.
ECO_CHECK_SPEFS = $(call check-spefs,$(ECO_SIGNOFF_OUT))

ECO_OWN_CHECK_VARS = SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) $(ECO_CHECK_SPEFS) CHECK_DEF=$(ECO_FINAL)/l2_slice.def \
	CHECK_CHAINS=$(ECO_CHAINS) CHECK_DESIGN=$(ECO_DESIGN) CHECK_OUT=build/checks_eco

eco-own-checks:
	$(MAKE) -k own-checks $(ECO_OWN_CHECK_VARS); status=$$?; \
	$(MAKE) eco-equivalence || status=1; exit $$status

# EQUIVALENCE
# The ECO's final netlist against the patched RTL, as CI checks the placed netlist of release 1.1.
ECO_EQUIV       ?= $(ECO_BUILD)/equivalence
ECO_EQUIV_ODB   ?= $(ECO_FINAL)/l2_slice.odb
ECO_EQUIV_NEEDS ?= $(ECO_FINAL)/l2_slice.def
ECO_EQUIV_HINTS ?= $(ECO_SYNTH)/hints

.PHONY: eco-equivalence
eco-equivalence: $(ECO_EQUIV_NEEDS)
	rm -rf $(ECO_EQUIV) && mkdir -p $(ECO_EQUIV)/in $(ECO_LOGS)
	PLACED_ODB=$(ECO_EQUIV_ODB) NETLIST=$(ECO_EQUIV)/in/net.v \
	    $(call run-layout-script,flow/netlist.tcl) > $(ECO_LOGS)/netlist.log 2>&1
	( $(call check-equivalence,$(ECO_EQUIV),$(ECO_RTL),$(ECO_EQUIV_HINTS)) ) > $(ECO_LOGS)/equivalence.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/equivalence.log; exit 1; }
	@grep -h "Verdict" $(ECO_LOGS)/equivalence.log

# PICTURE
# Release 1.2's cells, drawn in red over the overview of its final layout.
.PHONY: eco-pictures
eco-pictures: $(ECO_FINAL)/l2_slice.def
	python3 scripts/layout_picture.py --def $(ECO_FINAL)/l2_slice.def --added $(FINAL_DIR)/l2_slice.def \
	    --png doc/eco_overview.png
