import argparse
import re
import sys
from itertools import product
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOLERANCE = 0.050                    # ns, view against flat timing
PARTS = ["u_part0", "u_part1", "u_part2", "u_part3"]
EDGES = ["rise", "fall"]
KINDS = {"min": "earliest", "max": "latest"}
TIME_UNITS = {"1ps": 1e-3, "10ps": 1e-2, "100ps": 0.1, "1ns": 1.0, "10ns": 10.0, "100ns": 100.0}

# Each view against the flat figures it must carry: the level, the file name
# for a corner, the mode of the flat session, its clocks, and whether it is
# held to the block-wide arrivals or to each partition's from its pin.
VIEWS = [
    ("bpd_top", "bpd_top_{corner}.lib", "func", ["clk_smp", "clk_rpt", "pclk", "clk_ncr"], "block"),
    ("bpd_part", "bpd_part_{corner}.lib", "func", ["clk_smp", "clk_rpt"], "parts"),
    ("bpd_part", "bpd_part_{corner}_shift.lib", "shift", ["scan_clk"], "parts"),
]


class Failed(Exception):
    pass


# LIBERTY
# Groups, simple attributes (name : value;) and complex ones (name(args);),
# enough to walk to the clock pins' timing groups.
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def unquoted(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    words = tokens(path.read_text())
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(words):
            raise Failed(f"{path}: ends inside a group")
        word = words[position]
        if expected is not None and word != expected:
            raise Failed(f"{path}: '{expected}' expected, found '{word}'")
        position += 1
        return word

    def body(group):
        while True:
            name = take()
            if name == "}":
                return group
            mark = take()
            if mark == ":":
                value = []
                while position < len(words) and words[position] not in (";", "}"):
                    value.append(unquoted(take()))
                if position < len(words) and words[position] == ";":
                    take()
                group.attributes[name] = " ".join(value)
            elif mark == "(":
                args = []
                while (word := take()) != ")":
                    if word != ",":
                        args.append(unquoted(word))
                if position < len(words) and words[position] == "{":
                    take()
                    group.groups.append(body(Group(name, args)))
                else:
                    if position < len(words) and words[position] == ";":
                        take()
                    group.attributes[name] = args
            else:
                raise Failed(f"{path}: unexpected '{mark}' after '{name}'")

    if not words:
        raise Failed(f"{path} is empty")
    name = take()
    take("(")
    args = []
    while (word := take()) != ")":
        if word != ",":
            args.append(unquoted(word))
    take("{")
    library = body(Group(name, args))
    if library.kind != "library":
        raise Failed(f"{path}: starts with {library.kind}, not a library")
    return library


# {(clock, kind, edge): ns} for the clock tree path groups of a cell's pins
def clock_tree_paths(path, level, clocks):
    if not path.is_file():
        raise Failed(f"missing {path}")
    library = parse_liberty(path)
    unit = library.attributes.get("time_unit", "1ns").replace(" ", "")
    if unit not in TIME_UNITS:
        raise Failed(f"{path}: time_unit {unit} unparsed")
    cells = [cell for cell in library.children("cell") if cell.args == [level]]
    if len(cells) != 1:
        raise Failed(f"{path}: {len(cells)} cells named {level}")
    pins = {name: pin for pin in cells[0].children("pin") for name in pin.args}
    found = {}
    for clock in clocks:
        if clock not in pins:
            raise Failed(f"{path}: no pin {clock}")
        for kind in KINDS:
            groups = [timing for timing in pins[clock].children("timing")
                      if timing.attributes.get("timing_type") == f"{kind}_clock_tree_path"]
            if len(groups) != 1:
                raise Failed(f"{path}: pin {clock} has {len(groups)} {kind}_clock_tree_path groups")
            for edge in EDGES:
                tables = groups[0].children(f"cell_{edge}")
                values = tables[0].attributes.get("values") if len(tables) == 1 else None
                numbers = re.split(r"[\s,]+", " ".join(values).strip()) if isinstance(values, list) else []
                try:
                    if len(numbers) != 1:
                        raise ValueError
                    found[clock, kind, edge] = float(numbers[0]) * TIME_UNITS[unit]
                except ValueError:
                    raise Failed(f"{path}: {kind}_clock_tree_path cell_{edge} of {clock} is not one value")
    return found


# The views' own arrival at the first cells on each clock pin's net, from
# the .clocks file beside the view: {(clock, edge): ns}
def view_loads(path, clocks):
    if not path.is_file():
        raise Failed(f"missing {path}")
    found = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["load"] and len(fields) == 4:
            try:
                found[fields[1], "rise"] = float(fields[2])
                found[fields[1], "fall"] = float(fields[3])
            except ValueError:
                raise Failed(f"{path}: unparsed line '{line}'")
    for clock in clocks:
        if (clock, "rise") not in found:
            raise Failed(f"{path}: no load line of {clock}")
    return found


# FLAT TIMING
# {(clock, scope, edge): (earliest, latest)} from one session's log
def flat_arrivals(folder, mode, corner):
    path = folder / f"{mode}.{corner}.log"
    if not path.is_file():
        raise Failed(f"missing {path}")
    text = path.read_text()
    if not re.search(rf"^FLAT done {mode} {corner}$", text, re.M):
        raise Failed(f"{path}: the session did not finish")
    found = {}
    for match in re.finditer(rf"^FLAT clock_pin {mode} {corner} (\S+) (\S+) (\S+) (\S+) \S+$", text, re.M):
        clock, scope, edge, time = match.groups()
        try:
            found["pin", clock, scope, edge] = float(time)
        except ValueError:
            found["pin", clock, scope, edge] = f"unparsed line '{match[0]}' in {path}"
    for match in re.finditer(rf"^FLAT arrival {mode} {corner} (\S+) (\S+) (\S+)(.*)$", text, re.M):
        clock, scope, edge, rest = match.groups()
        try:
            earliest, latest, count = rest.split()
            int(count)
            found[clock, scope, edge] = (float(earliest), float(latest))
        except ValueError:
            found[clock, scope, edge] = f"unparsed line '{match[0]}' in {path}"
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-views", type=Path, default=ROOT / "build/bpd_top/views")
    parser.add_argument("--part-views", type=Path, default=ROOT / "build/bpd_part/views")
    parser.add_argument("--flat", type=Path, default=ROOT / "build/checks/flat_timing",
                        help="folder of the flat timing logs")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=["slow", "fast"])
    args = parser.parse_args()
    folders = {"bpd_top": args.top_views, "bpd_part": args.part_views}

    print("typ views not compared: flat timing runs at the slow and fast corners only")
    misses = []

    def miss(reason):
        if reason not in misses:
            print(f"miss: {reason}")
            misses.append(reason)

    compared = 0
    sessions = {}
    for corner in args.corners:
        for level, name, mode, clocks, scope in VIEWS:
            if (mode, corner) not in sessions:
                try:
                    sessions[mode, corner] = flat_arrivals(args.flat, mode, corner)
                except Failed as error:
                    sessions[mode, corner] = None
                    miss(str(error))
            arrivals = sessions[mode, corner]
            if arrivals is None:
                continue
            view = folders[level] / name.format(corner=corner)
            try:
                paths = clock_tree_paths(view, level, clocks)
                loads = view_loads(view.with_suffix(".clocks"), clocks)
            except Failed as error:
                miss(str(error))
                continue

            places = ["block"] if scope == "block" else PARTS
            for clock, place, (kind, side), edge in product(clocks, places, KINDS.items(), EDGES):
                value = paths[clock, kind, edge]
                found = arrivals.get((clock, place, edge))
                if not isinstance(found, tuple):
                    miss(found or f"no FLAT arrival line for {mode} {corner} {clock} {place} {edge}")
                    continue
                target = found[0 if kind == "min" else 1]
                # Both sides count from the first cell on the pin's net: the
                # views time the pin without the SDC's driving cell, which
                # puts its delay at those cells in flat timing.
                if place == "block":
                    pin = arrivals.get(("pin", clock, "block", edge))
                    if not isinstance(pin, float):
                        miss(pin or f"no FLAT clock_pin line for {mode} {corner} {clock} block {edge}")
                        continue
                    target -= pin
                value -= loads[clock, edge]
                difference = value - target
                compared += 1
                good = abs(difference) <= TOLERANCE + 1e-9
                print(f"{view.name:<24} {clock:<8} {kind} {edge:<4} {value:7.3f} ns, "
                      f"{place:<7} {side:<8} {target:7.3f} ns, {difference:+7.3f} ns{'' if good else '  MISS'}")
                if not good:
                    misses.append(f"{view.name} {clock} {kind}_clock_tree_path {edge} {value:.3f} ns "
                                  f"against {place} {side} {target:.3f} ns")
    if misses:
        raise Failed(f"{len(misses)} misses, first {misses[0]}")
    return f"{compared} clock tree paths within {TOLERANCE:.3f} ns at {' and '.join(args.corners)}, typ not compared"


def closing(reason=None, scope=None):
    if reason is None:
        print(f"CHECK lib_clocks: PASS ({scope})")
    else:
        print(f"CHECK lib_clocks: FAIL ({reason})")
    sys.exit(0 if reason is None else 1)


try:
    scope = main()
except Failed as error:
    closing(str(error))
except Exception as error:
    closing(f"crashed: {type(error).__name__}: {error}")
closing(scope=scope)
