# kilgore_rfo release 1.1.2: a functional ECO on release 1.1's final database

ACKS_START := $(ECO_BUILD)/final/kilgore_rfo.odb
ACKS_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design_acks.json'))['files']))")
ACKS_RTL_INC = $(shell python3 -c "import json; print(' '.join(json.load(open('design_acks.json')).get('inc') or []))")

.PHONY: acks acks_synth acks_patch acks_route acks_final acks_gds acks_scan acks_views acks_margins \
	acks_signoff acks_scan_shift acks_four_state acks_check_targets acks_pictures

# Synthesise the release 1.1.2 RTL with the flow's own settings, for the
# equivalence and register checks
$(ACKS_BUILD)/synth/inputs.sha $(ACKS_BUILD)/synth/kilgore_rfo.v: FLOW_RTL = $(ACKS_RTL)
$(ACKS_BUILD)/synth/inputs.sha $(ACKS_BUILD)/synth/kilgore_rfo.v: FLOW_RTL_INC = $(ACKS_RTL_INC)
$(ACKS_BUILD)/synth/inputs.sha $(ACKS_BUILD)/synth/kilgore_rfo.v: ORFS_WORK = $(CURDIR)/$(ACKS_BUILD)/orfs

$(ACKS_BUILD)/synth/inputs.sha: $(ACKS_BUILD)/rtl/patched flow_force
	$(call input_hash,$(FLOW_RTL) flow/config.mk flow/synth_registers.tcl $(FLOW_SDC),$(FLOW_RTL) $(FLOW_RTL_INC) $(FLOW_DONT_USE))

$(ACKS_BUILD)/synth/kilgore_rfo.v: $(ACKS_BUILD)/synth/inputs.sha
	$(FLOW_RUN) rm -rf $(ORFS_WORK)/results $(ORFS_WORK)/logs $(ORFS_WORK)/reports $(ORFS_WORK)/objects; \
	CONSTRAINTS_DIR=$(CURDIR)/constraints $(ORFS_MAKE) synth 2>&1 | tee $(@D)/synth.log; \
	cp $(ORFS_RESULTS)/1_2_yosys.v $@; \
	cp $(ORFS_WORK)/reports/asap7/kilgore_rfo/base/synth_stat.txt $(@D)/synth_stat.txt \
	$(FLOW_TIME)

acks_synth: $(ACKS_BUILD)/synth/kilgore_rfo.v

# New cells placed among the locked start cells, changed nets guided
$(ACKS_BUILD)/patch/inputs.sha: $(ECO_BUILD)/final/inputs.sha flow_force
	$(call input_hash,$(ECO_BUILD)/final/inputs.sha eco/acks/patch_acks.tcl flow/load.tcl $(FLOW_SDC),acks)

$(ACKS_BUILD)/patch/placed.odb: $(ACKS_BUILD)/patch/inputs.sha $(ACKS_START)
	$(FLOW_RUN) rm -f $@; CONSTRAINTS_DIR=$(CURDIR)/constraints FLOW_HOME=$(FLOW_HOME) ACKS_START=$(ACKS_START) \
		ECO_DIR=$(@D) openroad -no_init -threads $(ECO_THREADS) -exit eco/acks/patch_acks.tcl 2>&1 \
		| tee $(@D)/patch.log $(FLOW_TIME)

acks_patch: $(ACKS_BUILD)/patch/placed.odb

# The start wires of every other net, as fixed wiring for the router, each
# segment on its own layer (eco/def_routing.py); the route stage's input
# hash covers the scripts
$(ACKS_BUILD)/patch/hold.tcl: $(ACKS_BUILD)/patch/placed.odb $(ACKS_BUILD)/route/inputs.sha
	set -eo pipefail; printf 'read_db %s\nwrite_def %s\n' $< $(@D)/placed.def > $(@D)/write_def.tcl; \
	openroad -no_init -threads 2 -exit $(@D)/write_def.tcl > $(@D)/write_def.log 2>&1; \
	python3 eco/hold_routed.py $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(@D)/placed.def \
		$(@D)/changed_nets.txt $@.new; \
	mv $@.new $@

