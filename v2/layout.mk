# Layout of tree_verifier_v2, included by the Makefile for LEVEL=v2

# Engine count, set again at the derivative's RTL freeze
NUM_ENGINES = 3

# Flow folder
# The stages run from $(BUILD)/flow, where the shared scripts find
# v2/settings.tcl as their settings.tcl. The hashes take the real inputs.
V2_FLOW := $(BUILD)/flow
V2_SETTINGS := v2/settings.tcl flow/settings.tcl
V2_CORNERS := flow/corners.tcl
V2_SHARED := floorplan pdn scan_insert scan_stitch detail_place report_timing corners cts global_route detail_route eco finish \
	break_floorplan check_stage views
V2_OWN := settings scan_order floorplan_regions spares scan_stitch_spares check_floorplan break_spares
V2_SCRIPTS := $(V2_SHARED:%=$(V2_FLOW)/%.tcl) $(V2_OWN:%=$(V2_FLOW)/%.tcl) $(V2_FLOW)/global_place.tcl

# A copy is rewritten whenever it differs from its source, whatever the
# dates say.
$(V2_SHARED:%=$(V2_FLOW)/%.tcl): $(V2_FLOW)/%: flow/% FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

$(V2_OWN:%=$(V2_FLOW)/%.tcl): $(V2_FLOW)/%: v2/% FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

# Global placement reads the spare stage, which follows scan insertion.
$(V2_FLOW)/global_place.tcl: flow/global_place.tcl FORCE
	@mkdir -p $(@D)
	@sed 's/^load_stage 3_scan$$/load_stage 3_spares/' $< > $@.new
	@grep -q '^load_stage 3_spares$$' $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A trial outline for a fit test, W H in um, in place of frozen_core
TRIAL_CORE ?=
V2_TRIAL := $(if $(TRIAL_CORE),TRIAL_CORE="$(TRIAL_CORE)")

# v2_stage NAME,SCRIPT,PREVIOUS,INPUTS[,VARIABLES]: a layout stage that
# reads the database of PREVIOUS and runs SCRIPT from the flow folder
define v2_stage
$(BUILD)/$(1).hash: $(BUILD)/$(3).hash FORCE | $(V2_SCRIPTS)
	$$(call input_hash,$$@,$(1) $(5),$(BUILD)/$(3).hash $(4) $(V2_SETTINGS) $(SDC))

$(BUILD)/$(1).done: $(BUILD)/$(1).hash $(BUILD)/$(3).done | $(V2_SCRIPTS)
	$$(call layout,NETLIST=$(abspath $(BUILD)/synth/synth.v) $(5),$(V2_FLOW)/$(2).tcl,$(BUILD)/$(1).log)
	touch $$@
endef

$(eval $(call v2_stage,1_floorplan,floorplan_regions,synth,flow/floorplan.tcl v2/floorplan_regions.tcl,$(V2_TRIAL)))
$(eval $(call v2_stage,2_pdn,pdn,1_floorplan,flow/pdn.tcl))
$(eval $(call v2_stage,3_scan,scan_insert,2_pdn,flow/scan_insert.tcl))
$(eval $(call v2_stage,3_spares,spares,3_scan,v2/spares.tcl))
$(eval $(call v2_stage,4_global_place,global_place,3_spares,$(V2_FLOW)/global_place.tcl))
$(eval $(call v2_stage,5_scan_stitch,scan_stitch_spares,4_global_place,flow/scan_stitch.tcl v2/scan_stitch_spares.tcl))
$(eval $(call v2_stage,6_detail_place,detail_place,5_scan_stitch,flow/detail_place.tcl))
$(eval $(call v2_stage,timing,report_timing,6_detail_place,flow/report_timing.tcl,MODE=func))
$(eval $(call v2_stage,timing_shift,report_timing,6_detail_place,flow/report_timing.tcl constraints/shift.sdc,MODE=shift))
$(eval $(call v2_stage,7_cts,cts,6_detail_place,flow/cts.tcl $(V2_CORNERS) flow/scan_order.tcl v2/scan_order.tcl,CTS_ARGS="$(CTS_ARGS)"))
$(eval $(call v2_stage,8_global_route,global_route,7_cts,flow/global_route.tcl $(V2_CORNERS)))
$(eval $(call v2_stage,9_detail_route,detail_route,8_global_route,flow/detail_route.tcl $(V2_CORNERS)))
$(eval $(call v2_stage,10_eco,eco,9_detail_route,flow/eco.tcl $(V2_CORNERS)))
$(eval $(call v2_stage,final,finish,10_eco,flow/finish.tcl $(V2_CORNERS)))

