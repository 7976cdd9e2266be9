#!/usr/bin/env bash
# ============================================================================
# run_signoff.sh
# Tile, release 1.3's top and its change, sign-off and own checks
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff_logs build/spares build/gap_usage build/integration_1_4

source scripts/steps.sh

# SIGNOFF_RELEASE=1 applies the release bars at both levels.
release=()
if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
  release=(--release)
fi

TILE_CORES=${TILE_CORES:-0-7}
TOP_CORES=${TOP_CORES:-7-14}
TECH_LEF=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
SRAM_MODELS=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TILE_RESULTS=build/resolver_tile/results/ihp-sg13g2/resolver_tile/base
TILE_REPORTS=build/resolver_tile/reports/ihp-sg13g2/resolver_tile/base
TOP_FLOW=build/bulldog_var/results/ihp-sg13g2/bulldog_var/base
TOP_REPORTS=build/bulldog_var/reports/ihp-sg13g2/bulldog_var/base
RELEASE_13=build/bulldog_var/results/ihp-sg13g2/bulldog_var/eco
TOP_RESULTS=build/bulldog_var/results/ihp-sg13g2/bulldog_var/eco2
TOP_SIGNOFF=build/signoff/bulldog_var_eco2
SPARES_USED=spare_3_11_flop_0,spare_3_11_xor2_0,spare_3_11_nor2_0

# ============================================================================
# Tile
# ============================================================================

required tile_flow make --no-print-directory -C flow/resolver_tile finish CORE_LIST="$TILE_CORES"
step tile_handoff_views make --no-print-directory -C flow/bulldog_var tile_handoff_views CORE_LIST="$TILE_CORES"
required tile_signoff signoff run signoff/resolver_tile.toml -j 8 "${release[@]}"
tail -1 build/signoff_logs/tile_signoff.log

background tile_antenna_strict taskset -c "$TILE_CORES" bash scripts/antenna_strict.sh --gds "$TILE_RESULTS/6_final.gds" \
  --top resolver_tile --work build/antenna_strict/resolver_tile --threads 4

background tile_decks taskset -c "$TILE_CORES" signoff run signoff/resolver_tile_decks.toml --only drc \
  --out build/signoff/tile_decks

step tile_scan_shift python3 scripts/scan_shift_sim.py --netlist "$TILE_RESULTS/6_final.v" \
  --top resolver_tile --hold scan_en=1 --hold rst_core_n=1 --work build/scan_shift/resolver_tile
step tile_four_state bash scripts/four_state_sim.sh --netlist "$TILE_RESULTS/6_final.v" \
  --top resolver_tile --clock clk_core=7.519 --reset rst_core_n --hold scan_en=0 \
  --work build/four_state/resolver_tile
step tile_current_density python3 scripts/current_density.py build/signoff/resolver_tile --lef "$TECH_LEF"
step tile_lef_compare python3 scripts/lef_compare.py views/release_1_2/resolver_tile.lef \
  build/handoff/views/resolver_tile.lef
step tile_spares openroad -python -exit scripts/spare_check.py -- --odb "$TILE_RESULTS/6_final.odb" \
  --record "$TILE_REPORTS/spare_groups.txt" --groups 27 --rows-out build/spares/resolver_tile_rows.txt
step tile_spare_view make --no-print-directory -C flow/resolver_tile spare_view
for corner in slow fast; do
  step "tile_physical_$corner" env LEVEL=resolver_tile CORNER=$corner \
    openroad -no_init -exit scripts/physical_summary.tcl
done
for liberty in platform kit; do
  step "tile_flat_timing_$liberty" bash scripts/flat_timing.sh --level resolver_tile --liberty $liberty \
    slow:func slow:shift fast:func fast:shift
done

# The tile's background checks go on beside the top and are collected at
# the end.

# ============================================================================
# Release 1.3's top
# ============================================================================

# The top is rebuilt by release 1.3's scripts and must equal what release
# 1.3 handed off, with the tile, before the change starts from it.
required top_views make --no-print-directory -C flow/bulldog_var tile_views TILE_SOURCE=6_final \
  CORE_LIST="$TOP_CORES"
