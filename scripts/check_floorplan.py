#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import pathlib
import re
import sys

PLATFORM_LEF = pathlib.Path("/opt/orfs/flow/platforms/asap7/lef")

# Targets of each level
TARGETS = {
    "syrk_tile": {
        "utilization": (66.0, 74.0),
        "pin_sides": [("*", "S")],
        "signal_layers": "M2-M6",
        "top_layer": "M6",
        "top_supply_layer": "M6",
        "chains": 12,
        "macros": {},
        "height_to_width": (1.38, 1.42),
    },
    "syrk_top": {
        "utilization": (10.0, 75.0),
        "pin_sides": [
            ("op_*", "W"),
            ("res_*", "E"),
            ("ahb_*", "S"),
            ("irq", "S"),
            ("hclk", "S"),
            ("hresetn", "S"),
            ("tck", "S"),
            ("trst_n", "S"),
            ("tms", "S"),
            ("tdi", "S"),
            ("tdo", "S"),
            ("test_mode", "S"),
            ("scan_*", "S"),
        ],
        "signal_layers": "M2-M7",
        "top_layer": "M7",
        "top_supply_layer": "M9",
        "chains": 44,
        "macros": {
            "fakeram_256x64": {"N", "FN"},
            "fakeregfile_128x64": {"N", "FN"},
            "fakeregfile_64x64": {"N", "FN"},
            "syrk_tile": {"N", "FS"},
        },
        "channel_um": 12.0,
        "near_square": 1.05,
    },
}

SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^DFF[HL]Q")
RESET_FLOP = re.compile(r"^DFFASRHQN")
TAP = re.compile(r"^TAPCELL_")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = path.read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        rows.append((x / units, y / units, count * step / units))
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            x, y = int(place.group(2)) / units, int(place.group(3)) / units
            components.append((name, master, x, y, place.group(4)))
        else:
            components.append((name, master, None, None, None))
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);\s*$", section, re.M | re.S):
        name, _, rest = match.groups()
        if "+ USE POWER" in rest or "+ USE GROUND" in rest or "SPECIAL" in rest:
            continue
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", rest)
        if place:
            pins.append((name, layer.group(1) if layer else None,
                         int(place.group(2)) / units, int(place.group(3)) / units))
        else:
            pins.append((name, None, None, None))
    special_layers = set(re.findall(r"^\s*\+ (?:ROUTED|NEW|FIXED) (M\d)", text, re.M))
    special_layers |= set(re.findall(r"\+ LAYER (M\d)", text))
    return die, rows, components, pins, special_layers


def read_setup(level):
    settings = {}
    for line in pathlib.Path(f"flow/{level}/setup.tcl").read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def side(x, y, die, tolerance=0.5):
    if abs(y - die[1]) < tolerance:
        return "S"
    if abs(y - die[3]) < tolerance:
        return "N"
    if abs(x - die[0]) < tolerance:
        return "W"
    if abs(x - die[2]) < tolerance:
        return "E"
    return "inside"


