# Metal ECO of the top (release 1.4), included from flow/Makefile
# ERROR_LINE goes onto the spare cells of the leakage ECO top, by metal alone,
# and the level is built in build/pme_top_meco. The leakage ECO's database
# and SPEF are taken as built, as the ECO targets take the frozen levels.
TOP_MECO := $(BUILD)/pme_top_meco
MECO_COPY := $(BUILD)/meco
MECO_PATCH := $(ROOT)/eco/error_line.patch
MECO_SETUP := $(TOP_SETUP) $(FLOW)/meco/setup.tcl
MECO_LOGIC_RTL := $(FLOW)/meco/error_line_logic.sv $(MECO_COPY)/rtl/top/error_line.sv \
	$(MECO_COPY)/rtl/top/line_error_row.sv
TOP_MECO_VIEWS := $(addprefix $(TOP_MECO)/views/,pme_top.lef $(foreach corner,slow typical fast,pme_top_$(corner).lib))
HELD_ROUTE_PASSES := 3

.PHONY: top-meco top-meco-rtl top-meco-logic top-meco-gds top-meco-views top-meco-timing \
	top-meco-vt-mix top-meco-handoff

top-meco: $(TOP_MECO)/6_final.odb
top-meco-logic: $(TOP_MECO)/error_line_logic.v
top-meco-gds: $(TOP_MECO)/pme_top.gds
top-meco-views: $(TOP_MECO_VIEWS)

# Patched RTL
# The patch goes onto a copy of rtl/ in build/meco, never onto rtl/ itself.
top-meco-rtl: $(MECO_COPY)/rtl/top/error_line.sv
$(MECO_COPY)/rtl/top/error_line.sv $(MECO_COPY)/rtl/top/line_error_row.sv &: $(MECO_PATCH) $(TOP_RTL)
	$(MAKE) -C $(ROOT) --no-print-directory meco-rtl

# Frozen nets, the logic's budgets and the spare masters
$(TOP_MECO)/frozen_nets.sum: $(FLOW)/meco/frozen_nets.tcl $(MECO_SETUP) $(TOP_SDC) FORCE
	$(call built_stamp,$(TOP_ECO)/6_final.odb $(TOP_ECO)/6_final.spef $(TILE_ECO_VIEWS))
$(TOP_MECO)/frozen_nets.txt: $(TOP_MECO)/frozen_nets.sum
	$(call place_and_route,$(FLOW)/meco/frozen_nets.tcl,$(TOP_MECO)/frozen_nets.log)

# Logic on the spare masters alone
$(TOP_MECO)/error_line_logic.sum: $(TOP_MECO)/frozen_nets.txt $(MECO_LOGIC_RTL) $(FLOW)/meco/spare_lib.py \
		$(ROOT)/tools/meco_synth.tcl FORCE
	$(stamp)
$(TOP_MECO)/error_line_logic.v: $(TOP_MECO)/error_line_logic.sum
	@rm -rf $(TOP_MECO)/spare_libs
	@python3 $(FLOW)/meco/spare_lib.py $(TOP_MECO)/spare_masters.txt $(TOP_MECO)/spare_libs \
	  $(wildcard $(LIB)/asap7sc7p5t_*_LVT_SS_nldm_*.lib*)
	$(call synthesize_spares,$(TOP_MECO),error_line_logic,$(MECO_LOGIC_RTL),$(TOP_MECO)/error_line_logic.sdc,$$(cat $(TOP_MECO)/error_line_logic.parameters),$(TOP_MECO)/spare_libs)

# Spares taken and connected
$(TOP_MECO)/6_1_spares.def: $(TOP_MECO)/error_line_logic.v $(FLOW)/meco/spares.tcl $(TOP_MECO)/frozen_nets.sum
	$(call place_and_route,$(FLOW)/meco/spares.tcl,$(TOP_MECO)/6_1_spares.log)
	@sed -n '1,/^nets touched/p' $(TOP_MECO)/spares.rpt

