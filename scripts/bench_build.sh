#!/bin/bash
# Usage: scripts/bench_build.sh TOP OUT_DIR RTL_DIR [MORE_FILES...]
# Builds OUT_DIR/obj/bench with sign-off's bench flags and the project's own cell and macro models.
cd "$(dirname "$0")/.."
top=$1
out=$2
rtl=$3
shift 3
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique \
        --x-assign unique -j 4 --Mdir "$out/obj" --top-module "$top" -o bench -Itb -I"$rtl" \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        tb/cells/*.v tb/models/*.v "$rtl"/*.v tb/rubythroat_tb.sv "$@" > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    exit 1
fi
