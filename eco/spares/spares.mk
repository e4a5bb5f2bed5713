# kilgore_rfo release 1.2: spare gates on release 1.1's final database

SPARES_BUILD := build/spares
SPARES_CONFIG := signoff/kilgore_rfo_spares.toml
SPARES_START := $(ECO_BUILD)/final/kilgore_rfo.odb
# Grid pitch in um (13 by 9 boxes over the core), and the setup and hold
# slack in ps under which a path's nets are kept clear of the spares
SPARES_PITCH := 19
SPARES_SETUP_MARGIN := 30
SPARES_HOLD_MARGIN := 15
SPARES_STAGE = CONSTRAINTS_DIR=$(CURDIR)/constraints FLOW_HOME=$(FLOW_HOME) SPARES_START=$(SPARES_START) \
	SPARES_PITCH=$(SPARES_PITCH) SPARES_SETUP_MARGIN=$(SPARES_SETUP_MARGIN) SPARES_HOLD_MARGIN=$(SPARES_HOLD_MARGIN) \
	SPARES_TIGHT=$(@D)/tight_nets.txt ECO_DIR=$(@D) openroad -no_init -threads $(ECO_THREADS) -exit

.PHONY: spares spares_place spares_route spares_final spares_gds spares_scan spares_signoff \
	spares_scan_shift spares_four_state spares_check_targets spares_pictures spares_table

# The nets of the tight paths, timed in a session of their own, then the
# spare groups placed among the locked start cells, tie nets guided
$(SPARES_BUILD)/place/inputs.sha: $(ECO_BUILD)/final/inputs.sha flow_force
	$(call input_hash,$(ECO_BUILD)/final/inputs.sha eco/spares/tight_nets.tcl eco/spares/place_spares.tcl eco/spares/plan_spares.py eco/def_routing.py eco/hold_wires.py flow/load.tcl $(FLOW_SDC),spares $(SPARES_PITCH) $(SPARES_SETUP_MARGIN) $(SPARES_HOLD_MARGIN))

$(SPARES_BUILD)/place/placed.odb: $(SPARES_BUILD)/place/inputs.sha $(SPARES_START)
	$(FLOW_RUN) rm -f $@ $(@D)/tight_nets.txt; $(SPARES_STAGE) eco/spares/tight_nets.tcl 2>&1 | tee $(@D)/tight.log; \
	$(SPARES_STAGE) eco/spares/place_spares.tcl 2>&1 | tee $(@D)/place.log $(FLOW_TIME)

spares_place: $(SPARES_BUILD)/place/placed.odb

# The start wires of every other net, as fixed wiring for the router, each
# segment on its own layer (eco/def_routing.py); the route stage's input
# hash covers the scripts
$(SPARES_BUILD)/place/hold.tcl: $(SPARES_BUILD)/place/placed.odb $(SPARES_BUILD)/route/inputs.sha
	set -eo pipefail; printf 'read_db %s\nwrite_def %s\n' $< $(@D)/placed.def > $(@D)/write_def.tcl; \
	openroad -no_init -threads 2 -exit $(@D)/write_def.tcl > $(@D)/write_def.log 2>&1; \
	python3 eco/hold_routed.py $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(@D)/placed.def \
		$(@D)/changed_nets.txt $@.new; \
	mv $@.new $@

# Route of the tie nets and the start nets that cross the spares, in the
# rounds of release 1.1's route stage; round 2 routes again both nets
# of each marker that the router's checker leaves (run spares_r02: 41
# markers other than corner spacing after round 1, 27 after round 2)
SPARES_ROUTE_ROUNDS := 2
$(SPARES_BUILD)/route/inputs.sha: $(SPARES_BUILD)/place/inputs.sha flow_force
	$(call input_hash,$(SPARES_BUILD)/place/inputs.sha eco/hold_wires.py eco/hold_routed.py eco/def_routing.py eco/copy_wires.py eco/route_patch.tcl eco/wire_encoder.tcl eco/check_route.tcl eco/mend_corners.py eco/mend_corners.tcl eco/route_layers.sh,spares $(SPARES_ROUTE_ROUNDS))

