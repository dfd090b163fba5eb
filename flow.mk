# PATHS
FLOW_HOME    ?= /opt/orfs/flow
L2_BUILD     ?= build/l2_slice
SYNTH_DIR    := $(L2_BUILD)/synth
ORFS_DIR     := $(L2_BUILD)/flow
ORFS_RESULTS := $(ORFS_DIR)/results/asap7/l2_slice/base
DEF_DIR      := $(L2_BUILD)/def
REPORT_DIR   := $(L2_BUILD)/reports
LOG_DIR      := $(L2_BUILD)/logs
HASH_DIR     := $(L2_BUILD)/hash
EQUIV_DIR    := $(L2_BUILD)/equivalence

# SOURCES
# The frozen RTL, testbench and design file with the patches of eco/ applied in order to a copy. Every level is built
# from the copy.
FROZEN_RTL     := $(sort $(wildcard rtl/*.sv))
TB_FILES       := $(sort $(wildcard tb/*.sv))
PATCHES        := eco/data_ue_loc.patch eco/replay_order.patch
SOURCE_BUILD   := build/sources
PATCHED_SRC    := $(SOURCE_BUILD)/src
PATCHED_DESIGN := $(SOURCE_BUILD)/design.json
PATCHED_RTL    := $(addprefix $(PATCHED_SRC)/,$(FROZEN_RTL))
RTL_FILES      ?= $(PATCHED_RTL)
FLOW_SDC  ?= constraints/func.sdc

# LEVEL
# The level's outline, macro plan, densities and spare cells, which the flow's settings read too
export LEVEL     ?= l2_slice
export BUILD_DIR := $(CURDIR)/$(L2_BUILD)
LEVEL_SETTINGS   := flow/levels/$(LEVEL).mk
include $(LEVEL_SETTINGS)
# The ECO stage takes the driver of a clock net with an input over this many ps one size up, unless the level says
# otherwise.
ECO_CLOCK_SLEW ?= 55.0
# Halfway buffers behind clock drivers of the largest size, where the level sets 1
ECO_CLOCK_HALFWAY ?= 0
LEVEL_SIGNOFF_CONFIG ?= signoff/l2_slice.toml
LEVEL_SOURCES        ?= $(SIGNOFF_SOURCES)
LEVEL_EARLY_OUT      ?= build/signoff/early

FLOORPLAN_INPUTS = flow/config.mk $(LEVEL_SETTINGS) flow/libraries.tcl flow/liberty_copies.tcl flow/outline.py flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/pdn_spread.tcl flow/scan_swap.tcl
PLACE_INPUTS     = flow/config.mk $(LEVEL_SETTINGS) flow/scan_stitch.tcl flow/release_regions.tcl flow/spare_cells.tcl flow/port_buffers.tcl flow/place_repair.tcl
CTS_INPUTS       = flow/config.mk $(LEVEL_SETTINGS) flow/clock_tree.tcl flow/post_cts.tcl $(FLOW_SDC) tools/tools.mk
ROUTE_INPUTS     = flow/config.mk flow/fastroute.tcl flow/route_repair.tcl
FINAL_INPUTS     = flow/config.mk flow/final_report.tcl
ECO_INPUTS       = flow/config.mk $(LEVEL_SETTINGS) flow/eco.tcl flow/extraction.tcl flow/port_buffers.tcl flow/route_repair.tcl $(SYNTH_DIR)/l2_slice.sdc
FLOORPLAN_STEPS  = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
PLACE_STEPS      = 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp
CTS_STEPS        = 4_1_cts
GRT_STEPS        = 5_1_grt
ROUTE_STEPS      = 5_2_route 5_3_fillcell
FINAL_STEPS      = 6_1_fill
FINAL_DIR        := $(L2_BUILD)/final
HANDOFF_DIR      := $(L2_BUILD)/handoff

# The routing layers and barred cells of the flow's settings, for the scripts that run outside the flow.
ROUTING_LAYERS := $(shell sed -n 's/^export \(M[A-Z_]*ROUTING_LAYER\) *= *\(M[0-9]\).*/\1=\2/p' flow/config.mk)
LAYOUT_DONT_USE := $(shell sed -n 's/^override export DONT_USE_CELLS *= *//p' flow/config.mk)

hash = $(addprefix $(HASH_DIR)/,$(addsuffix .sha256,$(1)))

.PHONY: synth floorplan place cts grt route final eco handoff layout congestion ir pictures ci-flow \
	test-floorplan-check FORCE

synth: $(SYNTH_DIR)/l2_slice.v
floorplan: $(DEF_DIR)/2_floorplan.def
place: $(DEF_DIR)/3_place.def $(REPORT_DIR)/place/wns.txt
cts: $(DEF_DIR)/4_cts.def
grt: $(DEF_DIR)/5_1_grt.def
route: $(DEF_DIR)/5_route.def
final: $(DEF_DIR)/6_final.def
eco: $(FINAL_DIR)/l2_slice.def
handoff: $(HANDOFF_DIR)/manifest.txt
layout: eco handoff
congestion: $(REPORT_DIR)/place/congestion.rpt
ir: $(REPORT_DIR)/place/ir_VDD.csv

# CONTENT STAMPS
# A stamp is rewritten only when the content of its file changes, so a stage runs again for new content and never
# for a new date alone.
$(HASH_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

$(call hash,$(SYNTH_DIR)/l2_slice.v): $(SYNTH_DIR)/l2_slice.v
$(call hash,$(SYNTH_DIR)/l2_slice.sdc): $(SYNTH_DIR)/l2_slice.sdc
$(call hash,$(DEF_DIR)/2_floorplan.def): $(DEF_DIR)/2_floorplan.def
$(call hash,$(DEF_DIR)/3_place.def): $(DEF_DIR)/3_place.def
$(call hash,$(DEF_DIR)/4_cts.def): $(DEF_DIR)/4_cts.def
$(call hash,$(DEF_DIR)/5_1_grt.def): $(DEF_DIR)/5_1_grt.def
$(call hash,$(DEF_DIR)/5_route.def): $(DEF_DIR)/5_route.def
$(call hash,$(DEF_DIR)/6_final.def): $(DEF_DIR)/6_final.def
$(call hash,$(FINAL_DIR)/l2_slice.def): $(FINAL_DIR)/l2_slice.def

# RUNNING A STAGE
# $(call run-steps,steps) runs each step of the flow, times it and writes its DEF.
define run-steps
	@mkdir -p $(LOG_DIR) $(DEF_DIR)
	@for step in $(1); do \
	    start=$$(date +%s); \
	    echo "$$step"; \
	    $(call run-layout-step,$$step) > $(LOG_DIR)/$$step.log 2>&1 || { tail -40 $(LOG_DIR)/$$step.log; exit 1; }; \
	    echo "$$step $$(( $$(date +%s) - start )) s" >> $(LOG_DIR)/stages.txt; \
	    $(call write-def,$(ORFS_RESULTS)/$$step.odb,$(DEF_DIR)/$$step.def) > $(LOG_DIR)/$$step.def.log 2>&1 \
	        || { tail -20 $(LOG_DIR)/$$step.def.log; exit 1; }; \
	done
endef

# SYNTHESIS
$(SYNTH_DIR)/l2_slice.v: $(call hash,$(RTL_FILES) $(FLOW_SDC) tools/synth.tcl)
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	@echo "synthesis"
	@start=$$(date +%s); \
	$(call run-synthesis,$(SYNTH_DIR),$(FLOW_SDC),$(RTL_FILES)) > $(LOG_DIR)/synth.log 2>&1 \
	    || { tail -40 $(LOG_DIR)/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" >> $(LOG_DIR)/stages.txt
	@cat $(SYNTH_DIR)/vt.txt
	@grep -h "^cells\|^area\|^registers" $(SYNTH_DIR)/results.txt

# LAYOUT CONSTRAINTS
# The layout times the functional mode with scan_en left free, so that the repairs also buffer the scan enable's tree
# and mend the shift paths; the sign-off's modes hold it by case analysis.
SCAN_EN_CASE = ^set_case_analysis 0 \[get_ports scan_en\]
$(SYNTH_DIR)/l2_slice.sdc: $(call hash,$(FLOW_SDC)) $(SYNTH_DIR)/l2_slice.v
	@grep -q "$(SCAN_EN_CASE)" $(FLOW_SDC) || { echo "$(FLOW_SDC) does not hold scan_en low"; exit 1; }
	grep -v "$(SCAN_EN_CASE)" $(FLOW_SDC) > $@

# FLOORPLAN
$(DEF_DIR)/2_floorplan.def: $(call hash,$(SYNTH_DIR)/l2_slice.v $(SYNTH_DIR)/l2_slice.sdc $(FLOORPLAN_INPUTS))
	@mkdir -p $(L2_BUILD)/floorplan $(ORFS_RESULTS)
	FLOW_HOME=$(FLOW_HOME) tclsh flow/liberty_copies.tcl > /dev/null
	python3 flow/outline.py $(SYNTH_DIR)/cells.txt $(L2_BUILD)/floorplan/outline.mk --core $(CORE_WIDTH) $(CORE_HEIGHT) \
	    --utilization $(FLOORPLAN_UTILIZATION)
	cp $(SYNTH_DIR)/l2_slice.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(SYNTH_DIR)/l2_slice.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(call run-steps,1_synth $(FLOORPLAN_STEPS))
	@$(call run-layout-step,2_floorplan) > /dev/null
	@$(call run-layout-step,2_floorplan.sdc) > /dev/null
	cp $(DEF_DIR)/2_4_floorplan_pdn.def $@

# PLACEMENT
$(DEF_DIR)/3_place.def: $(call hash,$(DEF_DIR)/2_floorplan.def $(PLACE_INPUTS))
	$(call run-steps,$(PLACE_STEPS))
	@$(call run-layout-step,3_place) > /dev/null
	@$(call run-layout-step,3_place.sdc) > /dev/null
	cp $(DEF_DIR)/3_5_place_dp.def $@

# CLOCK TREE
# The tree, timing repair at both corners and detailed placement.
$(DEF_DIR)/4_cts.def: $(call hash,$(DEF_DIR)/3_place.def $(CTS_INPUTS))
	$(call run-steps,$(CTS_STEPS))
	@$(call run-layout-step,4_cts) > /dev/null
	cp $(DEF_DIR)/4_1_cts.def $@
	@cat $(ORFS_DIR)/reports/asap7/l2_slice/base/4_after_repair.txt

# ROUTING
# Global route with its repairs, then detailed route and the filler cells.
$(DEF_DIR)/5_1_grt.def: $(call hash,$(DEF_DIR)/4_cts.def $(ROUTE_INPUTS))
	$(call run-steps,$(GRT_STEPS))
	@grep -h "Total overflow\|Final number of vias\|^ *Total " $(LOG_DIR)/5_1_grt.log | tail -4

$(DEF_DIR)/5_route.def: $(call hash,$(DEF_DIR)/5_1_grt.def $(ROUTE_INPUTS))
	$(call run-steps,$(ROUTE_STEPS))
	@$(call run-layout-step,5_route) > /dev/null
	@$(call run-layout-step,5_route.sdc) > /dev/null
	cp $(DEF_DIR)/5_3_fillcell.def $@

# FINAL
# The final database, netlist and DEF, and the GDS merged from the flow's DEF. The final report runs without its own
# extraction (RCX_RULES empty), which refuses a layout with any router violation: the ECO stage and the sign-off
# command extract the routed layout themselves, and the router's violations stand in their reports.
$(DEF_DIR)/6_final.def: $(call hash,$(DEF_DIR)/5_route.def $(FINAL_INPUTS))
	$(call run-steps,$(FINAL_STEPS))
	@for step in 6_1_fill.sdc 6_final.sdc 6_report gds; do \
	    $(call run-layout-step,$$step) RCX_RULES= > $(LOG_DIR)/$$step.log 2>&1 \
	        || { tail -30 $(LOG_DIR)/$$step.log; exit 1; }; \
	done
	cp $(ORFS_RESULTS)/6_final.def $@

# ECO
# The last timing and slew misses, mended on the routed database and written as the filled database of a variant of
# its own, whose final report and GDS merge the flow then redoes. The result is the final database, DEF, netlist and
# GDS.
ECO_RESULTS := $(ORFS_DIR)/results/asap7/l2_slice/eco
$(FINAL_DIR)/l2_slice.def: $(call hash,$(DEF_DIR)/6_final.def $(ECO_INPUTS))
	@mkdir -p $(FINAL_DIR) $(REPORT_DIR)/eco $(ECO_RESULTS)
	cp $(ORFS_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ROUTING_LAYERS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" FLOW_HOME=$(FLOW_HOME) FLOW_DIR=flow REPORT_DIR=$(REPORT_DIR)/eco \
	    ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_CLOCK_HALFWAY=$(ECO_CLOCK_HALFWAY) ROUTED_ODB=$(ORFS_RESULTS)/6_final.odb TIMING_SDC=$(SYNTH_DIR)/l2_slice.sdc ECO_ODB=$(ECO_RESULTS)/6_1_fill.odb \
	    $(call run-layout-script,flow/eco.tcl) > $(LOG_DIR)/eco.log 2>&1 || { tail -30 $(LOG_DIR)/eco.log; exit 1; }
	cp $(ORFS_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	@for step in 6_final.sdc 6_report gds; do \
	    FLOW_VARIANT=eco $(call run-layout-step,$$step) RCX_RULES= > $(LOG_DIR)/eco_$$step.log 2>&1 \
	        || { tail -30 $(LOG_DIR)/eco_$$step.log; exit 1; }; \
	done
	cp $(ECO_RESULTS)/6_final.odb $(FINAL_DIR)/l2_slice.odb
	cp $(ECO_RESULTS)/6_final.gds $(FINAL_DIR)/l2_slice.gds
	cp $(ECO_RESULTS)/6_final.v $(FINAL_DIR)/l2_slice.v
	cp $(ECO_RESULTS)/6_final.def $(FINAL_DIR)/l2_slice.def
	@cat $(REPORT_DIR)/eco/summary.txt

# HAND-OFF VIEWS
# The views of the final database for chip integration, built in sessions of one corner each, read back and listed
# with their checksums in the manifest. FINAL_ODB and FINAL_GDS can name another layout, and HANDOFF_SPEF_DIR a folder
# with SS.spef, TT.spef and FF.spef to take in place of our own extraction, which refuses a layout with router shorts.
# The three must be one file, because the platform has one RC corner and a single SPEF is delivered.
FINAL_ODB        ?= $(FINAL_DIR)/l2_slice.odb
FINAL_GDS        ?= $(FINAL_ODB:.odb=.gds)
HANDOFF_SPEF_DIR ?=
HANDOFF_CORNERS  := slow typical fast
HANDOFF_MODES    := func shift
HANDOFF_INPUTS   := flow/handoff.tcl flow/libraries.tcl flow/extraction.tcl scripts/port_delays.py scripts/pin_map.py scripts/derate_model.py \
	constraints/func.sdc constraints/shift.sdc

HANDOFF_SPEFS    := $(if $(HANDOFF_SPEF_DIR),$(addprefix $(HANDOFF_SPEF_DIR)/,SS.spef TT.spef FF.spef))
HANDOFF_SOURCES  := $(L2_BUILD)/handoff_sources.txt

$(FINAL_DIR)/l2_slice.odb $(FINAL_DIR)/l2_slice.gds: $(FINAL_DIR)/l2_slice.def ;
$(call hash,$(FINAL_ODB)): $(FINAL_ODB)
$(call hash,$(FINAL_GDS)): $(FINAL_GDS)

# The named sources are a stamp of their own, so that naming others builds the views again.
$(HANDOFF_SOURCES): FORCE
	@mkdir -p $(@D)
	@echo "$(FINAL_ODB) $(FINAL_GDS) $(HANDOFF_SPEF_DIR)" | cmp -s - $@ || echo "$(FINAL_ODB) $(FINAL_GDS) $(HANDOFF_SPEF_DIR)" > $@

# $(call handoff-session,step,corner,mode)
handoff-session = FLOW_HOME=$(FLOW_HOME) FINAL_ODB=$(FINAL_ODB) HANDOFF_DIR=$(HANDOFF_DIR) \
	HANDOFF_SPEF_DIR=$(HANDOFF_SPEF_DIR) HANDOFF_STEP=$(1) HANDOFF_CORNER=$(2) HANDOFF_MODE=$(3) \
	$(call run-layout-script,flow/handoff.tcl) > $(LOG_DIR)/handoff_$(1)$(if $(2),_$(2))$(if $(3),_$(3)).log 2>&1 \
	|| { tail -20 $(LOG_DIR)/handoff_$(1)$(if $(2),_$(2))$(if $(3),_$(3)).log; exit 1; }

# The GDS must hold one top cell, the slice. The macros' cells are empty, since the kit has no layout of them.
GDS_CHECK = import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	tops = [cell.name for cell in layout.top_cells()]; \
	empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty()); \
	print("GDS top cells:", " ".join(tops[:5]), "of", len(tops), "| empty cells:", " ".join(empty[:8])); \
	sys.exit(tops != ["l2_slice"])

HANDOFF_NOTES = \
	"l2_slice.gds|the flow's merged GDS; the kit ships no layout of the fakeram macros, which stay abstract (empty cells)" \
	"l2_slice.lef|abstract of the database: outline, pins, supply pins, obstructions" \
	"l2_slice.v|netlist of the database, with scan" \
	"l2_slice_SS.lib|timing model, slow role (aged); the macros' arcs rest on typical-only views and are estimates" \
	"l2_slice_TT.lib|timing model, typical role; the macros' arcs rest on typical-only views and are estimates" \
	"l2_slice_FF.lib|timing model, fast role; the macros' arcs rest on typical-only views and are estimates" \
	"l2_slice_rc0.spef|parasitics of the platform's single RC corner (its rules' DensityModel 0), for every corner" \
	"l2_slice_func.sdc|constraints of the functional mode, port delays as numbers for each corner role" \
	"l2_slice_shift.sdc|constraints of scan shift, port delays as numbers for each corner role"

# Threads are pinned to 4 here alone, since the stages before it take the flow's count.
$(HANDOFF_DIR)/manifest.txt: private FLOW_THREADS = 4
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_SOURCES) $(call hash,$(FINAL_ODB) $(FINAL_GDS) $(HANDOFF_SPEFS) $(HANDOFF_INPUTS))
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/work/ports $(LOG_DIR)
	@echo "parasitics"
	@$(call handoff-session,parasitics,,)
	@for corner in $(HANDOFF_CORNERS); do \
	    for mode in $(HANDOFF_MODES); do \
	        echo "port delays $$mode $$corner"; \
	        $(call handoff-session,ports,$${corner},$${mode}); \
	    done; \
	done
	for mode in $(HANDOFF_MODES); do \
	    python3 scripts/port_delays.py --sdc constraints/$$mode.sdc \
	        --source "$(FINAL_ODB), sha256 $$(cut -d" " -f1 $(call hash,$(FINAL_ODB)))" \
	        $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF_DIR)/work/ports/$${mode}_$(corner).txt) \
	        --out $(HANDOFF_DIR)/l2_slice_$$mode.sdc || exit 1; \
	done
	grep -v "^set_driving_cell" $(HANDOFF_DIR)/l2_slice_func.sdc > $(HANDOFF_DIR)/work/view.sdc
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "views $$corner"; \
	    $(call handoff-session,views,$${corner},); \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "read back $$corner"; \
	    $(call handoff-session,model,$${corner},); \
	    for mode in $(HANDOFF_MODES); do \
	        $(call handoff-session,netlist,$${corner},$${mode}); \
	    done; \
	done
	python3 scripts/pin_map.py $(HANDOFF_DIR)/l2_slice.lef > $(HANDOFF_DIR)/work/pin_map.rst
	cp $(FINAL_GDS) $(HANDOFF_DIR)/l2_slice.gds
	python3 -c '$(GDS_CHECK)' $(HANDOFF_DIR)/l2_slice.gds
	@cat $(HANDOFF_DIR)/work/sdc_*.txt $(HANDOFF_DIR)/work/model_*.txt
	@commit=$$(git rev-parse HEAD); git diff --quiet HEAD -- || commit="$$commit, with uncommitted changes"; \
	{ \
	    echo "database    $(FINAL_ODB)"; \
	    echo "sha256      $$(cut -d' ' -f1 $(call hash,$(FINAL_ODB)))"; \
	    echo "GDS         $(FINAL_GDS)"; \
	    echo "sha256      $$(cut -d' ' -f1 $(call hash,$(FINAL_GDS)))"; \
	    echo "commit      $$commit"; \
	    echo "parasitics  $(if $(HANDOFF_SPEF_DIR),taken from $(HANDOFF_SPEF_DIR),extracted on the database with the platform's rules)"; \
	    echo; \
	    for entry in $(HANDOFF_NOTES); do \
	        view=$${entry%%|*}; \
	        test -s $(HANDOFF_DIR)/$$view || { echo "no view $$view" >&2; exit 1; }; \
	        printf "%-19s %s  %s\n" $$view $$(sha256sum $(HANDOFF_DIR)/$$view | cut -d' ' -f1) "$${entry#*|}"; \
	    done; \
	} > $(HANDOFF_DIR)/manifest.tmp
	mv $(HANDOFF_DIR)/manifest.tmp $@
	@cat $@

# TESTS OF THE HAND-OFF CHECKS
# Each check of the hand-off must fail on a bad input. The read-back cases time the views of the last hand-off run,
# linked or copied into a folder of their own so that its reports stay as they are. The GDS case is the kit's own
# cell library, which has a top cell for every cell. The SPEF case is a folder whose FF parasitics differ from the
# other two, and the tree path case a model whose clock pin has a max latency arc alone. The model cases give the SS
# model flat figures far tighter than any layout's at one output, at two inputs and at the clock latency, and leave
# the other ports out, which alone fails the partial case. The latency report cases hold a line that the step can't
# read, and a single clock edge.
HANDOFF_TEST := $(L2_BUILD)/handoff_test

# $(call handoff-expect-failure,name,command,symptom)
define handoff-expect-failure
	@( $(2) ) > $(HANDOFF_TEST)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "$(3)" $(HANDOFF_TEST)/$(1).log; then \
	    echo "$(1): fails with '$(3)', as it must"; \
	else \
	    tail -5 $(HANDOFF_TEST)/$(1).log; echo "FAIL $(1) did not fail with '$(3)' (exit $$status)"; exit 1; \
	fi
endef

.PHONY: test-handoff
test-handoff: private FLOW_THREADS = 4
test-handoff:
	@test -f $(HANDOFF_DIR)/manifest.txt || { echo "FAIL no hand-off views in $(HANDOFF_DIR): make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_TEST) && mkdir -p $(HANDOFF_TEST)/work/ports
	@cd $(HANDOFF_TEST) && ln -s $(abspath $(HANDOFF_DIR))/l2_slice.v $(abspath $(HANDOFF_DIR))/l2_slice_rc0.spef \
	    $(abspath $(HANDOFF_DIR))/l2_slice.lef $(abspath $(HANDOFF_DIR))/l2_slice_SS.lib .
	@cp $(HANDOFF_DIR)/work/ports/func_slow.txt $(HANDOFF_TEST)/work/ports/
	$(call handoff-expect-failure,port_section,python3 scripts/port_delays.py --sdc tests/cases/handoff_port_section.sdc \
	    --corner slow tests/cases/handoff_delays.txt --source test --out $(HANDOFF_TEST)/port_section.sdc,stands among the port delays)
	$(call handoff-expect-failure,clock_fall,$(call handoff-session-test,ports,tests/cases/handoff_clock_fall.sdc),unread port delay)
	$(call handoff-expect-failure,two_clocks,$(call handoff-session-test,ports,tests/cases/handoff_two_clocks.sdc),arrival .* from its delay)
	$(call handoff-expect-failure,optimistic,$(call handoff-session-test,netlist,tests/cases/handoff_optimistic.sdc),more than the committed)
	$(call handoff-expect-failure,inner_pin,python3 scripts/pin_map.py tests/cases/handoff_inner_pin.lef,not on one edge)
	$(call handoff-expect-failure,gds_top,python3 -c '$(GDS_CHECK)' $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds,GDS top cells)
	$(call handoff-expect-failure,unpaired_arc,python3 scripts/derate_model.py --late 1.1 --early 0.9 --clock-late 1.1 \
	    --comment test tests/cases/handoff_unpaired_arc.lib $(HANDOFF_TEST)/unpaired_arc.lib,early and a late one)
	$(call handoff-expect-failure,lone_tree_path,python3 scripts/derate_model.py --late 1.1 --early 0.9 --clock-late 1.1 \
	    --comment test tests/cases/handoff_lone_tree_path.lib $(HANDOFF_TEST)/lone_tree_path.lib,without the other)
	$(call handoff-expect-failure,spef_corners,FLOW_HOME=$(FLOW_HOME) HANDOFF_DIR=$(HANDOFF_TEST) HANDOFF_STEP=parasitics \
	    HANDOFF_SPEF_DIR=tests/cases/handoff_spef_corners $(call run-layout-script,flow/handoff.tcl),is not the same file)
	$(call handoff-expect-failure,kind_model,HANDOFF_FLAT=tests/cases/handoff_kind_model.txt \
	    $(call handoff-session-test,model,),cl_req_ready setup: model .* kinder by)
	$(call handoff-expect-failure,kind_input_setup,HANDOFF_FLAT=tests/cases/handoff_kind_input.txt \
	    $(call handoff-session-test,model,),mu_fill_valid setup: model .* kinder by)
	$(call handoff-expect-failure,kind_input_hold,HANDOFF_FLAT=tests/cases/handoff_kind_input.txt \
	    $(call handoff-session-test,model,),log_wready hold: model .* kinder by)
	$(call handoff-expect-failure,kind_latency_min,HANDOFF_FLAT=tests/cases/handoff_kind_latency.txt \
	    $(call handoff-session-test,model,),clk rise latency min: model .* kinder by)
	$(call handoff-expect-failure,kind_latency_max,HANDOFF_FLAT=tests/cases/handoff_kind_latency.txt \
	    $(call handoff-session-test,model,),clk rise latency max: model .* kinder by)
	$(call handoff-expect-failure,flat_partial,HANDOFF_FLAT=tests/cases/handoff_flat_partial.txt \
	    $(call handoff-session-test,model,),not compared with flat in full: .* no flat figure)
	$(call handoff-expect-failure,latency_report,HANDOFF_FLAT=tests/cases/handoff_flat_partial.txt \
	    HANDOFF_LATENCY=tests/cases/handoff_latency_report.txt $(call handoff-session-test,model,),unread line of the clock latency)
	$(call handoff-expect-failure,latency_short,HANDOFF_FLAT=tests/cases/handoff_flat_partial.txt \
	    HANDOFF_LATENCY=tests/cases/handoff_latency_short.txt $(call handoff-session-test,model,),gives no fall latency of clk)

# $(call handoff-session-test,step,sdc): one slow functional session on the database of the last hand-off run
handoff-session-test = FLOW_HOME=$(FLOW_HOME) FINAL_ODB=$$(cut -d" " -f1 $(HANDOFF_SOURCES)) HANDOFF_DIR=$(HANDOFF_TEST) HANDOFF_STEP=$(1) \
	HANDOFF_CORNER=slow HANDOFF_MODE=func HANDOFF_SDC=$(2) $(call run-layout-script,flow/handoff.tcl)

# PLACED TIMING
# The slow corner with the committed constraints, whose derates and uncertainty it takes in full.
$(REPORT_DIR)/place/wns.txt: $(call hash,$(DEF_DIR)/3_place.def $(FLOW_SDC) flow/timing.tcl)
	@mkdir -p $(REPORT_DIR)/place
	FLOW_HOME=$(FLOW_HOME) REPORT_DIR=$(REPORT_DIR)/place PLACED_ODB=$(ORFS_RESULTS)/3_place.odb TIMING_SDC=$(FLOW_SDC) \
	    $(call run-layout-script,flow/timing.tcl) > $(LOG_DIR)/place_timing.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/place_timing.log; exit 1; }
	@cat $(REPORT_DIR)/place/wns.txt $(REPORT_DIR)/place/tns.txt $(REPORT_DIR)/place/vt.txt

# CONGESTION
$(REPORT_DIR)/place/congestion.rpt: $(call hash,$(DEF_DIR)/3_place.def flow/congestion.tcl)
	@mkdir -p $(REPORT_DIR)/place
	$(ROUTING_LAYERS) FLOW_HOME=$(FLOW_HOME) REPORT_DIR=$(REPORT_DIR)/place PLACED_ODB=$(ORFS_RESULTS)/3_place.odb \
	    $(call run-layout-script,flow/congestion.tcl) > $(LOG_DIR)/congestion.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/congestion.log; exit 1; }

# STATIC DROP
$(REPORT_DIR)/place/ir_VDD.csv: $(call hash,$(DEF_DIR)/3_place.def $(FLOW_SDC) flow/ir.tcl signoff/l2_slice.limits.toml \
	$(LEVEL_SOURCES))
	@mkdir -p $(REPORT_DIR)/place
	FLOW_HOME=$(FLOW_HOME) REPORT_DIR=$(REPORT_DIR)/place PLACED_ODB=$(ORFS_RESULTS)/3_place.odb TIMING_SDC=$(FLOW_SDC) \
	    LIMITS_TOML=signoff/l2_slice.limits.toml SIGNOFF_CONFIG=$(LEVEL_SOURCES) $(call run-layout-script,flow/ir.tcl) > $(LOG_DIR)/ir.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/ir.log; exit 1; }
	@grep -h "^Net  \|Percentage drop" $(LOG_DIR)/ir.log

