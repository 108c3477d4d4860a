#!/usr/bin/env python3
"""Power of each grade level by unit, threshold class and clock gate, from its sign-off run."""

import argparse
import csv
import json
import re
import statistics
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.01
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
THRESHOLD_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
FLOP = re.compile(r"^(DFF|SDF)")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# INPUTS

def read_limits(path):
    if not path.is_file():
        fail(f"the limits file {path} is missing")
    macros = tomllib.loads(path.read_text()).get("power", {}).get("macro_mw")
    if not isinstance(macros, dict) or not macros:
        fail(f"{path} has no [power] macro_mw")
    print(f"read {path}: macro_mw {macros}")
    return {name: float(value) for name, value in macros.items()}


def read_report(run):
    path = run / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    report = json.loads(path.read_text())
    power = report.get("checks", {}).get("power")
    if not power:
        fail(f"{path} has no power check")
    figures = {}
    for name in FIGURES:
        entry = power.get("figures", {}).get(name)
        value = entry.get("value") if isinstance(entry, dict) else None
        if not isinstance(value, (int, float)):
            fail(f"{path} has no figure {name}")
        figures[name] = float(value)
    notes = power.get("notes", [])
    top = report.get("top")
    if not top:
        fail(f"{path} names no top module")
    print(f"read {path}: top {top}, power_mw {figures['power_mw']:.3f}, {len(notes)} notes")
    return top, figures, notes


def read_instances(run):
    path = run / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    rows = []
    with path.open() as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path} has the columns {header}, not {COLUMNS}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                fail(f"{path} line {number} is not read: {len(fields)} fields")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number} is not read: {fields}")
            parts = sum(values[:3])
            if abs(parts - values[3]) > 1e-6 * max(abs(values[3]), 1e-9) + 1e-15:
                fail(f"{path} line {number}: total_w is not the sum of its parts")
            rows.append({"instance": fields[0], "cell": fields[1], "internal": values[0],
                         "switching": values[1], "leakage": values[2], "total": values[3]})
    if not rows:
        fail(f"{path} holds no instance")
    names = set()
    for row in rows:
        if row["instance"] in names:
            fail(f"{path} lists {row['instance']} twice")
        names.add(row["instance"])
    print(f"read {path}: {len(rows)} instances")
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(run):
    path = run / "activity" / "activity.tcl"
    if not path.is_file():
        fail(f"{path} is missing")
    pins = {}
    applier = False
    with path.open() as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if applier:
                continue
            if line.startswith("foreach {objects setter}"):
                applier = True
                continue
            match = ACTIVITY.match(line)
            if not match:
                fail(f"{path} line {number} is not read: {line[:80]}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                pins[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path} line {number} is not read: {line[:80]}")
    if not applier:
        fail(f"{path} ends before the activity is applied")
    print(f"read {path}: {len(pins)} pins and ports")
    return pins


# Structural netlist of the routed level: instance -> (cell, {pin: net})
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(" + IDENTIFIER + r"|[^()\s]*)?\s*\)")


def read_netlist(run):
    path = run / "layout" / "final.v"
    if not path.is_file():
        fail(f"{path} is missing")
    instances = {}
    outputs = set()
    text = path.read_text()
    body = text.split(");", 1)
    if len(body) != 2 or not text.lstrip().startswith("module "):
        fail(f"{path} is not read: no module header")
    for statement in body[1].split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "wire", "inout"):
            continue
        if keyword == "output":
            words = statement.split()
            outputs.add(words[-1].lstrip("\\"))
            continue
        if keyword == "endmodule":
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path} is not read: {statement[:80]}")
        cell, name, pins = match.groups()
        connections = {pin: (net or "").strip().lstrip("\\") for pin, net in CONNECTION.findall(pins)}
        instances[name.lstrip("\\").strip()] = (cell, connections)
    if not instances:
        fail(f"{path} holds no instance")
    print(f"read {path}: {len(instances)} instances")
    return instances, outputs


# NETLIST GRAPH

