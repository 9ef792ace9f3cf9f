import json, os, re, sys
from pathlib import Path

from check_pins import VCCIO_OF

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

# clock plan
clock_plan = {'ref_clk': 30.72, 'rx_clk_p': 245.76}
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
