"""Late-side parasitics of the delay bound with fill (specification, Fill in timing).

Takes the extraction without fill and the fill model's extraction of the same database, both at nominal RC, and
writes the extraction without fill with each node's ground capacitance raised by twice what the fill model adds to
it. Nodes, resistors and couplings are those of the file without fill; the two files must have the same nets and
nodes. Prints the fill's capacitance in total and on the nets of a list.

    python3 scripts/fill_spef.py --without NOFILL.spef --with FILL.spef --out LATE.spef [--factor 2] [--nets FILE]
"""
import argparse
import sys


class SpefError(Exception):
    pass


def header_value(line):
    words = line.split()
    return words[1:] if len(words) > 1 else []


def ground_caps(path):
    """Ground capacitance per node of every net, in the file's units, and the C_UNIT line."""
    nets = {}
    unit = None
    names = {}
    net = None
    section = None
    with open(path) as text:
        for line in text:
            if not line.strip():
                continue
            first = line.split(None, 1)[0]
            if first == "*C_UNIT":
                unit = line.strip()
            elif first == "*D_NET":
                net = line.split()[1]
                if net in nets:
                    raise SpefError(f"{path}: net {net} twice")
                nets[net] = {}
            elif first in ("*CONN", "*CAP", "*RES"):
                section = first
            elif first == "*END":
                section = None
                net = None
            elif section == "*CAP":
                words = line.split()
                if len(words) == 3:
                    nets[net][words[1]] = nets[net].get(words[1], 0.0) + float(words[2])
                elif len(words) != 4:
                    raise SpefError(f"{path}: capacitor line not understood: {line.strip()}")
            elif first == "*NAME_MAP":
                section = "*NAME_MAP"
            elif section == "*NAME_MAP" and first.startswith("*") and first[1:].isdigit():
                names[first] = line.split()[1]
    if unit is None:
        raise SpefError(f"{path} has no *C_UNIT line")
    if not nets:
        raise SpefError(f"{path} has no net")
    return nets, unit, names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--without", required=True)
    parser.add_argument("--with", dest="with_fill", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--factor", type=float, default=2.0)
    parser.add_argument("--nets", help="nets (first word of each line) whose fill capacitance is printed in total")
    parser.add_argument("--report-net", action="append", default=[], help="a net whose fill capacitance is printed")
    parser.add_argument("--per-net", help="write each net's ground without fill and the fill model's addition (fF)")
    args = parser.parse_args()
    try:
        plain, unit, names = ground_caps(args.without)
        filled, fill_unit, fill_names = ground_caps(args.with_fill)
        if unit != "*C_UNIT 1 PF" or fill_unit != unit:
            raise SpefError(f"both files must be at nominal RC (*C_UNIT 1 PF): {unit}, {fill_unit}")
        if names != fill_names:
            raise SpefError("the two files name their nets differently")
        if set(plain) != set(filled):
            extra = sorted(set(plain) ^ set(filled))
            raise SpefError(f"{len(extra)} nets are in one file only, such as {names.get(extra[0], extra[0])}")
        added = {}
        lower = 0
        for net, nodes in plain.items():
            if set(nodes) != set(filled[net]):
                raise SpefError(f"net {names.get(net, net)} has other nodes with the fill model")
            for node, value in nodes.items():
                delta = filled[net][node] - value
                if delta < 0:
                    lower += 1
                    delta = 0.0
                added[(net, node)] = delta

        total_added = {}
        net = None
        section = None
        with open(args.without) as source, open(args.out, "w") as target:
            for line in source:
                first = line.split(None, 1)[0] if line.strip() else ""
                if first == "*D_NET":
                    net = line.split()[1]
                    extra = args.factor * sum(added[(net, node)] for node in plain[net])
                    total_added[net] = extra
                    line = f"*D_NET {net} {float(line.split()[2]) + extra:g}\n"
                elif first in ("*CONN", "*CAP", "*RES"):
                    section = first
                elif first == "*END":
                    section = None
                elif section == "*CAP":
                    words = line.split()
                    if len(words) == 3 and added.get((net, words[1])):
                        # A node with several ground lines gets its increase on the first
                        value = float(words[2]) + args.factor * added.pop((net, words[1]))
                        line = f"{words[0]} {words[1]} {value:g}\n"
                target.write(line)
        total = sum(total_added.values()) / args.factor
        print(f"fill_spef: fill model adds {total * 1e3:.1f} fF of ground in total over {len(plain)} nets; "
              f"{args.out} carries {args.factor:g} times it; {lower} nodes had less ground with the fill model "
              "(taken as no increase)")
        if args.nets:
            wanted = set()
            with open(args.nets) as text:
                for line in text:
                    if line.strip() and not line.startswith("#"):
                        wanted.add(line.split()[0])
            by_name = {names.get(key, key).replace("\\", ""): key for key in plain}
            found = [by_name[name] for name in wanted if name in by_name]
            kept_total = sum(total_added[key] for key in found) / args.factor
            worst = max(found, key=lambda key: total_added[key] / max(sum(plain[key].values()), 1e-12), default=None)
            share = total_added[worst] / args.factor / sum(plain[worst].values()) if worst else 0.0
            shares = sorted(total_added[key] / args.factor / max(sum(plain[key].values()), 1e-12) for key in found)
            median = shares[len(shares) // 2] if shares else 0.0
            print(f"fill_spef: listed nets {len(found)} of {len(wanted)} found, fill {kept_total * 1e3:.1f} fF; "
                  f"median share {median * 100:.2f}%, largest {share * 100:.2f}% of its ground on "
                  f"{names.get(worst, worst)}")
            if len(found) != len(wanted):
                missing = sorted(wanted - {names.get(key, key).replace(chr(92), "") for key in found})
                raise SpefError(f"{len(wanted) - len(found)} listed nets are not in {args.without}, such as {missing[0]}")
        if args.per_net:
            with open(args.per_net, "w") as text:
                text.write("# net\tground_ff\tfill_ff (nominal RC)\n")
                for key in sorted(plain, key=lambda key: names.get(key, key)):
                    text.write(f"{names.get(key, key).replace(chr(92), '')}\t{sum(plain[key].values()) * 1e3:.4f}\t"
                               f"{total_added[key] / args.factor * 1e3:.4f}\n")
        if args.report_net:
            by_name = {names.get(key, key).replace("\\", ""): key for key in plain}
            for name in args.report_net:
                if name not in by_name:
                    raise SpefError(f"net {name} is not in {args.without}")
                key = by_name[name]
                ground = sum(plain[key].values())
                extra = total_added[key] / args.factor
                print(f"fill_spef: net {name} ground {ground * 1e3:.3f} fF without fill, fill model adds "
                      f"{extra * 1e3:.3f} fF ({extra / max(ground, 1e-12) * 100:.2f}%)")
    except (SpefError, OSError, ValueError) as error:
        print(f"FAIL fill_spef - - could not run: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
