# PROJECT'S OWN CHECKS
# Each fails when its input is missing. make signoff runs check-own after every level is built.
CHECK_LEVELS := uoc_bank uoc_fill klamath_uoc
CHECK_FLOW ?= $(FLOW_BUILD)
CHECK_SIGNOFF ?= $(BUILD)/signoff
CHECK_CONSTRAINTS ?= flow/klamath_uoc/constraints
CHECK_THREADS ?= 4

# A level's layout: sign-off's final netlist, else the flow's routed database, else its placed one.
check_layout = $(firstword $(wildcard $(CHECK_SIGNOFF)/$(1)/layout/final.v \
	$(CHECK_FLOW)/$(1)/results/asap7/$(1)/base/6_final.odb \
	$(CHECK_FLOW)/$(1)/results/asap7/$(1)/base/3_place.odb))

.PHONY: check-own check-xprop check-ahb-crossing check-flat-timing

check-own: check-xprop check-ahb-crossing $(addprefix check-scan-,$(CHECK_LEVELS)) check-flat-timing check-clock-balance \
	$(addprefix check-floorplan-,$(CHECK_LEVELS)) \
	$(addprefix check-vt-,$(CHECK_LEVELS))

check-xprop:
	scripts/xprop.sh

check-ahb-crossing:
	scripts/ahb_crossing.sh

check-scan-%:
	@test -n "$(call check_layout,$*)" || { echo "check-scan-$*: no placed or final layout of $*"; exit 1; }
	scripts/scan_shift.sh $* $(call check_layout,$*)

check-vt-%:
	@test -n "$(call check_layout,$*)" || { echo "check-vt-$*: no placed or final layout of $*"; exit 1; }
	python3 scripts/vt_share.py $(call check_layout,$*)

# FLAT TIMING
# One sta session for each mode and corner, so make -j runs them side by side.
CHECK_FLAT_RUNS := func-SS func-FF shift-SS shift-FF

check-flat-timing: $(addprefix check-flat-timing-,$(CHECK_FLAT_RUNS))

check-flat-timing-%:
	@mkdir -p $(BUILD)/checks/flat/$*
	@FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  FLAT_SIGNOFF=$(CHECK_SIGNOFF) FLAT_FLOW=$(CHECK_FLOW) FLAT_CONSTRAINTS=$(CHECK_CONSTRAINTS) FLAT_OUT=$(BUILD)/checks/flat/$* \
	  sta -no_init -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl >$(BUILD)/checks/flat/$*/sta.log 2>&1; \
	  grep -E "^(flat timing|FLAT)" $(BUILD)/checks/flat/$*/sta.log; \
	  grep -qx "FLAT PASS" $(BUILD)/checks/flat/$*/sta.log

# CLOCK BALANCE
# One sta session for each corner. It fails on a missing input, a report it cannot read back, or a partition
# more than CLOCK_TOLERANCE (10 ps) from its aim at SS.
CHECK_CLOCK_CORNERS := SS FF TT

.PHONY: check-clock-balance

check-clock-balance: $(addprefix check-clock-balance-,$(CHECK_CLOCK_CORNERS))

check-clock-balance-%:
	@mkdir -p $(BUILD)/checks/clocks/$*
	@CLOCK_CORNER=$* CLOCK_SIGNOFF=$(CHECK_SIGNOFF) CLOCK_FLOW=$(CHECK_FLOW) CLOCK_CONSTRAINTS=$(CHECK_CONSTRAINTS) \
	  CLOCK_OUT=$(BUILD)/checks/clocks/$* sta -no_init -threads $(CHECK_THREADS) -exit scripts/clock_balance.tcl \
	  >$(BUILD)/checks/clocks/$*/sta.log 2>&1; \
	  grep -E "^(clock balance|CLOCK)" $(BUILD)/checks/clocks/$*/sta.log; \
	  ! grep -q "^CLOCK FAIL" $(BUILD)/checks/clocks/$*/sta.log && \
	  grep -q "^CLOCK func $* register means" $(BUILD)/checks/clocks/$*/sta.log

