#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import traceback
from pathlib import Path

from netlist import (CLOCK_GATE, SCAN_FLOP, NetlistError, read_def, read_lef_pins,
                     split_bit, write_cell_models)

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
SIMULATE = ROOT / "tools" / "simulate.sh"
EXTRA_CYCLES = 96  # pattern bits compared after the longest chain has filled

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


class ScanError(Exception):
    pass


# CONNECTIVITY

class Layout:
    def __init__(self, design, pins_of, partitions):
        self.design = design
        self.pins_of = pins_of
        self.partitions = partitions  # master: {"design", "chains"}
        self.chained = set()
        self.net_of = {}  # (instance, pin): net
        for net, connections in design.nets.items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net

    def direction(self, instance, pin):
        if instance == "PIN":
            return self.design.pins[pin][1]
        master = self.design.components[instance]
        return self.pins_of.get(master, {}).get(pin)

    def master(self, instance):
        return self.design.components[instance]

    def driver(self, net):
        for instance, pin in self.design.nets.get(net, []):
            direction = self.direction(instance, pin)
            if instance == "PIN" and direction == "INPUT":
                return instance, pin
            if instance != "PIN" and direction == "OUTPUT":
                return instance, pin
        return None

    def loads(self, net):
        for instance, pin in self.design.nets.get(net, []):
            direction = self.direction(instance, pin)
            if instance == "PIN" and direction == "OUTPUT":
                yield instance, pin
            elif instance != "PIN" and direction == "INPUT":
                yield instance, pin

    def output_net(self, instance, pin):
        net = self.net_of.get((instance, pin))
        if net is None:
            raise ScanError(f"{instance}/{pin} drives no net")
        return net

    def source_port(self, net, through_gates):
        """Input port behind buffers and inverters (and clock gates), with its inversions."""
        inversions = 0
        for _ in range(64):
            driver = self.driver(net)
            if driver is None:
                return None, inversions
            instance, pin = driver
            if instance == "PIN":
                return pin, inversions
            master = self.master(instance)
            if INVERTER.match(master):
                inversions += 1
                net = self.net_of.get((instance, "A"))
            elif BUFFER.match(master):
                net = self.net_of.get((instance, "A"))
            elif through_gates and CLOCK_GATE.match(master):
                net = self.net_of.get((instance, "CLK"))
            else:
                return None, inversions
        return None, inversions


# CHAIN TRACE

def scan_targets(layout, net, inversions=0, seen=None):
    """Scan inputs, partition scan inputs and output ports behind buffers and inverters."""
    seen = seen if seen is not None else set()
    if net in seen:
        return []
    seen.add(net)
    found = []
    for instance, pin in layout.loads(net):
        if instance == "PIN":
            found.append((instance, pin, inversions))
            continue
        master = layout.master(instance)
        if SCAN_FLOP.match(master) and pin == "SI":
            found.append((instance, pin, inversions))
        elif master in layout.partitions and split_bit(pin)[0] == "scan_in":
            found.append((instance, pin, inversions))
        elif BUFFER.match(master) or INVERTER.match(master):
            output = layout.net_of.get((instance, "Y"))
            if output is not None:
                found += scan_targets(layout, output, inversions + bool(INVERTER.match(master)), seen)
    return found


