#!/bin/sh
# Usage: scripts/reset_xcheck.sh [--skip-core-reset | --skip-reg-reset]
cd "$(dirname "$0")/.."

case "$1" in
    "") plusarg="" ;;
    --skip-core-reset) plusarg="+skip_core_reset" ;;
    --skip-reg-reset) plusarg="+skip_reg_reset" ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
esac

work=$(mktemp -d "${TMPDIR:-/tmp}/reset_xcheck.XXXXXX")
trap 'rm -rf "$work"' EXIT
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"

if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s reset_xcheck_tb -o "$work/sim" \
    tb/reset_xcheck_tb.v rtl/*.v tb/models/*.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; then
    echo "FAIL: the design does not compile"
    exit 1
fi
vvp -n "$work/sim" $plusarg > "$work/log" 2>&1 || true
grep -v '^VCD\|\$finish\|\$fatal' "$work/log"

if grep -q '^PASS' "$work/log"; then
    exit 0
fi
grep -q '^FAIL' "$work/log" || echo "FAIL: the simulation gave no verdict"
exit 1
