import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
LIMIT = 0.10                         # hold buffers against standard-cell area
MARGIN = 0.1                         # hold endpoints counted below this slack (ns)
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)")
DELAY = re.compile(r"sg13g2_dlygate")
HOLD_NAME = re.compile(r"(^|/)hold\d+$")
CHAIN_CELL = re.compile(r"sg13g2_(buf|dlygate)")
PARTS = ["u_part0", "u_part1", "u_part2", "u_part3"]

# Liberty names per corner: cells, then SRAMs, whose fast corner is at -55 C.
CORNER_LIBS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

# The sign-off run names its parasitics by the kit's corner names.
SIGNOFF_CORNER = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

# One mode at one corner a session, as sign-off times them, with the clock
# trees propagated.
LEVEL_SESSION = """read_db {db}
source flow/common.tcl
read_timing {corner}
set ::clock_tree_built 1
read_sdc {constraints}/{level}.{mode}.sdc
set_propagated_clock [all_clocks]
{parasitics}
"""

# The block as placed: the top's netlist with the partition inside, each
# partition copy annotated with the partition's own parasitics.
BLOCK_SESSION = """{libraries}
read_verilog {netlist}
link_design bpd_top
read_spef {top_spef}
foreach part {{{parts}}} {{
  read_spef -path $part {part_spef}
}}
set ::clock_tree_built 1
read_sdc {constraints}/bpd_top.{mode}.sdc
set_propagated_clock [all_clocks]
"""

