# FLOW OF EVERY LEVEL
FLOW_BUILD ?= $(BUILD)/flow
FLOW_CORES ?= 4
FLOW_PARTITIONS := uoc_bank uoc_fill
FLOW_LEVELS := $(FLOW_PARTITIONS) klamath_uoc

# The platform's list is replaced on the command line because it bars SDF* and ICG*, which scan and the
# clock-gate wrapper need. Flops without a scan twin are barred instead. DFFASRHQNx1 stays: the reset
# synchronizer needs its asynchronous reset and is never in a chain.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# Extra ORFS variables for a trial run, for every level or for one, e.g. FLOW_ARGS_uoc_fill="PLACE_DENSITY=0.5"
FLOW_ARGS ?=

flow_orfs = make -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/$(1) \
	NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" PARTITION_BUILD=$(abspath $(FLOW_BUILD)) \
	OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys) $(FLOW_ARGS) $(FLOW_ARGS_$(1))

# Flavours that a level takes in from its ECO on, where its earlier stages load fewer. The stages from the ECO
# on, their reports and the hand-off's sessions of that level load them; the ECO reads their LEF into the
# database (flow/scripts/eco_libraries.tcl).
FLOW_ECO_VT_uoc_bank := LVT RVT SLVT
FLOW_ECO_VT_klamath_uoc := LVT RVT SLVT
flow_eco_vt = $(if $(FLOW_ECO_VT_$(1)),ASAP7_USE_VT="$(FLOW_ECO_VT_$(1))")

flow_stage = python3 flow/stage.py $(1) $(2) --work $(FLOW_BUILD)/$(1) --vars "$(FLOW_VARS_$(2)) $(FLOW_VARS_$(2)_$(1))" $(3) \
	-- $(call flow_orfs,$(1)) $(if $(filter $(2),$(FLOW_BUDGET_STAGES_$(1))),TOP_BUDGET_VIEWS=1)

# BUDGET VIEWS
# From its floorplan to its ECO the top is timed on the partitions' views bounded by their port budgets
# (flow/scripts/budget_views.py), so that its repair holds to them. They are written again on every run; the
# stages hash their content. A path between two partitions is bounded at its receiving input only, so the
# outputs into another partition stay free, as do the scan ports, which the flow leaves untimed in func.
# The ECO takes the partitions' own views, as sign-off does. On budget views its clock balance was undone by
# the misses of the bounds, which no flavor swap mends (run 20261223-release-1.1-one-end-budgets).
FLOW_BUDGET_STAGES_klamath_uoc := floorplan place cts grt route
FLOW_BUDGET_VIEWS := $(FLOW_BUILD)/klamath_uoc/budget_views
FLOW_BUDGET_FREE_uoc_bank := --free-inputs 'scan_*' --free-outputs 'scan_*' wr_ready walk_done
FLOW_BUDGET_FREE_uoc_fill := --free-inputs 'scan_*' --free-outputs 'scan_*' 'bank_wr_*' 'bank_kill_*' bank_flush 'bank_inv_*'
.PHONY: budget-views
budget-views: $(addprefix abstract-,$(FLOW_PARTITIONS))
	@mkdir -p $(FLOW_BUDGET_VIEWS)
	@set -e; $(foreach level,$(FLOW_PARTITIONS),for corner in slow fast; do \
	  python3 flow/scripts/budget_views.py --corner $$corner \
	    --view $(FLOW_BUILD)/$(level)/results/asap7/$(level)/base/$(level)_$$corner.lib \
	    --sdc flow/$(level)/constraints/$(level).func.sdc flow/$(level)/constraints/$(level).shift.sdc \
	    --top-sdc flow/klamath_uoc/constraints/klamath_uoc.func.sdc $(FLOW_BUDGET_FREE_$(level)) \
	    --out $(FLOW_BUDGET_VIEWS)/$(level)_$$corner.lib; \
	done;)

floorplan-klamath_uoc: budget-views

# Own variables that each stage's hook scripts read, hashed with the stage's ORFS variables
FLOW_VARS_synth := FLOW_SCAN_FREE
FLOW_VARS_floorplan := OUTLINE_SIDE OUTLINE_UTILIZATION SCAN_EXCLUDE SUPPLY_PIN_LAYER PIN_PLACEMENT_TCL PLACE_PORTS_TCL PORT_STRAP_TRACKS
FLOW_VARS_place := SCAN_CHAINS SCAN_FIRST_PORT SCAN_BUFFER
FLOW_VARS_cts := FLOW_SDC_FILE FLOW_SCAN_FREE SRAM_CLOCK_LEVELS HOLD_REPAIR_BUFFERS HOLD_BUFFER_CELL
FLOW_VARS_eco := RUN_SCRIPT
FLOW_VARS_abstract := RUN_SCRIPT VIEWS_SDC
FLOW_VARS_floorplan_klamath_uoc := BAND_PORT_BUFFERS BAND_ISLANDS
FLOW_VARS_place_klamath_uoc := FREE_SPACE_TCL BAND_PORT_BUFFERS BAND_ISLANDS
FLOW_VARS_cts_klamath_uoc := FREE_SPACE_TCL BAND_PORT_BUFFERS BAND_ISLANDS PARTITION_CLOCK_SKEW

# STAGES
.PHONY: place

