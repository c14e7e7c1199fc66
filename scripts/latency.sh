#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# A check that could not run exits with 2, so that a fault target can tell it from a failed check.
setup_fail() {
    echo "LATENCY FAIL: $1"
    exit 2
}

[ $# -ge 1 ] || setup_fail "usage: scripts/latency.sh BUILD_DIR [LIMIT]"
build=$1
limit=${2:-20}
verilator=${VERILATOR:-verilator}
mkdir -p "$build"

# FILE LIST
design_file=${DESIGN_FILE:-design.json}
lists=$(python3 -c "
import json, sys
design = json.load(open(sys.argv[1]))
print(' '.join(design['files']))
print(' '.join(design['bench']['files']))
print(' '.join(f'+define+{name}={value}' for name, value in design.get('defines', {}).items()))" "$design_file") \
    || setup_fail "cannot read the file lists of $design_file"
rtl=$(sed -n 1p <<< "$lists")
bench=$(sed -n 2p <<< "$lists")
defines=$(sed -n 3p <<< "$lists")
models=$(ls tb/models/*.sv)
sources="$models $rtl $bench scripts/latency_probe.sv"

# BUILD
# The same Verilator build as the bench in the Makefile, with the probe as the top module.
binary=$build/Vlatency_probe
if [ ! -x "$binary" ] || [ -n "$(find $sources "$design_file" -newer "$binary" 2>/dev/null)" ]; then
    rm -f "$binary"
    "$verilator" --binary --timing -j "${SIM_JOBS:-8}" -Wno-fatal -Wno-lint -Wno-style --top-module latency_probe \
        $defines -Mdir "$build/obj" $sources -o ../Vlatency_probe > "$build/build.log" 2>&1 \
        || { tail -40 "$build/build.log"; setup_fail "Verilator could not build the probe, see $build/build.log"; }
fi

# RUN
timeout 900 "$binary" +test=workload +period_ns=0.943 +probe_limit="$limit" +probe_tokens=4096 \
    > "$build/run_limit_$limit.log" 2>&1
status=$?
grep -E '^(BENCH|LATENCY)' "$build/run_limit_$limit.log" | grep -v -E '^LATENCY (PASS|FAIL)'
verdict=$(grep -E '^LATENCY (PASS|FAIL)' "$build/run_limit_$limit.log" | tail -1)
if [ $status -ne 0 ] || [ -z "$verdict" ]; then
    tail -20 "$build/run_limit_$limit.log"
    setup_fail "the probe ended with status $status and no verdict, see $build/run_limit_$limit.log"
fi
echo "$verdict"
[ "$verdict" = "LATENCY PASS" ] || exit 1
