#!/usr/bin/env python3
# ---------------------------------------------------------------------
# check_floorplan.py  Holds a placed layout to the floorplan targets
# ---------------------------------------------------------------------
"""Checks a placed DEF and the flow settings against the floorplan and scan
targets of the specification. An item in LISTED_MISSES that fails is
printed as MISS with its reason and does not fail the run; one that passes
does, so that the list stays true. Exits 1 on any other miss and 2 when an
input is missing or cannot be read."""

import argparse
import glob
import gzip
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
SUPPLY_USES = ("POWER", "GROUND")
VERTICAL_LAYERS = ("M3", "M5", "M7")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# =====================================================================
# Targets
# =====================================================================
LANE = {
    "utilization": (51.5, 54.5),
    "halo_um": 1.0,
    "macros": 8,
    "tiers": 2,
    "tier_orientations": ["FN", "N", "FN", "N"],
    "chains": 4,
    "top_layer": "M6",
    "aspect": (0.9, 1.1),
}
TOP = {
    "aspect": (1.8, 2.2),
    "lanes": 8,
    "channel_um": 12.0,
    "top_layer": "M7",
    "lower_orientation": "N",
    "upper_orientation": "FS",
}

# =====================================================================
# Listed misses
# =====================================================================
# Targets that the current design misses, by level, each with its reason.
# They are checked and printed like the rest; --strict judges them too.
LISTED_MISSES = {
    "lane": {
        "start_utilization": "the lane's cells grew with the four-span walk and three-span "
                             "joins of commit 1732b8e, in the outline locked at RTL freeze "
                             "(specification, section 7.1)",
    },
    "top": {},
}


class Unreadable(Exception):
    pass


