#!/usr/bin/env python3
import os
import re
import subprocess
import sys
from collections import defaultdict

CHAINS = 16
THREADS = "2"
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM_MODELS = [os.path.join(ROOT, "models", name) for name in ("fakeram_256x128.sv", "fakeram7_64x256.sv")]
BUFFERS = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTERS = re.compile(r"^(INV|CKINV)")


def fail(message):
    print(f"FAIL  {message}")
    print("scan_flush: FAIL")
    sys.exit(1)


# NETLIST
def read_netlist(path):
    text = open(path).read()
    found = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if found is None:
        fail(f"{path}: no module")
    top, body = found.group(1), found.group(3)
    ports = re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", body, re.M)
    cells = {}
    loads = defaultdict(list)
    for cell, name, connections in re.findall(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", body, re.S | re.M):
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^(){}]*?)\s*\)", connections):
            pins[pin] = net.lstrip("\\").strip()
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            loads[net].append((name, pin))
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        loads[source.lstrip("\\")].append((None, target.lstrip("\\")))
    return top, ports, cells, loads, text


# Verilog keeps nets and instances in one name space, and Verilator rejects a
# net named like an instance, so such nets are renamed in a copy.
def legal_copy(path, text, cells, build):
    wires = set(re.findall(r"^\s*wire\s+(\w+)\s*;", text, re.M))
    shared = sorted(wires & {name.lstrip("\\") for name in cells})
    if not shared:
        return path
    print(f"note: {len(shared)} nets named like instances, renamed in the simulated copy ({shared[0]})")
    pattern = re.compile(r"(?<=[(\s])(" + "|".join(map(re.escape, shared)) + r")(?=\s*[);])")
    copy = os.path.join(build, "netlist.v")
    open(copy, "w").write(pattern.sub(r"\1_net", text))
    return copy


# CHAINS
# From each scan input the chain is followed load by load: a scan flop takes it
# at SI, and buffers, inverters and assignments of repair pass it on. SDFH has
# only QN, so every flop inverts, as does every inverter on the way.
def next_stage(start, chain, cells, loads):
    front = [(start, 0)]
    flops, port = [], None
    for _ in range(32):
        following = []
        for net, inverted in front:
            if net == f"scan_out[{chain}]":
                port = inverted
            for name, pin in loads[net]:
                if name is None:
                    following.append((pin, inverted))
                    continue
                cell, pins = cells[name]
                if pin == "SI" and cell.startswith("SDFH"):
                    flops.append((name, inverted))
                elif pin == "A" and BUFFERS.match(cell) and "Y" in pins:
                    following.append((pins["Y"], inverted ^ bool(INVERTERS.match(cell))))
        if flops or not following:
            break
        front = following
    if len(flops) > 1:
        fail(f"chain {chain} forks after {start} into {len(flops)} flops")
    return flops[0] if flops else ("port", port)


def trace(chain, cells, loads):
    net, inverted, order = f"scan_in[{chain}]", 0, []
    while True:
        name, step = next_stage(net, chain, cells, loads)
        if name == "port":
            if step is None:
                fail(f"chain {chain} ends at {net} after {len(order)} flops, not at scan_out[{chain}]")
            return order, inverted ^ step
        if name in order:
            fail(f"chain {chain} loops at {name}")
        order.append(name)
        inverted ^= step ^ 1
        net = cells[name][1].get("QN", "")


