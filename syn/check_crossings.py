"""Finds every clock crossing of a routed design, matches it to the crossing table, bounds it from the SDF and
fails on logic ahead of a synchronizer. A reset that another clock asserts is followed through the registers that
carry it, so logic that reads it and is not cleared by it is a crossing too."""
import argparse
import csv
import fnmatch
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

root = Path(__file__).resolve().parent.parent

COLUMNS = ['From', 'To', 'Carries', 'Structure', 'Source', 'Destination', 'Check', 'Bound (ns)']
CLOCK_PINS = {'TRELLIS_FF': {'CLK'}, 'TRELLIS_COMB': {'WCK'}, 'DP16KD': {'CLKA', 'CLKB'},
              'MULT18X18D': {'CLK0', 'CLK1', 'CLK2', 'CLK3'}, 'IOLOGIC': {'CLK', 'ECLK'},
              'SIOLOGIC': {'CLK'}, 'ECLKSYNCB': {'ECLKI'}, 'CLKDIVF': {'CLKI'}, 'DCCA': {'CLKI'},
              'TRELLIS_ECLKBUF': {'ECLKI'}, 'EHXPLLL': {'CLKI', 'CLKFB'}}
# clock network cells: control inputs are captured in the clock that leaves the cell
CONTROL = {'ECLKSYNCB': ('ECLKO', {'STOP'}), 'CLKDIVF': ('CDIVX', {'RST', 'ALIGNWD'}), 'DCCA': ('CLKO', {'CE'}),
           'TRELLIS_ECLKBUF': ('ECLKO', set())}
BUFFERS = {'DCCA': 'CLKI', 'TRELLIS_ECLKBUF': 'ECLKI'}
RAM_WRITE = {'WD', 'WAD0', 'WAD1', 'WAD2', 'WAD3', 'WRE'}
FF_INPUTS = {'M', 'DI', 'CE', 'LSR'}
ASYNCHRONOUS = {'pins', 'pll_lock'}

# structures whose first flop must take one register of the source clock through routing only, and
# structures that may have logic ahead of the capture register
REGISTERED = {'adp_sync', 'Gray code into two flops', '4-bit Gray count into adp_sync', 'ECLKSYNCB STOP',
              'CLKDIVF RST', 'CLKDIVF and IDDRX2F RST'}
LOGIC_ALLOWED = {'LUT RAM read behind the write pointer', 'block RAM read behind the write pointer',
                 'held under the snapshot handshake', 'held under the stop_shift handshake (adp_sync_value)',
                 'copied under the watch count check', 'adp_reset_sync', 'adp_afifo side reset',
                 'IDDRX2F (ingress timing budget)', 'none'}
# structures of a reset read as data through the register that carries it, which take no other crossing
RESET_READ = {'domain reset into adp_sync', 'synchronous reset held for two edges'}
SOURCE_TYPES = {'TRELLIS_FF'}
ASYNCHRONOUS_SOURCE_TYPES = {'TRELLIS_IO', 'EHXPLLL'}
DATA_PINS = {'TRELLIS_FF': {'M', 'DI'}}


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def corners(text, where):
    values = [float(v) for v in text.split(':') if v]
    if not values:
        raise CheckError(f'{where}: empty delay')
    return min(values), max(values)


