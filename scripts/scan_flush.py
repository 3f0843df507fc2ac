#!/usr/bin/env python3
"""Scan chain trace and flush testbench for a scan-stitched netlist of algedi_sdc."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CHAINS = 16
COMPARED_BITS = 128
SHIFT_PERIOD_NS = 10
CELL_SETS = ("SEQ", "INVBUF", "SIMPLE", "AO", "OA")
THRESHOLDS = ("LVT", "SLVT")


class NetlistError(Exception):
    pass


def read_netlist(path):
    """Instances as (cell, name, {pin: net}) and the net aliases of assign statements."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    instances = []
    aliases = []
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()]*?)\s*\)")
    for statement in text.split(";"):
        words = statement.split(None, 2)
        if not words or words[0] in ("module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        if words[0] == "assign":
            left, _, right = statement.partition("assign")[2].partition("=")
            aliases.append((left.strip(), right.strip()))
            continue
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise NetlistError(f"unparsed statement: {statement.strip()[:120]}")
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in pin_pattern.findall(body)}
        instances.append((cell, name, pins))
    if not instances:
        raise NetlistError(f"{path} holds no instances")
    return instances, aliases


class Connectivity:
    def __init__(self, instances, aliases):
        parent = {}

        def find(net):
            parent.setdefault(net, net)
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for left, right in aliases:
            parent[find(left)] = find(right)
        self.find = find
        self.loads = {}
        self.cells = {}
        for cell, name, pins in instances:
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in ("SI", "A") and net and not net.startswith("{"):
                    self.loads.setdefault(find(net), []).append((name, pin))

    def step(self, net, out_port):
        """Scan inputs reached from net through buffers and inverters, with their inversion counts."""
        reached = []
        port_inversions = None
        queue = [(self.find(net), 0)]
        seen = set()
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == self.find(out_port):
                port_inversions = inversions
            for name, pin in self.loads.get(net, []):
                cell, pins = self.cells[name]
                if cell.startswith("SDF") and pin == "SI":
                    reached.append((name, inversions))
                # Hold repair may put the kit's delay cells (HB*) on a chain link.
                elif pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", cell) and "Y" in pins:
                    inverting = 1 if cell.startswith(("INV", "CKINV")) else 0
                    queue.append((self.find(pins["Y"]), inversions + inverting))
        return reached, port_inversions


def trace_chains(instances, aliases):
    """(length, inversions, flop names) for each chain, from scan_in[i] to scan_out[i]."""
    graph = Connectivity(instances, aliases)
    chains = []
    for index in range(CHAINS):
        net = f"scan_in[{index}]"
        out_port = f"scan_out[{index}]"
        flops = []
        inversions = 0
        visited = set()
        while True:
            reached, port_inversions = graph.step(net, out_port)
            if len(reached) == 1 and port_inversions is None:
                name, step_inversions = reached[0]
                if name in visited:
                    raise NetlistError(f"chain {index} loops back to {name}")
                visited.add(name)
                flops.append(name)
                inversions += step_inversions + 1
                net = graph.cells[name][1].get("QN", "")
                if not net:
                    raise NetlistError(f"chain {index}: {name} has no QN net")
                continue
            if not reached and port_inversions is not None and flops:
                inversions += port_inversions
                break
            where = flops[-1] if flops else f"scan_in[{index}]"
            raise NetlistError(f"chain {index} breaks after {len(flops)} flops at {where}: "
                               f"{len(reached)} scan inputs, {'with' if port_inversions is not None else 'without'} scan_out[{index}]")
        chains.append((len(flops), inversions, flops))
    return chains


