#!/usr/bin/env python3
"""Sequential equivalence of a mutated copy of the RTL against the original, one scope a mutant."""
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
BOXES = os.path.join(HERE, "cells.v")
PACKAGE = "rtl/common/bfw_pkg.sv"
CLOCKS = ("clk", "core_clk")
# Functional mode, as in the mutants check: the test pins of the clock gates and macros stay low
HELD = {"scan_en": "1'b0", "test_mode": "1'b0"}

PROVED = re.compile(r"Networks are equivalent|Property proved")
DIFFERENT = re.compile(r"Networks are not equivalent|was asserted in frame|Counter-example is found", re.I)
FRAME = re.compile(r"frame (\d+)")


class ProofError(Exception):
    pass


def read_list(path):
    mutants = []
    with open(path) as file:
        for line in file:
            line = line.split("#")[0].split()
            if not line:
                continue
            if len(line) not in (3, 4):
                raise ProofError(f"{path}: expected NUMBER SCOPE PATCH [CUT], got {' '.join(line)}")
            number, scope, patch = line[:3]
            cut = line[3].split(",") if len(line) == 4 else []
            mutants.append((number, scope, os.path.join(os.path.dirname(path), patch), cut))
    return mutants


def sources(root):
    files = []
    for folder, _, names in os.walk(os.path.join(root, "rtl")):
        files += [os.path.join(folder, name) for name in names if name.endswith(".sv")]
    package = os.path.join(root, PACKAGE)
    return [package] + sorted(path for path in files if path != package)


def copy_rtl(destination, source):
    os.makedirs(destination)
    shutil.copytree(os.path.join(source, "rtl"), os.path.join(destination, "rtl"))


def run(command, log, cwd=None, env=None, timeout=None):
    with open(log, "w") as file:
        result = subprocess.run(command, cwd=cwd, env=env, stdout=file, stderr=subprocess.STDOUT,
                                timeout=timeout)
    return result.returncode


def elaborate(work, copy, scope, cut):
    with open(f"{work}/{copy}.f", "w") as file:
        file.write("\n".join(sources(f"{work}/{copy}")) + "\n")
    env = dict(os.environ, SCOPE=scope, FILES=f"{work}/{copy}.f", BOXES=BOXES, MACROS=" ".join(MACROS),
               CUT=" ".join(cut), NAME=copy, OUT=f"{work}/{copy}.il")
    if run(["yosys", "-q", "-y", os.path.join(HERE, "elaborate.py")], f"{work}/{copy}.log", env=env) != 0:
        raise ProofError(f"elaboration of the {copy} copy failed, see {work}/{copy}.log")
    with open(f"{work}/{copy}.log") as file:
        return re.findall(r"^macro \d+ (\S+) ", file.read(), re.M)


# How each macro reads and writes: read enable, read address, write enable, write address, what a write
# must agree on, the output, and whether a write cycle leaves the output undefined
MACROS = {
    "fakeram_256x128": ("{ce_in} & ~{we_in}", "{addr_in}", "{ce_in} & {we_in}", "{addr_in}", ["{wd_in}"],
                        "rd_out", True),
    "fakeram7_64x256": ("{ce_in} & ~{we_in}", "{addr_in}", "{ce_in} & {we_in}", "{addr_in}", ["{wd_in}"],
                        "rd_out", True),
    "fakeregfile_128x64": ("{ren_in}", "{raddr_in}", "{wen_in}", "{waddr_in}",
                           ["{wmask_in}", "{wdata_in} & {wmask_in}"], "rdata_out", False),
}
PORT = re.compile(r"^\s*wire (?:width (\d+) )?(?:(?:upto|signed|offset \d+) )*(input|output) \d+ \\(\S+)", re.M)
MACRO_PIN = re.compile(r"^macro(\d+)_(\w+)$")


def ports(rtlil, module):
    with open(rtlil) as file:
        text = file.read()
    start = text.index(f"\nmodule \\{module}\n")
    text = text[start:text.index("\nend\n", start)]
    return [(name, direction, int(width or 1)) for width, direction, name in PORT.findall(text)]