def read_sdf(path):
    """Interconnect and cell arc delays and setup times in ns, each as (min, max)."""
    pin = r'((?:\\.|[^\s()\\])+)'
    delay = r'\(([-\d.:]*)\)'
    edge = r'\((?:posedge|negedge) ' + pin + r'\)'
    patterns = [
        ('wire', re.compile(rf'\(INTERCONNECT {pin} {pin} {delay} {delay}\)')),
        ('arc', re.compile(rf'\(IOPATH {pin} {pin} {delay} {delay}\)')),
        ('setup', re.compile(rf'\(SETUPHOLD {edge} {edge} {delay} {delay}\)')),
        ('instance', re.compile(rf'\(INSTANCE ?{pin}?\)')),
        ('timescale', re.compile(r'\(TIMESCALE (\S+)\)')),
        ('frame', re.compile(r'\((?:DELAYFILE|CELL|DELAY|ABSOLUTE|TIMINGCHECK)|\(SDFVERSION "3\.0"\)|\(DIVIDER /\)'
                             r'|\((?:DESIGN|VENDOR|PROGRAM|CELLTYPE) "[^"]*"\)|\)+')),
    ]
    wires, arcs, setups = {}, {}, {}
    instance, scale = None, None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        for kind, pattern in patterns:
            match = pattern.fullmatch(line)
            if match:
                break
        else:
            raise CheckError(f'{path}:{number}: unparsed line: {line}')
        where = f'{path}:{number}'
        if kind == 'timescale':
            if match[1] != '1ps':
                raise CheckError(f'{where}: timescale {match[1]}, expected 1ps')
            scale = 1e-3
        elif kind == 'instance':
            instance = unescape(match[1] or '')
        elif kind == 'wire':
            rise, fall = corners(match[3], where), corners(match[4], where)
            source, sink = (tuple(unescape(p).rsplit('/', 1)) for p in match.group(1, 2))
            wires[source, sink] = (min(rise[0], fall[0]), max(rise[1], fall[1]))
        elif kind == 'arc':
            rise, fall = corners(match[3], where), corners(match[4], where)
            arcs[instance, match[1], match[2]] = (min(rise[0], fall[0]), max(rise[1], fall[1]))
        elif kind == 'setup':
            key = (instance, match[1])
            setup = max(setups.get(key, (0.0, None))[0], corners(match[3], where)[1])
            setups[key] = (setup, match[2])
    if scale is None:
        raise CheckError(f'{path}: no TIMESCALE line')
    scaled = {key: (low * scale, high * scale) for key, (low, high) in wires.items()}
    return (scaled, {k: (a * scale, b * scale) for k, (a, b) in arcs.items()},
            {k: (v * scale, clock) for k, (v, clock) in setups.items()})


def read_table(path):
    rows = []
    with open(path, newline='') as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            raise CheckError(f'{path}: columns {reader.fieldnames}, expected {COLUMNS}')
        for number, row in enumerate(reader, 2):
            where = f'{path}:{number}'
            if None in row or any(value is None for value in row.values()):
                raise CheckError(f'{where}: wrong number of fields')
            check, bound = row['Check'].strip(), row['Bound (ns)'].strip()
            if check not in ('gray', 'delay', 'none'):
                raise CheckError(f'{where}: check {check!r} is not gray, delay or none')
            if check == 'none':
                if bound not in ('', '-'):
                    raise CheckError(f'{where}: a row that is not checked has no bound')
                bound = None
            else:
                try:
                    bound = float(bound)
                except ValueError:
                    raise CheckError(f'{where}: bound {bound!r} is not a number') from None
            structure = row['Structure'].strip()
            if structure not in REGISTERED | LOGIC_ALLOWED | RESET_READ:
                raise CheckError(f'{where}: structure {structure!r} is not known to the check')
            sources, destinations = row['Source'].split(), row['Destination'].split()
            if not sources or not destinations:
                raise CheckError(f'{where}: no source or destination')
            rows.append(dict(row, line=number, check=check, bound=bound, sources=sources,
                             destinations=destinations, registered=structure in REGISTERED,
                             reset_read=structure in RESET_READ))
    if not rows:
        raise CheckError(f'{path}: no rows')
    return rows


