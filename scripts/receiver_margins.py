#!/usr/bin/env python3
import argparse
import concurrent.futures
import math
import os
import re
import shutil
import statistics
import subprocess
import sys
import time
from pathlib import Path

# INPUTS FROM THE KIT
KIT = Path(os.environ.get('PDK_ROOT', '')) / 'ihp-sg13g2'
CELL_SPICE = KIT / 'libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice'
SRAM_CDL = KIT / 'libs.ref/sg13g2_sram/cdl'
SRAM_LIBERTY = KIT / 'libs.ref/sg13g2_sram/lib'
LIBERTY = Path(os.environ.get('FLOW_HOME', '')) / 'platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib'

# CORNERS AND MODELS
CORNERS = {'slow': (1.08, 125), 'fast': (1.32, -40)}
MODELS = ('ss', 'ff', 'sf', 'fs')
TIE_MODEL = {'slow': 'ss', 'fast': 'ff'}
MISMATCH_MODEL = {'slow': 'ss', 'fast': 'ff'}

RESOLUTION = 0.005
# Finer than the margins, so that the steps of the bisection add little to the spread
MISMATCH_RESOLUTION = 0.001
DC_STEP = 0.001
MISMATCH_SAMPLES = 200
MISMATCH_DECKS = 8
DECK_TIMEOUT = 3600

# Cells without a signal input, left out by name
CHORD = 0.3
NOT_RECEIVERS = re.compile(r'^sg13g2_(fill|decap|antenna|tie)')
SUPPLIES = {'VDD', 'VSS', 'VDD!', 'VSS!', 'VDDARRAY', 'VDDARRAY!'}

# TRANSIENT TIMING (ns)
RAMP = 0.1
LOAD_EDGE = 1.0
LOAD_EDGE_END = 2.0
SET_TIME = 3.5
PULSE_START = 5.0
PULSE_END = 7.2
EDGE = 6.1
EDGE_END = 8.5
WINDOW_OPEN = 5.6
WINDOW_CLOSE = 6.6
STOP = 10.0
FINAL = 9.9
OUTPUT_LOAD = '5f'

# The real load of a macro stage leaves the other inputs of its load cells open, so every node gets a path to ground.
STAGE_OPTION = '.option rshunt=1e12'


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# NETLIST OF THE LAYOUT

def read_receivers(netlist):
    text = netlist.read_text()
    header_end = text.find(');')
    if not text.lstrip().startswith(('//', 'module')) or header_end < 0:
        fail(f'{netlist}: no module header')
    body = text[header_end + 2:]
    receivers = {}
    statement = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);', re.M | re.S)
    count = 0
    for match in statement.finditer(body):
        kind, connections = match.group(1), match.group(3)
        if kind in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        count += 1
        for pin, expression in re.findall(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)', connections, re.S):
            if expression:
                receivers.setdefault(kind, set()).add(pin)
    if count == 0:
        fail(f'{netlist}: no instance found')
    return receivers


# LIBERTY

