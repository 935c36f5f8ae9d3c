import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

SHIFT_PERIOD_NS = 10
PATTERN_BITS = 128
TIME_LIMIT_S = 3 * 3600

BUFFER_CELL = re.compile(r"^(BUF|HB)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
THRESHOLD = re.compile(r"^(\w+_ASAP7_75t_)(L|R|SL)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
CHAIN_LINE = re.compile(r"^chain (\d+): (\d+) bits checked, (\d+) wrong, (\d+) unknown$")


# NETLIST READER
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name: (direction, msb, lsb)
        self.vectors = {}        # name: (msb, lsb)
        self.instances = []      # (cell, name, {pin bit: net})
        self.assigns = []        # (port bit, net)


def bits_of(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ValueError(f"expected {expected or 'more text'} near token {self.position}, found {token}")
        self.position += 1
        return token

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of an expression, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while self.peek() != "}":
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
            self.take("}")
            return bits
        if token in (")", ","):
            return []
        name = self.take()
        if "'" in name:
            size, value = name.split("'")
            width = int(size) if size else 1
            return [f"constant {value}"] * width
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return bits_of(name, high, low)
            self.take("]")
            return [f"{name}[{high}]"]
        if name in module.vectors:
            return bits_of(name, *module.vectors[name])
        return [name]


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
        text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
        reader = Reader(TOKEN.findall(text))
        module = None
        while reader.peek() is not None:
            word = reader.take()
            if word == "module":
                module = Module(reader.take())
                modules[module.name] = module
                while reader.take() != ";":
                    pass
            elif word == "endmodule":
                module = None
            elif module is None:
                raise ValueError(f"{path}: {word} outside a module")
            elif word in ("input", "output", "inout", "wire"):
                span = reader.range()
                while True:
                    name = reader.take()
                    if span is not None:
                        module.vectors[name] = span
                    if word != "wire":
                        module.ports[name] = (word, *(span or (None, None)))
                    if reader.take() == ";":
                        break
            elif word == "assign":
                left = reader.expression(module)
                reader.take("=")
                right = reader.expression(module)
                reader.take(";")
                if len(left) != len(right):
                    raise ValueError(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
            else:
                name = reader.take()
                reader.take("(")
                pins = {}
                while reader.peek() != ")":
                    reader.take(".")
                    pin = reader.take()
                    reader.take("(")
                    pins[pin] = reader.expression(module)
                    reader.take(")")
                    if reader.peek() == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances.append((word, name, pins))
    return modules


# CELL MODELS
def read_models(folder):
    """Port directions of the kit's cell models, and the file of each cell."""
    directions = {}
    files = {}
    for path in sorted(Path(folder).glob("*.v")):
        text = path.read_text(errors="replace")
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.DOTALL | re.MULTILINE):
            name, _, body = match.groups()
            pins = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([\w\s,]+);", body, re.MULTILINE):
                for pin in names.replace(" ", "").replace("\n", "").split(","):
                    if pin:
                        pins[pin] = direction
            directions[name] = pins
            files[name] = path
    return directions, files


def model_name(cell, directions):
    if cell in directions:
        return cell
    match = THRESHOLD.match(cell)
    if match and f"{match.group(1)}R" in directions:
        return f"{match.group(1)}R"
    return None


def write_threshold_wrappers(cells, directions, path):
    """L and SL cells are simulated with the R model of the same function and drive."""
    lines = []
    for cell in sorted(cells):
        model = model_name(cell, directions)
        if model == cell or model is None:
            continue
        pins = sorted(directions[model])
        lines.append(f"module {cell} ({', '.join(pins)});")
        for pin in pins:
            lines.append(f"  {directions[model][pin]} {pin};")
        connections = ", ".join(f".{pin}({pin})" for pin in pins)
        lines.append(f"  {model} u_model ({connections});")
        lines.append("endmodule")
        lines.append("")
    path.write_text("\n".join(lines))


# CONNECTIVITY
def pin_bits(cell, pins, modules):
    """Instance pins by bit name, with a submodule's buses split into bits."""
    if cell not in modules:
        return {pin: bits[0] if bits else None for pin, bits in pins.items()}
    ports = modules[cell].ports
    result = {}
    for pin, bits in pins.items():
        _, msb, lsb = ports.get(pin, (None, None, None))
        if msb is None:
            result[pin] = bits[0] if bits else None
            continue
        names = bits_of(pin, msb, lsb)
        for name, net in zip(names, bits):
            result[name] = net
    return result


def pin_direction(cell, pin, modules, directions):
    if cell in modules:
        return modules[cell].ports.get(pin.split("[")[0], ("input",))[0]
    model = model_name(cell, directions)
    if model is None:
        return None
    return directions[model].get(pin)


class Netlist:
    def __init__(self, module, modules, directions):
        self.module = module
        self.instances = {}
        self.driver = {}
        self.sinks = {}
        self.unknown_cells = set()
        for cell, name, pins in module.instances:
            connections = pin_bits(cell, pins, modules)
            self.instances[name] = (cell, connections)
            if cell not in modules and model_name(cell, directions) is None:
                self.unknown_cells.add(cell)
            for pin, net in connections.items():
                if net is None:
                    continue
                if pin_direction(cell, pin, modules, directions) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))
        self.port_source = dict(module.assigns)
        self.port_of = {}
        for port, net in module.assigns:
            self.port_of.setdefault(net, []).append(port)

    def net_of(self, name, pin):
        return self.instances[name][1].get(pin)


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = 0
        self.inversions = 0
        self.complete = False
        self.fault = ""


def trace_back(netlist, index, tile_chains):
    """From scan_out[index] through drivers to scan_in[index]."""
    chain = Chain(index)
    start = f"scan_in[{index}]"
    net = netlist.port_source.get(f"scan_out[{index}]", f"scan_out[{index}]")
    for _ in range(1000000):
        if net == start:
            chain.complete = True
            return chain
        if net.startswith("scan_in["):
            chain.fault = f"reaches {net} in place of {start}"
            return chain
        if net not in netlist.driver:
            chain.fault = f"net {net} has no driver"
            return chain
        name, pin = netlist.driver[net]
        cell, _ = netlist.instances[name]
        if cell in tile_chains and pin.startswith("scan_out["):
            inner = tile_chains[cell][int(pin[9:-1])]
            if not inner.complete:
                chain.fault = f"{name} has a broken chain {inner.index}"
                return chain
            chain.flops += inner.flops
            chain.inversions += inner.inversions
            net = netlist.net_of(name, pin.replace("scan_out", "scan_in"))
        elif SCAN_FLOP.match(cell) and pin == "QN":
            chain.flops += 1
            chain.inversions += 1
            net = netlist.net_of(name, "SI")
        elif BUFFER_CELL.match(cell):
            net = netlist.net_of(name, "A")
        elif INVERTER_CELL.match(cell):
            chain.inversions += 1
            net = netlist.net_of(name, "A")
        else:
            chain.fault = f"breaks at {name} ({cell}) pin {pin}"
            return chain
        if net is None:
            chain.fault = f"breaks at an unconnected input of {name}"
            return chain
    chain.fault = "does not end"
    return chain


def scan_sinks(netlist, net, tile_chains):
    """Scan inputs behind a net, through buffers and inverters, with the flops and inversions of each step."""
    found = []
    frontier = [(net, 0)]
    seen = {net}
    for _ in range(16):
        following = []
        for current, inverted in frontier:
            for name, pin in netlist.sinks.get(current, []):
                cell, _ = netlist.instances[name]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append((name, "QN", 1, inverted + 1))
                elif cell in tile_chains and pin.startswith("scan_in["):
                    inner = tile_chains[cell][int(pin[8:-1])]
                    found.append((name, pin.replace("scan_in", "scan_out"), inner.flops, inverted + inner.inversions))
                elif BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
                    after = netlist.net_of(name, "Y")
                    if after is not None and after not in seen:
                        seen.add(after)
                        following.append((after, inverted + bool(INVERTER_CELL.match(cell))))
        frontier = following
    return found


def trace_forward(netlist, index, tile_chains):
    """Flops and inversions from scan_in[index] up to a break, to learn how long a broken chain was meant to be."""
    flops = 0
    inversions = 0
    net = f"scan_in[{index}]"
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        found = scan_sinks(netlist, net, tile_chains)
        if len(found) != 1:
            break
        name, pin, count, inverted = found[0]
        flops += count
        inversions += inverted
        net = netlist.net_of(name, pin)
    return flops, inversions


def trace_chains(module, modules, directions, count, tile_chains):
    netlist = Netlist(module, modules, directions)
    chains = []
    for index in range(count):
        chain = trace_back(netlist, index, tile_chains)
        if not chain.complete:
            # The stitched length is the part before the break and the part after it.
            flops, inversions = trace_forward(netlist, index, tile_chains)
            chain.flops += flops
            chain.inversions += inversions
        chains.append(chain)

    # Every scan flop must be on one of the chains
    total = sum(1 for cell, _, _ in module.instances if SCAN_FLOP.match(cell))
    total += sum(chain.flops for cell, _, _ in module.instances if cell in tile_chains
                 for chain in tile_chains[cell])
    return chains, total, netlist.unknown_cells


# TESTBENCH
def port_declaration(name, direction, msb, lsb):
    span = f" [{msb}:{lsb}]" if msb is not None else ""
    kind = "logic" if direction == "input" else "wire"
    return f"  {kind}{span} {name};"


def write_testbench(path, module, chains, cycles):
    fixed = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "ring_rst_n": "1'b1"}
    zero = "'0"
    clocks = [name for name in ("clk", "ring_clk") if name in module.ports]
    lengths = ", ".join(str(chain.flops) for chain in chains)
    inverted = ", ".join(str(chain.inversions % 2) for chain in chains)
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int PATTERN = {PATTERN_BITS};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};",
        "",
    ]
    for name, (direction, msb, lsb) in module.ports.items():
        lines.append(port_declaration(name, direction, msb, lsb))
    lines += [
        "  bit sent [CHAINS][CYCLES + 1];",
        "  int checked [CHAINS];",
        "  int wrong [CHAINS];",
        "  int unknown [CHAINS];",
        "  int failed;",
        "  logic [31:0] state;",
        "",
        f"  {module.name} dut (",
        ",\n".join(f"    .{name}({name})" for name in module.ports),
        "  );",
        "",
        "  // CLOCKS AND STATIC INPUTS",
    ]
    for clock in clocks:
        lines.append(f"  initial {clock} = 1'b0;")
        lines.append(f"  always #{SHIFT_PERIOD_NS / 2} {clock} = ~{clock};")
    lines.append("  initial begin")
    for name, (direction, msb, lsb) in module.ports.items():
        if direction == "input" and name not in clocks and name != "scan_in":
            lines.append(f"    {name} = {fixed.get(name, zero)};")
    lines += [
        "  end",
        "",
        "  // SHIFT",
        "  // Bit c of a chain of n flops leaves it after rising edge c + n - 1.",
        "  initial begin",
        "    state = 32'h1d872b41;",
        "    scan_in = '0;",
        "    for (int cycle = 1; cycle <= CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        state = state ^ (state << 13);",
        "        state = state ^ (state >> 17);",
        "        state = state ^ (state << 5);",
        "        sent[chain][cycle] = state[0];",
        "        scan_in[chain] = state[0];",
        "      end",
        "      @(posedge clk);",
        "      @(negedge clk);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= LENGTH[chain] && cycle < LENGTH[chain] + PATTERN) begin",
        "          checked[chain]++;",
        "          if ($isunknown(scan_out[chain])) begin",
        "            unknown[chain]++;",
        "          end else if (scan_out[chain] !== (sent[chain][cycle - LENGTH[chain] + 1] ^ INVERTED[chain])) begin",
        "            wrong[chain]++;",
        "          end",
        "        end",
        "      end",
        "    end",
        "",
        "    // RESULTS",
        "    failed = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"chain %0d: %0d bits checked, %0d wrong, %0d unknown\", chain, checked[chain], "
        "wrong[chain], unknown[chain]);",
        "      if (checked[chain] != PATTERN || wrong[chain] != 0 || unknown[chain] != 0) begin",
        "        failed++;",
        "      end",
        "    end",
        "    if (failed != 0) begin",
        "      $error(\"scan shift: %0d chains failed\", failed);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist first, then its macros'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--work", required=True, help="folder for the testbench and the run")
    arguments = parser.parse_args()
    level = arguments.top
    faults = []

    def fault(text):
        faults.append(text)
        print(f"{level:<9} FAULT {text}")

    try:
        simulator = shlex.split(os.environ.get("SIM_RUN", ""))
        if not simulator:
            raise RuntimeError("SIM_RUN names no simulator")
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)

        directions, model_files = read_models(arguments.models)
        if not directions:
            raise RuntimeError(f"no cell models in {arguments.models}")
        modules = read_netlists(arguments.netlist)
        if level not in modules:
            raise RuntimeError(f"no module {level} in {' '.join(arguments.netlist)}")

        # Chains of the macros first, then of this level
        tile_chains = {}
        for name, module in modules.items():
            if name == level or "scan_in" not in module.ports:
                continue
            width = abs(module.ports["scan_in"][1] - module.ports["scan_in"][2]) + 1
            chains, _, unknown = trace_chains(module, modules, directions, width, {})
            tile_chains[name] = chains
            for chain in chains:
                state = f"{chain.flops} flops" if chain.complete else f"broken, {chain.fault}"
                print(f"{level:<9} {name} chain {chain.index}: {state}")
        scan_in = modules[level].ports.get("scan_in")
        if scan_in is None or scan_in[1] is None or abs(scan_in[1] - scan_in[2]) + 1 != arguments.chains:
            raise RuntimeError(f"{level} does not have {arguments.chains} scan inputs")
        chains, total, unknown = trace_chains(modules[level], modules, directions, arguments.chains, tile_chains)
        if unknown:
            fault(f"cells without a model: {', '.join(sorted(unknown))}")
        for chain in chains:
            polarity = "inverting" if chain.inversions % 2 else "non-inverting"
            print(f"{level:<9} chain {chain.index}: {chain.flops} flops, {polarity}")
            if not chain.complete:
                fault(f"chain {chain.index} {chain.fault}")
        on_chains = sum(chain.flops for chain in chains)
        print(f"{level:<9} scan flops: {total}, on the chains: {on_chains}")
        if on_chains != total:
            fault(f"{total - on_chains} scan flops are on no chain")

        # Files for the run: the kit's models by path, wrappers for the other thresholds
        used = {cell for module in modules.values() for cell, _, _ in module.instances if cell not in modules}
        write_threshold_wrappers(used, directions, work / "thresholds.v")
        model_paths = sorted({str(model_files[model_name(cell, directions)]) for cell in used
                              if model_name(cell, directions) is not None})
        cycles = max(chain.flops for chain in chains) + PATTERN_BITS
        write_testbench(work / "scan_shift_tb.sv", modules[level], chains, cycles)
        file_list = [f"-v {path}" for path in model_paths] + [f"-v {work / 'thresholds.v'}"]
        file_list += [str(Path(path).resolve()) for path in arguments.netlist]
        file_list.append(str(work / "scan_shift_tb.sv"))
        (work / "files.f").write_text("\n".join(file_list) + "\n")
        print(f"{level:<9} shifting {cycles} cycles at {SHIFT_PERIOD_NS} ns, {PATTERN_BITS} bits checked on each chain")

        # Simulation
        log_path = work / "simulation.log"
        command = simulator + ["-f", str(work / "files.f"), "--top", "scan_shift_tb"]
        with open(log_path, "w") as log:
            finished = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
        results = {}
        for line in log_path.read_text(errors="replace").splitlines():
            match = CHAIN_LINE.match(line.strip())
            if match:
                results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
        for chain in chains:
            if chain.index not in results:
                fault(f"chain {chain.index}: no result in {log_path}")
                continue
            checked, wrong, unknown_bits = results[chain.index]
            print(f"{level:<9} chain {chain.index}: {checked} bits checked, {wrong} wrong, {unknown_bits} unknown")
            if checked != PATTERN_BITS or wrong or unknown_bits:
                fault(f"chain {chain.index} does not shift the pattern")
        if finished.returncode != 0:
            fault(f"the simulation ended with status {finished.returncode} (see {log_path})")
    except Exception as error:
        fault(f"check could not run: {type(error).__name__}: {error}")

    if faults:
        print(f"scan shift {level}: FAIL ({len(faults)} fault{'s' if len(faults) > 1 else ''})")
        sys.exit(1)
    print(f"scan shift {level}: PASS")


main()