# The harness drives both copies from the same inputs and raises trigger when an output differs. A macro
# pair shares one free read word where both copies read one address in the same cycle, and any other
# read takes a word of its own, so the proof needs no memory contents. Both copies' writes must agree
# (enable, address, data) to keep the contents equal, which trigger also checks.
def write_harness(work, macro_types):
    original = ports(f"{work}/original.il", "original")
    if original != ports(f"{work}/mutated.il", "mutated"):
        raise ProofError("the two copies have different ports")
    widths = {name: width for name, _, width in original}
    clocks = [name for name in CLOCKS if name in widths]
    if len(clocks) != 1:
        raise ProofError("no single clock input (clk or core_clk)")
    clock = clocks[0]

    inputs, outputs = [], []
    for name, direction, width in original:
        if MACRO_PIN.match(name) or name in HELD:
            continue
        (inputs if direction == "input" else outputs).append(name)

    lines = ["module harness ("]
    free = []
    for index, kind in enumerate(macro_types):
        width = widths[f"macro{index}_{MACROS[kind][5]}"]
        free += [(f"macro{index}_{role}_value", width) for role in ("shared", "own", "write")]
    declarations = [f"  input [{widths[name] - 1}:0] {name}" for name in inputs]
    declarations += [f"  input [{width - 1}:0] {name}" for name, width in free]
    lines.append(",\n".join(declarations + ["  output trigger"]))
    lines.append(");")

    for copy in ("original", "mutated"):
        for name, direction, width in original:
            if direction == "output" or MACRO_PIN.match(name):
                lines.append(f"  wire [{width - 1}:0] {copy}_{name};")
    for index, kind in enumerate(macro_types):
        width = widths[f"macro{index}_{MACROS[kind][5]}"]
        lines.append(f"  reg [{width - 1}:0] original_macro{index}_out, mutated_macro{index}_out;")
    for copy in ("original", "mutated"):
        connections = []
        for name, direction, _ in original:
            match = MACRO_PIN.match(name)
            if match and direction == "input":
                connections.append(f".{name}({copy}_macro{match.group(1)}_out)")
            elif match or direction == "output":
                connections.append(f".{name}({copy}_{name})")
            elif name in HELD:
                connections.append(f".{name}({HELD[name]})")
            else:
                connections.append(f".{name}({name})")
        lines.append(f"  {copy} copy_{copy} (")
        lines.append(",\n".join(f"    {connection}" for connection in connections))
        lines.append("  );")

    differences = [f"(original_{name} != mutated_{name})" for name in outputs]
    for index, kind in enumerate(macro_types):
        read, read_address, write, write_address, written, _, write_clears = MACROS[kind]
        pins = {copy: {pin: f"{copy}_macro{index}_{pin}" for pin in
                       [name[len(f"macro{index}_"):] for name, _, _ in original
                        if name.startswith(f"macro{index}_")]} for copy in ("original", "mutated")}
        o, m = pins["original"], pins["mutated"]
        prefix = f"macro{index}"
        lines += [
            f"  wire {prefix}_original_read = {read.format(**o)};",
            f"  wire {prefix}_mutated_read = {read.format(**m)};",
            f"  wire {prefix}_original_write = {write.format(**o)};",
            f"  wire {prefix}_mutated_write = {write.format(**m)};",
            f"  wire {prefix}_same_read = {prefix}_original_read && "
            f"{read_address.format(**o)} == {read_address.format(**m)};",
            f"  always @(posedge {clock}) begin",
            f"    if ({prefix}_original_read)",
            f"      original_{prefix}_out <= {prefix}_shared_value;",
        ]
        if write_clears:
            lines += [f"    else if ({prefix}_original_write)",
                      f"      original_{prefix}_out <= {prefix}_write_value;"]
        lines += [
            f"    if ({prefix}_mutated_read)",
            f"      mutated_{prefix}_out <= {prefix}_same_read ? {prefix}_shared_value : {prefix}_own_value;",
        ]
        if write_clears:
            lines += [f"    else if ({prefix}_mutated_write)",
                      f"      mutated_{prefix}_out <= {prefix}_write_value;"]
        lines.append("  end")
        agree = [f"({prefix}_original_write != {prefix}_mutated_write)"]
        agree += [f"({prefix}_original_write && (({write_address.format(**o)}) != ({write_address.format(**m)})"
                  f" || ({value.format(**o)}) != ({value.format(**m)})))" for value in written]
        differences += agree

    lines.append("  assign trigger = " + "\n    | ".join(differences) + ";")
    lines.append("endmodule")
    with open(f"{work}/harness.v", "w") as file:
        file.write("\n".join(lines) + "\n")


