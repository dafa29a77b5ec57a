#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+\s|\w+)\s*;", re.M)
PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^(SDF|DFF)")
CLOCKS = ("clk", "hclk")
HELD_HIGH = ("scan_en", "test_mode")
FLOP_DELAY_NS = 0.1
SHIFT_PERIOD_NS = 10.0


def net_name(text):
    return text.strip()


def parse(netlist, top):
    text = netlist.read_text()
    match = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(top), text, re.M | re.S)
    if not match:
        sys.exit(f"scan bench: no module {top} in {netlist}")
    body = match.group(1)

    ports = [(kind, net_name(name), int(msb) if msb else None, int(lsb) if lsb else None)
             for kind, msb, lsb, name in PORT.findall(body)]
    instances = []
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        instances.append((master, name, {pin: net_name(net) for pin, net in PIN.findall(pins) if net.strip()}))
    assigns = [(net_name(left), net_name(right)) for left, right in ASSIGN.findall(body)]
    return ports, instances, assigns


# CHAIN TRACE
# From scan_in[k], every path through buffers and inverters must reach exactly one SI pin or one scan_out port.
# A flop's QN also feeds its function, so the search ignores every other load.
def trace(chain, instances, assigns):
    loads = defaultdict(list)
    for index, (master, _name, pins) in enumerate(instances):
        base = CELL.match(master)
        if not base:
            continue
        for pin, net in pins.items():
            if pin in ("A", "SI"):
                loads[net].append((index, pin))
    aliases = defaultdict(list)
    for left, right in assigns:
        aliases[right].append(left)

    net = f"scan_in[{chain}]"
    length = 0
    parity = 0
    visited = set()
    while True:
        found = []
        frontier = [(net, 0)]
        seen = {net}
        while frontier:
            current, inverted = frontier.pop()
            if current.startswith("scan_out["):
                found.append(("port", current, inverted))
            for alias in aliases[current]:
                if alias not in seen:
                    seen.add(alias)
                    frontier.append((alias, inverted))
            for index, pin in loads[current]:
                master, _name, pins = instances[index]
                base = CELL.match(master).group(1)
                if pin == "SI" and FLOP.match(base):
                    found.append(("flop", index, inverted))
                elif pin == "A" and (PASS_THROUGH.match(base) or INVERTING.match(base)):
                    output = pins.get("Y")
                    if output and output not in seen:
                        seen.add(output)
                        frontier.append((output, inverted ^ bool(INVERTING.match(base))))
        if len(found) != 1:
            where = "scan_in" if length == 0 else instances[previous][1]
            kind = "ends" if not found else "branches"
            return None, f"chain {chain} {kind} after {length} flops (at {where}, {len(found)} successors)"
        kind, target, inverted = found[0]
        parity ^= inverted
        if kind == "port":
            if target != f"scan_out[{chain}]":
                return None, f"chain {chain} ends at {target}"
            return (length, parity), None
        if target in visited:
            return None, f"chain {chain} loops at {instances[target][1]}"
        visited.add(target)
        previous = target
        length += 1
        parity ^= 1
        net = instances[target][2].get("QN")
        if net is None:
            return None, f"chain {chain} stops at {instances[target][1]}, whose QN is open"


