#!/usr/bin/env bash
# ============================================================================
# run_ci_checks.sh
# Model, bench, tile placement and constraint checks for CI
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

STEP_LOGS=build/ci
source scripts/steps.sh

TILE_PLACED=build/resolver_tile/results/ihp-sg13g2/resolver_tile/ci/3_3_place_gp.odb
TILE_SPARES=build/resolver_tile/reports/ihp-sg13g2/resolver_tile/ci/spare_groups.txt
TOP_SYNTH=build/bulldog_var/results/ihp-sg13g2/bulldog_var/ci/1_2_yosys.v

# ============================================================================
# Model and cases
# ============================================================================

step model_tests   python3 -m pytest -q tests/test_model.py tests/test_model_tie.py
step cases_current python3 model/generate_cases.py --check

# ============================================================================
# Bench, coverage and mutants
# ============================================================================

step function signoff run signoff/bulldog_var.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_function -j 8
step reduction_latency bash tests/reduction_latency/run.sh
step current_density_rejects bash tests/current_density/run.sh
step antenna_strict_rejects bash tests/antenna_strict/run.sh
step gds_final_rejects bash tests/gds_final/run.sh
step mutant_runs bash tests/mutants/run.sh
step mutant_top_runs bash tests/mutants/top_run.sh
step mutant_equivalence bash tests/mutants/equivalence.sh
step tie_flags bash tests/tie_flags/run.sh
step flag_mutants bash tests/mutants/flag_run.sh
step feeder_reset bash tests/feeder_reset/run.sh

# ============================================================================
# Frame-parity change: patched sources, model, bench and mutants
# ============================================================================

step eco2_sources bash scripts/eco_sources.sh
step eco2_model_tests python3 -m pytest -q build/eco2/src/tests/test_model.py build/eco2/src/tests/test_model_tie.py \
  build/eco2/src/tests/test_model_parity.py
step eco2_function signoff run signoff/bulldog_var_eco2.toml --only design,bench,coverage,mutants \
  --out build/signoff/ci_eco2_function -j 8
step parity_mutants bash tests/parity_mutants/run.sh
listed_miss stated_rate stated_rate bash tests/stated_rate/run.sh build/ci/stated_rate

# ============================================================================
# Tile through global placement
# ============================================================================

step tile_place bash flow/resolver_tile/ci_place.sh
step tile_early signoff run signoff/resolver_tile.toml --early "$TILE_PLACED" \
  --out build/signoff/ci_resolver_tile.early
step tile_floorplan openroad -python -exit scripts/check_floorplan.py "$TILE_PLACED" \
  flow/resolver_tile/config.mk
step floorplan_check_rejects env FLOW_VARIANT=ci PLACED_DB="$TILE_PLACED" bash tests/flow/check_floorplan_bad_input.sh
step tile_spares openroad -python -exit scripts/spare_check.py -- --odb "$TILE_PLACED" \
  --record "$TILE_SPARES" --groups 27
step spare_check_rejects bash tests/spare_check/run.sh "$TILE_PLACED" "$TILE_SPARES" 27
step lef_compare_rejects bash tests/lef_compare/run.sh

# ============================================================================
# Top constraints on its synthesized netlist
# ============================================================================

step top_synth make --no-print-directory -C flow/bulldog_var ci_synth
step top_early signoff run signoff/bulldog_var.toml --early "$TOP_SYNTH" \
  -D tile_views=build/bulldog_var/ci_tile_views --out build/signoff/ci_bulldog_var.early

echo "CI steps that failed:${failures:- none}"
echo "listed misses (signoff/pending):${missed:- none}"
echo "$passed passed, $failed failed, $misses listed misses"
[ "$failed" -eq 0 ]
