# The flow's own checks and their bad cases, included from flow/Makefile
include $(ROOT)/tools/checks.mk

CHECKS := $(FLOW)/checks
CHECKS_OUT := $(BUILD)/checks
TILE_LEF := $(TILE)/views/pme_tile.lef

.PHONY: own-checks own-checks-bad vt-mix vt-mix-bad vt-mix-eco vt-mix-eco-bad outline-check outline-check-bad \
	reset-x reset-x-bad reset-x-enable-bad sram-clocks-netlist sram-clocks-netlist-bad flat-netlists-place flat-timing \
	flat-timing-place flat-timing-bad flat-timing-eco flat-timing-eco-bad buffer-counts hold-buffers hold-buffers-bad \
	repair-buffers repair-buffers-bad power-groups power-groups-bad sram-power sram-power-bad

# The checks read what the build folder holds and name no stage target, so
# that none of them starts a rebuild. A missing input fails the check.
own-checks: vt-mix vt-mix-eco outline-check reset-x flat-timing flat-timing-eco sram-power spares
own-checks-bad: vt-mix-bad vt-mix-eco-bad outline-check-bad reset-x-bad reset-x-enable-bad flat-timing-bad flat-timing-eco-bad \
	sram-power-bad spares-bad

# Buffer counts
# Hold buffers by the place that they serve, and timing and slew buffers by
# the class of net that they drive, on the routed top and on the ECO top where
# it has been built. Each report is kept beside its netlist. The bad cases are
# the top with the output of its first hold buffer left open, and the top with
# one timing buffer's statement damaged.
HOLD_BUFFERS := python3 $(CHECKS)/hold_buffers.py
REPAIR_BUFFERS := python3 $(CHECKS)/repair_buffers.py
COUNT_LEVELS = $(TOP) $(patsubst %/6_final.v,%,$(wildcard $(BUILD)/pme_top_eco/6_final.v))
BAD_COUNTS := $(CHECKS_OUT)/counts_bad

buffer-counts:
	@status=0; \
	$(MAKE) -f $(FLOW)/Makefile --no-print-directory hold-buffers || status=1; \
	$(MAKE) -f $(FLOW)/Makefile --no-print-directory repair-buffers || status=1; \
	exit $$status

hold-buffers:
	@[ -f $(TOP)/6_final.v ] || { echo "FAIL read: no $(TOP)/6_final.v"; exit 1; }
	@status=0; \
	for level in $(COUNT_LEVELS); do \
	  $(HOLD_BUFFERS) $$level/6_final.v > $$level/hold_buffers.rpt || status=1; \
	  cat $$level/hold_buffers.rpt; \
	done; \
	exit $$status

repair-buffers:
	@[ -f $(TOP)/6_final.v ] || { echo "FAIL read: no $(TOP)/6_final.v"; exit 1; }
	@status=0; \
	for level in $(COUNT_LEVELS); do \
	  $(REPAIR_BUFFERS) $$level/6_final.v $$level/6_final.def > $$level/repair_buffers.rpt || status=1; \
	  cat $$level/repair_buffers.rpt; \
	done; \
	exit $$status

hold-buffers-bad:
	@[ -f $(TOP)/6_final.v ] || { echo "FAIL read: no $(TOP)/6_final.v"; exit 1; }
	@mkdir -p $(BAD_COUNTS)
	@awk '!done && $$2 ~ /^hold[0-9]+$$/ { inside = 1 } \
	  inside && sub(/\.Y\([^)]*\)/, ".Y()") { inside = 0; done = 1 } { print }' $(TOP)/6_final.v > $(BAD_COUNTS)/hold.v
	@cmp -s $(TOP)/6_final.v $(BAD_COUNTS)/hold.v && { echo "no hold buffer output was opened"; exit 1; } || true
	@echo "hold buffer count of a top whose first hold buffer drives nothing, which must fail"
	@if $(HOLD_BUFFERS) $(BAD_COUNTS)/hold.v > $(BAD_COUNTS)/hold.txt; then \
	  cat $(BAD_COUNTS)/hold.txt; echo "the hold buffer count passed a top with an open hold buffer"; exit 1; \
	fi
	@grep -q "^FAIL follow: hold[0-9]* reaches no load" $(BAD_COUNTS)/hold.txt \
	  && grep -q "^FAIL total:" $(BAD_COUNTS)/hold.txt \
	  || { cat $(BAD_COUNTS)/hold.txt; echo "the hold buffer count failed for another reason"; exit 1; }
	@grep "^FAIL" $(BAD_COUNTS)/hold.txt

# The damaged statement has lost the parenthesis before its pins.
repair-buffers-bad:
	@[ -f $(TOP)/6_final.v ] || { echo "FAIL read: no $(TOP)/6_final.v"; exit 1; }
	@mkdir -p $(BAD_COUNTS)
	@awk '!done && $$2 ~ /^rebuffer[0-9]+$$/ && sub(/ \(\./, " .") { done = 1 } { print }' \
	  $(TOP)/6_final.v > $(BAD_COUNTS)/repair.v
	@cmp -s $(TOP)/6_final.v $(BAD_COUNTS)/repair.v && { echo "no timing buffer was damaged"; exit 1; } || true
	@echo "timing and slew buffer count of a top with a damaged buffer statement, which must fail"
	@if $(REPAIR_BUFFERS) $(BAD_COUNTS)/repair.v $(TOP)/6_final.def > $(BAD_COUNTS)/repair.txt; then \
	  cat $(BAD_COUNTS)/repair.txt; echo "the timing and slew buffer count passed a damaged netlist"; exit 1; \
	fi
	@grep -q "^FAIL read: .*:[0-9]*: cannot read '[A-Za-z0-9_]* rebuffer[0-9]* \.A(" $(BAD_COUNTS)/repair.txt \
	  || { cat $(BAD_COUNTS)/repair.txt; echo "the timing and slew buffer count failed for another reason"; exit 1; }
	@grep "^FAIL" $(BAD_COUNTS)/repair.txt

# Power by group and unit
# The sign-off command's per-instance power table of the top, and of the ECO
# top where it has been signed off, beside the netlist that was signed off and
# the run's report. The bad case is the top's table with the total_w column
# renamed.
POWER_GROUPS := python3 $(CHECKS)/power_groups.py
SIGNOFF_OUT := $(BUILD)/signoff
POWER_LEVELS = pme_top $(if $(wildcard $(SIGNOFF_OUT)/pme_top_eco/power/instances.tsv),pme_top_eco)

power-groups:
	@[ -f $(SIGNOFF_OUT)/pme_top/power/instances.tsv ] \
	  || { echo "FAIL read: no $(SIGNOFF_OUT)/pme_top/power/instances.tsv"; exit 1; }
	@status=0; \
	for level in $(POWER_LEVELS); do \
	  run=$(SIGNOFF_OUT)/$$level; \
	  $(POWER_GROUPS) $$run/power/instances.tsv $(BUILD)/$$level/6_final.v $$run/report.json \
	    > $$run/power_groups.rpt || status=1; \
	  cat $$run/power_groups.rpt; \
	done; \
	exit $$status

