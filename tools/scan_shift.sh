#!/bin/bash
# Scan shift simulation of a netlist in poppy, with the kit's cell models and no delays
set -u
netlist=$1
chains=$2
out=$3
threads=${THREADS:-4}
python=${PYTHON:-python3}
sim=${SIM:-poppy}
kit=${FLOW_HOME:?names the flow scripts that hold the ASAP7 platform}/platforms/asap7/verilog/stdcell
mkdir -p "$out"
rm -f "$out/report.txt" "$out/shift.log"

for input in "$netlist" "$chains"; do
  if [ ! -s "$input" ]; then
    echo "scan shift: $input is missing or empty"
    echo "SCAN SHIFT FAIL"
    exit 1
  fi
done

# Streams and expected outputs
"$python" checks/scan_streams.py prepare --chains "$chains" --netlist "$netlist" --out "$out" \
  || { echo "SCAN SHIFT FAIL"; exit 1; }

# Cell models of every threshold flavor
"$python" checks/kit_cell_models.py "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_*.v -o "$out/cell_flavors.v" \
  || { echo "SCAN SHIFT FAIL"; exit 1; }
{
  echo tb/scan_shift_tb.sv
  echo "$netlist"
  echo model/fakeram7_128x64.sv
  echo "$out/cell_flavors.v"
  for model in "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_*.v; do
    echo "-v $model"
  done
} > "$out/files.f"

start=$(date +%s)
timeout 1800 "$sim" sim -f "$out/files.f" --top scan_shift_tb -nospecify --threads "$threads" --build-threads "$threads" \
  +patterns="$out" +cycles="$(cat "$out/cycles.txt")" > "$out/shift.log" 2>&1
code=$?
echo "simulation: exit $code after $(( $(date +%s) - start )) s, log $out/shift.log"
"$python" checks/scan_streams.py report --out "$out" --log "$out/shift.log"
verdict=$?
if [ $code -ne 0 ]; then
  grep -m 5 -iE 'error|fatal' "$out/shift.log"
  echo "SCAN SHIFT FAIL: the simulator exited with $code"
  exit 1
fi
exit $verdict