class Netlist:
    def __init__(self, instances, outputs):
        self.instances = instances
        self.outputs = outputs
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS and STANDARD_CELL.search(cell):
                    self.driver[net] = name
                elif STANDARD_CELL.search(cell):
                    self.loads[net].append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def sequential(self, name):
        cell = self.cell(name)
        return bool(SEQUENTIAL.match(cell)) or not STANDARD_CELL.search(cell)

    def inputs(self, name):
        cell, pins = self.instances[name]
        return [net for pin, net in sorted(pins.items()) if pin not in OUTPUT_PINS and net]

    def output_nets(self, name):
        cell, pins = self.instances[name]
        return [net for pin, net in pins.items() if pin in OUTPUT_PINS and net]

    def exclusive_cone(self, seeds):
        """Combinational cells whose every load lies in the cone or at a seed's D pin."""
        cone = set()
        stack = [self.instances[seed][1].get("D") for seed in seeds]
        while stack:
            net = stack.pop()
            source = self.driver.get(net) if net else None
            if source is None or source in cone or source in seeds or self.sequential(source):
                continue
            cone.add(source)
            stack.extend(self.inputs(source))
        changed = True
        while changed:
            changed = False
            for name in list(cone):
                for net in self.output_nets(name):
                    allowed = net not in self.outputs and all(
                        load in cone or (load in seeds and pin == "D") for load, pin in self.loads[net])
                    if not allowed:
                        cone.discard(name)
                        changed = True
                        break
        return cone

    def clocked_behind(self, gate):
        """Flops on the gated clock, through buffers and inverters of the gated tree."""
        flops = []
        seen = set()
        stack = self.output_nets(gate)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads[net]:
                cell = self.cell(load)
                if FLOP.match(cell) and pin == "CLK":
                    flops.append(load)
                elif re.match(r"^(BUF|INV|CKINV|HB)", cell):
                    stack.extend(self.output_nets(load))
        return flops


# UNITS
# Rules are tried in order and the first match wins. A rule is a name pattern
# or a cell pattern; the LMS cone and the attribution of anonymous cells come
# between the fixed rules and the hierarchy rules.

FIXED_RULES = [
    ("fill, decap and tap cells", "cell", r"^(FILLER|DECAP|TAPCELL)"),
    ("spares", "name", r"^spare_"),
    ("clock gates", "cell", r"^ICG"),
    ("clock gates", "name", r"(^|\.)u_\w*gate\."),
    ("clock tree buffers", "name", r"^(clkbuf_|clknet_|clkload|clock_(tap|trunk|delay)_|sram_clock_|port_clock_leaf_)"),
    ("repair and hold buffers", "name",
     r"^(rebuffer|hold|input|output|load_slew|max_length|wire|split|fanout|clone)\d+$"),
]
ANONYMOUS = re.compile(r"^(_\d+_|remap\d+)$")

LEVELS = {
    "lane": {
        "cone": ("LMS updaters", r"^u_(ffe|dfe|echo)\.(accumulator|accumulator_low|accumulator_high|increment|update)[\[$]",
                 r"^(u_(ffe|dfe|echo)\._\d+_|_\d+_|remap\d+)$"),
        "rules": [
            ("LMS updaters", r"^u_(ffe|dfe|echo)\.g_upper\[\d+\]\.u_reach\."),
            ("FFE", r"^u_ffe\."),
            ("DFE and slicer", r"^u_dfe\."),
            ("echo canceller", r"^u_echo\."),
            ("deskew FIFO logic", r"^u_deskew\."),
            ("monitor", r"^u_monitor\."),
            ("register bank", r"^u_registers\."),
            ("register bank", r"^(address|write_data|select|write)(\[\d+\])?\$"),
            ("ports, reset and glue", r"^[A-Za-z]\w*(\[\d+\])?\$"),
        ],
        "required": ["FFE", "DFE and slicer", "LMS updaters", "echo canceller", "deskew FIFO logic",
                     "SRAM", "register bank", "monitor", "repair and hold buffers",
                     "clock tree buffers", "clock gates", "spares"],
    },
    "crosstalk": {
        "cone": ("update path",
                 r"^(g_victim\[\d+\]\.g_aggressor\[\d+\]\.g_filter\.u_filter\.g_tap\[\d+\]\.u_tap\.accumulator(_low|_high)?"
                 r"|g_victim\[\d+\]\.(error|freeze))[\[$]",
                 r"^(g_victim\[\d+\]\.g_aggressor\[\d+\]\.g_filter\.u_filter\._\d+_|_\d+_|remap\d+)$"),
        "rules": [
            ("update path", r"^g_victim\[\d+\]\.g_aggressor\[\d+\]\.g_filter\.u_filter\.g_tap\[\d+\]\.u_tap\."),
            ("delay lines", r"^g_aggressor\[\d+\]\.u_delay_line\."),
            ("filters", r"^g_victim\[\d+\]\.(g_aggressor\[\d+\]\.g_filter\.u_filter|u_sum)\."),
            ("register bank", r"^u_registers\."),
            ("ports, reset and glue", r"^[A-Za-z]\w*(\[\d+\])?\$"),
        ],
        "required": ["filters", "delay lines", "update path", "register bank", "clock tree buffers",
                     "clock gates", "spares", "repair and hold buffers"],
    },
    "chautauqua": {
        "cone": None,
        "rules": [
            ("deskew streams", r"^g_stream\[\d+\]\."),
            ("alignment", r"^u_search\."),
            ("framer", r"^u_framer\."),
            ("register bus and AXI", r"^u_(axi|master|registers)\."),
            ("ports, reset and glue", r"^u_(core|cfg)_reset\."),
            ("ports, reset and glue", r"^[A-Za-z]\w*(\[\d+\])?\$"),
        ],
        "required": ["deskew streams", "alignment", "framer", "register bus and AXI",
                     "clock tree buffers", "clock gates", "spares", "repair and hold buffers"],
    },
}


