#!/usr/bin/env bash
# Scan shift through every chain
set -uo pipefail
cd "$(dirname "$0")/.."

say() { echo "scan_shift: $*"; }
finish() {
    say "$1 in $(( $(date +%s) - started )) s${2:+, $2}"
    [ "$1" = PASS ] && exit 0
    exit 1
}
started=$(date +%s)

for name in SCAN_DEF SCAN_LEFS SCAN_WORK SCAN_LIBERTY SCAN_SRAM_MODELS; do
    if [ -z "${!name:-}" ]; then
        say "$name is not set"
        finish FAIL
    fi
done
threads=${SCAN_THREADS:-4}
work=$SCAN_WORK
mkdir -p "$work"
rm -f "$work"/*.log "$work/colobus_spg.v" "$work/chains.args"
for file in "$SCAN_DEF" "$SCAN_LIBERTY" $SCAN_SRAM_MODELS; do
    if [ ! -f "$file" ]; then
        say "missing $file"
        finish FAIL
    fi
done

# Write the netlist of the layout
say "netlist of $SCAN_DEF"
if ! NETLIST_LEFS="$SCAN_LEFS" NETLIST_DEF="$SCAN_DEF" NETLIST_VERILOG="$work/colobus_spg.v" \
    timeout 300 "${LAYOUT_TOOL:?LAYOUT_TOOL is not set}" -exit -no_splash -threads 1 scripts/def_netlist.tcl > "$work/netlist.log" 2>&1; then
    tail -5 "$work/netlist.log"
    finish FAIL "no netlist"
fi
grep "^def_netlist:" "$work/netlist.log" | sed 's/^/scan_shift: /'

# Read the chain lengths from the stitching
if ! python3 scripts/scan_chains.py "$work/colobus_spg.v" --plusargs "$work/chains.args"; then
    finish FAIL "the chains could not be traced"
fi

# Model the cells
if ! scripts/gate_models.sh "$SCAN_LIBERTY" "$work/cells.v"; then
    finish FAIL "no cell models"
fi

# Build the shift bench on the netlist
say "building the shift bench"
step=$(date +%s)
rm -rf "$work/obj"
# shellcheck disable=SC2086
if ! timeout 600 verilator --cc --exe --main --timing --timescale 1ns/1ps -DFUNCTIONAL \
        --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$work/obj" --prefix Vscan --top-module colobus_spg_scan_tb \
        -o scan "$work/cells.v" tb/sg13g2_slgcp_1.sv $SCAN_SRAM_MODELS "$work/colobus_spg.v" \
        tb/colobus_spg_scan_tb.sv > "$work/verilate.log" 2>&1 ||
   ! timeout 600 make -s -C "$work/obj" -f Vscan.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
        > "$work/compile.log" 2>&1; then
    tail -5 "$work/verilate.log" "$work/compile.log" 2>/dev/null
    finish FAIL "the bench did not build"
fi
say "built in $(( $(date +%s) - step )) s"

# Shift a pattern through each chain
# shellcheck disable=SC2046
timeout 120 "$work/obj/scan" $(cat "$work/chains.args") +verilator+seed+1 +verilator+rand+reset+2 \
    > "$work/run.log" 2>&1
code=$?
grep -E "^scan:" "$work/run.log" | head -40 | sed 's/^scan: /scan_shift: /'
last=$(grep -v '^\s*$' "$work/run.log" | grep -v '^- ' | tail -n 1)
if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    finish FAIL "exit $code, $last"
fi
finish PASS "every chain gives its pattern back after its own length"
