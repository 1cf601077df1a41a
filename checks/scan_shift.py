# ----------------------------------------------------------------------
# scan_shift.py  Scan chain trace and shift bench generator
# ----------------------------------------------------------------------
# Usage: scan_shift.py WORK_DIR MODELS[:MODELS] NETLIST CHAINS [BLOCK_NETLIST BLOCK_CHAINS ...]

import random
import re
import sys
from collections import defaultdict

PATTERN_SEED   = 7
PATTERN_MARGIN = 64
FIXED_BITS     = 64
TRACE_DEPTH    = 32
SHIFT_PERIOD   = 5.0

BUFFER     = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER   = re.compile(r"^INV\w*_ASAP7_75t_(L|R|SL)$")
FLOP       = re.compile(r"^SDFH\w*_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")
PORT_BIT   = re.compile(r"^(\w+)\[(\d+)\]$")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokens_of(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        if token.startswith("\\"):
            yield ("name", token[1:])
        else:
            yield ("word" if re.match(r"[A-Za-z_]", token) else "punct", token)


class Parser:
    def __init__(self, path):
        text = open(path).read()
        self.tokens = list(tokens_of(text))
        self.position = 0
        self.path = path

    def peek(self):
        if self.position >= len(self.tokens):
            return ("end", "")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise CheckError("%s: expected '%s', found '%s' at token %d" %
                             (self.path, expected, token[1], self.position))
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.take()[1] == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take()
                if token[1] != ",":
                    module.ports.append(token[1])
            self.take(")")
        self.take(";")
        while True:
            kind, word = self.peek()
            if word == "endmodule":
                self.take()
                resolve(module)
                return module
            if word in ("input", "output", "inout", "wire"):
                self.take()
                bounds = self.bounds()
                while True:
                    name = self.take()[1]
                    module.ranges[name] = bounds
                    if word != "wire":
                        module.directions[name] = word
                    if self.take()[1] == ";":
                        break
            elif word == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            elif kind in ("word", "name"):
                self.instance(module)
            else:
                raise CheckError("%s: unexpected '%s' in module %s" % (self.path, word, module.name))

    def bounds(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return (high, low)

    def instance(self, module):
        master = self.take()[1]
        if self.peek()[1] == "#":
            raise CheckError("%s: parameterised instance of %s" % (self.path, master))
        name = self.take()[1]
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            if self.peek()[1] == ")":
                connections[pin] = None
            else:
                connections[pin] = self.expression()
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, connections))

    # An expression is kept as a list of terms: (name, index or range) or
    # a constant; widths are resolved against the module's declarations
    def expression(self):
        if self.peek()[1] == "{":
            self.take("{")
            terms = []
            while True:
                terms.extend(self.expression())
                if self.take()[1] == "}":
                    return terms
        kind, word = self.take()
        if kind == "punct":
            if re.match(r"\d", word):
                return [("const", word)]
            raise CheckError("%s: unexpected '%s' in an expression" % (self.path, word))
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                return [("slice", word, high, low)]
            self.take("]")
            return [("bit", word, high)]
        return [("whole", word)]