$(SPARES_BUILD)/route/routed.odb: $(SPARES_BUILD)/route/inputs.sha $(SPARES_BUILD)/place/hold.tcl
	$(FLOW_RUN) rm -rf $@ $(@D)/round* $(@D)/mend*; CONSTRAINTS_DIR=$(CURDIR)/constraints FLOW_HOME=$(FLOW_HOME) \
		sh eco/route_layers.sh $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(SPARES_BUILD)/place $(@D) \
		$(SPARES_ROUTE_ROUNDS) $(ECO_THREADS) 2>&1 | tee $(@D)/route.log $(FLOW_TIME)

spares_route: $(SPARES_BUILD)/route/routed.odb

# Fill, the final database, and the spares marked dont_touch
$(SPARES_BUILD)/final/inputs.sha: $(SPARES_BUILD)/route/inputs.sha flow_force
	$(call input_hash,$(SPARES_BUILD)/route/inputs.sha eco/final_patch.tcl eco/spares/keep_spares.tcl,spares)

$(SPARES_BUILD)/final/kilgore_rfo.odb: $(SPARES_BUILD)/final/inputs.sha $(SPARES_BUILD)/route/routed.odb
	$(FLOW_RUN) rm -f $@; CONSTRAINTS_DIR=$(CURDIR)/constraints FLOW_HOME=$(FLOW_HOME) \
		ECO_ROUTE_DIR=$(SPARES_BUILD)/route ECO_DIR=$(@D) openroad -no_init -threads $(ECO_THREADS) -exit \
		eco/final_patch.tcl 2>&1 | tee $(@D)/final.log; \
	ECO_DIR=$(@D) openroad -no_init -threads 2 -exit eco/spares/keep_spares.tcl 2>&1 | tee -a $(@D)/final.log \
	$(FLOW_TIME)

# Stream the GDS in a flow folder of its own
$(SPARES_BUILD)/final/kilgore_rfo.gds: ORFS_WORK = $(CURDIR)/$(SPARES_BUILD)/orfs
$(SPARES_BUILD)/final/kilgore_rfo.gds: $(SPARES_BUILD)/final/kilgore_rfo.odb
	set -eo pipefail; mkdir -p $(ORFS_RESULTS) $(ORFS_WORK)/logs/asap7/kilgore_rfo/base; \
	cp $(SPARES_BUILD)/final/kilgore_rfo.def $(ORFS_RESULTS)/6_final.def; \
	rm -f $(ORFS_RESULTS)/6_1_merged.gds $(ORFS_RESULTS)/6_final.gds; \
	$(ORFS_MAKE) do-gds 2>&1 | tee $(@D)/gds.log; \
	cp $(ORFS_RESULTS)/6_final.gds $@

spares_final: $(SPARES_BUILD)/final/kilgore_rfo.odb

spares_gds: $(SPARES_BUILD)/final/kilgore_rfo.gds

# Scan chains of the database, in the stitcher's formats
$(SPARES_BUILD)/scan/scan_chains.tsv: $(SPARES_BUILD)/final/kilgore_rfo.odb eco/scan_chains.tcl scripts/scan_shift/chains.tcl
	@mkdir -p $(@D)
	set -o pipefail; ECO_ODB=$< ECO_SCAN_DIR=$(@D) openroad -no_init -threads 2 -exit eco/scan_chains.tcl \
		2>&1 | tee $(@D)/scan_chains.log

spares_scan: $(SPARES_BUILD)/scan/scan_chains.tsv

spares: spares_gds spares_scan

# The project's own checks on the database
SPARES_CHECKS := build/checks/spares

