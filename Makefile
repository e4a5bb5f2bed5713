# kilgore_rfo build, test and sign-off

SHELL := /bin/bash
export TMPDIR := /tmp

CONFIG := signoff/kilgore_rfo.toml
SIGNOFF_JOBS ?= 8

.PHONY: help test test-function bench mutants

help:
	@echo "make test       the CI suite: bench and mutants, flow through global placement, early sign-off, floorplan check"
	@echo "make bench      the testbench on the RTL, through signoff"
	@echo "make model      the Murphi models of the protocol and the pipeline"
	@echo "make place      the flow through detailed placement, with the placed timing report"

# The CI suite, which the README names as the test command
test: test-function flow_ci

# Function checks on the RTL
test-function:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/function

bench:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/mutants

include flow/flow.mk
include model/model.mk
