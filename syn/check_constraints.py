import json, os, re, sys
from pathlib import Path

from check_pins import VCCIO_OF, table, tables

root = Path(__file__).resolve().parent.parent
device = ['--85k', '--package CABGA554', '--speed 8']
database = Path(os.environ.get('TRELLIS_DB', '/usr/local/share/trellis/database'))
errors = []

# top level ports
text = (root / 'rtl/adp_top.sv').read_text()
header = text[text.index('('):text.index(');')]
ports = set()
for m in re.finditer(r'(?:input|output|inout)\s+wire\s*(?:\[(\d+):(\d+)\])?\s*(\w+)', header):
    hi, lo, name = m.groups()
    ports |= {f'{name}[{i}]' for i in range(int(lo), int(hi) + 1)} if hi else {name}

# constraint file
site, attributes, frequency, vccio = {}, {}, {}, {}
for command in re.sub(r'#.*', '', (root / 'syn/adp.lpf').read_text()).split(';'):
    command = ' '.join(command.split())
    if m := re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', command):
        site[m[1]] = m[2]
    elif m := re.fullmatch(r'IOBUF PORT "([^"]+)" (.*)', command):
        attributes[m[1]] = dict(a.split('=', 1) for a in m[2].split())
    elif m := re.fullmatch(r'FREQUENCY PORT "([^"]+)" ([\d.]+) MHZ', command):
        frequency[m[1]] = float(m[2])
    elif m := re.fullmatch(r'BANK (\d+) VCCIO ([\d.]+) V', command):
        vccio[int(m[1])] = f'{float(m[2]):.1f} V'
    elif command:
        errors.append(f'unknown constraint: {command}')

# every constrained name is a port, and every bank supply suits its standards
iodb = json.loads((database / 'ECP5/LFE5U-85F/iodb.json').read_text())
package = iodb['packages']['CABGA554']
bank_of = {(m['row'], m['col'], m['pio']): m['bank'] for m in iodb['pio_metadata']}
for port in sorted(set(site) | set(attributes) | set(frequency)):
    if port not in ports:
        errors.append(f'{port}: constrained but not a port of adp_top')
for port in sorted(ports):
    iotype = attributes.get(port, {}).get('IO_TYPE')
    if port not in site or site[port] not in package or iotype not in VCCIO_OF:
        errors.append(f'{port}: no ball of the package or no known IO_TYPE')
        continue
    location = package[site[port]]
    bank = bank_of[(location['row'], location['col'], location['pio'])]
    if vccio.get(bank) != VCCIO_OF[iotype]:
        errors.append(f'{port}: bank {bank} VCCIO {vccio.get(bank)}, {iotype} needs {VCCIO_OF[iotype]}')

# clock plan against the clock primitives of the rtl
plan_path = root / 'doc/clocks.rst'
found = tables(plan_path)
clock_rows = table(found, ['Clock', 'Frequency', 'Source', 'Network', 'Logic'], plan_path, errors)
pll_rows = table(found, ['Parameter', 'Value', 'Result'], plan_path, errors)

# nets are matched by name across modules, which holds because every clock port is connected by its own name
sources = '\n'.join(p.read_text() for p in sorted((root / 'rtl').rglob('*.sv')))
sources = re.sub(r'//[^\n]*', '', re.sub(r'/\*.*?\*/', '', sources, flags=re.S))
instances = []
for m in re.finditer(r'((?:\(\*[^*]*\*\)\s*)*)\b(EHXPLLL|ECLKSYNCB|CLKDIVF)\s*(?:#\s*\((.*?)\)\s*)?\w+\s*\((.*?)\);',
                     sources, re.S):
    attributes_text, kind, parameters, connections = m.groups()
    instances.append({
        'kind': kind,
        'attributes': dict(re.findall(r'(\w+)\s*=\s*"([^"]*)"', attributes_text)),
        'parameters': dict(re.findall(r'\.(\w+)\s*\(\s*"?([\w.]+)"?\s*\)', parameters or '')),
        'pins': dict(re.findall(r'\.(\w+)\s*\(\s*(\w+)\s*\)', connections)),
    })
