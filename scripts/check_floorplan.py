#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"

# TARGETS

UTILIZATION_TOLERANCE = 3.0  # points either way
ECHO_GROWTH = 1.08  # final revision over base, as placed
SLVT_SHARE_MAX = 35.0
CHANNEL_MAX_UM = 12.0
PIN_EDGE_UM = 0.5

TARGETS = {
    "lane": {
        "macros": True,
        "utilization": {"base": 54.0 / ECHO_GROWTH, "final": 54.0},
        "signal_layer": "M6",
        "supply_layer": "M6",
        "chains": {index: "core_clk" for index in range(4)},
        "sides": [
            ("core_clk", {"south"}),
            ("core_rst_n", {"south"}),
            ("scan_*", {"south"}),
            ("crosstalk_*", {"south"}),
            ("adc_*", {"west"}),
            ("upstream_*", {"east"}),
            ("deskew_*", {"east"}),
            ("reg_*", {"east"}),
        ],
    },
    "crosstalk": {
        "macros": False,
        "utilization": {"base": 50.0, "final": 50.0},
        "signal_layer": "M6",
        "supply_layer": "M6",
        "chains": {index: "core_clk" for index in range(4)},
        "sides": [
            ("lane0_*", {"north", "west"}),  # lane 0 meets the partition at its north-west corner
            ("lane1_*", {"north"}),
            ("lane2_*", {"west"}),
            ("lane3_*", {"east"}),
            ("*", None),
        ],
    },
    "chautauqua": {
        "macros": True,
        "utilization": None,
        "signal_layer": "M7",
        "supply_layer": "M7",
        "chains": {20: "core_clk", 21: "cfg_clk"},
        "partition_chains": {**{4 * lane + bit: (f"u_lane{lane}", bit) for lane in range(4) for bit in range(4)},
                             **{16 + bit: ("u_crosstalk", bit) for bit in range(4)}},
        "sides": [
            ("core_clk", {"west"}),
            ("cfg_clk", {"west"}),
            ("core_rst_n", {"west"}),
            ("cfg_rst_n", {"west"}),
            ("adc*", {"west"}),
            ("upstream*", {"notch"}),
            ("decoder_*", {"south"}),
            ("s_axi_*", {"north"}),
            ("scan_*", {"south"}),
        ],
    },
}


def wildcard(pattern, name):
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


def layer_number(layer):
    found = re.fullmatch(r"M(\d+)", layer)
    return int(found[1]) if found else None


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = self.height = 0.0
        self.pins = {}  # name: direction, signal pins only

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    @property
    def inputs(self):
        return [pin for pin, way in self.pins.items() if way == "INPUT"]

    @property
    def outputs(self):
        return [pin for pin, way in self.pins.items() if way == "OUTPUT"]


def read_lef(path, masters):
    macro = pin = None
    direction, use = "", ""
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            macro = masters.setdefault(words[1], Master(words[1]))
        elif macro is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
            macro = None
        elif pin is None and words[0] == "CLASS":
            macro.kind = " ".join(words[1:]).rstrip(" ;")
        elif pin is None and words[0] == "SIZE":
            macro.width, macro.height = float(words[1]), float(words[3])
        elif words[0] == "PIN":
            pin, direction, use = words[1], "", "SIGNAL"
        elif pin is not None and words[0] == "DIRECTION":
            direction = words[1]
        elif pin is not None and words[0] == "USE":
            use = words[1]
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
            if use not in ("POWER", "GROUND"):
                macro.pins[pin] = direction
            pin = None


# DEF

class Component:
    def __init__(self, name, master, x, y, orient, status):
        self.name, self.master, self.x, self.y, self.orient, self.status = name, master, x, y, orient, status


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = ""
        self.use = "SIGNAL"
        self.layers = []
        self.x = self.y = None


