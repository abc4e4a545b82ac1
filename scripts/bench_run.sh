#!/bin/bash
# usage: scripts/bench_run.sh WORK [-sources DIR] PLUSARGS...
#
# Builds the top-level testbench with Verilator on the RTL that design.json
# lists and runs it once from the project's root, with the plusargs given and
# +period_ns of design.json's first clock added last. With -sources, a file
# under DIR with the same path as an RTL file is compiled in its place (the
# bad inputs in tests/faults). The run's output goes to WORK/run.log.
# Exit status 0 when the last line of the run is BENCH PASS and no line is
# BENCH FAIL; 1 otherwise, also when the build or the run cannot complete.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL bench_run: $*"
  exit 1
}

[ $# -ge 1 ] || fail "usage: scripts/bench_run.sh WORK [-sources DIR] PLUSARGS..."
work=$1
shift
sources=
if [ $# -ge 2 ] && [ "$1" = "-sources" ]; then
  sources=$2
  shift 2
  [ -d "$sources" ] || fail "no folder $sources"
fi
plusargs=("$@")

rm -rf "$work"
mkdir -p "$work"

# design.json: RTL files, bench files and top, the first clock's period
listing=$(python3 - "$sources" <<'PY'
import json, os, sys
sources = sys.argv[1]
design = json.load(open("design.json"))
bench = design["bench"]
for name in design["files"]:
    replaced = os.path.join(sources, name) if sources else ""
    print("file", replaced if replaced and os.path.exists(replaced) else name)
for name in bench["files"]:
    print("file", name)
print("top", bench["top"])
print("timescale", bench.get("timescale") or "1ns/1ps")
print("period", design["clocks"][0]["period_ns"])
PY
) || fail "design.json could not be read"

files=()
top=
timescale=
period=
while read -r key value; do
  case $key in
    file) files+=("$value") ;;
    top) top=$value ;;
    timescale) timescale=$value ;;
    period) period=$value ;;
    *) fail "unexpected line from design.json: $key $value" ;;
  esac
done <<< "$listing"
[ -n "$top" ] && [ -n "$period" ] && [ ${#files[@]} -gt 1 ] || fail "design.json lacks the bench top, a clock or files"
for name in "${files[@]}"; do
  [ -f "$name" ] || fail "missing source $name"
done

# kit models: the SRAM copies of scripts/sim_models.tcl (writes replace the
# word), and the clock gate as its Liberty function, a latch open while CLK is
# low on ENA or SE, ANDed with CLK
mkdir -p "$work/models"
models=$(tclsh <<TCL
source scripts/sim_models.tcl
foreach path [prepare_models $work/models] {
  if {[string match fakeram* [file tail \$path]]} { puts \$path }
}
TCL
) || fail "the kit's models could not be prepared"
[ "$(wc -w <<< "$models")" -eq 2 ] || fail "expected two SRAM models, got: $models"
cat > "$work/models/icg.sv" <<'SV'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic open_enable;
  always_latch begin
    if (!CLK) open_enable = ENA | SE;
  end
  assign GCLK = CLK & open_enable;
endmodule
SV
files+=($models "$work/models/icg.sv")

if ! verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" -Mdir "$work/obj" -j 4 -o bench "${files[@]}" > "$work/build.log" 2>&1; then
  fail "Verilator build stopped, see $work/build.log: $(grep -m1 -i 'error' "$work/build.log")"
fi
[ -x "$work/obj/bench" ] || fail "Verilator built no binary, see $work/build.log"

timeout 300 "$work/obj/bench" "${plusargs[@]}" "+period_ns=$period" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
[ $status -eq 124 ] && fail "the run took over 300 s"
last=$(grep -v '^[[:space:]]*$' "$work/run.log" | grep -v '^- ' | tail -1)
if grep -q '^BENCH FAIL' "$work/run.log" || [ "$last" != "BENCH PASS" ]; then
  echo "bench_run: ${plusargs[*]} did not pass (exit status $status)"
  exit 1
fi
echo "bench_run: ${plusargs[*]} passed"
