# Atria-PME: make test runs what CI runs; the flow's own targets are in flow/Makefile
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW := $(MAKE) -f $(ROOT)/flow/Makefile
OUT := $(ROOT)/build/signoff
PYTHON ?= python3
include $(ROOT)/tools/tools.mk

.PHONY: test model cases function meco-rtl meco-project meco-function meco-synth meco-bench-tb meco-bench meco-bench-bad conditions conditions-bad sram-clocks sram-clocks-bad sram-clocks-netlist sram-clocks-netlist-bad sram-access sram-access-bad sram-access-enable-bad mutant-proofs mutant-proof-check mutant-proof-check-loader scope-proofs scope-proof-check place equiv early floorplan-check place-all views signoff clean

test: model cases function conditions conditions-bad sram-clocks sram-clocks-bad place equiv early floorplan-check

# Reference model and its vectors
model:
	$(PYTHON) -m pytest -q $(ROOT)/model/test_model.py

# The committed cases are generated files and must equal a fresh run
cases:
	$(PYTHON) $(ROOT)/model/make_cases.py > /dev/null
	git -C $(ROOT) diff --exit-code --stat -- tests/cases

# Testbenches, coverage and mutants on both levels
TOP_JOBS ?= 8

function:
	signoff run signoff/pme_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out $(OUT)/ci_tile_function
	signoff run signoff/pme_top.toml --only lock,design,bench,coverage,mutants -j $(TOP_JOBS) --out $(OUT)/ci_top_function

