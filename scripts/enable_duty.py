#!/usr/bin/env python3
"""Register enable duty of every enable group in the workload run, from an instrumented RTL netlist."""
import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "lofoten_tdfe"
CORE_CLOCK = "core_clk"
WIDE_BITS = 16
THREADS = 4
SRAM_MODELS = ["RM_IHPSG13_1P_512x32_c2_bm_bist.v", "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
               "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
VERILATOR_FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "--x-initial", "unique",
                   "--x-assign", "unique"]

# Register cells with their enable port and a second port that loads whatever the enable. A
# synchronous reset of $sdffe acts through a closed enable, so a gate would have to open for either.
REGISTERS = {
    "$dff": (None, None),
    "$dffe": ("EN", None),
    "$adff": (None, None),
    "$adffe": ("EN", None),
    "$aldff": (None, None),
    "$aldffe": ("EN", None),
    "$sdff": (None, None),
    "$sdffe": ("EN", "SRST"),
    "$sdffce": ("EN", None),
    "$dffsr": (None, None),
    "$dffsre": ("EN", None),
}
STORAGE = re.compile(r"dff|latch|^\$sr$|^\$ff$|^\$mem")

TABLE_COLUMNS = ["group", "unit", "registers", "bits", "clock", "enable", "enable_net",
                 "block_duty_own", "block_duty_core", "idle_duty_own", "idle_duty_core",
                 "block_activity", "idle_activity",
                 "block_edges", "block_enabled", "idle_edges", "idle_enabled"]
UNIT_COLUMNS = ["unit", "bits", "none_bits", "hold_bits", "wide_groups", "wide_bits", "wide_block_duty",
                "wide_idle_duty", "narrow_groups", "narrow_bits", "narrow_block_duty", "narrow_idle_duty"]


def fail(message):
    print(f"ENABLE DUTY FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def run(command, log, cwd=None, timeout=1800, stdout=None):
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=stdout or handle, stderr=handle, text=True,
                                    stdin=subprocess.DEVNULL, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} took more than {timeout} s, see {log}")
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").strip().splitlines()[-15:]
        fail(f"{command[0]} exited with status {result.returncode}, see {log}:\n" + "\n".join(tail))
    return time.time() - started


def digest(paths, *texts):
    hasher = hashlib.sha256()
    for path in paths:
        hasher.update(str(path).encode())
        hasher.update(Path(path).read_bytes())
    for text in texts:
        hasher.update(text.encode())
    return hasher.hexdigest()


def up_to_date(stamp, key, *outputs):
    return stamp.is_file() and stamp.read_text() == key and all(Path(path).exists() for path in outputs)


# SOURCES

def read_design(path, bench_dir):
    try:
        design = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"can't read the design description {path}: {error}")
    files = [ROOT / name for name in design.get("files", [])]
    if not files:
        fail(f"{path} lists no RTL files")
    includes = [ROOT / name for name in design.get("inc", [])]
    bench = design.get("bench", {})
    bench_files = [ROOT / name for name in bench.get("files", [])]
    bench_includes = [ROOT / name for name in bench.get("inc", [])]
    if bench_dir:
        bench_files = [bench_dir / Path(name).name for name in bench.get("files", [])]
        bench_includes = [bench_dir]
    if not bench_files or bench.get("top") != f"{TOP}_tb":
        fail(f"{path} names no bench with top {TOP}_tb")
    kit_models = bench_files[0].parent / "kit_cell_models.sv"
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    sram_dir = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    srams = [sram_dir / name for name in SRAM_MODELS]
    for source in files + bench_files + [kit_models] + srams:
        if not source.is_file():
            fail(f"no file {source}")
    return files, includes, bench_files, bench_includes, kit_models, srams


# ELABORATION
# Register variables are marked right after proc, before flatten and opt rename or merge them.
# Registers are also kept, since synthesis keeps every register and opt would fold equal ones
# into one. Arrays stay registers rather than memories, as in synthesis.

