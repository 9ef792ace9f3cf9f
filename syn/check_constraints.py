import re, sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent
clock_plan = {'ref_clk': 30.72, 'rx_clk_p': 245.76}
vccio_of = {'LVDS': '2.5', 'LVCMOS25': '2.5', 'LVCMOS33': '3.3'}
device = ['--85k', '--package CABGA554', '--speed 8']
errors = []

# pin table of the interface manual
plan = {}
row = re.compile(r'(\w+(?:\[\d+\])?)\s+(in|out|inout)\s+(\d)\s+([A-Z]+\d+)\s+(?:[A-Z]+\d+\s+)?\S+\s+(LVDS|LVCMOS\d+)\b')
for line in (root / 'doc/interface.rst').read_text().splitlines():
    m = row.match(line)
    if m:
        plan[m[1]] = (m[2], m[3], m[4], m[5])
if not plan:
    sys.exit('ERROR no pin table in doc/interface.rst')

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
        vccio[m[1]] = m[2]
    elif command:
        errors.append(f'unknown constraint: {command}')

# ports against the pin table
for port in sorted(ports | set(site) | set(attributes)):
    if port not in ports:
        errors.append(f'{port}: constrained but not a port of adp_top')
        continue
    if port not in plan:
        errors.append(f'{port}: not in the pin table')
        continue
    direction, bank, ball, standard = plan[port]
    iotype = attributes.get(port, {}).get('IO_TYPE')
    if site.get(port) != ball:
        errors.append(f'{port}: site {site.get(port)}, pin table {ball}')
    if iotype != standard:
        errors.append(f'{port}: IO_TYPE {iotype}, pin table {standard}')
    if standard == 'LVDS' and direction == 'in' and attributes[port].get('DIFFRESISTOR') != '100':
        errors.append(f'{port}: LVDS input without DIFFRESISTOR=100')
    if vccio.get(bank) != vccio_of[standard]:
        errors.append(f'{port}: bank {bank} VCCIO {vccio.get(bank)}, {standard} needs {vccio_of[standard]}')

# clock plan
for port in sorted(set(frequency) | set(clock_plan)):
    if frequency.get(port) != clock_plan.get(port):
        errors.append(f'{port}: FREQUENCY {frequency.get(port)} MHz, clock plan {clock_plan.get(port)} MHz')

# device and timing options of every place and route call
calls = 0
for script in sorted((root / 'syn').glob('*.sh')):
    lines = script.read_text().replace('\\\n', ' ').splitlines()
    arrays = dict(m.groups() for line in lines if (m := re.match(r'\s*(\w+)=\((.*)\)\s*$', line)))
    for command in lines:
        if not re.match(r'\s*nextpnr-ecp5\b', command):
            continue
        calls += 1
        command = re.sub(r'"?\$\{(\w+)\[@\]\}"?', lambda m: arrays.get(m[1], m[0]), command)
        options = ' '.join(command.split())
        errors += [f'{script.name}: nextpnr-ecp5 without {d}' for d in device if f' {d} ' not in options + ' ']
        errors += [f'{script.name}: nextpnr-ecp5 with {o}' for o in re.findall(r'--\S*allow\S*', options)]
        if '--out-of-context' not in options and ' --lpf syn/adp.lpf ' not in options + ' ':
            errors.append(f'{script.name}: nextpnr-ecp5 without --lpf syn/adp.lpf')
if not calls:
    errors.append('no nextpnr-ecp5 call in syn/*.sh')

for e in errors:
    print('ERROR', e)
print(f'{len(ports)} ports, {len(frequency)} clocks, {calls} place and route calls checked, {len(errors)} errors')
sys.exit(1 if errors or not ports else 0)