# HAND-OFF READ-BACK
# The top's hand-off in build/handoff (make handoff) read as integration would, one sta session for each mode
# and corner, after make handoff. It fails on a missing view, a link or SPEF error, an SDC line that matches
# nothing, a loaded driver without parasitics or negative slack.
CHECK_HANDOFF ?= $(BUILD)/handoff
CHECK_READBACK := func-SS func-FF shift-SS shift-FF

.PHONY: check-handoff

check-handoff: $(addprefix check-handoff-,$(CHECK_READBACK))

check-handoff-%:
	@mkdir -p $(BUILD)/checks/readback/$*
	@READBACK_MODE=$(word 1,$(subst -, ,$*)) READBACK_CORNER=$(word 2,$(subst -, ,$*)) READBACK_HANDOFF=$(CHECK_HANDOFF) \
	  READBACK_OUT=$(BUILD)/checks/readback/$* sta -no_init -threads $(CHECK_THREADS) -exit scripts/handoff_readback.tcl \
	  >$(BUILD)/checks/readback/$*/sta.log 2>&1; \
	  grep -E "^(handoff readback|READBACK)" $(BUILD)/checks/readback/$*/sta.log; \
	  grep -qx "READBACK PASS" $(BUILD)/checks/readback/$*/sta.log

# FLOORPLAN REPORT
# Figures for the floorplan note, not a check: where the pipeline edges stand, the gaps around the partitions
# and the keep-out, the bench latencies, and the utilization of every placed and routed level.
FLOORPLAN_OUT ?= $(BUILD)/checks/floorplan
floorplan_routed = $(firstword $(wildcard $(CHECK_SIGNOFF)/$(1)/layout/final.odb) \
	$(CHECK_FLOW)/$(1)/results/asap7/$(1)/base/6_final.odb)
FLOORPLAN_DATABASES = $(foreach level,$(CHECK_LEVELS),$(CHECK_FLOW)/$(level)/results/asap7/$(level)/base/3_place.odb \
	$(call floorplan_routed,$(level)))

.PHONY: report-floorplan

report-floorplan:
	@mkdir -p $(FLOORPLAN_OUT)
	@FLOORPLAN_SIGNOFF=$(CHECK_SIGNOFF) FLOORPLAN_FLOW=$(CHECK_FLOW) FLOORPLAN_OUT=$(FLOORPLAN_OUT) \
	  openroad -no_init -threads $(CHECK_THREADS) -exit scripts/floorplan_report.tcl \
	  >$(FLOORPLAN_OUT)/floorplan.log 2>&1; \
	  grep -E "^(floorplan report|FLOORPLAN)" $(FLOORPLAN_OUT)/floorplan.log; \
	  grep -q "^FLOORPLAN [0-9]" $(FLOORPLAN_OUT)/floorplan.log
	@UTILIZATION_DATABASES="$(FLOORPLAN_DATABASES)" \
	  openroad -no_init -threads $(CHECK_THREADS) -exit scripts/utilization.tcl >$(FLOORPLAN_OUT)/utilization.log 2>&1; \
	  grep -E "^(Error|level|uoc_|klamath_uoc)" $(FLOORPLAN_OUT)/utilization.log; \
	  test $$(grep -cE "^(uoc_bank|uoc_fill|klamath_uoc) " $(FLOORPLAN_OUT)/utilization.log) -eq $(words $(FLOORPLAN_DATABASES))

# BUDGETS AND BOUNDARIES
# Reports, not checks: each fails only on a missing input or a report it cannot write. SS gives setup and FF
# hold, one sta session each, and a last session joins them into one table.
CHECK_PARTITION_CONSTRAINTS ?= flow
CHECK_REPORT_CORNERS := SS FF

.PHONY: report-budgets report-flat-boundaries

CHECK_BUDGET_RUNS := func.SS func.FF shift.SS shift.FF

report-budgets: $(addprefix report-budgets-,$(CHECK_BUDGET_RUNS))
	@BUDGET_CORNER=table BUDGET_OUT=$(BUILD)/checks/budgets \
	  sta -no_init -threads 1 -exit scripts/budget_slack.tcl >$(BUILD)/checks/budgets/table.log 2>&1; \
	  grep -E "^(budget slack|BUDGET)" $(BUILD)/checks/budgets/table.log; \
	  grep -q "^BUDGET table " $(BUILD)/checks/budgets/table.log