def elaborate(out, files, includes, kit_models, srams, lanes):
    include_options = " ".join(f"-I {shlex.quote(str(path))}" for path in includes)
    sources = " ".join(shlex.quote(str(path)) for path in files)
    read = (f"read_verilog -sv -lib {shlex.quote(str(kit_models))}\n"
            f"read_verilog -lib -DFUNCTIONAL {shlex.quote(str(srams[0]))} {shlex.quote(str(srams[1]))}\n")
    slang = (f"read_slang -j {THREADS} --ignore-assertions --top {TOP} -G LANES={lanes} {include_options} "
             f"{sources}")
    script = (read + f"{slang} --no-implicit-memories\n"
              f"hierarchy -top {TOP}\n"
              "proc\n"
              "select -set registers t:$*dff* t:$*latch* %u\n"
              "setattr -set duty_register 1 @registers %co:+[Q] w:* %i\n"
              "setattr -set keep 1 @registers\n"
              "flatten\n"
              "opt -nosdff\n"
              "opt_dff -nosdff\n"
              "opt_clean\n"
              "stat\n"
              "write_json netlist.json\n"
              "write_rtlil netlist.il\n")
    (out / "elaborate.ys").write_text(script)
    stamp = out / "elaborate.stamp"
    key = digest(files + [kit_models] + srams[:2], script)
    if up_to_date(stamp, key, out / "netlist.json", out / "netlist.il", out / "ast.json"):
        return 0.0
    seconds = run(["yosys", "-q", "-l", "elaborate.log", "elaborate.ys"], out / "elaborate.out", cwd=out)

    # Array shapes come from the elaborated syntax tree, since the netlist keeps arrays as flat wires.
    ast = (read + f"{slang} --dump-ast --ast-compilation-only\n")
    (out / "ast.ys").write_text(ast)
    with open(out / "ast.json", "w") as handle:
        seconds += run(["yosys", "-q", "ast.ys"], out / "ast.log", cwd=out, stdout=handle)
    stamp.write_text(key)
    return seconds


# ARRAY SHAPES

def array_shapes(path):
    text = path.read_text()
    start, end = text.find("{"), text.rfind("}")
    if start < 0:
        fail(f"no syntax tree in {path}")
    try:
        tree = json.loads(text[start:end + 1])
    except ValueError as error:
        fail(f"can't parse the syntax tree in {path}: {error}")
    shapes = {}

    def walk(node, scope, top):
        if isinstance(node, list):
            for item in node:
                walk(item, scope, top)
            return
        if not isinstance(node, dict):
            return
        kind, name = node.get("kind"), node.get("name", "")
        if kind == "Instance":
            scope = scope if top else scope + [name]
            top = False
        elif kind == "GenerateBlock":
            if node.get("isUninstantiated"):
                return
            if node.get("branchKind") != "LoopIteration" and name:
                scope = scope + [name]
        elif kind == "GenerateBlockArray":
            for block in node.get("members", []):
                if block.get("kind") != "GenerateBlock" or block.get("isUninstantiated"):
                    continue
                index = next((member.get("value") for member in block.get("members", [])
                              if member.get("kind") == "Parameter"), None)
                walk(block, scope + [f"{name}[{index}]"], top)
            return
        elif kind == "Variable" and "$[" in node.get("type", ""):
            element, dimensions = node["type"].split("$", 1)
            ranges = [tuple(int(value) for value in bounds.split(":"))
                      for bounds in re.findall(r"\[(-?\d+:-?\d+)\]", dimensions)]
            if ranges:
                shapes[".".join(scope + [name])] = (ranges, element)
        for value in node.values():
            if isinstance(value, (list, dict)):
                walk(value, scope, top)

    walk(tree, [], True)
    return shapes


# BIT NAMES

def packed_index(element_type, position):
    match = re.match(r"^(?:logic|bit|reg)(?: signed)?\[(-?\d+):(-?\d+)\]$", element_type.strip())
    if not match:
        return position
    left, right = int(match.group(1)), int(match.group(2))
    return right + position if left >= right else right - position


