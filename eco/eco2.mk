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
