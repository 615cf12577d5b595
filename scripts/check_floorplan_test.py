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

        missed = 0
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
