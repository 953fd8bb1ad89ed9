#!/usr/bin/env python3
"""Times a one-instance top that reads each hand-off Liberty view with the hand-off SDC of its mode, times the flat
layout in the same mode at the same corner as sign-off does, and requires every port's worst setup and hold slack
to agree within the tolerance that the integration notes derive. Exits 1 on a disagreement and 2 when the check
cannot run."""
import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

VIEWS = {
    "func_slow": ("func", "slow_1p08V_125C", "mrigal_frm_slow_1p08V_125C.lib"),
    "func_fast": ("func", "fast_1p32V_m40C", "mrigal_frm_fast_1p32V_m40C.lib"),
    "func_typ": ("func", "typ_1p20V_25C", "mrigal_frm_typ_1p20V_25C.lib"),
    "shift_slow": ("shift", "slow_1p08V_125C", "mrigal_frm_shift_slow_1p08V_125C.lib"),
    "shift_fast": ("shift", "fast_1p32V_m40C", "mrigal_frm_shift_fast_1p32V_m40C.lib"),
}

# Tolerances in ns, derived in Mrigal-FRM integration, section Liberty views against the flat layout
TOLERANCE = {"input": 0.075, "output": 0.025}

# Between the func and shift views of one corner, in ns. Both come from the same layout, parasitics and writer, so at
# ports that neither control reaches they differ only by the writer's numerical noise (0.4 ps on L12-c).
CAPTURE_TOLERANCE = 0.001

# The two clocks share no period outside shift, which the timer notes on every search across them.
HARMLESS = ("[WARNING STA-1010]",)


class CannotRun(Exception):
    pass


