#!/usr/bin/env python3
"""Runs one step of make signoff and keeps its verdict lines in the summary; closes the summary.

usage: record.py SUMMARY NAME LOG [--only WORD] -- COMMAND ...
       record.py SUMMARY --close

With --only, just the verdict lines that begin with WORD count, and each is marked with NAME. Each step's
wall time and the peak of its processes' summed resident memory, sampled every 2 s, go to times.txt beside
the summary.
"""
import os
import re
import subprocess
import sys
import time

try:
    import psutil
except ImportError:
    psutil = None

VERDICT = re.compile(r"^([A-Z][A-Z0-9 ]*?) (PASS|FAIL|OPEN|PARTIAL|ERROR)\b")


def resident_mb(process):
    """Summed resident memory of a process and all its descendants, in MB."""
    total = 0
    try:
        for member in [process, *process.children(recursive=True)]:
            try:
                total += member.memory_info().rss
            except psutil.Error:
                pass
    except psutil.Error:
        pass
    return total / 1e6


def record(summary, name, log, only, command):
    start = time.time()
    peak = 0.0
    with open(log, "w") as output:
        child = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT)
        watched = psutil.Process(child.pid) if psutil else None
        while child.poll() is None:
            if watched:
                peak = max(peak, resident_mb(watched))
            time.sleep(2)
        status = child.returncode
    with open(os.path.join(os.path.dirname(summary), "times.txt"), "a") as times:
        memory = f"{peak / 1000:.1f} GB" if psutil else "not measured (no psutil)"
        times.write(f"{name} {time.time() - start:.0f} s, peak {memory}\n")
    with open(log) as output:
        verdicts = [line.rstrip() for line in output if VERDICT.match(line)]
    if only:
        verdicts = [f"{line} ({name})" for line in verdicts if VERDICT.match(line).group(1) == only]
    # A step without a verdict line of its own, or one that stopped after passing lines, still gets one.
    failed = any(VERDICT.match(line).group(2) in ("FAIL", "ERROR") for line in verdicts)
    if status != 0 and not failed:
        verdicts.append(f"{name.upper()} FAIL: exit {status}, see {log}")
    elif not verdicts:
        verdicts.append(f"{name.upper()} PASS: exit 0")
    with open(summary, "a") as text:
        for line in verdicts:
            text.write(line + "\n")
            print(line)


def close(summary):
    try:
        with open(summary) as text:
            verdicts = [line.rstrip() for line in text if VERDICT.match(line)]
    except OSError:
        verdicts = []
    if not verdicts:
        print(f"signoff summary: FAIL, no verdict in {summary}")
        sys.exit(1)
    # The sign-off command's OPEN still fails here: only PASS signs off.
    failed = [line for line in verdicts if VERDICT.match(line).group(2) != "PASS"]
    print("signoff summary:")
    for line in verdicts:
        print("  " + line)
    print(f"{len(verdicts) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


def main():
    if len(sys.argv) == 3 and sys.argv[2] == "--close":
        close(sys.argv[1])
    elif len(sys.argv) > 5 and sys.argv[4] == "--":
        record(sys.argv[1], sys.argv[2], sys.argv[3], None, sys.argv[5:])
    elif len(sys.argv) > 7 and sys.argv[4] == "--only" and sys.argv[6] == "--":
        record(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[5], sys.argv[7:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