def bit_name(wire, position, width, netname, shapes):
    """(variable, element, bit index or None) of one register bit in RTL terms."""
    shape = shapes.get(wire)
    if shape:
        ranges, element_type = shape
        sizes = [abs(left - right) + 1 for left, right in ranges]
        count = 1
        for size in sizes:
            count *= size
        if width % count == 0:
            element_width = width // count
            # The first element of each dimension lies at the top of the flat wire.
            ordinal = count - 1 - position // element_width
            indexes = []
            for (left, right), size in reversed(list(zip(ranges, sizes))):
                step = ordinal % size
                ordinal //= size
                indexes.append(left + step if left <= right else left - step)
            element = wire + "".join(f"[{index}]" for index in reversed(indexes))
            if element_width == 1:
                return wire, element, None
            return wire, element, packed_index(element_type, position % element_width)
    offset = netname.get("offset", 0)
    if width == 1 and offset == 0:
        return wire, wire, None
    index = offset + (width - 1 - position if netname.get("upto") else position)
    return wire, wire, index


def compress(indexes):
    values = sorted(set(indexes), reverse=True)
    spans = []
    for value in values:
        if spans and spans[-1][1] == value + 1:
            spans[-1][1] = value
        else:
            spans.append([value, value])
    return ",".join(f"{high}:{low}" for high, low in spans)


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def net_name(aliases, shapes):
    """Shortest public name of one netlist bit, with its index, or None for an internal net."""
    public = [alias for alias in aliases if not alias[0].startswith("$")]
    if not public:
        return None
    wire, position, width, netname = min(public, key=lambda alias: (alias[0].count("."), len(alias[0]), alias[0]))
    _, element, index = bit_name(wire, position, width, netname, shapes)
    return element if index is None else f"{element}[{index}]"


def unit_of(variable):
    parts = re.split(r"\.(?![^\[]*\])", variable)[:-1]
    return ".".join(parts[:2]) if parts else "top"


# REGISTERS
# A register without an enable may still hold its value through a multiplexer that opt_dff did
# not turn into an enable (one shared by several writes of an array, say). Synthesis may find
# that enable, so such registers are kept apart from those that load on every edge.

MULTIPLEXERS = {"$mux", "$pmux", "$bwmux", "$_MUX_"}


def mux_drivers(module):
    drivers = {}
    for cell, data in module["cells"].items():
        if data["type"] in MULTIPLEXERS:
            for position, bit in enumerate(data["connections"]["Y"]):
                drivers[bit] = (data, position)
    return drivers


def holds_value(data_bits, output_bits, drivers, depth=12):
    outputs = set(output_bits)
    pending = [(bit, 0) for bit in data_bits]
    seen = set()
    while pending:
        bit, level = pending.pop()
        if bit in outputs:
            return True
        if bit in seen or bit not in drivers or level >= depth:
            continue
        seen.add(bit)
        data, position = drivers[bit]
        width = len(data["connections"]["Y"])
        inputs = [data["connections"]["A"][position]]
        choices = data["connections"]["B"]
        inputs += [choices[offset + position] for offset in range(0, len(choices), width)]
        pending += [(item, level + 1) for item in inputs if isinstance(item, int)]
    return False


def read_registers(out, shapes):
    try:
        module = json.loads((out / "netlist.json").read_text())["modules"][TOP]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no module {TOP} in {out / 'netlist.json'}: {error}")
    names = defaultdict(list)
    register_bits = {}
    for wire, netname in module["netnames"].items():
        for position, bit in enumerate(netname["bits"]):
            if isinstance(bit, int):
                alias = (wire, position, len(netname["bits"]), netname)
                names[bit].append(alias)
                if "duty_register" in netname.get("attributes", {}):
                    register_bits.setdefault(bit, []).append(alias)

    drivers = mux_drivers(module)
    registers = []
    for cell, data in module["cells"].items():
        kind = data["type"]
        if kind not in REGISTERS:
            if STORAGE.search(kind):
                fail(f"cell {cell} is a {kind}, which this count does not handle")
            continue
        enable_port, load_port = REGISTERS[kind]
        parameters = data["parameters"]
        connections = data["connections"]
        clock = connections["CLK"][0]
        key = [clock, int(parameters["CLK_POLARITY"], 2)]
        enable = None
        if enable_port:
            enable = connections[enable_port][0]
            key += [enable, int(parameters["EN_POLARITY"], 2)]
        if load_port:
            key += [connections[load_port][0], int(parameters[f"{load_port}_POLARITY"], 2)]
        hold = enable is None and holds_value(connections["D"], connections["Q"], drivers)
        bits = []
        for bit in connections["Q"]:
            owners = register_bits.get(bit, [])
            if len(owners) != 1:
                wires = ", ".join(owner[0] for owner in owners) or "no marked variable"
                fail(f"output bit {bit} of {kind} {cell} belongs to {wires}")
            bits.append(bit_name(owners[0][0], owners[0][1], owners[0][2], owners[0][3], shapes))
        registers.append({"cell": cell, "kind": kind, "key": tuple(key), "clock": clock, "enable": enable,
                          "hold": hold, "bits": bits})
    if not registers:
        fail(f"no register in {out / 'netlist.json'}")
    if not any(register["enable"] is not None for register in registers):
        fail(f"no register with an enable in {out / 'netlist.json'}")
    return registers, names


