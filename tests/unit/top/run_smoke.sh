#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run_smoke.sh
# Builds the assembled block and runs cases against it
# ------------------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/../../.."

[ $# -gt 0 ] || { echo "usage: run_smoke.sh CASE_DIRECTORY..."; exit 2; }
build_dir=${BUILD_DIR:-build}/unit_top
taps=${NYQ_TAPS:-32}

# XINIT=1 starts every register and memory without reset at a random value,
# which shows outputs that depend on state from before the reset.
build_args=()
run_args=()
if [ "${XINIT:-0}" = 1 ]; then
    build_dir=${build_dir}_xinit
    build_args=(--x-initial unique --x-assign unique)
    run_args=(+verilator+rand+reset+2 +verilator+seed+7)
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# The kit's clock-gate cell model needs timing checks that Verilator lacks, so
# the latch model in this folder replaces rtl/clock_gate.sv.
rtl=(rtl/atvd_pkg.sv rtl/video_tables_pkg.sv)
for file in rtl/*.sv; do
    case $file in
        rtl/atvd_pkg.sv|rtl/video_tables_pkg.sv|rtl/clock_gate.sv) ;;
        *) rtl+=("$file") ;;
    esac
done

mkdir -p "$build_dir"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style "${build_args[@]}" \
    -DFUNCTIONAL -GNYQ_TAPS="$taps" --top-module tb_top -Mdir "$build_dir/obj" -o ../tb_top \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
    tests/unit/top/clock_gate_model.sv "${rtl[@]}" tests/unit/top/tb_top.sv \
    > "$build_dir/build.log" 2>&1 || { tail -30 "$build_dir/build.log"; exit 1; }

passed=0
failed=0
for case_dir in "$@"; do
    if "$build_dir/tb_top" "${run_args[@]}" +case="$case_dir" > "$build_dir/$(basename "$case_dir").log" 2>&1; then
        passed=$((passed + 1))
        echo "$case_dir: pass"
    else
        failed=$((failed + 1))
        echo "$case_dir: FAIL"
        grep -v '^- ' "$build_dir/$(basename "$case_dir").log" | tail -12
    fi
done
echo "run_smoke: $passed passed, $failed failed"
[ "$failed" = 0 ]
