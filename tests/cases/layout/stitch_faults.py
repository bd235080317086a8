#!/usr/bin/env python3
# Generates scan stitching faults as mutated copies of the placed DEF (spex_placed.def)

import argparse
import os
import re
import sys

BUFFERS = re.compile(r'^(BUF|HB|INV)')
FIRST_SYNC_STAGE = re.compile(r'sync[^.]*\.stage1(\[|\$|$)')


class Design:
    def __init__(self, path):
        with open(path) as handle:
            lines = handle.read().split('\n')
        components_start = next(index for index, line in enumerate(lines) if line.startswith('COMPONENTS '))
        components_end = lines.index('END COMPONENTS')
        nets_start = next(index for index, line in enumerate(lines) if line.startswith('NETS '))
        nets_end = lines.index('END NETS')
        self.head = lines[:components_start]
        self.middle = lines[components_end:nets_start]
        self.tail = lines[nets_end:]

        # Read one component a line
        self.components = {}
        self.component_lines = lines[components_start + 1:components_end]
        for line in self.component_lines:
            words = line.split()
            if words[0] != '-' or words[-1] != ';':
                raise SystemExit(f'stitch_faults: unread component line {line[:80]}')
            self.components[words[1]] = {'master': words[2], 'line': line}

        # Read each net statement and its connections
        self.nets = {}
        self.net_order = []
        self.net_of = {}
        statement = []
        for line in lines[nets_start + 1:nets_end]:
            statement.append(line)
            if line.rstrip().endswith(';'):
                words = ' '.join(statement).split()
                name = words[1]
                connections = []
                index = 2
                while index < len(words) and words[index] == '(':
                    connections.append((words[index + 1], words[index + 2]))
                    index += 4
                self.nets[name] = {'text': statement, 'connections': connections}
                self.net_order.append(name)
                for connection in connections:
                    self.net_of[connection] = name
                statement = []
        self.pins_of = {}
        for instance, pin in self.net_of:
            self.pins_of.setdefault(instance, []).append(pin)

    def master(self, instance):
        return self.components[instance]['master']

    def stops(self, net, entry=None):
        # List the chain stops that a net reaches, each with the connection that leads there
        found = []
        for connection in self.nets[net]['connections']:
            instance, pin = connection
            lead = entry or connection
            if instance == 'PIN':
                if pin.startswith('scan_out'):
                    found.append(('port', pin, lead))
                continue
            master = self.master(instance)
            if master.startswith('SDF') and pin == 'SI':
                found.append(('flop', instance, lead))
            elif master.startswith('DLL') and pin == 'D':
                found.append(('latch', instance, lead))
            elif BUFFERS.match(master) and pin == 'A' and (instance, 'Y') in self.net_of:
                found += self.stops(self.net_of[(instance, 'Y')], lead)
        return found

    def output(self, element):
        kind, name, _ = element
        if kind == 'head':
            return self.net_of[('PIN', name)]
        return self.net_of[(name, 'QN' if kind == 'flop' else 'Q')]

    def chain(self, number):
        # Walk one chain from its scan_in port to its scan_out port
        elements = [('head', f'scan_in[{number}]', None)]
        while elements[-1][0] != 'port':
            found = self.stops(self.output(elements[-1]))
            if len(found) != 1:
                raise SystemExit(f'stitch_faults: chain {number} branches or breaks in the input DEF: {found[:4]}')
            elements.append(found[0])
        return elements


class Fault:
    def __init__(self, design, name, summary):
        self.design = design
        self.name = name
        self.summary = summary.replace('\\', '')
        self.moved = {}
        self.new_nets = []
        self.removed = set()
        self.added = []

    def move(self, connection, net):
        if self.design.net_of.get(connection) == net:
            self.moved.pop(connection, None)
        else:
            self.moved[connection] = net

    def clock(self, latch, flop):
        self.move((latch, 'CLK'), self.design.net_of[(flop, 'CLK')])

    def output(self, element):
        if element[0] == 'latch' and (element[1], 'Q') in self.moved:
            return self.moved[(element[1], 'Q')]
        return self.design.output(element)

    def thread(self, order):
        # Connect every element to the output of the one before it
        for before, element in zip(order, order[1:]):
            self.move(element[2], self.output(before))

    def remove(self, instance):
        self.removed.add(instance)
        for pin in self.design.pins_of[instance]:
            self.move((instance, pin), None)

    def add_latch(self, name, like):
        line = self.design.components[like]['line'].replace(f' {like} ', f' {name} ', 1)
        self.added.append(line)
        self.new_nets.append(name + '_q')
        self.move((name, 'Q'), name + '_q')

    def write(self, path):
        design = self.design
        removed = {}
        added = {}
        for connection, net in self.moved.items():
            if connection in design.net_of:
                removed.setdefault(design.net_of[connection], []).append(connection)
            if net:
                added.setdefault(net, []).append(connection)

        # Edit the touched nets in place, leaving out those with no connection left
        nets = []
        net_count = 0
        for name in design.net_order + self.new_nets:
            if name not in removed and name not in added:
                nets += design.nets[name]['text']
                net_count += 1
                continue
            kept = [connection for connection in design.nets.get(name, {}).get('connections', [])
                    if connection not in removed.get(name, [])]
            if not kept and not added.get(name):
                continue
            text = '\n'.join(design.nets[name]['text']) if name in design.nets else f'    - {name} + USE SIGNAL ;'
            for instance, pin in removed.get(name, []):
                text, count = re.subn(rf'\( {re.escape(instance)} {re.escape(pin)} \) ?', '', text, count=1)
                if count != 1:
                    raise SystemExit(f'stitch_faults: net {name} has no connection {instance} {pin}')
            start = text.index(name) + len(name)
            rest = start + re.search(r'\s[+;]', text[start:]).start()
            pins = ''.join(f' ( {instance} {pin} )' for instance, pin in added.get(name, []))
            nets.append(text[:rest] + pins + text[rest:])
            net_count += 1
        components = [line for line in design.component_lines if line.split()[1] not in self.removed] + self.added
        with open(path, 'w') as handle:
            handle.write('\n'.join(design.head + [f'COMPONENTS {len(components)} ;'] + components + design.middle
                                   + [f'NETS {net_count} ;'] + nets + design.tail))


