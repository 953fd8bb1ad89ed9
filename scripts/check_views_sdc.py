#!/usr/bin/env python3
"""Times the final layout in each mode at the slow and fast corners, once with the project's constraints and once
with the hand-off SDC of that mode, and requires the worst setup and hold slack of the design and of every path
group to agree within the limit. Exits 1 on a disagreement and 2 when the check cannot run."""
import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

SPEF_OF_CORNER = {"slow": "max", "fast": "min"}


def session(args, mode, corner, label, sdc):
    stem = Path(args.work) / f"{mode}_{corner}_{label}"
    environment = dict(os.environ, LAYOUT_DB=args.db, SPEF=args.spef[corner], TIMING_MODE=mode,
                       TIMING_CORNER=corner, TIMING_SDC=sdc, SLACK_FILE=f"{stem}.txt")
    Path(f"{stem}.txt").unlink(missing_ok=True)
    with open(f"{stem}.log", "w") as log:
        status = subprocess.run(shlex.split(args.openroad) + [args.script], env=environment, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    text = Path(f"{stem}.log").read_text(errors="replace")
    # A constraint that matches nothing or a command that fails only warns in the timer, so both count here.
    trouble = [line for line in text.splitlines() if re.match(r"\[(WARNING|ERROR) STA-", line) or line.startswith("Error")]
    if status != 0 or trouble or not Path(f"{stem}.txt").exists():
        reason = trouble[0] if trouble else f"exit {status}"
        raise RuntimeError(f"{mode} {corner} with {sdc}: {reason}, see {stem}.log")
    slacks = {}
    for line in Path(f"{stem}.txt").read_text().splitlines():
        check, group, value = line.split()
        slacks[(check, group)] = float(value)
    if ("setup", "worst") not in slacks or ("hold", "worst") not in slacks:
        raise RuntimeError(f"{mode} {corner} with {sdc}: no worst slack in {stem}.txt")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--slow-spef", required=True)
    parser.add_argument("--fast-spef", required=True)
    parser.add_argument("--project-sdc", required=True)
    parser.add_argument("--handoff-sdc", required=True, help="path with MODE in place of the mode")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "bist"])
    parser.add_argument("--limit", type=float, default=0.025, help="ns")
    parser.add_argument("--work", required=True)
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--script", default="scripts/view_timing.tcl")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    args.spef = {"slow": args.slow_spef, "fast": args.fast_spef}
    Path(args.work).mkdir(parents=True, exist_ok=True)

    for path in [args.db, args.slow_spef, args.fast_spef, args.project_sdc] + \
            [args.handoff_sdc.replace("MODE", mode) for mode in args.modes]:
        if not Path(path).is_file():
            raise RuntimeError(f"missing {path}")

    runs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for mode in args.modes:
            for corner in ("slow", "fast"):
                for label, sdc in (("project", args.project_sdc), ("handoff", args.handoff_sdc.replace("MODE", mode))):
                    runs[(mode, corner, label)] = pool.submit(session, args, mode, corner, label, sdc)
        results = {key: future.result() for key, future in runs.items()}

    failed = False
    for mode in args.modes:
        for corner in ("slow", "fast"):
            project = results[(mode, corner, "project")]
            handoff = results[(mode, corner, "handoff")]
            if set(project) != set(handoff):
                only = sorted(set(project) ^ set(handoff))
                print(f"FAIL views_sdc_{mode}_{corner}_groups {len(only)} 0 path groups in one run only: {only}")
                failed = True
            for key in sorted(set(project) & set(handoff), key=lambda key: (key[0] != "setup", key[1] != "worst", key[1])):
                check, group = key
                gap = abs(project[key] - handoff[key])
                passed = gap <= args.limit + 1e-9
                failed |= not passed
                name = f"views_sdc_{mode}_{corner}_{check}" + ("" if group == "worst" else f"_{group}")
                print(f"{'PASS' if passed else 'FAIL'} {name} {gap:.4f} {args.limit} ns apart, "
                      f"project {project[key]:.4f}, hand-off {handoff[key]:.4f}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL views_sdc - - could not run: {error}")
        sys.exit(2)
