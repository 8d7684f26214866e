#!/usr/bin/env bash
# synthesis timing of an FMA array unit at the SS corner
# A register input that arrives after LIMIT_PS fails the check.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
top=${1:-fma_lane}
depth=${2:-5}
limit=${LIMIT_PS:-880}
# the clock period; the 850 MHz grade uses 1176 ps, the 1.0 GHz grade 1000 ps with LIMIT_PS=704
export PERIOD_PS=${PERIOD_PS:-1176}
out=${OUT_DIR:-$root/build/fma/timing/${top}_${depth}_$PERIOD_PS}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export VT_LIST=${VT_LIST:-L R}

# the script of ORFS's ABC_AREA = 1, which maps for delay
export ABC_SCRIPT=${ABC_SCRIPT:-$FLOW_HOME/scripts/abc_area.script}

case $top in
  fma_lane | fma_array) parameters="-G FMA_DEPTH=$depth" ;;
  fp_fma) parameters="-G DEPTH=$depth" ;;
  *) parameters="" ;;
esac

mkdir -p "$out"
rm -f "$out/stat.txt" "$out/endpoints.txt" "$out/worst_path.txt"
RTL_DIR=${RTL_DIR:-$root/rtl} TOP=$top PARAMETERS="$parameters" OUT_DIR=$out \
  yosys -q -c "$here/synth.tcl" -l "$out/synth.log" > /dev/null
OUT_DIR=$out TOP=$top openroad -exit -no_init -threads 4 "$here/sta.tcl" > "$out/sta.log" 2>&1

cells=$(awk '$NF == "cells" && $1 ~ /^[0-9]+$/ {count = $1} END {print count}' "$out/stat.txt")
flops=$(grep -c "DFFHQN" "$out/netlist.v" || true)
worst=$(awk '/data arrival time/ {print $1; exit}' "$out/worst_path.txt")
if [ -z "$cells" ] || [ -z "$worst" ]; then
  echo "FAIL $top depth $depth: no cell count or no timed path"
  exit 1
fi

echo "$top depth $depth: $cells cells, $flops flops, worst arrival $worst ps (limit $limit)"
python3 "$here/stages.py" "$out/endpoints.txt" "${SHOW:-12}"
if awk -v worst="$worst" -v limit="$limit" 'BEGIN {exit !(worst > limit)}'; then
  echo "FAIL $top depth $depth: worst arrival $worst ps over $limit ps"
  exit 1
fi
