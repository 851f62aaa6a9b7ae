#!/usr/bin/env python3
# ==============================================================================
# model_compare.py
# Port slacks of the timing models against the netlists
# ==============================================================================

import argparse
import sys
from pathlib import Path


def read_side(path):
    slacks = {}
    for line in path.read_text().splitlines():
        port, direction, check, slack, clock = line.split('\t')
        slacks[port, check] = (direction, slack, clock)
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--report', type=Path, required=True)
    parser.add_argument('--tolerance-ns', type=float, required=True,
                        help='largest slack by which a model may read better than the netlists')
    parser.add_argument('--pessimism-ns', type=float, required=True,
                        help='largest slack by which a model may read worse than the netlists')
    parser.add_argument('runs', nargs='+', type=Path)
    args = parser.parse_args()

    faults = []
    rows = []
    for run in args.runs:
        mode, corner = run.parent.name, run.name
        sides = {}
        for side in ('flat', 'model'):
            path = run / f'{side}.tsv'
            if not path.is_file():
                faults.append(f'{mode}/{corner}: no {side} slacks')
                break
            sides[side] = read_side(path)
        if len(sides) < 2:
            continue
        for key, (direction, flat, clock) in sides['flat'].items():
            port, check = key
            model = sides['model'].get(key, (direction, 'none', '-'))[1]
            if flat == 'none' and model == 'none':
                rows.append((mode, corner, port, direction, check, clock, '-', '-', '-'))
                continue
            if 'none' in (flat, model):
                faults.append(f'{mode}/{corner}: {port} {check} is timed on one side only '
                              f'(flat {flat}, model {model})')
                rows.append((mode, corner, port, direction, check, clock, flat, model, '-'))
                continue
            difference = float(model) - float(flat)
            rows.append((mode, corner, port, direction, check, clock, flat, model, f'{difference:+.3f}'))
            # A model that reads worse than the netlists costs the chip margin
            # but hides nothing, so it is allowed more than one that reads better.
            if difference > args.tolerance_ns + 1e-9 or -difference > args.pessimism_ns + 1e-9:
                faults.append(f'{mode}/{corner}: {port} {check} slack {model} through the model, '
                              f'{flat} through the netlists')

    layout = '{:<6} {:<16} {:<12} {:<7} {:<6} {:<9} {:>8} {:>8} {:>8}'
    lines = [
        'Timing models of evp_top against the netlists',
        '',
        'Port slacks under the hand-off constraints with budgets counted from the clock ports,',
        'through the netlists with sign-off parasitics (flat) and through the mode\'s model (model).',
        f'Tolerance: {args.tolerance_ns} ns better, {args.pessimism_ns} ns worse through the model.',
        '',
        layout.format('mode', 'corner', 'port', 'dir', 'check', 'clock', 'flat', 'model', 'diff'),
    ]
    lines += [layout.format(*row) for row in rows]
    if faults:
        lines += ['', 'Faults:'] + [f'  {fault}' for fault in faults]
    lines += ['', f'Result: {"FAIL" if faults else "PASS"}']
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    sys.exit(1 if faults else 0)


if __name__ == '__main__':
    main()
