import csv, random, re, subprocess, sys
from pathlib import Path

root = Path(__file__).resolve().parents[2]
table_path = Path(__file__).with_name('table.csv')
columns = ['row', 'file', 'line', 'operator', 'site', 'original', 'mutated', 'check']
seed = 20240


def is_design(path):
    if path.startswith('rtl/') and path.endswith('.sv'):
        return path != 'rtl/adp_tables_pkg.sv'
    return path == 'syn/adp.lpf' or re.fullmatch(r'syn/[^/]+\.sh', path) is not None


def kind(path):
    return 'rtl' if path.endswith('.sv') else 'lpf' if path.endswith('.lpf') else 'flow'


# rtl operators

def outside_ranges(code, sites):
    # a changed declaration width would only fail the build
    ranges = [m.span() for m in re.finditer(r'\[[^\[\]]*:[^\[\]]*\]', code)]
    return [s for s in sites if not any(a < s[0] < b for a, b in ranges)]


def arith(code):
    found = [(m.start(), m.end(), '-' if m[0] == '+' else '+') for m in re.finditer(r'(?<=\s)[+-](?=\s)', code)]
    return outside_ranges(code, found)


def compare(code):
    inverse = {'==': '!=', '!=': '==', '<': '>=', '>': '<=', '>=': '<'}
    found = [(m.start(), m.end(), inverse[m[0]]) for m in re.finditer(r'==|!=|(?<=\s)(?:>=|<|>)(?=\s)', code)]
    return outside_ranges(code, found)


def constant(code):
    sites = []
    for m in re.finditer(r"\b(\d+)'([bdh])([0-9a-fA-F_]+)\b", code):
        width, base = int(m[1]), {'b': 2, 'd': 10, 'h': 16}[m[2]]
        value = (int(m[3].replace('_', ''), base) + 1) % (1 << width)
        digits = {'b': f'{value:b}', 'd': f'{value}', 'h': f'{value:x}'}[m[2]].zfill(len(m[3].replace('_', '')))
        sites.append((m.start(), m.end(), f"{width}'{m[2]}{digits}"))
    for m in re.finditer(r"(?<![\w'.\[:$`#])\d+(?![\w'.:\]])", code):
        sites.append((m.start(), m.end(), str(int(m[0]) + 1)))
    return outside_ranges(code, sorted(sites))


def right_side(code):
    m = re.search(r'(?<![=!<>])=(?!=)|<=', code)
    return m.end() if m else len(code)


def slice_bit(code):
    sites = []
    for m in re.finditer(r'(\w+)\[([^\[\]:]+):([^\[\]:]+)\]', code):
        high, low = m[2].strip(), m[3].strip()
        if m.start() < right_side(code) or high[-1] in '+-' or high == low:
            continue
        top = str(int(high) - 1) if high.isdigit() else f'{high} - 1'
        sites.append((m.start(), m.end(), f"{{1'b0, {m[1]}[{top}:{low}]}}"))
    return sites


def scan(code, start, stops):
    depth = 0
    for i in range(start, len(code)):
        c = code[i]
        if depth == 0 and c in stops and not (c == ':' and '::' in code[i - 1:i + 2]):
            return i
        if c in '([{':
            depth += 1
        elif c in ')]}':
            if depth == 0:
                return i if ')' in stops else None
            depth -= 1
    return None


def ternary(code):
    sites = []
    for m in re.finditer(r'\?', code):
        colon = scan(code, m.end(), ':')
        end = scan(code, colon + 1, ';,)') if colon is not None else None
        if end is None:
            continue
        first, second = code[m.end():colon].strip(), code[colon + 1:end].strip()
        sites.append((m.end(), end, f' {second} : {first}'))
    return sites


def condition(code):
    sites = []
    for m in re.finditer(r'\bif\s*\(', code):
        end = scan(code, m.end(), ')')
        if end is not None and code[end] == ')':
            sites.append((m.end(), end, f'!({code[m.end():end]})'))
    return sites


def and_or(code):
    swap = {'&&': '||', '||': '&&', '&': '|', '|': '&'}
    found = [(m.start(), m.end(), swap[m[0]]) for m in re.finditer(r'&&|\|\||(?<=\s)[&|](?=\s)', code)]
    return outside_ranges(code, found)


# constraint operators

def io_type(code):
    other = {'LVDS': 'LVCMOS25', 'LVCMOS25': 'LVCMOS33'}
    return [(m.start(1), m.end(1), other.get(m[1], 'LVCMOS25')) for m in re.finditer(r'IO_TYPE=(\w+)', code)]


def locate(code):
    return [(m.start(2), m.end(2), str(int(m[2]) + 1)) for m in re.finditer(r'SITE "([A-Z]+)(\d+)"', code)]


def frequency(code):
    return [(m.start(1), m.end(1), f'{float(m[1]) / 2:g}') for m in re.finditer(r'FREQUENCY PORT "[^"]+" ([\d.]+)', code)]


