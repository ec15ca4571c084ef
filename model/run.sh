#!/bin/sh
set -u
model=$1
run=$2
expect=$3
shift 3
build=${BUILD:-../build/model}
threads=${THREADS:-4}
limit=${LIMIT:-300}
mkdir -p "$build" || exit 1

case $model in
  lock_timer) deadlock=stuck ;;
  *) deadlock=stuttering ;;
esac

cp "$model.m" "$build/$run.m" || exit 1
for setting in "$@"; do
  name=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $name : " "$build/$run.m" || { echo "$run: no constant $name"; exit 1; }
  sed -i "s/^  $name : .*/  $name : $value;/" "$build/$run.m"
done

rumur --threads "$threads" --deadlock-detection "$deadlock" --pack-state off \
  --output "$build/$run.c" "$build/$run.m" > "$build/$run.rumur.log" 2>&1 || { cat "$build/$run.rumur.log"; exit 1; }
cc -O2 -mcx16 -o "$build/$run" "$build/$run.c" -lpthread || exit 1

start=$(date +%s)
timeout "$limit" nice "$build/$run" > "$build/$run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$run.log" | tail -1)

if [ "$status" -eq 124 ]; then
  echo "$run: FAIL, time-out after $limit s"
  exit 1
fi
# expect is pass, or the text of the error that the run must end with
if [ "$expect" = pass ]; then
  if [ "$status" -ne 0 ] || ! grep -q "No error found" "$build/$run.log"; then
    grep -A3 "error trace for the error" "$build/$run.log" | head -4
    echo "$run: FAIL, see $build/$run.log"
    exit 1
  fi
  echo "$run: pass, $states states in $seconds s on $threads threads"
else
  if [ "$status" -eq 0 ] || ! grep -q "$expect" "$build/$run.log"; then
    echo "$run: FAIL, counterexample '$expect' not found"
    exit 1
  fi
  echo "$run: counterexample found as expected ($expect), $states states in $seconds s"
fi
