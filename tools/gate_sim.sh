#!/usr/bin/env bash
# Gate-level runs in Poppy
set -uo pipefail

say() { echo "gate_sim: $*"; }

work=
top=
seed=1
known_start=0
activity=
sdf=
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
        --sdf) sdf=$2; shift 2 ;;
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

# Cells switch at once, unless --sdf SCOPE=FILE gives them the late delays of FILE under SCOPE (a file
# written at one corner leaves the typical values empty), with the timing checks off (a run with delays
# measures switching, and sign-off judges timing)
if [ -n "$sdf" ]; then
    if [ ! -f "${sdf#*=}" ] || [ "${sdf#*=}" = "$sdf" ]; then
        say "--sdf needs SCOPE=FILE and the file"
        exit 2
    fi
    options=(-notimingchecks -sdf "max:$sdf" --timescale 1ns/1ps --seed "$seed" --status "$status" --status-ended)
else
    options=(-nospecify --timescale 1ns/1ps --seed "$seed" --status "$status" --status-ended)
fi

# Give every flip-flop a drawn start value and every other variable zero
# The SRAM models drive X until their first read, and the free-running capture registers behind them pass
# it on to the scan chains' last flip-flops, so a run from X shows scan_out unknown in function mode.
if [ $known_start -eq 1 ]; then
    options+=(-initreg "random:$seed" --x-initial 0)
fi

# Trace the nets of one scope from --from to --to, in picoseconds
if [ -n "$activity" ]; then
    options+=(--activity "$activity" --activity-scope "$scope" --activity-from "$from" -timeout "$to")
fi

# Compile and run
if [ -z "$sdf" ]; then
    poppy sim -v "$kit/sg13g2_stdcell.v" -v "$kit/sg13g2_udp.v" "${files[@]}" --top "$top" "${options[@]}" "$@" < /dev/null
    code=$?
else
    # With delays, pass on the run's own lines and prefix the simulator's reports on the delays, then
    # fail the run unless the delays reached every cell
    output=$work/output.$$
    poppy sim -v "$kit/sg13g2_stdcell.v" -v "$kit/sg13g2_udp.v" "${files[@]}" --top "$top" "${options[@]}" "$@" \
        < /dev/null > "$output" 2>&1
    code=$?
    summary=
    while IFS= read -r line; do
        case $line in
            "[sdf] "*) summary=$line; say "$line" ;;
            "[tchk] "*|"poppy: "*) say "$line" ;;
            *) printf '%s\n' "$line" ;;
        esac
    done < "$output"
    rm -f "$output"
    pattern='cells ([0-9]+)/([0-9]+) matched \(([0-9]+) not found, ([0-9]+) CELLTYPE mismatch\).*parse errors ([0-9]+).*coverage: ([0-9]+) of ([0-9]+) annotatable instances fully annotated \(([0-9]+) partial, ([0-9]+) not'
    if [[ ! $summary =~ $pattern ]]; then
        say "FAIL: no summary of the delays"
        rm -f "$status"
        exit 1
    fi
    matched=("${BASH_REMATCH[@]}")
    if [ "${matched[1]}" != "${matched[2]}" ] || [ "${matched[3]}" != 0 ] || [ "${matched[4]}" != 0 ] \
        || [ "${matched[5]}" != 0 ] || [ "${matched[9]}" != 0 ]; then
        say "FAIL: the delays did not reach every cell (${matched[3]} cells not found, ${matched[4]} of another kind, ${matched[5]} parse errors, ${matched[9]} instances without delays)"
        rm -f "$status"
        exit 1
    fi
    say "delays on ${matched[1]} of ${matched[2]} cells, ${matched[6]} of ${matched[7]} instances fully annotated and ${matched[8]} in part"
fi

# Accept a run that finished without errors, or that stopped without errors at the window's end
# A traced run's status gives the time of its last change before the window's end, which is the end
# itself where something changes there, and otherwise lies inside the window.
ending=$(tr '\n' ' ' < "$status" 2>/dev/null)
rm -f "$status"
if [ -n "$activity" ]; then
    expected="stopped 0 timeout $to "
    if [[ $ending =~ ^stopped\ 0\ timeout\ ([0-9]+)\  ]] && [ "${BASH_REMATCH[1]}" -le "$to" ] \
        && [ "${BASH_REMATCH[1]}" -gt "$from" ]; then
        exit 0
    fi
else
    expected="ran 0 finish "
fi
case $ending in
    "$expected"*) exit 0 ;;
esac
say "run ended as '${ending:-no status}', exit $code, where '$expected' was expected"
exit 1
