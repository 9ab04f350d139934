#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# lint_top.sh
# Verilator lint and Yosys elaboration of the block
# ------------------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/../../.."

build_dir=${BUILD_DIR:-build}/unit_top
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
cells=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
mkdir -p "$build_dir"

rtl=(rtl/atvd_pkg.sv rtl/video_tables_pkg.sv)
for file in rtl/*.sv; do
    case $file in
        rtl/atvd_pkg.sv|rtl/video_tables_pkg.sv) ;;
        *) rtl+=("$file") ;;
    esac
done
masters=(RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
         RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist)

# ==============================================================================
# Verilator
# ==============================================================================
# Kit models are read but not linted. The clock-gate cell model does not parse
# in Verilator, so the latch model stands in for rtl/clock_gate.sv here.
printf '`verilator_config\nlint_off -file "%s/*"\n' "$PDK_ROOT" > "$build_dir/kit.vlt"
models=("$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for master in "${masters[@]}"; do
    models+=("$sram/verilog/$master.v")
done
lint_rtl=()
for file in "${rtl[@]}"; do
    [ "$file" = rtl/clock_gate.sv ] || lint_rtl+=("$file")
done
verilator --lint-only -Wall --timescale 1ns/1ps -DFUNCTIONAL --top-module atvd \
    "$build_dir/kit.vlt" "${models[@]}" tests/unit/top/clock_gate_model.sv "${lint_rtl[@]}" \
    > "$build_dir/lint.log" 2>&1 || true
warnings=$(grep -c '^%Warning' "$build_dir/lint.log" || true)
errors=$(grep -c '^%Error' "$build_dir/lint.log" || true)
grep '^%' "$build_dir/lint.log" | sed 's/:[0-9]*:[0-9]*:/:/' | sort | uniq -c || true
echo "lint_top: verilator $warnings warnings, $errors errors"

# ==============================================================================
# Yosys
# ==============================================================================
{
    echo "read_liberty -lib $cells"
    for master in "${masters[@]}"; do
        echo "read_liberty -lib $sram/lib/${master}_slow_1p08V_125C.lib"
    done
    echo "read_slang --top atvd ${rtl[*]}"
    echo "hierarchy -check -top atvd"
    echo "proc"
    echo "flatten"
    echo "check -assert"
    echo "select -assert-count 7 t:RM_IHPSG13_*"
} > "$build_dir/read.ys"
yosys -q -l "$build_dir/yosys.log" -s "$build_dir/read.ys" > /dev/null
echo "lint_top: yosys elaboration and check passed, 7 macros"

[ "$errors" = 0 ] && [ "$warnings" = 0 ]
