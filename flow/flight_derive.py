#!/usr/bin/env python3
import argparse
import itertools
import json
import re
import sys
from pathlib import Path

import numpy as np

from eco_derive import DELAY, DeriveError, Netlist, Simulator, python_expression, read_functions, read_places

LANES = 8
LIBRARY = "sky130_fd_sc_hd__"
OUTPUTS = {"Y", "X", "Q", "Q_N", "HI", "LO"}

# gates that can stand in for a function, their pins bound to the function's
# inputs a to d or to the group's tie nets (1 and 0)
FORMS = {
    "inv": [("inv_2", "A=a"), ("nand2_1", "A=a B=1"), ("nor2_1", "A=a B=0"),
            ("nand4_1", "A=a B=1 C=1 D=1"), ("nor4_1", "A=a B=0 C=0 D=0")],
    "nand2": [("nand2_1", "A=a B=b"), ("nand4_1", "A=a B=b C=1 D=1")],
    "nand3": [("nand4_1", "A=a B=b C=c D=1")],
    "nor2": [("nor2_1", "A=a B=b"), ("nor4_1", "A=a B=b C=0 D=0")],
    "nor4": [("nor4_1", "A=a B=b C=c D=d")],
    "a21oi": [("a21oi_1", "A1=a A2=b B1=c")],
    "mux2": [("mux2_1", "A0=a A1=b S=c")],
}


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def read_pins(lef, masters):
    """Cell height and the centre of each pin's shapes, in um from the origin."""
    cells = {}
    master = pin = None
    for line in open(lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = words[1] if words[1] in masters else None
            if master:
                cells[master] = {"height": None, "pins": {}}
        elif master and words[0] == "SIZE":
            cells[master]["height"] = float(words[3])
        elif master and words[0] == "PIN":
            pin = words[1]
        elif master and pin and words[0] == "RECT":
            box = [float(word) for word in words[1:5]]
            old = cells[master]["pins"].get(pin, box)
            cells[master]["pins"][pin] = [min(old[0], box[0]), min(old[1], box[1]),
                                          max(old[2], box[2]), max(old[3], box[3])]
        elif master and words[0] == "END" and words[1:] == [pin]:
            pin = None
    for master in masters:
        if master not in cells:
            raise DeriveError(f"no cell {master} in {lef}")
        cells[master]["pins"] = {name: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                                 for name, box in cells[master]["pins"].items()}
    return cells


class Spares:
    def __init__(self, netlist, avoid=()):
        self.netlist = netlist
        self.names = sorted(name for name in netlist.cells if name.startswith("spare_"))
        self.taken = set()
        self.used = set()
        # spares whose pin took no via in an earlier round (flow/flight_vias.py)
        self.avoid = set(avoid)
        self.passed = set()

    def cell(self, name):
        if name not in self.netlist.cells:
            raise DeriveError(f"spare {name} is missing")
        return self.netlist.cells[name]

    def ties(self, group):
        pins = self.cell(f"spare_{group}_tie")[1]
        if "LO" not in pins or "HI" not in pins:
            raise DeriveError(f"spare_{group}_tie drives no tie nets")
        return {"0": pins["LO"], "1": pins["HI"]}

    def free(self, name, ties):
        """Whether a spare still has its inputs on its ties and its outputs open."""
        master, pins = self.cell(name)
        if "sdfrtp" in master:
            return pins.get("D") == ties["0"] and pins.get("RESET_B") == ties["1"]
        if "sedfxtp" in master:
            return pins.get("D") == ties["0"] and pins.get("DE") == ties["0"]
        return all(pin not in OUTPUTS and net == ties["0"] for pin, net in pins.items())

    def flop(self, group, name):
        full = f"spare_{group}_{name}"
        if full in self.avoid:
            raise DeriveError(f"spare {full} took no pin via, and the patch has no other flop for it")
        if not self.free(full, self.ties(group)):
            raise DeriveError(f"spare {full} is already used")
        self.taken.add(full)
        return full

    def gate(self, group, master, take=True):
        """The next free spare of a master in a group. Spares that an earlier
        change used are passed over and reported."""
        ties = self.ties(group)
        stem = master.rsplit("_", 1)[0]
        pattern = re.compile(rf"spare_{group}_{stem}(_\d+)?")
        for name in filter(pattern.fullmatch, self.names):
            if name in self.taken:
                continue
            if name in self.avoid:
                self.passed.add(name)
                continue
            if self.free(name, ties):
                if take:
                    self.taken.add(name)
                return name
            self.used.add(name)
        return None

    def repeaters(self):
        found = []
        pattern = re.compile(r"spare_repeater_(\w+)_(\d+)_buf_\d+")
        for name in self.names:
            match = pattern.fullmatch(name)
            if not match:
                continue
            if name in self.avoid:
                self.passed.add(name)
                continue
            tie = f"spare_repeater_{match.group(1)}_{match.group(2)}_tie"
            low = self.netlist.cells.get(tie, (None, {}))[1].get("LO")
            if low is None:
                raise DeriveError(f"{tie} is missing or drives no low net")
            if self.free(name, {"0": low, "1": None}):
                found.append(name)
            else:
                self.used.add(name)
        return found


class Patch:
    def __init__(self, netlist, places, limit):
        self.netlist = netlist
        self.places = places
        self.limit = limit
        self.ties = set()
        self.nets = []
        self.moves = []
        self.gates = []
        self.spares = {}
        self.reused = {}

    def net(self, name):
        if name in self.netlist.driver or name in self.netlist.loads or name in self.nets:
            raise DeriveError(f"net {name} exists already")
        self.nets.append(name)
        return name

    def move(self, cell, pin, net, role):
        old = self.netlist.cells[cell][1].get(pin, "")
        self.moves.append((cell, pin, old, net))
        entry = self.spares.setdefault(cell, {"master": self.netlist.cells[cell][0], "role": role, "pins": {}})
        entry["pins"][pin] = net
        if pin not in OUTPUTS and net not in self.nets and net not in self.ties:
            self.reuse(net, cell, role)

    def reuse(self, net, cell, role):
        """A base net that gains a load, with the branch from its nearest pin."""
        pins = [self.netlist.driver[net]] if net in self.netlist.driver else []
        pins += self.netlist.loads.get(net, [])
        here = self.places[cell]
        branch = min((distance(self.places[name], here) for name, _ in pins if name in self.places),
                     default=None)
        if branch is None or branch > self.limit:
            raise DeriveError(f"net {net} ({role}) lies {branch} um from {cell}, over {self.limit} um")
        entry = self.reused.setdefault(net, {"roles": [], "driver": None, "loads": [], "branch": 0.0})
        if role not in entry["roles"]:
            entry["roles"].append(role)
        if net in self.netlist.driver:
            entry["driver"] = "/".join(self.netlist.driver[net])
        entry["loads"].append(cell)
        entry["branch"] = round(max(entry["branch"], branch), 2)

    def connect(self, name, master, pins, output, net, role):
        for pin, source in pins.items():
            self.move(name, pin, source, role)
        self.move(name, output, net, role)
        self.gates.append((name, LIBRARY + master, pins, output, net))


def place_gate(spares, patch, group, function, inputs, output, role):
    ties = spares.ties(group)
    for master, form in FORMS[function]:
        name = spares.gate(group, master)
        if name is None:
            continue
        pins = {}
        for binding in form.split():
            pin, source = binding.split("=")
            pins[pin] = ties[source] if source in ties else inputs["abcd".index(source)]
        outputs = [pin for pin in patch.netlist.functions[LIBRARY + master] if pin in OUTPUTS]
        patch.connect(name, master, pins, outputs[0], output, role)
        return output
    used = sorted(name for name in spares.used if name.startswith(f"spare_{group}_"))
    raise DeriveError(f"no free spare in group {group} for a {function} (used already: {', '.join(used) or 'none'})")


def evaluate(functions, gates, values):
    values = dict(values)
    for name, master, pins, output, net in gates:
        symbols = {pin: values[source] for pin, source in pins.items()}
        values[net] = np.asarray(eval(python_expression(functions[master][output]), {}, symbols), dtype=bool)
    return values


def register(netlist, pattern):
    found = netlist.register_q(pattern)
    if len(found) != 1:
        raise DeriveError(f"register {pattern} found {len(found)} times")
    net = list(found.values())[0]
    return netlist.driver[net][0], net


def find_function(netlist, simulator, places, target, near):
    """The nearest net of the base equal to a function, and the nearest equal
    to its complement, by random simulation."""
    best = {False: None, True: None}
    for net, (cell, _) in netlist.driver.items():
        if DELAY.match(netlist.cells[cell][0]) or cell.startswith("spare_") or cell not in places:
            continue
        value = simulator.value(net)
        for complement, wanted in ((False, target), (True, ~target)):
            if np.array_equal(value, wanted):
                key = (distance(places[cell], near), net)
                if best[complement] is None or key < best[complement]:
                    best[complement] = key
    return {complement: found[1] if found else None for complement, found in best.items()}


def plan_chains(starts, repeaters, ends, places, span, limit, penalty=lambda driver, load: 0):
    """Repeaters for each start, as a minimum-cost flow of one unit a start:
    the fewest stretches first, then the shortest wire."""
    stretch_cost = 1_000_000
    edges = []
    graph = {}

    def add(tail, head, cost):
        graph.setdefault(tail, []).append(len(edges))
        edges.append([tail, head, 1, cost])
        graph.setdefault(head, []).append(len(edges))
        edges.append([head, tail, 0, -cost])

    def link(tail, head, driver, loads):
        length = max(span(driver, load) for load in loads)
        if length <= limit:
            extra = max(penalty(driver, load) for load in loads)
            add(tail, head, stretch_cost * (1 + extra) + round(length))

    for lane, start in starts.items():
        add("source", ("start", lane), 0)
        link(("start", lane), "sink", start, ends)
        for name in repeaters:
            link(("start", lane), ("in", name), start, [name])
    for name in repeaters:
        add(("in", name), ("out", name), 0)
        link(("out", name), "sink", name, ends)
        for other in repeaters:
            if other != name:
                link(("out", name), ("in", other), name, [other])

    # Bellman-Ford, because residual edges have negative costs
    for _ in starts:
        cost = dict.fromkeys(graph)
        cost["source"] = 0
        before = {}
        for _ in graph:
            changed = False
            for index, (tail, head, capacity, weight) in enumerate(edges):
                if capacity and cost[tail] is not None and (cost[head] is None or cost[tail] + weight < cost[head]):
                    cost[head] = cost[tail] + weight
                    before[head] = index
                    changed = True
            if not changed:
                break
        if cost.get("sink") is None:
            return None
        node = "sink"
        while node != "source":
            index = before[node]
            edges[index][2] -= 1
            edges[index ^ 1][2] += 1
            node = edges[index][0]

    # paths from the flow, a unit at a time
    chains = {}
    for lane in starts:
        node = ("start", lane)
        chains[lane] = []
        while node != "sink":
            index = next(index for index in graph[node] if index % 2 == 0 and edges[index ^ 1][2] > 0)
            edges[index ^ 1][2] -= 1
            node = edges[index][1]
            if node[0] == "in":
                chains[lane].append(node[1])
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--places", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", required=True, help="cell LEF, for the pins' places")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--limit", type=float, default=600.0, help="longest stretch in um")
    parser.add_argument("--run-limit", type=float, default=400.0, help="longest leg of a stretch without a penalty, in um")
    parser.add_argument("--diode-limit", type=float, default=470.0, help="longest leg into the ring's group without a diode")
    parser.add_argument("--avoid", help="spares to pass over, one a line: those whose pin took no via in an earlier round")
    args = parser.parse_args()
    avoid = []
    if args.avoid and Path(args.avoid).exists():
        avoid = [line.strip() for line in Path(args.avoid).read_text().splitlines() if line.strip()]

    functions = read_functions(args.liberty)
    netlist = Netlist(args.netlist, functions)
    places = read_places(args.places)
    spares = Spares(netlist, avoid)
    patch = Patch(netlist, places, args.limit)

    # spares of the ring's group
    ties = spares.ties("ring")
    patch.ties.update(ties.values())
    flag_flop = spares.flop("ring", "flop_0")
    snapshot_flop = spares.flop("ring", "enable_flop")
    nors = [spares.gate("ring", "nor4_1") for _ in range(2)]
    if None in nors:
        raise DeriveError(f"the ring group has no two free nor4 (used already: {', '.join(sorted(spares.used))})")

    # registers and nets of the base
    events = {lane: register(netlist, rf"lane\[{lane}\]\.bank/sat_event\$\S*") for lane in range(LANES)}
    acknowledge, acknowledge_q = register(netlist, r"ring/acknowledge\$\S*")
    reset = netlist.cells[acknowledge][1].get("RESET_B")
    if reset is None:
        raise DeriveError(f"{acknowledge} has no reset net")
    _, request_seen = register(netlist, r"ring/request_sync/q\$\S*")
    _, armed = register(netlist, r"ring/armed\$\S*")
    _, request = register(netlist, r"ring/request\$\S*")
    _, acknowledge_seen = register(netlist, r"ring/acknowledge_sync/q\$\S*")
    _, first_edge = register(netlist, r"ring/first_edge\$\S*")
    left = [register(netlist, rf"ring/left\[{bit}\]\$\S*")[1] for bit in range(2)]
    shift, _ = register(netlist, r"ring/shift\[237\]\$\S*")
    old_d = netlist.cells[shift][1].get("D")
    if old_d is None:
        raise DeriveError(f"{shift} has no D net")
    if "ring_en" not in netlist.inputs:
        raise DeriveError("port ring_en not found")

    simulator = Simulator(netlist)
    value = simulator.value
    snapshot = find_function(netlist, simulator, places,
                             value(request_seen) & value(armed) & ~value(acknowledge_q), places[snapshot_flop])
    if snapshot == {False: None, True: None}:
        raise DeriveError("no net of the base computes the snapshot enable")
    # the status bit loads at a load with the acknowledge seen, load_status
    # and acknowledge_seen: the request high, ring_en low, the acknowledge
    # seen, and the window past its 1st edge or at its last (left at 0); the
    # load at the end of a window without it leaves the zero of old_d
    left_zero = ~(value(left[0]) | value(left[1]))
    load = find_function(netlist, simulator, places,
                         value(request) & value(acknowledge_seen) & ~value("ring_en")
                         & (~value(first_edge) | left_zero), places[shift])
    status_load = find_function(netlist, simulator, places,
                                value(request) & ~value("ring_en")
                                & ((value(acknowledge_seen) & ~value(first_edge)) | left_zero), places[shift])
    if load == {False: None, True: None} and status_load == {False: None, True: None}:
        raise DeriveError("no net of the base computes the status load, with or without the acknowledge")

    # event chains: the bank's buffer, repeaters, the ring's nor4
    starts = {}
    for lane in range(LANES):
        starts[lane] = spares.gate(f"bank{lane}", "buf_4")
        if starts[lane] is None:
            raise DeriveError(f"spare group bank{lane} has no free buffer")
        patch.ties.add(spares.ties(f"bank{lane}")["0"])
    repeaters = spares.repeaters()
    # Stretches run pin to pin. The dump gives no orientation, so a pin's
    # height is taken at its worse place, the same flip for cells in one row.
    masters = {netlist.cells[name][0] for name in [cell for cell, _ in events.values()] + repeaters + nors
               + list(starts.values())}
    pins = read_pins(args.lef, masters)

    def length(driver, driver_pin, load, load_pin):
        ends = []
        for cell, pin in ((driver, driver_pin), (load, load_pin)):
            shape = pins[netlist.cells[cell][0]]
            x, y = shape["pins"][pin]
            ends.append((places[cell][0] + x, places[cell][1] + y, places[cell][1] + shape["height"] - y))
        flips = [(1, 1), (2, 2)] if places[driver][1] == places[load][1] else [(1, 1), (1, 2), (2, 1), (2, 2)]
        return abs(ends[0][0] - ends[1][0]) + max(abs(ends[0][first] - ends[1][second]) for first, second in flips)

    # the longer leg of a stretch, which one layer carries (met3 along the
    # channel, met4 across it)
    def run(driver, driver_pin, load, load_pin):
        legs = []
        for axis in (0, 1):
            legs.append(abs(places[driver][axis] + pins[netlist.cells[driver][0]]["pins"][driver_pin][axis]
                            - places[load][axis] - pins[netlist.cells[load][0]]["pins"][load_pin][axis]))
        return max(legs)

    def span(driver, load):
        return max(length(driver, "X", load, pin) for pin in ("ABCD" if load in nors else "A"))

    # A leg of 500 um on met3 into a repeater's input broke the antenna rule
    # (3,224 against 2,956), which a stepping cannot mend with a new diode. A
    # longer leg costs as much as two more stretches, so a chain takes the
    # next pair where it can.
    def penalty(driver, load):
        loads = "ABCD" if load in nors else "A"
        return 2 if max(run(driver, "X", load, pin) for pin in loads) > args.run_limit else 0

    chains = plan_chains(starts, repeaters, nors, places, span, args.limit, penalty)
    if chains is None:
        last = [name for name in list(starts.values()) + repeaters if max(span(name, nor) for nor in nors) <= args.limit]
        raise DeriveError(f"the {LANES} event nets cannot reach the ring's nor4 with stretches of at most "
                          f"{args.limit} um: {len(repeaters)} repeaters are free, and {len(last)} buffers lie "
                          f"within reach of the nor4 ({', '.join(last) or 'none'})")

    report_chains = {}
    event_far = {}
    for lane in range(LANES):
        cell, net = events[lane]
        nor = nors[lane // 4]
        stages = [cell, starts[lane]] + chains[lane] + [nor]
        stretches = []
        previous = net
        for number, (driver, load_cell) in enumerate(zip(stages, stages[1:])):
            if number == 0:
                stretches.append({"net": net, "driver": [driver, "Q"], "load": [load_cell, "A"]})
                continue
            current = patch.net(f"flight_event_{lane}_{number}")
            patch.move(driver, "A", previous, f"event {lane}")
            patch.move(driver, "X", current, f"event {lane}")
            pin = "ABCD"[lane % 4] if load_cell == nor else "A"
            stretches.append({"net": current, "driver": [driver, "X"], "load": [load_cell, pin]})
            previous = current
        for stretch in stretches:
            stretch["length"] = round(length(*stretch["driver"], *stretch["load"]), 2)
            stretch["run"] = round(run(*stretch["driver"], *stretch["load"]), 2)
            if stretch["length"] > args.limit:
                raise DeriveError(f"stretch {stretch['net']} of event {lane} is {stretch['length']} um, "
                                  f"over {args.limit} um")
        event_far[lane] = previous
        report_chains[lane] = {"register": cell, "event": net, "repeaters": chains[lane], "stretches": stretches}

    # The last stretches with the longest legs into the ring's group join the
    # group's spare diodes, which stand beside its gates. A leg up to about
    # 470 um on met4 keeps the rule without one.
    diodes = [name for name in sorted(netlist.cells)
              if name.startswith("spare_ring_diode_") and not netlist.cells[name][1]]
    lasts = sorted(((report_chains[lane]["stretches"][-1]["run"], lane) for lane in range(LANES)), reverse=True)
    for leg, lane in lasts:
        last = report_chains[lane]["stretches"][-1]
        if leg <= args.run_limit:
            break
        if diodes:
            last["diode"] = diodes.pop(0)
            patch.move(last["diode"], "DIODE", last["net"], f"event {lane} antenna")
        elif leg > args.diode_limit:
            raise DeriveError(f"no free diode in the ring's group for {last['net']}, with a leg of {leg} um")

    # event or
    no_event = []
    for index, nor in enumerate(nors):
        inputs = {pin: event_far[4 * index + number] for number, pin in enumerate("ABCD")}
        output = patch.net(f"flight_no_event_{index}")
        patch.connect(nor, "nor4_1", inputs, "Y", output, "event or")
        no_event.append(output)

    # The snapshot bit's enable needs the true polarity. The flag's clear
    # takes the complement where the base has it, or else a mux on the flag.
    flag_q = netlist.cells[flag_flop][1].get("Q") or patch.net("flight_flag")
    kept_n = patch.net("flight_flag_kept_n")
    if snapshot[False] is None:
        snapshot_true = place_gate(spares, patch, "ring", "inv", [snapshot[True]],
                                   patch.net("flight_snapshot"), "snapshot enable")
        place_gate(spares, patch, "ring", "nand2", [flag_q, snapshot[True]], kept_n, "flag clear")
    else:
        snapshot_true = snapshot[False]
        if spares.gate("ring", "mux2_1", take=False):
            place_gate(spares, patch, "ring", "mux2", [ties["1"], snapshot_true, flag_q], kept_n, "flag clear")
        else:
            inverse = place_gate(spares, patch, "ring", "inv", [snapshot_true],
                                 patch.net("flight_snapshot_n"), "flag clear")
            place_gate(spares, patch, "ring", "nand2", [flag_q, inverse], kept_n, "flag clear")
    flag_next = place_gate(spares, patch, "ring", "nand3", [no_event[0], no_event[1], kept_n],
                           patch.net("flight_flag_next"), "flag next state")

    # flag and snapshot registers
    patch.move(flag_flop, "D", flag_next, "saturation flag")
    patch.move(flag_flop, "RESET_B", reset, "saturation flag")
    if flag_q not in netlist.driver:
        patch.move(flag_flop, "Q", flag_q, "saturation flag")
    hold_q = netlist.cells[snapshot_flop][1].get("Q") or patch.net("flight_hold")
    patch.move(snapshot_flop, "D", flag_q, "status_hold[29]")
    patch.move(snapshot_flop, "DE", snapshot_true, "status_hold[29]")
    if hold_q not in netlist.driver:
        patch.move(snapshot_flop, "Q", hold_q, "status_hold[29]")

    # status load: new D = old D | (load & hold)
    if load[False] is not None:
        load_true = load[False]
    elif load[True] is not None:
        load_true = place_gate(spares, patch, "ring", "inv", [load[True]], patch.net("flight_load"), "status load")
    else:
        status_true = status_load[False]
        if status_true is None:
            status_true = place_gate(spares, patch, "ring", "inv", [status_load[True]],
                                     patch.net("flight_status_load"), "status load")
        load_n = place_gate(spares, patch, "ring", "nand2", [status_true, acknowledge_seen],
                            patch.net("flight_load_n"), "status load")
        load_true = place_gate(spares, patch, "ring", "inv", [load_n], patch.net("flight_load"), "status load")
    loaded_n = place_gate(spares, patch, "ring", "a21oi", [load_true, hold_q, old_d],
                          patch.net("flight_status_n"), "status load")
    status_next = place_gate(spares, patch, "ring", "inv", [loaded_n], patch.net("flight_status_next"), "status load")
    patch.move(shift, "D", status_next, "status load")

    # mapped logic against its function, for every input
    names = [f"event_{lane}" for lane in range(LANES)] + ["flag", "snapshot", "request", "seen", "ring_en",
                                                          "first", "left_0", "left_1", "hold", "old_d"]
    grid = dict(zip(names, np.array(list(itertools.product((False, True), repeat=len(names)))).T))
    grid_left_zero = ~(grid["left_0"] | grid["left_1"])
    grid["status_load"] = grid["request"] & ~grid["ring_en"] & ((grid["seen"] & ~grid["first"]) | grid_left_zero)
    grid["load"] = grid["status_load"] & grid["seen"]
    nets = {event_far[lane]: grid[f"event_{lane}"] for lane in range(LANES)}
    nets.update({flag_q: grid["flag"], hold_q: grid["hold"], old_d: grid["old_d"], request: grid["request"],
                 acknowledge_seen: grid["seen"], first_edge: grid["first"], left[0]: grid["left_0"],
                 left[1]: grid["left_1"],
                 ties["0"]: np.zeros_like(grid["flag"]), ties["1"]: np.ones_like(grid["flag"])})
    for found, wanted in ((snapshot, grid["snapshot"]), (load, grid["load"]), (status_load, grid["status_load"])):
        for complement, net in found.items():
            if net is not None:
                nets[net] = ~wanted if complement else wanted
    result = evaluate(functions, patch.gates, nets)
    any_event = np.logical_or.reduce([grid[f"event_{lane}"] for lane in range(LANES)])
    checks = {
        "flag next state": (result[flag_next], any_event | (grid["flag"] & ~grid["snapshot"])),
        "snapshot enable": (result[snapshot_true], grid["snapshot"]),
        "status load": (result[status_next], grid["old_d"] | (grid["load"] & grid["hold"])),
    }
    for role, (mapped, wanted) in checks.items():
        if not np.array_equal(mapped, wanted):
            raise DeriveError(f"the mapped {role} differs from its function")

    # every new net driven and loaded
    drivers = {}
    loads = {}
    for cell, pin, old, new in patch.moves:
        if new in patch.nets:
            if pin in OUTPUTS:
                drivers[new] = cell
            else:
                loads.setdefault(new, []).append(cell)
    for net in patch.nets:
        if net not in drivers or net not in loads:
            raise DeriveError(f"new net {net} lacks a driver or a load")

    # edits and report
    changed = set(patch.nets)
    lines = [f"eco::new_net {{{net}}}" for net in patch.nets]
    for cell, pin, old, new in patch.moves:
        lines.append(f"eco::move {{{cell}}} {pin} {{{old}}} {{{new}}}")
        changed.update(net for net in (old, new) if net)
    Path(args.edits).write_text("\n".join(lines) + "\n")

    used = sorted(cell for cell in patch.spares if cell.startswith("spare_"))
    lengths = [stretch["length"] for chain in report_chains.values() for stretch in chain["stretches"]]
    report = {
        "spares": {cell: patch.spares[cell] for cell in used},
        "registers": {cell: patch.spares[cell] for cell in patch.spares if not cell.startswith("spare_")},
        "spares_used_before": sorted(spares.used),
        "spares_passed_over": sorted(spares.passed),
        "snapshot_enable": {"net": snapshot[False] or snapshot[True], "complement": snapshot[False] is None},
        "load_status": {"net": load[False] or load[True], "complement": load[False] is None},
        "status_load": {"net": status_load[False] or status_load[True], "complement": status_load[False] is None},
        "reused_nets": dict(sorted(patch.reused.items())),
        "event_chains": report_chains,
        "limit": args.limit,
        "run_limit": args.run_limit,
        "diode_limit": args.diode_limit,
        "longest_stretch": max(lengths),
        "repeaters_used": sum(len(chain["repeaters"]) for chain in report_chains.values()),
        "repeaters_free": len(repeaters),
        "new_nets": patch.nets,
        "connections": [list(move) for move in patch.moves],
        "changed_nets": sorted(changed),
    }
    Path(args.report).write_text(json.dumps(report, indent=1) + "\n")
    print(f"flight: {len(used)} spares used ({report['repeaters_used']} repeaters), {len(patch.nets)} new nets, "
          f"{len(changed)} nets changed, longest stretch {report['longest_stretch']} um")


if __name__ == "__main__":
    try:
        main()
    except DeriveError as error:
        print(f"flight_derive: {error}", file=sys.stderr)
        sys.exit(1)
