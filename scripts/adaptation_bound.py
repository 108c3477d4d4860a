#!/usr/bin/env python3
import argparse
import re
import sys
import traceback
from collections import deque

from netlist import CLOCK_GATE, SEQUENTIAL, NetlistError, pin_bits, read_lef_pins, read_verilog

BOUND = 6          # core cycles from the slicer error register to the crosstalk tap
DEPTH_LIMIT = 16   # register stages followed before a path is given up as a loop
PAIRS = 4

# Registers and ports that the path runs between
LANE_ERROR = re.compile(r"^u_dfe\.error\[\d+\]")
LANE_PORT = "crosstalk_error"
TOP_LANE = "u_lane{pair}"
TOP_CROSSTALK = "u_crosstalk"
CROSSTALK_PORT = "lane{pair}_error"
TAP = re.compile(r"^g_victim\[(\d+)\]\..*\.u_tap\.accumulator(?:_low|_high)?\[\d+\]")


class BoundError(Exception):
    pass


# REGISTER STAGES

class Graph:
    def __init__(self, module, modules, cell_pins):
        self.module = module
        self.loads = {}    # net: [(instance, pin bit)]
        self.outputs = {}  # instance: [net]
        self.kind = {}     # instance: register, gate, block or logic
        self.pins = {}     # instance: {pin bit: net}
        for name, (master, pins) in module.instances.items():
            if master in modules:
                directions, ranges = modules[master].ports, modules[master].ranges
                self.kind[name] = "block"
            elif master in cell_pins:
                directions, ranges = cell_pins[master], {}
                # A clock gate's latch is open while the clock is low, so its
                # enable acts at the next edge like a D input and adds no
                # stage. A macro (the SRAM) counts as one.
                if CLOCK_GATE.match(master):
                    self.kind[name] = "gate"
                elif SEQUENTIAL.match(master) or not any(pin in ("Y", "CON", "SN", "H", "L") for pin in directions):
                    self.kind[name] = "register"
                else:
                    self.kind[name] = "logic"
            else:
                raise BoundError(f"{module.name}: no pins known for {master} ({name})")
            bit_pins = {}
            for pin, nets in pins.items():
                for bit, net in zip(pin_bits(pin, len(nets), ranges.get(pin)), nets):
                    bit_pins[bit] = net
            self.pins[name] = bit_pins
            for bit, net in bit_pins.items():
                direction = directions.get(bit)
                if direction is None:
                    raise BoundError(f"{module.name}: {master} has no pin {bit} ({name})")
                if direction.lower() == "output":
                    self.outputs.setdefault(name, []).append(net)
                else:
                    self.loads.setdefault(net, []).append((name, bit))
        for target, source in module.assigns:
            self.loads.setdefault(source, []).append((f"assign {target}", target))
            self.kind[f"assign {target}"] = "logic"
            self.outputs[f"assign {target}"] = [target]

    def stages(self, start_nets, is_target, sources=()):
        """Register stages from the start nets to each endpoint, as {endpoint: set of counts}.

        An endpoint is a target register (counted with its own stage), an output
        port bit or a block pin. Target registers are not followed further, nor
        are the source registers, which would start the path of a later error.
        """
        reached = {}
        seen = set()
        queue = deque((net, 0) for net in start_nets)
        while queue:
            net, depth = queue.popleft()
            if (net, depth) in seen or depth > DEPTH_LIMIT:
                continue
            seen.add((net, depth))
            if self.module.ports.get(net) == "output":
                reached.setdefault(("port", net), set()).add(depth)
            for instance, pin in self.loads.get(net, []):
                kind = self.kind[instance]
                if kind == "block":
                    reached.setdefault((instance, pin), set()).add(depth)
                    continue
                if instance in sources:
                    continue
                if kind == "register":
                    if is_target(instance):
                        reached.setdefault(("register", instance), set()).add(depth + 1)
                        continue
                    next_depth = depth + 1
                else:
                    next_depth = depth
                for output in self.outputs.get(instance, []):
                    queue.append((output, next_depth))
        return reached


