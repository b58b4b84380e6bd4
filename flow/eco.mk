# Leakage ECO of both levels, included from flow/Makefile
# The ECO reads the frozen level's routed database and writes its own in
# build/LEVEL_eco, so that the frozen stages stay as make builds them.
TILE_ECO := $(BUILD)/pme_tile_eco
TOP_ECO := $(BUILD)/pme_top_eco
ECO_SCRIPTS := $(FLOW)/eco/setup.tcl $(FLOW)/eco/leakage.tcl
TILE_ECO_VIEWS := $(addprefix $(TILE_ECO)/views/,$(VIEW_FILES))

.PHONY: eco tile-eco top-eco tile-eco-views tile-eco-gds top-eco-gds tile-eco-timing top-eco-timing

eco: tile-eco-gds tile-eco-timing top-eco-gds top-eco-timing
tile-eco: $(TILE_ECO)/6_final.odb
top-eco: $(TOP_ECO)/6_final.odb
tile-eco-views: $(TILE_ECO_VIEWS)
tile-eco-gds: $(TILE_ECO)/pme_tile.gds
top-eco-gds: $(TOP_ECO)/pme_top.gds

# ECO content stamps
# The frozen database and SPEF are taken as built, so that an ECO target
# never rebuilds a frozen stage.

# Swaps
$(TILE_ECO)/6_final.sum: $(ECO_SCRIPTS) $(TILE_SETUP) $(TILE_SDC) FORCE
	$(call built_stamp,$(TILE)/6_final.odb $(TILE)/6_final.spef)
$(TILE_ECO)/6_final.odb: $(TILE_ECO)/6_final.sum
	$(call place_and_route,$(FLOW)/eco/leakage.tcl,$(TILE_ECO)/6_final.log,LEVEL=pme_tile)
	@tail -4 $(TILE_ECO)/6_final_eco.rpt

$(TOP_ECO)/6_final.sum: $(TILE_ECO_VIEWS) $(ECO_SCRIPTS) $(TOP_SETUP) $(TOP_SDC) FORCE
	$(call built_stamp,$(TOP)/6_final.odb $(TOP)/6_final.spef)
$(TOP_ECO)/6_final.odb: $(TOP_ECO)/6_final.sum
	$(call place_and_route,$(FLOW)/eco/leakage.tcl,$(TOP_ECO)/6_final.log,LEVEL=pme_top)
	@tail -4 $(TOP_ECO)/6_final_eco.rpt

# Views of the ECO tile, one corner a session, for the top's ECO
$(TILE_ECO)/views.sum: $(TILE_ECO)/6_final.odb $(FLOW)/eco/views.tcl FORCE
	$(stamp)
$(TILE_ECO_VIEWS) &: $(TILE_ECO)/views.sum
	$(call place_and_route,$(FLOW)/eco/views.tcl,$(TILE_ECO)/views_slow.log,LEVEL=pme_tile VIEW_CORNER=slow)
	$(call place_and_route,$(FLOW)/eco/views.tcl,$(TILE_ECO)/views_typical.log,LEVEL=pme_tile VIEW_CORNER=typical)
	$(call place_and_route,$(FLOW)/eco/views.tcl,$(TILE_ECO)/views_fast.log,LEVEL=pme_tile VIEW_CORNER=fast)

# GDS through the frozen levels' merge
$(TILE_ECO)/gds.sum: $(TILE_ECO)/6_final.odb $(FLOW)/common/gds.py FORCE
	$(stamp)
$(TILE_ECO)/pme_tile.gds: $(TILE_ECO)/gds.sum
	$(call merge_gds,pme_tile_eco,$(CELL_LEFS),$(CELL_LAYOUTS))

$(TOP_ECO)/gds.sum: $(TOP_ECO)/6_final.odb $(TILE_ECO)/pme_tile.gds $(TILE_ECO_VIEWS) $(FLOW)/common/gds.py FORCE
	$(stamp)
$(TOP_ECO)/pme_top.gds: $(TOP_ECO)/gds.sum
	$(call merge_gds,pme_top_eco,$(CELL_LEFS) $(SRAM_LEFS) $(TILE_ECO)/views/pme_tile.lef,$(CELL_LAYOUTS) $(TILE_ECO)/pme_tile.gds)

