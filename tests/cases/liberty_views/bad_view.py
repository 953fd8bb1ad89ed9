#!/usr/bin/env python3
"""Writes a copy of a Liberty view with ingress0_valid's setup arcs 0.2 ns longer and ingress1_valid's hold arcs
left out."""
import re
import sys

SHIFT = 0.2

source, target = sys.argv[1:3]
lines = open(source).read().split("\n")
out = []
pin = None
group = []
shifted = dropped = 0


def flush(group):
    global shifted, dropped
    text = "\n".join(group)
    if pin == "ingress1_valid" and "timing_type : hold_rising;" in text:
        dropped += 1
        return []
    if pin == "ingress0_valid" and "timing_type : setup_rising;" in text:
        shifted += 1
        result = []
        inside = False
        for line in group:
            if re.search(r"(rise|fall)_constraint\(", line):
                inside = True
            elif inside and line.lstrip().startswith(("values(", '"')):
                line = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group()) + SHIFT:.5f}", line)
            elif inside and line.strip() == "}":
                inside = False
            result.append(line)
        return result
    return group


for line in lines:
    match = re.match(r'^    pin\("([^"]+)"\) \{$', line)
    if match:
        pin = match.group(1)
    if group:
        group.append(line)
        if line == "      }":
            out.extend(flush(group))
            group = []
        continue
    if line == "      timing() {":
        group = [line]
        continue
    out.append(line)

if shifted != 1 or dropped != 1:
    sys.exit(f"bad_view.py: shifted {shifted} and dropped {dropped} timing groups, expected one each")
open(target, "w").write("\n".join(out))
