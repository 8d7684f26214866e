#!/bin/sh
# Any file given replaces the RTL file of the same name, so that a changed copy
# can be checked without editing rtl/.
set -eu
cd "$(dirname "$0")/../.."

work=build/fourstate/run${FOURSTATE_DEPTH:+_d$FOURSTATE_DEPTH}
mkdir -p "$work"

sources=""
for file in $(python3 scripts/rtl_files.py); do
  for replacement in "$@"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      echo "using $replacement for $file"
      file=$(realpath "$replacement")
    fi
  done
  sources="$sources $file"
done

# icarus warns on every constant part-select in always_comb; those lines are dropped
iverilog -g2012 -DSPMM_FMA_DEPTH=${FOURSTATE_DEPTH:-4} -s fourstate_tb -o "$work/fourstate.vvp" \
  $sources tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_R.v \
  tests/fourstate/fourstate_tb.sv > "$work/build.log" 2>&1 || {
  grep -v 'sorry: constant selects' "$work/build.log"
  echo "FOURSTATE FAIL: iverilog"
  exit 1
}

failed=0
for ready in 0 1; do
  log="$work/yr_ready_$ready.log"
  start=$(date +%s)
  vvp -n "$work/fourstate.vvp" +yr_ready=$ready > "$log" 2>&1 || true
  grep -E '^(UNKNOWN|yr_ready)' "$log" || true
  echo "yr_ready $ready: $(($(date +%s) - start)) s"
  if ! grep -qx 'FOURSTATE PASS' "$log"; then
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "FOURSTATE FAIL"
  exit 1
fi
echo "FOURSTATE PASS"
