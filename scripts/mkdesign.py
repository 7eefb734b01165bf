#!/usr/bin/env python3
"""Write the sign-off command's design descriptions, designs/LEVEL.json.

The files are generated: run `python3 scripts/mkdesign.py` after adding or
removing an RTL or testbench file, and commit the result with this script.
`--check` fails if a committed description differs from what it would write.
`--revision c0` writes designs/c0/LEVEL.json, which name the patched copy that
`make c0-source` writes under build/c0/src: the released files, and those that
eco/c0/rtl.patch adds. `--revision d1` writes designs/d1/bfw_top.json alone,
since D1 changes only the top; it names the copy under build/d1/src, which is
C0's copy with the eco/d1 patches applied. `--revision e0` writes every level's
description of the copy under build/e0/src, D1's copy with the eco/e0 patches.
"""
import argparse
import glob
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

CORE_CLK = {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176}
FH_CLK = {"port": "fh_clk", "period_ns": 2.034, "target_ns": 2.034}

# Bench runs: name and seed, at most twelve
RUNS = ["workload", "slices", "back_pressure", "csi_order", "decisions", "config",
        "numerics", "reset_core", "reset_fh", "reset_sweep", "reset_start", "random"]

BENCH_FILES = ["tb/bfw_tb_pkg.sv", "tb/bfw_tb.sv"]


# Patched copy of each revision, the patches that may add RTL files, and the levels it describes
COPIES = {"c0": "build/c0/src", "d1": "build/d1/src", "e0": "build/e0/src"}
RTL_PATCHES = {"a0": [], "c0": ["eco/c0/rtl.patch"], "d1": ["eco/c0/rtl.patch", "eco/d1/rtl.patch"],
               "e0": ["eco/c0/rtl.patch", "eco/d1/rtl.patch", "eco/e0/rtl.patch"]}
LEVELS = {"a0": ("bfw_top", "qr_slice", "vector_partition"),
          "c0": ("bfw_top", "qr_slice", "vector_partition"),
          "d1": ("bfw_top",),
          "e0": ("bfw_top", "qr_slice", "vector_partition")}


def patch_adds(patch):
    """RTL files that a patch creates"""
    added = []
    if not os.path.exists(os.path.join(ROOT, patch)):
        return added
    lines = open(os.path.join(ROOT, patch)).read().splitlines()
    for old, new in zip(lines, lines[1:]):
        if old.startswith("--- ") and new.startswith("+++ b/rtl/") and not os.path.exists(os.path.join(ROOT, new[6:])):
            added.append(new[6:])
    return added


def rtl(folder, extra=()):
    found = [os.path.relpath(p, ROOT) for p in glob.glob(os.path.join(ROOT, "rtl", folder, "*.sv"))]
    return sorted(set(found) | {f for f in extra if f.startswith(f"rtl/{folder}/")})


def level_files(extra=()):
    pkg = ["rtl/common/bfw_pkg.sv"]
    slice_files = ["rtl/common/sram_2p_128x64.sv"] + rtl("qr_slice", extra)
    vector_files = ["rtl/common/sram_sp_256x128.sv", "rtl/common/sram_sp_64x256.sv"] + rtl("vector", extra)
    top_files = rtl("top", extra)
    common = ["rtl/common/clock_gate.sv", "rtl/common/sync_cell.sv"]
    return {
        "qr_slice": pkg + ["rtl/common/clock_gate.sv"] + slice_files,
        "vector_partition": pkg + ["rtl/common/clock_gate.sv"] + vector_files,
        "bfw_top": pkg + common + slice_files + vector_files + top_files,
    }


def describe(level, files):
    bench = {"top": "bfw_tb", "files": list(BENCH_FILES), "inc": [], "data": ["tests/cases"], "seconds": 40}
    if level != "bfw_top":
        # A partition's bench is the top bench: the package, then every top file its design lacks
        bench["files"] = files["bfw_top"][:1] + [f for f in files["bfw_top"] if f not in files[level]] + BENCH_FILES
        bench["instance"] = {"qr_slice": "dut.u_slice0", "vector_partition": "dut.u_vector"}[level]
    bench["plusargs"] = [f"+test={name} +seed={seed}" for seed, name in enumerate(RUNS, start=1)]
    macros = {"qr_slice": ["fakeregfile_128x64"],
              "vector_partition": ["fakeram_256x128", "fakeram7_64x256"],
              "bfw_top": ["fakeram_256x128", "fakeram7_64x256", "fakeregfile_128x64",
                          "qr_slice", "vector_partition"]}[level]
    design = {
        "top": level,
        "files": files[level],
        "inc": [],
        "clocks": [CORE_CLK, FH_CLK] if level == "bfw_top" else [CORE_CLK],
        # The top's reset pins are asynchronous; each partition takes a registered synchronous reset
        "reset": {"port": "core_rst_n", "active": "low", "sync": level != "bfw_top"},
        "bench": bench,
        "spec": "doc/plan.rst",
        "model": "model/bfw.py",
        "macros": macros,
        "platform": "asap7",
        "flow": {"config": "Makefile",
                 "sdc": [f"constraints/{level}.func.sdc", f"constraints/{level}.shift.sdc"]},
        "goal": {"figure": "bench_burst_cycles" if level == "bfw_top" else "bench_subband_cycles",
                 "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }
    if level == "bfw_top":
        design["more_resets"] = [{"port": "fh_rst_n", "active": "low", "sync": False}]
    return design


def in_copy(design, copy):
    """The same description with every source, bench file, case folder and model in the patched copy"""
    def moved(path):
        return f"{copy}/{path}" if path.split("/")[0] in ("rtl", "tb", "tests", "model") else path
    design["files"] = [moved(f) for f in design["files"]]
    design["bench"]["files"] = [moved(f) for f in design["bench"]["files"]]
    design["bench"]["data"] = [moved(f) for f in design["bench"]["data"]]
    design["model"] = moved(design["model"])
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare with the committed files instead of writing")
    parser.add_argument("--designs", help="folder of the descriptions (default designs, or designs/REVISION)")
    parser.add_argument("--revision", choices=["a0", "c0", "d1", "e0"], default="a0",
                        help="a0 for the released sources (A0 and B0), c0, d1 or e0 for that revision's patched copy")
    args = parser.parse_args()
    copy = COPIES.get(args.revision)
    folder = args.designs or os.path.join(ROOT, "designs", args.revision if copy else "")
    files = level_files([added for patch in RTL_PATCHES[args.revision] for added in patch_adds(patch)])
    levels = LEVELS[args.revision]
    status = 0
    for level in levels:
        design = describe(level, files)
        text = json.dumps(in_copy(design, copy) if copy else design, indent=2) + "\n"
        path = os.path.join(folder, level + ".json")
        if args.check:
            old = open(path).read() if os.path.exists(path) else ""
            if json.loads(old or "null") != json.loads(text):
                print(f"DESIGN FAIL {level}: {path} is not what scripts/mkdesign.py writes")
                status = 1
        else:
            os.makedirs(folder, exist_ok=True)
            with open(path, "w") as out:
                out.write(text)
    if args.check and status == 0:
        print(f"DESIGN PASS: the {args.revision.upper()} design descriptions of {', '.join(levels)} match the source tree")
    return status


if __name__ == "__main__":
    sys.exit(main())
