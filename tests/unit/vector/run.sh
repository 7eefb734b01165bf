#!/bin/sh
# Builds and runs the vector partition's unit testbenches; output under build/vector/unit.
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/vector
out=$root/build/vector/unit
cases=$root/tests/cases
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$out"
status=0
total_passed=0
total_failed=0

# The design uses the LVT clock gate; the kit's Verilog holds only the RVT cell, which behaves alike.
cat > "$out/icg_lvt.v" <<'CELL'
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
CELL

package=$root/rtl/common/bfw_pkg.sv
gate="$root/rtl/common/clock_gate.sv $out/icg_lvt.v -v $cells"
rams="$root/rtl/common/sram_sp_256x128.sv $root/rtl/common/sram_sp_64x256.sv $root/sim/fakeram_256x128.v $root/sim/fakeram7_64x256.v"
normalizer="$root/rtl/vector/norm_multiply.sv $root/rtl/vector/norm_round.sv $root/rtl/vector/norm_rsqrt.sv $root/rtl/vector/norm_lane.sv $root/rtl/vector/normalizer.sv"
partition="$root/rtl/vector/csi_rx.sv $root/rtl/vector/vector_store.sv $root/rtl/vector/job_table.sv $root/rtl/vector/table_regs.sv $root/rtl/vector/stacker.sv $normalizer $root/rtl/vector/vector_partition.sv"

build() {
  name=$1
  shift
  verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
    --top-module "$name" --Mdir "$out/$name" -o sim "$@" > "$out/$name.build.log" 2>&1 \
    || { echo "$name: build failed (see $out/$name.build.log)"; status=1; return 1; }
}

# Every bench ends with "NAME: N passed, N failed"; a run without that line fails.
run() {
  log=$1
  shift
  "$@" > "$log" 2>&1
  line=$(grep -E '^[a-z]+: [0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ -z "$line" ]; then
    echo "$(basename "$log" .log): no result (see $log)"
    status=1
    total_failed=$((total_failed + 1))
    return
  fi
  passed=$(echo "$line" | sed 's/.*: \([0-9]*\) passed.*/\1/')
  failed=$(echo "$line" | sed 's/.*, \([0-9]*\) failed/\1/')
  total_passed=$((total_passed + passed))
  total_failed=$((total_failed + failed))
  [ "$failed" -eq 0 ] || status=1
  echo "$(basename "$log" .log): $passed passed, $failed failed"
}

# SRAM models behind their wrappers, two-state and four-state
if build tb_sram -GFOUR_STATE=0 $rams "$here/tb_sram.sv"; then
  run "$out/sram.two_state.log" "$out/tb_sram/sim"
fi
if iverilog -g2012 -o "$out/tb_sram.vvp" $rams "$here/tb_sram.sv" > "$out/tb_sram.iverilog.log" 2>&1; then
  run "$out/sram.four_state.log" vvp -n "$out/tb_sram.vvp"
else
  echo "tb_sram: four-state build failed (see $out/tb_sram.iverilog.log)"
  status=1
fi

# Four-state reset of the whole partition
if iverilog -g2012 -o "$out/tb_reset.vvp" -s tb_reset $package $root/rtl/common/clock_gate.sv "$out/icg_lvt.v" \
    "$cells" $rams $partition "$here/tb_reset.sv" > "$out/tb_reset.iverilog.log" 2>&1; then
  run "$out/reset.four_state.log" vvp -n "$out/tb_reset.vvp"
else
  echo "tb_reset: four-state build failed (see $out/tb_reset.iverilog.log)"
  status=1
fi

# Ratio core against the reciprocal square root vectors
if build tb_rsqrt "$root/rtl/vector/norm_multiply.sv" "$root/rtl/vector/norm_round.sv" \
    "$root/rtl/vector/norm_rsqrt.sv" "$here/tb_rsqrt.sv"; then
  run "$out/rsqrt.log" "$out/tb_rsqrt/sim" +cases="$cases"
fi

# Normalizer against every case of the model, with and without stalls
if build tb_normalizer $package $gate $rams $normalizer "$here/tb_normalizer.sv"; then
  for case in $(grep -v '^#' "$cases/cases.txt"); do
    for stall in 0 30; do
      run "$out/normalizer.$case.$stall.log" "$out/tb_normalizer/sim" +case="$cases/$case" +stall=$stall \
        +verilator+seed+$((stall + 1)) +verilator+rand+reset+2
    done
  done
fi

# Whole partition: CSI rules, stacking, dispatch, returns and weights
if python3 "$here/make_cases.py" "$out/cases" --seed 1 > "$out/make_cases.log" 2>&1 \
    && build tb_vector $package $gate $rams $partition "$here/tb_vector.sv"; then
  for case in directed random; do
    for setting in "+gap=30 +stall=20" "+gap=0 +stall=60" "+gap=70 +stall=0"; do
      tag=$(echo "$setting" | tr -d '+ =' )
      run "$out/vector.$case.$tag.log" "$out/tb_vector/sim" +case="$out/cases/$case" $setting \
        +verilator+seed+7 +verilator+rand+reset+2
    done
  done
else
  echo "tb_vector: cases or build failed (see $out)"
  status=1
fi

echo "vector unit: $total_passed passed, $total_failed failed"
exit $status