spares_scan_shift: $(SPARES_BUILD)/final/kilgore_rfo.odb $(SPARES_BUILD)/scan/scan_chains.tsv
	@mkdir -p $(SPARES_CHECKS)/scan_shift
	set -o pipefail; $(CHECKS_ENV) SCAN_SHIFT_OUT=$(SPARES_CHECKS)/scan_shift SCAN_REPORT=$(SPARES_BUILD)/scan/scan_chains.tsv \
		sh scripts/scan_shift/run.sh $(SPARES_BUILD)/final/kilgore_rfo.v $(SPARES_BUILD)/final/kilgore_rfo.odb \
		2>&1 | tee $(SPARES_CHECKS)/scan_shift/run.log

spares_four_state: $(ECO_BUILD)/synth/kilgore_rfo.v $(SPARES_BUILD)/final/kilgore_rfo.odb
	@mkdir -p $(SPARES_CHECKS)/four_state
	set -o pipefail; $(CHECKS_ENV) FOUR_STATE_OUT=$(SPARES_CHECKS)/four_state \
		sh scripts/four_state/run.sh $(ECO_BUILD)/synth/kilgore_rfo.v $(SPARES_BUILD)/final/kilgore_rfo.v \
		2>&1 | tee $(SPARES_CHECKS)/four_state/run.log

spares_check_targets: $(SPARES_BUILD)/final/kilgore_rfo.odb
	@mkdir -p $(SPARES_CHECKS)/check_targets
	set -o pipefail; $(CHECKS_ENV) CHECK_ODB=$< CHECK_OUT=$(SPARES_CHECKS)/check_targets \
		openroad -no_init -threads $(CHECKS_THREADS) -exit scripts/check_targets.tcl \
		2>&1 | tee $(SPARES_CHECKS)/check_targets/run.log

# Sign-off of release 1.2, then its own checks, each run even when an earlier one misses
spares_signoff: spares eco_synth eco_sources
	status=0; \
	signoff run $(SPARES_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/kilgore_rfo_spares || status=1; \
	$(MAKE) --no-print-directory spares_scan_shift || status=1; \
	$(MAKE) --no-print-directory spares_four_state || status=1; \
	$(MAKE) --no-print-directory spares_check_targets || status=1; \
	exit $$status

# The die with the spare groups marked, from the final database
SPARES_PICTURE_WORK := $(SPARES_BUILD)/pictures

spares_pictures:
	@test -n "$(RUN)" || { echo "spares_pictures: name the run, for example make spares_pictures RUN=spares_r01"; exit 1; }
	@for file in $(SPARES_BUILD)/final/kilgore_rfo.odb $(ECO_BUILD)/final/kilgore_rfo.odb; do \
		test -f $$file || { echo "spares_pictures: $$file is missing"; exit 1; }; done
	@mkdir -p $(SPARES_PICTURE_WORK)
	$(PICTURE_DATA) added $(SPARES_BUILD)/final/kilgore_rfo.odb $(ECO_BUILD)/final/kilgore_rfo.odb \
		$(SPARES_PICTURE_WORK)/added_cells.txt
	$(PICTURE_DATA) cells $(SPARES_BUILD)/final/kilgore_rfo.odb $(SPARES_PICTURE_WORK)/cells.tsv
	$(PICTURE_PYTHON) scripts/picture_placement.py --run $(RUN) --cells $(SPARES_PICTURE_WORK)/cells.tsv \
		--database $(SPARES_BUILD)/final/kilgore_rfo.odb --mark $(SPARES_PICTURE_WORK)/added_cells.txt \
		--marked "spares (release 1.2)" --png runs/$(RUN)_spare_groups.png

# The table of the groups in the integration notes
spares_table: $(SPARES_BUILD)/final/kilgore_rfo.odb
	python3 eco/spares/group_table.py $(SPARES_BUILD)/final/kilgore_rfo.def doc/spare_groups.rst
