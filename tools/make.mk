# Tool commands of the make flow, included by the Makefile

TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; eqcheck --version; poppy --version)

# Synthesis
SYNTHESIS_INPUTS := tools/synth.tcl
run_synthesis = gatesyn tools/synth.tcl > $(LOGS)/1_synth.log 2>&1 \
	|| { tail -n 30 $(LOGS)/1_synth.log; exit 1; }

# Layout stages, each a script of OpenROAD commands under flow/
run_layout = laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(LOGS)/$(2).log $(1) > /dev/null \
	|| { tail -n 30 $(LOGS)/$(2).log; exit 1; }

# Equivalence of a netlist with the RTL
run_equivalence = tools/eqcheck/run.sh $(1) $(2)

# Simulator of the project's own checks: {files} is a file list, {top} the bench
export SIMULATE := poppy sim -nospecify --threads 4 -f {files} --top {top}
