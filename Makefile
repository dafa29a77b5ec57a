# Klamath-UOC build: models, bench, flow per level and sign-off.
SHELL := /bin/bash
BUILD ?= build
export BUILD

LEVELS := uoc_bank uoc_fill klamath_uoc

.PHONY: all help test signoff signoff-levels
all: help

help:
	@echo "make model      Murphi models of the coherence protocol (outside CI)"
	@echo "make test       the checks that CI runs"
	@echo "make place      synthesis, floorplan and placement of every level"
	@echo "make finish     every level to GDS and its views"
	@echo "make signoff    every level to GDS, then signoff and the project's own checks"

include model/model.mk
include flow/flow.mk
include scripts/checks.mk

finish: $(addprefix finish-,$(LEVELS))

test:
	scripts/ci_checks.sh

# The partitions are signed off before the top, whose levels check reads their runs.
signoff: finish
	signoff run signoff/uoc_bank.toml
	signoff run signoff/uoc_fill.toml
	signoff run signoff/klamath_uoc.toml
	$(MAKE) check-own