class Design:
    def __init__(self, path):
        netlist = json.loads(Path(path).read_text())
        modules = netlist.get('modules') if isinstance(netlist, dict) else None
        if not isinstance(modules, dict) or len(modules) != 1:
            raise CheckError(f'{path}: {len(modules or [])} modules, expected one routed top')
        top = next(iter(modules.values()))
        self.cells = top['cells']
        self.net_name = {}
        for name, net in top['netnames'].items():
            for bit in net['bits']:
                if isinstance(bit, int) and (bit not in self.net_name or not net.get('hide_name')):
                    self.net_name[bit] = name
        self.driver, self.sinks = {}, defaultdict(list)
        for cell_name, cell in self.cells.items():
            for port, bits in cell['connections'].items():
                direction = cell['port_directions'].get(port)
                if direction not in ('input', 'output', 'inout'):
                    raise CheckError(f'{cell_name}.{port}: no port direction')
                for bit in bits:
                    if not isinstance(bit, int) or direction == 'inout':
                        continue
                    if direction == 'output':
                        self.driver[bit] = (cell_name, port)
                    else:
                        self.sinks[bit].append((cell_name, port))

    def net(self, cell, port):
        bits = [b for b in self.cells[cell]['connections'].get(port, []) if isinstance(b, int)]
        return bits[0] if bits else None

    def clock(self, cell, port):
        """Name of the clock on a pin, traced back through global buffers."""
        bit = self.net(cell, port)
        for _ in range(4):
            if bit is None:
                break
            driver = self.driver.get(bit)
            if driver and self.cells[driver[0]]['type'] in BUFFERS:
                bit = self.net(driver[0], BUFFERS[self.cells[driver[0]]['type']])
                continue
            name = re.sub(r'\$.*$', '', re.sub(r'^\$glbnet\$', '', self.net_name.get(bit, '')))
            if name:
                return name.rsplit('.', 1)[-1]
            break
        raise CheckError(f'{cell}.{port}: clock net cannot be resolved')

    def register(self, cell):
        """Names of a register without bit index: from its cell name and from its output net."""
        names = []
        named = re.fullmatch(r'([^$].*)_TRELLIS_FF_Q(_\d+)?', cell)
        if named:
            names.append(named[1])
        output = {'TRELLIS_FF': 'Q', 'TRELLIS_IO': 'O'}.get(self.cells[cell]['type'])
        if output and self.net_name.get(self.net(cell, output)):
            names.append(self.net_name[self.net(cell, output)])
        names.append(cell)
        names = [re.sub(r'(\[\d+\]|\.\d+)+$', '', re.sub(r'\$.*$', '', name)) for name in names]
        # yosys names some flip-flops after a neighbouring net, so the source module names them too
        source = re.match(r'(?:[^|]*/)?rtl/(?:\w+/)*(\w+)\.sv:', self.cells[cell]['attributes'].get('src', ''))
        if source:
            names.append(f'module:{source[1]}')
        return tuple(dict.fromkeys(name for name in names if name))