# INSTRUMENTATION
# Each register cell gets a probe on its own clock and enable. The windows module opens and
# closes both windows and counts core_clk, and every probe prints its counts at the end.

PROBES = """\
package duty_windows_pkg;
  bit block_open = 1'b0;
  bit idle_open = 1'b0;
endpackage

module duty_probe #(
  parameter int INDEX = 0,
  parameter bit CLK_POLARITY = 1'b1,
  parameter bit HAS_EN = 1'b0,
  parameter bit EN_POLARITY = 1'b1,
  parameter bit HAS_LOAD = 1'b0,
  parameter bit LOAD_POLARITY = 1'b1
) (
  input logic clk,
  input logic en,
  input logic load
);
  timeunit 1ns;
  timeprecision 1ps;

  longint unsigned block_edges = 0;
  longint unsigned block_enabled = 0;
  longint unsigned idle_edges = 0;
  longint unsigned idle_enabled = 0;
  wire enabled = !HAS_EN || en == EN_POLARITY || (HAS_LOAD && load == LOAD_POLARITY);

  task automatic count();
    if (duty_windows_pkg::block_open) begin
      block_edges <= block_edges + 1;
      block_enabled <= block_enabled + (enabled ? 1 : 0);
    end
    if (duty_windows_pkg::idle_open) begin
      idle_edges <= idle_edges + 1;
      idle_enabled <= idle_enabled + (enabled ? 1 : 0);
    end
  endtask

  if (CLK_POLARITY) begin : g_rising
    always @(posedge clk)
      count();
  end else begin : g_falling
    always @(negedge clk)
      count();
  end

  final
    $display("DUTY probe %0d %0d %0d %0d %0d", INDEX, block_edges, block_enabled, idle_edges, idle_enabled);
endmodule

module duty_windows (
  input logic core_clk
);
  timeunit 1ns;
  timeprecision 1ps;

  real block_from;
  real block_to;
  real idle_from;
  real idle_to;
  int block_state = 0;
  int idle_state = 0;
  longint unsigned block_edges = 0;
  longint unsigned idle_edges = 0;

  initial begin
    if (!$value$plusargs("duty_block_from=%f", block_from) || !$value$plusargs("duty_block_to=%f", block_to) ||
        !$value$plusargs("duty_idle_from=%f", idle_from) || !$value$plusargs("duty_idle_to=%f", idle_to))
      $display("DUTY no windows given");
  end

  initial begin
    #(block_from);
    duty_windows_pkg::block_open = 1'b1;
    block_state = 1;
    #(block_to - block_from);
    duty_windows_pkg::block_open = 1'b0;
    block_state = 2;
  end

  initial begin
    #(idle_from);
    duty_windows_pkg::idle_open = 1'b1;
    idle_state = 1;
    #(idle_to - idle_from);
    duty_windows_pkg::idle_open = 1'b0;
    idle_state = 2;
  end

  always @(posedge core_clk) begin
    if (duty_windows_pkg::block_open)
      block_edges <= block_edges + 1;
    if (duty_windows_pkg::idle_open)
      idle_edges <= idle_edges + 1;
  end

  final
    $display("DUTY windows %0d %0d %0d %0d %0.3f", block_state, idle_state, block_edges, idle_edges, $realtime);
endmodule
"""


