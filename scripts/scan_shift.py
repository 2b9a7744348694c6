#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
SPARE = re.compile(r"^spare_")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},.;:=#]")
RESULT = re.compile(r"^SCAN chain (\d+) length (\d+) inverted ([01]) checked (\d+) mismatches (\d+) "
                    r"unknown (\d+) first_bad (-?\d+)$")


class NetlistError(Exception):
    pass


# CELL MODELS
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_cell_pins(paths):
    pins = {}
    for path in paths:
        with open(path) as source:
            text = strip_comments(source.read())
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            directions = {}
            body = module.group(2)
            declarations = re.finditer(r"\b(input|output|inout)\b(.*?)(?=\binput\b|\boutput\b|\binout\b|;|\)\s*;)",
                                       body, re.S)
            for declaration in declarations:
                names = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic|signed)\b", " ", declaration.group(2))
                for name in names.split(","):
                    name = name.strip()
                    if re.fullmatch(r"[A-Za-z_]\w*", name):
                        directions[name] = declaration.group(1)
            pins[module.group(1)] = directions
    return pins


# NETLIST
def net_name(token):
    if token.startswith("\\") and re.fullmatch(r"[A-Za-z_][\w$]*", token[1:]):
        return token[1:]
    return token


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"expected {expected or 'more text'} at token {self.position}, found {token}")
        self.position += 1
        return token

    def expression(self):
        # A port connection: a net, a bit of a vector, a constant or a concatenation.
        token = self.take()
        if token == "{":
            items = []
            while True:
                items += self.expression()
                if self.take() == "}":
                    return items
        if token == ")":
            self.position -= 1
            return []
        if re.match(r"\d", token):
            return ["'const"]
        name = net_name(token)
        if self.peek() == "[":
            self.take("[")
            first = self.take()
            if self.peek() == ":":
                raise NetlistError(f"part select of {name} in a connection")
            self.take("]")
            name = f"{name}[{first}]"
        return [name]


def read_netlist(path, cell_pins):
    with open(path) as source:
        parser = Parser(TOKEN.findall(strip_comments(source.read())))
    ports = {}
    instances = {}
    aliases = []
    if parser.take() != "module":
        raise NetlistError("netlist does not start with a module")
    top = parser.take()
    while parser.take() != ";":
        pass
    while True:
        word = parser.take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            width = None
            if parser.peek() == "[":
                parser.take("[")
                high = int(parser.take())
                parser.take(":")
                low = int(parser.take())
                parser.take("]")
                width = range(min(high, low), max(high, low) + 1)
            while True:
                name = net_name(parser.take())
                if word != "wire":
                    bits = [f"{name}[{bit}]" for bit in width] if width else [name]
                    for bit in bits:
                        ports[bit] = word
                if parser.take() == ";":
                    break
        elif word == "assign":
            left = parser.expression()
            parser.take("=")
            right = parser.expression()
            parser.take(";")
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
            aliases += list(zip(left, right))
        else:
            cell = word
            if cell not in cell_pins:
                raise NetlistError(f"no model of cell {cell}")
            name = net_name(parser.take())
            connections = {}
            parser.take("(")
            while parser.peek() != ")":
                parser.take(".")
                pin = parser.take()
                parser.take("(")
                connections[pin] = parser.expression()
                parser.take(")")
                if parser.peek() == ",":
                    parser.take(",")
            parser.take(")")
            parser.take(";")
            for pin in connections:
                if pin not in cell_pins[cell]:
                    raise NetlistError(f"{name}: cell {cell} has no pin {pin}")
            instances[name] = (cell, connections)
    return top, ports, instances, aliases