def constant_bits(literal):
    match = re.match(r"(\d+)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_]+)", literal)
    if not match:
        return [("const", "x")]
    width = int(match.group(1))
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d == "x" else "zzzz" if d == "z" else format(int(d, 16), "04b") for d in digits)
    elif base == "o":
        bits = "".join("xxx" if d == "x" else "zzz" if d == "z" else format(int(d, 8), "03b") for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits[-width:].rjust(width, "0")
    return [("const", bit) for bit in bits]


def bits_of(module, terms):
    bits = []
    for term in terms:
        if term[0] == "const":
            bits.extend(constant_bits(term[1]))
        elif term[0] == "bit":
            bits.append((term[1], term[2]))
        elif term[0] == "slice":
            step = -1 if term[2] >= term[3] else 1
            bits.extend((term[1], index) for index in range(term[2], term[3] + step, step))
        else:
            bounds = module.ranges.get(term[1])
            if bounds is None:
                bits.append((term[1], None))
            else:
                step = -1 if bounds[0] >= bounds[1] else 1
                bits.extend((term[1], index) for index in range(bounds[0], bounds[1] + step, step))
    return bits


# OpenROAD writes a port whose net has another name as an assign, and
# an internal net may keep the port's name. Taken as Verilog the two
# then short together, through buffers, and in four states latch at X
# once their drivers differ; the internal net is renamed to keep the
# database's connectivity.
def resolve(module):
    module.assigns = [(bits_of(module, left), bits_of(module, right)) for left, right in module.assigns]
    module.instances = [(master, name, {pin: None if terms is None else bits_of(module, terms)
                                        for pin, terms in connections.items()})
                        for master, name, connections in module.instances]
    outputs = set()
    for port in module.ports:
        if module.directions.get(port) == "output":
            outputs.update(bits_of(module, [("whole", port)]))
    assigned = {bit for left, _ in module.assigns for bit in left if bit in outputs}
    module.renamed = {}
    for bit in assigned:
        name = bit[0] if bit[1] is None else "%s[%d]" % bit
        module.renamed[bit] = (name + "$internal", None)
    if module.renamed:
        module.instances = [(master, name, {pin: None if bits is None else [module.renamed.get(bit, bit) for bit in bits]
                                            for pin, bits in connections.items()})
                            for master, name, connections in module.instances]


# A block's bus pins may come one bit a pin, as .\scan_in[3] (net);
# they are gathered into one connection per port of the block
def gather_bus_pins(module, blocks):
    gathered = []
    for master, name, connections in module.instances:
        if master in blocks:
            buses = {}
            for pin in list(connections):
                match = PORT_BIT.match(pin)
                if match and blocks[master].ranges.get(match.group(1)) is not None:
                    bits = connections.pop(pin)
                    buses.setdefault(match.group(1), {})[int(match.group(2))] = None if bits is None else bits[0]
            for port, by_index in buses.items():
                high, low = blocks[master].ranges[port]
                connections[port] = [by_index.get(index) or ("const", "z") for index in range(high, low - 1, -1)]
        gathered.append((master, name, connections))
    module.instances = gathered


def verilog_name(name):
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name):
        return name
    return "\\" + name + " "


def verilog_bit(bit):
    if bit[0] == "const":
        return "1'b" + bit[1]
    if bit[1] is None:
        return verilog_name(bit[0])
    return "%s[%d]" % (verilog_name(bit[0]), bit[1])


def write_netlist(module, path, source):
    lines = ["// Written by checks/scan_shift.py from %s" % source]
    lines.append("module %s (%s);" % (module.name, ", ".join(verilog_name(port) for port in module.ports)))
    for name, bounds in module.ranges.items():
        kind = module.directions.get(name, "wire")
        width = "" if bounds is None else "[%d:%d] " % bounds
        lines.append(" %s %s%s;" % (kind, width, verilog_name(name)))
    for bit in module.renamed.values():
        lines.append(" wire %s;" % verilog_bit(bit))
    for left, right in module.assigns:
        for target, value in zip(left, right):
            lines.append(" assign %s = %s;" % (verilog_bit(target), verilog_bit(value)))
    for master, name, connections in module.instances:
        pins = []
        for pin, bits in connections.items():
            if bits is None:
                pins.append(".%s()" % pin)
            elif len(bits) == 1:
                pins.append(".%s(%s)" % (pin, verilog_bit(bits[0])))
            else:
                pins.append(".%s({%s})" % (pin, ", ".join(verilog_bit(bit) for bit in bits)))
        lines.append(" %s %s (%s);" % (master, verilog_name(name), ", ".join(pins)))
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------
# Connectivity of one module
# ----------------------------------------------------------------------