def parse_rtlil_cells(text):
    """Parameters and connection text of every cell of the top module, by cell name."""
    cells = {}
    current = None
    for line in text.splitlines():
        fields = line.split(None, 3)
        if not fields:
            continue
        if fields[0] == "cell" and len(fields) >= 3:
            current = {"type": fields[1], "parameters": {}, "connections": {}}
            cells[fields[2]] = current
        elif current is not None and fields[0] == "parameter" and len(fields) >= 3:
            current["parameters"][fields[1]] = line.split(None, 2)[2].strip()
        elif current is not None and fields[0] == "connect" and len(fields) >= 3:
            current["connections"][fields[1]] = line.split(None, 2)[2].strip()
        elif fields[0] == "end":
            current = None
    return cells


CONSTANT_ONE = "1'1"
CONSTANT_ZERO = "1'0"


def rtlil_bit(value):
    value = value.strip()
    if re.fullmatch(r"\d+'[01]+", value):
        return int(value.split("'")[1], 2)
    if value.isdigit():
        return int(value)
    fail(f"unexpected parameter value {value} in the RTLIL netlist")


def instrument(out, registers):
    text = (out / "netlist.il").read_text()
    module = re.search(rf"^module \\{TOP}$(.*?)^end$", text, re.M | re.S)
    if not module:
        fail(f"no module {TOP} in {out / 'netlist.il'}")
    cells = parse_rtlil_cells(module.group(1))
    if not re.search(rf"^\s*wire .*\\{CORE_CLOCK}$", module.group(1), re.M):
        fail(f"no port {CORE_CLOCK} in {out / 'netlist.il'}")

    probes = []
    for index, register in enumerate(registers):
        name = register["cell"] if register["cell"].startswith("$") else "\\" + register["cell"]
        cell = cells.get(name)
        if cell is None or cell["type"] != register["kind"]:
            fail(f"register cell {name} of the JSON netlist is not in the RTLIL netlist")
        parameters = {key.lstrip("\\"): value for key, value in cell["parameters"].items()}
        ports = {key.lstrip("\\"): value for key, value in cell["connections"].items()}
        enable_port, load_port = REGISTERS[register["kind"]]
        lines = [f"  cell \\duty_probe \\duty_probe_{index}",
                 f"    parameter \\INDEX {index}",
                 f"    parameter \\CLK_POLARITY {rtlil_bit(parameters['CLK_POLARITY'])}",
                 f"    parameter \\HAS_EN {1 if enable_port else 0}",
                 f"    parameter \\HAS_LOAD {1 if load_port else 0}"]
        if enable_port:
            lines.append(f"    parameter \\EN_POLARITY {rtlil_bit(parameters['EN_POLARITY'])}")
        if load_port:
            lines.append(f"    parameter \\LOAD_POLARITY {rtlil_bit(parameters[load_port + '_POLARITY'])}")
        lines.append(f"    connect \\clk {ports['CLK']}")
        lines.append(f"    connect \\en {ports[enable_port] if enable_port else CONSTANT_ONE}")
        lines.append(f"    connect \\load {ports[load_port] if load_port else CONSTANT_ZERO}")
        lines.append("  end")
        probes.append("\n".join(lines))
    probes.append(f"  cell \\duty_windows \\duty_windows\n    connect \\core_clk \\{CORE_CLOCK}\n  end")

    body = module.group(1) + "\n".join(probes) + "\n"
    (out / "instrumented.il").write_text(text[:module.start(1)] + body + text[module.end(1):])
    (out / "duty_probes.sv").write_text(PROBES)
    run(["yosys", "-q", "-p", "read_rtlil instrumented.il; write_verilog -noattr netlist.v"],
        out / "write_verilog.log", cwd=out)
    netlist = (out / "netlist.v").read_text()
    found = len(re.findall(r"^\s*duty_probe\b", netlist, re.M))
    if found != len(registers):
        fail(f"{out / 'netlist.v'} holds {found} probes for {len(registers)} registers")
    return sorted(set(re.findall(r"^\s*\\\$(\w+)", netlist, re.M)))


# SIMULATION

def generic_models(out, kinds):
    """Yosys's own models of the generic cells that write_verilog left as instances."""
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    simlib = Path(datdir) / "simlib.v"
    if not simlib.is_file():
        fail(f"the netlist keeps generic cells ({', '.join(kinds)}) and there is no {simlib}")
    text = simlib.read_text()
    models = []
    for kind in kinds:
        match = re.search(rf"^module \\\${kind} .*?^endmodule$", text, re.M | re.S)
        if not match:
            fail(f"no model of ${kind} in {simlib}")
        models.append(match.group(0))
    path = out / "generic_cells.v"
    path.write_text("\n\n".join(models) + "\n")
    return path


