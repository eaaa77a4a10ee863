#!/usr/bin/env bash
# =============================================================================
# long_run.sh : one testbench run outside the bench list
# =============================================================================
set -u
shopt -s nullglob
cd "$(dirname "$0")/.."

if [ $# -lt 5 ]; then
  echo "FAIL  inputs  usage: long_run.sh pass|fail NAME OUT RTL_ROOT TESTBENCH PLUSARGS..."
  exit 1
fi
expect=$1
name=$2
out=$3
root=$4
testbench=$5
shift 5
if [ -z "${SIMULATE:-}" ]; then
  echo "FAIL  $name  SIMULATE names no simulator; run it through make"
  exit 1
fi
case "$expect" in
  pass|fail) ;;
  *) echo "FAIL  $name  the outcome must be pass or fail, not $expect"; exit 1 ;;
esac

# sources
sources=()
for folder in "$(dirname "$testbench")/models" "$root/rtl/common" "$root/rtl/channel" "$root/rtl/top"; do
  files=("$folder"/*.sv)
  if [ ${#files[@]} -eq 0 ]; then
    echo "FAIL  $name  no sources in $folder"
    exit 1
  fi
  sources+=("${files[@]}")
done
if [ ! -f "$testbench" ]; then
  echo "FAIL  $name  no testbench $testbench"
  exit 1
fi
sources+=("$testbench")
rm -rf "$out"
mkdir -p "$out"
printf '%s\n' "${sources[@]}" > "$out/files.f"

# run
log="$out/run.log"
start=$(date +%s.%N)
$SIMULATE -f "$out/files.f" --top rtsa_tb "$@" > "$log" 2>&1
status=$?
seconds=$(echo "$start $(date +%s.%N)" | awk '{printf "%.1f", $2 - $1}')
verdict=$(grep -v -E '^- |^FIGURE ' "$log" | grep -v '^\s*$' | tail -n 1)
echo "$name: $verdict ($seconds s wall, exit $status), log $log"

# A run passes when its last line is BENCH PASS, no line reports an error
# and the simulator exits 0. A run that must fail has to end on the
# testbench's own verdict after failed checks, not on the watchdog, a crash
# or a build error. A failed check is an ERROR at line of the testbench, or
# the simulator's ERROR line of an assertion that cites a rule.
if [ "$expect" = pass ]; then
  if [ "$verdict" = "BENCH PASS" ] && [ $status -eq 0 ] && ! grep -q -E '^ERROR|BENCH FAIL' "$log"; then
    exit 0
  fi
  grep -m 10 -E '^ERROR|^%Error|error:' "$log"
  exit 1
fi
failed_check='^ERROR( at |: )'
if [[ "$verdict" == "BENCH FAIL"* ]] && grep -q -E "$failed_check" "$log" && ! grep -q 'watchdog expired' "$log" \
   && grep -q -E "${failed_check}.*${EXPECT_LINE:-}" "$log"; then
  grep -E "$failed_check" "$log"
  echo "$name: failed as it must"
  exit 0
fi
grep -m 10 -E '^ERROR|^%Error|error:' "$log"
echo "$name: did not fail on its checks${EXPECT_LINE:+ with an error matching '$EXPECT_LINE'}"
exit 1
