# HAND-OFF VIEWS
# Every view comes from the final stage of a level in FLOW_BUILD, which may be another build's flow folder.
# Nothing is written there.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_FILES := $(foreach level,$(FLOW_LEVELS),$(addprefix $(HANDOFF)/$(level), \
	.gds .v .spef .lef $(HANDOFF_CORNERS:%=_%.lib) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=.$(mode).%.sdc))))

.PHONY: handoff views

handoff: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES)

# INPUTS
# A missing input stops the hand-off. It is never built from here.
handoff_final = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/6_final.$(2)
partition_views = $(foreach level,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(level)/results/asap7/$(level)/base/$(level)_$(1).lib)
HANDOFF_INPUTS := $(foreach level,$(FLOW_LEVELS),$(foreach kind,odb gds v spef,$(call handoff_final,$(level),$(kind)))) \
	$(foreach corner,$(HANDOFF_CORNERS),$(call partition_views,$(corner)))

$(HANDOFF_INPUTS):
	@echo "handoff: $@ is missing" >&2
	@exit 1

# SESSIONS
# One openroad session on the level's ORFS setup, in a work folder of its own, with links to the final database
# and its extraction.
handoff_session = mkdir -p $(HANDOFF)/work/$(2)/results/asap7/$(1)/base && \
	ln -sf $(abspath $(call handoff_final,$(1),odb) $(call handoff_final,$(1),spef)) \
	  $(HANDOFF)/work/$(2)/results/asap7/$(1)/base/ && \
	make -C $(FLOW_HOME) --no-print-directory run DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	  WORK_HOME=$(abspath $(HANDOFF))/work/$(2) PARTITION_BUILD=$(abspath $(FLOW_BUILD)) NUM_CORES=$(FLOW_CORES) \
	  OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys) $(call flow_eco_vt,$(1)) \
	  ABSTRACT_SOURCE=6_final RUN_LOG_NAME_STEM=$(2)

# What a session wrote, with a first comment line that says which target wrote it
HANDOFF_NOTE = Written by make handoff from the final database of $(1). Do not edit.
handoff_comment = $(if $(filter %.lib,$(1)),/* $(2) */,# $(2))
handoff_copy = { echo "$(call handoff_comment,$(3),$(call HANDOFF_NOTE,$(1)))"; \
	  cat $(HANDOFF)/work/$(2)/results/asap7/$(1)/base/$(3); } >$@.part && mv $@.part $@

# LEF AND LIBERTY
# One session a corner. The partitions' views come from the flow's own script, as in the abstract stage, and
# the top's from its own, which leaves the keep-out open in the LEF. Every session writes the LEF, and the slow
# one's is handed over. The top is timed on the partitions' views of the same corner, and its configuration
# names their slow and fast ones only.
HANDOFF_VIEWS_SCRIPT_klamath_uoc := $(CURDIR)/flow/scripts/handoff_views.tcl
handoff_views_script = $(or $(HANDOFF_VIEWS_SCRIPT_$(1)),$(CURDIR)/flow/scripts/write_views.tcl)
HANDOFF_LIBS_klamath_uoc_typical = $(abspath $(call partition_views,typical))

handoff_liberty = $(call handoff_session,$(1),$(1)-$(2)) CORNERS=$(2) RUN_SCRIPT=$(call handoff_views_script,$(1)) \
	  VIEWS_SDC=$(CURDIR)/flow/scripts/views.sdc HANDOFF_LIBS="$(HANDOFF_LIBS_$(1)_$(2))" && \
	$(call handoff_copy,$(1),$(1)-$(2),$(1)_$(2).lib)

# MODE CONSTRAINTS
# Each mode's SDC as sign-off reads it, written out on the final database with every port budget resolved to
# its reference register, so that it reads without the sign-off command's helpers. One session a corner, as
# sign-off reads them: the reference is the register nearest the mean clock arrival of the corners loaded.
# Written with slow and fast loaded together, the func SDC read hold at FF 0.9 ps off sign-off's, and equal
# one corner a session (make check-handoff, run 20261222-make-signoff).
handoff_sdc = $(call handoff_session,$(1),$(1)-$(2)-$(3)) CORNERS=$(3) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_views.tcl \
	  HANDOFF_SDC=$(CURDIR)/flow/$(1)/constraints/$(1).$(2).sdc HANDOFF_LIBS="$(HANDOFF_LIBS_$(1)_$(3))" && \
	$(call handoff_copy,$(1),$(1)-$(2)-$(3),$(1).$(2).sdc)

# RULES OF A LEVEL
define handoff_rules
$(HANDOFF)/$(1).gds: $(call handoff_final,$(1),gds)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1).v: $(call handoff_final,$(1),v)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1).spef: $(call handoff_final,$(1),spef)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)_%.lib: $(call handoff_final,$(1),odb) $(call handoff_final,$(1),spef) \
		$(if $(filter-out $(FLOW_PARTITIONS),$(1)),$(call partition_views,%)) \
		flow/scripts/views.sdc $(call handoff_views_script,$(1))
	$$(call handoff_liberty,$(1),$$*)

$(HANDOFF)/$(1).lef: $(HANDOFF)/$(1)_slow.lib
	$$(call handoff_copy,$(1),$(1)-slow,$(1).lef)

endef

# One mode's SDC of a level, at each corner
define handoff_sdc_rules
$(HANDOFF)/$(1).$(2).%.sdc: $(call handoff_final,$(1),odb) $(call handoff_final,$(1),spef) \
		$(if $(filter-out $(FLOW_PARTITIONS),$(1)),$(call partition_views,%)) \
		flow/$(1)/constraints/$(1).$(2).sdc flow/scripts/handoff_views.tcl
	$$(call handoff_sdc,$(1),$(2),$$*)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call handoff_rules,$(level))))
$(foreach level,$(FLOW_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,$(level),$(mode)))))

# COMMITTED VIEWS
# The top's LEF and Liberty are kept under views/klamath_uoc, and sign-off compares them with a fresh hand-off,
# so they are copied unchanged, first comment line included.
VIEWS_TOP := $(addprefix $(HANDOFF)/klamath_uoc,.lef $(HANDOFF_CORNERS:%=_%.lib))

views: $(VIEWS_TOP)
	@mkdir -p views/klamath_uoc
	cp $(VIEWS_TOP) views/klamath_uoc/
