#!/usr/bin/env bash
# ============================================================================
# run_release12.sh
# Release 1.1's top rebuilt, tie-flag ECO, sign-off
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."
export STEP_LOGS=build/release_1_2_logs
source scripts/steps.sh

TILE_CORES=${TILE_CORES:-0-7}
TOP_CORES=${TOP_CORES:-7-14}
TECH_LEF=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
SRAM_MODELS=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TILE_RESULTS=build/resolver_tile/results/ihp-sg13g2/resolver_tile/base
RELEASE_11=build/bulldog_var/results/ihp-sg13g2/bulldog_var/eco
TOP_RESULTS=build/bulldog_var/results/ihp-sg13g2/bulldog_var/eco1
TOP_SIGNOFF=build/signoff/bulldog_var_eco1
HANDOFF=build/handoff_1_2
ECO_COPY=build/eco1/src

# ============================================================================
# Tile, as released
# ============================================================================

required tile_flow make --no-print-directory -C flow/resolver_tile finish CORE_LIST="$TILE_CORES"
# The tile's sign-off compares its committed views with build/handoff, and
# the hand-off of release 1.2 carries the same views.
step tile_handoff_views make --no-print-directory -C flow/bulldog_var tile_handoff_views CORE_LIST="$TILE_CORES"
step tile_views_1_2 sh -c "mkdir -p $HANDOFF/views && cp build/handoff/views/resolver_tile* $HANDOFF/views/"
required tile_signoff signoff run signoff/resolver_tile.toml -j 8 --release
tail -1 "$STEP_LOGS/tile_signoff.log"

background tile_antenna_strict taskset -c "$TILE_CORES" bash scripts/antenna_strict.sh --gds "$TILE_RESULTS/6_final.gds" \
  --top resolver_tile --work build/antenna_strict/resolver_tile --threads 4
step tile_scan_shift python3 scripts/scan_shift_sim.py --netlist "$TILE_RESULTS/6_final.v" \
  --top resolver_tile --hold scan_en=1 --hold rst_core_n=1 --work build/scan_shift/resolver_tile
step tile_four_state bash scripts/four_state_sim.sh --netlist "$TILE_RESULTS/6_final.v" \
  --top resolver_tile --clock clk_core=7.519 --reset rst_core_n --hold scan_en=0 \
  --work build/four_state/resolver_tile
step tile_current_density python3 scripts/current_density.py build/signoff/resolver_tile --lef "$TECH_LEF"
for corner in slow fast; do
  step "tile_physical_$corner" env LEVEL=resolver_tile CORNER=$corner \
    openroad -no_init -exit scripts/physical_summary.tcl
done
for liberty in platform kit; do
  step "tile_flat_timing_$liberty" bash scripts/flat_timing.sh --level resolver_tile --liberty $liberty \
    slow:func slow:shift fast:func fast:shift
done
finish_background

# ============================================================================
# Release 1.1's routed top
# ============================================================================

# The top is rebuilt by release 1.1's own scripts and must equal what
# release 1.1 handed off, netlist and merged GDS alike, before the ECO
# starts from it.
required top_views make --no-print-directory -C flow/bulldog_var tile_views TILE_SOURCE=6_final \
  CORE_LIST="$TOP_CORES"
required top_flow make --no-print-directory -C flow/bulldog_var finish CORE_LIST="$TOP_CORES"
required top_eco make --no-print-directory -C flow/bulldog_var eco CORE_LIST="$TOP_CORES"
required release_1_1_identity sha256sum --check eco/release_1_1.sha256

# ============================================================================
# Tie-flag ECO
# ============================================================================

required eco1_synth make --no-print-directory -C flow/bulldog_var eco1_synth CORE_LIST="$TOP_CORES"
required eco1 make --no-print-directory -C flow/bulldog_var eco1 CORE_LIST="$TOP_CORES"
step eco1_views make --no-print-directory -C flow/bulldog_var top_views ECO_VARIANT=eco1 \
  CORE_LIST="$TOP_CORES" HANDOFF_VIEWS="$PWD/$HANDOFF/views" HANDOFF_WORK="$PWD/build/bulldog_var/handoff_views_1_2"