class Design:
    def __init__(self, ports, instances, aliases, cell_pins):
        self.ports = ports
        self.instances = instances
        self.cell_pins = cell_pins
        self.parent = {}
        for left, right in aliases:
            if "'const" not in (left, right):
                self.parent[self.find(left)] = self.find(right)
        self.constant = {self.find(left) for left, right in aliases if right == "'const" and left != "'const"}
        self.driver = {}
        self.loads = {}
        for bit, direction in ports.items():
            net = self.find(bit)
            if direction == "input":
                self.driver[net] = ("port", bit)
            elif direction == "output":
                self.loads.setdefault(net, []).append(("port", bit))
        for name, (cell, connections) in instances.items():
            for pin, nets in connections.items():
                direction = cell_pins[cell][pin]
                for net in nets:
                    if net == "'const":
                        continue
                    net = self.find(net)
                    if direction == "output":
                        if net in self.driver:
                            raise NetlistError(f"net {net} has two drivers")
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def cell(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        if len(nets) != 1 or nets[0] == "'const":
            return None
        return self.find(nets[0])

    def single_input(self, name):
        cell = self.cell(name)
        inputs = [pin for pin, direction in self.cell_pins[cell].items() if direction == "input"]
        outputs = [pin for pin, direction in self.cell_pins[cell].items() if direction == "output"]
        if len(inputs) == 1 and len(outputs) == 1:
            return inputs[0], outputs[0]
        return None

    def is_scan_cell(self, name):
        return {"SI", "SE", "CLK"} <= set(self.cell_pins[self.cell(name)])

    def scan_output(self, name):
        pins = self.cell_pins[self.cell(name)]
        return ("QN", 1) if "QN" in pins else ("Q", 0)

    def tie_source(self, name, pin):
        # What holds an input pin: None when a tie cell or a constant does, else the driver in words.
        nets = self.instances[name][1].get(pin)
        if not nets:
            return "unconnected"
        if nets == ["'const"]:
            return None
        if len(nets) != 1:
            return "a bus"
        net = self.find(nets[0])
        if net in self.constant:
            return None
        driver = self.driver.get(net)
        if driver is None:
            return f"net {net}, undriven"
        if driver[0] == "port":
            return f"net {net}, from port {driver[1]}"
        cell = self.cell(driver[0])
        if TIE.match(cell):
            return None
        return f"net {net}, from {cell} {driver[0]} pin {driver[1]}"


# CHAIN TRACE
def next_link(design, net):
    # The scan cells or scan ports reached from one net through buffers and inverters.
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, inverted = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in design.loads.get(net, []):
            if name == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inverted))
                continue
            cell = design.cell(name)
            if pin == "SI" and design.is_scan_cell(name):
                found.append(("cell", name, inverted))
                continue
            through = design.single_input(name)
            if through and through[0] == pin and (BUFFER.match(cell) or INVERTER.match(cell)):
                output = design.pin_net(name, through[1])
                if output is not None:
                    frontier.append((output, inverted ^ bool(INVERTER.match(cell))))
    return found


def clock_source(design, net, memo):
    path = []
    inverted = 0
    source = None
    for _ in range(256):
        if net is None:
            source = ("unconnected", 0)
            break
        if net in memo:
            known, known_inverted = memo[net]
            source = (known, known_inverted)
            break
        path.append((net, inverted))
        driver = design.driver.get(net)
        if driver is None:
            source = ("undriven", 0)
            break
        name, pin = driver
        if name == "port":
            source = (pin, 0)
            break
        cell = design.cell(name)
        if CLOCK_GATE.match(cell) and pin == "GCLK":
            net = design.pin_net(name, "CLK")
            continue
        through = design.single_input(name)
        if through and (BUFFER.match(cell) or INVERTER.match(cell)):
            inverted ^= bool(INVERTER.match(cell))
            net = design.pin_net(name, through[0])
            continue
        source = (f"{cell} {name}", 0)
        break
    else:
        source = ("loop", 0)
    for step, step_inverted in path:
        memo[step] = (source[0], source[1] ^ inverted ^ step_inverted)
    return memo[path[0][0]] if path else source


