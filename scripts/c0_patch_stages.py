#!/usr/bin/env python3
"""A0's synthesis stages with the C0 mute logic written into each, as hints for the C0 equivalence proof.

The C0 layout keeps A0's gates and joins the separately synthesized mute patch to them (scripts/
c0_patch_netlist.py). Its proof against the patched RTL follows A0's synthesis ladder, so every stage of that
ladder gets the same change: the row pipeline (row_a_q, row_b_q, row_c_q after row_q) as registers, the zero
detect on each active PA limit, and each feed register's data ANDed with the inverse of its element's mute,
written as plain bit logic. Stages name a register by its RTL name or by the hash that read.v gives it.
The ladder gains the new registers.
usage: c0_patch_stages.py A0_STAGES OUT_DIR
"""
import os
import re
import shutil
import sys

PORTS = 32
VALUE_W = 16
PA_BASE = 512          # bit of active_q where the PA limits start (entry 32)
PA_ENTRY = 32
KIND_LSB = 10          # token_c_q[12:10] is the beat kind
VECTOR_KIND = 3        # BEAT_VECTOR
FEED_BITS = 128
NAMES = {"row": "u_stacker.row_q", "token": "u_stacker.token_c_q", "feed": "u_stacker.feed_data_q",
         "active": "u_tables.active_q"}


def fail(message):
    sys.exit(f"c0_patch_stages: {message}")


def hashes(read_text):
    """The hash name of each register in read.v, where later stages have lost the RTL name."""
    found = {}
    for key in ("row", "token", "feed"):
        match = re.search(r"assign \\" + re.escape(NAMES[key]) + r"  = (q\$[0-9a-f]+);", read_text)
        if not match:
            fail(f"read.v gives no hash for {NAMES[key]}")
        found[key] = match.group(1)
    gate = re.escape(f"\\u_tables.g_entry[{PA_ENTRY}].u_active_gate.gated_clk ")
    match = re.search(r"\.CLK\(" + gate + r"\),\.D\([^()]*\),\.Q\((q\$[0-9a-f]+)\[", read_text)
    if not match:
        fail("read.v has no active register on entry 32's clock gate")
    found["active"] = match.group(1)
    return found


def chooser(text, key, hashed):
    """A function giving bit b of the register, by the name that this stage declares."""
    if re.search(r"wire (\[\d+:0\] )?" + re.escape(hashed) + ";", text):
        return lambda bit: f"{hashed}[{bit}]", [re.escape(hashed)]
    escaped = "\\" + NAMES[key] + " "
    if re.search(r"wire (\[\d+:0\] )?" + re.escape(escaped) + ";", text):
        return lambda bit: f"{escaped}[{bit}]", [re.escape(escaped)]
    fail(f"no wire for {NAMES[key]} ({hashed})")


