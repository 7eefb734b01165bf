#!/bin/sh
# Unit testbenches of the units that C0 changes; output under build/c0/unit.
# Usage: run.sh [table_regs] [stacker]. C0_RTL names another RTL tree to test.
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/eco/c0/unit
out=$root/build/c0/unit
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
benches=${*:-"table_regs stacker"}
status=0

# The patched copy is rewritten whenever a patch or a released source changed.
if [ -z "$C0_RTL" ]; then
  make -s -C "$root" c0-source > /dev/null || { echo "c0-source failed"; exit 1; }
fi
rtl=${C0_RTL:-$root/build/c0/src/rtl}
mkdir -p "$out"

# The design uses the LVT clock gate; the kit's Verilog holds only the RVT cell, which behaves alike.
cat > "$out/icg_lvt.v" <<'CELL'
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
CELL

common="$rtl/common/bfw_pkg.sv $rtl/common/clock_gate.sv $out/icg_lvt.v"
table_regs="$rtl/vector/port_mute.sv $rtl/vector/table_regs.sv"
stacker="$rtl/vector/feed_mute.sv $rtl/vector/stacker.sv"

build() {
  name=$1
  shift
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
    --top-module "$name" --Mdir "$out/$name" -o sim "$@" > "$out/$name.build.log" 2>&1 \
    || { echo "$name: build failed (see $out/$name.build.log)"; status=1; return 1; }
}

# A run passes only if its bench's last verdict is PASS and its count line shows no failure. The
# simulator adds its own lines after the bench's.
run() {
  log=$1
  shift
  "$@" > "$log" 2>&1
  line=$(grep -E '^[a-z_]+: [0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  verdict=$(grep -E '^(PASS|FAIL)$' "$log" | tail -n 1)
  if [ -n "$line" ] && [ "$verdict" = "PASS" ] && echo "$line" | grep -q ', 0 failed$'; then
    echo "$(basename "$log" .log): $line"
  else
    echo "$(basename "$log" .log): FAIL ${line:-no result} (see $log)"
    grep -m 3 '^FAIL ' "$log"
    status=1
  fi
}

for bench in $benches; do
  case $bench in
    table_regs)
      if build tb_table_regs $common -v "$cells" $table_regs "$here/tb_table_regs.sv"; then
        for seed in 1 2 3; do
          run "$out/table_regs.$seed.log" "$out/tb_table_regs/sim" +seed=$seed \
            +verilator+seed+$seed +verilator+rand+reset+2
        done
      fi
      # Four-state run: the mute bits must be known right after reset
      if iverilog -g2012 -o "$out/tb_table_regs.vvp" -s tb_table_regs $common "$cells" $table_regs \
          "$here/tb_table_regs.sv" > "$out/tb_table_regs.iverilog.log" 2>&1; then
        run "$out/table_regs.four_state.log" vvp -n "$out/tb_table_regs.vvp" +seed=4
      else
        echo "tb_table_regs: four-state build failed (see $out/tb_table_regs.iverilog.log)"
        status=1
      fi
      ;;
    stacker)
      if build tb_stacker $common -v "$cells" $stacker "$here/tb_stacker.sv"; then
        for seed in 1 2 3; do
          run "$out/stacker.$seed.log" "$out/tb_stacker/sim" +verilator+seed+$seed +verilator+rand+reset+2
        done
      fi
      # Four-state run: no unknown reaches a feed beat from the registers without reset
      if iverilog -g2012 -o "$out/tb_stacker.vvp" -s tb_stacker $common "$cells" $stacker \
          "$here/tb_stacker.sv" > "$out/tb_stacker.iverilog.log" 2>&1; then
        run "$out/stacker.four_state.log" vvp -n "$out/tb_stacker.vvp"
      else
        echo "tb_stacker: four-state build failed (see $out/tb_stacker.iverilog.log)"
        status=1
      fi
      ;;
    *)
      echo "$bench: no such bench"
      status=1
      ;;
  esac
done

[ $status -eq 0 ] && echo "c0 unit: PASS" || echo "c0 unit: FAIL"
exit $status
