#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

FIGURE = re.compile(r"^FIGURE lookup_rt_cycles (\d+)\s*$")
INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
EMPTY_INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(\s*\)\s*;\s*$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}

# The kit's model ORs each write into the stored word. This one replaces the word, reads the old word
# on a write, and gives X on a cycle without chip enable, as the kit's model does.
SRAM_MODEL = """\
module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [63:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [63:0] wd_in;
  input clk;
  input ce_in;

  reg [63:0] mem [0:255];

  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 64'bx;
    end
endmodule
"""

# Liberty gives the clock gate no function
ICG_MODEL = """\
module {name} (CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
  reg enable;

  always_latch
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule
"""


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def require(path, what):
    if not os.path.isfile(path):
        fail(f"missing {what} {path}")


# NETLISTS
def strip_netlist(source, target):
    """Copy a netlist without its physical-only cells, and count the masters that remain."""
    modules, masters, removed = [], {}, {}
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            found = EMPTY_INSTANCE.match(line)
            if found:
                removed[found.group(1)] = removed.get(found.group(1), 0) + 1
                continue
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                modules.append(found.group(1))
            found = INSTANCE.match(line)
            if found and found.group(1) not in KEYWORDS:
                masters[found.group(1)] = masters.get(found.group(1), 0) + 1
            writer.write(line)
    return modules, masters, removed


def linked_count(levels, copies, test):
    """Instances of the masters that pass test, with each partition cell counted once a copy."""
    return sum(count * (copies if level == "bfs_part" else 1)
               for level, used in levels.items() for master, count in used.items() if test(master))


# CELL MODELS
def write_cell_models(work, platform, masters):
    libraries = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            libraries.append(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}_TT_nldm_{date}.lib.gz")
        libraries.append(f"{platform}/lib/NLDM/asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib")
    for library in libraries:
        require(library, "Liberty")

    cells = os.path.join(work, "cells.v")
    script = f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {cells}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode:
        fail(f"yosys could not model the cells: {result.stderr.strip()[-400:]}")

    # A cell whose Liberty has no function comes out with ports alone, and must not count as modelled
    modelled = set()
    with open(cells) as handle:
        for name, body in re.findall(r"^module\s+(\w+)\(.*?\n(.*?)^endmodule", handle.read(), flags=re.S | re.M):
            outputs = re.findall(r"^\s*output\s+(\w+);", body, flags=re.M)
            if all(re.search(rf"^\s*(assign\s+)?{pin}\s*<?=", body, flags=re.M) for pin in outputs):
                modelled.add(name)

    extra = os.path.join(work, "extra_cells.v")
    with open(extra, "w") as handle:
        handle.write(SRAM_MODEL)
        for master in sorted(masters):
            if master.startswith("ICG") and master not in modelled:
                handle.write("\n" + ICG_MODEL.format(name=master))
                modelled.add(master)
    modelled.add("fakeram_256x64")
    return [cells, extra], modelled


# MAIN
parser = argparse.ArgumentParser()
parser.add_argument("--engine-netlist", required=True)
parser.add_argument("--part-netlist", required=True)
parser.add_argument("--design", default="designs/bfs_engine.json")
parser.add_argument("--test", default="latency")
parser.add_argument("--limit", type=int, required=True, help="worst lookup round trip allowed, in cycles")
parser.add_argument("--work", required=True)
parser.add_argument("--threads", type=int, default=3)
parser.add_argument("--compile-timeout", type=int, default=1200)
parser.add_argument("--run-timeout", type=int, default=300)
arguments = parser.parse_args()

platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
print("zero-delay functional simulation of both final netlists: cells from Liberty without delays, "
      "so timing is not checked here")

# Bench and plusargs
require(arguments.design, "design description")
with open(arguments.design) as handle:
    design = json.load(handle)
bench = design.get("bench") or fail(f"{arguments.design} names no bench")
for path in bench["files"]:
    require(path, "bench file")
for path in bench.get("data", []):
    if not os.path.isdir(path):
        fail(f"missing bench data {path}")
runs = [entry for entry in bench["plusargs"] if f"+test={arguments.test}" in entry.split()]
if len(runs) != 1:
    fail(f"{arguments.design} has {len(runs)} runs of +test={arguments.test}, expected one")
plusargs = runs[0].split() + [f"+period_ns={design['clocks'][0]['period_ns']}"]

