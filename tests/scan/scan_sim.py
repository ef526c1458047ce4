#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
TOP = "ixia_sfp"
DOMAINS = ["clk"] * 8 + ["ring_clk"]
MARGIN = 128


class ScanError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ScanError(f"{command[0]} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise ScanError(f"{command[0]} not found")
    if result.returncode != 0:
        raise ScanError(f"{command[0]} failed ({result.returncode}), see {log}")


def pick_netlist(args, build):
    results = Path(args.results)
    odb = args.odb
    netlist = args.netlist
    if not odb and not netlist:
        if (results / "6_final.odb").exists():
            odb = results / "6_final.odb"
        elif (results / "6_final.v").exists():
            netlist = results / "6_final.v"
        else:
            odb = results / "3_place.odb"
    if netlist:
        netlist = Path(netlist)
        if not netlist.is_file():
            raise ScanError(f"no netlist {netlist}")
        return netlist

    odb = Path(odb)
    if not odb.is_file():
        raise ScanError(f"no database {odb}")
    netlist = build / (odb.stem + ".v")
    script = build / "write_netlist.tcl"
    script.write_text(f"read_db {{{odb}}}\nwrite_verilog {{{netlist}}}\n")
    netlist.unlink(missing_ok=True)
    run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
        build / "write_netlist.log", 900)
    if not netlist.is_file():
        raise ScanError(f"openroad wrote no {netlist}")
    print(f"netlist written from {odb}")
    return netlist


# verilog reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def module_ports(text):
    ports = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;#]", text):
        end = text.find("endmodule", match.end())
        body = text[match.end():end]
        pins = {}
        for port in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?"
                                r"(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)", body):
            pins[port.group(2)] = port.group(1)
        ports[match.group(1)] = (pins, body)
    return ports