power-groups-bad:
	@[ -f $(SIGNOFF_OUT)/pme_top/power/instances.tsv ] \
	  || { echo "FAIL read: no $(SIGNOFF_OUT)/pme_top/power/instances.tsv"; exit 1; }
	@mkdir -p $(BAD_COUNTS)
	@sed '1s/\ttotal_w$$/\ttotal_mw/' $(SIGNOFF_OUT)/pme_top/power/instances.tsv > $(BAD_COUNTS)/instances.tsv
	@cmp -s $(SIGNOFF_OUT)/pme_top/power/instances.tsv $(BAD_COUNTS)/instances.tsv \
	  && { echo "no column of the power table was renamed"; exit 1; } || true
	@echo "power groups of a table with a renamed column, which must fail"
	@if $(POWER_GROUPS) $(BAD_COUNTS)/instances.tsv $(TOP)/6_final.v $(SIGNOFF_OUT)/pme_top/report.json \
	    > $(BAD_COUNTS)/power.txt; then \
	  cat $(BAD_COUNTS)/power.txt; echo "the power groups passed a table with a renamed column"; exit 1; \
	fi
	@grep -q "^FAIL read: .*the header is .*total_mw" $(BAD_COUNTS)/power.txt \
	  || { cat $(BAD_COUNTS)/power.txt; echo "the power groups failed for another reason"; exit 1; }
	@grep "^FAIL" $(BAD_COUNTS)/power.txt

# SRAM power
# The Liberty power of the top's SRAMs in the sign-off's power table, on the
# workload at TT, must stay within SRAM_POWER_LIMIT_MW, and the table must
# hold exactly the SRAMs of SRAM_COUNTS. The bad case is the same table with
# every SRAM's power ten times over, near the ungated SRAMs of release 1.1.
SRAM_POWER := python3 $(CHECKS)/sram_power.py
SRAM_POWER_TABLE ?= $(SIGNOFF_OUT)/pme_top/power/instances.tsv
SRAM_POWER_LIMIT_MW := 25
SRAM_COUNTS := fakeram_256x64=26 fakeram7_256x256=4
BAD_SRAM_POWER := $(CHECKS_OUT)/sram_power_bad

sram-power:
	@$(SRAM_POWER) $(SRAM_POWER_TABLE) $(SRAM_POWER_LIMIT_MW) $(SRAM_COUNTS)

# awk writes the products with all their digits, so that each row's parts
# still add up to its total.
sram-power-bad:
	@[ -f $(SRAM_POWER_TABLE) ] || { echo "FAIL read: no $(SRAM_POWER_TABLE)"; exit 1; }
	@mkdir -p $(BAD_SRAM_POWER)
	@awk -F '\t' -v OFS='\t' -v CONVFMT=%.17g '$$2 ~ /^fakeram/ { for (i = 3; i <= 6; i++) $$i *= 10 } { print }' \
	  $(SRAM_POWER_TABLE) > $(BAD_SRAM_POWER)/instances.tsv
	@cmp -s $(SRAM_POWER_TABLE) $(BAD_SRAM_POWER)/instances.tsv && { echo "no SRAM row was changed"; exit 1; } || true
	@echo "SRAM power of a table with every SRAM ten times over, which must fail"
	@if $(SRAM_POWER) $(BAD_SRAM_POWER)/instances.tsv $(SRAM_POWER_LIMIT_MW) $(SRAM_COUNTS) \
	    > $(BAD_SRAM_POWER)/power.txt; then \
	  cat $(BAD_SRAM_POWER)/power.txt; echo "the SRAM power check passed SRAMs ten times over"; exit 1; \
	fi
	@grep -q "^FAIL power: 30 SRAMs draw" $(BAD_SRAM_POWER)/power.txt && ! grep -q "^FAIL \(read\|count\)" $(BAD_SRAM_POWER)/power.txt \
	  || { cat $(BAD_SRAM_POWER)/power.txt; echo "the SRAM power check failed for another reason"; exit 1; }
	@grep "^FAIL" $(BAD_SRAM_POWER)/power.txt

# Threshold-voltage mix
# Every stage DEF of both levels. The bad case is the placed tile with every
# third counted cell moved to its SLVT master.
VT_MIX := python3 $(CHECKS)/vt_mix.py --tile-lef $(TILE_LEF)
BAD_VT := $(CHECKS_OUT)/vt_mix_bad

vt-mix:
	@status=0; \
	for level in $(TILE) $(TOP); do \
	  defs=$$(ls $$level/[0-9]_*.def 2>/dev/null); \
	  if [ -z "$$defs" ]; then echo "FAIL read: no stage DEF in $$level"; status=1; fi; \
	  for def in $$defs; do $(VT_MIX) $$def || status=1; done; \
	done; \
	exit $$status

vt-mix-bad: $(TILE)/3_place.def
	@mkdir -p $(dir $(BAD_VT))
	@awk '$$1 == "COMPONENTS" { inside = 1 } $$1 == "END" && $$2 == "COMPONENTS" { inside = 0 } \
	  inside && $$1 == "-" && $$3 ~ /_ASAP7_75t_[LR]$$/ && $$3 !~ /^(TAPCELL|FILLER|DECAP)/ && ++count % 3 == 0 \
	    { sub(/_[LR]$$/, "_SL", $$3) } \
	  { print }' $< > $(BAD_VT).def
	@echo "threshold-voltage mix of a tile with a third of its cells made SLVT, which must fail"
	@if $(VT_MIX) $(BAD_VT).def > $(BAD_VT).txt; then \
	  cat $(BAD_VT).txt; echo "the threshold-voltage check passed a tile over the SLVT bar"; exit 1; \
	fi
	@grep -q "^FAIL slvt:" $(BAD_VT).txt \
	  || { cat $(BAD_VT).txt; echo "the threshold-voltage check failed for another reason"; exit 1; }
	@grep "^FAIL" $(BAD_VT).txt

# RVT floor after the leakage ECO
# The final DEF of each ECO level must hold at least 32% RVT cells, besides
# the SLVT bar, and its mix is kept as vt_mix.rpt in the ECO folder. The bad
# case is the ECO tile with three of every four counted RVT cells moved to
# their LVT masters.
RVT_FLOOR := 0.32
VT_MIX_ECO := python3 $(CHECKS)/vt_mix.py --tile-lef $(BUILD)/pme_tile_eco/views/pme_tile.lef --rvt-floor $(RVT_FLOOR)
BAD_RVT := $(CHECKS_OUT)/vt_mix_eco_bad

# $(call vt_mix_report,LEVEL)
define vt_mix_report
	@def=$(BUILD)/$(1)_eco/6_final.def; report=$(BUILD)/$(1)_eco/vt_mix.rpt; \
	if [ ! -f $$def ]; then echo "FAIL read: no ECO DEF $$def" | tee $$report; exit 1; fi; \
	$(VT_MIX_ECO) $$def > $$report; status=$$?; cat $$report; exit $$status