def trace_chain(layout, index):
    port = f"scan_in[{index}]"
    if port not in layout.design.pins:
        raise ScanError(f"port {port} is missing")
    net = layout.design.pins[port][0]
    chain = {"index": index, "length": 0, "inversions": 0, "clocks": set()}
    for _ in range(100000):
        targets = [target for target in scan_targets(layout, net)
                   if not (target[0] == "PIN" and split_bit(target[1])[0] != "scan_out")]
        if len(targets) != 1:
            names = ", ".join(f"{instance}/{pin}" for instance, pin, _ in targets) or "nothing"
            raise ScanError(f"chain {index} forks or ends after {chain['length']} flops: net {net} reaches {names}")
        instance, pin, inversions = targets[0]
        chain["inversions"] += inversions
        if instance == "PIN":
            if pin != f"scan_out[{index}]":
                raise ScanError(f"chain {index} ends at {pin}")
            return chain
        master = layout.master(instance)
        if master in layout.partitions:
            bit = split_bit(pin)[1]
            inner = layout.partitions[master]["chains"].get(str(bit))
            if inner is None:
                raise ScanError(f"partition {master} has no chain {bit}")
            chain["length"] += inner["length"]
            chain["inversions"] += inner["inversions"]
            chain["clocks"].add(f"{instance}:{inner['clock']}")
            net = layout.output_net(instance, f"scan_out[{bit}]")
            continue
        if instance in layout.chained:
            raise ScanError(f"chain {index} meets {instance} a second time")
        layout.chained.add(instance)
        chain["length"] += 1
        chain["inversions"] += 1  # SDFH has QN only
        clock, clock_inversions = layout.source_port(layout.net_of.get((instance, "CLK")), True)
        if clock is None or clock_inversions % 2:
            raise ScanError(f"{instance} is not clocked from a port without inversion")
        chain["clocks"].add(clock)
        enable, enable_inversions = layout.source_port(layout.net_of.get((instance, "SE")), False)
        if enable != "scan_en" or enable_inversions % 2:
            raise ScanError(f"SE of {instance} is not driven by scan_en")
        net = layout.output_net(instance, "QN")
    raise ScanError(f"chain {index} does not end")


# SIMULATION NETLIST

def port_groups(pins):
    """Ports of a DEF as {name: (direction, msb, lsb or None)}."""
    groups = {}
    for name, (_, direction) in pins.items():
        base, bit = split_bit(name)
        if bit is None:
            groups[base] = (direction, None, None)
        else:
            _, msb, lsb = groups.get(base, (direction, bit, bit))
            groups[base] = (direction, max(msb, bit), min(lsb, bit))
    return groups


def declarations(groups):
    lines = []
    for name, (direction, msb, lsb) in sorted(groups.items()):
        kind = "input" if direction == "INPUT" else "output"
        span = f" [{msb}:{lsb}]" if msb is not None else ""
        lines.append(f"  {kind}{span} {name};")
    return lines


def write_netlist(layout, path):
    design = layout.design
    names = {}

    def wire(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    groups = port_groups(design.pins)
    body = []
    for port, (net, direction) in sorted(design.pins.items()):
        if direction == "INPUT":
            body.append(f"  assign {wire(net)} = {port};")
        else:
            body.append(f"  assign {port} = {wire(net)};")

    pins_by_instance = {}
    for (instance, pin), net in layout.net_of.items():
        if instance != "PIN":
            pins_by_instance.setdefault(instance, {})[pin] = net
    spare = 0
    for instance, master in sorted(design.components.items()):
        connected = pins_by_instance.get(instance)
        if not connected:
            continue
        master_pins = layout.pins_of.get(master)
        if master_pins is None:
            raise ScanError(f"no pins known for {master}")
        buses = {}
        for pin in master_pins:
            base, bit = split_bit(pin)
            buses.setdefault(base, []).append(bit)
        connections = []
        for base, bits in sorted(buses.items()):
            if bits == [None]:
                if base in connected:
                    connections.append(f".{base}({wire(connected[base])})")
                continue
            parts = []
            for bit in sorted(bits, reverse=True):
                net = connected.get(f"{base}[{bit}]")
                if net is None:
                    parts.append(f"spare{spare}")
                    spare += 1
                else:
                    parts.append(wire(net))
            connections.append(f".{base}({{{', '.join(parts)}}})")
        body.append(f"  {master} \\{instance} ({', '.join(connections)});")

    lines = ["`timescale 1ns/1ps", f"module {design.design} ({', '.join(sorted(groups))});"]
    lines += declarations(groups)
    lines += [f"  wire {name};" for name in names.values()]
    lines += [f"  wire spare{index};" for index in range(spare)]
    lines += body
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def write_stand_in(name, partition, path):
    """Shift-only model of a partition: one shift register per chain, with its length and inversion."""
    groups = port_groups(partition["design"].pins)
    lines = ["`timescale 1ns/1ps", f"module {name} ({', '.join(sorted(groups))});"]
    lines += declarations(groups)
    for port, (direction, msb, lsb) in sorted(groups.items()):
        if direction != "INPUT" and port != "scan_out":
            lines.append(f"  assign {port} = '0;")
    for bit, chain in sorted(partition["chains"].items(), key=lambda item: int(item[0])):
        length = chain["length"]
        lines.append(f"  reg [{length}:1] chain{bit};")
        lines.append(f"  always @(posedge {chain['clock']}) if (scan_en) chain{bit} <= "
                     f"{{chain{bit}, scan_in[{bit}]}};")
        lines.append(f"  assign scan_out[{bit}] = chain{bit}[{length}] ^ 1'b{chain['inversions'] % 2};")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def write_wrapper(design, chains, clocks, path):
    groups = port_groups(design.pins)
    connections = []
    for port, (direction, msb, lsb) in sorted(groups.items()):
        if port in clocks:
            connections.append(f".{port}(clock)")
        elif port == "scan_en":
            connections.append(f".{port}(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "INPUT":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    path.write_text("\n".join([
        "`timescale 1ns/1ps",
        f"module scan_dut (input clock, input [{chains - 1}:0] scan_in, output [{chains - 1}:0] scan_out);",
        f"  {design.design} dut ({', '.join(connections)});",
        "endmodule", ""]))


