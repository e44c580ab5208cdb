#!/usr/bin/env bash
# ===========================================================================
# netlist_bist.sh : memory BIST and diagnosis on the chip netlist
# ===========================================================================
# Usage: scripts/netlist_bist.sh [NETLIST]
# NETLIST_BIST_BUILD   build folder, build/netlist_bist by default
# NETLIST_BIST_FAULT   stuck cell macro:address:bit:value, 6:0x26b:13:1
# NETLIST_BIST_EXPECT  diagnosis expected of the stuck run, the fault by
#                      default, or "none" for a passing result

set -u -o pipefail

netlist=${1:+$(realpath -ms -- "$1")}
build=${NETLIST_BIST_BUILD:+$(realpath -ms -- "$NETLIST_BIST_BUILD")}

cd "$(dirname "$0")/.."

netlist=${netlist:-build/flow/ctcdec/6_final.v}
build=${build:-build/netlist_bist}
fault=${NETLIST_BIST_FAULT:-6:0x26b:13:1}
expect=${NETLIST_BIST_EXPECT:-$fault}
bench=tests/netlist_bist/netlist_bist_tb.v
wrappers=tests/netlist_bist/sram_stuck_bit.v
own_models=tests/netlist_bist/gate_models.v
compile_limit=900
run_limit=600

start=$(date +%s)

fail() {
    echo "netlist_bist: FAIL: $*, $(( $(date +%s) - start )) s"
    exit 1
}

# ---------------------------------------------------------------------------
# Tools and inputs
# ---------------------------------------------------------------------------

for tool in verilator yosys make c++ awk timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# The bench's delays and event controls need the timing support of 5.x.
version=$(verilator --version 2>&1 | sed -nE '1s/^Verilator ([0-9]+)\..*/\1/p')
[ -n "$version" ] || fail "cannot read the version of verilator"
[ "$version" -ge 5 ] || fail "verilator is version $version, version 5 or later is required"

liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for file in "$netlist" "$bench" "$wrappers" "$own_models" "$liberty" \
            "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
    [ -s "$file" ] || fail "$file missing or empty"
done

# Stuck cell and expected diagnosis
cell_pattern='^[0-8]:0x[0-9a-fA-F]{1,3}:[0-9]{1,2}:[01]$'
[[ $fault =~ $cell_pattern ]] || fail "NETLIST_BIST_FAULT '$fault' is not macro:address:bit:value"
[[ $expect == none || $expect =~ $cell_pattern ]] ||
    fail "NETLIST_BIST_EXPECT '$expect' is neither none nor macro:address:bit:value"
IFS=: read -r fault_macro fault_address fault_bit fault_value <<< "$fault"
stuck_args=(+stuck_macro="$fault_macro" +stuck_address="${fault_address#0x}"
            +stuck_bit="$fault_bit" +stuck_value="$fault_value")
expect_args=()
if [ "$expect" != none ]; then
    IFS=: read -r expect_macro expect_address expect_bit expect_value <<< "$expect"
    expect_args=(+expect_macro="$expect_macro" +expect_address="${expect_address#0x}"
                 +expect_bit="$expect_bit" +expect_value="$expect_value")
fi

[ "$(dirname "$(realpath -m -- "$netlist")")" != "$(realpath -m -- "$build")" ] ||
    fail "the build folder $build holds the netlist itself"
