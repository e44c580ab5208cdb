#!/usr/bin/env bash
# ===========================================================================
# scan_shift.sh : shift simulation through every scan chain
# ===========================================================================
# Usage: scripts/scan_shift.sh [NETLIST]
# The build folder is SCAN_SHIFT_BUILD, build/scan_shift by default.

set -u -o pipefail

netlist=${1:+$(realpath -ms -- "$1")}
build=${SCAN_SHIFT_BUILD:+$(realpath -ms -- "$SCAN_SHIFT_BUILD")}

cd "$(dirname "$0")/.."

netlist=${netlist:-build/flow/ctcdec/6_final.v}
build=${build:-build/scan_shift}
bench=tests/scan_shift/scan_shift_tb.v
chains=8
compile_limit=600
run_limit=900

start=$(date +%s)

fail() {
    echo "scan_shift: FAIL: $*, $(( $(date +%s) - start )) s"
    exit 1
}

# ---------------------------------------------------------------------------
# Tools and inputs
# ---------------------------------------------------------------------------

for tool in iverilog vvp timeout awk; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# Icarus 12 leaves the delayed nets of the models' timing checks undriven.
for tool in iverilog vvp; do
    version=$("$tool" -V 2>&1 | sed -nE '1s/^Icarus Verilog.* version ([0-9]+)\..*/\1/p')
    [ -n "$version" ] || fail "cannot read the version of $tool"
    [ "$version" -ge 13 ] || fail "$tool is version $version, Icarus Verilog 13 or later is required"
done

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
pads=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for file in "$netlist" "$bench" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$pads" \
            "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
    [ -s "$file" ] || fail "$file missing or empty"
done

[ "$(dirname "$(realpath -m -- "$netlist")")" != "$(realpath -m -- "$build")" ] ||
    fail "the build folder $build holds the netlist itself"
mkdir -p "$build" || fail "cannot create $build"
rm -f "$build"/*.vvp "$build"/*.log "$build"/*.v "$build"/*.txt

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

# Every scan flop outside the TAP and the boundary-scan register belongs to
# exactly one chain, so their count is the sum of the chain lengths.
awk '
    $1 ~ /^sg13g2_sdf/ && $3 ~ /^\(/ {
        name = $2
        sub(/^\\/, "", name)
        if (name !~ /^u_core\.u_(tap|bsr)\./) {
            count++
        }
    }
    END { print count + 0 }
' "$netlist" > "$build/scan_flops.txt" || fail "cannot count the scan flops of $netlist"
scan_flops=$(cat "$build/scan_flops.txt")
[ "$scan_flops" -ge "$chains" ] || fail "$scan_flops scan flops found in $netlist"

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
[ "$renamed" -eq 0 ] || echo "scan_shift: NOTE $renamed instances share their name with a net, renamed in $copy"

# ---------------------------------------------------------------------------
# Cell models with a flop output delay
# ---------------------------------------------------------------------------

# The kit's flops and latches switch Q with no delay, so a flop behind a
# clock tree would take the value that the same edge launched into it. A
# copy of the models with 100 ps on every Q and Q_N avoids that race.
models=$build/sg13g2_stdcell_qdelay.v
outputs=$(grep -cE '^\s*buf \(Q(_N)?, int_fwire_IQN?\);' "$cells/sg13g2_stdcell.v")
sed -E 's/^(\s*)buf \((Q(_N)?), (int_fwire_IQN?)\);/\1buf #(0.1) (\2, \4);/' \
    "$cells/sg13g2_stdcell.v" > "$models" || fail "cannot write $models"
delayed=$(grep -cE '^\s*buf #\(0\.1\) \(Q(_N)?, ' "$models")
[ "$outputs" -gt 0 ] && [ "$delayed" -eq "$outputs" ] ||
    fail "flop output delay applied to $delayed of $outputs outputs in the cell models"

# Bond pads carry no logic and have no model in the kit.
stubs=$build/physical_stubs.v
printf '%s\n' 'module bondpad_70x70 (pad);' '    inout pad;' 'endmodule' > "$stubs"

macros=$(grep -oE '^\s*RM_IHPSG13_[A-Za-z0-9_]+' "$netlist" | sort -u)
[ -n "$macros" ] || fail "no SRAM macro found in $netlist"
macro_files=()
for macro in $macros; do
    [ -s "$memories/$macro.v" ] || fail "model of $macro missing"
    macro_files+=("$memories/$macro.v")
done

# ---------------------------------------------------------------------------
# Compile
# ---------------------------------------------------------------------------

timeout "$compile_limit" iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$build/sim.vvp" \
    "$bench" "$copy" "$cells/sg13g2_udp.v" "$models" "$pads" "$stubs" "${macro_files[@]}" \
    "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$build/compile.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "compilation timed out after $compile_limit s"
if [ "$status" -ne 0 ]; then
    grep -v 'sorry: ifnone' "$build/compile.log" | tail -20
    fail "compilation failed, log $build/compile.log"
fi
if grep -q 'will not be driven' "$build/compile.log"; then
    fail "delayed nets of the timing checks left undriven, log $build/compile.log"
fi
compiled=$(date +%s)

# ---------------------------------------------------------------------------
# Simulate
# ---------------------------------------------------------------------------

timeout "$run_limit" vvp -n "$build/sim.vvp" +scan_flops="$scan_flops" > "$build/sim.log" 2>&1
status=$?
simulated=$(date +%s)
[ "$status" -eq 124 ] && fail "simulation timed out after $run_limit s"
if [ "$status" -ne 0 ]; then
    tail -20 "$build/sim.log"
    fail "simulation ended with status $status, log $build/sim.log"
fi

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

grep -E '^SCAN_SHIFT ' "$build/sim.log"

summaries=$(grep -c '^SCAN_SHIFT SUMMARY ' "$build/sim.log")
[ "$summaries" -eq 1 ] || fail "expected one summary line, found $summaries, log $build/sim.log"
summary=$(grep '^SCAN_SHIFT SUMMARY ' "$build/sim.log")
errors=$(sed -nE 's/^SCAN_SHIFT SUMMARY errors=([0-9]+) chains=([0-9]+) cycles=([0-9]+)$/\1/p' <<< "$summary")
reported=$(sed -nE 's/^SCAN_SHIFT SUMMARY errors=([0-9]+) chains=([0-9]+) cycles=([0-9]+)$/\2/p' <<< "$summary")
[ -n "$errors" ] && [ -n "$reported" ] || fail "summary line cannot be parsed, log $build/sim.log"
chain_lines=$(grep -cE '^SCAN_SHIFT CHAIN [0-7] rx_data\[[0-7]\] to tx_data\[[0-7]\] length=([0-9]+|none) expected=[0-9]+ (pass|FAIL .*)$' "$build/sim.log")
[ "$reported" -eq "$chains" ] && [ "$chain_lines" -eq "$chains" ] ||
    fail "$chain_lines chain lines for $chains chains, log $build/sim.log"

elapsed="compile $((compiled - start)) s, simulation $((simulated - compiled)) s"
if [ "$errors" -ne 0 ]; then
    failing=$(grep -oE '^SCAN_SHIFT CHAIN [0-7] .* FAIL' "$build/sim.log" | awk '{print $3}' | paste -sd, -)
    fail "$errors errors${failing:+, chains $failing}, log $build/sim.log, $elapsed"
fi
lengths=$(sed -nE 's/^SCAN_SHIFT CHAIN [0-7] .* length=([0-9]+) .*/\1/p' "$build/sim.log" | paste -sd' ' -)
echo "scan_shift: PASS on $netlist, chains of $lengths flops, $scan_flops scan flops, $elapsed"
