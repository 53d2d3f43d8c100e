#!/usr/bin/env python3
"""Clock pin slew of the partition's leaf drivers against their registers' spread.

Reads the clock pin slews that scripts/clock_pin_slew_whatif.tcl writes
(slew in ps, net, driver instance, driver cell) and the final DEF, and
prints, for the ICGx2 gates and the BUFx8 leaf buffers, how many drivers
exceed the slew limit in each band of the half-perimeter of their
registers' placement. Fails on a line or a net it cannot read.

Usage: scripts/clock_leaf_spread.py SLEW_FILE DEF [LIMIT_PS]
"""
import collections
import re
import sys


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    slew_file, def_file = sys.argv[1], sys.argv[2]
    limit = float(sys.argv[3]) if len(sys.argv) == 4 else 60.0
    slews = collections.defaultdict(list)
    drivers = {}
    with open(slew_file) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 4:
                sys.exit(f"clock_leaf_spread: FAIL unparsed line {number}: {line.strip()}")
            slews[words[1]].append(float(words[0]))
            drivers[words[1]] = words[3]
    kinds = {"ICGx2_ASAP7_75t_R": "ICGx2 gates", "BUFx8_ASAP7_75t_L": "BUFx8 leaf buffers"}
    wanted = {net for net, cell in drivers.items() if cell in kinds}
    if not wanted:
        sys.exit("clock_leaf_spread: FAIL no ICGx2 or BUFx8 driver in the slew file")

    # Component locations and the wanted nets' sinks from the DEF
    places = {}
    sinks = {}
    section = None
    current = None
    component = re.compile(r"\s*- (\S+) \S+ .*\( (-?\d+) (-?\d+) \)")
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                break
            if section == "components":
                match = component.match(line)
                if match:
                    places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            elif section == "nets":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    current = name if name in wanted else None
                    if current:
                        sinks[current] = []
                if current:
                    for inst, _pin in re.findall(r"\( (\S+) (\S+) \)", line):
                        if inst in places:
                            sinks[current].append(places[inst])
    missing = wanted - {net for net, points in sinks.items() if len(points) >= 2}
    if missing:
        sys.exit(f"clock_leaf_spread: FAIL {len(missing)} nets not found in the DEF, first {sorted(missing)[0]}")

    bands = [(0, 10), (10, 20), (20, 30), (30, 50), (50, 100), (100, 10000)]
    units = 1000.0
    for cell, label in kinds.items():
        rows = []
        for net in sorted(wanted):
            if drivers[net] != cell:
                continue
            xs = [p[0] for p in sinks[net]]
            ys = [p[1] for p in sinks[net]]
            spread = (max(xs) - min(xs) + max(ys) - min(ys)) / units
            rows.append((spread, max(slews[net])))
        print(f"{label}: {len(rows)} drivers, {sum(1 for r in rows if r[1] > limit)} over {limit:.0f} ps")
        for low, high in bands:
            band = [r for r in rows if low <= r[0] < high]
            if band:
                over = sum(1 for r in band if r[1] > limit)
                print(f"  spread {low} to {high} um: {len(band)} drivers, {over} over, worst {max(r[1] for r in band):.1f} ps")


if __name__ == "__main__":
    main()
