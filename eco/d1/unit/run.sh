#!/bin/sh
# Unit testbench of the decoder that D1 changes; output under build/d1/unit.
# D1_RTL names another RTL tree to test. FOUR_STATE_SIM is the four-state simulator's command line, which make
# passes on from the tools' settings.
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/eco/d1/unit
out=$root/build/d1/unit
status=0

# The patched copy is rewritten whenever a patch or a released source changed.
if [ -z "$D1_RTL" ]; then
  make -s -C "$root" d1-source > /dev/null || { echo "d1-source failed"; exit 1; }
fi
rtl=${D1_RTL:-$root/build/d1/src/rtl}
files="$rtl/common/bfw_pkg.sv $rtl/top/cfg_decoder.sv $here/tb_cfg_decoder.sv"
rm -rf "$out"
mkdir -p "$out"

# A run passes only if its last verdict is PASS and its count line shows no failure. The simulator adds its
# own lines after the bench's.
run() {
  log=$1
  shift
  "$@" > "$log" 2>&1
  line=$(grep -E '^cfg_decoder: [0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  verdict=$(grep -E '^(PASS|FAIL)$' "$log" | tail -n 1)
  if [ -n "$line" ] && [ "$verdict" = "PASS" ] && echo "$line" | grep -q ', 0 failed$'; then
    echo "$(basename "$log" .log): $line"
  else
    echo "$(basename "$log" .log): FAIL ${line:-no result} (see $log)"
    grep -m 3 '^FAIL ' "$log"
    status=1
  fi
}

# Two-state runs from random register contents
if verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
    --top-module tb_cfg_decoder --Mdir "$out/tb_cfg_decoder" -o sim $files > "$out/build.log" 2>&1; then
  for seed in 1 2 3; do
    run "$out/cfg_decoder.$seed.log" "$out/tb_cfg_decoder/sim" +seed=$seed +verilator+seed+$seed \
      +verilator+rand+reset+2
  done
else
  echo "tb_cfg_decoder: build failed (see $out/build.log)"
  status=1
fi

# Four-state run: every output known and right from the first cycle after reset
if [ -n "$FOUR_STATE_SIM" ]; then
  printf '%s\n' $files > "$out/four_state.f"
  run "$out/cfg_decoder.four_state.log" $FOUR_STATE_SIM -f "$out/four_state.f" --top tb_cfg_decoder +seed=4
else
  echo "tb_cfg_decoder: no four-state simulator given (FOUR_STATE_SIM)"
  status=1
fi

[ $status -eq 0 ] && echo "d1 unit: PASS" || echo "d1 unit: FAIL"
exit $status
