#!/usr/bin/env python3
# ---------------------------------------------------------------------
# floorplan.py  Lane floorplan sized from the synthesized netlist
# ---------------------------------------------------------------------
"""Lane floorplan: die and core sizes, macro and pin placement."""

import argparse
import gzip
import math
import re
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
MACRO_GRID = 0.048
MACRO_MASTER = "fakeram_256x64"

# Row segments shorter than this beside a macro get no tap cells.
MIN_ROW_SEGMENT = 14.0
MACRO_GAP = 0.2

# The tiers stand apart by this much, on the M4 track grid, so that the
# lowest pin of an upper macro keeps its spacing to the macro below.
TIER_GAP = 0.288

# M5 supply straps: a VDD and VSS pair every pitch, kept clear of the
# macro edges that carry pins, where they would block pin access.
STRAP_PITCH = 5.4
STRAP_PAIR = 0.312
STRAP_CLEARANCE = 0.6


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def strap_distance(edge, start):
    if start <= edge <= start + STRAP_PAIR:
        return 0.0
    return min(abs(edge - start), abs(edge - start - STRAP_PAIR))


def read_cell_areas(liberty_files):
    areas = {}
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
    area_pattern = re.compile(r"^\s*area\s*:\s*([\d.eE+-]+)")
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = area_pattern.match(line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
                    cell = None
    return areas


def read_macro_size(lef_file, master):
    text = Path(lef_file).read_text()
    block = text[text.index(f"MACRO {master}"):]
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block)
    return float(match.group(1)), float(match.group(2))


def count_instances(netlist, known_cells):
    counts = {}
    for line in Path(netlist).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] in known_cells:
            counts[words[0]] = counts.get(words[0], 0) + 1
    return counts


def scan_twin(cell):
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", cell)
    if not match:
        return None
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"


def standard_cell_area(counts, areas):
    area = 0.0
    scan_area = 0.0
    flops = 0
    for cell, count in counts.items():
        if cell == MACRO_MASTER:
            continue
        area += count * areas[cell]
        twin = scan_twin(cell)
        if twin:
            flops += count
            scan_area += count * (areas[twin] - areas[cell])
    return area, scan_area, flops


def plan(args):
    areas = read_cell_areas(args.liberty)
    macro_width, macro_height = read_macro_size(args.macro_lef, MACRO_MASTER)
    counts = count_instances(args.netlist, set(areas) | {MACRO_MASTER})
    logic_area, scan_area, flops = standard_cell_area(counts, areas)
    cell_area = logic_area + scan_area
    macros = counts.get(MACRO_MASTER, 0)
    if macros != 8:
        raise SystemExit(f"floorplan.py: expected 8 instances of {MACRO_MASTER}, found {macros}")

    # Core from the utilization rule, near-square, then widened until the
    # channels hold rows long enough for tap cells. A given core keeps the
    # outline that the top is built around.
    macro_area = macros * macro_width * macro_height
    core_area = cell_area / args.utilization + macro_area
    min_channel = MIN_ROW_SEGMENT + 2 * args.halo
    width = max(math.sqrt(core_area), 4 * macro_width + 2 * min_channel)
    width = snap_up(width, 2 * SITE_WIDTH)
    height = snap_up(core_area / width, ROW_HEIGHT)
    if args.core:
        width, height = args.core
        if width < 4 * macro_width + 2 * min_channel:
            raise SystemExit("floorplan.py: the given core leaves channels too narrow for tap cells")
    channel = (width - 4 * macro_width) / 2
    tiers_top = 2 * macro_height + TIER_GAP
    if height - tiers_top < 4 * args.halo:
        raise SystemExit("floorplan.py: no room for the north band above the macros")

    die_height = height + args.pin_margin
    utilization = cell_area / (width * height - macro_area)

    # West pair: banks 0 to 3 around the west channel, east pair: banks 4
    # to 7. Macro corners sit on the M4 track grid, so their pins are on
    # track. The middle two stand back to back with a gap wider than the
    # spacing rule between their obstructions.
    west_face = snap_down(macro_width + channel, MACRO_GRID)
    east_back = snap_up(west_face + macro_width + MACRO_GAP, MACRO_GRID)
    east_face = snap_down(width - macro_width, MACRO_GRID)
    columns = [("MY", 0.0), ("R0", west_face), ("MY", east_back), ("R0", east_face)]
    slots = []
    for pair in range(2):
        for tier in range(2):
            for side in range(2):
                orientation, x = columns[2 * pair + side]
                slots.append((orientation, x, tier * (macro_height + TIER_GAP)))

    pin_edges = [macro_width, west_face, east_back + macro_width, east_face]
    strap_offset = None
    best = -1.0
    for step in range(int(STRAP_PITCH / MACRO_GRID)):
        offset = step * MACRO_GRID
        starts = [offset + k * STRAP_PITCH for k in range(int(width / STRAP_PITCH) + 1)]
        clearance = min(strap_distance(edge, start) for edge in pin_edges for start in starts)
        if clearance > best:
            best, strap_offset = clearance, offset
    if best < STRAP_CLEARANCE:
        raise SystemExit(f"floorplan.py: M5 straps come within {best:.3f} um of a macro pin edge")

    channels = [
        ("channel_west", macro_width, 0.0, west_face, tiers_top),
        ("channel_east", east_back + macro_width, 0.0, east_face, tiers_top),
    ]
    band = ("band_north", 0.0, tiers_top, width, height)

    return {
        "counts": counts,
        "logic_area": logic_area,
        "scan_area": scan_area,
        "cell_area": cell_area,
        "flops": flops,
        "macro_area": macro_area,
        "width": width,
        "height": height,
        "die_height": die_height,
        "channel": channel,
        "utilization": utilization,
        "slots": slots,
        "regions": channels + [band],
        "macro_width": macro_width,
        "strap_offset": strap_offset,
        "strap_clearance": best,
    }