plls = [i for i in instances if i['kind'] == 'EHXPLLL']
if len(plls) != 1:
    errors.append(f'{len(plls)} EHXPLLL instances in rtl/, expected 1')

# the limits that ecppll of project trellis applies
limits = {'phase detector': (3.125, 400.0), 'VCO': (400.0, 800.0), 'output': (10.0, 400.0)}


def within(name, value, what):
    low, high = limits[name]
    if not low <= value <= high:
        errors.append(f'{what} at {value:.3f} MHz, outside {low} to {high} MHz')


clock = {net: value for net, value in frequency.items()}
pll_figures = {}
for _ in range(len(instances) + 1):
    for cell in instances:
        pins, parameters = cell['pins'], cell['parameters']
        if cell['kind'] == 'ECLKSYNCB' and pins.get('ECLKI') in clock:
            clock[pins['ECLKO']] = clock[pins['ECLKI']]
        elif cell['kind'] == 'CLKDIVF' and pins.get('CLKI') in clock:
            clock[pins['CDIVX']] = clock[pins['CLKI']] / float(parameters.get('DIV', '2.0'))
        elif cell['kind'] == 'EHXPLLL' and pins.get('CLKI') in clock:
            feedback = parameters.get('FEEDBK_PATH', 'CLKOP')
            detector = clock[pins['CLKI']] / int(parameters.get('CLKI_DIV', 1))
            vco = detector * int(parameters.get('CLKFB_DIV', 1)) * int(parameters.get(f'{feedback}_DIV', 8))
            pll_figures = {'phase detector': detector, 'VCO': vco}
            for output in ('CLKOP', 'CLKOS', 'CLKOS2', 'CLKOS3'):
                if pins.get(output) and parameters.get(f'{output}_ENABLE', 'ENABLED') == 'ENABLED':
                    clock[pins[output]] = vco / int(parameters.get(f'{output}_DIV', 8))

for pll in plls:
    pins, parameters = pll['pins'], pll['parameters']
    feedback = parameters.get('FEEDBK_PATH', 'CLKOP')
    if pins.get('CLKFB') != pins.get(feedback):
        errors.append(f'EHXPLLL feedback from {pins.get("CLKFB")}, FEEDBK_PATH names {feedback}')
    if not pll_figures:
        errors.append('EHXPLLL input has no frequency constraint')
        continue
    for name, value in pll_figures.items():
        within(name, value, f'EHXPLLL {name}')
    for output in ('CLKI', 'CLKOP', 'CLKOS', 'CLKOS2', 'CLKOS3'):
        net = pins.get(output)
        if net in clock and output != 'CLKI':
            within('output', clock[net], f'EHXPLLL {output}')
        stated = pll['attributes'].get(f'FREQUENCY_PIN_{output}')
        if net and stated is not None and abs(float(stated) - clock.get(net, 0.0)) > 0.005:
            errors.append(f'FREQUENCY_PIN_{output} {stated} MHz, {net} runs at {clock.get(net, 0.0):.3f} MHz')

    # the settings table names each divider and the figures that follow from them
    listed = set()
    for number, (name, value, result) in pll_rows:
        listed.add(name)
        if parameters.get(name) != value:
            errors.append(f'{plan_path.name}:{number}: {name} {value}, EHXPLLL has {parameters.get(name)}')
        for figure, stated in re.findall(r'(phase detector|VCO) at ([\d.]+) MHz', result):
            if abs(float(stated) - pll_figures[figure]) > 0.005:
                errors.append(f'{plan_path.name}:{number}: {figure} {stated} MHz, the settings give '
                              f'{pll_figures[figure]:.3f} MHz')
    needed = {'CLKI_DIV', 'CLKFB_DIV', 'FEEDBK_PATH'} | {f'{o}_DIV' for o in ('CLKOP', 'CLKOS', 'CLKOS2', 'CLKOS3')
                                                         if pins.get(o)}
    for name in sorted(needed - listed):
        errors.append(f'{plan_path.name}: EHXPLLL {name} is not in the settings table')