def trace_chains(design, count):
    chains = []
    faults = []
    stitched = set()
    clock_memo = {}
    for index in range(count):
        start = f"scan_in[{index}]"
        if design.ports.get(start) != "input" or design.ports.get(f"scan_out[{index}]") != "output":
            faults.append(f"chain {index}: no scan ports")
            chains.append(None)
            continue
        net = design.find(start)
        flops = []
        inverted = 0
        clocks = set()
        end = None
        while True:
            found = next_link(design, net)
            if len(found) != 1:
                places = ", ".join(item[1] for item in found[:4]) or "nothing"
                faults.append(f"chain {index}: after {len(flops)} cells the chain reaches {places}")
                break
            kind, name, link_inverted = found[0]
            inverted ^= link_inverted
            if kind == "port":
                end = name
                break
            if name in stitched:
                faults.append(f"chain {index}: {name} is met twice")
                break
            stitched.add(name)
            flops.append(name)
            output, cell_inverted = design.scan_output(name)
            inverted ^= cell_inverted
            clock, clock_inverted = clock_source(design, design.pin_net(name, "CLK"), clock_memo)
            clocks.add(f"~{clock}" if clock_inverted else clock)
            net = design.pin_net(name, output)
            if net is None:
                faults.append(f"chain {index}: {name} has no scan output")
                break
        if end is not None and end != f"scan_out[{index}]":
            faults.append(f"chain {index}: ends on {end}")
        complete = end == f"scan_out[{index}]" and flops
        if end is not None and not flops:
            faults.append(f"chain {index}: holds no scan cell")
        if len(clocks) > 1:
            faults.append(f"chain {index}: cells on {', '.join(sorted(clocks))}")
        chains.append({"length": len(flops), "inverted": inverted, "clock": ",".join(sorted(clocks)),
                       "complete": bool(complete) and len(clocks) == 1})
    scan_cells = {name for name in design.instances if design.is_scan_cell(name)}
    loose = sorted(scan_cells - stitched)

    # SPARE CELLS
    # Spare scan flops stay off the chains until a metal fix puts them to use. With SE and SI held by a tie
    # cell or a constant they can neither load a chain nor take part in shift, so they are skipped. A spare
    # with either pin on a live net is a scan cell outside every chain and fails, like any other.
    spares = [name for name in loose if SPARE.match(name)]
    skipped = []
    for name in spares:
        untied = [(pin, design.tie_source(name, pin)) for pin in ("SE", "SI")]
        untied = [(pin, source) for pin, source in untied if source is not None]
        for pin, source in untied:
            faults.append(f"spare {name} on no chain, {pin} not tied ({source})")
        if not untied:
            skipped.append(name)
    loose = [name for name in loose if name not in skipped]
    if loose:
        faults.append(f"{len(loose)} scan cells on no chain, {loose[0]} first")

    # SCAN ENABLE
    # The clock trace serves here too: it follows buffers and inverters back to a port or a driving cell.
    enable_memo = {}
    unenabled = []
    for name in sorted(scan_cells - set(skipped)):
        source, inverted = clock_source(design, design.pin_net(name, "SE"), enable_memo)
        if source != "scan_en" or inverted:
            unenabled.append((name, f"~{source}" if inverted else source))
    if unenabled:
        faults.append(f"{len(unenabled)} scan cells with SE off scan_en, {unenabled[0][0]} first "
                      f"(on {unenabled[0][1]})")
    return chains, faults, len(scan_cells), skipped


