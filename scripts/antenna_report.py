"""Judges the markers of check-antenna's deck.

Usage: antenna_report.py REPORT.lyrdb MARKERS.txt

The deck marks each gate of a net whose cumulative metal area, up to a
layer, exceeds the rule's ratio to the net's gate area (Ant.b, 200 for every
metal), once for that layer and once for each layer above it. A net's gates
carry the same figures, so markers with equal figures are one net here, and
a net is named by the lowest layer on which it is over and its cumulative
ratio there.

The sign-off tool's notes for this kit (signoff help closing, ihp-sg13g2)
let a ratio up to 220 stand against the limit of 200. A net over 220, or any
marker of another rule (Ant.a, c, d, f, g, h and i; e and f need the diode
flag that the stricter deck never sets), fails the check. Every net over 200
is listed in MARKERS.txt, the worst first, and the first twenty are printed.
A report that cannot be read, or a marker without the figures it needs,
fails too.
"""

import re
import sys
import xml.etree.ElementTree as ET

STAND = 220.0
LIMIT = 200.0
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SUMS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}


def fail(message):
    print(f"check-antenna: FAIL, {message}")
    sys.exit(1)


def centre(text):
    points = [tuple(float(v) for v in p.split(",")) for p in re.findall(r"-?[\d.]+,-?[\d.]+", text)]
    if not points:
        return None
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)


def main():
    report, markers_file = sys.argv[1], sys.argv[2]
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read {report}: {error}")
    if root.tag != "report-database" or root.find("items") is None or root.find("categories") is None:
        fail(f"{report} is not a report database with categories and items")
    categories = [c.findtext("name") for c in root.find("categories").findall("category")]
    for metal in METALS:
        if f"Ant.b_{metal}" not in categories:
            fail(f"{report} has no category Ant.b_{metal}")

    nets = {}
    others = []
    for item in root.find("items").findall("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        figures = {}
        shape = None
        for value in item.find("values").findall("value") if item.find("values") is not None else []:
            text = value.text or ""
            tagged = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if tagged:
                figures[tagged.group(1)] = float(tagged.group(2))
            elif re.match(r"(polygon|box): ", text):
                shape = text
        where = centre(shape) if shape else None
        if where is None:
            fail(f"a marker of {category} in {cell} has no shape")
        if not category.startswith("Ant.b_"):
            others.append((category, cell, where))
            continue
        metal = category[len("Ant.b_"):]
        if metal not in SUMS:
            fail(f"unknown category {category}")
        # The cumulative sums grow with the category; the layers' own
        # ratios are the net's.
        key = (cell, tuple(sorted((k, v) for k, v in figures.items() if not k.startswith("sum_"))))
        net = nets.setdefault(key, {"cell": cell, "figures": figures, "layers": set(), "gates": set()})
        net["layers"].add(metal)
        net["gates"].add(where)

    rows = []
    for net in nets.values():
        lowest = min(net["layers"], key=METALS.index)
        name = SUMS[lowest]
        if name not in net["figures"]:
            fail(f"a marker of Ant.b_{lowest} in {net['cell']} has no figure {name}")
        ratio = net["figures"][name]
        x, y = sorted(net["gates"])[0]
        rows.append((ratio, lowest, net["cell"], x, y, len(net["gates"])))
    rows.sort(reverse=True)

    over = [r for r in rows if r[0] > STAND]
    standing = [r for r in rows if r[0] <= STAND]
    with open(markers_file, "w") as out:
        out.write("# Nets over the antenna ratio of 200: ratio, lowest layer over, cell, first gate x y (um), gates\n")
        for ratio, metal, cell, x, y, gates in rows:
            out.write(f"{ratio:.1f} {metal} {cell} {x:.3f} {y:.3f} {gates}\n")
        for category, cell, (x, y) in others:
            out.write(f"# {category} {cell} {x:.3f} {y:.3f}\n")

    print(f"ANTENNA nets over {LIMIT:.0f}: {len(rows)}, of them over {STAND:.0f}: {len(over)}; "
          f"markers of other rules: {len(others)}")
    for ratio, metal, cell, x, y, gates in rows[:20]:
        print(f"ANTENNA {ratio:.1f} on {metal} in {cell}, gate at {x:.3f} {y:.3f} um ({gates} gates)")
    for category, cell, (x, y) in others[:20]:
        print(f"ANTENNA {category} in {cell} at {x:.3f} {y:.3f} um")
    if over or others:
        fail(f"{len(over)} nets over {STAND:.0f} and {len(others)} markers of other rules, listed in {markers_file}")
    if standing:
        print(f"check-antenna: PASS, {len(standing)} nets between {LIMIT:.0f} and {STAND:.0f} stand, listed in {markers_file}")
    else:
        print("check-antenna: PASS, no net over the antenna ratio")


if __name__ == "__main__":
    main()
