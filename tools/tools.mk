# TOOLS
SYNTHESIS_TOOL   = gatesyn
LAYOUT_TOOL      = /usr/local/bin/laypnr
EQUIVALENCE_TOOL = eqcheck
FLOW_THREADS     = 8

# SYNTHESIS
# $(call run-synthesis,output folder,sdc,rtl files)
run-synthesis = SYNTH_OUT=$(1) SYNTH_SDC=$(2) SYNTH_RTL="$(3)" FLOW_HOME=$(FLOW_HOME) \
	$(SYNTHESIS_TOOL) tools/synth.tcl

# LAYOUT
# The flow takes the synthesized netlist as it stands: the -o options keep it from synthesizing again.
# The tree is built in the flow's hook, so the stock step only keeps it. The layout tool bounds the tree's slew and
# skew by options of its own, and holds the trunk's layers by its own command.
# The slew bound is the level's CLOCK_TREE_SLEW in ps, 50 unless the level sets it.
CLOCK_TREE_SLEW    ?= 50
LAYOUT_TREE_OPTIONS = -max_slew $(CLOCK_TREE_SLEW) -max_sink_slew $(CLOCK_TREE_SLEW) -max_skew 40 -no_gate_clones
LAYOUT_CTS_ARGS     = -keep_tree -apply_ndr root_only
LAYOUT_NET_LAYERS   = $(CURDIR)/tools/net_layers.tcl

# $(call run-layout-step,flow step)
run-layout-step = TREE_OPTIONS="$(LAYOUT_TREE_OPTIONS)" CTS_ARGS="$(LAYOUT_CTS_ARGS)" NET_LAYERS_TCL=$(LAYOUT_NET_LAYERS) \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_DIR=$(CURDIR) WORK_HOME=$(CURDIR)/$(ORFS_DIR) \
	OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(FLOW_THREADS) \
	-o $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.sdc do-$(1)

# The layout database cannot be read by the open tools, so every stage is also written as DEF.
# $(call write-def,database,def)
write-def = ODB_FILE=$(1) DEF_FILE=$(2) $(LAYOUT_TOOL) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl

# $(call run-layout-script,script), with its inputs in the environment
run-layout-script = $(LAYOUT_TOOL) -exit -no_init -threads $(FLOW_THREADS) $(1)

# EQUIVALENCE
ASAP7_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS  = $(foreach vt,RVT LVT SLVT,\
	$(foreach family,INVBUF AO OA SIMPLE,$(wildcard $(ASAP7_LIBS)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_2*.lib.gz)) \
	$(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(foreach macro,fakeram7_256x34 fakeram7_256x256 fakeram_256x64 fakeram7_64x256,$(ASAP7_LIBS)/$(macro).lib)
EQUIVALENCE_JOB = tools/eqcheck.yaml
comma := ,
empty :=
space := $(empty) $(empty)

# The checker refuses inputs behind a symbolic link or in its working folder, so it runs in the real path of the
# folder, with the reference, the netlist and the hints one folder below.
# $(call check-equivalence,folder,rtl files,synthesis hints)
check-equivalence = $(SYNTHESIS_TOOL) ref --top l2_slice $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    --findings $(1)/in/ref.found -o $(1)/in/ref.v $(2) \
	&& cp -r $(3) $(1)/in/hints \
	&& sed -e "s|@LIBERTY@|[$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]|" \
	    -e "s|@THREADS@|$(FLOW_THREADS)|" $(EQUIVALENCE_JOB) > $(1)/job.yaml \
	&& cd $$(realpath $(1)) && $(EQUIVALENCE_TOOL) --config job.yaml