mkdir -p "$build" || fail "cannot create $build"
rm -f "$build"/*.log "$build"/*.v "$build"/*.txt

# ---------------------------------------------------------------------------
# Names shared by a net and an instance
# ---------------------------------------------------------------------------

# The scan stitching names the nets of its lockup latches and scan-out muxes
# after the cells, which Verilog does not allow in one scope. Those
# instances are renamed in a run-time copy, and the connections are kept.
copy=$build/netlist.v
awk '
    FNR == NR {
        if ($1 == "wire" && $2 ~ /;$/) {
            name = $2
            sub(/;$/, "", name)
            wires[name] = 1
        }
        next
    }
    $1 ~ /^[A-Za-z_][A-Za-z0-9_]*$/ && $1 != "module" && ($2 in wires) && $3 ~ /^\(/ {
        at = index($0, " " $2 " ")
        $0 = substr($0, 1, at + length($2)) "_cell" substr($0, at + length($2) + 1)
        renamed++
    }
    { print }
    END { print renamed + 0 > "/dev/stderr" }
' "$netlist" "$netlist" > "$copy" 2> "$build/renamed.txt" || fail "cannot write $copy"
renamed=$(cat "$build/renamed.txt")
[ "$renamed" -eq 0 ] || echo "netlist_bist: NOTE $renamed instances share their name with a net, renamed in $copy"

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

# The standard cells are modelled from the kit's Liberty functions, and the
# clock gates and pads from the bench's own file. Every cell of the netlist
# must find a model, and every flop and latch a sequential one.
models=$build/sg13g2_stdcell_liberty.v
timeout 120 yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $models" \
    > "$build/models.log" 2>&1 || fail "Yosys cannot model $liberty, log $build/models.log"

awk '$1 ~ /^[A-Za-z_][A-Za-z0-9_]*$/ && $1 != "module" && $1 !~ /^RM_IHPSG13_/ && $3 ~ /^\(/ { print $1 }' \
    "$copy" | sort -u > "$build/cell_types.txt"
cat "$models" "$own_models" |
    sed -nE 's/^\s*module\s+([A-Za-z_][A-Za-z0-9_]*).*/\1/p' | sort -u > "$build/model_names.txt"
[ -s "$build/cell_types.txt" ] || fail "no cell found in $netlist"
missing=$(comm -23 "$build/cell_types.txt" "$build/model_names.txt" | paste -sd' ' -)
[ -z "$missing" ] || fail "no model for $missing"
for cell in $(grep -E '^sg13g2_(sdf|df|dlh|dll)' "$build/cell_types.txt"); do
    awk -v cell="$cell" '$1 == "module" && index($2, cell "(") == 1 { inside = 1 }
                         inside && /always @/ { found = 1 }
                         inside && /^endmodule/ { inside = 0 }
                         END { exit !found }' "$models" ||
        fail "the model of $cell holds no sequential logic"
done

# ---------------------------------------------------------------------------
# Memory models
# ---------------------------------------------------------------------------

# The single-port models are renamed in a run-time copy, and the wrappers
# with the stuck cell take their names.
macros=$(grep -oE '^\s*RM_IHPSG13_[A-Za-z0-9_]+' "$netlist" | sort -u)
[ -n "$macros" ] || fail "no SRAM macro found in $netlist"
kinds=$(echo "$macros" | wc -w)
[ "$kinds" -eq 4 ] || fail "expected 4 SRAM macro kinds in $netlist, found $kinds"

macro_files=()
for macro in $macros; do
    [ -s "$memories/$macro.v" ] || fail "model of $macro missing"
    case $macro in
        RM_IHPSG13_1P_*)
            grep -q "^module $macro (" "$memories/$macro.v" || fail "module line of $macro not found"
            sed "s/^module $macro (/module ${macro}_kit (/" "$memories/$macro.v" > "$build/${macro}_kit.v" ||
                fail "cannot write $build/${macro}_kit.v"
            macro_files+=("$build/${macro}_kit.v")
            ;;
        *)
            macro_files+=("$memories/$macro.v")
            ;;
    esac
done

# ---------------------------------------------------------------------------
# Compile
# ---------------------------------------------------------------------------

