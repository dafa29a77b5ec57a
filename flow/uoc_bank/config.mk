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

# PLACEMENT
export PLACE_DENSITY = 0.55

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
