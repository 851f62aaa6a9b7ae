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


def compare_run(run, tolerance, pessimism):
    mode, corner = run.parent.name, run.name
    faults = []
    rows = []
    sides = {}
    for side in ('flat', 'model'):
        path = run / f'{side}.tsv'
        if not path.is_file():
            return [f'{mode}/{corner}: no {side} slacks'], rows
        try:
            sides[side] = read_side(path)
        except ValueError:
            return [f'{mode}/{corner}: unread line in {path}'], rows
        if not sides[side]:
            return [f'{mode}/{corner}: no ports in {path}'], rows
    for key in sorted(set(sides['model']) - set(sides['flat'])):
        faults.append(f'{mode}/{corner}: {key[0]} {key[1]} is timed through the model only')
    for key, (direction, flat, clock) in sides['flat'].items():
        port, check = key
        model = sides['model'].get(key, (direction, 'none', '-'))[1]
        if flat == 'none' and model == 'none':
            rows.append((mode, corner, port, direction, check, clock, '-', '-', None))
            continue
        if 'none' in (flat, model):
            faults.append(f'{mode}/{corner}: {port} {check} is timed on one side only '
                          f'(flat {flat}, model {model})')
            rows.append((mode, corner, port, direction, check, clock, flat, model, None))
            continue
        difference = float(model) - float(flat)
        rows.append((mode, corner, port, direction, check, clock, flat, model, difference))
        # A model that reads worse than the netlists costs the chip margin
        # but hides nothing, so it is allowed more than one that reads better.
        if difference > tolerance + 1e-9 or -difference > pessimism + 1e-9:
            faults.append(f'{mode}/{corner}: {port} {check} slack {model} through the model, '
                          f'{flat} through the netlists')
    return faults, rows


def port_lines(rows):
    layout = '{:<6} {:<16} {:<18} {:<7} {:<6} {:<9} {:>8} {:>8} {:>8}'
    lines = [layout.format('mode', 'corner', 'port', 'dir', 'check', 'clock', 'flat', 'model', 'diff')]
    for row in rows:
        difference = '-' if row[8] is None else f'{row[8]:+.3f}'
        lines.append(layout.format(*row[:8], difference))
    return lines


def summary_lines(runs, rows):
    layout = '{:<6} {:<16} {:>6} {:>8} {:>8} {:>8}  {}'
    lines = [layout.format('mode', 'corner', 'slacks', 'better', 'worse', 'mean', 'furthest port')]
    for run in runs:
        mode, corner = run.parent.name, run.name
        timed = [row for row in rows if row[:2] == (mode, corner) and row[8] is not None]
        if not timed:
            lines.append(layout.format(mode, corner, 0, '-', '-', '-', '-'))
            continue
        differences = [row[8] for row in timed]
        furthest = max(timed, key=lambda row: abs(row[8]))
        lines.append(layout.format(mode, corner, len(timed), f'{max(0.0, max(differences)):+.3f}',
                                   f'{min(0.0, min(differences)):+.3f}',
                                   f'{sum(differences) / len(differences):+.4f}',
                                   f'{furthest[2]} {furthest[4]} {furthest[8]:+.3f}'))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', default='evp_top')
    parser.add_argument('--report', type=Path, required=True)
    parser.add_argument('--tolerance-ns', type=float, required=True,
                        help='largest slack by which a model may read better than the netlists')
    parser.add_argument('--pessimism-ns', type=float, required=True,
                        help='largest slack by which a model may read worse than the netlists')
    parser.add_argument('--summary', action='store_true',
                        help='one line a mode and corner, and every port in a table beside the report')
    parser.add_argument('runs', nargs='+', type=Path)
    args = parser.parse_args()

    faults = []
    rows = []
    for run in args.runs:
        found, timed = compare_run(run, args.tolerance_ns, args.pessimism_ns)
        faults += found
        rows += timed

    lines = [
        f'Timing models of {args.level} against the netlists',
        '',
        'Port slacks under the constraints of each mode with budgets counted from the clock ports,',
        'through the netlists and their parasitics (flat) and through the model of the mode',
        'and corner (model). A difference is the model\'s slack less the netlists\'.',
        f'Tolerance: {args.tolerance_ns} ns better, {args.pessimism_ns} ns worse through the model.',
        '',
    ]
    if args.summary:
        lines += summary_lines(args.runs, rows)
        table = args.report.with_suffix('.tsv')
        table.parent.mkdir(parents=True, exist_ok=True)
        table.write_text(''.join('\t'.join('-' if value is None else
                                           f'{value:+.3f}' if isinstance(value, float) else str(value)
                                           for value in row) + '\n' for row in rows))
        lines += ['', f'Every port: {table.name}']
    else:
        lines += port_lines(rows)
    if faults:
        lines += ['', 'Faults:'] + [f'  {fault}' for fault in faults[:40]]
        if len(faults) > 40:
            lines.append(f'  {len(faults) - 40} more')
    lines += ['', f'Result: {"FAIL" if faults else "PASS"}']
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    sys.exit(1 if faults else 0)


if __name__ == '__main__':
    main()