# dprove (register correspondence, induction, interpolation) gets the first half of the time, pdr the rest
def decide(work, limit):
    start = time.monotonic()
    for engine, share in (("dprove", 0.5), ("pdr", 1.0)):
        left = limit * share - (time.monotonic() - start)
        if left <= 1:
            continue
        log = f"{work}/{engine}.log"
        try:
            run(["yosys-abc", "-c", f"read_aiger miter.aig; strash; {engine}"], log, cwd=work, timeout=left)
        except subprocess.TimeoutExpired:
            continue
        with open(log) as file:
            text = file.read()
        if DIFFERENT.search(text):
            frame = FRAME.findall(text)
            return "different", engine, frame[-1] if frame else None
        if PROVED.search(text):
            return "proved", engine, None
    return "undecided", None, None


def prove(number, scope, patch, cut, out, limit, source):
    work = os.path.abspath(os.path.join(out, number))
    shutil.rmtree(work, ignore_errors=True)
    copy_rtl(f"{work}/original", source)
    copy_rtl(f"{work}/mutated", source)
    if run(["patch", "-p1", "-s", "-d", f"{work}/mutated", "-i", os.path.abspath(patch)],
           f"{work}/patch.log") != 0:
        raise ProofError(f"{patch} does not apply, see {work}/patch.log")
    if run(["diff", "-r", "-q", f"{work}/original", f"{work}/mutated"], f"{work}/diff.log") == 0:
        raise ProofError(f"{patch} changes nothing")

    start = time.monotonic()
    macros = elaborate(work, "original", scope, cut)
    if elaborate(work, "mutated", scope, cut) != macros:
        raise ProofError("the two copies have different macros")
    write_harness(work, macros)
    if run(["yosys", "-q", "-s", os.path.join(HERE, "miter.ys")], f"{work}/miter.log", cwd=work) != 0:
        raise ProofError(f"the miter was not built, see {work}/miter.log")
    verdict, engine, frame = decide(work, limit - (time.monotonic() - start))
    return verdict, engine, frame, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", help="NUMBER SCOPE PATCH a line")
    parser.add_argument("--mutant", nargs=3, metavar=("NUMBER", "SCOPE", "PATCH"))
    parser.add_argument("--limit", type=float, default=1800, help="seconds a mutant, elaboration included")
    parser.add_argument("--source", default=".", help="folder that holds the rtl/ to mutate, such as a patched copy")
    args = parser.parse_args()

    try:
        mutants = read_list(args.list) if args.list else []
        if args.mutant:
            mutants.append((*args.mutant, []))
        if not mutants:
            raise ProofError("no mutant given")
        missing = [patch for _, _, patch, _ in mutants if not os.path.isfile(patch)]
        if missing:
            raise ProofError(f"no patch {missing[0]}")
    except ProofError as error:
        print(f"MUTANT PROOFS FAIL: {error}")
        sys.exit(1)

    failed = 0
    for number, scope, patch, cut in mutants:
        place = f"{scope} ({' '.join(cut)} cut out)" if cut else scope
        try:
            verdict, engine, frame, seconds = prove(number, scope, patch, cut, args.out, args.limit, args.source)
        except ProofError as error:
            print(f"mutant {number} at {place}: NOT PROVED, {error}", flush=True)
            failed += 1
            continue
        if verdict == "proved":
            print(f"mutant {number} at {place}: PROVED by {engine} from zero in {seconds:.1f} s", flush=True)
            continue
        failed += 1
        if verdict == "different":
            frame_text = f" in frame {frame}" if frame is not None else ""
            print(f"mutant {number} at {place}: NOT PROVED, outputs differ{frame_text} ({engine}, {seconds:.1f} s)",
                  flush=True)
        else:
            print(f"mutant {number} at {place}: NOT PROVED, undecided after {seconds:.1f} s", flush=True)

    if failed:
        print(f"MUTANT PROOFS FAIL: {failed} of {len(mutants)} not proved")
        sys.exit(1)
    print(f"MUTANT PROOFS PASS: {len(mutants)} of {len(mutants)} proved")


if __name__ == "__main__":
    main()
