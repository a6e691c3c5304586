#!/usr/bin/env bash
# Known outputs after reset, in Poppy
set -uo pipefail
cd "$(dirname "$0")/.."

say() { echo "reset_outputs: $*"; }
finish() {
    say "$1 in $(( $(date +%s) - started )) s${2:+, $2}"
    [ "$1" = PASS ] && exit 0
    exit 1
}
started=$(date +%s)

# RESET_RTL_ROOT lets the check run on a copy of the RTL
rtl_root=${RESET_RTL_ROOT:-.}
work=${RESET_WORK:-build/checks/reset}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
bench=tb/colobus_spg_reset_tb.sv
mkdir -p "$work"
rm -f "$work/files.f" "$work/run.log"
if ! command -v poppy > /dev/null; then
    finish FAIL "poppy is not installed"
fi

# Collect the kit models, the RTL and the bench
if ! rtl=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'); then
    finish FAIL "design.json lists no RTL"
fi
{
    echo "-DFUNCTIONAL"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["macros"]))' |
        sed "s|.*|$kit/sg13g2_sram/verilog/&.v|"
    echo "$rtl" | sed "s|^|$rtl_root/|"
    echo "$bench"
} > "$work/files.f"
while read -r file; do
    case $file in -*) continue ;; esac
    if [ ! -f "$file" ]; then
        finish FAIL "missing $file"
    fi
done < "$work/files.f"
say "RTL from $rtl_root, $(echo "$rtl" | wc -l) files, four states with no initial values"

# Run the RTL from unknown state
# Without --x-initial or -initreg every register and memory word starts unknown.
timeout 300 poppy sim -f "$work/files.f" --top colobus_spg_reset_tb --seed 1 --timescale 1ns/1ps \
    > "$work/run.log" 2>&1 < /dev/null
code=$?
grep -E "^ +[0-9.]+ ns|^reset:" "$work/run.log" | sed 's/^ */reset_outputs: /'
last=$(grep -v '^\s*$' "$work/run.log" | tail -n 1)
if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    finish FAIL "exit $code, $last"
fi
finish PASS "resp_ready, sol_valid, sol_bin, sol_index, scan_out and ring_out known after reset, sol_data with sol_valid"
