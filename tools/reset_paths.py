#!/usr/bin/env python3
# Registers that take an asynchronously asserted reset as data, in Yosys's JSON of the elaborated top

import argparse
import json
import sys

ZERO = -1
ONE = -2

BITWISE = ('$and', '$or', '$xor', '$xnor')
COMPARE = ('$eq', '$ne', '$eqx', '$nex', '$lt', '$le', '$gt', '$ge')
REDUCE = ('$reduce_and', '$reduce_or', '$reduce_xor', '$reduce_xnor', '$reduce_bool', '$logic_not')
CARRY = ('$add', '$sub', '$mul', '$neg')
WHOLE = ('$shl', '$shr', '$sshl', '$sshr', '$shift', '$shiftx', '$div', '$mod', '$divfloor', '$modfloor', '$pow')
REGISTERS = ('$dff', '$dffe', '$sdff', '$sdffe', '$sdffce', '$adff', '$adffe', '$aldff', '$aldffe')
LOGIC = BITWISE + COMPARE + REDUCE + CARRY + WHOLE + (
    '$not', '$pos', '$logic_and', '$logic_or', '$mux', '$bwmux', '$pmux', '$bmux', '$demux')


class DesignError(Exception):
    pass


def depends(value):
    return value if value >= 0 else 0


def parameter(cell, name):
    return int(cell['parameters'][name], 2)


def extend(bits, width, signed):
    fill = bits[-1] if signed and bits else ZERO
    return (list(bits) + [fill] * width)[:width]


def combine(values):
    mask = 0
    for v in values:
        mask |= depends(v)
    return mask


def reduce_any(bits):
    if ONE in bits:
        return ONE
    if all(b == ZERO for b in bits):
        return ZERO
    return combine(bits)


def invert(value):
    return ZERO if value == ONE else ONE if value == ZERO else value


