# kilgore_rfo release 1.1 sources and synthesis

ECO_BUILD := build/eco
ECO_CONFIG := signoff/kilgore_rfo_eco.toml

# Patched RTL from design_eco.json
ECO_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design_eco.json'))['files']))")
ECO_RTL_INC = $(shell python3 -c "import json; print(' '.join(json.load(open('design_eco.json')).get('inc') or []))")

.PHONY: eco_sources eco_synth

# Copy a source folder into the build and apply its patch from eco/.
# Every hunk must apply exactly: fuzz is off, and a dry run on the copy
# stops the rule on any reject before a file is written.
define eco_copy
$(ECO_BUILD)/$(1)/inputs.sha: flow_force
	@test -f eco/$(1).patch || { echo "eco: eco/$(1).patch is missing"; exit 1; }
	$$(call input_hash,$$(sort $$(shell find $(1) -type f)) eco/$(1).patch,$(1))

$(ECO_BUILD)/$(1)/patched: $(ECO_BUILD)/$(1)/inputs.sha
	set -eo pipefail; stage=$(ECO_BUILD)/stage/$(1); \
	rm -rf $$$$stage; mkdir -p $$$$stage; cp -r $(1) $$$$stage/; \
	echo "eco: checking eco/$(1).patch against $(1)/"; \
	patch -d $$$$stage -p1 --force --fuzz=0 --dry-run -i $(CURDIR)/eco/$(1).patch < /dev/null; \
	patch -d $$$$stage -p1 --force --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/eco/$(1).patch < /dev/null; \
	find $$(@D) -mindepth 1 ! -name inputs.sha -delete; \
	cp -r $$$$stage/$(1)/. $$(@D)/; \
	rm -rf $$$$stage; \
	touch $$@; \
	echo "eco: $$(@D) is $(1)/ with eco/$(1).patch"
endef

$(eval $(call eco_copy,rtl))
$(eval $(call eco_copy,tb))

eco_sources: $(ECO_BUILD)/rtl/patched $(ECO_BUILD)/tb/patched

# Synthesise with the settings of the flow's own synthesis, in a work folder of its own
$(ECO_BUILD)/synth/inputs.sha $(ECO_BUILD)/synth/kilgore_rfo.v: FLOW_RTL = $(ECO_RTL)
$(ECO_BUILD)/synth/inputs.sha $(ECO_BUILD)/synth/kilgore_rfo.v: FLOW_RTL_INC = $(ECO_RTL_INC)
$(ECO_BUILD)/synth/inputs.sha $(ECO_BUILD)/synth/kilgore_rfo.v: ORFS_WORK = $(CURDIR)/$(ECO_BUILD)/orfs

$(ECO_BUILD)/synth/inputs.sha: $(ECO_BUILD)/rtl/patched flow_force
	$(call input_hash,$(FLOW_RTL) flow/config.mk flow/synth_registers.tcl $(FLOW_SDC),$(FLOW_RTL) $(FLOW_RTL_INC) $(FLOW_DONT_USE))

$(ECO_BUILD)/synth/kilgore_rfo.v: $(ECO_BUILD)/synth/inputs.sha
	$(FLOW_RUN) rm -rf $(ORFS_WORK)/results $(ORFS_WORK)/logs $(ORFS_WORK)/reports $(ORFS_WORK)/objects; \
	CONSTRAINTS_DIR=$(CURDIR)/constraints $(ORFS_MAKE) synth 2>&1 | tee $(@D)/synth.log; \
	cp $(ORFS_RESULTS)/1_2_yosys.v $@; \
	cp $(ORFS_WORK)/reports/asap7/kilgore_rfo/base/synth_stat.txt $(@D)/synth_stat.txt \
	$(FLOW_TIME)

eco_synth: $(ECO_BUILD)/synth/kilgore_rfo.v

include eco/physical.mk
include eco/pictures.mk
