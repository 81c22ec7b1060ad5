#!/bin/bash
# ----------------------------------------------------------------------------
# run_model.sh : generate, compile and run one protocol model
# ----------------------------------------------------------------------------
# Usage: run_model.sh SOURCE NAME BUILD_DIR THREADS TIMEOUT EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the message that the planted fault must produce.

set -euo pipefail

source=$1
name=$2
build=$3
threads=$4
limit=$5
expect=$6
shift 6

mkdir -p "$build"
model="$build/$name.m"
log="$build/$name.log"
cp "$source" "$model"

# Constant overrides, each on its own line of the const section
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant *: .*;" "$model"; then
    echo "MODEL $name: no constant $constant in $source" >&2
    exit 1
  fi
  sed -i "s/^\(  $constant *: \).*;/\1$value;/" "$model"
done

rumur --quiet --threads "$threads" --deadlock-detection stuttering \
  --output "$build/$name.c" "$model"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

start=$(date +%s)
status=0
timeout "$limit" "$build/$name" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

summary=$(grep -E '^\s+[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed -e 's/^\s*//' -e 's/\.$//')
failure=$(sed -n '/error trace for the error/,$p' "$log" | sed -n '2,5p' | grep -m1 . \
  | sed 's/^\s*//' || true)

if [ "$status" -eq 124 ]; then
  echo "MODEL $name: FAIL, no result within $limit s ($log)"
  exit 1
fi

if [ "$expect" = "pass" ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "MODEL $name: PASS, $summary, wall $seconds s"
    exit 0
  fi
  echo "MODEL $name: FAIL, $failure ($log)"
  exit 1
fi

# Planted fault: the checker must stop on the expected message
if [ "$status" -ne 0 ] && printf "%s\n" "$failure" | grep -E -q -- "$expect"; then
  echo "MODEL $name: planted fault caught, $failure"
  exit 0
fi
echo "MODEL $name: planted fault NOT caught (wanted '$expect'), ${failure:-no error} ($log)"
exit 1
