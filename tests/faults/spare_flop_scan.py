# Deliberate fault for the scan trace's spare flops: a copy of a level's netlist in which one spare flop has its
# scan enable on scan_en instead of its island's tie. It is then no unused spare, and the trace must fail on it as
# a scan flop on no chain.
import argparse
import os
import re
import subprocess
import sys

TRACE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "scan_trace.py")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lib", action="append", required=True)
args = parser.parse_args()

# FAULTY COPY
with open(args.netlist) as source:
    text = source.read()
flop = re.search(r"SDFHx1_\w+\s+(spare_\d+_sdfhx1_\d+)\s*\([^;]*?\.SE\((spare_\d+_low)\)", text, re.S)
if flop is None:
    raise SystemExit(f"FAULT NOT MADE: no spare flop with a tied scan enable in {args.netlist}")
instance = flop.group(1)
start, end = flop.span(2)
os.makedirs(args.out, exist_ok=True)
copy = os.path.join(args.out, os.path.basename(args.netlist))
with open(copy, "w") as out:
    out.write(text[:start] + "scan_en" + text[end:])
print(f"{instance} SE moved from {flop.group(2)} to scan_en in {copy}")

# TRACE ON THE COPY
command = [sys.executable, TRACE, "--top", args.top, "--out", os.path.join(args.out, "trace"), copy]
for library in args.lib:
    command += ["--lib", library]
run = subprocess.run(command, capture_output=True, text=True)
print("\n".join(line for line in (run.stdout + run.stderr).splitlines() if not line.startswith("spare ")))
if run.returncode == 0 or "scan flops on no chain" not in run.stdout or instance not in run.stdout:
    raise SystemExit(f"FAULT MISSED: the trace did not fail on {instance}")
print(f"FAULT DETECTED: the trace fails on {instance}")
