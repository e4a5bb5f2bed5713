# kilgore_rfo implementation flow

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 4
FLOW_BUILD := build/flow
FLOW_RUN = set -eo pipefail; mkdir -p $(@D); start=$$(date +%s);
FLOW_TIME = ; echo "$$(( $$(date +%s) - start ))" > $(@D)/seconds; echo "$(@D): $$(cat $(@D)/seconds) s"
OPENROAD_STAGE = CONSTRAINTS_DIR=$(CURDIR)/constraints FLOW_HOME=$(FLOW_HOME) FLOORPLAN_OUTLINE="$(FLOORPLAN_OUTLINE)" \
	openroad -no_init -threads $(FLOW_THREADS) -exit

# RTL from design.json, unless FLOW_RTL names other files
FLOW_RTL ?= $(if $(wildcard design.json),$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
FLOW_RTL_INC = $(if $(wildcard design.json),$(shell python3 -c "import json; print(' '.join(json.load(open('design.json')).get('inc') or []))"))

# Outline in um, width then height, fixed at RTL freeze from the cell area
# of run cts_r01 (10,942 um2 after scan, the tree and repair, with 12,260 um2
# of macros) at 54% utilisation and 1.5:1. Set it empty to derive an outline
# from the synthesised area instead.
FLOORPLAN_OUTLINE ?= 254.556 169.830

# The platform's list is given again because it overwrites DONT_USE_CELLS.
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_WORK = $(CURDIR)/$(FLOW_BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/kilgore_rfo/base
ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	VERILOG_FILES="$(abspath $(FLOW_RTL))" VERILOG_INCLUDE_DIRS="$(abspath $(FLOW_RTL_INC))"

FLOW_SDC = $(wildcard constraints/*.sdc)

# Rewrite a stage's input hash only when the content changes, so a stage
# reruns when its inputs differ and not when files were merely touched.
define input_hash
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

.PHONY: flow_force synth floorplan power scan place_global place cts grt route eco eco_patch final gds flow_ci check_floorplan test_check_floorplan early timing_modes test_check_modes check_placed test_route_watch
flow_force:

$(FLOW_BUILD)/synth/inputs.sha: flow_force
	@test -n "$(strip $(FLOW_RTL))" || { echo "flow: no RTL (design.json is missing; set FLOW_RTL)"; exit 1; }
	$(call input_hash,$(FLOW_RTL) flow/config.mk flow/synth_registers.tcl $(FLOW_SDC),$(FLOW_RTL) $(FLOW_RTL_INC) $(FLOW_DONT_USE))

$(FLOW_BUILD)/synth/kilgore_rfo.v: $(FLOW_BUILD)/synth/inputs.sha
	$(FLOW_RUN) rm -rf $(ORFS_WORK)/results $(ORFS_WORK)/logs $(ORFS_WORK)/reports $(ORFS_WORK)/objects; \
	CONSTRAINTS_DIR=$(CURDIR)/constraints $(ORFS_MAKE) synth 2>&1 | tee $(@D)/synth.log; \
	cp $(ORFS_RESULTS)/1_2_yosys.v $@; \
	cp $(ORFS_WORK)/reports/asap7/kilgore_rfo/base/synth_stat.txt $(@D)/synth_stat.txt \
	$(FLOW_TIME)

synth: $(FLOW_BUILD)/synth/kilgore_rfo.v

# Stages of the project's own scripts: name, previous stage, scripts
define flow_stage
$(FLOW_BUILD)/$(1)/inputs.sha: $(FLOW_BUILD)/$(2)/inputs.sha flow_force
	$$(call input_hash,$(FLOW_BUILD)/$(2)/inputs.sha $(3) flow/load.tcl $(FLOW_SDC),$(FLOORPLAN_OUTLINE))

$(FLOW_BUILD)/$(1)/kilgore_rfo.odb: $(FLOW_BUILD)/$(1)/inputs.sha | $(FLOW_BUILD)/$(2)/$(4)
	$$(FLOW_RUN) rm -f $$@; $$(OPENROAD_STAGE) flow/$(1).tcl 2>&1 | tee $$(@D)/$(1).log $$(FLOW_TIME)

$(1): $(FLOW_BUILD)/$(1)/kilgore_rfo.odb
endef

$(eval $(call flow_stage,floorplan,synth,flow/floorplan.tcl flow/pins.tcl,kilgore_rfo.v))
$(eval $(call flow_stage,power,floorplan,flow/power.tcl,kilgore_rfo.odb))
$(eval $(call flow_stage,scan,power,flow/scan.tcl,kilgore_rfo.odb))
$(eval $(call flow_stage,place_global,scan,flow/place_global.tcl flow/pins.tcl flow/scan_stitch.tcl,kilgore_rfo.odb))
$(eval $(call flow_stage,place,place_global,flow/place.tcl flow/report_timing.tcl,kilgore_rfo.odb))
$(eval $(call flow_stage,cts,place,flow/cts.tcl flow/port_clocks.tcl flow/macro_clocks.tcl flow/report_timing.tcl,kilgore_rfo.odb))
$(eval $(call flow_stage,grt,cts,flow/grt.tcl flow/report_timing.tcl,kilgore_rfo.odb))
$(eval $(call flow_stage,route,grt,flow/route.tcl flow/route_watch.py,kilgore_rfo.odb))
$(eval $(call flow_stage,eco,route,flow/eco.tcl flow/route_watch.py flow/report_timing.tcl $(wildcard constraints/kilgore_rfo_*.sdc),kilgore_rfo.odb))
$(eval $(call flow_stage,eco_patch,eco,flow/eco_patch.tcl flow/report_timing.tcl,kilgore_rfo.odb))
$(eval $(call flow_stage,final,eco_patch,flow/final.tcl,kilgore_rfo.odb))

# Stream the GDS from the final DEF with the platform's layer map. The
# flow's KLayout technology finds the LEFs relative to the DEF's folder,
# so the DEF goes into the flow's results folder first.
$(FLOW_BUILD)/final/kilgore_rfo.gds: $(FLOW_BUILD)/final/kilgore_rfo.odb
	set -eo pipefail; mkdir -p $(ORFS_RESULTS) $(ORFS_WORK)/logs/asap7/kilgore_rfo/base; \
	cp $(FLOW_BUILD)/final/kilgore_rfo.def $(ORFS_RESULTS)/6_final.def; \
	rm -f $(ORFS_RESULTS)/6_1_merged.gds $(ORFS_RESULTS)/6_final.gds; \
	$(ORFS_MAKE) do-gds 2>&1 | tee $(@D)/gds.log; \
	cp $(ORFS_RESULTS)/6_final.gds $@

gds: $(FLOW_BUILD)/final/kilgore_rfo.gds

# Floorplan and scan targets on the placed design
check_floorplan: $(FLOW_BUILD)/place_global/kilgore_rfo.odb
	set -o pipefail; FLOW_HOME=$(FLOW_HOME) openroad -no_init -threads $(FLOW_THREADS) -exit scripts/check_floorplan.tcl \
		2>&1 | tee $(FLOW_BUILD)/place_global/check_floorplan.log

# The same on the detailed placement
check_placed: $(FLOW_BUILD)/place/kilgore_rfo.odb
	set -o pipefail; CHECK_ODB=$< FLOW_HOME=$(FLOW_HOME) openroad -no_init -threads $(FLOW_THREADS) -exit scripts/check_floorplan.tcl \
		2>&1 | tee $(FLOW_BUILD)/place/check_floorplan.log

# The checker must fail on each broken database in tests/cases
test_check_floorplan: $(FLOW_BUILD)/place_global/kilgore_rfo.odb
	FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(FLOW_THREADS) sh tests/cases/check_floorplan/run.sh

# Constraints and taps of every mode on the globally placed design
early: $(FLOW_BUILD)/place_global/kilgore_rfo.odb
	signoff run signoff/kilgore_rfo.toml -j $(FLOW_THREADS) --early $<

# Each mode's SDC against the globally placed netlist
timing_modes: $(FLOW_BUILD)/place_global/kilgore_rfo.odb
	FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(FLOW_THREADS) sh flow/check_modes.sh constraints

# The mode check must fail on each broken constraint set in tests/cases
test_check_modes: $(FLOW_BUILD)/place_global/kilgore_rfo.odb
	FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(FLOW_THREADS) sh tests/cases/check_modes/run.sh

# The routing watcher must stop a router whose markers stop falling
test_route_watch:
	sh tests/cases/route_watch/run.sh

# The part of the flow that runs on every landing
flow_ci: place_global timing_modes test_check_modes check_floorplan test_check_floorplan early test_route_watch
