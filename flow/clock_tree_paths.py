#!/usr/bin/env python3
import argparse
import re
import sys

# Sets the min and max clock tree paths of clock pins in a Liberty view, in
# place: --path PIN RISE_MIN RISE_MAX FALL_MIN FALL_MAX, in ns.

parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True)
parser.add_argument("--path", nargs=5, action="append", default=[], metavar=("PIN", "RISE_MIN", "RISE_MAX",
                                                                              "FALL_MIN", "FALL_MAX"))
arguments = parser.parse_args()

with open(arguments.lib) as handle:
    text = handle.read()


def group_end(start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"clock tree paths: unbalanced group in {arguments.lib}")


for pin, rise_min, rise_max, fall_min, fall_max in arguments.path:
    match = re.search(r'pin\("%s"\)\s*\{' % re.escape(pin), text)
    if not match:
        sys.exit(f"clock tree paths: no pin {pin} in {arguments.lib}")
    start, end = match.start(), group_end(match.start())
    body = text[start:end]
    for kind, rise, fall in (("min", rise_min, fall_min), ("max", rise_max, fall_max)):
        pattern = re.compile(r"(timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\(\")"
                             r"[^\"]*(\"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\(\")[^\"]*(\"\);)" % kind)
        body, count = pattern.subn(lambda found: f"{found.group(1)}{float(rise):.5f}{found.group(2)}"
                                   f"{float(fall):.5f}{found.group(3)}", body)
        if count != 1:
            sys.exit(f"clock tree paths: {count} {kind}_clock_tree_path groups on {pin} in {arguments.lib}")
    text = text[:start] + body + text[end:]
    print(f"clock tree paths: {pin} rise {float(rise_min):.3f} / {float(rise_max):.3f}, "
          f"fall {float(fall_min):.3f} / {float(fall_max):.3f} ns")

with open(arguments.lib, "w") as handle:
    handle.write(text)
