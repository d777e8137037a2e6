# Mask layers of a metal-only ECO (release 2.1 on release 2.0)
# flow/mask_layers.py XORs two GDS files layer by layer and writes the
# differing layers, named from the kit's KLayout technology, with the area
# of their XOR to MASK_LAYERS_OUT. It fails unless every differing layer is
# M1..M5 or V1..V4 (V0, the contact under M1, is a base layer).
# Both scripts run with $(PYTHON), plain python3: it finds klayout.db in
# /opt/eda/lib/python3.11/site-packages (eda.pth of its site-packages), as
# $(PYTHON_EXE), /opt/eda/bin/python3, does; either works.
# Neither target has the GDS files as prerequisites, so that it never builds
# a level again; a missing GDS makes the comparison fail.

PYTHON ?= python3
BASE_GDS ?= build/tree_verifier_v2/final.gds
ECO_GDS ?= build/tree_verifier_eco2/final.gds
MASK_LAYERS_OUT ?= build/mask_layers_work/mask_layers.txt
MASK_BAD_DIR ?= build/mask_layers_work/selftest
MASK_LAYERS_THREADS ?= 8

.PHONY: mask-layers mask-layers-selftest

mask-layers:
	$(PYTHON) flow/mask_layers.py $(BASE_GDS) $(ECO_GDS) --out $(MASK_LAYERS_OUT) --threads $(MASK_LAYERS_THREADS)

# The comparison must fail, with status 1 and not 2 (cannot run), on a copy
# of ECO_GDS with one standard cell moved by 2.16 um, and name the gate
# layer among the offending ones.
mask-layers-selftest:
	mkdir -p $(MASK_BAD_DIR)
	rm -f $(MASK_BAD_DIR)/moved_cell.gds $(MASK_BAD_DIR)/mask_layers.txt $(MASK_BAD_DIR)/mask_layers.log
	$(PYTHON) flow/break_gds.py $(ECO_GDS) $(MASK_BAD_DIR)/moved_cell.gds
	status=0; $(PYTHON) flow/mask_layers.py $(BASE_GDS) $(MASK_BAD_DIR)/moved_cell.gds --out $(MASK_BAD_DIR)/mask_layers.txt \
		--threads $(MASK_LAYERS_THREADS) > $(MASK_BAD_DIR)/mask_layers.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "mask-layers-selftest: the comparison passed a GDS with a moved cell"; exit 1; fi; \
	if [ $$status -ne 1 ]; then echo "mask-layers-selftest: the comparison could not run (status $$status)"; cat $(MASK_BAD_DIR)/mask_layers.log; exit 1; fi
	grep -q '^7/0 \+Gate drawing .* OFFENDING$$' $(MASK_BAD_DIR)/mask_layers.txt || \
		{ echo "mask-layers-selftest: the comparison did not fail on the gate layer"; cat $(MASK_BAD_DIR)/mask_layers.txt; exit 1; }
	grep -q '^FAIL .* 7/0 (Gate drawing)' $(MASK_BAD_DIR)/mask_layers.txt
	echo "mask-layers-selftest: the comparison failed the moved cell on its gate layer (7/0), as it must"
