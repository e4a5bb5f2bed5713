# kilgore_rfo release 1.1 ECO on release 1.0's final database

ECO_START := $(FLOW_BUILD)/final/kilgore_rfo.odb
# Pinned: the detailed router's result depends on its thread count, and the
# ECO runs of the records were made at eight
ECO_THREADS ?= 8
ECO_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_STAGE = CONSTRAINTS_DIR=$(CURDIR)/constraints FLOW_HOME=$(FLOW_HOME) ECO_START=$(ECO_START) \
	ECO_PATCH_NETLIST=$(ECO_BUILD)/patch/patch.v ECO_PLACE_DIR=$(ECO_BUILD)/place ECO_ROUTE_DIR=$(ECO_BUILD)/route ECO_DIR=$(@D) \
	openroad -no_init -threads $(ECO_THREADS) -exit

.PHONY: eco eco_patch_logic eco_place eco_route eco_final eco_gds eco_scan eco_views eco_margins eco_checks eco_signoff \
	eco_scan_shift eco_four_state eco_check_targets

# Patch logic mapped on the slow LVT libraries, unpacked into the build
$(ECO_BUILD)/patch/inputs.sha: flow_force
	$(call input_hash,eco/patch_logic.v eco/synth_patch.tcl,$(FLOW_DONT_USE))

$(ECO_BUILD)/patch/patch.v: $(ECO_BUILD)/patch/inputs.sha
	$(FLOW_RUN) mkdir -p $(@D)/libs; \
	for group in AO INVBUF OA SIMPLE SEQ; do \
		file=$$(ls $(ECO_LIB_DIR)/asap7sc7p5t_$${group}_LVT_SS_nldm_*.lib* | head -1); \
		test -r "$$file" || { echo "eco: no slow LVT Liberty for $$group"; exit 1; }; \
		case $$file in *.gz) zcat $$file > $(@D)/libs/$$group.lib ;; *) cp $$file $(@D)/libs/$$group.lib ;; esac; \
	done; \
	PATCH_LIBS="$$(ls $(CURDIR)/$(@D)/libs/*.lib | tr '\n' ' ')" PATCH_NETLIST=$@ \
		yosys -c eco/synth_patch.tcl 2>&1 | tee $(@D)/synth.log \
	$(FLOW_TIME)

eco_patch_logic: $(ECO_BUILD)/patch/patch.v

# Patch cells placed among the locked start cells, scan stitched, changed
# nets guided
$(ECO_BUILD)/place/inputs.sha: $(ECO_BUILD)/patch/inputs.sha $(FLOW_BUILD)/final/inputs.sha flow_force
	$(call input_hash,$(ECO_BUILD)/patch/inputs.sha $(FLOW_BUILD)/final/inputs.sha eco/place_patch.tcl flow/load.tcl $(FLOW_SDC),eco)

$(ECO_BUILD)/place/placed.odb: $(ECO_BUILD)/place/inputs.sha $(ECO_BUILD)/patch/patch.v $(ECO_START)
	$(FLOW_RUN) rm -f $@; $(ECO_STAGE) eco/place_patch.tcl 2>&1 | tee $(@D)/place.log $(FLOW_TIME)

eco_place: $(ECO_BUILD)/place/placed.odb

# The start wires of every other net, as fixed wiring for the router; the
# route stage's input hash covers eco/hold_wires.py
$(ECO_BUILD)/place/hold.tcl: $(ECO_BUILD)/place/placed.odb $(ECO_BUILD)/route/inputs.sha
	set -eo pipefail; printf 'read_db %s\nwrite_def %s\n' $< $(@D)/placed.def > $(@D)/write_def.tcl; \
	openroad -no_init -threads 2 -exit $(@D)/write_def.tcl > $(@D)/write_def.log 2>&1; \
	python3 eco/hold_wires.py $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(@D)/placed.def \
		$(@D)/changed_nets.txt $@.new; \
	mv $@.new $@

# Route of the changed nets alone, then the router's checker on the result,
# and line-end patches on the rerouted wires of its corner spacing markers,
# which the router does not check against held wiring (run eco_r11). More
# rounds route the held net of each marker again instead (run eco_r11: 88
# markers after round 1, 52 after round 2, at the same pairs).
ECO_ROUTE_ROUNDS ?= 1
$(ECO_BUILD)/route/inputs.sha: $(ECO_BUILD)/place/inputs.sha flow_force
	$(call input_hash,$(ECO_BUILD)/place/inputs.sha eco/hold_wires.py eco/copy_wires.py eco/route_patch.tcl eco/wire_encoder.tcl eco/check_route.tcl eco/mend_corners.py eco/mend_corners.tcl eco/route_rounds.sh,eco $(ECO_ROUTE_ROUNDS))

$(ECO_BUILD)/route/routed.odb: $(ECO_BUILD)/route/inputs.sha $(ECO_BUILD)/place/hold.tcl
	$(FLOW_RUN) rm -rf $@ $(@D)/round*; CONSTRAINTS_DIR=$(CURDIR)/constraints FLOW_HOME=$(FLOW_HOME) \
		sh eco/route_rounds.sh $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(ECO_BUILD)/place $(@D) \
		$(ECO_ROUTE_ROUNDS) $(ECO_THREADS) 2>&1 | tee $(@D)/route.log $(FLOW_TIME)