# A bit is ZERO, ONE, or a mask of the reset nets that reach it.
class Evaluator:
    def __init__(self, cells, drivers, sources):
        self.cells = cells
        self.drivers = drivers
        self.sources = sources
        self.values = {}

    def read(self, bit, values):
        if bit == '0':
            return ZERO
        if bit == '1':
            return ONE
        if bit in ('x', 'z'):
            return 0
        return values[bit]

    def inputs(self, name):
        cell = self.cells[name]
        return [b for port, bits in cell['connections'].items()
                if cell['port_directions'][port] == 'input' for b in bits if isinstance(b, int)]

    def value(self, bit, forced=None):
        # forced is (bit, mask): that reset net held asserted, and only the logic that it reaches built again
        if not isinstance(bit, int):
            return self.read(bit, {})
        if forced is None:
            values = self.values
        else:
            values = {forced[0]: ZERO}
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if forced is not None and not depends(self.value(current)) & forced[1]:
                values[current] = self.values[current]
                stack.pop()
                continue
            if current in self.sources or current not in self.drivers:
                values[current] = self.sources.get(current, 0)
                stack.pop()
                continue
            name = self.drivers[current]
            waiting = [b for b in self.inputs(name) if b not in values]
            if waiting:
                if len(stack) > 4 * len(self.drivers) + 16:
                    raise DesignError(f'combinational loop through {name}')
                stack.extend(waiting)
                continue
            stack.pop()
            outputs = self.compute(name, values)
            for port, bits in self.cells[name]['connections'].items():
                if self.cells[name]['port_directions'][port] == 'output':
                    for position, output in enumerate(bits):
                        if isinstance(output, int) and output not in values:
                            values[output] = outputs[port][position]
        return values[bit]

    def compute(self, name, values):
        cell = self.cells[name]
        kind = cell['type']
        ports = {port: [self.read(b, values) for b in bits]
                 for port, bits in cell['connections'].items() if cell['port_directions'][port] == 'input'}

        if kind in BITWISE or kind in ('$not', '$pos'):
            width = parameter(cell, 'Y_WIDTH')
            a = extend(ports['A'], width, parameter(cell, 'A_SIGNED'))
            if kind == '$not':
                return {'Y': [invert(v) for v in a]}
            if kind == '$pos':
                return {'Y': a}
            b = extend(ports['B'], width, parameter(cell, 'B_SIGNED'))
            result = []
            for x, y in zip(a, b):
                if kind == '$and' and ZERO in (x, y):
                    result.append(ZERO)
                elif kind == '$or' and ONE in (x, y):
                    result.append(ONE)
                elif kind in ('$and', '$or') and x == y and x < 0:
                    result.append(x)
                else:
                    result.append(depends(x) | depends(y))
            return {'Y': result}

        if kind in REDUCE or kind in ('$logic_and', '$logic_or'):
            width = parameter(cell, 'Y_WIDTH')
            if kind in ('$logic_and', '$logic_or'):
                a, b = reduce_any(ports['A']), reduce_any(ports['B'])
                if kind == '$logic_and':
                    bit = ZERO if ZERO in (a, b) else ONE if a == b == ONE else depends(a) | depends(b)
                else:
                    bit = ONE if ONE in (a, b) else ZERO if a == b == ZERO else depends(a) | depends(b)
            elif kind in ('$reduce_or', '$reduce_bool'):
                bit = reduce_any(ports['A'])
            elif kind == '$logic_not':
                bit = invert(reduce_any(ports['A']))
            elif kind == '$reduce_and':
                bits = ports['A']
                bit = ZERO if ZERO in bits else ONE if all(b == ONE for b in bits) else combine(bits)
            else:
                bit = combine(ports['A'])
            return {'Y': [bit] + [ZERO] * (width - 1)}

        if kind in COMPARE:
            return {'Y': [combine(ports['A'] + ports['B'])] + [ZERO] * (parameter(cell, 'Y_WIDTH') - 1)}

        if kind in CARRY:
            width = parameter(cell, 'Y_WIDTH')
            a = extend(ports['A'], width, parameter(cell, 'A_SIGNED'))
            b = extend(ports.get('B', []), width, kind != '$neg' and parameter(cell, 'B_SIGNED'))
            result = []
            mask = 0
            for i in range(width):
                mask |= depends(a[i]) | (depends(b[i]) if i < len(b) else 0)
                result.append(mask)
            return {'Y': result}

        if kind in WHOLE:
            return {'Y': [combine(ports['A'] + ports['B'])] * parameter(cell, 'Y_WIDTH')}

        if kind == '$mux':
            select = ports['S'][0]
            if select == ZERO:
                return {'Y': list(ports['A'])}
            if select == ONE:
                return {'Y': list(ports['B'])}
            return {'Y': [x if x == y and x < 0 else depends(select) | depends(x) | depends(y)
                          for x, y in zip(ports['A'], ports['B'])]}

        if kind == '$bwmux':
            return {'Y': [x if s == ZERO else y if s == ONE else depends(s) | depends(x) | depends(y)
                          for x, y, s in zip(ports['A'], ports['B'], ports['S'])]}

        if kind == '$pmux':
            width = parameter(cell, 'WIDTH')
            selects = ports['S']
            arms = [ports['A']] + [ports['B'][k * width:(k + 1) * width]
                                   for k in range(len(selects)) if selects[k] != ZERO]
            mask = combine(selects)
            return {'Y': [mask | combine([arm[i] for arm in arms]) for i in range(width)]}

        if kind == '$bmux':
            width = parameter(cell, 'WIDTH')
            words = len(ports['A']) // width
            mask = combine(ports['S'])
            return {'Y': [mask | combine([ports['A'][k * width + i] for k in range(words)]) for i in range(width)]}

        if kind == '$demux':
            width = parameter(cell, 'WIDTH')
            mask = combine(ports['S'])
            return {'Y': [mask | depends(ports['A'][i % width]) for i in range(width << parameter(cell, 'S_WIDTH'))]}

        raise DesignError(f'cell {name} of type {kind} not understood')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--design', required=True)
    parser.add_argument('--registers', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--sync-module', required=True)
    parser.add_argument('--pin', action='append', default=[])
    parser.add_argument('--hold', action='append', default=[])
    options = parser.parse_args()

    with open(options.design) as source:
        design = json.load(source)
    if options.top not in design['modules']:
        raise DesignError(f'{options.design} holds no module {options.top}')
    module = design['modules'][options.top]
    boxes = {name for name, body in design['modules'].items() if body.get('attributes', {}).get('blackbox')}
    for name, body in design['modules'].items():
        if name != options.top and name not in boxes:
            raise DesignError(f'module {name} is not flattened into {options.top}')
    if options.sync_module not in boxes:
        raise DesignError(f'{options.sync_module} is not read as a black box')
    cells = module['cells']
    ports = module['ports']

    names = {}
    for name, net in module['netnames'].items():
        if net['hide_name']:
            continue
        for position, bit in enumerate(net['bits']):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, position))

    def label(bit):
        if bit not in names:
            return str(bit)
        return min(names[bit], key=lambda n: (n[0].count('.'), len(n[0]), n[0]))[0]

    # drivers of every bit
    drivers = {}
    for name, cell in cells.items():
        if cell['type'] not in LOGIC + REGISTERS and cell['type'] not in boxes:
            raise DesignError(f'cell {name} of type {cell["type"]} not understood')
        if 'port_directions' not in cell:
            raise DesignError(f'cell {name} of type {cell["type"]} has no port directions')
        if cell['type'] in REGISTERS or cell['type'] in boxes:
            continue
        for port, bits in cell['connections'].items():
            if cell['port_directions'][port] == 'output':
                for bit in bits:
                    if isinstance(bit, int):
                        if bit in drivers:
                            raise DesignError(f'bit {bit} has two drivers, {drivers[bit]} and {name}')
                        drivers[bit] = name

    # reset nets, the pins first
    nets = []
    for pin in options.pin:
        if pin not in ports or ports[pin]['direction'] != 'input' or len(ports[pin]['bits']) != 1:
            raise DesignError(f'reset pin {pin} is not a one-bit input of {options.top}')
        nets.append((pin, ports[pin]['bits'][0]))
    instances = sorted(name for name, cell in cells.items() if cell['type'] == options.sync_module)
    if not instances:
        raise DesignError(f'no instance of {options.sync_module} in {options.top}')
    for instance in instances:
        cell = cells[instance]
        for port, bits in cell['connections'].items():
            if cell['port_directions'][port] == 'output':
                for bit in bits:
                    if not isinstance(bit, int):
                        raise DesignError(f'{instance}.{port} is tied to a constant')
                    nets.append((label(bit), bit))
    labels = [net for net, _ in nets]
    sources = {}
    for index, (_, bit) in enumerate(nets):
        sources[bit] = sources.get(bit, 0) | (1 << index)
    all_nets = (1 << len(nets)) - 1
    print(f'reset nets: {" ".join(labels)} (synchronizers: {" ".join(instances)})')

    # functional mode
    held = []
    for hold in options.hold:
        port, _, level = hold.partition('=')
        if port in ports:
            for bit in ports[port]['bits']:
                sources[bit] = ONE if level == '1' else ZERO
            held.append(hold)
    print(f'held: {" ".join(held) if held else "nothing"}')

    evaluator = Evaluator(cells, drivers, sources)

    # register names as the source writes them
    variables = set()
    with open(options.registers) as listing:
        for line in listing:
            line = line.strip()
            if not line:
                continue
            cell = line.split('/', 1)[1]
            if not cell.startswith('$driver$'):
                raise DesignError(f'register cell {cell} is not named after its variable')
            variables.add(cell[len('$driver$'):])

    def register_bit(bit):
        for name, position in names.get(bit, []):
            if name in variables:
                net = module['netnames'][name]
                width = len(net['bits'])
                offset = net.get('offset', 0)
                index = offset + (width - 1 - position if net.get('upto') else position)
                return name, index if width > 1 or offset else None
        raise DesignError(f'register bit {bit} has no variable name')

    # registers
    failures = {}
    checked = 0
    register_count = 0
    for name, cell in cells.items():
        kind = cell['type']
        if kind not in REGISTERS:
            continue
        register_count += 1
        connections = cell['connections']
        reach_shared = 0
        term = 0
        if 'EN' in connections:
            reach_shared |= depends(evaluator.value(connections['EN'][0]))
        # A net is part of the register's own reset term where holding it asserted alone makes the
        # synchronous reset active.
        if 'SRST' in connections:
            srst = connections['SRST'][0]
            reach_shared |= depends(evaluator.value(srst))
            active = ONE if parameter(cell, 'SRST_POLARITY') else ZERO
            for index, (_, bit) in enumerate(nets):
                if depends(evaluator.value(srst)) >> index & 1 and \
                        evaluator.value(srst, (bit, sources[bit])) == active:
                    term |= 1 << index
        if 'AD' in connections:
            reach_shared |= combine(evaluator.value(b) for b in connections['AD'])
        for position, bit in enumerate(connections['D']):
            checked += 1
            data = evaluator.value(bit)
            reach = (depends(data) | reach_shared) & all_nets & ~term
            if not reach:
                continue

            # A register that loads the net itself, with no enable and no other logic, changes only on a
            # clock edge, as a reset pipeline stage does.
            if kind == '$dff' and isinstance(bit, int) and bit in sources and data == sources[bit]:
                continue
            key = register_bit(connections['Q'][position])
            failures[key] = failures.get(key, 0) | reach

    # memory macros
    for name, cell in cells.items():
        if cell['type'] not in boxes or cell['type'] == options.sync_module:
            continue
        for port, bits in cell['connections'].items():
            if cell['port_directions'][port] != 'input':
                continue
            for position, bit in enumerate(bits):
                checked += 1
                reach = depends(evaluator.value(bit)) & all_nets
                if reach:
                    failures[(f'{name}/{port}', position if len(bits) > 1 else None)] = reach

    # report, bits of one register and net together
    grouped = {}
    for (name, index), reach in failures.items():
        grouped.setdefault((name, reach), []).append(index)
    failed_names = set()
    for (name, reach), indexes in sorted(grouped.items()):
        net_list = ','.join(labels[i] for i in range(len(nets)) if reach >> i & 1)
        print(f'FAIL {group_bits(name, indexes)} {net_list}')
        failed_names.add(name)

    print(f'reset-paths: {len(failures)} of {checked} register and macro input bits, in {len(failed_names)} '
          f'registers, take an asynchronously asserted reset as data ({register_count} register cells)')
    if register_count == 0:
        raise DesignError('no registers found')
    print('FAIL' if failures else 'PASS')
    return 1 if failures else 0


def group_bits(name, indexes):
    if None in indexes:
        return name
    indexes = sorted(indexes)
    ranges = []
    start = previous = indexes[0]
    for index in indexes[1:] + [None]:
        if index is not None and index == previous + 1:
            previous = index
            continue
        ranges.append(f'{previous}:{start}' if previous != start else f'{start}')
        if index is not None:
            start = previous = index
    return ','.join(f'{name}[{r}]' for r in reversed(ranges))


if __name__ == '__main__':
    try:
        sys.exit(main())
    except DesignError as error:
        print(f'reset-paths: error: {error}')
        print('FAIL')
        sys.exit(2)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f'reset-paths: error: {error!r}')
        print('FAIL')
        sys.exit(2)
