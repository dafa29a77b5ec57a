include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = uoc_bank
export LEVEL_SCRIPTS = $(ROOT)/flow/uoc_bank

# SYNTHESIS
export VERILOG_FILES = $(sort $(wildcard $(ROOT)/rtl/uoc_bank*.sv)) \
                       $(ROOT)/rtl/uoc_sram_64x256.sv \
                       $(ROOT)/rtl/uoc_clock_gate.sv
export SDC_FILE = $(LEVEL_SCRIPTS)/constraints/uoc_bank.func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# FLOORPLAN
# Three SRAMs (140.4 um) and a strip of 36 rows on the band side set the height.
export OUTLINE_SIDE = height 150.12
export OUTLINE_UTILIZATION = 0.52
export MACRO_PLACEMENT_TCL = $(LEVEL_SCRIPTS)/macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl
export SUPPLY_PIN_LAYER = M6
export PIN_PLACEMENT_TCL = $(LEVEL_SCRIPTS)/pins.tcl
# Ports keep one more free track beside each M6 strap, where the top's router shorted a port's wire to the
# strap's end (net10724 at u_bank0, run 20261221-make-signoff).
export PORT_STRAP_TRACKS = 1

# PLACEMENT
export PLACE_DENSITY = 0.55
# Slew is repaired with a margin, since routed nets across the logic column came out slower than estimated:
# 13 pins at up to 383 ps against 320 at SS, behind OR4x1 drivers of 75 um nets (head_data[211]).
export SLEW_MARGIN = 20

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
# Timing is repaired in POST_CTS_TCL instead, after the SDC has been read again on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
# The SRAMs' clock comes from a copy of the root's buffer, which puts it 0 to 20 ps ahead of the registers'
# mean arrival at SS. A copy of a leaf buffer arrived 50 ps after it at FF, and the SRAMs need 50 ps of hold.
export SRAM_CLOCK_LEVELS = 2
# Hold inside a partition reads 4 to 6 ps better than in flat timing with the top, so repair after the tree
# aims 10 ps past the 10 ps that every level keeps at FF. With 0 ps minimum budgets, 15 ps sent hold repair
# past its buffer limit (RSZ-0060) at the scan and port inputs.
export HOLD_SLACK_MARGIN = 20
# Hold is repaired with HB4xp67 (about 35 ps at FF, against 12 ps for BUFx2). About 4,570 pins start short of
# the margin at FF, mostly scan inputs and SRAM write data (50 ps hold time), and BUFx2 could not give them their
# delay within the limit. Repair stopped at 6,335 buffers (RSZ-0060) and left 2,503 pins short, the worst of them
# valid_bits[249]/SI at -0.04 ps. With HB4xp67 it needs about 4,450 cells, 26% of the instances.
export HOLD_BUFFER_CELL = HB4xp67_ASAP7_75t_R
export HOLD_REPAIR_BUFFERS = 30
# The stock repair after global routing is skipped, and the routed ECO repairs what routing costs.
export SKIP_INCREMENTAL_REPAIR = 1
# Setup passed sign-off by 2.0 ps with no margin at release 1.0. With the derived budgets, repair to 10 ps left
# +3.0 ps at global route and -18.1 ps on the routed bank, on the kill compare from kill_paddr into u_valid's
# valid bits, all LVT (run 20261222-release-1.1). Repair to 30 ps, which the signed-off bank was built with,
# left -32.6 ps there instead (run 20261223-release-1.1-eco); the ECO's SLVT swaps close it.
export SETUP_SLACK_MARGIN = 30

# ROUTING
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_grt.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ECO
# Hold swaps (LVT to RVT) in the bank's ECO stage aim for this much hold at FF, in ps. The routed bank read
# -3.9 ps after a 10 ps margin after the tree. Release 1.1 aims for +10 ps at FF at every level and in flat
# timing; 14 ps leaves 4 ps for the buffers' own routes and for the ECO's extraction against sign-off's.
export HOLD_ECO_MARGIN = 14
# Data pins still short of that margin after the swaps get a buffer, routed incrementally. At release 1.0 this
# rerouted the whole bank and left 97 router markers; the script now routes again the nets of any pin that the
# router finds no access point for (DRT-1231). Hold is repaired before routing, so few pins should be left.
export HOLD_ECO_BUFFERS = 1
export HOLD_BUFFER_SETUP_ROOM = 40
# The kill compare missed setup by 18.1 ps at SS on cells that were all LVT (run 20261222-release-1.1). From
# the ECO on the bank also loads SLVT (FLOW_ECO_VT in flow/flow.mk), and flavour swaps aim for this much at SS,
# in ps.
export SWAP_SETUP_MARGIN = 10