required eco1_signoff signoff run signoff/bulldog_var_eco1.toml -j 8 --release
tail -1 "$STEP_LOGS/eco1_signoff.log"

# ============================================================================
# Own checks on the ECO top
# ============================================================================

background eco1_antenna_strict taskset -c "$TOP_CORES" bash scripts/antenna_strict.sh \
  --gds "$TOP_RESULTS/6_final.gds" --top bulldog_var --work build/antenna_strict/bulldog_var_eco1 --threads 4

for liberty in platform kit; do
  step "eco1_flat_timing_$liberty" env FLAT_OUTPUT="$PWD/build/flat_timing_eco1" \
    FLAT_TOP_NETLIST="$PWD/$TOP_SIGNOFF/layout/final.v" FLAT_TOP_PARASITICS="$PWD/$TOP_SIGNOFF/parasitics" \
    bash scripts/flat_timing.sh --liberty $liberty slow:func slow:shift fast:func fast:shift
done

# The SRAM model is read in its functional form, whose specify block yosys
# cannot parse.
step eco1_scan_shift python3 scripts/scan_shift_sim.py --netlist "$TOP_RESULTS/6_final.v" \
  --netlist "$TILE_RESULTS/6_final.v" --model "$SRAM_MODELS/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  --model "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" --define FUNCTIONAL \
  --top bulldog_var --clock clk_core --clock clk_fab --hold scan_en=1 --hold test_mode=1 \
  --hold rst_core_n=1 --hold rst_fab_n=1 --timeout 3600 --work build/scan_shift/bulldog_var_eco1
step eco1_four_state bash scripts/four_state_sim.sh --netlist "$TOP_RESULTS/6_final.v" \
  --netlist "$TILE_RESULTS/6_final.v" --model "$SRAM_MODELS/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  --model "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" --define FUNCTIONAL \
  --top bulldog_var --clock clk_core=7.519 --clock clk_fab=10 --reset rst_core_n --reset rst_fab_n \
  --hold scan_en=0 --hold test_mode=0 --check s_axis_tready --check m_axis_tvalid \
  --check m_axis_tlast --timeout 3600 --work build/four_state/bulldog_var_eco1
step eco1_current_density python3 scripts/current_density.py "$TOP_SIGNOFF" --lef "$TECH_LEF" \
  --macro-lef build/bulldog_var/tile_views/resolver_tile.lef \
  --macro-lef "${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"
for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do
  step "eco1_physical_${corner%%:*}" env LEVEL=bulldog_var CORNER=${corner%%:*} ODB_FILE="$TOP_RESULTS/6_final.odb" \
    SPEF_FILE="$TOP_SIGNOFF/parasitics/${corner#*:}.spef" openroad -no_init -exit scripts/physical_summary.tcl
done

step eco1_reduction_latency bash "$ECO_COPY/tests/reduction_latency/run.sh"
step worst_paths sh -c "python3 scripts/worst_paths.py build/signoff/resolver_tile $TOP_SIGNOFF \
  > $STEP_LOGS/worst_paths.txt"
finish_background
step handoff env CORE_LIST="$TOP_CORES" TOP_VARIANT=eco1 TOP_SIGNOFF="$TOP_SIGNOFF" HANDOFF="$HANDOFF" \
  bash scripts/handoff.sh

# ============================================================================
# Own checks on bad inputs
# ============================================================================

step flat_timing_rejects env FLAT_TOP_NETLIST="$PWD/$TOP_SIGNOFF/layout/final.v" \
  FLAT_TOP_PARASITICS="$PWD/$TOP_SIGNOFF/parasitics" bash tests/flat_timing/run.sh
step physical_summary_rejects bash tests/physical_summary/run.sh
step current_density_rejects bash tests/current_density/run.sh
step antenna_strict_rejects bash tests/antenna_strict/run.sh
step gds_final_rejects bash tests/gds_final/run.sh

echo "steps that failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
