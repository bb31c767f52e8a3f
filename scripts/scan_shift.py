"""Traces every scan chain of a level's database in its netlist and shifts a pattern through all of them."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scan_shift_cells import CheckError, read_kit_cells, scan_polarity, single_input_polarity, write_models
from scan_shift_netlist import Connectivity, describe, plain, read_netlist

# Shift mode runs every clock at 200 MHz on its own port.
SHIFT_PERIOD_NS = 5.0
THREADS = 4
PARTITION = "sod_lane"
SRAM_MODEL = "sim/fakeregfile_128x64.v"
# A prime above the quad's 48 chains, so that each chain's one walks on a cycle of its own
WALK_PERIOD = 53
SCAN_IN_PIN = "SI"
SCAN_ENABLE_PIN = "SE"
# The flow keeps a chain from ending on a flop named like this.
FIRST_STAGE_NAMES = re.compile(r"sync.*meta")

# Chains by clock, as "clock=first:count", the same as the flow's SCAN_DOMAINS
LEVELS = {
    "sod_lane": {
        "clocks": ["lane_clk"],
        "resets": ["lane_rst_n"],
        "chains": "lane_clk=0:8",
    },
    "sod_quad": {
        "clocks": ["lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk", "core_clk", "reg_clk"],
        "resets": ["lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n", "core_rst_n", "reg_rst_n"],
        "chains": "lane0_clk=32:2 lane1_clk=34:2 lane2_clk=36:2 lane3_clk=38:2 core_clk=40:6 reg_clk=46:2",
        "partition_chains": "lane0_clk=0:8 lane1_clk=8:8 lane2_clk=16:8 lane3_clk=24:8",
        # reg_clk is core_clk divided by two, and paths between them are timed.
        "related": [{"core_clk", "reg_clk"}],
    },
}


def domains(text):
    chains = {}
    for item in text.split():
        clock, span = item.split("=")
        first, count = (int(value) for value in span.split(":"))
        for chain in range(first, first + count):
            chains[chain] = clock
    return chains


def run(command, log, timeout, what):
    """Runs a tool with its output in a log; a missing tool, a crash or a time-out stops the check."""
    started = time.time()
    try:
        with open(log, "w") as file:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what} did not finish in {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{what} failed with exit code {result.returncode}, see {log}")
    return time.time() - started


def write_netlist(odb, out, name):
    if not os.path.isfile(odb):
        raise CheckError(f"no database {odb}")
    netlist = os.path.join(out, f"{name}.v")
    pins = os.path.join(out, f"{name}.pins.json")
    for path in (netlist, pins):
        if os.path.exists(path):
            os.remove(path)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_write.py")
    seconds = run(["openroad", "-threads", str(THREADS), "-python", "-no_splash", "-exit", script,
                   "--odb", odb, "--netlist", netlist, "--pins", pins],
                  os.path.join(out, f"{name}.write.log"), 600, f"writing the netlist of {odb}")
    if not os.path.isfile(netlist) or not os.path.isfile(pins):
        raise CheckError(f"openroad wrote no netlist for {odb}")
    with open(pins) as file:
        masters = json.load(file)
    print(f"scan_shift: wrote {netlist} from {odb} ({seconds:.0f} s)")
    return netlist, masters


def read_chains(path):
    """The flow's chain list: 'chain K CLOCK N flops', then one flop a line."""
    chains = {}
    current = None
    try:
        with open(path) as file:
            for line in file:
                match = re.fullmatch(r"chain (\d+) (\S+) (\d+) flops", line.strip())
                if match:
                    current = int(match.group(1))
                    chains[current] = {"clock": match.group(2), "count": int(match.group(3)), "flops": []}
                elif line.strip() and current is not None and line.startswith("  "):
                    chains[current]["flops"].append(line.strip().replace("\\", ""))
                elif line.strip():
                    raise CheckError(f"{path}: cannot read line '{line.strip()}'")
    except OSError as error:
        raise CheckError(f"cannot read the chain list {path}: {error}")
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


