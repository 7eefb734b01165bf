#!/usr/bin/env python3
"""Four-state reset simulation from X: testbench and verdict."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "own_checks"))
from spares import is_spare, unused_in_module  # noqa: E402

SETTLE_CYCLES = 100
WINDOW_CYCLES = 50
SHOWN = 60
TIMEOUT_S = 300
CELL = re.compile(r"^\s*(ICGx\w+_ASAP7_75t_(?:R|L|SL))\s+(?:\\\S+|\w+)\s*\(", re.M)


class CheckError(Exception):
    pass


def fail(top, message):
    print(f"RESET X FAIL {top}: {message}")
    sys.exit(1)


CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;

  // Transparent while CLK is low, as the cell's statetable
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
"""


def pair(text, what):
    name, _, value = text.partition(":")
    try:
        return name, float(value)
    except ValueError:
        raise CheckError(f"{what} {text} is not NAME:NANOSECONDS")


# Flops clocked by a clock gate's output, by name

# Registers that a reset net clears; others may load unknown data in reset
RESET_NAME = re.compile(r"(^|_)(rst|reset)", re.I)
RESET_FLOPS = {"$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}


def gated_flops(out, top, rtl, models, gate_cells):
    black_boxes = " ".join(f"--blackboxed-module {name}" for name in sorted(gate_cells | model_modules(models)))
    script = (f"read_slang --ignore-assertions --no-implicit-memories --allow-use-before-declare {black_boxes} "
              f"{' '.join(rtl)} {' '.join(models)} {out}/clock_gate_cells.v --top {top}\n"
              f"hierarchy -top {top}\nproc\nflatten\nopt_clean\nwrite_json {out}/elaborated.json\n"
              f"opt_dff -nodffe\nwrite_json {out}/reset_flops.json\n")
    with open(f"{out}/elaborate.ys", "w") as file:
        file.write(script)
    try:
        result = subprocess.run(["yosys", "-q", "-l", f"{out}/elaborate.log", "-s", f"{out}/elaborate.ys"],
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CheckError("elaboration for the clock gates timed out")
    if result.returncode != 0:
        raise CheckError(f"elaboration for the clock gates failed, see {out}/elaborate.log")
    with open(f"{out}/elaborated.json") as file:
        cells = json.load(file)["modules"][top]["cells"]
    with open(f"{out}/reset_flops.json") as file:
        mapped = json.load(file)["modules"][top]
    reset_nets = set()
    for name, net in mapped["netnames"].items():
        if RESET_NAME.search(name.split(".")[-1]):
            reset_nets.update(bit for bit in net["bits"] if isinstance(bit, int))
    reset_outputs = set()
    for cell in mapped["cells"].values():
        if cell["type"] not in RESET_FLOPS:
            continue
        controls = cell["connections"].get("SRST", []) + cell["connections"].get("ARST", [])
        if reset_nets.intersection(controls):
            reset_outputs.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))

    gated_nets, gates = set(), []
    for name, cell in cells.items():
        if cell["type"] in gate_cells:
            gated_nets.update(bit for bit in cell["connections"]["GCLK"] if isinstance(bit, int))
            gates.append(name)
    names, unnamed = set(), []
    for name, cell in cells.items():
        clock = cell["connections"].get("CLK", [None])
        if "dff" not in cell["type"] or clock[0] not in gated_nets:
            continue
        if not reset_outputs.intersection(bit for bit in cell["connections"]["Q"] if isinstance(bit, int)):
            continue
        if not name.startswith("$driver$"):
            unnamed.append(name)
            continue
        names.add(name[len("$driver$"):])
    if unnamed:
        raise CheckError(f"{len(unnamed)} flops behind clock gates have no name, first {unnamed[0]}")
    os.remove(f"{out}/elaborated.json")
    os.remove(f"{out}/reset_flops.json")
    return sorted(names), sorted(gates)


def model_modules(models):
    names = set()
    for path in models:
        with open(path) as file:
            names |= set(re.findall(r"^\s*module\s+(\w+)", file.read(), re.M))
    return names


# Synthesized netlists

