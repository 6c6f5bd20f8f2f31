import argparse
import fnmatch
import os
import re
import sys

import odb

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# TARGETS
# Utilization is judged at placement, and on the finished partition against
# the 52% target within a point. The placed window is derived in Floorplan
# and power grid, section Utilization.
TARGETS = {
    "bpd_part": {
        "utilization": (0.44, 0.52),
        "finished_utilization": (0.51, 0.53),
        "halo": 10.0,
        "orients": {"R0", "MX"},
        "max_layer": "Metal5",
        "chains": 4,
        "pins": {
            "north": ["clk_smp", "clk_rpt", "rst_n", "smp_*", "cfg_*", "det_*",
                      "scan_en", "scan_mode", "scan_clk"],
            "south": ["rd_*"],
            "west": ["scan_in*"],
            "east": ["scan_out*"],
        },
    },
    "bpd_top": {
        "halo": 10.0,
        "orients": {"R0", "MX"},
        "max_layer": "TopMetal1",
        "chains": 4,
        "aspect": 5.0,
        "channel": 30.0,
        "pins": {
            "north": ["s_smp_*", "clk_smp", "clk_rpt"],
            "south": ["rd*_*", "m_rpt_*"],
            "west": ["apb_*", "pclk", "presetn", "clk_ncr", "rst_ncr_n", "rst_n", "scan_*"],
        },
    },
}


