#!/bin/sh
# usage: model/run_model.sh [-e TEXT] NAME MODEL [CONSTANT=VALUE ...]
# With -e the run passes only when the verifier stops on an error containing TEXT.
set -eu

expect=
if [ "$1" = -e ]; then
  expect=$2
  shift 2
fi
name=$1
model=$2
shift 2
out=build/model/$name
mkdir -p build/model

cp model/mgw_$model.m $out.m
for setting in "$@"; do
  key=${setting%%=*}
  if ! grep -q "^  $key: " $out.m; then
    echo "$name: FAIL, no constant $key in mgw_$model.m"
    exit 1
  fi
  sed -i "s/^  $key: .*;/  $key: ${setting#*=};/" $out.m
done

rumur --deadlock-detection off --threads 2 --output $out.c $out.m
cc -O2 -mcx16 -o $out $out.c -lpthread

start=$(date +%s)
status=0
timeout 300 $out > $out.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' $out.log | tail -n 1)

if [ $status -eq 124 ]; then
  echo "$name: FAIL, stopped after 300 s"
  exit 1
fi
if [ -z "$expect" ]; then
  if [ $status -ne 0 ] || ! grep -q 'No error found' $out.log; then
    echo "$name: FAIL ($states, $seconds s), see $out.log"
    exit 1
  fi
  echo "$name: PASS ($states, $seconds s)"
else
  if [ $status -eq 0 ] || ! grep -qF "$expect" $out.log; then
    echo "$name: FAIL, expected the error '$expect', see $out.log"
    exit 1
  fi
  echo "$name: caught '$expect' ($states, $seconds s)"
fi
