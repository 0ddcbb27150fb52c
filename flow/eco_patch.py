#!/usr/bin/env python3
"""Functional ECO patch: copies the fan-in cones of the new registers and changed outputs of a patched
netlist into a routed netlist, back to nets that the routed netlist already holds.

A net of either netlist is known by its structure: the cell functions on its fan-in cone back to
registers, macros, ports and ties, with drive strength, Vt, buffers, inverter pairs and the order of
like pins left out. A net of the patched netlist whose structure the routed netlist holds is taken from
it, and every other gate of a cone is copied. The result is a Tcl script of odb edits."""
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {'Y', 'QN', 'Q', 'CON', 'SN', 'GCLK', 'H', 'L'}
SYMMETRIC = re.compile(r'^(N?AND\d|N?OR\d|XN?OR\d|MAJI?|FA|HA)$')
NESTED = re.compile(r'O\d?A\d|A\d?O\d.*A')  # A2O1A1I, O2A1O1I: the single pins are not alike
BUFFERS = re.compile(r'^(BUF|HB\d)$')
CELL = re.compile(r'^([A-Z0-9]+?)(x[0-9p]+f?)?_ASAP7_75t_(L|R|SL)$')


def function(master):
    match = CELL.match(master)
    return match.group(1) if match else master


def is_register(func):
    return func.startswith(('DFF', 'SDF', 'ICG', 'DHL', 'DLL')) or func.startswith('fakeram')


def odb_name(token):
    """odb's name for a Verilog identifier: an escaped one keeps its brackets escaped"""
    if token.startswith('\\'):
        return token[1:].strip().replace('[', '\\[').replace(']', '\\]')
    return token.strip()


def base_name(inst):
    return inst.split('$_')[0].replace('\\[', '[').replace('\\]', ']')


# NETLIST
class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.sinks = defaultdict(list)
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        body = text[text.index(');') + 2:]
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement or statement.startswith(('wire', 'endmodule', 'assign')):
                if statement.startswith('assign'):
                    raise SystemExit(f'eco_patch: {path}: assign statements are not read: {statement[:60]}')
                continue
            head = statement.split(None, 1)[0]
            if head in ('input', 'output', 'inout'):
                rest = statement.split(None, 1)[1]
                width = re.match(r'\[(\d+):(\d+)\]\s*(.*)', rest)
                if width:
                    high, low, name = int(width.group(1)), int(width.group(2)), width.group(3).strip()
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f'{name}[{bit}]'] = head
                else:
                    self.ports[odb_name(rest)] = head
                continue
            self.read_cell(statement)
        for name, direction in self.ports.items():
            if direction == 'input':
                self.driver[name] = ('PORT', name)

    def read_cell(self, statement):
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, flags=re.S)
        if not match:
            raise SystemExit(f'eco_patch: unread statement: {statement[:80]}')
        master, inst, pins = match.group(1), odb_name(match.group(2)), match.group(3)
        connections = {}
        for pin, value in re.findall(r'\.(\w+)\s*\(((?:[^()]|\\\S+)*)\)', pins):
            value = value.strip()
            if value.startswith('{'):
                bits = [bit.strip() for bit in value.strip('{} \n').split(',')]
                for index, bit in enumerate(reversed(bits)):
                    connections[f'{pin}[{index}]'] = self.net_name(bit)
            elif value:
                connections[pin] = self.net_name(value)
        self.cells[inst] = (master, connections)
        func = function(master)
        for pin, net in connections.items():
            if net is None:
                continue
            if pin.split('[')[0] in OUTPUT_PINS or (func.startswith('fakeram') and pin.startswith('rd_out')):
                if net in self.driver:
                    raise SystemExit(f'eco_patch: net {net} has two drivers')
                self.driver[net] = (inst, pin)
            else:
                self.sinks[net].append((inst, pin))

    @staticmethod
    def net_name(token):
        token = token.strip()
        if re.match(r"^\d+'[bh][01]$", token):
            return 'CONST' + token[-1]
        return odb_name(token) or None


