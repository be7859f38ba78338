#!/usr/bin/env python3
"""A release's bench phases on the RTL of the release before: each listed fault must be seen, and nothing
else may fail.

usage: repair/expect_failures.py BINARY LOG_DIR FAILURES PERIOD_NS RUN...

FAILURES holds one line per fault, 'run: pattern', where pattern is an extended regular expression that a
BENCH ERROR line of that run must match. A run with listed faults must end in BENCH FAIL and show every one;
a run without must end in BENCH PASS. Exit 1 on any miss.
"""
import pathlib
import re
import subprocess
import sys


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    binary, log_dir, failures, period = sys.argv[1:5]
    runs = sys.argv[5:]
    expected = {}
    for number, line in enumerate(pathlib.Path(failures).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith('#'):
            continue
        run, separator, pattern = line.partition(':')
        if not separator or not pattern.strip():
            sys.exit(f"{failures}:{number}: not 'run: pattern': {line}")
        expected.setdefault(run.strip(), []).append(re.compile(pattern.strip()))

    names = {run.split(',')[0].removeprefix('test='): run for run in runs}
    unknown = sorted(set(expected) - set(names))
    if unknown:
        sys.exit(f"expect_failures: {failures} names runs that the bench lacks: {unknown}")

    misses = 0
    for name, run in names.items():
        arguments = ['+' + part for part in run.split(',')]
        log = pathlib.Path(log_dir) / f'{run}.log'
        with open(log, 'w') as out:
            subprocess.run([binary, *arguments, f'+period_ns={period}'], stdout=out, stderr=subprocess.STDOUT)
        lines = log.read_text(errors='replace').splitlines()
        last = next((line for line in reversed(lines) if not line.startswith('- ')), '')
        errors = [line for line in lines if 'BENCH ERROR' in line]
        if name not in expected:
            if last == 'BENCH PASS' and not errors:
                print(f'{run:28s} pass, as it must')
            else:
                print(f'{run:28s} MISS: fails on the earlier RTL: {errors[0] if errors else last}')
                misses += 1
            continue
        if not last.startswith('BENCH FAIL'):
            print(f'{run:28s} MISS: ends in {last!r}, not BENCH FAIL')
            misses += 1
        for pattern in expected[name]:
            found = next((line for line in errors if pattern.search(line)), None)
            if found:
                print(f'{run:28s} fails as expected: {found}')
            else:
                print(f'{run:28s} MISS: no BENCH ERROR line matches {pattern.pattern!r}')
                misses += 1
        unexplained = [line for line in errors if not any(p.search(line) for p in expected[name])]
        for line in unexplained[:3]:
            print(f'{run:28s} MISS: unexpected: {line}')
        misses += bool(unexplained)
    if misses:
        sys.exit(f'expect_failures: {misses} misses')
    print('expect_failures: every fault seen on the earlier RTL, every other run passes')


if __name__ == '__main__':
    main()
