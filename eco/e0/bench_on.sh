#!/bin/bash
# One run of the E0 testbench on an RTL tree: eco/e0/bench_on.sh [RTL] +test=NAME +seed=N
set -euo pipefail
cd "$(dirname "$0")/../.."

rtl=build/e0/src/rtl
if [ $# -gt 0 ] && [ "${1#+}" = "$1" ]; then
  rtl=$1
  shift
fi
if [ $# -eq 0 ]; then
  echo "usage: $0 [RTL] +test=NAME +seed=N" >&2
  exit 2
fi
if [ ! -d "$rtl" ]; then
  echo "BENCH ON FAIL: no RTL tree at $rtl" >&2
  exit 2
fi
rtl=$(cd "$rtl" && pwd)

# The bench and its cases come from the E0 copy. Runs may go in parallel, so
# the copy and each build are made under a lock.
mkdir -p build/e0_tb
flock build/e0_tb/source.lock make -s e0-source > /dev/null

# Sources as the top's E0 description lists them, with the tree's RTL in place of the copy's
design=designs/e0/bfw_top.json
mapfile -t sources < <(python3 - "$design" "$rtl" <<'LIST'
import json
import sys

design, rtl = sys.argv[1], sys.argv[2]
described = json.load(open(design))
for path in described["files"]:
    print(path.replace("build/e0/src/rtl", rtl, 1))
for path in described["bench"]["files"]:
    print(path)
print(described["bench"]["top"])
print(described["clocks"][0]["period_ns"])
LIST
)
count=${#sources[@]}
top=${sources[count - 2]}
period=${sources[count - 1]}
sources=("${sources[@]:0:count - 2}")

# One build folder for each tree, built again only when a source or the command changes
out=build/e0_tb/$(echo "${rtl#"$PWD"/}" | sed 's|^/||; s|/|_|g')
mkdir -p "$out"
cells=${FLOW_HOME:?names the flow that holds the ASAP7 platform}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The design uses the LVT clock gate; the kit's Verilog holds only the RVT cell, which behaves alike.
cat > "$out/icg_lvt.v" <<'CELL'
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
CELL

build=(verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT
       -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique
       --prefix Vbench --output-groups 4 --output-split-cfuncs 1000 --top-module "$top" --Mdir "$out/obj" -o bench
       sim/fakeram7_64x256.v sim/fakeram_256x128.v sim/fakeregfile_128x64.v "$out/icg_lvt.v" -v "$cells"
       "${sources[@]}")
stamp=$( (printf '%s\n' "${build[@]}"; cat sim/*.v "$out/icg_lvt.v" "$cells" "${sources[@]}") | sha256sum | cut -d' ' -f1)
exec 9> "$out/build.lock"
flock 9
if [ ! -x "$out/obj/bench" ] || [ "$(cat "$out/stamp" 2>/dev/null)" != "$stamp" ]; then
  rm -f "$out/stamp"
  if ! "${build[@]}" > "$out/build.log" 2>&1; then
    echo "BENCH ON FAIL: the bench did not build on $rtl (see $out/build.log)"
    exit 1
  fi
  echo "$stamp" > "$out/stamp"
fi
flock -u 9

# The run, from the project root because the bench reads its cases from there
name=$(echo "$*" | tr -d '+' | tr ' ' ',')
log=$out/run.$name.log
status=0
"$out/obj/bench" +verilator+seed+1 "$@" +period_ns="$period" > "$log" 2>&1 || status=$?
grep -E '^(BENCH |FIGURE |test [a-z_]+: |stopped after )' "$log" || true
if [ "$status" -ne 0 ] || grep -q -E '^BENCH FAIL|%Error|Assertion failed' "$log" \
    || [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" != "BENCH PASS" ]; then
  echo "BENCH ON FAIL: $* on $rtl (see $log)"
  exit 1
fi
echo "BENCH ON PASS: $* on $rtl"
