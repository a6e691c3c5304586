#!/usr/bin/env bash
# Stop at once when a tool or the kit that the flow needs is not on this machine
# They come with the machine and cannot be installed by a package manager.
set -euo pipefail
for tool in signoff gatesyn laypnr eqcheck poppy verilator openroad yosys klayout; do
  command -v "$tool" >/dev/null || { echo "machine_check: FAIL, $tool is not installed on this machine"; exit 1; }
done
for dir in "${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2" "${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2"; do
  [ -d "$dir" ] || { echo "machine_check: FAIL, $dir is missing"; exit 1; }
done
echo "machine_check: PASS"
