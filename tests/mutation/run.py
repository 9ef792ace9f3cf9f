import csv, difflib, os, re, shlex, shutil, signal, subprocess, sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from draw import is_design, kind, mutate, normal, read_table, root, table_path

work = root / 'build' / 'mutation'
time_limit = int(os.environ.get('MUTATION_TIME_LIMIT', 300))
jobs = int(os.environ.get('MUTATION_JOBS', 2))

# the copies share the routed shell-only design of the unchanged sources
environment = dict(os.environ, ADP_STA_CACHE=str(root / 'build' / 'sta-cache'))


def copy_tree(files, dest):
    shutil.rmtree(dest, ignore_errors=True)
    for path in files:
        target = dest / path
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(root / path, target)


def run_check(command, where):
    log = where / ('check-' + re.sub(r'\W+', '-', command).strip('-') + '.log')
    try:
        process = subprocess.Popen(shlex.split(command), cwd=where, stdout=subprocess.PIPE, env=environment,
                                   stderr=subprocess.STDOUT, text=True, start_new_session=True)
    except OSError as error:
        log.write_text(f'{error}\n')
        return 'error', str(error)

    # the benches leave compilers behind unless the whole group is stopped
    try:
        output, _ = process.communicate(timeout=time_limit)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        log.write_text(f'timed out after {time_limit} s\n')
        return 'timeout', ''
    log.write_text(output)
    if process.returncode == 0:
        return 'passed', output
    if re.search(r'\b(tb: FAIL build of|xcheck: FAIL build NH=|sta: FAIL build of)', output):
        return 'no build', output
    return 'failed', output


def find_line(dest, row, files):
    # the recorded file first, then every design file of the same kind
    original = normal(row['original'])
    places = [row['file']] + [p for p in files if p != row['file'] and kind(p) == kind(row['file'])]
    for path in places:
        if (dest / path).exists():
            lines = [normal(line) for line in (dest / path).read_text().splitlines()]
            matches = [i for i, line in enumerate(lines) if line == original]
            if matches:
                return path, min(matches, key=lambda i: abs(i + 1 - int(row['line'])))

    # a lightly rewritten line is accepted when it is the only close one
    close = []
    for path in places:
        if (dest / path).exists():
            for index, line in enumerate((dest / path).read_text().splitlines()):
                if difflib.SequenceMatcher(None, original, normal(line)).ratio() >= 0.85:
                    close.append((path, index))
    return close[0] if len(close) == 1 else None


def main():
    table = Path(sys.argv[1]).resolve() if len(sys.argv) > 1 else table_path
    rows = read_table(table)
    equivalent_path = table.with_name('equivalent.csv')
    equivalent = {}
    if equivalent_path.exists():
        with open(equivalent_path, newline='') as f:
            equivalent = {r['row']: r['reason'] for r in csv.DictReader(f)}
    listed = subprocess.run(['git', 'ls-files', '--cached', '--others', '--exclude-standard'],
                            cwd=root, capture_output=True, text=True, check=True).stdout.split()
    files = [p for p in listed if (root / p).is_file()]
    design = [p for p in files if is_design(p, named=True)]
    active = [r for r in rows if r['row'] not in equivalent]
    passed = failed = 0

    # every check must pass on the unchanged design before it can catch anything
    base = work / 'base'
    copy_tree(files, base)
    commands = sorted({r['check'] for r in active})
    with ThreadPoolExecutor(jobs) as pool:
        baseline = dict(zip(commands, (result for result, _ in pool.map(lambda c: run_check(c, base), commands))))
    for command in commands:
        print(f'base      {baseline[command]:<9} {command}', flush=True)

    def plant(row):
        dest = work / f"row{row['row']}"
        copy_tree(files, dest)
        found = find_line(dest, row, design)
        status = 'line lost'
        if found:
            path, index = found
            lines = (dest / path).read_text().splitlines(keepends=True)
            line = lines[index].rstrip('\n')
            mutated = mutate(path, line, row['operator'], int(row['site']))
            if mutated is None:
                status = 'no site'
            elif mutated == line:
                status = 'unchanged'
            else:
                lines[index] = mutated + '\n'
                (dest / path).write_text(''.join(lines))
                if (dest / path).read_bytes() == (root / path).read_bytes():
                    status = 'unchanged'
                elif baseline[row['check']] != 'passed':
                    status = 'base fails'
                else:
                    result, _ = run_check(row['check'], dest)
                    status = {'failed': 'caught', 'passed': 'missed'}.get(result, result)
        return status, found

    with ThreadPoolExecutor(jobs) as pool:
        results = [None if row['row'] in equivalent else pool.submit(plant, row) for row in rows]
        for row, result in zip(rows, results):
            label = f"{row['row']:>4} {row['operator']:<13}"
            if result is None:
                print(f"{label} equivalent  {row['file']}: {equivalent[row['row']]}", flush=True)
                continue
            status, found = result.result()
            where = f'{found[0]}:{found[1] + 1}' if found else row['file']
            print(f"{label} {status:<11} {where} ({row['check']})", flush=True)
            if status == 'caught':
                passed += 1
            else:
                failed += 1

    outside = [r for r in active if kind(r['file']) in ('lpf', 'flow')]
    if len(active) < 3 or not outside:
        print(f'mutation: {len(active)} rows, {len(outside)} in constraints or flow settings, '
              'need three with one in constraints or flow settings')
        failed += 1
    print(f'{passed} passed, {failed} failed')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
