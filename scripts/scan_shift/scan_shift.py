#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist: testbench and verdict."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "own_checks"))
from spares import is_spare, unused_in_module  # noqa: E402

PERIOD_NS = 10
EXTRA_BITS = 32
TIMEOUT_S = 300
SHOWN = 60


class CheckError(Exception):
    pass


def fail(level, message):
    print(f"SCAN SHIFT FAIL {level}: {message}")
    sys.exit(1)


# Chain list

HEADER = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)\s*$")
FLOP = re.compile(r"^\s+(\S+)\s*$")
BIT = re.compile(r"^([A-Za-z_][\w$]*)(?:\[(\d+)\])?$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_chains(path, shown):
    chains = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.lstrip().startswith("#"):
                continue
            header = HEADER.match(text)
            if header:
                index, scan_in, scan_out, clock, length = header.groups()
                chains.append({"index": int(index), "scan_in": scan_in, "scan_out": scan_out,
                               "clock": clock, "length": int(length), "flops": [], "line": number})
                continue
            flop = FLOP.match(text)
            if flop and chains:
                chains[-1]["flops"].append(unescape(flop.group(1)))
                continue
            raise CheckError(f"{shown}:{number}: line not understood: {text.strip()[:80]}")
    if not chains:
        raise CheckError(f"{shown}: no chain")
    return chains


# Netlist

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;\s]+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path, top):
    with open(path) as file:
        text = file.read()
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        raise CheckError(f"{path}: no module {top}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise CheckError(f"{path}: module {top} has no end")
    body = text[start.end():end]
    header_end = body.find(");")
    ports = {}
    for kind, msb, lsb, name in PORT.findall(body):
        ports[unescape(name.lstrip("\\"))] = (kind, int(msb) if msb else None, int(lsb) if lsb else None)
    instances = {}
    for cell, name, pins in INSTANCE.findall(body[header_end + 2:]):
        if cell in ("input", "output", "inout", "wire", "assign", "reg", "module"):
            continue
        name = name.lstrip("\\")
        instances[name] = (cell, dict(PIN.findall(pins)))
    other_modules = set(re.findall(r"^module\s+(\S+)\s*\(", text, re.M)) - {top}
    return ports, instances, other_modules


# Spare flops of the D0 ECO stand outside every chain, with every input on a tie cell and the output open.
SPARE_REASON = "spare flop: inputs tied, not in any chain"
TIE_OUTPUTS = {"L", "H"}


def spare_flops(names, instances, ports):
    tie_nets = {net for cell, pins in instances.values() if cell.startswith(("TIELO", "TIEHI"))
                for pin, net in pins.items() if pin in TIE_OUTPUTS}
    open_spares = unused_in_module(instances, {name for name, (kind, *_) in ports.items() if kind != "input"})
    found = []
    for name in names:
        cell, pins = instances[name]
        inputs = [net for pin, net in pins.items() if pin not in ("Q", "QN")]
        if is_spare(name) and name in open_spares and inputs and all(net in tie_nets for net in inputs):
            found.append(name)
    return found


# Cell models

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


def write_models(out, liberty, macro_liberty, cells_used, instances):
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in liberty)
    script += f"write_verilog -noattr {out}/cells.v\ndesign -reset\n"
    script += "".join(f"read_liberty -lib {path}\n" for path in macro_liberty)
    script += f"write_verilog -noattr -blackboxes {out}/macros.v\n"
    with open(f"{out}/models.ys", "w") as file:
        file.write(script)
    try:
        result = subprocess.run(["yosys", "-q", "-l", f"{out}/models.log", "-s", f"{out}/models.ys"],
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CheckError("cell models from the Liberty files timed out")
    if result.returncode != 0:
        raise CheckError(f"cell models from the Liberty files failed, see {out}/models.log")
    if not macro_liberty:
        open(f"{out}/macros.v", "w").close()

    # Every file after the first takes its time unit
    modeled = set()
    for path in ("cells.v", "macros.v"):
        with open(f"{out}/{path}") as file:
            text = file.read()
        modeled |= set(re.findall(r"^module\s+(\S+)\s*\(", text, re.M))
        if path == "cells.v":
            with open(f"{out}/{path}", "w") as file:
                file.write("`timescale 1ns/1ps\n" + text)

    # Clock gates (Liberty statetable, left out above) and cells without pins
    extra = []
    for cell in sorted(cells_used - modeled):
        if re.match(r"ICGx\w+_ASAP7_75t_(R|L|SL)$", cell):
            extra.append(CLOCK_GATE.format(name=cell))
        elif all(not pins for kind, pins in instances.values() if kind == cell):
            extra.append(f"module {cell};\nendmodule\n")
        else:
            raise CheckError(f"no model for cell {cell}")
    with open(f"{out}/extra_cells.v", "w") as file:
        file.write("\n".join(extra))


# Testbench

def port_expression(bit, ports, direction):
    match = BIT.match(bit)
    if not match or match.group(1) not in ports:
        raise CheckError(f"port {bit} is not in the netlist")
    name, index = match.group(1), match.group(2)
    kind, msb, lsb = ports[name]
    if kind != direction:
        raise CheckError(f"port {bit} is not an {direction}")
    if index is None and msb is not None:
        raise CheckError(f"port {bit} is a bus without a bit")
    if index is not None and (msb is None or not min(msb, lsb) <= int(index) <= max(msb, lsb)):
        raise CheckError(f"port {bit} is out of range")
    return (name, None if index is None else int(index))


def write_testbench(out, top, ports, chains, holds):
    clocks = sorted({chain["clock"] for chain in chains})
    for clock in clocks:
        kind, msb, _ = ports.get(clock, (None, None, None))
        if kind != "input" or msb is not None:
            raise CheckError(f"clock {clock} is not a one-bit input of {top}")

    lines = ["module scan_shift_tb;", ""]
    count = len(chains)
    cycles = {clock: 2 * max(c["length"] for c in chains if c["clock"] == clock) + EXTRA_BITS
              for clock in clocks}
    longest = max(cycles.values())

    # Port signals
    driven = {}
    for name, (kind, msb, lsb) in sorted(ports.items()):
        width = "" if msb is None else f"[{msb}:{lsb}] "
        if kind == "input":
            lines.append(f"  logic {width}{name}_port;")
        else:
            lines.append(f"  wire {width}{name}_port;")
        driven[name] = []
    lines.append(f"  logic chain_in [{count}];")
    lines.append(f"  wire chain_out [{count}];")
    lines.append("")

    # Chain ends
    for number, chain in enumerate(chains):
        in_name, in_index = chain["in_port"]
        out_name, out_index = chain["out_port"]
        in_bit = in_name + "_port" + ("" if in_index is None else f"[{in_index}]")
        out_bit = out_name + "_port" + ("" if out_index is None else f"[{out_index}]")
        lines.append(f"  assign chain_out[{number}] = {out_bit};")
        driven[in_name].append((in_index, f"chain_in[{number}]"))
    lines.append("")

    # Inputs held for shift, clocks and scan inputs driven below
    initial = []
    for name, (kind, msb, lsb) in sorted(ports.items()):
        if kind != "input":
            continue
        if name in clocks:
            initial.append(f"    {name}_port = 1'b0;")
        elif driven[name]:
            continue
        elif name in holds:
            initial.append(f"    {name}_port = '{holds[name]};")
        else:
            initial.append(f"    {name}_port = '0;")
    for name, bits in driven.items():
        if not bits:
            continue
        kind, msb, lsb = ports[name]
        if msb is None:
            lines.append(f"  always_comb {name}_port = {bits[0][1]};")
            continue
        lines.append("  always_comb begin")
        lines.append(f"    {name}_port = '0;")
        for index, source in bits:
            lines.append(f"    {name}_port[{index}] = {source};")
        lines.append("  end")
    lines.append("")

    connections = ",\n".join(f"    .{name}({name}_port)" for name in sorted(ports))
    lines.append(f"  {top} dut (\n{connections}\n  );")
    lines.append("")

    # Chain table
    lines.append(f"  int length [{count}] = '{{{', '.join(str(c['length']) for c in chains)}}};")
    lines.append(f"  int clock_of [{count}] = '{{{', '.join(str(clocks.index(c['clock'])) for c in chains)}}};")
    lines.append(f"  bit sent [{count}][{longest}];")
    lines.append(f"  int compared [{count}];")
    lines.append(f"  int mismatches [{count}];")
    lines.append("")

    lines.append("  task automatic pulse(int clock);")
    lines.append("    case (clock)")
    for number, clock in enumerate(clocks):
        lines.append(f"      {number}: begin #({PERIOD_NS * 0.2}) {clock}_port = 1'b1; "
                     f"#({PERIOD_NS * 0.5}) {clock}_port = 1'b0; #({PERIOD_NS * 0.3}); end")
    lines.append("    endcase")
    lines.append("  endtask")
    lines.append("")

    # Shift one clock's chains; the others stay still
    lines.append("  task automatic shift(int clock, int cycles);")
    lines.append(f"    int unsigned state [{count}];")
    lines.append(f"    for (int c = 0; c < {count}; c++) state[c] = 32'h9e3779b9 ^ (c * 32'h01000193);")
    lines.append("    for (int t = 0; t < cycles; t++) begin")
    lines.append(f"      for (int c = 0; c < {count}; c++) begin")
    lines.append("        if (clock_of[c] != clock) continue;")
    lines.append("        state[c] ^= state[c] << 13;")
    lines.append("        state[c] ^= state[c] >> 17;")
    lines.append("        state[c] ^= state[c] << 5;")
    lines.append("        sent[c][t] = state[c][0];")
    lines.append("        chain_in[c] = sent[c][t];")
    lines.append("      end")
    lines.append("      pulse(clock);")
    lines.append(f"      for (int c = 0; c < {count}; c++) begin")
    lines.append("        bit expected;")
    lines.append("        if (clock_of[c] != clock || t < length[c] - 1) continue;")
    lines.append("        expected = sent[c][t - length[c] + 1] ^ length[c][0];")
    lines.append("        compared[c]++;")
    lines.append("        if (chain_out[c] !== expected) begin")
    lines.append("          mismatches[c]++;")
    lines.append("          if (mismatches[c] <= 3)")
    lines.append('            $display("SHIFT MISMATCH %0d cycle %0d expected %b got %b", c, t, expected, chain_out[c]);')
    lines.append("        end")
    lines.append("      end")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")

    lines.append("  initial begin")
    lines.extend(initial)
    lines.append(f"    for (int c = 0; c < {count}; c++) chain_in[c] = 1'b0;")
    lines.append(f"    #({PERIOD_NS});")
    for number, clock in enumerate(clocks):
        lines.append(f"    shift({number}, {cycles[clock]});")
    for number, chain in enumerate(chains):
        lines.append(f'    $display("SHIFT CHAIN %0d {chain["scan_in"]} {chain["scan_out"]} {chain["clock"]} '
                     f'%0d compared %0d mismatches %0d", {number}, length[{number}], '
                     f'compared[{number}], mismatches[{number}]);')
    lines.append(f'    $display("SHIFT DONE {count}");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")

    with open(f"{out}/scan_shift_tb.sv", "w") as file:
        file.write("\n".join(lines) + "\n")
    return {clock: cycles[clock] for clock in clocks}


def chain_count(wanted, package):
    if wanted.isdigit():
        return int(wanted)
    if not package or not os.path.isfile(package):
        raise CheckError(f"no package to read {wanted} from")
    with open(package) as file:
        found = re.search(rf"localparam\s+int\s+{re.escape(wanted)}\s*=\s*(\d+)\s*;", file.read())
    if not found:
        raise CheckError(f"{package} gives no {wanted}")
    return int(found.group(1))


def stitched_netlist(candidates, chains, after_chains):
    """The first netlist that exists, and with after_chains, that was written after the chain list."""
    found = [path for path in candidates if os.path.isfile(path) and
             (not after_chains or os.path.getmtime(path) >= os.path.getmtime(chains))]
    if not found:
        raise CheckError(f"no stitched netlist among {' '.join(candidates)}")
    return found[0]


def load_level(level, netlist, chains_path, copy_name, wanted, scan_cells):
    # Private copies, since the flow may rewrite its outputs during the run
    if not os.path.isfile(chains_path):
        raise CheckError(f"missing file {chains_path}")
    shutil.copy(chains_path, f"{copy_name}.chains")
    shutil.copy(netlist, f"{copy_name}.v")
    chains = read_chains(f"{copy_name}.chains", chains_path)
    ports, instances, modules = read_netlist(f"{copy_name}.v", level)

    # Chain list against the netlist
    seen_inputs, seen_flops = set(), set()
    for chain in chains:
        where = f"{level} chain {chain['index']} (line {chain['line']})"
        if chain["length"] != len(chain["flops"]):
            raise CheckError(f"{where} gives length {chain['length']} and lists {len(chain['flops'])} flops")
        chain["in_port"] = port_expression(chain["scan_in"], ports, "input")
        chain["out_port"] = port_expression(chain["scan_out"], ports, "output")
        if chain["scan_in"] in seen_inputs:
            raise CheckError(f"{where} starts at {chain['scan_in']}, which another chain uses")
        seen_inputs.add(chain["scan_in"])
        for flop in chain["flops"]:
            if flop not in instances:
                raise CheckError(f"{where}: flop {flop} is not in the netlist")
            if flop in seen_flops:
                raise CheckError(f"{where}: flop {flop} is on two chains")
            seen_flops.add(flop)
    if len(chains) != wanted:
        raise CheckError(f"{len(chains)} chains listed for {level}, it has {wanted}")
    scan_flops = {name for name, (cell, _) in instances.items() if re.match(scan_cells, cell)}
    unchained = sorted(scan_flops - seen_flops)
    spares = spare_flops(unchained, instances, ports)
    unchained = [name for name in unchained if name not in spares]
    if unchained:
        why = " (a spare, but an input is not tied or its output drives a net)" if is_spare(unchained[0]) else ""
        raise CheckError(f"{len(unchained)} scan flops of {level} are on no chain, first {unchained[0]}{why}")
    return {"ports": ports, "instances": instances, "modules": modules, "chains": chains,
            "netlist": netlist, "flops": len(seen_flops), "spares": [f"{level}/{name}" for name in spares]}


def prepare(args):
    out = args.out
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    for path in [args.chains] + args.liberty + args.macro_liberty:
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")
    if not args.liberty:
        raise CheckError("no cell Liberty files")

    netlist = stitched_netlist(args.netlist, args.chains, args.after_chains)
    top = load_level(args.level, netlist, args.chains, f"{out}/netlist", chain_count(args.expect_chains, args.package),
                     args.scan_cells)
    ports, chains, flops, spares = top["ports"], top["chains"], top["flops"], list(top["spares"])
    sources = [f"{out}/netlist.v"]
    cells_used = {cell for cell, _ in top["instances"].values()}
    defined = set(top["modules"])

    # Partitions' chains at the top's scan ports, in the given order
    loaded = {}
    next_bit = 0
    for item in args.partition:
        instance, _, spec = item.partition("=")
        level, _, wanted = spec.partition(":")
        if instance not in top["instances"] or top["instances"][instance][0] != level:
            raise CheckError(f"{args.level} has no instance {instance} of {level}")
        if level not in loaded:
            build = os.path.join(args.partition_dir, level)
            chains_path = f"{build}/{args.partition_chains}"
            if not os.path.isfile(chains_path):
                raise CheckError(f"missing file {chains_path}")
            path = stitched_netlist([f"{build}/{name}" for name in args.partition_netlist], chains_path, True)
            loaded[level] = load_level(level, path, chains_path, f"{out}/partition_{level}",
                                       chain_count(wanted, args.package), args.scan_cells)
            sources.append(f"{out}/partition_{level}.v")
            spares += loaded[level]["spares"]
            cells_used |= {cell for cell, _ in loaded[level]["instances"].values()}
            defined |= set(loaded[level]["modules"]) | {level}
            print(f"  {level}: netlist {path}")
        inner = loaded[level]
        for chain in inner["chains"]:
            offset = chain["in_port"][1] if chain["in_port"][1] is not None else 0
            scan_in, scan_out = f"scan_in[{next_bit + offset}]", f"scan_out[{next_bit + offset}]"
            chains.append({"index": len(chains), "scan_in": scan_in, "scan_out": scan_out,
                           "clock": chain["clock"], "length": chain["length"],
                           "in_port": port_expression(scan_in, ports, "input"),
                           "out_port": port_expression(scan_out, ports, "output"), "through": instance})
        next_bit += len(inner["chains"])
        flops += inner["flops"]
    used_inputs = [c["scan_in"] for c in chains]
    if len(set(used_inputs)) != len(used_inputs):
        raise CheckError("a scan input of the top carries two chains")

    write_models(out, args.liberty, args.macro_liberty, cells_used - defined,
                 {**top["instances"], **{f"{level}/{name}": value for level, data in loaded.items()
                                         for name, value in data["instances"].items()}})

    holds = {}
    for item in args.hold:
        name, _, value = item.partition("=")
        if value not in ("0", "1") or name not in ports or ports[name][0] != "input":
            raise CheckError(f"hold {item} names no input of {args.level}")
        holds[name] = value
    cycles = write_testbench(out, args.level, ports, chains, holds)

    with open(f"{out}/files.f", "w") as file:
        for path in [f"{out}/cells.v", f"{out}/extra_cells.v", f"{out}/macros.v"] + sources + \
                [f"{out}/scan_shift_tb.sv"]:
            file.write(os.path.abspath(path) + "\n")
    expect = [{"scan_in": c["scan_in"], "scan_out": c["scan_out"], "clock": c["clock"], "length": c["length"],
               "compared": cycles[c["clock"]] - c["length"] + 1, "through": c.get("through", "")}
              for c in chains]
    with open(f"{out}/expect.json", "w") as file:
        json.dump({"netlist": netlist, "chains": expect, "spares": spares}, file, indent=1)
    print(f"scan shift {args.level}: {len(chains)} chains, {flops} flops, netlist {netlist}")


# Verdict from the simulation log

CHAIN_LINE = re.compile(r"^SHIFT CHAIN (\d+) (\S+) (\S+) (\S+) (\d+) compared (\d+) mismatches (\d+)$")
MISMATCH_LINE = re.compile(r"^SHIFT MISMATCH (\d+) cycle (\d+) expected ([01]) got ([01xz])$")
DONE_LINE = re.compile(r"^SHIFT DONE (\d+)$")


def judge(args):
    out = args.out
    try:
        with open(f"{out}/expect.json") as file:
            expected = json.load(file)
        expect, spares = expected["chains"], expected.get("spares", [])
        with open(f"{out}/sim.log") as file:
            log = file.read().splitlines()
        with open(f"{out}/sim.log.status") as file:
            status = int(file.read().strip())
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"no complete simulation result ({error})")

    results, done, first_bad = {}, None, {}
    for line in log:
        if not line.startswith("SHIFT "):
            continue
        chain, mismatch, end = CHAIN_LINE.match(line), MISMATCH_LINE.match(line), DONE_LINE.match(line)
        if chain:
            results[int(chain.group(1))] = chain.groups()
        elif mismatch:
            first_bad.setdefault(int(mismatch.group(1)), line)
        elif end:
            done = int(end.group(1))
        else:
            raise CheckError(f"simulation line not understood: {line}")
    if status == 124:
        raise CheckError("simulation timed out")
    if status != 0:
        raise CheckError(f"simulation ended with status {status}, see {out}/sim.log")
    if done != len(expect):
        raise CheckError("simulation ended before its last report")

    failed = 0
    for number, chain in enumerate(expect):
        result = results.get(number)
        if not result:
            raise CheckError(f"no result for chain {number}")
        _, scan_in, scan_out, clock, length, compared, mismatches = result
        if (scan_in, scan_out, clock, int(length)) != (chain["scan_in"], chain["scan_out"], chain["clock"],
                                                        chain["length"]):
            raise CheckError(f"result of chain {number} is for another chain")
        if int(compared) != chain["compared"]:
            raise CheckError(f"chain {number} compared {compared} bits, {chain['compared']} expected")
        verdict = "pass" if int(mismatches) == 0 else "FAIL"
        failed += verdict != "pass"
        through = f" through {chain['through']}" if chain.get("through") else ""
        print(f"  {scan_in} -> {scan_out}{through} {clock} length {length}: {compared} bits, {mismatches} wrong, "
              f"{verdict}")
        if number in first_bad:
            print(f"    first: {first_bad[number]}")
    with open(f"{out}/spares.txt", "w") as file:
        file.write("".join(f"{name}\n" for name in spares))
    for number, name in enumerate(spares):
        if number == SHOWN:
            print(f"  ... {len(spares) - SHOWN} more, every one in {out}/spares.txt")
            break
        print(f"  {name}: {SPARE_REASON}")
    outside = f"; {len(spares)} spare flops outside every chain ({SPARE_REASON})" if spares else ""
    flops = sum(c["length"] for c in expect)
    if failed:
        fail(args.level, f"{failed} of {len(expect)} chains shift wrong{outside}")
    print(f"SCAN SHIFT PASS {args.level}: {len(expect)} chains, {flops} flops, every bit out after its chain length"
          f"{outside}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("level")
    first.add_argument("out")
    first.add_argument("--netlist", nargs="+", required=True)
    first.add_argument("--chains", required=True)
    first.add_argument("--liberty", nargs="*", default=[])
    first.add_argument("--after-chains", action="store_true")
    first.add_argument("--macro-liberty", nargs="*", default=[])
    first.add_argument("--hold", nargs="*", default=[])
    first.add_argument("--expect-chains", required=True)
    first.add_argument("--package")
    first.add_argument("--scan-cells", default=r"SDF")
    first.add_argument("--partition", nargs="*", default=[])
    first.add_argument("--partition-dir", default="build")
    first.add_argument("--partition-chains", default="scan_stitch.chains",
                       help="each partition's chains file in its build folder")
    first.add_argument("--partition-netlist", nargs="+", default=["detail.v", "global.v"],
                       help="each partition's stitched netlist in its build folder, the first that exists")
    second = commands.add_parser("judge")
    second.add_argument("level")
    second.add_argument("out")
    args = parser.parse_args()
    try:
        prepare(args) if args.command == "prepare" else judge(args)
    except CheckError as error:
        fail(args.level, str(error))


if __name__ == "__main__":
    main()
