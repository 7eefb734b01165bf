#!/bin/sh
# Builds the slice testbench in Verilator and runs it on every generated case; output under build/slice/unit.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/slice/unit
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
cases=${*:-$(grep -v '^#' "$root/tests/cases/cases.txt")}
mkdir -p "$out"

# The clock gate wrapper uses the LVT cell; the kit's Verilog holds only the RVT one, which behaves alike.
cat > "$out/icg_lvt.v" <<'CELL'
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
CELL

cd "$root"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
  --top-module tb_qr_slice --Mdir "$out/obj" -o sim \
  -f tests/unit/qr_slice/files.f "$out/icg_lvt.v" -v "$cells" > "$out/build.log" 2>&1 \
  || { echo "build failed (see $out/build.log)"; exit 1; }

status=0
for name in $cases; do
  for gaps in 0 1; do
    if "$out/obj/sim" +case=tests/cases/$name +gaps=$gaps > "$out/$name.$gaps.log" 2>&1 \
       && grep -q "^PASS" "$out/$name.$gaps.log"; then
      echo "$name gaps $gaps: $(grep '^PASS' "$out/$name.$gaps.log")"
    else
      echo "$name gaps $gaps: FAIL (see $out/$name.$gaps.log)"
      status=1
    fi
  done
done
exit $status
