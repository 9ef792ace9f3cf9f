import argparse, csv, functools, importlib.util, random, re, subprocess, sys
from pathlib import Path

root = Path(__file__).resolve().parents[2]
table_path = Path(__file__).with_name('table.csv')
columns = ['row', 'file', 'line', 'operator', 'site', 'original', 'mutated', 'check']
seed = 20240


tables = {'doc/crossings.csv': 'crossings', 'doc/pins.rst': 'plan'}

# files that only named operators draw from, so a draw without them sees the files it saw before
hold_design = 'tests/cases/sta/sta_shell_top.sv'
floorplan_script = 'syn/floorplan.py'
named_only = {hold_design, floorplan_script}


def is_design(path, named=False):
    if named and path in named_only:
        return True
    if path.startswith('rtl/') and path.endswith('.sv'):
        return path != 'rtl/adp_tables_pkg.sv'
    return path == 'syn/adp.lpf' or path in tables or re.fullmatch(r'syn/[^/]+\.sh', path) is not None


def kind(path):
    if path in tables:
        return tables[path]
    if path == floorplan_script:
        return 'floorplan'
    return 'rtl' if path.endswith('.sv') else 'lpf' if path.endswith('.lpf') else 'flow'


@functools.cache
def load(name, path):
    spec = importlib.util.spec_from_file_location(name, root / path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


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


def reset_drop(code):
    # a constant assigned to a register that the four-state run takes for control state
    control = load('xcheck', 'tb/xcheck/check.py').RULE
    value = r"'[01]|\d+'[bdh][0-9a-fA-F_]+|\d+|[A-Z][A-Z0-9_]*"
    sites = []
    for m in re.finditer(rf"([A-Za-z_][\w.]*(?:\[[^\]]*\])*)\s*<=\s*(?:{value})\s*;", code):
        leaf = re.sub(r'\[[^\]]*\]', '', m[1]).rsplit('.', 1)[-1]
        if control.search(leaf):
            sites.append((m.start(), m.end(), ';'))
    return sites


def clock_gate(code):
    # the clock passes through a LUT and reaches its registers later than the ungated clock
    sites = []
    for m in re.finditer(r'@\(\s*posedge\s+(\w+)\s+or\s+(posedge|negedge)\s+(\w+)\s*\)', code):
        enable = f'!{m[3]}' if m[2] == 'posedge' else m[3]
        sites.append((m.start(1), m.end(1), f'({m[1]} & {enable})'))
    return sites


def sync_logic(code):
    # an AND of two source bits ahead of the first synchronizer flop, which can pulse when both change
    sites = []
    for m in re.finditer(r'\badp_sync\b.*\.d\(\s*(\w+)\[(\d+)\]\s*\)', code):
        if int(m[2]) > 0:
            sites.append((m.start(1), m.end(2) + 1, f'{m[1]}[{m[2]}] & {m[1]}[{int(m[2]) - 1}]'))
    return sites


def reset_branches(lines):
    """Indices of the lines inside the branch of an if on a reset signal."""
    text = '\n'.join(line.split('//', 1)[0] for line in lines)
    resets = set(re.findall(r'\bor\s+(?:posedge|negedge)\s+(\w+)', text))
    inside = set()
    for i, line in enumerate(lines):
        code = line.split('//', 1)[0]
        m = re.search(r'\bif\s*\(\s*!?\s*(\w+)\s*\)', code)
        if not m or not (m[1] in resets or re.search(r'(^|_)rst(_n)?$', m[1])):
            continue
        rest = code[m.end():]
        if not re.match(r'\s*begin\b', rest):
            inside.add(i if rest.strip() else i + 1)
            continue
        depth = 0
        for j in range(i, len(lines)):
            part = rest if j == i else lines[j].split('//', 1)[0]
            inside.add(j)
            for token in re.findall(r'\b(?:begin|end)\b', part):
                depth += 1 if token == 'begin' else -1
                if depth == 0:
                    break
            if depth == 0:
                break
    return inside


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


# crossing table operators

def crossing_fields(code):
    if '"' in code or code.startswith('From,'):
        return None
    spans, start = [], 0
    for field in code.split(','):
        spans.append((start, start + len(field)))
        start += len(field) + 1
    return spans if len(spans) == 8 else None


def row_drop(code):
    return [(0, len(code), '')] if crossing_fields(code) else []


def swap_clocks(code):
    spans = crossing_fields(code)
    if not spans:
        return []
    (a, b), (c, d) = spans[0], spans[1]
    return [(a, d, f'{code[c:d]},{code[a:b]}')] if code[a:b] != code[c:d] else []


def swap_ends(code):
    spans = crossing_fields(code)
    if not spans:
        return []
    (a, b), (c, d) = spans[4], spans[5]
    return [(a, d, f'{code[c:d]},{code[a:b]}')] if code[a:b] != code[c:d] else []


# floorplan operators

def unit_drop(code):
    m = re.fullmatch(r'\s*"\w+": \(\(\d+, \d+, \d+, \d+\), \(((?:"\w+",? ?)+)\)\),', code.rstrip())
    if not m:
        return []
    units = re.findall(r'"\w+"', m[1])
    sites = []
    for unit in units:
        rest = [u for u in units if u != unit]
        sites.append((m.start(1), m.end(1), ', '.join(rest) + (',' if len(rest) == 1 else '')))
    return sites


def pin_drop(code):
    if not re.fullmatch(r'\s*(?:PIN_REGIONS = \()?(?:\("[^"]*", "\w+"\)(?:, |,$|\)$))+', code.rstrip()):
        return []
    sites = []
    for m in re.finditer(r'\("[^"]*", "\w+"\)', code):
        after = re.match(r', ?', code[m.end():])
        before = re.search(r', $', code[:m.start()])
        if after:
            sites.append((m.start(), m.end() + after.end(), ''))
        elif before:
            sites.append((before.start(), m.end(), ''))
    return sites


# pin plan operators

def in_column(code, start, end, text):
    # the spaces after a value absorb a longer one, so the table columns stay in place
    gap = len(code[end:]) - len(code[end:].lstrip(' '))
    if end + gap < len(code) and len(text) < end - start + gap:
        return start, end + gap, text.ljust(end - start + gap)
    return start, end, text


def plan_ball(code):
    m = re.match(r'\S+ +(?:in|out|inout) +\d+ +([A-Z]+)(\d+)\b', code)
    return [in_column(code, m.start(1), m.end(2), f'{m[1]}{int(m[2]) + 1}')] if m else []


def plan_standard(code):
    other = {'LVDS': 'LVCMOS25', 'LVCMOS25': 'LVCMOS33', 'LVCMOS33': 'LVCMOS25'}
    m = re.match(r'\S+ +(LVDS|LVCMOS25|LVCMOS33) ', code)
    return [in_column(code, m.start(1), m.end(1), other[m[1]])] if m else []


def plan_pull(code):
    m = re.match(r'\S+ +(?:LVDS|LVCMOS\d\d) .* (up|down|none)$', code)
    return [(m.start(1), m.end(1), {'up': 'down', 'down': 'up', 'none': 'up'}[m[1]])] if m else []


operators = {
    'rtl': [arith, compare, constant, slice_bit, ternary, condition, and_or],
    'lpf': [io_type, locate, frequency, bank_voltage, termination],
    'flow': [device, allow_fail, drop_lpf],
}

# added after the first draws, and drawn only when named, so a draw without them picks as before
extra = {
    'rtl': [reset_drop, clock_gate, sync_logic],
    'floorplan': [unit_drop, pin_drop],
    'crossings': [row_drop, swap_clocks, swap_ends],
    'plan': [plan_ball, plan_standard, plan_pull],
}
by_name = {f.__name__: f for group in [*operators.values(), *extra.values()] for f in group}
kind_of = {f.__name__: name for name, group in [*operators.items(), *extra.items()] for f in group}


def code_part(path, line):
    comment = {'rtl': '//', 'lpf': '#', 'flow': '#', 'floorplan': '#'}.get(kind(path))
    return line.split(comment, 1)[0] if comment else line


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


def check_for(path, operator=None, line=None):
    """The check that must catch the fault, or None when no check in CI sees that line."""
    if kind(path) == 'crossings':
        shell = load('shell_table', 'tests/sta/shell_table.py')
        row = next(csv.reader([line])) if line else []
        present = len(row) == 8 and shell.in_shell(dict(zip(shell.COLUMNS, row)), shell.shell_names(root))
        return 'python3 -m pytest -q tests/sta/test_shell_crossings.py::test_shell_crossings_pass' if present else None
    if kind(path) == 'plan':
        return 'python3 syn/check_pins.py doc/pins.rst syn/adp.lpf rtl/adp_top.sv'
    if kind(path) == 'floorplan':
        return 'python3 -m pytest -q tests/sta/test_shell_floorplan.py::test_shell_floorplan_pass'
    if path == hold_design and operator == 'sync_logic':
        return 'python3 -m pytest -q tests/sta/test_shell_crossings.py::test_shell_crossings_pass'
    if path == hold_design or operator in ('clock_gate', 'sync_logic'):
        # only the routed shell-only design meets the hold and crossing checks in CI
        hold = path == hold_design and operator == 'clock_gate'
        return 'python3 -m pytest -q tests/sta/test_hold.py::test_routed_shell_meets_hold' if hold else None
    if operator == 'reset_drop':
        return 'tb/xcheck/run.sh 4'
    if kind(path) != 'rtl':
        return 'python3 syn/check_constraints.py'
    units = {
        'link': ['adp_link_rx', 'adp_link_tx', 'adp_afifo', 'adp_sync', 'adp_reset_sync'],
        'order': ['adp_order', 'adp_report_buffer', 'adp_sequence_queue'],
        'result': ['adp_result', 'adp_result_buffer', 'adp_ramp_gen', 'adp_weight_gen'],
        'engine': ['rtl/engine/'],
        'transforms': ['rtl/transform/'],
        'bus': ['rtl/bus/'],
        'health': ['adp_link_health'],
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
    parser = argparse.ArgumentParser(description='appends drawn rows to the planted-fault table')
    parser.add_argument('count', type=int)
    parser.add_argument('scope', nargs='*', default=[''], help='path prefixes to draw lines from')
    parser.add_argument('--operator', action='append', choices=sorted(by_name),
                        help='draw only with these operators, the only way to use those added later')
    args = parser.parse_args()
    count, scope = args.count, args.scope
    rows = read_table()
    # lines are drawn from the last commit, never from work in progress
    git = lambda *args: subprocess.run(['git', *args], cwd=root, capture_output=True, text=True, check=True).stdout
    tracked = git('ls-tree', '-r', '--name-only', 'HEAD').split()
    files = [p for p in tracked if is_design(p, bool(args.operator)) and any(p.startswith(s) for s in scope)]
    taken = {(r['file'], normal(r['original'])) for r in rows}

    # lines with a site, unique in their file and not drawn before
    candidates = []
    for path in files:
        lines = git('show', f'HEAD:{path}').splitlines()
        seen = [normal(line) for line in lines]
        if args.operator:
            named = [name for name in args.operator if kind_of[name] == kind(path)]
        else:
            named = [op.__name__ for op in operators.get(kind(path), [])]
        in_reset = reset_branches(lines) if 'reset_drop' in named else set()
        for number, line in enumerate(lines, 1):
            if seen.count(normal(line)) > 1 or (path, normal(line)) in taken:
                continue
            usable = [name for name in named if sites(path, line, name)
                      and (name != 'reset_drop' or number - 1 in in_reset)
                      and (not args.operator or check_for(path, name, line))]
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
                    'check': check_for(path, operator, line)})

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
