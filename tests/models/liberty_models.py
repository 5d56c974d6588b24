#!/usr/bin/env python3
import argparse
import json
import re
import sys

CELL_PATTERN = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', re.M)
INSTANCE_PATTERN = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;', re.M | re.S)


def group_body(text, start):
    """Text of the brace group whose opening brace ends text[:start]."""
    depth = 1
    position = start
    while depth:
        brace = re.compile(r'[{}]').search(text, position)
        if brace is None:
            raise ValueError('unbalanced braces')
        depth += 1 if brace.group() == '{' else -1
        position = brace.end()
    return text[start:position - 1]


def groups(body, kind):
    """(arguments, body) of each group of one kind directly inside body."""
    found = []
    pattern = re.compile(r'\b' + kind + r'\s*\(([^)]*)\)\s*\{')
    position = 0
    while True:
        match = pattern.search(body, position)
        if match is None:
            return found
        inner = group_body(body, match.end())
        found.append((match.group(1).replace('"', '').strip(), inner))
        position = match.end() + len(inner) + 1


def attribute(body, name):
    match = re.search(r'\b' + name + r'\s*:\s*"?([^";\n]*)"?\s*;', body)
    return match.group(1).strip() if match else None


def expression(function):
    """Liberty boolean function to a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", function)
    out = []
    previous = None
    for token in tokens:
        operand_start = re.match(r'[A-Za-z_01(!]', token)
        if previous is not None and operand_start and re.match(r"[\w)']", previous):
            out.append('&')
        if token == '!':
            out.append('~')
        elif token == "'":
            out.insert(operand_begin(out), '~(')
            out.append(')')
        elif token in ('*', '&'):
            out.append('&')
        elif token in ('+', '|'):
            out.append('|')
        elif token in ('0', '1'):
            out.append("1'b" + token)
        else:
            out.append(token)
        previous = token
    return ' '.join(out)


def operand_begin(out):
    """Index where the operand ending out[-1] begins, for a postfix complement."""
    if out[-1] != ')':
        return len(out) - 1
    depth = 0
    for index in range(len(out) - 1, -1, -1):
        depth += out[index] == ')'
        depth -= out[index] == '('
        if depth == 0:
            return index
    return 0


def read_cells(liberty_files, wanted):
    cells = {}
    for path in liberty_files:
        text = open(path).read()
        for match in CELL_PATTERN.finditer(text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            cells[name] = group_body(text, match.end())
    return cells


def describe(name, body):
    pins = {}
    for pin, pin_body in groups(body, 'pin'):
        direction = attribute(pin_body, 'direction')
        if direction in ('input', 'output'):
            pins[pin] = {'direction': direction, 'function': attribute(pin_body, 'function')}
    cell = {'pins': pins}
    # other clock gates of the library become wrappers of the hand-written one
    if 'clock_gating_integrated_cell' in body:
        cell['kind'] = 'clock_gate'
        return cell
    flops = groups(body, 'ff')
    latches = groups(body, 'latch')
    if latches or 'statetable' in body or len(flops) > 1:
        raise ValueError(f'{name}: no model for this kind of cell')
    if flops:
        variables, flop_body = flops[0]
        state, inverse = [part.strip() for part in variables.split(',')]
        if attribute(flop_body, 'clear') or attribute(flop_body, 'preset'):
            raise ValueError(f'{name}: asynchronous clear or preset has no model')
        cell.update(kind='flop', state=state, inverse=inverse,
                    clock=attribute(flop_body, 'clocked_on'), next_state=attribute(flop_body, 'next_state'))
    else:
        cell['kind'] = 'logic'
    return cell


def module_text(name, cell, gate_model):
    pins = cell['pins']
    ports = ', '.join(sorted(pins))
    lines = [f'module {name} ({ports});']
    for pin in sorted(pins):
        lines.append(f"  {pins[pin]['direction']} {pin};")
    if cell['kind'] == 'clock_gate':
        lines.append(f'  {gate_model} u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));')
    elif cell['kind'] == 'flop':
        clock = cell['clock'].replace(' ', '')
        edge = 'negedge' if clock.startswith('!') else 'posedge'
        lines.append(f"  reg {cell['state']};")
        functions = ' '.join(pin['function'] or '' for pin in pins.values())
        if re.search(r'\b' + cell['inverse'] + r'\b', functions):
            lines.append(f"  wire {cell['inverse']} = ~{cell['state']};")
        lines.append(f"  always @({edge} {clock.lstrip('!')}) {cell['state']} <= {expression(cell['next_state'])};")
    for pin in sorted(pins):
        if pins[pin]['direction'] == 'output' and pins[pin]['function']:
            lines.append(f"  assign {pin} = {expression(pins[pin]['function'])};")
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


# taps and fillers are placed with no pins and get empty modules
def netlist_cells(paths):
    used = set()
    connected = set()
    defined = set()
    for path in paths:
        text = open(path).read()
        defined.update(re.findall(r'^\s*module\s+(\w+)', text, re.M))
        for match in INSTANCE_PATTERN.finditer(text):
            cell = match.group(1)
            if cell in ('module', 'input', 'output', 'inout', 'wire', 'assign', 'reg'):
                continue
            used.add(cell)
            if match.group(3).strip():
                connected.add(cell)
    used -= defined
    return used, used - connected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--netlist', nargs='+', required=True)
    parser.add_argument('--modelled', nargs='*', default=[], help='cells with a model of their own')
    parser.add_argument('--gate-model', default='ICGx1_ASAP7_75t_L')
    parser.add_argument('--verilog', required=True)
    parser.add_argument('--pins', required=True)
    arguments = parser.parse_args()

    used, empty = netlist_cells(arguments.netlist)
    cells = read_cells(arguments.liberty, used)
    table = {}
    text = []
    problems = []
    for name in sorted(used):
        if name in arguments.modelled:
            continue
        if name in empty and name not in cells:
            text.append(f'module {name} ();\nendmodule\n')
            continue
        if name not in cells:
            problems.append(f'{name}: in no Liberty file')
            continue
        try:
            table[name] = describe(name, cells[name])
        except ValueError as error:
            problems.append(str(error))
            continue
        text.append(module_text(name, table[name], arguments.gate_model))
    if problems:
        sys.exit('liberty_models: ' + '\n'.join(problems))

    with open(arguments.verilog, 'w') as out:
        out.write('\n'.join(text))
    with open(arguments.pins, 'w') as out:
        json.dump(table, out, indent=1, sort_keys=True)
    print(f'liberty_models: {len(text)} cell models, {len(table)} cells described')


if __name__ == '__main__':
    main()
