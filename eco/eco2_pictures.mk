# Spare reach picture and spare inventory of release 2.1 (LEVEL=eco2)

ECO2_PATCH_LIST ?= $(BUILD)/reports/eco2/patch.txt
SPARE_CELL_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
SPARE_MACRO_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,fakeram7_64x256.lef fakeram7_64x28.lef fakeregfile_32x46.lef)

# Reach picture
# The reach is that of release 2.0's floorplan check, drawn under 2.1's
# final DEF so that the groups used by ECO 2 can be marked on it.
SPARE_REACH_PNG ?= runs/img/spare_reach_v2_1.png
.PHONY: pictures-eco2
pictures-eco2: $(V2_BUILD)/reports/spare_reach.csv $(BUILD)/final.def $(ECO2_PATCH_LIST)
	mkdir -p $(dir $(SPARE_REACH_PNG))
	$(PYTHON) flow/spare_reach_map.py --reach $(V2_BUILD)/reports/spare_reach.csv --def $(BUILD)/final.def \
		--patch $(ECO2_PATCH_LIST) --settings v2/settings.tcl $(addprefix --lef ,$(SPARE_CELL_LEFS) $(SPARE_MACRO_LEFS)) \
		--label "Spare reach of tree_verifier 2.1: the groups of release 2.0 and the cells ECO 2 used" \
		--out $(SPARE_REACH_PNG)

# Spare inventory for the hand-off
# Fails when the patch list and the final netlist disagree on a spare.
SPARES_LEFT := $(BUILD)/reports/eco2/spares_left.txt
$(SPARES_LEFT): $(BUILD)/final.def $(BUILD)/final.v $(ECO2_PATCH_LIST) eco/spare_inventory.py
	mkdir -p $(@D)
	$(PYTHON) eco/spare_inventory.py --def $(BUILD)/final.def --netlist $(BUILD)/final.v --patch $(ECO2_PATCH_LIST) \
		$(addprefix --lef ,$(SPARE_CELL_LEFS)) --out $@

.PHONY: spare-inventory
spare-inventory: $(SPARES_LEFT)