def top_verilog(liberty, path):
    """A top with the view's ports, in the view's order, and one instance of the block."""
    text = Path(liberty).read_text()
    widths = {name: (int(high), int(low)) for name, high, low in re.findall(
        r'type \("(\w+)"\) \{[^}]*?bit_from : (\d+);\s*bit_to : (\d+);', text)}
    start = text.find('cell ("mrigal_frm")')
    if start < 0:
        raise CannotRun(f"{liberty} has no cell mrigal_frm")
    ports = []
    for kind, name, bus_type, direction in re.findall(
            r'^    (pin|bus)\("([\w\[\]]+)"\) \{\n(?:      bus_type : (\w+);\n)?      direction : (\w+);',
            text[start:], re.M):
        if "[" in name:
            continue
        if kind == "bus" and bus_type not in widths:
            raise CannotRun(f"{liberty}: bus {name} has no type {bus_type}")
        ports.append((name, direction, widths.get(bus_type) if kind == "bus" else None))
    if not ports:
        raise CannotRun(f"{liberty}: no ports read")
    lines = [f"module mrigal_frm_top ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        lines.append(f"  {direction} {'[%d:%d] ' % width if width else ''}{name};")
    lines.append("  mrigal_frm u_frm (" + ",".join(f"\n    .{name}({name})" for name, _, _ in ports) + ");")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return len(ports)


def commands(text):
    """The SDC's commands, each with its continuation lines and the comments above it."""
    command = ""
    for line in text.splitlines(keepends=True):
        command += line
        if command.count("{") == command.count("}") and command.count("[") == command.count("]"):
            yield command
            command = ""
    if command.strip():
        raise CannotRun("the SDC ends inside a command")


def top_sdc(handoff_sdc, references, path):
    """The hand-off SDC with what names objects inside the block resolved at the block's ports.

    A budget's reference register is inside the view, so its -max delay is moved by that register's late clock
    arrival and its -min delay by the early one, which is where the flat timing counts them from. Case analysis on
    pins inside the block is already part of the view. Any other object inside the block stops the check."""
    out = []
    moved = dropped = 0
    for command in commands(Path(handoff_sdc).read_text()):
        body = "\n".join(line for line in command.splitlines() if not line.lstrip().startswith("#"))
        if re.match(r"\s*set_case_analysis\s+\S+\s+\[get_pins\s", body):
            dropped += 1
            continue
        match = re.match(r"(\s*set_(input|output)_delay) -clock (\w+) -reference_pin \[get_pins (?:\{[^}]*\}|\S+)\] "
                         r"-(max|min) (-?[0-9.]+) ", body)
        if match:
            prefix, direction, clock, side, value = match.groups()
            if clock not in references:
                raise CannotRun(f"{handoff_sdc}: no reference arrival of {clock} in the flat timing")
            early, late = references[clock]
            shift = late if side == "max" else early
            delay = float(value) + (shift if direction == "input" else -shift)
            command = f"{prefix} -clock {clock} -{side} {delay:.6f} {body[match.end():]}\n"
            moved += 1
        elif re.search(r"\[get_(pins|cells|nets)\s", body):
            raise CannotRun(f"{handoff_sdc}: cannot apply at the top: {body.strip().splitlines()[0]}")
        out.append(command)
    Path(path).write_text("".join(out))
    return moved, dropped


def session(args, label, environment, work):
    """Runs one timing session and reads its slack file, which must name this session, mode and corner."""
    log = Path(work) / f"{label}.log"
    slack_file = Path(work) / f"{label}.tsv"
    slack_file.unlink(missing_ok=True)
    environment = dict(os.environ, SLACK_FILE=str(slack_file), **environment)
    with open(log, "w") as stream:
        status = subprocess.run(shlex.split(args.openroad) + [args.script], env=environment, stdout=stream,
                                stderr=subprocess.STDOUT).returncode
    text = log.read_text(errors="replace")
    trouble = [line for line in text.splitlines()
               if (re.match(r"\[(WARNING|ERROR) (STA|ORD|ODB)-", line) and not line.startswith(HARMLESS)
                   and "ORD-2056" not in line) or line.startswith("Error")]
    if status != 0 or trouble or not slack_file.exists():
        raise CannotRun(f"{label}: {trouble[0] if trouble else f'exit {status}'}, see {log}")
    result = read_slacks(slack_file)
    if result.get("session") != [label, environment["TIMING_MODE"], environment["TIMING_CORNER"]]:
        raise CannotRun(f"{slack_file} names session {result.get('session')}")
    return result


def read_slacks(path):
    result = {"references": {}, "ports": {}, "slacks": {}, "scan_en": {}}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "session" and len(fields) == 4:
            result["session"] = fields[1:]
        elif fields[0] == "reference" and len(fields) == 5:
            result["references"][fields[1]] = (float(fields[3]), float(fields[4]))
        elif fields[0] == "port" and len(fields) == 3:
            result["ports"][fields[1]] = fields[2]
        elif fields[0] == "slack" and len(fields) == 9 and fields[7] in ("bound", "clocked"):
            port, side, launch, capture, slack, role, kind, inside = fields[1:]
            key = (port, "setup" if side == "max" else "hold", launch, capture)
            if key in result["slacks"]:
                raise CannotRun(f"{path}:{number}: {key} given twice")
            result["slacks"][key] = (float(slack), role, inside, kind)
        elif fields[0] == "scan_en" and len(fields) == 6:
            result["scan_en"][tuple(fields[1:4])] = (float(fields[4]), fields[5])
        elif fields[0] == "end" and len(fields) == 2 and int(fields[1]) == len(result["ports"]):
            ended = True
        else:
            raise CannotRun(f"{path}:{number}: line not understood: {line[:120]}")
    if not ended:
        raise CannotRun(f"{path} has no end line")
    return result


def published_references(handoff_sdc):
    """The reference arrivals that the hand-off SDC states in its comment, by clock, slow and fast."""
    found = {}
    for clock, slow, fast in re.findall(r"^#\s+(\w+)\s+[0-9.]+ / [0-9.]+\s+([0-9.]+) / ([0-9.]+)\s+\S+$",
                                        Path(handoff_sdc).read_text(), re.M):
        found[clock] = {"slow": float(slow), "fast": float(fast)}
    return found


def time_view(args, name):
    mode, corner, liberty = VIEWS[name]
    work = Path(args.work) / name
    work.mkdir(parents=True, exist_ok=True)
    view = Path(args.views) / liberty
    handoff_sdc = Path(args.views) / f"mrigal_frm.{mode}.sdc"
    spef = Path(args.signoff_run) / "parasitics" / f"{corner}.spef"
    for path in (view, handoff_sdc, Path(args.views) / "mrigal_frm.lef", spef):
        if not path.is_file():
            raise CannotRun(f"{name}: missing {path}")
        if path.stat().st_mtime < Path(args.layout).stat().st_mtime:
            raise CannotRun(f"{name}: {path} is older than the layout {args.layout}")
    if not re.search(rf"\bin the {mode} mode\.", view.read_text()[:1000]):
        raise CannotRun(f"{name}: {view} does not say that it models the {mode} mode")

    flat = session(args, "flat", {"PORT_SESSION": "flat", "TIMING_MODE": mode, "TIMING_CORNER": corner,
                                  "LAYOUT_DB": args.db, "SPEF": str(spef), "PROJECT_SDC": args.project_sdc}, work)
    ports = top_verilog(view, work / "top.v")
    moved, dropped = top_sdc(handoff_sdc, flat["references"], work / "top.sdc")
    top = session(args, "top", {"PORT_SESSION": "top", "TIMING_MODE": mode, "TIMING_CORNER": corner,
                                "VIEW_LIBERTY": str(view), "VIEW_LEF": str(Path(args.views) / "mrigal_frm.lef"),
                                "TOP_VERILOG": str(work / "top.v"), "TOP_SDC": str(work / "top.sdc")}, work)
    clocks = sorted(flat["references"])
    wanted = {(side, "core_clk", clock) for side in ("max", "min") for clock in clocks}
    if mode == "shift" and set(flat["scan_en"]) != wanted:
        raise CannotRun(f"{name}: the flat timing gives no scan_en slack for {sorted(wanted - set(flat['scan_en']))}")
    return {"flat": flat, "top": top, "ports": ports, "moved": moved, "dropped": dropped, "mode": mode,
            "corner": corner, "sdc": handoff_sdc}


def judge(name, result, table):
    """PASS and FAIL lines of one view. Paths under a set_max_delay are judged apart from the clocked ones."""
    flat, top = result["flat"], result["top"]
    passed = True
    if flat["ports"] != top["ports"]:
        only = sorted(set(flat["ports"].items()) ^ set(top["ports"].items()))
        print(f"FAIL liberty_views_{name}_ports {len(only)} 0 ports or directions in one timing only: {only[:6]}")
        passed = False
    paired = set(flat["slacks"]) & set(top["slacks"])
    unpaired = sorted(set(flat["slacks"]) ^ set(top["slacks"]))
    unpaired += sorted(key for key in paired if flat["slacks"][key][3] != top["slacks"][key][3])
    print(f"{'FAIL' if unpaired else 'PASS'} liberty_views_{name}_pairs {len(unpaired)} 0 {len(paired)} port slacks "
          f"paired" + (f", unpaired or bounded in one timing only: "
                       f"{[(key, 'flat' if key in flat['slacks'] else 'view') for key in unpaired[:6]]}"
                       if unpaired else ""))
    passed &= not unpaired

    worst = {}
    for key in sorted(paired):
        port, check, launch, capture = key
        direction = flat["ports"][port]
        flat_slack, role, inside, kind = flat["slacks"][key]
        difference = top["slacks"][key][0] - flat_slack
        table.append((name, port, direction, check, launch, capture, kind, flat_slack, top["slacks"][key][0],
                      difference, role, inside))
        group = f"{direction}s_{check}" if kind == "clocked" else f"bounded_{direction}s"
        if group not in worst or abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, direction, port, launch, capture, flat_slack, top["slacks"][key][0])
    for group in ("inputs_setup", "inputs_hold", "outputs_setup", "outputs_hold"):
        if group not in worst:
            print(f"FAIL liberty_views_{name}_{group} - - no clocked port paths")
            passed = False
    for group, (difference, direction, port, launch, capture, flat_slack, top_slack) in sorted(worst.items()):
        ok = abs(difference) <= TOLERANCE[direction] + 1e-9
        passed &= ok
        print(f"{'PASS' if ok else 'FAIL'} liberty_views_{name}_{group} {abs(difference):.4f} {TOLERANCE[direction]} "
              f"ns apart at worst, {port} ({launch} to {capture}): flat {flat_slack:.4f}, view {top_slack:.4f}")
    return passed, worst


