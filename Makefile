# Steatite-LL build and check targets; every result goes under build/

SHELL := /bin/bash
export TMPDIR ?= /tmp
BUILD := build
SIGNOFF_CONFIG := signoff/steatite_ll.toml

.PHONY: help ci function model signoff clean

help:
	@echo "make ci        checks that CI runs on every landing"
	@echo "make function  signoff lock, design, bench and mutants"
	@echo "make model     Murphi models of the retry protocol"
	@echo "make place     synthesis, floorplan and placement"
	@echo "make signoff   every level from a clean checkout to GDS, then signoff"

# Function checks, each with its own output folder
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

model:
	$(MAKE) -C murphi model OUT=$(abspath $(BUILD))/murphi

ci:
	bash scripts/ci_steps.sh

clean:
	rm -rf $(BUILD)/*

-include flow/flow.mk