synth-%:
	$(call flow_stage,$*,synth)

floorplan-%: synth-%
	$(call flow_stage,$*,floorplan)

place-%: floorplan-%
	$(call flow_stage,$*,place)

cts-%: place-%
	$(call flow_stage,$*,cts)

grt-%: cts-%
	$(call flow_stage,$*,grt)

route-%: grt-%
	$(call flow_stage,$*,route)

# The ECO of the top and of the partitions adds hold swaps and hold buffers to the common one.
ECO_SCRIPT_klamath_uoc = $(CURDIR)/flow/klamath_uoc/eco.tcl
FLOW_VARS_eco_klamath_uoc := HOLD_ECO_MARGIN SETUP_ECO_MARGIN
ECO_SCRIPT_uoc_bank = $(CURDIR)/flow/scripts/eco_partition.tcl
FLOW_VARS_eco_uoc_bank := HOLD_ECO_MARGIN HOLD_ECO_BUFFERS HOLD_BUFFER_SETUP_ROOM SWAP_SETUP_MARGIN
ECO_SCRIPT_uoc_fill = $(CURDIR)/flow/scripts/eco_partition.tcl
FLOW_VARS_eco_uoc_fill := HOLD_ECO_MARGIN HOLD_ECO_BUFFERS HOLD_BUFFER_SETUP_ROOM SWAP_SETUP_MARGIN

eco-%: route-%
	$(call flow_stage,$*,eco) $(call flow_eco_vt,$*) RUN_SCRIPT=$(or $(ECO_SCRIPT_$*),$(CURDIR)/flow/scripts/eco_timing.tcl) RUN_LOG_NAME_STEM=5_4_eco

# The top's GDS takes in the partitions' GDS. They are named for this stage alone, because ADDITIONAL_GDS
# feeds GDS_FILES, which every stage reads, and naming them in the level's configuration rebuilt the top.
FLOW_FINISH_ARGS_klamath_uoc = ADDITIONAL_GDS="$(foreach level,$(FLOW_PARTITIONS),$(abspath $(FLOW_BUILD))/$(level)/results/asap7/$(level)/base/6_final.gds)"

finish-%: eco-%
	$(call flow_stage,$*,finish) $(call flow_eco_vt,$*) $(FLOW_FINISH_ARGS_$*)

# The top is built on views of the placed partitions until they are routed, and on the routed ones after.
FLOW_ABSTRACT_SOURCE ?= $(if $(wildcard $(FLOW_BUILD)/$*/results/asap7/$*/base/6_final.odb),6_final,3_place)
abstract-%: place-%
	$(call flow_stage,$*,abstract,--source $(FLOW_ABSTRACT_SOURCE)) $(call flow_eco_vt,$*) ABSTRACT_SOURCE=$(FLOW_ABSTRACT_SOURCE) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl VIEWS_SDC=$(CURDIR)/flow/scripts/views.sdc \
	  RUN_LOG_NAME_STEM=write_views

synth-klamath_uoc: $(addprefix abstract-,$(FLOW_PARTITIONS))

place: $(addprefix place-,$(FLOW_LEVELS))

# REPORTS
# Timing at both corners, cell mix and a trial global route of a stage's database.
report-place-%:
	$(call flow_orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl \
	  REPORT_STAGE=3_place REPORT_ROUTE=1 RUN_LOG_NAME_STEM=report_place

report-grt-%:
	$(call flow_orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl \
	  REPORT_STAGE=5_1_grt RUN_LOG_NAME_STEM=report_grt

report-final-%:
	$(call flow_orfs,$*) $(call flow_eco_vt,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl \
	  REPORT_STAGE=6_final RUN_LOG_NAME_STEM=report_final

# CHECKS
# The databases come from CHECK_FLOW, as for the other checks of check-own. CHECK_STAGE=floorplan holds the
# floorplan alone to what is set by then: outline, macros, channels, keep-out, ports, layers and the scan swap.
CHECK_STAGE ?= place
check-floorplan-%:
	CHECK_LEVEL=$* CHECK_STAGE=$(CHECK_STAGE) CHECK_FLOORPLAN=$(CHECK_FLOW)/$*/results/asap7/$*/base/2_floorplan.odb \
	  CHECK_PLACED=$(CHECK_FLOW)/$*/results/asap7/$*/base/3_place.odb \
	  openroad -no_init -threads $(FLOW_CORES) -exit scripts/check_floorplan.tcl

# PICTURES
# doc/img/LEVEL.png is written here from the level's final database, or from PICTURE_STAGE.
PICTURE_STAGE ?= 6_final
# The README's picture: the top's merged GDS, partitions drawn, without the supply mesh
PICTURE_LEFS := $(foreach macro,fakeram7_64x256 fakeram7_256x32,--lef $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
picture-gds:
	$(or $(PYTHON_EXE),python3) scripts/gds_picture.py $(FLOW_BUILD)/klamath_uoc/results/asap7/klamath_uoc/base/6_final.gds \
	  doc/img/klamath_uoc.png $(PICTURE_LEFS) --width 800

picture-%:
	PICTURE_ODB=$(FLOW_BUILD)/$*/results/asap7/$*/base/$(PICTURE_STAGE).odb PICTURE_PNG=doc/img/$*.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(FLOW_CORES) -exit flow/scripts/picture.tcl
