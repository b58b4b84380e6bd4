# Atria-PME: make test runs what CI runs; the flow's own targets are in flow/Makefile
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW := $(MAKE) -f $(ROOT)/flow/Makefile
OUT := $(ROOT)/build/signoff
PYTHON ?= python3

.PHONY: test model cases function place equiv early floorplan-check place-all views clean

test: model cases function place equiv early floorplan-check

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

clean:
	$(FLOW) clean
