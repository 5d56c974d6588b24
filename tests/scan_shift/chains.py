#!/usr/bin/env python3
import argparse
import json
import re
import sys

CHAIN_LIMIT = 500


# netlist reading

def strip_comments(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    return re.sub(r'//[^\n]*', ' ', text)


def net_name(token):
    token = token.strip()
    if token.startswith('\\'):
        return token[1:].split()[0]
    return re.sub(r'\s+', '', token)


def split_top(text, separator):
    """Split at separators outside parentheses and braces."""
    parts = []
    depth = 0
    current = []
    escaped = False
    for char in text:
        if escaped:
            current.append(char)
            escaped = not char.isspace()
            continue
        if char == '\\':
            escaped = True
        elif char in '({':
            depth += 1
        elif char in ')}':
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(''.join(current))
            current = []
            continue
        current.append(char)
    parts.append(''.join(current))
    return parts


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]

    def expand(self, expression):
        """Bit nets of a connection, most significant first."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith('{'):
            bits = []
            for part in split_top(expression[1:-1], ','):
                bits += self.expand(part)
            return bits
        constant = re.fullmatch(r"(\d+)'[bh]([0-9a-fA-F]+)", expression)
        if constant:
            return [f"const:{expression}"] * int(constant.group(1))
        if expression.startswith('\\'):
            return [net_name(expression)]
        part = re.fullmatch(r'([\w$]+)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]', expression)
        if part:
            msb, lsb = int(part.group(2)), int(part.group(3))
            step = -1 if msb >= lsb else 1
            return [f'{part.group(1)}[{index}]' for index in range(msb, lsb + step, step)]
        if re.fullmatch(r'[\w$]+', expression):
            return self.bits(expression)
        return [net_name(expression)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for chunk in re.split(r'\bendmodule\b', text):
            header = re.search(r'\bmodule\s+([\w$]+)\s*\((.*?)\)\s*;', chunk, re.S)
            if not header:
                continue
            module = Module(header.group(1))
            module.ports = [net_name(port) for port in header.group(2).split(',') if port.strip()]
            for statement in split_top(chunk[header.end():], ';'):
                read_statement(module, statement.strip())
            modules[module.name] = module
    return modules


def read_statement(module, statement):
    if not statement:
        return
    declaration = re.match(r'(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)', statement, re.S)
    if declaration:
        kind = declaration.group(1)
        for name in split_top(declaration.group(5), ','):
            name = net_name(name)
            if declaration.group(2):
                module.ranges[name] = (int(declaration.group(3)), int(declaration.group(4)))
            if kind != 'wire':
                module.direction[name] = kind
        return
    assign = re.match(r'assign\s+(.*?)\s*=\s*(.*)', statement, re.S)
    if assign:
        for target, source in zip(module.expand(assign.group(1)), module.expand(assign.group(2))):
            module.assigns.append((target, source))
        return
    instance = re.match(r'([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$', statement, re.S)
    if not instance:
        raise ValueError(f'{module.name}: cannot read "{statement[:80]}"')
    pins = {}
    for connection in split_top(instance.group(3), ','):
        pin = re.match(r'\s*\.\s*([\w$]+)\s*\((.*)\)\s*$', connection, re.S)
        if pin:
            pins[pin.group(1)] = pin.group(2)
    module.instances.append((instance.group(1), net_name(instance.group(2)), pins))


# cell functions

def evaluate(function, values):
    """Value of a Liberty boolean function for 0/1 inputs."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def alternatives():
        value = product()
        while peek() in ('+', '|'):
            take()
            value |= product()
        return value

    def product():
        value = exclusive()
        while peek() is not None and peek() not in ('+', '|', ')'):
            if peek() in ('*', '&'):
                take()
            value &= exclusive()
        return value

    def exclusive():
        value = unary()
        while peek() == '^':
            take()
            value ^= unary()
        return value

    def unary():
        if peek() == '!':
            take()
            return 1 - unary()
        value = primary()
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def primary():
        token = take()
        if token == '(':
            value = alternatives()
            take()
            return value
        if token in ('0', '1'):
            return int(token)
        return values[token]

    return alternatives()


def classify(cells):
    """Buffers and inverters by their input pin, and the scan flops' stage inversion."""
    passes = {}
    flops = {}
    for name, cell in cells.items():
        inputs = [pin for pin, info in cell['pins'].items() if info['direction'] == 'input']
        outputs = [pin for pin, info in cell['pins'].items() if info['direction'] == 'output']
        if cell['kind'] == 'logic' and len(inputs) == 1 and len(outputs) == 1:
            function = cell['pins'][outputs[0]]['function'] or ''
            table = [evaluate(function, {inputs[0]: value}) for value in (0, 1)]
            if table in ([0, 1], [1, 0]):
                passes[name] = (inputs[0], outputs[0], table == [1, 0])
        elif cell['kind'] == 'flop' and 'SI' in cell['pins'] and 'SE' in cell['pins']:
            inversions = set()
            for scan_value in (0, 1):
                for data in (0, 1):
                    values = {'SE': 1, 'SI': scan_value, 'D': data}
                    state = evaluate(cell['next_state'], values)
                    values.update({cell['state']: state, cell['inverse']: 1 - state})
                    for output in outputs:
                        inversions.add((output, evaluate(cell['pins'][output]['function'], values) != scan_value))
            if len(inversions) != len(outputs):
                raise ValueError(f'{name}: shift does not pass SI to an output')
            flops[name] = dict(inversions)
    return passes, flops


