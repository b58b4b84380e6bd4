# The flow's own checks and their bad cases, included from flow/Makefile
include $(ROOT)/tools/checks.mk

CHECKS := $(FLOW)/checks
CHECKS_OUT := $(BUILD)/checks
TILE_LEF := $(TILE)/views/pme_tile.lef

.PHONY: own-checks own-checks-bad vt-mix vt-mix-bad

# The checks read what the build folder holds and name no stage target, so
# that none of them starts a rebuild. A missing input fails the check.
own-checks: vt-mix
own-checks-bad: vt-mix-bad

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
