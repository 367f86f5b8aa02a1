#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("steps", help="folder with STEP.status and STEP.log of each step")
parser.add_argument("names", nargs="+", help="every step that should have run")
args = parser.parse_args()

folder = pathlib.Path(args.steps)
signed = 0
for name in args.names:
    status_file = folder / f"{name}.status"
    if not status_file.exists():
        print(f"FAIL  {name}: did not run (a step it needs failed)")
        continue
    status = status_file.read_text().strip()
    verdict = "PASS" if status == "0" else "FAIL"

    # SIGN-OFF VERDICT
    # The command exits 0 on OPEN as well, so its own verdict is read.
    if name.startswith("signoff-"):
        level = name.removeprefix("signoff-")
        report = pathlib.Path("build/signoff") / level / "report.json"
        if not report.exists():
            verdict = "FAIL"
            detail = f"no {report}"
        else:
            found = json.loads(report.read_text())
            verdict = found["verdict"] if found["verdict"] == "PASS" or status == "0" else "FAIL"
            failed = [check for check, result in found["checks"].items() if result["status"] != "pass"]
            detail = f"SIGNOFF {found['verdict']}, not passed: {', '.join(failed) or 'none'}"
    else:
        # The step's last line of its own: the OpenROAD Python binding ends
        # some logs with a memory-leak warning at exit, which says nothing of
        # the result. The verdict comes from the exit status either way.
        lines = [line for line in (folder / f"{name}.log").read_text().splitlines()
                 if line.strip() and not line.startswith("swig/python detected a memory leak")]
        detail = lines[-1] if lines else "no output"
    print(f"{verdict:5} {name}: {detail}")
    signed += verdict == "PASS"

print(f"{signed} of {len(args.names)} steps passed")
sys.exit(0 if signed == len(args.names) else 1)