endef

.PHONY: tile-eco-vt-mix top-eco-vt-mix
tile-eco-vt-mix:
	$(call vt_mix_report,pme_tile)
top-eco-vt-mix:
	$(call vt_mix_report,pme_top)

vt-mix-eco:
	@status=0; \
	$(MAKE) -f $(FLOW)/Makefile --no-print-directory tile-eco-vt-mix || status=1; \
	$(MAKE) -f $(FLOW)/Makefile --no-print-directory top-eco-vt-mix || status=1; \
	exit $$status

vt-mix-eco-bad: $(BUILD)/pme_tile_eco/6_final.def
	@mkdir -p $(dir $(BAD_RVT))
	@awk '$$1 == "COMPONENTS" { inside = 1 } $$1 == "END" && $$2 == "COMPONENTS" { inside = 0 } \
	  inside && $$1 == "-" && $$3 ~ /_ASAP7_75t_R$$/ && $$3 !~ /^(TAPCELL|FILLER|DECAP)/ && ++count % 4 != 0 \
	    { sub(/_R$$/, "_L", $$3) } \
	  { print }' $< > $(BAD_RVT).def
	@echo "threshold-voltage mix of an ECO tile with three of four RVT cells made LVT, which must fail"
	@if $(VT_MIX_ECO) $(BAD_RVT).def > $(BAD_RVT).txt; then \
	  cat $(BAD_RVT).txt; echo "the threshold-voltage check passed an ECO tile under the RVT floor"; exit 1; \
	fi
	@grep -q "^FAIL rvt:" $(BAD_RVT).txt && ! grep -q "^FAIL slvt:" $(BAD_RVT).txt \
	  || { cat $(BAD_RVT).txt; echo "the threshold-voltage check failed for another reason"; exit 1; }
	@grep "^FAIL" $(BAD_RVT).txt

# Utilization, channels and aspect
# Both levels are judged on their final layout, where the clock tree, repair
# and hold buffers have added their cells. The bad cases
# are the tile with every row 10% shorter and the top with u_tile_3 moved
# 3.9 um east, which opens a 12 um channel west of it.
OUTLINE := python3 $(CHECKS)/outline.py --tile-lef $(TILE_LEF)
BAD_OUTLINE := $(CHECKS_OUT)/outline_bad

outline-check:
	@status=0; \
	$(OUTLINE) pme_tile $(TILE)/6_final.def || status=1; \
	$(OUTLINE) pme_top $(TOP)/6_final.def || status=1; \
	exit $$status

outline-check-bad: $(TILE)/2_floorplan.def $(TOP)/3_place.def
	@mkdir -p $(dir $(BAD_OUTLINE))
	@awk '$$1 == "ROW" { $$8 = int($$8 * 0.9) } { print }' $(TILE)/2_floorplan.def > $(BAD_OUTLINE)_tile.def
	@awk '$$1 == "-" && $$2 == "u_tile_3" { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) += 3900; break } } \
	  { print }' $(TOP)/3_place.def > $(BAD_OUTLINE)_top.def
	@echo "outline check of a tile with a shrunken core and of a top with a 12 um channel, which must fail"
	@if $(OUTLINE) pme_tile $(BAD_OUTLINE)_tile.def > $(BAD_OUTLINE)_tile.txt; then \
	  cat $(BAD_OUTLINE)_tile.txt; echo "the outline check passed a tile with a shrunken core"; exit 1; \
	fi
	@if $(OUTLINE) pme_top $(BAD_OUTLINE)_top.def > $(BAD_OUTLINE)_top.txt; then \
	  cat $(BAD_OUTLINE)_top.txt; echo "the outline check passed a top with a 12 um channel"; exit 1; \
	fi
	@grep "^FAIL" $(BAD_OUTLINE)_tile.txt $(BAD_OUTLINE)_top.txt
	@grep -q "^FAIL utilization:" $(BAD_OUTLINE)_tile.txt \
	  && grep -q "^FAIL channels: .*12\.[0-9]* um between u_tile_2 and u_tile_3" $(BAD_OUTLINE)_top.txt \
	  || { echo "the outline check missed a fault of the bad cases"; exit 1; }

# Four-state reset simulation
# The RTL of each level with the SRAM and clock-gate models of sim/. At the
# top, every SRAM's clock pin and ce_in are checked too. The bad cases skip
# one reset: cfg_rst_n at the top and rst_n at the tile.
RESET_X := $(CHECKS_OUT)/reset_x
SIM_MODELS := $(ROOT)/sim/ICGx1_ASAP7_75t_R.sv $(ROOT)/sim/fakeram_256x64.sv $(ROOT)/sim/fakeram7_256x256.sv
RESET_X_BENCH := $(ROOT)/tb/pme_reset_x_tb.sv $(ROOT)/tb/pme_reset_x_sram.sv
RESET_X_TOP_FILES := $(SIM_MODELS) $(sort $(TILE_RTL) $(TOP_RTL)) $(RESET_X_BENCH)
RESET_X_TILE_FILES := $(ROOT)/sim/ICGx1_ASAP7_75t_R.sv $(TILE_RTL) $(ROOT)/tb/pme_tile_reset_x_tb.sv

# $(call reset_x_run,NAME,TOP,FILES,PLUSARGS): the run's exit status is kept
define reset_x_run
	@mkdir -p $(RESET_X)
	@printf '%s\n' -I$(ROOT)/rtl/lib $(3) > $(RESET_X)/$(1).f
	@cd $(ROOT) && $(call simulate_command,$(RESET_X)/$(1).f,$(2),$(4)) > $(RESET_X)/$(1).log 2>&1; \
	  echo $$? > $(RESET_X)/$(1).status
endef

reset-x:
	$(call reset_x_run,top,pme_reset_x_tb,$(RESET_X_TOP_FILES),)
	$(call reset_x_run,tile,pme_tile_reset_x_tb,$(RESET_X_TILE_FILES),)
	@status=0; \
	for run in top tile; do \
	  echo "four-state reset run of the $$run"; \
	  grep -E "^(X:|window|samples|payload|cost|unknown|RESET_X|SRAM_X)" $(RESET_X)/$$run.log; \
	  if [ "$$(cat $(RESET_X)/$$run.status)" != 0 ] || ! grep -q "^RESET_X PASS" $(RESET_X)/$$run.log; then \
	    grep -q "^RESET_X" $(RESET_X)/$$run.log || tail -20 $(RESET_X)/$$run.log; \
	    echo "FAIL reset_x: the $$run run fails (log $(RESET_X)/$$run.log)"; status=1; \
	  fi; \
	done; \
	grep -q "^SRAM_X PASS" $(RESET_X)/top.log || { echo "FAIL reset_x: the top run has no SRAM_X PASS"; status=1; }; \
	exit $$status

