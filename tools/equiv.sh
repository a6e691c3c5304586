#!/usr/bin/env bash
# Equivalence of the placed netlist
set -uo pipefail

say() { echo "equiv: $*"; }
finish() {
    say "$1 in $(( $(date +%s) - started )) s"
    [ "$1" = PASS ] && exit 0
    exit 1
}
for name in EQUIV_WORK EQUIV_TOP EQUIV_RTL EQUIV_LIBS EQUIV_CLOCKS EQUIV_THREADS EQUIV_WALL_SECONDS; do
    if [ -z "${!name:-}" ]; then
        say "$name is not set"
        exit 1
    fi
done
GATESYN=${GATESYN:-gatesyn}
LAYPNR=${LAYPNR:-laypnr}
EQCHECK=${EQCHECK:-eqcheck}
scripts=$(cd "$(dirname "$0")/../scripts" && pwd -P)
started=$(date +%s)

# Resolve the work folder
# eqcheck refuses any path through a symbolic link, and build/ is one. It also refuses inputs in
# the folder it runs in, so they go one level down.
mkdir -p "$EQUIV_WORK/in"
work=$(cd "$EQUIV_WORK" && pwd -P)
rm -f "$work"/in/* "$work"/job.yaml "$work"/report.json "$work"/eqcheck.log "$work"/eqcheck.out
say "working in $work"
libs=()
for lib in $EQUIV_LIBS; do
    libs+=("$(realpath "$lib")")
done

# Write the reference
step=$(date +%s)
ref_args=(--top "$EQUIV_TOP" --threads "$EQUIV_THREADS" --findings "$work/in/ref.findings" -o "$work/in/ref.v")
for parameter in ${EQUIV_PARAMETERS:-}; do
    ref_args+=(-G "$parameter")
done
for lib in "${libs[@]}"; do
    ref_args+=(--lib "$lib")
done
for port in ${EQUIV_DROP_PORTS:-}; do
    ref_args+=(--remove-port "$port")
done
if ! $GATESYN ref "${ref_args[@]}" $EQUIV_RTL > "$work/ref.log" 2>&1 || grep -q "^stop" "$work/in/ref.findings"; then
    tail -20 "$work/ref.log"
    say "no reference was written"
    finish FAIL
fi
say "reference written in $(( $(date +%s) - step )) s, without ${EQUIV_DROP_PORTS:-no ports}"
grep -v -E "^(wire|memory|module|file) " "$work/in/ref.findings" | sed 's/^/equiv: reference finding: /'

# Write the netlist from the placed database, or take the one given
step=$(date +%s)
if [ -n "${EQUIV_CANDIDATE:-}" ]; then
    cp "$EQUIV_CANDIDATE" "$work/in/net.v"
    say "netlist taken from $EQUIV_CANDIDATE"
else
    if ! NETLIST_DATABASE="$EQUIV_DATABASE" NETLIST_PLACED="$work/placed.v" NETLIST_COPY="$work/in/net.v" \
        NETLIST_DROP_PORTS="${EQUIV_DROP_PORTS:-}" \
        $LAYPNR -exit -no_splash -threads "$EQUIV_THREADS" -log "$work/netlist.log" "$scripts/placed_netlist.tcl" > /dev/null 2>&1; then
        tail -20 "$work/netlist.log"
        say "no netlist was written from $EQUIV_DATABASE"
        finish FAIL
    fi
    grep "^placed_netlist:" "$work/netlist.log" | sed 's/^placed_netlist:/equiv:/'
    say "netlist written in $(( $(date +%s) - step )) s"
fi

# Fill in the job
quoted=$(printf "'%s', " "${libs[@]}")
clocks=$(printf "'%s', " $EQUIV_CLOCKS)
constants=$(echo ${EQUIV_CONSTANTS:-} | sed 's/=/: /g; s/ \([^ :]*:\)/, \1/g')
sed -e "s|@TOP@|$EQUIV_TOP|" -e "s|@LIBERTY_FILES@|${quoted%, }|" -e "s|@CLOCKS@|${clocks%, }|" \
    -e "s|@CONSTANTS@|$constants|" -e "s|@WALL_SECONDS@|$EQUIV_WALL_SECONDS|" -e "s|@THREADS@|$EQUIV_THREADS|" \
    "$(dirname "$0")/equiv_job.yaml" > "$work/job.yaml"

# Prove
step=$(date +%s)
say "proving on $EQUIV_THREADS threads, at most $EQUIV_WALL_SECONDS s, clocks $EQUIV_CLOCKS, held ${EQUIV_CONSTANTS:-nothing}"
(cd "$work" && $EQCHECK --config job.yaml > eqcheck.out 2>&1)
code=$?
say "eqcheck took $(( $(date +%s) - step )) s and exited $code"
grep -o "Verdict: .*" "$work/eqcheck.out" | sed 's/^/equiv: /'

# Pass on exit 0 alone
# Exit 2 means the search ended without an answer, which can hide a real difference.
case $code in
    0) finish PASS ;;
    1) say "the netlist differs from the RTL, see $work/eqcheck.log" ;;
    2) say "no answer within the budget, see $work/eqcheck.log" ;;
    3) say "the netlist was refused" ;;
    4) say "the job, a library or the reference was refused" ;;
    *) say "eqcheck could not run" ;;
esac
tail -5 "$work/eqcheck.out"
finish FAIL
