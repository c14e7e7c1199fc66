#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# A check that could not run exits with 2, so that a fault target can tell it from a failed check.
setup_fail() {
    echo "STARTUP FAIL: $1"
    exit 2
}

[ $# -ge 1 ] || setup_fail "usage: scripts/startup_x.sh BUILD_DIR [PATCH]"
build=$1
test_bug=${2:-}
mkdir -p "$build"

# FILE LIST
design_file=${DESIGN_FILE:-design.json}
rtl_list=$(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$design_file") \
    || setup_fail "cannot read the file list of $design_file"
mapfile -t rtl <<< "$rtl_list"
define_list=$(python3 -c "
import json, sys
for name, value in json.load(open(sys.argv[1])).get('defines', {}).items():
    print(f'-D{name}={value}')" "$design_file") || setup_fail "cannot read the defines of $design_file"
mapfile -t defines < <(grep . <<< "$define_list")
models=(tb/models/*.sv)

# TEST BUG
# The patch is applied to a copy in the build folder, which then replaces the RTL file.
if [ -n "$test_bug" ]; then
    target=$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' "$test_bug" | head -1)
    [ -n "$target" ] && [ -f "$target" ] || setup_fail "$test_bug names no RTL file"
    rm -rf "$build/patched"
    mkdir -p "$build/patched/$(dirname "$target")"
    cp "$target" "$build/patched/$target"
    patch -s -p1 -d "$build/patched" < "$test_bug" > "$build/patch.log" 2>&1 \
        || { cat "$build/patch.log"; setup_fail "$test_bug does not apply to $target"; }
    found=0
    for i in "${!rtl[@]}"; do
        if [ "${rtl[$i]}" = "$target" ]; then
            rtl[$i]="$build/patched/$target"
            found=1
        fi
    done
    [ "$found" = 1 ] || setup_fail "$target is not in the file list of $design_file"
    echo "test bug: $target replaced by the copy patched with $test_bug"
fi

# COMPILE
# Icarus parses the concurrent assertions of the RTL and does not evaluate them
# (-gsupported-assertions). It reports constant part-selects in always_comb as a widened
# sensitivity list, which changes no result. Every other message of that kind fails the check.
# The RTL has no delays, so its lack of a timescale is not reported.
iverilog -g2012 -gsupported-assertions -Wall -Wno-timescale "${defines[@]}" -o "$build/startup_x.vvp" -s startup_x \
    "${models[@]}" "${rtl[@]}" scripts/startup_x.sv > "$build/compile.log" 2>&1
status=$?
unsupported=$(grep -E 'sorry:|error:' "$build/compile.log" | grep -v 'constant selects in always_\* processes')
if [ $status -ne 0 ] || [ -n "$unsupported" ]; then
    grep -v 'constant selects in always_\* processes' "$build/compile.log" | head -40
    setup_fail "iverilog could not compile the design (status $status), see $build/compile.log"
fi
grep -i 'warning' "$build/compile.log" | head -20

# SIMULATION
vvp -n "$build/startup_x.vvp" > "$build/run.log" 2>&1
status=$?
grep -v -E '^(STARTUP |scripts/startup_x\.sv:[0-9]+: \$finish)' "$build/run.log"
verdict=$(grep -E '^STARTUP (PASS|FAIL)' "$build/run.log" | tail -1)
if [ $status -ne 0 ] || [ -z "$verdict" ]; then
    setup_fail "vvp ended with status $status and no verdict, see $build/run.log"
fi
echo "$verdict"
[ "$verdict" = "STARTUP PASS" ] || exit 1