required top_flow make --no-print-directory -C flow/bulldog_var finish CORE_LIST="$TOP_CORES"
required top_eco make --no-print-directory -C flow/bulldog_var eco CORE_LIST="$TOP_CORES"
required release_1_3_identity sha256sum --check eco/release_1_3.sha256

# ============================================================================
# Frame-parity change
# ============================================================================

# The stage stops on a changed wire or via of an unchanged net and on a
# clock arrival that moved, at slow, typical and fast.
required eco2_synth make --no-print-directory -C flow/bulldog_var eco2_synth CORE_LIST="$TOP_CORES"
required eco2 make --no-print-directory -C flow/bulldog_var eco2 CORE_LIST="$TOP_CORES"
step eco2_handoff_views make --no-print-directory -C flow/bulldog_var top_views ECO_VARIANT=eco2 \
  CORE_LIST="$TOP_CORES"
required eco2_signoff signoff run signoff/bulldog_var_eco2.toml -j 8 "${release[@]}"
tail -1 build/signoff_logs/eco2_signoff.log

# Strict antennas of the changed top, then every gate of a changed net
# before and after
background eco2_antenna sh -c "taskset -c $TOP_CORES bash scripts/antenna_strict.sh --gds $TOP_RESULTS/6_final.gds \
  --top bulldog_var --work build/antenna_strict/bulldog_var_eco2 --threads 4 && \
  taskset -c $TOP_CORES bash scripts/antenna_change.sh $RELEASE_13 $TOP_RESULTS $TOP_RESULTS/eco2_changed_nets.txt \
  build/antenna_change/ratios.rst 4"

# The kit's extra DRC rules and its density rules on the changed top; the
# density misses stand in signoff/pending, since neither level has fill.
background top_decks taskset -c "$TOP_CORES" signoff run signoff/bulldog_var_eco2_decks.toml --only drc \
  --out build/signoff/top_decks

for liberty in platform kit; do
  step "top_flat_timing_$liberty" env FLAT_OUTPUT="$PWD/build/flat_timing_eco2" \
    FLAT_TOP_NETLIST="$PWD/$TOP_SIGNOFF/layout/final.v" FLAT_TOP_PARASITICS="$PWD/$TOP_SIGNOFF/parasitics" \
    bash scripts/flat_timing.sh --liberty $liberty slow:func slow:shift fast:func fast:shift
done

# The SRAM model is read in its functional form, whose specify block yosys
# cannot parse.
step top_scan_shift python3 scripts/scan_shift_sim.py --netlist "$TOP_RESULTS/6_final.v" \
  --netlist "$TILE_RESULTS/6_final.v" --model "$SRAM_MODELS/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  --model "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" --define FUNCTIONAL \
  --top bulldog_var --clock clk_core --clock clk_fab --hold scan_en=1 --hold test_mode=1 \
  --hold rst_core_n=1 --hold rst_fab_n=1 --timeout 3600 --work build/scan_shift/bulldog_var
step top_four_state bash scripts/four_state_sim.sh --netlist "$TOP_RESULTS/6_final.v" \
  --netlist "$TILE_RESULTS/6_final.v" --model "$SRAM_MODELS/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  --model "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" --define FUNCTIONAL \
  --top bulldog_var --clock clk_core=7.519 --clock clk_fab=10 --reset rst_core_n --reset rst_fab_n \
  --hold scan_en=0 --hold test_mode=0 --check s_axis_tready --check m_axis_tvalid \
  --check m_axis_tlast --check m_axis_tdata --timeout 3600 --work build/four_state/bulldog_var
step top_current_density python3 scripts/current_density.py "$TOP_SIGNOFF" --lef "$TECH_LEF" \
  --macro-lef build/bulldog_var/tile_views/resolver_tile.lef \
  --macro-lef "${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"
for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do
  step "top_physical_${corner%%:*}" env LEVEL=bulldog_var CORNER=${corner%%:*} ODB_FILE="$TOP_RESULTS/6_final.odb" \
    SPEF_FILE="$TOP_SIGNOFF/parasitics/${corner#*:}.spef" openroad -no_init -exit scripts/physical_summary.tcl