for number, (name, stated, *_) in clock_rows:
    m = re.fullmatch(r'([\d.]+) MHz', stated)
    if not m:
        errors.append(f'{plan_path.name}:{number}: {name} frequency {stated} not parsed')
    elif name not in clock:
        errors.append(f'{plan_path.name}:{number}: {name} is not driven by a constrained pin, the PLL or a divider')
    elif abs(float(m[1]) - clock[name]) > 0.005:
        errors.append(f'{plan_path.name}:{number}: {name} at {stated}, the rtl and constraints give {clock[name]:.3f} MHz')

# device and timing options of every place and route call
def code_of(text):
    # the script without its comments, line breaks kept
    out, quote, i = [], None, 0
    while i < len(text):
        c = text[i]
        if c == '\\' and quote != "'":
            out.append(text[i:i + 2])
            i += 2
            continue
        if quote:
            quote = None if c == quote else quote
        elif c in '"\'':
            quote = c
        elif c == '#' and (i == 0 or text[i - 1] in ' \t\n;&|('):
            i = text.find('\n', i)
            if i < 0:
                break
            continue
        out.append(c)
        i += 1
    return ''.join(out)


def command_from(code, start):
    # up to the end of the simple command, over continuation lines and through $(...)
    depth, quote, i = 0, None, start
    while i < len(code):
        c = code[i]
        if c == '\\' and quote != "'":
            i += 2
            continue
        if quote:
            quote = None if c == quote else quote
        elif c in '"\'':
            quote = c
        elif c == '(':
            depth += 1
        elif c == ')' and depth:
            depth -= 1
        elif c in '\n;|`)' or c == '&' and code[i - 1] not in '<>':
            break
        i += 1
    return code[start:i].replace('\\\n', ' ')


# every mention of the tool outside a comment is taken as a call, wherever it sits on its line
# (after timeout, time or assignments, inside $(...), in a condition), so a message naming the
# tool fails the check instead of hiding a call
calls = 0
routed_calls = 0
for script in sorted((root / 'syn').rglob('*.sh')):
    code = code_of(script.read_text())
    values = {}
    for m in re.finditer(r'(?<![\w$-])(\w+)\+?=(\([^)]*\)|"[^"]*"|\'[^\']*\'|[^\s;&|)]*)', code):
        values.setdefault(m[1], []).append(m[2].strip('()'))
    for m in re.finditer(r'(?<![\w.-])nextpnr-ecp5(?![\w.-])', code):
        calls += 1
        line = code.count('\n', 0, m.start()) + 1
        where = f'{script.relative_to(root / "syn")}:{line}'
        command = command_from(code, m.start())

        # variables of the same script, with every value of a name that is set more than once
        for _ in range(4):
            command = re.sub(r'\$\{?(\w+)(?:\[[@*]\])?\}?', lambda v: ' '.join(values.get(v[1], [v[0]])), command)
        options = ' '.join(command.replace('"', ' ').replace("'", ' ').split())

        errors += [f'{where}: nextpnr-ecp5 without {d}' for d in device if f' {d} ' not in options + ' ']
        errors += [f'{where}: nextpnr-ecp5 with {o}' for o in re.findall(r'--\S*allow\S*', options)]
        if '--out-of-context' not in options and ' --lpf syn/adp.lpf ' not in options + ' ':
            errors.append(f'{where}: nextpnr-ecp5 without --lpf syn/adp.lpf')
        if script == root / 'syn/pnr.sh' and '--pack-only' not in options:
            routed_calls += 1
if not routed_calls:
    errors.append('syn/pnr.sh: no nextpnr-ecp5 call that places and routes')

for e in errors:
    print('ERROR', e)
print(f'{len(ports)} ports, {len(clock_rows)} clocks, {len(pll_rows)} PLL settings, {calls} place and route calls '
      f'checked, {len(errors)} errors')
sys.exit(1 if errors or not ports else 0)
