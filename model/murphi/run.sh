#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out="$root/build/model"
limit=${MODEL_SECONDS:-300}
mkdir -p "$out"

status=0
for model in "$here"/*.m; do
    name=$(basename "$model" .m)
    log="$out/$name.log"
    start=$(date +%s)

    if ! rumur "$model" --output "$out/$name.c" > "$log" 2>&1; then
        echo "FAIL $name: rumur could not translate it, see $log"
        status=1
        continue
    fi

    if ! cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >> "$log" 2>&1; then
        echo "FAIL $name: the verifier did not compile, see $log"
        status=1
        continue
    fi

    timeout "$limit" "$out/$name" >> "$log" 2>&1
    result=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states,.*/\1/p' "$log" | tail -n 1)

    if [ "$result" -eq 124 ]; then
        echo "FAIL $name: still running after $limit s"
        status=1
    elif [ "$result" -ne 0 ] || ! grep -q "No error found" "$log"; then
        echo "FAIL $name: $(grep -m 1 -A 2 'error trace for the error' "$log" | tail -n 1 | sed 's/^[[:space:]]*//') (see $log)"
        status=1
    else
        echo "PASS $name: ${states:-?} states in $seconds s"
    fi
done

exit $status
