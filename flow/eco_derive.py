#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

LEAVES = 8
SUM_BITS = 21
WORDS = 96
DENSITIES = [0.5, 0.1, 0.02, 0.98, 0.9, 0.5]
SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?e?df|dlx|dlr|dlclkp|sdlclkp)")
DELAY = re.compile(r"sky130_fd_sc_hd__(dly|clkdly)")


PICKS = []


class DeriveError(Exception):
    pass


# liberty functions

def read_functions(liberty):
    functions = {}
    cell = pin = None
    for line in open(liberty):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if match and cell:
            functions[cell][pin] = match.group(1)
    return functions


def python_expression(function):
    text = function.replace("!", "~")
    text = re.sub(r"\)\s*\(", ")&(", text)
    for _ in range(3):
        text = re.sub(r"(\w|\))\s+(\w|\(|~)", r"\1&\2", text)
    return text


# netlist written by OpenROAD

def canonical(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


class Netlist:
    def __init__(self, path, functions):
        text = Path(path).read_text()
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.inputs = set()
        body = text[text.index(");") + 2:]
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
        pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
        for master, name, pins in pattern.findall(body):
            if master in ("input", "output", "wire", "inout", "assign"):
                continue
            connections = {pin: canonical(net) for pin, net in pin_pattern.findall(pins) if net.strip()}
            name = canonical(name)
            self.cells[name] = (master, connections)
            outputs = functions.get(master, {})
            sequential = SEQUENTIAL.match(master) or master not in functions
            for pin, net in connections.items():
                if pin in outputs or (sequential and pin in ("Q", "Q_N", "GCLK") ) \
                        or (master not in functions and re.match(r"dout\d", pin)):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for match in re.finditer(r"^\s*input\s+(\[\d+:\d+\]\s*)?(\\\S+|\w+)", text, re.M):
            self.inputs.add(canonical(match.group(2)))
        self.functions = functions

    def register_q(self, pattern):
        found = {}
        expression = re.compile(pattern)
        for name, (master, pins) in self.cells.items():
            if SEQUENTIAL.match(master) and "Q" in pins:
                match = expression.fullmatch(name)
                if match:
                    found[match.groups() if match.groups() else name] = pins["Q"]
        return found


class Simulator:
    def __init__(self, netlist, seed=1):
        self.netlist = netlist
        self.values = {}
        self.rng = np.random.default_rng(seed)
        self.compiled = {}
        zero = np.zeros(WORDS, np.uint64)
        self.zero = zero
        self.one = ~zero

    def source(self):
        block = WORDS // len(DENSITIES)
        parts = []
        for density in DENSITIES:
            bits = self.rng.random(block * 64) < density
            parts.append(np.packbits(bits.astype(np.uint8)).view(np.uint64))
        return np.concatenate(parts)

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.netlist.functions[master][pin]
            self.compiled[key] = (compile(python_expression(text), master, "eval"),
                                  sorted(set(re.findall(r"[A-Z]\w*", text))))
        return self.compiled[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = self.zero
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = self.one
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            master = self.netlist.cells[driver[0]][0] if driver else None
            if driver is None or SEQUENTIAL.match(master) or master not in self.netlist.functions:
                self.values[current] = self.source()
                stack.pop()
                continue
            pins = self.netlist.cells[driver[0]][1]
            code, names = self.function(master, driver[1])
            missing = [pins[name] for name in names if pins.get(name) not in self.values]
            if missing:
                stack.extend(missing)
                continue
            result = eval(code, {}, {name: self.values[pins[name]] for name in names})
            if not isinstance(result, np.ndarray):
                result = self.one if result else self.zero
            self.values[current] = result
            stack.pop()
        return self.values[net]

    def index(self, nets):
        table = {}
        for net in nets:
            value = self.value(net)
            table.setdefault(value.tobytes(), []).append((net, False))
            table.setdefault((~value).tobytes(), []).append((net, True))
        return table


def location(netlist, places, net):
    driver = netlist.driver.get(net)
    if driver and driver[0] in places:
        return places[driver[0]]
    return None


def pick(netlist, places, candidates, near, spare_load=False):
    usable = []
    for net, inverted in candidates:
        driver = netlist.driver.get(net)
        if driver and DELAY.match(netlist.cells[driver[0]][0]):
            continue
        place = location(netlist, places, net)
        distance = abs(place[0] - near[0]) + abs(place[1] - near[1]) if place and near else 1e9
        # a weakest-drive gate takes no further load from afar
        if spare_load and driver and re.search(r"_[01]$", netlist.cells[driver[0]][0]) and distance > 80:
            continue
        usable.append((distance, inverted, net))
    if not usable:
        return None
    usable.sort()
    PICKS.append((usable[0][2], round(usable[0][0])))
    return usable[0][2], usable[0][1]


def roots(netlist, candidates):
    nets = {net for net, _ in candidates}
    result = []
    for net, inverted in candidates:
        driver = netlist.driver.get(net)
        if driver is None:
            continue
        master, pins = netlist.cells[driver[0]]
        if any(pins.get(pin) in nets for pin in pins if pin != driver[1]):
            continue
        result.append((net, inverted))
    return result


# patch modules, mapped by yosys

def map_module(source, top, liberty, dont_use, work):
    work.mkdir(parents=True, exist_ok=True)
    verilog = work / f"{top}.v"
    verilog.write_text(source)
    mapped = work / f"{top}_mapped.v"
    flags = " ".join(f"-dont_use {cell}" for cell in dont_use)
    script = (f"read_verilog -sv {verilog}; synth -flatten -top {top}; "
              f"abc -liberty {liberty} {flags}; opt_clean -purge; "
              f"hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO; "
              f"write_verilog -noattr -noexpr {mapped}")
    log = work / f"{top}.log"
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise DeriveError(f"yosys failed on {top}, see {log}")
    return read_mapped(mapped.read_text())


def read_mapped(text):
    cells = []
    assigns = []
    for master, name, pins in re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        cells.append((master, name, connections))
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        assigns.append((left, right))
    return cells, assigns


class Patch:
    def __init__(self, prefix):
        self.prefix = prefix
        self.commands = []
        self.cells = []
        self.nets = set()
        self.count = 0

    def net(self, name):
        self.nets.add(name)
        self.commands.append(f"eco::new_net {{{name}}}")
        return name

    def cell(self, master, name, pins, place):
        self.cells.append(name)
        pairs = " ".join(f"{pin} {{{net}}}" for pin, net in pins.items())
        self.commands.append(f"eco::new_cell {master} {{{name}}} {{{pairs}}} {place[0]:.2f} {place[1]:.2f}")

    def reconnect(self, cell, pin, net):
        self.commands.append(f"eco::reconnect {{{cell}}} {pin} {{{net}}}")

    def instantiate(self, mapped, bindings, place, tag):
        cells, assigns = mapped
        local = {}

        def bind(net):
            net = net.strip()
            if net in bindings:
                return bindings[net]
            if net in ("1'h0", "1'b0", "1'h1", "1'b1"):
                raise DeriveError(f"constant {net} left in {tag}")
            if net not in local:
                self.count += 1
                local[net] = self.net(f"{self.prefix}_{tag}_net_{self.count}")
            return local[net]

        for left, right in assigns:
            if left in bindings and right in bindings:
                raise DeriveError(f"{tag}: port {left} is a copy of {right}")
            if left in bindings:
                local[right.strip()] = bindings[left]
            else:
                bindings[left.strip()] = bind(right)
        for master, name, pins in cells:
            self.count += 1
            self.cell(master, f"{self.prefix}_{tag}_{self.count}", {pin: bind(net) for pin, net in pins.items()}, place)


# ECO 1, tie-break

def leaf_range(node):
    depth = node.bit_length() - 1
    span = LEAVES >> depth
    first = node * span - LEAVES
    return first, first + span - 1


def eco1(netlist, simulator, places, patch, args):
    valid = netlist.register_q(r"select/node_valid\[(\d+)\]\$\S*")
    clears = netlist.register_q(r"select/clears\[(\d+)\]\$\S*")
    node_sum = netlist.register_q(r"select/node_sum\[(\d+)\]\$\S*")
    node_index = netlist.register_q(r"select/node_index\[(\d+)\]\$\S*")
    best_sum = netlist.register_q(r"lane\[(\d+)\]\.window/best_sum\[(\d+)\]\$\S*")
    previous = netlist.register_q(r"frame/slope_index\[(\d+)\]\$\S*")
    if len(previous) != 4 or len(valid) != 6 or len(clears) != LEAVES:
        raise DeriveError("registers of the compare tree not found by name")

    def valid_net(child):
        return clears[(str(child - LEAVES),)] if child >= LEAVES else valid[(str(child),)]

    def sum_net(child, bit):
        if child >= LEAVES:
            return best_sum[(str(child - LEAVES), str(bit))]
        return node_sum[(str((child - 2) * SUM_BITS + bit),)]

    def index_bits(child):
        first, last = leaf_range(child)
        bits = []
        for bit in range(4):
            key = (str((child - 2) * 4 + bit),)
            if child < LEAVES and key in node_index:
                bits.append(node_index[key])
            elif child < LEAVES and (first >> bit) != (last >> bit):
                raise DeriveError(f"node_index bit {bit} of node {child} not found")
            else:
                bits.append(None if (first >> bit) & 1 == 0 else "1")
        return bits

    all_nets = list(netlist.driver)
    table = simulator.index(all_nets)
    report = {}

    # The previous choice is read 1.5 mm away, so each bit gets a buffer of
    # its own beside its register, whose output net only the patch loads.
    previous_buffered = {}
    for bit in range(args.previous_bits):
        net = previous[(str(bit),)]
        cell = netlist.driver[net][0]
        buffered = patch.net(f"eco1_previous_{bit}")
        patch.cell("sky130_fd_sc_hd__buf_4", f"eco1_previous_buffer_{bit}", {"A": net, "X": buffered}, places[cell])
        previous_buffered[bit] = buffered
    result_registers = netlist.register_q(r"select/(sum)\[(\d+)\]\$\S*")
    for node in range(1, LEAVES):
        left, right = 2 * node, 2 * node + 1
        v_left = simulator.value(valid_net(left))
        v_right = simulator.value(valid_net(right))
        s_left = [simulator.value(sum_net(left, bit)) for bit in range(SUM_BITS)]
        s_right = [simulator.value(sum_net(right, bit)) for bit in range(SUM_BITS)]
        greater = simulator.zero.copy()
        equal = simulator.one.copy()
        for bit in reversed(range(SUM_BITS)):
            greater = greater | (equal & s_right[bit] & ~s_left[bit])
            equal = equal & ~(s_right[bit] ^ s_left[bit])
        # Synthesis also builds selects from the compare term without the right
        # child's valid, so nets of either function are rectification points.
        base = v_right & (~v_left | greater)
        partial = ~v_left | greater
        candidates = table.get(base.tobytes(), []) + table.get(partial.tobytes(), [])
        points = roots(netlist, candidates)
        if not points:
            raise DeriveError(f"no net of the database computes node_right[{node}]")

        # the node's registers, or the result registers at the root
        if node == 1:
            members = [netlist.driver[net][0] for net in result_registers.values()]
        else:
            members = [netlist.driver[node_sum[(str((node - 2) * SUM_BITS + bit),)]][0] for bit in range(SUM_BITS)]
        xs = [places[m][0] for m in members if m in places]
        ys = [places[m][1] for m in members if m in places]
        near = (sum(xs) / len(xs), sum(ys) / len(ys))

        # equal terms of bit ranges that the compare already has
        xnors = [~(s_right[bit] ^ s_left[bit]) for bit in range(SUM_BITS)]
        ranges = []
        for low in range(SUM_BITS):
            term = simulator.one.copy()
            for high in range(low, SUM_BITS):
                term = term & xnors[high]
                found = pick(netlist, places, table.get(term.tobytes(), []), near, spare_load=True)
                if found and high > low:
                    ranges.append((high - low + 1, low, high, found))
        cover = []
        covered = set()
        for width, low, high, found in sorted(ranges, key=lambda item: -item[0]):
            bits = set(range(low, high + 1))
            if bits & covered or width < 2:
                continue
            cover.append((low, high, found))
            covered |= bits

        bindings = {}
        ports = []
        terms = []
        for number, (low, high, (net, inverted)) in enumerate(cover):
            ports.append(f"input range_{number}")
            bindings[f"range_{number}"] = net
            terms.append(f"{'~' if inverted else ''}range_{number}")
        for bit in range(SUM_BITS):
            if bit in covered:
                continue
            operands = []
            for side, child in (("sum_left", left), ("sum_right", right)):
                net, inverted = pick(netlist, places, table[simulator.value(sum_net(child, bit)).tobytes()], near)
                ports.append(f"input {side}_{bit}")
                bindings[f"{side}_{bit}"] = net
                operands.append(f"{'~' if inverted else ''}{side}_{bit}")
            terms.append(f"({operands[0]} ~^ {operands[1]})")
        for side, child in (("valid_left", left), ("valid_right", right)):
            net, inverted = pick(netlist, places, table[simulator.value(valid_net(child)).tobytes()], near)
            ports.append(f"input {side}")
            bindings[side] = net
            if inverted:
                raise DeriveError(f"{side} of node {node} found only inverted")
        index_terms = {}
        for side, child in (("index_left", left), ("index_right", right)):
            bits = []
            for bit, net in enumerate(index_bits(child)):
                if net is None:
                    bits.append("1'b0")
                elif net == "1":
                    bits.append("1'b1")
                else:
                    found, inverted = pick(netlist, places, table[simulator.value(net).tobytes()], near)
                    ports.append(f"input {side}_{bit}")
                    bindings[f"{side}_{bit}"] = found
                    bits.append(f"{'~' if inverted else ''}{side}_{bit}")
            index_terms[side] = "{" + ", ".join(reversed(bits)) + "}"
        previous_bits = []
        for bit in range(args.previous_bits):
            ports.append(f"input previous_{bit}")
            bindings[f"previous_{bit}"] = previous_buffered[bit]
            previous_bits.append(f"previous_{bit}")
        outputs = [(number, net, inverted) for number, (net, inverted) in enumerate(points)]
        ports.append("output tie")

        lines = [f"module eco1_node_{node} ({', '.join(p.split()[1] for p in ports)});"]
        lines += [f"  {p};" for p in ports]
        lines.append(f"  wire [3:0] index_left = {index_terms['index_left']};")
        lines.append(f"  wire [3:0] index_right = {index_terms['index_right']};")
        lines.append(f"  wire [{args.previous_bits - 1}:0] previous = {{{', '.join(reversed(previous_bits))}}};")
        lines.append(f"  wire equal = {' & '.join(terms)};")
        lines.append(args.nearer)
        lines.append("  assign tie = valid_left & valid_right & equal & nearer;")
        lines.append("endmodule")
        mapped = map_module("\n".join(lines) + "\n", f"eco1_node_{node}", args.liberty, args.dont_use,
                            Path(args.work) / "modules")

        # The driver keeps its place and drives a new net, and a gate as strong
        # as the base's buffer trees need takes the old net with all its loads.
        tie = patch.net(f"eco1_tie_{node}")
        bindings["tie"] = tie
        before = len(patch.cells)
        patch.instantiate(mapped, bindings, near, f"node{node}")
        for number, net, inverted in outputs:
            cell, pin = netlist.driver[net]
            moved = patch.net(f"eco1_base_{node}_{number}")
            patch.reconnect(cell, pin, moved)
            if inverted:
                patch.cell("sky130_fd_sc_hd__and2b_4", f"eco1_node{node}_choice_{number}",
                           {"A_N": tie, "B": moved, "X": net}, near)
            else:
                patch.cell("sky130_fd_sc_hd__or2_4", f"eco1_node{node}_choice_{number}",
                           {"A": moved, "B": tie, "X": net}, near)
        report[node] = {
            "rectified": [{"net": net, "complement": inverted} for _, net, inverted in outputs],
            "ranges": [{"bits": [low, high], "net": found[0], "complement": found[1]} for low, high, found in cover],
            "cells": len(patch.cells) - before,
            "place": near,
        }
    return report


# ECO 2, saturation flag

def eco2(netlist, simulator, places, patch, args, names):
    table = simulator.index(list(netlist.driver))
    report = {"banks": {}}

    def q(pattern):
        found = netlist.register_q(pattern)
        if len(found) != 1:
            raise DeriveError(f"register {pattern} found {len(found)} times")
        return list(found.values())[0]

    def register(pattern):
        net = q(pattern)
        return netlist.driver[net][0]

    events = []
    for lane in range(LANES):
        bank = rf"lane\[{lane}\]\.bank/"
        photon = register(bank + r"photon_2\$\S*")
        near = places[photon]

        # From release 1.2 the base keeps the event register, so only its
        # buffer is added.
        kept = netlist.register_q(bank + r"sat_event\$\S*")
        if kept:
            if len(kept) != 1:
                raise DeriveError(f"lane {lane} has {len(kept)} event registers")
            event_q = list(kept.values())[0]
            event_far = patch.net(f"eco2_event_far_{lane}")
            patch.cell("sky130_fd_sc_hd__buf_4", f"eco2_event_buffer_{lane}", {"A": event_q, "X": event_far}, near)
            events.append(event_far)
            report["banks"][lane] = {"kept": netlist.driver[event_q][0], "cells": 1}
            continue

        half = simulator.value(q(bank + r"half_2\$\S*"))
        hit_last = simulator.value(q(bank + r"hit_last\$\S*"))
        hit_older = simulator.value(q(bank + r"hit_older\$\S*"))
        words = {}
        for name in ("word_3", "word_4", "scan_word"):
            bits = netlist.register_q(bank + name + r"\[(\d+)\]\$\S*")
            if len(bits) != 32:
                raise DeriveError(f"{name} of lane {lane} has {len(bits)} registers")
            words[name] = [simulator.value(bits[(str(bit),)]) for bit in range(32)]
        saturated = simulator.one.copy()
        for bit in range(16):
            base = [(hit_last & words["word_3"][b]) | (~hit_last & hit_older & words["word_4"][b])
                    | (~hit_last & ~hit_older & words["scan_word"][b]) for b in (bit, bit + 16)]
            saturated = saturated & ((half & base[1]) | (~half & base[0]))
        found = pick(netlist, places, table.get(saturated.tobytes(), []), near)
        bindings = {"photon": netlist.cells[photon][1]["Q"]}
        if found:
            net, inverted = found
            source = "  assign event_d = photon & " + ("~" if inverted else "") + "saturated;\n"
            bindings["saturated"] = net
            ports = "photon, saturated, event_d"
            declarations = "  input photon, saturated;\n  output event_d;\n"
        else:
            raise DeriveError(f"no net of lane {lane}'s bank computes the saturation")
        event = names["event"].format(lane=lane)
        event_q = patch.net(f"eco2_event_{lane}")
        event_d = patch.net(f"eco2_event_d_{lane}")
        bindings["event_d"] = event_d
        mapped = map_module(f"module eco2_bank_{lane} ({ports});\n{declarations}{source}endmodule\n",
                            f"eco2_bank_{lane}", args.liberty, args.dont_use, Path(args.work) / "modules")
        before = len(patch.cells)
        patch.instantiate(mapped, bindings, near, f"bank{lane}")
        flop(netlist, patch, "sky130_fd_sc_hd__sdfrtp_1", event, photon, event_d, event_q, near)

        # The event runs up to 2.7 mm to the flag, and its register's output
        # also feeds the next register of the chain, which repair may not
        # touch, so a buffer of its own drives the long net.
        event_far = patch.net(f"eco2_event_far_{lane}")
        patch.cell("sky130_fd_sc_hd__buf_4", f"eco2_event_buffer_{lane}", {"A": event_q, "X": event_far}, near)
        events.append(event_far)
        report["banks"][lane] = {"saturated": found[0], "complement": found[1],
                                 "cells": len(patch.cells) - before}

    # flag and its snapshot bit beside the status snapshot
    hold_last = register(r"ring/status_hold\[28\]\$\S*")
    near = places[hold_last]
    request_seen = simulator.value(q(r"ring/request_sync/q\$\S*"))
    armed = simulator.value(q(r"ring/armed\$\S*"))
    acknowledge = simulator.value(q(r"ring/acknowledge\$\S*"))
    snapshot = request_seen & armed & ~acknowledge
    found = pick(netlist, places, table.get(snapshot.tobytes(), []), near)
    if not found:
        raise DeriveError("no net of the database computes the snapshot enable")
    flag_q = patch.net("eco2_flag")
    flag_d = patch.net("eco2_flag_d")
    hold_q = patch.net("eco2_hold")
    bindings = {f"event_{lane}": net for lane, net in enumerate(events)}
    bindings.update({"flag": flag_q, "snapshot": found[0], "flag_d": flag_d})
    snap = ("~" if found[1] else "") + "snapshot"
    event_ports = ", ".join(f"event_{lane}" for lane in range(LANES))
    source = (f"module eco2_flag ({event_ports}, flag, snapshot, flag_d);\n"
              f"  input {event_ports}, flag, snapshot;\n  output flag_d;\n"
              f"  assign flag_d = ({' | '.join(f'event_{lane}' for lane in range(LANES))}) | (flag & ~{snap});\n"
              "endmodule\n")
    mapped = map_module(source, "eco2_flag", args.liberty, args.dont_use, Path(args.work) / "modules")
    before = len(patch.cells)
    patch.instantiate(mapped, bindings, near, "flag")
    acknowledge_cell = register(r"ring/acknowledge\$\S*")
    flop(netlist, patch, "sky130_fd_sc_hd__sdfrtp_1", names["flag"], hold_last, flag_d, flag_q, near,
         reset_from=acknowledge_cell)
    flop(netlist, patch, "sky130_fd_sc_hd__sedfxtp_1", names["hold"], hold_last, flag_q, hold_q, near,
         enable=(found[0], found[1]))
    report["flag"] = {"snapshot": found[0], "complement": found[1], "cells": len(patch.cells) - before}

    # status load into shift[P+109], at a load with the acknowledge seen, that
    # is load_status and acknowledge_seen: the request high, ring_en low, the
    # acknowledge seen, and the window past its 1st edge or at its last
    # (left at 0). The load at the end of a window without the acknowledge
    # leaves the zero of old_d.
    shift = register(r"ring/shift\[237\]\$\S*")
    near_shift = places[shift]
    request_q = q(r"ring/request\$\S*")
    seen_q = q(r"ring/acknowledge_sync/q\$\S*")
    first_q = q(r"ring/first_edge\$\S*")
    left_q = [q(rf"ring/left\[{bit}\]\$\S*") for bit in range(2)]
    request = simulator.value(request_q)
    seen = simulator.value(seen_q)
    first = simulator.value(first_q)
    left = [simulator.value(net) for net in left_q]
    ring_en = simulator.value("ring_en")
    window = ~first | ~(left[0] | left[1])
    load_status = request & ~ring_en & ((seen & ~first) | ~(left[0] | left[1]))
    load = request & seen & ~ring_en & window
    found = pick(netlist, places, table.get(load.tobytes(), []), near_shift)
    old_d = netlist.cells[shift][1]["D"]
    new_d = patch.net("eco2_shift_d")
    patch.reconnect(shift, "D", new_d)
    status_load = None
    if found:
        load_term = ("~" if found[1] else "") + "load"
        ports = "load, hold, old_d, new_d"
        declarations = "  input load, hold, old_d;\n  output new_d;\n"
        bindings = {"load": found[0], "hold": hold_q, "old_d": old_d, "new_d": new_d}
    else:
        status_load = pick(netlist, places, table.get(load_status.tobytes(), []), near_shift)
    if not found and status_load:
        load_term = ("~" if status_load[1] else "") + "load_status & seen"
        ports = "load_status, seen, hold, old_d, new_d"
        declarations = "  input load_status, seen, hold, old_d;\n  output new_d;\n"
        bindings = {"load_status": status_load[0], "seen": seen_q, "hold": hold_q, "old_d": old_d, "new_d": new_d}
    elif not found:
        enable = pick(netlist, places, table.get(ring_en.tobytes(), []), near_shift)
        if not enable:
            raise DeriveError("no net of the database carries ring_en")
        load_term = ("request & seen & " + ("" if enable[1] else "~") + "enable"
                     + " & (~first | ~(left_0 | left_1))")
        ports = "request, seen, enable, first, left_0, left_1, hold, old_d, new_d"
        declarations = "  input request, seen, enable, first, left_0, left_1, hold, old_d;\n  output new_d;\n"
        bindings = {"request": request_q, "seen": seen_q, "enable": enable[0], "first": first_q,
                    "left_0": left_q[0], "left_1": left_q[1], "hold": hold_q, "old_d": old_d, "new_d": new_d}
    source = (f"module eco2_status ({ports});\n{declarations}"
              f"  assign new_d = old_d | ({load_term} & hold);\nendmodule\n")
    mapped = map_module(source, "eco2_status", args.liberty, args.dont_use, Path(args.work) / "modules")
    before = len(patch.cells)
    patch.instantiate(mapped, bindings, near_shift, "status")
    report["status"] = {"load_status": found[0] if found else None, "complement": found[1] if found else None,
                        "status_load": status_load[0] if status_load else None,
                        "status_load_complement": status_load[1] if status_load else None,
                        "cells": len(patch.cells) - before}
    return report


LANES = 8


def flop(netlist, patch, master, name, neighbour, d, q, place, reset_from=None, enable=None):
    pins = netlist.cells[neighbour][1]
    connections = {"D": d, "Q": q, "CLK": pins["CLK"], "SCE": pins["SCE"], "SCD": pins["SCD"]}
    if master.startswith("sky130_fd_sc_hd__sdfr"):
        source = netlist.cells[reset_from][1] if reset_from else pins
        if "RESET_B" not in source:
            raise DeriveError(f"no reset net beside {name}")
        connections["RESET_B"] = source["RESET_B"]
    if enable:
        if enable[1]:
            raise DeriveError(f"enable of {name} found only inverted")
        connections["DE"] = enable[0]
    patch.cells.append(name)
    pairs = " ".join(f"{pin} {{{net}}}" for pin, net in connections.items())
    patch.commands.append(f"eco::new_cell {master} {{{name}}} {{{pairs}}} {place[0]:.2f} {place[1]:.2f}")
    patch.reconnect(neighbour, "SCD", q)
    pins["SCD"] = q


def read_places(path):
    places = {}
    for line in open(path):
        name, x, y = line.rsplit(None, 2)
        places[canonical(name)] = (float(x), float(y))
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--places", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--change", type=int, choices=(1, 2), required=True)
    parser.add_argument("--reference", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--previous-bits", type=int, default=4)
    parser.add_argument("--dont-use", default="")
    parser.add_argument("--work", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    args.dont_use = args.dont_use.split()

    functions = read_functions(args.liberty)
    netlist = Netlist(args.netlist, functions)
    places = read_places(args.places)
    simulator = Simulator(netlist)
    patch = Patch(f"eco{args.change}")
    if args.change == 1:
        args.nearer = Path(Path(__file__).parent / "eco_nearer.v").read_text()
        report = eco1(netlist, simulator, places, patch, args)
    else:
        names = reference_names(args.reference)
        report = eco2(netlist, simulator, places, patch, args, names)
    report["cells_added"] = len(patch.cells)
    report["farthest_reused_nets"] = sorted(set(PICKS), key=lambda item: (-item[1], item[0]))[:12]
    Path(args.edits).write_text("\n".join(patch.commands) + "\n")
    Path(args.report).write_text(json.dumps(report, indent=1) + "\n")
    print(f"eco {args.change}: {len(patch.cells)} cells added")


def reference_names(path):
    text = Path(path).read_text()
    names = {}
    for module in re.finditer(r"^module\s+\\?(\S+?)\s*\((.*?)^endmodule", text, re.S | re.M):
        header, body = module.group(1), module.group(2)
        for master, name in re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\S+)\s*\(", body, re.M):
            name = canonical(name)
            if "sat_event" in name and header.startswith("ixia_bank$ixia_sfp.lane[0]"):
                names["event"] = "lane[{lane}].bank/" + name
            if header.startswith("ixia_ring$") and "status_hold[29]" in name:
                names["hold"] = "ring/" + name
            if header.startswith("ixia_ring$") and "saturat" in name:
                names["flag"] = "ring/" + name
    for key in ("event", "hold", "flag"):
        if key not in names:
            raise DeriveError(f"register for {key} not found in {path}")
    return names


if __name__ == "__main__":
    try:
        main()
    except DeriveError as error:
        print(f"eco_derive: {error}", file=sys.stderr)
        sys.exit(1)
