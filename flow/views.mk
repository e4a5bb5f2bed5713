# kilgore_rfo hand-off views

VIEWS_ODB ?= build/flow/final/kilgore_rfo.odb
VIEWS_GDS ?= $(VIEWS_ODB:.odb=.gds)
VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 2
# extract, or estimate for a database that is not yet routed
VIEWS_PARASITICS ?= extract
VIEWS_SCAN ?= build/flow/place_global

VIEWS_CORNERS := slow fast
VIEWS_MODES := func bist shift
VIEWS_SPEF := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/kilgore_rfo_%.spef)
VIEWS_LIB := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/kilgore_rfo_%.lib)
VIEWS_LIB_EARLY := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/kilgore_rfo_%_min.lib)
VIEWS_SDC := $(VIEWS_MODES:%=$(VIEWS_DIR)/kilgore_rfo_%.sdc)
VIEWS_TIMING := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/kilgore_rfo_%.timing.txt)
VIEWS_CHECK := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/check_%.txt)
VIEWS_COLLAR := $(VIEWS_DIR)/collar_timing_bist.txt $(VIEWS_DIR)/collar_timing_func.txt

# Small views are committed in views/, large ones stay in the build
VIEWS_SMALL := $(VIEWS_DIR)/kilgore_rfo.lef $(VIEWS_LIB) $(VIEWS_LIB_EARLY) $(VIEWS_SDC) $(VIEWS_DIR)/kilgore_rfo_pins.tsv \
	$(VIEWS_DIR)/kilgore_rfo_macros.tsv $(VIEWS_DIR)/kilgore_rfo_scan_chains.tsv
VIEWS_LARGE := $(VIEWS_DIR)/kilgore_rfo.gds $(VIEWS_SPEF) $(VIEWS_DIR)/kilgore_rfo.v $(VIEWS_DIR)/kilgore_rfo_pg.v \
	$(VIEWS_DIR)/kilgore_rfo_scan_order.txt
VIEWS_SUMS := $(VIEWS_DIR)/kilgore_rfo_large.sha256
VIEWS_ALL := $(VIEWS_SMALL) $(VIEWS_LARGE) $(VIEWS_SUMS) $(VIEWS_COLLAR) $(VIEWS_CHECK)
VIEWS_COMMITTED := views

# Run one openroad session into a log, and remove the output if the session
# fails or leaves it empty, so that a failed view is never taken as built
VIEWS_SESSION = set -o pipefail; mkdir -p $(VIEWS_DIR)/logs; echo "views: $(1)"; \
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_PARASITICS=$(VIEWS_PARASITICS) FLOW_HOME=$(FLOW_HOME) \
	CONSTRAINTS_DIR=$(CURDIR)/constraints $(3) openroad -no_init -threads $(VIEWS_THREADS) -exit flow/views/$(2).tcl \
	2>&1 | tee $(VIEWS_DIR)/logs/$(notdir $@).log \
	&& test -s $@ || { echo "views: $@ failed"; rm -f $@; exit 1; }

.PHONY: views views_small views_commit

views: $(VIEWS_ALL)
	@echo "views: written to $(VIEWS_DIR) from $(VIEWS_ODB)"
	@ls -l $(VIEWS_ALL)

views_small: $(VIEWS_SMALL)

# Copy the small views into views/, once the abstract and models pass their check
views_commit: views
	@mkdir -p $(VIEWS_COMMITTED)
	@for view in $(notdir $(VIEWS_SMALL)); do \
		cp $(VIEWS_DIR)/$$view $(VIEWS_COMMITTED)/$$view || exit 1; \
		echo "views: copied $(VIEWS_COMMITTED)/$$view"; \
	done
	@echo "views: name the run that made $(VIEWS_ODB) in $(VIEWS_COMMITTED)/README.rst"

# Layout
$(VIEWS_DIR)/kilgore_rfo.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	@echo "views: copying $<"
	@cp $< $@ && test -s $@ || { rm -f $@; exit 1; }

# Abstract
$(VIEWS_DIR)/kilgore_rfo.lef: $(VIEWS_ODB) flow/views/load.tcl flow/views/lef.tcl
	@$(call VIEWS_SESSION,writing the abstract,lef)

# Pin and macro placement
$(VIEWS_DIR)/kilgore_rfo_pins.tsv: $(VIEWS_ODB) flow/views/load.tcl flow/views/placement.tcl
	@$(call VIEWS_SESSION,listing the pins and macros,placement)
	@test -s $(VIEWS_DIR)/kilgore_rfo_macros.tsv || { rm -f $@; exit 1; }

# Scan chains as stitched, with the order of their flops
$(VIEWS_DIR)/kilgore_rfo_scan_chains.tsv: $(VIEWS_SCAN)/scan_chains.tsv $(VIEWS_SCAN)/scan_order.txt
	@mkdir -p $(@D)
	@echo "views: copying the scan chains from $(VIEWS_SCAN)"
	@cp $< $@ && cp $(VIEWS_SCAN)/scan_order.txt $(VIEWS_DIR)/kilgore_rfo_scan_order.txt \
		&& test -s $@ && test -s $(VIEWS_DIR)/kilgore_rfo_scan_order.txt || { rm -f $@; exit 1; }