class Timing:
    def __init__(self, design, sdf):
        self.design = design
        self.wires, self.arcs, self.setups = sdf
        self.launch = {}     # output pin -> (clock, clock to output (min, max))
        self.capture = {}    # input pin -> clock
        self.through = defaultdict(list)  # input pin -> [(output pin, (min, max))]
        self.back = defaultdict(list)     # output pin -> [(input pin, (min, max))]
        arcs_of, checks_of = defaultdict(list), defaultdict(dict)
        for (instance, source, sink), delay in self.arcs.items():
            arcs_of[instance].append((source, sink, delay))
        for (instance, data), (_, clock) in self.setups.items():
            checks_of[instance][data] = clock
        for name, cell in design.cells.items():
            self.classify(name, cell, arcs_of[name], checks_of[name])

    def combinational(self, name, arcs, clocks):
        for source, sink, delay in arcs:
            if source not in clocks:
                self.through[name, source].append(((name, sink), delay))
                self.back[name, sink].append(((name, source), delay))

    def classify(self, name, cell, arcs, checks):
        design, kind = self.design, cell['type']
        connected = {p for p, bits in cell['connections'].items() if any(isinstance(b, int) for b in bits)}
        inputs = {p for p in connected if cell['port_directions'][p] == 'input'}
        outputs = {p for p in connected if cell['port_directions'][p] == 'output'}
        clocks = CLOCK_PINS.get(kind, set())
        internal = set()

        if kind == 'TRELLIS_FF':
            clock = design.clock(name, 'CLK')
            self.launch[name, 'Q'] = (clock, self.arcs.get((name, 'CLK', 'Q')))
            for port in inputs & FF_INPUTS:
                self.capture[name, port] = clock
        elif kind in ('TRELLIS_COMB', 'TRELLIS_RAMW'):
            if cell['parameters'].get('MODE') == 'DPRAM':
                # no write clock to output arc in the sdf: the stored word is taken to launch at the write edge
                clock = design.clock(name, 'WCK')
                self.launch[name, 'F'] = (clock, (0.0, 0.0))
                for port in inputs & RAM_WRITE:
                    self.capture[name, port] = clock
            self.combinational(name, arcs, clocks)
        elif kind in ('DP16KD', 'MULT18X18D', 'IOLOGIC', 'SIOLOGIC'):
            # hard blocks take their launch and capture pins from the arcs and checks of the sdf
            clock_of = lambda pin: design.clock(name, pin)
            if kind == 'MULT18X18D':
                # the sdf names CLK0 for every multiplier register, the parameters name the clock in use
                used = {v for k, v in cell['parameters'].items() if re.fullmatch(r'REG_\w+_CLK', k) and v != 'NONE'}
                if len(used) > 1:
                    raise CheckError(f'{name}: multiplier registers on clock pins {sorted(used)}')
                clock_of = lambda pin: design.clock(name, next(iter(used)))
            for source, sink, delay in arcs:
                if source in clocks:
                    self.launch[name, sink] = (clock_of(source), delay)
            self.combinational(name, arcs, clocks)
            # multipliers of one block share four clock, enable and reset lines, and nextpnr connects every
            # line in use to every multiplier of the block. A line that no register of the cell selects feeds
            # nothing in it.
            selected = {v for k, v in cell['parameters'].items() if re.fullmatch(r'REG_\w+_(CLK|CE|RST)', k)}
            for port, clock_pin in checks.items():
                if kind == 'MULT18X18D' and re.fullmatch(r'(CLK|CE|RST)\d', port) and port not in selected:
                    continue
                if port in inputs:
                    self.capture[name, port] = clock_of(clock_pin)
            if kind == 'IOLOGIC':
                # pad data has no check in the sdf and is sampled on the edge clock. DI carries the
                # cell's own pad bypass back in, which is no path of the fabric.
                for port in inputs & {'DI', 'PADDI'}:
                    if design.driver.get(design.net(name, port), ('',))[0] != name:
                        self.capture[name, port] = design.clock(name, 'ECLK')
                    else:
                        internal.add(port)
            arcs_out = {sink for _, sink, _ in arcs}
            for port in outputs - arcs_out:
                loads = design.sinks.get(design.net(name, port), [])
                if any(design.cells[load]['type'] != 'TRELLIS_IO' for load, _ in loads):
                    raise CheckError(f'{name}.{port}: output in use with no arc in the SDF')
        elif kind in CONTROL:
            output, controls = CONTROL[kind]
            for port in inputs & controls:
                self.capture[name, port] = design.clock(name, output)
        elif kind == 'EHXPLLL':
            if 'LOCK' in outputs:
                self.launch[name, 'LOCK'] = ('pll_lock', (0.0, 0.0))
            outputs = {'LOCK'} & outputs
        elif kind == 'TRELLIS_IO':
            if 'O' in outputs:
                self.launch[name, 'O'] = ('pins', (0.0, 0.0))
            return
        else:
            raise CheckError(f'{name}: cell type {kind} is not understood')

        # any other driven input of a cell in use must be timed in the sdf, or a path could pass unseen
        if not any(design.sinks.get(design.net(name, port)) for port in outputs):
            return
        for port in inputs - clocks:
            if (name, port) in self.capture or port in checks or port in internal \
                    or any(port == arc[0] for arc in arcs):
                continue
            bit = design.net(name, port)
            if design.driver.get(bit) and not self.constant(bit):
                raise CheckError(f'{name}.{port}: driven input with no arc or check in the SDF')

    def constant(self, bit):
        return self.design.net_name.get(bit) in ('$PACKER_VCC_NET', '$PACKER_GND_NET')

    def wire(self, source, sink):
        delay = self.wires.get((source, sink))
        if delay is None:
            raise CheckError(f'no routed delay from {"/".join(source)} to {"/".join(sink)}')
        return delay

    def fanout(self, pin):
        """Input pins on the net of an output pin."""
        bit = self.design.net(*pin)
        return self.design.sinks.get(bit, []) if bit is not None else []

    def find(self):
        """Capture pins reached through combinational cells from a launch pin of another clock."""
        reach = defaultdict(set)
        for clock in sorted({c for c, _ in self.launch.values()}):
            stack = [pin for pin, (c, _) in self.launch.items() if c == clock]
            seen = set(stack)
            while stack:
                pin = stack.pop()
                for sink in self.fanout(pin):
                    if sink in self.capture and self.capture[sink] != clock:
                        reach[sink].add(clock)
                    kind = self.design.cells[sink[0]]['type']
                    if sink[1] in CLOCK_PINS.get(kind, ()) and clock not in ASYNCHRONOUS:
                        raise CheckError(f'{clock} data reaches the clock pin {"/".join(sink)}')
                    for output, _ in self.through.get(sink, []):
                        if output not in seen:
                            seen.add(output)
                            stack.append(output)
        return reach

    def paths(self, capture, clock):
        """Launch pins of one clock that reach a capture pin, each with its (min, max) delay and the cells
        that its paths pass through."""
        memo = {}

        def arrival(output, depth):
            # {launch pin: (min, max, cells)} at an output pin, through combinational cells only
            if output in memo:
                return memo[output]
            if depth > 100:
                raise CheckError(f'more than 100 cells in a path into {"/".join(capture)}')
            result = {}
            if output in self.launch and self.launch[output][0] == clock:
                clock_to_output = self.launch[output][1]
                if clock_to_output is None:
                    raise CheckError(f'no clock to output delay for {"/".join(output)} in the SDF')
                result[output] = (*clock_to_output, frozenset())
            for sink, arc in self.back.get(output, []):
                for launch, (low, high, cells) in through_net(sink, depth).items():
                    merge(result, launch, (low + arc[0], high + arc[1], cells | {output[0]}))
            memo[output] = result
            return result

        def through_net(sink, depth):
            bit = self.design.net(*sink)
            driver = self.design.driver.get(bit) if bit is not None else None
            if driver is None:
                return {}
            wire = None
            result = {}
            for launch, (low, high, cells) in arrival(driver, depth + 1).items():
                wire = wire or self.wire(driver, sink)
                result[launch] = (low + wire[0], high + wire[1], cells)
            return result

        def merge(table, key, found):
            old = table.get(key)
            table[key] = found if old is None else (min(old[0], found[0]), max(old[1], found[1]), old[2] | found[2])

        setup = self.setups.get(capture, (0.0, None))[0]
        return {launch: ((low, high + setup), cells) for launch, (low, high, cells) in through_net(capture, 0).items()}


