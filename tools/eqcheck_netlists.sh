#!/usr/bin/env bash
# Proof of one layout netlist against another of the same level, register by register:
# eqcheck_netlists.sh LEVEL WORK GOLDEN CANDIDATE "BLOCK_LIBS" CLOCKS [scan]
# BLOCK_LIBS are the views of the macros or partitions, which both netlists hold as boxes. With "scan", the
# golden is a netlist without the layout's chains: scan_en is held low and scan_out is compared on neither.
set -euo pipefail
level=$1 work=$2 golden=$3 candidate=$4 clocks=$6 scan=${7:-}
block_libs=$(for lib in $5; do realpath "$lib"; done)
lib_dir=$PLATFORM_DIR/lib/NLDM
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

libs=$(ls $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_SS_nldm_*.lib* $lib_dir/asap7sc7p5t_{INVBUF,SEQ}_RVT_SS_nldm_*.lib* | sort -u)

# Copies without the physical cells, which have no function, and with scan, scan_out as an inner wire
for side in golden candidate; do
  python3 - "${!side}" "$work/in/$side.v" "$scan" "$level" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w* \S+ \([^;]*\);\n", "", text, flags=re.M)
if sys.argv[3] == "scan":
    header = re.search(rf"^module\s+{sys.argv[4]}\s*\((.*?)\);", text, re.M | re.S)
    ports = ", ".join(port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out")
    text = text[:header.start(1)] + ports + text[header.end(1):]
    body = re.compile(r"^(\s*)output(\s+\[\d+:0\]\s+scan_out;)", re.M)
    found = body.search(text, header.end())
    text = text[:found.start()] + found.group(1) + "wire" + found.group(2) + text[found.end():]
open(sys.argv[2], "w").write(text)
PYTHON
done

# Job. Both netlists carry the same scan chains, so nothing is held, and every register must have its
# partner of the same name with equal inputs (registers: paired), which is the strict claim. Keys that
# eqcheck marks as letting something off: control_rule, off for the top alone, which has two clocks, so that
# glitches and crossings are unchecked; and with scan, constants, which holds scan_en low.
quote() { printf "'%s'" "$1"; }
{
  echo "input_paths: ['in/golden.v', 'in/candidate.v']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [$(for lib in $libs $block_libs; do quote "$lib"; echo -n ', '; done | sed 's/, $//')]"
  echo "registers: paired"
  [ "$scan" = scan ] && echo "constants: {scan_en: 0}"
  echo "clock: [$(for clock in $clocks; do quote "$clock"; echo -n ', '; done | sed 's/, $//')]"
  echo "budget_wall_s: 1200"
  echo "threads: ${THREADS:-8}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  [ "$(echo $clocks | wc -w)" -gt 1 ] && echo "control_rule: off"
  true
} > "$work/job.yaml"

# Only exit 0 passes: a difference (1), no answer (2), a refused input (3, 4) or a failed run (5) fails.
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ $status -ne 0 ]; then
  echo "NETLIST EQUIVALENCE FAIL: the proof ended with exit $status (1 a difference, 2 no answer, 3 to 5 refused)"
  exit $status
fi

# Registers without a partner may only be the candidate's spare flops, which drive nothing.
python3 - report.json in/candidate.v <<'PYTHON'
import json, re, sys
report = json.load(open(sys.argv[1]))
golden_alone, candidate_alone = report["registers"]["unpaired"]
spares = len(re.findall(r"^\s*SDF\w+\s+\\?spare_g\d+_flop\b", open(sys.argv[2]).read(), re.M))
paired = report["registers"]["paired"]
if golden_alone or candidate_alone != spares:
    print(f"NETLIST EQUIVALENCE FAIL: {golden_alone} golden and {candidate_alone} candidate registers unpaired, "
          f"where only the {spares} spare flops may be")
    sys.exit(1)
print(f"NETLIST EQUIVALENCE PASS: {report['verdict']}, {paired} registers paired, the {spares} spare flops of the "
      f"candidate alone unpaired; {report['comparison']['compare_points_compared']} compare points")
PYTHON
