"""Checks of the hand-off views"""

import hashlib
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as kdb

LEVELS = ("oduxc_port", "oduxc")
CORNERS = ("ss", "tt", "ff")

# Corner conditions of the kit's libraries
CONDITIONS = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}

# Routing layers that each level obstructs, and the layers of its supply pins
OBSTRUCTED = {"oduxc_port": [f"M{n}" for n in range(1, 6)], "oduxc": [f"M{n}" for n in range(1, 8)]}
SUPPLY_LAYERS = {"oduxc_port": {"M5"}, "oduxc": {"M8", "M9"}}

# ASAP7 GDS layers of the metals, drawn datatype
METAL_GDS = {f"M{n}": layer for n, layer in enumerate((19, 20, 30, 40, 50, 60, 70, 80, 90), start=1)}

# Clock period and scan_en value of each mode
MODES = {"func": ("941.18", "0"), "shift": ("10000", "1")}

failures = []


def result(name, ok, detail):
    print(f"views_check: {'pass' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def read_lef(path):
    """Macro name, size, pins {name: (use, layers)} and obstructed layers"""
    macro, size, pins, obstructed = None, None, {}, set()
    pin, section, layer = None, None, None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, section = words[1], "pin"
            pins[pin] = ["SIGNAL", set()]
        elif words[0] == "USE" and section == "pin":
            pins[pin][0] = words[1]
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and section == "pin":
            pins[pin][1].add(layer)
        elif words[0] == "RECT" and section == "obs":
            obstructed.add(layer)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            section = None
    return macro, size, pins, obstructed


def bodies(text, keyword):
    """The text inside the braces of every group named keyword"""
    found = []
    for match in re.finditer(rf"\b{keyword}\s*\([^)]*\)\s*\{{", text):
        depth, start = 1, match.end()
        position = start
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        found.append(text[start:position - 1])
    return found


def read_liberty(path):
    """Library name, cells, conditions, pins and clock-to-output delays"""
    text = path.read_text()
    library = re.search(r"^library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
    pins = set(re.findall(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M))

    # Take the first entry of every cell_rise table of a rising_edge arc
    delays = []
    for timing in bodies(text, "timing"):
        if re.search(r"timing_type\s*:\s*rising_edge", timing):
            for rise in bodies(timing, "cell_rise"):
                first = re.search(r"values\s*\(\s*\"\s*([-\d.eE+]+)", rise)
                if first:
                    delays.append(float(first.group(1)))
    return {
        "library": library.group(1) if library else None,
        "cells": cells,
        "conditions": (float(voltage.group(1)) if voltage else None, float(temperature.group(1)) if temperature else None),
        "pins": pins - {"VDD", "VSS"},
        "delay": sum(delays) / len(delays) if delays else None,
        "arcs": len(delays),
    }


def without_dates(path):
    return [line for line in path.read_text().split("\n") if not re.match(r"\s*(date|comment)\s*:", line)]


def check_lef(level, views, build):
    macro, size, pins, obstructed = read_lef(views / f"{level}.lef")
    result(f"lef_{level}_macro", macro == level and size is not None, f"macro {macro}, size {size}")
    signals = {name: layers for name, (use, layers) in pins.items() if use == "SIGNAL"}
    unplaced = sorted(name for name, layers in signals.items() if not layers <= {"M4", "M5"} or not layers)
    result(f"lef_{level}_pins", signals and not unplaced,
           f"{len(signals)} signal pins, {len(unplaced)} not on M4 or M5 {unplaced[:3]}")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        found = pins.get(name)
        expected = SUPPLY_LAYERS[level]
        ok = found is not None and found[0] == use and found[1] == expected
        shown = f"{found[0]} on {sorted(found[1])}" if found else "missing"
        result(f"lef_{level}_{name}", ok, f"{shown}, expected {use} on {sorted(expected)}")
    metals = {layer for layer in obstructed if re.fullmatch(r"M\d", layer)}
    cuts = sorted(layer for layer in obstructed if re.fullmatch(r"V\d", layer) and int(layer[1]) >= len(OBSTRUCTED[level]))
    result(f"lef_{level}_obstructions", metals == set(OBSTRUCTED[level]) and not cuts,
           f"metals {sorted(metals)}, cuts above the last metal {cuts}, expected {OBSTRUCTED[level][0]} to {OBSTRUCTED[level][-1]}")
    if level == "oduxc_port":
        # The top was built and signed off against the abstract stage's LEF
        built = build / "oduxc_port" / "oduxc_port.lef"
        same = (views / f"{level}.lef").read_bytes().split() == built.read_bytes().split()
        result("lef_oduxc_port_as_built", same, f"{'equals' if same else 'differs from'} {built}")
    return size, set(signals)


def check_liberty(level, views, build, lef_pins):
    libraries = {corner: read_liberty(views / f"{level}_{corner}.lib") for corner in CORNERS}
    for corner, library in libraries.items():
        voltage, temperature = library["conditions"]
        expected = CONDITIONS[corner]
        ok = (library["library"] == f"{level}_{corner}" and library["cells"] == [level]
              and voltage == expected[0] and temperature == expected[1])
        result(f"lib_{level}_{corner}", ok,
               f"library {library['library']}, cells {library['cells']}, {voltage} V, {temperature} C, "
               f"{library['arcs']} clock-to-output arcs")
        missing = sorted(lef_pins ^ library["pins"])
        result(f"lib_{level}_{corner}_pins", not missing, f"{len(library['pins'])} signal pins, {len(missing)} not in both LEF and Liberty {missing[:3]}")

    # A view written with another corner loaded takes that corner's
    # clock-to-output, so the three must fall from SS to FF
    delays = [libraries[corner]["delay"] for corner in CORNERS]
    ordered = None not in delays and delays[0] > delays[1] > delays[2]
    shown = ", ".join("none" if delay is None else f"{delay:.1f} ps" for delay in delays)
    result(f"lib_{level}_corner_order", ordered, f"mean clock-to-output at SS, TT, FF: {shown}")

    if level == "oduxc_port":
        for corner in CORNERS:
            built = build / "oduxc_port" / f"oduxc_port_{corner}.lib"
            same = without_dates(views / f"{level}_{corner}.lib") == without_dates(built)
            result(f"lib_oduxc_port_{corner}_as_built", same, f"{'equals' if same else 'differs from'} {built}")


def check_sdc(level, views):
    for mode, (period, scan) in MODES.items():
        text = (views / f"{level}.{mode}.sdc").read_text()
        clock = re.search(r"create_clock -name core_clk -period ([\d.]+)", text)
        case = re.search(r"set_case_analysis (\d) \[get_ports \{?scan_en\}?\]", text)
        shown_period = clock.group(1) if clock else "none"
        shown_case = case.group(1) if case else "none"
        ok = clock is not None and abs(float(clock.group(1)) - float(period)) < 0.01 and shown_case == scan
        result(f"sdc_{level}_{mode}", ok,
               f"core_clk period {shown_period} ps, scan_en {shown_case}, expected {period} and {scan}")
        shared = "/opt/signoff" in text or re.search(r"^\s*source\b", text, re.M)
        result(f"sdc_{level}_{mode}_alone", not shared, "reads no other file" if not shared else "sources another file")


def check_spef(level, views):
    with open(views / f"{level}.spef") as handle:
        head = handle.read(4096)
    design = re.search(r'^\*DESIGN\s+"([^"]+)"', head, re.M)
    result(f"spef_{level}", design is not None and design.group(1) == level,
           f"design {design.group(1) if design else 'not named'}")


def shape_counts(cell):
    layout = cell.layout()
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        size = cell.shapes(index).size()
        if size:
            counts[(info.layer, info.datatype)] = size
    return counts


def check_gds(views, sizes):
    partition_layout = kdb.Layout()
    partition_layout.read(str(views / "oduxc_port.gds"))
    partition = partition_layout.top_cell()
    box = partition.dbbox()
    result("gds_oduxc_port_outline", partition.name == "oduxc_port" and (round(box.width(), 3), round(box.height(), 3)) == sizes["oduxc_port"],
           f"top cell {partition.name}, {box.width():.3f} x {box.height():.3f} um, LEF {sizes['oduxc_port']}")
    partition_counts = shape_counts(partition)
    used = sorted({name for name, layer in METAL_GDS.items() for (number, _) in partition_counts if number == layer})
    above = sorted(set(used) - set(OBSTRUCTED["oduxc_port"]))
    result("gds_oduxc_port_metals", used and not above, f"shapes on {used}, {above or 'none'} above M5")

    top_layout = kdb.Layout()
    top_layout.read(str(views / "oduxc.gds"))
    top = top_layout.top_cell()
    box = top.dbbox()
    result("gds_oduxc_outline", top.name == "oduxc" and (round(box.width(), 3), round(box.height(), 3)) == sizes["oduxc"],
           f"top cell {top.name}, {box.width():.3f} x {box.height():.3f} um, LEF {sizes['oduxc']}")
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + instance.size()
    netlist = (views / "oduxc.v").read_text()
    instances = {name: len(re.findall(rf"^\s*{name}\s", netlist, re.M)) for name in ("oduxc_port", "fakeram_256x128")}
    merged = top_layout.cell("oduxc_port")
    same = (merged is not None and shape_counts(merged) == partition_counts
            and merged.child_instances() == partition.child_instances())
    result("gds_oduxc_merged_partition", placed.get("oduxc_port") == instances["oduxc_port"] == 8 and same,
           f"{placed.get('oduxc_port', 0)} partition instances ({instances['oduxc_port']} in the netlist), the merged cell "
           f"{'equals' if same else 'differs from'} the partition's GDS")
    sram = top_layout.cell("fakeram_256x128")
    empty = sram is not None and sram.is_empty()
    result("gds_oduxc_sram_cells", placed.get("fakeram_256x128") == instances["fakeram_256x128"] and sram is not None,
           f"{placed.get('fakeram_256x128', 0)} SRAM instances ({instances['fakeram_256x128']} in the netlist), cell {'empty (the kit has no SRAM layout)' if empty else 'with shapes'}")
    top_counts = shape_counts(top)
    supply = [name for name in ("M8", "M9") if (METAL_GDS[name], 0) in top_counts]
    result("gds_oduxc_supply", supply == ["M8", "M9"], f"top-level shapes on {supply}")


def manifest(views):
    try:
        commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        commit = "unknown"
    lines = [f"Views built by flow/views.sh at commit {commit}", "", f"{'file':<28} {'bytes':>14}  sha256"]
    for path in sorted(views.glob("*")):
        if path.is_file() and path.suffix in {".gds", ".lef", ".lib", ".v", ".spef", ".sdc"}:
            digest = hashlib.sha256()
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
            lines.append(f"{path.name:<28} {path.stat().st_size:>14}  {digest.hexdigest()}")
    (views / "views.txt").write_text("\n".join(lines) + "\n")


def main():
    build = Path(sys.argv[1] if len(sys.argv) > 1 else "build")
    views = build / "views"

    # Check that every view was written
    expected = [f"{level}{suffix}" for level in LEVELS for suffix in
                (".gds", ".lef", ".v", ".spef", ".func.sdc", ".shift.sdc", "_ss.lib", "_tt.lib", "_ff.lib")]
    missing = [name for name in expected if not (views / name).is_file() or (views / name).stat().st_size == 0]
    result("files", not missing, f"{len(expected) - len(missing)} of {len(expected)} views written, missing {missing}")
    if missing:
        return 1

    sizes = {}
    for level in LEVELS:
        size, pins = check_lef(level, views, build)
        sizes[level] = size
        check_liberty(level, views, build, pins)
        check_sdc(level, views)
        check_spef(level, views)
    check_gds(views, sizes)
    if failures:
        print(f"views_check: FAIL, {len(failures)} checks: {', '.join(failures)}")
        return 1
    manifest(views)
    print("views_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