# tracing

class Tracer:
    def __init__(self, modules, cells, scan_in, scan_out):
        self.modules = modules
        self.passes, self.flops = classify(cells)
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.loads = {}
        self.inside = {}

    def loads_of(self, module):
        """For each net: (kind, instance index or target, pin) of its loads."""
        if module.name not in self.loads:
            loads = {}
            for index, (cell, name, pins) in enumerate(module.instances):
                for pin, expression in pins.items():
                    if cell in self.passes and pin == self.passes[cell][0]:
                        kind = 'pass'
                    elif cell in self.flops and pin == 'SI':
                        kind = 'flop'
                    elif cell in self.modules and pin == self.scan_in:
                        kind = 'block'
                    else:
                        continue
                    bits = self.modules[cell].expand(self.scan_in) if kind == 'block' else [None]
                    for bit, net in zip(bits, module.expand(expression)):
                        loads.setdefault(net, []).append((kind, index, bit))
            for target, source in module.assigns:
                loads.setdefault(source, []).append(('assign', target, None))
            self.loads[module.name] = loads
        return self.loads[module.name]

    def next_stage(self, module, net):
        """The one load that continues the chain from net, through buffers and inverters."""
        loads = self.loads_of(module)
        ends = [bit for bit in module.bits(self.scan_out)]
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ends:
                found.append(('end', net, inverted))
            for kind, where, bit in loads.get(net, []):
                if kind == 'assign':
                    pending.append((where, inverted))
                elif kind == 'pass':
                    cell, _, pins = module.instances[where]
                    _, output, inverting = self.passes[cell]
                    pending += [(output_net, inverted ^ inverting) for output_net in module.expand(pins.get(output, ''))]
                else:
                    found.append((kind, (where, bit), inverted))
        return found

    def walk(self, module, net, prefix):
        """Flops from net to a scan_out bit of module, with the inversions on the way."""
        flops = []
        inverted = False
        while True:
            found = self.next_stage(module, net)
            if len(found) != 1:
                last = flops[-1]['instance'] if flops else f'{module.name} {net}'
                reason = 'reaches no scan flop or scan_out' if not found else f'forks into {len(found)} paths'
                raise ValueError(f'after {last} the chain {reason}')
            kind, where, stage_inverted = found[0]
            inverted ^= stage_inverted
            if kind == 'end':
                return flops, inverted, where
            index, bit = where
            cell, name, pins = module.instances[index]
            if kind == 'flop':
                output = next(iter(self.flops[cell]))
                inverted ^= self.flops[cell][output]
                flops.append({'instance': prefix + name, 'module': module.name, 'name': name,
                              'scan_input': pins['SI'].strip()})
                if len(flops) > 20 * CHAIN_LIMIT:
                    raise ValueError(f'chain loops at {prefix + name}')
                outputs = module.expand(pins.get(output, ''))
                if not outputs:
                    raise ValueError(f'{prefix + name} has no {output} net')
                net = outputs[0]
            else:
                inner = self.modules[cell]
                key = (cell, bit)
                if key not in self.inside:
                    self.inside[key] = self.walk(inner, bit, '')
                inner_flops, inner_inverted, exit_bit = self.inside[key]
                flops += [dict(flop, instance=prefix + name + '/' + flop['instance']) for flop in inner_flops]
                inverted ^= inner_inverted
                ports = inner.bits(self.scan_out)
                nets = module.expand(pins.get(self.scan_out, ''))
                if len(nets) != len(ports):
                    raise ValueError(f'{prefix + name}: {self.scan_out} is not fully connected')
                net = nets[ports.index(exit_bit)]

    def scan_flops(self, module, prefix=''):
        total = []
        for cell, name, _ in module.instances:
            if cell in self.flops and not name.startswith('spare_'):
                total.append(prefix + name)
            elif cell in self.modules:
                total += self.scan_flops(self.modules[cell], prefix + name + '/')
        return total


def plain_flops(modules, cells, module, prefix=''):
    names = []
    for cell, name, pins in module.instances:
        if cell in cells and cells[cell]['kind'] == 'flop' and 'SI' not in cells[cell]['pins']:
            names.append(prefix + name)
        elif cell in modules:
            names += plain_flops(modules, cells, modules[cell], prefix + name + '/')
    return names


# outputs for the testbench

