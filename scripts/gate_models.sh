#!/usr/bin/env bash
# Cell models from Liberty
set -uo pipefail

liberty=$1
out=$2

if [ ! -f "$liberty" ]; then
    echo "gate_models: no Liberty file $liberty"
    exit 1
fi
mkdir -p "$(dirname "$out")"

# Model every cell that has a function
# read_liberty skips the clock gates, whose statetable it cannot read, so tb/sg13g2_slgcp_1.sv stands in.
if ! yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $liberty; write_verilog -noattr $out.tmp" \
    > "$out.log" 2>&1; then
    tail -5 "$out.log"
    echo "gate_models: yosys could not model $liberty"
    exit 1
fi
if grep -q "^module sg13g2_slgcp_1\b" "$out.tmp"; then
    echo "gate_models: $liberty now gives sg13g2_slgcp_1 a model, so drop tb/sg13g2_slgcp_1.sv"
    exit 1
fi
mv "$out.tmp" "$out"
echo "gate_models: $(grep -c '^module' "$out") cells in $out"