def read_chain_file(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 3 or not all(field.isdigit() for field in fields[:3]) or int(fields[0]) != len(chains):
            raise NetlistError(f"{path} line {number} is not 'index length inversions': {line}")
        chains.append((int(fields[1]), int(fields[2]), []))
    if len(chains) != CHAINS:
        raise NetlistError(f"{path} lists {len(chains)} chains, not {CHAINS}")
    return chains


def write_cell_models(work, cells_used, model_files):
    """Cell models from the slow-corner Liberty, written by Yosys, plus stubs for physical-only cells."""
    library = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    commands = []
    for cell_set in CELL_SETS:
        for threshold in THRESHOLDS:
            found = sorted(library.glob(f"asap7sc7p5t_{cell_set}_{threshold}_SS_nldm_2*.lib*"))
            if not found:
                raise NetlistError(f"no {cell_set} {threshold} Liberty in {library}")
            source = found[0]
            if source.suffix == ".gz":
                plain = work / source.stem
                with open(plain, "wb") as stream:
                    subprocess.run(["gzip", "-dc", str(source)], stdout=stream, check=True)
                source = plain
            commands.append(f"read_liberty -ignore_miss_func {source}")
    models = work / "cells.v"
    subprocess.run(["yosys", "-q", "-p", "; ".join(commands + [f"write_verilog -noattr {models}"])], check=True)

    defined = set()
    for path in [models] + model_files:
        defined.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), flags=re.M))
    stubs = []
    for cell, has_pins in sorted(cells_used.items()):
        if cell in defined:
            continue
        if has_pins:
            raise NetlistError(f"no simulation model for {cell}")
        stubs.append(f"module {cell} ();\nendmodule\n")
    (work / "physical_cells.v").write_text("".join(stubs))
    return [models, work / "physical_cells.v"]


def write_testbench(work, chains):
    longest = max(length for length, _, _ in chains)
    cycles = longest + COMPARED_BITS
    lengths = ", ".join(str(length) for length, _, _ in chains)
    inverted = ", ".join(str(inversions % 2) for _, inversions, _ in chains)
    half = SHIFT_PERIOD_NS // 2
    text = f"""`timescale 1ns/1ps
module scan_flush_tb;
  localparam int CHAINS = {CHAINS};
  localparam int COMPARED = {COMPARED_BITS};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] shifted [CYCLES];
  logic [15:0] lfsr [CHAINS];
  int wrong [CHAINS];
  int compared [CHAINS];
  int failed;

  algedi_sdc dut (
    .core_clk   (clock),
    .reg_clk    (clock),
    .core_rst_n (1'b1),
    .reg_rst_n  (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hace1 ^ (16'(chain) << 4) ^ 16'(chain);
      wrong[chain] = 0;
      compared[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {{lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]}};
      end
      shifted[cycle] = scan_in;
      #{half} clock = 1'b1;
      #{half - 1};

      // The bit seen after edge c entered the chain at edge c - length + 1.
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] - 1 && cycle < LENGTH[chain] - 1 + COMPARED) begin
          compared[chain]++;
          if (scan_out[chain] !== (shifted[cycle - LENGTH[chain] + 1][chain] ^ INVERTED[chain])) begin
            wrong[chain]++;
          end
        end
      end
      #1 clock = 1'b0;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, LENGTH[chain], compared[chain], wrong[chain]);
      if (wrong[chain] != 0 || compared[chain] != COMPARED) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN FLUSH PASS");
    end
    $finish;
  end
endmodule
"""
    path = work / "scan_flush_tb.sv"
    path.write_text(text)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("work")
    parser.add_argument("--chains", help="chain lengths and inversions, one 'index length inversions' a line")
    parser.add_argument("--model", action="append", default=[], help="Verilog model of a macro or a clock gate")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        instances, aliases = read_netlist(arguments.netlist)
        if arguments.chains:
            chains = read_chain_file(arguments.chains)
        else:
            chains = trace_chains(instances, aliases)
        with open(work / "chains.txt", "w") as stream:
            for index, (length, inversions, flops) in enumerate(chains):
                ends = f" {flops[0]} {flops[-1]}" if flops else ""
                stream.write(f"{index} {length} {inversions}{ends}\n")
                print(f"chain {index}: {length} flops, {inversions} inversions")

        cells_used = {}
        for cell, _, pins in instances:
            cells_used[cell] = cells_used.get(cell, False) or bool(pins)
        model_files = [Path(model) for model in arguments.model]
        for model in model_files:
            if not model.is_file():
                raise NetlistError(f"model {model} is missing")
        sources = write_cell_models(work, cells_used, model_files) + model_files
        sources += [Path(arguments.netlist), write_testbench(work, chains)]
        (work / "files.f").write_text("".join(f"{path.resolve()}\n" for path in sources))
    except (NetlistError, OSError, subprocess.CalledProcessError, KeyError) as error:
        print(f"scan flush: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
