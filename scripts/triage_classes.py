#!/usr/bin/env python3

import argparse
import re
import sys

# Late and early derates of the constraints' on-chip variation, on clock cells and nets alike.
LATE = 1.05
EARLY = 0.95

TILE_PREFIX = re.compile(r"^u_tile[0-3]/")

# CLASSES
# Names are matched without their tile prefix, so the rules serve the tile alone and the flat
# design alike. Scan, clock-gate and link paths are told by either end, before the tile boundary
# and the units; every other path by the unit of its endpoint.
SCAN = re.compile(r"/SI$|^scan_out\[|^scan_in\[")

INTERFACE_RULES = [
    ("clock gate enables", r"/ENA$"),
    ("link registers", r"^(pos_data|pos_valid|pos_credit|force_data|force_valid|force_ready)\b"
                       r"|^u_link_rx\.|^u_force_merge\.(out_|skid_|u_gate)"),
]

UNIT_RULES = [
    ("bank read and difference", r"^u_issue\.(bus_|load_word_q|load_valid_q|load_slot_q|g_bank)"
                                 r"|^g_pipe\[\d+\]\.u_pipe\.(j_|i_|next_|diff_|fsum_q1|self_q1|"
                                 r"i_species_q1|j_species_q1|pass_q1|far_q1)"),
    ("squares", r"^g_pipe\[\d+\]\.u_pipe\.(u_squares\.|d_q2|fsum_q2|drop_q2|i_species_q2|j_species_q2|"
                r"pass_q2|far_q2)"),
    ("stage C and table address", r"^g_pipe\[\d+\]\.u_pipe\.(inner_c|cutoff_c|d_c|fsum_c|drop_c|"
                                  r"[ij]_species_c|pass_c|far_c|table_|u_coef|[a-z_]+_t\b|[a-z_]+_t\[|"
                                  r"valid_(c|t)\b)"),
    ("spline multiply", r"^g_pipe\[\d+\]\.u_pipe\.(u_interp_|word_l1|[a-z_]+_l[12]\b|[a-z_]+_l[12]\[)"
                        r"|^u_embed_unit\.s[2-4]_"),
    ("force multiply", r"^g_pipe\[\d+\]\.u_pipe\.(u_scalar\.|u_force_[xyz]\.|[a-z_]+_s[12]\b|"
                       r"[a-z_]+_s[12]\[|factor_|[a-z_]+_m[12]\b|[a-z_]+_m[12]\[|[a-z_]+_a\b)"),
    ("accumulators", r"^u_accum\."),
    ("PAIRS counter", r"^u_cfg\.pairs_q"),
    ("top drains and merge", r"^u_force_merge\.|^u_slow_cache\.|^u_embed_unit\.(occupancy|result_|s[01]_)"),
    ("top staging and control", r"^u_(port[0-3]|distributor|pass_sched|halo_stage)\."),
]


def bare(name):
    return TILE_PREFIX.sub("", name)


def tile_of(name):
    match = TILE_PREFIX.match(name)
    return match.group(0)[:-1] if match else None


def is_port(name):
    return "/" not in name


def is_tile_pin(name):
    """A pin of a tile's timing view at the top: u_tileN/port."""
    return tile_of(name) is not None and "/" not in bare(name)


def classify(row, level):
    end = row["endpoint"]
    start = row["startpoint"]
    if SCAN.search(bare(end)) or SCAN.search(bare(start)):
        return "scan chain"
    if is_tile_pin(end) or is_tile_pin(start):
        return "tile ports"
    if level == "flat" and tile_of(end) != tile_of(start):
        return "tile ports"
    for name in (end, start):
        for label, pattern in INTERFACE_RULES:
            if re.search(pattern, bare(name)):
                return label
    if level == "tile" and (is_port(end) or is_port(start)):
        return "tile ports"
    for label, pattern in UNIT_RULES:
        if re.search(pattern, bare(end)):
            return label
    return None


ENDPOINT_LINE = re.compile(r"(\S+)(?: \([\w]+\))?\s+(\S+)(?: \([\w]+\))?\s+(-?\d+\.\d+)")


def read_endpoints(path):
    """Start, end and slack of each failing endpoint from a summary-format path report."""
    rows = []
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or re.fullmatch(r"-+", text) or re.fullmatch(r"Startpoint\s+Endpoint\s+Slack", text):
                continue
            if re.match(r"Warning \d+: ", text):
                print(f"{path}:{line_number}: {text}", file=sys.stderr)
                continue
            match = ENDPOINT_LINE.fullmatch(text)
            if not match:
                raise SystemExit(f"{path}:{line_number}: not an endpoint line: {text[:100]!r}")
            slack = float(match.group(3))
            # The report takes in slack up to 0.0, so a figure that rounds to zero is kept.
            if slack > 0:
                raise SystemExit(f"{path}:{line_number}: slack {slack} is not failing")
            rows.append({"startpoint": match.group(1), "endpoint": match.group(2), "slack": slack})
    return rows


