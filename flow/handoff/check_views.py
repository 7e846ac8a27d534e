#!/usr/bin/env python3
# Hand-off view consistency

import re
import sys
import tomllib
from pathlib import Path

CORNERS = {"slow": 1.08, "typ": 1.2, "fast": 1.32}
MODES = ("func", "shift", "capture")


def fail(message):
    print(f"check_views: FAIL {message}")
    sys.exit(1)


def read(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    return path.read_text()


def verilog_ports(text, module):
    found = re.search(rf"^module {module}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not found:
        fail(f"no module {module} in the netlist")
    bits = set()
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", found.group(2), re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                bits.update(f"{name}[{index}]" for index in range(low, high + 1))
            else:
                bits.add(name)
    return bits


def lef_pins(text, macro):
    found = re.search(rf"^MACRO {macro}\n(.*?)^END {macro}", text, re.S | re.M)
    if not found:
        fail(f"no MACRO {macro} in the abstract")
    body = found.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
        use = re.search(r"USE (\w+) ;", pin)
        pins[name.replace("\\", "")] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": set(re.findall(r"LAYER (\S+) ;", pin)),
            "shapes": len(re.findall(r"RECT ", pin)),
        }
    if "OBS" not in body:
        fail(f"the abstract of {macro} has no obstructions")
    return (float(size.group(1)), float(size.group(2))), pins


def liberty_pins(text, cell):
    if not re.search(rf'^\s*cell \("?{cell}"?\)', text, re.M):
        fail(f"no cell {cell} in the Liberty view")
    return set(re.findall(r'^\s*pin\s*\("([^"]+)"\)', text, re.M))


def clock_to_output(text):
    values = []
    for table in re.findall(r'timing_type : rising_edge;\s*cell_rise\(\w+\)\s*\{\s*index_1\([^)]*\);'
                            r'\s*values\("([^"]+)"\)', text):
        values.extend(float(value) for value in table.split(","))
    return sum(values) / len(values) if values else None


def main():
    if len(sys.argv) != 3:
        fail("usage: check_views.py LEVEL HANDOFF_DIR")
    level, folder = sys.argv[1], Path(sys.argv[2])
    problems = []

    # Read the netlists
    ports = verilog_ports(read(folder / f"{level}.v"), level)
    powered = verilog_ports(read(folder / f"{level}_power.v"), level)
    if powered - ports != {"VDD", "VSS"}:
        problems.append(f"the supply netlist adds {sorted(powered - ports)} rather than VDD and VSS")
    print(f"check_views: {level} has {len(ports)} port bits")

    # Compare the abstract with the netlist
    limits = tomllib.loads(read(Path("signoff") / f"{level}.limits.toml"))
    supply_layer = limits["routing"]["top_supply_layer"]
    size, pins = lef_pins(read(folder / f"{level}.lef"), level)
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if signals != ports:
        problems.append(f"abstract and netlist differ: {sorted(signals ^ ports)[:5]}")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None or pin["use"] != use:
            problems.append(f"the abstract has no {use} pin {name}")
        elif pin["layers"] != {supply_layer}:
            problems.append(f"{name} lies on {sorted(pin['layers'])}, not on {supply_layer}")
        else:
            print(f"check_views: {name} has {pin['shapes']} shapes on {supply_layer}")
    print(f"check_views: abstract {size[0]} x {size[1]} um with {len(signals)} signal pins")

    # Check each timing model against the netlist and against the other corners
    delays = {}
    for corner, voltage in CORNERS.items():
        text = read(folder / f"{level}_{corner}.lib")
        library = re.search(r"^library \((\S+)\)", text, re.M)
        if not library or library.group(1) != f"{level}_{corner}":
            problems.append(f"the {corner} model is not the library {level}_{corner}")
        nominal = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
        if not nominal or abs(float(nominal.group(1)) - voltage) > 1e-6:
            problems.append(f"the {corner} model is not characterized at {voltage} V")
        missing = ports - liberty_pins(text, level)
        if missing:
            problems.append(f"the {corner} model lacks {len(missing)} ports, such as {sorted(missing)[:3]}")
        delays[corner] = clock_to_output(text)
        if delays[corner] is None:
            problems.append(f"the {corner} model has no clock-to-output arc")
    if None not in delays.values():
        print("check_views: mean clock-to-output " + ", ".join(f"{c} {d:.3f} ns" for c, d in delays.items()))
        if not delays["fast"] < delays["typ"] < delays["slow"]:
            problems.append("the clock-to-output delays do not fall from the slow to the fast corner")

    # Check the parasitics and constraints are there and name the level
    for corner in CORNERS:
        with open(folder / f"{level}_{corner}.spef") as spef:
            header = spef.read(400)
        if f'*DESIGN "{level}"' not in header:
            problems.append(f"the {corner} parasitics are not of {level}")
    for mode in MODES:
        if "create_clock" not in read(folder / f"{level}.{mode}.sdc"):
            problems.append(f"the {mode} constraints define no clock")

    for problem in problems:
        print(f"check_views: FAIL {problem}")
    if problems:
        sys.exit(1)
    print(f"check_views: PASS {level}")


if __name__ == "__main__":
    main()
