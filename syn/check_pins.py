import json, re, sys
lpf_path, top_path = sys.argv[1], sys.argv[2]
db = json.load(open('/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json'))
pkg = db['packages']['CABGA554']
meta = {(m['row'], m['col'], m['pio']): m for m in db['pio_metadata']}

text = open(top_path).read()
header = text[text.index('('):text.index(');')]
ports = {}
for m in re.finditer(r'(input|output|inout)\s+wire\s*(\[(\d+):(\d+)\])?\s*(\w+)', header):
    d, w, hi, lo, name = m.groups()
    if w:
        for i in range(int(lo), int(hi) + 1): ports[f'{name}[{i}]'] = d
    else:
        ports[name] = d

site, iotype = {}, {}
for cmd in open(lpf_path).read().split(';'):
    cmd = re.sub(r'#.*', '', cmd).strip()
    m = re.match(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', cmd)
    if m: site[m.group(1)] = m.group(2)
    m = re.match(r'IOBUF PORT "([^"]+)" (.*)', cmd)
    if m:
        t = re.search(r'IO_TYPE=(\w+)', m.group(2))
        if t: iotype[m.group(1)] = t.group(1)

plan = {'rx': (6, 'LVDS'), 'tx': (3, 'LVDS'), 'ref': (1, 'LVCMOS33'), 'qspi': (1, 'LVCMOS33'),
        'rst': (1, 'LVCMOS33'), 'irq': (1, 'LVCMOS33')}
errors = []
used = {}
for port, d in sorted(ports.items()):
    if port not in site: errors.append(f'{port}: no LOCATE'); continue
    if port not in iotype: errors.append(f'{port}: no IO_TYPE'); continue
    ball = site[port]
    if ball not in pkg: errors.append(f'{port}: ball {ball} not in CABGA554'); continue
    loc = pkg[ball]
    m = meta[(loc['row'], loc['col'], loc['pio'])]
    if ball in used: errors.append(f'{port}: ball {ball} also used by {used[ball]}')
    used[ball] = port
    bank, std = plan[port.split('_')[0]]
    if m['bank'] != bank: errors.append(f'{port}: bank {m["bank"]}, plan {bank}')
    if iotype[port] != std: errors.append(f'{port}: {iotype[port]}, plan {std}')
    if std == 'LVDS' and d == 'output' and loc['pio'] != 'A': errors.append(f'{port}: LVDS output on PIO {loc["pio"]}, needs A')
    if std == 'LVDS' and loc['pio'] not in 'AC': errors.append(f'{port}: LVDS P side on PIO {loc["pio"]}')
    if port in ('rx_clk_p', 'ref_clk') and not m.get('function', '').startswith('PCLKT'):
        errors.append(f'{port}: {ball} is not a PCLK pin')
    # the N side of a pair must be free
    if std == 'LVDS':
        partner = {'A': 'B', 'C': 'D'}[loc['pio']]
        nball = [b for b, l in pkg.items() if l['row'] == loc['row'] and l['col'] == loc['col'] and l['pio'] == partner]
        for b in nball:
            if b in site.values(): errors.append(f'{port}: N side {b} is used')
for e in errors: print('ERROR', e)
print(f'{len(ports)} ports checked, {len(errors)} errors')
sys.exit(1 if errors or not ports else 0)