# PICTURES
# The routed wires of the final layout, an overview of its macros, cell placement and clock trunk, and the global
# router's congestion map, each drawn from the layout's own files.
pictures: $(FINAL_DIR)/l2_slice.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DIR)/l2_slice.def PICTURE_PNG=doc/layout.png PICTURE_WIDTH=600 \
	    FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1
	python3 scripts/layout_picture.py --def $(FINAL_DIR)/l2_slice.def --png doc/overview.png
	python3 scripts/congestion_map.py --report $(ORFS_DIR)/reports/asap7/l2_slice/base/congestion.rpt \
	    --def $(DEF_DIR)/5_1_grt.def --png doc/congestion.png

# CI CHECKS
# Constraints that match nothing, unconstrained ends, an illegal placement and open supplies fail the layout checks.
$(REPORT_DIR)/checks/pass: $(call hash,$(DEF_DIR)/3_place.def $(FLOW_SDC) flow/checks.tcl)
	@mkdir -p $(REPORT_DIR)/checks
	FLOW_HOME=$(FLOW_HOME) REPORT_DIR=$(REPORT_DIR)/checks PLACED_ODB=$(ORFS_RESULTS)/3_place.odb TIMING_SDC=$(FLOW_SDC) \
	    $(call run-layout-script,flow/checks.tcl) > $(LOG_DIR)/checks.log 2>&1 \
	    || { grep -h "^FAIL" $(LOG_DIR)/checks.log; tail -5 $(LOG_DIR)/checks.log; exit 1; }
	touch $@