# The C++ is compiled without optimization, which saves about 100 s of the
# build for about 12 s more of simulation. DFG optimization is left out,
# because it takes long on a flat netlist and gains little here. A build
# from the same inputs is reused, so that runs with other faults or
# expectations skip the compilation.
inputs_hash=$( { cat "$0" "$bench" "$wrappers" "$copy" "$models" "$own_models" "${macro_files[@]}" \
                     "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
                     "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; verilator --version; } |
               sha256sum | cut -c1-64 )
simulator=$build/obj/netlist_bist
if [ -x "$simulator" ] && [ "$inputs_hash" = "$(cat "$build/obj/inputs.hash" 2>/dev/null)" ]; then
    echo "netlist_bist: simulator built from the same inputs reused"
else
    rm -rf "$build/obj"
    timeout "$compile_limit" verilator --binary --timing -j 3 --build-jobs 3 -fno-dfg \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" -DFUNCTIONAL --timescale 1ns/100fs \
        --x-assign unique --x-initial unique \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
        --top-module netlist_bist_tb --Mdir "$build/obj" -o netlist_bist \
        "$bench" "$wrappers" "$copy" "$models" "$own_models" "${macro_files[@]}" \
        "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        > "$build/compile.log" 2>&1
    status=$?
    [ "$status" -eq 124 ] && fail "compilation timed out after $compile_limit s"
    if [ "$status" -ne 0 ]; then
        grep -E '^%Error' "$build/compile.log" | head -20
        fail "compilation failed, log $build/compile.log"
    fi
    [ -x "$simulator" ] || fail "no simulator built, log $build/compile.log"
    echo "$inputs_hash" > "$build/obj/inputs.hash"
fi
compiled=$(date +%s)
echo "netlist_bist: simulator of $netlist ready after $((compiled - start)) s"

# ---------------------------------------------------------------------------
# Simulate
# ---------------------------------------------------------------------------

# The passing run and the stuck run are independent and run side by side.
# Registers without a reset start from random values, as on silicon.
timeout "$run_limit" "$simulator" +verilator+rand+reset+2 +verilator+seed+11 \
    > "$build/pass.log" 2>&1 &
pass_job=$!
timeout "$run_limit" "$simulator" +verilator+rand+reset+2 +verilator+seed+12 \
    "${stuck_args[@]}" "${expect_args[@]}" > "$build/stuck.log" 2>&1 &
stuck_job=$!
wait "$pass_job"
pass_status=$?
wait "$stuck_job"
stuck_status=$?
simulated=$(date +%s)

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

verdicts=()
for run in pass stuck; do
    log=$build/$run.log
    status=${run}_status
    status=${!status}
    echo "--- $run run"
    grep -E '^NETLIST_BIST (IDCODE|FAULT|START|CYCLES|RING|STATUS|MACRO|EXPECTED|ERROR|SUMMARY)' "$log"
    if [ "$status" -eq 124 ]; then
        verdicts+=("$run run timed out after $run_limit s")
        continue
    fi
    if [ "$status" -ne 0 ]; then
        tail -5 "$log"
        verdicts+=("$run run ended with status $status")
        continue
    fi
    faults=$(grep -c '^NETLIST_BIST FAULT ' "$log")
    wanted=$([ "$run" = stuck ] && echo 1 || echo 0)
    if grep -q '^NETLIST_BIST FAULT_ERROR' "$log" || [ "$faults" -ne "$wanted" ]; then
        verdicts+=("$run run has $faults stuck cells, expected $wanted")
        continue
    fi
    summaries=$(grep -c '^NETLIST_BIST SUMMARY ' "$log")
    if [ "$summaries" -ne 1 ]; then
        verdicts+=("$run run has $summaries summary lines")
        continue
    fi
    summary=$(grep '^NETLIST_BIST SUMMARY ' "$log")
    pattern='^NETLIST_BIST SUMMARY errors=([0-9]+) cycles=(-?[0-9]+) ring_cycles=(-?[0-9]+) end_ns=.*'
    errors=$(sed -nE "s/$pattern/\1/p" <<< "$summary")
    cycles=$(sed -nE "s/$pattern/\2/p" <<< "$summary")
    ring_cycles=$(sed -nE "s/$pattern/\3/p" <<< "$summary")
    macro_lines=$(grep -cE '^NETLIST_BIST MACRO [0-9] fail=[01] count=[0-9]+ address=0x[0-9a-f]{3} bit=[0-9]+ (ok|WRONG)$' "$log")
    if [ -z "$errors" ] || [ -z "$cycles" ] || [ -z "$ring_cycles" ] || [ "$macro_lines" -ne 10 ]; then
        verdicts+=("$run run result lines cannot be parsed, log $log")
        continue
    fi
    if [ "$errors" -ne 0 ]; then
        verdicts+=("$run run has $errors errors")
    fi
    eval "${run}_cycles=$cycles ${run}_ring_cycles=$ring_cycles"
done

elapsed="compile $((compiled - start)) s, simulation $((simulated - compiled)) s"
if [ "${#verdicts[@]}" -ne 0 ]; then
    fail "$(IFS=';'; echo "${verdicts[*]}" | sed 's/;/; /g'), $elapsed"
fi
echo "netlist_bist: PASS on $netlist, done by cycle $pass_ring_cycles on the ring and $pass_cycles on the TAP" \
     "(stuck run $stuck_ring_cycles and $stuck_cycles), diagnosis $expect, $elapsed"
