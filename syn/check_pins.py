"""Checks the pin and bank plan against the constraints, the top level and the Trellis device database."""
import json
import os
import re
import sys
from pathlib import Path

DEVICE = 'LFE5U-85F'
PACKAGE = 'CABGA554'
VCCIO_OF = {'LVDS': '2.5 V', 'LVCMOS25': '2.5 V', 'LVCMOS33': '3.3 V'}
NONE = '\\-'
BORDER = re.compile(r'=+( +=+)*$')


def tables(path):
    """Every simple table of a reStructuredText file, as (header, rows, errors), each row (line number, cells)."""
    lines = Path(path).read_text().splitlines()
    found = []
    i = 0
    while i + 2 < len(lines):
        if not (BORDER.match(lines[i]) and BORDER.match(lines[i + 2]) and lines[i] == lines[i + 2]):
            i += 1
            continue
        spans = [m.span() for m in re.finditer(r'=+', lines[i])]
        header = [lines[i + 1][a:b].strip() for a, b in spans]
        rows, errors = [], []
        i += 3
        while i < len(lines) and not BORDER.match(lines[i]):
            line = lines[i]
            gaps = [line[b:a] for (_, b), (a, _) in zip(spans, spans[1:])]
            cells = [line[a:b].strip() for a, b in spans[:-1]] + [line[spans[-1][0]:].strip()]
            if any(gap.strip() for gap in gaps) or not all(cells):
                errors.append(f'{path}:{i + 1}: row does not fit the table columns: {line.strip()}')
            else:
                rows.append((i + 1, cells))
            i += 1
        found.append((header, rows, errors))
        i += 1
    return found


def table(found, header, path, errors):
    """The rows of the one table with these columns, its row errors added to errors."""
    matches = [(rows, problems) for head, rows, problems in found if head == header]
    if len(matches) != 1:
        raise SystemExit(f'ERROR {path}: {len(matches)} tables with columns {", ".join(header)}, expected 1')
    rows, problems = matches[0]
    errors += problems
    if not rows:
        raise SystemExit(f'ERROR {path}: the table with columns {", ".join(header)} is empty')
    return rows