def read_insertions(path):
    """An ECO's stitching: 'before FLOP', then the flops that it put ahead of FLOP, in chain order."""
    groups = []
    try:
        with open(path) as file:
            for line in file:
                match = re.fullmatch(r"before (\S+)", line.strip())
                if match:
                    groups.append((match.group(1).replace("\\", ""), []))
                elif line.strip() and groups and line.startswith("  "):
                    groups[-1][1].append(line.strip().replace("\\", ""))
                elif line.strip():
                    raise CheckError(f"{path}: cannot read line '{line.strip()}'")
    except OSError as error:
        raise CheckError(f"cannot read the ECO's chain list {path}: {error}")
    if not groups or not all(flops for _, flops in groups):
        raise CheckError(f"{path} stitches no flop")
    return groups


def insert_flops(chains, groups, source):
    """The chain list as the ECO left it."""
    listed = {flop for entry in chains.values() for flop in entry["flops"]}
    for before, flops in groups:
        for flop in flops:
            if flop in listed:
                raise CheckError(f"{source} stitches {flop} in again")
            listed.add(flop)
        found = [number for number, entry in chains.items() if before in entry["flops"]]
        if len(found) != 1:
            raise CheckError(f"{source} stitches before {before}, which is on {len(found)} chains of the chain list")
        entry = chains[found[0]]
        position = entry["flops"].index(before)
        entry["flops"][position:position] = flops
        entry["count"] += len(flops)
        print(f"scan_shift: {source} puts {len(flops)} flops into chain {found[0]} before {before}, "
              f"{entry['count']} flops")


class Chain:
    def __init__(self, number):
        self.number = number
        self.segments = []
        self.inversions = 0
        self.clocks = set()
        self.last = None

    def flops(self):
        names = []
        for segment in self.segments:
            if isinstance(segment, tuple):
                instance, chain = segment
                names.extend(f"{instance}/{name}" for name in chain.flops())
            else:
                names.append(segment)
        return names

    def length(self):
        return len(self.flops())

    def clock(self):
        return sorted(str(clock) for clock in self.clocks)[0]


