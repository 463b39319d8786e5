#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chain trace and shift simulation of a netlist
# ============================================================================
import argparse
import os
import re
import subprocess
import sys
import time

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
HELD_HIGH = ("scan_en", "test_mode")
MAX_CHAIN = 1000
SHIFT_MARGIN = 64
RESET_CYCLES = 4

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
MACRO = re.compile(r"^`define\s+(\w+)\((\w+)\)((?:[^\n]*\\\n)*[^\n]*)", re.M)
NON_INVERTING = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Verilog reader
# ----------------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def expand_macros(text):
    for name, argument, body in MACRO.findall(text):
        body = body.replace("\\\n", "\n")
        use = re.compile(r"`" + name + r"\((\w+)\)")
        text = use.sub(lambda match: re.sub(r"\b" + argument + r"\b", match.group(1), body), text)
    return MACRO.sub("", text)


def constant_bits(token):
    width, value = token.split("'", 1)
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base != "b":
        number = int(digits, {"o": 8, "d": 10, "h": 16}[base])
        digits = format(number, "b")
    digits = digits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{digit.lower()}" for digit in digits]


def parse_expression(module, tokens):
    if not tokens:
        return []
    if tokens[0] == "{":
        if tokens[-1] != "}":
            raise NetlistError(f"unparsed concatenation in {module.name}: {' '.join(tokens)}")
        bits = []
        depth = 0
        start = 1
        for index in range(1, len(tokens) - 1):
            if tokens[index] == "{":
                depth += 1
            elif tokens[index] == "}":
                depth -= 1
            elif tokens[index] == "," and depth == 0:
                bits += parse_expression(module, tokens[start:index])
                start = index + 1
        return bits + parse_expression(module, tokens[start:-1])
    if "'" in tokens[0]:
        return constant_bits(tokens[0])
    name = tokens[0]
    if len(tokens) == 1:
        return module.bits(name)
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return [f"{name}[{tokens[2]}]"]
    if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":" and tokens[5] == "]":
        msb, lsb = int(tokens[2]), int(tokens[4])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    raise NetlistError(f"unparsed expression in {module.name}: {' '.join(tokens)}")


def parse_declaration(module, tokens):
    kind = tokens[0]
    rest = [token for token in tokens[1:] if token not in ("wire", "reg", "logic", "signed")]
    bounds = None
    if rest and rest[0] == "[":
        bounds = (int(rest[1]), int(rest[3]))
        rest = rest[5:]
    for name in rest:
        if name == ",":
            continue
        if bounds:
            module.ranges[name] = bounds
        if kind in ("input", "output", "inout"):
            module.directions[name] = kind


def parse_instance(module, tokens):
    master, name = tokens[0], tokens[1]
    if tokens[2] != "(" or tokens[-1] != ")":
        raise NetlistError(f"unparsed instance {name} of {master} in {module.name}")
    connections = {}
    index = 3
    while index < len(tokens) - 1:
        if tokens[index] == ",":
            index += 1
            continue
        if tokens[index] != "." or tokens[index + 2] != "(":
            raise NetlistError(f"instance {name} in {module.name} has a connection by position")
        pin = tokens[index + 1]
        depth = 1
        end = index + 3
        while depth:
            depth += {"(": 1, ")": -1}.get(tokens[end], 0)
            end += 1
        connections[pin] = tokens[index + 3:end - 1]
        index = end
    module.instances.append((master, name, connections))


def read_verilog(paths, strict):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = expand_macros(COMMENT.sub(" ", handle.read()))
        text = re.sub(r"^\s*`[^\n]*", "", text, flags=re.M)
        tokens = TOKEN.findall(text)
        module = None
        statement = []
        for token in tokens:
            if token == "endmodule":
                modules[module.name] = module
                module, statement = None, []
            elif module is None:
                statement.append(token)
                if token == ";":
                    if statement[0] == "module":
                        module = Module(statement[1])
                        module.ports = [t for t in statement[3:-2] if t != ","]
                    statement = []
            elif token == ";":
                finish_statement(module, statement, strict)
                statement = []
            elif token in ("begin", "end") and not statement:
                continue
            else:
                statement.append(token)
    return modules


