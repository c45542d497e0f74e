#!/bin/bash
# Full rate at 1 us of read latency with 256 tags, the figure of the requirements.
#
# The bench instantiates the top with its parameters as they stand, and the
# sign-off bench may not override them. Verilator's -G reaches only the top
# module of a build, which is the bench, and it does not take a defparam with a
# path of more than one level. This script therefore builds the unchanged bench
# against a run-time copy of the top's source, under build/, whose NUM_TAGS
# default is set to the value asked for (256 unless given). The bench reads
# NUM_TAGS back from the ID register, and the script passes only when that
# reads 256, the latency1us run passes and its throughput is at least 99%.
#
# usage: tb/run_1us_256.sh [NUM_TAGS]    (another value shows the check failing)
set -euo pipefail

tags=${1:-256}
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/tb/run_1us_$tags
cd "$root"

rm -rf "$out"
mkdir -p "$out/src"

# top with the parameter default set
count=$(grep -cE '^ *parameter NUM_TAGS = [0-9]+' rtl/cre.v || true)
if [ "$count" != 1 ]; then
  echo "FAIL: expected one 'parameter NUM_TAGS = N' line in rtl/cre.v, found $count"
  exit 1
fi
sed -E "s/^( *parameter NUM_TAGS = )[0-9]+/\\1$tags/" rtl/cre.v > "$out/src/cre.v"

# behavioural models of the kit cells that the RTL instantiates, from their Liberty functions
cat > "$out/src/kit_cells.v" <<'EOF'
module AO22x2_ASAP7_75t_R (output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
module DFFHQNx1_ASAP7_75t_R (output QN, input D, input CLK);
  reg state;
  always @(posedge CLK) state <= D;
  assign QN = ~state;
endmodule
module DFFLQNx1_ASAP7_75t_R (output QN, input D, input CLK);
  reg state;
  always @(negedge CLK) state <= D;
  assign QN = ~state;
endmodule
module INVx1_ASAP7_75t_R (output Y, input A);
  assign Y = ~A;
endmodule
module MAJx2_ASAP7_75t_R (output Y, input A, input B, input C);
  assign Y = (A & B) | (A & C) | (B & C);
endmodule
module OR3x1_ASAP7_75t_R (output Y, input A, input B, input C);
  assign Y = A | B | C;
endmodule
module ICGx4_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg state;
  always_latch if (!CLK) state = ENA | SE;
  assign GCLK = CLK & state;
endmodule
module ICGx2_ASAP7_75t_SL (output GCLK, input ENA, input SE, input CLK);
  reg state;
  always_latch if (!CLK) state = ENA | SE;
  assign GCLK = CLK & state;
endmodule
EOF

files=$(python3 -c "
import json
d = json.load(open('design.json'))
print(' '.join('$out/src/cre.v' if f == 'rtl/cre.v' else f for f in d['files']))
")
bench=$(python3 -c "
import json
d = json.load(open('design.json'))
print(' '.join(d['bench']['files']))
")
models=$(python3 -c "
import tomllib
c = tomllib.load(open('signoff/cre.toml', 'rb'))
print(' '.join(f for m in c.get('macro', []) for f in m['model']))
")

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  --top-module cre_tb --timescale 1ns/1ps -j 4 --output-groups 4 --output-split-cfuncs 1000 \
  --x-initial unique --x-assign unique -Mdir "$out/obj" -o bench \
  "$out/src/kit_cells.v" $models $files $bench > "$out/build.log" 2>&1 || {
  grep -m 5 '%Error' "$out/build.log" || tail -5 "$out/build.log"
  echo "FAIL: the bench did not build"
  exit 1
}

"$out/obj/bench" +verilator+seed+1 +test=latency1us +seed=2 +period_ns=1.0 > "$out/run.log" 2>&1 || true
grep -E '^(FIGURE|ERROR|NUM_TAGS|summary)' "$out/run.log" || true

last=$(grep -vE '^(- |SIGNOFF|$)' "$out/run.log" | tail -1)
read_tags=$(awk '$1 == "FIGURE" && $2 == "num_tags" {print $3}' "$out/run.log")
rate=$(awk '$1 == "FIGURE" && $2 == "throughput_1us_pct" {print $3}' "$out/run.log")

status=0
if [ "$last" != "BENCH PASS" ]; then
  echo "FAIL: the latency1us run ended with '$last'"
  status=1
fi
if [ "$read_tags" != 256 ]; then
  echo "FAIL: the ID register reads NUM_TAGS ${read_tags:-none}, the figure needs 256"
  status=1
fi
if [ -z "$rate" ] || ! awk -v r="$rate" 'BEGIN {exit !(r >= 99.0)}'; then
  echo "FAIL: throughput ${rate:-none}% at 1 us of read latency, full rate needs at least 99%"
  status=1
fi
if [ $status = 0 ]; then
  echo "PASS: throughput $rate% at 1 us of read latency with NUM_TAGS 256"
fi
exit $status
