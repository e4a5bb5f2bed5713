# kilgore_rfo build, test and sign-off

SHELL := /bin/bash
export TMPDIR := /tmp

CONFIG := signoff/kilgore_rfo.toml
SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv from a whole run
SIGNOFF_ARGS ?=

.PHONY: help test test-function test-eco-function bench mutants eco_mutants signoff

help:
	@echo "make test       the CI suite: bench, coverage and mutants, releases 1.1 and 1.1.2 bench and coverage, flow through global placement, early sign-off, floorplan check"
	@echo "make bench      the testbench on the RTL, through signoff"
	@echo "make eco_synth  release 1.1: the RTL with eco/rtl.patch, synthesised as release 1.0"
	@echo "make eco_mutants  release 1.1: the mutant check on the patched RTL and bench"
	@echo "make eco        release 1.1: the ECO on release 1.0's final database, to its GDS and scan chains"
	@echo "make eco_signoff  release 1.1: the ECO's views, sign-off and own checks"
	@echo "make eco_pictures RUN=NAME  release 1.1: the die and the patch area with the new cells marked"
	@echo "make acks       release 1.1.2: the stray-ack fix as an ECO on release 1.1's final database, to its GDS and scan chains"
	@echo "make acks_signoff  release 1.1.2: the ECO's views, sign-off and own checks"
	@echo "make model      the Murphi models of the protocol and the pipeline"
	@echo "make place      the flow through detailed placement, with the placed timing report"
	@echo "make gds        the flow to the routed, filled database and its GDS"
	@echo "make signoff    the whole flow, then every sign-off check in every mode and the project's own checks"
	@echo "make views      the hand-off views (GDS, LEF, Liberty per corner, netlists, SPEF, SDC by mode)"
	@echo "make margins    setup and hold of the BIST and collar paths, port timing and clock arrival, both corners"
	@echo "make pictures RUN=NAME  the placement by unit, the routed signal wires and the router markers over congestion"
	@echo "make analysis  the known risks, power, IR drop, BIST and scan figures of a finished run (doc/analysis.rst)"

# The CI suite, which the README names as the test command
test: test-function test-eco-function test-acks-function flow_ci

# Function checks on the RTL
test-function:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Function checks on release 1.1, from the patched copies
test-eco-function: eco_sources
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out build/signoff/eco_function

bench:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/mutants

eco_mutants: eco_sources
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/eco_mutants

# The whole sign-off: the hand-off views, which the command holds to the
# committed ones, every check of the command, then the project's own
# scripts, each run even when an earlier one misses; then the same for
# each later release on its predecessor's final database: 1.1 (the
# EXPIRIES ECO) and 1.1.2 (the stray-ack fix)
signoff: gds
	status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/kilgore_rfo || status=1; \
	$(MAKE) --no-print-directory scan_shift || status=1; \
	$(MAKE) --no-print-directory four_state || status=1; \
	$(MAKE) --no-print-directory check_targets || status=1; \
	$(MAKE) --no-print-directory eco_signoff || status=1; \
	$(MAKE) --no-print-directory acks_signoff || status=1; \
	exit $$status

include flow/flow.mk
include flow/checks.mk
include flow/views.mk
include flow/margins.mk
include flow/pictures.mk
include flow/analysis.mk
include model/model.mk
include eco/eco.mk
include eco/acks/sources.mk
include eco/acks/physical.mk