# Input conditions of the module-scope proofs, checked in every run of the
# top testbench. The sign-off bench may not bind into the design, so these
# runs are the project's own. The bad case ties the window loader's scan_en
# high, which its func-mode condition must catch.
CONDITIONS := $(ROOT)/build/conditions
BENCH_RUNS := workload cases wide stress core_reset cfg_reset reset_sweep reset_random registers
DESIGN_RTL := $(ROOT)/rtl/lib/*.sv $(ROOT)/rtl/tile/*.sv $(ROOT)/rtl/top/*.sv
BENCH_SOURCES = $(ROOT)/sim/ICGx1_ASAP7_75t_R.sv $(ROOT)/sim/fakeram_256x64.sv $(ROOT)/sim/fakeram7_256x256.sv \
	$(1) $(ROOT)/tb/formal/loader_env.sv $(ROOT)/tb/formal/patch_env.sv $(ROOT)/tb/pme_tb_source.sv \
	$(ROOT)/tb/pme_tb.sv $(ROOT)/tb/pme_tb_conditions.sv $(2)

# $(call bench_list,FILE,DESIGN RTL,RUN,MORE BENCH FILES,MORE PLUSARGS)
define bench_list
	@mkdir -p $(dir $(1))
	@{ for file in $(call BENCH_SOURCES,$(2),$(4)); do echo $$file; done; \
	  echo "+incdir+$(ROOT)/sim"; echo "+incdir+$(ROOT)/rtl/lib"; \
	  echo "+case_dir=$(ROOT)/tests/cases"; echo "+test=$(3)"; \
	  for word in $(5); do echo $$word; done; } > $(1)
endef

conditions: $(addprefix conditions-,$(BENCH_RUNS))
conditions-%:
	$(call bench_list,$(CONDITIONS)/$*.f,$(DESIGN_RTL),$*)
	@cd $(CONDITIONS) && $(call bench_simulate,$*.f,$*.log) \
	  || { tail -5 $(CONDITIONS)/$*.log; echo "conditions: $* failed"; exit 1; }
	@grep -q "BENCH PASS" $(CONDITIONS)/$*.log || { echo "conditions: $* ended without BENCH PASS"; exit 1; }
	@echo "conditions: $* passes with the input checks bound"

conditions-bad:
	@mkdir -p $(CONDITIONS)/bad_rtl
	@for file in $(ROOT)/rtl/top/*.sv; do cp $$file $(CONDITIONS)/bad_rtl/; done
	@sed -i "/window_loader u_window_loader/,/);/ s/(scan_en)/(1'b1)/" $(CONDITIONS)/bad_rtl/pme_top.sv
	@! cmp -s $(ROOT)/rtl/top/pme_top.sv $(CONDITIONS)/bad_rtl/pme_top.sv \
	  || { echo "conditions: the bad case changed nothing"; exit 1; }
	$(call bench_list,$(CONDITIONS)/bad.f,$(ROOT)/rtl/lib/*.sv $(ROOT)/rtl/tile/*.sv $(CONDITIONS)/bad_rtl/*.sv,registers)
	@echo "top bench with the window loader's scan_en tied high, which must fail"
	@if cd $(CONDITIONS) && $(call bench_simulate,bad.f,bad.log); then \
	  echo "conditions: the bench passed with a broken input condition"; exit 1; fi
	@grep -q "window loader input condition 1" $(CONDITIONS)/bad.log \
	  || { tail -5 $(CONDITIONS)/bad.log; echo "conditions: the bad case failed for another reason"; exit 1; }
	@echo "conditions: the bad case fails on the func-mode condition, as it must"

# SRAM clock pulses
# Each SRAM's clock pin must pulse in exactly the core_clk cycles in which
# its ce_in is high, checked at the macro models in every run of the top
# testbench. The bad case holds the clock gate of row store SRAM 3 open.
SRAM_CLOCKS := $(ROOT)/build/sram_clocks
SRAM_CLOCKS_BAD := $(SRAM_CLOCKS)/bad_rtl
SRAM_CLOCKS_VERDICT := ^SRAM CLOCKS PASS: 30 SRAMs, [1-9][0-9]* SRAM cycles checked

sram-clocks: $(addprefix sram-clocks-,$(BENCH_RUNS))
sram-clocks-%:
	$(call bench_list,$(SRAM_CLOCKS)/$*.f,$(DESIGN_RTL),$*,$(ROOT)/tb/pme_sram_clocks.sv)
	@cd $(SRAM_CLOCKS) && $(call bench_simulate,$*.f,$*.log); status=$$?; \
	  verdict=$$(grep "^SRAM CLOCKS" $(SRAM_CLOCKS)/$*.log); echo "$*: $${verdict:-no verdict}"; \
	  grep "^SRAM_CLOCK FAULT" $(SRAM_CLOCKS)/$*.log | head -3; \
	  [ $$status -eq 0 ] && grep -q "BENCH PASS" $(SRAM_CLOCKS)/$*.log && grep -q "$(SRAM_CLOCKS_VERDICT)" $(SRAM_CLOCKS)/$*.log \
	  || { [ -n "$$verdict" ] || tail -5 $(SRAM_CLOCKS)/$*.log; \
	       echo "sram-clocks: $* fails (log $(SRAM_CLOCKS)/$*.log)"; exit 1; }

sram-clocks-bad:
	@mkdir -p $(SRAM_CLOCKS_BAD)
	@cp $(ROOT)/rtl/lib/*.sv $(ROOT)/rtl/top/*.sv $(SRAM_CLOCKS_BAD)/
	@sed -i -e "s/^module pme_sram_256x256 (/module pme_sram_256x256 #(parameter bit HELD_OPEN = 1'b0) (/" \
	  -e "/u_gate (/,/);/ s/(enable)/(enable || HELD_OPEN)/" $(SRAM_CLOCKS_BAD)/pme_sram_256x256.sv
	@sed -i "s/pme_sram_256x256 u_sram (/pme_sram_256x256 #(.HELD_OPEN(s == 3)) u_sram (/" $(SRAM_CLOCKS_BAD)/row_store.sv
	@[ $$(grep -c HELD_OPEN $(SRAM_CLOCKS_BAD)/pme_sram_256x256.sv) -eq 2 ] \
	  && ! cmp -s $(ROOT)/rtl/top/row_store.sv $(SRAM_CLOCKS_BAD)/row_store.sv \
	  || { echo "sram-clocks: the bad case did not change the row store as it should"; exit 1; }
	$(call bench_list,$(SRAM_CLOCKS)/bad.f,$(ROOT)/rtl/tile/*.sv $(SRAM_CLOCKS_BAD)/*.sv,workload,$(ROOT)/tb/pme_sram_clocks.sv)
	@echo "top bench with the clock gate of row store SRAM 3 held open, which must fail"
	@if cd $(SRAM_CLOCKS) && $(call bench_simulate,bad.f,bad.log); then \
	  grep "^SRAM CLOCKS" $(SRAM_CLOCKS)/bad.log; echo "sram-clocks: the bench passed with a gate held open"; exit 1; fi
	@grep -E "^(SRAM CLOCKS|SRAM_CLOCK FAULT)" $(SRAM_CLOCKS)/bad.log
	@grep -q "^SRAM CLOCKS FAIL: 30 of 30 SRAMs bound, 30 checked, 1 failing" $(SRAM_CLOCKS)/bad.log \
	  && grep -q "^SRAM_CLOCK FAULT .*u_row_store\.g_bank\[3\]\.u_sram\.u_ram: 1 clock pulses with ce_in 0" $(SRAM_CLOCKS)/bad.log \
	  && grep -q "BENCH PASS" $(SRAM_CLOCKS)/bad.log \
	  || { tail -5 $(SRAM_CLOCKS)/bad.log; echo "sram-clocks: the bad case failed for another reason"; exit 1; }
	@echo "sram-clocks: the bad case fails on row store SRAM 3 alone, as it must"

# The same check on the synthesized and routed netlists of the top
sram-clocks-netlist sram-clocks-netlist-bad:
	$(FLOW) $@

# SRAM enable shares
# The stereo workload and the flow case at full rate, with every SRAM's
# enables, reads and writes counted at its macro and each read followed to
# the register that takes its word. An unused read must fall in a cycle that
# the specification allows for its SRAM group, as often as its table says.
# SRAM_POWER_TABLE may name the sign-off power table of an ungated top, whose
# clock energy then gives the SRAM power to expect with gated clocks. One bad
# case is the stereo log with one SRAM's line missing, one twice, one damaged
# and one whose read classes come short, the other a copy of the RTL with the
# row store's read_hit stuck at 1, which must fail on the row store alone.
SRAM_ACCESS := $(ROOT)/build/sram_access
SRAM_ACCESS_BENCH := $(ROOT)/tb/pme_sram_access.sv $(ROOT)/tb/pme_sram_use.sv
SRAM_ACCESS_SCRIPT := $(PYTHON) $(ROOT)/flow/checks/sram_access.py --use --spec $(ROOT)/doc/specification.rst
SRAM_POWER_TABLE ?=

SRAM_ACCESS_TEST_stereo := workload
SRAM_ACCESS_TEST_flow := cases
SRAM_ACCESS_PLUSARGS_flow := +cases=flow

$(SRAM_ACCESS)/%.log: FORCE
	$(call bench_list,$(SRAM_ACCESS)/$*.f,$(DESIGN_RTL),$(SRAM_ACCESS_TEST_$*),$(SRAM_ACCESS_BENCH),$(SRAM_ACCESS_PLUSARGS_$*))
	@cd $(SRAM_ACCESS) && $(call bench_simulate,$*.f,$*.log) \
	  || { tail -5 $@; echo "sram-access: the $* run fails"; exit 1; }

sram-access: $(SRAM_ACCESS)/stereo.log $(SRAM_ACCESS)/flow.log
	@$(SRAM_ACCESS_SCRIPT) --run stereo=$(SRAM_ACCESS)/stereo.log --run flow=$(SRAM_ACCESS)/flow.log \
	  $(if $(SRAM_POWER_TABLE),--power $(SRAM_POWER_TABLE)) > $(SRAM_ACCESS)/sram_access.rpt; \
	  status=$$?; cat $(SRAM_ACCESS)/sram_access.rpt; exit $$status

sram-access-bad:
	@[ -f $(SRAM_ACCESS)/stereo.log ] || { echo "FAIL read: no $(SRAM_ACCESS)/stereo.log (make sram-access)"; exit 1; }
	@awk '/^SRAM_ACCESS .*g_macro\[3\]\./ { next } /^SRAM_ACCESS .*g_macro\[4\]\./ { print } \
	  /^SRAM_ACCESS .*g_macro\[5\]\./ { sub(/ reads=/, " reads: ") } \
	  /^SRAM_USE .*g_bank\[0\]\./ { sub(/ frame_end=2 /, " frame_end=1 ") } { print }' \
	  $(SRAM_ACCESS)/stereo.log > $(SRAM_ACCESS)/stereo_bad.log
	@[ $$(diff $(SRAM_ACCESS)/stereo.log $(SRAM_ACCESS)/stereo_bad.log | grep -c "^[<>]") -eq 6 ] \
	  || { echo "sram-access: the bad log did not change as it should"; exit 1; }
	@echo "SRAM access count of a log with one line missing, one twice, one damaged and one with a read class short, which must fail"
	@if $(SRAM_ACCESS_SCRIPT) --run stereo=$(SRAM_ACCESS)/stereo_bad.log > $(SRAM_ACCESS)/bad.txt; then \
	  cat $(SRAM_ACCESS)/bad.txt; echo "the SRAM access count passed a broken log"; exit 1; \
	fi
	@grep "^FAIL" $(SRAM_ACCESS)/bad.txt
	@grep -q "^FAIL unparsed: .*g_macro\[5\]" $(SRAM_ACCESS)/bad.txt \
	  && grep -q "^FAIL duplicate: .*g_macro\[4\]" $(SRAM_ACCESS)/bad.txt \
	  && grep -q "^FAIL count: .* has 24 fakeram_256x64," $(SRAM_ACCESS)/bad.txt \
	  && grep -q "^FAIL use: .* u_row_store\.g_bank\[0\]\.u_sram\.u_ram has 69 unused reads and 68 in its cycle classes$$" $(SRAM_ACCESS)/bad.txt \
	  || { echo "the SRAM access count missed a fault of the bad log"; exit 1; }
	@echo "sram-access: the bad log fails on each of its faults, as it must"

SRAM_ACCESS_MUTANT := $(SRAM_ACCESS)/read_hit
SRAM_ACCESS_MUTANT_RTL := $(addprefix $(SRAM_ACCESS_MUTANT)/rtl/,lib/*.sv tile/*.sv top/*.sv)

sram-access-enable-bad:
	@rm -rf $(SRAM_ACCESS_MUTANT)
	@mkdir -p $(SRAM_ACCESS_MUTANT)
	@cp -r $(ROOT)/rtl $(SRAM_ACCESS_MUTANT)/
	@patch -s -p1 -d $(SRAM_ACCESS_MUTANT) < $(ROOT)/tb/mutants/read_hit.patch \
	  && [ $$(diff -r $(ROOT)/rtl $(SRAM_ACCESS_MUTANT)/rtl | grep -c "^[<>]") -eq 2 ] \
	  || { echo "sram-access: the read_hit mutant did not change the row store as it should"; exit 1; }
	$(call bench_list,$(SRAM_ACCESS_MUTANT)/stereo.f,$(SRAM_ACCESS_MUTANT_RTL),$(SRAM_ACCESS_TEST_stereo),$(SRAM_ACCESS_BENCH),$(SRAM_ACCESS_PLUSARGS_stereo))
	$(call bench_list,$(SRAM_ACCESS_MUTANT)/flow.f,$(SRAM_ACCESS_MUTANT_RTL),$(SRAM_ACCESS_TEST_flow),$(SRAM_ACCESS_BENCH),$(SRAM_ACCESS_PLUSARGS_flow))
	@echo "SRAM access count of the RTL with the row store's read_hit stuck at 1, which must fail"
	@cd $(SRAM_ACCESS_MUTANT) && for run in stereo flow; do \
	  $(call bench_simulate,$$run.f,$$run.log) && grep -q "BENCH PASS" $$run.log \
	  || { tail -5 $$run.log; echo "sram-access: the mutant's $$run run fails in the bench"; exit 1; }; \
	done
	@if $(SRAM_ACCESS_SCRIPT) --run stereo=$(SRAM_ACCESS_MUTANT)/stereo.log --run flow=$(SRAM_ACCESS_MUTANT)/flow.log \
	  > $(SRAM_ACCESS_MUTANT)/check.txt; then \
	  cat $(SRAM_ACCESS_MUTANT)/check.txt; echo "the SRAM access count passed the read_hit mutant"; exit 1; \
	fi
	@grep "^FAIL" $(SRAM_ACCESS_MUTANT)/check.txt
	@! grep "^FAIL" $(SRAM_ACCESS_MUTANT)/check.txt | grep -v -e "u_row_store\.g_bank\[[0-3]\]\." -e ": row store, " \
	  || { echo "the SRAM access count failed the read_hit mutant on another SRAM"; exit 1; }
	@for run in stereo flow; do \
	  for bank in 0 1 2 3; do \
	    grep -q "^FAIL unused: $$run: u_row_store\.g_bank\[$$bank\]\.u_sram\.u_ram has [1-9][0-9]* reads whose word is not used, in no allowed cycle$$" \
	      $(SRAM_ACCESS_MUTANT)/check.txt || { echo "the SRAM access count missed row store SRAM $$bank in $$run"; exit 1; }; \
	  done; \
	  grep -q "^FAIL allowed: $$run: row store, reset: 12 unused reads, 3 specified$$" $(SRAM_ACCESS_MUTANT)/check.txt \
	    || { echo "the SRAM access count missed the reset reads of the mutant in $$run"; exit 1; }; \
	done
	@echo "sram-access: the read_hit mutant fails on the row store alone, as it must"

FORCE:

# Proofs that the top's surviving mutants change no output, and a mutant of
# the ID register that must not pass as proved. These are not part of test.
MUTANTS := head_gate read_wait ring_load
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TILE_LIB := $(ROOT)/build/pme_tile/views/pme_tile_slow.lib
PROOF_RTL := $(wildcard $(ROOT)/rtl/top/*.sv) $(wildcard $(ROOT)/rtl/lib/*.sv)
PROOF_MACROS := $(NLDM)/fakeram_256x64.lib $(NLDM)/fakeram7_256x256.lib $(TILE_LIB)

mutant-proofs: $(addprefix mutant-proof-,$(MUTANTS))

mutant-proof-%: $(TILE_LIB)
	$(call prove_mutant,pme_top,$(ROOT)/build/mutants/$*,$(ROOT)/tb/mutants/$*.sed,$(ROOT)/constraints/pme_top.sdc,$(PROOF_RTL),$(PROOF_MACROS),core_clk cfg_clk,core_rst_n cfg_rst_n,scan_en=0 test_mode=0)

mutant-proof-check: $(TILE_LIB)
	@mkdir -p $(ROOT)/build/mutants
	@$(MAKE) -s -C $(ROOT) mutant-proof-bad_id > $(ROOT)/build/mutants/bad_id.log 2>&1 || true
	@grep -q "MUTANT DIFFERS" $(ROOT)/build/mutants/bad_id.log \
	  || { cat $(ROOT)/build/mutants/bad_id.log; echo "the ID register mutant was not found to differ"; exit 1; }
	@echo "the ID register mutant differs, as it must"

# The same check at the scope of the window loader alone, where the search
# is small enough to answer, on a mutant that steps px_x by two
mutant-proof-check-loader:
	@mkdir -p $(ROOT)/build/mutants
	@echo 'create_clock -name core_clk -period 0.943 [get_ports core_clk]' > $(ROOT)/build/mutants/window_loader.sdc
	@$(MAKE) -s -C $(ROOT) loader-proof-bad_px > $(ROOT)/build/mutants/bad_px.log 2>&1 || true
	@grep -q "MUTANT DIFFERS" $(ROOT)/build/mutants/bad_px.log \
	  || { cat $(ROOT)/build/mutants/bad_px.log; echo "the px_x mutant was not found to differ"; exit 1; }
	@echo "the px_x mutant differs, as it must"

loader-proof-%:
	$(call prove_mutant,window_loader,$(ROOT)/build/mutants/loader_$*,$(ROOT)/tb/mutants/$*.sed,$(ROOT)/build/mutants/window_loader.sdc,$(ROOT)/rtl/lib/pme_clock_gate.sv $(ROOT)/rtl/top/window_loader.sv,,core_clk,rst_n,scan_en=0)

# The same mutants proved at the window loader's or the reference patch's
# scope, with the top's input conditions (tb/formal/*_env.sv) as assumptions.
# head_gate takes 12 to 15 min, so these are not part of test either.
SCOPE_head_gate := loader
SCOPE_read_wait := patch
SCOPE_ring_load := loader
SCOPE_bad_pop := loader
SCOPE_bad_fetch := patch
PROOF_DEPTH ?= 4
PROOF_TIMEOUT_S ?= 1800

scope-proofs: $(addprefix scope-proof-,$(MUTANTS))

scope-proof-%:
	$(ROOT)/tb/formal/prove.sh $(SCOPE_$*) $(ROOT)/tb/mutants/$*.sed $(ROOT)/build/formal/$* $(PROOF_DEPTH) $(PROOF_TIMEOUT_S)

# Two mutants that change an output must be found to differ (about a minute)
scope-proof-check:
	@mkdir -p $(ROOT)/build/formal
	@for name in bad_pop bad_fetch; do \
	  $(MAKE) -s -C $(ROOT) scope-proof-$$name PROOF_DEPTH=16 > $(ROOT)/build/formal/$$name.out 2>&1; \
	  grep -q "MUTANT DIFFERS" $(ROOT)/build/formal/$$name.out \
	    || { cat $(ROOT)/build/formal/$$name.out; echo "$$name was not found to differ"; exit 1; }; \
	  echo "$$name differs, as it must"; \
	done

$(TILE_LIB):
	$(FLOW) tile-views

# The tile through global placement, with the flow's own checks
place:
	$(FLOW) ci

# Synthesized tile against its RTL
equiv:
	$(FLOW) tile-equiv

# Constraints and taps of every level before routing
early: place
	$(FLOW) top-synth
	signoff run signoff/pme_tile.toml --early build/pme_tile/3_place.def --out $(OUT)/ci_tile_early
	signoff run signoff/pme_top.toml --early build/pme_top/1_synth.v --out $(OUT)/ci_top_early

# Floorplan and scan targets of the placed tile, and the check's own bad case
floorplan-check: place
	$(FLOW) floorplan-check

place-all:
	$(FLOW) all

# Every level to GDS, the leakage ECO of each, the metal ECO of the top, the
# sign-off command on all five configurations, and the project's own checks
# on the routed layouts. Each step runs even when an earlier one failed, and
# the target fails if any did. A tile's run comes before its top's, because
# the top's check of its levels reads it. SIGNOFF_FLAGS=--release makes the
# runs the release runs.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
ROUTED_SCAN := TILE_SCAN_NETLIST=$(ROOT)/build/pme_tile/6_final.v TOP_SCAN_NETLIST=$(ROOT)/build/pme_top/6_final.v
SIGNOFF_LEVELS := pme_tile pme_top pme_tile_eco pme_top_eco pme_top_meco
signoff:
	@status=0; \
	$(FLOW) all handoff eco eco-handoff || status=1; \
	$(MAKE) -C $(ROOT) meco-project meco-synth meco-bench-tb || status=1; \
	$(FLOW) top-meco top-meco-handoff top-meco-timing || status=1; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(OUT)/$$level || status=1; \
	done; \
	$(FLOW) -k own-checks own-checks-bad own-checks-meco own-checks-meco-bad top-meco-compare top-meco-compare-bad \
	  || status=1; \
	$(FLOW) -k scan-sim $(ROUTED_SCAN) || status=1; \
	$(FLOW) -k sram-clocks-netlist sram-clocks-netlist-bad || status=1; \
	$(MAKE) -C $(ROOT) -k sram-access sram-access-bad sram-access-enable-bad meco-bench-bad || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a step failed or missed; see above"; fi; \
	exit $$status

# Release 1.4: ERROR_LINE as a metal ECO of the top
# eco/error_line.patch goes onto a copy of rtl/ in build/meco, never onto rtl/
# itself. build/meco is laid out as a project of its own, with design.json
# naming the patched files, so that the sign-off command's bench, coverage and
# mutants run there on the patched RTL with the locked testbench as it is.
# The lock check stays with make function, because it compares the
# repository and not the copy. The level pme_top-meco is signed off from the
# root by designs/pme_top_meco.json, whose bench is the testbench with its
# ERROR_LINE patch and runs (build/meco/bench), so that the mutant draw on
# the new logic meets a test that reads ERROR_LINE.
MECO := $(ROOT)/build/meco
MECO_PATCH := $(ROOT)/eco/error_line.patch
MECO_RTL := $(MECO)/rtl/lib/*.sv $(MECO)/rtl/tile/*.sv $(MECO)/rtl/top/*.sv
MECO_PROJECT := design.json signoff/pme_top.toml signoff/pme_top.limits.toml signoff/pending \
	doc/specification.rst model tb sim tests/cases flow/pme_top/setup.tcl constraints/pme_top.sdc

meco-rtl:
	@rm -rf $(MECO)/rtl
	@mkdir -p $(MECO)
	@cp -r $(ROOT)/rtl $(MECO)/
	@patch -p1 -N -F0 --no-backup-if-mismatch -d $(MECO) < $(MECO_PATCH) > $(MECO)/patch.log 2>&1 \
	  && ! grep -qiE "offset|fuzz|fail|ignor|reversed|malformed" $(MECO)/patch.log \
	  || { cat $(MECO)/patch.log; echo "meco-rtl: $(MECO_PATCH) does not apply cleanly to rtl/"; exit 1; }
	@cat $(MECO)/patch.log
	@yosys -q -l $(MECO)/elaborate.log -p "read_slang --no-implicit-memories $(wildcard $(ROOT)/sim/*.sv) \
	  -I $(MECO)/rtl/lib $$(echo $(MECO_RTL)) --top pme_top; hierarchy -check -top pme_top" > /dev/null \
	  && grep -q "Build succeeded: 0 errors, 0 warnings" $(MECO)/elaborate.log \
	  || { grep -iE "error|warning" $(MECO)/elaborate.log | head -20; echo "meco-rtl: the patched RTL does not elaborate cleanly"; exit 1; }
	@for tree in $(ROOT) $(MECO); do \
	  cd $$tree && verilator --lint-only -Wall -Wno-fatal --top-module pme_top -I$(ROOT)/sim -Irtl/lib \
	    $(ROOT)/sim/*.sv rtl/lib/*.sv rtl/tile/*.sv rtl/top/*.sv 2>&1 | grep "^%" | sed 's/:[0-9]*:[0-9]*:/:/' | sort; \
	done > $(MECO)/lint.txt
	@[ -s $(MECO)/lint.txt ] && ! grep -q "^%Error" $(MECO)/lint.txt && [ -z "$$(sort $(MECO)/lint.txt | uniq -u)" ] \
	  || { sort $(MECO)/lint.txt | uniq -u; echo "meco-rtl: the lint of the patched RTL differs from that of rtl/"; exit 1; }
	@echo "meco-rtl: build/meco/rtl is rtl/ with $(notdir $(MECO_PATCH)), elaborates without a warning, and lints as rtl/ does"

meco-project: meco-rtl
	@cd $(ROOT) && for path in $(MECO_PROJECT); do \
	  rm -rf $(MECO)/$$path; mkdir -p $(MECO)/$$(dirname $$path); cp -r $$path $(MECO)/$$path; done
	@cd $(MECO) && for file in $$(ls rtl/top/*.sv); do grep -q "\"$$file\"" design.json || \
	  sed -i "s|\"rtl/top/pme_top.sv\"|\"$$file\",\n    &|" design.json; done
	@cd $(MECO) && for file in $$(ls rtl/*/*.sv); do [ $$(grep -o "\"$$file\"" design.json | wc -l) -eq 1 ] \
	  || { echo "meco: design.json of the copy does not name $$file once"; exit 1; }; done