# The placed netlist against the RTL, with scan_en held low and the scan outputs left out of both.
$(EQUIV_DIR)/pass: $(call hash,$(DEF_DIR)/3_place.def $(RTL_FILES) $(EQUIVALENCE_JOB))
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	PLACED_ODB=$(ORFS_RESULTS)/3_place.odb NETLIST=$(EQUIV_DIR)/in/net.v \
	    $(call run-layout-script,flow/netlist.tcl) > $(LOG_DIR)/netlist.log 2>&1
	( $(call check-equivalence,$(EQUIV_DIR),$(RTL_FILES),$(SYNTH_DIR)/hints) ) > $(LOG_DIR)/equivalence.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/equivalence.log; exit 1; }
	@grep -h "Verdict" $(LOG_DIR)/equivalence.log
	touch $@

# The same check on a copy of the placed netlist whose cl_req_ready buffer is an inverter must fail.
EQUIV_TEST_DIR := $(L2_BUILD)/equivalence_test
EQUIV_TEST_EDIT := tests/cases/equivalence_inverted_output.sed

.PHONY: test-equivalence
test-equivalence: place
	rm -rf $(EQUIV_TEST_DIR) && mkdir -p $(EQUIV_TEST_DIR)/in
	PLACED_ODB=$(ORFS_RESULTS)/3_place.odb NETLIST=$(EQUIV_TEST_DIR)/placed.v \
	    $(call run-layout-script,flow/netlist.tcl) > $(LOG_DIR)/netlist_test.log 2>&1
	sed -f $(EQUIV_TEST_EDIT) $(EQUIV_TEST_DIR)/placed.v > $(EQUIV_TEST_DIR)/in/net.v
	@if cmp -s $(EQUIV_TEST_DIR)/placed.v $(EQUIV_TEST_DIR)/in/net.v; then \
	    echo "FAIL $(EQUIV_TEST_EDIT) changed no line of the placed netlist"; exit 1; fi
	@if ( $(call check-equivalence,$(EQUIV_TEST_DIR),$(RTL_FILES),$(SYNTH_DIR)/hints) ) \
	        > $(LOG_DIR)/equivalence_test.log 2>&1; then \
	    echo "FAIL the equivalence check passed a netlist with an inverted output"; exit 1; \
	elif ! grep -q "Verdict: NOT-EQUIVALENT" $(LOG_DIR)/equivalence_test.log; then \
	    echo "FAIL the equivalence check failed on the inverted output without a NOT-EQUIVALENT verdict"; \
	    tail -5 $(LOG_DIR)/equivalence_test.log; exit 1; \
	else \
	    echo "selftest: the equivalence check fails on the inverted output of cl_req_ready"; \
	    grep -h "Found difference" $(LOG_DIR)/equivalence_test.log; \
	fi

