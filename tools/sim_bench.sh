#!/bin/bash
# Every run of the design description's bench (DESIGN, design.json unless set) in the four-state
# simulator (poppy), with the SRAM model and the kit's ICG cell model; fails unless each run's last
# line of its own, past the simulator's notes, is BENCH PASS.
# START=random:N starts the design top from a random two-state value of every register and memory (seed N).
set -u
out=${1:-build/sim}
python=${PYTHON:-python3}
design=${DESIGN:-design.json}
mkdir -p "$out"

"$python" - "$design" "$out" <<'PY'
import json, os, sys
design = json.load(open(sys.argv[1]))
out = sys.argv[2]
bench = design["bench"]
lines = list(design["files"]) + ["model/fakeram7_128x64.sv"]
lines += ["-v", os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")]
lines += bench["files"] + ["+incdir+" + folder for folder in bench.get("inc", [])]
open(os.path.join(out, "files.f"), "w").write("\n".join(lines) + "\n")
open(os.path.join(out, "runs.txt"), "w").write("\n".join(bench["plusargs"]) + "\n")
open(os.path.join(out, "top.txt"), "w").write(bench["top"] + "\n")
open(os.path.join(out, "dut.txt"), "w").write(design["top"] + "\n")
open(os.path.join(out, "period.txt"), "w").write(str(design["clocks"][0]["period_ns"]) + "\n")
PY

top=$(cat "$out/top.txt")
period=$(cat "$out/period.txt")
start_options=()
if [ -n "${START:-}" ]; then
  start_options=(--two-state="$START" --two-state-module "$(cat "$out/dut.txt")")
fi
status=0
while read -r plusargs; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' '_-')
  # shellcheck disable=SC2086
  timeout 300 poppy sim -f "$out/files.f" --top "$top" "${start_options[@]}" $plusargs +period_ns=$period > "$out/$name.log" 2>&1
  code=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/$name.log" | tail -1)
  last=$(grep -v '^poppy:' "$out/$name.log" | tail -1)
  if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$out/$name.log"; then
    echo "FAIL $plusargs: exit $code, ${verdict:-no verdict}"
    status=1
  else
    echo "PASS $plusargs"
  fi
done < "$out/runs.txt"
exit $status