# An endpoint counts once, whichever clock captures it.
HOLD_FIGURES = """report_worst_slack -min -digits 4
report_tns -min -digits 4
set ends {{}}
foreach path [find_timing_paths -path_delay min -slack_max {margin} -group_path_count 10000000 -endpoint_path_count 1] {{
  dict set ends [get_full_name [$path pin]] 1
}}
puts "hold endpoints under {margin} ns: [dict size $ends]"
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
    db, block = load(path)
    unit = block.getDbUnitsPerMicron()
    placed = set()
    if Path(reference).resolve() != Path(path).resolve():
        _, placed_block = load(reference)
        placed = {inst.getName() for inst in placed_block.getInsts()
                  if DELAY.match(inst.getMaster().getName())}
    cells = 0.0
    hold = []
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
            hold.append(inst)
    if cells == 0:
        raise Failed(f"{path} has no standard cells")
    types = defaultdict(lambda: [0, 0.0])
    for inst in hold:
        types[inst.getMaster().getName()][0] += 1
        types[inst.getMaster().getName()][1] += area(inst, unit)
    return {"level": block.getName(), "cells": cells, "hold": sum(area(inst, unit) for inst in hold),
            "count": len(hold), "parts": blocks, "types": dict(types), "db": db, "block": block,
            "instances": hold}


# REGIONS
# A hold cell stands in a chain of buffers and delay cells. Its region is
# found from what the chain joins, and at the top from where the cell
# stands when the chain joins no partition pin and no scan step.
def chain_ends(inst):
    ends = []
    current = inst
    for _ in range(1000):
        net = next((iterm.getNet() for iterm in current.getITerms() if iterm.isInputSignal()), None)
        if net is None:
            break
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is not None and CHAIN_CELL.match(driver.getInst().getMaster().getName()):
            current = driver.getInst()
            continue
        ends.append(driver if driver is not None else next(iter(net.getBTerms()), None))
        break
    chain = [inst]
    for current in chain:
        outputs = [iterm.getNet() for iterm in current.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
        for net in outputs:
            ends += list(net.getBTerms())
            for load in net.getITerms():
                if not load.isInputSignal():
                    continue
                if not CHAIN_CELL.match(load.getInst().getMaster().getName()):
                    ends.append(load)
                elif load.getInst().getName() not in {cell.getName() for cell in chain}:
                    chain.append(load.getInst())
    return [end for end in ends if end is not None]


def is_port(end):
    return isinstance(end, odb.dbBTerm)


def is_partition_pin(end):
    return isinstance(end, odb.dbITerm) and end.getInst().getMaster().getName() == "bpd_part"


# Chain ports and pins, scan inputs of flops and the lock-up latches.
def is_scan_step(end):
    if is_port(end):
        return re.match(r"scan_(in|out)\[", end.getName()) is not None
    name = end.getMTerm().getName()
    if is_partition_pin(end):
        return re.match(r"scan_(in|out)\[", name) is not None
    return name == "SCD" or "scan_lockup" in end.getInst().getName()


def regions(figures):
    block = figures["block"]
    unit = block.getDbUnitsPerMicron()
    found = defaultdict(lambda: [0, 0.0])
    parts = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "bpd_part"]
    for inst in figures["instances"]:
        ends = chain_ends(inst)
        if not parts:
            region = "ports" if any(is_port(end) for end in ends) else "inside"
        elif any(is_scan_step(end) for end in ends):
            region = "scan steps"
        elif any(is_partition_pin(end) for end in ends):
            region = "partition ports"
        else:
            box = inst.getBBox()
            x = (box.xMin() + box.xMax()) / 2
            y = (box.yMin() + box.yMax()) / 2
            if y > max(part.yMax() for part in parts):
                region = "strip segments"
            elif x < min(part.xMin() for part in parts):
                region = "column"
            else:
                region = "elsewhere"
        found[region][0] += 1
        found[region][1] += area(inst, unit)
    return dict(found)


def macro_libraries(corner):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    cell_name, sram_name = CORNER_LIBS[corner]
    macros = [name for name in json.loads((ROOT / "design.json").read_text())["macros"] if name.startswith("RM_")]
    files = [kit / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{cell_name}.lib"]
    files += [kit / "sg13g2_sram" / "lib" / f"{macro}_{sram_name}.lib" for macro in macros]
    return files


def spef_file(spef, corner, names):
    file = spef.replace("CORNER", names[corner])
    if not Path(file).is_file():
        raise Failed(f"missing {file}")
    return file


# TIMING
def run_session(script, name, level, tool, args):
    script_file = Path(args.work) / f"timing_{name}.tcl"
    log_file = Path(args.work) / f"timing_{name}.log"
    script_file.write_text(script + HOLD_FIGURES.format(margin=MARGIN))
    environment = dict(os.environ, LEVEL=level, BUILD_DIR=args.build, THREADS="2", TMPDIR="/tmp",
                       KIT=str(Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"))
    try:
        result = subprocess.run([tool, "-no_init", "-no_splash", "-exit", str(script_file)], cwd=ROOT,
                                env=environment, capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        raise Failed(f"timing {name} timed out")
    output = result.stdout + result.stderr
    log_file.write_text(output)
    worst = total = ends = None
    for line in output.splitlines():
        if match := re.fullmatch(r"worst slack min (\S+)", line):
            worst = float(match[1])
        elif match := re.fullmatch(r"tns min (\S+)", line):
            total = float(match[1])
        elif match := re.fullmatch(r"hold endpoints under \S+ ns: (\d+)", line):
            ends = int(match[1])
        elif re.match(r"\[ERROR|Error", line):
            raise Failed(f"timing {name}: {line[:100]}")
    if worst is None or total is None or ends is None:
        raise Failed(f"timing {name} gave no hold figures, see {log_file}")
    if abs(worst) == float("inf"):
        raise Failed(f"timing {name} found no hold path, see {log_file}")
    return worst, total, ends


def level_timing(path, level, spef, args):
    names = SIGNOFF_CORNER if args.spef_names == "signoff" else {corner: corner for corner in CORNER_LIBS}
    slacks = {}
    for mode in args.modes:
        for corner in args.corners:
            if spef:
                parasitics = f"read_spef {spef_file(spef, corner, names)}"
            else:
                parasitics = "set_parasitics\nestimate_parasitics -placement"
            script = LEVEL_SESSION.format(db=Path(path).resolve(), level=level, mode=mode, corner=corner,
                                          constraints=args.constraints, parasitics=parasitics)
            slacks[mode, corner] = run_session(script, f"{level}_{mode}_{corner}", level, "openroad", args)
    return slacks


def block_timing(args):
    names = SIGNOFF_CORNER if args.spef_names == "signoff" else {corner: corner for corner in CORNER_LIBS}
    if not Path(args.block_netlist).is_file():
        raise Failed(f"missing {args.block_netlist}")
    slacks = {}
    for mode in args.modes:
        for corner in args.corners:
            libraries = "\n".join(f"read_liberty {file}" for file in macro_libraries(corner))
            script = BLOCK_SESSION.format(libraries=libraries, netlist=Path(args.block_netlist).resolve(),
                                          top_spef=spef_file(args.top_spef, corner, names),
                                          part_spef=spef_file(args.part_spef, corner, names),
                                          parts=" ".join(PARTS), constraints=args.constraints, mode=mode)
            slacks[mode, corner] = run_session(script, f"as_placed_{mode}_{corner}", "bpd_top", "sta", args)
    return slacks


# REPORT
def cell_table(types, cells, title):
    lines = [f"  {title:<28} {'count':>7} {'area (um2)':>12}"]
    for name, (number, size) in sorted(types.items(), key=lambda item: -item[1][1]):
        lines.append(f"  {name:<28} {number:>7,} {size:>12,.1f}")
    number = sum(value[0] for value in types.values())
    size = sum(value[1] for value in types.values())
    lines.append(f"  {'all':<28} {number:>7,} {size:>12,.1f}")
    lines.append(f"  share of {cells:,.0f} um2 standard cells: {100 * size / cells:.2f}% "
                 f"(limit {100 * LIMIT:.0f}%)")
    return lines


def region_table(found, order):
    lines = [f"  {'region':<28} {'count':>7} {'area (um2)':>12}"]
    for name in order + sorted(set(found) - set(order)):
        number, size = found.get(name, (0, 0.0))
        lines.append(f"  {name:<28} {number:>7,} {size:>12,.1f}")
    return lines


def timing_table(slacks, source):
    lines = [f"  hold timing, {source}",
             f"  {'mode':<6} {'corner':<6} {'WNS (ns)':>9} {'TNS (ns)':>9} {'under ' + str(MARGIN) + ' ns':>12}"]
    for (mode, corner), (worst, total, ends) in slacks.items():
        lines.append(f"  {mode:<6} {corner:<6} {worst:>+9.3f} {total:>9.3f} {ends:>12,}")
    return lines


def scaled(types, factor):
    return {name: [number * factor, size * factor] for name, (number, size) in types.items()}


def merged(*tables):
    total = defaultdict(lambda: [0, 0.0])
    for table in tables:
        for name, (number, size) in table.items():
            total[name][0] += number
            total[name][1] += size
    return dict(total)


def write_report(path, levels, block_slacks, args):
    lines = ["Hold cells are the repair's holdNNN cells and every delay cell that placement did not have.",
             f"Hold is timed with propagated clocks, and endpoints are counted below {MARGIN} ns of slack."]
    order = {"bpd_part": ["ports", "inside"],
             "bpd_top": ["partition ports", "strip segments", "column", "scan steps"]}
    for key, figures in levels.items():
        spef = args.part_spef if key == "part" else args.top_spef
        lines += ["", figures["level"]]
        lines += cell_table(figures["types"], figures["cells"], "cell")
        lines += region_table(figures["regions"], order[figures["level"]])
        lines += timing_table(figures["slack"], f"parasitics {spef}" if spef else "parasitics estimated from placement")
    if len(levels) == 2:
        part = levels["part"]
        top = levels["top"]
        copies = top["parts"]
        lines += ["", f"as placed: bpd_top and {copies} x bpd_part"]
        lines += cell_table(merged(top["types"], scaled(part["types"], copies)),
                            top["cells"] + copies * part["cells"], "cell")
        inside = {f"partitions, {name}": value for name, value in scaled(part["regions"], copies).items()}
        lines += region_table(merged(top["regions"], inside), order["bpd_top"])
        if block_slacks:
            lines += timing_table(block_slacks, f"flat, netlist {args.block_netlist}")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", help="partition database")
    parser.add_argument("--top", help="top database")
    parser.add_argument("--part-reference", default="build/bpd_part/4_place.odb")
    parser.add_argument("--top-reference", default="build/bpd_top/4_place.odb")
    parser.add_argument("--part-spef", help="partition SPEF, CORNER standing for the corner name")
    parser.add_argument("--top-spef", help="top SPEF, CORNER standing for the corner name")
    parser.add_argument("--spef-names", choices=["signoff", "flow"], default="signoff",
                        help="CORNER as the sign-off run names it (slow_1p08V_125C) or as the flow does (slow)")
    parser.add_argument("--modes", nargs="+", default=["func"], choices=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=list(CORNER_LIBS))
    parser.add_argument("--constraints", default="constraints", help="folder of the SDC files by level and mode")
    parser.add_argument("--block-netlist", help="the top's netlist with the partition in it, for the block as placed")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--build", default="build", help="build folder, where the top's sessions find the partition's views")
    parser.add_argument("--work", default="build/checks/hold_buffers")
    args = parser.parse_args()

    os.chdir(ROOT)
    if not args.part and not args.top:
        raise Failed("no database given")
    if args.block_netlist and not (args.part and args.top and args.part_spef and args.top_spef):
        raise Failed("the block as placed needs both databases and both SPEFs")
    Path(args.work).mkdir(parents=True, exist_ok=True)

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
        figures["slack"] = level_timing(path, figures["level"], spef, args)
        for (mode, corner), (worst, total, ends) in figures["slack"].items():
            print(f"{figures['level']}: hold {mode} at {corner}, WNS {worst:.3f} ns, TNS {total:.3f} ns, "
                  f"{ends} endpoints under {MARGIN} ns{'' if spef else ' (parasitics estimated from placement)'}")
        if args.report:
            figures["regions"] = regions(figures)
        levels[key] = figures

    # AS PLACED
    # Four partition copies and the top's own cells.
    block_slacks = {}
    if len(levels) == 2:
        copies = levels["top"]["parts"]
        if copies != len(PARTS):
            raise Failed(f"the top places {copies} partitions, expected {len(PARTS)}")
        hold = levels["top"]["hold"] + copies * levels["part"]["hold"]
        cells = levels["top"]["cells"] + copies * levels["part"]["cells"]
        print(f"as placed: {hold:.0f} um2 of {cells:.0f} um2, {100 * hold / cells:.2f}%")
        if hold / cells >= LIMIT:
            misses.append(f"as placed {100 * hold / cells:.1f}%")
        if args.block_netlist:
            block_slacks = block_timing(args)
            for (mode, corner), (worst, total, ends) in block_slacks.items():
                print(f"as placed: hold {mode} at {corner}, WNS {worst:.3f} ns, TNS {total:.3f} ns, "
                      f"{ends} endpoints under {MARGIN} ns")
    if args.report:
        write_report(args.report, levels, block_slacks, args)
        print(f"report: {args.report}")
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
