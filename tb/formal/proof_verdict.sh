#!/usr/bin/env bash
# ==============================================================================
# proof_verdict.sh : verdict of one sby task from its status
# ==============================================================================
# Usage: proof_verdict.sh WORKDIR TASK PASS|FAIL
set -u

workdir=$1
task=$2
expected=$3

# task status and per-property results
status=$(cut -d' ' -f1 "$workdir/status" 2> /dev/null)
properties=$(sby --statusfmt csv --latest "$workdir" 2> /dev/null \
  | awk -F, -v task="$task" 'NR > 1 && $2 == task { print $8, $7, $5, $10 }')
[ -n "$properties" ] && printf '%s\n' "$properties" | sed "s/^/$task: /"

# properties in the model
count=$(grep -c -E '^ *cell \$(assert|cover) ' "$workdir/model/design_prep.il" 2> /dev/null)
passed=$(printf '%s\n' "$properties" | grep -c '^PASS ')
failed=$(printf '%s\n' "$properties" | grep -c '^FAIL ASSERT ')

case $expected in
  PASS)
    if [ "$status" = PASS ] && [ "${count:-0}" -gt 0 ] && [ "$passed" -eq "$count" ]; then
      echo "$task: PASS, $passed of $count properties"
      exit 0
    fi ;;
  FAIL)
    if [ "$status" = FAIL ] && [ "$failed" -gt 0 ] && [ -s "$workdir/engine_0/trace.vcd" ]; then
      echo "$task: FAIL as expected, $failed assertions with a counterexample"
      exit 0
    fi ;;
esac
echo "$task: status ${status:-missing}, $passed passed and $failed failed of ${count:-?} properties, expected $expected"
exit 1
