#!/usr/bin/env python3
"""check_route.py on copies of the routed stage's reports, good and bad."""

import os
import shutil
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))


LOG = sys.argv[2] if len(sys.argv) > 2 else "route.log"


def run(stage, pending):
    result = subprocess.run([sys.executable, os.path.join(HERE, "check_route.py"), "--stage", stage, "--log", LOG,
                             "--pending", pending], capture_output=True, text=True)
    return result.returncode, result.stdout


def copy_stage(source, target):
    os.makedirs(os.path.join(target, "reports"))
    for name in (LOG, "reports/summary_6.734.rpt", "reports/unrouted.rpt", "reports/electrical_6.734.rpt"):
        shutil.copy(os.path.join(source, name), os.path.join(target, name))


def edit(path, old, new):
    text = open(path).read()
    assert old in text, f"{path}: {old!r} not found"
    open(path, "w").write(text.replace(old, new, 1))


def main():
    source = sys.argv[1] if len(sys.argv) > 1 else "build/flow/7_route"
    failures = 0
    with tempfile.TemporaryDirectory() as work:
        empty = os.path.join(work, "pending")
        open(empty, "w").close()

        good = os.path.join(work, "good")
        copy_stage(source, good)
        status, text = run(good, "signoff/pending")
        print(f"routed stage as built: exit {status}")

        # Negative setup slack with no pending row
        slack = os.path.join(work, "slack")
        copy_stage(source, slack)
        lines = open(os.path.join(slack, "reports/summary_6.734.rpt")).read().splitlines()
        lines[0] = lines[0].split(" WNS")[0] + " WNS   -0.123 ns  TNS     -1.000 ns  failing endpoints 12"
        open(os.path.join(slack, "reports/summary_6.734.rpt"), "w").write("\n".join(lines) + "\n")
        status, text = run(slack, empty)
        if status == 0 or "not listed in pending: slow setup" not in text:
            print("negative slack was not caught")
            failures += 1

        # The same miss passes once listed
        listed = os.path.join(work, "listed")
        open(listed, "w").write("routed_setup  -0.123 ns\nrouted_hold  x\nrouted_drc  x\nrouted_antenna  x\n"
                                "routed_unrouted  x\nrouted_electrical  x\n")
        status, text = run(slack, listed)
        if status != 0:
            print("a listed miss failed the check")
            failures += 1

        # An unrouted net
        unrouted = os.path.join(work, "unrouted")
        copy_stage(source, unrouted)
        with open(os.path.join(unrouted, "reports/unrouted.rpt"), "w") as handle:
            handle.write("some_net\nunrouted nets: 1\n")
        status, text = run(unrouted, empty)
        if status == 0:
            print("an unrouted net was not caught")
            failures += 1

        # A clock pin over its slew limit, and a garbled line in that report
        slew = os.path.join(work, "slew")
        copy_stage(source, slew)
        with open(os.path.join(slew, "reports/electrical_6.734.rpt"), "w") as handle:
            handle.write("max slew\n\nPin    Limit    Slew   Slack\n" + "-" * 40 + "\n"
                         "u_sram/A_CLK    0.60    1.23   -0.64 (VIOLATED)\n\n")
        status, text = run(slew, empty)
        if status == 0 or "not listed in pending: slew u_sram/A_CLK" not in text:
            print("a slew violation was not caught")
            failures += 1
        with open(os.path.join(slew, "reports/electrical_6.734.rpt"), "a") as handle:
            handle.write("u_sram/B_CLK    0.60\n")
        status, text = run(slew, listed)
        if status == 0 or "unparsed line" not in text:
            print("a garbled electrical line was not caught")
            failures += 1

        # A garbled summary line and a missing report
        garbled = os.path.join(work, "garbled")
        copy_stage(source, garbled)
        with open(os.path.join(garbled, "reports/summary_6.734.rpt"), "a") as handle:
            handle.write("route 6.734 slow setup WNS ??\n")
        status, text = run(garbled, empty)
        if status == 0 or "unparsed line" not in text:
            print("a garbled line was not caught")
            failures += 1
        missing = os.path.join(work, "missing")
        copy_stage(source, missing)
        os.remove(os.path.join(missing, "reports/unrouted.rpt"))
        status, text = run(missing, "signoff/pending")
        if status == 0:
            print("a missing report was not caught")
            failures += 1

    print("CHECK ROUTE TEST FAIL" if failures else "CHECK ROUTE TEST PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
