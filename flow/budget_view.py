import argparse
import fnmatch
import re
import sys
import tomllib


def budgets(config, mode):
    """Input minimums of the first [[timing.port]] entry that names each pattern."""
    found = []
    for entry in tomllib.load(open(config, "rb")).get("timing", {}).get("port", []):
        if mode not in entry.get("modes", [mode]) or "input_ns" not in entry:
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        found.append((names, float(entry["input_ns"][0])))
    return found


def minimum_for(port, found):
    for names, minimum in found:
        if any(fnmatch.fnmatchcase(port, name) for name in names):
            return minimum
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--budgets", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--mean", action="append", default=[], help="CLOCK=NS, the mean register arrival after the pin")
    args = parser.parse_args()

    means = {}
    for item in args.mean:
        clock, value = item.split("=")
        means[clock] = float(value)
    found = budgets(args.budgets, args.mode)
    if not found or not means:
        sys.exit(f"budget_view: no budgets in {args.budgets} or no mean arrivals given")

    pin = None
    related = None
    hold = False
    raised = 0
    checked = 0
    lines = []
    for line in open(args.lib):
        match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if match:
            pin = match.group(1)
        match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?\s*;', line)
        if match:
            related = match.group(1)
        if re.match(r"\s*timing\(\)\s*\{", line):
            hold = False
            related = None
        if re.match(r"\s*timing_type\s*:\s*hold_rising\s*;", line):
            hold = True
        match = re.match(r'(\s*values\(")([-0-9.eE]+)("\);\s*)$', line)
        if match and hold:
            minimum = minimum_for(pin, found)
            if minimum is not None:
                if related not in means:
                    sys.exit(f"budget_view: {pin} holds against {related}, which has no mean arrival")
                checked += 1
                value = float(match.group(2))
                target = means[related] + minimum
                if target > value:
                    line = f"{match.group(1)}{target:.5f}{match.group(3)}"
                    raised += 1
        lines.append(line)

    if not checked:
        sys.exit(f"budget_view: no hold check of {args.lib} matches a budgeted input")
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"budget_view: {raised} of {checked} input hold checks raised to the budgets, {args.out}")


if __name__ == "__main__":
    main()
