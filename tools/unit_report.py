#!/usr/bin/env python3
"""Cells and area of each top-level unit, from synthesis with the units kept."""
import re
import sys

# Size guide of the plan, cells per instance
GUIDE = {
    "pixel_input": 1000,
    "line_buffer_site": 700,
    "horizontal_lags": 6000,
    "texture_energy": 2500,
    "accumulator": 3500,
    "classifier": 3500,
    "region_labeler": 7500,
    "record_output": 2000,
    "apb_registers": 2000,
    "core_settings": None,
    "reset_sync": None,
}


def read_usage(path):
    """Return {module: {cell: (count, area)}} from a cell usage report."""
    usage = {}
    module = None
    for line in open(path):
        head = re.match(r"=== (.+) ===", line.strip())
        if head:
            module = head.group(1)
            usage[module] = {}
            continue
        row = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
        if module and row and row.group(3) != "cells":
            usage[module][row.group(3)] = (int(row.group(1)), float(row.group(2)))
    return usage


def figures(cells):
    """Standard cells, flip-flops and standard-cell area, macros left out."""
    count = flops = 0
    area = 0.0
    for name, (number, cell_area) in cells.items():
        if not name.startswith("sg13g2_"):
            continue
        count += number
        area += cell_area
        if re.match(r"sg13g2_s?df", name):
            flops += number
    return count, flops, area


def main():
    units_netlist, unit_usage, flat_usage, output = sys.argv[1:5]
    usage = read_usage(unit_usage)
    text = open(units_netlist).read()
    top = re.search(r"^module segmenter\b.*?^endmodule", text, re.M | re.S).group(0)
    instances = re.findall(r"^\s+(\S+) (u_\w+) \($", top, re.M)

    # Check inputs
    if not instances or "segmenter" not in usage:
        sys.exit("unit report: no units found in " + units_netlist)

    lines = [f"{'instance':<20}{'module':<20}{'cells':>8}{'flops':>8}{'area um2':>12}{'guide':>8}"]
    total_cells = total_flops = 0
    total_area = 0.0
    for module, instance in sorted(instances, key=lambda pair: pair[1]):
        if module not in usage:
            sys.exit(f"unit report: no figures for module {module}")
        cells, flops, area = figures(usage[module])
        base = module.split("$")[0]
        guide = GUIDE.get(base)
        lines.append(f"{instance:<20}{base:<20}{cells:>8}{flops:>8}{area:>12.0f}{guide if guide else '-':>8}")
        total_cells += cells
        total_flops += flops
        total_area += area

    # Top-level glue
    cells, flops, area = figures(usage["segmenter"])
    lines.append(f"{'(top level)':<20}{'segmenter':<20}{cells:>8}{flops:>8}{area:>12.0f}{'-':>8}")
    total_cells += cells
    total_flops += flops
    total_area += area
    lines.append(f"{'total, units kept':<40}{total_cells:>8}{total_flops:>8}{total_area:>12.0f}{32000:>8}")

    # Flat netlist
    flat = read_usage(flat_usage)
    cells, flops, area = figures(next(iter(flat.values())))
    macros = sum(number for name, (number, _) in next(iter(flat.values())).items() if name.startswith("RM_"))
    lines.append(f"{'total, flat netlist':<40}{cells:>8}{flops:>8}{area:>12.0f}{32000:>8}")
    lines.append(f"macros in the flat netlist: {macros}")
    open(output, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