def wildcard(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def layer_number(name):
    return int(name[1:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", help="placed DEF (default build/LEVEL/place.def)")
    arguments = parser.parse_args()

    level = arguments.level
    target = TARGETS[level]
    def_path = pathlib.Path(arguments.def_file or f"build/{level}/place.def")
    failures = []

    def check(ok, what):
        print(f"{'pass' if ok else 'FAIL'}  {what}")
        if not ok:
            failures.append(what)

    # Read the layout and the views it was made from
    print(f"check-floorplan: {level} from {def_path}")
    if not def_path.is_file():
        print(f"FAIL  {def_path} is missing")
        return 1
    lefs = sorted(PLATFORM_LEF.glob("asap7sc7p5t_28_*_1x_*.lef")) + sorted(PLATFORM_LEF.glob("fake*.lef"))
    abstract = pathlib.Path("build/syrk_tile/abstract/syrk_tile.lef")
    if abstract.is_file():
        lefs.append(abstract)
    sizes = read_sizes(lefs)
    die, rows, components, pins, special_layers = read_def(def_path)
    settings = read_setup(level)

    # Outline: the tile 1.4 high to 1 wide, the top near square
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    if "height_to_width" in target:
        low, high = target["height_to_width"]
        ratio = die_height / die_width
        check(low <= ratio <= high, f"die {die_width:.3f} x {die_height:.3f} um is {ratio:.3f} high to 1 wide, within [{low}, {high}]")
    if "near_square" in target:
        ratio = max(die_width, die_height) / min(die_width, die_height)
        check(ratio <= target["near_square"],
              f"die {die_width:.3f} x {die_height:.3f} um has sides {ratio:.3f} : 1, at most {target['near_square']} : 1")

    # Every instance placed, with a known size
    unplaced = [name for name, _, x, _, _ in components if x is None]
    check(not unplaced, f"every instance is placed ({len(unplaced)} not)")
    unknown = sorted({master for _, master, _, _, _ in components if master not in sizes})
    check(not unknown, f"every master has a LEF size ({', '.join(unknown[:5]) or 'all known'})")

    # Utilization of the core by cells, taps and macros
    core_area = sum(width * 0.270 for _, _, width in rows)
    macros = [item for item in components if item[1] in target["macros"]]
    macro_area = sum(sizes[master][0] * sizes[master][1] for _, master, _, _, _ in macros)
    cell_area = sum(sizes[master][0] * sizes[master][1] for _, master, _, _, _ in components
                    if master in sizes and master not in target["macros"])
    utilization = 100.0 * cell_area / core_area if core_area else 0.0
    low, high = target["utilization"]
    check(low <= utilization <= high,
          f"standard cells fill {utilization:.1f}% of {core_area:.0f} um2 of rows, within [{low}, {high}]%")

    # Keep-outs: no cell on a macro or within its halo
    halo = float(settings.get("macro_row_halo", "0"))
    boxes = []
    for name, master, x, y, _ in macros:
        width, height = sizes[master]
        boxes.append((name, x - halo, y - halo, x + width + halo, y + height + halo))
    intruders = 0
    for name, master, x, y, _ in components:
        if x is None or master in target["macros"] or master not in sizes:
            continue
        width, height = sizes[master]
        for _, left, bottom, right, top in boxes:
            if x < right and x + width > left and y < top and y + height > bottom:
                intruders += 1
                break
    check(intruders == 0, f"no standard cell within {halo} um of a macro ({intruders} found)")

    # Macro orientation
    for name, master, _, _, orientation in macros:
        allowed = target["macros"][master]
        if orientation not in allowed:
            check(False, f"{name} ({master}) is {orientation}, not one of {sorted(allowed)}")
    check(all(item[4] in target["macros"][item[1]] for item in macros),
          f"{len(macros)} macros keep their allowed orientations")

    # Channels between neighbouring tiles
    if "channel_um" in target:
        tiles = sorted((item for item in components if item[1] == "syrk_tile"), key=lambda item: (item[3], item[2]))
        widest = 0.0
        for first, second in zip(tiles, tiles[1:]):
            if abs(first[3] - second[3]) < 1.0:
                widest = max(widest, second[2] - (first[2] + sizes["syrk_tile"][0]))
        check(len(tiles) == 8, f"8 tiles placed ({len(tiles)} found)")
        check(widest <= target["channel_um"], f"widest channel between tiles {widest:.2f} um <= {target['channel_um']} um")

        # Channels between each tile row and the nearest bank row
        banks = [item for item in components if item[1] == "fakeram_256x64"]
        bank_bottom = min(y for _, _, _, y, _ in banks)
        bank_top = max(y + sizes["fakeram_256x64"][1] for _, _, _, y, _ in banks)
        tile_height = sizes["syrk_tile"][1]
        gaps = []
        for _, _, _, y, _ in tiles:
            gaps.append(y - bank_top if y > bank_top else bank_bottom - (y + tile_height))
        check(max(gaps) <= target["channel_um"], f"widest channel between tiles and banks {max(gaps):.2f} um <= {target['channel_um']} um")

    # Pin sides
    misplaced = []
    for name, layer, x, y in pins:
        wanted = next((edge for pattern, edge in target["pin_sides"] if wildcard(pattern, name)), None)
        if wanted is None:
            continue
        found = side(x, y, die) if x is not None else "unplaced"
        if found != wanted:
            misplaced.append(f"{name} on {found}")
    check(not misplaced, f"{len(pins)} pins on their edges ({', '.join(misplaced[:5]) or 'all'})")

    # Routing layers of the flow and of the pins
    check(settings.get("signal_layers") == target["signal_layers"],
          f"signal layers {settings.get('signal_layers')} are {target['signal_layers']}")
    high_pins = [name for name, layer, _, _ in pins if layer and layer_number(layer) > layer_number(target["top_layer"])]
    check(not high_pins, f"no pin above {target['top_layer']} ({len(high_pins)} found)")
    top_supply = max((layer_number(layer) for layer in special_layers), default=0)
    check(top_supply == layer_number(target["top_supply_layer"]),
          f"supply reaches M{top_supply}, which is {target['top_supply_layer']}")

    # Scan: every flop has a scan twin, and the chains stay within 600 flops
    scan_flops = sum(1 for _, master, _, _, _ in components if SCAN_FLOP.match(master))
    plain_flops = [name for name, master, _, _, _ in components if PLAIN_FLOP.match(master)]
    check(not plain_flops, f"every flop is a scan flop ({len(plain_flops)} plain)")

    # The kit has no scan flop with an asynchronous clear, so the reset
    # synchronizer stages stay plain and are only counted
    reset_flops = sum(1 for _, master, _, _, _ in components if RESET_FLOP.match(master))
    print(f"note  {reset_flops} reset synchronizer flops without a scan twin")
    per_chain = -(-scan_flops // target["chains"])
    check(per_chain <= 600, f"{scan_flops} scan flops in {target['chains']} chains, {per_chain} a chain <= 600")

    print(f"check-floorplan: {level} {'FAILED' if failures else 'passed'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