def ram_crossings(design, timing):
    """Block RAMs written in one clock and read in another, which have no routed path between the two."""
    found = []
    for name, cell in design.cells.items():
        if cell['type'] != 'DP16KD':
            continue
        writes = {clock for (c, port), clock in timing.capture.items() if c == name and port.startswith('DI')}
        reads = {clock for (c, port), (clock, _) in timing.launch.items()
                 if c == name and design.sinks.get(design.net(c, port))}
        found += [(name, write, read) for write in sorted(writes) for read in sorted(reads) if write != read]
    return found


def reset_crossings(design, timing, found):
    """Pins that a domain reset reaches other than as the asynchronous reset of a register, where the reset is
    asserted by a register of another clock or by a pin through an asynchronous set or reset. A pin of a register
    that the same source clears asynchronously is left out, because that register is held while it changes."""
    def asynchronous(cell):
        cell = design.cells[cell]
        return cell['type'] == 'TRELLIS_FF' and cell['parameters'].get('SRMODE') == 'ASYNC'

    memo = {}

    def reach(output):
        # capture pins through combinational cells only
        if output not in memo:
            captures, stack, seen = [], [output], {output}
            while stack:
                for sink in timing.fanout(stack.pop()):
                    if sink in timing.capture:
                        captures.append(sink)
                    for next_output, _ in timing.through.get(sink, []):
                        if next_output not in seen:
                            seen.add(next_output)
                            stack.append(next_output)
            memo[output] = captures
        return memo[output]

    def carrier(cell):
        return any(pin == 'LSR' and asynchronous(sink) for sink, pin in reach((cell, 'Q')))

    first = defaultdict(set)
    for source_clock, _, _, _, launch, capture, _, _ in found:
        if capture[1] == 'LSR' and asynchronous(capture[0]):
            first[source_clock, launch].add(capture[0])

    result = []
    for (source_clock, launch), registers in sorted(first.items()):
        cleared, stack, reads = set(registers), sorted(registers), {}
        while stack:
            cell = stack.pop()
            if not carrier(cell):
                continue
            for sink in reach((cell, 'Q')):
                if sink[1] == 'LSR' and asynchronous(sink[0]):
                    if sink[0] not in cleared:
                        cleared.add(sink[0])
                        stack.append(sink[0])
                else:
                    reads.setdefault(sink, cell)
        for sink, cell in sorted(reads.items()):
            if sink[0] not in cleared:
                result.append((source_clock, timing.capture[sink], design.register(launch[0]),
                               design.register(sink[0]), launch, sink, None, [cell]))
    return result


