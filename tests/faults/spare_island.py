# Deliberate faults for the spare cell check: two copies of a level's placed DEF, one without the cells of an
# island and one with an island moved 20 um east. The check must fail on each copy and name the island.
import argparse
import os
import re
import subprocess

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "check_spares.tcl")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--level", required=True)
parser.add_argument("--build", required=True)
parser.add_argument("--viewer", required=True)
parser.add_argument("--missing", type=int, default=3)
parser.add_argument("--moved", type=int, default=5)
args = parser.parse_args()

with open(args.def_file) as source:
    text = source.read()
components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
if components is None:
    raise SystemExit(f"FAULT NOT MADE: no COMPONENTS in {args.def_file}")
entries = re.findall(r"^ *- .*?;\n", components.group(1), re.M | re.S)


def island_of(entry):
    match = re.match(r"\s*- spare_(\d+)_", entry)
    return int(match.group(1)) if match else None


# MISSING ISLAND
# The island's components go, with their pins in the nets, so that the copy still reads.
kept = [entry for entry in entries if island_of(entry) != args.missing]
if len(kept) == len(entries):
    raise SystemExit(f"FAULT NOT MADE: no island {args.missing} in {args.def_file}")
missing = text[:components.start(1)] + "".join(kept) + text[components.end(1):]
missing = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {len(kept)} ;", missing, flags=re.M)
missing = re.sub(r"\( spare_%02d_\S+ \S+ \)" % args.missing, "", missing)

# MOVED ISLAND
def moved_entry(entry):
    if island_of(entry) != args.moved:
        return entry
    return re.sub(r"\( (\d+) (\d+) \)", lambda match: f"( {int(match.group(1)) + 20000} {match.group(2)} )", entry)


moved = text[:components.start(1)] + "".join(moved_entry(entry) for entry in entries) + text[components.end(1):]

# CHECK ON THE COPIES
os.makedirs(args.out, exist_ok=True)
failed = []
for name, copy, expected in (("missing", missing, f"island {args.missing} is missing"),
                             ("moved", moved, f"island {args.moved} at (")):
    path = os.path.join(args.out, f"{name}.def")
    with open(path, "w") as out:
        out.write(copy)
    environment = dict(os.environ, FLOW_LEVEL=args.level, FLOW_BUILD=args.build, FLOW_DEF=path)
    run = subprocess.run(args.viewer.split() + [CHECK], capture_output=True, text=True, env=environment)
    verdicts = [line for line in run.stdout.splitlines() if line.startswith("check ")]
    print("\n".join(verdicts))
    if run.returncode == 0 or not any(expected in line and " FAIL " in line for line in verdicts):
        failed.append(name)
        print(f"FAULT MISSED: the check did not fail on the {name} island ({expected})")
    else:
        print(f"FAULT DETECTED: the check fails on the {name} island")
if failed:
    raise SystemExit(1)