# Held route, in passes that free the held nets beside what the last one
# left; it fails if violations between nets are left after the last pass.
$(TOP_MECO)/6_2_route.def: $(TOP_MECO)/6_1_spares.def $(FLOW)/meco/held_route.tcl
	@rm -f $(TOP_MECO)/6_2_route_free.txt
	@for pass in $$(seq $(HELD_ROUTE_PASSES)); do \
	  $(call layout_command,$(FLOW)/meco/held_route.tcl) > $(TOP_MECO)/6_2_route_$$pass.log 2>&1 \
	    || { tail -20 $(TOP_MECO)/6_2_route_$$pass.log; rm -f $@; exit 1; }; \
	  grep "^held route:" $(TOP_MECO)/6_2_route_$$pass.log; \
	  if grep -q "^held route: 0 violations between nets" $(TOP_MECO)/6_2_route_$$pass.log; then exit 0; fi; \
	done; \
	rm -f $@; echo "held route: violations between nets are left after pass $(HELD_ROUTE_PASSES), the last"; exit 1

$(TOP_MECO)/6_final.def: $(TOP_MECO)/6_2_route.def $(FLOW)/meco/splice.py
	python3 $(FLOW)/meco/splice.py $(TOP_MECO)/6_1_spares.def $(TOP_MECO)/6_2_route.def \
	  $(TOP_MECO)/touched_nets.txt $@

# Database and parasitics, each from the DEF; the parasitics by OpenROAD's
# extraction (extract.tcl)
# $(call extract_def,LOG,ENVIRONMENT)
define extract_def
	@echo "extract.tcl into $(notdir $(1))"
	@$(2) openroad -threads $(THREADS) -exit -no_splash $(FLOW)/meco/extract.tcl > $(1) 2>&1 \
	  || { tail -20 $(1); exit 1; }
endef
$(TOP_MECO)/6_final.odb: $(TOP_MECO)/6_final.def $(FLOW)/meco/final.tcl $(FLOW)/meco/extract.tcl
	$(call place_and_route,$(FLOW)/meco/final.tcl,$(TOP_MECO)/6_final.log)
	$(call extract_def,$(TOP_MECO)/6_final_extract.log)

# Base from its DEF, as the timing compares it
$(TOP_MECO)/base/6_final.sum: $(FLOW)/meco/final.tcl $(FLOW)/meco/extract.tcl FORCE
	$(call built_stamp,$(TOP_ECO)/6_final.def)
$(TOP_MECO)/base/6_final.odb: $(TOP_MECO)/base/6_final.sum
	$(call place_and_route,$(FLOW)/meco/final.tcl,$(TOP_MECO)/base_final.log,MECO_DEF=$(TOP_ECO)/6_final.def)
	$(call extract_def,$(TOP_MECO)/base_extract.log,MECO_DEF=$(TOP_ECO)/6_final.def)

# GDS through the frozen levels' merge, with the ECO tile
$(TOP_MECO)/gds.sum: $(TOP_MECO)/6_final.def $(FLOW)/common/gds.py FORCE
	$(call built_stamp,$(TILE_ECO)/pme_tile.gds $(TILE_ECO)/views/pme_tile.lef)
$(TOP_MECO)/pme_top.gds: $(TOP_MECO)/gds.sum
	$(call merge_gds,pme_top_meco,$(CELL_LEFS) $(SRAM_LEFS) $(TILE_ECO)/views/pme_tile.lef,$(CELL_LAYOUTS) $(TILE_ECO)/pme_tile.gds)

# Views, one corner a session, by the leakage ECO's script
$(TOP_MECO_VIEWS) &: $(TOP_MECO)/6_final.odb $(FLOW)/eco/views.tcl
	$(call place_and_route,$(FLOW)/eco/views.tcl,$(TOP_MECO)/views_slow.log,LEVEL=pme_top ECO_RESULTS=$(TOP_MECO) VIEW_CORNER=slow)
	$(call place_and_route,$(FLOW)/eco/views.tcl,$(TOP_MECO)/views_typical.log,LEVEL=pme_top ECO_RESULTS=$(TOP_MECO) VIEW_CORNER=typical)
	$(call place_and_route,$(FLOW)/eco/views.tcl,$(TOP_MECO)/views_fast.log,LEVEL=pme_top ECO_RESULTS=$(TOP_MECO) VIEW_CORNER=fast)

