#!/usr/bin/env python3
"""Feed check_floorplan.py a placed DEF and settings with one fault each, and expect it to fail on that fault."""

import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "check_floorplan.py")
SETTINGS = os.path.join(HERE, "..", "flow", "settings.tcl")


def run(def_path, settings_path):
    result = subprocess.run([sys.executable, CHECK, "--def", def_path, "--settings", settings_path],
                            capture_output=True, text=True)
    failures = {line for line in result.stderr.splitlines() if " FAIL " in line}
    return result.returncode, failures


def moved_pin(def_text):
    # First video-in pin goes to the east edge
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", def_text)
    right = die.group(3)
    pattern = re.compile(r"(-\s+vin_tvalid\\?\[0\\?\].*?\+\s+PLACED\s+\(\s*)(-?\d+)(\s+-?\d+\s*\)\s+)(\S+)", re.S)
    broken, count = pattern.subn(lambda m: m.group(1) + right + m.group(3) + "W", def_text, count=1)
    assert count == 1, "no placed vin_tvalid[0] pin in the DEF"
    return broken


def turned_sram(def_text):
    # First SRAM turned to R90
    pattern = re.compile(r"(-\s+\S+u_sram\s+RM_IHPSG13_\S+.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(\S+)", re.S)
    broken, count = pattern.subn(lambda m: m.group(1) + "E", def_text, count=1)
    assert count == 1, "no placed SRAM in the DEF"
    return broken


# A small layout whose free area is worked out by hand: a back-to-back bank
# pair whose halos merge across the 4 um gap, a FIFO whose halo is cut off at
# the core corner, 400 inverters and 50 fill cells that must not count.
BANK = (596.48, 118.78)
FIFO = (702.83, 136.97)
INVERTER = 1.44 * 3.78
INVERTERS = 400


def small_layout(master_of_first_cell="sg13g2_inv_1"):
    components = [
        ("u_bank_a", "RM_IHPSG13_1P_256x48_c2_bm_bist", 300.0, 700.0, "FS"),
        ("u_bank_b", "RM_IHPSG13_1P_256x48_c2_bm_bist", 300.0, 700.0 - 4.0 - BANK[1], "N"),
        ("u_fifo", "RM_IHPSG13_2P_256x32_c2_bm_bist", 15.0, 15.0, "N"),
    ]
    for index in range(INVERTERS):
        master = master_of_first_cell if index == 0 else "sg13g2_inv_1"
        components.append((f"inverter_{index}", master, 1000.0 + 1.44 * (index % 200), 300.0 + 3.78 * (index // 200), "N"))
    for index in range(50):
        components.append((f"fill_{index}", "sg13g2_fill_2", 1000.0 + 0.96 * index, 400.0, "N"))
    lines = ["VERSION 5.8 ;", "DESIGN rsmp ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 1600000 1000000 ) ;", f"COMPONENTS {len(components)} ;"]
    for name, master, x, y, orient in components:
        lines.append(f"- {name} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) {orient} ;")
    lines += ["END COMPONENTS", "PINS 0 ;", "END PINS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def small_layout_expected(margin, halo):
    core = (1600.0 - 2 * margin) * (1000.0 - 2 * margin)
    bank_pair = (BANK[0] + 2 * halo) * (2 * BANK[1] + 4.0 + 2 * halo)
    fifo = (FIFO[0] + 15.0 + halo - margin) * (FIFO[1] + 15.0 + halo - margin)
    return INVERTERS * INVERTER, core - bank_pair - fifo


def utilisation_figures(def_path):
    result = subprocess.run([sys.executable, CHECK, "--def", def_path, "--settings", SETTINGS],
                            capture_output=True, text=True)
    found = re.search(r"cell area (\d+) um2 over free area (\d+) um2", result.stdout)
    return result, found


def check_small_layout(folder):
    settings_text = open(SETTINGS).read()
    margin = float(re.search(r"(?m)^set core_margin (\S+)", settings_text).group(1))
    halo = float(re.search(r"(?m)^set halo (\S+)", settings_text).group(1))
    cell_area, free = small_layout_expected(margin, halo)
    missed = 0

    good = os.path.join(folder, "small.def")
    open(good, "w").write(small_layout())
    result, found = utilisation_figures(good)
    if found and abs(float(found.group(1)) - cell_area) <= 1 and abs(float(found.group(2)) - free) <= 1:
        print(f"check_floorplan_test: small layout: {found.group(1)} um2 over {found.group(2)} um2, as worked out")
    else:
        print(f"check_floorplan_test: small layout: expected {cell_area:.0f} um2 over {free:.0f} um2, "
              f"the check gave {found.group(0) if found else 'nothing'}", file=sys.stderr)
        missed += 1
    if result.returncode == 0 or "FAIL utilisation:" not in result.stderr:
        print("check_floorplan_test: small layout at 0.2% utilisation: NOT refused", file=sys.stderr)
        missed += 1
    else:
        print("check_floorplan_test: small layout at 0.2% utilisation: refused as expected")

    unknown = os.path.join(folder, "unknown_master.def")
    open(unknown, "w").write(small_layout("sg13g2_unknown_1"))
    result, _ = utilisation_figures(unknown)
    if result.returncode != 0 and "FAIL cells:" in result.stderr:
        print("check_floorplan_test: cell with no LEF size: refused as expected")
    else:
        print("check_floorplan_test: cell with no LEF size: NOT refused", file=sys.stderr)
        missed += 1
    return missed


def main():
    def_path = sys.argv[1]
    text = open(def_path).read()
    base_status, base_failures = run(def_path, SETTINGS)
    print(f"check_floorplan_test: the layout as built gives {len(base_failures)} failures, exit {base_status}")

    cases = []
    with tempfile.TemporaryDirectory() as folder:
        pin_def = os.path.join(folder, "pin_moved.def")
        open(pin_def, "w").write(moved_pin(text))
        cases.append(("video-in pin on the east side", pin_def, SETTINGS, "pins:"))

        sram_def = os.path.join(folder, "sram_turned.def")
        open(sram_def, "w").write(turned_sram(text))
        cases.append(("SRAM turned to R90", sram_def, SETTINGS, "sram:"))

        settings_text = open(SETTINGS).read()
        halo_settings = os.path.join(folder, "settings_halo.tcl")
        open(halo_settings, "w").write(re.sub(r"(?m)^set halo .*$", "set halo 10.0", settings_text))
        cases.append(("halo setting of 10 um", def_path, halo_settings, "settings: halo"))

        layer_settings = os.path.join(folder, "settings_layer.tcl")
        open(layer_settings, "w").write(re.sub(r"(?m)^set route_top_layer .*$", "set route_top_layer TopMetal1", settings_text))
        cases.append(("signals allowed on TopMetal1", def_path, layer_settings, "settings: route_top_layer"))

        missed = check_small_layout(folder)
        for title, case_def, case_settings, expected in cases:
            status, failures = run(case_def, case_settings)
            new = failures - base_failures
            if status != 0 and any(expected in line for line in new):
                print(f"check_floorplan_test: {title}: refused as expected")
            else:
                print(f"check_floorplan_test: {title}: NOT refused (exit {status})", file=sys.stderr)
                missed += 1
    if missed:
        print(f"check_floorplan_test: {missed} broken inputs passed", file=sys.stderr)
        return 1
    print("check_floorplan_test: every broken input was refused")
    return 0


if __name__ == "__main__":
    sys.exit(main())