# Netlists
os.makedirs(arguments.work, exist_ok=True)
sources = []
masters = {}
levels = {}
defined = set()
for name, path in (("bfs_engine", arguments.engine_netlist), ("bfs_part", arguments.part_netlist)):
    require(path, "netlist")
    target = os.path.join(arguments.work, f"{name}.v")
    modules, used, removed = strip_netlist(path, target)
    if modules != [name]:
        fail(f"{path} defines {', '.join(modules) or 'no module'}, expected {name} alone")
    cells = sum(count for master, count in used.items() if master != "bfs_part")
    print(f"{name}: {cells} cells from {path}, and {sum(removed.values())} without connections left out "
          f"({', '.join(sorted(removed))})")
    sources.append(target)
    levels[name] = used
    defined.add(name)
    for master, count in used.items():
        masters[master] = masters.get(master, 0) + count
copies = masters.get("bfs_part", 0)
if copies != 4:
    fail(f"the engine netlist holds {copies} copies of bfs_part, expected 4")

model_files, modelled = write_cell_models(arguments.work, platform, masters)
unknown = sorted(set(masters) - modelled - defined)
if unknown:
    fail(f"no model for {', '.join(unknown[:8])}")
print(f"{linked_count(levels, copies, lambda master: master == 'fakeram_256x64')} SRAM macros and "
      f"{linked_count(levels, copies, lambda master: master.startswith('ICG'))} clock gates in the linked design")

# BUILD
# Random initial values reach the flops and memories through +verilator+rand+reset+2, and an X
# assignment takes a random value too.
objects = os.path.join(arguments.work, "obj")
compile_log = os.path.join(arguments.work, "compile.log")
command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--top-module", bench["top"],
           "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint",
           "-Wno-style", "-Wwarn-WIDTH", "--Mdir", objects, "-o", "bench",
           *model_files, *sources, *bench["files"]]
started = time.time()
try:
    with open(compile_log, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.compile_timeout)
except subprocess.TimeoutExpired:
    fail(f"verilator did not finish within {arguments.compile_timeout} s ({compile_log})")
compile_seconds = time.time() - started
with open(compile_log) as handle:
    messages = [line.strip() for line in handle if line.startswith(("%Error", "%Warning-WIDTH"))]
if result.returncode:
    for line in [line for line in messages if line.startswith("%Error")][:5]:
        print(line)
    fail(f"verilator could not build the netlists and the bench ({compile_log})")

# A port of one level connected at another width in the other
mismatches = [line for line in messages if any(f" {source}:" in line for source in sources)]
for line in mismatches[:5]:
    print(line)
if mismatches:
    fail(f"ports connected at another width, {len(mismatches)} warnings ({compile_log})")
print(f"built in {compile_seconds:.0f} s")

# RUN
simulation_log = os.path.join(arguments.work, "sim.log")
started = time.time()
try:
    with open(simulation_log, "w") as log:
        result = subprocess.run([os.path.join(objects, "bench"), *plusargs], stdout=log, stderr=subprocess.STDOUT,
                                timeout=arguments.run_timeout)
except subprocess.TimeoutExpired:
    fail(f"the simulation did not finish within {arguments.run_timeout} s ({simulation_log})")
run_seconds = time.time() - started
with open(simulation_log) as handle:
    lines = [line.rstrip() for line in handle if line.strip()]
print(f"ran {' '.join(plusargs)} in {run_seconds:.0f} s")

figures = [int(found.group(1)) for found in map(FIGURE.match, lines) if found]
errors = [line for line in lines if line.startswith(("ERROR", "%Error", "%Fatal"))]
for line in errors[:5]:
    print(line)
if len(errors) > 5:
    print(f"and {len(errors) - 5} more errors in {simulation_log}")
for line in lines:
    if FIGURE.match(line) or line.startswith((f"{arguments.test}:", "BENCH")):
        print(line)

# Verilator closes the log with lines of its own, each starting with a dash
printed = [line for line in lines if not line.startswith("- ")]
problems = []
if result.returncode:
    problems.append(f"the simulation exited with {result.returncode}")
if not printed or printed[-1] != "BENCH PASS" or "BENCH FAIL" in printed:
    problems.append("the bench did not end with BENCH PASS")
if any(line.startswith(("%Error", "%Fatal")) for line in lines):
    problems.append("the simulator reported an error")
if len(figures) != 1:
    problems.append(f"{len(figures)} lines of FIGURE lookup_rt_cycles, expected one")
elif figures[0] > arguments.limit:
    problems.append(f"lookup round trip of {figures[0]} cycles, over the limit of {arguments.limit}")
if problems:
    fail(f"{'; '.join(problems)} ({simulation_log})")
print(f"PASS lookup round trip of {figures[0]} cycles on both final netlists, limit {arguments.limit}")