reset-x-bad:
	$(call reset_x_run,top_bad,pme_reset_x_tb,$(RESET_X_TOP_FILES),+skip_reset=cfg)
	$(call reset_x_run,tile_bad,pme_tile_reset_x_tb,$(RESET_X_TILE_FILES),+skip_reset=tile)
	@echo "four-state reset runs that skip a reset, which must fail"
	@grep -E "^(unknown|RESET_X)" $(RESET_X)/top_bad.log $(RESET_X)/tile_bad.log
	@for run in top_bad tile_bad; do \
	  if [ "$$(cat $(RESET_X)/$$run.status)" = 0 ]; then echo "the $$run run passed"; exit 1; fi; \
	done
	@grep -q "^unknown output: csr_rdata" $(RESET_X)/top_bad.log \
	  && grep -q "^unknown output: cost_valid" $(RESET_X)/tile_bad.log \
	  || { echo "the reset runs failed for another reason"; exit 1; }

# The enable bad case keeps the window loader's read_enable through reset,
# where the RTL clears it, so that the 16 target lines' ce_in and gate
# enables are unknown until the first frame. The outputs stay known.
RESET_X_ENABLE_BAD := $(RESET_X)/enable_bad
RESET_X_LOADER := $(filter %/window_loader.sv,$(TOP_RTL))

reset-x-enable-bad:
	@mkdir -p $(RESET_X_ENABLE_BAD)
	@cp $(RESET_X_LOADER) $(RESET_X_ENABLE_BAD)/window_loader.sv
	@sed -i "s/read_enable <= '0;/read_enable <= read_enable;/" $(RESET_X_ENABLE_BAD)/window_loader.sv
	@[ $$(diff $(RESET_X_LOADER) $(RESET_X_ENABLE_BAD)/window_loader.sv | grep -c "^>") -eq 1 ] \
	  || { echo "the enable bad case did not change exactly one line of $(RESET_X_LOADER)"; exit 1; }
	$(call reset_x_run,top_enable_bad,pme_reset_x_tb,$(filter-out $(RESET_X_LOADER),$(RESET_X_TOP_FILES)) $(RESET_X_ENABLE_BAD)/window_loader.sv,)
	@echo "four-state reset run with the window loader's read_enable kept through reset, which must fail"
	@grep -E "^(SRAM_X unknown|SRAM_X (PASS|FAIL)|RESET_X)" $(RESET_X)/top_enable_bad.log
	@if [ "$$(cat $(RESET_X)/top_enable_bad.status)" = 0 ]; then echo "the enable bad case passed"; exit 1; fi
	@[ $$(grep -c "^SRAM_X unknown at .*\.g_target\.u_sram\.u_ram: " $(RESET_X)/top_enable_bad.log) -eq 16 ] \
	  && grep -q "^SRAM_X FAIL" $(RESET_X)/top_enable_bad.log && grep -q "^RESET_X PASS" $(RESET_X)/top_enable_bad.log \
	  || { echo "the enable bad case failed for another reason"; exit 1; }

# SRAM clock pulses on netlists
# The top testbench on each netlist of the top with the routed tile, without
# specify blocks and from an unknown state, and the clock check bound to the
# SRAM models. The bad case is the last netlist with the clock pin of row
# store SRAM 3 moved to core_clk, ahead of its gate, on the workload run.
SRAM_NETLIST_OUT := $(CHECKS_OUT)/sram_clocks
SRAM_TOP_NETLISTS ?= $(TOP)/1_synth.v $(TOP)/6_final.v
SRAM_TILE_NETLIST ?= $(TILE)/6_final.v
SRAM_NETLIST_RUNS ?= workload cases wide stress core_reset cfg_reset reset_sweep reset_random registers
NETLIST_BENCH := python3 $(CHECKS)/netlist_bench.py
SRAM_CLOCK_BENCH := $(ROOT)/tb/pme_sram_clocks.sv
SRAM_CLOCK_VERDICT := ^SRAM CLOCKS PASS: 30 SRAMs, [1-9][0-9]* SRAM cycles checked
SRAM_BAD_NETLIST := $(SRAM_NETLIST_OUT)/bad/pme_top.v

# $(call netlist_bench_run,FOLDER,RUN,TOP NETLIST): a shell command whose
# status is that of the simulator
netlist_bench_run = $(NETLIST_BENCH) $(1) $(2) $(3) $(SRAM_TILE_NETLIST) $(SRAM_CLOCK_BENCH) > /dev/null \
	&& ( $(call scan_simulate,$(1)/run.f,pme_tb,$(1)/sim.log) )

sram-clocks-netlist: $(addprefix sram-clocks-netlist-,$(SRAM_NETLIST_RUNS))

sram-clocks-netlist-%:
	@status=0; \
	for netlist in $(SRAM_TOP_NETLISTS); do \
	  folder=$(SRAM_NETLIST_OUT)/$$(basename $$netlist .v)_$*; \
	  $(call netlist_bench_run,$$folder,$*,$$netlist); result=$$?; \
	  verdict=$$(grep "^SRAM CLOCKS" $$folder/sim.log 2>/dev/null); \
	  echo "$* on $$netlist: $${verdict:-no verdict}"; \
	  grep "^SRAM_CLOCK FAULT" $$folder/sim.log 2>/dev/null | head -3; \
	  if [ $$result -ne 0 ] || ! grep -q "BENCH PASS" $$folder/sim.log || ! grep -q "$(SRAM_CLOCK_VERDICT)" $$folder/sim.log; then \
	    [ -n "$$verdict" ] || tail -5 $$folder/sim.log 2>/dev/null; \
	    echo "FAIL sram_clocks: $* on $$netlist (log $$folder/sim.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

sram-clocks-netlist-bad:
	@netlist=$(lastword $(SRAM_TOP_NETLISTS)); \
	[ -f $$netlist ] || { echo "FAIL read: no $$netlist"; exit 1; }; \
	mkdir -p $(dir $(SRAM_BAD_NETLIST)); \
	awk '$$1 == "fakeram7_256x256" && $$2 == "\\u_row_store.g_bank[3].u_sram.u_ram" { inside = 1 } \
	  inside && sub(/\.clk\([^)]*\)/, ".clk(core_clk)") { inside = 0 } { print }' $$netlist > $(SRAM_BAD_NETLIST); \
	[ $$(diff $$netlist $(SRAM_BAD_NETLIST) | grep -c "^>") -eq 1 ] \
	  || { echo "the clock pin of row store SRAM 3 was not found in $$netlist"; exit 1; }
	@echo "workload on a netlist with the clock of row store SRAM 3 ahead of its gate, which must fail"
	@if $(call netlist_bench_run,$(SRAM_NETLIST_OUT)/bad,workload,$(SRAM_BAD_NETLIST)); then \
	  grep "^SRAM CLOCKS" $(SRAM_NETLIST_OUT)/bad/sim.log; echo "the netlist bench passed a bypassed gate"; exit 1; \
	fi
	@grep -E "^(SRAM CLOCKS|SRAM_CLOCK FAULT)" $(SRAM_NETLIST_OUT)/bad/sim.log
	@grep -q "^SRAM CLOCKS FAIL: 30 of 30 SRAMs bound, 30 checked, 1 failing" $(SRAM_NETLIST_OUT)/bad/sim.log \
	  && grep -q "^SRAM_CLOCK FAULT .*u_row_store\.g_bank\[3\]\.u_sram\.u_ram: 1 clock pulses with ce_in 0" \
	    $(SRAM_NETLIST_OUT)/bad/sim.log \
	  && grep -q "BENCH PASS" $(SRAM_NETLIST_OUT)/bad/sim.log \
	  || { echo "the netlist bench failed for another reason"; exit 1; }

