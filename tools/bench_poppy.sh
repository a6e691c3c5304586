#!/bin/sh
# Testbench runs in Poppy

set -u
cd "$(dirname "$0")/.."

work=build/bench/poppy
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
seed=${SEED:-1}
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
mkdir -p "$work"

# Collect the kit models, the RTL and the bench
{
  echo "-DFUNCTIONAL"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["macros"]))' |
    sed "s|.*|$kit/sg13g2_sram/verilog/&.v|"
  python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))'
} > "$work/files.f"
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

# Run every plusargs entry, with the clock period last as sign-off adds it
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > "$work/runs.txt"
passed=0
failed=0
while read -r args; do
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  log="$work/run.$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  poppy sim -f "$work/files.f" --top "$top" --seed "$seed" --timescale 1ns/1ps $args "+period_ns=$period" \
    > "$log" 2>&1 < /dev/null
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^FIGURE ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-24s %6.1f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL %-24s %6.1f s  exit %s, %s\n' "$name" "$seconds" "$code" "$(grep -m 1 -E 'ERROR|Error|BENCH FAIL' "$log")"
  fi
done < "$work/runs.txt"

echo "$passed passed, $failed failed; logs in $work"
[ $failed -eq 0 ]
