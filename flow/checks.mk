# kilgore_rfo checks beyond the sign-off command

CHECKS := build/checks
CHECKS_FLOW := build/flow
CHECKS_THREADS ?= 2
CHECKS_ENV = FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow) FLOW_THREADS=$(CHECKS_THREADS)

.PHONY: scan_shift four_state check_targets test_own_checks

# Shift a pattern and a 0011 flush through every chain of the final netlist
scan_shift: $(CHECKS_FLOW)/final/kilgore_rfo.odb
	@mkdir -p $(CHECKS)/scan_shift
	set -o pipefail; $(CHECKS_ENV) sh scripts/scan_shift/run.sh 2>&1 | tee $(CHECKS)/scan_shift/run.log

# Reset from an unknown state, synthesized and final netlists
four_state: $(CHECKS_FLOW)/synth/kilgore_rfo.v $(CHECKS_FLOW)/final/kilgore_rfo.odb
	@mkdir -p $(CHECKS)/four_state
	set -o pipefail; $(CHECKS_ENV) sh scripts/four_state/run.sh 2>&1 | tee $(CHECKS)/four_state/run.log

# Utilisation, SLVT share, chains and clock arrivals of the final database
check_targets: $(CHECKS_FLOW)/final/kilgore_rfo.odb
	@mkdir -p $(CHECKS)/check_targets
	set -o pipefail; $(CHECKS_ENV) openroad -no_init -threads $(CHECKS_THREADS) -exit scripts/check_targets.tcl \
		2>&1 | tee $(CHECKS)/check_targets/run.log

# Each of the three must fail on its broken inputs in tests/cases
test_own_checks: $(CHECKS_FLOW)/synth/kilgore_rfo.v $(CHECKS_FLOW)/final/kilgore_rfo.odb
	@mkdir -p $(CHECKS)/tests
	set -o pipefail; { status=0; \
		$(CHECKS_ENV) sh tests/cases/scan_shift/run.sh || status=1; \
		$(CHECKS_ENV) sh tests/cases/four_state/run.sh || status=1; \
		$(CHECKS_ENV) sh tests/cases/check_targets/run.sh || status=1; \
		exit $$status; } 2>&1 | tee $(CHECKS)/tests/run.log
