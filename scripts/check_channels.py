import argparse
import re
import sys


def block_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif fields[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def placed_blocks(def_path, sizes):
    units = None
    blocks = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = component.match(line)
            if match and match.group(2) in sizes:
                name, master, x, y, orient = match.groups()
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x0, y0 = int(x) / units, int(y) / units
                blocks.append((name, x0, y0, x0 + width, y0 + height))
            if line.startswith("END COMPONENTS"):
                break
    return blocks


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def crosses(box, x0, y0, x1, y1):
    return overlap(box[1], box[3], x0, x1) > 0 and overlap(box[2], box[4], y0, y1) > 0


parser = argparse.ArgumentParser()
parser.add_argument("--max-um", type=float, default=8.0)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("def_path")
args = parser.parse_args()

sizes = block_sizes(args.lef)
blocks = placed_blocks(args.def_path, sizes)
if len(blocks) < 2:
    raise SystemExit(f"{args.def_path}: {len(blocks)} partition instances of {', '.join(sorted(sizes))}")

# CHANNELS
# Two blocks face each other where their extents overlap across a gap, and the gap is a plain channel where no
# other block stands in the space between the facing edges.
channels = []
for index, a in enumerate(blocks):
    for b in blocks[index + 1:]:
        for axis in ("x", "y"):
            if axis == "x":
                shared = overlap(a[2], a[4], b[2], b[4])
                left, right = (a, b) if a[1] <= b[1] else (b, a)
                gap = right[1] - left[3]
                space = (left[3], max(a[2], b[2]), right[1], min(a[4], b[4]))
            else:
                shared = overlap(a[1], a[3], b[1], b[3])
                low, high = (a, b) if a[2] <= b[2] else (b, a)
                gap = high[2] - low[4]
                space = (max(a[1], b[1]), low[4], min(a[3], b[3]), high[2])
            if shared <= 0 or gap < 0:
                continue
            if any(crosses(other, *space) for other in blocks if other not in (a, b)):
                continue
            channels.append((a[0], b[0], "east-west" if axis == "x" else "north-south", gap, shared))

if not channels:
    raise SystemExit(f"{args.def_path}: no channel between {len(blocks)} partition instances")

failures = 0
print(f"{'between':<22} {'direction':<12} {'width_um':>9} {'length_um':>9}  result")
for a, b, direction, gap, shared in sorted(channels, key=lambda channel: -channel[3]):
    passed = gap <= args.max_um + 1e-6
    failures += not passed
    print(f"{a + ' ' + b:<22} {direction:<12} {gap:>9.3f} {shared:>9.3f}  {'PASS' if passed else 'FAIL'}")

if failures:
    print(f"{failures} of {len(channels)} channels wider than {args.max_um:g} um")
    sys.exit(1)
print(f"{len(channels)} channels, all at most {args.max_um:g} um")