# SIMULATION
def run_bench(args, chains):
    os.makedirs(args.work, exist_ok=True)
    file_list = os.path.join(args.work, "scan_shift.f")
    with open(file_list, "w") as listing:
        for path in args.cells + args.models + [args.sim_netlist or args.netlist, args.bench]:
            listing.write(os.path.abspath(path) + "\n")
    plusargs = []
    for index, chain in enumerate(chains):
        plusargs += [f"+length{index}={chain['length']}", f"+inverted{index}={chain['inverted']}"]
    command = shlex.split(args.sim) + ["-f", file_list, "--top", "scan_shift_tb"] + plusargs
    log_path = os.path.join(args.work, "scan_shift.log")
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    seconds = time.monotonic() - start
    results = {}
    unparsed = []
    with open(log_path) as log:
        for line in log:
            line = line.strip()
            if not line.startswith("SCAN "):
                continue
            match = RESULT.match(line)
            if match is None:
                unparsed.append(line)
                continue
            values = [int(value) for value in match.groups()]
            results[values[0]] = dict(zip(("length", "inverted", "checked", "mismatches", "unknown", "first_bad"),
                                          values[1:]))
    return status, seconds, results, unparsed, log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist whose chains are traced")
    parser.add_argument("--sim-netlist", help="copy of the netlist that the simulator reads, if not the same")
    parser.add_argument("--cells", nargs="+", required=True, help="cell models")
    parser.add_argument("--models", nargs="*", default=[], help="project models, read after the cells")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--chains", nargs="+", required=True, help="clock and chain count pairs")
    parser.add_argument("--sim", required=True, help="simulator command, without files or top")
    parser.add_argument("--work", required=True, help="folder for the file list and the log")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    parser.add_argument("--chain-max", type=int, help="most scan cells in one chain")
    args = parser.parse_args()

    # TRACE
    start = time.monotonic()
    try:
        cell_pins = read_cell_pins(args.cells + args.models)
        top, ports, instances, aliases = read_netlist(args.netlist, cell_pins)
        design = Design(ports, instances, aliases, cell_pins)
    except (NetlistError, OSError) as error:
        print(f"scan shift: FAIL, netlist not read: {error}")
        return 1
    planned = []
    if len(args.chains) % 2:
        parser.error("--chains takes clock and count pairs")
    for clock, count in zip(args.chains[0::2], args.chains[1::2]):
        planned += [clock] * int(count)
    chains, faults, scan_cells, skipped = trace_chains(design, len(planned))
    print(f"scan shift: {top}, {len(instances)} cells, {scan_cells} scan cells, "
          f"traced in {time.monotonic() - start:.1f} s")
    if skipped:
        print(f"scan shift: {len(skipped)} spare scan cells on no chain with SE and SI tied, skipped "
              f"({skipped[0]} first)")

    for port in ("scan_in", "scan_out"):
        width = sum(1 for bit in ports if re.fullmatch(rf"{port}\[\d+\]", bit))
        if width != len(planned):
            faults.append(f"{len(planned)} chains planned, the netlist has {width} {port} bits")
    for index, chain in enumerate(chains):
        if chain and index < len(planned) and chain["clock"] != planned[index]:
            faults.append(f"chain {index}: on {chain['clock']}, planned {planned[index]}")
            chain["complete"] = False
        if chain and args.chain_max is not None and chain["length"] > args.chain_max:
            faults.append(f"chain {index}: {chain['length']} cells, above {args.chain_max}")
            chain["complete"] = False
    for fault in faults:
        print(f"scan shift: {fault}")

    # SHIFT
    runnable = all(chain and chain["length"] for chain in chains)
    if runnable:
        status, seconds, results, unparsed, log_path = run_bench(args, chains)
        print(f"scan shift: simulation exit {status}, {seconds:.0f} s, log {log_path}")
        for line in unparsed:
            print(f"scan shift: unparsed bench line: {line}")
    else:
        status, results, unparsed = "not run", {}, []
        print("scan shift: simulation not run, because a chain could not be traced")

    # RESULTS
    passed = 0
    for index, chain in enumerate(chains):
        if chain is None:
            print(f"chain {index:2d}  no ports  FAIL")
            continue
        result = results.get(index)
        verdict = bool(chain["complete"] and result and result["mismatches"] == 0 and result["checked"] > 0
                       and result["length"] == chain["length"] and result["inverted"] == chain["inverted"])
        passed += verdict
        polarity = "inverting" if chain["inverted"] else "non-inverting"
        shift = "not simulated"
        if result:
            shift = f"{result['checked']} cycles checked, {result['mismatches']} mismatches"
            if result["mismatches"]:
                shift += f" ({result['unknown']} unknown, first at cycle {result['first_bad']})"
        print(f"chain {index:2d}  {chain['clock'] or '-':5s}  length {chain['length']:4d}  {polarity:13s}  "
              f"{shift}  {'PASS' if verdict else 'FAIL'}")
    failed = len(chains) - passed
    print(f"scan shift: {passed} passed, {failed} failed"
          + (f", every chain at most {args.chain_max} cells long" if args.chain_max is not None and not failed else ""))
    ok = not faults and not unparsed and status == 0 and failed == 0
    print(f"scan shift: {'PASS' if ok else 'FAIL'}" + (f", {len(faults)} trace faults above" if faults else ""))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
