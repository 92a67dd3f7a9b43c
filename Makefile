# Essequibo-CTA build
SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR ?= /tmp

LEVELS := cta_slice cta_elig cta_top

-include flow/partition.mk
-include flow/top.mk
-include flow/backend.mk

.PHONY: help test model cases bench ci early signoff

help:
	@echo "make test      model tests, bench, mutants and the placed slice check (what CI runs)"
	@echo "make model     Murphi protocol models (outside CI)"
	@echo "make signoff   every level from RTL to GDS, then the sign-off command and the project's checks"

model:
	bash murphi/run.sh

cases:
	python3 model/gen_cases.py --check

test:
	bash scripts/ci.sh

signoff:
	bash scripts/signoff.sh
