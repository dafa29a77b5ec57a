include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = uoc_fill
export LEVEL_SCRIPTS = $(ROOT)/flow/uoc_fill

# SYNTHESIS
export VERILOG_FILES = $(sort $(wildcard $(ROOT)/rtl/uoc_fill*.sv)) \
                       $(ROOT)/rtl/uoc_sram_256x32.sv \
                       $(ROOT)/rtl/uoc_clock_gate.sv
export SDC_FILE = $(LEVEL_SCRIPTS)/constraints/uoc_fill.func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# FLOORPLAN
# The SRAMs (42 um) and a strip of 8 rows on the north side set the height.
export OUTLINE_SIDE = height 44.28
export OUTLINE_UTILIZATION = 0.54
export MACRO_PLACEMENT_TCL = $(LEVEL_SCRIPTS)/macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl
export SUPPLY_PIN_LAYER = M6
export PIN_PLACEMENT_TCL = $(LEVEL_SCRIPTS)/pins.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
# Timing is repaired in POST_CTS_TCL instead, after the SDC has been read again on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
# The SRAMs' clock comes from a copy of the root's buffer, which puts it 50 ps ahead of the registers' mean
# arrival at SS. The SRAMs need 50 ps of hold, and their read path gains what the inputs give up.
export SRAM_CLOCK_LEVELS = 2
# Hold inside a partition reads 4 to 6 ps better than in flat timing with the top. 15 ps sent hold repair past
# its buffer limit (RSZ-0060) on the scan shift paths at release 1.0, and 20 ps with the derived budgets took
# 2,339 buffers (+11.5% area) in 3,000 iterations and still missed hold by 11.7 ps at FF (run
# 20261222-release-1.1). The routed partition then kept +3.9 ps on a scan shift path (QN straight into SI), so
# the ECO buffers what is short of 12 ps.
export HOLD_SLACK_MARGIN = 10

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ECO
# Data cells on hold paths short of this margin at FF go from LVT to RVT, and data pins still short of it get a
# buffer routed incrementally (flow/scripts/eco_partition.tcl), in ps.
export HOLD_ECO_MARGIN = 12
export HOLD_ECO_BUFFERS = 1
# A hold buffer costs about 28 ps at SS, and five snoop inputs missed setup by up to 12.7 ps through them (run
# 20261222-release-1.1), so a pin gets one only with this much setup at SS, in ps.
export HOLD_BUFFER_SETUP_ROOM = 40
# Flavour swaps for setup aim for this much at SS, in ps.
export SWAP_SETUP_MARGIN = 5
