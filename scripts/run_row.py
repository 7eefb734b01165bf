#!/usr/bin/env python3
"""Appends a row to runs/runs.csv from a stage's timing report: run_row.py RUN LEVEL STAGE REPORT OVERFLOW RECORD"""
import subprocess
import sys

run, level, stage, report, overflow, record = sys.argv[1:7]
with open(report) as text:
    words = text.readline().split()
figures = dict(zip(words[0::2], words[1::2]))
commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
row = [run, level, stage, commit,
       f"{float(figures['wns']) / 1000:.3f}", f"{float(figures['tns']) / 1000:.3f}", f"{float(figures['hold']) / 1000:.3f}",
       overflow, "", figures["cells"], figures["area"], record]
with open("runs/runs.csv", "a") as table:
    table.write(",".join(row) + "\n")
print(",".join(row))