def fixed_unit(name, cell):
    for unit, field, pattern in FIXED_RULES:
        if re.search(pattern, cell if field == "cell" else name):
            return unit
    return None


def classify(kind, rows, netlist, macros, partitions):
    level = LEVELS[kind]
    units = {}
    for row in rows:
        name, cell = row["instance"], row["cell"]
        if cell in macros:
            units[name] = "SRAM"
        elif cell in partitions:
            units[name] = f"{name} ({partitions[cell]} own run)"
        else:
            units[name] = fixed_unit(name, cell)

    missing = [name for name in units if name not in netlist.instances and units[name] != "fill, decap and tap cells"]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, e.g. {missing[0]}")

    if level["cone"]:
        unit, seed_pattern, member_pattern = level["cone"]
        seeds = {name for name in units if units[name] is None and re.search(seed_pattern, name)}
        if not seeds:
            fail(f"no register of the unit {unit} is found in the {kind} level")
        cone = netlist.exclusive_cone(seeds)
        for name in seeds | {name for name in cone if re.search(member_pattern, name)}:
            if name in units and units[name] is None:
                units[name] = unit

    def hierarchy_unit(name):
        for unit, pattern in level["rules"]:
            if re.search(pattern, name):
                return unit
        return None

    for name in units:
        if units[name] is None and not ANONYMOUS.match(name):
            units[name] = hierarchy_unit(name)

    # Anonymous cells (inverters after a register's QN, remapped gates) take the unit of
    # the cell that drives their first input, through buffers and other anonymous cells.
    def driven_unit(name, depth=0):
        if depth > 50:
            return None
        for net in netlist.inputs(name)[:1]:
            source = netlist.driver.get(net)
            if source is None:
                return None
            unit = units.get(source)
            if unit and unit not in ("repair and hold buffers", "clock tree buffers"):
                return unit
            return driven_unit(source, depth + 1)
        return None

    for name in units:
        if units[name] is None and ANONYMOUS.match(name):
            units[name] = driven_unit(name) or "ports, reset and glue"

    unclassified = [name for name, unit in units.items() if unit is None]
    if unclassified:
        fail(f"{len(unclassified)} instances fall in no unit, e.g. {unclassified[0]}")
    return units


# FIGURES OF ONE LEVEL

def threshold_class(cell):
    match = STANDARD_CELL.search(cell)
    return THRESHOLD_NAMES[match.group(1)] if match else "macro or partition"