# Timing before and after, in func and shift at SS and FF
# One session for each database, mode and corner, as sign-off times them.
# Any miss of the ECO database fails; the frozen figures are for comparison.
# $(call eco_timing,LEVEL)
define eco_timing
	@status=0; \
	for stage in frozen eco; do for mode in func shift; do for corner in slow fast; do \
	  log=$(BUILD)/$(1)_eco/timing_$${stage}_$${mode}_$$corner.log; \
	  LEVEL=$(1) ECO_STAGE=$$stage TIMING_MODE=$$mode TIMING_CORNER=$$corner \
	    $(call layout_command,$(FLOW)/eco/timing.tcl) > $$log 2>&1 || { tail -20 $$log; status=1; }; \
	  grep -E "^(PASS|FAIL) " $$log || { echo "FAIL $$stage $$mode $$corner: no figures in $$log"; status=1; }; \
	done; done; done; \
	cat $(BUILD)/$(1)_eco/timing_eco_*.rpt > /dev/null || status=1; \
	grep -h -E "^(PASS|FAIL) " $(BUILD)/$(1)_eco/timing_*_*_*.rpt > $(BUILD)/$(1)_eco/6_final_timing.rpt; \
	if grep -q "^FAIL eco " $(BUILD)/$(1)_eco/6_final_timing.rpt; then status=1; fi; \
	exit $$status
endef

tile-eco-timing: $(TILE_ECO)/6_final.odb
	$(call eco_timing,pme_tile)
top-eco-timing: $(TOP_ECO)/6_final.odb
	$(call eco_timing,pme_top)

# Hand-off views of the ECO levels
# As for the frozen levels, from each ECO database: GDS, LEF, Liberty at SS,
# TT and FF, netlist, SPEF, the constraints of each mode and the level's
# threshold-voltage report.
TOP_ECO_VIEWS := $(addprefix $(TOP_ECO)/views/,pme_top.lef $(foreach corner,slow typical fast,pme_top_$(corner).lib))

$(TOP_ECO)/views.sum: $(TOP_ECO)/6_final.odb $(FLOW)/eco/views.tcl FORCE
	$(stamp)
$(TOP_ECO_VIEWS) &: $(TOP_ECO)/views.sum
	$(call place_and_route,$(FLOW)/eco/views.tcl,$(TOP_ECO)/views_slow.log,LEVEL=pme_top VIEW_CORNER=slow)
	$(call place_and_route,$(FLOW)/eco/views.tcl,$(TOP_ECO)/views_typical.log,LEVEL=pme_top VIEW_CORNER=typical)
	$(call place_and_route,$(FLOW)/eco/views.tcl,$(TOP_ECO)/views_fast.log,LEVEL=pme_top VIEW_CORNER=fast)

# $(call eco_handoff,LEVEL,VIEWS)
define eco_handoff
	@mkdir -p $(BUILD)/$(1)_eco/handoff
	$(call place_and_route,$(FLOW)/common/write_sdc.tcl,$(BUILD)/$(1)_eco/handoff_func.log,LEVEL=$(1) ECO=1 SDC_MODE=func)
	$(call place_and_route,$(FLOW)/common/write_sdc.tcl,$(BUILD)/$(1)_eco/handoff_shift.log,LEVEL=$(1) ECO=1 SDC_MODE=shift)
	cp $(BUILD)/$(1)_eco/$(1).gds $(2) $(BUILD)/$(1)_eco/vt_mix.rpt $(BUILD)/$(1)_eco/handoff/
	cp $(BUILD)/$(1)_eco/6_final.v $(BUILD)/$(1)_eco/handoff/$(1).v
	cp $(BUILD)/$(1)_eco/6_final.spef $(BUILD)/$(1)_eco/handoff/$(1).spef
	@ls $(BUILD)/$(1)_eco/handoff
endef

.PHONY: eco-handoff tile-eco-handoff top-eco-handoff
eco-handoff: tile-eco-handoff top-eco-handoff
tile-eco-handoff: $(TILE_ECO)/pme_tile.gds $(TILE_ECO_VIEWS) tile-eco-vt-mix
	$(call eco_handoff,pme_tile,$(TILE_ECO_VIEWS))
top-eco-handoff: $(TOP_ECO)/pme_top.gds $(TOP_ECO_VIEWS) top-eco-vt-mix
	$(call eco_handoff,pme_top,$(TOP_ECO_VIEWS))
