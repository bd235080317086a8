#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from chain_map import check_lockups  # noqa: E402

SEQUENTIAL = re.compile(r'^(DFF|SDF|DLL|DHL)')
BUFFERS = re.compile(r'^(BUF|HB|INV)')
FIRST_SYNC_STAGE = re.compile(r'sync[^.]*\.stage1(\[|\$|$)')
JTAG_PORTS = {'tck', 'trst_n', 'tms', 'tdi', 'tdo'}
TEST_PORTS = {'test_clk', 'test_mode', 'scan_en'}
CLOCK_PORTS = {'core_clk', 'reg_clk', 'core_rst_n', 'reg_rst_n'}
# A pin is placed by its center, which lies inside the die by half its depth.
EDGE = 0.5
# Egress pins lie within this distance of the east edge's middle (um)
EGRESS_BAND = 30.0


class CheckError(Exception):
    pass


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r'^set (\w+) (\{[^}]*\}|\S+)\s*$', line)
            if match:
                settings[match.group(1)] = match.group(2).strip('{}')
    return settings


def setting(settings, name, kind=float):
    if name not in settings:
        raise CheckError(f'setting {name} is missing')
    value = settings[name]
    return value.split() if kind is list else kind(value)


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    name = words[1]
                    masters[name] = {'class': '', 'size': None, 'pins': {}}
                elif name is None:
                    continue
                elif words[0] == 'CLASS' and pin is None and not masters[name]['class']:
                    masters[name]['class'] = ' '.join(words[1:]).rstrip(' ;')
                elif words[0] == 'SIZE':
                    masters[name]['size'] = (float(words[1]), float(words[3]))
                elif words[0] == 'PIN':
                    pin = words[1]
                    masters[name]['pins'][pin] = {'direction': None, 'x': []}
                elif words[0] == 'DIRECTION' and pin:
                    masters[name]['pins'][pin]['direction'] = words[1]
                elif words[0] == 'RECT' and pin:
                    masters[name]['pins'][pin]['x'] += [float(words[1]), float(words[3])]
                elif words[0] == 'END' and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    if not masters:
        raise CheckError('no cells read from the LEF files')
    return masters


def statements(section):
    statement = []
    for word in section.split():
        statement.append(word)
        if word == ';':
            yield statement
            statement = []