# Flat timing
# The routed top and tiles, at SS and FF, in func and shift, one session
# each. One extraction serves both corners; a SPEF name may hold % for a
# corner's tag (SS or FF) where a flow writes one a corner.
FLAT_OUT := $(CHECKS_OUT)/flat
FLAT_TOP_NETLIST ?= $(TOP)/6_final.v
FLAT_TILE_NETLIST ?= $(TILE)/6_final.v
FLAT_TOP_SPEF ?= $(TOP)/6_final.spef
FLAT_TILE_SPEF ?= $(TILE)/6_final.spef
FLAT_CLOCKS ?= propagated
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast

# $(call flat_sessions,NAME,TOP NETLIST,TILE NETLIST,TOP SPEF,TILE SPEF,CLOCKS,MODES,CORNERS)
# A shell loop over modes and corners whose status is 1 if any session fails.
define flat_sessions
mkdir -p $(FLAT_OUT); status=0; \
for mode in $(7); do for corner in $(8); do \
  tag=$$([ $$corner = slow ] && echo SS || echo FF); \
  run=$(FLAT_OUT)/$(1)_$${mode}_$$tag; \
  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_CLOCKS=$(6) \
  FLAT_TOP_NETLIST=$(2) FLAT_TILE_NETLIST=$(3) \
  FLAT_TOP_SPEF=$$(echo "$(4)" | sed "s/%/$$tag/") FLAT_TILE_SPEF=$$(echo "$(5)" | sed "s/%/$$tag/") \
  FLAT_REPORT=$$run.rpt $(call layout_command,$(CHECKS)/flat_timing.tcl) > $$run.log 2>&1 || status=1; \
  grep -E "^(PASS|FAIL|NOTE|flat timing|scan_en|  )" $$run.log || tail -20 $$run.log; \
  grep -q "^flat timing .*: PASS" $$run.log || status=1; \
done; done
endef

flat-timing:
	@$(call flat_sessions,final,$(FLAT_TOP_NETLIST),$(FLAT_TILE_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_TILE_SPEF),$(FLAT_CLOCKS),$(FLAT_MODES),$(FLAT_CORNERS)); \
	exit $$status

# ECO levels
# The ECO top with its twelve ECO tiles, each netlist with the SPEF that the
# ECO extracted afresh. The bad case is the same top whose tiles have every
# cell, flops and clock buffers included, moved to its RVT master, in func at
# SS, and it must fail on setup.
ECO_FLAT_TOP := $(BUILD)/pme_top_eco
ECO_FLAT_TILE := $(BUILD)/pme_tile_eco
BAD_ECO_TILE := $(FLAT_OUT)/eco_bad/pme_tile.v

flat-timing-eco:
	@$(call flat_sessions,eco,$(ECO_FLAT_TOP)/6_final.v,$(ECO_FLAT_TILE)/6_final.v,$(ECO_FLAT_TOP)/6_final.spef,$(ECO_FLAT_TILE)/6_final.spef,propagated,$(FLAT_MODES),$(FLAT_CORNERS)); \
	exit $$status

flat-timing-eco-bad:
	@mkdir -p $(dir $(BAD_ECO_TILE))
	@[ -f $(ECO_FLAT_TILE)/6_final.v ] || { echo "FAIL read: no $(ECO_FLAT_TILE)/6_final.v"; exit 1; }
	@sed -E 's/^( *[A-Za-z0-9_]+_ASAP7_75t_)(L|SL) /\1R /' $(ECO_FLAT_TILE)/6_final.v > $(BAD_ECO_TILE)
	@cmp -s $(ECO_FLAT_TILE)/6_final.v $(BAD_ECO_TILE) && { echo "no cell of the ECO tile was moved"; exit 1; } || true
	@echo "flat timing of the ECO top with every tile cell made RVT, which must fail"
	@$(call flat_sessions,eco_bad,$(ECO_FLAT_TOP)/6_final.v,$(BAD_ECO_TILE),$(ECO_FLAT_TOP)/6_final.spef,$(ECO_FLAT_TILE)/6_final.spef,propagated,func,slow); \
	if [ $$status = 0 ]; then echo "flat timing passed a top whose tiles are all RVT"; exit 1; fi; \
	grep -q "^FAIL setup func SS: worst slack -" $(FLAT_OUT)/eco_bad_func_SS.log \
	  || { echo "flat timing failed for another reason"; exit 1; }

# Trials on the placed levels
# Their netlists are written from the placed databases. Without SPEF every
# wire counts as zero; FLAT_PLACED_SPEF=estimate reads the placement
# estimates instead, which leave out the clock and scan_en nets. Clocks
# are ideal, because no tree is built yet.
FLAT_PLACED := $(FLAT_OUT)/placed
FLAT_PLACED_SPEF ?= none

flat-netlists-place:
	@mkdir -p $(FLAT_PLACED)
	@for level in pme_tile pme_top; do \
	  database=$(BUILD)/$$level/3_place.odb; \
	  [ -f $$database ] || { echo "FAIL read: no $$database"; exit 1; }; \
	  echo "netlist and estimated SPEF of $$database"; \
	  LEVEL=$$level DATABASE=$$database NETLIST=$(FLAT_PLACED)/$$level.v SPEF=$(FLAT_PLACED)/$$level.spef \
	    $(call layout_command,$(CHECKS)/placed_views.tcl) > $(FLAT_PLACED)/$$level.log 2>&1 \
	    || { tail -20 $(FLAT_PLACED)/$$level.log; exit 1; }; \
	done

flat-timing-place: flat-netlists-place
	@$(call flat_sessions,placed,$(FLAT_PLACED)/pme_top.v,$(FLAT_PLACED)/pme_tile.v,$(if $(filter estimate,$(FLAT_PLACED_SPEF)),$(FLAT_PLACED)/pme_top.spef,none),$(if $(filter estimate,$(FLAT_PLACED_SPEF)),$(FLAT_PLACED)/pme_tile.spef,none),ideal,$(FLAT_MODES),$(FLAT_CORNERS)); \
	exit $$status

