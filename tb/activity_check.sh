#!/usr/bin/env bash
# Testbench runs with the activity probes
set -uo pipefail
cd "$(dirname "$0")/.."

say() { echo "activity_check: $*"; }
finish() {
    say "$1 in $(( $(date +%s) - started )) s${2:+, $2}"
    [ "$1" = PASS ] && exit 0
    exit 1
}
started=$(date +%s)

# ACTIVITY_RTL_ROOT lets the check run on a copy of the RTL
rtl_root=${ACTIVITY_RTL_ROOT:-.}
work=${ACTIVITY_WORK:-build/checks/activity}
threads=${ACTIVITY_THREADS:-4}
mkdir -p "$work"
rm -f "$work"/*.log "$work/files.f" "$work/verdicts.txt"
if [ -z "${GATE_SIM:-}" ] || [ ! -x "$GATE_SIM" ]; then
    finish FAIL "GATE_SIM does not name the simulator's wrapper"
fi
if [ -z "${PDK_ROOT:-}" ]; then
    finish FAIL "PDK_ROOT is not set"
fi
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# Collect the models, the RTL, the bench and the probes
if ! design=$(python3 -c '
import json
d = json.load(open("design.json"))
print(d["bench"]["top"])
print(d["clocks"][0]["period_ns"])
print(" ".join(d["macros"]))
print(" ".join(d["files"]))
print(" ".join(d["bench"]["files"]))
print("\n".join(d["bench"]["plusargs"]))'); then
    finish FAIL "design.json cannot be read"
fi
top=$(echo "$design" | sed -n 1p)
period=$(echo "$design" | sed -n 2p)
macros=$(echo "$design" | sed -n 3p)
rtl=$(echo "$design" | sed -n 4p)
bench=$(echo "$design" | sed -n 5p)
mapfile -t runs < <(echo "$design" | sed -n '6,$p')
{
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    for macro in $macros; do echo "$kit/sg13g2_sram/verilog/$macro.v"; done
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    for file in $rtl; do echo "$rtl_root/$file"; done
    for file in $bench; do echo "$file"; done
    echo "tb/colobus_spg_probes.sv"
} > "$work/files.f"
while read -r file; do
    file=${file#-v }
    if [ ! -f "$file" ]; then
        finish FAIL "missing $file"
    fi
done < "$work/files.f"
say "RTL from $rtl_root, ${#runs[@]} runs of $top with the probes bound"

# Run each entry once, with the probes required
run_one() {
    local args=$1 name log code last
    name=$(echo "$args" | tr -d '+' | tr ' ' ',')
    log="$work/run.$name.log"
    # shellcheck disable=SC2086
    timeout 120 "$GATE_SIM" --work "$work/sim.$name" --top "$top" $(grep -v '^-v ' "$work/files.f") \
        -- $args +probes "+period_ns=$period" > "$log" 2>&1 < /dev/null
    code=$?
    last=$(grep -v '^FIGURE ' "$log" | grep -v '^- ' | grep -v '^\s*$' | grep -v '^gate_sim: ' | tail -n 1)
    if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        say "PASS $name"
    else
        say "FAIL $name: exit $code, $(grep -m 1 -E 'ERROR|BENCH FAIL|rror' "$log" | sed 's/^ *//' | cut -c1-200)"
    fi
}

: > "$work/verdicts.txt"
for args in "${runs[@]}"; do
    run_one "$args" >> "$work/verdicts.txt" &
    while [ "$(jobs -r | wc -l)" -ge "$threads" ]; do sleep 0.2; done
done
wait
sort "$work/verdicts.txt"
passed=$(grep -c "^activity_check: PASS" "$work/verdicts.txt")
grep -h -E "enabled cycles|clock gate .*last high|lanes each took" "$work/run.test=workload.log" 2>/dev/null |
    sed 's/^ *[0-9.]* ns  /activity_check: workload: /'
if [ "$passed" -ne "${#runs[@]}" ]; then
    finish FAIL "$passed of ${#runs[@]} runs passed"
fi
finish PASS "${#runs[@]} runs, macro enables, idle clock-gate enables and pass lengths as the plan states"