class Level:
    """One module of a netlist, its scan flops, their clocks and the chains through them."""

    def __init__(self, name, module, masters, cells, partition=None):
        self.name = name
        self.settings = LEVELS[name]
        self.module = module
        self.cells = cells
        self.partition = partition
        self.problems = []
        self.notes = []
        self.kinds = {}
        self.macro_clock_cache = {}
        self.stages = None
        directions = {}
        for master, pins in masters["pins"].items():
            directions[master] = dict(pins)
            for pin, direction in pins.items():
                directions[master][re.sub(r"\[\d+\]$", "", pin)] = direction
        self.connectivity = Connectivity(module, directions.get)

        # A net that write_verilog names like a port it does not reach is
        # merged with that port, and shows up here.
        for node, found in self.connectivity.several_drivers().items():
            self.problems.append(f"net {' = '.join(self.connectivity.names(node)) or plain(node)} has {len(found)} "
                                 "drivers: " + ", ".join(describe(item) for item in found))

        self.scan_flops = {}
        for instance in module.instances:
            kind = self.kind(instance.cell)
            if kind == "scan":
                self.scan_flops[instance.name] = instance
            elif kind == "register":
                self.problems.append(f"{instance.name} ({instance.cell}) is a register without scan")
        self.clock = {}
        for name, instance in self.scan_flops.items():
            root, reason = self.clock_root(self.pin_net(instance, self.cells[instance.cell].pin_with("clock")))
            if root is None:
                self.problems.append(f"{name}: clock comes from {reason}, not from a clock port")
            self.clock[name] = root

    def kind(self, cell_name):
        if cell_name in self.kinds:
            return self.kinds[cell_name]
        cell = self.cells.get(cell_name)
        if cell_name == PARTITION:
            kind = "partition"
        elif cell is None:
            kind = "macro"
        elif cell.clock_gate:
            kind = "clock_gate"
        elif scan_polarity(cell, SCAN_IN_PIN, SCAN_ENABLE_PIN) is not None:
            kind = "scan"
        elif cell.ff or cell.latch:
            kind = "register"
        elif single_input_polarity(cell) is not None:
            kind = "buffer"
        else:
            kind = "logic"
        self.kinds[cell_name] = kind
        return kind

    def pin_net(self, instance, pin):
        return self.connectivity.pin_net.get((instance.name, pin))

    def through(self, instance):
        """Input net and inversion of a buffer or inverter."""
        cell = self.cells[instance.cell]
        return self.pin_net(instance, cell.inputs()[0]), single_input_polarity(cell)

    def clock_root(self, node):
        for _ in range(256):
            found = self.connectivity.drivers.get(node, [])
            if len(found) != 1:
                return None, f"a net with {len(found)} drivers"
            owner, pin = found[0]
            if owner == "port":
                if pin in self.settings["clocks"]:
                    return pin, None
                return None, f"port {pin}"
            if owner == "constant":
                return None, f"a constant {pin}"
            kind = self.kind(owner.cell)
            if kind == "buffer":
                node = self.through(owner)[0]
            elif kind == "clock_gate":
                node = self.pin_net(owner, self.cells[owner.cell].pin_with("clock_gate_clock_pin"))
            else:
                return None, f"{owner.name}/{pin}"
        return None, "a path of over 256 cells"

    def follow(self, node):
        """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
        sinks = []
        stack = [(node, 0)]
        seen = set()
        while stack:
            node, inversions = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            for owner, pin in self.connectivity.loads.get(node, []):
                if owner == "port":
                    if pin.startswith("scan_out["):
                        sinks.append((owner, pin, inversions))
                    continue
                kind = self.kind(owner.cell)
                if kind == "scan" and pin == SCAN_IN_PIN:
                    sinks.append((owner, pin, inversions))
                elif kind == "partition" and pin.startswith("scan_in["):
                    sinks.append((owner, pin, inversions))
                elif kind == "buffer":
                    output = self.cells[owner.cell].outputs()[0]
                    stack.append((self.pin_net(owner, output), inversions ^ single_input_polarity(self.cells[owner.cell])))
        return sinks

    def trace(self, number):
        chain = Chain(number)
        node = self.connectivity.net(f"scan_in[{number}]")
        where = f"scan_in[{number}]"
        visited = set()
        while True:
            sinks = self.follow(node)
            if not sinks:
                self.problems.append(f"chain {number} stops at {where}: nothing takes it on")
                return None
            if len(sinks) > 1:
                names = ", ".join(describe(sink[:2]) for sink in sinks)
                self.problems.append(f"chain {number} forks after {where} into {names}")
                return None
            owner, pin, inversions = sinks[0]
            chain.inversions ^= inversions
            if owner == "port":
                if pin != f"scan_out[{number}]":
                    self.problems.append(f"chain {number} leaves at {pin}")
                    return None
                return chain
            if owner.name in visited:
                self.problems.append(f"chain {number} loops back to {owner.name}")
                return None
            visited.add(owner.name)
            if self.kind(owner.cell) == "partition":
                index = int(re.fullmatch(r"scan_in\[(\d+)\]", pin).group(1))
                inner = self.partition.chains.get(index)
                if inner is None:
                    self.problems.append(f"chain {number} enters {owner.name} on chain {index}, which is broken there")
                    return None
                chain.segments.append((owner.name, inner))
                chain.inversions ^= inner.inversions
                root, _reason = self.clock_root(self.pin_net(owner, inner.clock()))
                chain.clocks.add(root)
                chain.last = (self.partition, inner.last[1], f"{owner.name}/{inner.last[2]}")
                node = self.pin_net(owner, f"scan_out[{index}]")
                where = f"{owner.name}/scan_out[{index}]"
            else:
                output, flop_inversions = scan_polarity(self.cells[owner.cell], SCAN_IN_PIN, SCAN_ENABLE_PIN)
                chain.segments.append(owner.name)
                chain.inversions ^= flop_inversions
                chain.clocks.add(self.clock[owner.name])
                chain.last = (self, owner.name, owner.name)
                node = self.pin_net(owner, output)
                where = f"{owner.name}/{output}"

    def listed_chains(self):
        return domains(self.settings["chains"])

    def trace_all(self):
        self.expected = domains(self.settings["chains"])
        if self.partition is not None:
            self.expected.update(domains(self.settings["partition_chains"]))
        ports = [bit for bit in self.module.port_bits("input") if bit.startswith("scan_in[")]
        if len(ports) != len(self.expected):
            self.problems.append(f"{len(ports)} scan_in ports, {len(self.expected)} chains planned")
        self.chains = {}
        for number, clock in sorted(self.expected.items()):
            chain = self.trace(number)
            if chain is None:
                continue
            self.chains[number] = chain
            if chain.clocks != {clock}:
                shown = " ".join(sorted(str(item) for item in chain.clocks))
                self.problems.append(f"chain {number} runs on {shown}, planned on {clock}")

        # Every scan flop on exactly one chain
        chained = set()
        for chain in self.chains.values():
            for segment in chain.segments:
                if isinstance(segment, str):
                    chained.add(segment)
        for name in sorted(set(self.scan_flops) - chained):
            self.problems.append(f"scan flop {name} is on no chain")

    def first_stage(self, name):
        """Why a flop is a synchronizer's first stage, or None."""
        instance = self.scan_flops[name]
        cell = self.cells[instance.cell]
        data = [pin for pin in cell.inputs() if pin not in (SCAN_IN_PIN, SCAN_ENABLE_PIN, cell.pin_with("clock"))]
        for pin in data:
            node = self.pin_net(instance, pin)
            for _ in range(256):
                found = self.connectivity.drivers.get(node, [])
                if len(found) != 1:
                    break
                owner, driver_pin = found[0]
                if owner == "port":
                    if driver_pin in self.settings["resets"]:
                        return f"the asynchronous input {driver_pin}"
                    break
                if owner == "constant":
                    break
                kind = self.kind(owner.cell)
                if kind == "buffer":
                    node = self.through(owner)[0]
                    continue
                if kind == "scan" and not self.related(self.clock.get(owner.name), self.clock[name]):
                    return f"{owner.name} on {self.clock.get(owner.name)}"
                if kind in ("partition", "macro"):
                    clocks = self.macro_clocks(owner)
                    if clocks and not any(self.related(clock, self.clock[name]) for clock in clocks):
                        return f"{owner.name}/{driver_pin} on {' '.join(sorted(clocks))}"
                break
        return None

    def related(self, first, second):
        if first == second:
            return True
        return any(first in group and second in group for group in self.settings.get("related", []))

    def macro_clocks(self, instance):
        if instance.name not in self.macro_clock_cache:
            clocks = set()
            for bits in instance.pins.values():
                for bit in bits:
                    root, _reason = self.clock_root(self.connectivity.net(bit))
                    if root is not None:
                        clocks.add(root)
            self.macro_clock_cache[instance.name] = clocks
        return self.macro_clock_cache[instance.name]

    def first_stages(self):
        if self.stages is None:
            self.stages = {}
            for name in self.scan_flops:
                reason = self.first_stage(name)
                if reason:
                    self.stages[name] = reason
        return self.stages


