#!/usr/bin/env bash
# ===========================================================================
# run_tests.sh : every test that CI runs on a landing
# ===========================================================================
# Each step runs even when an earlier one failed, so one CI run shows every
# failure. The last line counts the steps.

cd "$(dirname "$0")/.."
mkdir -p build/tests
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/tests/$name.log
    local start=$(date +%s)
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  $(( $(date +%s) - start )) s, log $log"
        tail -25 "$log" | sed 's/^/      /'
    fi
}

# generated files against their generators
generated() {
    local scratch
    scratch=$(mktemp -d)
    python3 scripts/bsdl_write.py | diff - doc/ctcdec.bsd &&
    python3 tests/cases/lexicon.py --out "$scratch/tables" &&
    diff -r --exclude='*.py' tests/cases/tables "$scratch/tables" &&
    mkdir -p "$scratch/scenarios" &&
    python3 tests/cases/scenarios/generate.py --out "$scratch/scenarios" &&
    for file in tests/cases/scenarios/*.hex; do
        cmp "$file" "$scratch/scenarios/$(basename "$file")" || return 1
    done
    local status=$?
    rm -rf "$scratch"
    return $status
}

# the sign-off tool's verdict line, which is OPEN when every miss is pending
signoff_function() {
    signoff run signoff/ctcdec.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci
}

# current-density check on its samples, passing and failing
current_density_cases() {
    local cases=tests/cases/current_density
    local check="python3 scripts/check_current_density.py --shapes $cases/shapes.txt"
    $check $cases/good/*.current.csv | tail -1 | grep -qx "check_current_density: PASS" &&
    $check $cases/merged/VDD.current.csv | tail -1 | grep -qx "check_current_density: PASS" &&
    $check $cases/bad/VDD.current.csv | grep -q "^VDD .*Metal1 .*FAIL$" &&
    $check $cases/merged_bad/VDD.current.csv | grep -q "^VDD .*Metal1 .*FAIL$"
}

# A step in the background, collected by finish
background_status=build/tests/background
rm -rf "$background_status"
mkdir -p "$background_status"

background() {
    local name=$1
    shift
    local start=$(date +%s)
    "$@" > "build/tests/$name.log" 2>&1
    echo "$? $(( $(date +%s) - start ))" > "$background_status/$name"
}

finish() {
    local name=$1
    local log=build/tests/$name.log
    local status seconds
    if [ ! -s "$background_status/$name" ]; then
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  no status, log $log"
        return
    fi
    read -r status seconds < "$background_status/$name"
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS  $name  $seconds s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  $seconds s, log $log"
        tail -25 "$log" | sed 's/^/      /'
    fi
}

# The flow through placement takes longest, so it starts first and the
# other steps run beside it. The four-state simulation reads the flow's
# synthesized netlist, so it follows the flow.
{
    background flow make ci-flow
    background four_state make four-state
    background bsdl_cases make check-bsdl-cases
} &
flow_job=$!

step model         python3 tests/cases/test_model.py
step generated     generated
step current_density current_density_cases
step bist_words    scripts/check_bist_words.sh
step unit_io       make -C tests/unit/io all BUILD="$PWD/build/unit_io"
step unit_mbist    make -C tests/unit/mbist all
step unit_decoder  make -C tests/unit/decoder all
step unit_latency  make -C tests/unit/latency all
step unit_latency_path make -C tests/unit/latency_path all
step signoff       signoff_function
wait "$flow_job"
finish flow
finish four_state
finish bsdl_cases

echo "tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
