# kilgore_rfo release 1.2.1: a metal-only ECO on release 1.2's final database

METAL_START := $(SPARES_BUILD)/final/kilgore_rfo.odb
METAL_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design_metal.json'))['files']))")
METAL_RTL_INC = $(shell python3 -c "import json; print(' '.join(json.load(open('design_metal.json')).get('inc') or []))")

.PHONY: metal metal_synth metal_patch metal_route metal_final metal_gds metal_scan metal_views metal_margins \
	metal_signoff metal_scan_shift metal_four_state metal_check_targets

# Synthesise the release 1.2.1 RTL with the flow's own settings, for the
# equivalence and register checks
$(METAL_BUILD)/synth/inputs.sha $(METAL_BUILD)/synth/kilgore_rfo.v: FLOW_RTL = $(METAL_RTL)
$(METAL_BUILD)/synth/inputs.sha $(METAL_BUILD)/synth/kilgore_rfo.v: FLOW_RTL_INC = $(METAL_RTL_INC)
$(METAL_BUILD)/synth/inputs.sha $(METAL_BUILD)/synth/kilgore_rfo.v: ORFS_WORK = $(CURDIR)/$(METAL_BUILD)/orfs

$(METAL_BUILD)/synth/inputs.sha: $(METAL_BUILD)/rtl/patched flow_force
	$(call input_hash,$(FLOW_RTL) flow/config.mk flow/synth_registers.tcl $(FLOW_SDC),$(FLOW_RTL) $(FLOW_RTL_INC) $(FLOW_DONT_USE))

$(METAL_BUILD)/synth/kilgore_rfo.v: $(METAL_BUILD)/synth/inputs.sha
	$(FLOW_RUN) rm -rf $(ORFS_WORK)/results $(ORFS_WORK)/logs $(ORFS_WORK)/reports $(ORFS_WORK)/objects; \
	CONSTRAINTS_DIR=$(CURDIR)/constraints $(ORFS_MAKE) synth 2>&1 | tee $(@D)/synth.log; \
	cp $(ORFS_RESULTS)/1_2_yosys.v $@; \
	cp $(ORFS_WORK)/reports/asap7/kilgore_rfo/base/synth_stat.txt $(@D)/synth_stat.txt \
	$(FLOW_TIME)

metal_synth: $(METAL_BUILD)/synth/kilgore_rfo.v

# Spare gates connected into the read path, changed nets guided
$(METAL_BUILD)/patch/inputs.sha: $(SPARES_BUILD)/final/inputs.sha flow_force
	$(call input_hash,$(SPARES_BUILD)/final/inputs.sha eco/metal/patch_metal.tcl flow/load.tcl $(FLOW_SDC),metal)

$(METAL_BUILD)/patch/placed.odb: $(METAL_BUILD)/patch/inputs.sha $(METAL_START)
	$(FLOW_RUN) rm -f $@; CONSTRAINTS_DIR=$(CURDIR)/constraints FLOW_HOME=$(FLOW_HOME) METAL_START=$(METAL_START) \
		ECO_DIR=$(@D) openroad -no_init -threads $(ECO_THREADS) -exit eco/metal/patch_metal.tcl 2>&1 \
		| tee $(@D)/patch.log $(FLOW_TIME)

metal_patch: $(METAL_BUILD)/patch/placed.odb

# The start wires of every other net, as fixed wiring for the router, each
# segment on its own layer (eco/def_routing.py); the route stage's input
# hash covers the scripts
$(METAL_BUILD)/patch/hold.tcl: $(METAL_BUILD)/patch/placed.odb $(METAL_BUILD)/route/inputs.sha
	set -eo pipefail; printf 'read_db %s\nwrite_def %s\n' $< $(@D)/placed.def > $(@D)/write_def.tcl; \
	openroad -no_init -threads 2 -exit $(@D)/write_def.tcl > $(@D)/write_def.log 2>&1; \
	python3 eco/hold_routed.py $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(@D)/placed.def \
		$(@D)/changed_nets.txt $@.new; \
	mv $@.new $@

# Route of the changed nets, in the rounds of release 1.1's route stage
METAL_ROUTE_ROUNDS := 2
$(METAL_BUILD)/route/inputs.sha: $(METAL_BUILD)/patch/inputs.sha flow_force
	$(call input_hash,$(METAL_BUILD)/patch/inputs.sha eco/hold_wires.py eco/hold_routed.py eco/def_routing.py eco/copy_wires.py eco/route_patch.tcl eco/wire_encoder.tcl eco/check_route.tcl eco/mend_corners.py eco/mend_corners.tcl eco/route_layers.sh,metal $(METAL_ROUTE_ROUNDS))

$(METAL_BUILD)/route/routed.odb: $(METAL_BUILD)/route/inputs.sha $(METAL_BUILD)/patch/hold.tcl
	$(FLOW_RUN) rm -rf $@ $(@D)/round* $(@D)/mend*; CONSTRAINTS_DIR=$(CURDIR)/constraints FLOW_HOME=$(FLOW_HOME) \
		sh eco/route_layers.sh $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(METAL_BUILD)/patch $(@D) \
		$(METAL_ROUTE_ROUNDS) $(ECO_THREADS) 2>&1 | tee $(@D)/route.log $(FLOW_TIME)

metal_route: $(METAL_BUILD)/route/routed.odb

