#!/usr/bin/env python3
import argparse
import gzip
import re
import subprocess
import sys
from pathlib import Path

SHIFT_PERIOD_NS = 5.0
EXTRA_CYCLES = 256
CHAIN_LINE = re.compile(r"chain (\d+) length (\d+) inverted ([01]) clock (\S+) scan_in (\S+) scan_out (\S+)"
                        r"(?: segment (\d+))?$")
PORT_BIT = re.compile(r"(\w+)\[(\d+)\]$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", re.MULTILINE)
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule", "inout", "reg"}


class Chain:
    def __init__(self, number, length, inverted, clock, scan_in, scan_out, segment=0):
        self.number = number
        self.length = length
        self.inverted = inverted
        self.clock = clock
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.segment = segment  # flops of the level joined to a block chain, counted in length


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = CHAIN_LINE.match(line)
        if not match:
            raise SystemExit("%s: cannot read line: %s" % (path, line))
        number, length, inverted, clock, scan_in, scan_out, segment = match.groups()
        for port in (scan_in, scan_out):
            if not PORT_BIT.match(port):
                raise SystemExit("%s: port %s is not a bit of a bus" % (path, port))
        chains.append(Chain(int(number), int(length), int(inverted), clock, scan_in, scan_out, int(segment or 0)))
    if not chains:
        raise SystemExit("%s holds no chain" % path)
    return chains


def module_text(netlist, name):
    text = Path(netlist).read_text()
    start = re.search(r"^module\s+%s\b" % re.escape(name), text, re.MULTILINE)
    if not start:
        raise SystemExit("%s has no module %s" % (netlist, name))
    end = text.find("endmodule", start.start())
    return text[start.start():end]


def module_ports(body):
    ports = {}
    header_end = body.find(";")
    for direction, high, low, name in DECLARATION.findall(body):
        width = int(high) - int(low) + 1 if high else 1
        ports[name] = (direction, width)
    if not ports:
        raise SystemExit("no ports found after %s" % body[:header_end])
    return ports


def cell_types(body):
    return {name for name in INSTANCE.findall(body) if name not in KEYWORDS}


# LIBERTY CELL MODELS

def liberty_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return Path(path).read_text()