def build_bench(out, kit_models, srams, bench_files, bench_includes, rtl_dir, generic):
    sources = [out / "duty_probes.sv", kit_models] + srams + [out / "netlist.v"] + bench_files
    if generic:
        sources.insert(1, generic_models(out, generic))
    includes = [f"-I{path}" for path in bench_includes + [rtl_dir]]
    command = (["verilator"] + VERILATOR_FLAGS + includes +
               ["--Mdir", str(out / "obj"), "--top-module", f"{TOP}_tb", "-j", str(THREADS)] +
               [str(path) for path in sources])
    binary = out / "obj" / f"V{TOP}_tb"
    stamp = out / "build.stamp"
    key = digest(sources, " ".join(command))
    if up_to_date(stamp, key, binary):
        return binary, 0.0
    stamp.unlink(missing_ok=True)
    seconds = run(command, out / "build.log", timeout=1800)
    if not binary.is_file():
        fail(f"Verilator built no {binary}, see {out / 'build.log'}")
    stamp.write_text(key)
    return binary, seconds


def simulate(out, binary, cases, period, seed, block, idle):
    command = [str(binary), f"+verilator+seed+{seed}", "+test=workload", f"+seed={seed}", f"+cases={cases}",
               f"+period_ns={period}", f"+duty_block_from={block[0]}", f"+duty_block_to={block[1]}",
               f"+duty_idle_from={idle[0]}", f"+duty_idle_to={idle[1]}"]
    log = out / "workload.log"
    stamp = out / "workload.stamp"
    key = digest([out / "build.stamp"] + sorted(cases.glob("block_*/*")), shlex.join(command))
    seconds = 0.0
    if not up_to_date(stamp, key, log):
        stamp.unlink(missing_ok=True)
        (out / "workload.cmd").write_text(shlex.join(command) + "\n")
        started = time.time()
        with open(log, "w") as handle:
            try:
                result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                        stdin=subprocess.DEVNULL, timeout=1800)
            except subprocess.TimeoutExpired:
                fail(f"the workload run took more than 1800 s, see {log}")
        seconds = time.time() - started
        if result.returncode != 0:
            fail(f"the workload run exited with status {result.returncode}, see {log}")
    lines = log.read_text(errors="replace").splitlines()
    for line in [line for line in lines if line.startswith("ERROR")][:10]:
        print(line)
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        fail(f"the workload run on the instrumented netlist did not pass, see {log}")
    stamp.write_text(key)
    return lines, seconds


def read_counts(lines, count, block, idle, log):
    probes = {}
    windows = None
    for line in lines:
        fields = line.split()
        if fields[:2] == ["DUTY", "probe"]:
            if len(fields) != 7 or not all(field.isdigit() for field in fields[2:]):
                fail(f"unparsed probe line in {log}: {line}")
            index = int(fields[2])
            if index in probes:
                fail(f"probe {index} reported twice in {log}")
            probes[index] = [int(field) for field in fields[3:]]
        elif fields[:2] == ["DUTY", "windows"]:
            if len(fields) != 7:
                fail(f"unparsed windows line in {log}: {line}")
            windows = [int(field) for field in fields[2:6]] + [float(fields[6])]
        elif line.startswith("DUTY"):
            fail(f"{log}: {line}")
    if windows is None:
        fail(f"no window counts in {log}")
    missing = [index for index in range(count) if index not in probes]
    if missing or len(probes) != count:
        fail(f"{len(missing)} of {count} probes did not report in {log}")
    block_state, idle_state, block_core, idle_core, end = windows
    for name, state, bounds, edges in (("block", block_state, block, block_core),
                                       ("idle", idle_state, idle, idle_core)):
        if state != 2:
            fail(f"the {name} window {bounds[0]} to {bounds[1]} ns does not lie inside the run, "
                 f"which ended at {end:.1f} ns")
        if edges == 0:
            fail(f"no {CORE_CLOCK} edge in the {name} window {bounds[0]} to {bounds[1]} ns")
    return probes, block_core, idle_core, end


# TABLE