class Netlist:
    def __init__(self, path):
        self.instances = []
        self.ports = {}
        self.alias = {}
        self.wires = set()
        stream = tokens(path.read_text())
        self.position = 0
        self.stream = stream
        self.read_top()

    def next(self):
        token = self.stream[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.stream[self.position]

    def name(self, token):
        return token[1:] if token.startswith("\\") else token

    def reference(self):
        token = self.next()
        if token == "{":
            parts = []
            while True:
                parts.extend(self.reference())
                token = self.next()
                if token == "}":
                    return parts
        if "'" in token or token.isdigit():
            return [token]
        net = self.name(token)
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            low = high
            if self.peek() == ":":
                self.next()
                low = int(self.next())
            self.next()
            step = -1 if high >= low else 1
            return [f"{net}[{bit}]" for bit in range(high, low + step, step)]
        return [net]

    def read_top(self):
        while self.next() != "module" or self.name(self.next()) != TOP:
            pass
        while self.next() != ";":
            pass
        while True:
            word = self.next()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                bits = None
                if self.peek() == "[":
                    self.next()
                    high = int(self.next())
                    self.next()
                    low = int(self.next())
                    self.next()
                    bits = range(min(high, low), max(high, low) + 1)
                while True:
                    net = self.name(self.next())
                    self.wires.add(net)
                    if word != "wire":
                        names = [f"{net}[{bit}]" for bit in bits] if bits else [net]
                        for bit in names:
                            self.ports[bit] = word
                    if self.next() == ";":
                        break
            elif word == "assign":
                left = self.reference()
                self.next()
                right = self.reference()
                self.next()
                for target, source in zip(left, right):
                    self.alias[target] = source
            else:
                instance = self.name(self.next())
                pins = {}
                self.next()
                while self.peek() != ")":
                    if self.next() == ".":
                        pin = self.next()
                        self.next()
                        pins[pin] = [] if self.peek() == ")" else self.reference()
                        self.next()
                self.next()
                self.next()
                self.instances.append((word, instance, pins))

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net


# chain tracing

def trace(netlist, models, flop_cells, chain_count):
    pass_through = set()
    for cell, (pins, body) in models.items():
        inputs = [pin for pin, way in pins.items() if way == "input"]
        outputs = [pin for pin, way in pins.items() if way == "output"]
        if len(inputs) == 1 and len(outputs) == 1 and re.search(
                rf"assign\s+{outputs[0]}\s*=\s*{inputs[0]}\s*;", body):
            pass_through.add(cell)

    loads = {}
    driver = {}
    flops = {}
    for cell, instance, pins in netlist.instances:
        directions = models.get(cell, ({}, ""))[0]
        for pin, nets in pins.items():
            for net in nets:
                net = netlist.resolve(net)
                if directions.get(pin) == "output":
                    driver[net] = (cell, instance, pin)
                else:
                    loads.setdefault(net, []).append((cell, instance, pin))
        if cell in flop_cells:
            flops[instance] = (cell, pins)

    instance_pins = {instance: pins for _, instance, pins in netlist.instances}
    ports_on = {}
    for port in netlist.ports:
        ports_on.setdefault(netlist.resolve(port), []).append(port)

    def single(pins, pin):
        nets = pins.get(pin) or []
        return netlist.resolve(nets[0]) if len(nets) == 1 else None

    def clock_root(net):
        for _ in range(64):
            if net is None:
                return "?"
            for port in ports_on.get(net, []):
                if netlist.ports[port] == "input":
                    return port
            if net not in driver:
                return "?"
            cell, instance, _ = driver[net]
            pins = instance_pins[instance]
            directions = models.get(cell, ({}, ""))[0]
            if "CLK" in directions and "GCLK" in directions:
                net = single(pins, "CLK")
                continue
            inputs = [pin for pin, way in directions.items() if way == "input"]
            if len(inputs) != 1:
                return "?"
            net = single(pins, inputs[0])
        return "?"

    # next scan input reached from a net, through buffers only
    def followers(net):
        found = []
        queue = [net]
        seen = {net}
        while queue:
            current = queue.pop()
            for port in ports_on.get(current, []):
                if port.startswith("scan_out["):
                    found.append(("port", port))
            for cell, instance, pin in loads.get(current, []):
                if pin == "SCD" and instance in flops:
                    found.append(("flop", instance))
                elif cell in pass_through:
                    output = next(p for p, way in models[cell][0].items() if way == "output")
                    following = single(instance_pins[instance], output)
                    if following is not None and following not in seen:
                        seen.add(following)
                        queue.append(following)
        return found

    chains = []
    chained = set()
    for index in range(chain_count):
        order = []
        problem = None
        net = netlist.resolve(f"scan_in[{index}]")
        while problem is None:
            found = followers(net)
            if len(found) != 1:
                where = order[-1] if order else f"scan_in[{index}]"
                if not found:
                    problem = f"ends at {where}"
                else:
                    problem = f"forks after {where} to {len(found)} loads"
                break
            kind, name = found[0]
            if kind == "port":
                if name != f"scan_out[{index}]":
                    problem = f"reaches {name}"
                break
            if name in chained:
                problem = f"reaches {name} a second time"
                break
            chained.add(name)
            order.append(name)
            net = single(flops[name][1], "Q")
            if net is None:
                problem = f"no Q net on {name}"

        roots = set()
        for name in order:
            pins = flops[name][1]
            roots.add(clock_root(single(pins, "CLK" if "CLK" in pins else "CLK_N")))
        if problem is None and roots != {DOMAINS[index]}:
            problem = f"clocked by {', '.join(sorted(roots))}, not {DOMAINS[index]}"
        chains.append((order, problem))

    unchained = sorted(set(flops) - chained)
    return chains, unchained, flops


# simulation

def simulate(netlist_path, netlist, models, cycles, chain_count, build, jobs):
    # verilator refuses an instance named like a net, as the scan_en buffers
    # from scan_stitch.tcl are, so those instances are renamed in a copy
    clashes = {instance for _, instance, _ in netlist.instances} & netlist.wires
    if clashes:
        renamed = build / "simulation_netlist.v"
        pattern = re.compile(r"^\s*\S+\s+(\\\S+ |[A-Za-z_][\w$]*)\s*\(")
        with open(netlist_path) as source, open(renamed, "w") as target:
            for line in source:
                match = pattern.match(line)
                if match and match.group(1).lstrip("\\").rstrip() in clashes:
                    name = match.group(1).rstrip()
                    name += "_instance " if name.startswith("\\") else "_instance"
                    line = line[:match.start(1)] + name + line[match.end(1):]
                target.write(line)
        netlist_path = renamed

    physical = build / "physical_cells.v"
    known = set(models)
    missing = {}
    for cell, _, pins in netlist.instances:
        if cell not in known:
            missing.setdefault(cell, []).append(bool(pins))
    stubs = []
    for cell, connected in sorted(missing.items()):
        if any(connected):
            raise ScanError(f"no simulation model for {cell}")
        stubs.append(f"module {cell};\nendmodule\n")
    physical.write_text("".join(stubs))

    seeds = [random.Random(f"scan chain {index}") for index in range(chain_count)]
    sequences = [[seed.getrandbits(1) for _ in range(cycles)] for seed in seeds]
    stimulus = build / "stimulus.hex"
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            word = sum(sequences[index][cycle] << index for index in range(chain_count))
            handle.write(f"{word:03x}\n")

    objects = build / "obj"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "ixia_sfp_scan", "-Mdir", str(objects), "-j", str(jobs),
               "--build-jobs", str(jobs), "-O1",
               str(HERE / "ixia_sfp_scan.sv"), str(netlist_path), str(build / "cells.v"),
               str(physical), str(HERE / "sky130_fd_sc_hd__sdlclkp_4.v"),
               str(HERE / "sky130_sram_1kbyte_1rw1r_32x256_8.v")]
    started = time.time()
    run(command, build / "verilator.log", 2400)
    print(f"verilator build: {time.time() - started:.0f} s")

    response = build / "response.hex"
    response.unlink(missing_ok=True)
    started = time.time()
    run([str(objects / "Vixia_sfp_scan"), f"+stimulus={stimulus}", f"+response={response}"],
        build / "simulation.log", 1800)
    print(f"simulation: {time.time() - started:.0f} s for {cycles} cycles")
    log = (build / "simulation.log").read_text()
    if "SCAN BENCH DONE" not in log:
        raise ScanError(f"bench did not finish, see {build / 'simulation.log'}")
    selected = [line for line in log.splitlines() if line.startswith("SRAM SELECTED")]

    words = [int(line, 16) for line in response.read_text().split()]
    if len(words) != cycles:
        raise ScanError(f"{len(words)} responses for {cycles} cycles")
    outputs = [[(word >> index) & 1 for word in words] for index in range(chain_count)]
    return sequences, outputs, selected


