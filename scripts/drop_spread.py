#!/usr/bin/env python3
"""Static drop of the top's supply nets with each hardened tile's current spread over its pins.

Sign-off's drop solver draws a hardened block's whole current at one node of each of its supply
pin shapes. The tile's supply pins are M6 straps across its full width, so each tile's 72 mW is
drawn on its vertical centre line. This check runs the same solver (OpenROAD's
analyze_power_grid) on the same layout, powers and feed points, once with the tile's abstract as
it is ("lumped", which should read close to sign-off's figure) and once with the tile's M6 pins
cut at the pitch of the top's M7 straps ("spread"), which draws the current where the top feeds
the tile. The spread figure is judged against the limit; both are reported.

Resistances are the kit's: per square, the platform's per-micron values (setRC.tcl) times each
layer's minimum width from the technology LEF; vias per cut from setRC.tcl, V9 as V8. M8 and M9,
which setRC.tcl leaves out, take sign-off's 0.40 ohm per square (--upper-ohms), which is higher
than the extraction rules' 0.34 and 0.36, so that this check is not kinder than sign-off.

Exit status: 0 when the spread drop of every net is within the limit, 1 when one is over, 2 when
an input is missing or a result can't be read.
"""
import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)


class Fatal(Exception):
    pass


def kit_resistances(platform, tech_lef, upper_ohms):
    widths = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["WIDTH"] and layer and layer not in widths:
            widths[layer] = float(words[1])
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
    ohms = {}
    for line in open(os.path.join(platform, "setRC.tcl")):
        m = re.match(r"\s*set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+(\S+)", line)
        if m:
            ohms[m.group(1)] = float(m.group(2)) * 1000.0 * widths[m.group(1)]
        m = re.match(r"\s*set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)", line)
        if m:
            ohms[m.group(1)] = float(m.group(2)) * 1000.0
    for name in ("M8", "M9"):
        if name not in ohms:
            ohms[name] = upper_ohms
    if "V9" not in ohms:
        ohms["V9"] = ohms["V8"]
    for name in [f"M{i}" for i in range(1, 10)] + [f"V{i}" for i in range(1, 10)]:
        if name not in ohms:
            raise Fatal(f"no resistance for {name}")
    return ohms


