#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : scan shift bench and its chain check
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")
MODULE = re.compile(r"^\s*module\s+(\S+?)\s*[(;]")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
MODEL_MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.MULTILINE)
FLOP_CELL = re.compile(r"^(DFF|SDF|ASYNC_DFF)")

# Extra cycles beyond the longest chain, before and after the pattern starts
FLUSH_MARGIN   = 64
PATTERN_MARGIN = 256


class InputError(Exception):
    pass


# ------------------------------------------------ netlist
class Netlist:
    def __init__(self):
        self.ports = {}
        self.cells = {}
        self.instances = {}

    def read(self, path):
        if not path.is_file():
            raise InputError(f"no netlist {path}")
        module = None
        with path.open() as stream:
            for line in stream:
                found = MODULE.match(line)
                if found:
                    module = found.group(1)
                    self.ports[module] = []
                    self.instances[module] = {}
                    continue
                if module is None:
                    continue
                found = PORT.match(line)
                if found:
                    direction, msb, lsb, name = found.groups()
                    width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 0
                    self.ports[module].append((direction, name, width))
                    continue
                found = INSTANCE.match(line)
                if found and found.group(1) not in KEYWORDS:
                    cell, name = found.groups()
                    self.cells[cell] = self.cells.get(cell, 0) + 1
                    self.instances[module][name.lstrip("\\")] = cell