class Report:
    def __init__(self):
        self.failed = []

    def result(self, item, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {item}: {text}")
        if not ok:
            self.failed.append(item)


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
                if match:
                    value = match.group(2)
                    if value.startswith("{"):
                        value = value[1:-1].split()
                    settings[match.group(1)] = value
    return settings


def as_list(value):
    return value if isinstance(value, list) else [value]


def box_um(box, unit):
    return (box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit)


def grow(box, margin, limit):
    return (max(box[0] - margin, limit[0]), max(box[1] - margin, limit[1]),
            min(box[2] + margin, limit[2]), min(box[3] + margin, limit[3]))


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def edge_of(box, die):
    distances = {
        "west": box[0] - die[0],
        "east": die[2] - box[2],
        "south": box[1] - die[1],
        "north": die[3] - box[3],
    }
    return min(distances, key=distances.get)


def check_utilization(report, target, block, unit, macros, halo, item="utilization"):
    core = box_um(block.getCoreArea(), unit)
    kept_out = [grow(box, halo, core) for _, box in macros]
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(kept_out)
    cells = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() and not master.isFiller():
            cells += master.getWidth() * master.getHeight() / unit / unit
    utilization = cells / free
    low, high = target[item]
    report.result(item, low <= utilization <= high,
                  f"{100 * utilization:.1f}% of {free:.0f} um2 free core "
                  f"(window {100 * low:.0f} to {100 * high:.0f}%)")


def check_keepouts(report, target, settings, block, unit, macros):
    halo = float(settings.get("halo", 0))
    report.result("halo_setting", halo >= target["halo"],
                  f"halo {halo:g} um, at least {target['halo']:g} um")
    core = box_um(block.getCoreArea(), unit)
    kept_out = [(name, grow(box, target["halo"], core)) for name, box in macros]
    intruders = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        cell = box_um(inst.getBBox(), unit)
        for name, area in kept_out:
            if overlaps(cell, area):
                intruders[name] = intruders.get(name, 0) + 1
    text = ", ".join(f"{count} cells in the halo of {name}" for name, count in intruders.items())
    report.result("keepouts", not intruders, text or "no cell within the halos")


def check_orientation(report, target, settings, block):
    wrong = [f"{inst.getName()} {inst.getOrient()}" for inst in block.getInsts()
             if inst.getMaster().isBlock() and inst.getOrient() not in target["orients"]]
    for key, value in settings.items():
        if key.endswith(("_orient", "_orients")):
            wrong += [f"setting {key} {orient}" for orient in as_list(value)
                      if orient not in target["orients"]]
    report.result("orientation", not wrong, "; ".join(wrong) or "every macro R0 or MX")


# At the top, readout port K lies under partition K and the report port
# under the column, west of partition 0.
def under_block(name, block, unit):
    match = re.match(r"rd(\d)_", name)
    parts = {inst.getName(): box_um(inst.getBBox(), unit)
             for inst in block.getInsts() if inst.getName().startswith("u_part")}
    if match and f"u_part{match.group(1)}" in parts:
        box = parts[f"u_part{match.group(1)}"]
        return (box[0], box[2], f"u_part{match.group(1)}")
    if name.startswith("m_rpt_") and parts:
        return (0.0, min(box[0] for box in parts.values()), "the column")
    return None


def check_pins(report, target, settings, block, unit):
    die = box_um(block.getDieArea(), unit)
    misplaced = []
    for side, patterns in target["pins"].items():
        for name in as_list(settings.get(f"pins_{side}", [])):
            if not any(name == pattern or fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                misplaced.append(f"setting pins_{side} {name}")
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        sides = [side for side, patterns in target["pins"].items()
                 if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        boxes = [box_um(pin.getBBox(), unit) for pin in bterm.getBPins()]
        if not sides or not boxes:
            misplaced.append(f"{name} unplaced or without a side")
            continue
        side = edge_of(boxes[0], die)
        if side not in sides:
            misplaced.append(f"{name} on the {side} edge")
        below = under_block(name, block, unit)
        if below and not (below[0] <= boxes[0][0] and boxes[0][2] <= below[1]):
            misplaced.append(f"{name} not under {below[2]}")
    report.result("pin_sides", not misplaced,
                  "; ".join(misplaced[:10]) + (f" and {len(misplaced) - 10} more" if len(misplaced) > 10 else "")
                  if misplaced else "every port on its edge")


def check_layers(report, target, settings, block):
    limit = LAYERS.index(target["max_layer"])
    wrong = []
    setting = settings.get("max_layer")
    if setting not in LAYERS or LAYERS.index(setting) > limit:
        wrong.append(f"setting max_layer {setting}")
    for key in ("pin_layers_vertical", "pin_layers_horizontal"):
        wrong += [f"setting {key} {layer}" for layer in as_list(settings.get(key, []))
                  if layer not in LAYERS or LAYERS.index(layer) > limit]
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if LAYERS.index(layer) > limit:
                    wrong.append(f"{bterm.getName()} on {layer}")
    report.result("routing_layers", not wrong,
                  "; ".join(wrong[:10]) or f"signals up to {target['max_layer']}")


def check_outline(report, target, settings, block, unit, macros):
    die = box_um(block.getDieArea(), unit)
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report.result("aspect", aspect >= target["aspect"],
                  f"{die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, {aspect:.2f}:1")
    setting = float(settings.get("channel", 1e9))
    row = sorted(box for name, box in macros if name.startswith("u_part"))
    gaps = [right[0] - left[2] for left, right in zip(row, row[1:])]
    wide = [gap for gap in gaps if gap > target["channel"]]
    report.result("channels", len(row) == 4 and not wide and setting <= target["channel"],
                  f"{len(row)} partitions, channels {', '.join(f'{gap:.1f}' for gap in gaps) or 'none'} um, "
                  f"setting {setting:g} um, at most {target['channel']:g} um")


# Repair buffers and hold delay cells may sit between two chain elements, so
# the loads of a net are collected through them.
def net_loads(net):
    loads = []
    pending = [net]
    visited = set()
    while pending:
        current = pending.pop()
        if current.getName() in visited:
            continue
        visited.add(current.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if re.match(r"sg13g2_(buf|dlygate)", master):
                output = iterm.getInst().findITerm("X")
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
            else:
                loads.append(iterm)
    return loads


# A chain is traced from scan_in[k] through the scan inputs of the flops
# that each output drives, and through its lock-up latches. At the top it passes a partition from the block's
# scan_in[k] pin to its scan_out[k] pin.
def check_chains(report, target, block):
    inputs = sorted((b for b in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", b.getName())),
                    key=lambda b: b.getName())
    lengths = []
    for bterm in inputs:
        net = bterm.getNet()
        length = 0
        seen = set()
        while net is not None:
            step = None
            for iterm in net_loads(net):
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                if inst.getName() in seen:
                    continue
                if pin == "SCD":
                    step = inst.findITerm("Q")
                    length += 1
                elif pin == "D" and inst.getMaster().getName().startswith("sg13g2_dllrq"):
                    step = inst.findITerm("Q")
                elif inst.getMaster().isBlock() and pin.startswith("scan_in["):
                    step = inst.findITerm(pin.replace("scan_in", "scan_out"))
                if step is not None:
                    seen.add(inst.getName())
                    break
            net = step.getNet() if step is not None else None
        lengths.append(length)
    stitched = [length for length in lengths if length > 0]
    if not stitched:
        report.result("scan_chains", False,
                      f"chains not stitched: no scan flop on the {len(inputs)} scan inputs")
        return
    report.result("scan_chains", len(stitched) == target["chains"] and max(stitched) - min(stitched) <= 1,
                  f"{len(stitched)} chains of {', '.join(map(str, stitched))} flops, "
                  f"{target['chains']} balanced within one flop")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", action="append", required=True)
    parser.add_argument("--finished", action="store_true",
                        help="judge the finished database's utilization only")
    args = parser.parse_args()

    missing = [path for path in [args.odb] + args.settings if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"FAIL inputs: {path} is missing")
        finish(2)

    target = TARGETS[args.level]
    settings = read_settings(args.settings)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    macros = [(inst.getName(), box_um(inst.getBBox(), unit))
              for inst in block.getInsts() if inst.getMaster().isBlock()]

    report = Report()
    if args.finished:
        if "finished_utilization" not in target:
            print(f"FAIL inputs: {args.level} has no finished utilization target")
            finish(2)
        check_utilization(report, target, block, unit, macros, target["halo"], "finished_utilization")
        if report.failed:
            print("targets: finished utilization missed")
            finish(1)
        print("targets: finished utilization met")
        finish(0)
    if "utilization" in target:
        check_utilization(report, target, block, unit, macros, target["halo"])
    check_keepouts(report, target, settings, block, unit, macros)
    check_orientation(report, target, settings, block)
    check_pins(report, target, settings, block, unit)
    check_layers(report, target, settings, block)
    if "aspect" in target:
        check_outline(report, target, settings, block, unit, macros)
    check_chains(report, target, block)

    if report.failed:
        print(f"targets: {len(report.failed)} missed ({', '.join(report.failed)})")
        finish(1)
    print("targets: all met")
    finish(0)


# openroad -python prints a traceback for sys.exit, so leave directly.
def finish(code):
    sys.stdout.flush()
    os._exit(code)


if __name__ == "__main__":
    main()
