#!/usr/bin/env bash
# Configuration reset testbench runs
set -uo pipefail
cd "$(dirname "$0")/.."

say() { echo "config_reset_check: $*"; }
finish() {
    say "$1 in $(( $(date +%s) - started )) s${2:+, $2}"
    [ "$1" = PASS ] && exit 0
    exit 1
}
started=$(date +%s)

# CONFIG_RESET_DESIGN names the design file whose RTL the bench judges
design_file=${CONFIG_RESET_DESIGN:-build/r20/src/design.json}
work=${CONFIG_RESET_WORK:-build/checks/config_reset}
threads=${CONFIG_RESET_THREADS:-4}
bench=tb/colobus_spg_config_reset_tb.sv
top=colobus_spg_config_reset_tb
runs=("+test=k_change" "+test=shift_change" "+test=handshake" "+test=sweep")
mkdir -p "$work"
rm -f "$work"/*.log "$work/files.f" "$work/verdicts.txt"
if [ -z "${GATE_SIM:-}" ] || [ ! -x "$GATE_SIM" ]; then
    finish FAIL "GATE_SIM does not name the simulator's wrapper"
fi
if [ -z "${PDK_ROOT:-}" ]; then
    finish FAIL "PDK_ROOT is not set"
fi
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# Collect the models, the RTL and the bench
if ! design=$(python3 -c '
import json, sys
d = json.load(open(sys.argv[1]))
print(d["clocks"][0]["period_ns"])
print(" ".join(d["macros"]))
print(" ".join(d["files"]))' "$design_file"); then
    finish FAIL "$design_file cannot be read"
fi
period=$(echo "$design" | sed -n 1p)
macros=$(echo "$design" | sed -n 2p)
rtl=$(echo "$design" | sed -n 3p)
{
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    for macro in $macros; do echo "$kit/sg13g2_sram/verilog/$macro.v"; done
    for file in $rtl; do echo "$file"; done
    echo "$bench"
} > "$work/files.f"
while read -r file; do
    if [ ! -f "$file" ]; then
        finish FAIL "missing $file"
    fi
done < "$work/files.f"
say "RTL of $design_file, ${#runs[@]} runs of $top"

# Run each entry once, with the clock period last as sign-off adds it
run_one() {
    local args=$1 name log code last
    name=$(echo "$args" | tr -d '+' | tr ' ' ',')
    log="$work/run.$name.log"
    # shellcheck disable=SC2046
    timeout 300 "$GATE_SIM" --work "$work/sim.$name" --top "$top" $(cat "$work/files.f") \
        -- $args "+period_ns=$period" > "$log" 2>&1 < /dev/null
    code=$?
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | grep -v '^gate_sim: ' | tail -n 1)
    if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        say "PASS $name: $(grep -m 1 -o 'resp_ready rose .*' "$log" | cut -c1-120)"
    else
        say "FAIL $name: exit $code, $(grep -m 1 -E 'BENCH FAIL|ERROR|rror' "$log" | sed 's/^ *//' | cut -c1-200)"
    fi
}

: > "$work/verdicts.txt"
for args in "${runs[@]}"; do
    run_one "$args" >> "$work/verdicts.txt" &
    while [ "$(jobs -r | wc -l)" -ge "$threads" ]; do sleep 0.2; done
done
wait
sort "$work/verdicts.txt"
passed=$(grep -c "^config_reset_check: PASS" "$work/verdicts.txt")
if [ "$passed" -ne "${#runs[@]}" ]; then
    finish FAIL "$passed of ${#runs[@]} runs passed"
fi
finish PASS "${#runs[@]} runs, each burst on the configuration written last"