eco_route: $(ECO_BUILD)/route/routed.odb

# Fill and the final database
$(ECO_BUILD)/final/inputs.sha: $(ECO_BUILD)/route/inputs.sha flow_force
	$(call input_hash,$(ECO_BUILD)/route/inputs.sha eco/final_patch.tcl,eco)

$(ECO_BUILD)/final/kilgore_rfo.odb: $(ECO_BUILD)/final/inputs.sha $(ECO_BUILD)/route/routed.odb
	$(FLOW_RUN) rm -f $@; $(ECO_STAGE) eco/final_patch.tcl 2>&1 | tee $(@D)/final.log $(FLOW_TIME)

# Stream the GDS in the ECO synthesis's own flow folder
$(ECO_BUILD)/final/kilgore_rfo.gds: ORFS_WORK = $(CURDIR)/$(ECO_BUILD)/orfs
$(ECO_BUILD)/final/kilgore_rfo.gds: $(ECO_BUILD)/final/kilgore_rfo.odb
	set -eo pipefail; mkdir -p $(ORFS_RESULTS) $(ORFS_WORK)/logs/asap7/kilgore_rfo/base; \
	cp $(ECO_BUILD)/final/kilgore_rfo.def $(ORFS_RESULTS)/6_final.def; \
	rm -f $(ORFS_RESULTS)/6_1_merged.gds $(ORFS_RESULTS)/6_final.gds; \
	$(ORFS_MAKE) do-gds 2>&1 | tee $(@D)/gds.log; \
	cp $(ORFS_RESULTS)/6_final.gds $@

eco_final: $(ECO_BUILD)/final/kilgore_rfo.odb

eco_gds: $(ECO_BUILD)/final/kilgore_rfo.gds

# Scan chains of the ECO's database, in the stitcher's formats
$(ECO_BUILD)/scan/scan_chains.tsv: $(ECO_BUILD)/final/kilgore_rfo.odb eco/scan_chains.tcl scripts/scan_shift/chains.tcl
	@mkdir -p $(@D)
	set -o pipefail; ECO_ODB=$< ECO_SCAN_DIR=$(@D) openroad -no_init -threads 2 -exit eco/scan_chains.tcl \
		2>&1 | tee $(@D)/scan_chains.log
$(ECO_BUILD)/scan/scan_order.txt: $(ECO_BUILD)/scan/scan_chains.tsv

eco_scan: $(ECO_BUILD)/scan/scan_chains.tsv

eco: eco_gds eco_scan

# Hand-off views of the ECO's database
ECO_VIEWS = VIEWS_ODB=$(ECO_BUILD)/final/kilgore_rfo.odb VIEWS_DIR=$(ECO_BUILD)/views VIEWS_SCAN=$(ECO_BUILD)/scan

eco_views: eco
	$(MAKE) --no-print-directory $(ECO_VIEWS) views

# Timing margins (BIST paths, collar multiplexers, ports, clock) on the
# ECO's database, as make margins takes them on release 1.0's
eco_margins: eco
	$(MAKE) --no-print-directory $(ECO_VIEWS) margins

# The project's own checks on the ECO's database
ECO_CHECKS := build/checks/eco

eco_scan_shift: $(ECO_BUILD)/final/kilgore_rfo.odb $(ECO_BUILD)/scan/scan_chains.tsv
	@mkdir -p $(ECO_CHECKS)/scan_shift
	set -o pipefail; $(CHECKS_ENV) SCAN_SHIFT_OUT=$(ECO_CHECKS)/scan_shift SCAN_REPORT=$(ECO_BUILD)/scan/scan_chains.tsv \
		sh scripts/scan_shift/run.sh $(ECO_BUILD)/final/kilgore_rfo.v $(ECO_BUILD)/final/kilgore_rfo.odb \
		2>&1 | tee $(ECO_CHECKS)/scan_shift/run.log

eco_four_state: $(ECO_BUILD)/synth/kilgore_rfo.v $(ECO_BUILD)/final/kilgore_rfo.odb
	@mkdir -p $(ECO_CHECKS)/four_state
	set -o pipefail; $(CHECKS_ENV) FOUR_STATE_OUT=$(ECO_CHECKS)/four_state \
		sh scripts/four_state/run.sh $(ECO_BUILD)/synth/kilgore_rfo.v $(ECO_BUILD)/final/kilgore_rfo.v \
		2>&1 | tee $(ECO_CHECKS)/four_state/run.log

eco_check_targets: $(ECO_BUILD)/final/kilgore_rfo.odb
	@mkdir -p $(ECO_CHECKS)/check_targets
	set -o pipefail; $(CHECKS_ENV) CHECK_ODB=$< CHECK_OUT=$(ECO_CHECKS)/check_targets \
		openroad -no_init -threads $(CHECKS_THREADS) -exit scripts/check_targets.tcl \
		2>&1 | tee $(ECO_CHECKS)/check_targets/run.log

# Sign-off of the ECO, then its own checks, each run even when an earlier one misses
eco_signoff: eco_views eco_synth eco_sources
	status=0; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/kilgore_rfo_eco || status=1; \
	$(MAKE) --no-print-directory eco_scan_shift || status=1; \
	$(MAKE) --no-print-directory eco_four_state || status=1; \
	$(MAKE) --no-print-directory eco_check_targets || status=1; \
	exit $$status