# STRUCTURE
class Structures:
    """Interns each net's structure as a number, shared by both netlists"""

    def __init__(self, alias=None):
        self.alias = alias or {}
        self.table = {}
        self.entries = []

    def intern(self, entry):
        number = self.table.get(entry)
        if number is None:
            number = len(self.entries)
            self.table[entry] = number
            self.entries.append(entry)
        return number

    def of_netlist(self, netlist):
        structure = {}
        for start in list(netlist.driver) + list(netlist.sinks):
            if start in structure:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in structure:
                    stack.pop()
                    continue
                entry, missing = self.entry(netlist, net, structure)
                if missing:
                    stack.extend(missing)
                    continue
                structure[net] = entry if isinstance(entry, int) else self.intern(entry)
                stack.pop()
        return structure

    def entry(self, netlist, net, structure):
        if net.startswith('CONST'):
            return ('CONST', net[-1]), []
        source = netlist.driver.get(net)
        if source is None:
            return ('FREE', net), []
        inst, pin = source
        if inst == 'PORT':
            return ('PORT', pin), []
        master, connections = netlist.cells[inst]
        func = function(master)
        if func == 'TIELO':
            return ('CONST', '0'), []
        if func == 'TIEHI':
            return ('CONST', '1'), []
        if is_register(func):
            name = base_name(inst)
            return ('REG', self.alias.get(name, name), pin), []
        inputs = {p: n for p, n in connections.items() if p.split('[')[0] not in OUTPUT_PINS}
        missing = [n for n in inputs.values() if n not in structure]
        if missing:
            return None, missing
        if BUFFERS.match(func):
            return structure[inputs['A']], []
        if func == 'INV':
            inner = self.entries[structure[inputs['A']]]
            if inner[0] == 'INV':
                return inner[1], []
            return ('INV', structure[inputs['A']]), []
        if SYMMETRIC.match(func):
            return ('G', func, pin, (tuple(sorted(structure[n] for n in inputs.values())),)), []
        groups = defaultdict(list)
        for p, n in inputs.items():
            groups[re.match(r'[A-Z]+', p).group(0)].append(structure[n])
        if NESTED.search(func):
            ordered = tuple(tuple(sorted(groups[key])) for key in sorted(groups))
        else:
            ordered = tuple(sorted((tuple(sorted(group)) for group in groups.values()), key=lambda g: (len(g), g)))
        return ('G', func, pin, ordered), []


# FUNCTION
def read_functions(paths):
    """Each combinational cell's output functions from Liberty, as Python expressions"""
    import gzip
    functions = {}
    for path in paths:
        text = (gzip.open(path, 'rt') if path.endswith('.gz') else open(path)).read()
        for cell in re.split(r'\n\s*cell\s*\(', text)[1:]:
            name = cell.split(')', 1)[0].strip().strip('"')
            outputs = {}
            for pin, function in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', cell):
                expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
                outputs[pin] = compile(re.sub(r'\b([A-Z]\w*)\b', r'v["\1"]', expression), name, 'eval')
            if outputs:
                functions[name] = outputs
    return functions


