#!/usr/bin/env bash
# =============================================================================
# reset_xcheck.sh : four-state reset run of rtsa_top
# =============================================================================
set -u
cd "$(dirname "$0")/.."

if [ -z "${SIMULATE:-}" ]; then
  echo "FAIL  inputs                 SIMULATE names no simulator; run it through make check-reset"
  exit 1
fi
out=${XCHECK_OUT:-build/own_checks/reset_xcheck}
mkdir -p "$out"

# sources
if [ "${1:-}" = "--netlist" ]; then
  [ $# -eq 3 ] || { echo "FAIL  inputs                 --netlist takes the top and partition netlists"; exit 1; }
  models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  for flavor in R L SL; do
    cat "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$models"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" > "$out/cells_$flavor.v" \
      || { echo "FAIL  inputs                 no cell models in $models"; exit 1; }
  done
  sources=("$out"/cells_{R,L,SL}.v tb/models/fakeram*.sv "$2" "$3")
elif [ $# -gt 0 ]; then
  sources=("$@")
else
  sources=(tb/models/*.sv rtl/common/*.sv rtl/channel/*.sv rtl/top/*.sv)
fi
for source in "${sources[@]}"; do
  if [ ! -f "$source" ]; then
    echo "FAIL  inputs                 no source $source"
    exit 1
  fi
done
printf '%s\n' "${sources[@]}" scripts/reset_xcheck_tb.sv > "$out/files.f"

# run
$SIMULATE -f "$out/files.f" --top reset_xcheck_tb > "$out/run.log" 2>&1
status=$?
grep -E '^(ERROR|FIGURE)' "$out/run.log"

if [ $status -eq 0 ] && grep -q '^XCHECK PASS' "$out/run.log"; then
  echo "PASS  reset x-check          no control output unknown after the minimum resets"
  exit 0
fi
grep -q '^XCHECK' "$out/run.log" || tail -5 "$out/run.log"
echo "FAIL  reset x-check          exit $status, see $out/run.log"
exit 1
