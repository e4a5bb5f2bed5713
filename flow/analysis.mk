# kilgore_rfo analyses of a finished run

ANALYSIS_BUILD ?= build
ANALYSIS_OUT ?= $(ANALYSIS_BUILD)/analysis
ANALYSIS_ODB ?= $(ANALYSIS_BUILD)/flow/final/kilgore_rfo.odb
ANALYSIS_SIGNOFF ?= $(ANALYSIS_BUILD)/signoff/kilgore_rfo
# the sign-off's own extraction, else the slow corner's view
ANALYSIS_SPEF ?= $(firstword $(wildcard $(ANALYSIS_SIGNOFF)/parasitics/SS.spef) $(ANALYSIS_BUILD)/views/kilgore_rfo_slow.spef)
ANALYSIS_SHIFT_LOG ?= $(ANALYSIS_BUILD)/checks/scan_shift/run.log
ANALYSIS_THREADS ?= 3

ANALYSIS_ENV = FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow) CONSTRAINTS_DIR=$(CURDIR)/constraints \
	ANALYSIS_ODB=$(ANALYSIS_ODB) ANALYSIS_SPEF=$(ANALYSIS_SPEF) ANALYSIS_OUT=$(ANALYSIS_OUT) \
	ANALYSIS_SHIFT_LOG=$(ANALYSIS_SHIFT_LOG)

# Run one step into its log, and remove its report if the step fails or leaves it empty
ANALYSIS_STEP = set -o pipefail; mkdir -p $(ANALYSIS_OUT)/logs; echo "analysis: $(1)"; \
	$(2) 2>&1 | tee $(ANALYSIS_OUT)/logs/$(notdir $@).log \
	&& test -s $@ || { echo "analysis: $@ failed"; rm -f $@; exit 1; }

ANALYSIS_FUNC := $(addprefix $(ANALYSIS_OUT)/,eight_way.txt west.txt collars_func.txt tracker.txt latency.txt)
ANALYSIS_ALL := $(ANALYSIS_FUNC) $(ANALYSIS_OUT)/collars_bist.txt $(ANALYSIS_OUT)/scan.txt \
	$(ANALYSIS_OUT)/bist/run.log $(ANALYSIS_OUT)/power.txt $(ANALYSIS_OUT)/ir.txt

# The steps read whatever the build folder holds and never run the flow, so
# they have no rule on its files and run again each time
.PHONY: analysis analysis_force

analysis: $(ANALYSIS_ALL)
	@echo "analysis: written to $(ANALYSIS_OUT) from $(ANALYSIS_BUILD)"

# Functional paths at SS, one session for all five reports
$(ANALYSIS_OUT)/latency.txt: analysis_force
	@rm -f $(ANALYSIS_FUNC)
	@$(call ANALYSIS_STEP,functional paths at SS,$(ANALYSIS_ENV) ANALYSIS_MODE=func \
		openroad -no_init -no_splash -threads $(ANALYSIS_THREADS) -exit scripts/analysis/func.tcl)
	@for report in $(ANALYSIS_FUNC); do test -s $$report || { echo "analysis: $$report is missing"; rm -f $@; exit 1; }; done

$(filter-out $(ANALYSIS_OUT)/latency.txt,$(ANALYSIS_FUNC)): $(ANALYSIS_OUT)/latency.txt

# The steps run one after another, so that no two sessions share the threads
$(ANALYSIS_OUT)/collars_bist.txt: analysis_force | $(ANALYSIS_OUT)/latency.txt
	@$(call ANALYSIS_STEP,collar paths in BIST mode at SS,$(ANALYSIS_ENV) ANALYSIS_MODE=bist \
		openroad -no_init -no_splash -threads $(ANALYSIS_THREADS) -exit scripts/analysis/bist.tcl)

$(ANALYSIS_OUT)/scan.txt: analysis_force | $(ANALYSIS_OUT)/collars_bist.txt
	@$(call ANALYSIS_STEP,scan chains and clock gates,$(ANALYSIS_ENV) \
		openroad -no_init -no_splash -threads 1 -exit scripts/analysis/scan.tcl)

$(ANALYSIS_OUT)/bist/run.log: design.json $(wildcard rtl/*.sv models/*.v) scripts/scan_shift/icg.v \
		scripts/analysis/bist_activity_tb.sv scripts/analysis/bist_activity.sh | $(ANALYSIS_OUT)/scan.txt
	@mkdir -p $(ANALYSIS_OUT)/logs
	@set -o pipefail; sh scripts/analysis/bist_activity.sh $(ANALYSIS_OUT) 2>&1 | tee $(ANALYSIS_OUT)/logs/bist_activity.log \
		|| { rm -f $@; exit 1; }

$(ANALYSIS_OUT)/power.txt: analysis_force | $(ANALYSIS_OUT)/bist/run.log
	@$(call ANALYSIS_STEP,power of the sign-off workload,python3 scripts/analysis/power.py $(ANALYSIS_SIGNOFF) $(ANALYSIS_OUT))

$(ANALYSIS_OUT)/ir.txt: analysis_force | $(ANALYSIS_OUT)/power.txt
	@$(call ANALYSIS_STEP,static IR drop per rail,python3 scripts/analysis/ir.py $(ANALYSIS_SIGNOFF) $(ANALYSIS_OUT))