# CELL MODELS
# The kit ships Verilog for RVT only, so every flavour is renamed to its RVT twin, which has the same function.
# Flops get a wrapper that delays QN, because with zero delay a flop behind a deeper clock branch would take
# the value its neighbour has just shifted out.
def wrappers(kit_sequential, masters):
    text = kit_sequential.read_text()
    modules = {}
    for name, body in re.findall(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S):
        outputs = re.findall(r"^\s*output\s+([\w\s,]+);", body, re.M)
        inputs = re.findall(r"^\s*input\s+([\w\s,]+);", body, re.M)
        modules[name] = ([p.strip() for group in outputs for p in group.split(",")],
                         [p.strip() for group in inputs for p in group.split(",")])
    lines = ["`timescale 1ns/1ps", ""]
    for master in sorted(masters):
        if master not in modules:
            sys.exit(f"scan bench: no kit model for {master}")
        outputs, inputs = modules[master]
        declarations = [f"output {p}" for p in outputs] + [f"input {p}" for p in inputs]
        lines.append(f"module {master}_delayed ({', '.join(declarations)});")
        lines += [f"  wire {p}_cell;" for p in outputs]
        connections = [f".{p}({p}_cell)" for p in outputs] + [f".{p}({p})" for p in inputs]
        lines.append(f"  {master} model ({', '.join(connections)});")
        lines += [f"  assign #{FLOP_DELAY_NS} {p} = {p}_cell;" for p in outputs]
        lines.append("endmodule")
        lines.append("")
    return "\n".join(lines)


def rename(netlist_text):
    flops = set()

    def replace(match):
        base, _flavour = match.group(1), match.group(2)
        if FLOP.match(base):
            flops.add(f"{base}_ASAP7_75t_R")
            return f"{base}_ASAP7_75t_R_delayed"
        return f"{base}_ASAP7_75t_R"

    renamed = re.sub(r"\b([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL)\b", replace, netlist_text)
    return renamed, flops


# BLACK BOXES
# At the top, a partition is a macro whose own chains are checked at its level, so it only needs ports here.
# Every pin becomes an input: the partition's outputs float, which shift mode never reads into a chain.
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
MODELLED = ("fakeram7_64x256", "fakeram7_256x32")


def black_boxes(netlist_text, instances):
    defined = set(re.findall(r"^\s*module\s+(\w+)", netlist_text, re.M))
    pins = {}
    for master, _name, _pins in instances:
        if not (CELL.match(master) or master in MODELLED or master in defined):
            pins.setdefault(master, {})
    for master, body in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\((.*?)\);", netlist_text, re.M | re.S):
        if master not in pins:
            continue
        for pin, net in CONNECTION.findall(body):
            width = net.count(",") + 1 if net.startswith("{") else 1
            pins[master][pin] = max(width, pins[master].get(pin, 1))
    lines = []
    for master, ports in sorted(pins.items()):
        declarations = [f"input [{width - 1}:0] {pin}" for pin, width in sorted(ports.items())]
        lines.append(f"module {master} ({', '.join(declarations)});")
        lines.append("endmodule")
        lines.append("")
    return "\n".join(lines), sorted(pins)