# The final database, where every gap is already filled, so no cell
# moves; the spares are marked dont_touch again
$(METAL_BUILD)/final/inputs.sha: $(METAL_BUILD)/route/inputs.sha flow_force
	$(call input_hash,$(METAL_BUILD)/route/inputs.sha eco/final_patch.tcl eco/spares/keep_spares.tcl,metal)

$(METAL_BUILD)/final/kilgore_rfo.odb: $(METAL_BUILD)/final/inputs.sha $(METAL_BUILD)/route/routed.odb
	$(FLOW_RUN) rm -f $@; CONSTRAINTS_DIR=$(CURDIR)/constraints FLOW_HOME=$(FLOW_HOME) \
		ECO_ROUTE_DIR=$(METAL_BUILD)/route ECO_DIR=$(@D) openroad -no_init -threads $(ECO_THREADS) -exit \
		eco/final_patch.tcl 2>&1 | tee $(@D)/final.log; \
	ECO_DIR=$(@D) openroad -no_init -threads 2 -exit eco/spares/keep_spares.tcl 2>&1 | tee -a $(@D)/final.log \
	$(FLOW_TIME)

# Stream the GDS in the release's own synthesis folder
$(METAL_BUILD)/final/kilgore_rfo.gds: ORFS_WORK = $(CURDIR)/$(METAL_BUILD)/orfs
$(METAL_BUILD)/final/kilgore_rfo.gds: $(METAL_BUILD)/final/kilgore_rfo.odb
	set -eo pipefail; mkdir -p $(ORFS_RESULTS) $(ORFS_WORK)/logs/asap7/kilgore_rfo/base; \
	cp $(METAL_BUILD)/final/kilgore_rfo.def $(ORFS_RESULTS)/6_final.def; \
	rm -f $(ORFS_RESULTS)/6_1_merged.gds $(ORFS_RESULTS)/6_final.gds; \
	$(ORFS_MAKE) do-gds 2>&1 | tee $(@D)/gds.log; \
	cp $(ORFS_RESULTS)/6_final.gds $@

metal_final: $(METAL_BUILD)/final/kilgore_rfo.odb

metal_gds: $(METAL_BUILD)/final/kilgore_rfo.gds

# Scan chains of the database, in the stitcher's formats
$(METAL_BUILD)/scan/scan_chains.tsv: $(METAL_BUILD)/final/kilgore_rfo.odb eco/scan_chains.tcl scripts/scan_shift/chains.tcl
	@mkdir -p $(@D)
	set -o pipefail; ECO_ODB=$< ECO_SCAN_DIR=$(@D) openroad -no_init -threads 2 -exit eco/scan_chains.tcl \
		2>&1 | tee $(@D)/scan_chains.log

metal_scan: $(METAL_BUILD)/scan/scan_chains.tsv

metal: metal_gds metal_scan

# Hand-off views and timing margins of the release's database
METAL_VIEWS = VIEWS_ODB=$(METAL_BUILD)/final/kilgore_rfo.odb VIEWS_DIR=$(METAL_BUILD)/views VIEWS_SCAN=$(METAL_BUILD)/scan

metal_views: metal
	$(MAKE) --no-print-directory $(METAL_VIEWS) views

metal_margins: metal
	$(MAKE) --no-print-directory $(METAL_VIEWS) margins

# The project's own checks on the database
METAL_CHECKS := build/checks/metal

metal_scan_shift: $(METAL_BUILD)/final/kilgore_rfo.odb $(METAL_BUILD)/scan/scan_chains.tsv
	@mkdir -p $(METAL_CHECKS)/scan_shift
	set -o pipefail; $(CHECKS_ENV) SCAN_SHIFT_OUT=$(METAL_CHECKS)/scan_shift SCAN_REPORT=$(METAL_BUILD)/scan/scan_chains.tsv \
		sh scripts/scan_shift/run.sh $(METAL_BUILD)/final/kilgore_rfo.v $(METAL_BUILD)/final/kilgore_rfo.odb \
		2>&1 | tee $(METAL_CHECKS)/scan_shift/run.log

metal_four_state: $(METAL_BUILD)/synth/kilgore_rfo.v $(METAL_BUILD)/final/kilgore_rfo.odb
	@mkdir -p $(METAL_CHECKS)/four_state
	set -o pipefail; $(CHECKS_ENV) FOUR_STATE_OUT=$(METAL_CHECKS)/four_state \
		sh scripts/four_state/run.sh $(METAL_BUILD)/synth/kilgore_rfo.v $(METAL_BUILD)/final/kilgore_rfo.v \
		2>&1 | tee $(METAL_CHECKS)/four_state/run.log

metal_check_targets: $(METAL_BUILD)/final/kilgore_rfo.odb
	@mkdir -p $(METAL_CHECKS)/check_targets
	set -o pipefail; $(CHECKS_ENV) CHECK_ODB=$< CHECK_OUT=$(METAL_CHECKS)/check_targets \
		openroad -no_init -threads $(CHECKS_THREADS) -exit scripts/check_targets.tcl \
		2>&1 | tee $(METAL_CHECKS)/check_targets/run.log

# Sign-off of release 1.2.1, then its own checks, each run even when an earlier one misses
metal_signoff: metal_views metal_synth metal_sources
	status=0; \
	signoff run $(METAL_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/kilgore_rfo_metal || status=1; \
	$(MAKE) --no-print-directory metal_scan_shift || status=1; \
	$(MAKE) --no-print-directory metal_four_state || status=1; \
	$(MAKE) --no-print-directory metal_check_targets || status=1; \
	exit $$status
