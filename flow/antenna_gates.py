#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# Gates that the stricter antenna deck flags, one line each, from its report
# database. A gate is flagged once per rule and layer above the one that
# broke the limit, so each polygon is counted once at its worst ratio. The
# deck reports a gate in the frame of the cell that holds the whole fault,
# which is a partition's own cell where the partition alone breaks the rule.

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--name", default="antenna")
arguments = parser.parse_args()


def fail(reason):
    print(f"CHECK {arguments.name}: FAIL {reason}")
    sys.exit(1)


try:
    root = ElementTree.parse(arguments.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"report not read: {error}")

items = root.find("items")
categories = root.find("categories")
if items is None or categories is None:
    fail("report has no items or categories section")

# RULES
# Every category that the deck wrote must be an antenna rule.
rules = [category.findtext("name", "").strip("'") for category in categories]
for rule in rules:
    if not re.match(r"Ant\.[a-z]", rule):
        fail(f"unknown category {rule}")

# GATES
polygon_pattern = re.compile(r"polygon: \(([^)]*)\)")
value_pattern = re.compile(r"\[#(\w+)\] float: ([-0-9.eE+]+)")
gates = {}
for item in items:
    rule = item.findtext("category", "").strip("'")
    cell = item.findtext("cell", "")
    if not cell:
        fail(f"item of {rule} without a cell")
    polygon = None
    ratio = None
    for value in item.find("values"):
        text = value.text or ""
        match = polygon_pattern.match(text)
        if match:
            polygon = match.group(1)
            continue
        match = value_pattern.match(text)
        if match:
            name, number = match.group(1), float(match.group(2))
            if name.startswith("sum_") or name.endswith("_ratio"):
                ratio = number if ratio is None else max(ratio, number)
            continue
        fail(f"unparsed value '{text[:60]}' in {rule}")
    if polygon is None:
        fail(f"item of {rule} without a polygon")
    points = [tuple(float(number) for number in point.split(",")) for point in polygon.split(";")]
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    key = (cell, polygon)
    entry = gates.setdefault(key, {"cell": cell, "x": x, "y": y, "ratio": 0.0, "rules": set()})
    entry["rules"].add(rule)
    if ratio is not None:
        entry["ratio"] = max(entry["ratio"], ratio)

# REPORT
# The fingers of one transistor come as polygons a few um apart with the
# same ratio, and count as one gate.
merged = []
for entry in sorted(gates.values(), key=lambda entry: (-entry["ratio"], entry["x"], entry["y"])):
    for gate in merged:
        if gate["cell"] == entry["cell"] and abs(gate["ratio"] - entry["ratio"]) < 0.05 \
                and abs(gate["x"] - entry["x"]) < 3.0 \
                and abs(gate["y"] - entry["y"]) < 3.0:
            gate["rules"] |= entry["rules"]
            break
    else:
        merged.append(entry)
for gate in merged:
    print(f"GATE {gate['cell']} {gate['x']:.3f} {gate['y']:.3f} {gate['ratio']:.1f} {sorted(gate['rules'])[0]}")
if "Ant.b_TopMetal2" not in rules:
    fail("the deck did not reach TopMetal2")
if merged:
    fail(f"{len(merged)} gates flagged, worst ratio {merged[0]['ratio']:.1f}")
print(f"CHECK {arguments.name}: PASS no gate flagged, {len(rules)} rules read")
