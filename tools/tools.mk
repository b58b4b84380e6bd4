# Team tools as the flow calls them
# gatesyn synthesizes, laypnr places and routes. Both take THREADS threads.
THREADS ?= 8
TOOLS := $(dir $(lastword $(MAKEFILE_LIST)))

# $(call synthesize,DESIGN,RESULTS,SDC,RTL FILES,MACRO LIBERTY FILES,RESETS)
define synthesize
	@mkdir -p $(2)
	@echo "synthesis of $(1)"
	@DESIGN=$(1) RESULTS_DIR=$(2) SDC_FILE=$(3) RTL_FILES="$(strip $(4))" MACRO_LIBS="$(strip $(5))" RESETS="$(6)" \
	  THREADS=$(THREADS) gatesyn $(TOOLS)synth.tcl > $(2)/1_synth.log 2>&1 \
	  || { tail -20 $(2)/1_synth.log; exit 1; }
endef

# $(call synthesize_spares,RESULTS,TOP,RTL FILES,SDC,PARAMETERS,SPARE LIBERTY FOLDER)
# The metal ECO's logic alone, on the spare masters of the given folder
define synthesize_spares
	@mkdir -p $(1)
	@echo "synthesis of $(2) on the spare masters"
	@RESULTS_DIR=$(1) TOP=$(2) RTL_FILES="$(strip $(3))" SDC_FILE=$(4) PARAMETERS="$(5)" SPARE_LIBS=$(6) \
	  THREADS=$(THREADS) gatesyn $(TOOLS)meco_synth.tcl > $(1)/error_line_logic.log 2>&1 \
	  || { tail -20 $(1)/error_line_logic.log; exit 1; }
endef

# Steps of laypnr's own that the stage scripts call by name (hook NAME)
FLOW_HOOKS := $(abspath $(TOOLS)hooks)

# $(call place_and_route,SCRIPT,LOG,ENVIRONMENT)
define place_and_route
	@echo "$(notdir $(1)) into $(notdir $(2))"
	@$(3) FLOW_HOOKS=$(FLOW_HOOKS) laypnr -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 \
	  || { tail -20 $(2); exit 1; }
endef

# $(call prove_synthesis,DESIGN,RESULTS,RTL FILES,MACRO LIBERTY FILES,CLOCKS,RESETS)
define prove_synthesis
	@echo "equivalence of $(1)"
	@THREADS=$(THREADS) $(TOOLS)equiv.sh $(1) $(2) "$(strip $(3))" "$(strip $(4))" "$(5)" "$(6)"
endef

# $(call scan_simulate,RUN FILE,TESTBENCH,LOG)
# A shell command for the scan shift run: poppy takes the netlists, the cell
# models and the plusargs from RUN FILE, runs without specify blocks from an
# unknown state, and exits 1 on $error.
scan_simulate = cd $(dir $(1)) && poppy sim -f $(1) --top $(2) --seed 1 -nospecify \
	--threads $(THREADS) > $(3) 2>&1

# $(call prove_mutant,TOP,WORK,MUTATION,SDC,RTL FILES,MACRO LIBERTY FILES,CLOCKS,RESETS,CONSTANTS)
define prove_mutant
	@echo "mutant $(notdir $(basename $(3))) of $(1)"
	@THREADS=$(THREADS) $(TOOLS)mutant_proof.sh $(1) $(2) $(3) $(4) "$(strip $(5))" "$(strip $(6))" "$(7)" "$(8)" "$(9)"
endef

# $(call bench_simulate,FILE LIST,LOG)
# A shell command for one run of the top testbench: poppy takes the sources
# and the plusargs from FILE LIST and exits 1 on $error.
bench_simulate = poppy sim -f $(1) --top pme_tb --seed 1 --threads $(THREADS) > $(2) 2>&1

# $(call synthesis_counts,RESULTS)
# A shell command that prints the cells and registers of a synthesized netlist
# as two numbers, from the summary note of its log.
synthesis_counts = sed -n 's/^Note: \[FLOW-040\] \([0-9]*\) cells, \([0-9]*\) of them registers.*/\1 \2/p' $(1)/1_synth.log
