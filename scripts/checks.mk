# PROJECT'S OWN CHECKS
# Each fails when its input is missing. make signoff runs check-own after every level is built.
CHECK_LEVELS := uoc_bank uoc_fill klamath_uoc
CHECK_FLOW ?= $(BUILD)/flow
CHECK_SIGNOFF ?= $(BUILD)/signoff
CHECK_CONSTRAINTS ?= flow/klamath_uoc/constraints
CHECK_THREADS ?= 4

# A level's layout: sign-off's final netlist, else the flow's routed database, else its placed one.
check_layout = $(firstword $(wildcard $(CHECK_SIGNOFF)/$(1)/layout/final.v \
	$(CHECK_FLOW)/$(1)/results/asap7/$(1)/base/6_final.odb \
	$(CHECK_FLOW)/$(1)/results/asap7/$(1)/base/3_place.odb))

.PHONY: check-own check-xprop check-flat-timing

check-own: check-xprop $(addprefix check-scan-,$(CHECK_LEVELS)) check-flat-timing check-clock-balance \
	$(addprefix check-floorplan-,$(CHECK_LEVELS)) \
	$(addprefix check-vt-,$(CHECK_LEVELS))

check-xprop:
	scripts/xprop.sh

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
# One sta session for each corner. It fails on a missing input or a report it cannot read back.
CHECK_CLOCK_CORNERS := SS FF TT

.PHONY: check-clock-balance

check-clock-balance: $(addprefix check-clock-balance-,$(CHECK_CLOCK_CORNERS))

check-clock-balance-%:
	@mkdir -p $(BUILD)/checks/clocks/$*
	@CLOCK_CORNER=$* CLOCK_SIGNOFF=$(CHECK_SIGNOFF) CLOCK_FLOW=$(CHECK_FLOW) CLOCK_CONSTRAINTS=$(CHECK_CONSTRAINTS) \
	  CLOCK_OUT=$(BUILD)/checks/clocks/$* sta -no_init -threads $(CHECK_THREADS) -exit scripts/clock_balance.tcl \
	  >$(BUILD)/checks/clocks/$*/sta.log 2>&1; \
	  grep -E "^(clock balance|CLOCK)" $(BUILD)/checks/clocks/$*/sta.log; \
	  grep -q "^CLOCK func $* " $(BUILD)/checks/clocks/$*/sta.log
