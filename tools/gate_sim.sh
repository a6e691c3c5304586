#!/usr/bin/env bash
# Gate-level runs in Poppy
set -uo pipefail

say() { echo "gate_sim: $*"; }

work=
top=
seed=1
known_start=0
activity=
scope=
from=
to=
files=()
while [ $# -gt 0 ]; do
    case $1 in
        --work) work=$2; shift 2 ;;
        --top) top=$2; shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        --known-start) known_start=1; shift ;;
        --activity) activity=$2; shift 2 ;;
        --scope) scope=$2; shift 2 ;;
        --from) from=$2; shift 2 ;;
        --to) to=$2; shift 2 ;;
        --) shift; break ;;
        -*) say "unknown option $1"; exit 2 ;;
        *) files+=("$1"); shift ;;
    esac
done
if [ -z "$work" ] || [ -z "$top" ] || [ ${#files[@]} -eq 0 ]; then
    say "needs --work, --top and the files"
    exit 2
fi
if [ -n "$activity" ] && { [ -z "$scope" ] || [ -z "$from" ] || [ -z "$to" ]; }; then
    say "--activity needs --scope, --from and --to"
    exit 2
fi
if ! command -v poppy > /dev/null; then
    say "poppy is not installed"
    exit 2
fi
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for file in "$kit/sg13g2_stdcell.v" "$kit/sg13g2_udp.v" "${files[@]}"; do
    if [ ! -f "$file" ]; then
        say "missing $file"
        exit 2
    fi
done
mkdir -p "$work"
status=$work/status.$$
rm -f "$status"

# Give every flip-flop a drawn start value and every other variable zero
# The SRAM models drive X until their first read, and the free-running capture registers behind them pass
# it on to the scan chains' last flip-flops, so a run from X shows scan_out unknown in function mode.
options=(-nospecify --timescale 1ns/1ps --seed "$seed" --status "$status" --status-ended)
if [ $known_start -eq 1 ]; then
    options+=(-initreg "random:$seed" --x-initial 0)
fi

# Trace the nets of one scope from --from to --to, in picoseconds
if [ -n "$activity" ]; then
    options+=(--activity "$activity" --activity-scope "$scope" --activity-from "$from" -timeout "$to")
fi

# Compile and run
poppy sim -v "$kit/sg13g2_stdcell.v" -v "$kit/sg13g2_udp.v" "${files[@]}" --top "$top" "${options[@]}" "$@" < /dev/null
code=$?

# Accept a run that finished without errors, or that stopped without errors at the window's end
ending=$(tr '\n' ' ' < "$status" 2>/dev/null)
rm -f "$status"
if [ -n "$activity" ]; then
    expected="stopped 0 timeout $to "
else
    expected="ran 0 finish "
fi
case $ending in
    "$expected"*) exit 0 ;;
esac
say "run ended as '${ending:-no status}', exit $code, where '$expected' was expected"
exit 1
