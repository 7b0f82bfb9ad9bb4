#!/bin/sh
# usage: run.sh BUILD NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or the error message that the variant must report
set -e
build=$1
name=$2
model=$3
expect=$4
shift 4

command -v rumur > /dev/null || { echo "FAIL $name: rumur not found"; exit 1; }
mkdir -p "$build"

cp "$model" "$build/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $constant: " "$build/$name.m" || { echo "FAIL $name: no constant $constant"; exit 1; }
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$build/$name.m"
done

rumur --threads "${THREADS:-8}" "$build/$name.m" --output "$build/$name.c"
${CC:-cc} -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

start=$(date +%s)
status=0
timeout 300 "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1)

if [ "$status" = 124 ]; then
  echo "FAIL $name: past the five minute limit"
  exit 1
fi
if [ "$expect" = pass ]; then
  if grep -q "No error found" "$build/$name.log"; then
    echo "PASS $name: $states in $seconds s"
    exit 0
  fi
  echo "FAIL $name: see $build/$name.log"
  grep -A2 "error trace\|violated" "$build/$name.log" | head -4
  exit 1
fi
if grep -q "$expect" "$build/$name.log"; then
  echo "PASS $name: counterexample found ($expect) in $seconds s"
  exit 0
fi
echo "FAIL $name: expected \"$expect\", see $build/$name.log"
exit 1