# The bad case is the placed top with the clock pin of u_tile_3 left open,
# in func at SS, and it must fail on registers without a clock.
flat-timing-bad: flat-netlists-place
	@awk '/^ *pme_tile u_tile_3 / { inside = 1 } inside && sub(/\.core_clk\(core_clk\)/, ".core_clk()") { inside = 0 } \
	  { print }' $(FLAT_PLACED)/pme_top.v > $(FLAT_PLACED)/pme_top_bad.v
	@cmp -s $(FLAT_PLACED)/pme_top.v $(FLAT_PLACED)/pme_top_bad.v \
	  && { echo "the clock pin of u_tile_3 was not found"; exit 1; } || true
	@echo "flat timing of a top with the clock pin of u_tile_3 open, which must fail"
	@$(call flat_sessions,bad,$(FLAT_PLACED)/pme_top_bad.v,$(FLAT_PLACED)/pme_tile.v,none,none,ideal,func,slow); \
	if [ $$status = 0 ]; then echo "flat timing passed a top with a tile's clock open"; exit 1; fi; \
	grep -q "^FAIL clocks: [1-9][0-9]* of" $(FLAT_OUT)/bad_func_SS.log \
	  || { echo "flat timing failed for another reason"; exit 1; }

# Spare cells
# The routed top and ECO top against the specification's section Spare
# cells, with the cells that the trial mapping of the register port change
# takes. The bad case is the routed top without its unit groups, which must
# fail on the flops near the touched registers.
SPARES := python3 $(CHECKS)/spares.py --spec $(ROOT)/doc/specification.rst
SPARE_MAPPING ?= $(ROOT)/eco/trial_mapping.txt
BAD_SPARES := $(CHECKS_OUT)/spares_bad

.PHONY: spares spares-bad
spares:
	@status=0; \
	$(SPARES) --mapping $(SPARE_MAPPING) --tile-lef $(TILE_LEF) $(TOP)/6_final.def | tee $(TOP)/spares.rpt || status=1; \
	$(SPARES) --mapping $(SPARE_MAPPING) --tile-lef $(BUILD)/pme_tile_eco/views/pme_tile.lef \
	  $(BUILD)/pme_top_eco/6_final.def | tee $(BUILD)/pme_top_eco/spares.rpt || status=1; \
	exit $$status

spares-bad: $(TOP)/6_final.def $(TOP)/3_place_spares.txt
	@mkdir -p $(dir $(BAD_SPARES))
	@awk 'FNR == NR { if ($$3 == "unit") unit["spare_" $$2] = 1; next } \
	  $$1 == "COMPONENTS" { inside = 1; $$2 = "COUNT" } $$1 == "END" && $$2 == "COMPONENTS" { inside = 0 } \
	  inside && $$1 == "-" { split($$2, part, "_"); drop = (part[1] "_" part[2]) in unit } \
	  !inside || !drop { print }' $(TOP)/3_place_spares.txt $< > $(BAD_SPARES).tmp
	@count=$$(awk '$$1 == "COMPONENTS" { inside = 1; next } $$1 == "END" && $$2 == "COMPONENTS" { inside = 0 } \
	  inside && $$1 == "-" { n++ } END { print n }' $(BAD_SPARES).tmp); \
	  sed "s/^COMPONENTS COUNT ;/COMPONENTS $$count ;/" $(BAD_SPARES).tmp > $(BAD_SPARES).def
	@echo "spare cells of a top without its unit groups, which must fail"
	@if $(SPARES) --tile-lef $(TILE_LEF) $(BAD_SPARES).def > $(BAD_SPARES).txt; then \
	  cat $(BAD_SPARES).txt; echo "the spare check passed a top without its unit groups"; exit 1; \
	fi
	@grep -q "^FAIL spares: .*spare flops within" $(BAD_SPARES).txt \
	  || { cat $(BAD_SPARES).txt; echo "the spare check failed for another reason"; exit 1; }
	@grep "^FAIL" $(BAD_SPARES).txt


# Metal ECO top
# The checks of build/pme_top_meco, the ERROR_LINE change on the spares of
# the leakage ECO top, with the ECO tile. They read what the build folder
# holds and are kept apart from own-checks.
.PHONY: own-checks-meco own-checks-meco-bad scan-sim-meco scan-sim-meco-bad reset-x-meco reset-x-meco-all reset-x-meco-bad \
	flat-timing-meco vt-mix-meco spares-meco spares-meco-bad
MECO_TOP := $(BUILD)/pme_top_meco
MECO_TILE := $(BUILD)/pme_tile_eco
MECO_OUT := $(CHECKS_OUT)/meco
MECO_SPARES_REPORT := $(MECO_TOP)/spares.rpt

own-checks-meco: scan-sim-meco reset-x-meco flat-timing-meco vt-mix-meco spares-meco
own-checks-meco-bad: scan-sim-meco-bad reset-x-meco-bad spares-meco-bad

# Flat timing
# Every mode and corner, as for the leakage ECO top, whose bad case
# (flat-timing-eco-bad) stands for this one too.
flat-timing-meco:
	@$(call flat_sessions,meco,$(MECO_TOP)/6_final.v,$(MECO_TILE)/6_final.v,$(MECO_TOP)/6_final.spef,$(MECO_TILE)/6_final.spef,propagated,$(FLAT_MODES),$(FLAT_CORNERS)); \
	exit $$status

# Threshold-voltage mix
# The final DEF with the leakage ECO's bars (vt-mix-eco-bad fails the same
# script). The report goes to the check's folder, because the ECO stage keeps
# its own vt_mix.rpt beside the DEF.
vt-mix-meco:
	@mkdir -p $(MECO_OUT)
	@[ -f $(MECO_TOP)/6_final.def ] || { echo "FAIL read: no $(MECO_TOP)/6_final.def"; exit 1; }
	@$(VT_MIX_ECO) $(MECO_TOP)/6_final.def > $(MECO_OUT)/vt_mix.rpt; status=$$?; cat $(MECO_OUT)/vt_mix.rpt; exit $$status

# Spares used
# The spares that the change takes, found by their connections in the final
# DEF, counted by type against the stage's spares.rpt and the trial mapping,
# with each one's distance from the cells on its nets. The bad case is the
# same DEF with one taken inverter cut from its nets, which must fail on the
# inverter count.
SPARES_USED := python3 $(CHECKS)/spares_used.py --spec $(ROOT)/doc/specification.rst \
	--report $(MECO_SPARES_REPORT) --mapping $(SPARE_MAPPING) --tile-lef $(MECO_TILE)/views/pme_tile.lef
BAD_SPARES_USED := $(MECO_OUT)/spares_bad

spares-meco:
	@mkdir -p $(MECO_OUT)
	@$(SPARES_USED) $(MECO_TOP)/6_final.def > $(MECO_OUT)/spares.rpt; status=$$?; cat $(MECO_OUT)/spares.rpt; exit $$status