# Timing in func and shift at SS and FF, one session each, of the ECO top
# and of the base, from their DEFs with OpenROAD's parasitics, and of the
# base's own database and parasitics as the leakage ECO left them (flow,
# through links). The first two run in OpenROAD's timer, which sign-off
# runs, and the flow's in the router's. Any miss of the ECO fails; the
# base's figures are for comparison.
MECO_TIMING_STAGES := meco base flow
top-meco-timing: $(TOP_MECO)/6_final.odb $(TOP_MECO)/base/6_final.odb $(FLOW)/meco/timing.tcl \
		$(FLOW)/common/level_timing.tcl
	@mkdir -p $(TOP_MECO)/flow
	@ln -sf $(TOP_ECO)/6_final.odb $(TOP_ECO)/6_final.spef $(TOP_MECO)/flow/
	@status=0; \
	for stage in $(MECO_TIMING_STAGES); do \
	  if [ $$stage = flow ]; then timer="$(call layout_command,$(FLOW)/meco/timing.tcl)"; \
	  else timer="openroad -threads $(THREADS) -exit -no_splash $(FLOW)/meco/timing.tcl"; fi; \
	  sessions=; \
	  for mode in func shift; do for corner in slow fast; do \
	    MECO_STAGE=$$stage TIMING_MODE=$$mode TIMING_CORNER=$$corner \
	      $$timer > $(TOP_MECO)/timing_$${stage}_$${mode}_$$corner.log 2>&1 & \
	    sessions="$$sessions $$!:$$mode:$$corner"; \
	  done; done; \
	  for session in $$sessions; do \
	    pid=$${session%%:*}; mode=$${session#*:}; corner=$${mode#*:}; mode=$${mode%%:*}; \
	    log=$(TOP_MECO)/timing_$${stage}_$${mode}_$$corner.log; \
	    wait $$pid || { tail -20 $$log; echo "FAIL $$stage $$mode $$corner: the session failed (log $$log)"; status=1; }; \
	    grep -E "^(PASS|FAIL) $$stage " $$log || { echo "FAIL $$stage $$mode $$corner: no figures in $$log"; status=1; }; \
	  done; \
	done; \
	cat $(foreach stage,$(MECO_TIMING_STAGES),$(TOP_MECO)/timing_$(stage)_*_*.rpt) \
	  | grep -E "^(PASS|FAIL|touched|join) " > $(TOP_MECO)/6_final_timing.rpt || status=1; \
	if ! grep -q "^PASS meco " $(TOP_MECO)/6_final_timing.rpt || grep -q "^FAIL meco " $(TOP_MECO)/6_final_timing.rpt; then status=1; fi; \
	grep "^touched" $(TOP_MECO)/6_final_timing.rpt; \
	exit $$status

# Threshold-voltage mix, with the same bars as the leakage ECO
top-meco-vt-mix: $(TOP_MECO)/6_final.def
	@$(VT_MIX_ECO) $< > $(TOP_MECO)/vt_mix.rpt; status=$$?; cat $(TOP_MECO)/vt_mix.rpt; exit $$status

# Hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the
# constraints of each mode and the threshold-voltage report
top-meco-handoff: $(TOP_MECO)/pme_top.gds $(TOP_MECO_VIEWS) top-meco-vt-mix
	@mkdir -p $(TOP_MECO)/handoff
	$(call place_and_route,$(FLOW)/common/write_sdc.tcl,$(TOP_MECO)/handoff_func.log,LEVEL=pme_top MECO=1 SDC_MODE=func)
	$(call place_and_route,$(FLOW)/common/write_sdc.tcl,$(TOP_MECO)/handoff_shift.log,LEVEL=pme_top MECO=1 SDC_MODE=shift)
	cp $(TOP_MECO)/pme_top.gds $(TOP_MECO_VIEWS) $(TOP_MECO)/vt_mix.rpt $(TOP_MECO)/handoff/
	cp $(TOP_MECO)/6_final.v $(TOP_MECO)/handoff/pme_top.v
	cp $(TOP_MECO)/6_final.spef $(TOP_MECO)/handoff/pme_top.spef
	@ls $(TOP_MECO)/handoff

# The stage's timing beside sign-off's slack check, endpoint by endpoint:
# the base against the run of pme_top-eco and the ECO top against that of
# pme_top-meco, in each mode at SS and FF, with the flow's reading of the
# base beside them. Any endpoint that the comparison shows where the stage
# and sign-off differ by more than MECO_COMPARE_LIMIT ps fails it. The bad
# case compares the flow's reading of the base, from the router's own
# extraction, which must fail.
MECO_COMPARE_LIMIT ?= 3
MECO_SIGNOFF_BASE ?= $(BUILD)/signoff/pme_top_eco
MECO_SIGNOFF ?= $(BUILD)/signoff/pme_top_meco
COMPARE_TIMING := python3 $(FLOW)/meco/compare_timing.py $(MECO_COMPARE_LIMIT)
.PHONY: top-meco-compare top-meco-compare-bad
top-meco-compare:
	@status=0; \
	for stage in base meco; do \
	  signoff=$(MECO_SIGNOFF); [ $$stage = base ] && signoff=$(MECO_SIGNOFF_BASE); \
	  for mode in func shift; do for tag in SS FF; do \
	    flow=; [ $$stage = base ] && flow=$(TOP_MECO)/endpoints_flow_$${mode}_$$tag.tsv; \
	    report=$(TOP_MECO)/compare_$${stage}_$${mode}_$$tag.txt; \
	    $(COMPARE_TIMING) $(TOP_MECO)/endpoints_$${stage}_$${mode}_$$tag.tsv $$signoff/timing/$$mode/$$tag/sta.tsv \
	      $$flow > $$report || status=1; \
	    echo "$$stage $$mode $$tag: $$(tail -1 $$report)"; \
	  done; done; \
	done; \
	exit $$status

top-meco-compare-bad:
	@echo "the flow's reading of the base beside sign-off's, which must fail"
	@if $(COMPARE_TIMING) $(TOP_MECO)/endpoints_flow_func_SS.tsv $(MECO_SIGNOFF_BASE)/timing/func/SS/sta.tsv \
	    > $(TOP_MECO)/compare_bad.txt; then \
	  tail -1 $(TOP_MECO)/compare_bad.txt; echo "the comparison passed the router's own extraction"; exit 1; \
	fi
	@tail -1 $(TOP_MECO)/compare_bad.txt
	@grep -q "^FAIL compare: .* endpoints, largest difference" $(TOP_MECO)/compare_bad.txt \
	  || { echo "the comparison failed for another reason"; exit 1; }

# The routed ECO top with a ring round each spare group and a dot on each
# spare that the change takes, 800 pixels wide for the documents, and its
# west end, where the taken spares lie, 600 pixels wide
MECO_ROUTE_IMAGE ?= $(ROOT)/doc/images/pme_top_meco_route.png
MECO_WEST_IMAGE ?= $(ROOT)/doc/images/pme_top_meco_west.png
.PHONY: doc-meco-picture
doc-meco-picture: $(TOP_MECO)/6_final.def $(FLOW)/common/picture.tcl $(FLOW)/common/spare_marks.py
	QT_QPA_PLATFORM=offscreen LEVEL=pme_top STAGE=6_final PICTURE=$(TOP_MECO)/6_final.png PICTURE_DEF=$< \
	  openroad -exit -no_splash $(FLOW)/common/picture.tcl > $(TOP_MECO)/6_final_picture.log 2>&1
	python3 $(FLOW)/common/spare_marks.py --taken $(TOP_MECO)/spares.rpt $< $(TOP_MECO)/6_final.png $(MECO_ROUTE_IMAGE)
	python3 $(FLOW)/common/spare_marks.py --taken $(TOP_MECO)/spares.rpt --area 0,80,100,180 --width 600 \
	  $< $(TOP_MECO)/6_final.png $(MECO_WEST_IMAGE)