# Checks of the chains
def compare_with_list(level, listed, source):
    for number in sorted(set(listed) | set(level.listed_chains())):
        if number not in listed:
            level.problems.append(f"chain {number} is missing from {source}")
            continue
        if number not in level.listed_chains():
            level.problems.append(f"{source} lists chain {number}, which the level does not plan")
            continue
        chain = level.chains.get(number)
        if chain is None:
            continue
        entry = listed[number]
        traced = chain.flops()
        if entry["clock"] not in chain.clocks:
            level.problems.append(f"chain {number}: {source} gives {entry['clock']}, the netlist {' '.join(map(str, chain.clocks))}")
        if entry["count"] != len(entry["flops"]):
            level.problems.append(f"chain {number}: {source} counts {entry['count']} flops and names {len(entry['flops'])}")
        if len(traced) != len(entry["flops"]):
            level.problems.append(f"chain {number}: {len(traced)} flops in the netlist, {len(entry['flops'])} in {source}")
        for position, (netlist_name, listed_name) in enumerate(zip(traced, entry["flops"])):
            if netlist_name != listed_name:
                level.problems.append(f"chain {number}: flop {position} is {netlist_name} in the netlist, "
                                      f"{listed_name} in {source}")
                break


def check_ends(level):
    """No chain may end on a synchronizer's first stage, judged from the netlist's structure."""
    ends = 0
    for number, chain in sorted(level.chains.items()):
        owner, name, shown = chain.last
        reason = owner.first_stages().get(name)
        if reason:
            level.problems.append(f"chain {number} ends on {shown}, a synchronizer's first stage (its D comes from {reason})")
            ends += 1
    return ends


