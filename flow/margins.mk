# kilgore_rfo timing margins on the final database

MARGINS_BIST := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/margins_%_bist.txt)
MARGINS_FUNC := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/margins_%_func.txt)
MARGINS_SHIFT := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/margins_%_shift.txt)

.PHONY: margins

margins: $(MARGINS_BIST) $(MARGINS_FUNC) $(MARGINS_SHIFT)
	@cat $^

# BIST paths, one session a corner
$(MARGINS_BIST): $(VIEWS_DIR)/margins_%_bist.txt: $(VIEWS_DIR)/kilgore_rfo_%.spef flow/views/load.tcl \
		flow/views/timing.tcl flow/views/margins.tcl $(wildcard constraints/*.sdc)
	@$(call VIEWS_SESSION,timing the BIST paths at the $* corner,margins,VIEWS_CORNER=$* VIEWS_MODE=bist)

# Functional collar paths, ports and clock, one session a corner. The ports
# and the clock are timed under the model's constraints first.
$(MARGINS_FUNC): $(VIEWS_DIR)/margins_%_func.txt: $(VIEWS_DIR)/kilgore_rfo_%.spef \
		$(VIEWS_DIR)/model_sdc/kilgore_rfo_func.sdc flow/views/load.tcl flow/views/timing.tcl \
		flow/views/margins.tcl $(wildcard constraints/*.sdc)
	@$(call VIEWS_SESSION,timing the functional paths and ports at the $* corner,margins,VIEWS_CORNER=$* VIEWS_MODE=func)

# scan_en's paths under the shift mode's constraints, one session a corner
$(MARGINS_SHIFT): $(VIEWS_DIR)/margins_%_shift.txt: $(VIEWS_DIR)/kilgore_rfo_%.spef flow/views/load.tcl \
		flow/views/timing.tcl flow/views/margins.tcl $(wildcard constraints/*.sdc)
	@$(call VIEWS_SESSION,timing scan_en in shift mode at the $* corner,margins,VIEWS_CORNER=$* VIEWS_MODE=shift)
