# Scan chain tracer and shift judge

import argparse
import json
import os
import random
import re
import sys

KIT_MODELS = "platforms/asap7/verilog/stdcell"
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
SUFFIX = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
LATCH = re.compile(r"^DLLx\d+_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\d+_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(R|L|SL)$")
SRAM = re.compile(r"^fakeram7?_(\d+)x(\d+)$")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")

BENCH = "scan_shift_tb"
PERIOD_NS = 10
UPDATE_NS = 1
RANDOM_MARGIN = 16


class NetlistError(Exception):
    pass


# Netlist reader

TOKEN = re.compile(
    r"\s*(?:(//[^\n]*|/\*.*?\*/)|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S))",
    re.S,
)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        comment, escaped, word, number, mark = match.groups()
        if escaped is not None:
            name = escaped[1:]
            if not SIMPLE_NAME.fullmatch(name):
                name = "\\" + name
            tokens.append(("name", name, match.start(2), position))
        elif word is not None:
            tokens.append(("name", word, match.start(3), position))
        elif number is not None:
            tokens.append(("number", number, match.start(4), position))
        elif mark is not None:
            tokens.append(("mark", mark, match.start(5), position))
    return tokens


def constant_bits(text):
    if "'" not in text:
        return ["1'b%d" % ((int(text) >> bit) & 1) for bit in reversed(range(32))]
    width, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "")
    width = int(width)
    if base == 10:
        return ["1'b%d" % ((int(digits) >> bit) & 1) for bit in reversed(range(width))]
    per_digit = {2: 1, 8: 3, 16: 4}[base]
    bits = []
    for digit in digits:
        if digit in "xXzZ?":
            bits.extend(["1'bx"] * per_digit)
        else:
            bits.extend("1'b%d" % ((int(digit, base) >> bit) & 1) for bit in reversed(range(per_digit)))
    bits = bits[-width:]
    return ["1'b0"] * (width - len(bits)) + bits


def range_bits(name, high, low):
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.nets = set()
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            return range_bits(name, *self.ranges[name])
        return [name]


class Instance:
    def __init__(self, master, name, span):
        self.master = master
        self.name = name
        self.span = span
        self.pins = {}
        self.spans = {}