def span(depths):
    return min(depths), max(depths)


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="synthesized lane netlist")
    parser.add_argument("--crosstalk", required=True, help="synthesized crosstalk netlist")
    parser.add_argument("--top", required=True, help="synthesized top netlist, partitions as black boxes")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        cell_pins = read_lef_pins(arguments.lef)
        modules = {}
        for path in (arguments.lane, arguments.crosstalk, arguments.top):
            modules.update(read_verilog([path]))
        for name in ("lane", "crosstalk", "chautauqua"):
            if name not in modules:
                raise BoundError(f"module {name} is missing")
        lane = Graph(modules["lane"], {}, cell_pins)
        crosstalk = Graph(modules["crosstalk"], {}, cell_pins)
        top = Graph(modules["chautauqua"], {"lane": modules["lane"], "crosstalk": modules["crosstalk"]},
                    cell_pins)

        # LANE: ERROR REGISTER TO PORT
        sources = [name for name in lane.kind if LANE_ERROR.match(name) and lane.kind[name] == "register"]
        if not sources:
            raise BoundError("no slicer error register in the lane")
        start = [net for name in sources for net in lane.outputs.get(name, [])]
        reached = lane.stages(start, lambda name: False, set(sources))
        port_bits = [bit for bit in modules["lane"].ports if bit.startswith(LANE_PORT + "[")]
        missing = [bit for bit in port_bits if ("port", bit) not in reached]
        if not port_bits or missing:
            raise BoundError(f"the slicer error does not reach lane port {missing or LANE_PORT}")
        lane_depths = set().union(*(reached[("port", bit)] for bit in port_bits))

        rows = []
        for pair in range(PAIRS):
            # TOP: LANE PORT TO CROSSTALK PORT
            instance = TOP_LANE.format(pair=pair)
            if instance not in top.pins:
                raise BoundError(f"the top has no {instance}")
            start = [net for bit, net in top.pins[instance].items() if bit.startswith(LANE_PORT + "[")]
            reached = top.stages(start, lambda name: False)
            wanted = CROSSTALK_PORT.format(pair=pair)
            arrivals = {pin: depths for (name, pin), depths in reached.items() if name == TOP_CROSSTALK}
            strays = sorted({re.sub(r"\[\d+\]$", "", pin) for pin in arrivals} - {wanted})
            missing = [bit for bit in port_bits if bit.replace(LANE_PORT, wanted) not in arrivals]
            if missing:
                raise BoundError(f"{instance}/{LANE_PORT} does not reach {TOP_CROSSTALK}/{wanted} in the top")
            if strays:
                raise BoundError(f"{instance}/{LANE_PORT} also reaches {TOP_CROSSTALK}/{', '.join(strays)}")
            top_depths = set().union(*(arrivals[bit.replace(LANE_PORT, wanted)] for bit in port_bits))

            # CROSSTALK: PORT TO TAP ACCUMULATORS
            start = [bit for bit in modules["crosstalk"].ports if bit.startswith(wanted + "[")]
            if not start:
                raise BoundError(f"the crosstalk partition has no port {wanted}")
            reached = crosstalk.stages(start, lambda name: TAP.match(name) is not None)
            taps = [name for name in crosstalk.kind
                    if crosstalk.kind[name] == "register" and (match := TAP.match(name)) and int(match.group(1)) == pair]
            missing = [name for name in taps if ("register", name) not in reached]
            if not taps or missing:
                raise BoundError(f"{wanted} does not reach {len(missing)} of the {len(taps)} tap register bits "
                                 f"of victim {pair}, such as {(missing or ['any'])[0]}")
            tap_depths = set().union(*(reached[("register", name)] for name in taps))
            rows.append((pair, lane_depths, top_depths, tap_depths, len(taps)))
    except (BoundError, NetlistError, OSError) as error:
        print(f"FAIL adaptation bound: {error}")
        return 1

    # REPORT
    print("Register stages from the lane's slicer error register to the crosstalk taps (min-max)")
    print(f"{'pair':>4}  {'lane':>5}  {'top':>5}  {'crosstalk':>9}  {'total':>5}  {'tap bits':>8}")
    worst = 0
    for pair, lane_depths, top_depths, tap_depths, bits in rows:
        low = min(lane_depths) + min(top_depths) + min(tap_depths)
        high = max(lane_depths) + max(top_depths) + max(tap_depths)
        worst = max(worst, high)
        parts = ["{}-{}".format(*span(depths)) for depths in (lane_depths, top_depths, tap_depths)]
        print(f"{pair:>4}  {parts[0]:>5}  {parts[1]:>5}  {parts[2]:>9}  {low}-{high:<3}  {bits:>8}")
    if worst > BOUND:
        print(f"FAIL adaptation bound: {worst} core cycles, above {BOUND}")
        return 1
    print(f"PASS adaptation bound: {worst} core cycles at most, within {BOUND}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("FAIL adaptation bound: the check stopped on an error")
        sys.exit(1)