ci-flow: place $(REPORT_DIR)/checks/pass $(EQUIV_DIR)/pass
	signoff run $(LEVEL_SIGNOFF_CONFIG) --early $(DEF_DIR)/3_place.def --out $(LEVEL_EARLY_OUT)
	python3 scripts/check_floorplan.py --floorplan $(DEF_DIR)/2_floorplan.def --placed $(DEF_DIR)/3_place.def \
	    --level $(LEVEL_SETTINGS)
	python3 flow/power_sources.py $(DEF_DIR)/2_floorplan.def | sed 1d > $(L2_BUILD)/floorplan/sources.toml
	sed -n '/^sources\.V[DS][DS] = \[/,/^\]/p' $(LEVEL_SOURCES) | diff - $(L2_BUILD)/floorplan/sources.toml \
	    || { echo "the bump points in $(LEVEL_SOURCES) do not match the M9 straps: run flow/power_sources.py"; exit 1; }

# TESTS
# The floorplan check must fail on a DEF with a cluster port on the east edge, and on one whose supply straps run
# across the M5 tracks.
test-floorplan-check:
	@mkdir -p $(LOG_DIR)
	@python3 scripts/check_floorplan.py --floorplan tests/cases/floorplan_pin_side.def \
	    --placed tests/cases/floorplan_pin_side.def > $(LOG_DIR)/floorplan_pin_side.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q "cl_req_valid on the east (wanted west)" $(LOG_DIR)/floorplan_pin_side.log; then \
	    echo "floorplan check fails on the east cluster port, as it must"; \
	else \
	    cat $(LOG_DIR)/floorplan_pin_side.log; echo "floorplan check did not fail as expected (exit $$status)"; exit 1; \
	fi
	@python3 scripts/check_floorplan.py --floorplan tests/cases/floorplan_wide_stacks.def \
	    --placed tests/cases/floorplan_wide_stacks.def > $(LOG_DIR)/floorplan_wide_stacks.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q "MISS supply grid takes .* of the M5 track length over cells" \
	    $(LOG_DIR)/floorplan_wide_stacks.log; then \
	    echo "floorplan check fails on supply straps across the M5 tracks, as it must"; \
	else \
	    cat $(LOG_DIR)/floorplan_wide_stacks.log; echo "floorplan check did not fail as expected (exit $$status)"; exit 1; \
	fi

