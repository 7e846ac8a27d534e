"""Summary of the strict antenna deck's report: one line for each gate that
breaks a rule, at the lowest layer where it breaks it, and a verdict."""
import sys
import xml.etree.ElementTree as ET

lyrdb, report, topcell = sys.argv[1:4]


def fail(message):
    print(f"strict antennas: FAIL, {message}")
    sys.exit(1)


try:
    root = ET.parse(lyrdb).getroot()
except (OSError, ET.ParseError) as error:
    fail(f"{lyrdb} can't be read: {error}")
if root.find("categories") is None or root.find("items") is None:
    fail(f"{lyrdb} has no categories or items section")

# The rules of the deck, in its order; a category that the report names and
# this list does not is a rule this summary can't judge
ORDER = ["Ant.a", "Ant.c"] + [f"Ant.b_{m}" for m in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
                                                      "TopMetal1", "TopMetal2")] \
    + [f"Ant.d_{v}" for v in ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")] \
    + [f"Ant.e_{m}" for m in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")] \
    + [f"Ant.f_{v}" for v in ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")] \
    + ["Ant.g", "Ant.h", "Ant.i"]
# The cumulative ratio that each Ant.b and Ant.d step compares
SUMS = {"Ant.b_Metal1": "m1_ratio", "Ant.b_Metal2": "sum_m1_m2", "Ant.b_Metal3": "sum_m1_m3",
        "Ant.b_Metal4": "sum_m1_m4", "Ant.b_Metal5": "sum_m1_m5", "Ant.b_TopMetal1": "sum_m1_tm1",
        "Ant.b_TopMetal2": "sum_m1_tm2", "Ant.d_Via1": "sum_v1", "Ant.d_Via2": "sum_v1_v2",
        "Ant.d_Via3": "sum_v1_v3", "Ant.d_Via4": "sum_v1_v4", "Ant.d_TopVia1": "sum_v1_tv1",
        "Ant.d_TopVia2": "sum_v1_tv2"}

categories = [c.findtext("name") for c in root.find("categories")]
unknown = [c for c in categories if c.strip("'") not in ORDER]
if unknown:
    fail(f"the report has categories that this summary does not know: {unknown}")
if len(categories) < len(ORDER):
    fail(f"the report has {len(categories)} categories, the deck's rules are {len(ORDER)}")

gates = {}
for item in root.find("items"):
    category = item.findtext("category", "").strip("'")
    shape = None
    values = {}
    for value in item.find("values"):
        text = value.text or ""
        if text.startswith("polygon: ") or text.startswith("box: "):
            shape = text.split(": ", 1)[1]
        elif text.startswith("[#"):
            name, _, number = text[2:].partition("] float: ")
            try:
                values[name] = float(number)
            except ValueError:
                fail(f"unparsed value '{text}' in {category}")
        elif text.startswith("edge-pair: ") or text.startswith("edge: "):
            shape = text.split(": ", 1)[1]
        else:
            fail(f"unparsed value '{text}' in {category}")
    if shape is None:
        fail(f"an item of {category} has no shape")
    points = [tuple(float(n) for n in p.split(",")) for p in shape.strip("()").split(";")]
    x = min(p[0] for p in points)
    y = min(p[1] for p in points)
    ratio = values.get(SUMS.get(category, ""), None)
    entry = gates.setdefault((x, y), [])
    entry.append((ORDER.index(category), category, ratio))

lines = []
for (x, y), entries in sorted(gates.items(), key=lambda g: -max(e[2] or 0 for e in g[1])):
    entries.sort()
    first = entries[0]
    worst = max((e[2] for e in entries if e[2] is not None), default=None)
    rules = ", ".join(e[1] for e in entries)
    ratio = f", ratio {first[2]:.0f} at its first layer, {worst:.0f} at most" if first[2] is not None else ""
    lines.append(f"gate at ({x:.3f}, {y:.3f}): {first[1]}{ratio} ({rules})")

with open(report, "w") as out:
    out.write(f"Strict antenna check of {topcell}: {len(gates)} gates over a limit\n")
    for line in lines:
        out.write(line + "\n")
for line in lines[:40]:
    print(f"strict antennas: {line}")
if gates:
    fail(f"{len(gates)} gates of {topcell} over an antenna limit (report {report})")
print(f"strict antennas: PASS, no gate of {topcell} over an antenna limit ({len(categories)} rules read)")