# Route of the changed nets, in the rounds of release 1.1's route stage
ACKS_ROUTE_ROUNDS := 2
$(ACKS_BUILD)/route/inputs.sha: $(ACKS_BUILD)/patch/inputs.sha flow_force
	$(call input_hash,$(ACKS_BUILD)/patch/inputs.sha eco/hold_wires.py eco/hold_routed.py eco/def_routing.py eco/copy_wires.py eco/route_patch.tcl eco/wire_encoder.tcl eco/check_route.tcl eco/mend_corners.py eco/mend_corners.tcl eco/route_layers.sh,acks $(ACKS_ROUTE_ROUNDS))

$(ACKS_BUILD)/route/routed.odb: $(ACKS_BUILD)/route/inputs.sha $(ACKS_BUILD)/patch/hold.tcl
	$(FLOW_RUN) rm -rf $@ $(@D)/round* $(@D)/mend*; CONSTRAINTS_DIR=$(CURDIR)/constraints FLOW_HOME=$(FLOW_HOME) \
		sh eco/route_layers.sh $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(ACKS_BUILD)/patch $(@D) \
		$(ACKS_ROUTE_ROUNDS) $(ECO_THREADS) 2>&1 | tee $(@D)/route.log $(FLOW_TIME)

acks_route: $(ACKS_BUILD)/route/routed.odb

# Fill and the final database
$(ACKS_BUILD)/final/inputs.sha: $(ACKS_BUILD)/route/inputs.sha flow_force
	$(call input_hash,$(ACKS_BUILD)/route/inputs.sha eco/final_patch.tcl,acks)

$(ACKS_BUILD)/final/kilgore_rfo.odb: $(ACKS_BUILD)/final/inputs.sha $(ACKS_BUILD)/route/routed.odb
	$(FLOW_RUN) rm -f $@; CONSTRAINTS_DIR=$(CURDIR)/constraints FLOW_HOME=$(FLOW_HOME) \
		ECO_ROUTE_DIR=$(ACKS_BUILD)/route ECO_DIR=$(@D) openroad -no_init -threads $(ECO_THREADS) -exit \
		eco/final_patch.tcl 2>&1 | tee $(@D)/final.log $(FLOW_TIME)

# Stream the GDS in the release's own synthesis folder
$(ACKS_BUILD)/final/kilgore_rfo.gds: ORFS_WORK = $(CURDIR)/$(ACKS_BUILD)/orfs
$(ACKS_BUILD)/final/kilgore_rfo.gds: $(ACKS_BUILD)/final/kilgore_rfo.odb
	set -eo pipefail; mkdir -p $(ORFS_RESULTS) $(ORFS_WORK)/logs/asap7/kilgore_rfo/base; \
	cp $(ACKS_BUILD)/final/kilgore_rfo.def $(ORFS_RESULTS)/6_final.def; \
	rm -f $(ORFS_RESULTS)/6_1_merged.gds $(ORFS_RESULTS)/6_final.gds; \
	$(ORFS_MAKE) do-gds 2>&1 | tee $(@D)/gds.log; \
	cp $(ORFS_RESULTS)/6_final.gds $@

acks_final: $(ACKS_BUILD)/final/kilgore_rfo.odb

acks_gds: $(ACKS_BUILD)/final/kilgore_rfo.gds

# Scan chains of the database, in the stitcher's formats
$(ACKS_BUILD)/scan/scan_chains.tsv: $(ACKS_BUILD)/final/kilgore_rfo.odb eco/scan_chains.tcl scripts/scan_shift/chains.tcl
	@mkdir -p $(@D)
	set -o pipefail; ECO_ODB=$< ECO_SCAN_DIR=$(@D) openroad -no_init -threads 2 -exit eco/scan_chains.tcl \
		2>&1 | tee $(@D)/scan_chains.log

