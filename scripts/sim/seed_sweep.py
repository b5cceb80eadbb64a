#!/usr/bin/env python3
"""Seed sweep of the testbenches' randomized runs, and the design descriptions' own runs, on the RTL
with the RTL-only checks bound in."""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

# RTL-ONLY CHECKS
# Bound into the RTL's modules, which sign-off's benches may not do; taken from the bench's folder.
CHECKS = {
    "fe": ["pair_pipe_check.sv", "ring_probe.sv"],
    "tile": ["pair_pipe_check.sv"],
}

# RANDOMIZED RUNS
# Each run takes the seed as +seed; those marked random also start from a random state drawn from it.
# The longest come first, so that the last runs to finish are short ones.
SWEPT = {
    "fe": [
        ("backpressure", "", False),
        ("credits", "", False),
        ("reset_min", "", True),
        ("near_after_reset", "", True),
        ("reset_clk", "", False),
        ("ring", "", False),
        ("backpressure", "engine_random", False),
        ("reset_short", "", False),
        ("reset_ring", "", False),
        ("ring_header", "", False),
    ],
    "tile": [
        ("backpressure", "", False),
        ("backpressure", "tile_random", False),
        ("short", "tile_random", False),
        ("cfg", "", False),
        ("short", "", False),
        ("short", "", True),
        ("short", "tile_multiplier", False),
    ],
}

RANDOM_START = "+verilator+rand+reset+2 +verilator+seed+{seed}"


def fail(message):
    print(f"seed sweep: FAIL ({message})")
    sys.exit(1)


def file_list(level, rtl, suffix):
    """The design's RTL, with the variant's modules in place of those of the same name, then the
    models, the bench and the RTL-only checks. Returns the list and the files replaced."""
    path = ROOT / "designs" / f"mocoa_{level}{suffix}.json"
    if not path.is_file():
        fail(f"{path.relative_to(ROOT)} is missing")
    design = json.loads(path.read_text())
    replaced = []
    files = []
    for name in design["files"]:
        if rtl != "rtl":
            variant = Path("rtl") / rtl / Path(name).name
            if (ROOT / variant).is_file():
                replaced.append(name)
                name = str(variant)
        files.append(name)
    files += sorted(str(path.relative_to(ROOT)) for path in (ROOT / "models").glob("*.v"))
    bench = Path(design["bench"]["files"][0]).parent
    files += design["bench"]["files"] + [str(bench / name) for name in CHECKS[level]]
    for name in files:
        if not (ROOT / name).is_file():
            fail(f"{name} is missing")
    return files, replaced, design


def build(level, rtl, suffix, command, out, cpus):
    files, replaced, design = file_list(level, rtl, suffix)
    folder = out / f"build_{level}"
    folder.mkdir(parents=True, exist_ok=True)
    listing = folder / "files.f"
    listing.write_text("\n".join(files) + "\n")
    pin = ["taskset", "-c", cpus] if cpus else []
    started = time.time()
    result = subprocess.run(pin + command.split() + [design["bench"]["top"], str(folder), str(listing)],
                            cwd=ROOT, capture_output=True, text=True)
    binary = folder / "obj" / "bench"
    if result.returncode != 0 or not binary.is_file():
        print(result.stdout + result.stderr)
        fail(f"the {level} bench did not build")
    print(f"{level}: bench built in {time.time() - started:.0f} s"
          + (f", with {', '.join(replaced)} from rtl/{rtl}" if replaced else ""))
    return binary, replaced, design


def verdict(returncode, output):
    """pass, or the reason for a failure, and the first error line."""
    lines = output.splitlines()
    errors = [line for line in lines if " ERROR " in f" {line}" or "%Error" in line or "BENCH FAIL" in line]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    first = errors[0].strip() if errors else ""
    if returncode != 0:
        return f"exit {returncode}", first
    if not verdicts:
        return "no verdict", first
    if verdicts[-1] != "BENCH PASS" or errors:
        return "fail", first
    return "pass", first


class Runner:
    def __init__(self, cpus, jobs, timeout):
        self.free = self.cores(cpus)[:jobs] if cpus else [None] * jobs
        self.lock = threading.Lock()
        self.timeout = timeout

    @staticmethod
    def cores(cpus):
        result = []
        for part in cpus.split(","):
            low, _, high = part.partition("-")
            result += list(range(int(low), int(high or low) + 1))
        return result

    def run(self, binary, plusargs, log):
        with self.lock:
            core = self.free.pop()
        pin = ["taskset", "-c", str(core)] if core is not None else []
        started = time.time()
        try:
            result = subprocess.run(pin + [str(binary)] + plusargs, cwd=ROOT, capture_output=True, text=True,
                                    timeout=self.timeout)
            outcome, first = verdict(result.returncode, result.stdout + result.stderr)
            output = result.stdout + result.stderr
        except subprocess.TimeoutExpired as expired:
            outcome, first = "time-out", f"no end after {self.timeout} s"
            output = expired.stdout or ""
            if isinstance(output, bytes):
                output = output.decode(errors="replace")
        finally:
            with self.lock:
                self.free.append(core)
        if outcome != "pass":
            log.write_text(output)
        return outcome, first, time.time() - started


def run_name(test, case):
    return test + (f" case={case}" if case else "")


