#!/bin/sh
# Usage: scripts/idle_power.sh NETLIST [SPEF]
cd "$(dirname "$0")/.."

netlist=$1
spef=$2
out=${OUT:-build/rubythroat/power}
fail() {
    echo "FAIL idle power: $1" >&2
    exit 1
}
[ -r "$netlist" ] || fail "netlist '$netlist' is not readable"
[ -z "$spef" ] || [ -r "$spef" ] || fail "SPEF '$spef' is not readable"
mkdir -p "$out" || fail "cannot make $out"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"

# KIT PRIMITIVES
# The flop and latch primitives come from scripts/idle_power.v instead.
awk '/^primitive sky130_fd_sc_hd__udp_(dff\$(P|PR|PS|NSR)|dlatch\$(P|lP|PR)) *\(/ { skip = 1 }
     !skip { print }
     /^endprimitive/ { skip = 0 }' "$cells/primitives.v" > "$out/primitives.v"

# GATE-LEVEL BENCH
rm -rf "$out/obj"
verilator --binary --timing -j 3 --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
    --top-module idle_power_top -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" -o sim -Itb \
    "$out/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/models/*.v "$netlist" tb/rubythroat_tb.sv \
    scripts/idle_power.v > "$out/build.log" 2>&1 || fail "the gate-level bench does not build (see $out/build.log)"

# WINDOWS
"$out/obj/sim" +test=workload +period_ns=13.333 > "$out/workload.log" 2>&1
grep -q "^BENCH PASS" "$out/workload.log" || fail "the workload run fails on $netlist (see $out/workload.log)"
figure() {
    value=$(sed -n "s/^FIGURE $1 \([0-9.]*\)$/\1/p" "$out/workload.log")
    [ -n "$value" ] || fail "the workload run prints no FIGURE $1"
    echo "$value"
}
load_start=$(figure load_start_ns) || exit 1
load_end=$(figure load_end_ns) || exit 1
idle_start=$(figure idle_start_ns) || exit 1
idle_end=$(figure idle_end_ns) || exit 1
echo "full load $load_start to $load_end ns, idle $idle_start to $idle_end ns"

# ACTIVITY
for window in "load $load_start $load_end" "idle $idle_start $idle_end"; do
    set -- $window
    rm -f "$out/$1.vcd"
    "$out/obj/sim" +test=workload +period_ns=13.333 +dump_from_ns=$2 +dump_to_ns=$3 +dump_file="$out/$1.vcd" \
        > "$out/$1.log" 2>&1
    if grep -q "BENCH FAIL" "$out/$1.log" || [ ! -s "$out/$1.vcd" ]; then
        fail "the $1 window gave no dump (see $out/$1.log)"
    fi
    # OpenROAD's VCD reader stops on the bench's real variables (Error: stoll), so they leave the copy that
    # power reads. None of them is in the design's scope.
    awk '$1 == "$var" && $2 == "real" { real[$4] = 1; next }
         /^r/ && ($2 in real) { next }
         { print }' "$out/$1.vcd" > "$out/$1.power.vcd" || fail "cannot copy the $1 dump"
done

# POWER
NETLIST="$netlist" SPEF="$spef" SDC=constraints/rubythroat_func.sdc LOAD_VCD="$out/load.power.vcd" IDLE_VCD="$out/idle.power.vcd" \
    openroad -exit -no_splash scripts/idle_power.tcl > "$out/power.log" 2>&1
status=$?
grep -E "window:|^netlist |^standard-cell |^idle / |^(PASS|FAIL) " "$out/power.log"
exit $status