report-budgets-%:
	@mkdir -p $(BUILD)/checks/budgets
	@BUDGET_MODE=$(basename $*) BUDGET_CORNER=$(subst .,,$(suffix $*)) BUDGET_SIGNOFF=$(CHECK_SIGNOFF) \
	  BUDGET_FLOW=$(CHECK_FLOW) BUDGET_CONSTRAINTS=$(CHECK_CONSTRAINTS) \
	  BUDGET_PARTITION_CONSTRAINTS=$(CHECK_PARTITION_CONSTRAINTS) BUDGET_OUT=$(BUILD)/checks/budgets \
	  sta -no_init -threads $(CHECK_THREADS) -exit scripts/budget_slack.tcl >$(BUILD)/checks/budgets/$*.log 2>&1; \
	  grep -E "^(budget slack|BUDGET)" $(BUILD)/checks/budgets/$*.log; \
	  grep -q "^BUDGET $(basename $*) $(subst .,,$(suffix $*)) " $(BUILD)/checks/budgets/$*.log

report-flat-boundaries: $(addprefix report-flat-boundaries-,$(CHECK_REPORT_CORNERS))
	@BOUNDARY_CORNER=table BOUNDARY_OUT=$(BUILD)/checks/boundaries \
	  sta -no_init -threads 1 -exit scripts/flat_boundaries.tcl >$(BUILD)/checks/boundaries/table.log 2>&1; \
	  grep -E "^(flat boundaries|BOUNDARY)" $(BUILD)/checks/boundaries/table.log; \
	  grep -q "^BOUNDARY func table" $(BUILD)/checks/boundaries/table.log && cat $(BUILD)/checks/boundaries/func.rpt

report-flat-boundaries-%:
	@mkdir -p $(BUILD)/checks/boundaries
	@BOUNDARY_CORNER=$* BOUNDARY_SIGNOFF=$(CHECK_SIGNOFF) BOUNDARY_FLOW=$(CHECK_FLOW) BOUNDARY_CONSTRAINTS=$(CHECK_CONSTRAINTS) \
	  BOUNDARY_OUT=$(BUILD)/checks/boundaries \
	  sta -no_init -threads $(CHECK_THREADS) -exit scripts/flat_boundaries.tcl >$(BUILD)/checks/boundaries/$*.log 2>&1; \
	  grep -E "^(flat boundaries|BOUNDARY func)" $(BUILD)/checks/boundaries/$*.log; \
	  grep -q "^BOUNDARY func $* " $(BUILD)/checks/boundaries/$*.log

# HOLD BUFFERS
# A report, not a check: the hold buffers of each level after the tree stage's repair and in the final layout,
# by what they feed, with the level's cells and their area. It fails only on a missing database or an unread
# line.
HOLD_STAGES := 4_cts 6_final
HOLD_RUNS := $(foreach level,$(CHECK_LEVELS),$(addprefix $(level).,$(HOLD_STAGES)))

.PHONY: report-hold-buffers

report-hold-buffers: $(addprefix report-hold-buffers-,$(HOLD_RUNS))

report-hold-buffers-%:
	@mkdir -p $(BUILD)/checks/hold
	@HOLD_LEVEL=$(basename $*) HOLD_STAGE=$(subst .,,$(suffix $*)) \
	  HOLD_ODB=$(CHECK_FLOW)/$(basename $*)/results/asap7/$(basename $*)/base/$(subst .,,$(suffix $*)).odb \
	  openroad -no_init -exit scripts/hold_buffers.tcl >$(BUILD)/checks/hold/$*.log 2>&1; \
	  grep -E "^(hold buffers|HOLD)" $(BUILD)/checks/hold/$*.log; \
	  ! grep -q "^HOLD FAIL" $(BUILD)/checks/hold/$*.log && \
	  grep -q "^HOLD $(basename $*) $(subst .,,$(suffix $*)) " $(BUILD)/checks/hold/$*.log
