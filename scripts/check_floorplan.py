#!/usr/bin/env python3
"""Hold a placed RSMP layout and the flow's settings to the floorplan targets."""

import argparse
import math
import os
import re
import sys

# Targets of the specification
ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
UTILISATION = 0.62
MAX_DIE_UM2 = 7.0e6
HALO_UM = 20.0
GRID_UM = 0.005
TOP_SIGNAL_LAYER = "Metal5"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_LAYERS = {"Metal3", "Metal4"}
SRAM_ORIENTATIONS = {"N", "FS"}

# Side of each port group; north ports also keep to their half
PIN_SIDES = [
    (r"^(vin_|pos1_|pos2_)", "west", None),
    (r"^fs_wr_", "north", "west"),
    (r"^fs_rd_", "north", "east"),
    (r"^vout_", "east", None),
    (r"^(apb_|irq$|vclk$|vrst_n$|pclk$|prst_n$|test_mode$|scan_)", "south", None),
]

NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap|antenna)")


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            found = re.match(r"^\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if found and not found.group(2).endswith("\\"):
                settings[found.group(1)] = found.group(2)
    return settings


def setting_number(settings, name, failures):
    try:
        return float(settings[name])
    except (KeyError, ValueError):
        failures.append(f"settings: {name} is missing or not a number")
        return None


def lef_paths(settings_path):
    pdk = os.environ.get("PDK_IHP", "/opt/pdk/ihp-sg13g2")
    text = open(settings_path).read()
    return [path.replace("$pdk_ihp", pdk) for path in re.findall(r"\$pdk_ihp/\S+\.lef", text)]


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, blocks


def read_def(path):
    design = {"components": [], "pins": [], "wire_layers": set()}
    section = None
    pending = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+\.?\d*", stripped)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s", stripped):
                section = stripped.split()[0]
                pending = ""
            elif stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
            elif section in ("COMPONENTS", "PINS"):
                pending += " " + stripped
                if stripped.endswith(";"):
                    record = pending.strip()
                    pending = ""
                    if section == "COMPONENTS":
                        found = re.match(r"^-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record)
                        if found:
                            design["components"].append({
                                "name": found.group(1), "master": found.group(2),
                                "x": int(found.group(4)), "y": int(found.group(5)), "orient": found.group(6)})
                        elif record.startswith("-"):
                            design["components"].append({"name": record.split()[1], "master": record.split()[2], "x": None})
                    else:
                        name = re.match(r"^-\s+(\S+)", record)
                        layer = re.search(r"\+\s+LAYER\s+(\S+)", record)
                        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
                        use = re.search(r"\+\s+USE\s+(\S+)", record)
                        if name:
                            design["pins"].append({
                                "name": name.group(1),
                                "layer": layer.group(1) if layer else None,
                                "x": int(place.group(2)) if place else None,
                                "y": int(place.group(3)) if place else None,
                                "use": use.group(1) if use else "SIGNAL"})
            elif section == "NETS":
                for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", stripped):
                    design["wire_layers"].add(layer)
    return design


def footprint(component, sizes, dbu):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = component["x"] / dbu
    y = component["y"] / dbu
    return (x, y, x + width, y + height)


def union_area(boxes):
    edges = sorted({box[0] for box in boxes} | {box[2] for box in boxes})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        reach = -math.inf
        for bottom, top in spans:
            if bottom > reach:
                covered += top - bottom
                reach = top
            elif top > reach:
                covered += top - reach
                reach = top
        area += (right - left) * covered
    return area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, help="the flow's settings (flow/settings.tcl)")
    parser.add_argument("--floorplan", help="the floorplan stage's summary, for the planned utilisation")
    parser.add_argument("--pending", help="the list of open items; a listed miss is reported as open")
    parser.add_argument("--before-tree", action="store_true",
                        help="the layout has no clock tree yet, so the share for the tree and repair may still be free")
    args = parser.parse_args()

    failures = []
    notes = []

    # Settings
    settings = read_settings(args.settings)
    tolerance = setting_number(settings, "utilisation_tolerance", failures)
    for name, target in (("aspect", ASPECT), ("utilisation", UTILISATION), ("halo", HALO_UM)):
        value = setting_number(settings, name, failures)
        if value is not None and abs(value - target) > 1e-9:
            failures.append(f"settings: {name} is {value}, the target is {target}")
    if settings.get("route_top_layer") != TOP_SIGNAL_LAYER:
        failures.append(f"settings: route_top_layer is {settings.get('route_top_layer')}, signals must stop at {TOP_SIGNAL_LAYER}")
    if settings.get("signal_layers") != f"{SIGNAL_LAYERS[0]}-{TOP_SIGNAL_LAYER}":
        failures.append(f"settings: signal_layers is {settings.get('signal_layers')}, not {SIGNAL_LAYERS[0]}-{TOP_SIGNAL_LAYER}")
    for name in ("pin_layer_horizontal", "pin_layer_vertical"):
        if settings.get(name) not in PIN_LAYERS:
            failures.append(f"settings: {name} is {settings.get(name)}, pins go on {' or '.join(sorted(PIN_LAYERS))}")
    if tolerance is None:
        tolerance = 0.0

    sizes, blocks = read_lef_sizes(lef_paths(args.settings))
    design = read_def(args.def_path)
    dbu = design["dbu"]
    die_left, die_bottom, die_right, die_top = (value / dbu for value in design["die"])
    width = die_right - die_left
    height = die_top - die_bottom

    # Outline
    aspect = width / height
    notes.append(f"die {width:.2f} x {height:.2f} um, {width * height / 1e6:.3f} mm2, aspect {aspect:.4f}")
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        failures.append(f"outline: aspect {aspect:.4f} is outside {ASPECT} +- {ASPECT_TOLERANCE}")
    if width * height >= MAX_DIE_UM2:
        failures.append(f"outline: die area {width * height:.0f} um2 is not under {MAX_DIE_UM2:.0f} um2")
    if width < height:
        failures.append("outline: the long side must run east-west")

    # SRAMs: orientation, grid, halos
    srams = [c for c in design["components"] if c["master"] in blocks]
    cells = [c for c in design["components"] if c["master"] not in blocks]
    grid_units = round(GRID_UM * dbu)
    sram_boxes = []
    for sram in srams:
        if sram["x"] is None:
            failures.append(f"sram: {sram['name']} is not placed")
            continue
        if sram["orient"] not in SRAM_ORIENTATIONS:
            failures.append(f"sram: {sram['name']} is in orientation {sram['orient']}, only R0 (N) and MX (FS) are allowed")
        if sram["x"] % grid_units or sram["y"] % grid_units:
            failures.append(f"sram: {sram['name']} at ({sram['x'] / dbu}, {sram['y'] / dbu}) is off the {GRID_UM} um grid")
        sram_boxes.append((sram["name"], footprint(sram, sizes, dbu)))
    notes.append(f"{len(srams)} SRAMs")

    unplaced = [c["name"] for c in cells if c["x"] is None]
    if unplaced:
        failures.append(f"cells: {len(unplaced)} are not placed, such as {unplaced[0]}")

    # No standard cell within the halo of an SRAM, by buckets of 100 um. A
    # bucket is found by the cell's corner, so the reach allows for its width.
    bucket = 100.0
    reach = HALO_UM + 50.0
    near = {}
    for name, (left, bottom, right, top) in sram_boxes:
        for bx in range(int((left - reach) // bucket), int((right + reach) // bucket) + 1):
            for by in range(int((bottom - reach) // bucket), int((top + reach) // bucket) + 1):
                near.setdefault((bx, by), []).append((name, left, bottom, right, top))
    intruders = []
    cell_area = 0.0
    unsized = sorted({cell["master"] for cell in cells if cell["master"] not in sizes})
    if unsized:
        failures.append(f"cells: {len(unsized)} masters have no size in the LEFs, such as {unsized[0]}")
    for cell in cells:
        if cell["x"] is None or cell["master"] not in sizes:
            continue
        left, bottom, right, top = footprint(cell, sizes, dbu)
        if not NOT_COUNTED.match(cell["master"]):
            cell_area += (right - left) * (top - bottom)
        for name, s_left, s_bottom, s_right, s_top in near.get((int(left // bucket), int(bottom // bucket)), []):
            gap_x = max(s_left - right, left - s_right, 0.0)
            gap_y = max(s_bottom - top, bottom - s_top, 0.0)
            if max(gap_x, gap_y) < HALO_UM - 1e-6:
                intruders.append(f"{cell['name']} is {max(gap_x, gap_y):.2f} um from {name}")
                break
    if intruders:
        failures.append(f"halo: {len(intruders)} cells lie within {HALO_UM} um of an SRAM, such as {intruders[0]}")

    # Utilisation of the area that the SRAMs and their halos leave free
    margin = setting_number(settings, "core_margin", failures) or 0.0
    core = (die_left + margin, die_bottom + margin, die_right - margin, die_top - margin)
    kept = [(max(core[0], b[0] - HALO_UM), max(core[1], b[1] - HALO_UM),
             min(core[2], b[2] + HALO_UM), min(core[3], b[3] + HALO_UM)) for _, b in sram_boxes]
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(kept)
    utilisation = cell_area / free
    notes.append(f"cell area {cell_area:.0f} um2 over free area {free:.0f} um2: utilisation {utilisation:.4f}")
    if args.floorplan and os.path.exists(args.floorplan):
        for line in open(args.floorplan):
            if line.startswith("planned_utilisation"):
                notes.append(f"planned at the floorplan with scan, tree and repair: {float(line.split()[1]):.4f}")
    lowest = UTILISATION - tolerance
    if args.before_tree:
        share = setting_number(settings, "tree_and_repair", failures) or 0.0
        lowest = UTILISATION / (1.0 + share) - tolerance
    if not lowest <= utilisation <= UTILISATION + tolerance:
        failures.append(f"utilisation: {utilisation:.4f} is outside {lowest:.4f} to {UTILISATION + tolerance:.4f}")

    # Pins: side, half and layer
    middle = (die_left + die_right) / 2
    wrong_side = []
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            failures.append(f"pins: {pin['name']} is not placed")
            continue
        if pin["layer"] not in PIN_LAYERS:
            failures.append(f"pins: {pin['name']} is on {pin['layer']}, not on {' or '.join(sorted(PIN_LAYERS))}")
        x = pin["x"] / dbu
        y = pin["y"] / dbu
        distances = {"west": x - die_left, "east": die_right - x, "south": y - die_bottom, "north": die_top - y}
        side = min(distances, key=distances.get)
        plain = pin["name"].replace("\\", "")
        for pattern, wanted, half in PIN_SIDES:
            if re.match(pattern, plain):
                if side != wanted:
                    wrong_side.append(f"{plain} is on the {side} side, not the {wanted}")
                elif half == "west" and x > middle or half == "east" and x < middle:
                    wrong_side.append(f"{plain} is in the wrong half of the {wanted} side, not the {half}")
                break
        else:
            wrong_side.append(f"{plain} belongs to no side of the plan")
    if wrong_side:
        failures.append(f"pins: {len(wrong_side)} misplaced, such as {wrong_side[0]}")

    # Signal wiring stays at or below the top signal layer
    above = sorted(design["wire_layers"] - set(SIGNAL_LAYERS))
    if above:
        failures.append(f"routing: signal wires on {', '.join(above)}, above {TOP_SIGNAL_LAYER}")

    for note in notes:
        print(f"check_floorplan: {note}")

    # Misses listed in the pending file are reported as open, not failed
    listed = read_pending(args.pending)
    missed = {}
    for failure in failures:
        missed.setdefault(failure_key(failure), []).append(failure)
    status = 0
    for key, texts in missed.items():
        for text in texts:
            if key in listed:
                print(f"check_floorplan: OPEN {text} ({key}: {listed[key]})")
            else:
                print(f"check_floorplan: FAIL {text}", file=sys.stderr)
                status = 1
    for key in listed:
        if key.startswith("floorplan_") and key not in missed:
            print(f"check_floorplan: FAIL pending row {key} lists a target that is met; remove it", file=sys.stderr)
            status = 1
    if status:
        print(f"check_floorplan: {len(failures)} targets missed", file=sys.stderr)
    elif failures:
        print(f"check_floorplan: {len(failures)} targets missed, all listed as pending")
    else:
        print("check_floorplan: all targets met")
    return status


def failure_key(text):
    if text.startswith("outline: die area"):
        return "floorplan_die_area"
    return "floorplan_" + text.split(":")[0].strip()


def read_pending(path):
    listed = {}
    if not path:
        return listed
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            listed[key] = reason.strip()
    return listed


if __name__ == "__main__":
    sys.exit(main())