# =====================================================================
# Readers
# =====================================================================
def read_lef_sizes():
    sizes = {}
    files = glob.glob(os.path.join(PLATFORM, "lef", "*.lef"))
    if not files:
        raise Unreadable(f"no LEF files under {PLATFORM}/lef")
    for path in files:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_def(path):
    if not os.path.isfile(path):
        raise Unreadable(f"missing {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Unreadable(f"{path} has no UNITS or DIEAREA")
    scale = float(units[1])
    layout = {
        "die": tuple(int(value) / scale for value in die.groups()),
        "rows": [],
        "components": {},
        "pins": {},
        "nets": {},
    }
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        layout["rows"].append((x / scale, y / scale, (x + count * step) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path} has no COMPONENTS section")
    for entry in section[1].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        layout["components"][def_name(name)] = {
            "master": master,
            "place": (int(place[1]) / scale, int(place[2]) / scale, place[3]) if place else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path} has no PINS section")
    for entry in section[1].split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match:
            continue
        use = re.search(r"\+ USE (\w+)", entry)
        layer = re.search(r"\+ LAYER (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layout["pins"][def_name(match[1])] = {
            "use": use[1] if use else "SIGNAL",
            "layer": layer[1] if layer else None,
            "place": (int(place[1]) / scale, int(place[2]) / scale) if place else None,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path} has no NETS section")
    for entry in section[1].split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        body = entry.split("+ ROUTED")[0]
        layout["nets"][def_name(match[1])] = [(def_name(instance), def_name(pin))
                                               for instance, pin in re.findall(r"\( (\S+) (\S+) \)", body)]
    return layout


def read_flow_setting(config, name):
    if not os.path.isfile(config):
        raise Unreadable(f"missing {config}")
    with open(config) as stream:
        for line in stream:
            match = re.match(rf"\s*export\s+{name}\s*\??=\s*(\S+)", line)
            if match:
                return match[1]
    raise Unreadable(f"{config} does not set {name}")


def read_netlist_instances(path):
    if not os.path.isfile(path):
        raise Unreadable(f"missing {path}")
    names = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match[1] not in ("module", "input", "output", "wire", "assign"):
                names[match[2].lstrip("\\")] = match[1]
    if not names:
        raise Unreadable(f"{path} has no cell instances")
    return names


# =====================================================================
# Checks
# =====================================================================
class Result:
    def __init__(self, listed):
        self.lines = []
        self.passed = 0
        self.failed = 0
        self.missed = 0
        self.listed = listed
        self.seen = set()

    def item(self, name, ok, detail):
        self.seen.add(name)
        if name in self.listed and ok:
            self.lines.append(f"FAIL  {name:<22} {detail}: listed as a miss, but passes")
            self.failed += 1
        elif name in self.listed:
            self.lines.append(f"MISS  {name:<22} {detail}: listed, {self.listed[name]}")
            self.missed += 1
        else:
            self.lines.append(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")
            self.passed += 1 if ok else 0
            self.failed += 0 if ok else 1

    def unchecked(self):
        for name in sorted(set(self.listed) - self.seen):
            self.lines.append(f"FAIL  {name:<22} listed as a miss, but no such item was checked")
            self.failed += 1


def def_name(name):
    return name.replace("\\", "")


def box_of(component, sizes):
    x, y, orientation = component["place"]
    width, height = sizes[component["master"]]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_layers(result, layout, config, top_layer):
    setting = read_flow_setting(config, "MAX_ROUTING_LAYER")
    result.item("routing_layers", LAYER_ORDER.index(setting) <= LAYER_ORDER.index(top_layer),
                f"flow's top routing layer {setting}, target {top_layer}")
    above = [name for name, pin in layout["pins"].items()
             if pin["use"] not in SUPPLY_USES and pin["layer"]
             and LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(top_layer)]
    result.item("pin_layers", not above, f"{len(above)} signal pins above {top_layer}")


def check_lane(result, layout, sizes, netlist, config):
    x0, y0, x1, y1 = layout["die"]
    width, height = x1 - x0, y1 - y0
    low, high = LANE["aspect"]
    result.item("aspect", low <= width / height <= high, f"{width:.1f} x {height:.1f} um")

    # Macro tiers and orientations
    macros = {name: part for name, part in layout["components"].items() if part["master"].startswith("fakeram")}
    result.item("macro_count", len(macros) == LANE["macros"], f"{len(macros)} macros")
    tiers = {}
    for name, part in macros.items():
        tiers.setdefault(part["place"][1], []).append(part)
    orientations = [[part["place"][2] for part in sorted(tier, key=lambda part: part["place"][0])]
                    for _, tier in sorted(tiers.items())]
    result.item("macro_tiers", len(tiers) == LANE["tiers"] and all(row == LANE["tier_orientations"] for row in orientations),
                f"tiers {orientations}")
    boxes = [box_of(part, sizes) for part in macros.values()]
    south = max(box[3] for box in boxes) <= y0 + 0.85 * height
    result.item("macros_south", south, f"highest macro edge {max(box[3] for box in boxes):.1f} um of {height:.1f}")

    # Keep-outs around the macros
    halo = LANE["halo_um"]
    inside = []
    for name, part in layout["components"].items():
        if part["place"] is None or name in macros or part["master"] not in sizes:
            continue
        left, bottom, right, top = box_of(part, sizes)
        for box in boxes:
            if left < box[2] + halo and right > box[0] - halo and bottom < box[3] + halo and top > box[1] - halo:
                inside.append(name)
                break
    result.item("keep_outs", not inside, f"{len(inside)} cells within {halo} um of a macro")

    # Starting utilization
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
    core = [row for row in layout["rows"]]
    core_x0 = min(row[0] for row in core)
    core_x1 = max(row[2] for row in core)
    core_y0 = min(row[1] for row in core)
    core_y1 = max(row[1] for row in core) + 0.27
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    missing = [name for name in netlist if def_name(name) not in layout["components"]]
    cell_area = sum(sizes[part["master"]][0] * sizes[part["master"]][1]
                    for name, part in layout["components"].items()
                    if name in netlist and part["master"] in sizes and name not in macros)
    utilization = 100.0 * cell_area / (core_area - macro_area)
    low, high = LANE["utilization"]
    # The flow's repair may remove the netlist's buffers and inverters, and
    # makes its tie cells anew, one a load; every other cell must be in
    # the layout under its own name.
    lost = [name for name in missing if not netlist[name].startswith(("BUF", "INV", "TIE"))]
    result.item("cells_found", not lost,
                f"{len(lost)} synthesized logic cells and registers not in the layout, "
                f"{len(missing) - len(lost)} buffers, inverters and tie cells replaced by the flow")
    result.item("start_utilization", low <= utilization <= high,
                f"{utilization:.1f}% of {core_area - macro_area:.0f} um2, target {low} to {high}%")

    # Pins on the north edge
    signal = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in SUPPLY_USES}
    off_edge = [name for name, pin in signal.items() if pin["place"] is None or pin["place"][1] < y1 - 1.0]
    result.item("pin_side", signal and not off_edge, f"{len(signal)} signal pins, {len(off_edge)} off the north edge")
    sideways = [name for name, pin in signal.items() if pin["layer"] not in VERTICAL_LAYERS]
    result.item("pin_layers_edge", not sideways, f"{len(sideways)} north-edge pins on a horizontal layer")

    # Scan chains
    check_chains(result, layout, LANE["chains"])
    check_layers(result, layout, config, LANE["top_layer"])


def check_chains(result, layout, expected):
    drivers = {}
    loads = {}
    for net, pins in layout["nets"].items():
        for instance, pin in pins:
            instance = def_name(instance)
            if instance == "PIN":
                continue
            if pin in ("Q", "QN", "Y", "GCLK"):
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, pins in layout["nets"].items():
        for instance, pin in pins:
            net_of[(def_name(instance), pin)] = net
    scan_flops = {def_name(name) for name, part in layout["components"].items() if part["master"].startswith("SDF")}
    seen = set()
    chains = 0
    broken = []
    for index in range(expected):
        port = f"scan_in[{index}]"
        net = next((net for net, pins in layout["nets"].items() if ("PIN", port) in pins), None)
        length = 0
        while net is not None:
            if ("PIN", f"scan_out[{index}]") in layout["nets"].get(net, []):
                chains += 1
                break
            ends = [(instance, pin) for instance, pin in loads.get(net, []) if pin == "SI"]
            if not ends:
                through = [instance for instance, pin in loads.get(net, [])
                           if layout["components"].get(instance, {}).get("master", "").startswith(("BUF", "HB"))]
                if len(through) == 1:
                    net = net_of.get((through[0], "Y"))
                    continue
                break
            flop = ends[0][0]
            if flop in seen:
                broken.append(f"chain {index} meets {flop} twice")
                break
            seen.add(flop)
            length += 1
            net = net_of.get((flop, "QN")) or net_of.get((flop, "Q"))
        else:
            broken.append(f"chain {index} ends open after {length} flops")
    unchained = scan_flops - seen
    result.item("scan_chains", chains == expected and not unchained and not broken,
                f"{chains} of {expected} chains complete, {len(seen)} flops on them, {len(unchained)} scan flops on none"
                + (f", {broken[0]}" if broken else ""))


def check_top(result, layout, sizes, config):
    x0, y0, x1, y1 = layout["die"]
    width, height = x1 - x0, y1 - y0
    low, high = TOP["aspect"]
    result.item("aspect", low <= width / height <= high, f"{width:.1f} x {height:.1f} um")
    lanes = {name: part for name, part in layout["components"].items() if part["master"] == "sce_lane"}
    result.item("lane_count", len(lanes) == TOP["lanes"], f"{len(lanes)} lanes")
    if len(lanes) != TOP["lanes"] or any(part["master"] not in sizes for part in lanes.values()):
        result.item("lane_rows", False, "lanes missing or without a LEF size")
        return
    boxes = {name: box_of(part, sizes) for name, part in lanes.items()}
    rows = {}
    for name, box in boxes.items():
        rows.setdefault(round(box[1], 1), []).append(name)
    ordered = [sorted(names, key=lambda name: boxes[name][0]) for _, names in sorted(rows.items())]
    result.item("lane_rows", len(ordered) == 2 and all(len(row) == 4 for row in ordered), f"rows of {[len(row) for row in ordered]}")
    if len(ordered) == 2:
        lower = all(lanes[name]["place"][2] == TOP["lower_orientation"] for name in ordered[0])
        upper = all(lanes[name]["place"][2] == TOP["upper_orientation"] for name in ordered[1])
        result.item("lane_orientation", lower and upper, "lower row pins north, upper row mirrored")
        gaps = [boxes[row[i + 1]][0] - boxes[row[i]][2] for row in ordered for i in range(len(row) - 1)]
        result.item("channels", all(0 <= gap <= TOP["channel_um"] for gap in gaps),
                    f"channels {min(gaps):.1f} to {max(gaps):.1f} um")
    noc = [pin for name, pin in layout["pins"].items() if name.startswith(("s_axis", "m_axis", "clk_noc"))]
    west = [pin for pin in noc if pin["place"] and pin["place"][0] <= x0 + 1.0]
    result.item("noc_pins_west", noc and len(west) == len(noc), f"{len(west)} of {len(noc)} NoC pins on the west edge")
    clock = layout["pins"].get("clk_core")
    corner = clock and clock["place"] and clock["place"][0] <= x0 + 0.1 * width and clock["place"][1] <= y0 + 0.1 * height
    result.item("clock_pin", bool(corner), f"clk_core at {clock['place'] if clock else None}")
    check_layers(result, layout, config, TOP["top_layer"])


# =====================================================================
# Main
# =====================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True, help="the level's flow config.mk")
    parser.add_argument("--netlist", help="synthesized netlist (lane), for the starting utilization")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as the lane's abstract")
    parser.add_argument("--strict", action="store_true", help="judge the listed misses like any other item")
    parser.add_argument("--list-miss", action="append", default=[], metavar="ITEM",
                        help="list one more item as a miss, as a test of the list")
    arguments = parser.parse_args()
    listed = {} if arguments.strict else dict(LISTED_MISSES[arguments.level])
    for name in arguments.list_miss:
        listed[name] = "given on the command line"
    result = Result(listed)
    try:
        sizes = read_lef_sizes()
        for path in arguments.lef:
            if not os.path.isfile(path):
                raise Unreadable(f"missing {path}")
            with open(path) as stream:
                text = stream.read()
            for match in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
                sizes[match[1]] = (float(match[2]), float(match[3]))
        layout = read_def(arguments.def_path)
        if arguments.level == "lane":
            if not arguments.netlist:
                raise Unreadable("--netlist is needed for the lane")
            check_lane(result, layout, sizes, read_netlist_instances(arguments.netlist), arguments.config)
        else:
            check_top(result, layout, sizes, arguments.config)
    except (Unreadable, KeyError, ValueError, IndexError) as error:
        print(f"ERROR  {error}")
        return 2
    result.unchecked()
    print("\n".join(result.lines))
    print(f"{result.passed} passed, {result.missed} listed misses, {result.failed} failed")
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