spares-meco-bad:
	@mkdir -p $(MECO_OUT)
	@[ -f $(MECO_SPARES_REPORT) ] || { echo "FAIL read: no $(MECO_SPARES_REPORT)"; exit 1; }
	@spare=$$(awk '$$1 ~ /^spare_[0-9]+_inv_[0-9]+$$/ { print $$1; exit }' $(MECO_SPARES_REPORT)); \
	[ -n "$$spare" ] || { echo "no taken inverter in $(MECO_SPARES_REPORT)"; exit 1; }; \
	awk -v spare="$$spare" '$$1 == "NETS" { inside = 1 } $$1 == "END" && $$2 == "NETS" { inside = 0 } \
	  inside { gsub("\\( " spare " [A-Z0-9]+ \\) ?", "") } { print }' $(MECO_TOP)/6_final.def > $(BAD_SPARES_USED).def; \
	[ $$(grep -c "( $$spare " $(BAD_SPARES_USED).def) -eq 0 ] && ! cmp -s $(MECO_TOP)/6_final.def $(BAD_SPARES_USED).def \
	  || { echo "$$spare was not cut from its nets"; exit 1; }; \
	echo "spares used in an ECO top with $$spare cut from its nets, which must fail"
	@if $(SPARES_USED) $(BAD_SPARES_USED).def > $(BAD_SPARES_USED).txt; then \
	  cat $(BAD_SPARES_USED).txt; echo "the spare use check passed a top with a taken inverter cut off"; exit 1; \
	fi
	@grep "^FAIL\|^  " $(BAD_SPARES_USED).txt
	@grep -q "^FAIL spares: .*47 inv used in the DEF, 48 in " $(BAD_SPARES_USED).txt \
	  && grep -q "47 inv used in the DEF, 48 in .*trial_mapping.txt" $(BAD_SPARES_USED).txt \
	  && grep -q "is listed in .* and not used in the DEF" $(BAD_SPARES_USED).txt \
	  && ! grep -q "^FAIL read" $(BAD_SPARES_USED).txt \
	  || { echo "the spare use check failed for another reason"; exit 1; }

# Scan shift simulation
# Every chain of the ECO top with the ECO tiles, against the chain lengths of
# the placed top, and every spare flop that the change takes, which must
# follow exactly one chain's scan input at a fixed position. The simulator's
# log is capped at 50 MB (ulimit) so that a run gone wrong cannot fill the
# disk. The bad case ties the scan enable of the first taken spare flop low
# in a copy of the netlist, which must fail that flop, the taken flops after
# it on its chain and that chain alone.
MECO_SCAN := $(MECO_OUT)/scan_sim
MECO_SCAN_CHAINS := $(TOP)/3_place_scan.txt
MECO_SCAN_INPUTS := $(MECO_TOP)/6_final.v $(MECO_TILE)/6_final.v $(MECO_SCAN_CHAINS) $(MECO_SPARES_REPORT)
SPARE_FLOPS := python3 $(ROOT)/tb/spare_flops.py
LOG_LIMIT_KB := 51200

# $(call meco_scan_run,FOLDER,TOP NETLIST): a shell command whose status is
# that of the simulator
meco_scan_run = $(SCAN_PREPARE) prepare pme_top $(2) $(MECO_SCAN_CHAINS) $(1) $(MECO_TILE)/6_final.v > /dev/null \
	&& $(SPARE_FLOPS) $(MECO_SPARES_REPORT) pme_top_scan_tb.dut $(1) > /dev/null \
	&& { cat $(1)/run.f; echo $(ROOT)/tb/scan_spare_check.sv; cat $(1)/spare_flops.f; } > $(1)/run_meco.f \
	&& ( ulimit -f $(LOG_LIMIT_KB); $(call scan_simulate,$(1)/run_meco.f,pme_top_scan_tb,$(1)/sim.log) )

scan-sim-meco:
	@for file in $(MECO_SCAN_INPUTS); do [ -f $$file ] || { echo "FAIL read: no $$file"; exit 1; }; done
	@echo "scan shift simulation of $(MECO_TOP)/6_final.v with $(MECO_TILE)/6_final.v"
	@$(call meco_scan_run,$(MECO_SCAN),$(MECO_TOP)/6_final.v); status=$$?; \
	flops=$$(awk '$$1 == "flop" { print $$2 }' $(MECO_SPARES_REPORT)); \
	grep -E "^(chain|SCAN|spare flop|SPARE FLOPS) " $(MECO_SCAN)/sim.log; \
	[ $$status -eq 0 ] && grep -q "^SCAN PASS" $(MECO_SCAN)/sim.log \
	  && grep -q "^SPARE FLOPS PASS: $$flops of $$flops " $(MECO_SCAN)/sim.log \
	  || { tail -5 $(MECO_SCAN)/sim.log; echo "FAIL scan_sim: the ECO top's shift run (log $(MECO_SCAN)/sim.log)"; exit 1; }

# The good run is repeated beside the bad one, because the flops that must
# fail are the tied one and those after it on its chain.
scan-sim-meco-bad:
	@for file in $(MECO_SCAN_INPUTS); do [ -f $$file ] || { echo "FAIL read: no $$file"; exit 1; }; done
	@mkdir -p $(MECO_SCAN)_bad
	@spare=$$(awk '$$1 ~ /^spare_[0-9]+_flop_[0-9]+$$/ { print $$1; exit }' $(MECO_SPARES_REPORT)); \
	awk -v spare="$$spare" '$$2 == spare { inside = 1 } inside && sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)") { inside = 0 } \
	  { print }' $(MECO_TOP)/6_final.v > $(MECO_SCAN)_bad/pme_top.v; \
	[ $$(diff $(MECO_TOP)/6_final.v $(MECO_SCAN)_bad/pme_top.v | grep -c "^>") -eq 1 ] \
	  || { echo "the scan enable of $$spare was not found"; exit 1; }; \
	echo "$$spare" > $(MECO_SCAN)_bad/spare.txt
	@$(call meco_scan_run,$(MECO_SCAN)_bad/good,$(MECO_TOP)/6_final.v) \
	  && grep -q "^SPARE FLOPS PASS" $(MECO_SCAN)_bad/good/sim.log \
	  || { echo "the good run beside the bad case fails (log $(MECO_SCAN)_bad/good/sim.log)"; exit 1; }
	@echo "scan shift simulation of the ECO top with the scan enable of $$(cat $(MECO_SCAN)_bad/spare.txt) tied low, which must fail"
	@if $(call meco_scan_run,$(MECO_SCAN)_bad,$(MECO_SCAN)_bad/pme_top.v); then \
	  echo "the scan shift simulation passed a spare flop that does not shift"; exit 1; \
	fi
	@grep -E "^(chain .*FAIL|SCAN|spare flop .*FAIL|SPARE FLOPS)" $(MECO_SCAN)_bad/sim.log
	@spare=$$(cat $(MECO_SCAN)_bad/spare.txt); \
	awk -v spare="$$spare" '/^spare flop .*: PASS$$/ { split($$3, name, ":"); chain[name[1]] = $$5 + 0; place[name[1]] = $$7 + 0 } \
	  END { for (flop in chain) if (chain[flop] == chain[spare] && place[flop] >= place[spare]) print flop; \
	    print "chain", chain[spare] }' $(MECO_SCAN)_bad/good/sim.log | sort > $(MECO_SCAN)_bad/expected.txt; \
	{ sed -n 's/^spare flop \([^:]*\):.*: FAIL$$/\1/p' $(MECO_SCAN)_bad/sim.log; \
	  sed -n 's/^chain \([0-9]*\) .*: FAIL .*/chain \1/p' $(MECO_SCAN)_bad/sim.log; } | sort > $(MECO_SCAN)_bad/failed.txt; \
	echo "expected to fail: $$(tr '\n' ' ' < $(MECO_SCAN)_bad/expected.txt)"; \
	grep -q "^$$spare$$" $(MECO_SCAN)_bad/failed.txt && cmp -s $(MECO_SCAN)_bad/expected.txt $(MECO_SCAN)_bad/failed.txt \
	  || { echo "the shift run failed for another reason (failed: $$(tr '\n' ' ' < $(MECO_SCAN)_bad/failed.txt))"; exit 1; }

