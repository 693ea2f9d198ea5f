#!/usr/bin/env python3
import filecmp
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
CHECK = os.path.join(ROOT, "checks/top_ir.py")

# name, DEF, changed inputs, expected exit status, expected line
CASES = (
    ("good", "good.def", {}, 0, "top IR drop: PASS"),
    ("cuts halved", "cuts_halved.def", {}, 1, "FAIL u_lane0 VSS: top"),
    ("lane straps thinned", "lane_straps_thinned.def", {}, 1, "FAIL u_lane0 VDD: top"),
    ("lane straps removed", "lane_straps_removed.def", {}, 1, "FAIL VDD: no pin shape of u_lane0 reaches a source"),
    ("straps short of a pin", "strap_short.def", {}, 1,
     "FAIL u_lane0 VDD: pin shape on M5 at x 19.200 reaches no source"),
    ("no VSS source", "no_vss_source.def", {}, 1, "FAIL VSS has no pin shape on M7"),
    ("SPECIALNETS cut off", "specialnets_cut.def", {}, 1, "no SPECIALNETS section"),
    ("lane report missing", "good.def", {"--lane-report": "lane_report_missing.json"}, 1,
     "missing partition sign-off report"),
    ("parser power missing", "good.def", {"--parser-report": "parser_report_no_power.json"}, 1,
     "no figure checks.power.figures.power_mw.value"),
    ("solver stopped early", "good.def", {"--max-iterations": 3}, 1, "the solver did not converge in 3 iterations"),
)


def main():
    results = []

    # the committed inputs must be what the generator writes
    with tempfile.TemporaryDirectory() as fresh:
        subprocess.run([sys.executable, os.path.join(HERE, "make_cases.py"), "--out", fresh], check=True)
        names = sorted(name for name in os.listdir(fresh))
        match, differ, missing = filecmp.cmpfiles(HERE, fresh, names, shallow=False)
        stale = differ + missing
        results.append(not stale)
        print(f"{'PASS' if not stale else 'FAIL'} inputs match make_cases.py"
              + (f": {', '.join(stale)}" if stale else ""))

    for name, layout, changed, status, expected in CASES:
        inputs = {"--def": layout, "--lane-lef": "dmr_lane.lef", "--parser-lef": "dmr_parser.lef",
                  "--lane-report": "lane_report.json", "--parser-report": "parser_report.json"}
        inputs.update(changed)
        command = [sys.executable, CHECK]
        for option, value in inputs.items():
            command += [option, os.path.join(HERE, value) if isinstance(value, str) else str(value)]
        run = subprocess.run(command, capture_output=True, text=True)
        output = run.stdout + run.stderr
        ok = run.returncode == status and expected in output and "Traceback" not in output
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {name}: exit {run.returncode} (expected {status}), "
              f"{'found' if expected in output else 'no line'} '{expected}'")
        if not ok:
            print("\n".join("    " + line for line in output.splitlines()[-8:]))

    failed = results.count(False)
    print(f"top IR cases: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
