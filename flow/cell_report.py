import json
import re
import sys


def liberty_areas(path):
    areas = {}
    cell = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def group_of(cell):
    if cell.startswith("RM_IHPSG13_"):
        return "macros"
    if not cell.startswith("sg13g2_"):
        return "blocks"
    # ABC's buffers are removed at the floorplan, and ties are not logic
    if re.match(r"sg13g2_buf_\d+$", cell):
        return "buffers"
    if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "ties"
    return "logic"


def main():
    stat_path, liberty_path, report_path = sys.argv[1:4]
    with open(stat_path) as handle:
        cells = json.load(handle)["design"]["num_cells_by_type"]
    areas = liberty_areas(liberty_path)

    counts = {"logic": 0, "flops": 0, "buffers": 0, "ties": 0, "macros": 0, "blocks": 0}
    logic_area = 0.0
    buffer_area = 0.0
    for cell, count in sorted(cells.items()):
        if cell.startswith("$"):
            continue
        group = group_of(cell)
        counts[group] += count
        if group == "logic":
            logic_area += count * areas[cell]
            if re.match(r"sg13g2_s?df", cell):
                counts["flops"] += count
        elif group == "buffers":
            buffer_area += count * areas[cell]

    rows = [(name, counts[name]) for name in counts]
    rows.append(("logic_area_um2", f"{logic_area:.0f}"))
    rows.append(("buffer_area_um2", f"{buffer_area:.0f}"))
    text = "".join(f"{name:<18}{value}\n" for name, value in rows)
    with open(report_path, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
