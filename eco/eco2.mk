# Release 2.1, ECO 2: the error-log overrun bit in metal only on release
# 2.0's routed database. Included by the Makefile for LEVEL=eco2, whose
# variables it uses; release 2.0 (make LEVEL=v2) must be built first.

NUM_ENGINES = 3

# Sources
# 2.0's assembled sources (rtl/ and tb/ with ECO 1's patches, v2/rtl in
# place of their 1.x units), then ECO 2's patches on copies of them.
ECO2_BASE_PATCHES := eco/eco1_rtl.patch eco/eco1_tb.patch
ECO2_PATCHES := eco/eco2_rtl.patch eco/eco2_tb.patch
TB_FILES := $(sort $(wildcard tb/*.sv tb/*.svh tb/macros/*.v))

$(BUILD)/sources.hash: FORCE
	$(call input_hash,$@,sources eco2,$(BASE_RTL) $(TB_FILES) $(ECO2_BASE_PATCHES) $(V2_RTL) $(ECO2_PATCHES))

$(BUILD)/sources.done: $(BUILD)/sources.hash
	rm -rf $(ECO2_SOURCES) && mkdir -p $(ECO2_SOURCES)
	cp -r rtl tb $(ECO2_SOURCES)/
	for patch in $(ECO2_BASE_PATCHES); do patch -p1 -s -d $(ECO2_SOURCES) < $$patch; done
	cp $(V2_RTL) $(ECO2_SOURCES)/rtl/
	for patch in $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_SOURCES) < $$patch; done
	touch $@

$(BUILD)/synth.hash: $(BUILD)/sources.done

.PHONY: sources
sources: $(BUILD)/sources.done

synth: $(BUILD)/synth.done

include eco/eco2_tests.mk

# Logic
# The patch joins spare cells of release 2.0's final database to the nets
# of the change. Its netlist must prove equal to the synthesized 2.1
# netlist, with the spare flop compared as the synthesized overrun register
# that the patch list pairs it with, before the layout stage routes it.
ECO2_DIR := $(BUILD)/reports/eco2

$(BUILD)/eco2_logic.hash: $(V2_BUILD)/final.hash FORCE
	$(call input_hash,$@,eco2_logic,$(V2_BUILD)/final.hash eco/eco2_logic.tcl eco/eco2_patch.tcl v2/settings.tcl $(SETTINGS))

$(BUILD)/eco2_logic.done: $(BUILD)/eco2_logic.hash $(V2_BUILD)/final.done
	$(call layout,BASE_DIR=$(abspath $(V2_BUILD)),eco/eco2_logic.tcl,$(BUILD)/eco2_logic.log)
	touch $@

$(BUILD)/eco2_equivalence.done: $(BUILD)/eco2_logic.done $(BUILD)/synth.done eco/pair_registers.py
	$(PYTHON) eco/pair_registers.py $(ECO2_DIR)/patch.txt $(BUILD)/eco2_logic.v $(BUILD)/eco2_logic_paired.v
	$(call eq_prepare_netlists,$(BUILD)/synth.v,$(BUILD)/eco2_logic_paired.v)
	$(eq_run)
	touch $@

.PHONY: eco2-logic eco2-equivalence
eco2-logic: $(BUILD)/eco2_logic.done
eco2-equivalence: $(BUILD)/eco2_equivalence.done

# Layout
# The stage routes the change on release 2.0's final database and writes
# the final database of 2.1. It then fails on any wire, via or fill shape
# above M5 that differs from 2.0's, and lists the nets that the router
# rerouted beside the patch's own.
ECO2_FROZEN_LAYERS := M6,M7,M8,M9,V5,V6,V7,V8,V9

$(BUILD)/final.hash: $(BUILD)/eco2_logic.hash FORCE
	$(call input_hash,$@,final eco2,$(BUILD)/eco2_logic.hash eco/eco2_layout.tcl eco/eco2_patch.tcl tools/eco_routing.tcl eco/upper_layers.py \
		eco/rerouted_nets.py v2/settings.tcl $(SETTINGS) $(CORNERS) $(SDC))

$(BUILD)/final.done: $(BUILD)/final.hash $(BUILD)/eco2_equivalence.done
	ln -sfn $(abspath $(V2_BUILD))/final.odb $(BUILD)/base.odb
	$(call layout,,eco/eco2_layout.tcl,$(BUILD)/final.log)
	$(PYTHON) eco/upper_layers.py $(V2_BUILD)/final.def $(BUILD)/final.def --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		--layers $(ECO2_FROZEN_LAYERS) --out $(ECO2_DIR)/upper_layers.txt
	$(PYTHON) eco/rerouted_nets.py $(V2_BUILD)/final.def $(BUILD)/final.def $(ECO2_DIR)/routed_nets.txt $(ECO2_DIR)/rerouted.txt
	touch $@

# Flow folder for the shared stages after layout, with 2.0's settings
CORNERS := flow/corners.tcl
ECO2_FLOW := $(BUILD)/flow
ECO2_SHARED := views corners check_stage
$(ECO2_SHARED:%=$(ECO2_FLOW)/%.tcl): $(ECO2_FLOW)/%: flow/% FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@
$(ECO2_FLOW)/settings.tcl: v2/settings.tcl FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@
$(BUILD)/views.done: | $(ECO2_SHARED:%=$(ECO2_FLOW)/%.tcl) $(ECO2_FLOW)/settings.tcl

.PHONY: final
final: $(BUILD)/final.done

# Mask layers of the ECO against 2.0's GDS, for the hand-off
include flow/mask_layers.mk
$(ECO2_DIR)/mask_layers.txt: $(BUILD)/final.gds $(V2_BUILD)/final.gds flow/mask_layers.py
	$(PYTHON) flow/mask_layers.py $(V2_BUILD)/final.gds $(BUILD)/final.gds --out $@.new --threads $(MASK_LAYERS_THREADS)
	mv $@.new $@
include eco/eco2_pictures.mk