def carried(crossing):
    """The register that carries the reset, for a crossing of a reset read as data, or None."""
    return crossing[7][0] if crossing[6] is None and crossing[7] else None


def describe(design, name):
    cell = design.cells[name]
    if cell['type'] != 'TRELLIS_COMB':
        return f'{name} ({cell["type"]})'
    mode = cell['parameters'].get('MODE', 'LOGIC')
    return f'{name} ({ {"LOGIC": "LUT4", "CCU2": "CCU2C", "DPRAM": "LUT RAM read"}.get(mode, mode)})'


def capture_key(design, pin):
    # a flip-flop holds one bit whatever pin a path enters at, and the pins of a hard block count one by one
    return pin[:1] if design.cells[pin[0]]['type'] == 'TRELLIS_FF' else pin


def register_faults(design, members, launches):
    """Paths of a row with a register source that start at another cell, pass through a cell, enter the
    capture register at another pin, or share the capture flip-flop or pin with another crossing path."""
    faults = []
    for source_clock, _, _, _, launch, capture, _, cells in members:
        path = f'{"/".join(launch)} to {"/".join(capture)}'
        allowed = ASYNCHRONOUS_SOURCE_TYPES if source_clock in ASYNCHRONOUS else SOURCE_TYPES
        if design.cells[launch[0]]['type'] not in allowed:
            faults.append(f'{path} starts at {describe(design, launch[0])}, not a register')
        if cells:
            faults.append(f'{path} passes through {", ".join(describe(design, cell) for cell in cells)}')
        data = DATA_PINS.get(design.cells[capture[0]]['type'])
        if data is not None and capture[1] not in data:
            faults.append(f'{path} enters at {capture[1]}, not at the data input')
    for capture in sorted({capture_key(design, member[5]) for member in members}):
        found = launches[capture]
        if len(found) > 1:
            faults.append(f'{len(found)} paths meet in {"/".join(capture)}: '
                          f'from {", ".join("/".join(l) for l in sorted(found))}')
    return faults


