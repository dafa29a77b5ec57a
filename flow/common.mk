export PLATFORM = asap7
export ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(ROOT)/flow/scripts

# LIBRARIES AND CORNERS
# LVT comes first, so flops, ties and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(ADDITIONAL_FAST_LIBS)
# Only the partitions' views are written at the typical corner, for sign-off's power and drop runs.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The stock adder map (FAx1, HAxp5) and ABC's own pass inside synth are slow at 800 MHz.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0
# The SDC leaves scan_en and test_mode free in the flow.
export FLOW_SCAN_FREE = 1

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/post_pdn.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# Macros are placed by script; the macro placer only checks that they fit with this halo.
export MACRO_PLACE_HALO = 0 0
export PLACE_PORTS_TCL = $(FLOW_SCRIPTS)/place_ports.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = clk 4
export SCAN_BUFFER = BUFx2_ASAP7_75t_L
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl

# TIMING REPAIR
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15
export TNS_END_PERCENT = 100
