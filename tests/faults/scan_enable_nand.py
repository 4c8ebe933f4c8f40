# Deliberate fault for the scan enable check: a copy of the lane's netlist in which the scan_en port buffer also
# drives the A input of a NAND2 gate. The check must fail on the copy and name that gate.
import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "check_scan_enable.py")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--copy", required=True)
parser.add_argument("--top", default="rot_lane")
parser.add_argument("--lib", action="append", required=True)
args = parser.parse_args()

# FAULTY COPY
with open(args.netlist) as source:
    text = source.read()
port_buffer = re.search(r"\.A\(scan_en\),\s*\.Y\(([^)\s]+)\)\);", text)
if port_buffer is None:
    raise SystemExit(f"FAULT NOT MADE: no buffer on scan_en in {args.netlist}")
gate = re.search(r"^\s*(NAND2\w*_ASAP7_75t_\w+)\s+(\S+)\s*\(\.A\(([^)]+)\)", text, re.M)
if gate is None:
    raise SystemExit(f"FAULT NOT MADE: no NAND2 gate in {args.netlist}")
cell, instance = gate.group(1), gate.group(2)
start, end = gate.span(3)
os.makedirs(os.path.dirname(os.path.abspath(args.copy)), exist_ok=True)
with open(args.copy, "w") as out:
    out.write(text[:start] + port_buffer.group(1) + text[end:])
print(f"{instance} ({cell}) A moved from {gate.group(3)} to {port_buffer.group(1)} in {args.copy}")

# CHECK ON THE COPY
command = [sys.executable, CHECK, "--top", args.top, args.copy]
for library in args.lib:
    command += ["--lib", library]
run = subprocess.run(command, capture_output=True, text=True)
print(run.stdout + run.stderr, end="")
expected = f"{instance} ({cell}, A) is not a scan enable pin"
if run.returncode == 0 or expected not in run.stdout:
    raise SystemExit(f"FAULT MISSED: the check did not fail on {instance} ({cell}, A)")
print(f"FAULT DETECTED: the check fails on {instance} ({cell}, A)")