# SHIFT RESULT

def measure(log_path, chains):
    """Delay and inversion from scan_in to scan_out of each chain, as seen in the log."""
    outputs = []
    inputs = []
    done = False
    for line in log_path.read_text().splitlines():
        match = re.fullmatch(r"SHIFT (\d+) out=([01xXzZ]+) in=([01]+)", line.strip())
        if match:
            if int(match.group(1)) != len(outputs) or len(match.group(2)) != chains:
                raise ScanError(f"unexpected line in {log_path}: {line}")
            outputs.append(match.group(2).lower()[::-1])
            inputs.append(match.group(3)[::-1])
        elif line.strip() == "SHIFT DONE":
            done = True
    if not done:
        raise ScanError(f"the simulation did not finish, see {log_path}")
    measured = {}
    for chain in range(chains):
        column = [row[chain] for row in outputs]
        first = next((cycle for cycle, value in enumerate(column) if value in "01"), None)
        if first is None or first == 0:
            measured[chain] = (None, None, "scan_out never leaves X" if first is None else "scan_out known from the start")
            continue
        parity = int(column[first]) ^ int(inputs[0][chain])
        bad = [cycle for cycle in range(first, len(column))
               if column[cycle] != str(int(inputs[cycle - first][chain]) ^ parity)]
        note = f"{len(bad)} of {len(column) - first} bits differ, first at cycle {bad[0]}" if bad else ""
        measured[chain] = (first, parity, note)
    return measured


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition", nargs="*", default=[], metavar="NAME=DEF:RESULT")
    parser.add_argument("--models", required=True, help="folder of the kit's behavioural cell models")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    level = arguments.level
    result_file = out / "chains.json"
    result_file.unlink(missing_ok=True)

    # INPUTS
    try:
        design = read_def(arguments.def_file)
        pins_of = read_lef_pins(arguments.lef)
        partitions = {}
        for item in arguments.partition:
            name, files = item.split("=", 1)
            def_file, result = files.split(":", 1)
            partition_design = read_def(def_file)
            partitions[name] = {"design": partition_design,
                                "chains": json.loads(Path(result).read_text())["chains"]}
            pins_of[name] = {pin: direction for pin, (_, direction) in partition_design.pins.items()}
        if design.design != level:
            raise ScanError(f"{arguments.def_file} holds {design.design}, not {level}")
        for master in set(design.components.values()):
            if master not in pins_of:
                raise ScanError(f"no LEF or partition result for {master}")
        layout = Layout(design, pins_of, partitions)

        # CHAINS FROM THE NETLIST
        count = len([pin for pin in design.pins if split_bit(pin)[0] == "scan_in"])
        if count == 0 or count != len([pin for pin in design.pins if split_bit(pin)[0] == "scan_out"]):
            raise ScanError("scan_in and scan_out are missing or differ in width")
        chains = [trace_chain(layout, index) for index in range(count)]
        flops = {name for name, master in design.components.items() if SCAN_FLOP.match(master)}
        unchained = sorted(flops - layout.chained)
        if unchained:
            raise ScanError(f"{len(unchained)} scan flops are on no chain, such as {unchained[0]}")
        for chain in chains:
            if len(chain["clocks"]) != 1:
                raise ScanError(f"chain {chain['index']} mixes clocks {sorted(chain['clocks'])}")
            chain["clock"] = next(iter(chain["clocks"]))
            if chain["length"] == 0:
                raise ScanError(f"chain {chain['index']} holds no flop")

        # SIMULATION
        clocks = {chain["clock"] for chain in chains if ":" not in chain["clock"]}
        for chain in chains:
            if ":" in chain["clock"]:
                instance, pin = chain["clock"].split(":")
                port, inversions = layout.source_port(layout.net_of.get((instance, pin)), True)
                if port is None or inversions % 2:
                    raise ScanError(f"{instance}/{pin} is not clocked from a port without inversion")
                clocks.add(port)
        netlist = out / f"{level}_scan.v"
        write_netlist(layout, netlist)
        sources = [netlist]
        for name, partition in partitions.items():
            stand_in = out / f"{name}_stand_in.v"
            write_stand_in(name, partition, stand_in)
            sources.append(stand_in)
        wrapper = out / "scan_dut.v"
        write_wrapper(design, count, clocks, wrapper)
        models = write_cell_models(arguments.models, out.parent / "cells")
        cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
        log = out / "shift.log"
        command = [str(SIMULATE), "--param", f"CHAINS={count}", "--param", f"CYCLES={cycles}",
                   str(log), "scan_shift_tb", str(BENCH), str(wrapper), *map(str, sources),
                   *arguments.macro_models, *map(str, models)]
        status = subprocess.run(command, timeout=900).returncode
        if status != 0:
            raise ScanError(f"the simulation exited with {status}, see {log}")
        measured = measure(log, count)
    except (ScanError, NetlistError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"FAIL scan shift of {level}: {error}")
        return 1

    # REPORT
    failures = 0
    print(f"Scan shift of {level}, {count} chains, {len(flops)} scan flops of the level")
    for name in partitions:
        print(f"{name} shifts through a model of its chains from its own run")
    print(f"{'chain':>5}  {'clock':<22} {'length':>6} {'inversions':>10}  {'measured':>8}  result")
    result = {"level": level, "chains": {}}
    for chain in chains:
        index = chain["index"]
        delay, parity, note = measured[index]
        good = delay == chain["length"] and parity == chain["inversions"] % 2 and not note
        if delay is not None and not note:
            if delay != chain["length"]:
                note = f"arrives after {delay} cycles"
            elif parity != chain["inversions"] % 2:
                note = "inverted against the netlist"
        failures += not good
        seen = f"{delay}/{'inv' if parity else 'true'}" if delay is not None else "none"
        print(f"{index:>5}  {chain['clock']:<22} {chain['length']:>6} {chain['inversions']:>10}  "
              f"{seen:>8}  {'ok' if good else 'FAIL ' + note}")
        clock = chain["clock"].split(":")[-1]
        result["chains"][str(index)] = {"length": chain["length"], "inversions": chain["inversions"],
                                        "clock": clock}
    if failures:
        print(f"FAIL scan shift of {level}: {failures} of {count} chains")
        return 1
    result_file.write_text(json.dumps(result, indent=1) + "\n")
    print(f"PASS scan shift of {level}: {count} chains, each pattern at scan_out after exactly its length")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("FAIL scan shift: the check stopped on an error")
        sys.exit(1)
