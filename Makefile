# Klamath-UOC build: models, bench, flow per level and sign-off.
SHELL := /bin/bash
BUILD ?= build
export BUILD

LEVELS := uoc_bank uoc_fill klamath_uoc

.PHONY: all help test signoff
all: help

help:
	@echo "make model      Murphi models of the coherence protocol (outside CI)"
	@echo "make test       the checks that CI runs"
	@echo "make place      synthesis, floorplan and placement of every level"
	@echo "make finish     every level to GDS and its views"
	@echo "make signoff    every level to GDS, then signoff and the project's own checks"
	@echo "make handoff    GDS, LEF, Liberty, netlist, SPEF and SDC of every level in build/handoff"

include model/model.mk
include flow/flow.mk
include flow/handoff.mk
include scripts/checks.mk

# The top is built on the views of the routed partitions, so they finish first.
finish:
	$(MAKE) finish-uoc_bank finish-uoc_fill
	$(MAKE) finish-klamath_uoc

test:
	scripts/ci_checks.sh

# The partitions are built, then signed off side by side while the top is built on their views. The hand-off
# views follow, which the top's rebuilt check compares with the committed ones, then the top is signed off,
# whose levels check reads the partitions' runs. Every run goes ahead after a failure, and the
# target fails at the end if any did.
SIGNOFF_JOBS ?= 4
# Cores of one level's run, e.g. SIGNOFF_JOBS_klamath_uoc=12 for the top, which runs alone
# Flags for every level's run. Sign-off refuses --release with --record, so a release records in one call
# (SIGNOFF_FLAGS=--record) and passes SIGNOFF_FLAGS=--release in another
SIGNOFF_FLAGS ?=

signoff-%:
	signoff run signoff/$*.toml -j $(or $(SIGNOFF_JOBS_$*),$(SIGNOFF_JOBS)) $(SIGNOFF_FLAGS)

signoff:
	status=0; \
	$(MAKE) finish-uoc_bank finish-uoc_fill || status=1; \
	$(MAKE) -k -j 3 signoff-uoc_bank signoff-uoc_fill finish-klamath_uoc || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) signoff-klamath_uoc || status=1; \
	$(MAKE) -k check-own || status=1; \
	exit $$status