# EXPANDED PATHS
PIN_LINE = re.compile(r"^\s*(-?\d+\.\d+)?\s+(-?\d+\.\d+)\s+[\^v]\s+"
                      r"(?!(?:input|output) external delay)(\S+)(?:\s+\((\S+)\))?")
FIGURE_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(.*\S)")


def read_paths(path):
    """Expanded path blocks keyed by their endpoint pin."""
    blocks = {}
    with open(path) as handle:
        block = []
        for line in handle:
            if line.startswith("Startpoint:") and block:
                store_block(blocks, block)
                block = []
            block.append(line.rstrip("\n"))
        if block:
            store_block(blocks, block)
    return blocks


def store_block(blocks, lines):
    arrival_at = next((index for index, line in enumerate(lines)
                       if line.strip().endswith("data arrival time")), None)
    if arrival_at is None:
        return
    pins = [PIN_LINE.match(line) for line in lines[:arrival_at]]
    pins = [match for match in pins if match]
    if pins:
        blocks[pins[-1].group(3)] = lines


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def clock_path(pins, register):
    """Pins and times of a clock path, from the clock port up to the register's clock pin."""
    for index, (name, _time, _cell) in enumerate(pins):
        if instance(name) == register and index > 0:
            return pins[:index + 1], pins[index + 1:]
    return [], pins


def path_figures(lines):
    text = "\n".join(lines)
    start = re.search(r"^Startpoint: (\S+)\s+\(([^)]*)\)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)\s+\(([^)]*)\)", text, re.M)
    arrival_at = next(i for i, line in enumerate(lines) if line.strip().endswith("data arrival time"))
    required_at = next(i for i, line in enumerate(lines) if line.strip().endswith("data required time"))

    def pins_of(section):
        found = []
        for line in section:
            match = PIN_LINE.match(line)
            if match:
                found.append((match.group(3), float(match.group(2)), match.group(4)))
        return found

    # A port's budget counts from a reference register, whose clock path comes before the port.
    launch_pins = pins_of(lines[:arrival_at])
    if "port" in start.group(2):
        at = next(index for index, pin in enumerate(launch_pins) if pin[0] == start.group(1))
        launch_pins, data = launch_pins[:at], launch_pins[at:]
    else:
        launch_pins, data = clock_path(launch_pins, start.group(1))
    capture_pins = pins_of(lines[arrival_at + 1:required_at])
    if "port" not in end.group(2):
        capture_pins, _ = clock_path(capture_pins, end.group(1))

    figures = {"setup": None, "crpr": 0.0, "clock_to_q": None, "output_delay": None, "input_delay": None}
    for line in lines[:required_at]:
        match = FIGURE_LINE.match(line)
        if not match:
            continue
        label = match.group(3)
        if label == "library setup time":
            figures["setup"] = -float(match.group(1))
        elif label == "clock reconvergence pessimism":
            figures["crpr"] = float(match.group(1))
        elif label == "output external delay":
            figures["output_delay"] = -float(match.group(1))
        elif label == "input external delay":
            figures["input_delay"] = float(match.group(1))

    cells = 0
    cell_delay = 0.0
    wire_delay = 0.0
    masters = []
    if launch_pins and data and "port" not in start.group(2):
        figures["clock_to_q"] = data[0][1] - launch_pins[-1][1]
    counted = instance(data[0][0]) if data else None
    for (name, time, cell), (before, time_before, _) in zip(data[1:], data[:-1]):
        if instance(name) == instance(before) and "/" in name:
            cell_delay += time - time_before
            if instance(name) != counted:
                cells += 1
                masters.append(cell)
                counted = instance(name)
        else:
            wire_delay += time - time_before
    # The flow names its hold buffers holdN.
    holds = [(name, time - before_time)
             for (name, time, _), (before, before_time, _) in zip(data[1:], data[:-1])
             if re.search(r"(^|/)hold\d+/[A-Z]+$", name) and instance(name) == instance(before)]
    figures["hold_buffers"] = (len(holds), sum(delay for _, delay in holds))
    figures.update(cells=cells, cell_delay=cell_delay, wire_delay=wire_delay, masters=masters,
                   launch_clock=None, capture_clock=None, skew=None, ocv=None, uncommon=None, branch=None)

    capture_edge = None
    for line in lines[arrival_at + 1:required_at]:
        match = FIGURE_LINE.match(line)
        if match and re.fullmatch(r"clock \S+ \(rise edge\)", match.group(3)):
            capture_edge = float(match.group(2))
            break
    if launch_pins:
        figures["launch_clock"] = launch_pins[-1][1]
    if capture_pins and capture_edge is not None:
        figures["capture_clock"] = capture_pins[-1][1] - capture_edge
    if launch_pins and capture_pins:
        figures["skew"] = figures["capture_clock"] - figures["launch_clock"]
        common = 0
        shared = min(len(launch_pins), len(capture_pins))
        while common < shared and launch_pins[common][0] == capture_pins[common][0]:
            common += 1
        launch_uncommon = launch_pins[-1][1] - (launch_pins[common - 1][1] if common else 0.0)
        capture_uncommon = capture_pins[-1][1] - (capture_pins[common - 1][1] if common else capture_edge)
        figures["branch"] = launch_pins[common - 1][0] if common else None
        figures["uncommon"] = (launch_uncommon, capture_uncommon)
        figures["ocv"] = launch_uncommon * (LATE - 1) / LATE + capture_uncommon * (1 - EARLY) / EARLY
    return figures