def read_liberty(path):
    text = path.read_text()
    cells = {}
    starts = list(re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text, re.M))
    for index, start in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        block = text[start.end():end]
        pins = {}
        functions = {}
        pin_starts = list(re.finditer(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', block, re.M))
        for pin_index, pin_start in enumerate(pin_starts):
            pin_end = pin_starts[pin_index + 1].start() if pin_index + 1 < len(pin_starts) else len(block)
            segment = block[pin_start.end():pin_end]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', segment)
            if direction:
                pins[pin_start.group(1)] = direction.group(1)
            function = re.search(r'function\s*:\s*"([^"]*)"', segment)
            if function:
                functions[pin_start.group(1)] = function.group(1)
        sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell', block))
        cells[start.group(1)] = {'pins': pins, 'functions': functions, 'sequential': sequential}
    return cells


def evaluate(expression, values):
    if re.search(r"[^\w\s!*+^()]", expression):
        fail(f'function "{expression}" uses an operator the script does not read')
    python = re.sub(r'[A-Za-z_]\w*', lambda m: str(values[m.group(0)]), expression)
    python = python.replace('!', '~').replace('*', '&').replace('+', '|')
    try:
        return eval(python) & 1
    except SyntaxError:
        fail(f'function "{expression}" could not be read')


def sensitizing_states(expression, pin, inputs):
    others = [name for name in inputs if name != pin]
    states = []
    for code in range(2 ** len(others)):
        values = {name: (code >> bit) & 1 for bit, name in enumerate(others)}
        low = evaluate(expression, {**values, pin: 0})
        high = evaluate(expression, {**values, pin: 1})
        if low != high:
            states.append(values)
    return states


# SPICE SUBCIRCUITS

def spice_ports(path):
    ports = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0].lower() == '.subckt':
            ports[fields[1]] = fields[2:]
    return ports


def read_cdl(path):
    joined = []
    for line in path.read_text().splitlines():
        if line.startswith('+') and joined:
            joined[-1] += ' ' + line[1:]
        else:
            joined.append(line)
    subckts = {}
    current = None
    for line in joined:
        fields = line.split()
        if not fields or fields[0].startswith('*'):
            continue
        keyword = fields[0].upper()
        if keyword == '.SUBCKT':
            current = {'ports': fields[2:], 'devices': []}
            subckts[fields[1]] = current
        elif keyword == '.ENDS':
            current = None
        elif current is None:
            continue
        elif keyword[0] == 'X':
            tokens = [token for token in fields[1:] if token != '/' and '=' not in token]
            current['devices'].append(('X', fields[0], tokens[:-1], tokens[-1], []))
        elif keyword[0] == 'M':
            parameters = [token for token in fields[6:] if token.split('=')[0].lower() in ('w', 'l', 'ng', 'm')]
            current['devices'].append(('M', fields[0], fields[1:5], fields[5], parameters))
        elif keyword[0] == 'R':
            current['devices'].append(('R', fields[0], fields[1:3], fields[3], []))
        else:
            fail(f'{path}: device "{fields[0]}" of a kind the script does not convert')
    return subckts


def spice_net(net):
    return net.replace('<', '_').replace('>', '').replace('!', '')


def supply_net(net):
    if net not in SUPPLIES:
        return None
    return 'VSS' if net.startswith('VSS') else 'VDD'


def is_leaf(subckts, name):
    return all(device[0] != 'X' for device in subckts[name]['devices'])


def leaf_roles(subckts, name):
    roles = {port: set() for port in subckts[name]['ports']}
    for kind, _, nets, _, _ in subckts[name]['devices']:
        if kind == 'M':
            for role, net in zip('dgsb', nets):
                if net in roles and role != 'b':
                    roles[net].add('g' if role == 'g' else 'sd')
    return roles


def convert_subckts(subckts, names):
    lines = []
    done = set()

    def emit(name):
        if name in done:
            return
        done.add(name)
        for kind, _, _, reference, _ in subckts[name]['devices']:
            if kind == 'X':
                if reference not in subckts:
                    fail(f'SRAM netlist has no subcircuit {reference}')
                emit(reference)
        lines.append(f'.subckt {name} ' + ' '.join(spice_net(port) for port in subckts[name]['ports']))
        for kind, device, nets, reference, parameters in subckts[name]['devices']:
            nets = ' '.join(spice_net(net) for net in nets)
            if kind == 'M':
                lines.append(f'X{device} {nets} {reference} ' + ' '.join(parameters))
            elif kind == 'X':
                lines.append(f'{device} {nets} {reference}')
            else:
                # lvsres marks a metal cut for LVS only, so it is a short here
                lines.append(f'{device} {nets} 1m')
        lines.append('.ends')

    for name in names:
        emit(name)
    return '\n'.join(lines)


# MACRO FIRST STAGES

def first_stages(subckts, parent, net, found):
    for device in subckts[parent]['devices']:
        kind, instance, nets, reference, _ = device
        if kind == 'M' and net in nets[:3]:
            fail(f'{parent}: pin net {net} reaches transistor {instance} directly; no stage cell to characterise')
        if kind == 'R' and net in nets:
            fail(f'{parent}: pin net {net} reaches resistor {instance} before any stage')
        if kind != 'X':
            continue
        for port, connected in zip(subckts[reference]['ports'], nets):
            if connected != net:
                continue
            if is_leaf(subckts, reference):
                found.append((parent, device, port))
            else:
                first_stages(subckts, reference, port, found)
    return found


def stage_text(subckts, parent, device, macro):
    _, instance, nets, reference, _ = device
    ports = subckts[reference]['ports']
    roles = leaf_roles(subckts, reference)
    inputs = [port for port in ports if supply_net(port) is None and roles[port] == {'g'}]
    outputs = [port for port in ports if supply_net(port) is None and 'sd' in roles[port]]
    port_of_net = {}
    for port, net in zip(ports, nets):
        port_of_net.setdefault(net, spice_net(port) if supply_net(net) is None else supply_net(net))
    output_nets = {net for port, net in zip(ports, nets) if port in outputs}
    loads = []
    load_names = set()
    local = {}
    for other in subckts[parent]['devices']:
        if other[1] == instance or not output_nets.intersection(other[2]):
            continue
        if other[0] != 'X':
            fail(f'{macro} {parent}: output of {instance} reaches device {other[1]} outside a cell')
        mapped = []
        for net in other[2]:
            if supply_net(net):
                mapped.append(supply_net(net))
            elif net in port_of_net:
                mapped.append(port_of_net[net])
            else:
                mapped.append(local.setdefault(net, f'load_net{len(local)}'))
        loads.append(f'Xload{len(loads)} ' + ' '.join(mapped) + f' {other[3]}')
        load_names.add(other[3])
    wrapper_ports = [spice_net(port) if supply_net(port) is None else supply_net(port) for port in ports]
    name = 'stage_' + reference
    definitions = convert_subckts(subckts, [reference] + sorted(load_names))
    wrapper = [f'.subckt {name} ' + ' '.join(wrapper_ports),
               f'Xleaf ' + ' '.join(wrapper_ports) + f' {reference}'] + loads + ['.ends']
    bare = [convert_subckts(subckts, [reference]), f'.subckt {name} ' + ' '.join(wrapper_ports),
            f'Xleaf ' + ' '.join(wrapper_ports) + f' {reference}', '.ends']
    open_ports = sorted(spice_net(net) for net in output_nets if net in subckts[parent]['ports'])
    return {'reference': reference, 'ports': wrapper_ports, 'inputs': [spice_net(port) for port in inputs],
            'outputs': [spice_net(port) for port in outputs], 'subckt': name,
            'text': definitions + '\n' + '\n'.join(wrapper), 'bare_text': '\n'.join(bare),
            'loads': sorted(other.split()[-1] for other in loads), 'open_ports': open_ports}


# SCENARIOS OF THE SEQUENTIAL KINDS

def const(value):
    return (value, [])


def changes(initial, *steps):
    return (initial, list(steps))


def stays(node, value, start=PULSE_START, stop=STOP):
    return ('stays', node, value, start, stop)


def ends(node, value):
    return ('at', node, value, FINAL, FINAL)


def load_clock(edge_inside, idle=0):
    active = 1 - idle
    steps = [(LOAD_EDGE, active), (LOAD_EDGE_END, idle)]
    if edge_inside:
        steps += [(EDGE, active), (EDGE_END, idle)]
    return changes(idle, *steps)


def scenario(pin, held, state, waves, checks, fails_at_full=True):
    return {'pin': pin, 'held': held, 'state': state, 'waves': waves, 'checks': checks,
            'fails_at_full': fails_at_full}


def settle(stored, value):
    return changes(stored, (SET_TIME, value)) if stored != value else const(value)


def scan_flop_scenarios():
    out = []
    for held in (0, 1):
        for pin, select, other in (('D', 0, 'SCD'), ('SCD', 1, 'D')):
            for stored in (1 - held, held):
                waves = {'RESET_B': const(1), 'SCE': const(select), other: const(held), 'CLK': load_clock(True),
                         pin: settle(stored, held)}
                check = ends('Q', held) if stored != held else stays('Q', held)
                out.append(scenario(pin, held, f'SCE={select} {other}={held} Q={stored}, CLK rises in pulse',
                                    waves, [check]))
        chosen, other = ('D', 'SCD') if held == 0 else ('SCD', 'D')
        for value in (0, 1):
            for stored in (1 - value, value):
                waves = {'RESET_B': const(1), 'SCE': const(held), other: const(1 - value), 'CLK': load_clock(True),
                         chosen: settle(stored, value)}
                check = ends('Q', value) if stored != value else stays('Q', value)
                out.append(scenario('SCE', held, f'{chosen}={value} {other}={1 - value} Q={stored}, CLK rises in pulse',
                                    waves, [check]))
        for select, chosen, other in ((0, 'D', 'SCD'), (1, 'SCD', 'D')):
            for stored in (0, 1):
                waves = {'RESET_B': const(1), 'SCE': const(select), other: const(stored),
                         chosen: settle(stored, 1 - stored),
                         'CLK': load_clock(False) if held == 0 else changes(0, (LOAD_EDGE, 1))}
                out.append(scenario('CLK', held, f'SCE={select} {chosen}={1 - stored} Q={stored}', waves,
                                    [stays('Q', stored)]))
    for level in (0, 1):
        clock = load_clock(False) if level == 0 else changes(0, (LOAD_EDGE, 1))
        waves = {'D': const(1), 'SCE': const(0), 'SCD': const(1), 'CLK': clock, 'RESET_B': const(1)}
        out.append(scenario('RESET_B', 1, f'CLK={level} D=1 Q=1', waves, [stays('Q', 1)]))
    for stored in (0, 1):
        waves = {'D': settle(stored, 1), 'SCE': const(0), 'SCD': const(1), 'CLK': load_clock(True),
                 'RESET_B': const(1)}
        check = ends('Q', 1) if stored == 0 else stays('Q', 1)
        out.append(scenario('RESET_B', 1, f'D=1 Q={stored}, CLK rises in pulse', waves, [check]))
    waves = {'D': const(1), 'SCE': const(0), 'SCD': const(1), 'CLK': load_clock(True), 'RESET_B': const(0)}
    out.append(scenario('RESET_B', 0, 'D=1 Q=0, CLK rises in pulse', waves, [stays('Q', 0)]))
    return out


def clock_gate_scenarios():
    out = []
    edge = changes(0, (EDGE, 1), (EDGE_END, 0))
    for pin, other in (('GATE', 'SCE'), ('SCE', 'GATE')):
        waves = {other: const(0), 'CLK': edge, pin: const(0)}
        out.append(scenario(pin, 0, f'{other}=0, CLK rises in pulse', waves, [stays('GCLK', 0)]))
        waves = {other: const(0), 'CLK': edge, pin: const(1)}
        out.append(scenario(pin, 1, f'{other}=0, CLK rises in pulse', waves,
                            [stays('GCLK', 1, EDGE + 0.4, EDGE_END - 0.2)]))
    waves = {'GATE': const(1), 'SCE': const(0), 'CLK': const(0)}
    out.append(scenario('CLK', 0, 'GATE=1 SCE=0', waves, [stays('GCLK', 0)]))
    for latched, gate in ((1, 1), (1, 0), (0, 1)):
        waves = {'GATE': settle(latched, gate), 'SCE': const(0), 'CLK': changes(0, (LOAD_EDGE, 1))}
        out.append(scenario('CLK', 1, f'GATE={gate} SCE=0, enable latched {latched}', waves,
                            [stays('GCLK', latched)]))
    return out


def latch_scenarios():
    out = []
    window = changes(0, (LOAD_EDGE, 1), (WINDOW_OPEN, 0), (WINDOW_CLOSE, 1))
    closed = changes(0, (LOAD_EDGE, 1))
    for held in (0, 1):
        out.append(scenario('D', held, 'GATE_N=0 (transparent)',
                            {'GATE_N': const(0), 'RESET_B': const(1), 'D': const(held)}, [stays('Q', held)]))
        for stored in (1 - held, held):
            check = ends('Q', held) if stored != held else stays('Q', held)
            out.append(scenario('D', held, f'Q={stored}, GATE_N low inside pulse',
                                {'GATE_N': window, 'RESET_B': const(1), 'D': settle(stored, held)}, [check]))
    for stored in (0, 1):
        out.append(scenario('GATE_N', 1, f'D={1 - stored} Q={stored}',
                            {'GATE_N': closed, 'RESET_B': const(1), 'D': settle(stored, 1 - stored)},
                            [stays('Q', stored)]))
        # A transparent latch with steady data has nothing to lose, so a full pulse must leave Q alone.
        out.append(scenario('GATE_N', 0, f'D={stored} (transparent); full swing leaves Q unchanged',
                            {'GATE_N': const(0), 'RESET_B': const(1), 'D': const(stored)},
                            [stays('Q', stored)], fails_at_full=False))
    out.append(scenario('RESET_B', 1, 'GATE_N=0 D=1', {'GATE_N': const(0), 'D': const(1), 'RESET_B': const(1)},
                        [stays('Q', 1)]))
    for data in (1, 0):
        out.append(scenario('RESET_B', 1, f'GATE_N=1 D={data} Q=1',
                            {'GATE_N': closed, 'D': settle(1, data), 'RESET_B': const(1)}, [stays('Q', 1)]))
    out.append(scenario('RESET_B', 1, 'D=1 Q=0, GATE_N low inside pulse',
                        {'GATE_N': window, 'D': settle(0, 1), 'RESET_B': const(1)}, [ends('Q', 1)]))
    out.append(scenario('RESET_B', 0, 'GATE_N=0 D=1', {'GATE_N': const(0), 'D': const(1), 'RESET_B': const(0)},
                        [stays('Q', 0)]))
    return out


def macro_flop_scenarios():
    out = []
    clock = changes(1, (LOAD_EDGE, 0), (LOAD_EDGE_END, 1), (EDGE, 0), (EDGE_END, 1))
    for held in (0, 1):
        for pin, select, other in (('D', 0, 'BI'), ('BI', 1, 'D')):
            for stored in (1 - held, held):
                waves = {'BE': const(select), other: const(held), 'CN': clock, pin: settle(stored, held)}
                check = ends('QI', held) if stored != held else stays('QI', held)
                out.append(scenario(pin, held, f'BE={select} {other}={held} QI={stored}, CN falls in pulse',
                                    waves, [check]))
        chosen, other = ('D', 'BI') if held == 0 else ('BI', 'D')
        for value in (0, 1):
            for stored in (1 - value, value):
                waves = {'BE': const(held), other: const(1 - value), 'CN': clock, chosen: settle(stored, value)}
                check = ends('QI', value) if stored != value else stays('QI', value)
                out.append(scenario('BE', held, f'{chosen}={value} {other}={1 - value} QI={stored}, CN falls in pulse',
                                    waves, [check]))
    return out


SEQUENTIAL = {
    'sg13g2_sdfrbpq_1': scan_flop_scenarios,
    'sg13g2_sdfrbpq_2': scan_flop_scenarios,
    'sg13g2_slgcp_1': clock_gate_scenarios,
    'sg13g2_dllrq_1': latch_scenarios,
    'RSC_IHPSG13_DFNQMX2IX1': macro_flop_scenarios,
}

PIN_CLASS = {
    ('sg13g2_sdfrbpq', 'D'): 'register data', ('sg13g2_sdfrbpq', 'SCD'): 'register data',
    ('sg13g2_sdfrbpq', 'RESET_B'): 'reset', ('sg13g2_sdfrbpq', 'SCE'): 'scan enable',
    ('sg13g2_sdfrbpq', 'CLK'): 'clock',
    ('sg13g2_dllrq', 'D'): 'register data', ('sg13g2_dllrq', 'RESET_B'): 'reset',
    ('sg13g2_dllrq', 'GATE_N'): 'clock',
    ('sg13g2_slgcp', 'CLK'): 'clock', ('sg13g2_slgcp', 'GATE'): 'clock gate', ('sg13g2_slgcp', 'SCE'): 'clock gate',
}

MACRO_COMBINATIONAL = {
    'RSC_IHPSG13_MX2X2': ('Z', '(!S*A0)+(S*A1)'),
    'RSC_IHPSG13_MX2IX1': ('ZN', '!((!S*A0)+(S*A1))'),
}


def pin_class(cell, pin):
    if cell.startswith('RM_'):
        return 'macro'
    return PIN_CLASS.get((re.sub(r'_\d+$', '', cell), pin), 'combinational')


# DECKS

def header(title, corner, model, mismatch=False):
    vdd, temperature = CORNERS[corner]
    section = f'mos_{model}_mismatch' if mismatch else f'mos_{model}'
    return [title, f'.lib cornerMOSlv.lib {section}', '.include sg13g2_stdcell.spice', f'.temp {temperature}',
            f'Vdd vdd 0 {vdd}']


def pwl(wave, vdd):
    initial, steps = wave
    points = [(0.0, initial)]
    level = initial
    for time_ns, value in steps:
        points += [(time_ns, level), (time_ns + RAMP, value)]
        level = value
    return 'PWL(' + ' '.join(f'{t:.3f}n {v * vdd:g}' for t, v in points) + ')'


def unit_pulse():
    top = PULSE_START + RAMP
    return (f'PWL(0 0 {PULSE_START}n 0 {top:.3f}n 1 {top + 2.0:.3f}n 1 {PULSE_END:.3f}n 0)')


def check_lines(checks, vdd, suffix=''):
    lines = []
    names = []
    for index, (kind, node, value, start, stop) in enumerate(checks):
        name = f'c{index}{suffix}'
        node = f'v({node}{suffix})'
        if kind == 'stays':
            lines.append(f'meas tran {name} {"min" if value else "max"} {node} from={start}n to={stop}n')
        else:
            lines.append(f'meas tran {name} find {node} at={start}n')
        lines.append(f'let f{name} = {name} {"lt" if value else "gt"} {vdd / 2:g}')
        names.append('f' + name)
    lines.append(f'let fail{suffix} = ({" + ".join(names)}) gt 0')
    return lines


def bisection_steps(vdd, resolution=RESOLUTION):
    return max(1, math.ceil(math.log2(vdd / resolution)))


def sequential_deck(test, case, corner, model, title):
    vdd = CORNERS[corner][0]
    lines = header(title, corner, model)
    if test.get('text'):
        lines += [STAGE_OPTION, test['text']]
    lines += ['Vlev lev 0 0', f'Vu u 0 {unit_pulse()}']
    nodes = []
    for port in test['ports']:
        if port in ('VDD', 'VSS'):
            nodes.append('vdd' if port == 'VDD' else '0')
        elif port in test['outputs']:
            nodes.append(port)
            if not test.get('text'):
                lines.append(f'C{port} {port} 0 {OUTPUT_LOAD}')
        else:
            if port not in case['waves'] and port != case['pin']:
                fail(f'{test["name"]}: scenario "{case["state"]}" leaves input {port} undriven')
            nodes.append(port)
            if port == case['pin']:
                base = case['waves'].get(port, const(case['held']))
                lines.append(f'Vbase base 0 {pwl(base, vdd)}')
                lines.append(f'Bglitch {port} 0 V = v(base) * (1 - v(u)) + v(lev) * v(u)')
            else:
                lines.append(f'V{port} {port} 0 {pwl(case["waves"][port], vdd)}')
    lines.append('Xdut ' + ' '.join(nodes) + f' {test["subckt"]}')
    rest = case['held'] * vdd
    full = (1 - case['held']) * vdd
    level = f'{vdd:g} - ex' if case['held'] else 'ex'
    evaluation = check_lines(case['checks'], vdd)
    tran = f'tran 20p {STOP}n'
    lines += ['.control', 'set num_threads=1',
              f'alter Vlev dc = {rest:g}', tran, *evaluation, 'echo REST $&fail', 'destroy all',
              f'alter Vlev dc = {full:g}', tran, *evaluation, 'echo FULL $&fail', 'destroy all']
    if case['fails_at_full']:
        lines += ['set lo = 0', f'set hi = {vdd:g}', f'repeat {bisection_steps(vdd)}',
                  'let ex = ($lo + $hi) / 2', f'let lv = {level}', 'alter Vlev dc = $&lv', tran, *evaluation,
                  'if fail', 'set hi = "$&ex"', 'else', 'set lo = "$&ex"', 'end', 'destroy all', 'end',
                  'echo RESULT $lo $hi']
    lines += ['quit', '.endc', '.end']
    return '\n'.join(lines) + '\n'


def combinational_deck(test, corner, model, title, data_file):
    vdd = CORNERS[corner][0]
    lines = header(title, corner, model)
    if test.get('text'):
        lines += [STAGE_OPTION, test['text']]
    lines.append('Vin vin 0 0')
    outputs = []
    for index, (pin, state) in enumerate(test['cases']):
        nodes = []
        for port in test['ports']:
            if port in ('VDD', 'VSS'):
                nodes.append('vdd' if port == 'VDD' else '0')
            elif port == test['output']:
                nodes.append(f'y{index}')
            elif port == pin:
                nodes.append('vin')
            elif port in state:
                nodes.append('vdd' if state[port] else '0')
            elif port in test['outputs']:
                nodes.append(f'open{index}_{port}')
            else:
                fail(f'{test["name"]}: input {port} has no value in state {state}')
        lines.append(f'X{index} ' + ' '.join(nodes) + f' {test["subckt"]}')
        outputs.append(f'v(y{index})')
    lines += ['.control', 'set num_threads=1', f'dc Vin 0 {vdd:g} {DC_STEP:g}', 'set wr_singlescale',
              'set wr_vecnames', f'wrdata {data_file} ' + ' '.join(outputs), 'quit', '.endc', '.end']
    return '\n'.join(lines) + '\n'


def read_columns(path):
    rows = [line.split() for line in path.read_text().splitlines() if line.strip()]
    names = rows[0]
    columns = [[float(value) for value in column] for column in zip(*rows[1:])]
    return names, columns


def unity_gain(sweep, output, vdd, label):
    if abs(output[-1] - output[0]) < 0.8 * vdd:
        fail(f'{label}: output moves only {abs(output[-1] - output[0]):.3f} V over the sweep, so it does not follow the pin')
    middles = [(sweep[i] + sweep[i + 1]) / 2 for i in range(len(sweep) - 1)]
    gains = [abs((output[i + 1] - output[i]) / (sweep[i + 1] - sweep[i])) for i in range(len(sweep) - 1)]

    def crossing(order):
        previous = None
        for i in order:
            if gains[i] >= 1.0:
                if previous is None:
                    fail(f'{label}: gain is already {gains[i]:.2f} at the rail')
                fraction = (1.0 - gains[previous]) / (gains[i] - gains[previous])
                return middles[previous] + fraction * (middles[i] - middles[previous])
            previous = i
        fail(f'{label}: the sweep never reaches a gain of 1')

    low = crossing(range(len(gains)))
    high = crossing(range(len(gains) - 1, -1, -1))
    return low, vdd - high


# RUNNING NGSPICE

def run_deck(deck):
    environment = dict(os.environ, PDK='ihp-sg13g2', OMP_NUM_THREADS='1')
    started = time.time()
    try:
        result = subprocess.run(['ngspice', '-b', deck.name], cwd=deck.parent, env=environment,
                                capture_output=True, text=True, timeout=DECK_TIMEOUT)
    except subprocess.TimeoutExpired:
        fail(f'{deck}: ngspice did not finish within {DECK_TIMEOUT} s')
    output = result.stdout + result.stderr
    deck.with_suffix('.log').write_text(output)
    problems = [line for line in output.splitlines()
                if re.match(r'\s*(Error|ERROR|Fatal)', line) or 'singular matrix' in line
                or 'Timestep too small' in line or 'simulation(s) aborted' in line]
    if result.returncode != 0 or problems:
        detail = problems[0] if problems else f'exit {result.returncode}'
        fail(f'{deck}: ngspice error: {detail.strip()}')
    return output, time.time() - started


def run_all(jobs, workers):
    results = {}
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        futures = {pool.submit(job['run']): key for key, job in jobs.items()}
        for future in concurrent.futures.as_completed(futures):
            key = futures[future]
            try:
                results[key] = future.result()
            except Failure as error:
                errors.append(str(error))
    if errors:
        for error in sorted(errors):
            print(f'error: {error}', file=sys.stderr)
        fail(f'{len(errors)} of {len(jobs)} decks failed')
    return results


def deck_folder(build, name):
    folder = build / 'decks' / name
    if not folder.exists():
        folder.mkdir(parents=True)
        shutil.copy(KIT / 'libs.tech/ngspice/.spiceinit', folder / '.spiceinit')
    return folder


def sequential_job(deck, case, vdd):
    def run():
        output, _ = run_deck(deck)
        found = dict(re.findall(r'^(REST|FULL) (\S+)', output, re.M))
        if set(found) != {'REST', 'FULL'}:
            fail(f'{deck}: no verdict at rest or at full swing')
        if float(found['REST']) != 0:
            fail(f'{deck}: the receiver fails with no glitch at all ({case["state"]}); the scenario is wrong')
        if not case['fails_at_full']:
            if float(found['FULL']) != 0:
                fail(f'{deck}: a full-swing pulse changes the output where the scenario says it cannot')
            return vdd, vdd
        if float(found['FULL']) == 0:
            fail(f'{deck}: a full-swing pulse never changes the output ({case["state"]}), so the sweep has no criterion')
        result = re.search(r'^RESULT (\S+) (\S+)', output, re.M)
        if not result:
            fail(f'{deck}: no bisection result')
        low, high = float(result.group(1)), float(result.group(2))
        if high - low > RESOLUTION + 1e-9:
            fail(f'{deck}: bisection ended {high - low:.4f} V wide')
        return low, high
    return run


def combinational_job(deck, data_file, test, vdd):
    def run():
        run_deck(deck)
        names, columns = read_columns(deck.parent / data_file)
        margins = []
        for index, (pin, state) in enumerate(test['cases']):
            label = f'{deck.name} {pin} {state_text(state)}'
            margins.append(unity_gain(columns[0], columns[1 + index], vdd, label))
        return margins
    return run


def state_text(state):
    return ' '.join(f'{pin}={value}' for pin, value in sorted(state.items())) or '-'


# RECEIVER KINDS

def standard_test(cell, pins, liberty, ports):
    if cell not in liberty or cell not in ports:
        fail(f'cannot characterise receiver kind {cell}: not in the Liberty or the cell netlists')
    entry = liberty[cell]
    inputs = sorted(pin for pin, direction in entry['pins'].items() if direction == 'input')
    outputs = sorted(pin for pin, direction in entry['pins'].items() if direction == 'output')
    receiving = sorted(pin for pin in pins if pin in inputs)
    if not receiving:
        return None
    test = {'name': cell, 'subckt': cell, 'ports': ports[cell], 'outputs': outputs, 'pins': receiving}
    if entry['sequential'] or cell in SEQUENTIAL:
        if cell not in SEQUENTIAL:
            fail(f'cannot characterise receiver kind {cell}: sequential cell with no scenarios in the script')
        test['kind'] = 'sequential'
        test['cases'] = [case for case in SEQUENTIAL[cell]() if case['pin'] in receiving]
        missing = [pin for pin in receiving if not any(case['pin'] == pin for case in test['cases'])]
        if missing:
            fail(f'cannot characterise receiver kind {cell}: no scenario for pin(s) {", ".join(missing)}')
        return test
    if len(outputs) != 1 or outputs[0] not in entry['functions']:
        fail(f'cannot characterise receiver kind {cell}: needs exactly one output with a function')
    function = entry['functions'][outputs[0]]
    used = set(re.findall(r'[A-Za-z_]\w*', function))
    if used != set(inputs):
        fail(f'cannot characterise receiver kind {cell}: function "{function}" does not name its inputs {inputs}')
    test['kind'] = 'combinational'
    test['output'] = outputs[0]
    test['cases'] = []
    for pin in receiving:
        states = sensitizing_states(function, pin, inputs)
        if not states:
            fail(f'cannot characterise receiver kind {cell}: output never follows pin {pin}')
        test['cases'] += [(pin, state) for state in states]
    return test


def macro_directions(macro):
    path = SRAM_LIBERTY / f'{macro}_slow_1p08V_125C.lib'
    if not path.exists():
        fail(f'cannot characterise receiver kind {macro}: no SRAM Liberty {path}')
    text = path.read_text()
    directions = {}
    for match in re.finditer(r'\b(pin|bus)\s*\(\s*(\w+)\s*\)\s*\{', text):
        direction = re.search(r'direction\s*:\s*(\w+)', text[match.end():match.end() + 400])
        if direction:
            directions[match.group(2)] = direction.group(1)
    return directions


def macro_tests(macro, pins, stages):
    path = SRAM_CDL / f'{macro}.cdl'
    if not path.exists():
        fail(f'cannot characterise receiver kind {macro}: no SRAM netlist {path}')
    directions = macro_directions(macro)
    unknown = sorted(pin for pin in pins if pin not in directions)
    if unknown:
        fail(f'cannot characterise receiver kind {macro}: pin(s) {", ".join(unknown)} not in its Liberty')
    pins = [pin for pin in pins if directions[pin] == 'input']
    subckts = read_cdl(path)
    if macro not in subckts:
        fail(f'cannot characterise receiver kind {macro}: {path} has no subcircuit {macro}')
    pin_stages = {}
    buses = {}
    for port in subckts[macro]['ports']:
        base = re.sub(r'<\d+>$', '', port)
        buses.setdefault(base, []).append(port)
    for pin in sorted(pins):
        if pin not in buses:
            fail(f'cannot characterise receiver kind {macro}: pin {pin} is not in {path}')
        for port in buses[pin]:
            found = first_stages(subckts, macro, port, [])
            if not found:
                fail(f'cannot characterise {macro} pin {port}: it reaches no stage in the netlist')
            for parent, device, leaf_port in found:
                stage = stage_text(subckts, parent, device, macro)
                if 'sd' in leaf_roles(subckts, stage['reference'])[leaf_port]:
                    fail(f'cannot characterise {macro} pin {port}: it enters {stage["reference"]} '
                         f'through a source or drain ({leaf_port}), a pass gate the script has no method for')
                key = stage['text']
                stages.setdefault(key, stage)
                pin_stages.setdefault(pin, set()).add((key, spice_net(leaf_port)))
    return pin_stages


def stage_tests(stages, pin_stages_by_macro):
    tests = {}
    for number, (key, stage) in enumerate(sorted(stages.items(), key=lambda item: (item[1]['reference'], item[0]))):
        name = f'stage{number}_{stage["reference"]}'
        reference = stage['reference']
        stage_pins = sorted({leaf_pin for pin_stages in pin_stages_by_macro.values()
                             for uses in pin_stages.values() for text, leaf_pin in uses if text == key})
        test = {'name': name, 'subckt': stage['subckt'], 'ports': stage['ports'], 'outputs': stage['outputs'],
                'text': stage['text'], 'pins': stage_pins, 'reference': reference,
                'loads': stage['loads'], 'open_ports': stage['open_ports']}
        if reference in SEQUENTIAL:
            test['kind'] = 'sequential'
            test['cases'] = [case for case in SEQUENTIAL[reference]() if case['pin'] in stage_pins]
            missing = [pin for pin in stage_pins if not any(case['pin'] == pin for case in test['cases'])]
            if missing:
                fail(f'cannot characterise macro stage {reference}: no scenario for {", ".join(missing)}')
        elif reference in MACRO_COMBINATIONAL:
            output, function = MACRO_COMBINATIONAL[reference]
            inputs = stage['inputs']
            if set(re.findall(r'[A-Za-z_]\w*', function)) != set(inputs) or output not in stage['outputs']:
                fail(f'cannot characterise macro stage {reference}: ports {stage["ports"]} do not match its function')
            # Gates draw no DC current, so the transfer does not depend on the load. The load's own latches
            # would only slow every DC point down, so the sweep runs on the bare stage.
            test['kind'] = 'combinational'
            test['output'] = output
            test['text'] = stage['bare_text']
            test['cases'] = [(pin, state) for pin in stage_pins for state in sensitizing_states(function, pin, inputs)]
        else:
            fail(f'cannot characterise macro stage {reference} (pins {", ".join(stage_pins)}): '
                 'a kind with no method in the script')
        tests[key] = test
    return tests


# MEASUREMENTS

def measure_receivers(tests, build, workers):
    jobs = {}
    for corner, (vdd, _) in CORNERS.items():
        for model in MODELS:
            folder = deck_folder(build, f'{corner}_{model}')
            for test in tests:
                if test['kind'] == 'combinational':
                    deck = folder / f'dc_{test["name"]}.sp'
                    data = f'dc_{test["name"]}.txt'
                    deck.write_text(combinational_deck(test, corner, model,
                                                       f'{test["name"]} DC transfer, {corner} corner, mos_{model}', data))
                    jobs[(corner, model, test['name'], 'dc')] = {'run': combinational_job(deck, data, test, vdd)}
                else:
                    for index, case in enumerate(test['cases']):
                        deck = folder / f'pulse_{test["name"]}_{case["pin"]}_{case["held"]}_{index}.sp'
                        title = (f'{test["name"]} {case["pin"]} held {case["held"]} pulse, {case["state"]}, '
                                 f'{corner} corner, mos_{model}')
                        deck.write_text(sequential_deck(test, case, corner, model, title))
                        jobs[(corner, model, test['name'], index)] = {'run': sequential_job(deck, case, vdd)}
    print(f'running {len(jobs)} receiver decks on {workers} processes', flush=True)
    results = run_all(jobs, workers)
    margins = {}
    order = {name: number for number, name in enumerate(MODELS)}
    for key in sorted(results, key=lambda key: (key[0], order[key[1]], key[2], str(key[3]))):
        corner, model, name, index = key
        test = next(item for item in tests if item['name'] == name)
        if index == 'dc':
            for (pin, state), (low, high) in zip(test['cases'], results[key]):
                for held, margin in ((0, low), (1, high)):
                    record(margins, (corner, name, pin, held), margin, 'unity_gain', model, state_text(state))
        else:
            case = test['cases'][index]
            label = model if case['fails_at_full'] else 'all'
            record(margins, (corner, name, case['pin'], case['held']), results[key][0], 'state_flip', label,
                   case['state'])
    return margins


def record(margins, key, margin, method, model, state):
    candidate = (round(margin, 4), f'{method}/{model}', state)
    if key not in margins or candidate[0] < margins[key][0]:
        margins[key] = candidate


def measure_ties(build, workers):
    jobs = {}
    for corner, (vdd, _) in CORNERS.items():
        for model in MODELS:
            folder = deck_folder(build, f'{corner}_{model}')
            deck = folder / 'tie_resistance.sp'
            lines = header(f'Tie cell output resistance, {corner} corner, mos_{model}', corner, model)
            # A glitch that the bars let pass moves a tie output by up to a third of the supply, where the
            # cell holds it more weakly than at its rail, so the resistance at that excursion is kept as well.
            pulled = CHORD * vdd
            lines += ['Xhi hi vdd 0 sg13g2_tiehi', 'Xlo lo vdd 0 sg13g2_tielo',
                      'Ihi 0 hi dc 0 ac 1', 'Ilo 0 lo dc 0 ac 1',
                      'Xhic hic vdd 0 sg13g2_tiehi', 'Xloc loc vdd 0 sg13g2_tielo',
                      f'Vhic hic 0 dc {vdd - pulled:.4f}', f'Vloc loc 0 dc {pulled:.4f}',
                      '.control', 'set num_threads=1', 'op', 'let vhi = v(hi)', 'let vlo = v(lo)',
                      'echo LEVEL $&vhi $&vlo', f'let rhic = {pulled:.4f} / abs(i(vhic))',
                      f'let rloc = {pulled:.4f} / abs(i(vloc))', 'echo CHORD $&rhic $&rloc',
                      'ac lin 1 1 1', 'let rhi = mag(v(hi))', 'let rlo = mag(v(lo))',
                      'echo OHMS $&rhi $&rlo', 'quit', '.endc', '.end']
            deck.write_text('\n'.join(lines) + '\n')

            def run(deck=deck, vdd=vdd):
                output, _ = run_deck(deck)
                level = re.search(r'^LEVEL (\S+) (\S+)', output, re.M)
                ohms = re.search(r'^OHMS (\S+) (\S+)', output, re.M)
                chord = re.search(r'^CHORD (\S+) (\S+)', output, re.M)
                if not level or not ohms or not chord:
                    fail(f'{deck}: no tie level or resistance printed')
                high, low = float(level.group(1)), float(level.group(2))
                if abs(high - vdd) > 0.01 or abs(low) > 0.01:
                    fail(f'{deck}: tie outputs sit at {high:.3f} V and {low:.3f} V, not at the rails')
                return float(ohms.group(1)), float(ohms.group(2)), float(chord.group(1)), float(chord.group(2))
            jobs[(corner, model)] = {'run': run}
    results = run_all(jobs, workers)
    rows = []
    for corner in CORNERS:
        for cell, pin, held, column in (('sg13g2_tiehi', 'L_HI', 1, 0), ('sg13g2_tielo', 'L_LO', 0, 1)):
            nominal = results[(corner, TIE_MODEL[corner])][column]
            worst_model = max(MODELS, key=lambda model: results[(corner, model)][column])
            worst = results[(corner, worst_model)][column]
            rows.append((corner, cell, pin, held, f'{nominal / 1000:.3f}', f'small_signal/{TIE_MODEL[corner]}'))
            rows.append((corner, cell, pin, held, f'{worst / 1000:.3f}', f'small_signal_worst/{worst_model}'))
            chord_model = max(MODELS, key=lambda model: results[(corner, model)][column + 2])
            chord = results[(corner, chord_model)][column + 2]
            rows.append((corner, cell, pin, held, f'{chord / 1000:.3f}', f'chord_{CHORD:g}_supply/{chord_model}'))
    return rows


def write_ties(out, tie_rows):
    write_table(out / 'driver_resistance.tsv', 'the kit\'s tie cell netlists and ngspice models',
                ('corner', 'cell', 'pin', 'held', 'r_kohm', 'method'), tie_rows)
    for row in tie_rows:
        print('  ' + ' '.join(str(value) for value in row))


def measure_mismatch(build, workers, reset_states, tests_by_name):
    jobs = {}
    per_deck = math.ceil(MISMATCH_SAMPLES / MISMATCH_DECKS)
    for corner, (vdd, _) in CORNERS.items():
        model = MISMATCH_MODEL[corner]
        folder = deck_folder(build, f'mismatch_{corner}')
        seed = 1 if corner == 'slow' else 1001

        # INVERTER AND MULTIPLEXER SELECT
        for name, cell, line, states in (
                ('inv', 'sg13g2_inv_1', 'X{k} y{k} vin vdd 0 sg13g2_inv_1', [{}]),
                ('mux', 'sg13g2_mux2_1', 'X{k} y{k} a0 a1 vin vdd 0 sg13g2_mux2_1',
                 [{'A0': 0, 'A1': 1}, {'A0': 1, 'A1': 0}])):
            deck = folder / f'mc_{name}.sp'
            lines = header(f'{cell} mismatch, {corner} corner, mos_{model}_mismatch', corner, model, mismatch=True)
            lines += [f'.option seed={seed}', 'Vin vin 0 0', 'Va0 a0 0 0', 'Va1 a1 0 0']
            lines += [line.format(k=k) for k in range(MISMATCH_SAMPLES)]
            lines += ['.control', 'set num_threads=1', 'set wr_singlescale', 'set wr_vecnames']
            for index, state in enumerate(states):
                for pin, value in state.items():
                    lines.append(f'alter V{pin.lower()} dc = {value * vdd:g}')
                lines += [f'dc Vin 0 {vdd:g} {DC_STEP:g}',
                          f'wrdata mc_{name}_{index}.txt ' + ' '.join(f'v(y{k})' for k in range(MISMATCH_SAMPLES)),
                          'destroy all']
            lines += ['quit', '.endc', '.end']
            deck.write_text('\n'.join(lines) + '\n')
            seed += 1

            def run(deck=deck, name=name, states=states, vdd=vdd):
                run_deck(deck)
                samples = []
                for index in range(len(states)):
                    _, columns = read_columns(deck.parent / f'mc_{name}_{index}.txt')
                    margins = [unity_gain(columns[0], columns[1 + k], vdd, f'{deck.name} sample {k}')
                               for k in range(MISMATCH_SAMPLES)]
                    samples = margins if not samples else [(min(a[0], b[0]), min(a[1], b[1]))
                                                            for a, b in zip(samples, margins)]
                return samples
            jobs[(corner, cell, 'S' if name == 'mux' else 'A', 0)] = {'run': run}

        # RESET PIN OF THE SCAN FLOP
        test = tests_by_name['sg13g2_sdfrbpq_1']
        case = next(case for case in test['cases'] if case['pin'] == 'RESET_B' and case['held'] == 1
                    and case['state'] == reset_states[corner])
        for part in range(MISMATCH_DECKS):
            copies = list(range(part * per_deck, min((part + 1) * per_deck, MISMATCH_SAMPLES)))
            if not copies:
                continue
            deck = folder / f'mc_reset_{part}.sp'
            deck.write_text(mismatch_pulse_deck(test, case, corner, model, copies, seed))
            seed += 1
            jobs[(corner, 'sg13g2_sdfrbpq_1', 'RESET_B', part)] = {'run': mismatch_pulse_job(deck, copies, vdd)}
    print(f'running {len(jobs)} mismatch decks on {workers} processes', flush=True)
    results = run_all(jobs, workers)
    rows = []
    for corner in CORNERS:
        for cell, pin in (('sg13g2_inv_1', 'A'), ('sg13g2_mux2_1', 'S'), ('sg13g2_sdfrbpq_1', 'RESET_B')):
            parts = sorted(key for key in results if key[:3] == (corner, cell, pin))
            samples = [sample for key in parts for sample in results[key]]
            if len(samples) < MISMATCH_SAMPLES:
                fail(f'mismatch {corner} {cell} {pin}: only {len(samples)} samples')
            if cell == 'sg13g2_sdfrbpq_1':
                sigma = statistics.stdev(samples)
            else:
                sigma = max(statistics.stdev([low for low, _ in samples]), statistics.stdev([high for _, high in samples]))
            rows.append((corner, cell, pin, str(len(samples)), f'{sigma:.4f}', f'{3 * sigma:.4f}'))
    return rows


def mismatch_pulse_deck(test, case, corner, model, copies, seed):
    vdd = CORNERS[corner][0]
    lines = header(f'{test["name"]} {case["pin"]} mismatch, {case["state"]}, {corner} corner, mos_{model}_mismatch',
                   corner, model, mismatch=True)
    lines += [f'.option seed={seed}', f'Vu u 0 {unit_pulse()}']
    for port in test['ports']:
        if port in case['waves'] and port != case['pin']:
            lines.append(f'V{port} {port} 0 {pwl(case["waves"][port], vdd)}')
    lines.append(f'Vbase base 0 {pwl(case["waves"].get(case["pin"], const(case["held"])), vdd)}')
    for k in copies:
        nodes = []
        for port in test['ports']:
            if port in ('VDD', 'VSS'):
                nodes.append('vdd' if port == 'VDD' else '0')
            elif port in test['outputs']:
                nodes.append(f'{port}{k}')
            elif port == case['pin']:
                nodes.append(f'g{k}')
            else:
                nodes.append(port)
        lines += [f'Vlev{k} lev{k} 0 {case["held"] * vdd:g}',
                  f'Bglitch{k} g{k} 0 V = v(base) * (1 - v(u)) + v(lev{k}) * v(u)',
                  f'X{k} ' + ' '.join(nodes) + f' {test["subckt"]}']
        lines += [f'C{port}{k} {port}{k} 0 {OUTPUT_LOAD}' for port in test['outputs']]
    tran = f'tran 20p {STOP}n'

    def evaluate_all(tag):
        out = []
        for k in copies:
            out += check_lines(case['checks'], vdd, suffix=str(k))
            out.append(f'echo {tag} {k} $&fail{k}')
        return out

    def set_levels(expression):
        return [f'alter Vlev{k} dc = {expression}' for k in copies]

    lines += ['.control', 'set num_threads=1']
    lines += set_levels(f'{case["held"] * vdd:g}') + [tran] + evaluate_all('REST') + ['destroy all']
    lines += set_levels(f'{(1 - case["held"]) * vdd:g}') + [tran] + evaluate_all('FULL') + ['destroy all']
    for k in copies:
        lines += [f'set lo{k} = 0', f'set hi{k} = {vdd:g}']
    lines.append(f'repeat {bisection_steps(vdd, MISMATCH_RESOLUTION)}')
    for k in copies:
        level = f'{vdd:g} - ex{k}' if case['held'] else f'ex{k}'
        lines += [f'let ex{k} = ($lo{k} + $hi{k}) / 2', f'let lv{k} = {level}', f'alter Vlev{k} dc = $&lv{k}']
    lines.append(tran)
    for k in copies:
        lines += check_lines(case['checks'], vdd, suffix=str(k))
        lines += [f'if fail{k}', f'set hi{k} = "$&ex{k}"', 'else', f'set lo{k} = "$&ex{k}"', 'end']
    lines += ['destroy all', 'end']
    lines += [f'echo RESULT {k} $lo{k} $hi{k}' for k in copies]
    lines += ['quit', '.endc', '.end']
    return '\n'.join(lines) + '\n'


def mismatch_pulse_job(deck, copies, vdd):
    def run():
        output, _ = run_deck(deck)
        rest = dict(re.findall(r'^REST (\d+) (\S+)', output, re.M))
        full = dict(re.findall(r'^FULL (\d+) (\S+)', output, re.M))
        results = {int(k): (float(low), float(high))
                   for k, low, high in re.findall(r'^RESULT (\d+) (\S+) (\S+)', output, re.M)}
        samples = []
        for k in copies:
            if str(k) not in rest or str(k) not in full or k not in results:
                fail(f'{deck}: sample {k} printed no verdict')
            if float(rest[str(k)]) != 0:
                fail(f'{deck}: sample {k} fails with no glitch')
            if float(full[str(k)]) == 0:
                fail(f'{deck}: sample {k} survives a full-swing pulse, so the sweep has no criterion')
            low, high = results[k]
            if high - low > MISMATCH_RESOLUTION + 1e-9:
                fail(f'{deck}: sample {k} bisection ended {high - low:.4f} V wide')
            samples.append((low + high) / 2)
        return samples
    return run


# TABLES

def write_table(path, source, columns, rows):
    lines = [f'# Generated by scripts/receiver_margins.py from {source}; do not edit.', '\t'.join(columns)]
    lines += ['\t'.join(str(value) for value in row) for row in rows]
    path.write_text('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(description='Receiver noise margins, tie resistance and mismatch in ngspice.')
    parser.add_argument('--netlist', type=Path, help='layout netlist whose receivers are judged')
    parser.add_argument('--build', type=Path, required=True, help='folder for the decks and their logs')
    parser.add_argument('--out', type=Path, help='folder for the three tables')
    parser.add_argument('--deck', type=Path, help='run one hand-written pulse deck instead and print its margin')
    parser.add_argument('--corner', choices=sorted(CORNERS), default='slow', help='corner of the hand-written deck')
    parser.add_argument('--jobs', type=int, default=8, help='ngspice processes at once (at most 8)')
    parser.add_argument('--cells', nargs='+', help='judge only these receiver kinds (for trials)')
    parser.add_argument('--skip-mismatch', action='store_true', help='leave the Monte Carlo table as it is')
    parser.add_argument('--ties-only', action='store_true', help='write the tie resistance table alone')
    arguments = parser.parse_args()
    if not 1 <= arguments.jobs <= 8:
        fail('--jobs must be between 1 and 8')
    started = time.time()
    for variable in ('PDK_ROOT', 'FLOW_HOME'):
        if not os.environ.get(variable):
            fail(f'{variable} is not set')
    if shutil.which('ngspice') is None:
        fail('ngspice is not on the PATH')
    if arguments.deck:
        run_hand_deck(arguments.deck, arguments.build, arguments.corner)
        return
    if arguments.ties_only and arguments.out:
        arguments.out.mkdir(parents=True, exist_ok=True)
        (arguments.build / 'decks').mkdir(parents=True, exist_ok=True)
        write_ties(arguments.out, measure_ties(arguments.build, arguments.jobs))
        return
    if not arguments.netlist or not arguments.out:
        fail('--netlist and --out are needed unless --deck or --ties-only is given')
    for path in (arguments.netlist, LIBERTY, CELL_SPICE, KIT / 'libs.tech/ngspice/.spiceinit'):
        if not path.exists():
            fail(f'missing input {path}')

    # RECEIVER KINDS
    receivers = read_receivers(arguments.netlist)
    liberty = read_liberty(LIBERTY)
    ports = spice_ports(CELL_SPICE)
    tests = []
    stages = {}
    macro_uses = {}
    for cell in sorted(receivers):
        if NOT_RECEIVERS.match(cell) or (arguments.cells and cell not in arguments.cells):
            continue
        if cell.startswith('RM_IHPSG13_'):
            macro_uses[cell] = macro_tests(cell, receivers[cell], stages)
            continue
        test = standard_test(cell, receivers[cell], liberty, ports)
        if test:
            tests.append(test)
    cell_count = len(tests)
    cell_pins = sum(len(test['pins']) for test in tests)
    by_key = stage_tests(stages, macro_uses)
    tests += list(by_key.values())
    macro_map = {cell: {pin: {(by_key[key]['name'], leaf_pin) for key, leaf_pin in uses} for pin, uses in pins.items()}
                 for cell, pins in macro_uses.items()}
    macro_pins = sum(len(pins) for pins in macro_map.values())
    print(f'{cell_count} cell kinds with {cell_pins} receiving pins; {len(macro_map)} macro kinds with {macro_pins} '
          f'receiving pins, which enter {len(by_key)} distinct first stages', flush=True)
    for test in by_key.values():
        beyond = f', output also leaves its block as {" ".join(test["open_ports"])}' if test['open_ports'] else ''
        print(f'  {test["name"]}: pins {" ".join(test["pins"])}, load {" ".join(test["loads"]) or "none"}{beyond}')
    for cell, pins in sorted(macro_map.items()):
        for pin, uses in sorted(pins.items()):
            print(f'  {cell} {pin}: ' + ', '.join(f'{name}.{leaf}' for name, leaf in sorted(uses)))

    build = arguments.build
    if (build / 'decks').exists():
        shutil.rmtree(build / 'decks')
    (build / 'decks').mkdir(parents=True)
    arguments.out.mkdir(parents=True, exist_ok=True)

    # MARGINS
    margins = measure_receivers(tests, build, arguments.jobs)
    rows = []
    summary = {}
    for corner in CORNERS:
        for test in sorted(tests, key=lambda item: item['name']):
            if 'reference' in test:
                continue
            for pin in test['pins']:
                for held in (0, 1):
                    if (corner, test['name'], pin, held) not in margins:
                        fail(f'{test["name"]} {pin} held {held} at {corner}: no margin measured')
                    margin, method, state = margins[(corner, test['name'], pin, held)]
                    rows.append((corner, test['name'], pin, held, f'{margin:.4f}', method, state))
        for cell, pins in sorted(macro_map.items()):
            for pin, uses in sorted(pins.items()):
                for held in (0, 1):
                    best = None
                    for name, leaf_pin in uses:
                        if (corner, name, leaf_pin, held) not in margins:
                            fail(f'{cell} {pin} held {held} at {corner}: stage {name} {leaf_pin} has no margin')
                        margin, method, state = margins[(corner, name, leaf_pin, held)]
                        reference = next(test for test in tests if test['name'] == name)['reference']
                        candidate = (margin, 'macro_stage/' + method.split('/')[1],
                                     f'{reference} {leaf_pin} by {method.split("/")[0]}, {state}')
                        if best is None or candidate[0] < best[0]:
                            best = candidate
                    rows.append((corner, cell, pin, held, f'{best[0]:.4f}', best[1], best[2]))
    for row in rows:
        key = (row[0], pin_class(row[1], row[2]))
        if key not in summary or float(row[4]) < float(summary[key][4]):
            summary[key] = row
    source = f'{arguments.netlist}, the kit\'s cell and SRAM netlists and its ngspice models'
    write_table(arguments.out / 'receiver_margins.tsv', source,
                ('corner', 'cell', 'pin', 'held', 'margin_v', 'method', 'state'), rows)
    print(f'wrote {len(rows)} margins to {arguments.out / "receiver_margins.tsv"}')
    for key in sorted(summary):
        row = summary[key]
        print(f'  smallest {key[1]} at {key[0]}: {row[4]} V, {row[1]} {row[2]} held {row[3]} {row[5]} ({row[6]})')

    # TIE CELLS
    write_ties(arguments.out, measure_ties(build, arguments.jobs))

    # MISMATCH
    if not arguments.skip_mismatch:
        flop = next((test for test in tests if test['name'] == 'sg13g2_sdfrbpq_1'), None)
        if flop is None:
            fail('the mismatch run needs sg13g2_sdfrbpq_1 among the receivers')
        reset_states = {corner: worst_reset_state(build, corner, MISMATCH_MODEL[corner], flop) for corner in CORNERS}
        mismatch_rows = measure_mismatch(build, arguments.jobs, reset_states, {test['name']: test for test in tests})
        write_table(arguments.out / 'mismatch.tsv', 'the kit\'s cell netlists and ngspice mismatch models',
                    ('corner', 'cell', 'pin', 'samples', 'sigma_v', 'three_sigma_v'), mismatch_rows)
        for corner in CORNERS:
            print(f'  mismatch reset state at {corner}: {reset_states[corner]}')
        for row in mismatch_rows:
            print('  ' + ' '.join(str(value) for value in row))
    print(f'done in {time.time() - started:.0f} s')


def run_hand_deck(path, build, corner):
    if not path.exists():
        fail(f'missing deck {path}')
    folder = deck_folder(build, 'hand')
    deck = folder / path.name
    shutil.copy(path, deck)
    vdd = CORNERS[corner][0]
    low, high = sequential_job(deck, {'state': path.name, 'fails_at_full': True}, vdd)()
    print(f'{path.name}: margin {low:.4f} V, first failure at {high:.4f} V')


def worst_reset_state(build, corner, model, test):
    worst = None
    for index, case in enumerate(test['cases']):
        if case['pin'] != 'RESET_B' or case['held'] != 1:
            continue
        log = build / 'decks' / f'{corner}_{model}' / f'pulse_{test["name"]}_RESET_B_1_{index}.log'
        result = re.search(r'^RESULT (\S+) (\S+)', log.read_text(), re.M)
        if not result:
            fail(f'{log}: no result to choose the mismatch state from')
        if worst is None or float(result.group(1)) < worst[0]:
            worst = (float(result.group(1)), case['state'])
    return worst[1]


if __name__ == '__main__':
    try:
        main()
    except Failure as error:
        print(f'receiver_margins: {error}', file=sys.stderr)
        sys.exit(1)
