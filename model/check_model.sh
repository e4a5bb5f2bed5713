#!/bin/bash
# Model check run
#
# usage: check_model.sh MODEL NAME EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the text of the failure that the run must report.

set -u
model=$1
name=$2
expect=$3
shift 3

out=${MODEL_OUT:-build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}

fail() {
  echo "FAIL $name: $*"
  exit 1
}

command -v rumur > /dev/null || fail "rumur is not installed (Debian package rumur)"
command -v cc > /dev/null || fail "no C compiler"
[ -f "$model" ] || fail "no model $model"
mkdir -p "$out" || fail "cannot create $out"

# Set the constants of this configuration
cp "$model" "$out/$name.m" || fail "cannot copy $model"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $constant: .*;$" "$out/$name.m" || fail "no constant $constant in $model"
  sed -i "s/^  $constant: .*;$/  $constant: $value;/" "$out/$name.m"
done

# Generate and compile the verifier
echo "model $name: $model $*"
rumur --threads "$threads" --deadlock-detection stuttering -o "$out/$name.c" "$out/$name.m" \
  || fail "rumur could not generate the verifier"
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || fail "the verifier does not compile"

# Run it
start=$(date +%s)
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "ran past $limit s"
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | head -1)
[ -n "$states" ] || fail "no state count in $out/$name.log"

if [ "$expect" = pass ]; then
  if [ $status -ne 0 ] || ! grep -q "No error found" "$out/$name.log"; then
    grep -A2 "error trace for\|not hit\|failed" "$out/$name.log" | head -20
    fail "errors found, see $out/$name.log"
  fi
  echo "PASS $name: $states in $seconds s"
else
  [ $status -ne 0 ] || fail "passed, but must fail with: $expect"
  grep -qF "$expect" "$out/$name.log" || fail "failed, but not with: $expect (see $out/$name.log)"
  echo "PASS $name: fails as it must ($expect) after $states in $seconds s"
fi
