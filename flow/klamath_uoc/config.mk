include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = klamath_uoc
export LEVEL_SCRIPTS = $(ROOT)/flow/klamath_uoc
PARTITION_VIEWS = $(PARTITION_BUILD)/$(1)/results/asap7/$(1)/base/$(1)

# SYNTHESIS
# The partitions come in as views of their own layouts, so only the top's own RTL is read.
export VERILOG_FILES = $(ROOT)/rtl/klamath_uoc.sv \
                       $(sort $(wildcard $(ROOT)/rtl/uoc_top_*.sv)) \
                       $(ROOT)/rtl/uoc_ahb_slave.sv \
                       $(sort $(wildcard $(ROOT)/rtl/uoc_csr*.sv)) \
                       $(ROOT)/rtl/uoc_sync.sv \
                       $(ROOT)/rtl/uoc_reset_sync.sv \
                       $(ROOT)/rtl/uoc_clock_gate.sv
export SDC_FILE = $(LEVEL_SCRIPTS)/constraints/klamath_uoc.func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export ADDITIONAL_LEFS = $(call PARTITION_VIEWS,uoc_bank).lef $(call PARTITION_VIEWS,uoc_fill).lef
export ADDITIONAL_SLOW_LIBS = $(call PARTITION_VIEWS,uoc_bank)_slow.lib $(call PARTITION_VIEWS,uoc_fill)_slow.lib
export ADDITIONAL_FAST_LIBS = $(call PARTITION_VIEWS,uoc_bank)_fast.lib $(call PARTITION_VIEWS,uoc_fill)_fast.lib
# From the floorplan to detailed routing the top is timed on budget views instead (TOP_BUDGET_VIEWS, set by
# flow/flow.mk for those stages), which bound each partition's view by its port budgets, so that the top's
# repair leaves each partition the budgets that it is signed off against (flow/scripts/budget_views.py).
# Synthesis, the ECO, the final report, the hand-off and sign-off take the partitions' own views.
ifeq ($(TOP_BUDGET_VIEWS),1)
export ADDITIONAL_SLOW_LIBS = $(PARTITION_BUILD)/klamath_uoc/budget_views/uoc_bank_slow.lib \
                              $(PARTITION_BUILD)/klamath_uoc/budget_views/uoc_fill_slow.lib
export ADDITIONAL_FAST_LIBS = $(PARTITION_BUILD)/klamath_uoc/budget_views/uoc_bank_fast.lib \
                              $(PARTITION_BUILD)/klamath_uoc/budget_views/uoc_fill_fast.lib
endif
# Yosys reads the slow views, which make the partitions black boxes.
export LIB_FILES += $(ADDITIONAL_SLOW_LIBS)

# FLOORPLAN
# 5:4 outline: two bank rows of 150.12 um and a band of 44 rows (11.88 um) give 312.12 um.
export DIE_AREA = 0 0 390.15 312.12
export CORE_AREA = 0 0 390.15 312.12
export PRE_FLOORPLAN_TCL =
export MACRO_PLACEMENT_TCL = $(LEVEL_SCRIPTS)/macros.tcl
export PDN_TCL = $(LEVEL_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_SCRIPTS)/post_pdn.tcl
export SUPPLY_PIN_LAYER = M9
export PIN_PLACEMENT_TCL = $(LEVEL_SCRIPTS)/pins.tcl
# Rows kept at the band's west end for the lookups' 178 port buffers and their repeaters. 4 um left 106 of
# them unplaced (DPL-0036).
export BAND_PORT_BUFFERS = 10.0
# Repeater islands in the band's plain stretches, x from and to (um). The fill bus crossed 127 um of band and
# the lookups 141 um without a repeater, and CUGR put pieces of them on M2 and M4 (350 to 380 ps of slew at
# the far end). With one island in each stretch no wire runs more than 63 um along the band, which takes
# under 20 ps of wire delay even on M2. The east island takes the fill bus (363 nets), the west one the
# lookups (178), in 25 rows.
export BAND_ISLANDS = 72.0 88.0 287.0 309.0
# Rows keep 3 um from a partition's sides, as the grid's straps do (pdn.tcl).
export MACRO_ROWS_HALO_X = 3
export FASTROUTE_TCL = $(LEVEL_SCRIPTS)/fastroute.tcl
# Synchronizer first stages stay plain flops, so that no chain passes through them.
export SCAN_EXCLUDE = *.first$$_DFF_P_