# ------------------------------------------------ chain files
def read_chain_file(path):
    if not path.is_file():
        raise InputError(f"no chain file {path}")
    chains = {}
    with path.open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["chain", "position", "kind", "instance", "pin"]:
            raise InputError(f"{path}: unknown header {' '.join(header)}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise InputError(f"{path} line {number}: {len(fields)} fields, not 5")
            chain, position, kind, instance, pin = fields
            if kind not in ("flop", "block"):
                raise InputError(f"{path} line {number}: unknown kind {kind}")
            elements = chains.setdefault(int(chain), [])
            if int(position) != len(elements):
                raise InputError(f"{path} line {number}: position {position} out of order")
            elements.append((kind, instance.replace("\\", ""), pin))
    if not chains:
        raise InputError(f"{path} lists no chain")
    return chains


# A block chain counts as its own chain of the block's module, so that the
# length and the polarity of the whole follow from the flip-flops alone.
def chain_length(module, chain, chain_files, netlist, trail=()):
    if module not in chain_files:
        raise InputError(f"no chain file for module {module}")
    chains = chain_files[module]
    if chain not in chains:
        raise InputError(f"module {module} has no chain {chain}")
    if (module, chain) in trail:
        raise InputError(f"chain {chain} of {module} contains itself")
    flops = 0
    blocks = 0
    length = 0
    for kind, instance, pin in chains[chain]:
        cell = netlist.instances.get(module, {}).get(instance)
        if cell is None:
            raise InputError(f"{module} has no instance {instance}")
        if kind == "flop":
            flops += 1
            length += 1
        else:
            blocks += 1
            length += chain_length(cell, int(pin), chain_files, netlist, trail + ((module, chain),))[2]
    return flops, blocks, length


# Every flip-flop of a module with a chain file must be on one of its chains.
def unchained_flops(module, chains, netlist, unscanned):
    chained = {instance for elements in chains.values() for kind, instance, _ in elements if kind == "flop"}
    return sorted(name for name, cell in netlist.instances.get(module, {}).items()
                  if FLOP_CELL.match(cell) and name not in chained
                  and not any(fnmatch.fnmatchcase(name, pattern) for pattern in unscanned))


# ------------------------------------------------ cell models
# The Liberty models leave out the clock gates, and the tap cells have no
# view at all. Every clock gate takes the function of the one hand model.
def extra_models(netlist, model_files, gate_model):
    known = set()
    for path in model_files:
        if not path.is_file():
            raise InputError(f"no model file {path}")
        known.update(MODEL_MODULE.findall(path.read_text()))
    known.update(netlist.ports)

    lines = []
    missing = []
    for cell in sorted(netlist.cells):
        if cell in known:
            continue
        if cell.startswith("ICG"):
            lines += [f"module {cell} (input ENA, input SE, input CLK, output GCLK);",
                      f"  {gate_model} gate (.ENA(ENA), .SE(SE), .CLK(CLK), .GCLK(GCLK));",
                      "endmodule", ""]
        elif cell.startswith("TAPCELL") or cell.startswith("FILLER") or cell.startswith("DECAP"):
            lines += [f"module {cell} ();", "endmodule", ""]
        else:
            missing.append(cell)
    if missing:
        raise InputError(f"no model for {len(missing)} cells: {' '.join(missing[:10])}")
    return "\n".join(lines)


# ------------------------------------------------ bench
def write_bench(path, top, ports, clocks, highs, scan_in, scan_out, chains, flush, pattern):
    width = {name: size for direction, name, size in ports}
    for name in [scan_in, scan_out] + clocks + highs:
        if name not in width:
            raise InputError(f"{top} has no port {name}")
    if width[scan_in] != chains or width[scan_out] != chains:
        raise InputError(f"{top} has {width[scan_in]} scan inputs and {width[scan_out]} "
                         f"scan outputs for {chains} chains")

    connections = []
    for direction, name, size in ports:
        if name in clocks:
            value = name
        elif name == scan_in or name == scan_out:
            value = name
        elif name in highs:
            value = "1'b1"
        elif direction == "input":
            value = f"{max(size, 1)}'d0"
        else:
            value = ""
        connections.append(f"    .{name:<16} ({value})")

    clock_lines = [f"  logic {name} = 1'b0;" for name in clocks]
    toggle_lines = [f"  always #5 {name} = ~{name};" for name in clocks]

    text = f"""`timescale 1ns/1ps

module scan_shift_bench;

  localparam int Chains        = {chains};
  localparam int FlushCycles   = {flush};
  localparam int PatternCycles = {pattern};

{chr(10).join(clock_lines)}
  logic [Chains-1:0] {scan_in} = '0;
  wire  [Chains-1:0] {scan_out};
  logic [31:0]       state [Chains];
  string             capture_path;
  int                capture;

  // ------------------------------------------------ shift clocks
{chr(10).join(toggle_lines)}

  {top} dut (
{("," + chr(10)).join(connections)}
  );

  // ------------------------------------------------ pattern
  // Each chain has its own xorshift sequence, so that a short between two
  // chains shows as a mismatch on both.
  function automatic logic [31:0] next_state(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // ------------------------------------------------ shift and capture
  // The inputs change on the falling edge, and the outputs are taken 1 ns
  // before the next rising edge.
  initial begin
    if (!$value$plusargs("capture=%s", capture_path)) begin
      capture_path = "capture.txt";
    end
    capture = $fopen(capture_path, "w");
    $fwrite(capture, "flush %0d pattern %0d chains %0d\\n", FlushCycles, PatternCycles, Chains);
    for (int k = 0; k < Chains; k++) begin
      state[k] = 32'h9e3779b9 ^ (32'h01000193 * (k + 1));
    end

    for (int cycle = 0; cycle < FlushCycles + PatternCycles; cycle++) begin
      @(negedge {clocks[0]});
      for (int k = 0; k < Chains; k++) begin
        if (cycle >= FlushCycles) begin
          state[k] = next_state(state[k]);
          {scan_in}[k] = state[k][0];
        end else begin
          {scan_in}[k] = 1'b0;
        end
      end
      #4;
      $fwrite(capture, "%b %b\\n", {scan_in}, {scan_out});
    end

    $fclose(capture);
    $finish;
  end

endmodule
"""
    path.write_text(text)


def bench(arguments):
    netlist = Netlist()
    for path in arguments.netlist:
        netlist.read(Path(path))
    if arguments.top not in netlist.ports:
        raise InputError(f"no module {arguments.top} in the netlists")

    chain_files = {}
    for entry in arguments.chains:
        module, _, path = entry.partition("=")
        chain_files[module] = read_chain_file(Path(path))

    for module, chains in chain_files.items():
        missing = unchained_flops(module, chains, netlist, arguments.unscanned)
        if missing:
            raise InputError(f"{module}: {len(missing)} of its flip-flops on no chain, {' '.join(missing[:5])}")

    top_chains = chain_files.get(arguments.top)
    if top_chains is None:
        raise InputError(f"no chain file for {arguments.top}")
    count = max(top_chains) + 1
    if sorted(top_chains) != list(range(count)):
        raise InputError(f"{arguments.top} chains are not numbered 0 to {count - 1}")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    rows = ["chain\tflops\tblocks\tlength\tpolarity"]
    longest = 0
    for chain in range(count):
        flops, blocks, length = chain_length(arguments.top, chain, chain_files, netlist)
        polarity = "inverted" if length % 2 else "true"
        rows.append(f"{chain}\t{flops}\t{blocks}\t{length}\t{polarity}")
        longest = max(longest, length)
    (out / "expected.tsv").write_text("\n".join(rows) + "\n")

    model_files = [Path(path) for path in arguments.models]
    (out / "cells.v").write_text(extra_models(netlist, model_files, arguments.gate_model))

    clocks = arguments.clock
    write_bench(out / "bench.sv", arguments.top, netlist.ports[arguments.top], clocks,
                arguments.high, arguments.scan_in, arguments.scan_out, count,
                longest + FLUSH_MARGIN, longest + PATTERN_MARGIN)
    print(f"scan bench: {arguments.top}, {count} chains, longest {longest}, "
          f"{sum(netlist.cells.values())} instances")


def models(arguments):
    netlist = Netlist()
    for path in arguments.netlist:
        netlist.read(Path(path))
    model_files = [Path(path) for path in arguments.models]
    Path(arguments.out).write_text(extra_models(netlist, model_files, arguments.gate_model))


# ------------------------------------------------ check
def read_expected(path):
    if not path.is_file():
        raise InputError(f"no expected chain table {path}")
    rows = []
    with path.open() as stream:
        stream.readline()
        for line in stream:
            chain, flops, blocks, length, polarity = line.split()
            rows.append((int(chain), int(length), polarity))
    return rows


def read_capture(path, chains):
    if not path.is_file():
        raise InputError(f"no capture {path}")
    with path.open() as stream:
        header = stream.readline().split()
        if len(header) != 6 or header[0] != "flush":
            raise InputError(f"{path}: no header")
        flush, pattern, count = int(header[1]), int(header[3]), int(header[5])
        if count != chains:
            raise InputError(f"{path}: {count} chains, not {chains}")
        inputs = [0] * chains
        outputs = [0] * chains
        unknown = [0] * chains
        cycles = 0
        for line in stream:
            applied, seen = line.split()
            for k in range(chains):
                bit_in = applied[chains - 1 - k]
                bit_out = seen[chains - 1 - k]
                if bit_in == "1":
                    inputs[k] |= 1 << cycles
                if bit_out == "1":
                    outputs[k] |= 1 << cycles
                elif bit_out != "0" and cycles >= flush:
                    unknown[k] += 1
            cycles += 1
    if cycles != flush + pattern:
        raise InputError(f"{path}: {cycles} cycles, not {flush + pattern}; the run ended early")
    return flush, cycles, inputs, outputs, unknown


# The delay is the smallest one at which the output repeats the input, true
# or inverted, over every cycle from the end of the flush. The flush input is
# held low, so the flush itself must come out first.
def measure(inputs, outputs, flush, cycles):
    window = ((1 << cycles) - 1) ^ ((1 << flush) - 1)
    size = cycles - flush
    best = (size, None, None)
    for delay in range(flush + 1):
        differ = ((inputs << delay) ^ outputs) & window
        count = differ.bit_count()
        if count == 0:
            return delay, "true", size
        if count == size:
            return delay, "inverted", size
        near = min(count, size - count)
        if near < best[0]:
            best = (near, delay, "true" if count < size - count else "inverted")
    return None, best, size


def check(arguments):
    expected = read_expected(Path(arguments.expected))
    flush, cycles, inputs, outputs, unknown = read_capture(Path(arguments.capture), len(expected))

    print(f"{'chain':>5}  {'expected':>8}  {'polarity':<8}  {'measured':>8}  {'polarity':<8}  result")
    failed = []
    for chain, length, polarity in expected:
        delay, found, size = measure(inputs[chain], outputs[chain], flush, cycles)
        if delay is None:
            near, best_delay, best_polarity = found
            agree = 100.0 * (size - near) / size
            measured = "none"
            seen = f"best {best_delay} {best_polarity} at {agree:.0f}%"
            result = "FAIL"
        else:
            measured = str(delay)
            seen = found
            result = "PASS" if (delay, found) == (length, polarity) else "FAIL"
        if unknown[chain]:
            seen += f", {unknown[chain]} unknown bits"
            result = "FAIL"
        if result == "FAIL":
            failed.append(chain)
        print(f"{chain:>5}  {length:>8}  {polarity:<8}  {measured:>8}  {seen:<8}  {result}")

    pattern = cycles - flush
    if failed:
        print(f"SCAN SHIFT FAIL: chains {' '.join(str(chain) for chain in failed)} "
              f"of {len(expected)}, {flush} flush and {pattern} pattern cycles")
        return 1
    print(f"SCAN SHIFT PASS: {len(expected)} chains, {flush} flush and {pattern} pattern cycles")
    return 0


# ------------------------------------------------ main
def main():
    parser = argparse.ArgumentParser(description="scan shift bench and check")
    commands = parser.add_subparsers(dest="command", required=True)

    make = commands.add_parser("bench", help="write the bench, the expected chains and extra models")
    make.add_argument("--top", required=True)
    make.add_argument("--netlist", action="append", required=True)
    make.add_argument("--chains", action="append", required=True, metavar="MODULE=TSV")
    make.add_argument("--models", action="append", default=[])
    make.add_argument("--gate-model", default="ICGx1_ASAP7_75t_L")
    make.add_argument("--clock", action="append", required=True)
    make.add_argument("--high", action="append", default=[])
    make.add_argument("--unscanned", action="append", default=[], metavar="PATTERN",
                      help="flip-flops that may lie on no chain")
    make.add_argument("--scan-in", default="scan_in")
    make.add_argument("--scan-out", default="scan_out")
    make.add_argument("--out", required=True)

    cells = commands.add_parser("models", help="write the extra models of the netlists' cells")
    cells.add_argument("--netlist", action="append", required=True)
    cells.add_argument("--models", action="append", default=[])
    cells.add_argument("--gate-model", default="ICGx1_ASAP7_75t_L")
    cells.add_argument("--out", required=True)

    test = commands.add_parser("check", help="compare the capture with the expected chains")
    test.add_argument("--expected", required=True)
    test.add_argument("--capture", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "bench":
            bench(arguments)
            return 0
        if arguments.command == "models":
            models(arguments)
            return 0
        return check(arguments)
    except InputError as error:
        print(f"scan shift: {error}", file=sys.stderr)
        print("SCAN SHIFT FAIL: missing or bad input")
        return 1


if __name__ == "__main__":
    sys.exit(main())
