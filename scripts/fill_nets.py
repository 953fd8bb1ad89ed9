"""The nets that the fill keeps clear of (specification, Fill, Keep-outs, item 6).

From the glitch check's classes of every net on the layout before fill (noise_check.py --classes-out) and its
report: every net of classes A, B, C and E, and every net that the report simulated at circuit level with a peak
within a fifth of its bar in some mode and corner. Those near their bar, at circuit level or among the worst victims
that the report lists by the estimate, get the wide keep-out (third column)."""
import argparse
import re
import sys

KEPT = "ABCE"
ROW = re.compile(r"^(\S+)\s+([A-E])\s+(func|shift|bist)\s+(slow|fast)\s+[01]\s+.*\s(\d+\.\d+)\s+(\d+\.\d+)\s+(\d+\.\d+)\s+(pass|fail)\b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--classes", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--near", type=float, default=0.8, help="peak over bar from which a net gets the wide keep-out")
    parser.add_argument("--out", required=True)
    parser.add_argument("--layout", default="release 1.3's layout L13-b",
                        help="the layout before fill that the classes and the report judge, for the file's header")
    parser.add_argument("--target", default="fill-nets", help="the make target that writes the file, for its header")
    parser.add_argument("--keep", help="an earlier list of this kind whose nets stay kept, each at the wider of its "
                        "two keep-outs, so that the fill changes only where this layout's check asks for more")
    args = parser.parse_args()

    classes = {}
    with open(args.classes) as text:
        for line in text:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 2 or words[1] not in "ABCDE":
                print(f"fill_nets: {args.classes}: line not understood: {line.strip()}", file=sys.stderr)
                return 2
            classes[words[0]] = words[1]
    if not classes:
        print(f"fill_nets: no classes in {args.classes}", file=sys.stderr)
        return 2

    near = {}
    rows = 0
    with open(args.report) as text:
        lines = text.read().split("\n")
    try:
        start = lines.index("NETS SIMULATED AT CIRCUIT LEVEL")
    except ValueError:
        print(f"fill_nets: {args.report} has no section NETS SIMULATED AT CIRCUIT LEVEL", file=sys.stderr)
        return 2
    header = next((i for i in range(start, len(lines)) if lines[i].startswith("net ") and "simulated V" in lines[i]), None)
    if header is None:
        print(f"fill_nets: no table of simulated nets in {args.report}", file=sys.stderr)
        return 2
    for line in lines[header + 1:]:
        if not line.strip():
            break
        match = ROW.match(line)
        if not match:
            print(f"fill_nets: {args.report}: row not understood: {line[:120]}", file=sys.stderr)
            return 2
        rows += 1
        net, simulated, bar = match.group(1), float(match.group(6)), float(match.group(7))
        if bar > 0 and simulated >= args.near * bar:
            near[net] = max(near.get(net, 0.0), simulated / bar)
    if rows == 0:
        print(f"fill_nets: the table of simulated nets in {args.report} is empty", file=sys.stderr)
        return 2

    # Worst victims by the estimate: net mode corner held driver R C Cc receiver peak lumped margin bar ...
    listed = 0
    for index, line in enumerate(lines):
        if not line.startswith("WORST VICTIMS OF CLASS "):
            continue
        for row in lines[index + 2:]:
            if not row.strip():
                break
            words = row.split()
            try:
                peak, bar = float(words[9]), float(words[12])
            except (IndexError, ValueError):
                print(f"fill_nets: {args.report}: worst victim row not understood: {row[:120]}", file=sys.stderr)
                return 2
            listed += 1
            if bar > 0 and peak >= args.near * bar:
                near[words[0]] = max(near.get(words[0], 0.0), peak / bar)
    if listed == 0:
        print(f"fill_nets: no worst victims listed in {args.report}", file=sys.stderr)
        return 2

    kept = {net: f"class {kind}" for net, kind in classes.items() if kind in KEPT}
    for net, share in near.items():
        if net not in classes:
            print(f"fill_nets: simulated net {net} has no class", file=sys.stderr)
            return 2
        if net not in kept:
            kept[net] = f"class {classes[net]}"
        kept[net] += f", peak {share:.3f} of its bar"
    earlier = {}
    if args.keep:
        with open(args.keep) as text:
            for line in text:
                if line.startswith("#") or not line.strip():
                    continue
                words = line.rstrip("\n").split("\t")
                if len(words) != 3 or words[2] not in ("normal", "wide"):
                    print(f"fill_nets: {args.keep}: line not understood: {line.strip()}", file=sys.stderr)
                    return 2
                earlier[words[0]] = words[2]
        if not earlier:
            print(f"fill_nets: no nets in {args.keep}", file=sys.stderr)
            return 2
    width = {net: "wide" if net in near else "normal" for net in kept}
    for net, keep_out in earlier.items():
        if net not in classes:
            print(f"fill_nets: {net} of {args.keep} is not a net of this layout", file=sys.stderr)
            return 2
        if net not in kept:
            kept[net] = f"class {classes[net]}, on the earlier list"
            width[net] = keep_out
        elif keep_out == "wide" and width[net] != "wide":
            kept[net] += ", wide on the earlier list"
            width[net] = "wide"
    with open(args.out, "w") as text:
        text.write(f"# Generated by make {args.target} from the glitch check's classes and report on {args.layout}:\n")
        text.write("# net, reason, keep-out. Classes A, B, C and E, and nets within a fifth of their bar (wide)"
                   + (f"; and every net of {args.keep} at the wider keep-out of the two.\n" if earlier else ".\n"))
        for net in sorted(kept):
            text.write(f"{net}\t{kept[net]}\t{width[net]}\n")
    counts = {kind: sum(1 for net in kept if classes[net] == kind) for kind in KEPT}
    print(f"fill_nets: {len(kept)} nets kept: " + ", ".join(f"class {k} {v}" for k, v in counts.items())
          + f", {sum(1 for net in kept if classes[net] == 'D')} of class D; {len(near)} within a fifth of their bar "
          f"get the wide keep-out, {sum(1 for net in width if width[net] == 'wide')} in all ({rows} simulated rows "
          f"and {listed} worst victims read" + (f"; {len(earlier)} nets of the earlier list kept" if earlier else "")
          + ")")
    return 0


if __name__ == "__main__":
    sys.exit(main())