def sweep(args, builds):
    jobs = []
    for level in args.levels:
        if level not in builds:
            continue
        binary = builds[level][0]
        for seed in range(args.first_seed, args.first_seed + args.seeds):
            for test, case, random_start in SWEPT[level]:
                for period in args.periods:
                    plusargs = [f"+test={test}", f"+seed={seed}"]
                    if case:
                        plusargs.append(f"+case={case}")
                    if random_start:
                        plusargs += RANDOM_START.format(seed=seed).split()
                    plusargs.append(f"+period_ns={period}")
                    name = run_name(test, case) + (" random start" if random_start else "")
                    jobs.append((level, name, period, seed, binary, plusargs))
    return jobs


def design_runs(args, builds):
    jobs = []
    for level in args.levels:
        if level not in builds:
            continue
        binary, _, design = builds[level]
        period = design["clocks"][0]["period_ns"]
        for line in design["bench"]["plusargs"]:
            plusargs = line.split() + [f"+period_ns={period}"]
            seed = re.search(r"\+seed=(\d+)", line)
            jobs.append((level, line, period, int(seed.group(1)) if seed else 0, binary, plusargs))
    return jobs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="the simulator's bench build command")
    parser.add_argument("--rtl", default="rtl", help="rtl, or a folder of rtl/ whose modules replace those of the same name")
    parser.add_argument("--levels", default="fe,tile")
    parser.add_argument("--design-suffix", default="", help="the design description's variant, such as _eco or _fast")
    parser.add_argument("--seeds", type=int, default=200)
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--periods", default="0.7407 0.6667")
    parser.add_argument("--design-runs", action="store_true", help="the design descriptions' runs instead of the sweep")
    parser.add_argument("--cpus", default="", help="cores to run on, such as 9-14")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=900, help="seconds a run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.levels = [level for level in args.levels.replace(",", " ").split()]
    args.periods = [float(period) for period in args.periods.replace(",", " ").split()]
    for level in args.levels:
        if level not in CHECKS:
            fail(f"no level is named {level}")
    if args.rtl != "rtl" and not (ROOT / "rtl" / args.rtl).is_dir():
        fail(f"rtl/{args.rtl} is missing")

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    logs = out / "logs"
    logs.mkdir(exist_ok=True)
    for old in logs.glob("*.log"):
        old.unlink()
    started = time.time()

    # One build a level; a level that the variant leaves as it is is not swept again
    builds = {}
    for level in args.levels:
        binary, replaced, design = build(level, args.rtl, args.design_suffix, args.build, out, args.cpus)
        if args.rtl != "rtl" and not replaced:
            print(f"{level}: rtl/{args.rtl} changes no file of this level, so it is not run")
            continue
        builds[level] = (binary, replaced, design)
    if not builds:
        fail("nothing to run")

    runner = Runner(args.cpus, args.jobs, args.timeout)
    jobs = design_runs(args, builds) if args.design_runs else sweep(args, builds)

    def one(job):
        level, name, period, seed, binary, plusargs = job
        log = logs / (re.sub(r"[^A-Za-z0-9=.]+", "_", f"{level} {name} {period} {seed}") + ".log")
        outcome, first, seconds = runner.run(binary, plusargs, log)
        return level, name, period, seed, outcome, seconds, first

    # RECORD
    # Written as the runs end, so that a sweep cut short keeps what it has done.
    records = []
    step = max(1, len(jobs) // 10)
    with open(out / "records.csv", "w", newline="") as handle, ThreadPoolExecutor(args.jobs) as pool:
        writer = csv.writer(handle)
        writer.writerow(["level", "run", "period_ns", "seed", "verdict", "seconds", "first_error"])
        for record in pool.map(one, jobs):
            records.append(record)
            level, name, period, seed, outcome, seconds, first = record
            writer.writerow([level, name, period, seed, outcome, f"{seconds:.1f}", first])
            handle.flush()
            if outcome != "pass":
                print(f"FAIL  {level} {name} period {period} seed {seed}: {outcome} {first}", flush=True)
            if len(records) % step == 0:
                failed = sum(1 for done in records if done[4] != "pass")
                print(f"{len(records)} of {len(jobs)} runs done, {failed} failed, "
                      f"{(time.time() - started) / 60.0:.0f} min", flush=True)

    summary = []
    groups = {}
    for level, name, period, seed, outcome, seconds, first in records:
        group = groups.setdefault((level, name, period), [0, []])
        group[0] += 1
        if outcome != "pass":
            group[1].append(seed)
    for (level, name, period), (count, failed) in groups.items():
        seeds = " ".join(str(seed) for seed in failed[:20]) + (" ..." if len(failed) > 20 else "")
        summary.append(f"{level:5} {name:40} {period:7} {count - len(failed):4} of {count:4} pass"
                       + (f"; failing seeds {seeds}" if failed else ""))
    failures = sum(1 for record in records if record[4] != "pass")
    minutes = (time.time() - started) / 60.0
    seeds = f"seeds {args.first_seed} to {args.first_seed + args.seeds - 1}" if not args.design_runs else "design runs"
    total = (f"{'PASS' if failures == 0 else 'FAIL'}: {len(records) - failures} of {len(records)} runs pass, "
             f"rtl {args.rtl}, {seeds}, periods {' '.join(str(p) for p in args.periods) if not args.design_runs else 'as designed'}, "
             f"{minutes:.1f} min")
    summary.append(total)
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    print(f"record: {out / 'records.csv'}")
    if not records:
        fail("no run")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