# The layout checks must fail on registers without a clock that are not spare flops.
.PHONY: test-checks-unclocked
test-checks-unclocked: place
	@mkdir -p $(REPORT_DIR)/checks_test
	@FLOW_HOME=$(FLOW_HOME) REPORT_DIR=$(REPORT_DIR)/checks_test PLACED_ODB=$(ORFS_RESULTS)/3_place.odb \
	    TIMING_SDC=tests/cases/checks_unclocked.sdc $(call run-layout-script,flow/checks.tcl) \
	    > $(LOG_DIR)/checks_unclocked.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^FAIL check_setup (see check_setup.txt): .*CLK" $(LOG_DIR)/checks_unclocked.log; then \
	    echo "layout checks fail on unclocked registers outside the spare cells, as they must"; \
	else \
	    tail -5 $(LOG_DIR)/checks_unclocked.log; echo "layout checks did not fail as expected (exit $$status)"; exit 1; \
	fi

# The derivative's level must fail l2_slice's floorplan on its utilization and die, and the outline script must
# refuse l2_slice's core under the derivative's utilization band.
COMPACT_LEVEL_SETTINGS := flow/levels/l2_slice_compact.mk
COMPACT_BAND           := $(shell sed -n 's/^export FLOORPLAN_UTILIZATION *= *//p' $(COMPACT_LEVEL_SETTINGS))

