#!/bin/bash
# Workload run of a gate netlist in the four-state simulator (poppy), and its full-load and idle windows as VCD
# Usage: tools/idle_power_sim.sh NETLIST OUTPUT_FOLDER
set -u -o pipefail
netlist=${1:?netlist}
out=${2:?output folder}
python=${PYTHON:-python3}
threads=${THREADS:-4}

fail() {
  echo "idle power simulation: FAIL, $*"
  exit 1
}

[ -s "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$out"
rm -f "$out"/*.vcd "$out"/windows.txt

# Cell models
# The kit models only its RVT cells, so each model is repeated under the LVT and SLVT names, which
# behave alike. celldefine is left out because the simulator keeps the pins of celldefine modules out
# of the dump, and the power analysis reads its activity from those pins.
"$python" - "$out/cells.v" <<'PY' || fail "cell models not written"
import glob, os, re, sys
sources = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v")))
if not sources:
    sys.exit("no cell models in the platform")
modules, primitives = [], {}
for path in sources:
    text = open(path).read()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
        primitives.setdefault(match.group(1), match.group(0))
    modules += [match.group(0) for match in re.finditer(r"^module\s+\w+.*?^endmodule", text, re.S | re.M)]
lines = ["`timescale 1ns/1ps"]
for body in modules:
    for suffix in ("R", "L", "SL"):
        lines.append(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + suffix, body))
lines += primitives.values()
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
PY

# Bench and file list
bench_design=${BENCH_DESIGN:-design.json}
"$python" - "$bench_design" "$out" "$netlist" <<'PY' || fail "no workload run in $bench_design"
import json, os, sys
design = json.load(open(sys.argv[1]))
out, netlist = sys.argv[2], sys.argv[3]
bench = design["bench"]
workload = [entry for entry in bench["plusargs"] if "+test=workload" in entry.split()]
if not workload:
    sys.exit(1)
lines = ["-v", os.path.join(out, "cells.v"), "model/fakeram7_128x64.sv", netlist]
lines += bench["files"] + ["tb/power_window.sv"] + ["+incdir+" + folder for folder in bench.get("inc", [])]
open(os.path.join(out, "files.f"), "w").write("\n".join(lines) + "\n")
open(os.path.join(out, "run.txt"), "w").write(f"{bench['top']}\n{workload[0]} +period_ns={design['clocks'][0]['period_ns']}\n")
PY
top=$(sed -n 1p "$out/run.txt")
plusargs=$(sed -n 2p "$out/run.txt")

# The stitched netlist drives scan_out, which the bench otherwise holds at zero.
simulate() {
  local log=$1
  shift
  # shellcheck disable=SC2086
  timeout 900 poppy sim -nospecify --threads "$threads" --timescale 1ns/1ps -f "$out/files.f" --top "$top" \
    --top power_window $plusargs "$@" > "$log" 2>&1
}

# Whole run: the verdict and the windows' times
start=$SECONDS
simulate "$out/workload.log"
code=$?
last=$(grep -v '^poppy:' "$out/workload.log" | tail -1)
if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$out/workload.log"; then
  grep -m 5 '^BENCH FAIL\|error' "$out/workload.log"
  fail "workload run on $netlist: exit $code, last line '$last'"
fi
figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name { value = $3 } END { if (value != "") print value }' "$out/workload.log"
}
for name in load_start_ns load_end_ns idle_start_ns idle_end_ns; do
  [ -n "$(figure $name)" ] || fail "the workload run prints no FIGURE $name"
done
echo "workload run: BENCH PASS on $netlist in $((SECONDS - start)) s"

# One run for each window, stopped at its end
for window in load idle; do
  from=$(figure ${window}_start_ns)
  to=$(figure ${window}_end_ns)
  start=$SECONDS
  simulate "$out/$window.log" +power_vcd="$out/$window.vcd" +power_from_ns="$from" +power_to_ns="$to"
  grep -q '^POWER WINDOW ' "$out/$window.log" || fail "the $window run did not reach the window's end"
  grep -q '^BENCH FAIL' "$out/$window.log" && fail "the $window run failed the bench"
  [ -s "$out/$window.vcd" ] || fail "no dump for the $window window"

  # The dump must start and end at the window's bounds, in ps.
  read -r first final changes < <(awk '/^#[0-9]+$/ { time = substr($0, 2); if (first == "") first = time; final = time; next }
    first != "" && /^[01xzXZb]/ { changes++ } END { print first + 0, final + 0, changes + 0 }' "$out/$window.vcd")
  expect_first=$(awk -v t="$from" 'BEGIN { printf "%d", t * 1000 + 0.5 }')
  expect_final=$(awk -v t="$to" 'BEGIN { printf "%d", t * 1000 + 0.5 }')
  [ "$first" = "$expect_first" ] && [ "$final" = "$expect_final" ] \
    || fail "the $window dump spans $first to $final ps, not $expect_first to $expect_final"
  [ "$changes" -gt 0 ] || fail "the $window dump holds no value"
  echo "$window $from $to" >> "$out/windows.txt"
  echo "$window window: $from to $to ns, $(du -h "$out/$window.vcd" | cut -f1) of VCD in $((SECONDS - start)) s"
done