# MODELS
# Cell models come from the Liberty functions of the typical corner. The clock
# gate's Liberty has no function, so its model is written here: a latch open
# while CLK is low, on ENA or SE, gating CLK.
def write_models(cells, build):
    used = sorted({cell for cell, pins in cells.values()})
    vts = sorted({cell.rsplit("_", 1)[1] for cell in used if "_ASAP7_75t_" in cell})
    libraries = []
    for vt in vts:
        for group in (f"AO_{vt}VT_TT_nldm_211120.lib.gz", f"OA_{vt}VT_TT_nldm_211120.lib.gz",
                      f"SIMPLE_{vt}VT_TT_nldm_211120.lib.gz", f"INVBUF_{vt}VT_TT_nldm_220122.lib.gz",
                      f"SEQ_{vt}VT_TT_nldm_220123.lib"):
            libraries.append(os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_{group}"))
    cell_models = os.path.join(build, "cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
    subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {cell_models}"], check=True)

    gate_models = os.path.join(build, "clock_gates.v")
    with open(gate_models, "w") as handle:
        for cell in used:
            if cell.startswith("ICG"):
                handle.write(f"module {cell} (output GCLK, input ENA, input SE, input CLK);\n"
                             "  reg open;\n  always @* if (!CLK) open = ENA | SE;\n"
                             "  assign GCLK = CLK & open;\nendmodule\n")

    defined = set(re.findall(r"^module\s+(\w+)", open(cell_models).read() + open(gate_models).read(), re.M))
    defined |= {"fakeram_256x128", "fakeram7_64x256"}
    missing = [cell for cell in used if cell not in defined]
    if missing:
        fail(f"no model for {len(missing)} cells: {' '.join(missing[:5])}")
    return [cell_models, gate_models] + SRAM_MODELS


# TESTBENCH
# Both clocks run from one 100 MHz source with scan_mode and scan_en at 1.
# Each chain gets its own pseudo-random stream, and every cycle after the chain
# is full its output must equal the bit shifted in that many cycles earlier.
def write_bench(top, ports, lengths, inversions, cycles, build):
    driven = {"clk": "clock", "ctl_clk": "clock", "scan_en": "1'b1", "scan_mode": "1'b1",
              "rst_n": "1'b1", "ctl_rst_n": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
    connections = []
    for direction, _, _, name in ports:
        if name in driven:
            connections.append(f".{name}({driven[name]})")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    length_list = ", ".join(str(length) for length in lengths)
    invert_list = ", ".join(str(int(flag)) for flag in inversions)
    bench = f"""`timescale 1ns/1ps
module scan_flush_bench;
  localparam int CYCLES = {cycles};
  localparam int LENGTH [{CHAINS}] = '{{{length_list}}};
  localparam bit INVERT [{CHAINS}] = '{{{invert_list}}};
  logic clock = 0;
  logic [{CHAINS - 1}:0] scan_in;
  wire [{CHAINS - 1}:0] scan_out;
  bit history [{CHAINS}][CYCLES];
  logic [31:0] stream [{CHAINS}];
  int compared [{CHAINS}];
  int errors [{CHAINS}];
  int failed;

  always #5 clock = ~clock;

  {top} dut ({", ".join(connections)});

  initial begin
    for (int chain = 0; chain < {CHAINS}; chain++) begin
      stream[chain] = 32'h1234567 * (chain + 1) + 1;
      compared[chain] = 0;
      errors[chain] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < {CHAINS}; chain++) begin
        history[chain][cycle] = stream[chain][0];
        scan_in[chain] = stream[chain][0];
        stream[chain] = {{stream[chain][30:0], stream[chain][31] ^ stream[chain][21] ^ stream[chain][1] ^ stream[chain][0]}};
      end
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < {CHAINS}; chain++) begin
        if (cycle >= LENGTH[chain] - 1) begin
          compared[chain]++;
          if (scan_out[chain] !== (history[chain][cycle - LENGTH[chain] + 1] ^ INVERT[chain])) begin
            errors[chain]++;
          end
        end
      end
    end
    failed = 0;
    for (int chain = 0; chain < {CHAINS}; chain++) begin
      $display("chain %2d: %5d flops, %5d bits compared, %5d wrong", chain, LENGTH[chain], compared[chain], errors[chain]);
      if (errors[chain] != 0 || compared[chain] < LENGTH[chain]) begin
        failed++;
      end
    end
    $display("SCAN FLUSH %s", failed ? "FAIL" : "PASS");
    $finish;
  end
endmodule
"""
    path = os.path.join(build, "scan_flush_bench.sv")
    open(path, "w").write(bench)
    return path


def main(netlist):
    build = os.path.abspath(os.environ.get("SCAN_DIR", os.path.join(ROOT, "build", "checks", "scan_flush")))
    os.makedirs(build, exist_ok=True)
    top, ports, cells, loads, text = read_netlist(netlist)

    lengths, inversions = [], []
    for chain in range(CHAINS):
        order, inverted = trace(chain, cells, loads)
        lengths.append(len(order))
        inversions.append(inverted)
    total = sum(lengths)
    flops = sum(1 for cell, pins in cells.values() if cell.startswith(("SDFH", "DFF")))
    print(f"scan chains of {netlist}: {total} of {flops} flops, lengths {' '.join(map(str, lengths))}")
    if total != flops:
        fail(f"{flops - total} flops on no chain")

    # Twice the longest chain, so every flop passes both a full fill and a full flush.
    cycles = 2 * max(lengths) + 16
    simulated = legal_copy(netlist, text, cells, build)
    sources = write_models(cells, build) + [simulated, write_bench(top, ports, lengths, inversions, cycles, build)]
    objects = os.path.join(build, "obj")
    compile_command = ["verilator", "--binary", "--timing", "-j", THREADS, "-Wno-fatal", "-Wno-lint", "-Wno-style",
                       "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "--x-assign", "unique", "--x-initial", "unique", "-CFLAGS", "-O1",
                       "--top-module", "scan_flush_bench", "-Mdir", objects, "-o", "scan_flush_bench"] + sources
    with open(os.path.join(build, "compile.log"), "w") as log:
        if subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"compile failed, see {log.name}")
    run = subprocess.run([os.path.join(objects, "scan_flush_bench"), "+verilator+rand+reset+2", "+verilator+seed+7"],
                         capture_output=True, text=True)
    open(os.path.join(build, "run.log"), "w").write(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.startswith(("chain", "SCAN FLUSH"))]
    print("\n".join(lines))
    if run.returncode != 0 or "SCAN FLUSH PASS" not in lines or len(lines) != CHAINS + 1:
        fail(f"simulation did not pass, see {build}/run.log")
    print("scan_flush: PASS")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: scan_flush.py NETLIST.v")
    main(sys.argv[1])
