import argparse
import json
import os
import random
import re
import subprocess
import sys
import time

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
VT_TAGS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CLOCK_GATE = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable;
  always @*
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


class StepFailure(Exception):
    pass


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            text = source.read()
        self.tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S))
        self.position = 0
        self.ports = {}
        self.vectors = {}
        self.cells = []
        self.parent = {}
        self.constants = {}
        self.nets = set()
        self.clashes = set()
        self.top = None
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, token):
        found = self.next()
        if found != token:
            raise StepFailure(f"netlist: '{token}' expected, '{found}' found near token {self.position}")

    def name(self, token):
        return token[1:] if token.startswith("\\") else token

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def parse(self):
        try:
            self.module()
        except (IndexError, ValueError) as error:
            raise StepFailure(f"netlist: cannot be read near token {self.position} ({error})")

    def module(self):
        while self.peek() is not None and self.peek() != "module":
            self.next()
        if self.peek() is None:
            raise StepFailure("netlist: no module")
        self.next()
        self.top = self.name(self.next())
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    raise StepFailure(f"netlist: assign of {len(right)} bits to {len(left)}")
                for target, value in zip(left, right):
                    self.join(target, value)
            else:
                self.instance(token)

    def declaration(self, kind):
        bits = None
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            self.expect(":")
            low = int(self.next())
            self.expect("]")
            step = -1 if high >= low else 1
            bits = list(range(high, low + step, step))
        while True:
            name = self.next()
            self.nets.add(name)
            if bits is not None:
                self.vectors[name] = [f"{name}[{bit}]" for bit in bits]
            if kind != "wire":
                self.ports[name] = (kind, self.vectors.get(name, [name]))
            if self.next() == ";":
                break

    def expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.next() == "}":
                    return bits
        if token == ")":
            self.position -= 1
            return []
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            constants = []
            for bit in reversed(range(int(width))):
                net = f"1'b{(number >> bit) & 1}"
                self.constants[net] = (number >> bit) & 1
                constants.append(net)
            return constants
        name = token
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            low = high
            if self.peek() == ":":
                self.next()
                low = int(self.next())
            self.expect("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return list(self.vectors.get(name, [name]))

    def instance(self, master):
        token = self.next()
        if token in self.nets:
            self.clashes.add(token)
        name = self.name(token)
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            pins[pin] = self.expression()
            self.expect(")")
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.cells.append((master, name, pins))


class CellModel:
    def __init__(self, name, module):
        self.name = name
        self.directions = {pin: port["direction"] for pin, port in module["ports"].items()}
        self.module = module
        kinds = {cell["type"] for cell in module["cells"].values()}
        inputs = [pin for pin, direction in self.directions.items() if direction == "input"]
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        self.kind = None
        self.data = None
        self.output = outputs[0] if len(outputs) == 1 else None
        if self.output is None:
            return
        flops = any(kind.startswith(("$_DFF", "$_SDFF", "$_ALDFF")) for kind in kinds)
        latches = any(kind.startswith(("$_DLATCH", "$_SR_")) for kind in kinds)
        if flops and {"SE", "SI"} <= set(inputs):
            self.kind, self.data, held = "flop", "SI", {"SE": 1}
        elif latches and not flops and "D" in inputs:
            self.kind, self.data, held = "latch", "D", {}
        elif not flops and not latches and len(inputs) == 1:
            self.kind, self.data, held = "buffer", inputs[0], {}
        else:
            return

        # the data pin must set the output alone, whatever the other inputs hold in shift
        answers = set()
        others = [pin for pin in inputs if pin != self.data and pin not in held]
        for background in range(2):
            values = [self.evaluate({**{pin: background for pin in others}, **held, self.data: data})
                      for data in range(2)]
            answers.add(tuple(values))
        if len(answers) != 1 or answers.pop() not in ((0, 1), (1, 0)):
            self.kind = None
            return
        self.inverts = self.evaluate({**held, self.data: 0}) == 1

    def evaluate(self, inputs):
        values = {"0": 0, "1": 1}
        for pin, port in self.module["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    values[bit] = inputs.get(pin, 0)
        pending = list(self.module["cells"].values())
        while pending:
            waiting = []
            for cell in pending:
                pins = {pin: bits[0] for pin, bits in cell["connections"].items()}
                needed = [pins[pin] for pin in pins if cell["port_directions"][pin] == "input"]
                if any(bit not in values for bit in needed):
                    waiting.append(cell)
                    continue
                value = {pin: values[pins[pin]] for pin in pins if cell["port_directions"][pin] == "input"}
                values[pins["Y" if "Y" in pins else "Q"]] = gate(cell["type"], value)
            if len(waiting) == len(pending):
                raise StepFailure(f"model of {self.name} does not settle")
            pending = waiting
        return values[self.module["ports"][self.output]["bits"][0]]


def gate(kind, value):
    if kind in ("$_BUF_",):
        return value["A"]
    if kind == "$_NOT_":
        return 1 - value["A"]
    if kind in ("$_AND_", "$_NAND_"):
        result = value["A"] & value["B"]
    elif kind in ("$_OR_", "$_NOR_"):
        result = value["A"] | value["B"]
    elif kind in ("$_XOR_", "$_XNOR_"):
        result = value["A"] ^ value["B"]
    elif kind == "$_ANDNOT_":
        return value["A"] & (1 - value["B"])
    elif kind == "$_ORNOT_":
        return value["A"] | (1 - value["B"])
    elif kind == "$_MUX_":
        return value["B"] if value["S"] else value["A"]
    elif kind.startswith(("$_DFF", "$_SDFF", "$_ALDFF", "$_DLATCH")):
        # storage passes its data straight through when a chain's polarity is counted
        return value["D"]
    else:
        raise StepFailure(f"cell model uses {kind}, which the polarity count does not know")
    return 1 - result if kind in ("$_NAND_", "$_NOR_", "$_XNOR_") else result


def run(command, log, step):
    start = time.time()
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(log) as output:
            tail = output.readlines()[-15:]
        sys.stdout.write("".join(tail))
        raise StepFailure(f"{step} failed with exit {status}, see {log}")
    return time.time() - start


def write_netlist(database, work, threads):
    netlist = os.path.join(work, "netlist.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {database}\nwrite_verilog {netlist}\n")
    seconds = run(["openroad", "-no_splash", "-threads", str(threads), "-exit", script],
                  os.path.join(work, "write_netlist.log"), "openroad write_verilog")
    print(f"netlist written from {database} in {seconds:.0f} s")
    return netlist


def make_models(netlist, platform, work):
    used = sorted({master for master, _, _ in netlist.cells})
    library = os.path.join(platform, "lib", "NLDM")
    tags = sorted({VT_TAGS[match.group(1)] for master in used
                   for match in [re.search(r"_ASAP7_75t_(\w+)$", master)] if match and match.group(1) in VT_TAGS})
    files = []
    for tag in tags:
        for group in LIBERTY_GROUPS:
            found = [name for name in sorted(os.listdir(library))
                     if re.fullmatch(rf"asap7sc7p5t_{group}_{tag}_TT_nldm_\d+\.lib(\.gz)?", name)]
            if not found:
                raise StepFailure(f"no {group} {tag} Liberty file in {library}")
            files.append(os.path.join(library, found[-1]))
    macros = [master for master in used if os.path.exists(os.path.join(library, f"{master}.lib"))]
    gates = [master for master in used if master.startswith("ICG")]

    own = os.path.join(work, "own_cells.v")
    with open(own, "w") as models:
        models.write("\n".join(CLOCK_GATE.format(name=master) for master in gates))

    commands = [f"read_liberty -ignore_miss_func {path}" for path in files]
    commands += [f"read_liberty -lib {os.path.join(library, master + '.lib')}" for master in macros]
    commands += [f"read_verilog {own}", "proc"]
    known = os.path.join(work, "known_cells.txt")
    commands += [f"tee -q -o {known} ls"]
    yosys_script = os.path.join(work, "models.ys")
    with open(yosys_script, "w") as script:
        script.write("\n".join(commands) + "\n")
    seconds = run(["yosys", "-q", "-s", yosys_script], os.path.join(work, "models_list.log"), "yosys read_liberty")
    with open(known) as listing:
        available = {line.strip() for line in listing if line.startswith("  ")} | set(macros)

    modelled = [master for master in used if master in available]
    missing = [master for master in used if master not in available]
    empty = []
    for master in missing:
        if any(pins for cell_master, _, pins in netlist.cells if cell_master == master):
            raise StepFailure(f"no Liberty model for {master}, which has connected pins")
        empty.append(master)

    selection = " ".join(f"={master}" for master in modelled)
    liberty_cells = " ".join(master for master in modelled if master not in gates and master not in macros)
    commands = commands[:-1] + [
        f"select {selection}",
        f"write_json -selected {os.path.join(work, 'cells.json')}",
        f"select {liberty_cells}",
        f"write_verilog -noattr -selected {os.path.join(work, 'cells.v')}",
    ]
    if macros:
        commands += [f"select {' '.join('=' + master for master in macros)}",
                     f"write_verilog -noattr -blackboxes -selected {os.path.join(work, 'macros.v')}"]
    with open(yosys_script, "w") as script:
        script.write("\n".join(commands) + "\n")
    seconds += run(["yosys", "-q", "-s", yosys_script], os.path.join(work, "models.log"), "yosys read_liberty")

    stubs = os.path.join(work, "physical_cells.v")
    with open(stubs, "w") as models:
        models.write("".join(f"module {master} ();\nendmodule\n" for master in empty))
    with open(os.path.join(work, "cells.json")) as source:
        modules = json.load(source)["modules"]
    print(f"cell models: {len(modelled) - len(gates) - len(macros)} from Liberty ({len(files)} files), "
          f"{len(gates)} clock gates modelled here, {len(macros)} macros as black boxes, "
          f"{len(empty)} physical cells, in {seconds:.0f} s")
    files = [os.path.join(work, "cells.v"), own, stubs]
    if macros:
        files.append(os.path.join(work, "macros.v"))
    return {name: CellModel(name, module) for name, module in modules.items()}, files


def simulation_copy(netlist, path, work):
    if not netlist.clashes:
        return path
    copy = os.path.join(work, "netlist_renamed.v")
    header = re.compile(r"^( \S+ )(\S+)(\s+\()", re.M)
    with open(path) as source:
        text = source.read()
    text = header.sub(lambda match: match.group(1) + match.group(2) + "_cell" + match.group(3)
                      if match.group(2) in netlist.clashes else match.group(0), text)
    with open(copy, "w") as output:
        output.write(text)
    print(f"note: {len(netlist.clashes)} instances share a net's name, which Verilog forbids, so the simulated copy "
          f"renames them ({sorted(netlist.clashes)[0]} first)")
    return copy


def connectivity(netlist, models):
    drivers = {}
    for name, (direction, bits) in netlist.ports.items():
        if direction == "input":
            for bit in bits:
                drivers.setdefault(netlist.find(bit), []).append(("port", bit))
    for constant in netlist.constants:
        drivers.setdefault(netlist.find(constant), []).append(("constant", constant))
    for index, (master, _, pins) in enumerate(netlist.cells):
        model = models.get(master)
        if model is None:
            continue
        for pin, bits in pins.items():
            if model.directions.get(pin) == "output":
                for bit in bits:
                    drivers.setdefault(netlist.find(bit), []).append((index, pin))
    return drivers


def trace(chain, netlist, models, drivers, scan_in, scan_out):
    start = f"{scan_in}[{chain}]"
    net = netlist.find(f"{scan_out}[{chain}]")
    flops = []
    latches = []
    inversions = 0
    limit = len(netlist.cells)
    while len(flops) + len(latches) < limit:
        sources = drivers.get(net, [])
        if not sources:
            return None, f"{net} has no driver"
        if len(sources) > 1:
            return None, f"{net} has {len(sources)} drivers"
        kind, where = sources[0]
        if kind == "port":
            if where != start:
                return None, f"starts at {where}"
            flops.reverse()
            latches.reverse()
            return {"flops": flops, "latches": latches, "inversions": inversions}, None
        if kind == "constant":
            return None, f"{net} is tied to {netlist.constants[where]}"
        master, name, pins = netlist.cells[kind]
        model = models[master]
        if model.kind is None or where != model.output:
            return None, f"{net} is driven by {name} ({master}), which cannot pass a scan bit"
        if model.kind == "flop":
            flops.append(name)
        elif model.kind == "latch":
            latches.append((name, len(flops)))
        inversions += model.inverts
        if model.data not in pins or len(pins[model.data]) != 1:
            return None, f"{name}/{model.data} is unconnected"
        net = netlist.find(pins[model.data][0])
    return None, "loops"


def write_bench(netlist, work, chains, cycles, clocks, scan_enable, scan_in, scan_out):
    declarations = []
    connections = []
    stimulus = []
    for name, (direction, bits) in netlist.ports.items():
        width = f"[{len(bits) - 1}:0] " if name in netlist.vectors else ""
        connections.append(f".{name}({name})")
        if direction == "output":
            declarations.append(f"  wire {width}{name};")
        elif name in clocks:
            declarations.append(f"  logic {name} = 0;")
        elif name == scan_enable:
            declarations.append(f"  logic {name} = 1;")
        elif name == scan_in:
            declarations.append(f"  logic {width}{name} = '0;")
        else:
            declarations.append(f"  logic {width}{name};")
            words = ", ".join(["$urandom"] * ((len(bits) + 31) // 32))
            stimulus.append(f"      {name} = {{{words}}};")
    rise = "\n".join(f"      if (lead == \"\" || lead == \"{clock}\") {clock} = 1;" for clock in clocks)
    fall = "\n".join(f"      if (lead == \"\" || lead == \"{clock}\") {clock} = 0;" for clock in clocks)
    rise_all = " ".join(f"{clock} = 1;" for clock in clocks)
    fall_all = " ".join(f"{clock} = 0;" for clock in clocks)
    ports = ",\n    ".join(connections)
    bench = f"""module scan_shift_bench;
{chr(10).join(declarations)}
  logic [{chains - 1}:0] pattern [{cycles}];
  string patterns;
  string results;
  string lead;
  int result;

  {netlist.top} dut (
    {ports}
  );

  initial begin
    if (!$value$plusargs("patterns=%s", patterns) || !$value$plusargs("results=%s", results)) begin
      $display("scan shift bench: +patterns= and +results= are needed");
      $finish;
    end
    if (!$value$plusargs("lead=%s", lead)) lead = "";
    $readmemh(patterns, pattern);
    result = $fopen(results, "w");

    // a leading clock rises and falls 1 ns before the others
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      #1;
      {scan_in} = pattern[cycle];
{chr(10).join(stimulus)}
      #2;
      $fwrite(result, "%h\\n", {scan_out});
      #1;
{rise}
      #1;
      {rise_all}
      #4;
{fall}
      #1;
      {fall_all}
    end
    $fclose(result);
    $finish;
  end
endmodule
"""
    path = os.path.join(work, "scan_shift_bench.sv")
    with open(path, "w") as source:
        source.write(bench)
    return path


def as_number(bits):
    return int("".join(map(str, reversed(bits))), 2)


def follows(observed, pattern, delay, inverted):
    return all(observed[cycle] == pattern[cycle - delay] ^ inverted for cycle in range(delay, len(observed)))


def diagnose(observed, patterns, chain, longest):
    cycles = len(observed)
    if len(set(observed[cycles // 2:])) == 1:
        return f"stuck at {observed[-1]}"

    # a delay counts only while the compared stretch still holds random bits
    output = as_number(observed)
    nearest = None
    for source, pattern in enumerate(patterns):
        for inverted in (0, 1):
            expected = as_number([bit ^ inverted for bit in pattern])
            for delay in range(longest + 1):
                width = cycles - delay
                wrong = ((output >> delay) ^ expected) & ((1 << width) - 1)
                if nearest is None or wrong.bit_count() < nearest[0]:
                    nearest = (wrong.bit_count(), source, inverted, delay, width)
    wrong, source, inverted, delay, width = nearest
    origin = "its own scan input" if source == chain else f"scan_in[{source}]"
    sense = "inverted" if inverted else "true"
    if wrong == 0:
        return f"follows {origin} ({sense}) after {delay} cycles"
    if wrong <= width // 8:
        return f"follows {origin} ({sense}) after {delay} cycles but for {wrong} of {width} bits"
    return "follows no scan input"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed or routed database (.odb) or netlist (.v)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--config", default="design.json")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--margin", type=int, default=32)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    start = time.time()
    os.makedirs(args.work, exist_ok=True)
    with open(args.config) as config:
        clocks = [clock["port"] for clock in json.load(config)["clocks"]]
    scan_enable, scan_in, scan_out = "scan_en", "scan_in", "scan_out"

    try:
        path = args.design
        if path.endswith(".odb"):
            path = write_netlist(path, args.work, args.jobs)
        netlist = Netlist(path)
        for port in clocks + [scan_enable, scan_in, scan_out]:
            if port not in netlist.ports:
                raise StepFailure(f"{netlist.top} has no port {port}")
        for port in (scan_in, scan_out):
            if len(netlist.ports[port][1]) != args.chains:
                raise StepFailure(f"{port} has {len(netlist.ports[port][1])} bits for {args.chains} chains")
        models, model_files = make_models(netlist, args.platform, args.work)
        flop_count = sum(1 for master, _, _ in netlist.cells if models.get(master) and models[master].kind == "flop")
        print(f"{netlist.top}: {len(netlist.cells)} cells, {flop_count} scan flops")

        # chains from the netlist
        drivers = connectivity(netlist, models)
        traced = {}
        faults = {}
        overall = []
        for chain in range(args.chains):
            found, fault = trace(chain, netlist, models, drivers, scan_in, scan_out)
            if fault:
                faults[chain] = f"cannot be traced: {fault}"
                print(f"chain {chain}: cannot be traced from {scan_out}[{chain}]: {fault}")
                continue
            traced[chain] = found
            length = len(found["flops"])
            lockups = ", ".join(f"{name} after flop {length - after}" for name, after in found["latches"])
            print(f"chain {chain}: {length} flops, {found['inversions']} inversions, "
                  f"{'lockup ' + lockups if lockups else 'no lockup latch'}")
        on_chains = [flop for found in traced.values() for flop in found["flops"]]
        shared = len(on_chains) - len(set(on_chains))
        if shared:
            overall.append(f"{shared} flops stand on more than one chain")
        elif len(traced) == args.chains and len(on_chains) != flop_count:
            overall.append(f"{flop_count - len(on_chains)} scan flops are on no chain")

        # bench and build
        longest = max([len(found["flops"]) for found in traced.values()] + [-(-flop_count // args.chains)])
        span = longest + args.margin
        generator = random.Random(args.seed)
        patterns = []
        for chain in range(args.chains):
            walking = [0] * span + [1] + [0] * span
            patterns.append(walking + [generator.randint(0, 1) for _ in range(span)] + [0] * span)
        cycles = len(patterns[0])
        pattern_file = os.path.join(args.work, "patterns.hex")
        with open(pattern_file, "w") as output:
            for cycle in range(cycles):
                word = sum(patterns[chain][cycle] << chain for chain in range(args.chains))
                output.write(f"{word:x}\n")
        bench = write_bench(netlist, args.work, args.chains, cycles, clocks, scan_enable, scan_in, scan_out)
        objects = os.path.join(args.work, "obj")
        seconds = run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ns", "-j", str(args.jobs),
                       "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
                       "--top-module", "scan_shift_bench", "--Mdir", objects, "-o", "scan_shift_bench",
                       bench, simulation_copy(netlist, path, args.work)] + model_files,
                      os.path.join(args.work, "verilator.log"), "verilator build")
        print(f"verilator build: {seconds:.0f} s")

        # shift in phase, then with each clock leading
        stuck = {}
        runs = [("in phase", "")] + [(f"{clock} leading", clock) for clock in clocks]
        for index, (label, lead) in enumerate(runs):
            results = os.path.join(args.work, f"results_{index}.hex")
            if os.path.exists(results):
                os.remove(results)
            command = [os.path.join(objects, "scan_shift_bench"), f"+patterns={pattern_file}",
                       f"+results={results}", f"+verilator+seed+{args.seed + index}", "+verilator+rand+reset+2"]
            if lead:
                command.append(f"+lead={lead}")
            seconds = run(command, os.path.join(args.work, f"run_{index}.log"), f"shift run ({label})")
            with open(results) as source:
                words = [int(line, 16) for line in source if line.strip()]
            if len(words) != cycles:
                raise StepFailure(f"shift run ({label}) gave {len(words)} of {cycles} cycles")
            print(f"shift run, {label}, seed {args.seed + index}: {cycles} cycles in {seconds:.1f} s")
            for chain in range(args.chains):
                observed = [(word >> chain) & 1 for word in words]
                found = traced.get(chain)
                if found and follows(observed, patterns[chain], len(found["flops"]), found["inversions"] % 2):
                    continue
                seen = diagnose(observed, patterns, chain, cycles - 2 * span - 1 - args.margin)
                if seen.startswith("stuck"):
                    stuck.setdefault(chain, set()).add(observed[-1])
                if found:
                    expected = "inverted" if found["inversions"] % 2 else "true"
                    seen += f", where the netlist gives {len(found['flops'])} flops ({expected})"
                print(f"  chain {chain}: {seen}")
                faults.setdefault(chain, f"{label}: {seen}")
        for chain, values in stuck.items():
            if len(values) > 1:
                print(f"chain {chain}: the stuck value changes with the seed, so an element on it is undriven or "
                      "unknown")
                faults.setdefault(chain, "undriven or unknown element")
    except StepFailure as failure:
        print(f"scan shift: {failure}")
        print(f"SCAN SHIFT FAIL ({time.time() - start:.0f} s)")
        sys.exit(1)

    for chain in range(args.chains):
        if chain in faults:
            print(f"chain {chain}: FAIL, {faults[chain]}")
        else:
            found = traced[chain]
            polarity = "inverted" if found["inversions"] % 2 else "true"
            print(f"chain {chain}: PASS, {len(found['flops'])} flops in the netlist and in simulation, "
                  f"{polarity} at {scan_out}[{chain}], lockup latches: {len(found['latches'])}")
    for fault in overall:
        print(f"scan shift: {fault}")
    failed = bool(faults or overall)
    print(f"SCAN SHIFT {'FAIL' if failed else 'PASS'}: {args.chains - len(faults)} of {args.chains} chains shift, "
          f"{time.time() - start:.0f} s")
    sys.exit(1 if failed else 0)


main()
