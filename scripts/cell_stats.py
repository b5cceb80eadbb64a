#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
LIB_CELL = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
LIB_AREA = re.compile(r"\barea\s*:\s*([0-9.eE+-]+)")
LEF_MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.M | re.S)
LEF_SIZE = re.compile(r"\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;")

# Flops of the netlist and the scan twin that the scan swap gives each of them.
SCAN_TWIN = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_areas(paths):
    areas = {}
    for path in paths:
        text = read_text(path)
        starts = [(match.start(), match.group(1)) for match in LIB_CELL.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            area = LIB_AREA.search(text, start, end)
            if area and name not in areas:
                areas[name] = float(area.group(1))
    return areas


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for match in LEF_MACRO.finditer(read_text(path)):
            size = LEF_SIZE.search(match.group(2))
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return sizes


def netlist_cells(path, top):
    text = read_text(path)
    modules = re.findall(r"^\s*module\s+([\w$]+)", text, re.M)
    if top not in modules:
        raise SystemExit("%s: no module %s" % (path, top))
    if len(modules) != 1:
        raise SystemExit("%s: %d modules, a flat netlist is needed" % (path, len(modules)))
    return Counter(cell for cell, _ in INSTANCE.findall(text) if cell not in KEYWORDS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", required=True, help="Liberty files, blank-separated")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of macros, for their footprint")
    parser.add_argument("--block", action="append", default=[], help="hardened block, counted apart")
    parser.add_argument("--utilization", type=float, default=62.0, help="starting utilization in percent")
    parser.add_argument("--figures", help="file for the figures as name-value lines")
    parser.add_argument("--max-slvt-pct", type=float, help="fail above this SLVT share of the cells")
    args = parser.parse_args()

    areas = liberty_areas(args.libs.split())
    footprints = lef_sizes([path for path in args.macro_lef if path])
    cells = netlist_cells(args.netlist, args.top)
    if not cells:
        raise SystemExit("%s: no instances" % args.netlist)

    unknown = sorted(cell for cell in cells if cell not in areas and cell not in footprints and cell not in args.block)
    if unknown:
        raise SystemExit("%s: no area for %s" % (args.netlist, ", ".join(unknown[:10])))

    figures = Counter()
    for cell, count in cells.items():
        if cell in args.block:
            figures["blocks"] += count
            figures["block_area_um2"] += count * footprints.get(cell, 0.0)
            continue
        if cell in footprints or cell.startswith("fakeram"):
            figures["macros"] += count
            figures["macro_area_um2"] += count * footprints.get(cell, areas[cell])
            continue
        area = areas[cell]
        twin = SCAN_TWIN.match(cell)
        scan_area = areas["SDFHx%s_ASAP7_75t_%s" % twin.groups()] if twin else area
        figures["cells"] += count
        figures["cell_area_um2"] += count * area
        figures["scan_cell_area_um2"] += count * scan_area
        if cell.endswith("_ASAP7_75t_SL"):
            figures["slvt_cells"] += count
        if cell.startswith(("DFF", "SDF")):
            figures["flops"] += count
        if cell.startswith(("BUF", "HB", "INV")):
            figures["buffers_inverters"] += count
        if cell.startswith("ICG"):
            figures["clock_gates"] += count

    if "fakeram_256x128" in cells and "fakeram_256x128" not in footprints:
        raise SystemExit("give --macro-lef for the SRAM footprints")

    figures["instances"] = figures["cells"] + figures["macros"]
    figures["slvt_pct"] = 100.0 * figures["slvt_cells"] / figures["cells"]
    total = figures["scan_cell_area_um2"] + figures["macro_area_um2"]
    figures["core_area_um2"] = total / (args.utilization / 100.0)

    order = ["instances", "cells", "macros", "blocks", "flops", "clock_gates", "buffers_inverters", "slvt_cells",
             "slvt_pct", "cell_area_um2", "scan_cell_area_um2", "macro_area_um2", "block_area_um2", "core_area_um2"]
    lines = ["%s %s" % (name, ("%.1f" % figures[name]) if isinstance(figures[name], float) else figures[name])
             for name in order]
    print("\n".join(lines))
    print("core at %.0f%% for cells with scan flops and macros: %.0f um2" % (args.utilization, figures["core_area_um2"]))
    if args.figures:
        with open(args.figures, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    if args.max_slvt_pct is not None and figures["slvt_pct"] > args.max_slvt_pct:
        print("FAIL: SLVT share %.1f%% is over %.1f%%" % (figures["slvt_pct"], args.max_slvt_pct))
        sys.exit(1)


if __name__ == "__main__":
    main()
