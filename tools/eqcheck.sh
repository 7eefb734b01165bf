#!/usr/bin/env bash
# Proof of a layout netlist against the RTL: eqcheck.sh LEVEL BUILD NETLIST FILELIST "MACRO_LIBS" CLOCKS [HINTS]
# ["BLACK_BOXES"] ["RESETS"]. HINTS is the folder of synthesis stages that guides the search, BUILD/stages
# unless given or empty. BLACK_BOXES are the modules kept as boxes, as in synthesis: the top's partitions.
# RESETS, such as "core_rst_n=0 fh_rst_n=0", start both designs from a reset held for eight ticks.
set -euo pipefail
level=$1 build=$(realpath "$2") netlist=$3 file_list=$4 macro_libs=$5 clocks=$6
hints=$(realpath "${7:-$build/stages}")
box_flags=$(for box in ${8:-}; do printf -- '--blackbox %s ' "$box"; done)
resets=${9:-}
lib_dir=$PLATFORM_DIR/lib/NLDM
work=$build/eqcheck
rm -rf "$work"
mkdir -p "$work/in"

libs=$(ls $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_SS_nldm_*.lib* $lib_dir/asap7sc7p5t_{INVBUF,SEQ}_RVT_SS_nldm_*.lib* | sort -u)
lib_flags=$(for lib in $libs $macro_libs; do printf -- '--lib %s ' "$lib"; done)

# Reference without the scan outputs, which only the layout drives
gatesyn ref --top "$level" $lib_flags $box_flags --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" $(grep -v '^#' "$file_list") > "$work/ref.log" 2>&1

# What the reference leaves open, which golden_x below lets pass
grep -E '^(x|z|undriven|full_case|parallel_case) ' "$work/in/findings.txt" || true

# Netlist copy without scan outputs and physical cells
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r",\s*scan_out\s*\)", ")", text, count=1)
text = re.sub(r"\(\s*scan_out\s*,", "(", text, count=1)
text = re.sub(r",\s*scan_out\s*,", ",", text, count=1)
# A synthesized netlist also joins the partitions' scan outputs to it, so it stays as an inner wire.
text = re.sub(r"^(\s*)output (\[\d+:0\] scan_out;\n)", r"\1wire \2", text, flags=re.M)
text = re.sub(r"^\s*assign scan_out\[\d+\] = .*;\n", "", text, flags=re.M)
# Routed netlists drive scan_out through port buffers: their outputs are left open.
text = re.sub(r"\.(\w+)\(\s*scan_out\[\d+\]\s*\)", r".\1()", text)
text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w* \S+ \(\);\n", "", text, flags=re.M)
text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w* \S+ \([^;]*\);\n", "", text, flags=re.M)
open(sys.argv[2], "w").write(text)
PYTHON

cp -r "$hints" "$work/in/stages"

# Job
# Keys that eqcheck marks as letting something off, and why each is used:
#   mode: replace    The reference names its registers by cell (_18607_), so none pair by name, and the
#                    registers are related by behaviour. Every power-up state of the netlist must act as
#                    some state of the RTL, which also covers the registers that no reset sets.
#   coarse_cells     The reference is written in the reader's word-level cells.
#   constants        scan_en is held low, since the RTL has no scan chains.
#   golden_x         The reference holds x where the RTL leaves a value open (the read of pivot past its
#                    20 rows in the sequencer, and the default arms of choices), and synthesis may pick
#                    any value there. Under free the netlist would have to match every value of such an
#                    x, which no relation between the registers meets, and the search runs out of budget.
#   control_rule     Off only with several clocks; glitches and crossings are then unchecked.
#   reset            Given for the top, whose FIFO pointers and synchronizers relate to the RTL's only from
#   reset_cycles     a reset; without it the search finds no relation between the registers.
quote() { printf "'%s'" "$1"; }
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [$(for lib in $libs $macro_libs; do quote "$lib"; echo -n ', '; done | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: [$(for clock in $clocks; do quote "$clock"; echo -n ', '; done | sed 's/, $//')]"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "budget_wall_s: 600"
  echo "threads: ${THREADS:-8}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  [ "$(echo $clocks | wc -w)" -gt 1 ] && echo "control_rule: off"
  if [ -n "$resets" ]; then
    echo "reset: {$(for reset in $resets; do echo -n "${reset%%=*}: ${reset#*=}, "; done | sed 's/, $//')}"
    echo "reset_cycles: 8"
  fi
  true
} > "$work/job.yaml"

# Only exit 0 passes. No answer (2), a refused input (3, 4) or a failed run (5) fails as a
# difference (1) does.
cd "$work"
eqcheck --config job.yaml
