# ECO 2 (release 2.1): tests beside the sign-off bench. A fragment for
# LEVEL=eco2, with the Makefile's variables: BUILD, RTL, MACRO_MODELS,
# OWN_CELLS and the simulator call bench_sim of tools/tools.mk.
# Prerequisites name the cell models as $(OWN_DIR)/cells.v, which is
# $(OWN_CELLS): the Makefile sets OWN_CELLS after it includes eco/eco2.mk,
# and make expands prerequisites as it reads them. Recipes are expanded when
# they run, so they may use any of its variables.

.PHONY: eco2-mutants unit-eco2

# Hand-made mutants of the overrun bit (eco/eco2_mutants.sh), each run on
# the overrun run of the bench with tb/overrun_probe.sv bound in. The
# target fails when the unchanged RTL does not pass, when a mutant cannot
# be built or run, or when one survives that yosys does not prove equal to
# the unchanged RTL.
ECO2_MUTANTS_DIR := build/eco2_mutants

eco2-mutants: $(OWN_DIR)/cells.v sources
	rm -rf $(ECO2_MUTANTS_DIR) && mkdir -p $(ECO2_MUTANTS_DIR)
	printf '%s\n' -I$(BUILD)/src/tb $(RTL) $(MACRO_MODELS) $(OWN_CELLS) $(BUILD)/src/tb/tree_verifier_tb_pkg.sv \
		$(BUILD)/src/tb/tree_verifier_tb.sv $(BUILD)/src/tb/overrun_probe.sv > $(ECO2_MUTANTS_DIR)/files.f
	eco/eco2_mutants.sh '$(call bench_sim,@FILES@,@ARGS@,@LOG@)' $(ECO2_MUTANTS_DIR)

# The unit tests of release 2.0 (tests/v2) on the sources of 2.1
unit-eco2: $(OWN_DIR)/cells.v sources
	UNIT_SOURCES=$(BUILD)/src tests/v2/run.sh '$(call bench_sim,@FILES@,@ARGS@,@LOG@)' $(OWN_CELLS) build/unit_eco2