class Reader:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = tokenize(self.text)
        self.index = 0

    def peek(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index]
        return ("end", "end of file", len(self.text), len(self.text))

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value is not None and token[1] != value):
            line = self.text.count("\n", 0, token[2]) + 1
            raise NetlistError("%s:%d: expected %s, found '%s'" % (self.path, line, value or kind, token[1]))
        self.index += 1
        return token

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take("mark", "{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] != ",":
                    break
                self.take("mark", ",")
            self.take("mark", "}")
            return bits
        if token[0] == "number":
            self.take()
            return constant_bits(token[1])
        name = self.take("name")[1]
        if self.peek()[1] == "[":
            self.take("mark", "[")
            high = low = int(self.take("number")[1])
            if self.peek()[1] == ":":
                self.take("mark", ":")
                low = int(self.take("number")[1])
            self.take("mark", "]")
            return range_bits(name, high, low)
        return module.bits(name)

    def declaration(self, module):
        keyword = self.take()[1]
        declared = None
        if self.peek()[1] == "[":
            self.take("mark", "[")
            high = int(self.take("number")[1])
            self.take("mark", ":")
            low = int(self.take("number")[1])
            self.take("mark", "]")
            declared = (high, low)
        while True:
            name = self.take("name")[1]
            module.nets.add(name)
            if declared:
                module.ranges[name] = declared
            if keyword != "wire":
                module.directions[name] = keyword
            if self.peek()[1] != ",":
                break
            self.take("mark", ",")
        self.take("mark", ";")

    def instance(self, module):
        master = self.take("name")[1]
        name = self.take("name")
        instance = Instance(master, name[1], (name[2], name[3]))
        self.take("mark", "(")
        while self.peek()[1] != ")":
            self.take("mark", ".")
            pin = self.take("name")[1]
            self.take("mark", "(")
            start = self.peek()[2]
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            end = self.tokens[self.index - 1][3]
            self.take("mark", ")")
            instance.pins[pin] = bits
            instance.spans[pin] = (start, end)
            if self.peek()[1] == ",":
                self.take("mark", ",")
        self.take("mark", ")")
        self.take("mark", ";")
        module.instances.append(instance)

    def module(self):
        self.take("name", "module")
        module = Module(self.take("name")[1])
        self.take("mark", "(")
        while self.peek()[1] != ")":
            module.ports.append(self.take("name")[1])
            if self.peek()[1] == ",":
                self.take("mark", ",")
        self.take("mark", ")")
        self.take("mark", ";")
        while self.peek()[1] != "endmodule":
            keyword = self.peek()
            if keyword[0] == "end":
                raise NetlistError("%s: no endmodule for %s" % (self.path, module.name))
            if keyword[1] in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif keyword[1] == "assign":
                self.take()
                target = self.expression(module)
                self.take("mark", "=")
                source = self.expression(module)
                self.take("mark", ";")
                if len(target) != len(source):
                    raise NetlistError("%s: assign of unequal widths in %s" % (self.path, module.name))
                module.assigns.extend(zip(target, source))
            else:
                self.instance(module)
        self.take("name", "endmodule")
        missing = [port for port in module.ports if port not in module.directions]
        if missing:
            raise NetlistError("%s: ports without direction in %s: %s" % (self.path, module.name, ", ".join(missing[:4])))
        return module


def read_netlist(path):
    reader = Reader(path)
    modules = []
    while reader.index < len(reader.tokens):
        modules.append(reader.module())
    if len(modules) != 1:
        raise NetlistError("%s: expected one module, found %d" % (path, len(modules)))
    return modules[0], reader.text


# Cell models

def kit_modules(flow_home):
    modules = {}
    for file in KIT_FILES:
        with open(os.path.join(flow_home, KIT_MODELS, file)) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
            body = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", match.group(3), flags=re.S | re.M)
            modules[match.group(1)] = (match.group(2), body)
    return modules


def cell_kind(body):
    gates = re.findall(r"^\s*(\w+)\s*\(([^)]*)\)\s*;", body, re.M)
    if len(gates) == 1 and gates[0][0] in ("buf", "not"):
        pins = [pin.strip() for pin in gates[0][1].split(",")]
        if len(pins) == 2:
            return ("buffer" if gates[0][0] == "buf" else "inverter", pins[1], pins[0])
    return ("logic", None, None)


# The flops take their input at their own clock edge but show it only at the
# bench's update strobe, 1 ns after every clock edge. Cells and wires have no
# delay, so a flop whose clock passes more buffers than its neighbour's would
# otherwise take the neighbour's new value. The strobe follows both edges, so
# a flop on the wrong edge still shows up as a short chain.
def sequential_model(master):
    if SCAN_FLOP.match(master):
        return (
            "module %s (QN, D, SE, SI, CLK);\n"
            "  output reg QN;\n"
            "  input D, SE, SI, CLK;\n"
            "  reg taken;\n"
            "  always @(posedge CLK) taken <= ~(SE ? SI : D);\n"
            "  always @(%s.update) QN <= taken;\n"
            "endmodule\n" % (master, BENCH)
        )
    if LATCH.match(master):
        return (
            "module %s (Q, D, CLK);\n"
            "  output reg Q;\n"
            "  input D, CLK;\n"
            "  always_latch if (!CLK) Q = D;\n"
            "endmodule\n" % master
        )
    if CLOCK_GATE.match(master):
        return (
            "module %s (GCLK, ENA, SE, CLK);\n"
            "  output GCLK;\n"
            "  input ENA, SE, CLK;\n"
            "  reg enable;\n"
            "  always_latch if (!CLK) enable = ENA | SE;\n"
            "  assign GCLK = CLK & enable;\n"
            "endmodule\n" % master
        )
    return None


# SRAM outputs are not on any chain, so a stub with the macro's ports will do
def sram_stub(master):
    match = SRAM.match(master)
    words, width = int(match.group(1)), int(match.group(2))
    address = max(1, (words - 1).bit_length())
    return (
        "module %s (rd_out, addr_in, we_in, wd_in, clk, ce_in);\n"
        "  output [%d:0] rd_out;\n"
        "  input [%d:0] addr_in;\n"
        "  input we_in;\n"
        "  input [%d:0] wd_in;\n"
        "  input clk;\n"
        "  input ce_in;\n"
        "  assign rd_out = '0;\n"
        "endmodule\n" % (master, width - 1, address - 1, width - 1)
    )


class Library:
    def __init__(self, flow_home, masters, design_modules):
        self.kinds = {}
        self.texts = []
        kit = kit_modules(flow_home)
        missing = []
        for master in sorted(masters - set(design_modules)):
            model = sequential_model(master)
            kind = ("sequential", None, None)
            if model is None and PHYSICAL.match(master):
                model = "module %s;\nendmodule\n" % master
                kind = ("physical", None, None)
            elif model is None and SRAM.match(master):
                model = sram_stub(master)
                kind = ("sram", None, None)
            elif model is None:
                match = SUFFIX.match(master)
                twin = match and match.group(1) + "_ASAP7_75t_R"
                if twin not in kit:
                    missing.append(master)
                    continue
                ports, body = kit[twin]
                model = "module %s (%s);%sendmodule\n" % (master, ports, body)
                kind = cell_kind(body)
            self.texts.append(model)
            self.kinds[master] = kind
        if missing:
            raise NetlistError("no model for cell %s" % ", ".join(missing))

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("`timescale 1ns/1ps\n\n" + "\n".join(self.texts))


# Chain tracing

class Tracer:
    def __init__(self, module, library, tile=None, tile_chains=None):
        self.module = module
        self.tile = tile
        self.tile_chains = tile_chains or {}
        self.loads = {}
        self.outputs = set()
        if module.directions.get("scan_out") == "output":
            self.outputs = set(module.bits("scan_out"))
        for target, source in module.assigns:
            self.loads.setdefault(source, []).append(("assign", target, None))
        for instance in module.instances:
            if tile and instance.master == tile.name:
                for bit, net in self.tile_pin(instance, "scan_in"):
                    self.loads.setdefault(net, []).append(("tile", instance, bit))
                continue
            kind, source, output = library.kinds.get(instance.master, ("logic", None, None))
            if kind in ("buffer", "inverter") and instance.pins.get(source):
                self.loads.setdefault(instance.pins[source][0], []).append((kind, instance, output))
            elif SCAN_FLOP.match(instance.master) and instance.pins.get("SI"):
                self.loads.setdefault(instance.pins["SI"][0], []).append(("flop", instance, None))
            elif LATCH.match(instance.master) and instance.pins.get("D"):
                self.loads.setdefault(instance.pins["D"][0], []).append(("latch", instance, None))

    def tile_pin(self, instance, pin):
        bits = instance.pins.get(pin, [])
        names = self.tile.bits(pin)
        if len(bits) != len(names):
            raise NetlistError("%s pin %s has %d bits, %d expected" % (instance.name, pin, len(bits), len(names)))
        return [(int(re.search(r"\[(\d+)\]$", name).group(1)) if "[" in name else 0, net)
                for name, net in zip(names, bits)]

    # Follow a net through buffers and inverters to the chain elements it reaches
    def next_elements(self, net):
        found = []
        buffers = 0
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                found.append(("port", net, parity, None))
            for kind, instance, extra in self.loads.get(net, []):
                if kind == "assign":
                    pending.append((instance, parity))
                elif kind in ("buffer", "inverter"):
                    buffers += 1
                    output = instance.pins.get(extra)
                    if output:
                        pending.append((output[0], parity ^ (kind == "inverter")))
                else:
                    found.append((kind, instance, parity, extra))
        return found, buffers

    # Walk one chain from an input net to the scan output it reaches
    def walk(self, start, visited):
        chain = {"flops": [], "latches": [], "tiles": [], "buffers": 0, "parity": 0,
                 "length": 0, "own": 0, "order": "", "end": None, "error": None}
        net = start
        while True:
            found, buffers = self.next_elements(net)
            chain["buffers"] += buffers
            if not found:
                chain["error"] = "dead end at net %s after %d flops" % (net, chain["length"])
                return chain
            if len(found) > 1:
                names = [item[1] if item[0] == "port" else item[1].name for item in found]
                chain["error"] = "net %s forks to %s after %d flops" % (net, ", ".join(names[:3]), chain["length"])
                return chain
            kind, instance, parity, bit = found[0]
            chain["parity"] ^= parity
            if kind == "port":
                chain["end"] = instance
                return chain
            key = instance.name if kind != "tile" else (instance.name, bit)
            if key in visited:
                chain["error"] = "%s is reached twice" % (instance.name if kind != "tile" else "%s chain %d" % key)
                return chain
            visited.add(key)
            chain["order"] += kind[0]
            if kind == "flop":
                chain["flops"].append(instance.name)
                chain["length"] += 1
                chain["own"] += 1
                chain["parity"] ^= 1
                net = (instance.pins.get("QN") or [None])[0]
            elif kind == "latch":
                chain["latches"].append(instance.name)
                net = (instance.pins.get("Q") or [None])[0]
            else:
                inner = self.tile_chains.get(bit)
                if inner is None or inner["error"]:
                    chain["error"] = "%s scan_in[%d] leads to no whole tile chain" % (instance.name, bit)
                    return chain
                chain["tiles"].append([instance.name, bit])
                chain["length"] += inner["length"]
                chain["parity"] ^= inner["parity"]
                chain["buffers"] += inner["buffers"]
                exit_bit = int(re.search(r"\[(\d+)\]$", inner["end"]).group(1))
                net = dict(self.tile_pin(instance, "scan_out")).get(exit_bit)
            if net is None:
                chain["error"] = "%s drives no net" % instance.name
                return chain


def scan_bits(module, name):
    if name not in module.directions:
        raise NetlistError("%s has no port %s" % (module.name, name))
    high, low = module.ranges.get(name, (0, 0))
    return list(range(min(high, low), max(high, low) + 1))


def trace(top, tile, library, verbose=True):
    # Trace the tile's chains once for all its instances
    tile_visited = set()
    tile_tracer = Tracer(tile, library)
    tile_chains = {}
    for bit in scan_bits(tile, "scan_in"):
        chain = tile_tracer.walk("scan_in[%d]" % bit, tile_visited)
        if not chain["error"] and not re.fullmatch(r"scan_out\[\d+\]", chain["end"]):
            chain["error"] = "ends at %s" % chain["end"]
        tile_chains[bit] = chain
        detail = chain["error"] or "%d flops to %s, %d buffers and inverters" % (chain["length"], chain["end"], chain["buffers"])
        if verbose:
            print("scan_shift: %s chain %d %s" % (tile.name, bit, detail))

    # Trace the top's chains into the tiles
    tracer = Tracer(top, library, tile, tile_chains)
    visited = set()
    chains = []
    for bit in scan_bits(top, "scan_in"):
        chain = tracer.walk("scan_in[%d]" % bit, visited)
        chain["index"] = bit
        if not chain["error"] and chain["end"] != "scan_out[%d]" % bit:
            chain["error"] = "ends at %s" % chain["end"]
        if not chain["error"] and not re.fullmatch(r"f*lt", chain["order"]):
            chain["error"] = "has %d top flops, %d latches and %d tile chains, not flops, a lockup latch and a tile" % (
                chain["own"], len(chain["latches"]), len(chain["tiles"]))
        chains.append(chain)

    # Find the flops and latches left off the chains
    problems = []
    top_flops = [instance.name for instance in top.instances if SCAN_FLOP.match(instance.master)]
    tile_flops = [instance.name for instance in tile.instances if SCAN_FLOP.match(instance.master)]
    tiles = [instance.name for instance in top.instances if instance.master == tile.name]
    for module, chained in ((top, visited), (tile, tile_visited)):
        left = [instance.name for instance in module.instances
                if SEQUENTIAL.match(instance.master) and not CLOCK_GATE.match(instance.master)
                and instance.name not in chained]
        if left:
            problems.append("%d flops or latches of %s are on no chain (%s)" % (len(left), module.name, ", ".join(left[:3])))
    unentered = ["%s chain %d" % (name, bit) for name in tiles for bit in tile_chains if (name, bit) not in visited]
    if unentered:
        problems.append("%d tile chains are entered from no top chain (%s)" % (len(unentered), ", ".join(unentered[:3])))
    total = len(top_flops) + len(tiles) * len(tile_flops)
    length_sum = sum(chain["length"] for chain in chains)
    if length_sum != total:
        problems.append("chain lengths add to %d, the design has %d scan flops" % (length_sum, total))
    summary = {"top_flops": len(top_flops), "tile_flops": len(tile_flops), "tiles": len(tiles),
               "total": total, "length_sum": length_sum, "problems": problems}
    return chains, summary


# Instances that share a name with a net, which no simulator accepts
def name_clashes(module):
    return [instance for instance in module.instances if instance.name in module.nets]


def edited_copy(text, edits, path):
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(path, "w") as handle:
        handle.write(text)
    return path


def rename_edits(module, text):
    edits = []
    taken = module.nets | {instance.name for instance in module.instances}
    for instance in name_clashes(module):
        start, end = instance.span
        suffix = "_cell"
        while instance.name + suffix in taken:
            suffix += "_"
        edits.append((start, end, text[start:end] + suffix))
    return edits


def testbench(top, cycles, width):
    lines = ["`timescale 1ns/1ps", "", "module %s;" % BENCH, ""]
    fixed = {"clk": "1'b0", "scan_en": "1'b1", "test_mode": "1'b1"}
    randoms = []
    connections = []
    for name in top.ports:
        declared = "[%d:%d] " % top.ranges[name] if name in top.ranges else ""
        if top.directions[name] == "input":
            lines.append("  logic %s%s = %s;" % (declared, name, fixed.get(name, "'0")))
            if name not in fixed and name != "scan_in":
                randoms.append((name, len(top.bits(name))))
        else:
            lines.append("  wire %s%s;" % (declared, name))
        connections.append("    .%s(%s)" % (name, name))
    lines += [
        "  logic update = 1'b0;",
        "  logic [%d:0] pattern [%d];" % (width - 1, cycles),
        "  int file;",
        "",
        "  %s dut (" % top.name,
        ",\n".join(connections),
        "  );",
        "",
        "  // Clock and the flops' update strobe",
        "  always #%g clk = ~clk;" % (PERIOD_NS / 2),
        "  always @(clk) #%g update = ~update;" % UPDATE_NS,
        "",
        "  // Shift the pattern in at falling edges, sample scan_out before rising edges",
        "  // The functional inputs change at random to show that no D input reaches the chains.",
        "  initial begin",
        '    $readmemh("stimulus.hex", pattern);',
        '    file = $fopen("shift.txt", "w");',
        "    for (int cycle = 0; cycle < %d; cycle++) begin" % cycles,
        "      @(negedge clk);",
        "      scan_in = pattern[cycle];",
    ]
    for name, bits in randoms:
        lines.append("      %s = %d'({%s});" % (name, bits, ", ".join(["$urandom"] * ((bits + 31) // 32))))
    lines += [
        "      #%g;" % (PERIOD_NS / 2 - UPDATE_NS),
        '      $fwrite(file, "%h %h\\n", scan_in, scan_out);',
        '      if (cycle %% 1000 == 999) $display("scan_shift: %%0d of %d cycles", cycle + 1);' % cycles,
        "    end",
        "    $fclose(file);",
        '    $display("scan_shift: simulation done");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def prepare(arguments):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise NetlistError("FLOW_HOME is not set")
    work = os.path.abspath(arguments.work)

    # Read the netlists and the cell models
    print("scan_shift: reading %s" % arguments.tile)
    tile, tile_text = read_netlist(arguments.tile)
    print("scan_shift: reading %s" % arguments.top)
    top, top_text = read_netlist(arguments.top)
    masters = {instance.master for module in (top, tile) for instance in module.instances}
    library = Library(flow_home, masters, [tile.name])

    # Cut one link of a chain in a copy of the top
    top_file = os.path.abspath(arguments.top)
    tile_file = os.path.abspath(arguments.tile)
    broken = arguments.break_chain if arguments.break_chain is not None else arguments.break_enable
    if broken is not None:
        chains, _ = trace(top, tile, library, verbose=False)
        if not 0 <= broken < len(chains) or chains[broken]["error"] or not chains[broken]["flops"]:
            raise NetlistError("chain %d has no intact share of top flops to break" % broken)
        name = chains[broken]["flops"][len(chains[broken]["flops"]) // 2]
        instance = next(instance for instance in top.instances if instance.name == name)
        pin = "SI" if arguments.break_chain is not None else "SE"
        print("scan_shift: breaking chain %d, %s of %s tied low" % (broken, pin, name))
        top_file = edited_copy(top_text, [instance.spans[pin] + ("1'b0",)], os.path.join(work, "%s_broken.v" % top.name))
        top, top_text = read_netlist(top_file)

    # Trace every chain
    chains, summary = trace(top, tile, library)
    for chain in chains:
        detail = chain["error"] or "%d flops, %s" % (chain["length"], "inverted" if chain["parity"] else "not inverted")
        print("scan_shift: chain %d %s" % (chain["index"], detail))
    for problem in summary["problems"]:
        print("scan_shift: %s" % problem)

    # Rename instances that clash with a net in the copies that are simulated
    clashes = []
    for module, text, path in ((top, top_text, top_file), (tile, tile_text, tile_file)):
        edits = rename_edits(module, text)
        if edits:
            names = [instance.name for instance in name_clashes(module)]
            clashes.append("%d instances of %s share a name with a net (%s)" % (len(names), module.name, ", ".join(names[:3])))
            print("scan_shift: %s, renamed in the simulated copy" % clashes[-1])
            copy = edited_copy(text, edits, os.path.join(work, "%s_renamed.v" % module.name))
            if module is top:
                top_file = copy
            else:
                tile_file = copy

    # Write the stimulus: a random pattern longer than any chain, then the 0011 flush for twice as long
    width = len(scan_bits(top, "scan_in"))
    longest = max([chain["length"] for chain in chains if not chain["error"]] + [summary["total"] // max(1, width)])
    random_cycles = longest + RANDOM_MARGIN
    cycles = 3 * random_cycles
    generator = random.Random(arguments.seed)
    digits = (width + 3) // 4
    with open(os.path.join(work, "stimulus.hex"), "w") as handle:
        for cycle in range(cycles):
            if cycle < random_cycles:
                value = generator.getrandbits(width)
            else:
                value = (1 << width) - 1 if (cycle - random_cycles) % 4 >= 2 else 0
            handle.write("%0*x\n" % (digits, value))

    # Write the cell models, the bench and the file list
    library.write(os.path.join(work, "cells.v"))
    with open(os.path.join(work, "%s.sv" % BENCH), "w") as handle:
        handle.write(testbench(top, cycles, width))
    with open(os.path.join(work, "sources.txt"), "w") as handle:
        handle.write("\n".join([os.path.join(work, "cells.v"), tile_file, top_file,
                                os.path.join(work, "%s.sv" % BENCH)]) + "\n")
    record = {"cycles": cycles, "random_cycles": random_cycles, "width": width, "chains": chains,
              "summary": summary, "clashes": clashes, "broken": broken}
    with open(os.path.join(work, "chains.json"), "w") as handle:
        json.dump(record, handle, indent=1)
    print("scan_shift: %d shift cycles, %d scan flops (%d in the top, %d in each of %d tiles)" % (
        cycles, summary["total"], summary["top_flops"], summary["tile_flops"], summary["tiles"]))


# Find the shift count and inversion after which scan_out repeats scan_in
def measure(inputs, outputs, random_cycles):
    cycles = len(inputs)
    for delay in range(1, cycles - random_cycles):
        for parity in (0, 1):
            if all(out == bit ^ parity for out, bit in zip(outputs[delay:], inputs)):
                return delay, parity
    return None, None


def judge(arguments):
    work = arguments.work
    with open(os.path.join(work, "chains.json")) as handle:
        record = json.load(handle)
    width = record["width"]
    path = os.path.join(work, "shift.txt")
    samples = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2 or not all(re.fullmatch(r"[0-9a-f]{%d}" % ((width + 3) // 4), field) for field in fields):
                raise NetlistError("%s:%d: unreadable line '%s'" % (path, number, line.strip()))
            samples.append((int(fields[0], 16), int(fields[1], 16)))
    if len(samples) != record["cycles"]:
        raise NetlistError("%s holds %d cycles, %d expected" % (path, len(samples), record["cycles"]))

    # Compare each chain's shift with its trace
    failed = []
    print("%-5s %6s %5s %5s  %-24s %s" % ("chain", "length", "top", "tile", "tile chain", "result"))
    for chain in record["chains"]:
        bit = chain["index"]
        inputs = [(sample[0] >> bit) & 1 for sample in samples]
        outputs = [(sample[1] >> bit) & 1 for sample in samples]
        delay, parity = measure(inputs, outputs, record["random_cycles"])
        if delay is None:
            seen = "no shift seen at scan_out[%d]" % bit
        else:
            seen = "out after %d shifts, %s" % (delay, "inverted" if parity else "not inverted")
        if chain["error"]:
            verdict = "FAIL netlist: %s; simulation: %s" % (chain["error"], seen)
        elif (delay, parity) != (chain["length"], chain["parity"]):
            verdict = "FAIL simulation: %s, netlist: %d flops, %s" % (
                seen, chain["length"], "inverted" if chain["parity"] else "not inverted")
        else:
            verdict = "PASS %s" % seen
        if not verdict.startswith("PASS"):
            failed.append(bit)
        tile = "%s chain %d" % (chain["tiles"][0][0].lstrip("\\"), chain["tiles"][0][1]) if chain["tiles"] else "-"
        tile_flops = chain["length"] - chain["own"]
        print("%-5d %6s %5d %5d  %-24s %s" % (bit, "-" if chain["error"] else chain["length"],
                                            chain["own"], tile_flops, tile, verdict))

    # Report the flop count and the netlist faults
    summary = record["summary"]
    print("scan_shift: %d scan flops, %d in the top and %d in each of %d tiles; chain lengths add to %d" % (
        summary["total"], summary["top_flops"], summary["tile_flops"], summary["tiles"], summary["length_sum"]))
    for problem in summary["problems"] + record["clashes"]:
        print("FAIL netlist: %s" % problem)

    # Judge a self-test: the broken chain alone fails
    broken = record["broken"]
    if broken is not None:
        if failed == [broken]:
            print("PASS scan_shift self-test: chain %d failed, the other %d passed" % (broken, len(record["chains"]) - 1))
            return 0
        print("FAIL scan_shift self-test: chains %s failed, only chain %d should" % (failed or "none", broken))
        return 1

    if failed or summary["problems"] or record["clashes"]:
        print("FAIL scan_shift: %d of %d chains failed, %d netlist faults" % (
            len(failed), len(record["chains"]), len(summary["problems"]) + len(record["clashes"])))
        return 1
    print("PASS scan_shift: %d chains, %d scan flops" % (len(record["chains"]), summary["total"]))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_parser = commands.add_parser("prepare")
    prepare_parser.add_argument("--top", required=True)
    prepare_parser.add_argument("--tile", required=True)
    prepare_parser.add_argument("--work", required=True)
    prepare_parser.add_argument("--seed", type=int, default=1)
    breaking = prepare_parser.add_mutually_exclusive_group()
    breaking.add_argument("--break", dest="break_chain", type=int)
    breaking.add_argument("--break-enable", dest="break_enable", type=int)
    judge_parser = commands.add_parser("judge")
    judge_parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            prepare(arguments)
            return 0
        return judge(arguments)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print("scan_shift: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