def shift_delay(sent, seen):
    cycles = len(sent)
    for delay in range(cycles - 64 + 1):
        if seen[delay:] == sent[:cycles - delay]:
            return delay
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", default=str(ROOT / "build/ixia_sfp/results/sky130hd/ixia_sfp/base"))
    parser.add_argument("--netlist")
    parser.add_argument("--odb")
    parser.add_argument("--build", default=str(ROOT / "build/scan"))
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    os.environ["TMPDIR"] = "/tmp"
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    started = time.time()

    netlist_path = pick_netlist(args, build)
    print(f"netlist: {netlist_path}")

    liberty = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / \
        "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
    if not liberty.is_file():
        raise ScanError(f"no liberty {liberty}")
    cells = build / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_dir {liberty}; "
         f"write_verilog -noattr {cells}"], build / "yosys.log", 600)
    models = module_ports(cells.read_text())

    # read_liberty leaves the clock gate without a function, so it has its own model
    flop_cells = {cell for cell, (_, body) in models.items() if re.search(r"@\((posedge|negedge)", body)}
    for path in ("sky130_fd_sc_hd__sdlclkp_4.v", "sky130_sram_1kbyte_1rw1r_32x256_8.v"):
        models.update(module_ports((HERE / path).read_text()))

    netlist = Netlist(netlist_path)
    chain_count = sum(1 for port in netlist.ports if port.startswith("scan_in["))
    if chain_count != len(DOMAINS):
        raise ScanError(f"{chain_count} scan_in bits, {len(DOMAINS)} chains expected")
    chains, unchained, flops = trace(netlist, models, flop_cells, chain_count)

    longest = max(len(order) for order, _ in chains)
    cycles = longest + MARGIN
    sent, seen, selected = simulate(netlist_path, netlist, models, cycles, chain_count, build, args.jobs)

    failed = False
    print(f"{'chain':>5}  {'clock':<8}  {'flops':>5}  {'shift':>5}  result")
    for index, (order, problem) in enumerate(chains):
        delay = shift_delay(sent[index], seen[index])
        if problem is None and delay != len(order):
            problem = "no shift delay reproduces scan_in" if delay is None \
                else f"shift delay {delay} against {len(order)} flops"
        failed |= problem is not None
        shown = "-" if delay is None else str(delay)
        result = "pass" if problem is None else f"FAIL ({problem})"
        print(f"{index:>5}  {DOMAINS[index]:<8}  {len(order):>5}  {shown:>5}  {result}")

    print(f"flip-flops: {len(flops)}, in chains: {len(flops) - len(unchained)}")
    if unchained:
        failed = True
        print(f"flops in no chain: {len(unchained)}, first {unchained[0]}")
    if selected:
        failed = True
        print(f"SRAM selected during shift: {len(selected)} times, first: {selected[0]}")
    print(f"run time: {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        status = main()
    except ScanError as error:
        print(f"error: {error}")
        status = 1
    except Exception as error:
        print(f"error: {type(error).__name__}: {error}")
        status = 1
    print("SCAN PASS" if status == 0 else "SCAN FAIL")
    sys.exit(status)