def bank_voltage(code):
    return [(m.start(1), m.end(1), '3.3' if m[1] == '2.5' else '2.5') for m in re.finditer(r'VCCIO ([\d.]+)', code)]


def termination(code):
    return [(m.start(), m.end(), '') for m in re.finditer(r' DIFFRESISTOR=\d+', code)]


# flow operators

def device(code):
    other = {'--speed 8': '--speed 6', '--85k': '--45k', '--package CABGA554': '--package CABGA381'}
    return [(m.start(), m.end(), other[m[0]]) for m in re.finditer(r'--speed 8|--85k\b|--package CABGA554', code)]


def allow_fail(code):
    return [(m.end(), m.end(), ' --timing-allow-fail') for m in re.finditer(r'\bnextpnr-ecp5\b', code)]


def drop_lpf(code):
    return [(m.start(), m.end(), '') for m in re.finditer(r' --lpf \S+', code)]


operators = {
    'rtl': [arith, compare, constant, slice_bit, ternary, condition, and_or],
    'lpf': [io_type, locate, frequency, bank_voltage, termination],
    'flow': [device, allow_fail, drop_lpf],
}
by_name = {f.__name__: f for group in operators.values() for f in group}


def code_part(path, line):
    comment = '//' if kind(path) == 'rtl' else '#'
    return line.split(comment, 1)[0]


def sites(path, line, operator):
    code = code_part(path, line)
    if kind(path) == 'rtl' and (re.search(r'\$(display|write|info|warning|error|fatal|finish|stop)\b|^\s*`|\bassert\b', code) or not code.strip()):
        return []
    return by_name[operator](code)


def mutate(path, line, operator, site):
    found = sites(path, line, operator)
    if site >= len(found):
        return None
    start, end, text = found[site]
    return line[:start] + text + line[end:]


def normal(line):
    return ' '.join(line.split())


def check_for(path):
    if kind(path) != 'rtl':
        return 'python3 syn/check_constraints.py'
    units = {
        'link': ['adp_link_rx', 'adp_link_tx', 'adp_afifo', 'adp_sync', 'adp_reset_sync'],
        'order': ['adp_order', 'adp_report_buffer', 'adp_sequence_queue'],
        'result': ['adp_result', 'adp_result_buffer', 'adp_ramp_gen', 'adp_weight_gen'],
        'engine': ['rtl/engine/'],
        'transforms': ['rtl/transform/'],
        'bus': ['rtl/bus/'],
    }
    for unit, members in units.items():
        if Path(path).stem in members or any(path.startswith(m) for m in members):
            return f'tb/run.sh unit {unit} 4 48'
    return 'tb/run.sh top smoke 4 48'


def read_table(path=table_path):
    if not path.exists():
        return []
    with open(path, newline='') as f:
        return list(csv.DictReader(f))


def main():
    count = int(sys.argv[1])
    scope = sys.argv[2:] or ['']
    rows = read_table()
    # lines are drawn from the last commit, never from work in progress
    git = lambda *args: subprocess.run(['git', *args], cwd=root, capture_output=True, text=True, check=True).stdout
    tracked = git('ls-tree', '-r', '--name-only', 'HEAD').split()
    files = [p for p in tracked if is_design(p) and any(p.startswith(s) for s in scope)]
    taken = {(r['file'], normal(r['original'])) for r in rows}

    # lines with a site, unique in their file and not drawn before
    candidates = []
    for path in files:
        lines = git('show', f'HEAD:{path}').splitlines()
        seen = [normal(line) for line in lines]
        for number, line in enumerate(lines, 1):
            if seen.count(normal(line)) > 1 or (path, normal(line)) in taken:
                continue
            usable = [op.__name__ for op in operators[kind(path)] if sites(path, line, op.__name__)]
            if usable:
                candidates.append((path, number, line, usable))
    if len(candidates) < count:
        sys.exit(f'draw: only {len(candidates)} candidate lines in {" ".join(scope)}')

    # the seed moves on with the table, so a later draw adds new rows
    rng = random.Random(seed * 1000 + len(rows))
    new = []
    for path, number, line, usable in rng.sample(candidates, count):
        operator = rng.choice(usable)
        site = rng.randrange(len(sites(path, line, operator)))
        new.append({'row': len(rows) + len(new) + 1, 'file': path, 'line': number, 'operator': operator,
                    'site': site, 'original': line, 'mutated': mutate(path, line, operator, site),
                    'check': check_for(path)})

    fresh = not table_path.exists()
    with open(table_path, 'a', newline='') as f:
        writer = csv.DictWriter(f, columns, lineterminator='\n')
        if fresh:
            writer.writeheader()
        writer.writerows(new)
    for r in new:
        print(f"row {r['row']}: {r['file']}:{r['line']} {r['operator']}")
        print(f"  - {r['original'].strip()}")
        print(f"  + {r['mutated'].strip()}")


if __name__ == '__main__':
    main()
