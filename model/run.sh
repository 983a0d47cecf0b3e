#!/bin/sh
set -u

name=$1
source=$2
expected=$3
shift 3

if ! command -v rumur > /dev/null; then
  echo "MODEL $name: FAILED, rumur is not installed (apt-get install rumur)" >&2
  exit 1
fi

build=${BUILD:-../build/model}
threads=${THREADS:-4}
time_limit=${TIME_LIMIT:-300}
mkdir -p "$build"

# VARIANT
cp "$source" "$build/$name.m"
for expression in "$@"; do
  cp "$build/$name.m" "$build/$name.before"
  sed -i "$expression" "$build/$name.m"
  if cmp -s "$build/$name.m" "$build/$name.before"; then
    echo "MODEL $name: '$expression' changed nothing" >&2
    exit 1
  fi
done
rm -f "$build/$name.before"

# GENERATE AND COMPILE
rumur --colour off --threads "$threads" --pack-state off "$build/$name.m" --output "$build/$name.c" || exit 1
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

# CHECK
start=$(date +%s)
timeout "$time_limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' "$build/$name.log" | tail -n 1)

if [ "$status" -eq 124 ]; then
  echo "MODEL $name: FAILED, over $time_limit s" >&2
  exit 1
fi

if [ -z "$expected" ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "MODEL $name: passed, $states states, $seconds s"
    exit 0
  fi
  echo "MODEL $name: FAILED, see $build/$name.log" >&2
  grep -m 1 -E "Assertion failed|Invariant|deadlock|error" "$build/$name.log" >&2
  exit 1
fi

# A bad variant must stop on its own assertion or invariant, not on any error
if [ "$status" -ne 0 ] && grep -E "Assertion failed|invariant .* failed" "$build/$name.log" | grep -q -- "$expected"; then
  echo "MODEL $name: failed as expected ($expected), $states states, $seconds s"
  exit 0
fi
echo "MODEL $name: FAILED, expected the assertion '$expected', see $build/$name.log" >&2
exit 1
