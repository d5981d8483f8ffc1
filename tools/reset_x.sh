#!/bin/bash
# Four-state reset simulation in poppy, of the RTL (first argument "rtl") or of a netlist, from an unknown start
set -u
netlist=$1
out=$2
threads=${THREADS:-4}
python=${PYTHON:-python3}
sim=${SIM:-poppy}
kit=${FLOW_HOME:?names the flow scripts that hold the ASAP7 platform}/platforms/asap7/verilog/stdcell
mkdir -p "$out"
rm -f "$out/reset_x.log"

# Design files, with the SRAM model and every flavor of the kit's cells
if [ "$netlist" = rtl ]; then
  "$python" -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$out/design.f" \
    || { echo "RESET X FAIL"; exit 1; }
else
  if [ ! -s "$netlist" ]; then
    echo "reset check: $netlist is missing or empty"
    echo "RESET X FAIL"
    exit 1
  fi
  echo "$netlist" > "$out/design.f"
fi
"$python" checks/kit_cell_models.py "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_*.v -o "$out/cell_flavors.v" \
  || { echo "RESET X FAIL"; exit 1; }
{
  echo tb/reset_x_tb.sv
  cat "$out/design.f"
  echo model/fakeram7_128x64.sv
  echo "$out/cell_flavors.v"
  for model in "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_*.v; do
    echo "-v $model"
  done
} > "$out/files.f"

# Flops, latches and memories start unknown, so no register initialization is asked for.
start=$(date +%s)
timeout 1800 "$sim" sim -f "$out/files.f" --top reset_x_tb -nospecify --threads "$threads" --build-threads "$threads" \
  > "$out/reset_x.log" 2>&1
code=$?
echo "simulation of $netlist: exit $code after $(( $(date +%s) - start )) s, log $out/reset_x.log"
grep -E '^RESET_X (output|data|samples|unknown|core|cfg)' "$out/reset_x.log"
verdict=$(grep -E '^RESET X (PASS|FAIL)' "$out/reset_x.log" | tail -1)
if [ $code -ne 0 ] || [ "$verdict" != "RESET X PASS" ]; then
  grep -m 5 -iE 'error|fatal' "$out/reset_x.log"
  echo "RESET X FAIL: exit $code, ${verdict:-no verdict}"
  exit 1
fi
echo "RESET X PASS"
