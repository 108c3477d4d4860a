#!/usr/bin/env python3
"""Fan-in cones and net functions in a gate-level netlist (Verilog or DEF).

A metal-only change starts from the changed registers' cones in the
resynthesized netlist, and is written on nets of the routed one. Registers
keep their names across the two, but gates and nets do not, so --expect
compares a net of either with a function of the registers in its cone, over
every value that they can take.
"""
import argparse
import gzip
import itertools
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError, read_def, read_lef_pins, read_verilog  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC|ICG)")


class Graph:
    def __init__(self):
        self.cells = {}    # instance: master
        self.inputs = {}   # instance: {pin: net}
        self.outputs = {}  # instance: {pin: net}
        self.driver = {}   # net: (instance, pin), or ("PORT", name)
        self.loads = {}    # net: [(instance, pin)]

    def connect(self, instance, pin, net, output):
        side = self.outputs if output else self.inputs
        side.setdefault(instance, {})[pin] = net
        if output:
            self.driver[net] = (instance, pin)
        else:
            self.loads.setdefault(net, []).append((instance, pin))


def matches(name, pattern):
    """Name against a pattern whose only wildcard is *."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def output_pin(master, pin, directions):
    direction = directions.get(master, {}).get(pin)
    if direction:
        return direction == "OUTPUT"
    return pin in ("Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK")


def graph_from_verilog(path, top, directions):
    modules = read_verilog([path])
    if top not in modules:
        raise NetlistError(f"no module {top} in {path}")
    module = modules[top]
    graph = Graph()
    for port, direction in module.ports.items():
        if direction == "input":
            graph.driver[port] = ("PORT", port)
    for instance, (master, pins) in module.instances.items():
        graph.cells[instance] = master
        for pin, bits in pins.items():
            for bit in bits:
                graph.connect(instance, pin, bit, output_pin(master, pin, directions))
    return graph


def graph_from_def(path, directions):
    design = read_def(path)
    graph = Graph()
    graph.cells = dict(design.components)
    for port, (net, direction) in design.pins.items():
        if direction == "INPUT":
            graph.driver[net] = ("PORT", port)
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = graph.cells.get(instance, "")
            graph.connect(instance, pin, net, output_pin(master, pin, directions))
    return graph


def cone(graph, start_nets, depth):
    """Gates behind the nets, up to depth levels, with the registers and ports that end it."""
    gates = {}
    ends = set()
    frontier = list(start_nets)
    for level in range(depth):
        following = []
        for net in frontier:
            source = graph.driver.get(net)
            if source is None:
                ends.add(("undriven", net))
                continue
            instance, _ = source
            if instance == "PORT":
                ends.add(("port", net))
                continue
            master = graph.cells[instance]
            if SEQUENTIAL.match(master):
                ends.add(("register", instance))
                continue
            if instance in gates:
                continue
            gates[instance] = level
            following += [net for pin, net in graph.inputs.get(instance, {}).items()]
        frontier = following
    return gates, ends


# CELL FUNCTIONS
# Liberty's output functions, as Python expressions over the input pins

def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as library:
            cell = pin = None
            for line in library:
                match = re.match(r"\s*cell\s*\(\s*\"?([^)\"]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^)\"]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    text = text.replace("!", " not ").replace("*", " and ").replace("+", " or ")
                    text = text.replace("^", " != ")
                    functions.setdefault(cell, {})[pin] = compile(text.strip(), cell, "eval")
    return functions


def evaluate(graph, functions, net, values, memo):
    """Value of a net, given values of the cone's input nets."""
    if net in values:
        return values[net]
    if net in memo:
        return memo[net]
    if net in ("1'b0", "1'b1"):
        return net == "1'b1"
    instance, pin = graph.driver[net]
    master = graph.cells[instance]
    if master.startswith("TIEHI"):
        return True
    if master.startswith("TIELO"):
        return False
    function = functions.get(master, {}).get(pin)
    if function is None:
        raise NetlistError(f"no Liberty function for {master} pin {pin}")
    inputs = {name: evaluate(graph, functions, source, values, memo)
              for name, source in graph.inputs.get(instance, {}).items()}
    memo[net] = bool(eval(function, {}, inputs))
    return memo[net]


def cone_inputs(graph, net, found):
    source = graph.driver.get(net)
    if source is None or net in found:
        return
    instance, _ = source
    if instance == "PORT" or SEQUENTIAL.match(graph.cells[instance]):
        found[net] = instance
        return
    if graph.cells[instance].startswith("TIE"):
        return
    for pin, source_net in graph.inputs.get(instance, {}).items():
        cone_inputs(graph, source_net, found)