def gate_shares(rows, units, pins, netlist, core_rate):
    gates = []
    for row in rows:
        if not row["cell"].startswith("ICG"):
            continue
        name = row["instance"]
        clock = pins.get(f"{name}.CLK")
        gated = pins.get(f"{name}.GCLK")
        behind = netlist.clocked_behind(name)
        source = "GCLK"
        if gated is None:
            rates = [pins[f"{flop}.CLK"][0] for flop in behind if f"{flop}.CLK" in pins]
            if not rates:
                fail(f"no activity on {name}.GCLK or on a clock pin behind it")
            gated = (max(rates), 0.0)
            source = "CLK pins behind"
        if clock is None:
            fail(f"no activity on {name}.CLK")
        parent = name.rsplit(".", 2)[0] if name.count(".") >= 2 else name
        gates.append({"gate": name, "unit": parent, "clock_rate": clock[0], "gated_rate": gated[0],
                      "open_share": gated[0] / clock[0] if clock[0] else 0.0,
                      "core_share": gated[0] / core_rate, "source": source,
                      "flops": len(behind), "power_mw": row["total"] * 1e3})
    return gates


def flop_idle(rows, units, pins, core_rate):
    """Clock energy that flops spend on edges that load the value they hold."""
    energies = defaultdict(list)
    flops = []
    for row in rows:
        if not FLOP.match(row["cell"]):
            continue
        name = row["instance"]
        clock = pins.get(f"{name}.CLK")
        output = pins.get(f"{name}.QN") or pins.get(f"{name}.Q")
        if clock is None or output is None:
            fail(f"no activity on the clock or output pin of {name}")
        edges = clock[0] / 2
        if edges > 0 and output[0] == 0:
            energies[row["cell"]].append(row["internal"] / edges)
        flops.append((row, units[name], edges, output[0]))
    every = [value for values in energies.values() for value in values]
    if not every:
        fail("no flop holds its value throughout, so the clock energy of a flop is not measured")
    fallback = statistics.median(every)
    per_cell = {cell: statistics.median(values) for cell, values in energies.items()}
    summary = defaultdict(lambda: {"flops": 0, "every_cycle": 0, "internal_mw": 0.0,
                                   "clock_mw": 0.0, "idle_mw": 0.0, "changes": 0.0, "edges": 0.0})
    for row, unit, edges, changes in flops:
        clock = min(per_cell.get(row["cell"], fallback) * edges, row["internal"])
        entry = summary[unit]
        entry["flops"] += 1
        entry["every_cycle"] += edges >= 0.999 * core_rate / 2
        entry["internal_mw"] += row["internal"] * 1e3
        entry["clock_mw"] += clock * 1e3
        entry["idle_mw"] += clock * (1 - min(changes / edges, 1.0)) * 1e3 if edges else 0.0
        entry["changes"] += min(changes, edges)
        entry["edges"] += edges
    for entry in summary.values():
        entry["load_share"] = entry["changes"] / entry["edges"] if entry["edges"] else 0.0
        del entry["changes"], entry["edges"]
    return dict(summary), {cell: value * 1e15 for cell, value in per_cell.items()}


def read_level(run, macros, partition_runs):
    top, figures, notes = read_report(run)
    kind = top if top in LEVELS else None
    if kind is None:
        fail(f"{run} is a run of {top}, which has no unit rules")
    rows = read_instances(run)
    pins = read_activity(run)
    netlist = Netlist(*read_netlist(run))
    core = pins.get("core_clk")
    if core is None or core[0] <= 0:
        fail(f"{run}: no core_clk activity")

    partitions = {}
    copies = {}
    if kind == "chautauqua":
        for note in notes:
            match = re.match(r"each (\w+) counts with the ([\d.]+) mW of its own run", note)
            if match:
                partitions[match.group(1)] = match.group(1)
                copies[match.group(1)] = float(match.group(2))
        for cell in ("lane", "crosstalk"):
            if cell not in copies:
                fail(f"{run}: no note says what each {cell} copy counts")
            own = partition_runs.get(cell)
            if own is None:
                fail(f"{run}: no own run of {cell} is read")
            if abs(round(own, 2) - copies[cell]) > 0.0051:
                fail(f"{run}: each {cell} counts {copies[cell]} mW, but its own run reads {own:.3f} mW")
            copies[cell] = own

    units = classify(kind, rows, netlist, macros, partitions)

    table = defaultdict(lambda: {"cells": 0, "internal_mw": 0.0, "switching_mw": 0.0,
                                 "leakage_mw": 0.0, "added_mw": 0.0})
    thresholds = defaultdict(lambda: {"cells": 0, "physical_cells": 0, "leakage_mw": 0.0})
    sram_liberty = []
    for row in rows:
        entry = table[units[row["instance"]]]
        entry["cells"] += 1
        entry["internal_mw"] += row["internal"] * 1e3
        entry["switching_mw"] += row["switching"] * 1e3
        entry["leakage_mw"] += row["leakage"] * 1e3
        if row["cell"] in macros:
            entry["added_mw"] += macros[row["cell"]]
            sram_liberty.append(row["total"] * 1e3)
        if row["cell"] in partitions:
            entry["added_mw"] += copies[row["cell"]]
        vt = thresholds[threshold_class(row["cell"])]
        if units[row["instance"]] == "fill, decap and tap cells":
            vt["physical_cells"] += 1
        else:
            vt["cells"] += 1
        vt["leakage_mw"] += row["leakage"] * 1e3
    for entry in table.values():
        entry["total_mw"] = sum(entry[key] for key in ("internal_mw", "switching_mw", "leakage_mw", "added_mw"))

    required = list(LEVELS[kind]["required"])
    if kind == "chautauqua":
        required += [f"u_lane{index} (lane own run)" for index in range(4)] + ["u_crosstalk (crosstalk own run)"]
    empty = [unit for unit in required if table.get(unit, {}).get("cells", 0) == 0]
    if empty:
        fail(f"{run}: the unit {empty[0]} is empty")

    # CHECKS AGAINST THE COMMAND'S FIGURES
    total = sum(entry["total_mw"] for entry in table.values())
    level_power = figures["power_mw"]
    if abs(total - level_power) > TOLERANCE * level_power:
        fail(f"{run}: the units sum to {total:.3f} mW against power_mw {level_power:.3f} mW")
    for part in ("internal", "switching", "leakage"):
        measured = sum(entry[f"{part}_mw"] for entry in table.values())
        figure = figures[f"{part}_power_mw"]
        if abs(measured - figure) > TOLERANCE * max(figure, 1e-3):
            fail(f"{run}: the instances' {part} power is {measured:.3f} mW against {figure:.3f} mW")

    gates = gate_shares(rows, units, pins, netlist, core[0])
    idle, clock_energy = flop_idle(rows, units, pins, core[0])
    adc_valid = pins.get("adc_valid") or pins.get("adc0_valid")
    return {
        "window_ns": read_window(run),
        "clock_branches": clock_branches(rows, units, netlist),
        "flop_drives": by_cell(rows, units, None, r"^(DFF|SDF)"),
        "clock_leaf_drives": by_cell(rows, units, "clock tree buffers"),
        "repair_kinds": repair_kinds(rows, units),
        "run": str(run), "top": top, "figures": figures, "notes": notes,
        "core_clk_toggles_per_s": core[0], "adc_valid_duty": adc_valid[1] if adc_valid else None,
        "units": dict(table), "units_sum_mw": total, "thresholds": dict(thresholds),
        "sram_liberty_mw": sram_liberty, "partition_copies_mw": copies,
        "clock_gates": gates, "flops": idle, "flop_clock_energy_fj": clock_energy,
    }


# CLOCK TREE, DRIVE STRENGTHS AND REPAIR KINDS

REPAIR_KIND = re.compile(r"^([a-z_]+?)\d+$")
DRIVE = re.compile(r"^([A-Z0-9]+?)(x\w+?)_ASAP7_75t_(R|L|SL)$")


def clock_branches(rows, units, netlist):
    """Each clock tree buffer by the branch it sits on: the buffers behind a
    clock gate take that gate's unit, the others are leaves (driving a flop, a
    clock gate or an SRAM) or root and trunk (driving only other buffers)."""
    behind_gate = {}
    for row in rows:
        if not row["cell"].startswith("ICG"):
            continue
        gate = row["instance"]
        owner = gate.rsplit(".", 2)[0] if gate.count(".") >= 2 else gate
        stack = list(netlist.output_nets(gate))
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in netlist.loads[net]:
                if units.get(load) == "clock tree buffers" and load not in behind_gate:
                    behind_gate[load] = owner
                    stack.extend(netlist.output_nets(load))
    branches = defaultdict(lambda: {"cells": 0, "total_mw": 0.0})
    for row in rows:
        name = row["instance"]
        if units.get(name) != "clock tree buffers":
            continue
        if name in behind_gate:
            branch = f"gated leaves: {behind_gate[name]}"
        elif name.startswith("sram_clock_"):
            branch = "SRAM clock leaves"
        else:
            loads = [load for net in netlist.output_nets(name) for load, pin in netlist.loads[net]]
            drives_registers = any(FLOP.match(netlist.cell(load)) or netlist.cell(load).startswith("ICG")
                                   for load in loads)
            branch = "free-running leaves" if drives_registers else "root and trunk"
        branches[branch]["cells"] += 1
        branches[branch]["total_mw"] += row["total"] * 1e3
    return dict(branches)


def by_cell(rows, units, unit, pattern=None):
    """Power of a unit's cells by master, or of the cells whose master matches a pattern."""
    table = defaultdict(lambda: {"cells": 0, "total_mw": 0.0})
    for row in rows:
        if pattern is not None:
            if not re.match(pattern, row["cell"]):
                continue
        elif units.get(row["instance"]) != unit:
            continue
        match = DRIVE.match(row["cell"])
        key = f"{match.group(1)}{match.group(2)}" if match else row["cell"]
        table[key]["cells"] += 1
        table[key]["total_mw"] += row["total"] * 1e3
    return dict(table)


def repair_kinds(rows, units):
    table = defaultdict(lambda: {"cells": 0, "total_mw": 0.0})
    for row in rows:
        if units.get(row["instance"]) != "repair and hold buffers":
            continue
        match = REPAIR_KIND.match(row["instance"])
        kind = match.group(1) if match else row["instance"]
        table[kind]["cells"] += 1
        table[kind]["total_mw"] += row["total"] * 1e3
    return dict(table)


# THE ACTIVITY WINDOW
# The power run's window is the one that its activity run was given.

WINDOW_ARGUMENT = re.compile(r"\+so_(from|to)_ns=(\S+)")


def read_window(run):
    path = run / "activity" / "run.log.cmd"
    if not path.is_file():
        fail(f"{path} is missing")
    found = dict(WINDOW_ARGUMENT.findall(path.read_text()))
    try:
        start = float(found.get("from", "0"))
        end = float(found["to"]) if "to" in found else None
    except ValueError:
        fail(f"{path}: the window arguments {found} are not read")
    print(f"read {path}: window {start} ns to {'the end' if end is None else f'{end} ns'}")
    return [start, end]


# OUTPUT

def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for values in [header] + rows:
        lines.append("   * - " + "\n     - ".join(str(value) for value in values))
    return "\n".join(lines) + "\n"


def level_text(name, level):
    figures = level["figures"]
    power = figures["power_mw"]
    lines = [name, "=" * len(name), "",
             f"Run {level['run']}, power_mw {power:.3f} mW at TT on the workload; the units sum to "
             f"{level['units_sum_mw']:.3f} mW. The core clock toggles {level['core_clk_toggles_per_s']:.5g} "
             f"times a second" + (f", and adc_valid is high {100 * level['adc_valid_duty']:.1f}% of the counted window ({level['window_ns']} ns)."
                                  if level['adc_valid_duty'] is not None else "."), ""]
    lines.append(rst_table(["Figure", "mW"], [[key, f"{figures[key]:.3f}"] for key in FIGURES]))
    rows = []
    for unit, entry in sorted(level["units"].items(), key=lambda item: -item[1]["total_mw"]):
        rows.append([unit, f"{entry['cells']:,}", f"{entry['internal_mw']:.3f}", f"{entry['switching_mw']:.3f}",
                     f"{entry['leakage_mw']:.4f}", f"{entry['added_mw']:.3f}", f"{entry['total_mw']:.3f}",
                     f"{100 * entry['total_mw'] / power:.1f}%"])
    lines.append(rst_table(["Unit", "Cells", "Internal", "Switching", "Leakage", "Added", "Total (mW)", "Share"],
                           rows))
    rows = []
    for vt, entry in sorted(level["thresholds"].items()):
        rows.append([vt, f"{entry['cells']:,}", f"{entry['physical_cells']:,}", f"{entry['leakage_mw'] * 1e3:.1f}"])
    lines.append(rst_table(["Threshold", "Cells", "Fill, decap, tap", "Leakage (uW)"], rows))
    rows = []
    for gate in sorted(level["clock_gates"], key=lambda item: item["gate"]):
        rows.append([gate["gate"], f"{gate['open_share']:.3f}", f"{gate['core_share']:.3f}", gate["flops"],
                     f"{gate['power_mw'] * 1e3:.1f}", gate["source"]])
    lines.append(rst_table(["Clock gate", "Open share", "Of core_clk", "Flops behind", "Power (uW)", "From"],
                           rows))
    rows = []
    for unit, entry in sorted(level["flops"].items(), key=lambda item: -item[1]["idle_mw"]):
        rows.append([unit, f"{entry['flops']:,}", f"{entry['every_cycle']:,}", f"{entry['internal_mw']:.3f}",
                     f"{entry['clock_mw']:.3f}", f"{entry['load_share']:.3f}", f"{entry['idle_mw']:.3f}"])
    lines.append(rst_table(["Unit", "Flops", "Clocked every cycle", "Flop internal (mW)", "Clock part (mW)",
                            "Edges that change Q", "Clock on unchanged edges (mW)"], rows))
    for key, title in (("clock_branches", "Clock tree branch"), ("clock_leaf_drives", "Clock buffer master"),
                       ("flop_drives", "Flop master"), ("repair_kinds", "Repair and hold buffer kind")):
        rows = [[item, f"{entry['cells']:,}", f"{entry['total_mw']:.3f}"]
                for item, entry in sorted(level[key].items(), key=lambda pair: -pair[1]["total_mw"])]
        lines.append(rst_table([title, "Cells", "Power (mW)"], rows))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff"), help="sign-off output folders")
    parser.add_argument("--limits", type=Path, default=Path("signoff/lane-1125.limits.toml"))
    parser.add_argument("--out", type=Path, default=Path("build/1125/power"))
    parser.add_argument("--lane", default="lane-1125")
    parser.add_argument("--crosstalk", default="crosstalk-1125")
    parser.add_argument("--top", default="chautauqua-1125")
    arguments = parser.parse_args()

    try:
        macros = read_limits(arguments.limits)
        levels = {}
        for name in (arguments.lane, arguments.crosstalk):
            levels[name] = read_level(arguments.signoff / name, macros, {})
        partition_runs = {"lane": levels[arguments.lane]["figures"]["power_mw"],
                          "crosstalk": levels[arguments.crosstalk]["figures"]["power_mw"]}
        levels[arguments.top] = read_level(arguments.signoff / arguments.top, macros, partition_runs)
        # The top counts each partition by the report that its configuration
        # names, so every partition run must have the top's window.
        window = levels[arguments.top]["window_ns"]
        for name in (arguments.lane, arguments.crosstalk):
            if levels[name]["window_ns"] != window:
                fail(f"the run {name} has the activity window {levels[name]['window_ns']}, "
                     f"not the top's {window}")

        lane = levels[arguments.lane]
        sram = lane["units"]["SRAM"]
        copies = sum(1 for unit in levels[arguments.top]["units"] if re.match(r"u_lane\d+ ", unit))
        per_lane = sram["total_mw"]
        counted = copies * per_lane
        top_power = levels[arguments.top]["figures"]["power_mw"]
        logic = top_power - counted
    except Failure as failure:
        print(f"FAIL power breakdown: {failure}")
        return 1

    summary = {
        "levels": levels,
        "sram": {"instances": copies * len(lane["sram_liberty_mw"]), "liberty_mw": lane["sram_liberty_mw"],
                 "locked_mw": macros, "counted_per_lane_mw": per_lane, "counted_mw": counted},
        "logic_power_mw": logic,
        "window_ns": window,
    }
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "breakdown.json").write_text(json.dumps(summary, indent=1) + "\n")
    for name, level in levels.items():
        (arguments.out / f"{name}.rst").write_text(level_text(name, level))

    for name, level in levels.items():
        print(f"{name}: power_mw {level['figures']['power_mw']:.3f}, units {level['units_sum_mw']:.3f} mW")
        for unit, entry in sorted(level["units"].items(), key=lambda item: -item[1]["total_mw"]):
            print(f"  {unit:36s} {entry['cells']:7d} cells {entry['total_mw']:8.3f} mW")
    print(f"SRAM: {copies} instances at {per_lane:.3f} mW each (Liberty {sum(lane['sram_liberty_mw']):.3f} "
          f"+ locked {sum(macros.values()):.2f}), {counted:.3f} mW")
    print(f"logic power {logic:.3f} mW ({top_power:.3f} - {counted:.3f}), activity window {window} ns")
    print(f"PASS power breakdown, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