def view_arcs(liberty):
    """Every table of the view by pin, related pin, timing type, early or late group and table kind."""
    text = Path(liberty).read_text()
    arcs = {}
    for block in re.split(r'\n    pin\("', text[text.index('cell ("mrigal_frm")'):])[1:]:
        pin = block[:block.index('"')]
        for group in re.split(r"\n      timing\(\) \{", block)[1:]:
            related = re.search(r'related_pin : "(\w+)"', group)
            kind = re.search(r"timing_type : (\w+);", group)
            for table, values in re.findall(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\) \{\s*"
                                            r"values\(([^;]*)\);", group):
                key = (pin, related.group(1) if related else "", kind.group(1) if kind else "", "sdf_cond" in group,
                       table)
                arcs[key] = [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", values)]
    if not arcs:
        raise CannotRun(f"{liberty}: no timing tables read")
    return arcs


def moved_tables(liberty):
    """The tables that the view's note of origin lists as moved for a set_max_delay -ignore_clock_latency."""
    text = Path(liberty).read_text()
    note = text[:text.find("*/")] if text.startswith("/*") else ""
    moved = set()
    for pin, kind, related, edge in re.findall(r"^     (\S+) (\w+) (\w+) (rise|fall) [+-][0-9.]+ [+-][0-9.]+ *$", note,
                                               re.M):
        table = f"cell_{edge}" if kind.endswith("_edge") else f"{edge}_constraint"
        moved.add((pin, related, kind, False, table))
    return moved


def judge_capture(views, corner):
    """Capture holds scan_mode at 1 like shift and scan_en at 0 like func. The shift view serves it while the func
    and shift views have the same arcs and agree at every port but the two resets, which scan_mode moves. A table
    that either view moved for a bound of its own mode alone is left out, since the other mode times it clocked."""
    func = view_arcs(Path(views) / VIEWS[f"func_{corner}"][2])
    shift = view_arcs(Path(views) / VIEWS[f"shift_{corner}"][2])
    moved = set()
    for mode in ("func", "shift"):
        moved |= moved_tables(Path(views) / VIEWS[f"{mode}_{corner}"][2])
    if moved - set(func):
        print(f"FAIL liberty_views_capture_{corner} - - tables that a note lists as moved are missing: "
              f"{sorted(moved - set(func))[:4]}")
        return False
    if set(func) != set(shift):
        only = sorted(set(func) ^ set(shift))
        print(f"FAIL liberty_views_capture_{corner} {len(only)} 0 arcs in one view only: {only[:4]}")
        return False
    worst = (0.0, None)
    for key in func:
        if key[0] in ("core_rst_n", "ring_rst_n") or key in moved:
            continue
        if len(func[key]) != len(shift[key]):
            print(f"FAIL liberty_views_capture_{corner} - {CAPTURE_TOLERANCE} tables of different size at {key}")
            return False
        difference = max(abs(a - b) for a, b in zip(func[key], shift[key]))
        if difference > worst[0]:
            worst = (difference, key)
    ok = worst[0] <= CAPTURE_TOLERANCE
    print(f"{'PASS' if ok else 'FAIL'} liberty_views_capture_{corner} {worst[0]:.4f} {CAPTURE_TOLERANCE} func and shift "
          f"views apart at worst outside the resets" + (f", at {worst[1][0]} ({worst[1][2]})" if worst[1] else "")
          + (f", {len([key for key in moved if key[0] not in ('core_rst_n', 'ring_rst_n')])} tables moved for a "
             f"latency-free bound left out" if moved else ""))
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--signoff-run", required=True, help="sign-off's run folder on the same layout")
    parser.add_argument("--layout", required=True, help="the hand-off layout's DEF, which the run must be newer than")
    parser.add_argument("--project-sdc", default="constraints/mrigal_frm.sdc")
    parser.add_argument("--only", nargs="+", choices=sorted(VIEWS), default=list(VIEWS))
    parser.add_argument("--work", required=True)
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--script", default="scripts/port_slacks.tcl")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    args.db = str(Path(args.signoff_run) / "layout" / "final.odb")
    args.project_sdc = str(Path(args.project_sdc).resolve())

    for path in (args.layout, args.db, args.project_sdc):
        if not Path(path).is_file():
            raise CannotRun(f"missing {path}")
    if Path(args.db).stat().st_mtime < Path(args.layout).stat().st_mtime:
        raise CannotRun(f"sign-off's layout {args.db} is older than {args.layout}")
    Path(args.work).mkdir(parents=True, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {name: pool.submit(time_view, args, name) for name in args.only}
        results = {name: future.result() for name, future in futures.items()}

    table = []
    passed = True
    summary = []
    for name in args.only:
        result = results[name]
        view_passed, worst = judge(name, result, table)
        passed &= view_passed
        for group, (difference, direction, port, *_rest) in worst.items():
            summary.append((abs(difference) / TOLERANCE[direction], abs(difference), TOLERANCE[direction], name,
                            group, port))
        published = published_references(result["sdc"])
        role = result["corner"].split("_")[0]
        for clock, (early, late) in sorted(result["flat"]["references"].items()):
            figure = published.get(clock, {}).get(role)
            print(f"NOTE liberty_views_{name}_reference_{clock} flat early {early:.4f} late {late:.4f} mean "
                  f"{(early + late) / 2:.4f}, hand-off SDC "
                  + (f"{figure:.4f}" if figure is not None else "states none at this corner"))
        for (side, launch, capture), (slack, pin) in sorted(result["flat"]["scan_en"].items()):
            print(f"NOTE liberty_views_{name}_scan_en {'setup' if side == 'max' else 'hold'} {launch} to {capture}: "
                  f"slack {slack:.4f} with scan_en changing at the launch edge, worst at {pin}")
        print(f"NOTE liberty_views_{name} top of {result['ports']} ports, {result['moved']} budgets moved to the "
              f"reference arrival, {result['dropped']} case analyses on inner pins left to the view")

    # The capture comparison reads files alone, so it runs wherever both views of a timed corner are at hand.
    for corner in ("slow", "fast"):
        names = (f"func_{corner}", f"shift_{corner}")
        if set(names) & set(args.only) and all((Path(args.views) / VIEWS[name][2]).is_file() for name in names):
            passed &= judge_capture(args.views, corner)

    with open(Path(args.work) / "ports.tsv", "w") as stream:
        stream.write("view\tport\tdirection\tcheck\tlaunch\tcapture\tkind\tflat_slack\tview_slack\tview_minus_flat\trole\tinside\n")
        for row in table:
            stream.write("\t".join(f"{value:.4f}" if isinstance(value, float) else value for value in row) + "\n")

    if not summary:
        raise CannotRun("no port slack was compared")
    ratio, difference, tolerance, name, group, port = max(summary)
    print(f"{'PASS' if passed else 'FAIL'} liberty_views {difference:.4f} {tolerance} worst against its tolerance: "
          f"{name} {group} {port}, over {len(args.only)} views")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, OSError, ValueError, KeyError) as error:
        print(f"FAIL liberty_views - - could not run: {error}")
        sys.exit(2)
