# Layout pictures of the release 1.1 ECO

ECO_PICTURE_DB ?= $(ECO_BUILD)/final/kilgore_rfo.odb
ECO_PICTURE_DEF ?= $(ECO_BUILD)/final/kilgore_rfo.def
ECO_PICTURE_NETS ?= $(ECO_BUILD)/route/rerouted_nets.txt
ECO_PICTURE_START ?= $(FLOW_BUILD)/final/kilgore_rfo.odb
ECO_PICTURE_WORK ?= $(ECO_BUILD)/pictures
ECO_PICTURE_OUT ?= runs
ECO_PICTURE_LABEL ?= ECO cells (release 1.1)

.PHONY: eco_pictures eco_picture_inputs

# Read the databases as they are, so a missing one stops here rather than
# starting the flow or the ECO
eco_picture_inputs:
	@test -n "$(RUN)" || { echo "eco_pictures: name the run, for example make eco_pictures RUN=eco_r05"; exit 1; }
	@for file in $(ECO_PICTURE_DB) $(ECO_PICTURE_DEF) $(ECO_PICTURE_NETS) $(ECO_PICTURE_START); do \
		test -f $$file || { echo "eco_pictures: $$file is missing"; exit 1; }; done
	@$(PICTURE_PYTHON) -c "import klayout.lay" || { echo "eco_pictures: $(PICTURE_PYTHON) has no klayout module"; exit 1; }
	@mkdir -p $(ECO_PICTURE_WORK) $(ECO_PICTURE_OUT)

# List the cells that the ECO added to the start database, then draw the
# whole die and a window around them
eco_pictures: eco_picture_inputs
	$(PICTURE_DATA) added $(ECO_PICTURE_DB) $(ECO_PICTURE_START) $(ECO_PICTURE_WORK)/added_cells.txt
	$(PICTURE_DATA) cells $(ECO_PICTURE_DB) $(ECO_PICTURE_WORK)/cells.tsv
	$(PICTURE_PYTHON) scripts/picture_placement.py --run $(RUN) --cells $(ECO_PICTURE_WORK)/cells.tsv \
		--database $(ECO_PICTURE_DB) --mark $(ECO_PICTURE_WORK)/added_cells.txt --marked "$(ECO_PICTURE_LABEL)" \
		--png $(ECO_PICTURE_OUT)/$(RUN)_eco_cells.png
	FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow) $(PICTURE_PYTHON) scripts/picture_wires.py --run $(RUN) \
		--def $(ECO_PICTURE_DEF) --mark $(ECO_PICTURE_WORK)/added_cells.txt --nets $(ECO_PICTURE_NETS) --marked "$(ECO_PICTURE_LABEL)" \
		--png $(ECO_PICTURE_OUT)/$(RUN)_eco_zoom.png
