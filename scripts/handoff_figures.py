"""Pins, supplies and clock insertion of one revision's hand-off views, for the integration guide."""

import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCKS = ["clk", "reg_clk"]
ENTRIES = ["clk", "rst_n", "reg_clk", "reg_rst_n"]


def read_lef(path):
    text = Path(path).read_text()
    width, height = map(float, re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M).groups())
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        use = re.search(r"USE\s+(\w+)", body).group(1)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        pins[name] = (use, shapes)
    if not pins:
        sys.exit(f"handoff_figures: no pins in {path}")
    return width, height, pins


def edge(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    for name, touches in (("west", x0 <= 0.0), ("east", x1 >= width), ("south", y0 <= 0.0), ("north", y1 >= height)):
        if touches:
            return name
    return "inside"


def clock_tree_paths(path, clock):
    """First entries (smallest input slew) of the clock pin's min and max clock_tree_path tables, rise."""
    text = Path(path).read_text()
    pin = re.search(r'pin\("?%s"?\)\s*\{(.*?)\n    \}' % re.escape(clock), text, re.S)
    if not pin:
        sys.exit(f"handoff_figures: no pin {clock} in {path}")
    found = {}
    for kind in ("min", "max"):
        arc = re.search(r"timing_type : %s_clock_tree_path;.*?cell_rise\(\w+\) \{\s*values\(\"([^\"]+)\"" % kind,
                        pin.group(1), re.S)
        if not arc:
            sys.exit(f"handoff_figures: {clock} has no {kind}_clock_tree_path in {path}")
        found[kind] = float(arc.group(1).split(",")[0])
    return found


def main():
    folder = Path(sys.argv[1])
    width, height, pins = read_lef(folder / "oberalp_tx.lef")
    print(f"Outline: {width} by {height} um")

    # Signal pins by edge and layer, and the span of each bus along its edge
    counts = defaultdict(int)
    buses = defaultdict(lambda: defaultdict(list))
    for name, (use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        where = edge(shapes[0], width, height)
        layer, x0, y0, x1, y1 = shapes[0]
        counts[where, layer] += 1
        along = (x0 + x1) / 2 if where in ("south", "north") else (y0 + y1) / 2
        buses[where, layer][re.sub(r"\[\d+\]$", "", name)].append(along)
    print("\nSignal pins by edge and layer (span along the edge, um)")
    for key in sorted(counts):
        spans = [along for places in buses[key].values() for along in places]
        print(f"  {key[0]:6} {key[1]:4} {counts[key]:4} pins  {min(spans):8.3f} to {max(spans):8.3f}")
        for bus, places in sorted(buses[key].items(), key=lambda item: min(item[1])):
            print(f"      {bus:20} {len(places):4}  {min(places):8.3f} to {max(places):8.3f}")
    print(f"  total {sum(counts.values())}")

    print("\nClock and reset entries (centre of the pin shape, um)")
    for name in ENTRIES:
        use, shapes = pins[name]
        layer, x0, y0, x1, y1 = shapes[0]
        print(f"  {name:10} {edge(shapes[0], width, height):6} {layer}  x {(x0 + x1) / 2:.3f}  y {(y0 + y1) / 2:.3f}"
              f"  {x1 - x0:.3f} by {y1 - y0:.3f}")

    print("\nSupply pins")
    for name, (use, shapes) in sorted(pins.items()):
        if use not in ("POWER", "GROUND"):
            continue
        layers = sorted({shape[0] for shape in shapes})
        lows = sorted(shape[2] for shape in shapes)
        pitch = (lows[-1] - lows[0]) / (len(lows) - 1) if len(lows) > 1 else 0.0
        layer, x0, y0, x1, y1 = shapes[0]
        print(f"  {name} {use.lower()}: {len(shapes)} straps on {' '.join(layers)}, {y1 - y0:.2f} um wide,"
              f" {pitch:.2f} um pitch, x {x0} to {x1}")

    print("\nClock insertion in the timing views, at the smallest input slew, ps (min / max)")
    insertion = {}
    for corner in ("slow", "fast"):
        for clock in CLOCKS:
            paths = clock_tree_paths(folder / f"oberalp_tx_{corner}.lib", clock)
            insertion[corner, clock] = paths
            print(f"  {corner:5} {clock:8} {paths['min']:.1f} / {paths['max']:.1f}")

    # A view written with both corners loaded carries the slow delays in the fast view too, which
    # hides hold misses at the top: the fast view's latest insertion must lie below the slow view's
    # earliest
    mixed = [clock for clock in CLOCKS if insertion["fast", clock]["max"] >= insertion["slow", clock]["min"]]
    for clock in mixed:
        print(f"handoff_figures: FAIL fast view's {clock} insertion {insertion['fast', clock]['max']:.1f} ps"
              f" is not below the slow view's {insertion['slow', clock]['min']:.1f} ps")
    if mixed:
        sys.exit(1)


if __name__ == "__main__":
    main()
