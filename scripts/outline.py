#!/usr/bin/env python3
"""Standard-cell area of a placed or routed layout, and the die outline that holds it at the target utilisation."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import ASPECT, HALO_UM, MAX_DIE_UM2, UTILISATION, lef_paths, read_settings, union_area

# Die sizes snap to these steps, as the floorplan does
WIDTH_STEP = 0.96
HEIGHT_STEP = 0.84

NOT_COUNTED = {"CORE SPACER", "CORE WELLTAP"}


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"class": None, "size": None}
                elif macro and words[0] == "CLASS":
                    masters[macro]["class"] = " ".join(words[1:words.index(";")])
                elif macro and words[0] == "SIZE":
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return masters


def read_components(path):
    layout = {"components": []}
    pending = ""
    inside = False
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if not inside:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    layout["dbu"] = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [float(n) for n in re.findall(r"-?\d+\.?\d*", stripped)]
                    layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif re.match(r"^COMPONENTS\s+\d+", stripped):
                    inside = True
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            pending += " " + stripped
            if not stripped.endswith(";"):
                continue
            record = pending.strip()
            pending = ""
            found = re.match(r"^-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record)
            if found:
                layout["components"].append((found.group(1), found.group(2), int(found.group(3)),
                                             int(found.group(4)), found.group(5)))
            elif record.startswith("-"):
                layout["components"].append((record.split()[1], record.split()[2], None, None, None))
    for key in ("dbu", "die"):
        if key not in layout:
            raise ValueError(f"{path} has no {key.upper()} record")
    if not layout["components"]:
        raise ValueError(f"{path} has no components")
    return layout


def die_for(core_area, aspect, margin):
    # (aspect h - 2m)(h - 2m) = core area, solved for h
    b = 2 * margin * (aspect + 1)
    height = (b + math.sqrt(b * b - 4 * aspect * (4 * margin * margin - core_area))) / (2 * aspect)
    return aspect * height, height


def snap(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default="build/flow/7_route/7_route.def", help="placed or routed DEF")
    parser.add_argument("--settings", default="flow/settings.tcl", help="the flow's settings")
    parser.add_argument("--utilisation", type=float, default=UTILISATION)
    parser.add_argument("--aspect", type=float, default=ASPECT, help="width over height")
    args = parser.parse_args()

    if not os.path.exists(args.def_path):
        print(f"outline: FAIL {args.def_path} does not exist", file=sys.stderr)
        return 1
    settings = read_settings(args.settings)
    try:
        number = {name: float(settings[name]) for name in (
            "core_margin", "north_channel", "pair_channel", "back_gap", "south_channel", "edge_gap",
            "column_gap", "fifo_edge_gap", "fifo_gap", "lane_min_height", "center_min_width")}
    except (KeyError, ValueError) as error:
        print(f"outline: FAIL settings: {error} is missing or not a number", file=sys.stderr)
        return 1
    masters = read_lef_masters(lef_paths(args.settings))
    layout = read_components(args.def_path)
    dbu = layout["dbu"]
    margin = number["core_margin"]

    # Cell area by kind
    area = {"cells": 0.0, "antenna": 0.0, "left out": 0.0}
    count = {"cells": 0, "antenna": 0, "left out": 0}
    unknown = set()
    sram_boxes = []
    for name, master, x, y, orient in layout["components"]:
        if master not in masters or masters[master]["size"] is None:
            unknown.add(master)
            continue
        width, height = masters[master]["size"]
        kind = masters[master]["class"]
        if kind == "BLOCK":
            if x is None:
                print(f"outline: FAIL SRAM {name} is not placed", file=sys.stderr)
                return 1
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            sram_boxes.append((x / dbu, y / dbu, x / dbu + width, y / dbu + height))
            continue
        group = "left out" if kind in NOT_COUNTED else "antenna" if kind == "CORE ANTENNACELL" else "cells"
        area[group] += width * height
        count[group] += 1
    if unknown:
        print(f"outline: FAIL {len(unknown)} masters have no LEF size, such as {sorted(unknown)[0]}", file=sys.stderr)
        return 1
    cell_area = area["cells"] + area["antenna"]

    # Area the SRAMs and their halos keep out of the core. The SRAMs keep
    # their distances from the core's edges on any die (a FIFO row that
    # stands on the south edge has its halo cut there), so it does not change
    # with the die.
    grown = [(left - HALO_UM, bottom - HALO_UM, right + HALO_UM, top + HALO_UM)
             for left, bottom, right, top in sram_boxes]

    # Present die
    die_left, die_bottom, die_right, die_top = (value / dbu for value in layout["die"])
    die_width = die_right - die_left
    die_height = die_top - die_bottom
    core = (die_left + margin, die_bottom + margin, die_right - margin, die_top - margin)
    clipped = [(max(core[0], b[0]), max(core[1], b[1]), min(core[2], b[2]), min(core[3], b[3])) for b in grown]
    kept_out = union_area(clipped) if clipped else 0.0
    present_free = (core[2] - core[0]) * (core[3] - core[1]) - kept_out

    # Outline by formula alone
    core_area = cell_area / args.utilisation + kept_out
    formula_width, formula_height = die_for(core_area, args.aspect, margin)

    # Smallest die that the SRAM columns and bands allow: the wider of the bank
    # and FIFO columns in each half with the middle column, and the bank band,
    # lane strips and FIFO band stacked with their channels.
    tile_width, tile_height = masters[settings["sram_tile"]]["size"]
    pos_width, pos_height = masters[settings["sram_pos"]]["size"]
    bank_half = number["edge_gap"] + 2 * tile_width + number["column_gap"]
    fifo_half = number["fifo_edge_gap"] + 2 * pos_width + number["fifo_gap"]
    least_width = 2 * margin + number["center_min_width"] + 2 * max(bank_half, fifo_half)
    least_height = (2 * margin + number["north_channel"] + 4 * tile_height + 2 * number["back_gap"]
                    + number["pair_channel"] + number["lane_min_height"] + 2 * pos_height + number["back_gap"]
                    + number["south_channel"] + 2 * HALO_UM)
    binding = "cell area"
    width, height = formula_width, formula_height
    if width < least_width or height < least_height:
        width = max(width, least_width, args.aspect * least_height)
        height = width / args.aspect
        binding = "SRAM columns" if least_width >= args.aspect * least_height else "SRAM bands"
    width = snap(width, WIDTH_STEP)
    height = snap(height, HEIGHT_STEP)
    free = (width - 2 * margin) * (height - 2 * margin) - kept_out

    # Largest cell area that the die limit holds
    limit_height = math.sqrt(MAX_DIE_UM2 / args.aspect)
    limit_width = args.aspect * limit_height
    limit_cells = args.utilisation * ((limit_width - 2 * margin) * (limit_height - 2 * margin) - kept_out)

    print(f"outline: {args.def_path}")
    print(f"outline: {count['cells']} cells of {area['cells']:.0f} um2, {count['antenna']} antenna diodes of "
          f"{area['antenna']:.0f} um2, {count['left out']} fill and decap cells of {area['left out']:.0f} um2 left out")
    print(f"outline: {len(sram_boxes)} SRAMs, {kept_out:.0f} um2 kept out with their {HALO_UM:.0f} um halos")
    print(f"outline: present die {die_width:.2f} x {die_height:.2f} um ({die_width * die_height / 1e6:.3f} mm2), "
          f"free area {present_free:.0f} um2, utilisation {cell_area / present_free:.4f}")
    print(f"outline: formula die {formula_width:.2f} x {formula_height:.2f} um "
          f"({formula_width * formula_height / 1e6:.3f} mm2) for {args.utilisation:.2f} at {args.aspect}:1")
    print(f"outline: SRAM arrangement needs at least {least_width:.2f} um wide (bank half {bank_half:.2f}, "
          f"FIFO half {fifo_half:.2f}) and {least_height:.2f} um high, {args.aspect * least_height:.2f} um wide at {args.aspect}:1")
    print(f"outline: proposed die {width:.2f} x {height:.2f} um ({width * height / 1e6:.3f} mm2), set by the {binding}, "
          f"utilisation {cell_area / free:.4f}")
    print(f"outline: a die under {MAX_DIE_UM2 / 1e6:.0f} mm2 holds at most {limit_cells:.0f} um2 of cells "
          f"(the layout holds {cell_area / limit_cells:.2f} times that)")
    for name, value in (
            ("outline_cell_area_um2", f"{cell_area:.0f}"),
            ("outline_kept_out_um2", f"{kept_out:.0f}"),
            ("outline_present_utilisation_pct", f"{100 * cell_area / present_free:.2f}"),
            ("outline_formula_width_um", f"{formula_width:.2f}"),
            ("outline_formula_height_um", f"{formula_height:.2f}"),
            ("outline_least_width_um", f"{least_width:.2f}"),
            ("outline_least_height_um", f"{least_height:.2f}"),
            ("outline_width_um", f"{width:.2f}"),
            ("outline_height_um", f"{height:.2f}"),
            ("outline_die_area_mm2", f"{width * height / 1e6:.3f}"),
            ("outline_limit_cell_area_um2", f"{limit_cells:.0f}")):
        print(f"FIGURE {name} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