def power_sources(config_file):
    sources = {}
    pending = [config_file]
    seen = set()
    while pending:
        path = pending.pop(0)
        if os.path.abspath(path) in seen:
            continue
        seen.add(os.path.abspath(path))
        config = tomllib.load(open(path, "rb"))
        for net, points in config.get("power", {}).get("sources", {}).items():
            if net in sources:
                raise Fatal(f"{path}: the sources of {net} are given twice")
            sources[net] = points
        included = config.get("include", [])
        if isinstance(included, str):
            included = [included]
        pending += [os.path.join(ROOT, name) for name in included]
    if not sources:
        raise Fatal(f"no [power] sources in {config_file} or its includes")
    return sources


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--limits", required=True, help="its limits file (macro powers, drop limit)")
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv of the top")
    parser.add_argument("--block-report", required=True, help="the tile's sign-off report.json")
    parser.add_argument("--block", required=True, help="the block's master name")
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lefs", nargs="+", required=True, help="cell and SRAM LEFs")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--pitch", type=float, required=True, help="piece length of the block's pins, um")
    parser.add_argument("--half", type=float, default=1.0, help="half size of a feed point, um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit-pct", type=float, help="overrides the limits file")
    parser.add_argument("--upper-ohms", type=float, default=0.40, help="M8 and M9, ohms per square")
    parser.add_argument("--nets", nargs="+", help="only these nets (default: every net with sources)")
    parser.add_argument("--kinds", nargs="+", choices=["lumped", "spread"], default=["lumped", "spread"])
    parser.add_argument("--sources-limit", type=int,
                        help="keep only the first N feed points of each net (a bad input, to see the check fail)")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    try:
        limits = tomllib.load(open(args.limits, "rb"))
        limit = args.limit_pct if args.limit_pct is not None else limits["limits"]["ir_drop_pct"]
        macro_mw = dict(limits.get("power", {}).get("macro_mw", {}))
        block = json.load(open(args.block_report))
        macro_mw[args.block] = float(block["figures"]["power_mw"])
        sources = power_sources(args.config)

        powers = os.path.join(args.out, "power.txt")
        count = 0
        with open(args.power) as tsv, open(powers, "w") as out:
            reader = csv.DictReader(tsv, delimiter="\t")
            for row in reader:
                watts = float(row["total_w"]) + macro_mw.get(row["cell"], 0.0) / 1000.0
                if watts > 0.0:
                    out.write(f"{row['instance']} {watts!r}\n")
                    count += 1
        if count == 0:
            raise Fatal("no instance power")

        split_lef = os.path.join(args.out, f"{args.block}_split.lef")
        subprocess.run([sys.executable, os.path.join(HERE, "split_block_pins.py"), args.block_lef,
                        "--pins", *sources.keys(), "--layer", "M6", "--length", str(args.pitch),
                        "-o", split_lef], check=True)
        ohms = kit_resistances(args.platform, args.tech_lef, args.upper_ohms)
    except (Fatal, KeyError, OSError, subprocess.CalledProcessError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    results = []
    for net, points in sources.items():
        if args.nets and net not in args.nets:
            continue
        if args.sources_limit:
            points = points[:args.sources_limit]
        src = os.path.join(args.out, f"{net}.sources.txt")
        with open(src, "w") as out:
            for layer, x, y in points:
                out.write(f"{layer} {x} {y} {args.half}\n")
        level = 0.0 if net == "VSS" else args.volts    # the net's own level, for its pins' drop
        for kind, block_lef in (("lumped", args.block_lef), ("spread", split_lef)):
            if kind not in args.kinds:
                continue
            folder = os.path.join(args.out, f"{net}_{kind}")
            os.makedirs(folder, exist_ok=True)
            env = dict(os.environ,
                       DROP_TECH_LEF=args.tech_lef, DROP_LEFS=" ".join(args.lefs + [block_lef]),
                       DROP_DEF=args.def_file, DROP_NET=net, DROP_VOLTS=str(args.volts),
                       DROP_POWER=powers, DROP_SOURCES=src, DROP_OUT=folder,
                       DROP_OHMS=" ".join(f"{k} {v!r}" for k, v in ohms.items()))
            log = os.path.join(folder, "drop.log")
            with open(log, "w") as handle:
                run = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "4",
                                      os.path.join(HERE, "drop_spread.tcl")],
                                     stdout=handle, stderr=subprocess.STDOUT, env=env)
            text = open(log).read()
            drop = re.search(r"Worstcase IR drop:\s*(\S+)\s*V", text)
            if run.returncode != 0 or "drop: finished" not in text or not drop:
                print(f"error: the solver did not finish for {net} ({kind}); see {log}", file=sys.stderr)
                return 2
            drop_v = float(drop.group(1))
            try:
                worst = worst_pin(os.path.join(folder, f"{net}.voltage.csv"), level, net)
            except (Fatal, OSError, KeyError, ValueError) as error:
                print(f"error: {error}", file=sys.stderr)
                return 2
            results.append((net, kind, drop_v, 100.0 * drop_v / args.volts, worst))

    failed = False
    lines = [f"static drop, {args.def_file}, limit {limit}% of {args.volts} V",
             f"{'net':4} {'tile current':12} {'drop mV':>8} {'drop %':>7}  worst pin"]
    for net, kind, drop_v, pct, worst in results:
        lines.append(f"{net:4} {kind:12} {drop_v * 1000:8.2f} {pct:7.2f}  {worst}")
        if kind == "spread" and pct > limit:
            failed = True
    if not any(kind == "spread" for _, kind, _, _, _ in results):
        print("error: no spread drop was computed", file=sys.stderr)
        return 2
    lines.append("over the limit" if failed else "within the limit")
    report = os.path.join(args.out, "drop.txt")
    open(report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


def worst_pin(path, volts, net):
    worst = None
    with open(path) as handle:
        for row in csv.DictReader(handle):
            drop = abs(float(row["Voltage"]) - volts)
            if worst is None or drop > worst[0]:
                worst = (drop, f"{row['Instance']} ({float(row['X location']):.1f}, {float(row['Y location']):.1f})")
    if worst is None:
        raise Fatal(f"no pin voltages for {net}")
    return worst[1]


if __name__ == "__main__":
    sys.exit(main())
