#!/usr/bin/env python3
# Shift phase map of both routed levels

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

TOP = "khojak_phy"
PARTITION = "khojak_lane_pair"
PHASES = range(5)
PHASE_PERIOD_NS = 50.0
PHASE_STEP_NS = 10.0
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_PINS = {"CLK", "GATE_N"}
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl)")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate)")


def fail(message):
    print(f"phase_map: FAIL {message}")
    sys.exit(1)


def clean(name):
    return name.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, path, module):
        if not path.is_file():
            fail(f"{path} is missing")
        text = path.read_text()
        found = re.search(rf"^module {module}\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M)
        if not found:
            fail(f"{path} holds no module {module}")
        body = found.group(1)
        self.module = module
        self.ports = {}
        for direction, msb, lsb, names in re.findall(
                r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
            for name in names.split(","):
                self.ports[clean(name)] = (direction, int(msb) - int(lsb) + 1 if msb else 1)
        self.instances = {}
        self.sinks = defaultdict(list)
        self.drivers = {}
        statement = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((\s*\..*?)\);", re.S | re.M)
        connection = re.compile(r"\.(\w+)\(\s*((?:\\\S+\s)|[^(){}\s]+)\s*\)")
        # Instance buses are written as concatenations, most significant bit first
        concatenation = re.compile(r"\.(\w+)\(\s*\{(.*?)\}\s*\)", re.S)
        for master, name, pins in statement.findall(body):
            name = clean(name)
            if master in ("input", "output", "wire", "inout", "assign"):
                continue
            wiring = {pin: clean(net) for pin, net in connection.findall(pins)}
            for pin, nets in concatenation.findall(pins):
                bits = [clean(net) for net in re.findall(r"\\\S+\s|[^,\s]+", nets)]
                for index, net in enumerate(bits):
                    wiring[f"{pin}[{len(bits) - 1 - index}]"] = net
            self.instances[name] = (master, wiring)
            for pin, net in wiring.items():
                if pin in OUTPUT_PINS or (master == PARTITION and self.is_partition_output(pin)):
                    self.drivers[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))
        if not self.instances:
            fail(f"{path} holds no instances")

        # Follow assignments like buffers
        self.assigns = defaultdict(list)
        for target, source in re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", body, re.M):
            self.assigns[clean(source)].append(clean(target))

    partition_outputs = set()

    def is_partition_output(self, pin):
        return pin.split("[")[0] in self.partition_outputs

    def master(self, instance):
        return self.instances[instance][0]

    def net(self, instance, pin):
        return self.instances[instance][1].get(pin)

    # Find the flops, latches and partitions that a clock net reaches through buffers, muxes and gates
    def clock_sinks(self, net):
        reached = defaultdict(int)
        partitions = set()
        todo, seen = [net], set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            todo += self.assigns.get(current, [])
            for instance, pin in self.sinks.get(current, []):
                master = self.master(instance)
                if master == PARTITION:
                    partitions.add((instance, pin))
                elif SEQUENTIAL.match(master):
                    if pin in CLOCK_PINS:
                        reached[master] += 1
                else:
                    for output in OUTPUT_PINS:
                        following = self.net(instance, output)
                        if following:
                            todo.append(following)
        return dict(reached), sorted(partitions)

    # Find the scan inputs, lockup latches and scan outputs that a net feeds through buffers
    def chain_step(self, net):
        targets = []
        todo, seen = [net], set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            todo += self.assigns.get(current, [])
            if current.startswith("scan_out") and current.split("[")[0] in self.ports:
                targets.append(("port", current))
            for instance, pin in self.sinks.get(current, []):
                master = self.master(instance)
                if SCAN_FLOP.match(master) and pin == "SCD":
                    targets.append(("flop", instance))
                elif master.startswith("sg13g2_dllrq") and instance.startswith("scan_lockup") and pin == "D":
                    targets.append(("lockup", instance))
                elif master == PARTITION and pin.startswith("scan_in"):
                    targets.append(("partition", (instance, pin)))
                elif PASS_THROUGH.match(master):
                    todo.append(self.net(instance, "X"))
        return targets

    def trace_chain(self, start):
        flops = lockups = 0
        net = start
        while True:
            targets = self.chain_step(net)
            if len(targets) != 1:
                fail(f"{self.module}: the chain from {start} meets {len(targets)} scan inputs at net {net}: "
                     f"{targets[:3]}")
            kind, target = targets[0]
            if kind == "port":
                return {"flops": flops, "lockups": lockups, "end": target}
            if kind == "partition":
                return {"partition": target}
            if kind == "flop":
                flops += 1
            else:
                lockups += 1
            net = self.net(target, "Q")
            if flops + lockups > 5000:
                fail(f"{self.module}: the chain from {start} does not end")


def expand(ports, prefix):
    bits = []
    for name, (direction, width) in sorted(ports.items()):
        if re.fullmatch(prefix, name):
            bits += [f"{name}[{bit}]" for bit in range(width)] if width > 1 else [name]
    return bits


def chain_map(top, partition):
    partition_chains = {}
    for port in expand(partition.ports, r"scan_in"):
        chain = partition.trace_chain(port)
        if "end" not in chain:
            fail(f"{PARTITION}: the chain from {port} leaves the level")
        partition_chains[port] = chain
    rows = []
    for phase in PHASES:
        for port in expand(top.ports, rf"scan_in_{phase}"):
            chain = top.trace_chain(port)
            row = {"phase": phase, "scan_in": port}
            if "partition" in chain:
                instance, pin = chain["partition"]
                inside = partition_chains[pin]
                outside = top.chain_step(top.net(instance, inside["end"]))
                if len(outside) != 1 or outside[0][0] != "port":
                    fail(f"{TOP}: {instance}/{inside['end']} reaches {outside}, not one scan output")
                row.update(level=PARTITION, instance=instance, partition_scan_in=pin,
                           partition_scan_out=inside["end"], scan_out=outside[0][1],
                           flops=inside["flops"], lockups=inside["lockups"])
            else:
                row.update(level=TOP, instance=TOP, scan_out=chain["end"], flops=chain["flops"],
                           lockups=chain["lockups"])
            rows.append(row)
    return rows


def phase_clocks(top):
    rows = []
    for phase in PHASES:
        buffer = f"u_test_clocks.u_phase_buffer_{phase}"
        if buffer not in top.instances:
            fail(f"{TOP} has no {buffer}")
        flops, partitions = top.clock_sinks(top.net(buffer, "X"))
        if partitions:
            if len(partitions) != 1 or partitions[0][1] != "test_phase_clk":
                fail(f"test_phase_{phase} reaches {partitions}, expected one test_phase_clk pin")
            rows.append({"phase": phase, "level": PARTITION, "instance": partitions[0][0],
                         "top_registers": sum(flops.values())})
        else:
            rows.append({"phase": phase, "level": TOP, "instance": TOP, "top_registers": sum(flops.values())})
    return rows


def phase_steps(folder):
    steps = []
    for mode in ("shift", "capture"):
        for corner in ("slow", "fast"):
            path = folder / f"{mode}_{corner}_phase_steps.txt"
            if not path.is_file():
                fail(f"{path} is missing; run make flat-timing first")
            lines = [line.split() for line in path.read_text().splitlines() if line and not line.startswith("#")]
            if not lines:
                fail(f"{path} holds no phase steps")
            for fields in lines:
                if len(fields) != 6:
                    fail(f"{path}: unreadable line {' '.join(fields)}")
                launch, capture, side, slack, start, end = fields
                steps.append({"mode": mode, "corner": corner, "launch": launch, "capture": capture,
                              "check": side, "slack_ns": None if slack == "-" else float(slack),
                              "startpoint": start, "endpoint": end})
    return steps


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def rst(clocks, chains, steps):
    lines = []
    rows = []
    for clock in clocks:
        mine = [chain for chain in chains if chain["phase"] == clock["phase"]]
        lengths = sorted({chain["flops"] for chain in mine})
        lockups = sum(chain["lockups"] for chain in mine)
        rows.append([f"test_phase_{clock['phase']}", f"{clock['phase'] * PHASE_STEP_NS:.0f}", clock["level"],
                     clock["instance"], f"scan_in_{clock['phase']}[7:0]", f"scan_out_{clock['phase']}[7:0]",
                     " to ".join(str(length) for length in (lengths[0], lengths[-1])) if len(lengths) > 1
                     else str(lengths[0]), str(lockups)])
    lines += table(["phase", "rises (ns)", "level", "instance", "chain inputs", "chain outputs", "flops a chain",
                    "lockups"], rows)
    lines.append("")
    rows = []
    keys = sorted({(step["launch"], step["capture"]) for step in steps},
                  key=lambda pair: (int(pair[0][-1]), int(pair[1][-1])))
    for launch, capture in keys:
        row = [launch, capture]
        for mode in ("shift", "capture"):
            for side in ("setup", "hold"):
                values = [step["slack_ns"] for step in steps if step["launch"] == launch and
                          step["capture"] == capture and step["mode"] == mode and step["check"] == side]
                present = [value for value in values if value is not None]
                row.append(f"{min(present):.3f}" if present else "none")
        rows.append(row)
    lines += table(["launch", "capture", "shift setup", "shift hold", "capture setup", "capture hold"], rows)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=Path("build"), type=Path)
    parser.add_argument("--flat-timing", default=Path("build/flat_timing"), type=Path)
    parser.add_argument("--out", default=Path("build/handoff/phase_map"), type=Path)
    parser.add_argument("--doc", type=Path, help="document whose phase map section is rewritten")
    parser.add_argument("--label", default="the routed levels in the build folder",
                        help="the runs that the netlists and the flat timing come from")
    arguments = parser.parse_args()

    # Read both routed netlists
    partition = Netlist(arguments.build / PARTITION / "6_final.v", PARTITION)
    Netlist.partition_outputs = {name for name, (direction, _) in partition.ports.items() if direction == "output"}
    top = Netlist(arguments.build / TOP / "6_final.v", TOP)
    print(f"phase_map: read {len(partition.instances)} instances of {PARTITION} and {len(top.instances)} of {TOP}")

    clocks = phase_clocks(top)
    chains = chain_map(top, partition)
    for clock in clocks:
        mine = [chain for chain in chains if chain["phase"] == clock["phase"]]
        if len(mine) != 8 or any(chain["instance"] != clock["instance"] for chain in mine):
            fail(f"the chains of scan_in_{clock['phase']} do not all run in {clock['instance']}")
        print(f"phase_map: test_phase_{clock['phase']} clocks {clock['instance']}, "
              f"chains of {min(c['flops'] for c in mine)} to {max(c['flops'] for c in mine)} flops")
    steps = phase_steps(arguments.flat_timing)
    print(f"phase_map: {len(steps)} phase-step slacks from {arguments.flat_timing}")

    arguments.out.mkdir(parents=True, exist_ok=True)
    data = {"generator": "flow/handoff/phase_map.py", "phase_period_ns": PHASE_PERIOD_NS,
            "phase_step_ns": PHASE_STEP_NS, "phases": clocks, "chains": chains, "phase_steps": steps}
    (arguments.out / "phase_map.json").write_text(json.dumps(data, indent=1) + "\n")
    lines = rst(clocks, chains, steps)
    (arguments.out / "phase_map.rst").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"phase_map: wrote {arguments.out}/phase_map.json and phase_map.rst")

    # Replace the section between the markers of the document
    if arguments.doc:
        text = arguments.doc.read_text()
        begin, end = ".. phase map begin\n", ".. phase map end\n"
        if text.count(begin) != 1 or text.count(end) != 1 or text.index(begin) > text.index(end):
            fail(f"{arguments.doc} has no single phase map section")
        generated = [f"Generated by ``flow/handoff/phase_map.py`` from {arguments.label}; do not edit.", ""]
        section = begin + "\n" + "\n".join(generated + lines) + "\n\n"
        text = text[:text.index(begin)] + section + text[text.index(end):]
        arguments.doc.write_text(text)
        print(f"phase_map: rewrote the phase map section of {arguments.doc}")


if __name__ == "__main__":
    main()
