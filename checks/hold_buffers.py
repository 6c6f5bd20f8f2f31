import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
LIMIT = 0.10                         # hold buffers against standard-cell area
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)")
DELAY = re.compile(r"sg13g2_dlygate")
HOLD_NAME = re.compile(r"(^|/)hold\d+$")

# One corner a session, as sign-off times them, with the clock trees
# propagated.
TIMING = """read_db {db}
source flow/common.tcl
read_timing {corner}
set ::clock_tree_built 1
read_sdc constraints/{level}.func.sdc
set_propagated_clock [all_clocks]
{parasitics}
report_worst_slack -min -digits 4
report_tns -min -digits 4
"""


class Failed(Exception):
    pass


def load(path):
    if not Path(path).is_file():
        raise Failed(f"missing {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        raise Failed(f"{path} holds no design")
    return db, block


def area(inst, unit):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / unit / unit


# Hold buffers are the repair's holdNNN instances, and any delay cell that
# the placed database did not have.
def count(path, reference):
    _, block = load(path)
    unit = block.getDbUnitsPerMicron()
    placed = set()
    if Path(reference).resolve() != Path(path).resolve():
        _, placed_block = load(reference)
        placed = {inst.getName() for inst in placed_block.getInsts()
                  if DELAY.match(inst.getMaster().getName())}
    cells = 0.0
    hold = 0.0
    hold_count = 0
    blocks = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            blocks += master.getName() == "bpd_part"
            continue
        if master.isFiller() or PHYSICAL.match(master.getName()):
            continue
        cells += area(inst, unit)
        name = inst.getName()
        if HOLD_NAME.search(name) or (DELAY.match(master.getName()) and name not in placed):
            hold += area(inst, unit)
            hold_count += 1
    if cells == 0:
        raise Failed(f"{path} has no standard cells")
    return {"level": block.getName(), "cells": cells, "hold": hold, "count": hold_count, "parts": blocks}


# The sign-off run names its parasitics by the kit's corner names.
SIGNOFF_CORNER = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def hold_slack(path, level, spef, work):
    Path(work).mkdir(parents=True, exist_ok=True)
    slacks = {}
    for corner in ("slow", "fast"):
        if spef:
            file = spef.replace("CORNER", SIGNOFF_CORNER[corner])
            if not Path(file).is_file():
                raise Failed(f"missing {file}")
            parasitics = f"read_spef {file}"
        else:
            parasitics = "set_parasitics\nestimate_parasitics -placement"
        script = Path(work) / f"timing_{level}_{corner}.tcl"
        script.write_text(TIMING.format(db=Path(path).resolve(), level=level, corner=corner,
                                        parasitics=parasitics))
        environment = dict(os.environ, LEVEL=level, BUILD_DIR="build", THREADS="2", TMPDIR="/tmp",
                           KIT=str(Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"))
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], cwd=ROOT,
                                    env=environment, capture_output=True, text=True, timeout=1800)
        except subprocess.TimeoutExpired:
            raise Failed(f"timing of {level} at {corner} timed out")
        output = result.stdout + result.stderr
        (Path(work) / f"timing_{level}_{corner}.log").write_text(output)
        worst = total = None
        for line in output.splitlines():
            if match := re.fullmatch(r"worst slack min (\S+)", line):
                worst = float(match[1])
            elif match := re.fullmatch(r"tns min (\S+)", line):
                total = float(match[1])
            elif re.match(r"\[ERROR|Error", line):
                raise Failed(f"timing of {level} at {corner}: {line[:100]}")
        if worst is None or total is None:
            raise Failed(f"timing of {level} at {corner} gave no hold slack, see {work}/timing_{level}_{corner}.log")
        slacks[corner] = (worst, total)
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", help="partition database")
    parser.add_argument("--top", help="top database")
    parser.add_argument("--part-reference", default="build/bpd_part/4_place.odb")
    parser.add_argument("--top-reference", default="build/bpd_top/4_place.odb")
    parser.add_argument("--part-spef", help="partition SPEF, CORNER standing for the sign-off corner name")
    parser.add_argument("--top-spef", help="top SPEF, CORNER standing for the sign-off corner name")
    parser.add_argument("--work", default="build/checks/hold_buffers")
    args = parser.parse_args()

    os.chdir(ROOT)
    if not args.part and not args.top:
        raise Failed("no database given")

    # AREA
    levels = {}
    misses = []
    for key, path, reference, spef in (("part", args.part, args.part_reference, args.part_spef),
                                       ("top", args.top, args.top_reference, args.top_spef)):
        if not path:
            continue
        figures = count(path, reference)
        if figures["level"] != f"bpd_{key}":
            raise Failed(f"{path} holds {figures['level']}, not bpd_{key}")
        share = figures["hold"] / figures["cells"]
        print(f"{figures['level']}: {figures['count']} hold buffers, {figures['hold']:.0f} um2 of "
              f"{figures['cells']:.0f} um2 standard cells, {100 * share:.2f}%")
        if share >= LIMIT:
            misses.append(f"{figures['level']} {100 * share:.1f}%")
        figures["slack"] = hold_slack(path, figures["level"], spef, args.work)
        for corner, (worst, total) in sorted(figures["slack"].items(), reverse=True):
            print(f"{figures['level']}: hold at {corner}, WNS {worst:.3f} ns, TNS {total:.3f} ns"
                  f"{'' if spef else ' (parasitics estimated from placement)'}")
        levels[key] = figures

    # AS PLACED
    # Four partition copies and the top's own cells.
    if len(levels) == 2:
        copies = levels["top"]["parts"]
        if copies != 4:
            raise Failed(f"the top places {copies} partitions, expected 4")
        hold = levels["top"]["hold"] + copies * levels["part"]["hold"]
        cells = levels["top"]["cells"] + copies * levels["part"]["cells"]
        print(f"as placed: {hold:.0f} um2 of {cells:.0f} um2, {100 * hold / cells:.2f}%")
        if hold / cells >= LIMIT:
            misses.append(f"as placed {100 * hold / cells:.1f}%")
    if misses:
        raise Failed(f"hold buffers at or over 10% of standard-cell area: {', '.join(misses)}")
    if len(levels) == 1:
        return f"{next(iter(levels.values()))['level']} only, as placed not judged"


# openroad -python prints a traceback for sys.exit, so leave directly.
def closing(reason=None, scope=None):
    if reason is None:
        print("CHECK hold_buffers: PASS" + (f" ({scope})" if scope else ""))
    else:
        print(f"CHECK hold_buffers: FAIL ({reason})")
    sys.stdout.flush()
    os._exit(0 if reason is None else 1)


try:
    closing(scope=main())
except Failed as error:
    closing(str(error))
except Exception as error:
    closing(f"crashed: {type(error).__name__}: {error}")
