# DESIGN
export PLATFORM      = asap7
export DESIGN_NAME   = l2_slice
export BUILD_DIR    ?= $(PROJECT_DIR)/build/l2_slice
export FLOW_DIR      = $(PROJECT_DIR)/flow

export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/l2_slice.v
export SDC_FILE            = $(BUILD_DIR)/synth/l2_slice.sdc

# LIBRARIES
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACROS = fakeram7_256x34 fakeram7_256x256 fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The SEQ files are read through run-time copies without the clock gates' falling-arc condition, which would otherwise
# disable the rising edge through a gate whose enable is held at 1 and leave its registers untimed (flow/libraries.tcl).
LIBERTY_COPIES = $(PROJECT_DIR)/build/liberty
corner_lib_files = $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIBERTY_COPIES)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
export WC_NLDM_LIB_FILES = $(call corner_lib_files,SS)
export BC_NLDM_LIB_FILES = $(call corner_lib_files,FF)
export TC_NLDM_LIB_FILES = $(call corner_lib_files,TT)

# The macros have a typical view only, so both corners read it.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets this list with a plain assignment after the design's, so override it. DFFHQx4 and the other flops
# without a scan twin stay barred for every repair.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFHQNx3_* DFFL* DFFASRHQNx1_* DHL* DLL*

# LEVEL
# Outline, macro plan, densities and spare cells of the level that is built
export LEVEL ?= l2_slice
include $(FLOW_DIR)/levels/$(LEVEL).mk

# FLOORPLAN
include $(BUILD_DIR)/floorplan/outline.mk
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 1
export SPARE_KEEPOUT       = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)

# The stock macro step lays soft blockages of this size around every macro, which would close the corridor between
# the macro rows to the placer.
export MACRO_PLACE_HALO    = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/pdn_spread.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl

# ROUTING LAYERS
# Router wires on M1 widen the cells' M1 pins beside their V0 cuts, which the deck's V0.M1.AUX.3 forbids (two markers
# in runs 15 and 18), so signals are routed from M2 up, as in the platform's own setting.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# The platform holds back a quarter of every layer for the detailed router. Above M4 no cell pin needs access, so
# M5 to M7 keep more of their tracks, which the buses out of the data channels need.
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# PLACEMENT
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/release_regions.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/place_repair.tcl

# TIMING REPAIR
# The stock floorplan step sizes cells against a netlist without wires, which placement repairs again anyway. Removing
# the synthesis buffers instead keeps the floorplan at the planned utilization.
export REMOVE_ABC_BUFFERS  = 1
export HOLD_SLACK_MARGIN   = 15
# The repairs before detailed routing see estimated wires. The routed and extracted layout read up to a third more
# slew on long nets, so the repairs aim 20% below the limits.
export SLEW_MARGIN         = 20
export CAP_MARGIN          = 20
export SKIP_REPORT_METRICS = 1
export POST_DETAIL_ROUTE_TCL   = $(FLOW_DIR)/route_repair.tcl

# CLOCK TREE
# The tree is built in the hook, and the stock step only keeps it (CTS_ARGS from the tool layer). Timing repair waits
# for the hook after the tree, which reads the SDC again under a name of its own, since SDC_FILE is unset by then.
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export TIMING_SDC_FILE        = $(BUILD_DIR)/synth/l2_slice.sdc

# FINAL
# The platform gives M8 and M9 no resistance, which stops the final report's drop analysis.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl

# The kit ships no layout of the fakeram macros, which stay black boxes in the GDS.
export GDS_ALLOW_EMPTY = fakeram.*