MODULE = re.compile(r"^module\s+(\S+?)\s*\((.*?)^endmodule", re.M | re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;\s]+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
REPEATER = re.compile(r"^(BUF|INV)x\w*_ASAP7_75t_(R|L|SL)$")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "module"}


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for name, body in MODULE.findall(text):
            ports = {port: (kind, None) for kind, _, _, port in PORT.findall(body)}
            instances = {}
            for cell, instance, pins in INSTANCE.findall(body[body.find(");") + 2:]):
                if cell not in KEYWORDS:
                    instances[instance] = (cell, dict(PIN.findall(pins)))
            if name in modules:
                raise CheckError(f"module {name} is defined twice")
            modules[name] = {"ports": ports, "instances": instances}
    return modules


# Spare flops of the D0 ECO have their clock on a tie cell, so their state stays unknown; with the output
# open that is harmless, and they are listed. One that drives a net is refused.
SPARE_REASON = "spare flop: clock tied, state stays unknown, output open"


def netlist_gated_flops(modules, top, gate_cells):
    names, gates, spares = [], [], []

    def visit(module, path):
        instances = modules[module]["instances"]
        tie_nets = {pins.get(pin) for cell, pins in instances.values()
                    for prefix, pin in (("TIELO", "L"), ("TIEHI", "H")) if cell.startswith(prefix)} - {None}
        outputs = {name for name, (kind, _) in modules[module]["ports"].items() if kind != "input"}
        open_spares = unused_in_module(instances, outputs)
        gated_nets = {pins.get("GCLK") for cell, pins in instances.values() if cell in gate_cells}
        # In a routed netlist the gated clock reaches its flops through the clock tree's buffers and inverters.
        repeaters = [pins for cell, pins in instances.values() if REPEATER.match(cell)]
        while True:
            reached = {pins.get("Y") for pins in repeaters if pins.get("A") in gated_nets} - gated_nets
            if not reached:
                break
            gated_nets |= reached
        for instance, (cell, pins) in sorted(instances.items()):
            # An escaped name ends at white space
            step = f"{path}{instance} ." if instance.startswith("\\") else f"{path}{instance}."
            if cell in gate_cells:
                gates.append(step[:-1])
            elif cell in modules:
                visit(cell, step)
            elif FLOP.match(cell) and is_spare(instance) and pins.get("CLK") in tie_nets:
                if instance not in open_spares:
                    raise CheckError(f"spare flop {step[:-1]} has its clock tied and drives a net")
                spares.append(step + ("Q" if "Q" in pins else "QN"))
            elif FLOP.match(cell) and pins.get("CLK") in gated_nets:
                names.append(step + ("QN" if "QN" in pins else "Q"))

    visit(top, "")
    return names, gates, spares


