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

for name in SCAN_DEF SCAN_LEFS SCAN_WORK SCAN_SRAM_MODELS GATE_SIM LAYOUT_TOOL; do
    if [ -z "${!name:-}" ]; then
        say "$name is not set"
        finish FAIL
    fi
done
work=$SCAN_WORK
mkdir -p "$work"
rm -f "$work"/*.log "$work"/*.v "$work/chains.args"
for file in "$SCAN_DEF" $SCAN_SRAM_MODELS; do
    if [ ! -f "$file" ]; then
        say "missing $file"
        finish FAIL
    fi
done

# Write the netlist of the layout
say "netlist of $SCAN_DEF"
if ! NETLIST_LEFS="$SCAN_LEFS" NETLIST_DEF="$SCAN_DEF" NETLIST_VERILOG="$work/colobus_spg.v" \
    timeout 300 "$LAYOUT_TOOL" -exit -no_splash -threads 1 scripts/def_netlist.tcl > "$work/netlist.log" 2>&1; then
    tail -5 "$work/netlist.log"
    finish FAIL "no netlist"
fi
grep "^def_netlist:" "$work/netlist.log" | sed 's/^/scan_shift: /'

# Read the chain lengths from the stitching, and cut a chain in a copy for the self-test
netlist=$work/colobus_spg.v
damage=()
if [ -n "${SCAN_BREAK_CHAIN:-}" ]; then
    netlist=$work/colobus_spg_cut.v
    damage=(--break-chain "$SCAN_BREAK_CHAIN" --damaged "$netlist")
fi
if ! python3 scripts/scan_chains.py "$work/colobus_spg.v" --plusargs "$work/chains.args" "${damage[@]}"; then
    finish FAIL "the chains could not be traced"
fi

# Shift a pattern through each chain, from unknown flip-flops
say "shifting in the simulator"
# shellcheck disable=SC2046,SC2086
timeout 600 "$GATE_SIM" --work "$work" --top colobus_spg_scan_tb \
    $SCAN_SRAM_MODELS "$netlist" tb/colobus_spg_scan_tb.sv -- $(cat "$work/chains.args") > "$work/run.log" 2>&1
code=$?
grep -E "^scan:" "$work/run.log" | head -40 | sed 's/^scan: /scan_shift: /'
grep -E "^gate_sim:" "$work/run.log" | sed 's/^/scan_shift: /'
last=$(grep -v '^\s*$' "$work/run.log" | grep -v '^- ' | grep -v '^gate_sim:' | tail -n 1)
if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    finish FAIL "exit $code, $last"
fi
finish PASS "every chain gives its pattern back after its own length"
