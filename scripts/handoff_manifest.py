#!/usr/bin/env python3
import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path

# SRAM VIEWS
# What each kind of file knows of the SRAMs. Both memories have a typical Liberty view alone, so a timing or
# power figure that passes through them is an estimate at every corner.
TYPICAL_ONLY = "typical-only Liberty with a 10% derate at every corner"
SRAM_VIEWS = {
    ".gds": ("SRAM cells left empty (LEF abstract only, no layout)", False),
    ".lef": ("SRAM LEF pins and obstructions inside the partition", False),
    ".lib": (TYPICAL_ONLY, True),
    ".v": ("SRAM instances by name, no model", False),
    ".spef": ("wires only, routed around the SRAM LEF obstructions", False),
    ".sdc": ("names the SRAMs' typical library cells in its derates", False),
    ".rpt": (TYPICAL_ONLY, True),
    ".log": (TYPICAL_ONLY, True),
}
BUDGET_VIEW = ("none, port budgets only", False)
SPARE_VIEW = ("none, standard-cell spares only", False)
TOP_SDC_VIEW = ("none, the SRAMs lie inside the partitions", False)
LEVEL_SRAMS = {
    "rot_lane": "sram_1r1w_128x64",
    "rot_buffer": "fakeram_256x64",
}
ALL_SRAMS = "sram_1r1w_128x64 and fakeram_256x64"

COLUMNS = ["file", "bytes", "sha256", "make_target", "commit", "source", "signoff", "corner", "srams", "sram_view",
           "estimate"]
HANDED_OFF = {"PASS", "OPEN"}


def build_commit(root):
    head = subprocess.run(["git", "-C", str(root), "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
    changed = subprocess.run(["git", "-C", str(root), "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True)
    commit = head.stdout.strip()
    return commit + "-dirty" if changed.stdout.strip() else commit


def record_path(records, relative):
    return records / (str(relative) + ".tsv")


def record(args):
    handoff = Path(args.dir)
    path = Path(args.file)
    if not path.is_file():
        sys.exit(f"handoff: {path} was not written")
    relative = path.relative_to(handoff)
    signoff = "-"
    if args.report:
        report = json.loads(Path(args.report).read_text())
        verdict = report["verdict"]
        if verdict not in HANDED_OFF:
            path.unlink()
            sys.exit(f"handoff: {args.report} says {verdict}, so {path} is not handed off")

        # A file that the run read must be the very file handed off.
        digest = report.get("inputs", {}).get(args.source)
        if digest is not None and digest != sha256(path):
            path.unlink()
            sys.exit(f"handoff: {args.source} changed after the sign-off run of {report['name']} read it")
        signoff = f"{report['name']} {verdict}" + (", same file" if digest else "")
    entry = {
        "make_target": args.target,
        "commit": build_commit(Path(args.root)),
        "source": args.source,
        "signoff": signoff,
        "corner": args.corner,
    }
    target = record_path(Path(args.records), relative)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("".join(f"{key}\t{value}\n" for key, value in entry.items()))


def sram_view(relative, modules):
    level = modules.get(relative.parts[0], relative.parts[0])
    srams = LEVEL_SRAMS.get(level, ALL_SRAMS)
    if relative.name.endswith("_budgets.tsv"):
        view, estimate = BUDGET_VIEW
    elif relative.name.endswith("_spares.tsv"):
        view, estimate = SPARE_VIEW
    elif level == "compare":
        view, estimate = TYPICAL_ONLY, True
    elif level == "rot_top" and relative.suffix == ".sdc":
        view, estimate = TOP_SDC_VIEW
    else:
        view, estimate = SRAM_VIEWS[relative.suffix]
    return srams, view, "estimate" if estimate else "no"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write(args):
    handoff = Path(args.dir)
    records = Path(args.records)
    manifest = handoff / "MANIFEST.tsv"
    modules = dict(pair.split("=", 1) for pair in args.module)
    rows = []
    missing = []
    for path in sorted(handoff.rglob("*")):
        if not path.is_file() or path == manifest:
            continue
        relative = path.relative_to(handoff)
        entry_file = record_path(records, relative)
        if not entry_file.is_file():
            missing.append(str(relative))
            continue
        entry = dict(line.split("\t", 1) for line in entry_file.read_text().splitlines())
        srams, view, estimate = sram_view(relative, modules)
        rows.append([str(relative), str(path.stat().st_size), sha256(path), entry["make_target"], entry["commit"],
                     entry["source"], entry["signoff"], entry["corner"], srams, view, estimate])
    if missing:
        sys.exit("handoff: no record of how these were written: " + ", ".join(missing))
    listed = {row[0] for row in rows}
    expected = set(args.expect)
    if expected and listed != expected:
        absent = sorted(expected - listed)
        extra = sorted(listed - expected)
        sys.exit(f"handoff: missing {absent or 'none'}, not expected {extra or 'none'}")
    with open(manifest, "w") as out:
        out.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    estimates = sum(1 for row in rows if row[-1] == "estimate")
    print(f"handoff: {len(rows)} files in {manifest}, {estimates} of them estimates")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--records", required=True)
    commands = parser.add_subparsers(dest="command", required=True)

    one = commands.add_parser("record")
    one.add_argument("--root", default=".")
    one.add_argument("--target", required=True)
    one.add_argument("--source", required=True)
    one.add_argument("--corner", default="-")
    one.add_argument("--report")
    one.add_argument("file")

    every = commands.add_parser("write")
    every.add_argument("--module", action="append", default=[], metavar="LEVEL=MODULE")
    every.add_argument("expect", nargs="*")

    args = parser.parse_args()
    if args.command == "record":
        record(args)
    else:
        write(args)


if __name__ == "__main__":
    main()