class Netlist:
    def __init__(self, module, blocks):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.join(target, source)
        self.inputs = defaultdict(list)
        self.outputs = {}
        self.instances = {}
        for master, name, connections in module.instances:
            self.instances[name] = (master, connections)
            if master in blocks:
                widths = blocks[master].ranges
                for pin, bits in connections.items():
                    if bits is None:
                        continue
                    bounds = widths.get(pin)
                    indices = [None] if bounds is None else list(range(bounds[0], bounds[1] - 1, -1))
                    direction = blocks[master].directions.get(pin)
                    for index, bit in zip(indices, bits):
                        self.connect(name, master, (pin, index), bit, direction == "output")
            else:
                for pin, bits in connections.items():
                    if bits is None:
                        continue
                    if len(bits) == 1:
                        output = pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")
                        self.connect(name, master, (pin, None), bits[0], output)
        self.plain_names = {plain(name): name for name in self.instances}
        self.port_bits = {}
        for port in module.ports:
            for bit in bits_of(module, [("whole", port)]):
                self.port_bits[self.find(bit)] = bit

    def find(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def join(self, first, second):
        if first[0] == "const" or second[0] == "const":
            return
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.alias[first] = second

    def connect(self, name, master, pin, bit, output):
        if bit[0] == "const":
            return
        net = self.find(bit)
        if output:
            self.outputs[(name, pin)] = net
        else:
            self.inputs[net].append((name, master, pin))

    def net_of(self, name, pin):
        master, connections = self.instances[name]
        bits = connections.get(pin[0])
        if bits is None:
            return None
        if pin[1] is None:
            return self.find(bits[0])
        return self.outputs.get((name, pin))

    # Scan ends reached from a net through buffers and inverters, each
    # with the number of inverters passed
    def forward(self, net):
        found = []
        frontier = [(net, 0)]
        seen = set()
        for _ in range(TRACE_DEPTH):
            following = []
            for net, inversions in frontier:
                if net in seen:
                    continue
                seen.add(net)
                if net in self.port_bits and self.module.directions.get(self.port_bits[net][0]) == "output":
                    found.append(("port", self.port_bits[net], inversions))
                for name, master, pin in self.inputs.get(net, []):
                    if FLOP.match(master) and pin[0] == "SI":
                        found.append(("flop", name, inversions))
                    elif pin[0] == "scan_in" and not FLOP.match(master):
                        found.append(("block", (name, pin[1]), inversions))
                    elif BUFFER.match(master) and pin[0] == "A":
                        following.append((self.net_of(name, ("Y", None)), inversions))
                    elif INVERTER.match(master) and pin[0] == "A":
                        following.append((self.net_of(name, ("Y", None)), inversions + 1))
            frontier = [entry for entry in following if entry[0] is not None]
            if not frontier:
                break
        return found


# ----------------------------------------------------------------------
# Chain files
# ----------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


def read_chains(path):
    chains = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = [plain(a or b) for a, b in re.findall(r"\{([^}]*)\}|(\S+)", line)]
        if len(fields) < 5:
            raise CheckError("%s:%d: fewer than five fields" % (path, number))
        chain = {"index": int(fields[0]), "scan_in": fields[1], "scan_out": fields[2],
                 "clock": fields[3], "flops": fields[4:], "block": None}
        block = re.match(r"^@(.+):(\d+)$", fields[4])
        if block and len(fields) == 5:
            chain["block"] = (block.group(1), int(block.group(2)))
            chain["flops"] = []
        chains.append(chain)
    if not chains:
        raise CheckError("%s: no chains" % path)
    return chains


def block_length(block_chains, master, index):
    for chain in block_chains.get(master, []):
        if chain["scan_in"] == "scan_in[%d]" % index:
            return chain["length"]
    raise CheckError("no chain scan_in[%d] in the chain file of %s" % (index, master))


# ----------------------------------------------------------------------
# Trace of every chain in a netlist
# ----------------------------------------------------------------------

def trace(netlist, chains, block_chains, label):
    problems = []
    for chain in chains:
        start = PORT_BIT.match(chain["scan_in"])
        if not start:
            raise CheckError("%s chain %d: scan_in '%s' is not a port bit" % (label, chain["index"], chain["scan_in"]))
        out_port = chain["scan_out"].split("[")[0]
        net = netlist.find((start.group(1), int(start.group(2))))
        found = []
        inversions = 0
        length = 0
        ended = None
        visited = set()
        while ended is None:
            scan_ends = [end for end in netlist.forward(net)
                         if end[0] in ("flop", "block") or end[1][0] == out_port]
            if len(scan_ends) != 1:
                problems.append("%s chain %d: after %d flops the link reaches %d scan ends (%s)" %
                                (label, chain["index"], length, len(scan_ends),
                                 ", ".join(describe(end) for end in scan_ends[:4]) or "none"))
                break
            kind, what, passed = scan_ends[0]
            inversions += passed
            if kind == "port":
                ended = "%s[%s]" % what
                break
            if what in visited:
                problems.append("%s chain %d: loops at %s" % (label, chain["index"], describe(scan_ends[0])))
                break
            visited.add(what)
            if kind == "flop":
                found.append(plain(what))
                length += 1
                net = netlist.net_of(what, ("QN", None))
            else:
                name, index = what
                master = netlist.instances[name][0]
                found.append("@%s:%d" % (plain(name), index))
                length += block_length(block_chains, master, index)
                net = netlist.net_of(name, ("scan_out", index))
            if net is None:
                problems.append("%s chain %d: %s has no scan output net" % (label, chain["index"], describe(scan_ends[0])))
                break

        expected = chain["flops"] if chain["block"] is None else ["@%s:%d" % chain["block"]]
        if chain["block"] is None:
            chain["length"] = len(chain["flops"])
        else:
            name, index = chain["block"]
            if name not in netlist.plain_names:
                raise CheckError("%s chain %d: no instance %s" % (label, chain["index"], name))
            master = netlist.instances[netlist.plain_names[name]][0]
            chain["length"] = block_length(block_chains, master, index)
        chain["traced"] = length
        chain["inversions"] = inversions
        if ended is not None and ended != chain["scan_out"]:
            problems.append("%s chain %d: ends at %s, not %s" % (label, chain["index"], ended, chain["scan_out"]))
        if ended is not None and found != expected and chain["block"] is not None:
            problems.append("%s chain %d: runs through %s, the file names %s" %
                            (label, chain["index"], " ".join(found), expected[0]))
        elif ended is not None and found != expected:
            first = next((k for k, (a, b) in enumerate(zip(found, expected)) if a != b), min(len(found), len(expected)))
            problems.append("%s chain %d: netlist order differs from the file at position %d (%d flops traced, %d listed)" %
                            (label, chain["index"], first, length, chain["length"]))
        if ended is not None and inversions % 2:
            problems.append("%s chain %d: %d inverters between the flops" % (label, chain["index"], inversions))
        print("trace %s chain %2d %-13s %-13s %-8s file %4d  netlist %4d" %
              (label, chain["index"], chain["scan_in"], chain["scan_out"], chain["clock"], chain["length"], length))

    flops = sum(1 for master, _ in netlist.instances.values() if FLOP.match(master))
    chained = sum(len(chain["flops"]) for chain in chains)
    print("flops %s %d scan flops, %d of them on the listed chains" % (label, flops, chained))
    return problems


def describe(end):
    kind, what, _ = end
    if kind == "port":
        return "port %s[%s]" % what
    if kind == "block":
        return "block %s scan_in[%d]" % (plain(what[0]), what[1])
    return "flop %s" % plain(what)


# ----------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------

def write_bench(path, module, chains):
    longest = max(chain["length"] for chain in chains)
    pattern_bits = longest + PATTERN_MARGIN
    cycles = pattern_bits + longest - 1
    generator = random.Random(PATTERN_SEED)
    clocks = sorted({chain["clock"] for chain in chains} | {"clk", "axil_clk"})

    lines = []
    lines.append("// Written by checks/scan_shift.py")
    lines.append("`timescale 1ns/1ps")
    lines.append("module scan_shift_tb;")
    lines.append("  localparam integer CHAINS  = %d;" % len(chains))
    lines.append("  localparam integer PATTERN = %d;" % pattern_bits)
    lines.append("  localparam integer CYCLES  = %d;" % cycles)
    connections = []
    for port in module.ports:
        bounds = module.ranges.get(port)
        width = "" if bounds is None else "[%d:%d] " % bounds
        if module.directions[port] == "input":
            lines.append("  reg  %s%s;" % (width, port))
        else:
            lines.append("  wire %s%s;" % (width, port))
        connections.append("    .%s(%s)" % (port, port))
    lines.append("  %s dut (" % module.name)
    lines.append(",\n".join(connections))
    lines.append("  );")

    lines.append("  reg [PATTERN-1:0] pattern [0:CHAINS-1];")
    lines.append("  integer length   [0:CHAINS-1];")
    lines.append("  integer wrong    [0:CHAINS-1];")
    lines.append("  integer unknown  [0:CHAINS-1];")
    lines.append("  integer compared [0:CHAINS-1];")
    lines.append("  integer cycle;")
    lines.append("  integer chain;")
    lines.append("  integer failed;")
    lines.append("  reg expected;")
    lines.append("  reg observed;")
    lines.append("  initial begin")
    for number, chain in enumerate(chains):
        bits = ["0011"[k % 4] for k in range(FIXED_BITS)]
        bits += [str(generator.randint(0, 1)) for _ in range(pattern_bits - FIXED_BITS)]
        value = int("".join(reversed(bits)), 2)
        lines.append("    pattern[%d] = %d'h%x;" % (number, pattern_bits, value))
        lines.append("    length[%d]  = %d;" % (number, chain["length"]))
    for port in module.ports:
        if module.directions[port] != "input":
            continue
        if port in ("scan_en", "test_mode") or port.endswith("rst_n"):
            lines.append("    %s = ~0;" % port)
        else:
            lines.append("    %s = 0;" % port)
    lines.append("    failed = 0;")
    lines.append("    for (chain = 0; chain < CHAINS; chain = chain + 1) begin")
    lines.append("      wrong[chain]    = 0;")
    lines.append("      unknown[chain]  = 0;")
    lines.append("      compared[chain] = 0;")
    lines.append("    end")

    half = SHIFT_PERIOD / 2
    lines.append("    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin")
    for number, chain in enumerate(chains):
        port, bit = PORT_BIT.match(chain["scan_in"]).groups()
        lines.append("      %s[%s] = cycle < PATTERN ? pattern[%d][cycle] : 1'b0;" % (port, bit, number))
    lines.append("      #%.3f;" % half)
    lines.append("      " + " ".join("%s = 1'b1;" % clock for clock in clocks if clock in module.directions))
    lines.append("      #%.3f;" % (half / 2))
    for number, chain in enumerate(chains):
        port, bit = PORT_BIT.match(chain["scan_out"]).groups()
        lines.append("      if (cycle >= length[%d] - 1 && cycle - length[%d] + 1 < PATTERN) begin" % (number, number))
        lines.append("        expected = pattern[%d][cycle - length[%d] + 1] ^ length[%d][0];" % (number, number, number))
        lines.append("        observed = %s[%s];" % (port, bit))
        lines.append("        compared[%d] = compared[%d] + 1;" % (number, number))
        lines.append("        if (observed === 1'bx || observed === 1'bz) unknown[%d] = unknown[%d] + 1;" % (number, number))
        lines.append("        else if (observed !== expected) wrong[%d] = wrong[%d] + 1;" % (number, number))
        lines.append("      end")
    lines.append("      #%.3f;" % (half / 2))
    lines.append("      " + " ".join("%s = 1'b0;" % clock for clock in clocks if clock in module.directions))
    lines.append("    end")

    lines.append("    for (chain = 0; chain < CHAINS; chain = chain + 1) begin")
    lines.append("      if (wrong[chain] != 0 || unknown[chain] != 0 || compared[chain] != PATTERN) failed = failed + 1;")
    lines.append("    end")
    for number, chain in enumerate(chains):
        lines.append('    $display("shift chain %2d  length %4d  %s  %%0d wrong, %%0d unknown of %%0d bits", '
                     'wrong[%d], unknown[%d], compared[%d]);' %
                     (chain["index"], chain["length"], "inverted" if chain["length"] % 2 else "true    ",
                      number, number, number))
    lines.append('    $display("result %%0d of %%0d chains failed, %%0d shift cycles, longest chain %d", '
                 'failed, CHAINS, CYCLES);' % longest)
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")
    return cycles


# ----------------------------------------------------------------------
# Stand-in models for cells the liberty reader leaves out
# ----------------------------------------------------------------------

def write_stand_ins(path, modules, netlists, known):
    lines = ["// Written by checks/scan_shift.py"]
    masters = {}
    for module in modules:
        for master, _, connections in module.instances:
            masters.setdefault(master, set()).update(pin for pin, terms in connections.items() if terms is not None)
    missing = []
    for master in sorted(masters):
        if master in known or master in netlists:
            continue
        if CLOCK_GATE.match(master):
            if master == "ICGx1_ASAP7_75t_R":
                continue
            lines.append("module %s (input CLK, input ENA, input SE, output GCLK);" % master)
            lines.append("  ICGx1_ASAP7_75t_R u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));")
            lines.append("endmodule")
        elif not masters[master]:
            lines.append("module %s ();" % master)
            lines.append("endmodule")
        else:
            missing.append(master)
    if missing:
        raise CheckError("no model for %s" % ", ".join(missing[:8]))
    open(path, "w").write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main(arguments):
    if len(arguments) < 4 or len(arguments) % 2:
        raise CheckError("usage: scan_shift.py WORK_DIR MODELS[:MODELS] NETLIST CHAINS [BLOCK_NETLIST BLOCK_CHAINS ...]")
    work_dir, models = arguments[0], arguments[1].split(":")
    pairs = [(arguments[k], arguments[k + 1]) for k in range(2, len(arguments), 2)]

    known = set()
    for path in models:
        known.update(re.findall(r"^module\s+(\w+)", open(path).read(), re.M))

    # Blocks first, so that the level above knows their ports and chains
    parsed = []
    for netlist_path, chain_path in pairs:
        modules = Parser(netlist_path).modules()
        if len(modules) != 1:
            raise CheckError("%s holds %d modules, expected one flat module" % (netlist_path, len(modules)))
        parsed.append((list(modules.values())[0], read_chains(chain_path)))
    blocks = {module.name: module for module, _ in parsed[1:]}
    for module, _ in parsed:
        gather_bus_pins(module, blocks)
    block_chains = {}

    problems = []
    for module, chains in reversed(parsed):
        netlist = Netlist(module, blocks)
        problems += trace(netlist, chains, block_chains, module.name)
        block_chains[module.name] = chains

    top, top_chains = parsed[0]
    for master in {master for master, _, _ in top.instances} - known:
        if master.startswith("mfmv_") and master not in blocks:
            raise CheckError("%s instantiates %s, whose netlist and chain file were not given" % (top.name, master))

    write_stand_ins(work_dir + "/stand_ins.v", [module for module, _ in parsed], blocks, known)
    listing = []
    for (module, _), (netlist_path, _) in zip(parsed, pairs):
        listing.append("%s/%s.sim.v" % (work_dir, module.name))
        write_netlist(module, listing[-1], netlist_path)
    open(work_dir + "/netlists.f", "w").write("\n".join(listing) + "\n")
    cycles = write_bench(work_dir + "/scan_shift_tb.v", top, top_chains)
    for problem in problems:
        print("problem " + problem)
    longest = max(chain["length"] for chain in top_chains)
    print("structure %d problems, %d chains at %s, longest %d, %d shift cycles" %
          (len(problems), len(top_chains), top.name, longest, cycles))
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except CheckError as error:
        print("error " + str(error))
        sys.exit(2)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("error %s: %s" % (type(error).__name__, error))
        sys.exit(2)
