import argparse
import os
import re
import sys

import odb

ENTRY = [
    r"violation type: (Horizontal|Vertical) congestion",
    r"\s*srcs:.*",
    r"\s*comment: capacity:(\d+) usage:(\d+) overflow:(\d+)",
    r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer \S+",
]


class Failed(Exception):
    pass


# Total overflow from the router's final congestion table.
def total_overflow(log):
    lines = open(log).read().splitlines()
    try:
        start = max(i for i, line in enumerate(lines) if "GRT-0096" in line)
    except ValueError:
        raise Failed(f"{log} has no final congestion table (GRT-0096)")
    for line in lines[start:start + 20]:
        match = re.fullmatch(r"Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", line.strip())
        if match:
            return int(match[3])
    raise Failed(f"{log}: no Total line in the final congestion table")


def read_report(path):
    lines = [line for line in open(path).read().splitlines() if line.strip()]
    if len(lines) % len(ENTRY):
        raise Failed(f"{path}: {len(lines)} lines, not whole entries of {len(ENTRY)}")
    entries = []
    for start in range(0, len(lines), len(ENTRY)):
        found = []
        for offset, pattern in enumerate(ENTRY):
            match = re.fullmatch(pattern, lines[start + offset])
            if not match:
                raise Failed(f"{path}:{start + offset + 1}: unparsed line: {lines[start + offset][:80]}")
            found += match.groups()
        direction, _, _, overflow, x0, y0, x1, y1 = found
        entries.append((direction, int(overflow), (float(x0), float(y0), float(x1), float(y1))))
    return entries


# The strip runs along the north edge of the core above the partition row.
def strip_box(block):
    unit = block.getDbUnitsPerMicron()
    parts = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "bpd_part"]
    if len(parts) != 4:
        raise Failed(f"{len(parts)} partitions placed, expected 4")
    core = block.getCoreArea()
    return (min(box.xMin() for box in parts) / unit, max(box.yMax() for box in parts) / unit,
            max(core.xMax(), max(box.xMax() for box in parts)) / unit, core.yMax() / unit)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="any top database from the floorplan on")
    parser.add_argument("--log", required=True, help="the top's global route log")
    parser.add_argument("--report", required=True, help="the top's congestion report")
    args = parser.parse_args()

    for path in (args.odb, args.log):
        if not os.path.isfile(path):
            raise Failed(f"missing {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    if block.getName() != "bpd_top":
        raise Failed(f"{args.odb} holds {block.getName()}, not bpd_top")
    strip = strip_box(block)
    print(f"strip: {strip[0]:.1f} to {strip[2]:.1f} um east, {strip[1]:.1f} to {strip[3]:.1f} um north")

    # The router writes no report when nothing overflows.
    total = total_overflow(args.log)
    if total == 0:
        print("global route: no overflow anywhere")
        return
    if not os.path.isfile(args.report):
        raise Failed(f"{total} overflow in the log but no report {args.report}")
    entries = read_report(args.report)
    inside = [entry for entry in entries
              if entry[2][0] < strip[2] and strip[0] < entry[2][2] and entry[2][1] < strip[3] and strip[1] < entry[2][3]]
    strip_overflow = sum(overflow for _, overflow, _ in inside)
    print(f"global route: {total} overflow in all, {len(entries)} congested gcells, "
          f"{len(inside)} of them in the strip with {strip_overflow} overflow")
    for direction, overflow, box in inside[:10]:
        print(f"  {direction.lower()} overflow {overflow} at ({box[0]:.1f}, {box[1]:.1f})")
    if inside:
        raise Failed(f"{strip_overflow} overflow in the north strip over {len(inside)} gcells")


# openroad -python prints a traceback for sys.exit, so leave directly.
def closing(reason=None):
    print("CHECK targets_top: PASS" if reason is None else f"CHECK targets_top: FAIL ({reason})")
    sys.stdout.flush()
    os._exit(0 if reason is None else 1)


try:
    main()
    closing()
except Failed as error:
    closing(str(error))
except Exception as error:
    closing(f"crashed: {type(error).__name__}: {error}")
