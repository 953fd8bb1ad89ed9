"""Bound of the glitch that floating fill can add to the nets kept clear of it (specification, Fill in timing).

Through a floating tile a victim gains as coupling at most the capacitance that the tile adds to it. With no credit
for the ground that the fill also adds, a victim's peak then grows at most by the factor (Cc + dC) / Cc over its
peak without fill, Cc being its coupling in the noise extraction without fill and dC the fill model's capacitance.
Every net that the glitch check's report on the layout without fill judges by its peak against a bar (the worst
victims of classes A, B, C and E by the estimate, and every net simulated at circuit level) is judged again here.

    python3 scripts/fill_bridge.py --report NOISE_REPORT --noise-spef NOISE.spef --fill PER_NET.tsv [--scale K]
"""
import argparse
import re
import sys

ROW = re.compile(r"^(\S+)\s+([A-E])\s+(func|shift|bist)\s+(slow|fast)\s+[01]\s+.*\s(\d+\.\d+)\s+(\d+\.\d+)\s+(\d+\.\d+)\s+(pass|fail)\b")


class BridgeError(Exception):
    pass


def couplings(path):
    """Total coupling capacitance per net (fF) of a SPEF file."""
    names = {}
    unit = None
    totals = {}
    net = None
    section = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            first = words[0]
            if first == "*C_UNIT":
                unit = float(words[1]) * {"PF": 1000.0, "FF": 1.0}[words[2].upper()]
            elif first == "*NAME_MAP":
                section = "map"
            elif section == "map" and first.startswith("*") and first[1:].isdigit() and len(words) == 2:
                names[first] = words[1].replace("\\", "")
            elif first == "*D_NET":
                net = names.get(words[1], words[1])
                totals[net] = 0.0
                section = None
            elif first in ("*CONN", "*RES"):
                section = first
            elif first == "*CAP":
                section = "*CAP"
            elif first == "*END":
                section = None
            elif section == "*CAP" and len(words) == 4:
                totals[net] += float(words[3])
    if unit is None or not totals:
        raise BridgeError(f"{path} has no *C_UNIT or no net")
    return {name: value * unit for name, value in totals.items()}


def peaks(path):
    """Worst peak against its bar per net: (peak, bar, where) from the worst victims and the circuit-level rows."""
    with open(path) as text:
        lines = text.read().split("\n")
    found = {}

    def keep(net, peak, bar, where):
        if bar > 0 and (net not in found or peak / bar > found[net][0] / found[net][1]):
            found[net] = (peak, bar, where)

    for index, line in enumerate(lines):
        if line.startswith("WORST VICTIMS OF CLASS "):
            # A class D victim by the estimate is judged by its timing window, not by its peak
            if line.split()[-1] == "D":
                continue
            for row in lines[index + 2:]:
                if not row.strip():
                    break
                words = row.split()
                try:
                    keep(words[0], float(words[9]), float(words[12]), f"{words[1]} {words[2]} estimate")
                except (IndexError, ValueError):
                    raise BridgeError(f"worst victim row not understood: {row[:100]}")
    start = lines.index("NETS SIMULATED AT CIRCUIT LEVEL") if "NETS SIMULATED AT CIRCUIT LEVEL" in lines else None
    if start is None:
        raise BridgeError(f"{path} has no section NETS SIMULATED AT CIRCUIT LEVEL")
    header = next((i for i in range(start, len(lines)) if lines[i].startswith("net ") and "simulated V" in lines[i]), None)
    if header is None:
        raise BridgeError(f"no table of simulated nets in {path}")
    simulated = {}
    for row in lines[header + 1:]:
        if not row.strip():
            break
        match = ROW.match(row)
        if not match:
            raise BridgeError(f"circuit-level row not understood: {row[:100]}")
        net, peak, bar = match.group(1), float(match.group(6)), float(match.group(7))
        if bar > 0 and (net not in simulated or peak / bar > simulated[net][0] / simulated[net][1]):
            simulated[net] = (peak, bar, f"{match.group(3)} {match.group(4)} circuit level")
    # A net simulated at circuit level is judged on the simulated peak, which replaces its estimate.
    found.update(simulated)
    if not found:
        raise BridgeError(f"no net with a peak in {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--noise-spef", required=True)
    parser.add_argument("--fill", required=True)
    parser.add_argument("--scale", type=float, default=1.0, help="factor on the fill's capacitance (self-test)")
    args = parser.parse_args()
    try:
        listed = peaks(args.report)
        coupling = couplings(args.noise_spef)
        fill = {}
        with open(args.fill) as text:
            for line in text:
                if line.startswith("#") or not line.strip():
                    continue
                words = line.split("\t")
                if len(words) != 3:
                    raise BridgeError(f"{args.fill}: line not understood: {line.strip()}")
                fill[words[0]] = float(words[2]) * args.scale
        rows = []
        for net, (peak, bar, where) in listed.items():
            if net not in coupling or net not in fill:
                raise BridgeError(f"net {net} of the report is not in the extraction or the fill list")
            if coupling[net] <= 0:
                raise BridgeError(f"net {net} has no coupling in {args.noise_spef}")
            bound = peak * (coupling[net] + fill[net]) / coupling[net]
            rows.append((bound / bar, net, peak, bar, coupling[net], fill[net], bound, where))
    except (BridgeError, OSError, ValueError, KeyError) as error:
        print(f"FAIL fill_bridge - - could not run: {error}")
        return 2
    rows.sort(reverse=True)
    print("net\tpeak_V\tbar_V\tCc_fF\tfill_fF\tbound_V\twhere")
    for share, net, peak, bar, cc, added, bound, where in rows[:15]:
        print(f"{net}\t{peak:.3f}\t{bar:.3f}\t{cc:.1f}\t{added:.3f}\t{bound:.3f}\t{where}")
    failing = [row for row in rows if row[0] > 1.0]
    worst = rows[0]
    verdict = "PASS" if not failing else "FAIL"
    print(f"{verdict} fill_bridge {worst[0]:.3f} 1.000 worst {worst[1]}: {worst[6]:.3f} V bound against {worst[3]:.3f} V "
          f"({worst[2]:.3f} V without fill, {worst[5]:.3f} fF of fill on {worst[4]:.1f} fF of coupling); "
          f"{len(failing)} of {len(rows)} listed nets over their bar")
    return 0 if not failing else 1


if __name__ == "__main__":
    sys.exit(main())
