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
# Yosys reads the slow views, which make the partitions black boxes.
export LIB_FILES += $(ADDITIONAL_SLOW_LIBS)

# FLOORPLAN
# 5:4 outline: two bank rows of 150.12 um and a band of 44 rows (11.88 um) give 312.12 um.
export DIE_AREA = 0 0 390.15 312.12
export CORE_AREA = 0 0 390.15 312.12
export PRE_FLOORPLAN_TCL =
export MACRO_PLACEMENT_TCL = $(LEVEL_SCRIPTS)/macros.tcl
export PDN_TCL = $(LEVEL_SCRIPTS)/pdn.tcl
export SUPPLY_PIN_LAYER = M9
export PIN_PLACEMENT_TCL = $(LEVEL_SCRIPTS)/pins.tcl
# Synchronizer first stages stay plain flops, so that no chain passes through them.
export SCAN_EXCLUDE = *.first$$_DFF_P_

# PLACEMENT
export PLACE_DENSITY = 0.50
export POST_RESIZE_TCL = $(LEVEL_SCRIPTS)/post_resize.tcl
# Three chains on clk and one on hclk, on scan_in[23:20] and scan_out[23:20]
export SCAN_CHAINS = clk 3 hclk 1
export SCAN_FIRST_PORT = 20

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