acks_scan: $(ACKS_BUILD)/scan/scan_chains.tsv

acks: acks_gds acks_scan

# Hand-off views and timing margins of the release's database
ACKS_VIEWS = VIEWS_ODB=$(ACKS_BUILD)/final/kilgore_rfo.odb VIEWS_DIR=$(ACKS_BUILD)/views VIEWS_SCAN=$(ACKS_BUILD)/scan

acks_views: acks
	$(MAKE) --no-print-directory $(ACKS_VIEWS) views

acks_margins: acks
	$(MAKE) --no-print-directory $(ACKS_VIEWS) margins

# The project's own checks on the database
ACKS_CHECKS := build/checks/acks

acks_scan_shift: $(ACKS_BUILD)/final/kilgore_rfo.odb $(ACKS_BUILD)/scan/scan_chains.tsv
	@mkdir -p $(ACKS_CHECKS)/scan_shift
	set -o pipefail; $(CHECKS_ENV) SCAN_SHIFT_OUT=$(ACKS_CHECKS)/scan_shift SCAN_REPORT=$(ACKS_BUILD)/scan/scan_chains.tsv \
		sh scripts/scan_shift/run.sh $(ACKS_BUILD)/final/kilgore_rfo.v $(ACKS_BUILD)/final/kilgore_rfo.odb \
		2>&1 | tee $(ACKS_CHECKS)/scan_shift/run.log

acks_four_state: $(ACKS_BUILD)/synth/kilgore_rfo.v $(ACKS_BUILD)/final/kilgore_rfo.odb
	@mkdir -p $(ACKS_CHECKS)/four_state
	set -o pipefail; $(CHECKS_ENV) FOUR_STATE_OUT=$(ACKS_CHECKS)/four_state \
		sh scripts/four_state/run.sh $(ACKS_BUILD)/synth/kilgore_rfo.v $(ACKS_BUILD)/final/kilgore_rfo.v \
		2>&1 | tee $(ACKS_CHECKS)/four_state/run.log

acks_check_targets: $(ACKS_BUILD)/final/kilgore_rfo.odb
	@mkdir -p $(ACKS_CHECKS)/check_targets
	set -o pipefail; $(CHECKS_ENV) CHECK_ODB=$< CHECK_OUT=$(ACKS_CHECKS)/check_targets \
		openroad -no_init -threads $(CHECKS_THREADS) -exit scripts/check_targets.tcl \
		2>&1 | tee $(ACKS_CHECKS)/check_targets/run.log

# Sign-off of release 1.1.2, then its own checks, each run even when an earlier one misses
acks_signoff: acks_views acks_synth acks_sources
	status=0; \
	signoff run $(ACKS_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/kilgore_rfo_acks || status=1; \
	$(MAKE) --no-print-directory acks_scan_shift || status=1; \
	$(MAKE) --no-print-directory acks_four_state || status=1; \
	$(MAKE) --no-print-directory acks_check_targets || status=1; \
	exit $$status

# The die and the patch area with the new cells and the rerouted nets marked
acks_pictures:
	$(MAKE) --no-print-directory eco_pictures RUN=$(RUN) ECO_PICTURE_DB=$(ACKS_BUILD)/final/kilgore_rfo.odb \
		ECO_PICTURE_DEF=$(ACKS_BUILD)/final/kilgore_rfo.def ECO_PICTURE_NETS=$(ACKS_BUILD)/route/rerouted_nets.txt \
		ECO_PICTURE_START=$(ECO_BUILD)/final/kilgore_rfo.odb ECO_PICTURE_WORK=$(ACKS_BUILD)/pictures \
		ECO_PICTURE_LABEL="ECO cells (release 1.1.2)"
