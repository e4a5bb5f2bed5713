# Layout pictures of a run

PICTURE_FLOW ?= build/flow
PICTURE_WORK ?= build/pictures
PICTURE_PYTHON ?= python3
PICTURE_DATA = openroad -python -no_init -threads 1 -exit scripts/picture_data.py
PICTURE_PLACED ?= $(PICTURE_FLOW)/final/kilgore_rfo.odb
PICTURE_ROUTED ?= $(PICTURE_FLOW)/final/kilgore_rfo.def
PICTURE_GLOBAL ?= $(PICTURE_FLOW)/grt/kilgore_rfo.odb
PICTURE_MARKERS ?= $(PICTURE_FLOW)/route/route_drc.rpt

.PHONY: pictures picture_inputs picture_placement picture_wires picture_markers

pictures: picture_placement picture_wires picture_markers

# The pictures read the databases as they are, so a missing one stops here
# rather than starting the flow
picture_inputs:
	@test -n "$(RUN)" || { echo "pictures: name the run, for example make pictures RUN=signoff_r02"; exit 1; }
	@for file in $(PICTURE_PLACED) $(PICTURE_ROUTED) $(PICTURE_GLOBAL) $(PICTURE_MARKERS); do \
		test -f $$file || { echo "pictures: $$file is missing"; exit 1; }; done
	@$(PICTURE_PYTHON) -c "import klayout.lay" || { echo "pictures: $(PICTURE_PYTHON) has no klayout module"; exit 1; }
	@mkdir -p $(PICTURE_WORK)

picture_placement: picture_inputs
	$(PICTURE_DATA) cells $(PICTURE_PLACED) $(PICTURE_WORK)/cells.tsv
	$(PICTURE_PYTHON) scripts/picture_placement.py --run $(RUN) --cells $(PICTURE_WORK)/cells.tsv \
		--database $(PICTURE_PLACED) --png runs/$(RUN)_placement_units.png

picture_wires: picture_inputs
	FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow) $(PICTURE_PYTHON) scripts/picture_wires.py --run $(RUN) \
		--def $(PICTURE_ROUTED) --png runs/$(RUN)_routed_signals.png

picture_markers: picture_inputs
	$(PICTURE_DATA) gcells $(PICTURE_GLOBAL) $(PICTURE_WORK)/gcells.tsv
	$(PICTURE_PYTHON) scripts/picture_markers.py --run $(RUN) --gcells $(PICTURE_WORK)/gcells.tsv \
		--database $(PICTURE_GLOBAL) --markers $(PICTURE_MARKERS) --png runs/$(RUN)_route_markers.png
