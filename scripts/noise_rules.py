import argparse
import sys

# Tables whose rows are not side neighbours: resistance over a layer and diagonal couplings
KEPT_TABLES = ("RESOVER", "DIAGUNDER")


class RulesError(Exception):
    pass


def widen(rows, source, first_line):
    """One DIST table with a coupling bound on every row that the kit leaves without coupling."""
    coupled = [ground for _, coupling, ground, _ in rows if coupling > 0]
    if coupled:
        floor = min(coupled)
    elif rows:
        floor = rows[-1][2]
    else:
        return []
    if floor < 0:
        raise RulesError(f"{source} line {first_line}: negative ground term in a DIST table")
    lines = []
    for spacing, coupling, ground, resistance in rows:
        if coupling == 0:
            coupling = max(0.0, ground - floor)
        lines.append(f"{spacing:g} {coupling:g} {ground:g} {resistance:g}")
    return lines


def convert(source, target):
    try:
        with open(source) as text:
            lines = text.read().split("\n")
    except OSError as error:
        raise RulesError(f"cannot read the extraction rules: {error}")
    if not lines or not lines[0].startswith("Extraction Rules"):
        raise RulesError(f"{source} is not an extraction rules file")

    out = []
    table = ""
    rows = None
    first = 0
    tables = 0
    widened = 0
    for number, line in enumerate(lines, start=1):
        words = line.split()
        if line.startswith("Metal "):
            table = line
            out.append(line)
        elif line.startswith("DIST count"):
            if rows is not None:
                raise RulesError(f"{source} line {number}: DIST table inside another")
            rows = None if any(kind in table for kind in KEPT_TABLES) else []
            first = number + 1
            out.append(line)
        elif line.startswith("END DIST"):
            if rows is not None:
                tables += 1
                widened += sum(1 for row in rows if row[1] == 0)
                out.extend(widen(rows, source, first))
            rows = None
            out.append(line)
        elif rows is not None and words:
            if len(words) != 4:
                raise RulesError(f"{source} line {number}: a DIST row must have four columns")
            try:
                rows.append([float(word) for word in words])
            except ValueError:
                raise RulesError(f"{source} line {number}: DIST row is not numeric")
        else:
            out.append(line)
    if rows is not None:
        raise RulesError(f"{source}: last DIST table is not closed")
    if tables == 0:
        raise RulesError(f"{source}: no side coupling tables found")

    with open(target, "w") as text:
        text.write("\n".join(out))
    return tables, widened


def side_table(source, name):
    """Rows of one DIST table of the rules, such as 'Metal 2 OVER 0'."""
    with open(source) as text:
        lines = text.read().split("\n")
    for index, line in enumerate(lines):
        if line.strip() == name and index + 1 < len(lines) and lines[index + 1].startswith("DIST count"):
            rows = []
            for row in lines[index + 2:]:
                if row.startswith("END DIST"):
                    return rows
                rows.append([float(word) for word in row.split()])
    raise RulesError(f"no table '{name}' in {source}")


def spef_capacitance(path):
    """Ground per net and coupling per pair of nets (fF) of a small SPEF file."""
    grounds = {}
    couplings = {}
    names = {}
    owner = {}
    pending = []
    net = None
    section = None
    scale = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                scale = float(words[1]) * {"PF": 1000.0, "FF": 1.0}[words[2].upper()]
            elif words[0].startswith("*") and words[0][1:].isdigit() and len(words) == 2 and net is None:
                names[words[0]] = words[1]
            elif words[0] == "*D_NET":
                net = names.get(words[1], words[1])
                grounds[net] = 0.0
            elif words[0] in ("*CAP", "*RES", "*CONN"):
                section = words[0]
            elif words[0] == "*END":
                section = None
            elif section == "*CONN" and words[0] in ("*P", "*I"):
                owner[words[1]] = net
            elif section == "*CAP" and len(words) == 3:
                grounds[net] += float(words[2]) * scale
            elif section == "*CAP" and len(words) == 4:
                pending.append((words[1], words[2], float(words[3]) * scale))
    for first, second, value in pending:
        pair = tuple(sorted(owner.get(node, names.get(node.split(":")[0], node.split(":")[0])) for node in (first, second)))
        couplings[pair] = value
    return grounds, couplings


def verify(cases, source, kit_spef, noise_spef):
    """Two parallel wires per case: the kit's rules give them no coupling, the widened rules give
    Cf(s) - Cf(min) per um, and both give the same ground."""
    failures = 0
    kit_grounds, kit_couplings = spef_capacitance(kit_spef)
    grounds, couplings = spef_capacitance(noise_spef)
    with open(cases) as text:
        rows = [line.rstrip("\n").split("\t") for line in text if line.strip() and not line.startswith("#")]
    header = rows.pop(0)
    for row in rows:
        case = dict(zip(header, row))
        table = side_table(source, case["table"])
        spacing = float(case["spacing_um"])
        length = float(case["length_um"])
        coupled = [ground for _, coupling, ground, _ in table if coupling > 0]
        floor = min(coupled) if coupled else table[-1][2]
        row = next((entry for entry in table if abs(entry[0] - spacing) < 1e-6), None)
        if row is None:
            raise RulesError(f"{cases}: spacing {spacing} is not a row of '{case['table']}'")
        pair = tuple(sorted((case["first"], case["second"])))
        found = couplings.get(pair, 0.0)
        before = kit_couplings.get(pair, 0.0)
        same_ground = all(abs(grounds[net] - kit_grounds[net]) <= 1e-6 + 1e-3 * kit_grounds[net] for net in pair)
        if row[1] == 0:
            expected = (row[2] - floor) * 1000.0 * length
            kept = before <= 0.1
        else:
            # A row that has coupling keeps it, so both rules give the same figure.
            expected = row[1] * 1000.0 * length
            kept = abs(before - expected) <= 0.02 * expected
        passed = abs(found - expected) <= 0.02 * expected and kept and same_ground
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} noise_rules_{case['first']}_{case['second']} {found:.3f} {expected:.3f} "
              f"fF of coupling at {spacing} um in '{case['table']}', {before:.3f} fF with the kit's rules, "
              f"ground {'unchanged' if same_ground else 'changed'}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Extraction rules with an upper bound on side coupling")
    parser.add_argument("source")
    parser.add_argument("target", nargs="?")
    parser.add_argument("--verify", nargs=3, metavar=("CASES", "KIT_SPEF", "NOISE_SPEF"),
                        help="compare two extractions of parallel wires with the bound")
    args = parser.parse_args()
    try:
        if args.verify:
            return 1 if verify(args.verify[0], args.source, args.verify[1], args.verify[2]) else 0
        if not args.target:
            raise RulesError("no target file given")
        tables, widened = convert(args.source, args.target)
    except (RulesError, OSError, KeyError, ValueError) as error:
        print(f"FAIL noise_rules - - could not run: {error}")
        return 2
    print(f"noise_rules: {widened} rows of {tables} side tables given a coupling bound, written to {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
