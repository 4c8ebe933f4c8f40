import argparse
import re
import sys

FLAVOURS = {"L": "lvt", "R": "rvt", "SL": "slvt"}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def census(path):
    counts = {"lvt": 0, "rvt": 0, "slvt": 0, "physical": 0, "other": 0, "blocks": {}}
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            fields = line.split()
            if len(fields) < 3 or fields[0] != "-":
                continue
            master = fields[2]
            flavour = CELL.search(master)
            if PHYSICAL.match(master):
                counts["physical"] += 1
            elif flavour:
                counts[FLAVOURS[flavour.group(1)]] += 1
            else:
                counts["other"] += 1
                counts["blocks"][master] = counts["blocks"].get(master, 0) + 1
    if not inside:
        raise SystemExit(f"{path}: no COMPONENTS section")
    return counts


parser = argparse.ArgumentParser()
parser.add_argument("--max-pct", type=float, default=25.0)
parser.add_argument("levels", nargs="+", metavar="LEVEL=DEF")
args = parser.parse_args()

# CENSUS
# Taps and fill carry no logic and are left out; macros and partitions have no flavour and are counted apart.
failures = []
totals = {}
print(f"{'level':<11} {'source':<34} {'cells':>8} {'lvt':>7} {'rvt':>7} {'slvt':>7} {'slvt%':>6} {'macros':>6}  result")
for pair in args.levels:
    level, path = pair.split("=", 1)
    counts = census(path)
    totals[level] = counts
    cells = counts["lvt"] + counts["rvt"] + counts["slvt"]
    if cells == 0:
        failures.append(level)
        print(f"{level:<11} {path:<34} no standard cells  FAIL")
        continue
    share = 100.0 * counts["slvt"] / cells
    passed = share <= args.max_pct
    if not passed:
        failures.append(level)
    print(f"{level:<11} {path:<34} {cells:>8} {counts['lvt']:>7} {counts['rvt']:>7} {counts['slvt']:>7} "
          f"{share:>6.2f} {counts['other']:>6}  {'PASS' if passed else 'FAIL'}")

# WHOLE CHIP
# Where a level places others of the list as blocks, their cells count once for each instance.
for level, counts in totals.items():
    nested = {block: number for block, number in counts["blocks"].items() if block in totals}
    if not nested:
        continue
    flat = {flavour: counts[flavour] + sum(number * totals[block][flavour] for block, number in nested.items())
            for flavour in ("lvt", "rvt", "slvt")}
    cells = sum(flat.values())
    share = 100.0 * flat["slvt"] / cells
    passed = share <= args.max_pct
    if not passed:
        failures.append(f"{level} with its blocks")
    print(f"{level + ' flat':<11} {'with ' + ', '.join(f'{n} x {b}' for b, n in nested.items()):<34} {cells:>8} "
          f"{flat['lvt']:>7} {flat['rvt']:>7} {flat['slvt']:>7} {share:>6.2f} {'':>6}  {'PASS' if passed else 'FAIL'}")

if failures:
    print(f"SLVT share above {args.max_pct:g}% in {', '.join(failures)}")
    sys.exit(1)
print(f"SLVT share at most {args.max_pct:g}% at every level")