done

step top_lef_compare python3 scripts/lef_compare.py views/release_1_2/bulldog_var.lef \
  build/handoff/views/bulldog_var.lef
step top_spares openroad -python -exit scripts/spare_check.py -- --odb "$TOP_RESULTS/6_final.odb" \
  --record "$TOP_REPORTS/spare_groups.txt" --groups 32 --used "$SPARES_USED" \
  --rows-out build/spares/bulldog_var_rows.txt
step top_spare_view make --no-print-directory -C flow/bulldog_var spare_view ECO_VARIANT=eco2

step reduction_latency bash build/eco2/src/tests/reduction_latency/run.sh
step parity_mutants bash tests/parity_mutants/run.sh
listed_miss stated_rate stated_rate bash tests/stated_rate/run.sh build/stated_rate
# Tables of the integration notes held to the changed top
step notes_pins openroad -python -exit scripts/pin_map.py "$TOP_RESULTS/6_final.odb" p1 doc/integration.rst \
  --release 1.4 --previous views/release_1_2/bulldog_var.lef "release 1.2 (run e5)" --check
step notes_registers openroad -python -exit scripts/port_registers.py "$TOP_RESULTS/6_final.odb" \
  build/integration_1_4/port_registers.txt --check doc/integration.rst
step notes_keepouts openroad -python -exit scripts/keepout_table.py "$TOP_RESULTS/6_final.odb" \
  --check doc/integration.rst

for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do
  step "parity_paths_${corner%%:*}" env PATHS_DB="$TOP_RESULTS/6_final.odb" \
    PATHS_SPEF="$TOP_SIGNOFF/parasitics/${corner#*:}.spef" PATHS_CORNER=${corner%%:*} \
    openroad -no_init -exit scripts/parity_paths.tcl
done
step worst_paths sh -c "python3 scripts/worst_paths.py build/signoff/resolver_tile $TOP_SIGNOFF \
  > build/signoff_logs/worst_paths.txt"
finish_background
step handoff env CORE_LIST="$TOP_CORES" TOP_VARIANT=eco2 TOP_SIGNOFF="$TOP_SIGNOFF" bash scripts/handoff.sh

# ============================================================================
# Own checks on bad inputs
# ============================================================================

step flat_timing_rejects env FLAT_TOP_NETLIST="$PWD/$TOP_SIGNOFF/layout/final.v" \
  FLAT_TOP_PARASITICS="$PWD/$TOP_SIGNOFF/parasitics" bash tests/flat_timing/run.sh
step physical_summary_rejects bash tests/physical_summary/run.sh
step current_density_rejects bash tests/current_density/run.sh
step antenna_strict_rejects bash tests/antenna_strict/run.sh
step gds_final_rejects bash tests/gds_final/run.sh
step lef_compare_rejects bash tests/lef_compare/run.sh
step spare_check_rejects bash tests/spare_check/run.sh "$TILE_RESULTS/6_final.odb" \
  "$TILE_REPORTS/spare_groups.txt" 27
step spare_used_rejects bash tests/spare_check/used_tied.sh "$TOP_RESULTS/6_final.odb" \
  "$TOP_REPORTS/spare_groups.txt" 32 "$SPARES_USED"
step wire_compare_rejects env TEST_CPUS="$TOP_CORES" bash tests/wire_compare/run.sh
step clock_insertion_rejects env TEST_CPUS="$TOP_CORES" bash tests/clock_insertion/run.sh
step antenna_ratio_list_rejects bash tests/antenna_ratio_list/run.sh
step parity_paths_rejects bash tests/parity_paths/run.sh
step notes_tables_rejects env TMPDIR="$PWD/build/integration_1_4" bash tests/integration_tables/run.sh \
  "$TOP_RESULTS/6_final.odb"

echo "steps that failed:${failures:- none}"
echo "listed misses (signoff/pending):${missed:- none}"
echo "$passed passed, $failed failed, $misses listed misses"
[ "$failed" -eq 0 ]
