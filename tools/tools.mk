# How each step calls its tool. The Makefile names the steps only by these
# variables, so a change of tool stays in this folder.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

TOOL_THREADS := 8

# Options of the router's own tree builder: bound the skew, the reserve for
# routing included, and the clock slew at the register pins (ps).
CTS_ARGS := -max_skew 50 -max_slew 60

# synthesize OUT_DIR: the netlist OUT_DIR/synth.v and its reports
synthesize = gatesyn --run-record $(1)/run.json tools/synth.tcl $(1) $(NUM_ENGINES) constraints/func.sdc $(RTL) > $(1)/synth.log 2>&1

# layout VARIABLES,SCRIPT,LOG: one layout script on the stage folder
layout = $(1) STAGE_DIR=$(abspath $(BUILD)) laypnr -threads $(TOOL_THREADS) -exit $(2) > $(3) 2>&1

# Equivalence of the stitched netlist with the RTL
# The reference leaves out scan_out, which the RTL ties low and the layout
# drives from the chains, and the job holds scan_en at 0. The checker wants
# its inputs as plain files one folder below its own, never through the
# build link, so the libraries are unpacked there too.
EQ_DIR = $(BUILD)/eqcheck
EQ_CELL_LIBS = $(foreach vt,LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))
EQ_MACRO_LIBS = $(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeram7_64x256.lib fakeram7_64x28.lib fakeregfile_32x46.lib)
EQ_LIBS = $(EQ_CELL_LIBS) $(EQ_MACRO_LIBS)
eq_comma := ,
eq_lib_list = $(subst $(eval) ,$(eq_comma) ,$(foreach lib,$(EQ_LIBS),'inputs/lib/$(notdir $(lib:.gz=))'))

define eq_prepare
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/inputs/lib
	for lib in $(EQ_LIBS); do case $$lib in *.gz) gunzip -c $$lib > $(EQ_DIR)/inputs/lib/$$(basename $${lib%.gz});; *) cp $$lib $(EQ_DIR)/inputs/lib/;; esac; done
	gatesyn ref --top tree_verifier $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
		-G NUM_ENGINES=$(NUM_ENGINES) -o $(EQ_DIR)/inputs/reference.v $(RTL) > $(EQ_DIR)/reference.log 2>&1
	$(PYTHON) tools/remove_outputs.py $(1) $(EQ_DIR)/inputs/netlist.v scan_out
	cp -r $(BUILD)/synth/hints $(EQ_DIR)/inputs/hints
	sed "s|@LIBERTY@|$(eq_lib_list)|" tools/eqcheck_job.yaml > $(EQ_DIR)/job.yaml
endef

# Equivalence of a layout netlist with a synthesized one, for an ECO: the
# reference is written from the synthesized netlist, and synthesis hints,
# which relate that netlist to the RTL, are left out of the job.
define eq_prepare_netlists
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/inputs/lib
	for lib in $(EQ_LIBS); do case $$lib in *.gz) gunzip -c $$lib > $(EQ_DIR)/inputs/lib/$$(basename $${lib%.gz});; *) cp $$lib $(EQ_DIR)/inputs/lib/;; esac; done
	gatesyn ref --top tree_verifier $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
		-o $(EQ_DIR)/inputs/reference.v $(1) > $(EQ_DIR)/reference.log 2>&1
	$(PYTHON) tools/remove_outputs.py $(2) $(EQ_DIR)/inputs/netlist.v scan_out
	sed -e "s|@LIBERTY@|$(eq_lib_list)|" -e "/^hints:/d" tools/eqcheck_job.yaml > $(EQ_DIR)/job.yaml
endef

eq_run = cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1

# Simulation of the project's own checks: FILE_LIST,LOG
four_state_sim = poppy sim -f $(1) --top four_state_tb --seed 1 > $(2) 2>&1
scan_shift_sim = poppy sim -f $(1) --top scan_shift_tb --seed 1 -nospecify > $(2) 2>&1

# Testbench with extra files, for measurements outside the judged runs:
# FILE_LIST,PLUSARGS,LOG
bench_sim = poppy sim -f $(1) --timescale 1ns/1ps -Itb --top tree_verifier_tb --seed 1 $(2) > $(3) 2>&1