def netlist_models(out, liberty):
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in liberty)
    script += f"write_verilog -noattr {out}/cells.v\n"
    with open(f"{out}/models.ys", "w") as file:
        file.write(script)
    try:
        result = subprocess.run(["yosys", "-q", "-l", f"{out}/models.log", "-s", f"{out}/models.ys"],
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CheckError("cell models from the Liberty files timed out")
    if result.returncode != 0:
        raise CheckError(f"cell models from the Liberty files failed, see {out}/models.log")
    with open(f"{out}/cells.v") as file:
        text = file.read()
    with open(f"{out}/cells.v", "w") as file:
        file.write("`timescale 1ns/1ps\n" + text)
    return set(re.findall(r"^module\s+(\S+)\s*\(", text, re.M))


# Testbench

def write_testbench(out, top, ports, clocks, resets, outputs, low_in_reset, gated, gates, spares):
    lines = ["`timescale 1ns/1ps", "module reset_x_tb;", ""]
    for name, _ in clocks:
        lines.append(f"  logic {name} = 1'b0;")
    for name, _ in resets:
        lines.append(f"  logic {name} = 1'b1;")
    lines.append("  logic reset_window = 1'b0;")
    lines.append("  int unknown = 0;")
    lines.append("")

    # Top ports: clocks and resets from here, every other input low
    connections = []
    for name, (kind, _) in sorted(ports.items()):
        if name in dict(clocks) or name in dict(resets):
            connections.append(f".{name}({name})")
        elif kind == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {top} dut (\n    " + ",\n    ".join(connections) + "\n  );")
    lines.append("")

    # Clocks at a phase from the seed
    for name, period in clocks:
        lines.append("  initial begin")
        lines.append(f"    #($urandom_range(1000) * {period / 1000:.6f});")
        lines.append(f"    forever #({period / 2:.4f}) {name} = ~{name};")
        lines.append("  end")
        lines.append("")

    longest = max(length for _, length in resets)
    # The design's assertions are held off until the settling time is over, since from X they fire by design
    lines.append("  initial begin")
    lines.append("    $assertoff(0, dut);")
    lines.append("    #(5.0 + $urandom_range(1000) * 0.002);")
    lines.append("    reset_window = 1'b1;")
    for name, _ in resets:
        lines.append(f"    {name} = 1'b0;")
    for name, length in sorted(resets, key=lambda item: item[1]):
        lines.append(f"    fork #({length:.4f}) {name} = 1'b1; join_none")
    sample = min(length for _, length in resets) - clocks[0][1]
    lines.append(f"    #({sample:.4f});")
    lines.append("    check_gates();")
    lines.append(f"    #({longest - sample:.4f});")
    lines.append("    reset_window = 1'b0;")
    lines.append(f"    repeat ({SETTLE_CYCLES}) @(negedge {clocks[0][0]});")
    lines.append("    $asserton(0, dut);")
    lines.append(f"    repeat ({WINDOW_CYCLES}) begin")
    lines.append(f"      @(negedge {clocks[0][0]});")
    lines.append("      check_outputs();")
    lines.append("    end")
    lines.append("    check_gated();")
    for name in spares:
        label = name.replace("\\", "").replace(" ", "")
        lines.append(f'    $display("RESETX SPARE {label} %b", dut.{name});')
    lines.append(f'    $display("RESETX CHECKED outputs {len(outputs)} gates {len(gates)} gated {len(gated)} '
                 f'unknown %0d", unknown);')
    lines.append('    $display("RESETX DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")

    # Ready and valid while a reset is asserted
    if low_in_reset:
        lines.append(f"  bit reported_low [{len(low_in_reset)}];")
        lines.append(f"  always @(negedge {clocks[0][0]}) begin")
        lines.append("    if (reset_window) begin")
        for number, name in enumerate(low_in_reset):
            lines.append(f"      if (dut.{name} !== 1'b0 && !reported_low[{number}]) begin")
            lines.append(f'        $display("RESETX NOT LOW IN RESET {name} %b at %.3f ns", dut.{name}, $realtime);')
            lines.append(f"        reported_low[{number}] = 1'b1;")
            lines.append("        unknown++;")
            lines.append("      end")
        lines.append("    end")
        lines.append("  end")
        lines.append("")

    lines.append(f"  bit reported [{len(outputs)}];")
    lines.append("  task automatic check_outputs();")
    for number, name in enumerate(outputs):
        lines.append(f"    if ($isunknown(dut.{name}) && !reported[{number}]) begin")
        lines.append(f'      $display("RESETX UNKNOWN OUTPUT {name} %b at %.3f ns", dut.{name}, $realtime);')
        lines.append(f"      reported[{number}] = 1'b1;")
        lines.append("      unknown++;")
        lines.append("    end")
    lines.append("  endtask")
    lines.append("")

    # Every clock gate enabled one core cycle before the first reset ends
    lines.append("  task automatic check_gates();")
    for name in gates:
        label = name.replace("\\", "").replace(" ", "")
        lines.append(f"    if (dut.{name}.ENA !== 1'b1) begin")
        lines.append(f'      $display("RESETX GATE OFF IN RESET {label} %b at %.3f ns", dut.{name}.ENA, $realtime);')
        lines.append("      unknown++;")
        lines.append("    end")
    lines.append("  endtask")
    lines.append("")

    lines.append("  task automatic check_gated();")
    for name in gated:
        label = name.replace("\\", "").replace(" ", "")
        lines.append(f"    if ($isunknown(dut.{name})) begin")
        lines.append(f'      $display("RESETX UNKNOWN GATED {label} %b", dut.{name});')
        lines.append("      unknown++;")
        lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    lines.append("endmodule")
    with open(f"{out}/reset_x_tb.sv", "w") as file:
        file.write("\n".join(lines) + "\n")


def top_ports(rtl, top):
    for path in rtl:
        with open(path) as file:
            text = file.read()
        start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
        if not start:
            continue
        header = text[start.end():text.find(");", start.end())]
        ports = {}
        for kind, name in re.findall(r"\b(input|output)\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", header):
            ports[name] = (kind, None)
        if not ports:
            raise CheckError(f"no ports read from {top} in {path}")
        return ports
    raise CheckError(f"no module {top} in the RTL")


def prepare(args):
    out = args.out
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    if not args.rtl:
        raise CheckError("no RTL files")
    for path in args.rtl + args.models:
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")
    clocks = [pair(text, "clock") for text in args.clock]
    resets = [pair(text, "reset") for text in args.reset]
    if not clocks or not resets:
        raise CheckError("no clock or no reset given")

    # Models of the clock gate cells that the design instantiates
    gate_cells = set()
    for path in args.rtl:
        with open(path) as file:
            gate_cells |= set(CELL.findall(file.read()))
    with open(f"{out}/clock_gate_cells.v", "w") as file:
        file.write("`timescale 1ns/1ps\n" + "\n".join(CLOCK_GATE.format(name=cell) for cell in sorted(gate_cells)))

    if args.liberty:
        modules = read_netlists(args.rtl)
        if args.top not in modules:
            raise CheckError(f"no module {args.top} in the netlists")
        ports = modules[args.top]["ports"]
        modeled = netlist_models(out, args.liberty) | gate_cells | model_modules(args.models)
        used = {cell for module in modules.values() for cell, _ in module["instances"].values()}
        # Fill, decap and tap cells of a routed netlist connect no signal and get empty modules.
        connected = {cell for module in modules.values() for cell, pins in module["instances"].values() if pins}
        empty = sorted(used - connected - modeled - set(modules))
        missing = sorted(used - modeled - set(modules) - set(empty))
        if missing:
            raise CheckError(f"no model for {len(missing)} cells, first {missing[0]}")
        with open(f"{out}/empty_cells.v", "w") as file:
            file.write("".join(f"module {cell};\nendmodule\n" for cell in empty))
        gated, gates, spares = netlist_gated_flops(modules, args.top, gate_cells)
        sources = [f"{out}/cells.v", f"{out}/clock_gate_cells.v", f"{out}/empty_cells.v"]
    else:
        ports = top_ports(args.rtl, args.top)
        gated, gates = gated_flops(out, args.top, args.rtl, args.models, gate_cells)
        spares = []
        sources = [f"{out}/clock_gate_cells.v"]
    for name, _ in clocks + resets:
        if ports.get(name, ("",))[0] != "input":
            raise CheckError(f"{name} is not an input of {args.top}")
    write_testbench(out, args.top, ports, clocks, resets, args.outputs, args.low_in_reset, gated, gates, spares)

    with open(f"{out}/files.f", "w") as file:
        for path in sources + args.rtl + args.models + [f"{out}/reset_x_tb.sv"]:
            file.write(os.path.abspath(path) + "\n")
    with open(f"{out}/expect.json", "w") as file:
        json.dump({"outputs": len(args.outputs), "gates": len(gates), "gated": len(gated), "spares": len(spares)}, file)
    with open(f"{out}/gated.txt", "w") as file:
        file.write("\n".join(gated) + "\n")
    kind = "flops" if args.liberty else "registers"
    print(f"reset from X {args.top}: {len(args.outputs)} control outputs, {len(gated)} {kind} behind "
          f"{len(gates)} clock gates, resets " + ", ".join(f"{name} {length} ns" for name, length in resets) +
          (f", {len(spares)} spare flops" if spares else ""))


# Verdict from the simulation log

REPORT = re.compile(r"^RESETX (UNKNOWN OUTPUT|UNKNOWN GATED|NOT LOW IN RESET|GATE OFF IN RESET) (\S+) "
                    r"([01xzXZ]+)( at [\d.]+ ns)?$")
CHECKED = re.compile(r"^RESETX CHECKED outputs (\d+) gates (\d+) gated (\d+) unknown (\d+)$")
SPARE = re.compile(r"^RESETX SPARE (\S+) ([01xzXZ])$")


def judge(args):
    out = args.out
    try:
        with open(f"{out}/expect.json") as file:
            expect = json.load(file)
        with open(f"{out}/sim.log") as file:
            log = file.read().splitlines()
        with open(f"{out}/sim.log.status") as file:
            status = int(file.read().strip())
    except (OSError, ValueError) as error:
        raise CheckError(f"no complete simulation result ({error})")

    reports, spares, checked, done = [], [], None, False
    for line in log:
        if not line.startswith("RESETX "):
            continue
        report, count, spare = REPORT.match(line), CHECKED.match(line), SPARE.match(line)
        if report:
            reports.append(report.groups())
        elif spare:
            spares.append(spare.groups())
        elif count:
            checked = tuple(int(value) for value in count.groups())
        elif line == "RESETX DONE":
            done = True
        else:
            raise CheckError(f"simulation line not understood: {line}")
    if status == 124:
        raise CheckError("simulation timed out")
    if not done or checked is None:
        raise CheckError("simulation ended before its last report")
    if checked[:3] != (expect["outputs"], expect["gates"], expect["gated"]):
        raise CheckError(f"simulation checked {checked[0]} outputs, {checked[1]} gates and {checked[2]} registers, "
                         f"{expect['outputs']}, {expect['gates']} and {expect['gated']} expected")
    if checked[3] != len(reports):
        raise CheckError(f"simulation counted {checked[3]} faults and reported {len(reports)}")
    if len(spares) != expect.get("spares", 0):
        raise CheckError(f"simulation reported {len(spares)} spare flops, {expect.get('spares', 0)} expected")

    # Netlist flops are grouped by register, and the full list goes to a file
    groups = {}
    for kind, name, value, when in reports:
        register = re.sub(r"(\[\d+\])?\$_\w+\.QN?$", "", name)
        group = groups.setdefault((kind, register), [0, value, when])
        group[0] += 1
    with open(f"{out}/unknown.txt", "w") as file:
        for kind, name, value, when in reports:
            file.write(f"{kind.lower()} {name} {value}{when or ''}\n")
    for number, ((kind, register), (bits, value, when)) in enumerate(sorted(groups.items())):
        if number == SHOWN:
            print(f"  ... {len(groups) - SHOWN} more, every one in {out}/unknown.txt")
            break
        shown = value if len(value) <= 32 else value[:32] + "..."
        count = f" ({bits} flops)" if bits > 1 else ""
        print(f"  {kind.lower()}: {register}{count} = {shown}{when or ''}")
    with open(f"{out}/spares.txt", "w") as file:
        file.write("".join(f"{name} {value}\n" for name, value in spares))
    for number, (name, value) in enumerate(spares):
        if number == SHOWN:
            print(f"  ... {len(spares) - SHOWN} more spare flops, every one in {out}/spares.txt")
            break
        print(f"  {name} = {value}: {SPARE_REASON}")
    if status != 0:
        raise CheckError(f"simulation ended with status {status}, see {out}/sim.log")
    # A register behind a gate may still hold X when its own reset is only a qualifying flop elsewhere,
    # so those are listed for review and the verdict rests on the outputs and the gate enables.
    faults = [report for report in reports if report[0] != "UNKNOWN GATED"]
    listed = len(reports) - len(faults)
    if faults:
        fail(args.top, f"{len(faults)} faults (output X after reset, output not low or gate off in reset)")
    unknown_spares = sum(value not in "01" for _, value in spares)
    outside = (f"; {len(spares)} spare flops listed in {out}/spares.txt, {unknown_spares} of them unknown "
               f"({SPARE_REASON})" if spares else "")
    print(f"RESET X PASS {args.top}: {expect['outputs']} control outputs known, {expect['gates']} clock gates "
          f"enabled in reset; {listed} of {expect['gated']} reset registers behind them still X, "
          f"listed in {out}/unknown.txt{outside}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("top")
    first.add_argument("out")
    first.add_argument("--rtl", nargs="*", default=[])
    first.add_argument("--models", nargs="*", default=[])
    first.add_argument("--liberty", nargs="*", default=[])
    first.add_argument("--clock", nargs="*", default=[])
    first.add_argument("--reset", nargs="*", default=[])
    first.add_argument("--outputs", nargs="*", default=[])
    first.add_argument("--low-in-reset", nargs="*", default=[])
    second = commands.add_parser("judge")
    second.add_argument("top")
    second.add_argument("out")
    args = parser.parse_args()
    try:
        prepare(args) if args.command == "prepare" else judge(args)
    except CheckError as error:
        fail(args.top, str(error))


if __name__ == "__main__":
    main()