def ratio(numerator, denominator):
    return numerator / denominator if denominator else None


def figure(value):
    return "-" if value is None else f"{value:.6f}"


def build_groups(registers, names, shapes, probes, block_core, idle_core):
    grouped = defaultdict(list)
    for index, register in enumerate(registers):
        if register["enable"] is None:
            # Registers without an enable are grouped by clock, unit and hold path.
            grouped[register["key"] + (unit_of(register["bits"][0][0]), register["hold"])].append(index)
        else:
            grouped[register["key"]].append(index)

    groups = []
    for key, members in grouped.items():
        counts = {tuple(probes[index]) for index in members}
        if len(counts) != 1:
            cells = ", ".join(registers[index]["cell"] for index in members[:4])
            fail(f"probes of one enable group disagree ({cells}): {sorted(counts)[:3]}")
        block_edges, block_enabled, idle_edges, idle_enabled = counts.pop()
        bits = [bit for index in members for bit in registers[index]["bits"]]
        first = registers[members[0]]
        has_enable = first["enable"] is not None
        elements = defaultdict(list)
        for variable, element, index in bits:
            elements[element].append(index)
        listed = []
        for element in sorted(elements, key=natural):
            indexes = elements[element]
            listed.append(element if indexes == [None] else f"{element}[{compress(indexes)}]")
        units = sorted({unit_of(variable) for variable, _, _ in bits})
        clock_name = net_name(names[first["clock"]], shapes) if isinstance(first["clock"], int) else None
        enable_name = "-"
        if has_enable and isinstance(first["enable"], int):
            enable_name = net_name(names[first["enable"]], shapes) or "-"
        groups.append({
            "unit": ",".join(units), "registers": " ".join(listed), "bits": len(bits),
            "clock": clock_name or str(first["clock"]),
            "enable": "enable" if has_enable else "hold" if first["hold"] else "none",
            "enable_net": enable_name,
            "block_duty_own": ratio(block_enabled, block_edges), "block_duty_core": ratio(block_enabled, block_core),
            "idle_duty_own": ratio(idle_enabled, idle_edges), "idle_duty_core": ratio(idle_enabled, idle_core),
            "block_activity": ratio(block_edges, block_core), "idle_activity": ratio(idle_edges, idle_core),
            "block_edges": block_edges, "block_enabled": block_enabled, "idle_edges": idle_edges,
            "idle_enabled": idle_enabled, "unit_bits": [unit_of(variable) for variable, _, _ in bits]})
    groups.sort(key=lambda group: (group["unit"], group["clock"], group["enable"], -group["bits"],
                                   natural(group["registers"])))
    for number, group in enumerate(groups, 1):
        group["group"] = number
    return groups


def write_table(path, groups):
    with open(path, "w") as handle:
        handle.write("\t".join(TABLE_COLUMNS) + "\n")
        for group in groups:
            values = []
            for column in TABLE_COLUMNS:
                value = group[column]
                values.append(figure(value) if isinstance(value, float) or value is None else str(value))
            handle.write("\t".join(values) + "\n")


def summarize(groups):
    units = defaultdict(lambda: defaultdict(float))
    for group in groups:
        for unit in group["unit_bits"] + ["all"] * group["bits"]:
            row = units[unit]
            row["bits"] += 1
            if group["enable"] != "enable":
                row[f"{group['enable']}_bits"] += 1
                continue
            size = "wide" if group["bits"] >= WIDE_BITS else "narrow"
            row[f"{size}_bits"] += 1
            for window in ("block", "idle"):
                duty = group[f"{window}_duty_own"]
                if duty is not None:
                    row[f"{size}_{window}_sum"] += duty
                    row[f"{size}_{window}_weight"] += 1
        if group["enable"] == "enable":
            for unit in set(group["unit_bits"]) | {"all"}:
                units[unit]["wide_groups" if group["bits"] >= WIDE_BITS else "narrow_groups"] += 1
    rows = []
    for unit in sorted(units, key=lambda name: (name == "all", name)):
        row = units[unit]
        summary = {"unit": unit}
        for column in ("bits", "none_bits", "hold_bits", "wide_groups", "wide_bits", "narrow_groups", "narrow_bits"):
            summary[column] = int(row[column])
        for size in ("wide", "narrow"):
            for window in ("block", "idle"):
                summary[f"{size}_{window}_duty"] = ratio(row[f"{size}_{window}_sum"], row[f"{size}_{window}_weight"])
        rows.append(summary)
    return rows


