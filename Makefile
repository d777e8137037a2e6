# tree_verifier: synthesis, layout through detailed placement, and checks

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

NUM_ENGINES ?= 3
SETTINGS := flow/settings.tcl
# The layout reads the functional constraints only; the shift mode's are read
# by its timing report and by sign-off.
SDC := constraints/func.sdc
PYTHON ?= python3

# Levels
# LEVEL=base builds release 1.0 from rtl/ and flow/. LEVEL=eco1 builds
# release 1.1: the patches in eco/ applied to a copy of rtl/ and tb/, and
# the ECO stages on the final database of release 1.0, which must be built
# first. LEVEL=v2 builds release 2.0 (v2/), and LEVEL=eco2 release 2.1, a
# metal-only ECO on the final database of release 2.0.
LEVEL ?= base
BASE_BUILD := build/tree_verifier
BASE_RTL := $(sort $(wildcard rtl/*.v))
FLOORPLAN_CHECK := floorplan-check
BUMPS_FILE := signoff/bumps.toml
STAGE_SCRIPTS := flow
ifeq ($(LEVEL),base)
BUILD ?= $(BASE_BUILD)
RTL := $(BASE_RTL)
SIGNOFF_CONFIG := signoff/tree_verifier.toml
SIGNOFF_OUT ?= build/signoff/tree_verifier
OWN_DIR := build/ownchecks
else ifeq ($(LEVEL),eco1)
BUILD ?= build/tree_verifier_eco1
ECO_SOURCES := $(BUILD)/src
RTL := $(addprefix $(ECO_SOURCES)/,$(BASE_RTL))
SIGNOFF_CONFIG := signoff/tree_verifier_eco1.toml
SIGNOFF_OUT ?= build/signoff/tree_verifier_eco1
OWN_DIR := build/ownchecks_eco1
else ifeq ($(LEVEL),v2)
BUILD ?= build/tree_verifier_v2
V2_SOURCES := $(BUILD)/src
V2_RTL := $(sort $(wildcard v2/rtl/*.v))
RTL := $(addprefix $(V2_SOURCES)/rtl/,$(sort $(notdir $(BASE_RTL) $(V2_RTL))))
SIGNOFF_CONFIG := signoff/tree_verifier_v2.toml
SIGNOFF_OUT ?= build/signoff/tree_verifier_v2
OWN_DIR := build/ownchecks_v2
FLOORPLAN_CHECK := floorplan-check-v2
BUMPS_FILE := v2/bumps.toml
HANDOFF_EXTRA = --extra tree_verifier_scan_chains.txt=$(OWN_DIR)/scan_chains.txt
STAGE_SCRIPTS = $(BUILD)/flow
else ifeq ($(LEVEL),eco2)
BUILD ?= build/tree_verifier_eco2
V2_BUILD := build/tree_verifier_v2
ECO2_SOURCES := $(BUILD)/src
V2_RTL := $(sort $(wildcard v2/rtl/*.v))
RTL := $(addprefix $(ECO2_SOURCES)/rtl/,$(sort $(notdir $(BASE_RTL) $(V2_RTL))))
SIGNOFF_CONFIG := signoff/tree_verifier_eco2.toml
SIGNOFF_OUT ?= build/signoff/tree_verifier_eco2
OWN_DIR := build/ownchecks_eco2
BUMPS_FILE := v2/bumps.toml
STAGE_SCRIPTS = $(BUILD)/flow
# The patch list stays that of the level's own build when a self-test points
# BUILD elsewhere.
ECO2_PATCH_LIST := build/tree_verifier_eco2/reports/eco2/patch.txt
HANDOFF_NEEDS = $(BUILD)/views.done $(BUILD)/reports/eco2/mask_layers.txt $(BUILD)/reports/eco2/spares_left.txt
SCAN_PATCH = --patch $(ECO2_PATCH_LIST)
HANDOFF_EXTRA = --extra tree_verifier_scan_chains.txt=$(OWN_DIR)/scan_chains.txt \
	--extra tree_verifier_mask_layers.txt=$(BUILD)/reports/eco2/mask_layers.txt \
	--extra tree_verifier_spares.txt=$(BUILD)/reports/eco2/spares_left.txt \
	--against 2.1=runs/26_handoff_manifest.txt
else ifeq ($(LEVEL),repair1)
BUILD ?= build/tree_verifier_repair1
REPAIR_SOURCES := $(BUILD)/src
RTL := $(addprefix $(REPAIR_SOURCES)/,$(BASE_RTL))
SIGNOFF_CONFIG := signoff/tree_verifier_repair1.toml
SIGNOFF_OUT ?= build/signoff/tree_verifier_repair1
OWN_DIR := build/ownchecks_repair1
else ifeq ($(LEVEL),repair2)
BUILD ?= build/tree_verifier_repair2
REPAIR_SOURCES := $(BUILD)/src
V2_RTL := $(sort $(wildcard v2/rtl/*.v))
RTL := $(addprefix $(REPAIR_SOURCES)/rtl/,$(sort $(notdir $(BASE_RTL) $(V2_RTL))))
SIGNOFF_CONFIG := signoff/tree_verifier_repair2.toml
SIGNOFF_OUT ?= build/signoff/tree_verifier_repair2
OWN_DIR := build/ownchecks_repair2
FLOORPLAN_CHECK := floorplan-check-v2
BUMPS_FILE := v2/bumps.toml
HANDOFF_EXTRA = --extra tree_verifier_scan_chains.txt=$(OWN_DIR)/scan_chains.txt
STAGE_SCRIPTS = $(BUILD)/flow
else
$(error LEVEL is base, eco1, v2, eco2, repair1 or repair2, not $(LEVEL))
endif

.PHONY: all synth floorplan place timing ci-flow equivalence early floorplan-check floorplan-check-selftest pictures pictures-routed ir-map clean FORCE

all: place

# Stages
# A stage runs again only when the content of its inputs changes. Its hash
# file holds the sum of those inputs, with the hash of the stage before, and
# is rewritten only when that sum moves, so file dates alone change nothing.
define input_hash
	@mkdir -p $(dir $(1))
	@{ echo '$(2)'; cat $(3); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

$(BUILD)/synth.hash: FORCE
	$(call input_hash,$@,engines $(NUM_ENGINES),$(RTL) tools/synth.tcl tools/tools.mk constraints/func.sdc)

$(BUILD)/synth.done: $(BUILD)/synth.hash
	mkdir -p $(BUILD)/synth
	$(call synthesize,$(BUILD)/synth)
	cp $(BUILD)/synth/synth.v $(BUILD)/synth.v
	touch $@

# stage NAME,SCRIPT,PREVIOUS[,VARIABLES[,OTHER INPUTS]]: a layout stage that
# reads the database of PREVIOUS
define stage
$(BUILD)/$(1).hash: $(BUILD)/$(3).hash FORCE
	$$(call input_hash,$$@,$(1) $(4),$(BUILD)/$(3).hash $(2) $(SETTINGS) $(SDC) $(5))

$(BUILD)/$(1).done: $(BUILD)/$(1).hash $(BUILD)/$(3).done
	$$(call layout,NETLIST=$(abspath $(BUILD)/synth/synth.v) $(4),$(2),$(BUILD)/$(1).log)
	touch $$@
endef

ifneq ($(filter base repair1,$(LEVEL)),)
$(eval $(call stage,1_floorplan,flow/floorplan.tcl,synth))
$(eval $(call stage,2_pdn,flow/pdn.tcl,1_floorplan))
$(eval $(call stage,3_scan,flow/scan_insert.tcl,2_pdn))
$(eval $(call stage,4_global_place,flow/global_place.tcl,3_scan))
$(eval $(call stage,5_scan_stitch,flow/scan_stitch.tcl,4_global_place))
$(eval $(call stage,6_detail_place,flow/detail_place.tcl,5_scan_stitch))
$(eval $(call stage,timing,flow/report_timing.tcl,6_detail_place,MODE=func))
$(eval $(call stage,timing_shift,flow/report_timing.tcl,6_detail_place,MODE=shift,constraints/shift.sdc))

synth: $(BUILD)/synth.done
floorplan: $(BUILD)/2_pdn.done
place: $(BUILD)/6_detail_place.done
timing: $(BUILD)/timing.done $(BUILD)/timing_shift.done

# Clock tree, routing, ECO and the final database
# These stages read both corners, so their hash takes in flow/corners.tcl too.
CORNERS := flow/corners.tcl

# route_stage NAME,SCRIPT,PREVIOUS[,VARIABLES[,OTHER INPUTS]]: a stage of the
# layout from the clock tree on
define route_stage
$(BUILD)/$(1).hash: $(BUILD)/$(3).hash FORCE
	$$(call input_hash,$$@,$(1) $(4),$(BUILD)/$(3).hash $(2) $(SETTINGS) $(CORNERS) $(SDC) $(5))

$(BUILD)/$(1).done: $(BUILD)/$(1).hash $(BUILD)/$(3).done
	$$(call layout,NETLIST=$(abspath $(BUILD)/synth/synth.v) $(4),$(2),$(BUILD)/$(1).log)
	touch $$@
endef

$(eval $(call route_stage,7_cts,flow/cts.tcl,6_detail_place,CTS_ARGS="$(CTS_ARGS)",flow/scan_order.tcl))
$(eval $(call route_stage,8_global_route,flow/global_route.tcl,7_cts))
$(eval $(call route_stage,9_detail_route,flow/detail_route.tcl,8_global_route))
$(eval $(call route_stage,10_eco,flow/eco.tcl,9_detail_route))
$(eval $(call route_stage,final,flow/finish.tcl,10_eco))
endif

# ECO 1 of release 1.1
# The sources are the patched copies. The logic stage patches release 1.0's
# final database, whose netlist must then prove equal to the synthesized
# 1.1 netlist before the layout stage places and routes the change.
ifeq ($(LEVEL),eco1)
ECO_PATCHES := eco/eco1_rtl.patch eco/eco1_tb.patch
TB_FILES := $(sort $(wildcard tb/*.sv tb/*.svh tb/macros/*.v))

$(BUILD)/sources.hash: FORCE
	$(call input_hash,$@,sources,$(BASE_RTL) $(TB_FILES) $(ECO_PATCHES))

$(BUILD)/sources.done: $(BUILD)/sources.hash
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCES) < $$patch; done
	touch $@

$(BUILD)/synth.hash: $(BUILD)/sources.done

$(BUILD)/eco1_logic.hash: $(BASE_BUILD)/final.hash FORCE
	$(call input_hash,$@,eco1_logic,$(BASE_BUILD)/final.hash eco/eco1_logic.tcl eco/eco1_patch.tcl $(SETTINGS))

$(BUILD)/eco1_logic.done: $(BUILD)/eco1_logic.hash $(BASE_BUILD)/final.done
	$(call layout,BASE_DIR=$(abspath $(BASE_BUILD)),eco/eco1_logic.tcl,$(BUILD)/eco1_logic.log)
	touch $@

$(BUILD)/eco1_equivalence.done: $(BUILD)/eco1_logic.done $(BUILD)/synth.done
	$(call eq_prepare_netlists,$(BUILD)/synth.v,$(BUILD)/eco1_logic.v)
	$(eq_run)
	touch $@

$(BUILD)/final.hash: $(BUILD)/eco1_logic.hash FORCE
	$(call input_hash,$@,final eco1,$(BUILD)/eco1_logic.hash eco/eco1_layout.tcl eco/eco1_patch.tcl $(SETTINGS) $(CORNERS) $(SDC))

$(BUILD)/final.done: $(BUILD)/final.hash $(BUILD)/eco1_equivalence.done
	ln -sfn $(abspath $(BASE_BUILD))/final.odb $(BUILD)/base.odb
	$(call layout,,eco/eco1_layout.tcl,$(BUILD)/final.log)
	$(PYTHON) eco/rerouted_nets.py $(BASE_BUILD)/final.def $(BUILD)/final.def $(BUILD)/reports/eco1/routed_nets.txt \
		$(BUILD)/reports/eco1/rerouted.txt
	touch $@

.PHONY: sources
sources: $(BUILD)/sources.done
include eco/eco1_tests.mk
endif

# Derivative of release 2.0
# The sources are release 1.1's, the patches of ECO 1 applied to copies of
# rtl/ and tb/, with the units rewritten for the derivative in v2/rtl put in
# place of their 1.x files. The testbench is 1.1's, unchanged.
ifeq ($(LEVEL),v2)
V2_PATCHES := eco/eco1_rtl.patch eco/eco1_tb.patch
TB_FILES := $(sort $(wildcard tb/*.sv tb/*.svh tb/macros/*.v))

$(BUILD)/sources.hash: FORCE
	$(call input_hash,$@,sources v2,$(BASE_RTL) $(TB_FILES) $(V2_PATCHES) $(V2_RTL))

$(BUILD)/sources.done: $(BUILD)/sources.hash
	rm -rf $(V2_SOURCES) && mkdir -p $(V2_SOURCES)
	cp -r rtl tb $(V2_SOURCES)/
	for patch in $(V2_PATCHES); do patch -p1 -s -d $(V2_SOURCES) < $$patch; done
	$(if $(V2_RTL),cp $(V2_RTL) $(V2_SOURCES)/rtl/)
	touch $@

$(BUILD)/synth.hash: $(BUILD)/sources.done

.PHONY: sources
sources: $(BUILD)/sources.done

-include v2/layout.mk
endif

# ECO 2 of release 2.1, on the routed database of release 2.0
ifeq ($(LEVEL),eco2)
include eco/eco2.mk
endif

# Releases 1.2 and 2.3: the repaired sources, laid out by the flow of their
# line (repair/repair.mk)
ifneq ($(filter repair1 repair2,$(LEVEL)),)
include repair/repair.mk
endif

# GDS
# The fakeram and fakeregfile macros ship without GDS and keep their LEF
# abstract. Every other cell must find its drawing, or the merge fails.
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(addprefix $(PLATFORM_DIR)/lef/,fakeram7_64x256.lef fakeram7_64x28.lef fakeregfile_32x46.lef)
GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_ALLOW_EMPTY := fake.*

$(BUILD)/gds.hash: $(BUILD)/final.hash FORCE
	$(call input_hash,$@,gds $(GDS_ALLOW_EMPTY),$(BUILD)/final.hash flow/gds.py)

$(BUILD)/final.gds: $(BUILD)/gds.hash $(BUILD)/final.done
	$(PYTHON) flow/gds.py --def $(BUILD)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
		--allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(BUILD)/gds.log 2>&1

# Hand-off views for the SoC top
# Each timing model and each SDC is written in a session of its own, so no
# view mixes corners or modes.
VIEWS := $(BUILD)/views
VIEW_NAMES := slow fast func shift

$(BUILD)/views.hash: $(BUILD)/gds.hash FORCE
	$(call input_hash,$@,views $(VIEW_NAMES),$(BUILD)/gds.hash flow/views.tcl flow/check_views.py constraints/views.sdc constraints/func.sdc constraints/shift.sdc)

$(BUILD)/views.done: $(BUILD)/views.hash $(BUILD)/final.gds
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	for view in $(VIEW_NAMES); do $(call layout,VIEW=$$view,$(STAGE_SCRIPTS)/views.tcl,$(BUILD)/views_$$view.log); done
	cp $(BUILD)/final.v $(VIEWS)/tree_verifier.v
	cp $(BUILD)/final.spef $(VIEWS)/tree_verifier.spef
	cp $(BUILD)/final.gds $(VIEWS)/tree_verifier.gds
	$(PYTHON) flow/check_views.py $(VIEWS)/tree_verifier.lef $(VIEWS)/tree_verifier_slow.lib $(VIEWS)/tree_verifier_fast.lib
	touch $@

.PHONY: cts route eco final gds views
views: $(BUILD)/views.done
cts: $(BUILD)/7_cts.done
route: $(BUILD)/9_detail_route.done
eco: $(BUILD)/10_eco.done
final: $(BUILD)/final.done
gds: $(BUILD)/final.gds

# Checks of the flow through global placement
# The stage check fails on a constraint that matches nothing, an
# unconstrained endpoint, an illegal macro or an unconnected supply.
ci-flow: $(BUILD)/5_scan_stitch.done
	$(call layout,STAGE=5_scan_stitch MODE=func,$(STAGE_SCRIPTS)/check_stage.tcl,$(BUILD)/check_stage.func.log)
	$(call layout,STAGE=5_scan_stitch MODE=shift,$(STAGE_SCRIPTS)/check_stage.tcl,$(BUILD)/check_stage.shift.log)
	$(MAKE) --no-print-directory $(FLOORPLAN_CHECK) CHECK_STAGE=5_scan_stitch LEVEL=$(LEVEL)

# Equivalence of the last netlist of that flow with the RTL
EQ_NETLIST ?= $(BUILD)/5_scan_stitch.v
equivalence: $(BUILD)/5_scan_stitch.done
	$(call eq_prepare,$(EQ_NETLIST))
	$(eq_run)

# Constraints and taps before routing, on the placed DEF, or for the ECO
# level, whose layout CI does not build, on its synthesized netlist
ifeq ($(filter eco1 eco2,$(LEVEL)),)
EARLY_DEF ?= $(BUILD)/5_scan_stitch.def
early: $(BUILD)/5_scan_stitch.done
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF)
else
early: $(BUILD)/synth.done
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/synth.v
endif

# Floorplan and scan targets
CHECK_STAGE ?= 6_detail_place
floorplan-check:
	$(call layout,STAGE=$(CHECK_STAGE),flow/check_floorplan.tcl,$(BUILD)/check_floorplan.$(CHECK_STAGE).log)

# The check must fail on a copy of the placed stage with one data macro
# turned the wrong way, and for that reason, not because it could not run.
floorplan-check-selftest: $(BUILD)/5_scan_stitch.done
	$(call layout,STAGE=5_scan_stitch,flow/break_floorplan.tcl,$(BUILD)/break_floorplan.log)
	if $(call layout,STAGE=selftest_broken,flow/check_floorplan.tcl,$(BUILD)/check_floorplan.selftest.log); then \
		echo "floorplan-check-selftest: the check passed a broken floorplan"; exit 1; \
	fi
	grep -q '^MISS macros: .* is R0, not MY$$' $(BUILD)/check_floorplan.selftest.log
	echo "floorplan-check-selftest: the check failed the broken floorplan on its orientation, as it must"

# Cells of the walk table and the node cache by register group and by the
# fields that their logic reads, from the synthesized netlist
UNIT_LIBS := $(foreach vt,LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*))) \
	$(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeram7_64x256.lib fakeram7_64x28.lib fakeregfile_32x46.lib)
CELL_REPORT ?= $(BUILD)/reports/unit_cells.txt

.PHONY: cell-report
cell-report: $(BUILD)/synth.done
	mkdir -p $(dir $(CELL_REPORT))
	$(PYTHON) flow/unit_cells.py $(BUILD)/synth.v $(UNIT_LIBS) --unit walk_table=u_walks --unit node_cache=u_cache \
		--out $(CELL_REPORT) --title "generated by flow/unit_cells.py from the synthesized netlist of $(LEVEL) (make cell-report)" > /dev/null

# Pictures of the placed layout (open tools only)
# Release 1.0 draws its detailed placement and release 1.1 its final DEF,
# without fill.
ifeq ($(LEVEL),base)
PICTURE_STAGE := 6_detail_place
else
PICTURE_STAGE := final
endif
pictures: $(BUILD)/$(PICTURE_STAGE).done
	mkdir -p runs/img
	QT_QPA_PLATFORM=offscreen STAGE_DIR=$(abspath $(BUILD)) IMAGE_DIR=$(abspath runs/img) DEF=$(abspath $(BUILD)/$(PICTURE_STAGE).def) \
		openroad -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1
	convert runs/img/placed.png -colors 64 runs/img/placed.png
	$(PYTHON) flow/density_map.py --stamp runs/img/placed.png "generated by flow/picture.tcl from $(BUILD)/$(PICTURE_STAGE).def"
	$(PYTHON) flow/density_map.py $(BUILD)/reports/placement_density.csv runs/img/placement_density.png
	convert runs/img/placed.png -resize 480x -colors 64 runs/img/layout_small.png

# Pictures of the routed layout and of the sign-off run's IR drop
pictures-routed: $(BUILD)/final.done
	mkdir -p runs/img
	QT_QPA_PLATFORM=offscreen STAGE_DIR=$(abspath $(BUILD)) IMAGE_DIR=$(abspath $(BUILD)) \
		openroad -no_splash -exit flow/picture_routed.tcl > $(BUILD)/picture_routed.log 2>&1
	convert $(BUILD)/routed.png -resize 800x -colors 128 runs/img/routed.png
	$(PYTHON) flow/density_map.py --stamp runs/img/routed.png "generated by flow/picture_routed.tcl from the final DEF"

# Picture of the placement with its units in colour (open tools only)
UNITS_DEF ?= $(BUILD)/final.def
UNITS_LABEL ?= placement of tree_verifier ($(notdir $(UNITS_DEF))), units in colour
UNITS_PNG ?= runs/img/units.png
.PHONY: pictures-units
pictures-units:
	mkdir -p runs/img $(BUILD)/reports
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $(UNITS_DEF)) UNITS_CSV=$(abspath $(BUILD)/reports/units.csv) \
		openroad -no_splash -exit flow/picture_units.tcl > $(BUILD)/picture_units.log 2>&1
	$(PYTHON) flow/picture_units.py $(BUILD)/reports/units.csv $(UNITS_PNG) --label "$(UNITS_LABEL)"

IR_PNG ?= runs/img/ir_map.png
ir-map:
	$(PYTHON) flow/ir_map.py $(SIGNOFF_OUT)/ir $(IR_PNG) --label "$(IR_LABEL)"

# Verification and sign-off
.PHONY: model cases test signoff

# Murphi models of the slot protocol, outside CI
model:
	model/murphi/run.sh build/model

.PHONY: model-v2
model-v2:
	model/murphi/run.sh build/model_v2 lookup_pipeline_v2 slot_messages_v2

# Bench inputs from the reference model, and the model's own test
cases:
	$(PYTHON) model/test_tree_model.py
	$(PYTHON) model/make_cases.py

# The test command: lock, design and the bench's runs on the RTL of every
# level that make signoff builds, with coverage and mutants on release 1.0
# (the other levels' run in their whole sign-off runs), the derivative's unit
# tests on the RTL of 2.0 and 2.3, and the repair cases on every release
test:
	$(PYTHON) model/test_tree_model.py
	$(PYTHON) model/make_cases.py --check
	signoff run signoff/tree_verifier.toml --only lock,design,bench,coverage,mutants --out build/signoff/test
	$(OWN_MAKE) sources LEVEL=repair1
	signoff run signoff/tree_verifier_repair1.toml --only lock,design,bench --out build/signoff/test_repair1
	$(OWN_MAKE) sources LEVEL=v2
	signoff run signoff/tree_verifier_v2.toml --only lock,design,bench --out build/signoff/test_v2
	$(OWN_MAKE) unit-v2 LEVEL=v2
	$(OWN_MAKE) sources LEVEL=repair2
	signoff run signoff/tree_verifier_repair2.toml --only lock,design,bench --out build/signoff/test_repair2
	$(OWN_MAKE) unit-repair2 LEVEL=repair2
	$(OWN_MAKE) repair-cases

# Every level from a clean checkout to GDS, then the whole sign-off
# Releases 1.0, 1.2, 2.0 and 2.3, each laid out by the flow of its line. The
# ECO levels of 1.1 and 2.1 (LEVEL=eco1, LEVEL=eco2) are left out. A level
# that fails still lets the next one run, and the target fails at the end.
.PHONY: signoff-level
signoff:
	status=0; $(OWN_MAKE) signoff-level LEVEL=base || status=1; \
		$(OWN_MAKE) signoff-level LEVEL=repair1 || status=1; \
		$(OWN_MAKE) signoff-level LEVEL=v2 || status=1; \
		$(OWN_MAKE) signoff-level LEVEL=repair2 || status=1; exit $$status

signoff-level: gds views
	$(PYTHON) flow/bump_sources.py $(BUILD)/final.def flow/settings.tcl $(BUMPS_FILE)
	status=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=$$?; \
		$(OWN_MAKE) own-checks LEVEL=$(LEVEL) || status=1; \
		$(OWN_MAKE) handoff LEVEL=$(LEVEL) || status=1; exit $$status

# Hold buffers of the final database by the stage that added them and the
# endpoint that they serve (runs/17_scan_order_and_hold_buffers.rst)
.PHONY: hold-buffers
hold-buffers: $(BUILD)/final.done
	$(PYTHON) flow/hold_buffers.py $(BUILD)/final.def $(foreach stage,7_cts 8_global_route 10_eco,$(stage)=$(BUILD)/$(stage).def) \
		--west 'lookup_*' 'fill_*' | tee $(BUILD)/hold_buffers.txt

# Hand-off set for the SoC top
# Every item of doc/integration.rst from the final database and the whole
# sign-off run in SIGNOFF_OUT, with a MANIFEST of sizes. The target fails
# when an item is missing or empty.
HANDOFF := $(BUILD)/handoff
HANDOFF_NEEDS ?= $(BUILD)/views.done
.PHONY: handoff handoff-selftest

handoff: $(HANDOFF_NEEDS)
	$(PYTHON) flow/ir_map.py $(SIGNOFF_OUT)/ir $(BUILD)/handoff_ir_map.png --label "sign-off run $(notdir $(SIGNOFF_OUT))"
	$(PYTHON) flow/handoff.py $(BUILD) $(SIGNOFF_OUT) $(HANDOFF) $(HANDOFF_EXTRA)

# The target must fail on a build folder whose GDS is missing. It runs there
# without its prerequisites, which would build the GDS again.
handoff-selftest: $(HANDOFF_NEEDS)
	rm -rf $(BAD_DIR)/handoff_build $(BAD_DIR)/handoff && mkdir -p $(BAD_DIR)/handoff_build
	for item in $(abspath $(BUILD))/*; do ln -s $$item $(BAD_DIR)/handoff_build/; done
	rm $(BAD_DIR)/handoff_build/final.gds
	if $(OWN_MAKE) handoff BUILD=$(BAD_DIR)/handoff_build HANDOFF=$(BAD_DIR)/handoff HANDOFF_NEEDS= > $(BAD_DIR)/handoff.log 2>&1; then \
		echo "handoff-selftest: the target passed without the GDS"; exit 1; fi
	grep -q '^handoff: missing or empty: tree_verifier.gds ' $(BAD_DIR)/handoff.log
	echo "handoff-selftest: the target failed on the missing GDS, as it must"

# Own checks
# Each prints one CHECK line and fails on a miss or when it cannot run.
# They judge what the sign-off command does not measure.
OWN_CHECKS := slvt_share clock_skew utilization bench_figures scan_shift four_state
OWN_CELLS := $(OWN_DIR)/cells.v
KIT_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
MACRO_MODELS := $(sort $(wildcard tb/macros/*.v))
OWN_RESULT := $(PYTHON) signoff/checks/check_result.py
OWN_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: own-checks own-checks-selftest $(addprefix own-check-,$(OWN_CHECKS))

own-checks:
	failed=0; for check in $(OWN_CHECKS); do $(OWN_MAKE) own-check-$$check || failed=1; done; exit $$failed

$(OWN_CELLS): signoff/checks/cell_models.py $(KIT_MODELS)
	mkdir -p $(OWN_DIR)
	$(PYTHON) signoff/checks/cell_models.py $@ $(KIT_MODELS)

# Unit tests of the derivative's cache and walks (tests/v2), on its sources
# and on each deliberate break in tests/v2/breaks
ifeq ($(LEVEL),v2)
.PHONY: unit-v2
unit-v2: $(OWN_CELLS) sources
	tests/v2/run.sh '$(call bench_sim,@FILES@,@ARGS@,@LOG@)' $(OWN_CELLS) build/unit_v2
endif

own-check-slvt_share:
	$(PYTHON) signoff/checks/slvt_share.py $(BUILD)

own-check-clock_skew:
	mkdir -p $(OWN_DIR)
	status=0; $(call layout,SPEF=$(abspath $(SIGNOFF_OUT))/parasitics/SS.spef,signoff/checks/clock_skew.tcl,$(OWN_DIR)/clock_skew.log) || status=$$?; \
		$(OWN_RESULT) clock_skew $(OWN_DIR)/clock_skew.log $$status

# An ECO level keeps its release's floorplan, whose stage it reads.
UTILIZATION_BUILD := $(BUILD)
ifeq ($(LEVEL),eco1)
UTILIZATION_BUILD := $(BASE_BUILD)
endif
ifeq ($(LEVEL),eco2)
UTILIZATION_BUILD := $(V2_BUILD)
endif
own-check-utilization: BUILD := $(UTILIZATION_BUILD)
# A copy of the floorplan stage without one data macro, for the self-test
.PHONY: break-utilization
break-utilization:
	$(call layout,BAD_DIR=$(BREAK_DIR),signoff/checks/break_utilization.tcl,$(BREAK_LOG))

own-check-utilization:
	mkdir -p $(OWN_DIR)
	status=0; $(call layout,,signoff/checks/utilization.tcl,$(OWN_DIR)/utilization.log) || status=$$?; \
		$(OWN_RESULT) utilization $(OWN_DIR)/utilization.log $$status

own-check-bench_figures:
	$(PYTHON) signoff/checks/bench_figures.py $(SIGNOFF_OUT)/report.json

own-check-scan_shift: $(OWN_CELLS)
	$(PYTHON) signoff/checks/scan_chains.py $(BUILD) $(OWN_DIR)/scan_chains.f $(OWN_DIR)/scan_chains.txt $(SCAN_PATCH)
	printf '%s\n' $(BUILD)/final.v $(MACRO_MODELS) $(OWN_CELLS) signoff/checks/scan_shift_tb.v '-f $(OWN_DIR)/scan_chains.f' > $(OWN_DIR)/scan_shift.f
	status=0; $(call scan_shift_sim,$(OWN_DIR)/scan_shift.f,$(OWN_DIR)/scan_shift.log) || status=$$?; \
		$(OWN_RESULT) scan_shift $(OWN_DIR)/scan_shift.log $$status

own-check-four_state: $(OWN_CELLS)
	printf '%s\n' $(RTL) $(MACRO_MODELS) $(OWN_CELLS) signoff/checks/four_state_tb.v > $(OWN_DIR)/four_state.f
	status=0; $(call four_state_sim,$(OWN_DIR)/four_state.f,$(OWN_DIR)/four_state.log) || status=$$?; \
		$(OWN_RESULT) four_state $(OWN_DIR)/four_state.log $$status

# Walk interval at the ports beside the engines' own result rate
# The probe is bound into the testbench for these runs only. The target
# fails when a run gives no figure, never on the figures themselves.
WALK_RATE_DIR := build/walk_rate
WALK_RATE_SEEDS := 1 2 3 4 5 6 7 8

.PHONY: walk-rate
walk-rate: $(OWN_CELLS)
	rm -rf $(WALK_RATE_DIR) && mkdir -p $(WALK_RATE_DIR)
	printf '%s\n' $(RTL) $(MACRO_MODELS) $(OWN_CELLS) tb/tree_verifier_tb_pkg.sv tb/tree_verifier_tb.sv \
		tb/engine_rate_probe.sv > $(WALK_RATE_DIR)/files.f
	for seed in $(WALK_RATE_SEEDS); do \
		log=$(WALK_RATE_DIR)/seed$$seed.log; \
		$(call bench_sim,$(WALK_RATE_DIR)/files.f,+test=workload +engines=$(NUM_ENGINES) +seed=$$seed +period_ns=0.909,$$log) || true; \
		ports=$$(sed -n 's/^FIGURE walk_interval_cycles //p' $$log); \
		engines=$$(sed -n 's/^RATE steady phase .*: \([0-9.]* to [0-9.]*\) cycles per eight MACs$$/\1/p' $$log); \
		if [ -z "$$ports" ] || [ -z "$$engines" ]; then echo "walk-rate: seed $$seed gave no figure, see $$log"; exit 1; fi; \
		echo "walk-rate: seed $$seed, ports $$ports, engines $$engines cycles per eight MACs"; \
	done

# Macro enables and lookup_ready stalls in the power-virus phase, seed 1
# The probe counts the engines' results over the bench's virus window, and
# the target fails when that share and the bench's port figure are more than
# one point apart. The bench is the level's own, with its patches applied.
VIRUS_DIR := build/virus_activity
VIRUS_TB := $(if $(filter base,$(LEVEL)),tb,$(BUILD)/src/tb)

.PHONY: virus-activity
virus-activity: $(OWN_CELLS) $(if $(filter base,$(LEVEL)),,sources)
	rm -rf $(VIRUS_DIR) && mkdir -p $(VIRUS_DIR)
	printf '%s\n' -I$(VIRUS_TB) $(RTL) $(MACRO_MODELS) $(OWN_CELLS) $(VIRUS_TB)/tree_verifier_tb_pkg.sv $(VIRUS_TB)/tree_verifier_tb.sv \
		$(VIRUS_TB)/virus_activity_probe.sv > $(VIRUS_DIR)/files.f
	$(call bench_sim,$(VIRUS_DIR)/files.f,+test=workload +engines=$(NUM_ENGINES) +seed=1 +period_ns=0.909,$(VIRUS_DIR)/seed1.log) || true
	grep -h '^virus phase\|^VIRUS\|^FIGURE virus' $(VIRUS_DIR)/seed1.log
	grep -q '^VIRUS walk table' $(VIRUS_DIR)/seed1.log || { echo "virus-activity: no figures, see $(VIRUS_DIR)/seed1.log"; exit 1; }
	grep -q '^VIRUS engine share at the ports' $(VIRUS_DIR)/seed1.log || { echo "virus-activity: no port figure to compare, see $(VIRUS_DIR)/seed1.log"; exit 1; }
	if grep -q '^VIRUS ERROR' $(VIRUS_DIR)/seed1.log; then echo "virus-activity: FAIL, see $(VIRUS_DIR)/seed1.log"; exit 1; fi
	echo "virus-activity: port figure and engine count agree within one point"

# Repair cases of releases 1.2 and 2.3 (repair/cases.sh)
# Each case must fail on the RTL of 1.0, 1.1, 2.0 and 2.1 with the error that
# names its fault, and pass on the RTL of 1.2 and 2.3. Every level runs its
# own assembled testbench.
REPAIR_CASES_DIR := build/repair_cases
REPAIR_CELLS := build/ownchecks/cells.v

.PHONY: repair-cases
repair-cases:
	$(OWN_MAKE) $(REPAIR_CELLS)
	for level in eco1 v2 eco2 repair1 repair2; do $(OWN_MAKE) sources LEVEL=$$level; done
	rm -rf $(REPAIR_CASES_DIR) && mkdir -p $(REPAIR_CASES_DIR)
	repair/cases.sh '$(call bench_sim,@FILES@,@ARGS@,@LOG@)' $(REPAIR_CASES_DIR) $(REPAIR_CELLS)

# Self-test of the own checks
# Each check runs through its own target on an input broken on purpose in
# the build folder. It must fail there with the figure that the break gives,
# not because it could not run.
BAD_DIR := $(OWN_DIR)/bad
comma := ,

# expect_fail NAME,PATTERN,VARIABLES: run own-check-NAME with VARIABLES and
# require a failure whose CHECK line matches PATTERN
define expect_fail
	mkdir -p $(BAD_DIR)/$(1)
	if $(OWN_MAKE) own-check-$(1) OWN_DIR=$(BAD_DIR)/$(1) $(3) > $(BAD_DIR)/$(1).log 2>&1; then \
		echo "own-checks-selftest: $(1) passed a broken input"; exit 1; fi
	grep -q '^CHECK $(1) FAIL $(2)' $(BAD_DIR)/$(1).log || { echo "own-checks-selftest: $(1) did not fail on its figure"; cat $(BAD_DIR)/$(1).log; exit 1; }
	echo "own-checks-selftest: $(1) failed on the broken input, as it must"
endef

own-checks-selftest: $(OWN_CELLS) $(BUILD)/views.done
	rm -rf $(BAD_DIR) && mkdir -p $(BAD_DIR)
	$(PYTHON) signoff/checks/bad_inputs.py slvt $(BAD_DIR)/slvt_build
	$(call expect_fail,slvt_share,75.00%,BUILD=$(BAD_DIR)/slvt_build)

	$(PYTHON) signoff/checks/bad_inputs.py spef $(SIGNOFF_OUT)/parasitics/SS.spef $(BAD_DIR)/skew_signoff/parasitics/SS.spef
	mkdir -p $(BAD_DIR)/skew_build && ln -sf $(abspath $(BUILD))/final.odb $(BAD_DIR)/skew_build/final.odb
	$(call expect_fail,clock_skew,[0-9.]*ps .* SPEF ,BUILD=$(BAD_DIR)/skew_build SIGNOFF_OUT=$(BAD_DIR)/skew_signoff)

	$(OWN_MAKE) break-utilization BUILD=$(UTILIZATION_BUILD) BREAK_DIR=$(abspath $(BAD_DIR))/floorplan_build \
		BREAK_LOG=$(abspath $(BAD_DIR))/break_utilization.log
	$(call expect_fail,utilization,[0-9.]*%,BUILD=$(BAD_DIR)/floorplan_build)

	$(PYTHON) signoff/checks/bad_inputs.py bench $(BAD_DIR)/bench_signoff
	$(call expect_fail,bench_figures,hit=6$(comma)walk=30.00,SIGNOFF_OUT=$(BAD_DIR)/bench_signoff)

	$(PYTHON) signoff/checks/bad_inputs.py netlist $(BUILD)/final.v $(BAD_DIR)/scan_build/final.v
	$(call expect_fail,scan_shift,[1-9],BUILD=$(BAD_DIR)/scan_build)

ifeq ($(LEVEL),eco2)
	sed 's/^used spare_13_flop /used spare_14_flop /' $(ECO2_PATCH_LIST) > $(BAD_DIR)/other_spare_patch.txt
	$(call expect_fail,scan_shift,untraced every-chain,SCAN_PATCH="--patch $(BAD_DIR)/other_spare_patch.txt")
	$(OWN_MAKE) mask-layers-selftest BASE_GDS=$(V2_BUILD)/final.gds ECO_GDS=$(BUILD)/final.gds MASK_BAD_DIR=$(BAD_DIR)/mask_layers
endif

	$(PYTHON) signoff/checks/bad_inputs.py rtl rtl $(BAD_DIR)/rtl
	$(call expect_fail,four_state,[1-9],RTL="$$(echo $(BAD_DIR)/rtl/*.v)")

	if $(PYTHON) flow/check_views.py $(VIEWS)/tree_verifier.lef $(VIEWS)/tree_verifier_slow.lib \
		$(VIEWS)/tree_verifier_slow.lib > $(BAD_DIR)/views.log 2>&1; then \
		echo "own-checks-selftest: the views check passed the slow model as the fast one"; exit 1; fi
	grep -q 'outputs not faster in the fast model' $(BAD_DIR)/views.log
	echo "own-checks-selftest: views failed on the slow model given as the fast one, as it must"

clean:
	rm -rf $(BUILD)

FORCE:
