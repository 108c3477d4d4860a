#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from check_floorplan import PLATFORM, TARGETS, box_of, clock_of, driver_of, read_def, read_lef, trace_chain

REACH_UM = 20.0
SPARE = re.compile(r"spare_(tie_)?(\d+)_(\d+)")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

# Kinds that every cluster holds, by the master's name without size and threshold
GATE_KINDS = {
    "inverter": ("INV",),
    "buffer": ("BUF",),
    "nand2": ("NAND2",),
    "nor2": ("NOR2",),
    "aoi22": ("AOI22",),
    "oai22": ("OAI22",),
    "xor2": ("XOR2",),
    "xnor2": ("XNOR2",),
    "adder": ("FA", "MAJ"),
    "tie": ("TIELO", "TIEHI"),
}
FLOPS_PER_CLUSTER = 2


def base_name(master):
    return re.sub(r"(x\d+p?\d*[a-z]*)?_ASAP7_75t_[A-Z]+$", "", master)


def kinds_of(masters):
    found = set()
    for master in masters:
        base = base_name(master)
        for kind, names in GATE_KINDS.items():
            if base in names:
                found.add(kind)
    return found


class Cluster:
    def __init__(self, number):
        self.number = number
        self.cells = []  # Component
        self.box = None
        self.kind = ""

    @property
    def centre(self):
        x0, y0, x1, y1 = self.box
        return ((x0 + x1) / 2, (y0 + y1) / 2)

    def flops(self):
        return [cell for cell in self.cells if cell.master.startswith("SDF")]


def clock_gate_of(design, masters, flop):
    """The first clock gate on the way from a flop's clock pin to its clock port, if any."""
    net = design.net_of.get((flop, "CLK"))
    for _ in range(64):
        kind, name = driver_of(design, masters, net)
        if kind != "cell":
            return None
        master = design.components[name].master
        if master.startswith("ICG"):
            return name
        inputs = masters[master].inputs
        if "CLK" in inputs:
            net = design.net_of.get((name, "CLK"))
        elif len(inputs) == 1:
            net = design.net_of.get((name, inputs[0]))
        else:
            return None
    return None


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre_of(masters, component):
    x0, y0, x1, y1 = box_of(masters, component)
    return ((x0 + x1) / 2, (y0 + y1) / 2)


def row_width_at(design, x, y):
    for x0, y0, x1, y1 in design.rows:
        if y0 <= y < y1 and x0 <= x < x1:
            return x1 - x0
    return 0.0


def read_region(path, name, units):
    """The first box of a region in the DEF's REGIONS section, in um."""
    text = Path(path).read_text(errors="replace")
    start = text.find("\nREGIONS ")
    if start < 0:
        return None
    section = text[start:text.index("END REGIONS", start)]
    found = re.search(r"-\s+" + re.escape(name) + r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", section)
    if not found:
        return None
    return tuple(int(value) / units for value in found.groups())


def main():
    parser = argparse.ArgumentParser(description="Measures the reach of the spare-cell clusters of a placed or routed level.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="another LEF, such as a partition's view")
    parser.add_argument("--reach", type=float, default=REACH_UM)
    parser.add_argument("--second-clock", help="CLOCK:REGION: a cluster within reach of the region, and every register "
                        "of the clock, has a spare flop on the clock within reach")
    parser.add_argument("--list", help="writes the spare-cell list (instance, cell, location, cluster, chain) to this file")
    parser.add_argument("--drop-cluster", type=int, action="append", default=[],
                        help="takes this cluster out before measuring, to show that the check fails without it")
    arguments = parser.parse_args()

    masters = {}
    lefs = [PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [PLATFORM / "lef" / "fakeregfile_32x46.lef", *map(Path, arguments.lef)]
    for path in lefs:
        read_lef(path, masters)
    design = read_def(arguments.def_file, {"asap7sc7p5t": (0.054, 0.27)})
    missing = sorted({one.master for one in design.components.values()} - masters.keys())
    if missing:
        print(f"FAIL no LEF for {', '.join(missing[:5])}")
        return 1
    for number in arguments.drop_cluster:
        dropped = {name for name in design.components if (found := SPARE.fullmatch(name)) and int(found[2]) == number}
        # The chain closes over the dropped flops, as a fix that removed them would leave it.
        for name in sorted(dropped):
            before, after = design.net_of.get((name, "SI")), design.net_of.get((name, "QN"))
            if before is None or after is None or before == after:
                continue
            for link in design.nets.pop(after):
                if link[0] != name:
                    design.nets[before].append(link)
                    design.net_of[link] = before
        for name in dropped:
            del design.components[name]
        for net, links in design.nets.items():
            design.nets[net] = [link for link in links if link[0] not in dropped]
        design.net_of = {link: net for link, net in design.net_of.items() if link[0] not in dropped}
        print(f"note  cluster {number} taken out")

    failures = []

    # CLUSTERS
    clusters = {}
    for name, component in design.components.items():
        found = SPARE.fullmatch(name)
        if found:
            clusters.setdefault(int(found[2]), Cluster(int(found[2]))).cells.append(component)
    if not clusters:
        print(f"FAIL {arguments.def_file} holds no spare cell")
        return 1
    flop_width = max(masters[cell.master].width for cluster in clusters.values() for cell in cluster.flops()) \
        if any(cluster.flops() for cluster in clusters.values()) else 0.0
    unplaced = [cell.name for cluster in clusters.values() for cell in cluster.cells if cell.status != "FIXED"]
    if unplaced:
        failures.append(f"{len(unplaced)} spare cells are not fixed: {', '.join(unplaced[:4])}")
        clusters = {number: cluster for number, cluster in clusters.items()
                    if all(cell.x is not None for cell in cluster.cells)}
    for cluster in clusters.values():
        boxes = [box_of(masters, cell) for cell in cluster.cells]
        cluster.box = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                       max(box[2] for box in boxes), max(box[3] for box in boxes))
        lacking = sorted(set(GATE_KINDS) - kinds_of(cell.master for cell in cluster.cells))
        narrow = all(row_width_at(design, *centre_of(masters, cell)) < flop_width for cell in cluster.cells)
        if not lacking and len(cluster.flops()) >= FLOPS_PER_CLUSTER:
            cluster.kind = "cluster"
        elif not lacking and not cluster.flops() and narrow:
            cluster.kind = "gates"
        else:
            cluster.kind = "incomplete"
            failures.append(f"cluster {cluster.number} lacks {', '.join(lacking) or 'its flops'}")

    # CHAINS AND CLOCKS OF THE SPARE FLOPS
    chain_of, lengths = {}, {}
    for index, clock in sorted(TARGETS[arguments.level]["chains"].items()):
        try:
            members, _, end = trace_chain(design, masters, index)
        except ValueError as error:
            failures.append(f"chain {index}: {error}")
            continue
        if end != f"scan_out[{index}]":
            failures.append(f"chain {index} ends at {end}")
        lengths[index] = len(members)
        for flop in members:
            chain_of[flop] = index
    clock_of_flop = {}
    for cluster in clusters.values():
        for flop in cluster.flops():
            clock = clock_of(design, masters, flop.name)
            clock_of_flop[flop.name] = clock
            gate = clock_gate_of(design, masters, flop.name)
            if gate is not None:
                failures.append(f"{flop.name} is clocked through the clock gate {gate}")
            chain = chain_of.get(flop.name)
            if chain is None:
                failures.append(f"{flop.name} is on no chain")
            elif TARGETS[arguments.level]["chains"][chain] != clock:
                failures.append(f"{flop.name} on {clock} is on chain {chain} of {TARGETS[arguments.level]['chains'][chain]}")

    # REACH
    complete = [cluster for cluster in clusters.values() if cluster.kind == "cluster"]
    groups = [cluster for cluster in clusters.values() if cluster.kind == "gates"]
    cells = [one for name, one in design.components.items()
             if not SPARE.fullmatch(name) and not masters[one.master].is_block
             and not one.master.startswith(PHYSICAL_ONLY) and one.x is not None]
    worst, beyond, served_by_group = 0.0, [], 0
    for cell in cells:
        where = centre_of(masters, cell)
        distance = min((manhattan(where, cluster.centre) for cluster in complete), default=float("inf"))
        if distance > arguments.reach and row_width_at(design, *where) < flop_width:
            group_distance = min((manhattan(where, group.centre) for group in groups), default=float("inf"))
            if group_distance <= arguments.reach:
                served_by_group += 1
                distance = group_distance
        worst = max(worst, distance)
        if distance > arguments.reach:
            beyond.append((distance, cell.name, where))
    if beyond:
        beyond.sort(reverse=True)
        failures.append(f"{len(beyond)} cells lie beyond {arguments.reach:g} um of a complete cluster, the farthest "
                        + ", ".join(f"{name} at ({x:.1f}, {y:.1f}) {distance:.1f} um" for distance, name, (x, y) in beyond[:3]))

    # SECOND CLOCK
    # Every cluster within reach of the region gets a spare flop of the clock,
    # and every register of that clock lies within reach of one.
    second_notes = []
    if arguments.second_clock:
        clock, region = arguments.second_clock.split(":")
        box = read_region(arguments.def_file, region, design.units)
        if box is None:
            failures.append(f"no region {region} in {arguments.def_file}")
        else:
            for cluster in complete:
                x, y = cluster.centre
                distance = max(0.0, box[0] - x, x - box[2]) + max(0.0, box[1] - y, y - box[3])
                has = any(clock_of_flop.get(flop.name) == clock for flop in cluster.flops())
                if distance <= arguments.reach and not has:
                    failures.append(f"cluster {cluster.number} is within reach of region {region} "
                                    f"and holds no spare flop on {clock}")
        spares_on_clock = [centre_of(masters, flop) for cluster in complete for flop in cluster.flops()
                           if clock_of_flop.get(flop.name) == clock]
        registers = [centre_of(masters, one) for name, one in design.components.items()
                     if not SPARE.fullmatch(name) and one.master.startswith(("SDF", "DFF"))
                     and clock_of(design, masters, name) == clock]
        nearest = sorted((min((manhattan(where, spare) for spare in spares_on_clock), default=float("inf")), where)
                         for where in registers)
        far = [item for item in nearest if item[0] > arguments.reach]
        if not spares_on_clock:
            failures.append(f"no spare flop on {clock}")
        elif not registers:
            failures.append(f"no register on {clock}")
        elif far:
            failures.append(f"{len(far)} of {len(registers)} registers on {clock} lie beyond {arguments.reach:g} um "
                            f"of a spare flop of their clock, the farthest {far[-1][0]:.1f} um at "
                            f"({far[-1][1][0]:.1f}, {far[-1][1][1]:.1f})")
        else:
            second_notes.append(f"{len(registers)} registers on {clock}, the farthest {nearest[-1][0]:.1f} um "
                                f"from a spare flop of their clock at ({nearest[-1][1][0]:.1f}, {nearest[-1][1][1]:.1f})")

    # REPORT
    spare_cells = [cell for cluster in clusters.values() for cell in cluster.cells]
    area = sum(masters[cell.master].width * masters[cell.master].height for cell in spare_cells)
    print(f"note  {arguments.def_file}")
    print(f"spares of {arguments.level}: {len(complete)} clusters, {len(groups)} gate-only groups, "
          f"{len(spare_cells)} cells, {area:.2f} um2")
    print("cells: " + ", ".join(f"{count} {master}" for master, count in sorted(Counter(cell.master for cell in spare_cells).items())))
    print(f"reach: {len(cells)} cells, the farthest {worst:.1f} um from a complete cluster"
          + (f" ({served_by_group} in rows too short for a scan flop served by gate-only groups)" if served_by_group else "")
          + f", {len(beyond)} beyond {arguments.reach:g} um")
    print("chains: " + ", ".join(f"{index}: {length}" for index, length in sorted(lengths.items())))
    print(f"{'cluster':>7}  {'kind':<8} {'centre (um)':<16} {'cells':>5}  flops (clock, chain)")
    for number in sorted(clusters):
        cluster = clusters[number]
        x, y = cluster.centre
        flops = ", ".join(f"{flop.name} ({clock_of_flop.get(flop.name)}, {chain_of.get(flop.name, '-')})" for flop in cluster.flops())
        print(f"{number:>7}  {cluster.kind:<8} ({x:6.1f}, {y:6.1f})  {len(cluster.cells):>5}  {flops}")
    for group in groups:
        nearest = {}
        for cluster in complete:
            for flop in cluster.flops():
                clock = clock_of_flop.get(flop.name)
                distance = manhattan(group.centre, centre_of(masters, flop))
                if clock not in nearest or distance < nearest[clock][0]:
                    nearest[clock] = (distance, flop.name)
        print(f"gate-only group {group.number}: nearest spare flop "
              + ", ".join(f"on {clock} {name} at {distance:.1f} um" for clock, (distance, name) in sorted(nearest.items())))

    if arguments.list:
        with open(arguments.list, "w") as listing:
            listing.write("instance\tcell\tx_um\ty_um\torientation\tcluster\tchain\n")
            for number in sorted(clusters):
                for cell in sorted(clusters[number].cells, key=lambda one: one.name):
                    chain = chain_of.get(cell.name, "-")
                    listing.write(f"{cell.name}\t{cell.master}\t{cell.x:.3f}\t{cell.y:.3f}\t{cell.orient}\t{number}\t{chain}\n")
        print(f"note  spare-cell list in {arguments.list}")

    for text in second_notes:
        print(f"note  {text}")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"{'FAIL' if failures else 'PASS'} spare reach of {arguments.level}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