def main():
    if len(sys.argv) != 4:
        raise SystemExit('usage: check_pins.py PLAN LPF TOP')
    plan_path, lpf_path, top_path = sys.argv[1:]
    database = Path(os.environ.get('TRELLIS_DB', '/usr/local/share/trellis/database'))
    errors = []

    # device database
    iodb = json.loads((database / 'ECP5' / DEVICE / 'iodb.json').read_text())
    package = iodb['packages'][PACKAGE]
    metadata = {(m['row'], m['col'], m['pio']): m for m in iodb['pio_metadata']}
    ball_of = {(p['row'], p['col'], p['pio']): ball for ball, p in package.items()}
    last_row = max(m['row'] for m in iodb['pio_metadata'])
    last_col = max(m['col'] for m in iodb['pio_metadata'])

    def side(pio):
        return 'left' if pio['col'] == 0 else 'right' if pio['col'] == last_col else \
            'top' if pio['row'] == 0 else 'bottom' if pio['row'] == last_row else None

    def pio_name(pio):
        index = pio['row'] if pio['col'] in (0, last_col) else pio['col']
        return f'P{side(pio)[0].upper()}{index}{pio["pio"]}'

    bank_sides = {}
    for m in iodb['pio_metadata']:
        bank_sides.setdefault(m['bank'], set()).add(side(m))

    # top level ports
    text = Path(top_path).read_text()
    header = text[text.index('('):text.index(');')]
    ports = {}
    declarations = re.findall(r'\b(?:input|output|inout)\b', header)
    found = re.findall(r'\b(input|output|inout)\s+wire\s*(?:\[(\d+):(\d+)\])?\s*(\w+)', header)
    if len(found) != len(declarations):
        errors.append(f'{top_path}: {len(declarations) - len(found)} port declarations not parsed')
    for direction, high, low, name in found:
        bits = [f'{name}[{i}]' for i in range(int(low), int(high) + 1)] if high else [name]
        for bit in bits:
            ports[bit] = {'input': 'in', 'output': 'out', 'inout': 'inout'}[direction]

    # constraints
    site, attributes, frequency, vccio = {}, {}, {}, {}
    for command in re.sub(r'#.*', '', Path(lpf_path).read_text()).split(';'):
        command = ' '.join(command.split())
        if m := re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', command):
            site[m[1]] = m[2]
        elif m := re.fullmatch(r'IOBUF PORT "([^"]+)"((?: \w+=\w+)+)', command):
            attributes[m[1]] = dict(a.split('=') for a in m[2].split())
        elif m := re.fullmatch(r'FREQUENCY PORT "([^"]+)" ([\d.]+) MHZ', command):
            frequency[m[1]] = m[2]
        elif m := re.fullmatch(r'BANK (\d+) VCCIO ([\d.]+) V', command):
            vccio[int(m[1])] = f'{float(m[2]):.1f} V'
        elif command:
            errors.append(f'{lpf_path}: constraint not parsed: {command}')

    # plan tables
    found_tables = tables(plan_path)
    assignment = table(found_tables, ['Port', 'Dir', 'Bank', 'P', 'N', 'PIO', 'Ball functions'], plan_path, errors)
    settings = table(found_tables, ['Port', 'Standard', 'Termination', 'Drive', 'Slew', 'Pull'], plan_path, errors)
    banks = table(found_tables, ['Bank', 'Side', 'VCCIO', 'Signals'], plan_path, errors)

    def keyed(rows, what):
        result = {}
        for number, cells in rows:
            if cells[0] in result:
                errors.append(f'{plan_path}:{number}: {cells[0]} appears twice in the {what} table')
            result[cells[0]] = (number, cells)
        return result

    assignment = keyed(assignment, 'pin assignment')
    settings = keyed(settings, 'I/O settings')
    banks = keyed(banks, 'bank')

    for port in sorted(set(ports) | set(assignment) | set(settings) | set(site) | set(attributes)):
        missing = [what for what, names in (('a top-level port', ports), ('in the pin assignment table', assignment),
                                            ('in the I/O settings table', settings), ('located', site),
                                            ('given an IOBUF', attributes)) if port not in names]
        if missing:
            errors.append(f'{port}: not {", not ".join(missing)}')

    # pins against the constraints and the database
    used = {}
    port_banks = {}
    for port in sorted(set(ports) & set(assignment) & set(settings) & set(site) & set(attributes)):
        number, (_, direction, bank, p_ball, n_ball, pio_text, functions) = assignment[port]
        _, (_, standard, termination, drive, slew, pull) = settings[port]
        where = f'{plan_path}:{number}: {port}'
        iobuf = dict(attributes[port])
        iotype = iobuf.pop('IO_TYPE', None)
        differential = standard == 'LVDS'

        if direction != ports[port]:
            errors.append(f'{where}: direction {direction}, top level {ports[port]}')
        if p_ball != site[port]:
            errors.append(f'{where}: ball {p_ball}, constraint {site[port]}')
        if p_ball not in package:
            errors.append(f'{where}: ball {p_ball} is not a {PACKAGE} ball')
            continue
        location = package[p_ball]
        pio = metadata[(location['row'], location['col'], location['pio'])]
        if bank != str(pio['bank']):
            errors.append(f'{where}: bank {bank}, database {pio["bank"]}')
        port_banks[port] = pio['bank']
        for ball in [p_ball, n_ball] if differential else [p_ball]:
            if ball in used:
                errors.append(f'{where}: ball {ball} is also used by {used[ball]}')
            used[ball] = port

        if standard != iotype:
            errors.append(f'{where}: standard {standard}, constraint IO_TYPE={iotype}')
        if standard not in VCCIO_OF:
            errors.append(f'{where}: standard {standard} is not one of {", ".join(VCCIO_OF)}')

        # pair and site functions
        names = [pio.get('function', 'none')]
        if differential:
            partner = {'A': 'B', 'C': 'D'}.get(location['pio'])
            if partner is None or side(pio) not in ('left', 'right'):
                errors.append(f'{where}: LVDS on {pio_name(pio)}, which is not the true side of a left or right pair')
                continue
            expected_pio = f'{pio_name(pio)}/{partner}'
            key = (location['row'], location['col'], partner)
            expected_n = ball_of.get(key, 'no ball')
            names.append(metadata[key].get('function', 'none'))
            if direction != 'in' and location['pio'] != 'A':
                errors.append(f'{where}: LVDS output on {expected_pio}, only A/B pairs have the true LVDS driver')
        else:
            expected_pio, expected_n = pio_name(pio), NONE
        if pio_text != expected_pio:
            errors.append(f'{where}: PIO {pio_text}, database {expected_pio}')
        if n_ball != expected_n:
            errors.append(f'{where}: N ball {n_ball}, database {expected_n}')
        if functions != ' / '.join(names):
            errors.append(f'{where}: ball functions {functions}, database {" / ".join(names)}')
        if port in frequency and not pio.get('function', '').startswith('PCLKT'):
            errors.append(f'{where}: clock input on {p_ball}, which is not a primary clock pin')

        # electrical settings, every one named in the constraints
        expected = {
            'Termination': '100 ohm' if differential and direction == 'in' else NONE,
            'Drive': f'{iobuf.pop("DRIVE")} mA' if 'DRIVE' in iobuf else NONE,
            'Slew': iobuf.pop('SLEWRATE').lower() if 'SLEWRATE' in iobuf else NONE,
            'Pull': iobuf.pop('PULLMODE', 'NONE' if differential else 'missing').lower(),
        }
        if differential and direction == 'in' and iobuf.pop('DIFFRESISTOR', None) != '100':
            errors.append(f'{where}: LVDS input without DIFFRESISTOR=100')
        for name, value in zip(expected, (termination, drive, slew, pull)):
            if value != expected[name]:
                errors.append(f'{where}: {name.lower()} {value}, constraints give {expected[name]}')
        if expected['Pull'] == 'missing':
            errors.append(f'{where}: no PULLMODE, so the pull would be the device default')
        if differential and expected['Pull'] != 'none':
            errors.append(f'{where}: LVDS with a pull')
        outputs = direction != 'in' and not differential
        if outputs and NONE in (expected['Drive'], expected['Slew']):
            errors.append(f'{where}: single-ended output without DRIVE and SLEWRATE')
        if not outputs and (expected['Drive'], expected['Slew']) != (NONE, NONE):
            errors.append(f'{where}: DRIVE or SLEWRATE on a port that drives no single-ended output')
        for name in iobuf:
            errors.append(f'{where}: constraint {name}={iobuf[name]} is not in the plan')

    # banks, one supply each
    for bank_text, (number, (_, side_text, supply, _)) in banks.items():
        where = f'{plan_path}:{number}: bank {bank_text}'
        if not bank_text.isdigit() or int(bank_text) not in bank_sides:
            errors.append(f'{where}: not a bank of {DEVICE}')
            continue
        bank = int(bank_text)
        if bank_sides[bank] != {side_text}:
            errors.append(f'{where}: side {side_text}, database {", ".join(sorted(bank_sides[bank]))}')
        members = sorted(p for p, b in port_banks.items() if b == bank)
        needed = {VCCIO_OF.get(settings[p][1][1]) for p in members}
        if members and supply == NONE:
            errors.append(f'{where}: carries {", ".join(members)} but has no VCCIO')
        if len(needed) > 1:
            errors.append(f'{where}: standards need VCCIO {", ".join(sorted(map(str, needed)))}')
        elif needed and supply not in needed:
            errors.append(f'{where}: VCCIO {supply}, its standards need {needed.pop()}')
        if vccio.get(bank, NONE) != supply:
            errors.append(f'{where}: VCCIO {supply}, constraint {vccio.get(bank, "none")}')
    for bank in sorted(set(bank_sides) - {int(b) for b in banks if b.isdigit()}):
        errors.append(f'bank {bank}: not in the bank table')
    for bank in sorted(set(vccio) - {int(b) for b in banks if b.isdigit()}):
        errors.append(f'bank {bank}: BANK constraint for a bank outside the bank table')

    for error in errors:
        print('ERROR', error)
    print(f'{len(ports)} ports and {len(banks)} banks checked against {lpf_path}, {top_path} and the '
          f'{DEVICE} {PACKAGE} database, {len(errors)} errors')
    return 1 if errors or not ports else 0


if __name__ == '__main__':
    sys.exit(main())
