#!/bin/sh
# Build and run one Murphi model and compare its outcome with the expected one.
# usage: check.sh RUN MODEL pass|"ERROR TEXT" [CONSTANT=VALUE ...]
set -eu

run=$1
model=$2
expect=$3
shift 3

out=build/murphi
mkdir -p "$out"
source="$out/$run.m"
cp "model/murphi/$model.m" "$source"

# A replay overrides constants and runs on one thread, so the trace is a
# shortest one.
threads=4
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant: " "$source"; then
        echo "$run: $model has no constant $constant" >&2
        exit 1
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
    threads=1
done

rumur --quiet --threads "$threads" --deadlock-detection stuck \
    --output "$out/$run.c" "$source"
cc -O2 -mcx16 -o "$out/$run" "$out/$run.c" -lpthread

start=$(date +%s)
status=0
"./$out/$run" > "$out/$run.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$out/$run.log" | tail -n 1)

if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$run.log"; then
        echo "$run: pass, $states states, $seconds s"
        exit 0
    fi
    echo "$run: FAIL, see $out/$run.log" >&2
    exit 1
fi

if [ "$status" -ne 0 ] && grep -A 2 "error trace for" "$out/$run.log" | grep -qF "$expect"; then
    echo "$run: counterexample found ($expect), $states states, $seconds s"
    exit 0
fi
echo "$run: FAIL, expected the counterexample \"$expect\", see $out/$run.log" >&2
exit 1
