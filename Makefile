# Klamath-UOC build: models, bench, flow per level and sign-off.
SHELL := /bin/bash
BUILD ?= build
export BUILD

.PHONY: all help
all: help

help:
	@echo "make model      Murphi models of the coherence protocol (outside CI)"
	@echo "make test       the README's test command"
	@echo "make place      synthesis, floorplan and placement of every level"
	@echo "make signoff    every level to GDS, then signoff and the project's own checks"

-include model/model.mk
-include flow/flow.mk
-include scripts/checks.mk