def write_summary(path, rows):
    lines = ["\t".join(UNIT_COLUMNS)]
    for row in rows:
        lines.append("\t".join(figure(row[column]) if column.endswith("duty") else str(row[column])
                               for column in UNIT_COLUMNS))
    path.write_text("\n".join(lines) + "\n")
    widths = [max(len(line.split("\t")[column]) for line in lines) for column in range(len(UNIT_COLUMNS))]
    for line in lines:
        print("  ".join(field.rjust(width) if column else field.ljust(width)
                        for column, (field, width) in enumerate(zip(line.split("\t"), widths))))


# MAIN

def window(text):
    try:
        value = float(text)
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text} is not a time in ns")
    if value < 0:
        raise argparse.ArgumentTypeError(f"{text} is negative")
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="design description")
    parser.add_argument("--cases", default="tests/cases", help="case folder for the bench")
    parser.add_argument("--bench-dir", help="folder of the bench files, if not those of the design description")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--period", default="8.00", help="core_clk period in ns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--block", nargs=2, type=window, metavar=("FROM", "TO"), default=[22203.1, 16894883.1],
                        help="block window in ns")
    parser.add_argument("--idle", nargs=2, type=window, metavar=("FROM", "TO"), default=[16894883.1, 22609513.1],
                        help="idle window in ns")
    args = parser.parse_args()
    started = time.time()
    design = Path(args.design).resolve()
    cases = Path(args.cases).resolve()
    bench_dir = Path(args.bench_dir).resolve() if args.bench_dir else None
    out = Path(args.out).resolve()
    os.chdir(ROOT)

    try:
        if float(args.period) <= 0:
            fail(f"period {args.period} ns is not positive")
    except ValueError:
        fail(f"period {args.period} is not a time in ns")
    for name, bounds in (("block", args.block), ("idle", args.idle)):
        if bounds[1] <= bounds[0]:
            fail(f"the {name} window ends at {bounds[1]} ns, not after its start at {bounds[0]} ns")
    if not (cases / "block_a").is_dir():
        fail(f"no case block_a in {cases}")
    files, includes, bench_files, bench_includes, kit_models, srams = read_design(design, bench_dir)
    out.mkdir(parents=True, exist_ok=True)
    table = out / "enable_duty.tsv"
    summary = out / "enable_duty_units.tsv"
    for path in (table, summary):
        path.unlink(missing_ok=True)
    print(f"design {args.design}: {len(files)} RTL files, bench {' '.join(str(path) for path in bench_files)}")

    seconds = elaborate(out, files, includes, kit_models, srams, args.lanes)
    print(f"elaboration: {seconds:.1f} s" if seconds else "elaboration: up to date")
    shapes = array_shapes(out / "ast.json")
    registers, names = read_registers(out, shapes)
    enabled = [register for register in registers if register["enable"] is not None]
    print(f"{len(registers)} register cells, {sum(len(register['bits']) for register in registers)} bits, "
          f"{len(enabled)} cells with an enable, {sum(len(register['bits']) for register in enabled)} bits")

    generic = instrument(out, registers)
    binary, seconds = build_bench(out, kit_models, srams, bench_files, bench_includes, files[0].parent,
                                  generic)
    print(f"bench build: {seconds:.1f} s" if seconds else "bench build: up to date")
    lines, seconds = simulate(out, binary, cases, args.period, args.seed, args.block, args.idle)
    print(f"workload run: {seconds:.1f} s, BENCH PASS" if seconds else "workload run: up to date, BENCH PASS")

    probes, block_core, idle_core, end = read_counts(lines, len(registers), args.block, args.idle,
                                                     out / "workload.log")
    print(f"run ended at {end:.1f} ns; {CORE_CLOCK} edges: block window {block_core}, idle window {idle_core}")
    groups = build_groups(registers, names, shapes, probes, block_core, idle_core)
    write_table(table, groups)
    write_summary(summary, summarize(groups))
    print(f"{len(groups)} groups in {table}, by unit in {summary}")
    print(f"ENABLE DUTY PASS: {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
