# ECO 1 (release 1.1): tests beside the sign-off bench. A fragment for
# LEVEL=eco1, with the Makefile's variables: BUILD, RTL, MACRO_MODELS,
# OWN_CELLS and the simulator call bench_sim of tools/tools.mk.
# Prerequisites name the cell models as $(OWN_DIR)/cells.v, which is
# $(OWN_CELLS), because the Makefile sets OWN_CELLS after it includes this
# file. Recipes are expanded when they run, so they may use any of its
# variables.

.PHONY: eco1-mutants

# Hand-made mutants of the configuration lock (eco/eco1_mutants.sh), each
# run on the register run with the lock's tests (+test=registers +lock).
# The target fails when the unchanged RTL does not pass, when a mutant
# cannot be built or run, or when one survives that yosys does not prove
# equal to the unchanged RTL.
ECO1_MUTANTS_DIR := build/eco1_mutants

eco1-mutants: $(OWN_DIR)/cells.v sources
	rm -rf $(ECO1_MUTANTS_DIR) && mkdir -p $(ECO1_MUTANTS_DIR)
	printf '%s\n' -I$(BUILD)/src/tb $(RTL) $(MACRO_MODELS) $(OWN_CELLS) $(BUILD)/src/tb/tree_verifier_tb_pkg.sv \
		$(BUILD)/src/tb/tree_verifier_tb.sv > $(ECO1_MUTANTS_DIR)/files.f
	eco/eco1_mutants.sh '$(call bench_sim,@FILES@,@ARGS@,@LOG@)' $(ECO1_MUTANTS_DIR)
