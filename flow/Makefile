# Atria-PME implementation flow: make -f flow/Makefile TARGET
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(ROOT)/tools/tools.mk

FLOW := $(ROOT)/flow
BUILD := $(ROOT)/build
TILE := $(BUILD)/pme_tile
TOP := $(BUILD)/pme_top
LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

TILE_RTL ?= $(wildcard $(ROOT)/rtl/tile/*.sv) $(ROOT)/rtl/lib/pme_clock_gate.sv
TOP_RTL ?= $(wildcard $(ROOT)/rtl/top/*.sv) $(wildcard $(ROOT)/rtl/lib/*.sv)
TILE_SDC := $(ROOT)/constraints/pme_tile.sdc
TOP_SDC := $(ROOT)/constraints/pme_top.sdc
VIEW_FILES := pme_tile.lef $(foreach corner,slow typical fast,pme_tile_$(corner).lib)
TILE_PLACE_VIEWS := $(addprefix $(TILE)/views_place/,$(VIEW_FILES))
TILE_VIEWS := $(addprefix $(TILE)/views/,$(VIEW_FILES))
SRAM_LIBS := $(LIB)/fakeram_256x64.lib $(LIB)/fakeram7_256x256.lib

COMMON := $(FLOW)/common/platform.tcl
TILE_SETUP := $(COMMON) $(FLOW)/pme_tile/setup.tcl
TOP_SETUP := $(COMMON) $(FLOW)/pme_top/setup.tcl

.PHONY: all tile top tile-synth tile-equiv tile-floorplan tile-place tile-views tile-check \
	tile-cts tile-route tile-final tile-gds top-synth top-equiv top-floorplan top-place top-check \
	top-cts top-route top-final top-gds pictures ci clean FORCE
# Stage files are never removed as intermediates.
.SECONDARY:
# The tile comes first, because the top takes its routed results as built.
all: tile top
tile: tile-views $(TILE)/pme_tile.gds
top: $(TOP)/pme_top.gds $(TOP_VIEWS)

# Content stamps
# A stage reruns only when the content of an input changes, not its date. Its
# .sum file lists the checksums of the inputs, by paths from the repository,
# and is rewritten, so that its date moves, only when they differ. A clone in
# another folder therefore takes the stages built from the same files.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sed 's| $(ROOT)/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Stamps of results taken as built
# A stage that reads another level's results names them here and not as
# prerequisites. They are checksummed with its inputs, so the stage reruns
# when they change, but make never rebuilds them for it, and a missing file
# fails the stamp. The top takes the routed tile this way, because the clock
# stage's scripts are shared and a change for the top alone would otherwise
# route the tile again.
# $(call built_stamp,FILES)
define built_stamp
	@mkdir -p $(dir $@)
	@for file in $(1); do [ -f $$file ] || { echo "$@: $$file is missing; build that level first"; exit 1; }; done
	@sha256sum $(1) $(filter-out FORCE,$^) | sed 's| $(ROOT)/| |' > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Tile
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-place: $(TILE)/3_place.odb
tile-views: $(TILE_VIEWS)
tile-cts: $(TILE)/4_cts.odb
tile-route: $(TILE)/5_route.odb
tile-final: $(TILE)/6_final.odb
tile-gds: $(TILE)/pme_tile.gds

$(TILE)/1_synth.sum: $(TILE_RTL) $(TILE_SDC) $(ROOT)/tools/synth.tcl $(COMMON) FORCE
	$(stamp)
$(TILE)/1_synth.v: $(TILE)/1_synth.sum
	$(call synthesize,pme_tile,$(TILE),$(TILE_SDC),$(TILE_RTL),,rst_n)

tile-equiv: $(TILE)/1_synth.v
	$(call prove_synthesis,pme_tile,$(TILE),$(TILE_RTL),,core_clk,rst_n)

$(TILE)/2_floorplan.sum: $(TILE)/1_synth.v $(TILE_SDC) $(TILE_SETUP) $(FLOW)/pme_tile/floorplan.tcl \
		$(FLOW)/pme_tile/pdn.tcl $(FLOW)/common/scan_swap.tcl $(FLOW)/common/reports.tcl FORCE
	$(stamp)
$(TILE)/2_floorplan.odb: $(TILE)/2_floorplan.sum
	$(call place_and_route,$(FLOW)/pme_tile/floorplan.tcl,$(TILE)/2_floorplan.log)

$(TILE)/3_place.sum: $(TILE)/2_floorplan.odb $(TILE_SDC) $(TILE_SETUP) $(FLOW)/pme_tile/place.tcl \
		$(FLOW)/common/scan_stitch.tcl $(FLOW)/common/reports.tcl FORCE
	$(stamp)
$(TILE)/3_place.odb: $(TILE)/3_place.sum
	$(call place_and_route,$(FLOW)/pme_tile/place.tcl,$(TILE)/3_place.log)
$(TILE)/3_place_scan.txt: $(TILE)/3_place.odb

# Views of the placed tile serve the top's synthesis, and those of the routed
# tile its layout.
$(TILE)/views_place.sum: $(TILE)/3_place.odb $(TILE_SDC) $(TILE_SETUP) $(FLOW)/common/views.tcl FORCE
	$(stamp)
$(TILE_PLACE_VIEWS) &: $(TILE)/views_place.sum
	$(call place_and_route,$(FLOW)/common/views.tcl,$(TILE)/views_place_slow.log,LEVEL=pme_tile VIEW_STAGE=3_place VIEW_CORNER=slow)
	$(call place_and_route,$(FLOW)/common/views.tcl,$(TILE)/views_place_typical.log,LEVEL=pme_tile VIEW_STAGE=3_place VIEW_CORNER=typical)
	$(call place_and_route,$(FLOW)/common/views.tcl,$(TILE)/views_place_fast.log,LEVEL=pme_tile VIEW_STAGE=3_place VIEW_CORNER=fast)

$(TILE)/views.sum: $(TILE)/6_final.odb $(TILE_SDC) $(TILE_SETUP) $(FLOW)/common/views.tcl FORCE
	$(stamp)
$(TILE_VIEWS) &: $(TILE)/views.sum
	$(call place_and_route,$(FLOW)/common/views.tcl,$(TILE)/views_slow.log,LEVEL=pme_tile VIEW_STAGE=6_final VIEW_CORNER=slow)
	$(call place_and_route,$(FLOW)/common/views.tcl,$(TILE)/views_typical.log,LEVEL=pme_tile VIEW_STAGE=6_final VIEW_CORNER=typical)
	$(call place_and_route,$(FLOW)/common/views.tcl,$(TILE)/views_fast.log,LEVEL=pme_tile VIEW_STAGE=6_final VIEW_CORNER=fast)

tile-check: $(TILE)/3_place.odb
	$(call place_and_route,$(FLOW)/common/check.tcl,$(TILE)/3_place_check.log,LEVEL=pme_tile STAGE=3_place)
	@tail -1 $(TILE)/3_place_check.log

# Top
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb
top-cts: $(TOP)/4_cts.odb
top-route: $(TOP)/5_route.odb
top-final: $(TOP)/6_final.odb
top-gds: $(TOP)/pme_top.gds

$(TOP)/1_synth.sum: $(TOP_RTL) $(TOP_SDC) $(TILE)/views_place/pme_tile_slow.lib $(ROOT)/tools/synth.tcl $(COMMON) FORCE
	$(stamp)
$(TOP)/1_synth.v: $(TOP)/1_synth.sum
	$(call synthesize,pme_top,$(TOP),$(TOP_SDC),$(TOP_RTL),$(SRAM_LIBS) $(TILE)/views_place/pme_tile_slow.lib,core_rst_n cfg_rst_n)

top-equiv: $(TOP)/1_synth.v
	$(call prove_synthesis,pme_top,$(TOP),$(TOP_RTL),$(SRAM_LIBS) $(TILE)/views_place/pme_tile_slow.lib,core_clk cfg_clk,core_rst_n cfg_rst_n)

$(TOP)/2_floorplan.sum: $(TOP)/1_synth.v $(TOP_SDC) $(TOP_SETUP) $(FLOW)/pme_top/floorplan.tcl \
		$(FLOW)/pme_top/pdn.tcl $(FLOW)/common/scan_swap.tcl $(FLOW)/common/reports.tcl FORCE
	$(call built_stamp,$(TILE_VIEWS))
$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.sum
	$(call place_and_route,$(FLOW)/pme_top/floorplan.tcl,$(TOP)/2_floorplan.log)

$(TOP)/3_place.sum: $(TOP)/2_floorplan.odb $(TOP_SDC) $(TOP_SETUP) $(FLOW)/pme_top/place.tcl \
		$(FLOW)/pme_top/spine_cut.tcl $(FLOW)/pme_top/test_trees.tcl $(FLOW)/pme_top/spares.tcl \
		$(FLOW)/common/scan_stitch.tcl \
		$(FLOW)/common/macro_gates.tcl \
		$(TILE)/3_place_scan.txt \
		$(FLOW)/common/reports.tcl FORCE
	$(call built_stamp,$(TILE_VIEWS))
$(TOP)/3_place.odb: $(TOP)/3_place.sum
	$(call place_and_route,$(FLOW)/pme_top/place.tcl,$(TOP)/3_place.log)

top-check: $(TOP)/3_place.odb
	$(call place_and_route,$(FLOW)/common/check.tcl,$(TOP)/3_place_check.log,LEVEL=pme_top STAGE=3_place)
	@tail -1 $(TOP)/3_place_check.log

# Clock tree, routing, fill and GDS of either level
# The stage scripts are shared and take the level from LEVEL.
STAGE_INPUTS = $(ROOT)/constraints/%.sdc $(FLOW)/%/setup.tcl $(COMMON) $(FLOW)/common/reports.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)

$(BUILD)/%/4_cts.sum: $(BUILD)/%/3_place.odb $(FLOW)/common/cts.tcl $(FLOW)/common/gate_split.tcl \
		$(FLOW)/common/early_macros.tcl $(FLOW)/common/macro_gates.tcl $(FLOW)/common/port_clocks.tcl \
		$(FLOW)/common/scan_restitch.tcl $(STAGE_INPUTS) FORCE
	$(stamp)
$(BUILD)/%/4_cts.odb: $(BUILD)/%/4_cts.sum
	$(call place_and_route,$(FLOW)/common/cts.tcl,$(@D)/4_cts.log,LEVEL=$*)

$(BUILD)/%/5_route.sum: $(BUILD)/%/4_cts.odb $(FLOW)/common/route.tcl $(STAGE_INPUTS) FORCE
	$(stamp)
$(BUILD)/%/5_route.odb: $(BUILD)/%/5_route.sum
	$(call place_and_route,$(FLOW)/common/route.tcl,$(@D)/5_route.log,LEVEL=$*)

$(BUILD)/%/6_final.sum: $(BUILD)/%/5_route.odb $(FLOW)/common/final.tcl $(FLOW)/common/final_report.tcl \
		$(FLOW)/common/macro_gates.tcl $(STAGE_INPUTS) FORCE
	$(stamp)
$(BUILD)/%/6_final.odb: $(BUILD)/%/6_final.sum
	$(call place_and_route,$(FLOW)/common/final.tcl,$(@D)/6_final.log,LEVEL=$*)
	$(call place_and_route,$(FLOW)/common/final_report.tcl,$(@D)/6_final_report.log,LEVEL=$*)

# The merge is KLayout's. The top takes the tile's GDS as a block.
PLATFORM := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_LAYOUTS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SRAM_LEFS := $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram7_256x256.lef

# $(call merge_gds,LEVEL,LEF FILES,LAYOUT FILES)
define merge_gds
	@echo "GDS of $(1)"
	@klayout -zz -r $(FLOW)/common/gds.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs='$(strip $(2))' -rd layouts='$(strip $(3))' -rd def_file=$(BUILD)/$(1)/6_final.def \
	  -rd out=$@ -rd allow_empty='^fakeram' > $(BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/gds.log; exit 1; }
endef

$(TILE)/gds.sum: $(TILE)/6_final.odb $(FLOW)/common/gds.py FORCE
	$(stamp)
$(TILE)/pme_tile.gds: $(TILE)/gds.sum
	$(call merge_gds,pme_tile,$(CELL_LEFS),$(CELL_LAYOUTS))

$(TOP)/gds.sum: $(TOP)/6_final.odb $(FLOW)/common/gds.py FORCE
	$(call built_stamp,$(TILE)/pme_tile.gds)
$(TOP)/pme_top.gds: $(TOP)/gds.sum
	$(call merge_gds,pme_top,$(CELL_LEFS) $(SRAM_LEFS) $(TILE)/views/pme_tile.lef,$(CELL_LAYOUTS) $(TILE)/pme_tile.gds)

# Global-route check of the placed top
# It fails on any overflow. The bad case takes 40% of every layer's tracks
# away, and the check must fail it with overflow.
.PHONY: top-route-check top-route-check-bad top-route-check-squeezed
top-route-check: $(TOP)/3_place.odb
	$(call place_and_route,$(FLOW)/pme_top/route_check.tcl,$(TOP)/3_place_route.log)
	@tail -1 $(TOP)/3_place_route.rpt

top-route-check-squeezed: $(TOP)/3_place.odb
	$(call place_and_route,$(FLOW)/pme_top/route_check.tcl,$(TOP)/3_place_route_squeezed.log,ROUTE_CHECK_SQUEEZE=0.4)

top-route-check-bad: $(TOP)/3_place.odb
	@echo "global-route check of the placed top with 40% of its tracks taken away, which must fail"
	@rm -f $(TOP)/3_place_route_squeezed.rpt
	@if $(MAKE) -f $(FLOW)/Makefile --no-print-directory top-route-check-squeezed > /dev/null 2>&1; then \
	  echo "the global-route check passed a squeezed top"; exit 1; \
	fi
	@grep "^FAIL: overflow [1-9]" $(TOP)/3_place_route_squeezed.rpt \
	  || { echo "the global-route check failed the squeezed top without reporting its overflow"; exit 1; }

# Hand-off views
# For each level, in build/LEVEL/handoff: the GDS, the abstract LEF, Liberty
# at SS, TT and FF, the final netlist, its SPEF and the constraints of each
# mode as the final layout reads them.
TOP_VIEWS := $(addprefix $(TOP)/views/,pme_top.lef $(foreach corner,slow typical fast,pme_top_$(corner).lib))

$(TOP)/views.sum: $(TOP)/6_final.odb $(TOP_SDC) $(TOP_SETUP) $(FLOW)/common/views.tcl FORCE
	$(stamp)
$(TOP_VIEWS) &: $(TOP)/views.sum
	$(call place_and_route,$(FLOW)/common/views.tcl,$(TOP)/views_slow.log,LEVEL=pme_top VIEW_STAGE=6_final VIEW_CORNER=slow)
	$(call place_and_route,$(FLOW)/common/views.tcl,$(TOP)/views_typical.log,LEVEL=pme_top VIEW_STAGE=6_final VIEW_CORNER=typical)
	$(call place_and_route,$(FLOW)/common/views.tcl,$(TOP)/views_fast.log,LEVEL=pme_top VIEW_STAGE=6_final VIEW_CORNER=fast)

# $(call handoff,LEVEL,VIEWS)
define handoff
	@mkdir -p $(BUILD)/$(1)/handoff
	$(call place_and_route,$(FLOW)/common/write_sdc.tcl,$(BUILD)/$(1)/handoff_func.log,LEVEL=$(1) SDC_MODE=func)
	$(call place_and_route,$(FLOW)/common/write_sdc.tcl,$(BUILD)/$(1)/handoff_shift.log,LEVEL=$(1) SDC_MODE=shift)
	cp $(BUILD)/$(1)/$(1).gds $(2) $(BUILD)/$(1)/handoff/
	cp $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/handoff/$(1).v
	cp $(BUILD)/$(1)/6_final.spef $(BUILD)/$(1)/handoff/$(1).spef
	@ls $(BUILD)/$(1)/handoff
endef

.PHONY: handoff tile-handoff top-handoff
handoff: tile-handoff top-handoff
tile-handoff: $(TILE)/pme_tile.gds $(TILE_VIEWS)
	$(call handoff,pme_tile,$(TILE_VIEWS))
top-handoff: $(TOP)/pme_top.gds $(TOP_VIEWS)
	$(call handoff,pme_top,$(TOP_VIEWS))

# Pictures
# openroad draws them from the DEF files.
PICTURES := $(foreach level,$(TILE) $(TOP),$(foreach stage,2_floorplan 3_place,$(level)/$(stage).png))
pictures: $(PICTURES)

# The README's picture: the placed top, 800 pixels wide (ImageMagick)
.PHONY: doc-picture doc-route-picture
doc-picture: $(TOP)/3_place.png
	convert $< -resize 800x -colors 256 $(ROOT)/doc/images/pme_top_place.png
# The routed top with a ring round each spare group
DOC_ROUTE_IMAGE ?= $(ROOT)/doc/images/pme_top_route.png
doc-route-picture: $(TOP)/6_final.png $(FLOW)/common/spare_marks.py
	python3 $(FLOW)/common/spare_marks.py $(TOP)/6_final.def $< $(DOC_ROUTE_IMAGE)
# Congestion map of a placed top, 800 pixels wide for the documents. openroad
# routes the DEF on its own for the picture. The defaults draw this build's
# top; CONGESTION_DEF and CONGESTION_IMAGE draw another run's.
CONGESTION_DEF ?= $(TOP)/3_place.def
CONGESTION_IMAGE ?= $(ROOT)/doc/images/pme_top_congestion.png
.PHONY: doc-congestion
doc-congestion: $(CONGESTION_DEF) $(FLOW)/pme_top/congestion_picture.tcl $(TOP_SETUP)
	QT_QPA_PLATFORM=offscreen DEF=$(CONGESTION_DEF) PICTURE=$(TOP)/congestion.png \
	  openroad -threads $(THREADS) -exit -no_splash $(FLOW)/pme_top/congestion_picture.tcl \
	  > $(TOP)/congestion_picture.log 2>&1
	convert $(TOP)/congestion.png -resize 800x -colors 256 $(CONGESTION_IMAGE)

%.png: %.odb $(FLOW)/common/picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=$(notdir $(*D)) STAGE=$(notdir $*) PICTURE=$@ \
	  openroad -exit -no_splash $(FLOW)/common/picture.tcl > $*_picture.log 2>&1

# CI: the tile through placement, with its checks and its scan shift run
ci: tile-check scan-sim-tile scan-sim-bad

clean:
	rm -rf $(TILE) $(TOP)

FORCE:

# Floorplan and scan check
# The top is checked when it has been placed. The bad case is the tile with
# cost_valid moved to the north edge and one scan flop put back to its plain
# master, which also breaks its chain, and the check must fail it on all
# three counts.
FLOORPLAN_CHECK := python3 $(FLOW)/common/floorplan_check.py
BAD_TILE := $(BUILD)/floorplan_check/pme_tile_bad

.PHONY: floorplan-check floorplan-check-bad
floorplan-check: $(TILE)/3_place.odb floorplan-check-bad
	$(FLOORPLAN_CHECK) pme_tile $(TILE)/3_place.def
	@if [ -f $(TOP)/3_place.def ]; then \
	  echo "$(FLOORPLAN_CHECK) pme_top $(TOP)/3_place.def"; \
	  $(FLOORPLAN_CHECK) pme_top $(TOP)/3_place.def; \
	else \
	  echo "pme_top is not placed, so it is not checked"; \
	fi

floorplan-check-bad: $(TILE)/3_place.odb
	@mkdir -p $(dir $(BAD_TILE))
	@awk '$$1 == "DIEAREA" { top = $$8 } \
	  $$1 == "-" && $$2 == "cost_valid" { pin = 1 } \
	  pin && $$2 == "PLACED" { $$5 = top - $$5; $$7 = "S"; pin = 0 } \
	  !flop && $$1 == "-" && $$3 ~ /^SDFHx1_/ { sub(/^SDFHx1_/, "DFFHQNx1_", $$3); flop = 1 } \
	  { print }' $(TILE)/3_place.def > $(BAD_TILE).def
	@echo "floorplan check of a broken tile, which must fail"
	@if $(FLOORPLAN_CHECK) pme_tile $(BAD_TILE).def > $(BAD_TILE).txt; then \
	  cat $(BAD_TILE).txt; echo "the floorplan check passed a broken tile"; exit 1; \
	fi
	@grep "^FAIL" $(BAD_TILE).txt
	@grep -q "^FAIL pins: .*cost_valid on the north edge" $(BAD_TILE).txt \
	  && grep -q "^FAIL flops: .* 1 plain" $(BAD_TILE).txt \
	  && grep -q "^FAIL chains: .*chain [0-9]* breaks" $(BAD_TILE).txt \
	  || { echo "the floorplan check missed a fault of the broken tile"; exit 1; }

# The flow's own checks
include $(FLOW)/checks.mk

# Leakage ECO
include $(FLOW)/eco.mk

# Metal ECO of the top
include $(FLOW)/meco.mk

# Scan shift simulation
# The stitched netlists are written from the placed databases unless
# TILE_SCAN_NETLIST or TOP_SCAN_NETLIST names another, such as a routed one.
# The bad case is a copy of the tile's netlist with one flop's scan input
# moved to its predecessor's, so that one chain is a flop short.
SCAN_SIM := $(BUILD)/scan_sim
TILE_SCAN_NETLIST ?= $(TILE)/3_place.v
TOP_SCAN_NETLIST ?= $(TOP)/3_place.v
SCAN_PREPARE := python3 $(ROOT)/tb/scan_sim.py
SCAN_BENCH := $(ROOT)/tb/scan_shift.sv

.PHONY: scan-sim scan-sim-tile scan-sim-top scan-sim-bad
scan-sim: scan-sim-tile scan-sim-top scan-sim-bad

$(TILE)/3_place.v: $(TILE)/3_place.odb $(FLOW)/common/netlist.tcl
	$(call place_and_route,$(FLOW)/common/netlist.tcl,$(TILE)/3_place_netlist.log,LEVEL=pme_tile STAGE=3_place)
$(TOP)/3_place.v: $(TOP)/3_place.odb $(FLOW)/common/netlist.tcl
	$(call place_and_route,$(FLOW)/common/netlist.tcl,$(TOP)/3_place_netlist.log,LEVEL=pme_top STAGE=3_place)

scan-sim-tile: $(TILE_SCAN_NETLIST) $(TILE)/3_place_scan.txt $(SCAN_BENCH) $(ROOT)/tb/pme_tile_scan_tb.sv
	@$(SCAN_PREPARE) prepare pme_tile $(TILE_SCAN_NETLIST) $(TILE)/3_place_scan.txt $(SCAN_SIM)/pme_tile > /dev/null
	@echo "scan shift simulation of pme_tile on $(TILE_SCAN_NETLIST)"
	@$(call scan_simulate,$(SCAN_SIM)/pme_tile/run.f,pme_tile_scan_tb,$(SCAN_SIM)/pme_tile/sim.log); \
	  status=$$?; grep -E "^(chain|SCAN) " $(SCAN_SIM)/pme_tile/sim.log; \
	  [ $$status -eq 0 ] && grep -q "^SCAN PASS" $(SCAN_SIM)/pme_tile/sim.log \
	  || { tail -5 $(SCAN_SIM)/pme_tile/sim.log; echo "scan shift simulation of pme_tile failed"; exit 1; }

scan-sim-top: $(TOP_SCAN_NETLIST) $(TILE_SCAN_NETLIST) $(TOP)/3_place_scan.txt $(SCAN_BENCH) $(ROOT)/tb/pme_top_scan_tb.sv
	@$(SCAN_PREPARE) prepare pme_top $(TOP_SCAN_NETLIST) $(TOP)/3_place_scan.txt $(SCAN_SIM)/pme_top \
	  $(TILE_SCAN_NETLIST) > /dev/null
	@echo "scan shift simulation of pme_top on $(TOP_SCAN_NETLIST) with $(TILE_SCAN_NETLIST)"
	@$(call scan_simulate,$(SCAN_SIM)/pme_top/run.f,pme_top_scan_tb,$(SCAN_SIM)/pme_top/sim.log); \
	  status=$$?; grep -E "^(chain|SCAN) " $(SCAN_SIM)/pme_top/sim.log; \
	  [ $$status -eq 0 ] && grep -q "^SCAN PASS" $(SCAN_SIM)/pme_top/sim.log \
	  || { tail -5 $(SCAN_SIM)/pme_top/sim.log; echo "scan shift simulation of pme_top failed"; exit 1; }

scan-sim-bad: $(TILE_SCAN_NETLIST) $(TILE)/3_place_scan.txt $(SCAN_BENCH) $(ROOT)/tb/pme_tile_scan_tb.sv
	@mkdir -p $(SCAN_SIM)
	@$(SCAN_PREPARE) break $(TILE_SCAN_NETLIST) $(SCAN_SIM)/pme_tile_broken.v
	@$(SCAN_PREPARE) prepare pme_tile $(SCAN_SIM)/pme_tile_broken.v $(TILE)/3_place_scan.txt \
	  $(SCAN_SIM)/pme_tile_bad > /dev/null
	@echo "scan shift simulation of a broken pme_tile, which must fail"
	@if $(call scan_simulate,$(SCAN_SIM)/pme_tile_bad/run.f,pme_tile_scan_tb,$(SCAN_SIM)/pme_tile_bad/sim.log); then \
	  echo "the scan shift simulation passed a broken chain"; exit 1; \
	fi
	@grep -E "^(chain|SCAN) " $(SCAN_SIM)/pme_tile_bad/sim.log
	@[ $$(grep -c "^chain .*: FAIL" $(SCAN_SIM)/pme_tile_bad/sim.log) -eq 1 ] \
	  || { echo "the broken tile should fail on exactly one chain"; exit 1; }

# Shift-mode timing of the placed levels, a report and no check
.PHONY: shift-timing
shift-timing: $(TILE)/3_place.odb $(TOP)/3_place.odb
	$(call place_and_route,$(FLOW)/common/shift_timing.tcl,$(TILE)/3_place_shift.log,LEVEL=pme_tile STAGE=3_place)
	@head -2 $(TILE)/3_place_shift.rpt
	$(call place_and_route,$(FLOW)/common/shift_timing.tcl,$(TOP)/3_place_shift.log,LEVEL=pme_top STAGE=3_place)
	@head -2 $(TOP)/3_place_shift.rpt