# BENCH
def bench(top, ports, chains):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    for kind, name, msb, lsb in ports:
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f"  {'logic' if kind == 'input' else 'wire '} {width}{name};")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for _kind, name, _msb, _lsb in ports))
    lines.append("  );")
    lines.append("")

    count = len(chains)
    longest = max(length for _chain, length, _parity in chains)
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int LONGEST = {longest};")
    lines.append(f"  localparam int PATTERN = 2 * LONGEST + 68;")
    lines.append(f"  int          port [CHAINS] = '{{{', '.join(str(c) for c, _l, _p in chains)}}};")
    lines.append(f"  int          length [CHAINS] = '{{{', '.join(str(l) for _c, l, _p in chains)}}};")
    lines.append(f"  bit          parity [CHAINS] = '{{{', '.join(str(p) for _c, _l, p in chains)}}};")
    lines.append("  bit          pattern [CHAINS][PATTERN];")
    lines.append("  int          mismatches [CHAINS];")
    lines.append("  int          unknowns [CHAINS];")
    lines.append("  int          checked [CHAINS];")
    lines.append("")

    clocks = [name for _kind, name, _msb, _lsb in ports if name in CLOCKS]
    lines.append("  // CLOCKS AND HELD INPUTS")
    lines.append("  logic shift_clock = 1'b0;")
    lines.append(f"  always #{SHIFT_PERIOD_NS / 2} shift_clock = ~shift_clock;")
    for name in clocks:
        lines.append(f"  assign {name} = shift_clock;")
    lines.append("  initial begin")
    for kind, name, _msb, _lsb in ports:
        if kind != "input" or name in clocks:
            continue
        value = "'1" if name in HELD_HIGH else "'0"
        lines.append(f"    {name} = {value};")
    lines.append("  end")
    lines.append("")

    lines.append("""  // PATTERNS
  // A walking one through zeros and a walking zero through ones, each longer than the chain, then 64
  // pseudo-random bits that differ between chains.
  initial begin
    logic [15:0] lfsr;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr = 16'hACE1 ^ (16'h1357 * (c + 1));
      for (int i = 0; i < PATTERN; i++) begin
        if (i <= LONGEST)
          pattern[c][i] = (i == 0);
        else if (i <= 2 * LONGEST + 3)
          pattern[c][i] = (i != LONGEST + 1);
        else begin
          pattern[c][i] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  end

  // SHIFT AND COMPARE
  // The bit driven before edge i reaches scan_out after edge i + length - 1, inverted once per SDFH and
  // per inverter on the way.
  initial begin
    logic expected;
    logic seen;
    int total;
    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      mismatches[c] = 0;
      unknowns[c] = 0;
      checked[c] = 0;
    end
    for (int cycle = 0; cycle < PATTERN + LONGEST; cycle++) begin
      @(negedge shift_clock);
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c] && cycle - length[c] < PATTERN) begin
          expected = pattern[c][cycle - length[c]] ^ parity[c];
          seen = scan_out[port[c]];
          checked[c]++;
          if (seen !== 1'b0 && seen !== 1'b1)
            unknowns[c]++;
          else if (seen !== expected)
            mismatches[c]++;
          if ((seen !== expected) && (mismatches[c] + unknowns[c] <= 5))
            $display("chain %0d: bit %0d of the pattern came out %b, expected %b", port[c],
                     cycle - length[c], seen, expected);
        end
        scan_in[port[c]] = (cycle < PATTERN) ? pattern[c][cycle] : 1'b0;
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      $display("SCAN chain %0d: %0d flops, %0s, %0d bits checked, %0d wrong, %0d unknown", port[c], length[c],
               parity[c] ? "inverting" : "non-inverting", checked[c], mismatches[c], unknowns[c]);
      total += mismatches[c] + unknowns[c];
      if (checked[c] != PATTERN)
        total++;
    end
    if (total == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule""")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="scan_in bits, e.g. 20,21,22,23")
    parser.add_argument("--kit-sequential", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    ports, instances, assigns = parse(args.netlist, args.top)
    names = {name for _kind, name, _msb, _lsb in ports}
    for needed in ("scan_in", "scan_out", "scan_en"):
        if needed not in names:
            sys.exit(f"scan bench: {args.top} has no port {needed}")

    chains = []
    failures = []
    for chain in (int(c) for c in args.chains.split(",")):
        result, error = trace(chain, instances, assigns)
        if error:
            failures.append(error)
            continue
        length, parity = result
        if length == 0:
            failures.append(f"chain {chain} holds no flop")
            continue
        chains.append((chain, length, parity))
        print(f"scan bench: chain {chain} traced, {length} flops, {'inverting' if parity else 'non-inverting'}")
    for failure in failures:
        print(f"scan bench: {failure}")
    if failures:
        sys.exit(1)

    args.out.mkdir(parents=True, exist_ok=True)
    renamed, flops = rename(args.netlist.read_text())
    (args.out / "netlist_rvt.v").write_text(renamed)
    (args.out / "flop_wrappers.v").write_text(wrappers(args.kit_sequential, flops))
    boxes, masters = black_boxes(renamed, instances)
    (args.out / "black_boxes.v").write_text(boxes)
    for master in masters:
        print(f"scan bench: {master} is a black box here")
    (args.out / "scan_shift_tb.sv").write_text(bench(args.top, ports, chains))


if __name__ == "__main__":
    main()
