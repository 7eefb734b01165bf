#!/bin/sh
# Builds and runs the top's unit testbenches in Verilator; output under build/top/unit.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/top/unit
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl="$root/rtl/common/bfw_pkg.sv $root/rtl/common/sync_cell.sv $root/rtl/common/clock_gate.sv $root/rtl/top/*.sv"
benches=${*:-"fifo_clear_tb cfg_decoder_tb dispatcher_tb output_merge_tb"}
status=0
mkdir -p "$out"

# The design uses the LVT clock gate; the kit's Verilog holds only the RVT cell, which behaves alike.
cat > "$out/icg_lvt.v" <<'CELL'
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
CELL
for bench in $benches; do
  verilator --binary --timing --assert -j 1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
    --x-assign unique --x-initial unique --top-module "$bench" --Mdir "$out/$bench" -o sim \
    $rtl "$out/icg_lvt.v" -v "$cells" "$root/tests/unit/top/$bench.sv" > "$out/$bench.build.log" 2>&1 || { echo "$bench: build failed"; status=1; continue; }
  for seed in 1 2 3; do
    "$out/$bench/sim" +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2 > "$out/$bench.$seed.log" 2>&1 || true
    if tail -n 5 "$out/$bench.$seed.log" | grep -q "^BENCH PASS"; then
      echo "$bench seed $seed: pass"
    else
      echo "$bench seed $seed: FAIL (see $out/$bench.$seed.log)"
      status=1
    fi
  done
done
exit $status