# Files that a rule above writes beside its own target
$(VIEWS_DIR)/kilgore_rfo_macros.tsv: $(VIEWS_DIR)/kilgore_rfo_pins.tsv
$(VIEWS_DIR)/kilgore_rfo_pg.v: $(VIEWS_DIR)/kilgore_rfo.v
$(VIEWS_DIR)/kilgore_rfo_scan_order.txt: $(VIEWS_DIR)/kilgore_rfo_scan_chains.tsv
$(VIEWS_DIR)/kilgore_rfo_macros.tsv $(VIEWS_DIR)/kilgore_rfo_pg.v $(VIEWS_DIR)/kilgore_rfo_scan_order.txt:
	@test -s $@ || { echo "views: $@ was not written"; exit 1; }

# Netlists, logical and with supplies
$(VIEWS_DIR)/kilgore_rfo.v: $(VIEWS_ODB) flow/views/load.tcl flow/views/netlist.tcl
	@$(call VIEWS_SESSION,writing the netlists,netlist)
	@test -s $(VIEWS_DIR)/kilgore_rfo_pg.v || { rm -f $@; exit 1; }

# Parasitics, one session a corner
$(VIEWS_SPEF): $(VIEWS_DIR)/kilgore_rfo_%.spef: $(VIEWS_ODB) flow/views/load.tcl flow/views/spef.tcl
	@$(call VIEWS_SESSION,extracting the $* corner,spef,VIEWS_CORNER=$*)

# Functional constraints without the driving cell, for the timing models.
# Written into a model, the clock port's driver would count in every arc,
# and the top's own driver would then count a second time.
$(VIEWS_DIR)/model_sdc/kilgore_rfo_func.sdc: $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	@echo "views: copying the functional constraints without set_driving_cell"
	@for name in func common at_speed; do \
		sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' constraints/kilgore_rfo_$$name.sdc > $(@D)/kilgore_rfo_$$name.sdc || exit 1; \
	done
	@test "$$(cat constraints/kilgore_rfo_func.sdc constraints/kilgore_rfo_common.sdc constraints/kilgore_rfo_at_speed.sdc | grep -c '^[[:space:]]*set_driving_cell[[:space:]]')" = 1 \
		|| { echo "views: expected one set_driving_cell in the functional constraints"; rm -f $@; exit 1; }

# Timing models, one session a corner with only its libraries. The session
# also times each output again at seven loads and puts those figures into
# the model, because the writer leaves the output wire out of its load tables.
# It writes the late model (latest paths) and then the early one (earliest
# paths) beside it.
$(VIEWS_LIB): $(VIEWS_DIR)/kilgore_rfo_%.lib: $(VIEWS_DIR)/kilgore_rfo_%.spef $(VIEWS_DIR)/model_sdc/kilgore_rfo_func.sdc \
		flow/views/load.tcl flow/views/liberty.tcl
	@$(call VIEWS_SESSION,writing the $* timing models,liberty,VIEWS_CORNER=$*)
	@test -s $(VIEWS_DIR)/kilgore_rfo_$*_min.lib || { echo "views: the early $* model was not written"; rm -f $@; exit 1; }

$(VIEWS_LIB_EARLY): $(VIEWS_DIR)/kilgore_rfo_%_min.lib: $(VIEWS_DIR)/kilgore_rfo_%.lib
	@test -s $@ || { echo "views: $@ was not written"; exit 1; }

# The database's own clock-to-output and input setup and hold under the same
# constraints, in a session of its own, for the check of the models
$(VIEWS_TIMING): $(VIEWS_DIR)/kilgore_rfo_%.timing.txt: $(VIEWS_DIR)/kilgore_rfo_%.spef \
		$(VIEWS_DIR)/model_sdc/kilgore_rfo_func.sdc flow/views/load.tcl flow/views/port_timing.tcl flow/views/timing.tcl
	@$(call VIEWS_SESSION,timing the ports at the $* corner,port_timing,VIEWS_CORNER=$*)

# Constraints by mode, as resolved on the database
$(VIEWS_SDC): $(VIEWS_DIR)/kilgore_rfo_%.sdc: $(VIEWS_DIR)/kilgore_rfo_slow.spef flow/views/load.tcl flow/views/sdc.tcl \
		$(wildcard constraints/*.sdc)
	@$(call VIEWS_SESSION,resolving the $* constraints,sdc,VIEWS_MODE=$*)

# Collar paths at the slow corner, in BIST and functional mode
$(VIEWS_COLLAR): $(VIEWS_DIR)/collar_timing_%.txt: $(VIEWS_DIR)/kilgore_rfo_slow.spef flow/views/load.tcl \
		flow/views/collar_timing.tcl $(wildcard constraints/*.sdc)
	@$(call VIEWS_SESSION,timing the collar paths in $* mode,collar_timing,VIEWS_MODE=$*)

# Read the abstract and each corner's two models back in a fresh session
$(VIEWS_CHECK): $(VIEWS_DIR)/check_%.txt: $(VIEWS_DIR)/kilgore_rfo.lef $(VIEWS_DIR)/kilgore_rfo_%.lib \
		$(VIEWS_DIR)/kilgore_rfo_%_min.lib $(VIEWS_DIR)/kilgore_rfo_%.timing.txt $(VIEWS_DIR)/kilgore_rfo_func.sdc flow/views/check.tcl flow/views/timing.tcl
	@$(call VIEWS_SESSION,checking the abstract and the $* models,check,VIEWS_CORNER=$*)

# Checksums of the large views, which are never committed
$(VIEWS_SUMS): $(VIEWS_LARGE)
	@echo "views: checksums of the large views"
	@cd $(VIEWS_DIR) && sha256sum $(notdir $(VIEWS_LARGE)) > $(notdir $@).new && mv $(notdir $@).new $(notdir $@)
	@cat $@