.PHONY: spares
synth: $(BUILD)/synth.done
floorplan: $(BUILD)/2_pdn.done
spares: $(BUILD)/3_spares.done
place: $(BUILD)/6_detail_place.done
timing: $(BUILD)/timing.done $(BUILD)/timing_shift.done

# Floorplan and spare targets
# The check of the derivative judges the stage that CHECK_STAGE names
# (6_detail_place unless given) and prints its findings.
.PHONY: floorplan-check-v2 floorplan-check-v2-selftest
floorplan-check-v2: | $(V2_SCRIPTS)
	status=0; $(call layout,STAGE=$(CHECK_STAGE) $(V2_TRIAL),$(V2_FLOW)/check_floorplan.tcl,$(BUILD)/check_floorplan.$(CHECK_STAGE).log) || status=$$?; \
		grep -h '^Outline\|^Band\|^Region\|^Spares\|^Spread\|^MISS\|^check_floorplan' $(BUILD)/check_floorplan.$(CHECK_STAGE).log; exit $$status

# The check must fail on copies of the placed stage with the spare group
# that most registers rely on taken away, and with a data macro turned (the
# shared break), each for that reason and not because it could not run.
floorplan-check-v2-selftest: $(BUILD)/6_detail_place.done | $(V2_SCRIPTS)
	$(call layout,STAGE=6_detail_place,$(V2_FLOW)/break_spares.tcl,$(BUILD)/break_spares.log)
	$(call layout,STAGE=6_detail_place,$(V2_FLOW)/break_floorplan.tcl,$(BUILD)/break_floorplan.log)
	for copy in selftest_spares selftest_broken; do \
		if $(call layout,STAGE=$$copy $(V2_TRIAL),$(V2_FLOW)/check_floorplan.tcl,$(BUILD)/check_floorplan.$$copy.log); then \
			echo "floorplan-check-v2-selftest: the check passed $$copy"; exit 1; \
		fi; \
	done
	grep -q '^MISS spares: [0-9]* registers lie more than' $(BUILD)/check_floorplan.selftest_spares.log
	grep -q '^MISS macros: .* is R0, not MY$$' $(BUILD)/check_floorplan.selftest_broken.log
	grep -h '^break_spares\|^MISS' $(BUILD)/break_spares.log \
		$(BUILD)/check_floorplan.selftest_spares.log $(BUILD)/check_floorplan.selftest_broken.log
	echo "floorplan-check-v2-selftest: the check failed both broken copies, each on its fault, as it must"

# Pictures of the placed layout and of the spares' reach (open tools only)
# The reach map comes from the last floorplan check of that stage: green by
# a group, red at spare_reach or further, blue under the macros.
PICTURE_STAGE_V2 ?= 6_detail_place
.PHONY: pictures-v2
pictures-v2: $(BUILD)/$(PICTURE_STAGE_V2).done
	mkdir -p $(BUILD)/img
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) floorplan-check-v2 CHECK_STAGE=$(PICTURE_STAGE_V2) || true
	QT_QPA_PLATFORM=offscreen STAGE_DIR=$(abspath $(BUILD)) IMAGE_DIR=$(abspath $(BUILD)/img) DEF=$(abspath $(BUILD)/$(PICTURE_STAGE_V2).def) \
		openroad -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1
	$(PYTHON) flow/density_map.py $(BUILD)/reports/placement_density.csv $(BUILD)/img/placement_density.png
	$(PYTHON) flow/density_map.py $(BUILD)/reports/spare_reach.csv $(BUILD)/img/spare_reach.png
	mkdir -p runs/img
	convert $(BUILD)/img/placed.png -colors 64 runs/img/placed_v2.png
	$(PYTHON) flow/density_map.py --stamp runs/img/placed_v2.png "generated by flow/picture.tcl from $(BUILD)/$(PICTURE_STAGE_V2).def"
	convert runs/img/placed_v2.png -resize 480x -colors 64 runs/img/layout_small_v2.png
	cp $(BUILD)/img/spare_reach.png runs/img/spare_reach_v2.png

# Supply bumps of the derivative's die, for its sign-off configuration
# The bump settings are the 1.x ones, which v2/settings.tcl keeps.
BUMPS_V2 ?= v2/bumps.toml
.PHONY: bumps-v2
bumps-v2: $(BUILD)/final.done
	$(PYTHON) flow/bump_sources.py $(BUILD)/final.def flow/settings.tcl $(BUMPS_V2)