def check_function(graph, functions, net, expression):
    """Compare a net with an expression over Q("register") and P("port"), for every input value."""
    inputs = {}
    cone_inputs(graph, net, inputs)
    if len(inputs) > 20:
        print(f"FAIL {net}: {len(inputs)} inputs in its cone, too many to enumerate")
        return False
    names = sorted(inputs)
    differences = 0
    for bits in itertools.product((False, True), repeat=len(names)):
        values = dict(zip(names, bits))

        def register(pattern):
            for input_net, instance in inputs.items():
                if instance != "PORT" and matches(instance, pattern):
                    pin = [name for name, source in graph.outputs[instance].items() if source == input_net][0]
                    return values[input_net] != (pin == "QN")
            raise NetlistError(f"no register {pattern} in the cone of {net}")

        def port(name):
            return values[name] if name in values else False

        try:
            wanted = bool(eval(expression, {"Q": register, "P": port}))
        except NetlistError as error:
            print(f"FAIL {net}: {error}")
            return False
        if evaluate(graph, functions, net, values, {}) != wanted:
            differences += 1
    cone = ", ".join(f"{inputs[name]}" for name in names)
    if differences:
        print(f"FAIL {net} differs from {expression} in {differences} of {2 ** len(names)} input values ({cone})")
        return False
    print(f"PASS {net} equals {expression} over {2 ** len(names)} input values ({cone})")
    return True


def describe(graph, instance):
    pins = dict(graph.inputs.get(instance, {}))
    pins.update(graph.outputs.get(instance, {}))
    text = " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))
    return f"{graph.cells[instance]:28s} {instance}  {text}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="structural Verilog, or a routed DEF")
    parser.add_argument("--top", default="lane")
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEFs, for pin directions")
    parser.add_argument("--register", action="append", default=[],
                        help="register instance pattern; its D pin starts a cone")
    parser.add_argument("--net", action="append", default=[], help="net that starts a cone")
    parser.add_argument("--loads", action="append", default=[], help="net whose loads are listed")
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files, for --expect")
    parser.add_argument("--expect", nargs=2, action="append", default=[], metavar=("NET", "EXPRESSION"),
                        help='net and its expected function, as Python over Q("register pattern")')
    parser.add_argument("--change", help='change file whose "expect NET EXPRESSION" lines are checked')
    arguments = parser.parse_args()

    directions = read_lef_pins(arguments.lef) if arguments.lef else {}
    if arguments.netlist.endswith(".def"):
        graph = graph_from_def(arguments.netlist, directions)
    else:
        graph = graph_from_verilog(arguments.netlist, arguments.top, directions)

    starts = list(arguments.net)
    for pattern in arguments.register:
        matched = [name for name in graph.cells if matches(name, pattern)]
        if not matched:
            print(f"FAIL no register matches {pattern}")
            return 1
        for register in sorted(matched):
            print(describe(graph, register))
            net = graph.inputs.get(register, {}).get("D")
            if net:
                starts.append(net)

    for net in starts:
        gates, ends = cone(graph, [net], arguments.depth)
        print(f"\nCONE OF {net}")
        for instance, level in sorted(gates.items(), key=lambda item: item[1]):
            print(f"  {level} {describe(graph, instance)}")
        for kind, name in sorted(ends):
            print(f"  end {kind} {name}")

    for net in arguments.loads:
        print(f"\nLOADS OF {net} (driver {graph.driver.get(net)})")
        for instance, pin in graph.loads.get(net, []):
            print(f"  {pin:4s} {describe(graph, instance)}")

    expectations = list(arguments.expect)
    if arguments.change:
        with open(arguments.change) as change:
            for line in change:
                words = line.split(None, 2)
                if words and words[0] == "expect":
                    if len(words) < 3:
                        print(f"FAIL expect line without a net and an expression: {line.strip()}")
                        return 1
                    expectations.append((words[1], words[2].strip()))
        if not expectations:
            print(f"FAIL {arguments.change} has no expect line")
            return 1

    failed = False
    if expectations:
        functions = read_functions(arguments.liberty)
        for net, expression in expectations:
            if net not in graph.driver:
                print(f"FAIL no driven net {net}")
                failed = True
                continue
            failed |= not check_function(graph, functions, net, expression)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