def clean(name):
    return name.replace('\\', '')


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    layout = {'path': path, 'rows': [], 'components': {}, 'pins': {}, 'nets': {}, 'special_layers': {}}
    match = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    if not match:
        raise CheckError(f'{path}: no units')
    unit = float(match.group(1))
    match = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
    if not match:
        raise CheckError(f'{path}: no die area')
    layout['die'] = [int(value) / unit for value in match.groups()]
    for match in re.finditer(r'^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)', text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        layout['rows'].append((x / unit, y / unit, (x + count_x * step_x) / unit))

    def section(name):
        found = re.search(rf'^{name} \d+ ;(.*?)^END {name}', text, re.M | re.S)
        if not found:
            raise CheckError(f'{path}: no {name} section')
        return found.group(1)

    for words in statements(section('COMPONENTS')):
        if words[0] != '-':
            raise CheckError(f'{path}: unread component {" ".join(words[:6])}')
        component = {'master': words[2], 'status': None, 'x': None, 'y': None, 'orient': None}
        for index, word in enumerate(words):
            if word in ('PLACED', 'FIXED', 'COVER'):
                component['status'] = word
                component['x'] = int(words[index + 2]) / unit
                component['y'] = int(words[index + 3]) / unit
                component['orient'] = words[index + 5]
        layout['components'][clean(words[1])] = component
    for words in statements(section('PINS')):
        name = clean(words[1])
        pin = {'layers': set(), 'x': None, 'y': None, 'direction': None, 'net': None}
        for index, word in enumerate(words):
            if word == 'LAYER':
                pin['layers'].add(words[index + 1])
            elif word in ('PLACED', 'FIXED'):
                pin['x'] = int(words[index + 2]) / unit
                pin['y'] = int(words[index + 3]) / unit
            elif word == 'DIRECTION':
                pin['direction'] = words[index + 1]
            elif word == 'NET':
                pin['net'] = clean(words[index + 1])
        layout['pins'][name] = pin
    for words in statements(section('NETS')):
        name = clean(words[1])
        connections = []
        index = 2
        while index < len(words) and words[index] == '(':
            connections.append((clean(words[index + 1]), words[index + 2]))
            index += 4
        routed = [words[position + 1] for position, word in enumerate(words) if word in ('ROUTED', 'NEW', 'FIXED')]
        layout['nets'][name] = {'connections': connections, 'layers': set(routed)}
    special = re.search(r'^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS', text, re.M | re.S)
    if special:
        for words in statements(special.group(1)):
            layers = {words[position + 1] for position, word in enumerate(words) if word in ('ROUTED', 'NEW', 'FIXED')}
            layout['special_layers'][clean(words[1])] = layers
    return layout


class Checker:
    def __init__(self, settings, masters):
        self.settings = settings
        self.masters = masters
        self.failures = []
        self.shown = 0

    def begin(self, title):
        print(title)
        self.shown = 0

    def fail(self, message):
        self.failures.append(message)
        self.shown += 1
        if self.shown <= 10:
            print(f'  FAIL {message}')
        elif self.shown == 11:
            print('  FAIL and more, not shown')

    def note(self, message):
        print(f'  {message}')

    def master(self, name):
        if name not in self.masters:
            raise CheckError(f'cell {name} is in no LEF file')
        return self.masters[name]

    def is_macro(self, component):
        return self.master(component['master'])['class'].startswith('BLOCK')

    def is_tap(self, component):
        return self.master(component['master'])['class'] == 'CORE WELLTAP'

    def box(self, component):
        width, height = self.master(component['master'])['size']
        if component['orient'] in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        return (component['x'], component['y'], component['x'] + width, component['y'] + height)

    def core(self, layout):
        if not layout['rows']:
            raise CheckError(f'{layout["path"]}: no rows')
        x_lo = min(row[0] for row in layout['rows'])
        x_hi = max(row[2] for row in layout['rows'])
        y_lo = min(row[1] for row in layout['rows'])
        row_height = self.master(self.settings['tap_master'])['size'][1]
        y_hi = max(row[1] for row in layout['rows']) + row_height
        return (x_lo, y_lo, x_hi, y_hi)

    def is_fill(self, component):
        return self.master(component['master'])['class'] == 'CORE SPACER'

    def areas(self, layout):
        cells = taps = macros = fill = 0.0
        for component in layout['components'].values():
            width, height = self.master(component['master'])['size']
            if self.is_macro(component):
                macros += width * height
            elif self.is_tap(component):
                taps += width * height
            elif self.is_fill(component):
                fill += width * height
            else:
                cells += width * height
        return cells, taps, macros, fill

    def check_outline(self, floorplan, placed):
        self.begin('Checking the outline and utilization')
        target = setting(self.settings, 'target_utilization')
        tolerance = setting(self.settings, 'utilization_tolerance')
        growth = setting(self.settings, 'growth_allowance')
        limit = setting(self.settings, 'aspect_limit')
        x_lo, y_lo, x_hi, y_hi = self.core(floorplan)
        core_area = (x_hi - x_lo) * (y_hi - y_lo)
        aspect = max(x_hi - x_lo, y_hi - y_lo) / min(x_hi - x_lo, y_hi - y_lo)
        self.note(f'core {x_hi - x_lo:.3f} x {y_hi - y_lo:.3f} um, aspect {aspect:.3f}')
        if aspect > limit:
            self.fail(f'aspect {aspect:.3f} is over {limit}')
        cells, taps, macros, _ = self.areas(floorplan)
        planned = (cells * growth + taps + macros) / core_area
        self.note(f'floorplan: cells {cells:.0f} um2 (x {growth} = {cells * growth:.0f}), taps {taps:.0f}, '
                  f'macros {macros:.0f}, planned utilization {100 * planned:.1f}%')
        if abs(planned - target) > tolerance + 1e-9:
            self.fail(f'planned utilization {100 * planned:.1f}% is off {100 * target:.0f}% by more than '
                      f'{100 * tolerance:.0f} points')
        if placed:
            placed_cells, placed_taps, placed_macros, placed_fill = self.areas(placed)
            utilization = (placed_cells + placed_taps + placed_macros) / core_area
            self.note(f'placed: cells {placed_cells:.0f} um2 ({placed_cells / cells:.3f} of the netlist), '
                      f'utilization {100 * utilization:.1f}%, filler and decap {placed_fill:.0f} um2 apart')
            if self.core(placed) != (x_lo, y_lo, x_hi, y_hi):
                self.fail('the placed core differs from the floorplan')

    def check_keepouts(self, layout):
        self.begin('Checking macro keep-outs')
        halo_x = setting(self.settings, 'macro_halo_x')
        halo_y = setting(self.settings, 'macro_halo_y')
        halos = []
        for name, component in layout['components'].items():
            if self.is_macro(component):
                if component['status'] != 'FIXED':
                    self.fail(f'macro {name} is not fixed')
                x0, y0, x1, y1 = self.box(component)
                halos.append((name, x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y))
        intruders = 0
        for name, component in layout['components'].items():
            if self.is_macro(component) or component['x'] is None:
                continue
            x0, y0, x1, y1 = self.box(component)
            for macro, hx0, hy0, hx1, hy1 in halos:
                if x0 < hx1 - 1e-6 and x1 > hx0 + 1e-6 and y0 < hy1 - 1e-6 and y1 > hy0 + 1e-6:
                    intruders += 1
                    if intruders <= 10:
                        self.fail(f'cell {name} lies in the halo of {macro}')
        self.note(f'{len(halos)} macros, {intruders} cells in their halos')
        if intruders > 10:
            self.fail(f'{intruders} cells in macro halos in all')

    def macro_pin_side(self, component):
        master = self.master(component['master'])
        width = master['size'][0]
        xs = [x for pin in master['pins'].values() if pin['direction'] != 'INOUT' for x in pin['x']]
        if not xs:
            raise CheckError(f'{component["master"]} has no signal pins')
        west = max(xs) < width / 2
        if component['orient'] in ('FN', 'S'):
            west = not west
        elif component['orient'] not in ('N', 'FS'):
            raise CheckError(f'macro orientation {component["orient"]} is not planned')
        return 'west' if west else 'east'

    def check_macros(self, layout):
        self.begin('Checking macro orientation and channels')
        channel = setting(self.settings, 'min_side_channel')
        core = self.core(layout)
        macros = {name: component for name, component in layout['components'].items() if self.is_macro(component)}
        boxes = {name: self.box(component) for name, component in macros.items()}
        rings = sorted((name for name, component in macros.items() if component['master'] == 'fakeram7_2048x39'),
                       key=lambda name: int(re.search(r'g_ring\[(\d+)\]', name).group(1)))
        for index, name in enumerate(rings):
            planned = 'west' if index % 2 == 0 else 'east'
            side = self.macro_pin_side(macros[name])
            if side != planned:
                self.fail(f'ring {index} has its pins {side}, planned {planned}')
        for queue in ('prach', 'srs', 'pusch'):
            halves = sorted(name for name in macros if re.search(rf'u_queue_{queue}[./]', name))
            if len(halves) != 2:
                self.fail(f'queue {queue} has {len(halves)} macros')
                continue
            sides = [self.macro_pin_side(macros[name]) for name in halves]
            if sides != ['east', 'east']:
                self.fail(f'queue {queue} halves have pins {sides}, planned east for both')
        for name, (x0, y0, x1, y1) in boxes.items():
            side = self.macro_pin_side(macros[name])
            lane = (x0 - channel, y0, x0, y1) if side == 'west' else (x1, y0, x1 + channel, y1)
            if lane[0] < core[0] - 1e-6 or lane[2] > core[2] + 1e-6:
                self.fail(f'{name} has its pins {side} against the core edge')
            for other, (ox0, oy0, ox1, oy1) in boxes.items():
                if other != name and lane[0] < ox1 and lane[2] > ox0 and lane[1] < oy1 and lane[3] > oy0:
                    self.fail(f'{name} has its pins {side} less than {channel} um from {other}')
        self.note(f'{len(rings)} rings and {len(macros) - len(rings)} other macros')

    def pin_rule(self, name, spans):
        base = name.split('[')[0]
        ring, east = spans
        if base.startswith(('td_', 'uf_')):
            return 'left', None
        if base.startswith('eg_'):
            return 'right', None
        if base.startswith('fe_tx_'):
            return 'top', ring
        if base.startswith('fe_rx_'):
            return 'top', east
        if base.startswith(('cp_', 'pu_')):
            return 'bottom', east
        if (base.startswith('csr_') or base in JTAG_PORTS or base in TEST_PORTS or base in CLOCK_PORTS
                or base in ('scan_in', 'scan_out')):
            return 'bottom', ring
        return None, None

    def check_pins(self, layout):
        self.begin('Checking pin sides')
        x_lo, y_lo, x_hi, y_hi = layout['die']
        rings = [self.box(component) for component in layout['components'].values()
                 if component['master'] == 'fakeram7_2048x39']
        if not rings:
            raise CheckError('no ring macros')
        ring_span = (min(box[0] for box in rings), max(box[2] for box in rings))
        east_span = (ring_span[1], x_hi)
        misplaced = 0
        egress = []
        for name, pin in layout['pins'].items():
            if name in ('VDD', 'VSS'):
                continue
            if pin['x'] is None:
                self.fail(f'pin {name} is not placed')
                continue
            edges = {'left': abs(pin['x'] - x_lo) < EDGE, 'right': abs(pin['x'] - x_hi) < EDGE,
                     'bottom': abs(pin['y'] - y_lo) < EDGE, 'top': abs(pin['y'] - y_hi) < EDGE}
            edge, span = self.pin_rule(name, (ring_span, east_span))
            if edge is None:
                self.fail(f'pin {name} has no planned edge')
                continue
            along = pin['x'] if edge in ('top', 'bottom') else pin['y']
            if not edges[edge] or (span and not span[0] - 1e-3 <= along <= span[1] + 1e-3):
                misplaced += 1
                self.fail(f'pin {name} at ({pin["x"]:.3f}, {pin["y"]:.3f}) is off its {edge} edge'
                          + (f' span {span[0]:.1f} to {span[1]:.1f}' if span else ''))
            if name.startswith('eg_'):
                egress.append(pin['y'])
        if egress:
            middle = (min(egress) + max(egress)) / 2
            center = (y_lo + y_hi) / 2
            self.note(f'egress pins from y {min(egress):.1f} to {max(egress):.1f}, center {middle:.1f} '
                      f'against the edge center {center:.1f}')
            outside = [y for y in egress if abs(y - center) > EGRESS_BAND + 1e-3]
            if outside:
                self.fail(f'{len(outside)} egress pins lie more than {EGRESS_BAND:.0f} um from the middle '
                          f'of the east edge, up to {max(abs(y - center) for y in outside):.2f} um')
        self.note(f'{len(layout["pins"]) - 2} pins, {misplaced} off their planned edge')

    def check_layers(self, layout):
        self.begin('Checking routing layers')
        signal = setting(self.settings, 'signal_layers', list)
        power_only = setting(self.settings, 'power_only_layers', list)
        order = [f'M{index}' for index in range(1, 10)]
        if len(signal) != 2 or signal[0] not in order or signal[1] not in order:
            raise CheckError(f'signal layers {signal} are not a range of metals')
        allowed = order[order.index(signal[0]):order.index(signal[1]) + 1]
        if order.index(signal[1]) > order.index('M7'):
            self.fail(f'signal routing reaches {signal[1]}, above M7')
        if sorted(power_only) != ['M8', 'M9'] or set(power_only) & set(allowed):
            self.fail(f'power-only layers are {power_only}')
        for name, pin in layout['pins'].items():
            if name not in ('VDD', 'VSS') and not pin['layers'] <= set(allowed):
                self.fail(f'pin {name} is on {sorted(pin["layers"])}')
        for name, net in layout['nets'].items():
            if net['layers'] & set(power_only):
                self.fail(f'signal net {name} is routed on {sorted(net["layers"] & set(power_only))}')
        supply_top = set()
        for name, layers in layout['special_layers'].items():
            if layers & set(power_only):
                if name not in ('VDD', 'VSS'):
                    self.fail(f'special net {name} uses {sorted(layers & set(power_only))}')
                supply_top |= layers & set(power_only)
        if layout['special_layers'] and supply_top != set(power_only):
            self.fail(f'the supply grid uses {sorted(supply_top)} of {power_only}')
        self.note(f'signals on {signal[0]} to {signal[1]}, {" and ".join(power_only)} for power')

    def check_chains(self, layout):
        self.begin('Checking scan chains')
        chains = int(setting(self.settings, 'scan_chains'))
        lockup = self.settings.get('lockup_master')
        components = layout['components']
        net_of = {}
        for name, net in layout['nets'].items():
            for instance, pin in net['connections']:
                net_of[(instance, pin)] = name
        pin_net = {pin['net']: name for name, pin in layout['pins'].items() if pin['net']}

        def direction(instance, pin):
            if instance == 'PIN':
                port = layout['pins'].get(pin)
                if port is None:
                    raise CheckError(f'net pin {pin} is no port')
                return 'OUTPUT' if port['direction'] == 'INPUT' else 'INPUT'
            master = self.master(components[instance]['master'])
            if pin not in master['pins']:
                raise CheckError(f'{components[instance]["master"]} has no pin {pin}')
            return master['pins'][pin]['direction']

        roots_of = {}

        def clock_roots(net):
            if net in roots_of:
                return roots_of[net]
            roots_of[net] = set()
            roots = set()
            for instance, pin in layout['nets'][net]['connections']:
                if direction(instance, pin) != 'OUTPUT':
                    continue
                if instance == 'PIN':
                    roots.add(pin)
                    continue
                master_name = components[instance]['master']
                if SEQUENTIAL.match(master_name):
                    continue
                if master_name.startswith('ICG'):
                    inputs = ['CLK']
                else:
                    inputs = [name for name, info in self.master(master_name)['pins'].items()
                              if info['direction'] == 'INPUT']
                for input_pin in inputs:
                    if (instance, input_pin) in net_of:
                        roots |= clock_roots(net_of[(instance, input_pin)])
            roots_of[net] = roots
            return roots

        def domain(instance):
            roots = clock_roots(net_of[(instance, 'CLK')])
            if ('core_clk' in roots) == ('reg_clk' in roots):
                raise CheckError(f'{instance} has clock roots {sorted(roots)}')
            return 'core' if 'core_clk' in roots else 'reg'

        def next_stops(net):
            stops = []
            pending = [net]
            seen = set()
            while pending:
                current = pending.pop()
                if current in seen:
                    continue
                seen.add(current)
                for instance, pin in layout['nets'][current]['connections']:
                    if instance == 'PIN':
                        if pin.startswith('scan_out'):
                            stops.append(('port', pin))
                        continue
                    master_name = components[instance]['master']
                    if pin == 'SI' and master_name.startswith('SDF'):
                        stops.append(('flop', instance))
                    elif master_name == lockup and pin == 'D':
                        stops.append(('lockup', instance))
                    elif BUFFERS.match(master_name) and direction(instance, pin) == 'INPUT':
                        output = next(name for name, info in self.master(master_name)['pins'].items()
                                      if info['direction'] == 'OUTPUT')
                        if (instance, output) in net_of:
                            pending.append(net_of[(instance, output)])
            return stops

        scan_flops = {name for name, component in components.items() if component['master'].startswith('SDF')}
        stitched = set()
        lengths = {}
        walked = {}
        x_lo, y_lo, x_hi, y_hi = layout['die']
        for chain in range(chains):
            start = f'scan_in[{chain}]'
            end = f'scan_out[{chain}]'
            for port in (start, end):
                if port not in layout['pins']:
                    raise CheckError(f'no port {port}')
                if abs(layout['pins'][port]['y'] - y_lo) > EDGE:
                    self.fail(f'{port} is not on the south edge')
            net = layout['pins'][start]['net']
            if net not in layout['nets']:
                raise CheckError(f'{start} has no net')
            flops = []
            lockups = 0
            last_domain = None
            pending_lockup = False
            walked[chain] = {'flops': [], 'lockups': []}
            while True:
                stops = next_stops(net)
                if len(stops) != 1:
                    self.fail(f'chain {chain} branches or breaks after {len(flops)} flops: {stops[:4]}')
                    break
                kind, name = stops[0]
                if kind == 'port':
                    if name != end:
                        self.fail(f'chain {chain} ends at {name}')
                    break
                if kind == 'lockup':
                    # The latch must hold the flop ahead's data through that flop's own clock
                    if not flops or net_of.get((name, 'CLK')) != net_of.get((flops[-1], 'CLK')):
                        self.fail(f'chain {chain}: lockup latch {name} is clocked from '
                                  f'{net_of.get((name, "CLK"))}, not from the clock net of the flop ahead')
                    lockups += 1
                    pending_lockup = True
                    walked[chain]['lockups'].append((len(flops), name, None))
                    net = net_of[(name, 'Q')]
                    continue
                if name in stitched:
                    self.fail(f'chain {chain} passes {name} twice')
                    break
                flop_domain = domain(name)
                if last_domain and flop_domain != last_domain and not pending_lockup:
                    self.fail(f'chain {chain} changes tree at {name} without a lockup latch')
                if last_domain and flop_domain == last_domain and pending_lockup:
                    self.fail(f'chain {chain} has a lockup latch before {name} on the same tree')
                pending_lockup = False
                last_domain = flop_domain
                stitched.add(name)
                flops.append(name)
                walked[chain]['flops'].append((name, flop_domain))
                net = net_of[(name, 'QN')]
            if flops and FIRST_SYNC_STAGE.search(flops[-1]):
                self.fail(f'chain {chain} ends on the first synchronizer stage {flops[-1]}')
            lengths[chain] = len(flops)
            self.note(f'chain {chain}: {len(flops)} flops, {lockups} lockup latches')
        # Hold the walked chains to the chain map's rules: one change of tree at
        # most, from core to reg, at a latch
        for entry in walked.values():
            entry['lockups'] = [(position, name, f'{entry["flops"][position - 1][1]}-{entry["flops"][position][1]}'
                                 if 0 < position < len(entry['flops']) else '-')
                                for position, name, _ in entry['lockups']]
        try:
            check_lockups(walked)
        except SystemExit as stop:
            self.fail(str(stop.code).removeprefix('chain_map: '))
        missing = scan_flops - stitched
        if missing:
            self.fail(f'{len(missing)} scan flops are on no chain, first {sorted(missing)[0]}')
        if lengths and max(lengths.values()) - min(lengths.values()) > 1:
            self.fail(f'chain lengths run from {min(lengths.values())} to {max(lengths.values())}')


def main():
    parser = argparse.ArgumentParser(description='Hold the layout to the floorplan and scan targets.')
    parser.add_argument('--settings', required=True)
    parser.add_argument('--floorplan', required=True, help='DEF of the floorplan')
    parser.add_argument('--placed', help='DEF after placement and scan stitching, or the final DEF')
    parser.add_argument('--lef', nargs='+', required=True)
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        checker = Checker(settings, read_lefs(arguments.lef))
        print(f'Reading {arguments.floorplan}')
        floorplan = read_def(arguments.floorplan)
        placed = None
        if arguments.placed:
            print(f'Reading {arguments.placed}')
            placed = read_def(arguments.placed)
        layout = placed or floorplan
        checker.check_outline(floorplan, placed)
        checker.check_macros(layout)
        checker.check_pins(layout)
        checker.check_layers(layout)
        if placed:
            checker.check_keepouts(placed)
            checker.check_chains(placed)
    except (CheckError, OSError, KeyError, ValueError, StopIteration) as error:
        print(f'ERROR {type(error).__name__}: {error}')
        return 2

    if checker.failures:
        print(f'Layout check failed: {len(checker.failures)} misses')
        return 1
    print('Layout check passed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