def show(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints", help="failing endpoints, summary format")
    parser.add_argument("--paths", required=True, help="the same paths, clock paths expanded")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--level", choices=["tile", "top", "flat"], required=True)
    args = parser.parse_args()

    rows = read_endpoints(args.endpoints)
    classes = {}
    unknown = []
    for row in rows:
        label = classify(row, args.level)
        if label is None:
            unknown.append(row)
        else:
            classes.setdefault(label, []).append(row)
    if unknown:
        for row in unknown[:20]:
            print(f"unclassified: {row['slack']:.1f} {row['startpoint']} -> {row['endpoint']}", file=sys.stderr)
        raise SystemExit(f"{len(unknown)} of {len(rows)} endpoints fit no class")

    blocks = read_paths(args.paths)
    for row in rows:
        if row["endpoint"] not in blocks:
            raise SystemExit(f"no expanded path to {row['endpoint']}")
        row["figures"] = path_figures(blocks[row["endpoint"]])

    with open(args.summary) as handle:
        print(handle.read().strip())
    print(f"{len(rows)} failing setup endpoints in {len(classes)} classes")
    print()
    ranked = sorted(classes, key=lambda label: min(row["slack"] for row in classes[label]))
    # Within OCV: endpoints that would pass without the derate on their uncommon clock paths.
    print(f"{'class':28} {'endpoints':>9} {'worst':>7} {'TNS':>9} {'within OCV':>10}")
    for label in ranked + ["all"]:
        members = rows if label == "all" else classes[label]
        slacks = [row["slack"] for row in members]
        within = sum(1 for row in members if row["figures"]["ocv"] is not None
                     and row["slack"] + row["figures"]["ocv"] >= 0)
        print(f"{label:28} {len(slacks):9d} {min(slacks):7.1f} {sum(slacks):9.1f} {within:10d}")

    print()
    print("Worst path of each class, ps. Skew is the capture less the launch clock arrival as timed,")
    print("CRPR the pessimism given back on the common clock path, OCV the derate on the uncommon launch")
    print("and capture clock paths (uncommon, late/early) and nominal the skew without derates.")
    print(f"{'class':28} {'slack':>6} {'clk-Q':>6} {'cells':>5} {'logic':>6} {'wire':>6} {'setup':>6} "
          f"{'launch':>6} {'capt':>6} {'skew':>6} {'CRPR':>5} {'uncommon':>9} {'OCV':>5} {'nominal':>7}")
    details = []
    for label in ranked:
        row = min(classes[label], key=lambda item: item["slack"])
        figures = row["figures"]
        uncommon = "-" if figures["uncommon"] is None else "%.0f/%.0f" % figures["uncommon"]
        nominal = None
        if figures["skew"] is not None:
            nominal = figures["skew"] + figures["crpr"] + figures["ocv"]
        setup = figures["setup"] if figures["setup"] is not None else figures["output_delay"]
        first = figures["clock_to_q"] if figures["clock_to_q"] is not None else figures["input_delay"]
        print(f"{label:28} {row['slack']:6.1f} {show(first):>6} {figures['cells']:5d} "
              f"{figures['cell_delay']:6.1f} {figures['wire_delay']:6.1f} {show(setup):>6} "
              f"{show(figures['launch_clock']):>6} {show(figures['capture_clock']):>6} {show(figures['skew']):>6} "
              f"{show(figures['crpr']):>5} {uncommon:>9} {show(figures['ocv']):>5} {show(nominal):>7}")
        kinds = {}
        for master in figures["masters"]:
            kind = re.sub(r"_ASAP7_75t_(L|SL)$", r"_\1", master or "?")
            kinds[kind] = kinds.get(kind, 0) + 1
        details.append(f"{label}: {row['startpoint']} -> {row['endpoint']}")
        if figures["branch"]:
            details.append(f"    clock paths part after {figures['branch']}")
        if figures["hold_buffers"][0]:
            details.append("    hold buffers %d, %.1f ps" % figures["hold_buffers"])
        details.append("    cells " + ", ".join(f"{count} {kind}" for kind, count in
                                               sorted(kinds.items(), key=lambda item: (-item[1], item[0]))))
    print()
    print("\n".join(details))


if __name__ == "__main__":
    main()
