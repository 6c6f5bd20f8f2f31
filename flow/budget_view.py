import argparse
import fnmatch
import re
import sys
import tomllib


def budgets(config, mode, key, side):
    """One end of the first [[timing.port]] entry that names each pattern."""
    found = []
    for entry in tomllib.load(open(config, "rb")).get("timing", {}).get("port", []):
        if mode not in entry.get("modes", [mode]) or key not in entry:
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        found.append((names, float(entry[key][side])))
    return found


def budget_for(port, found):
    for names, value in found:
        if any(fnmatch.fnmatchcase(port, name) for name in names):
            return value
    return None


def clocks(config, mode):
    """Period and setup uncertainty of each clock in the configuration and the files it includes."""
    data = tomllib.load(open(config, "rb"))
    found = {}
    for path in [data["include"]] if isinstance(data.get("include"), str) else data.get("include", []):
        found.update(clocks(path, mode))
    for entry in data.get("timing", {}).get("clock", []):
        if mode in entry.get("modes", [mode]):
            found[entry["name"]] = (float(entry["period_ns"]), float(entry["uncertainty_ns"][1]))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--budgets", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--mean", action="append", default=[], help="CLOCK=NS, the mean register arrival after the pin")
    parser.add_argument("--outputs", action="store_true", help="also delay each budgeted output to its maximum")
    args = parser.parse_args()

    means = {}
    for item in args.mean:
        clock, value = item.split("=")
        means[clock] = float(value)
    minimums = budgets(args.budgets, args.mode, "input_ns", 0)
    maximums = budgets(args.budgets, args.mode, "output_ns", 1)
    periods = clocks(args.budgets, args.mode)
    if not minimums or not means:
        sys.exit(f"budget_view: no budgets in {args.budgets} or no mean arrivals given")

    pin = None
    related = None
    kind = None
    table = None
    counts = {"hold": [0, 0], "output": [0, 0]}
    lines = []
    for line in open(args.lib):
        match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if match:
            pin = match.group(1)
        match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?\s*;', line)
        if match:
            related = match.group(1)
        if re.match(r"\s*timing\(\)\s*\{", line):
            kind = None
            related = None
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            kind = {"hold_rising": "hold", "rising_edge": "output"}.get(match.group(1))
        match = re.match(r"\s*(\w+)\(\w*\)\s*\{", line)
        if match:
            table = match.group(1)
        port = re.sub(r"\[\d+\]$", "", pin) if pin else None

        # Input hold checks rise to the budget's minimum.
        match = re.match(r'(\s*values\(")([-0-9.eE]+)("\);\s*)$', line)
        if match and kind == "hold":
            minimum = budget_for(pin, minimums)
            if minimum is not None:
                if related not in means:
                    sys.exit(f"budget_view: {pin} holds against {related}, which has no mean arrival")
                counts["hold"][1] += 1
                target = means[related] + minimum
                if target > float(match.group(2)):
                    line = f"{match.group(1)}{target:.5f}{match.group(3)}"
                    counts["hold"][0] += 1

        # Clock to output rises so that the output leaves at the budget's
        # maximum, keeping the arc's growth with load.
        match = re.match(r'(\s*values\(")([-0-9.eE, ]+)("\);\s*)$', line)
        if match and args.outputs and kind == "output" and table in ("cell_rise", "cell_fall"):
            maximum = budget_for(pin, maximums)
            if maximum is None:
                maximum = budget_for(port, maximums)
            if maximum is not None:
                if related not in means or related not in periods:
                    sys.exit(f"budget_view: {pin} leaves on {related}, which has no mean arrival or period")
                counts["output"][1] += 1
                period, uncertainty = periods[related]
                values = [float(value) for value in match.group(2).split(",")]
                target = means[related] + period - maximum - uncertainty
                if target > values[0]:
                    values = [value + target - values[0] for value in values]
                    line = f"{match.group(1)}{','.join(f'{value:.5f}' for value in values)}{match.group(3)}"
                    counts["output"][0] += 1
        lines.append(line)

    if not counts["hold"][1]:
        sys.exit(f"budget_view: no hold check of {args.lib} matches a budgeted input")
    if args.outputs and not counts["output"][1]:
        sys.exit(f"budget_view: no output arc of {args.lib} matches a budgeted output")
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"budget_view: {counts['hold'][0]} of {counts['hold'][1]} input hold checks raised to the budgets, {args.out}")
    if args.outputs:
        print(f"budget_view: {counts['output'][0]} of {counts['output'][1]} output delays raised to the budgets, {args.out}")


if __name__ == "__main__":
    main()