# Four-state reset run of ERROR_LINE
# The ECO top's netlist with the ECO tiles, run as the netlist benches run
# (from an unknown state, without specify blocks). After both resets a read
# of ERROR_LINE through the register port must return zero, and every spare
# flop that ERROR_LINE takes must be known, except the row copies of
# line_error_row. Those hold only a row index, which matters only while
# LINE_ERROR is set, so by the specification's reset rules they keep no
# reset, and they stay unknown until the row counters load at the first
# frame. reset-x-meco-all asks for every flop and fails on those 22.
# The bad case cuts the core reset from the spares in a copy of the netlist
# (the frozen net that the stage took as rst_n, tied high on every spare
# pin), so that the 13 flops of u_error_line keep their unknown start and
# ERROR_LINE's 13 bits read unknown.
MECO_RESET_X := $(MECO_OUT)/reset_x
MECO_RESET_X_BENCH := $(ROOT)/tb/pme_error_line_reset_x_tb.sv
MECO_RESET_X_INPUTS := $(MECO_TOP)/6_final.v $(MECO_TILE)/6_final.v $(MECO_SPARES_REPORT)

# $(call meco_reset_x_run,FOLDER,TOP NETLIST): a shell command whose status
# is that of the simulator
meco_reset_x_run = $(NETLIST_BENCH) --alone $(1) reset $(2) $(MECO_TILE)/6_final.v $(MECO_RESET_X_BENCH) > /dev/null \
	&& $(SPARE_FLOPS) $(MECO_SPARES_REPORT) pme_error_line_reset_x_tb.dut $(1) > /dev/null \
	&& cat $(1)/run.f $(1)/spare_flops.f > $(1)/run_meco.f \
	&& ( ulimit -f $(LOG_LIMIT_KB); $(call scan_simulate,$(1)/run_meco.f,pme_error_line_reset_x_tb,$(1)/sim.log) )

reset-x-meco:
	@for file in $(MECO_RESET_X_INPUTS); do [ -f $$file ] || { echo "FAIL read: no $$file"; exit 1; }; done
	@echo "four-state reset run of ERROR_LINE on $(MECO_TOP)/6_final.v with $(MECO_TILE)/6_final.v"
	@$(call meco_reset_x_run,$(MECO_RESET_X),$(MECO_TOP)/6_final.v); \
	grep -E "^(resets|flops|unknown read|no csr_ack|csr_ack|ERROR_LINE)" $(MECO_RESET_X)/sim.log; \
	rows=$$(grep -c "^unknown flop [^:]*:u_line_error_row\.error_\(tgt\|ref\)_row\[[0-9]*\]: .* before the read" $(MECO_RESET_X)/sim.log); \
	others=$$(grep "^unknown flop" $(MECO_RESET_X)/sim.log | grep -vc ":u_line_error_row\.error_\(tgt\|ref\)_row\["); \
	echo "row copies unknown after reset: $$rows (index registers without reset); other flops unknown: $$others"; \
	grep -q "^ERROR_LINE reads 00000000 at " $(MECO_RESET_X)/sim.log && [ $$others -eq 0 ] \
	  && grep -q "^flops before the read: " $(MECO_RESET_X)/sim.log \
	  || { tail -5 $(MECO_RESET_X)/sim.log; echo "FAIL reset_x: the ERROR_LINE reset run (log $(MECO_RESET_X)/sim.log)"; exit 1; }

# Every flop known, the row copies included: a listed miss
reset-x-meco-all:
	@[ -f $(MECO_RESET_X)/sim.log ] || { echo "FAIL read: no $(MECO_RESET_X)/sim.log; run reset-x-meco first"; exit 1; }
	@grep -q "^ERROR_LINE_X PASS" $(MECO_RESET_X)/sim.log \
	  || { grep "^flops\|^ERROR_LINE_X" $(MECO_RESET_X)/sim.log; echo "FAIL reset_x: not every ERROR_LINE flop is known after reset"; exit 1; }

reset-x-meco-bad:
	@for file in $(MECO_RESET_X_INPUTS) $(MECO_TOP)/frozen_nets.txt; do [ -f $$file ] || { echo "FAIL read: no $$file"; exit 1; }; done
	@mkdir -p $(MECO_RESET_X)_bad
	@net=$$(awk '$$1 == "input" && $$2 == "rst_n" { print $$3 }' $(MECO_TOP)/frozen_nets.txt); \
	[ -n "$$net" ] || { echo "no rst_n in $(MECO_TOP)/frozen_nets.txt"; exit 1; }; \
	awk -v net="$$net" '$$2 ~ /^spare_[0-9]+_/ { inside = 1 } inside { gsub("\\(" net "\\)", "(1'"'"'b1)") } \
	  /;$$/ { inside = 0 } { print }' $(MECO_TOP)/6_final.v > $(MECO_RESET_X)_bad/pme_top.v; \
	cut=$$(diff $(MECO_TOP)/6_final.v $(MECO_RESET_X)_bad/pme_top.v | grep -c "^>"); \
	[ $$cut -gt 0 ] || { echo "no spare pin on $$net was found"; exit 1; }; \
	echo "four-state reset run with the core reset ($$net) cut from $$cut spare pins, which must fail"
	@if $(call meco_reset_x_run,$(MECO_RESET_X)_bad,$(MECO_RESET_X)_bad/pme_top.v); then \
	  echo "the reset run passed ERROR_LINE without its reset"; exit 1; \
	fi
	@grep -E "^(flops|unknown read|ERROR_LINE)" $(MECO_RESET_X)_bad/sim.log
	@grep "^unknown flop .*:u_error_line\..* before the read" $(MECO_RESET_X)_bad/sim.log
	@grep -q "^unknown read data: .*unknown bits 000037ff" $(MECO_RESET_X)_bad/sim.log \
	  && [ $$(grep -c "^unknown flop .*:u_error_line\..* before the read" $(MECO_RESET_X)_bad/sim.log) -eq 13 ] \
	  && grep -q "^ERROR_LINE_X FAIL" $(MECO_RESET_X)_bad/sim.log \
	  || { echo "the reset run failed for another reason"; exit 1; }