def write_testbench_files(directory, top, chains, clocks, inactive_high):
    lengths = ', '.join(str(len(chain['flops'])) for chain in chains)
    inversions = ', '.join(str(int(chain['inverted'])) for chain in chains)
    with open(f'{directory}/chains.svh', 'w') as out:
        out.write(f'localparam int CHAINS = {len(chains)};\n')
        out.write(f'localparam int MAX_LENGTH = {max(len(chain["flops"]) for chain in chains)};\n')
        out.write(f'localparam int LENGTH [CHAINS] = \'{{{lengths}}};\n')
        out.write(f'localparam bit INVERTED [CHAINS] = \'{{{inversions}}};\n')

    connections = []
    for port in top.ports:
        if port in clocks:
            value = 'shift_clock'
        elif port in ('scan_mode', 'scan_en'):
            value = "1'b1"
        elif port in ('scan_in', 'scan_out'):
            value = port
        elif top.direction.get(port) != 'input':
            value = ''
        elif port in inactive_high:
            value = "'1"
        else:
            value = "'0"
        connections.append(f'    .{port}({value})')
    with open(f'{directory}/dut.svh', 'w') as out:
        out.write(f'  {top.name} dut (\n' + ',\n'.join(connections) + '\n  );\n')


def trace(arguments):
    modules = read_netlists(arguments.netlist)
    cells = json.load(open(arguments.cells))
    top = modules[arguments.top]
    tracer = Tracer(modules, cells, 'scan_in', 'scan_out')
    problems = []

    chains = []
    for chain, net in enumerate(reversed(top.bits('scan_in'))):
        try:
            flops, inverted, end = tracer.walk(top, net, '')
        except ValueError as error:
            problems.append(f'chain {chain}: {error}')
            continue
        if end != f'scan_out[{chain}]':
            problems.append(f'chain {chain}: ends at {end}')
        if len(flops) > CHAIN_LIMIT:
            problems.append(f'chain {chain}: {len(flops)} flops, over {CHAIN_LIMIT}')
        chains.append({'chain': chain, 'flops': flops, 'inverted': inverted})

    on_chains = [flop['instance'] for chain in chains for flop in chain['flops']]
    if len(set(on_chains)) != len(on_chains):
        problems.append(f'{len(on_chains) - len(set(on_chains))} flops on more than one chain')
    missing = set(tracer.scan_flops(top)) - set(on_chains)
    if missing:
        problems.append(f'{len(missing)} scan flops on no traced chain, such as {sorted(missing)[0]}')
    unscanned = plain_flops(modules, cells, top)
    if unscanned:
        problems.append(f'{len(unscanned)} flops without scan, such as {unscanned[0]}')

    with open(f'{arguments.out}/chains.txt', 'w') as report:
        for chain in chains:
            flops = chain['flops']
            line = (f"chain {chain['chain']}: {len(flops)} flops, "
                    f"{'inverted' if chain['inverted'] else 'not inverted'}, "
                    f"{flops[0]['instance'] if flops else '-'} to {flops[-1]['instance'] if flops else '-'}")
            report.write(line + '\n')
            print(line)
        for problem in problems:
            report.write(problem + '\n')
            print(problem)
    if problems:
        sys.exit(f'chains: {len(problems)} problems in {arguments.top}')

    with open(f'{arguments.out}/chains.json', 'w') as out:
        json.dump(chains, out, indent=1)
    write_testbench_files(arguments.out, top, chains, arguments.clocks, arguments.inactive_high)
    print(f'chains: {len(chains)} chains, {len(on_chains)} flops')


# A copy of the netlist in which one scan input of the level's own flops takes the net of the
# stage before, so that one flop drops out of its chain.
def break_chain(arguments):
    chains = json.load(open(arguments.chains))
    text = open(arguments.netlist[0]).read()
    top = read_netlists(arguments.netlist[:1])
    own = [chain for chain in chains
           if len([flop for flop in chain['flops'] if flop['module'] in top and '/' not in flop['instance']]) > 4]
    if not own:
        sys.exit('chains: no chain with flops of the level itself')
    chain = own[0]
    flops = [flop for flop in chain['flops'] if '/' not in flop['instance']]
    victim = flops[len(flops) // 2]
    skipped = flops[len(flops) // 2 - 1]
    pattern = re.compile(r'(\s\\?' + re.escape(victim['name']) + r'\s*\([^;]*?)\.SI\(\s*' +
                         re.escape(victim['scan_input']) + r'\s*\)', re.S)
    changed, count = pattern.subn(lambda match: match.group(1) + '.SI(' + skipped['scan_input'] + ' )', text, count=1)
    if count != 1:
        sys.exit(f'chains: scan input of {victim["name"]} not found')
    with open(arguments.out, 'w') as out:
        out.write(changed)
    print(f"chains: chain {chain['chain']} broken, {victim['name']} takes the scan input of {skipped['name']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('action', choices=('trace', 'break'))
    parser.add_argument('--netlist', nargs='+', required=True)
    parser.add_argument('--top')
    parser.add_argument('--cells')
    parser.add_argument('--clocks', nargs='*', default=[])
    parser.add_argument('--inactive-high', nargs='*', default=[])
    parser.add_argument('--chains')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()
    if arguments.action == 'trace':
        trace(arguments)
    else:
        break_chain(arguments)


if __name__ == '__main__':
    main()