class Simulation:
    """Values of every net over random patterns of the registers, macros and ports, drawn alike in both
    netlists from each source's name. Rounds with ones at 50%, 12% and 88% reach rare conditions."""

    def __init__(self, functions, alias, patterns=1024):
        self.functions = functions
        self.alias = alias
        self.patterns = patterns
        self.mask = (1 << (3 * patterns)) - 1

    def source(self, key):
        import random
        generator = random.Random(key)
        value = 0
        for share in (0.5, 0.12, 0.88):
            word = 0
            for _ in range(self.patterns // 64):
                bits = 0
                for _ in range(64):
                    bits = (bits << 1) | (generator.random() < share)
                word = (word << 64) | bits
            value = (value << self.patterns) | word
        return value

    def of_netlist(self, netlist):
        value = {}
        sources = {}

        def source_value(key):
            if key not in sources:
                sources[key] = self.source(key)
            return sources[key]

        for start in list(netlist.driver) + list(netlist.sinks):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in value:
                    stack.pop()
                    continue
                if net.startswith('CONST'):
                    value[net] = self.mask if net.endswith('1') else 0
                    stack.pop()
                    continue
                driver = netlist.driver.get(net)
                if driver is None:
                    value[net] = source_value('FREE ' + net)
                    stack.pop()
                    continue
                inst, pin = driver
                if inst == 'PORT':
                    value[net] = source_value('PORT ' + pin)
                    stack.pop()
                    continue
                master, connections = netlist.cells[inst]
                func = function(master)
                if func == 'TIELO' or func == 'TIEHI':
                    value[net] = self.mask if func == 'TIEHI' else 0
                    stack.pop()
                    continue
                if is_register(func) or master not in self.functions:
                    if not is_register(func):
                        raise SystemExit(f'eco_patch: no function for {master}')
                    name = base_name(inst)
                    value[net] = source_value(f'REG {self.alias.get(name, name)} {pin}')
                    stack.pop()
                    continue
                inputs = {p: n for p, n in connections.items() if p not in OUTPUT_PINS}
                missing = [n for n in inputs.values() if n not in value]
                if missing:
                    stack.extend(missing)
                    continue
                v = {p: value[n] for p, n in inputs.items()}
                for out_pin, code in self.functions[master].items():
                    out_net = connections.get(out_pin)
                    if out_net is not None:
                        value[out_net] = eval(code) & self.mask
                stack.pop()
        return value


# PATCH
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help='the routed netlist')
    parser.add_argument('--patched', required=True, help='the patched RTL synthesized')
    parser.add_argument('--cells', required=True, help='cell places of the routed netlist')
    parser.add_argument('--neighbour', action='append', default=[], help='NEW=OLD register pairs')
    parser.add_argument('--scan-master', default='SDFHx1_ASAP7_75t_L')
    parser.add_argument('--prefix', default='eco1')
    parser.add_argument('--liberty', action='append', default=[], help='Liberty files of the cells')
    parser.add_argument('--inserted', action='append', default=[], help='output ports that scan drives')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    base = Netlist(args.base)
    patched = Netlist(args.patched)

    # Registers that synthesis left unnamed are paired by the structure of their data input, with every
    # unnamed register read as one name, and then read under a common name in both netlists
    def unnamed(netlist):
        return [inst for inst, (master, _) in netlist.cells.items()
                if function(master).startswith(('DFF', 'SDF')) and inst.startswith('_')]

    base_unnamed = unnamed(base)
    patched_unnamed = unnamed(patched)
    alias = {name: 'UNNAMED' for name in base_unnamed + patched_unnamed}
    first = Structures(alias)
    first_base = first.of_netlist(base)
    first_patched = first.of_netlist(patched)
    by_data = {first_patched[patched.cells[inst][1]['D']]: inst for inst in patched_unnamed}
    if len(by_data) != len(patched_unnamed):
        raise SystemExit('eco_patch: unnamed registers of the patched netlist share a data structure')
    alias = {}
    alone = []
    for index, inst in enumerate(base_unnamed):
        partner = by_data.pop(first_base[base.cells[inst][1]['D']], None)
        if partner is None:
            alone.append(inst)
            continue
        alias[inst] = alias[partner] = f'UNNAMED{index}'
        print(f'eco_patch: unnamed register {inst} of the routed netlist is {partner} of the patched one')
    # Synthesis of the patched RTL can map a cone differently. One register left on each side is paired,
    # and the equivalence check judges the pairing; more than one is an error.
    if len(alone) == 1 and len(by_data) == 1:
        partner = by_data.popitem()[1]
        alias[alone[0]] = alias[partner] = f'UNNAMED{len(base_unnamed)}'
        print(f'eco_patch: unnamed register {alone[0]} of the routed netlist is paired with {partner}, the only one left')
    elif alone or by_data:
        raise SystemExit(f'eco_patch: unnamed registers without a partner: {alone} and {sorted(by_data.values())}')

    structures = Structures(alias)
    base_structure = structures.of_netlist(base)
    patched_structure = structures.of_netlist(patched)
    simulation = Simulation(read_functions(args.liberty), alias)
    base_value = simulation.of_netlist(base)
    patched_value = simulation.of_netlist(patched)
    print(f'eco_patch: {len(base.cells)} cells in the routed netlist, {len(patched.cells)} in the patched one')

    places = {}
    for line in open(args.cells):
        name, master, x, y, status = line.rstrip('\n').split('\t')
        places[name] = (int(x), int(y))

    # Registers
    def registers(netlist):
        found = {}
        for inst, (master, _) in netlist.cells.items():
            func = function(master)
            if func.startswith(('DFF', 'SDF')):
                name = base_name(inst)
                found[alias.get(name, name)] = inst
        return found

    base_registers = registers(base)
    patched_registers = registers(patched)
    removed = sorted(set(base_registers) - set(patched_registers))
    if removed:
        raise SystemExit(f'eco_patch: registers of the routed netlist missing from the patched one: {removed[:10]}')
    new_registers = sorted(set(patched_registers) - set(base_registers))
    neighbours = dict(pair.split('=', 1) for pair in args.neighbour)
    unpaired = [name for name in new_registers if name not in neighbours]
    if unpaired:
        raise SystemExit(f'eco_patch: new registers without a neighbour: {unpaired}')
    extra = [name for name in neighbours if name not in new_registers]
    if extra:
        raise SystemExit(f'eco_patch: neighbours named for registers that are not new: {extra}')
    print(f'eco_patch: {len(new_registers)} new registers: {" ".join(new_registers)}')

    # Where the routed netlist carries a function on several nets (a buffer tree), a new load goes on a
    # buffer's net before the source gate's, so that a small gate on a timed path such as res_ready's is
    # not loaded, and on the buffer with the fewest loads for its strength, so that a wide enable net near
    # its slew limit is not loaded either. Delay cells come last, and a port's own net is never taken, so
    # that no input port gains a pin.
    def preference(net):
        master = base.cells[base.driver[net][0]][0]
        sinks = len(base.sinks.get(net, []))
        if function(master).startswith('HB'):
            return (1, 0, 0, 0.0, net)
        match = re.search(r'x(\d+)(?:p(\d+))?f?_ASAP7', master)
        drive = float(f'{match.group(1)}.{match.group(2) or 0}') if match else 0.33
        return (0, int(sinks > 40), 0 if BUFFERS.match(function(master)) else 1, sinks / drive, net)

    def candidate(net):
        source = base.driver.get(net)
        return source is not None and source[0] != 'PORT' and net not in base.ports

    by_structure = {}
    for net, number in base_structure.items():
        if not candidate(net):
            continue
        key = preference(net)
        best = by_structure.get(number)
        if best is None or key < best[0]:
            by_structure[number] = (key, net)

    # Nets of the routed netlist by value. A net that is nearly constant over the patterns is never
    # taken by value, since it could stand for many functions.
    floor = 16
    by_value = {}
    for net, value in base_value.items():
        if not candidate(net):
            continue
        ones = bin(value).count('1')
        if ones < floor or ones > 3 * simulation.patterns - floor:
            continue
        key = preference(net)
        best = by_value.get(value)
        if best is None or key < best[0]:
            by_value[value] = (key, net)

    lines = ['set block [ord::get_db_block]', 'set db [ord::get_db]']
    taken_by_value = []
    created_nets = {}
    copied = {}
    reused = {}
    port_loads = defaultdict(list)
    counter = [0]

    def new_net(hint):
        counter[0] += 1
        name = f'{args.prefix}_net_{counter[0]}'
        lines.append(f'set eco_net({name}) [odb::dbNet_create $block {name}]')
        return name

    def net_ref(name):
        if name in created_nets.values() or name.startswith(f'{args.prefix}_net_'):
            return f"$eco_net({name})"
        return f'[$block findNet {{{name}}}]'

    new_flop_nets = {}
    for name in new_registers:
        inst = patched_registers[name]
        qn = patched.cells[inst][1].get('QN')
        if qn is None:
            raise SystemExit(f'eco_patch: new register {inst} has no QN')
        new_flop_nets[qn] = new_net(qn)

    def need(net):
        """The routed netlist's net that carries the patched netlist's net"""
        if net in new_flop_nets:
            return new_flop_nets[net]
        if net in copied:
            return copied[net]
        number = patched_structure[net]
        if number in by_structure:
            found = by_structure[number][1]
            reused[net] = found
            entry = structures.entries[number]
            if entry[0] == 'PORT':
                port_loads[entry[1]].append(found)
            return found
        value = patched_value[net]
        if value in by_value:
            found = by_value[value][1]
            taken_by_value.append((net, found))
            return found
        inverse = simulation.mask ^ value
        if inverse in by_value:
            found = by_value[inverse][1]
            taken_by_value.append((net, '!' + found))
            counter[0] += 1
            cell = f'{args.prefix}_cell_{counter[0]}'
            out = new_net(net)
            copied[net] = out
            lines.append(f'set eco_cell({cell}) [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] {cell}]')
            lines.append(f'[$eco_cell({cell}) findITerm A] connect {net_ref(found)}')
            lines.append(f'[$eco_cell({cell}) findITerm Y] connect {net_ref(out)}')
            gates.append((cell, 'INVx1_ASAP7_75t_L', {'A': found}, out))
            return out
        source = patched.driver.get(net)
        if source is None or source[0] == 'PORT':
            raise SystemExit(f'eco_patch: net {net} of the patched netlist has no counterpart and no gate to copy')
        inst, pin = source
        master, connections = patched.cells[inst]
        if is_register(function(master)):
            raise SystemExit(f'eco_patch: register output {inst}/{pin} has no counterpart in the routed netlist')
        inputs = {p: need(n) for p, n in sorted(connections.items()) if p not in OUTPUT_PINS}
        counter[0] += 1
        cell = f'{args.prefix}_cell_{counter[0]}'
        out = new_net(net)
        copied[net] = out
        lines.append(f'set eco_cell({cell}) [odb::dbInst_create $block [$db findMaster {master}] {cell}]')
        for p, n in inputs.items():
            lines.append(f'[$eco_cell({cell}) findITerm {p}] connect {net_ref(n)}')
        lines.append(f'[$eco_cell({cell}) findITerm {pin}] connect {net_ref(out)}')
        gates.append((cell, master, inputs, out))
        return out

    gates = []
    flops = []
    for name in new_registers:
        inst = patched_registers[name]
        master, connections = patched.cells[inst]
        neighbour = neighbours[name]
        if neighbour not in base_registers:
            raise SystemExit(f'eco_patch: neighbour {neighbour} of {name} is not a register of the routed netlist')
        neighbour_inst = patched_registers[neighbour]
        if patched.cells[neighbour_inst][1].get('CLK') != connections.get('CLK'):
            raise SystemExit(f'eco_patch: {name} and its neighbour {neighbour} are on different clocks in the patched netlist')
        data = need(connections['D'])
        flops.append((inst, neighbour, base_registers[neighbour], data, new_flop_nets[connections['QN']]))

    # Changed outputs: the port keeps its buffer where both netlists end in one, and the buffer takes the new cone
    changed_ports = []
    for port, direction in patched.ports.items():
        if direction != 'output':
            continue
        if patched_structure.get(port) == base_structure.get(port):
            continue
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted):
            continue
        changed_ports.append(port)
    rewired = []
    dead = []
    for port in changed_ports:
        p_inst, _ = patched.driver[port]
        b_inst, _ = base.driver[port]
        p_master, p_conn = patched.cells[p_inst]
        b_master, b_conn = base.cells[b_inst]
        if not (BUFFERS.match(function(p_master)) and BUFFERS.match(function(b_master))):
            raise SystemExit(f'eco_patch: output {port} is not driven by a port buffer in both netlists')
        source = need(p_conn['A'])
        old = b_conn['A']
        rewired.append((b_inst, old, source))
        lines.append(f'[[$block findInst {{{b_inst}}}] findITerm A] connect {net_ref(source)}')
        # The old cone loses its only load: its gates are dead once nothing else reads them
        frontier = [old]
        while frontier:
            net = frontier.pop()
            if [s for s in base.sinks.get(net, []) if s[0] != b_inst and s[0] not in dead]:
                continue
            driver = base.driver.get(net)
            if driver is None or driver[0] == 'PORT':
                continue
            d_master, d_conn = base.cells[driver[0]]
            if is_register(function(d_master)):
                continue
            dead.append(driver[0])
            frontier.extend(n for p, n in d_conn.items() if p not in OUTPUT_PINS)
        lines.append(f'odb::dbNet_destroy [$block findNet {{{old}}}]' if not any(
            s[0] not in dead and s[0] != b_inst for s in base.sinks.get(old, [])) else '')
    for inst in dead:
        lines.append(f'odb::dbInst_destroy [$block findInst {{{inst}}}]')

    for index, (inst, neighbour, neighbour_inst, data, qn) in enumerate(flops):
        key = f'flop_{index}'
        lines.append(f'set eco_cell({key}) [odb::dbInst_create $block [$db findMaster {args.scan_master}] {{{inst}}}]')
        lines.append(f'set neighbour [$block findInst {{{neighbour_inst}}}]')
        lines.append(f'[$eco_cell({key}) findITerm CLK] connect [[$neighbour findITerm CLK] getNet]')
        lines.append(f'[$eco_cell({key}) findITerm D] connect {net_ref(data)}')
        lines.append(f'[$eco_cell({key}) findITerm QN] connect {net_ref(qn)}')
        lines.append(f'lappend eco_flops [list $eco_cell({key}) $neighbour]')

    # Places: each flop beside its neighbour, each gate at the mean of the cells it connects
    def place_of_net(net, skip):
        points = []
        source = base.driver.get(net)
        if source and source[0] in places:
            points.append(places[source[0]])
        for sink, _ in base.sinks.get(net, [])[:8]:
            if sink in places and sink != skip:
                points.append(places[sink])
        return points

    located = {}
    for inst, neighbour, neighbour_inst, data, qn in flops:
        located[qn] = places[neighbour_inst]
    for _ in range(4):
        for cell, master, inputs, out in reversed(gates):
            points = []
            for n in list(inputs.values()):
                if n in located:
                    points.append(located[n])
                else:
                    points.extend(place_of_net(n, None))
            if points:
                located[out] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    for cell, master, inputs, out in gates:
        if out not in located:
            raise SystemExit(f'eco_patch: no place for {cell}')
        x, y = located[out]
        lines.append(f'$eco_cell({cell}) setLocation {x} {y}')
        lines.append(f'$eco_cell({cell}) setPlacementStatus PLACED')
        lines.append(f'lappend eco_gates $eco_cell({cell})')
    for index, (inst, neighbour, neighbour_inst, data, qn) in enumerate(flops):
        x, y = places[neighbour_inst]
        lines.append(f'$eco_cell(flop_{index}) setLocation {x} {y}')
        lines.append(f'$eco_cell(flop_{index}) setPlacementStatus PLACED')

    with open(args.out, 'w') as out:
        out.write('# Written by flow/eco_patch.py\n')
        out.write('\n'.join(line for line in lines if line) + '\n')
        out.write(f'set eco_removed {{{" ".join("{" + d + "}" for d in dead)}}}\n')

    print(f'eco_patch: {len(gates)} gates copied, {len(reused)} nets of the routed netlist reused by structure, '
          f'{len(taken_by_value)} by value')
    for net, found in taken_by_value:
        print(f'eco_patch: by value {net} -> {found}')
    loaded = sorted({n for _, _, inputs, _ in gates for n in inputs.values() if not n.startswith(f'{args.prefix}_net_')}
                    | {data for _, _, _, data, _ in flops if not data.startswith(f'{args.prefix}_net_')})
    for net in loaded:
        master = base.cells[base.driver[net][0]][0] if base.driver.get(net, ('PORT',))[0] != 'PORT' else 'port'
        print(f'eco_patch: loads {net}, driven by {master}, {len(base.sinks.get(net, []))} sinks before')
    for cell, master, inputs, out in gates:
        print(f'eco_patch: copied {cell} {master} ' + ' '.join(f'{p}={n}' for p, n in inputs.items()) + f' -> {out}')
    for inst, neighbour, neighbour_inst, data, qn in flops:
        print(f'eco_patch: flop {inst} beside {neighbour_inst}, D={data}')
    for port, nets in port_loads.items():
        print(f'eco_patch: port {port} read through {" ".join(sorted(set(nets)))}')
    for inst, old, new in rewired:
        print(f'eco_patch: output buffer {inst} takes {new} in place of {old}')
    print(f'eco_patch: dead cells removed: {" ".join(dead) if dead else "none"}')


if __name__ == '__main__':
    main()