def main():
    parser = argparse.ArgumentParser(description='Write placed DEFs with one scan stitching fault each.')
    parser.add_argument('placed', help='DEF after placement and scan stitching')
    parser.add_argument('out_dir')
    arguments = parser.parse_args()

    print(f'Reading {arguments.placed}')
    design = Design(arguments.placed)
    ports = [pin for instance, pin in design.net_of if instance == 'PIN' and pin.startswith('scan_in[')]
    chains = {number: design.chain(number) for number in range(len(ports))}
    print(f'{len(chains)} chains walked')
    latched = [number for number, elements in chains.items() if [kind for kind, _, _ in elements].count('latch') == 1
               and elements[2][0] == 'flop' and elements[-2][0] == 'flop']
    plain = [number for number, elements in chains.items() if all(kind != 'latch' for kind, _, _ in elements)]
    if not latched or len(plain) < 3:
        raise SystemExit('stitch_faults: the DEF needs a chain with one lockup latch inside and three chains without')

    # Split the first latched chain at its latch
    number = latched[0]
    elements = chains[number]
    head, port = elements[0], elements[-1]
    split = next(index for index, element in enumerate(elements) if element[0] == 'latch')
    latch = elements[split]
    core = elements[1:split]
    reg = elements[split + 1:-1]
    half = len(core) // 2
    faults = []

    # Take the latch out and join the trees directly
    fault = Fault(design, 'unlatched', f'chain {number} loses {latch[1]}')
    fault.remove(latch[1])
    fault.thread([head] + core + reg + [port])
    faults.append(fault)

    # Stitch the register-port flops ahead of the core flops
    fault = Fault(design, 'reg_to_core', f'chain {number} runs from reg through {latch[1]} to core')
    fault.thread([head] + reg + [latch] + core + [port])
    fault.clock(latch[1], reg[-1][1])
    faults.append(fault)

    # Splice the register-port flops into the middle of the core flops, with a second latch
    extra = f'scan_lockup_{number}_{half + len(reg)}'
    fault = Fault(design, 'two_crossings', f'chain {number} leaves the core tree at flop {half} and comes back')
    fault.add_latch(extra, latch[1])
    fault.thread([head] + core[:half] + [latch] + reg + [('latch', extra, (extra, 'D'))] + core[half:] + [port])
    fault.clock(latch[1], core[half - 1][1])
    fault.clock(extra, reg[-1][1])
    faults.append(fault)

    # Leave the latch among the core flops
    fault = Fault(design, 'misplaced_latch', f'chain {number} has {latch[1]} after core flop {half}')
    fault.thread([head] + core[:half] + [latch] + core[half:] + reg + [port])
    fault.clock(latch[1], core[half - 1][1])
    faults.append(fault)

    # Clock the latch from the register-port flop behind it
    fault = Fault(design, 'latch_clock', f'chain {number} clocks {latch[1]} with {reg[0][1]}')
    fault.clock(latch[1], reg[0][1])
    faults.append(fault)

    # Cross the ends of two chains
    first, second = chains[plain[0]], chains[plain[1]]
    fault = Fault(design, 'crossed_ends', f'chains {plain[0]} and {plain[1]} swap their scan_out ports')
    fault.thread(first[:-1] + [second[-1]])
    fault.thread(second[:-1] + [first[-1]])
    faults.append(fault)

    # Skip one flop of the longest chain without a latch
    longest = max(plain, key=lambda chain: len(chains[chain]))
    skipped = chains[longest]
    middle = len(skipped) // 2
    fault = Fault(design, 'skipped_flop', f'chain {longest} skips {skipped[middle][1]}')
    fault.thread(skipped[:middle] + skipped[middle + 1:])
    fault.move(skipped[middle][2], None)
    faults.append(fault)

    # Leave the scan input of one flop open
    broken = chains[plain[2]]
    middle = len(broken) // 2
    fault = Fault(design, 'broken_chain', f'chain {plain[2]} is open at {broken[middle][1]}')
    fault.move(broken[middle][2], None)
    faults.append(fault)

    # Move a first synchronizer stage behind the last flop of its chain
    synced = [(chain, index) for chain, elements in chains.items() for index, element in enumerate(elements)
              if element[0] == 'flop' and FIRST_SYNC_STAGE.search(element[1].replace('\\', ''))
              and all(kind == 'flop' for kind, _, _ in elements[index + 1:-1]) and index < len(elements) - 2]
    if not synced:
        raise SystemExit('stitch_faults: no first synchronizer stage lies on the last tree of a chain')
    chain, index = synced[0]
    moved = chains[chain]
    fault = Fault(design, 'sync_last', f'chain {chain} ends on {moved[index][1]}')
    fault.thread(moved[:index] + moved[index + 1:-1] + [moved[index], moved[-1]])
    faults.append(fault)

    # Write each fault into a copy of its own
    os.makedirs(arguments.out_dir, exist_ok=True)
    for fault in faults:
        path = os.path.join(arguments.out_dir, f'{fault.name}.def')
        fault.write(path)
        print(f'Wrote {path}: {fault.summary}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