def note_first_stages(level):
    stages = level.first_stages()
    named = {name for name in level.scan_flops if FIRST_STAGE_NAMES.search(name)}
    print(f"scan_shift: {level.name}: {len(stages)} synchronizer first stages found by structure, "
          f"{len(named)} flops named like {FIRST_STAGE_NAMES.pattern}")
    for name in sorted(set(stages) - named):
        level.notes.append(f"{name} takes {stages[name]} but is not named as a synchronizer")
    for name in sorted(named - set(stages)):
        level.notes.append(f"{name} is named as a synchronizer but its D comes from its own clock")


# Simulation
def write_bench(level, path, by_clock, patterns, cycles):
    module = level.module
    clocks = level.settings["clocks"]
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;", ""]
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        span = module.ranges.get(port)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        if direction == "input":
            value = "1'b1" if port in ("scan_en", "test_mode") else "0"
            lines.append(f"  reg {width}{port} = {value};")
        else:
            lines.append(f"  wire {width}{port};")
        connections.append(f"    .{port}({port})")
    lines += ["", f"  {module.name} dut (", ",\n".join(connections), "  );", ""]

    # One process a clock: sample the chain outputs, then drive the next pattern bits
    half = SHIFT_PERIOD_NS / 2
    for index, clock in enumerate(clocks):
        chains = by_clock[clock]
        if not chains:
            continue
        outputs = ", ".join(f"scan_out[{number}]" for number in chains)
        inputs = ", ".join(f"scan_in[{number}]" for number in chains)
        memory = os.path.join(os.path.dirname(path), f"pattern_{clock}.mem")
        with open(memory, "w") as file:
            for cycle in range(cycles[clock]):
                file.write("".join(str(patterns[number][cycle]) for number in chains) + "\n")
        phase = 0.1 + 0.37 * index
        lines += [
            f"  reg [{len(chains) - 1}:0] pattern_{clock} [0:{cycles[clock] - 1}];",
            f"  reg done_{clock} = 1'b0;",
            "  initial begin",
            f"    $readmemb(\"{os.path.abspath(memory)}\", pattern_{clock});",
            f"    #{phase:.3f};",
            f"    for (integer cycle = 0; cycle < {cycles[clock]}; cycle = cycle + 1) begin",
            f"      $display(\"SCAN {clock} %0d %b\", cycle, {{{outputs}}});",
            f"      {{{inputs}}} = pattern_{clock}[cycle];",
            f"      #{half} {clock} = 1'b1;",
            f"      #{half} {clock} = 1'b0;",
            "    end",
            f"    done_{clock} = 1'b1;",
            "  end",
            "",
        ]
    idle = [clock for clock in clocks if not by_clock[clock]]
    for clock in idle:
        lines += [f"  always #{half} {clock} = ~{clock};", ""]
    done = " && ".join(f"done_{clock}" for clock in clocks if by_clock[clock])
    lines += ["  initial begin", f"    wait ({done});", "    $display(\"SCAN DONE\");", "    $finish;", "  end", "",
              "endmodule", ""]
    with open(path, "w") as file:
        file.write("\n".join(lines))
    return by_clock