def write_make(path, design):
    width = design["width"]
    lines = [
        "# Generated by flow/floorplan.py",
        f"# standard cells {design['logic_area']:.1f} um2 plus scan {design['scan_area']:.1f} um2 "
        f"({design['flops']} flops), macros {design['macro_area']:.1f} um2",
        f"# utilization {100 * design['utilization']:.1f}% of the core less the macros",
        f"export DIE_AREA  = 0 0 {width:.3f} {design['die_height']:.3f}",
        f"export CORE_AREA = 0 0 {width:.3f} {design['height']:.3f}",
        f"# M5 straps {design['strap_clearance']:.3f} um or more from the macro pin edges",
        f"export PDN_M5_OFFSET = {design['strap_offset']:.3f}",
        "",
    ]
    path.write_text("\n".join(lines))


def write_regions(path, design):
    lines = ["# Generated by flow/floorplan.py", "set regions {"]
    for name, x0, y0, x1, y1 in design["regions"]:
        lines.append(f"    {name:<13} {{{x0:8.3f} {y0:8.3f} {x1:8.3f} {y1:8.3f}}}")
    lines.append("}")
    path.write_text("\n".join(lines) + "\n")


def write_tcl(path, design, args):
    width = design["width"]
    die_top = design["die_height"]
    middle = width / 2
    gap = 1.0
    edge = 1.0
    west = (edge, middle - gap)
    east_span = width - edge - (middle + gap)
    # East half in proportion to the pins of each group, 38, 139 and 10.
    east_groups = [("configuration", 38), ("egress", 139), ("test", 10)]
    total = sum(count for _, count in east_groups)
    spans = {}
    start = middle + gap
    for name, count in east_groups:
        end = start + east_span * count / total
        spans[name] = (start, end - 0.5)
        start = end

    slot_lines = []
    for bank, (orientation, x, y) in enumerate(design["slots"]):
        slot_lines.append(f"    {bank} {{{orientation} {x:8.3f} {y:8.3f}}}")

    text = f"""# ---------------------------------------------------------------------
# floorplan.tcl  Lane macro and pin placement
# ---------------------------------------------------------------------
# Generated by flow/floorplan.py from the synthesized netlist.
# Core {width:.3f} x {design['height']:.3f} um, channels {design['channel']:.3f} um,
# utilization {100 * design['utilization']:.1f}% of the core less the macros.

# =====================================================================
# Macros
# =====================================================================
# Two tiers of four along the south edge. Each channel is faced by the
# pins of four banks: MY on the west side, R0 on the east side.
set bank_slots {{
{chr(10).join(slot_lines)}
}}

set block [ord::get_db_block]
set banks {{}}
foreach inst [$block getInsts] {{
    if {{[[$inst getMaster] getName] eq "{MACRO_MASTER}"}} {{
        lappend banks [list [$inst getName] $inst]
    }}
}}
if {{[llength $banks] != [dict size $bank_slots]}} {{
    error "floorplan: found [llength $banks] banks, expected [dict size $bank_slots]"
}}

foreach entry [lsort -dictionary -index 0 $banks] {{
    lassign $entry name inst
    if {{![regexp {{\\[([0-9]+)}} $name -> bank]}} {{
        error "floorplan: no bank index in $name"
    }}
    lassign [dict get $bank_slots $bank] orientation x y
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}}

# =====================================================================
# Pins
# =====================================================================
# Every signal pin is on the north edge, on the vertical layers M3 and
# M5 in turn, in data-flow order from west to east. The flow sources this
# file inside a procedure, so the settings are global.
set ::pin_top     {die_top - 0.150:.3f}
set ::pin_length  0.300
set ::pin_width   {{M3 0.018 M5 0.024}}
set ::track_start {{M3 0.009 M5 0.012}}
set ::track_pitch {{M3 0.036 M5 0.048}}

proc place_north {{x layer name}} {{
    set start [dict get $::track_start $layer]
    set pitch [dict get $::track_pitch $layer]
    set x [expr {{$start + round(($x - $start) / $pitch) * $pitch}}]
    place_pin -pin_name $name -layer $layer -location [list $x $::pin_top] \\
        -pin_size [list [dict get $::pin_width $layer] $::pin_length]
}}

proc place_group {{patterns x_start x_end}} {{
    set names {{}}
    foreach pattern $patterns {{
        set matched [lsort -dictionary [lmap port [get_ports $pattern] {{get_name $port}}]]
        if {{![llength $matched]}} {{
            error "floorplan: no port matches $pattern"
        }}
        lappend names {{*}}$matched
    }}
    set step [expr {{($x_end - $x_start) / max(1, [llength $names] - 1)}}]
    set index 0
    foreach name $names {{
        set layer [lindex {{M3 M5}} [expr {{$index % 2}}]]
        place_north [expr {{$x_start + $index * $step}}] $layer $name
        incr index
    }}
}}

# Clock and reset at the middle of the edge
place_north {middle:.3f} M5 clk_core
place_north {middle + 0.4:.3f} M3 rst_core_n

# Dispatch
place_group {{in_valid in_kind[*] in_row[*] in_last in_ready in_data[*]}} {west[0]:.3f} {west[1]:.3f}

# Configuration and status
place_group {{cfg_valid cfg_addr[*] cfg_data[*] idle}} {spans['configuration'][0]:.3f} {spans['configuration'][1]:.3f}

# Egress
place_group {{out_valid out_ready out_kind out_last out_error out_bytes[*] out_data[*]}} {spans['egress'][0]:.3f} {spans['egress'][1]:.3f}

# Test
place_group {{scan_en test_mode scan_in[*] scan_out[*]}} {spans['test'][0]:.3f} {spans['test'][1]:.3f}
"""
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--halo", type=float, default=1.5)
    parser.add_argument("--pin-margin", type=float, default=1.08)
    parser.add_argument("--core", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="core outline in um, in place of the utilization rule")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = plan(args)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_make(out / "floorplan.mk", design)
    write_tcl(out / "floorplan.tcl", design, args)
    write_regions(out / "regions.tcl", design)

    cells = sum(count for cell, count in design["counts"].items() if cell != MACRO_MASTER)
    print(f"cells {cells}, flops {design['flops']}, cell area {design['cell_area']:.1f} um2 "
          f"(scan {design['scan_area']:.1f})")
    print(f"core {design['width']:.3f} x {design['height']:.3f} um, channel {design['channel']:.3f} um, "
          f"utilization {100 * design['utilization']:.1f}%")


if __name__ == "__main__":
    main()