class Design:
    def __init__(self):
        self.units = 1000
        self.die = []
        self.rows = []  # (x0, y0, x1, y1) in um
        self.components = {}
        self.pins = {}
        self.nets = {}  # name: [(component or "PIN", pin)]
        self.net_of = {}  # (component, pin): net
        self.signal_layers = set()
        self.supply_layers = set()

    def um(self, value):
        return float(value) / self.units


def statements(tokens, start):
    """The statements of the section that begins at tokens[start], each a list of tokens without the ';'."""
    found, current = [], []
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and not current:
            return found, index + 2
        if token == ";":
            found.append(current)
            current = []
        else:
            current.append(token)
        index += 1
    raise ValueError("section has no END")


def points(words):
    values = [word for word in words if word not in ("(", ")")]
    return [(values[index], values[index + 1]) for index in range(0, len(values) - 1, 2)]


def routed_layers(words):
    return {words[index + 1] for index, word in enumerate(words[:-1]) if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD", "NOSHIELD")}


def read_def(path, sites):
    text = Path(path).read_text(errors="replace")
    tokens = text.replace(";", " ; ").replace("\\", "").split()
    design = Design()
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "UNITS":
            design.units = int(tokens[index + 3])
        elif word == "DIEAREA":
            end = tokens.index(";", index)
            corners = [(design.um(x), design.um(y)) for x, y in points(tokens[index + 1:end])]
            if len(corners) == 2:
                (x0, y0), (x1, y1) = corners
                corners = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
            design.die = corners
        elif word == "ROW":
            name, site, x, y, orient, _, count_x, _, count_y, _, step_x, step_y = tokens[index + 1:index + 13]
            width, height = sites.get(site, (float(step_x) / design.units, 0.27))
            x0, y0 = design.um(x), design.um(y)
            design.rows.append((x0, y0, x0 + int(count_x) * design.um(step_x), y0 + int(count_y) * height))
        elif word == "COMPONENTS":
            found, index = statements(tokens, tokens.index(";", index) + 1)
            for words in found:
                name, master = words[1], words[2]
                status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
                x = y = orient = None
                if status != "UNPLACED":
                    at = words.index(status)
                    x, y, orient = design.um(words[at + 2]), design.um(words[at + 3]), words[at + 5]
                design.components[name] = Component(name, master, x, y, orient, status)
            continue
        elif word == "PINS":
            found, index = statements(tokens, tokens.index(";", index) + 1)
            for words in found:
                pin = Pin(words[1])
                for at, word in enumerate(words):
                    if word == "NET":
                        pin.net = words[at + 1]
                    elif word == "DIRECTION":
                        pin.direction = words[at + 1]
                    elif word == "USE":
                        pin.use = words[at + 1]
                    elif word == "LAYER":
                        pin.layers.append(words[at + 1])
                    elif word in ("PLACED", "FIXED", "COVER") and pin.x is None:
                        pin.x, pin.y = design.um(words[at + 2]), design.um(words[at + 3])
                design.pins[pin.name] = pin
            continue
        elif word in ("NETS", "SPECIALNETS"):
            special = word == "SPECIALNETS"
            found, index = statements(tokens, tokens.index(";", index) + 1)
            for words in found:
                if special:
                    design.supply_layers |= routed_layers(words)
                    continue
                name, links = words[1], []
                at = 2
                while at < len(words) and words[at] == "(":
                    links.append((words[at + 1], words[at + 2]))
                    at = words.index(")", at) + 1
                design.nets[name] = links
                for link in links:
                    design.net_of[link] = name
                design.signal_layers |= routed_layers(words)
            continue
        index += 1
    return design


# CHECK RESULTS

class Results:
    def __init__(self, only, pending):
        self.only = only
        self.pending = pending  # item: reason
        self.passed = self.failed = 0
        self.opened = set()
        self.broken = False  # something could not be judged, so a row that covers nothing may still be needed

    def wanted(self, name):
        return not self.only or any(name == part or name.startswith(part + "/") for part in self.only)

    def touches(self, group):
        return not self.only or any(part == group or part.startswith(group + "/") or group.startswith(part + "/") for part in self.only)

    def item(self, name, good, text):
        # An input that can't be read fails whatever --only selects.
        if not self.wanted(name) and name not in ("def", "settings", "selection"):
            return
        if not good and name in self.pending:
            print(f"OPEN  {name}: {text} [open: {self.pending[name]}]")
            self.opened.add(name)
            return
        print(f"{'PASS' if good else 'FAIL'}  {name}: {text}")
        if good:
            self.passed += 1
        else:
            self.failed += 1

    def run(self, groups, function, *args):
        """A group that can't be judged fails."""
        if not any(map(self.touches, groups)):
            return
        try:
            function(*args)
        except Exception as error:  # noqa: BLE001
            self.failed += 1
            self.broken = True
            print(f"FAIL  {groups[0]}: could not be checked: {error}")


# OPEN ITEMS

def read_pending(level, path):
    """Rows 'floorplan/LEVEL/ITEM  reason' of the list of open items."""
    found = {}
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split(None, 1)
            if words and words[0].startswith(f"floorplan/{level}/"):
                found[words[0].split("/", 2)[2]] = words[1].strip() if len(words) > 1 else ""
    return found


# FLOW SETTINGS

def read_settings(level, flow_dir):
    settings = {}
    for path in (flow_dir / "common.mk", flow_dir / level / "config.mk"):
        if not path.exists():
            raise FileNotFoundError(f"{path} is missing")
        for line in path.read_text().splitlines():
            found = re.match(r"\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*(\+=|\?=|:=|=)\s*(.*?)\s*$", line.split("#")[0])
            if not found:
                continue
            name, operator, value = found.groups()
            if operator == "+=" and name in settings:
                settings[name] += " " + value
            elif operator != "?=" or name not in settings:
                settings[name] = value
    return settings


def check_settings(results, target, settings):
    layer = settings.get("MAX_ROUTING_LAYER", "")
    results.item("layers/setting", layer == target["signal_layer"],
                 f"MAX_ROUTING_LAYER is {layer or 'unset'} (the target is {target['signal_layer']})")

    halo = [float(settings[name]) for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y") if name in settings]
    if target["macros"]:
        results.item("keepout/setting", len(halo) == 2 and min(halo) > 0,
                     f"row halo around macros {halo or 'unset'} um (both MACRO_ROWS_HALO_X and _Y above 0)")

    listed = settings.get("SCAN_CHAINS", "").split()
    wanted = [f"{clock}:{index}" for index, clock in sorted(target["chains"].items())]
    results.item("scan/setting", sorted(listed) == sorted(wanted),
                 f"SCAN_CHAINS is '{' '.join(listed)}' (the target is '{' '.join(wanted)}')")


# FLOORPLAN

def box_of(masters, component):
    master = masters[component.master]
    width, height = master.width, master.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def netlist_cells(path, masters):
    """The masters of the cells in a mapped Verilog netlist."""
    found = []
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split(None, 1)
        if words and words[0] in masters:
            found.append(words[0])
    return found


def check_utilization(results, target, design, masters, settings, revision, netlist):
    if target["utilization"] is None:
        return
    core = settings.get("CORE_AREA", "").split()
    if len(core) == 4:
        x0, y0, x1, y1 = map(float, core)
        core_area = (x1 - x0) * (y1 - y0)
    elif design.rows:
        core_area = ((max(row[2] for row in design.rows) - min(row[0] for row in design.rows))
                     * (max(row[3] for row in design.rows) - min(row[1] for row in design.rows)))
    else:
        raise ValueError("neither CORE_AREA nor rows give the core")

    def area(names):
        return sum(masters[name].width * masters[name].height for name in names)

    # The target is the utilization at the floorplan, so it counts the synthesized cells; the spare cells, which the
    # layout adds, and the placed ones are shown beside it.
    synthesized = area(netlist_cells(netlist, masters))
    placed = area(one.master for one in design.components.values())
    spares = area(one.master for name, one in design.components.items() if re.fullmatch(r"spare_(tie_)?\d+_\d+", name))
    share = 100.0 * synthesized / core_area
    aim = target["utilization"][revision]
    results.item("utilization", abs(share - aim) <= UTILIZATION_TOLERANCE,
                 f"{share:.1f}% of the core at the floorplan ({synthesized:.0f} of {core_area:.0f} um2, synthesized cells and macros), "
                 f"spare cells {spares:.1f} um2 ({100.0 * spares / core_area:.1f}%) beside it, "
                 f"{100.0 * placed / core_area:.1f}% placed; the {revision} target is {aim:.1f}% within {UTILIZATION_TOLERANCE:g} points")


def check_macros(results, design, masters, settings):
    blocks = [one for one in design.components.values() if masters[one.master].is_block]
    turned = [f"{one.name} {one.orient}" for one in blocks if one.orient not in ("N", "FS")]
    results.item("macros/orientation", not turned,
                 f"{len(blocks)} macros, every one N or FS" if not turned else f"turned: {', '.join(turned)} (N or FS only)")

    unplaced = [one.name for one in design.components.values() if one.status == "UNPLACED"]
    results.item("macros/placed", not unplaced, f"{len(unplaced)} instances unplaced" + (f": {', '.join(unplaced[:5])}" if unplaced else ""))

    halo_x, halo_y = (float(settings.get(name, 0)) for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"))
    inside = []
    for block in blocks:
        x0, y0, x1, y1 = box_of(masters, block)
        x0, y0, x1, y1 = x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y
        for one in design.components.values():
            if one is block or one.x is None or masters[one.master].is_block:
                continue
            a0, b0, a1, b1 = box_of(masters, one)
            if a0 < x1 - 1e-6 and a1 > x0 + 1e-6 and b0 < y1 - 1e-6 and b1 > y0 + 1e-6:
                inside.append(f"{one.name} by {block.name}")
    if blocks:
        results.item("keepout/cells", not inside,
                     f"no cell within {halo_x:g} x {halo_y:g} um of a macro" if not inside
                     else f"{len(inside)} cells inside a keep-out: {', '.join(inside[:4])}")


# PINS AND LAYERS

def edges_of(die):
    """Each edge of the outline with its side: west, east, south, north, or notch for the inner edges."""
    xs, ys = [x for x, _ in die], [y for _, y in die]
    found = []
    for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
        if math.isclose(x0, x1):
            side = "west" if math.isclose(x0, min(xs)) else "east" if math.isclose(x0, max(xs)) else "notch"
        else:
            side = "south" if math.isclose(y0, min(ys)) else "north" if math.isclose(y0, max(ys)) else "notch"
        found.append(((x0, y0), (x1, y1), side))
    return found


def side_of(edges, x, y):
    best, nearest = None, PIN_EDGE_UM
    for (x0, y0), (x1, y1), side in edges:
        along_x = min(max(x, min(x0, x1)), max(x0, x1))
        along_y = min(max(y, min(y0, y1)), max(y0, y1))
        distance = math.hypot(x - along_x, y - along_y)
        if distance <= nearest:
            best, nearest = side, distance
    return best


def check_pins(results, level, target, design):
    edges = edges_of(design.die)
    width = max(x for x, _ in design.die) - min(x for x, _ in design.die)
    wrong, unknown, loose = [], [], []
    signal = [pin for pin in design.pins.values() if pin.use not in ("POWER", "GROUND")]
    for pin in signal:
        rule = next((sides for pattern, sides in target["sides"] if wildcard(pattern, pin.name)), "none")
        side = side_of(edges, pin.x, pin.y) if pin.x is not None else None
        if side is None:
            loose.append(pin.name)
        elif rule == "none":
            unknown.append(pin.name)
        elif rule is not None and side not in rule:
            wrong.append(f"{pin.name} on {side}")
    results.item("pins/edge", not loose, f"{len(signal)} signal pins on the outline" if not loose
                 else f"{len(loose)} pins off the outline: {', '.join(loose[:5])}")
    results.item("pins/sides", not wrong and not unknown,
                 f"{len(signal)} pins on their sides" if not wrong and not unknown
                 else "; ".join(filter(None, [f"wrong side: {', '.join(wrong[:6])}" * bool(wrong),
                                              f"no target for {', '.join(unknown[:6])}" * bool(unknown)])))

    if level == "lane":
        clock = design.pins.get("core_clk")
        middle = min(x for x, _ in design.die) + width / 2
        results.item("pins/clock_centre", clock is not None and clock.x is not None and abs(clock.x - middle) <= 0.1 * width,
                     f"core_clk at x = {clock.x if clock else float('nan'):.2f} um, the south face's centre at {middle:.2f} um (within 10%)")
    if level == "chautauqua":
        west_part = [pin.name for pin in signal if pin.name.startswith("scan_") and pin.x is not None and pin.x > min(x for x, _ in design.die) + width / 2]
        results.item("pins/scan_west", not west_part, "scan pins in the west half of the south edge" if not west_part
                     else f"east of the middle: {', '.join(west_part[:5])}")


def check_layers(results, target, design):
    top, supply = layer_number(target["signal_layer"]), layer_number(target["supply_layer"])
    high_pins = sorted({f"{pin.name} {layer}" for pin in design.pins.values() if pin.use not in ("POWER", "GROUND")
                        for layer in pin.layers if (layer_number(layer) or 0) > top})
    high_wires = sorted(layer for layer in design.signal_layers if (layer_number(layer) or 0) > top)
    high_supply = sorted({layer for layer in design.supply_layers if (layer_number(layer) or 0) > supply}
                         | {f"{pin.name} {layer}" for pin in design.pins.values() if pin.use in ("POWER", "GROUND")
                            for layer in pin.layers if (layer_number(layer) or 0) > supply})
    results.item("layers/signal", not high_pins and not high_wires,
                 f"signal pins and wires on {target['signal_layer']} or below" if not high_pins and not high_wires
                 else f"above {target['signal_layer']}: {', '.join((high_pins + high_wires)[:6])}")
    results.item("layers/supply", not high_supply,
                 f"supply wires and pins on {target['supply_layer']} or below" if not high_supply
                 else f"above {target['supply_layer']}: {', '.join(high_supply[:6])}")


def check_thresholds(results, design, masters):
    logic = [one.master for one in design.components.values()
             if not masters[one.master].is_block and not one.master.startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(master.endswith("_ASAP7_75t_SL") for master in logic)
    share = 100.0 * slvt / len(logic) if logic else 0.0
    results.item("slvt", bool(logic) and share <= SLVT_SHARE_MAX, f"{share:.1f}% of {len(logic)} cells are SLVT (at most {SLVT_SHARE_MAX:g}%)")


# SCAN CHAINS

def is_flop(master):
    return master.startswith(("DFF", "SDF", "ASYNC_DFF"))


def driver_of(design, masters, net):
    for owner, pin in design.nets.get(net, []):
        if owner == "PIN":
            port = design.pins.get(pin)
            if port is not None and port.direction == "INPUT":
                return ("port", pin)
        elif owner in design.components and masters[design.components[owner].master].pins.get(pin) == "OUTPUT":
            return ("cell", owner)
    return (None, None)


def clock_of(design, masters, flop):
    net = design.net_of.get((flop, "CLK"))
    for _ in range(64):
        kind, name = driver_of(design, masters, net)
        if kind == "port":
            return name
        if kind != "cell":
            return None
        master = masters[design.components[name].master]
        if "CLK" in master.inputs:
            net = design.net_of.get((name, "CLK"))
        elif len(master.inputs) == 1:
            net = design.net_of.get((name, master.inputs[0]))
        else:
            return None
    return None


def chain_sinks(design, masters, net):
    """Scan inputs, scan outputs and partition scan pins that a net reaches through buffers and inverters."""
    found, waiting, seen = [], [net], set()
    while waiting:
        current = waiting.pop()
        if current in seen or current is None:
            continue
        seen.add(current)
        for owner, pin in design.nets.get(current, []):
            if owner == "PIN":
                if re.fullmatch(r"scan_out\[\d+\]", pin):
                    found.append(("port", pin))
                continue
            master = masters[design.components[owner].master]
            if master.is_block:
                if re.fullmatch(r"scan_in\[\d+\]", pin):
                    found.append(("block", owner, pin))
            elif pin == "SI" and is_flop(master.name):
                found.append(("flop", owner))
            elif master.pins.get(pin) == "INPUT" and len(master.inputs) == 1 and len(master.outputs) == 1 and not is_flop(master.name):
                waiting.append(design.net_of.get((owner, master.outputs[0])))
    return found


def trace_chain(design, masters, index):
    """Flops and partitions along chain index, from scan_in[index] to the scan_out it reaches."""
    port = design.pins.get(f"scan_in[{index}]")
    if port is None:
        raise ValueError(f"no port scan_in[{index}]")
    net, flops, partitions = port.net, [], []
    for _ in range(len(design.components) + 2):
        sinks = chain_sinks(design, masters, net)
        if len(sinks) != 1:
            where = flops[-1] if flops else f"scan_in[{index}]"
            raise ValueError(f"after {where} the chain reaches {len(sinks)} scan inputs or outputs, not one")
        sink = sinks[0]
        if sink[0] == "port":
            return flops, partitions, sink[1]
        if sink[0] == "block":
            owner, pin = sink[1], sink[2]
            partitions.append((owner, int(pin[pin.index("[") + 1:-1])))
            net = design.net_of.get((owner, pin.replace("scan_in", "scan_out")))
            continue
        flop = sink[1]
        if flop in flops:
            raise ValueError(f"the chain loops at {flop}")
        flops.append(flop)
        output = masters[design.components[flop].master].outputs
        net = design.net_of.get((flop, output[0])) if output else None
    raise ValueError("the chain does not end")


def check_scan(results, target, design, masters):
    flops = {name for name, one in design.components.items() if is_flop(one.master)}
    plain = sorted(name for name in flops if not design.components[name].master.startswith("SDF"))
    results.item("scan/flops", not plain, f"{len(flops)} flops, every one a scan flop" if not plain
                 else f"{len(plain)} flops without scan: {', '.join(plain[:4])}")

    chained, problems = {}, []
    partition_chains = target.get("partition_chains", {})
    count = len(target["chains"]) + len(partition_chains)
    for index in range(count):
        try:
            members, partitions, end = trace_chain(design, masters, index)
        except ValueError as error:
            problems.append(f"chain {index}: {error}")
            continue
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end}")
        if index in partition_chains:
            if partitions != [partition_chains[index]] or members:
                problems.append(f"chain {index} passes {partitions or 'no partition'} and {len(members)} top flops, "
                                f"not {partition_chains[index][0]} bit {partition_chains[index][1]} alone")
            continue
        if not members:
            problems.append(f"chain {index} holds no flop")
        clocks = {clock_of(design, masters, flop) for flop in members}
        if clocks != {target["chains"].get(index)}:
            problems.append(f"chain {index} is clocked by {sorted(map(str, clocks))}, not {target['chains'].get(index)} alone")
        for flop in members:
            if flop in chained:
                problems.append(f"{flop} is on chains {chained[flop]} and {index}")
            chained[flop] = index
    stray = sorted(flops - chained.keys())
    results.item("scan/chains", not problems, f"{count} chains, each from its scan_in to its scan_out on one clock" if not problems
                 else "; ".join(problems[:4]))
    results.item("scan/coverage", not stray, f"all {len(flops)} flops on a chain" if not stray
                 else f"{len(stray)} flops on no chain: {', '.join(stray[:4])}")
    if chained:
        lengths = [sum(1 for chain in chained.values() if chain == index) for index in target["chains"]]
        print(f"note  chain lengths: {', '.join(map(str, lengths))}")


# TOP FLOORPLAN

def inside_polygon(polygon, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def check_top(results, design, masters):
    xs, ys = [x for x, _ in design.die], [y for _, y in design.die]
    x0, y0, x1, y1 = min(xs), min(ys), max(xs), max(ys)
    width, height = x1 - x0, y1 - y0
    area = abs(sum(a * d - c * b for (a, b), (c, d) in zip(design.die, design.die[1:] + design.die[:1]))) / 2
    quarters = {name: inside_polygon(design.die, x0 + fx * width, y0 + fy * height)
                for name, (fx, fy) in {"south-west": (0.25, 0.25), "south-east": (0.75, 0.25), "north-west": (0.25, 0.75), "north-east": (0.75, 0.75)}.items()}
    shaped = math.isclose(area, 0.75 * width * height, rel_tol=1e-3) and quarters == {"south-west": True, "south-east": True, "north-west": True, "north-east": False}
    results.item("outline", shaped, f"{width:.1f} x {height:.1f} um, notch the north-east quarter" if shaped
                 else f"the outline is not the bounding box less its north-east quarter ({area:.0f} of {width * height:.0f} um2)")

    parts = {name: box_of(masters, design.components[name]) for name in ("u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_crosstalk")
             if name in design.components}
    if len(parts) < 5:
        raise ValueError(f"partitions missing: {sorted({'u_lane0', 'u_lane1', 'u_lane2', 'u_lane3', 'u_crosstalk'} - parts.keys())}")
    centre = {name: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for name, box in parts.items()}
    middle_x, middle_y = x0 + width / 2, y0 + height / 2
    slots = (all(centre[name][0] < middle_x and centre[name][1] > middle_y for name in ("u_lane0", "u_lane1"))
             and centre["u_lane0"][0] < centre["u_lane1"][0]
             and all(centre[name][1] < middle_y for name in ("u_lane2", "u_crosstalk", "u_lane3"))
             and centre["u_lane2"][0] < centre["u_crosstalk"][0] < centre["u_lane3"][0])
    results.item("slots", slots, "u_lane0 and u_lane1 in the north-west quarter; u_lane2, u_crosstalk, u_lane3 along the south" if slots
                 else "the partitions are not in their slots")

    channels, faults = [], []
    names = sorted(parts)
    for first_index, first in enumerate(names):
        for second in names[first_index + 1:]:
            a, b = parts[first], parts[second]
            across_x = min(a[2], b[2]) - max(a[0], b[0])
            across_y = min(a[3], b[3]) - max(a[1], b[1])
            if across_x > 0 and across_y > 0:
                faults.append(f"{first} overlaps {second}")
                continue
            if across_x > 0:
                gap, between = -across_y, (max(a[0], b[0]), min(a[3], b[3]), min(a[2], b[2]), max(a[1], b[1]))
            elif across_y > 0:
                gap, between = -across_x, (min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3]))
            else:
                continue
            blocked = any(other not in (first, second) and parts[other][0] < between[2] and parts[other][2] > between[0]
                          and parts[other][1] < between[3] and parts[other][3] > between[1] for other in names)
            if blocked:
                continue
            channels.append(gap)
            if gap > CHANNEL_MAX_UM + 1e-6:
                faults.append(f"{first} to {second} {gap:.2f} um")
    results.item("channels", not faults and bool(channels),
                 f"{len(channels)} channels, widest {max(channels, default=0):.2f} um (at most {CHANNEL_MAX_UM:g})" if not faults
                 else "; ".join(faults[:4]))

    far = []
    for lane in ("u_lane0", "u_lane1", "u_lane2", "u_lane3"):
        a, b = parts["u_crosstalk"], parts[lane]
        distance = max(0.0, max(a[0], b[0]) - min(a[2], b[2]), max(a[1], b[1]) - min(a[3], b[3]))
        if distance > CHANNEL_MAX_UM + 1e-6:
            far.append(f"{lane} {distance:.1f} um")
    results.item("crosstalk_reach", not far, "every lane within one channel of u_crosstalk" if not far
                 else f"beyond one channel: {', '.join(far)}")

    facing = []
    for pair in (0, 2):
        box = parts[f"u_lane{pair}"]
        pins = [pin for pin in design.pins.values() if pin.name.startswith(f"adc{pair}_") and pin.y is not None]
        facing += [pin.name for pin in pins if not box[1] <= pin.y <= box[3]]
    results.item("pins/adc_facing", not facing, "ADC pins of pairs 0 and 2 face their lanes" if not facing
                 else f"outside their lane's span: {', '.join(facing[:5])}")


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Holds a placed level and its flow settings to the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file", nargs="?", help="the placed DEF (default: build/LEVEL/placed.def)")
    parser.add_argument("--netlist", help="the synthesized netlist (default: build/LEVEL/synth.v)")
    parser.add_argument("--revision", choices=("base", "final"), default="base")
    parser.add_argument("--flow", default=str(ROOT / "flow"), help="the flow's settings folder")
    parser.add_argument("--lef", action="append", default=[], help="another LEF, such as a partition's view")
    parser.add_argument("--only", default="", help="comma-separated items or groups to check")
    arguments = parser.parse_args()

    level, target = arguments.level, TARGETS[arguments.level]
    results = Results([part for part in arguments.only.split(",") if part], read_pending(level, ROOT / "signoff" / "pending"))
    def_path = Path(arguments.def_file or ROOT / "build" / level / "placed.def")

    settings = {}
    try:
        settings = read_settings(level, Path(arguments.flow))
    except (OSError, ValueError) as error:
        results.item("settings", False, f"could not be read: {error}")
        results.broken = True

    lefs = [PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL", "SRAM")]
    lefs += [PLATFORM / "lef" / "fakeregfile_32x46.lef", *map(Path, arguments.lef)]
    if level == "chautauqua" and not arguments.lef:
        lefs += [ROOT / "build" / part / "abstract" / f"{part}.lef" for part in ("lane", "crosstalk")]
    masters, design = {}, None
    try:
        for path in lefs:
            read_lef(path, masters)
        sites = {"asap7sc7p5t": (0.054, 0.27)}
        design = read_def(def_path, sites)
        missing = sorted({one.master for one in design.components.values()} - masters.keys())
        if missing:
            raise ValueError(f"no LEF for {', '.join(missing[:5])}")
    except (OSError, ValueError, IndexError) as error:
        results.item("def", False, f"{def_path} could not be read: {error}")
        results.broken = True
        design = None

    if settings:
        results.run(["layers/setting", "keepout/setting", "scan/setting"], check_settings, results, target, settings)
    if design is not None:
        print(f"note  {def_path}: {len(design.components)} instances, {len(design.pins)} pins")
        results.run(["utilization"], check_utilization, results, target, design, masters, settings, arguments.revision,
                    Path(arguments.netlist or ROOT / "build" / level / "synth.v"))
        results.run(["macros", "keepout/cells"], check_macros, results, design, masters, settings)
        results.run(["pins"], check_pins, results, level, target, design)
        results.run(["layers/signal", "layers/supply"], check_layers, results, target, design)
        results.run(["slvt"], check_thresholds, results, design, masters)
        results.run(["scan/flops", "scan/chains", "scan/coverage"], check_scan, results, target, design, masters)
        if level == "chautauqua":
            results.run(["outline", "slots", "channels", "crosstalk_reach", "pins/adc_facing"], check_top, results, design, masters)

    for name in sorted(results.pending.keys() - results.opened):
        if results.wanted(name) and not results.broken:
            results.item(f"pending/{name}", False, f"nothing fails under the row floorplan/{level}/{name} in signoff/pending: remove the row")
    if results.opened:
        print(f"note  open in signoff/pending: {', '.join(sorted(results.opened))}")
    if results.passed + results.failed + len(results.opened) == 0:
        results.item("selection", False, f"--only {arguments.only} names no item")
    print(f"floorplan: {results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