def matches(names, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for name in names for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist', help='routed netlist from nextpnr-ecp5 --write')
    parser.add_argument('sdf', help='delays from nextpnr-ecp5 --sdf')
    parser.add_argument('--commit', required=True, help='commit that the netlist was built from')
    parser.add_argument('--table', default=root / 'doc/crossings.csv')
    args = parser.parse_args()

    netlist, sdf = Path(args.netlist), Path(args.sdf)
    # a seed stopped at the time limit or failed in nextpnr leaves no routed result
    for path, what in ((netlist, 'routed netlist'), (sdf, 'SDF')):
        if not path.is_file() or path.stat().st_size == 0:
            print(f'crossings: FAIL, no {what} {path}')
            return 1
    run = f'{netlist.resolve().parent.name}/{netlist.name} at {args.commit}'
    print(f'run: folder {netlist.parent.resolve()}, netlist {netlist.name}, delays {sdf.name}, commit {args.commit}')
    print(f'table: {args.table}')
    try:
        rows = read_table(args.table)
        design = Design(netlist)
        timing = Timing(design, read_sdf(sdf))
        found = []
        for capture, clocks in sorted(timing.find().items()):
            for clock in sorted(clocks):
                for launch, (delay, cells) in sorted(timing.paths(capture, clock).items()):
                    found.append((clock, timing.capture[capture], design.register(launch[0]),
                                  design.register(capture[0]), launch, capture, delay, sorted(cells)))
        found += reset_crossings(design, timing, found)
        for name, write_clock, read_clock in ram_crossings(design, timing):
            register = design.register(name)
            found.append((write_clock, read_clock, register, register, (name, 'write'), (name, 'read'), None, []))
    except (CheckError, OSError, ValueError, KeyError, csv.Error) as error:
        print(f'ERROR {error}')
        return 1

    groups = defaultdict(list)
    undeclared = defaultdict(list)
    for crossing in found:
        source_clock, clock, source, destination = crossing[:4]
        for row in rows:
            if (carried(crossing) is not None) != row['reset_read']:
                continue
            if (source_clock in row['From'].split() and clock in row['To'].split()
                    and matches(source, row['sources']) and matches(destination, row['destinations'])):
                groups[row['line']].append(crossing)
                break
        else:
            undeclared[source_clock, clock, source[0], destination[0]].append(crossing)

    failures = 0
    launches = defaultdict(set)
    for crossing in found:
        if carried(crossing) is None:
            # a reset read as data takes the path of the reset's own register, which is counted once
            launches[capture_key(design, crossing[5])].add(crossing[4])
    faults = {row['line']: register_faults(design, groups.get(row['line'], []), launches)
              for row in rows if row['registered']}
    print()
    print('| From | To | Carries | Structure | Paths | Worst delay ns | Skew ns | Bound ns | Worst path | Run | Verdict |')
    print('|---|---|---|---|---|---|---|---|---|---|---|')
    for row in rows:
        members = groups.get(row['line'], [])
        timed = [c for c in members if c[6] is not None]
        worst = max(timed, key=lambda c: c[6][1], default=None)
        delay = f'{worst[6][1]:.2f}' if worst else '-'
        path = f'{worst[2][0]} to {"/".join(worst[5])}' if worst else '-'
        skew = '-'
        if row['check'] == 'gray' and timed:
            skew_value = max(c[6][1] for c in timed) - min(c[6][0] for c in timed)
            skew = f'{skew_value:.2f}'
        if not members:
            verdict = 'FAIL, not in the netlist'
        elif faults.get(row['line']):
            verdict = 'FAIL, not one register through routing'
        elif row['check'] == 'none':
            verdict = 'listed'
        elif not timed:
            verdict = 'FAIL, no routed path'
        else:
            over = worst[6][1] >= row['bound'] or (row['check'] == 'gray' and float(skew) >= row['bound'])
            verdict = 'FAIL' if over else 'pass'
        failures += verdict.startswith('FAIL')
        bound = f'{row["bound"]:.2f}' if row['bound'] is not None else '-'
        print(f'| {row["From"]} | {row["To"]} | {row["Carries"]} | {row["Structure"]} | {len(members)} | '
              f'{delay} | {skew} | {bound} | {path} | {run} | {verdict} |')

    for row in rows:
        for fault in faults.get(row['line'], []):
            print(f'ERROR {row["From"]} to {row["To"]} {row["Carries"]} ({row["Structure"]}): {fault}')

    for (source_clock, clock, source, destination), members in sorted(undeclared.items()):
        worst = max((c[6][1] for c in members if c[6] is not None), default=None)
        figure = f', worst {worst:.2f} ns' if worst is not None else ''
        through = f' through the reset from {carried(members[0])}' if carried(members[0]) else ''
        print(f'ERROR undeclared crossing {source_clock} to {clock}: {source} to {destination}, '
              f'{len(members)} paths{figure}, first into {"/".join(members[0][5])}{through}')
        failures += 1

    print(f'{len(found)} crossing paths in {len(groups)} of {len(rows)} table rows, {failures} failures')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
