#!/usr/bin/env python3
"""Worst setup and hold path of each mode from a sign-off run's timing reports, as reStructuredText."""
import argparse
import pathlib
import re
import sys

POINT = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")


def paths(report):
    text = report.read_text()
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and group and slack):
            raise ValueError(f"{report}: a path without startpoint, endpoint, group or slack")
        arrival = block.split("data arrival time")[0]
        steps = []
        for line in arrival.splitlines():
            match = POINT.match(line)
            if match:
                steps.append((float(match.group(1)), match.group(3), match.group(4)))
        yield {
            "start": start.group(1),
            "end": end.group(1),
            "group": group.group(1).strip(),
            "slack": float(slack.group(1)),
            "steps": steps,
        }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=pathlib.Path, help="sign-off run folder")
    parser.add_argument("--lines", type=int, default=4, help="largest delays shown per path")
    args = parser.parse_args()
    timing = args.run / "timing"
    modes = sorted(p.name for p in timing.iterdir() if p.is_dir()) if timing.is_dir() else []
    if not modes:
        sys.exit(f"worst_paths: no timing reports under {timing}")
    for mode in modes:
        for check, corner_pattern in (("setup", "slow_*"), ("hold", "*")):
            worst = None
            for report in sorted((timing / mode).glob(f"{corner_pattern}/{check}.rpt")):
                for path in paths(report):
                    if worst is None or path["slack"] < worst[1]["slack"]:
                        worst = (report.parent.name, path)
            if worst is None:
                sys.exit(f"worst_paths: no {check} paths for mode {mode}")
            corner, path = worst
            print(f"{mode}, {check}, {corner}: slack {path['slack']:+.3f} ns, group {path['group']}")
            print(f"   from {path['start']}")
            print(f"   to   {path['end']}")
            data = path["steps"]
            launch = [i for i, step in enumerate(data) if step[1].startswith(path["start"] + "/") or step[1] == path["start"]]
            if launch:
                data = data[launch[-1]:]
            print(f"   data path {sum(step[0] for step in data):.3f} ns in {len(data)} stages, largest:")
            for delay, pin, cell in sorted(data, reverse=True)[: args.lines]:
                print(f"   {delay:6.3f} ns  {pin} ({cell})")
            print()


if __name__ == "__main__":
    main()