# PLACEMENT
# The top's 1,900 um2 of cells at 0.50 stood in one block at the spines' crossing, where the lookups and the
# port windows of u_bank0 and u_bank2 meet, and global routing overflowed there on M2 to M4.
export PLACE_DENSITY = 0.30
export POST_RESIZE_TCL = $(LEVEL_SCRIPTS)/post_resize.tcl
export FREE_SPACE_TCL = $(LEVEL_SCRIPTS)/free_space.tcl
# Setup repair took out the fill bus repeaters that were redundant on the ideal wire, which left one buffer
# over 330 um and 670 ps of slew at u_fill's pins. Repair may size and add buffers, not remove them.
export SKIP_BUFFER_REMOVAL = 1
# The band's plain stretches carry 130 to 150 um wires on M4 that repair_design sizes on the placement estimate.
# Their drivers met the 320 ps slew limit there and missed it by up to 133 ps on the routed top (117 pins,
# a BUFx2 port buffer before a 154 um wire at 453 ps), so slew and capacitance are repaired with margins.
export SLEW_MARGIN = 35
export CAP_MARGIN = 20
# Three chains on clk and one on hclk, on scan_in[23:20] and scan_out[23:20]
export SCAN_CHAINS = clk 3 hclk 1
export SCAN_FIRST_PORT = 20

# CLOCK TREE
# The partitions' clock pins come off the tree builder's macro tree and get a trunk of their own, balanced to
# the latency that each partition's view gives (POST_CTS_TCL). As macro sinks on views of placed partitions,
# they were clocked 440 to 1,060 ps after the registers' mean.
export PRE_CTS_TCL = $(LEVEL_SCRIPTS)/pre_cts.tcl
# The tree builder takes u_bank2, u_fill and u_bank3 for one obstruction over the whole south spine, and put
# the leaf buffers of the return registers' gated clocks on the band's edge, up to 80 um from their registers
# (102 ps of clock slew at TT on the placement estimate, against 60). Its buffers are placed freely, and those
# that land on a partition are moved to a free area before legalizing (post_cts.tcl).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_obstruction_aware
export POST_CTS_TCL = $(LEVEL_SCRIPTS)/post_cts.tcl
# Timing is repaired in POST_CTS_TCL instead, after the SDC has been read again on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
# Intended skews, in ps after the top's registers. u_fill's valid inputs take 111 to 149 ps of its view's setup
# to reach their enables, so its inputs from the north and east ports missed setup by up to 82.4 ps with no
# skew and by 12.9 ps at 40 ps (evict_valid, run 20261221-closure). Its outputs then had 12.5 ps, on the kill
# and write ports of the north banks, which were clocked 20 ps late in turn. On the release 1.1 top (run
# 20261223-release-1.1-make-signoff) the north banks landed +3.0 and +7.4 ps after the top's registers, not
# +20, and flat timing at SS still gave u_fill's write and kill ports into them 119.6 ps or more, their lookups
# 220.5 ps or more and hold into them 74.1 ps or more at FF, while u_fill at +67.6 ps left the snoop port into
# it 22.7 ps: u_fill keeps its skew and the north banks are aimed with the others.
export PARTITION_CLOCK_SKEW = u_fill 60
# Hold at the lookup ports read +11.0 ps at FF after the tree and -11.9 ps at sign-off on the routed top.
export HOLD_SLACK_MARGIN = 30
# The fill bus read -1.6 ps after the tree on the placement estimate and -39.5 ps at sign-off on the routed
# top, and the flat timing of the same layout -54.6 ps (run 20261221-klamath_uoc-final). Setup is repaired
# after the tree to this margin, in ps.
export SETUP_SLACK_MARGIN = 40

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_SCRIPTS)/pre_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(LEVEL_SCRIPTS)/pre_detail_route.tcl
# With the micro-op ports beside the M7 straps, the top's detailed routes settled at the south edge under
# u_fill (693 violations at the 5th iteration, 614 at the 12th, which took 14 minutes alone). With the ports
# clear of the straps, routing gets up to 12 iterations. The last build left 32 violations after the 12th
# (47 after the 10th, 33 after the 11th, which took 8 minutes, 1 minute for the 12th), at the banks' port
# windows, so routing now gets up to 24.
export DETAILED_ROUTE_END_ITERATION = 24
# The resizer cannot read CUGR's routes (repair_design stops on unordered_map::at), so the top's timing is
# repaired after the tree only.
export SKIP_INCREMENTAL_REPAIR = 1

# ECO
# Hold swaps (LVT to RVT) in the top's ECO stage aim for this much hold at FF, in ps.
export HOLD_ECO_MARGIN = 5
# Setup at SS that the ECO stage's flavor swaps aim for, in ps. Flat timing read the top's worst boundary 4.2
# to 6.3 ps worse than the ECO's views (snoop_valid into u_fill: +5.7 on the views, -0.6 flat; +26.9 and +22.7
# after the swaps to SLVT, run 20261223-release-1.1-make-signoff), so 30 ps on the views keeps the release's
# +20 ps across every boundary in flat timing.
export SETUP_ECO_MARGIN = 30

# FINISH
export PRE_FINAL_REPORT_TCL = $(LEVEL_SCRIPTS)/pre_final_report.tcl