def finish_statement(module, statement, strict):
    head = statement[0]
    if head in ("input", "output", "inout", "wire", "reg"):
        parse_declaration(module, statement)
    elif not strict:
        return
    elif head == "assign":
        split = statement.index("=")
        module.assigns.append((statement[1:split], statement[split + 1:]))
    elif len(statement) > 3 and statement[2] == "(":
        parse_instance(module, statement)
    else:
        raise NetlistError(f"unparsed statement in {module.name}: {' '.join(statement[:8])}")


# ----------------------------------------------------------------------------
# Flat connectivity
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, modules, models, top):
        self.modules = modules
        self.models = models
        self.parent = []
        self.instances = []
        self.pins = []
        self.ports = {}
        self.missing = set()
        self.stubs = set()
        self.constants = {}

        module = modules[top]
        scope = {}
        for port in module.ports:
            for bit in module.bits(port):
                self.ports[bit] = (module.directions.get(port), self.net(scope, bit))
        self.expand(module, "", scope)
        self.connect()

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def net(self, scope, bit):
        if bit.startswith("1'b"):
            if bit not in self.constants:
                self.constants[bit] = self.new_net()
            return self.constants[bit]
        if bit not in scope:
            scope[bit] = self.new_net()
        return scope[bit]

    def expand(self, module, prefix, scope):
        for left, right in module.assigns:
            left_bits = parse_expression(module, left)
            right_bits = parse_expression(module, right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"assign of unequal widths in {module.name}")
            for a, b in zip(left_bits, right_bits):
                self.parent[self.find(self.net(scope, a))] = self.find(self.net(scope, b))

        for master, name, connections in module.instances:
            path = prefix + name.lstrip("\\")
            if master in self.modules:
                child = self.modules[master]
                child_scope = {}
                for pin, expression in connections.items():
                    pin_bits = child.bits(pin)
                    bits = parse_expression(module, expression)
                    if bits and len(bits) != len(pin_bits):
                        raise NetlistError(f"{path}.{pin}: {len(bits)} bits for a {len(pin_bits)}-bit port")
                    for pin_bit, bit in zip(pin_bits, bits):
                        child_scope[pin_bit] = self.net(scope, bit)
                self.expand(child, path + "/", child_scope)
                continue

            model = self.models.get(master)
            if model is None:
                if connections:
                    self.missing.add(master)
                else:
                    self.stubs.add(master)
                continue
            index = len(self.instances)
            self.instances.append((path, master, {}))
            for pin, expression in connections.items():
                bits = parse_expression(module, expression)
                pin_bits = model.bits(pin) if len(bits) > 1 else [pin]
                direction = model.directions.get(pin)
                for pin_bit, bit in zip(pin_bits, bits):
                    net = self.net(scope, bit)
                    self.instances[index][2][pin_bit] = net
                    self.pins.append((index, pin_bit, direction, net))

    def connect(self):
        self.drivers = {}
        self.sinks = {}
        for index, pin, direction, net in self.pins:
            root = self.find(net)
            if direction == "output":
                self.drivers.setdefault(root, []).append((index, pin))
            else:
                self.sinks.setdefault(root, []).append((index, pin))
        self.out_ports = {}
        self.in_ports = {}
        for bit, (direction, net) in self.ports.items():
            target = self.out_ports if direction == "output" else self.in_ports
            target.setdefault(self.find(net), []).append(bit)
        for _, _, pins in self.instances:
            for pin in pins:
                pins[pin] = self.find(pins[pin])

    def is_scan_flop(self, index):
        return self.instances[index][1].startswith("SDF")


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
def successors(design, net):
    # Buffers and inverters on a shift path are followed, so hold buffers
    # and port buffers count as wire, and inverters turn the parity.
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for bit in design.out_ports.get(net, []):
            if bit.startswith(SCAN_OUT + "["):
                found.append(("port", bit, parity))
        for index, pin in design.sinks.get(net, []):
            master = design.instances[index][1]
            pins = design.instances[index][2]
            if pin == "SI" and design.is_scan_flop(index):
                found.append(("flop", index, parity))
            elif pin == "A" and "Y" in pins and NON_INVERTING.match(master):
                stack.append((pins["Y"], parity))
            elif pin == "A" and "Y" in pins and INVERTING.match(master):
                stack.append((pins["Y"], parity ^ 1))
    return found