def simulate(level, netlists, models, out):
    lengths = {number: chain.length() for number, chain in level.chains.items()}
    clocks = level.settings["clocks"]
    by_clock = {clock: [number for number, owner in sorted(level.expected.items()) if owner == clock] for clock in clocks}

    # A one walks through zeros on every chain, each on its own cycle of 53,
    # for twice the longest chain of its clock and a little more.
    cycles = {}
    patterns = {}
    for clock, chains in by_clock.items():
        longest = max([lengths.get(number, 0) for number in chains] or [0])
        cycles[clock] = 2 * longest + 32
        for number in chains:
            patterns[number] = [1 if cycle % WALK_PERIOD == number % WALK_PERIOD else 0 for cycle in range(cycles[clock])]
    bench = os.path.join(out, "scan_shift_bench.v")
    write_bench(level, bench, by_clock, patterns, cycles)

    compiled = os.path.join(out, "scan_shift_bench.vvp")
    if os.path.exists(compiled):
        os.remove(compiled)
    sources = [bench] + netlists + [models, SRAM_MODEL]
    for source in sources:
        if not os.path.isfile(source):
            raise CheckError(f"no simulation source {source}")
    compile_log = os.path.join(out, "iverilog.log")
    seconds = run(["iverilog", "-g2012", "-o", compiled, "-s", "scan_shift_bench"] + sources,
                  compile_log, 900, "iverilog")
    with open(compile_log) as file:
        warnings = [line.strip() for line in file if "warning" in line.lower() or "error" in line.lower()]
    for line in warnings:
        level.problems.append(f"iverilog: {line}")
    print(f"scan_shift: compiled the bench in Icarus ({seconds:.0f} s)")

    simulation_log = os.path.join(out, "vvp.log")
    seconds = run(["vvp", "-n", compiled], simulation_log, 1800, "vvp")
    samples = {clock: {} for clock in by_clock}
    finished = False
    with open(simulation_log) as file:
        for line in file:
            parts = line.split()
            if parts[:1] == ["SCAN"] and len(parts) == 4 and parts[1] in samples:
                samples[parts[1]][int(parts[2])] = parts[3]
            elif parts == ["SCAN", "DONE"]:
                finished = True
    if not finished:
        raise CheckError(f"the simulation did not finish, see {simulation_log}")
    print(f"scan_shift: shifted {max(cycles.values())} cycles at {1000 / SHIFT_PERIOD_NS:.0f} MHz ({seconds:.0f} s)")

    # Each output shows the X start for exactly the chain's length, then the
    # pattern with the chain's inversions.
    results = {}
    for clock, chains in by_clock.items():
        for position, number in enumerate(chains):
            chain = level.chains.get(number)
            if chain is None:
                continue
            length, inversions = lengths[number], chain.inversions
            miss = None
            for cycle in range(cycles[clock]):
                word = samples[clock].get(cycle)
                if word is None or len(word) != len(chains):
                    raise CheckError(f"the simulation log has no sample of {clock} at cycle {cycle}")
                seen = word[position].lower()
                if cycle < length:
                    if seen in "01":
                        miss = f"scan_out[{number}] is {seen} at cycle {cycle}, before the pattern can arrive after {length} flops"
                        break
                else:
                    expected = str(patterns[number][cycle - length] ^ inversions)
                    if seen != expected:
                        miss = f"scan_out[{number}] is {seen} at cycle {cycle}, expected {expected}"
                        break
            results[number] = miss
            if miss:
                level.problems.append(f"chain {number} ({clock}, {length} flops): {miss}")
    return results, max(cycles.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--odb", required=True, help="any database from chain stitching on")
    parser.add_argument("--chains", help="the flow's chain list (default build/LEVEL/3_2_chains.chains)")
    parser.add_argument("--eco-chains", help="an ECO's list of the flops that it stitched into the chains of --chains")
    parser.add_argument("--lane-odb", help="the partition's database (quad; default build/sod_lane/ and the quad's file name)")
    parser.add_argument("--lane-chains", help="the partition's chain list (default build/sod_lane/3_2_chains.chains)")
    parser.add_argument("--out", help="work folder (default build/scan_shift/LEVEL.STAGE)")
    args = parser.parse_args()

    started = time.time()
    stage = os.path.splitext(os.path.basename(args.odb))[0]
    out = args.out or os.path.join("build", "scan_shift", f"{args.level}.{stage}")
    os.makedirs(out, exist_ok=True)
    chains_file = args.chains or os.path.join("build", args.level, "3_2_chains.chains")

    cells = read_kit_cells()
    used = set()

    # The partition, from its own database
    partition = None
    netlists = []
    if args.level == "sod_quad":
        lane_odb = args.lane_odb or os.path.join("build", PARTITION, os.path.basename(args.odb))
        lane_netlist, lane_masters = write_netlist(lane_odb, out, PARTITION)
        used |= set(lane_masters["pins"])
        lane_module = read_netlist(lane_netlist).get(PARTITION)
        if lane_module is None or lane_masters["top"] != PARTITION:
            raise CheckError(f"{lane_odb} holds no block {PARTITION}")
        print(f"scan_shift: the partitions are simulated from the netlist of {lane_odb}")
        partition = Level(PARTITION, lane_module, lane_masters, cells)
        partition.trace_all()
        compare_with_list(partition, read_chains(args.lane_chains or os.path.join("build", PARTITION, "3_2_chains.chains")),
                          "the partition's chain list")
        netlists.append(lane_netlist)

    netlist, masters = write_netlist(args.odb, out, args.level)
    used |= set(masters["pins"])
    models = os.path.join(out, "cells.v")
    write_models(cells, used, models)
    module = read_netlist(netlist).get(args.level)
    if module is None:
        raise CheckError(f"{netlist} holds no module {args.level}")
    if masters["top"] != args.level:
        raise CheckError(f"{args.odb} holds {masters['top']}, not {args.level}")
    netlists.insert(0, netlist)
    level = Level(args.level, module, masters, cells, partition)
    level.trace_all()
    chains = read_chains(chains_file)
    if args.eco_chains:
        insert_flops(chains, read_insertions(args.eco_chains), args.eco_chains)
    compare_with_list(level, chains, "the chain list")

    # Partition chains pass straight through the quad.
    if partition is not None:
        for number in sorted(domains(level.settings["partition_chains"])):
            chain = level.chains.get(number)
            if chain is None:
                continue
            lane, index = divmod(number, 8)
            segments = [(segment[0], segment[1].number) if isinstance(segment, tuple) else segment
                        for segment in chain.segments]
            if segments != [(f"u_lane{lane}", index)]:
                level.problems.append(f"chain {number} is not u_lane{lane}'s chain {index} alone")

    # Chain ends and synchronizers
    for owner in ([partition] if partition else []) + [level]:
        note_first_stages(owner)
    ends = check_ends(level)

    # Shift
    results, cycles = simulate(level, netlists, models, out) if level.chains else ({}, 0)

    # Report
    for number, chain in sorted(level.chains.items()):
        inside = "".join(f" through {segment[0]} chain {segment[1].number}" for segment in chain.segments
                         if isinstance(segment, tuple))
        polarity = "inverted" if chain.inversions else "not inverted"
        outcome = "MISSED" if results.get(number) else "shifted"
        print(f"  chain {number}: {chain.clock()}, {chain.length()} flops{inside}, {polarity}, "
              f"last {chain.last[2]}, {outcome}")
    problems = (partition.problems if partition else []) + level.problems
    notes = (partition.notes if partition else []) + level.notes
    for note in notes:
        print(f"scan_shift: note: {note}")
    for problem in problems:
        print(f"scan_shift: FAIL {problem}")
    print(f"scan_shift: {ends} of {len(level.chains)} chains end on a synchronizer's first stage")
    flops = sum(chain.length() for chain in level.chains.values())
    verdict = "FAIL" if problems else "PASS"
    print(f"scan_shift: {verdict} {args.level} {args.odb}: {len(level.chains)} of {len(level.expected)} chains, "
          f"{flops} flops, {cycles} shift cycles, {len(problems)} problems, {time.time() - started:.0f} s")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print(f"scan_shift: FAIL cannot run: {error}")
        sys.exit(2)
