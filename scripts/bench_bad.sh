#!/bin/bash
# Usage: scripts/bench_bad.sh BUILD_DIR PATCH...
cd "$(dirname "$0")/.."
out=$1
shift
mkdir -p "$out"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
passed=0
failed=0

for patch in "$@"; do
    name=$(basename "$patch" .patch)
    work="$out/$name"
    run=$(sed -n 's/^run: //p' "$patch")
    rm -rf "$work"
    mkdir -p "$work"
    cp -r rtl "$work/rtl"

    # PATCHED RTL
    if [ -z "$run" ] || ! grep -q '^expect: ' "$patch"; then
        echo "FAIL $name: no run or no expected message in the patch"
        failed=$((failed + 1))
        continue
    fi
    if ! patch -s -p1 -d "$work" < "$patch" > "$work/patch.log" 2>&1; then
        echo "FAIL $name: the patch does not apply"
        cat "$work/patch.log"
        failed=$((failed + 1))
        continue
    fi

    # BUILD
    if ! scripts/bench_build.sh rubythroat_tb "$work" "$work/rtl"; then
        echo "FAIL $name: the bench does not build"
        failed=$((failed + 1))
        continue
    fi

    # RUN
    # The error limit is raised so that a check late in the run still reports after earlier ones.
    # shellcheck disable=SC2086
    "$work/obj/bench" $run +max_errors=100000 +period_ns="$period" > "$work/run.log" 2>&1
    missing=""
    grep -q "BENCH FAIL" "$work/run.log" || missing="BENCH FAIL"
    while IFS= read -r expected; do
        grep -Eq -- "$expected" "$work/run.log" || missing="$missing | $expected"
    done < <(sed -n 's/^expect: //p' "$patch")
    if [ -n "$missing" ]; then
        echo "FAIL $name ($run): missing $missing"
        grep "BENCH" "$work/run.log" | head -5
        failed=$((failed + 1))
    else
        echo "PASS $name ($run)"
        while IFS= read -r expected; do
            grep -E -m1 -- "$expected" "$work/run.log" | sed 's/^/    /'
        done < <(sed -n 's/^expect: //p' "$patch")
        passed=$((passed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
