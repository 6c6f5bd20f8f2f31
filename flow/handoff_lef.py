import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb


class Failed(Exception):
    pass


def read_block(path):
    database = odb.dbDatabase.create()
    if not Path(path).is_file() or odb.read_db(database, str(path)) is None or database.getChip() is None:
        raise Failed(f"no design in {path}")
    return database.getChip().getBlock()


def total(entries):
    return sum(value for value, _ in entries)


# Gate and diffusion area of every cell pin on the net, from the cells' LEF.
def pin_areas(net):
    gate = 0.0
    diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        diffusion += total(mterm.getDiffArea())
        if mterm.hasDefaultAntennaModel():
            gate += total(mterm.getDefaultAntennaModel().getGateArea())
    return gate, diffusion


# Metal area of the routed net on each layer, and cut area on each via layer.
def wire_areas(net, unit):
    metal = defaultdict(float)
    cut = defaultdict(float)
    wire = net.getWire()
    if wire is None:
        return metal, cut
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getType() == "CUT":
                        cut[layer.getName()] += box.getDX() * box.getDY() / unit / unit
            else:
                metal[shape.getTechLayer().getName()] += shape.getDX() * shape.getDY() / unit / unit
    return metal, cut


def figures(bterm, unit):
    net = bterm.getNet()
    if net is None:
        raise Failed(f"port {bterm.getName()} has no net")
    gate, diffusion = pin_areas(net)
    metal, cut = wire_areas(net, unit)
    return gate, diffusion, metal, cut


def pin_layer(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box.getTechLayer().getName()
    raise Failed(f"port {bterm.getName()} has no pin shape")


def antenna_lines(bterm, unit):
    gate, diffusion, metal, cut = figures(bterm, unit)
    layer = pin_layer(bterm)
    lines = [f"    ANTENNAPARTIALMETALAREA {value:.4f} LAYER {name} ;" for name, value in sorted(metal.items()) if value > 0]
    lines += [f"    ANTENNAPARTIALCUTAREA {value:.4f} LAYER {name} ;" for name, value in sorted(cut.items()) if value > 0]
    if diffusion > 0:
        lines.append(f"    ANTENNADIFFAREA {diffusion:.4f} LAYER {layer} ;")
    if gate > 0:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"      ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;")
    return lines, gate, diffusion


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="finished database of the level")
    parser.add_argument("--lef", required=True, help="abstract as write_abstract_lef wrote it")
    parser.add_argument("--tech", required=True, help="the kit's technology LEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    block = read_block(args.odb)
    if not Path(args.lef).is_file():
        raise Failed(f"missing {args.lef}")
    text = Path(args.lef).read_text()
    if "ANTENNA" in text:
        raise Failed(f"{args.lef} already has antenna figures")
    unit = block.getDbUnitsPerMicron()
    macro = re.search(r"^MACRO (\S+)", text, re.MULTILINE)
    if macro is None or macro[1] != block.getName():
        raise Failed(f"{args.lef} is not an abstract of {block.getName()}")

    # SIGNAL PINS
    # Supply pins carry no antenna figures. A pin of the abstract that the
    # database does not know means the two come from different runs.
    output = []
    annotated = 0
    seen = set()
    worst_gate = (0.0, "")
    expected = {}
    bare_inputs = []
    current = None
    for line in text.splitlines():
        output.append(line)
        if match := re.fullmatch(r"  PIN (\S+)", line):
            current = match[1]
            continue
        if current is None or not re.fullmatch(r"    USE (\S+) ;", line):
            continue
        use = line.split()[1]
        name = current
        current = None
        if use in ("POWER", "GROUND"):
            continue
        bterm = block.findBTerm(name)
        if bterm is None:
            raise Failed(f"pin {name} of {args.lef} is not a port of {args.odb}")
        lines, gate, diffusion = antenna_lines(bterm, unit)
        output += lines
        annotated += 1
        expected[name] = (round(gate, 4), round(diffusion, 4))
        seen.add(name)
        worst_gate = max(worst_gate, (gate, name))
        if bterm.getIoType() == "INPUT" and gate > 0 and diffusion == 0:
            bare_inputs.append(name)

    ports = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
    if ports - seen:
        raise Failed(f"{len(ports - seen)} ports without a pin in {args.lef}, first {sorted(ports - seen)[0]}")
    if annotated == 0:
        raise Failed(f"{args.lef} has no signal pin")
    Path(args.out).write_text("\n".join(output) + "\n")

    # READ BACK
    # The LEF reader must take every figure as written.
    check = odb.dbDatabase.create()
    odb.read_lef(check, args.tech)
    odb.read_lef(check, args.out)
    master = check.findMaster(block.getName())
    read = {}
    for mterm in master.getMTerms() if master else []:
        gate = total(mterm.getDefaultAntennaModel().getGateArea()) if mterm.hasDefaultAntennaModel() else 0.0
        read[mterm.getName()] = (round(gate, 4), round(total(mterm.getDiffArea()), 4))
    wrong = [name for name, value in expected.items() if read.get(name) != value]
    if wrong:
        Path(args.out).unlink()
        raise Failed(f"{len(wrong)} pins read back with other figures from {args.out}, first {wrong[0]}")
    print(f"{block.getName()}: antenna figures on {annotated} pins, largest gate area {worst_gate[0]:.4f} um2 "
          f"({worst_gate[1]}), {len(bare_inputs)} inputs without a diode")


# openroad -python prints a traceback for sys.exit, so leave directly.
status = 0
try:
    main()
except Exception as error:
    reason = str(error) if isinstance(error, Failed) else f"crashed: {type(error).__name__}: {error}"
    print(f"handoff_lef: FAIL ({reason})")
    status = 1
sys.stdout.flush()
os._exit(status)