.PHONY: test-floorplan-level
test-floorplan-level: place
	@python3 scripts/check_floorplan.py --floorplan $(DEF_DIR)/2_floorplan.def --placed $(DEF_DIR)/3_place.def \
	    --level $(COMPACT_LEVEL_SETTINGS) > $(LOG_DIR)/floorplan_level.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^MISS utilization .* at the floorplan (limits $(word 1,$(COMPACT_BAND)) to" \
	        $(LOG_DIR)/floorplan_level.log && grep -q "^MISS die " $(LOG_DIR)/floorplan_level.log; then \
	    echo "floorplan check fails on l2_slice's floorplan under the derivative's level, as it must"; \
	else \
	    cat $(LOG_DIR)/floorplan_level.log; echo "floorplan check did not fail as expected (exit $$status)"; exit 1; \
	fi
	@python3 flow/outline.py $(SYNTH_DIR)/cells.txt $(LOG_DIR)/outline_level.mk --core $(CORE_WIDTH) $(CORE_HEIGHT) \
	    --utilization $(COMPACT_BAND) > $(LOG_DIR)/outline_level.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q "outline: utilization .* lies outside $(word 1,$(COMPACT_BAND)) to" \
	        $(LOG_DIR)/outline_level.log; then \
	    echo "outline script refuses l2_slice's core under the derivative's band, as it must"; \
	else \
	    cat $(LOG_DIR)/outline_level.log; echo "outline script did not fail as expected (exit $$status)"; exit 1; \
	fi

# The supply script must stop on a rail left without a via stack. The case holds two VDD rails on M2, one of them
# with its stack, so the count in the message must be exactly one.
.PHONY: test-pdn-spread
test-pdn-spread:
	@mkdir -p $(LOG_DIR)
	@FLOW_HOME=$(FLOW_HOME) $(call run-layout-script,tests/cases/pdn_bare_rail.tcl) > $(LOG_DIR)/pdn_bare_rail.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q "FLW-0953.* 1 VDD rails have no stack left" $(LOG_DIR)/pdn_bare_rail.log; then \
	    echo "supply script stops on the VDD rail without a stack, as it must"; \
	else \
	    cat $(LOG_DIR)/pdn_bare_rail.log; echo "supply script did not fail as expected (exit $$status)"; exit 1; \
	fi