def patch(text, stage, hash_names):
    refs = {}
    for key in ("row", "token", "active"):
        refs[key] = chooser(text, key, hash_names[key])[0]
    feed_ref, feed_patterns = chooser(text, "feed", hash_names["feed"])

    # Each register cell that writes feed bits: its data goes through the mute
    register = re.compile(r"(\.D\()([^()]*?)(\),\s*\.Q\(\s*(?:" + "|".join(feed_patterns) +
                          r")\s*(?:\[(\d+)(?::(\d+))?\])?\s*\)\);)")
    covered = []
    edits = []
    lines = []
    for match in register.finditer(text):
        high = int(match.group(4)) if match.group(4) is not None else FEED_BITS - 1
        low = int(match.group(5)) if match.group(5) is not None else (high if match.group(4) else 0)
        span = f"[{high}:{low}]" if high != low else f"[{high}]"
        covered += range(low, high + 1)
        edits.append((match.start(2), match.end(2), f"\\c0_feed_word {span}"))
        lines.append(f"  assign \\c0_feed_old {span} = {match.group(2)};")
    if sorted(covered) != list(range(FEED_BITS)):
        fail(f"{stage}: the feed registers cover {len(covered)} bits, not each of {FEED_BITS} once")
    for start, end, new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]

    wires = ["\\u_stacker.row_a_q [3:0]", "\\u_stacker.row_b_q [3:0]", "\\u_stacker.row_c_q [3:0]",
             f"\\c0_feed_old [{FEED_BITS - 1}:0]", f"\\c0_feed_word [{FEED_BITS - 1}:0]",
             f"\\c0_mute [{PORTS - 1}:0]", "\\c0_word [7:0]", "\\c0_element [3:0]", "\\c0_vector [0:0]"]
    declarations = []
    for wire in wires:
        name, width = wire.split(" ")
        declarations.append(f"  wire {width} {name} ;")

    lines.insert(0, "  // C0 mute logic, written by scripts/c0_patch_stages.py")
    row_sources = {"a": refs["row"], "b": lambda b: f"\\u_stacker.row_a_q [{b}]",
                   "c": lambda b: f"\\u_stacker.row_b_q [{b}]"}
    for stage_name, source in row_sources.items():
        for bit in range(4):
            lines.append(f"  \\$dff  #(.CLK_POLARITY(1'h1),.WIDTH(32'd1)) c0_row_{stage_name}_{bit} "
                         f"(.CLK(core_clk),.D({source(bit)}),.Q(\\u_stacker.row_{stage_name}_q [{bit}]));")
    for port in range(PORTS):
        bits = " | ".join(refs["active"](PA_BASE + VALUE_W * port + b) for b in range(VALUE_W))
        lines.append(f"  assign \\c0_mute [{port}] = ~({bits});")
    kind = [refs["token"](KIND_LSB + b) for b in range(3)]
    terms = [kind[b] if VECTOR_KIND >> b & 1 else f"~{kind[b]}" for b in range(3)]
    lines.append(f"  assign \\c0_vector [0] = {' & '.join(terms)};")
    # word = row_c_q[2:0] - 2 (mod 8), decoded
    r = [f"\\u_stacker.row_c_q [{b}]" for b in range(3)]
    w = [r[0], f"~{r[1]}", f"({r[2]} ^ ~{r[1]})"]
    for value in range(8):
        terms = [w[b] if value >> b & 1 else f"~{w[b]}" for b in range(3)]
        lines.append(f"  assign \\c0_word [{value}] = {' & '.join(terms)};")
    for element in range(4):
        terms = " | ".join(f"(\\c0_word [{value}] & \\c0_mute [{4 * value + element}])" for value in range(8))
        lines.append(f"  assign \\c0_element [{element}] = \\c0_vector [0] & ({terms});")
    for bit in range(FEED_BITS):
        lines.append(f"  assign \\c0_feed_word [{bit}] = \\c0_feed_old [{bit}] & ~\\c0_element [{bit // 32}];")

    # Declarations right after the port list, ahead of the registers that use them
    end = text.rindex("endmodule")
    first = text.index(");\n", text.index("module ")) + 3
    return text[:first] + "\n".join(declarations) + "\n" + text[first:end] + "\n".join(lines) + "\n" + text[end:]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, out = sys.argv[1:]
    os.makedirs(out, exist_ok=True)
    ladder = open(os.path.join(source, "ladder.txt")).read()
    stages = re.findall(r"^stage\t(\S+)\t(\S+)\t", ladder, flags=re.M)
    if not stages or stages[0][0] != "read":
        fail(f"{source}/ladder.txt does not start at stage read")
    hash_names = hashes(open(os.path.join(source, "read.v")).read())
    middles = [line.split()[2] for line in open(os.path.join(source, "hints.lec")) if line.startswith("middle ")]
    for name in middles:
        if name not in [file for _, file in stages]:
            fail(f"middle {name} is not a stage of the ladder")
    for stage, file in stages:
        text = patch(open(os.path.join(source, file)).read(), stage, hash_names)
        with open(os.path.join(out, file), "w") as handle:
            handle.write(text)
    shutil.copy(os.path.join(source, "hints.lec"), os.path.join(out, "hints.lec"))
    # The ladder with the new registers, their fourth bits unused as in the layout
    with open(os.path.join(out, "ladder.txt"), "w") as handle:
        handle.write(ladder)
        for stage in "abc":
            for bit in range(3):
                handle.write(f"u_stacker.row_{stage}_q[{bit}]\tkept\tu_stacker.row_{stage}_q[{bit}]$_DFF_P_\t"
                             "QN\tinverted\t-\n")
            handle.write(f"u_stacker.row_{stage}_q[3]\tremoved\t-\t-\t-\tunused\n")
    print(f"c0 patch stages: {len(stages)} stages patched, {out}")


if __name__ == "__main__":
    main()
