# Releases 1.2 (LEVEL=repair1) and 2.3 (LEVEL=repair2), included by the
# Makefile for those levels, whose variables it uses.
#
# The sources are copies of the released sources of each line with the
# repair patches of this folder applied: 1.2 is rtl/ and tb/ with ECO 1's
# patches, 2.3 is the sources of 2.1 (ECO 1's patches, v2/rtl in place of
# its 1.x units, ECO 2's patches). Each is then laid out from the
# synthesized netlist by the whole flow of its line: the stages of release
# 1.0 for 1.2 and those of v2/layout.mk for 2.3. The released RTL in rtl/
# and v2/rtl stays as it is, so the released levels still rebuild.

NUM_ENGINES = 3
TB_FILES := $(sort $(wildcard tb/*.sv tb/*.svh tb/macros/*.v))
REPAIR_SHARED := repair/shared_rtl.patch

ifeq ($(LEVEL),repair1)
REPAIR_BASE_PATCHES := eco/eco1_rtl.patch eco/eco1_tb.patch
REPAIR_PATCHES := $(REPAIR_SHARED) repair/node_cache_1.patch
REPAIR_V2_RTL :=
REPAIR_LATE_PATCHES :=
else
REPAIR_BASE_PATCHES := eco/eco1_rtl.patch eco/eco1_tb.patch
REPAIR_V2_RTL := $(V2_RTL)
REPAIR_LATE_PATCHES := eco/eco2_rtl.patch eco/eco2_tb.patch
REPAIR_PATCHES := $(REPAIR_SHARED) repair/node_cache_2.patch
endif

$(BUILD)/sources.hash: FORCE
	$(call input_hash,$@,sources $(LEVEL),$(BASE_RTL) $(TB_FILES) $(REPAIR_BASE_PATCHES) $(REPAIR_V2_RTL) $(REPAIR_LATE_PATCHES) $(REPAIR_PATCHES))

$(BUILD)/sources.done: $(BUILD)/sources.hash
	rm -rf $(REPAIR_SOURCES) && mkdir -p $(REPAIR_SOURCES)
	cp -r rtl tb $(REPAIR_SOURCES)/
	for patch in $(REPAIR_BASE_PATCHES); do patch -p1 -s -d $(REPAIR_SOURCES) < $$patch; done
	$(if $(REPAIR_V2_RTL),cp $(REPAIR_V2_RTL) $(REPAIR_SOURCES)/rtl/)
	for patch in $(REPAIR_LATE_PATCHES) $(REPAIR_PATCHES); do patch -p1 -s -d $(REPAIR_SOURCES) < $$patch; done
	touch $@

$(BUILD)/synth.hash: $(BUILD)/sources.done

.PHONY: sources
sources: $(BUILD)/sources.done

# Release 1.2 keeps ECO 1's lock, and with it the lock's hand-made mutants
ifeq ($(LEVEL),repair1)
include eco/eco1_tests.mk
endif

ifeq ($(LEVEL),repair2)
-include v2/layout.mk

# The unit tests of release 2.0 (tests/v2) on the sources of 2.3
.PHONY: unit-repair2
unit-repair2: $(OWN_DIR)/cells.v sources
	UNIT_SOURCES=$(BUILD)/src tests/v2/run.sh '$(call bench_sim,@FILES@,@ARGS@,@LOG@)' $(OWN_DIR)/cells.v build/unit_repair2
endif