def group_body(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[text.index("{", start) + 1:position]
    raise SystemExit("unbalanced Liberty group")


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def expression(function):
    if "'" in function:
        raise SystemExit("postfix negation in Liberty function %s" % function)
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def cell_model(name, body):
    pins = []
    for match in re.finditer(r"\bpin\s*\(\s*(\w+)\s*\)", body):
        pin_body = group_body(body, match.start())
        direction = attribute(pin_body, "direction")
        if direction in ("input", "output"):
            pins.append((match.group(1), direction, attribute(pin_body, "function")))
    names = [pin for pin, _, _ in pins]
    lines = ["module %s (%s);" % (name, ", ".join(names))]
    for pin, direction, _ in pins:
        lines.append("  %s %s;" % ("output" if direction == "output" else "input", pin))

    if "clock_gating_integrated_cell" in body:
        # Latch open while CLK is low, so the enable and the test enable hold over the high phase.
        lines += ["  reg enabled;",
                  "  always_latch if (!CLK) enabled = ENA | SE;",
                  "  assign GCLK = CLK & enabled;"]
    else:
        flop = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", body)
        latch = re.search(r"\blatch\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", body)
        if flop:
            state, inverse = flop.groups()
            ff_body = group_body(body, flop.start())
            clock = attribute(ff_body, "clocked_on")
            edge = "negedge" if clock.startswith("!") else "posedge"
            clock = clock.lstrip("!")
            clear = attribute(ff_body, "clear")
            preset = attribute(ff_body, "preset")
            lines += ["  reg %s;" % state, "  wire %s = ~%s;" % (inverse, state)]
            events = ["%s %s" % (edge, clock)]
            if clear:
                lines.append("  wire clear_now = %s;" % expression(clear))
                events.append("posedge clear_now")
            if preset:
                lines.append("  wire preset_now = %s;" % expression(preset))
                events.append("posedge preset_now")
            lines.append("  always @(%s)" % " or ".join(events))
            step = "    "
            if clear:
                lines.append("%sif (clear_now) %s <= 1'b0; else" % (step, state))
            if preset:
                lines.append("%sif (preset_now) %s <= 1'b1; else" % (step, state))
            lines.append("%s%s <= %s;" % (step, state, expression(attribute(ff_body, "next_state"))))
        elif latch:
            state, inverse = latch.groups()
            latch_body = group_body(body, latch.start())
            lines += ["  reg %s;" % state, "  wire %s = ~%s;" % (inverse, state),
                      "  always_latch if (%s) %s = %s;" % (expression(attribute(latch_body, "enable")), state,
                                                         expression(attribute(latch_body, "data_in")))]
        for pin, direction, function in pins:
            if direction == "output":
                if not function:
                    raise SystemExit("cell %s pin %s has no function" % (name, pin))
                lines.append("  assign %s = %s;" % (pin, expression(function)))
    lines.append("endmodule")
    return "\n".join(lines)


def write_cell_models(libs, wanted, path):
    models = {}
    for lib in libs:
        text = liberty_text(lib)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            name = match.group(1)
            if name in wanted and name not in models:
                models[name] = cell_model(name, group_body(text, match.start()))
    missing = wanted - set(models)
    if missing:
        raise SystemExit("no Liberty cell for %s" % ", ".join(sorted(missing)))
    Path(path).write_text("\n\n".join(models[name] for name in sorted(models)) + "\n")


# HARDENED BLOCK STAND-IN

def write_block_stub(name, ports, chains, path):
    """Scan chains of a hardened block as plain shift registers of their stated lengths."""
    lines = ["module %s (%s);" % (name, ", ".join(ports))]
    for port, (direction, width) in ports.items():
        lines.append("  %s %s%s;" % (direction, "[%d:0] " % (width - 1) if width > 1 else "", port))
    for port, (direction, width) in ports.items():
        if direction == "output" and port != "scan_out":
            lines.append("  assign %s = %d'd0;" % (port, width))
    for chain in chains:
        bus_in, bit_in = PORT_BIT.match(chain.scan_in).groups()
        bus_out, bit_out = PORT_BIT.match(chain.scan_out).groups()
        lines += ["  reg [%d:0] chain%d;" % (chain.length - 1, chain.number),
                  "  always @(posedge %s) if (scan_en) chain%d <= {chain%d, %s[%s]};" % (
                      chain.clock, chain.number, chain.number, bus_in, bit_in)
                  if chain.length > 1 else
                  "  always @(posedge %s) if (scan_en) chain%d <= %s[%s];" % (chain.clock, chain.number, bus_in, bit_in),
                  "  assign %s[%s] = chain%d[%d] ^ 1'b%d;" % (bus_out, bit_out, chain.number, chain.length - 1,
                                                            chain.inverted)]
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# TESTBENCH

def write_bench(top, ports, chains, clocks, path):
    longest = max(chain.length for chain in chains)
    cycles = longest + EXTRA_CYCLES
    held = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "ring_rst_n": 1}
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", "",
             "  localparam int CHAINS = %d;" % len(chains),
             "  localparam int CYCLES = %d;" % cycles,
             "  localparam int LENGTH [CHAINS] = '{%s};" % ", ".join(str(c.length) for c in chains),
             "  localparam int NUMBER [CHAINS] = '{%s};" % ", ".join(str(c.number) for c in chains),
             "  localparam bit INVERTED [CHAINS] = '{%s};" % ", ".join(str(c.inverted) for c in chains),
             "",
             "  logic shift_clk = 0;"]
    for port, (direction, width) in ports.items():
        lines.append("  %s %s%s;" % ("logic" if direction == "input" else "wire",
                                     "[%d:0] " % (width - 1) if width > 1 else "", port))
    lines.append("")
    lines.append("  %s dut (%s);" % (top, ", ".join(".%s(%s)" % (p, p) for p in ports)))
    lines.append("")
    for port, (direction, width) in ports.items():
        if direction != "input":
            continue
        if port in clocks:
            lines.append("  assign %s = shift_clk;" % port)
        elif port not in ("scan_in",):
            lines.append("  initial %s = %d'd%d;" % (port, width, held.get(port, 0)))
    lines.append("  initial scan_in = '0;")
    lines += [
        "",
        "  always #%.3f shift_clk = !shift_clk;" % (SHIFT_PERIOD_NS / 2.0),
        "",
        "  bit history [CHAINS][CYCLES];",
        "  int compared [CHAINS];",
        "  int wrong [CHAINS];",
        "  int cycle = 0;",
        "",
        "  // Inputs change and outputs are sampled at the falling edge.",
        "  always @(negedge shift_clk) begin",
        "    bit expected;",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      if (cycle >= LENGTH[c]) begin",
        "        expected = history[c][cycle - LENGTH[c]] ^ INVERTED[c];",
        "        compared[c]++;",
        "        if (scan_out[NUMBER[c]] !== expected) begin",
        "          if (wrong[c] < 3) $display(\"SCAN chain %0d cycle %0d: scan_out %b, expected %b\", NUMBER[c], cycle,",
        "                                     scan_out[NUMBER[c]], expected);",
        "          wrong[c]++;",
        "        end",
        "      end",
        "      history[c][cycle] = $urandom_range(0, 1);",
        "      scan_in[NUMBER[c]] = history[c][cycle];",
        "    end",
        "    cycle++;",
        "    if (cycle == CYCLES) begin",
        "      int failed = 0;",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        $display(\"SCAN chain %0d length %0d inverted %0d: %0d of %0d bits wrong\", NUMBER[c], LENGTH[c],",
        "                 INVERTED[c], wrong[c], compared[c]);",
        "        if (wrong[c] > 0 || compared[c] < %d) failed++;" % EXTRA_CYCLES,
        "      end",
        "      if (failed == 0) $display(\"SCAN PASS\");",
        "      else $display(\"SCAN FAIL (%0d chains)\", failed);",
        "      $finish;",
        "    end",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--libs", required=True, help="Liberty files, separated by spaces")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--block", help="a hardened block inside the netlist")
    parser.add_argument("--block-netlist")
    parser.add_argument("--block-chains")
    parser.add_argument("--block-chain-base", type=int, nargs="*", default=[],
                        help="top chain number of each instance's chain 0")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    body = module_text(args.netlist, args.top)
    ports = module_ports(body)
    chains = read_chains(args.chains)
    clocks = sorted({chain.clock for chain in chains} | ({"clk"} & set(ports)))
    wanted = {cell for cell in cell_types(body) if "ASAP7" in cell}
    sources = [str(out / "cells.v")] + args.models

    # Chains that run through a hardened block take its stated lengths and polarities.
    if args.block:
        block_body = module_text(args.block_netlist, args.block)
        block_ports = module_ports(block_body)
        block_chains = read_chains(args.block_chains)
        write_block_stub(args.block, block_ports, block_chains, out / "block_stub.v")
        sources.append(str(out / "block_stub.v"))
        for base in args.block_chain_base:
            for chain in block_chains:
                bus_in, bit_in = PORT_BIT.match(chain.scan_in).groups()
                bus_out, bit_out = PORT_BIT.match(chain.scan_out).groups()
                number = base + int(bit_in)
                through = Chain(number, chain.length, chain.inverted, chain.clock,
                                "%s[%d]" % (bus_in, number), "%s[%d]" % (bus_out, base + int(bit_out)))
                # The top's chains file may list the chains through the block already; it must
                # then state the block's length and polarity. A chain with a segment of the top's
                # flops joined to the block chain is as long as both together, and the simulation
                # checks its polarity.
                listed = [c for c in chains if c.number == number]
                if listed:
                    if listed[0].segment:
                        if listed[0].length != listed[0].segment + through.length:
                            raise SystemExit("chain %d: the top's file gives length %d with a segment of %d; "
                                             "the block's chain has %d" % (number, listed[0].length,
                                                                           listed[0].segment, through.length))
                    elif (listed[0].length, listed[0].inverted) != (through.length, through.inverted):
                        raise SystemExit("chain %d: the top's file gives length %d, inverted %d; the block's %d, %d"
                                         % (number, listed[0].length, listed[0].inverted,
                                            through.length, through.inverted))
                    continue
                chains.append(through)
    numbers = [chain.number for chain in chains]
    if len(set(numbers)) != len(numbers):
        raise SystemExit("a chain number appears twice")
    for chain in chains:
        if PORT_BIT.match(chain.scan_in).group(2) != str(chain.number) or \
                PORT_BIT.match(chain.scan_out).group(2) != str(chain.number):
            raise SystemExit("chain %d does not run from scan_in[%d] to scan_out[%d]" % ((chain.number,) * 3))
    chains.sort(key=lambda chain: chain.number)
    width = ports.get("scan_in", (None, 0))[1]
    if len(chains) != width:
        raise SystemExit("%d chains for %d scan inputs" % (len(chains), width))

    write_cell_models(args.libs.split(), wanted, out / "cells.v")
    write_bench(args.top, ports, chains, clocks, out / "scan_shift_tb.sv")

    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-j", "4", "--x-initial", "unique",
             "--x-assign", "unique", "--Mdir", str(out / "obj"), "--top-module", "scan_shift_tb",
             "-o", "scan_shift"] + sources + [args.netlist, str(out / "scan_shift_tb.sv")]
    with open(out / "build.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print("scan shift of %s: FAIL (build, %s)" % (args.top, out / "build.log"))
            return 1
    run = [str(out / "obj" / "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+%d" % args.seed]
    result = subprocess.run(run, capture_output=True, text=True)
    (out / "run.log").write_text(result.stdout + result.stderr)
    report = [line for line in result.stdout.splitlines() if line.startswith("SCAN")]
    print("\n".join(report))
    if result.returncode != 0 or "SCAN PASS" not in report:
        print("scan shift of %s: FAIL (%s)" % (args.top, out / "run.log"))
        return 1
    print("scan shift of %s: PASS, %d chains" % (args.top, len(chains)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