def clock_port(design, net, cache):
    start = net
    for _ in range(64):
        if net in cache:
            break
        ports = design.in_ports.get(net)
        if ports:
            cache[net] = ports[0]
            break
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            cache[net] = None
            break
        index, pin = drivers[0]
        master = design.instances[index][1]
        pins = design.instances[index][2]
        if master.startswith("ICG") and "CLK" in pins:
            net = pins["CLK"]
        elif (NON_INVERTING.match(master) or INVERTING.match(master)) and "A" in pins:
            net = pins["A"]
        else:
            cache[net] = None
            break
    cache[start] = cache.get(net)
    return cache[start]


def trace_chain(design, chain, owner, clock_cache):
    result = {"chain": chain, "length": 0, "invert": 0, "domain": "-", "problem": None,
              "flops": [], "complete": False}
    start = design.ports.get(f"{SCAN_IN}[{chain}]")
    if start is None:
        result["problem"] = "no scan_in port"
        return result
    net = design.find(start[1])
    flops = []
    parity = 0
    while True:
        found = successors(design, net)
        last = design.instances[flops[-1]][0] if flops else f"{SCAN_IN}[{chain}]"
        if not found:
            result["problem"] = f"broken after {last}"
            break
        if len(found) > 1:
            result["problem"] = f"forks after {last} to {len(found)} scan inputs"
            break
        kind, target, turn = found[0]
        parity ^= turn
        if kind == "port":
            if target == f"{SCAN_OUT}[{chain}]":
                result["complete"] = True
            else:
                result["problem"] = f"ends at {target}"
            break
        if target in owner:
            other = owner[target]
            result["problem"] = "loops" if other == chain else f"joins chain {other}"
            break
        owner[target] = chain
        flops.append(target)
        parity ^= 1
        net = design.instances[target][2].get("QN")
        if net is None:
            result["problem"] = f"{design.instances[target][0]} has no QN"
            break

    domains = set()
    for index in flops:
        clock = design.instances[index][2].get("CLK")
        domains.add(clock_port(design, clock, clock_cache) if clock is not None else None)
    result["length"] = len(flops)
    result["flops"] = flops
    result["invert"] = parity
    result["domain"] = " ".join(sorted(domain or "unknown" for domain in domains)) or "-"
    if result["problem"] is None:
        if not flops:
            result["problem"] = "no scan flops"
        elif None in domains:
            result["problem"] = "a flop clock reaches no clock port"
        elif len(domains) > 1:
            result["problem"] = "mixes clock domains"
        elif len(flops) > MAX_CHAIN:
            result["problem"] = f"over {MAX_CHAIN} flops"
    return result


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
def write_testbench(path, module, chains, clocks, resets, cycles):
    lines = [
        "// Written by tests/scan/scan_shift.py.",
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam CHAINS = {len(chains)};",
        f"  localparam CYCLES = {cycles};",
        "  reg shift_clk = 1'b0;",
    ]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        width = len(module.bits(port))
        declared = f"[{width - 1}:0] " if port in module.ranges else ""
        if port in clocks:
            connections.append(f"    .{port}(shift_clk)")
            continue
        if direction == "output":
            lines.append(f"  wire {declared}{port};")
        elif direction == "input":
            value = "1'b1" if port in HELD_HIGH else "0"
            lines.append(f"  reg {declared}{port} = {value};")
        connections.append(f"    .{port}({port})")

    lines += [
        "  reg [CHAINS-1:0] sent [0:CYCLES-1];",
        "  integer length [0:CHAINS-1];",
        "  reg invert [0:CHAINS-1];",
        "  reg [31:0] state [0:CHAINS-1];",
        "  integer compared [0:CHAINS-1];",
        "  integer errors [0:CHAINS-1];",
        "  integer first [0:CHAINS-1];",
        "  integer n;",
        "  integer c;",
        "  reg expected;",
        "",
        f"  {module.name} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  always #5 shift_clk = ~shift_clk;",
        "",
        "  initial begin",
    ]
    for entry in chains:
        chain = entry["chain"]
        length = entry["length"] if entry["complete"] and entry["length"] > 0 else -1
        seed = (0x9E3779B9 * (chain + 1)) & 0xFFFFFFFF or 1
        lines.append(f"    length[{chain}] = {length}; invert[{chain}] = 1'b{entry['invert']}; "
                     f"state[{chain}] = 32'h{seed:08x};")
        lines.append(f"    compared[{chain}] = 0; errors[{chain}] = 0; first[{chain}] = -1;")
    lines += [f"    {reset} = 1'b0;" for reset in resets]
    lines.append(f"    repeat ({RESET_CYCLES}) @(negedge shift_clk);")
    lines += [f"    {reset} = 1'b1;" for reset in resets]

    # scan_out is sampled at the falling edge, before the next bit is
    # driven, so after n rising edges it holds the bit sent n - length
    # edges before, inverted when the chain's parity is odd.
    lines += [
        "    for (n = 0; n < CYCLES; n = n + 1) begin",
        "      @(negedge shift_clk);",
        "      for (c = 0; c < CHAINS; c = c + 1) begin",
        "        if (length[c] > 0 && n >= length[c]) begin",
        "          expected = sent[n - length[c]][c] ^ invert[c];",
        "          compared[c] = compared[c] + 1;",
        f"          if ({SCAN_OUT}[c] !== expected) begin",
        "            errors[c] = errors[c] + 1;",
        "            if (first[c] < 0) first[c] = n;",
        "          end",
        "        end",
        "        state[c] = state[c] ^ (state[c] << 13);",
        "        state[c] = state[c] ^ (state[c] >> 17);",
        "        state[c] = state[c] ^ (state[c] << 5);",
        f"        {SCAN_IN}[c] = state[c][0];",
        "      end",
        f"      sent[n] = {SCAN_IN};",
        "    end",
        "    for (c = 0; c < CHAINS; c = c + 1)",
        "      $display(\"CHAIN %0d COMPARED %0d ERRORS %0d FIRST %0d\", c, compared[c], errors[c], first[c]);",
        "    $display(\"SHIFT DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_stubs(path, masters):
    with open(path, "w") as handle:
        handle.write("// Written by tests/scan/scan_shift.py: cells without pins.\n")
        for master in sorted(masters):
            handle.write(f"module {master};\nendmodule\n")


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def simulate(args, sources, work):
    log = os.path.join(work, "simulation.log")
    if args.simulator == "icarus":
        image = os.path.join(work, "scan_shift.vvp")
        steps = [["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image] + sources,
                 ["vvp", "-n", image]]
    else:
        binary_dir = os.path.join(work, "verilator")
        steps = [["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                  "--top-module", "scan_shift_tb", "-j", str(args.threads), "--Mdir", binary_dir,
                  "--x-initial", "unique", "-o", "scan_shift"] + sources,
                 [os.path.join(binary_dir, "scan_shift")]]
    output = ""
    with open(log, "w") as handle:
        for step in steps:
            began = time.time()
            try:
                run = subprocess.run(step, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                     text=True, timeout=args.timeout)
            except (OSError, subprocess.TimeoutExpired) as error:
                handle.write(f"{step[0]}: {error}\n")
                return None, f"{os.path.basename(step[0])} could not run: {error}"
            handle.write(f"$ {' '.join(step[:8])} ...\n{run.stdout}\n")
            handle.write(f"{step[0]} took {time.time() - began:.1f} s, exit {run.returncode}\n")
            output = run.stdout
            if run.returncode != 0:
                return None, f"{os.path.basename(step[0])} exited with {run.returncode} (see {log})"
    return output, None


def read_results(output, count):
    results = {}
    done = False
    for line in output.splitlines():
        match = re.match(r"^CHAIN (\d+) COMPARED (\d+) ERRORS (\d+) FIRST (-?\d+)$", line.strip())
        if match:
            chain, compared, errors, first = (int(value) for value in match.groups())
            results[chain] = (compared, errors, first)
        elif line.strip() == "SHIFT DONE":
            done = True
    if not done or len(results) != count:
        return None
    return results


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="Verilog netlists, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--resets", nargs="*", default=[], help="active-low resets")
    parser.add_argument("--domains", nargs="+", required=True, help="chain ranges and clocks, as 0-31=core_clk")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="verilator")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Netlist and models
    try:
        modules = read_verilog(args.netlists, strict=True)
        models = read_verilog(args.models, strict=False)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in {' '.join(args.netlists)}")
        design = Design(modules, models, args.top)
    except (OSError, NetlistError, ValueError, IndexError, KeyError) as error:
        print(f"scan shift: cannot read the netlist: {error}")
        print("SCAN SHIFT FAIL")
        return 1
    top = modules[args.top]
    if design.missing:
        print(f"scan shift: no model for {' '.join(sorted(design.missing))}")
        print("SCAN SHIFT FAIL")
        return 1
    for port in list(args.clocks) + list(args.resets) + list(HELD_HIGH) + [SCAN_IN, SCAN_OUT]:
        if port not in top.directions:
            print(f"scan shift: {args.top} has no port {port}")
            print("SCAN SHIFT FAIL")
            return 1

    # Chains
    count = len(top.bits(SCAN_IN))
    owner = {}
    clock_cache = {}
    chains = [trace_chain(design, chain, owner, clock_cache) for chain in range(count)]
    expected = {}
    for entry in args.domains:
        span, clock = entry.split("=")
        first, _, last = span.partition("-")
        for chain in range(int(first), int(last or first) + 1):
            expected[chain] = clock
    for entry in chains:
        clock = expected.get(entry["chain"])
        if entry["problem"] is None and clock != entry["domain"]:
            entry["problem"] = f"expected on {clock}" if clock else "no clock given"
    scan_flops = sum(1 for index in range(len(design.instances)) if design.is_scan_flop(index))
    off_chain = scan_flops - len(owner)
    longest = max(entry["length"] for entry in chains)
    cycles = longest + SHIFT_MARGIN + longest

    # Shift
    testbench = os.path.join(args.work, "scan_shift_tb.v")
    stubs = os.path.join(args.work, "stubs.v")
    write_testbench(testbench, top, chains, set(args.clocks), args.resets, cycles)
    write_stubs(stubs, design.stubs)
    began = time.time()
    output, failure = simulate(args, [testbench, stubs] + args.netlists + args.models, args.work)
    elapsed = time.time() - began
    results = read_results(output, count) if output is not None else None
    if output is not None and results is None:
        failure = "simulation output incomplete"

    # Report
    print(f"scan shift: {args.top}, {len(design.instances)} cells, {scan_flops} scan flops, "
          f"{count} chains, {cycles} shift cycles, {args.simulator} {elapsed:.1f} s")
    print(f"{'chain':>5} {'length':>6} {'invert':>6}  {'domain':<9} {'compared':>8} {'errors':>6}  result")
    passed = 0
    for entry in chains:
        chain = entry["chain"]
        problem = entry["problem"]
        compared, errors, first = results[chain] if results else (0, 0, -1)
        if problem is None and results is None:
            problem = "not simulated"
        elif problem is None and errors:
            problem = f"{errors} bits wrong, first at shift cycle {first}"
        elif problem is None and compared <= longest:
            problem = f"only {compared} bits compared"
        verdict = "PASS" if problem is None else f"FAIL ({problem})"
        passed += problem is None
        invert = "yes" if entry["invert"] else "no"
        print(f"{chain:>5} {entry['length']:>6} {invert:>6}  {entry['domain']:<9} {compared:>8} {errors:>6}  {verdict}")
    if off_chain:
        print(f"scan shift: {off_chain} scan flops are on no chain")
    if failure:
        print(f"scan shift: {failure}")
    ok = passed == count and off_chain == 0 and failure is None
    print(f"scan shift: {passed} of {count} chains pass")
    print("SCAN SHIFT PASS" if ok else "SCAN SHIFT FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
