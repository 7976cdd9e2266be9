# ============================================================================
# Makefile
# Bulldog-VAR build, test and sign-off entry points
# ============================================================================

PYTHON    ?= python3
TILE_CORES ?= 0-7
TOP_CORES  ?= 7-14

TILE_MAKE = $(MAKE) --no-print-directory -C flow/resolver_tile CORE_LIST=$(TILE_CORES)
TOP_MAKE  = $(MAKE) --no-print-directory -C flow/bulldog_var CORE_LIST=$(TOP_CORES)

TILE_RESULTS = build/resolver_tile/results/ihp-sg13g2/resolver_tile/base
TOP_RESULTS  = build/bulldog_var/results/ihp-sg13g2/bulldog_var/base

.PHONY: test model-test cases function tile-synth tile-place tile-gds tile-signoff tile-ci tile-check \
        tile-early top-views top-synth top-place top-check top-early latency signoff release clean

# ============================================================================
# Continuous integration
# ============================================================================

test:
	bash scripts/run_ci_checks.sh

# ============================================================================
# Model, cases and bench
# ============================================================================

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py tests/test_model_tie.py

cases:
	$(PYTHON) model/generate_cases.py

function:
	signoff run signoff/bulldog_var.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

latency:
	bash tests/reduction_latency/run.sh

# ============================================================================
# Tile
# ============================================================================

tile-synth:
	$(TILE_MAKE) synth

tile-place:
	$(TILE_MAKE) place

tile-gds:
	$(TILE_MAKE) finish

tile-signoff: tile-gds
	signoff run signoff/resolver_tile.toml -j 8
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(TILE_RESULTS)/6_final.v --top resolver_tile \
	  --hold scan_en=1 --hold rst_core_n=1
	bash scripts/four_state_sim.sh --netlist $(TILE_RESULTS)/6_final.v --top resolver_tile \
	  --clock clk_core=7.519 --reset rst_core_n --hold scan_en=0

tile-ci:
	$(TILE_MAKE) ci

tile-check:
	$(TILE_MAKE) check

tile-early:
	signoff run signoff/resolver_tile.toml --early $(TILE_RESULTS)/3_place.odb --out build/signoff/resolver_tile.early

# ============================================================================
# Top
# ============================================================================

top-views:
	$(TOP_MAKE) tile_views

top-synth: top-views
	$(TOP_MAKE) synth

top-place: top-views
	$(TOP_MAKE) place

top-check:
	$(TOP_MAKE) check

top-early:
	signoff run signoff/bulldog_var.toml --early $(TOP_RESULTS)/3_place.odb --out build/signoff/bulldog_var.early

# ============================================================================
# Sign-off of both levels
# ============================================================================

# Rebuilds the tile and the top to GDS, runs the sign-off command on each
# and the project's own checks. It takes a few hours.
signoff:
	bash scripts/run_signoff.sh

# Release with the release bars at both levels
release:
	SIGNOFF_RELEASE=1 bash scripts/run_signoff.sh

# ============================================================================
# Hand-off
# ============================================================================

.PHONY: handoff views

# Packs the layouts, netlists, parasitics and views that make signoff left
# into build/handoff, with a manifest.
handoff:
	CORE_LIST=$(TOP_CORES) bash scripts/handoff.sh

# Copies the views of the last build into views/, to be committed with the
# change that moved them.
views:
	cp build/handoff/views/*.lef build/handoff/views/*.lib build/handoff/views/*.sdc views/

clean:
	rm -rf build/resolver_tile build/bulldog_var build/signoff