meco-function: meco-project
	cd $(MECO) && signoff run signoff/pme_top.toml --only design,bench,coverage,mutants -j $(TOP_JOBS) --out $(MECO)/function
	$(MAKE) -C $(ROOT) DESIGN_RTL="$(MECO_RTL)" CONDITIONS=$(MECO)/conditions conditions

# The patched top, synthesized as the flow synthesizes the top, is the
# reference of the ECO's equivalence check and is not laid out. The new logic
# stands in two modules of its own, which are also synthesized alone for
# their cell and register counts. The joins into read_data are not among
# them, and error_line's unused word bits come out as tie cells at its ports.
MECO_TILE_LIB ?= $(ROOT)/build/pme_tile/views_place/pme_tile_slow.lib
MECO_FILES = $(wildcard $(MECO)/rtl/lib/*.sv $(MECO)/rtl/tile/*.sv $(MECO)/rtl/top/*.sv)
MECO_UNITS := $(MECO)/units
MECO_UNIT_SDC := $(MECO_UNITS)/core_clk.sdc

meco-synth: meco-rtl
	@[ -f $(MECO_TILE_LIB) ] || { echo "meco-synth: no $(MECO_TILE_LIB); build the tile's views first"; exit 1; }
	$(call synthesize,pme_top,$(MECO)/synth,$(ROOT)/constraints/pme_top.sdc,$(MECO_FILES),$(NLDM)/fakeram_256x64.lib $(NLDM)/fakeram7_256x256.lib $(MECO_TILE_LIB),core_rst_n cfg_rst_n)
	@mkdir -p $(MECO_UNITS)
	@echo 'create_clock -name core_clk -period 0.943 [get_ports core_clk]' > $(MECO_UNIT_SDC)
	$(call synthesize,error_line,$(MECO_UNITS)/error_line,$(MECO_UNIT_SDC),$(MECO)/rtl/top/error_line.sv,,rst_n)
	$(call synthesize,line_error_row,$(MECO_UNITS)/line_error_row,$(MECO_UNIT_SDC),$(MECO)/rtl/top/line_error_row.sv,,)
	@cd $(MECO_UNITS) && for unit in error_line line_error_row; do \
	  counts=$$($(call synthesis_counts,$$unit)); \
	  [ $$(echo $$counts | wc -w) -eq 2 ] || { echo "meco-synth: no cell and register count for $$unit"; exit 1; }; \
	  set -- $$counts; echo "$$unit: $$1 cells, $$2 registers"; grep -E "^ +[0-9]+ +[0-9.]+ +[A-Z]" $$unit/synth_cells.txt; \
	done > new_logic.txt
	@cat $(MECO_UNITS)/new_logic.txt
	@echo "meco-synth: the patched top is $(MECO)/synth/1_synth.v, the new logic's counts are in $(MECO_UNITS)/new_logic.txt"

# ERROR_LINE cases of the metal ECO level. eco/error_line_tb.patch goes onto
# a copy of tb/ in build/meco/bench, and the patched bench runs its two
# ERROR_LINE runs and the nine runs of the bench on the patched RTL, with the
# input checks bound. Each mutant in eco/mutants changes the ERROR_LINE logic
# of a copy of that RTL and must make a run fail with the message on the
# second line of its patch.
MECO_BENCH := $(MECO)/bench
MECO_TB_PATCH := $(ROOT)/eco/error_line_tb.patch
MECO_BENCH_RUNS := error_line error_line_tall $(BENCH_RUNS)
MECO_MUTANTS := $(basename $(notdir $(wildcard $(ROOT)/eco/mutants/*.patch)))

# $(call meco_list,FILE,RTL FOLDER,RUN) is a shell command that writes the
# run's file list for the patched bench
meco_list = { for file in $(ROOT)/sim/ICGx1_ASAP7_75t_R.sv $(ROOT)/sim/fakeram_256x64.sv \
	  $(ROOT)/sim/fakeram7_256x256.sv $(2)/lib/*.sv $(2)/tile/*.sv $(2)/top/*.sv $(ROOT)/tb/formal/loader_env.sv \
	  $(ROOT)/tb/formal/patch_env.sv $(MECO_BENCH)/tb/pme_tb_source.sv $(MECO_BENCH)/tb/pme_tb.sv \
	  $(MECO_BENCH)/tb/pme_tb_conditions.sv; do echo $$file; done; \
	echo "+incdir+$(ROOT)/sim"; echo "+incdir+$(2)/lib"; echo "+case_dir=$(ROOT)/tests/cases"; \
	echo "+test=$(3)"; } > $(1)

meco-bench-tb: meco-rtl
	@rm -rf $(MECO_BENCH)/tb
	@mkdir -p $(MECO_BENCH)
	@cp -r $(ROOT)/tb $(MECO_BENCH)/
	@patch -p1 -N -F0 --no-backup-if-mismatch -d $(MECO_BENCH) < $(MECO_TB_PATCH) > $(MECO_BENCH)/patch.log 2>&1 \
	  && ! grep -qiE "offset|fuzz|fail|ignor|reversed|malformed" $(MECO_BENCH)/patch.log \
	  || { cat $(MECO_BENCH)/patch.log; echo "meco-bench: $(notdir $(MECO_TB_PATCH)) does not apply cleanly to tb/"; exit 1; }

meco-bench: $(addprefix meco-bench-,$(MECO_BENCH_RUNS))
	@echo "meco-bench: the ERROR_LINE runs and the nine bench runs pass on the patched RTL"

$(addprefix meco-bench-,$(MECO_BENCH_RUNS)): meco-bench-%: meco-bench-tb
	@$(call meco_list,$(MECO_BENCH)/$*.f,$(MECO)/rtl,$*)
	@cd $(MECO_BENCH) && start=$$(date +%s); $(call bench_simulate,$*.f,$*.log); status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  [ $$status -eq 0 ] && grep -q "BENCH PASS" $*.log \
	  || { tail -5 $*.log; echo "meco-bench: $* fails on the patched RTL (log $(MECO_BENCH)/$*.log)"; exit 1; }; \
	  echo "meco-bench: $* passes in $$seconds s"

meco-bench-bad: $(addprefix meco-mutant-,$(MECO_MUTANTS))
	@echo "meco-bench-bad: the ERROR_LINE runs fail on each of the $(words $(MECO_MUTANTS)) mutants as they must"

# A mutant is killed only by the failure that its patch names, so that one
# failing for another reason, or not compiling, is not taken as killed.
$(addprefix meco-mutant-,$(MECO_MUTANTS)): meco-mutant-%: meco-bench
	@rm -rf $(MECO)/mutants/$*
	@mkdir -p $(MECO)/mutants/$*
	@cp -r $(MECO)/rtl $(MECO)/mutants/$*/
	@patch -p1 -N -F0 --no-backup-if-mismatch -d $(MECO)/mutants/$* < $(ROOT)/eco/mutants/$*.patch \
	  > $(MECO)/mutants/$*/patch.log 2>&1 \
	  && ! grep -qiE "offset|fuzz|fail|ignor|reversed|malformed" $(MECO)/mutants/$*/patch.log \
	  && [ $$(diff -rq $(MECO)/rtl $(MECO)/mutants/$*/rtl | wc -l) -eq 1 ] \
	  || { cat $(MECO)/mutants/$*/patch.log; echo "meco-bench-bad: mutant $* does not change exactly one file of the patched RTL"; exit 1; }
	@expected="$$(sed -n '2s/^Fails: //p' $(ROOT)/eco/mutants/$*.patch)"; \
	  [ -n "$$expected" ] || { echo "meco-bench-bad: mutant $* names no failure on its second line"; exit 1; }; \
	  cd $(MECO)/mutants/$* && for run in error_line error_line_tall; do \
	    $(call meco_list,$$run.f,$(MECO)/mutants/$*/rtl,$$run); \
	    if $(call bench_simulate,$$run.f,$$run.log); then continue; fi; \
	    found=$$(grep -m1 -A1 "^BENCH FAIL" $$run.log | tail -1); \
	    case "$$found" in *"$$expected"*) echo "mutant $*: $$run fails, $${found#*pme_tb.sv:[0-9]*: }"; exit 0;; esac; \
	    tail -5 $$run.log; echo "meco-bench-bad: mutant $* fails $$run for another reason"; exit 1; \
	  done; \
	  echo "meco-bench-bad: mutant $* survives both ERROR_LINE runs"; exit 1

clean:
	$(FLOW) clean
