#!/usr/bin/env python3
# Start of the ECO against release 1.2

import csv
import io
import json
import subprocess
import sys

FIGURES = ['cell_area_um2', 'wire_length_um', 'setup_slack_ns', 'hold_slack_ns']
CONFIGURATIONS = {'1p0ghz': 'runoff', '1p1ghz': 'runoff_1p1ghz'}


def main():
    if len(sys.argv) < 3:
        sys.exit('usage: start_check.py COMMIT GRADE:REPORT...')
    commit = sys.argv[1]

    # Read the release's recorded figures through git
    recorded = subprocess.run(['git', 'show', f'{commit}:runs/signoff.csv'], check=True,
                              capture_output=True, text=True).stdout
    release = {}
    for row in csv.DictReader(io.StringIO(recorded)):
        release[(row['name'], row['figure'])] = float(row['value'])

    # Compare each grade's run of the start with them
    failures = 0
    for argument in sys.argv[2:]:
        grade, path = argument.split(':', 1)
        name = CONFIGURATIONS[grade]
        with open(path) as handle:
            figures = json.load(handle)['figures']
        for figure in FIGURES:
            if (name, figure) not in release:
                print(f'start check: {grade} {figure}: not recorded in release 1.2')
                failures += 1
                continue
            if figure not in figures:
                print(f'start check: {grade} {figure}: not in the run of the start')
                failures += 1
                continue
            expected = release[(name, figure)]
            measured = figures[figure]
            # the record keeps six significant digits
            equal = f'{measured:g}' == f'{expected:g}'
            print(f'start check: {grade} {figure} {measured:g} against {expected:g}: {"equal" if equal else "DIFFERS"}')
            failures += not equal
    if failures:
        sys.exit(f'start check: FAIL, {failures} figures differ or are missing')
    print('start check: PASS, the start equals release 1.2')


if __name__ == '__main__':
    main()
