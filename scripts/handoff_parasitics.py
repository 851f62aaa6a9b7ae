#!/usr/bin/env python3
# ==============================================================================
# handoff_parasitics.py
# Net totals of two extractions compared by corner
# ==============================================================================

import argparse
import sys
from pathlib import Path

CAP_UNITS = {'PF': 1e3, 'FF': 1.0}
RES_UNITS = {'OHM': 1.0, 'KOHM': 1e3}


class SpefError(Exception):
    pass


def read_spef(path):
    """Total capacitance (fF) and resistance (ohm) of every net, by name."""
    names = {}
    nets = {}
    cap_scale = res_scale = None
    section = None
    net = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith('//'):
                continue
            head = words[0]
            if head == '*C_UNIT':
                cap_scale = float(words[1]) * CAP_UNITS[words[2].upper()]
            elif head == '*R_UNIT':
                res_scale = float(words[1]) * RES_UNITS[words[2].upper()]
            elif head == '*NAME_MAP':
                section = 'names'
            elif head == '*D_NET':
                if cap_scale is None or res_scale is None:
                    raise SpefError(f'{path}:{number}: a net before the units')
                net = names.get(words[1], words[1])
                if net in nets:
                    raise SpefError(f'{path}:{number}: {net} given twice')
                nets[net] = [float(words[2]) * cap_scale, 0.0]
                section = None
            elif head in ('*CONN', '*CAP', '*RES'):
                section = head
            elif head == '*END':
                net = None
                section = None
            elif section == 'names' and head[1:].isdigit():
                names[head] = words[1]
            elif section == '*RES':
                if net is None or len(words) != 4:
                    raise SpefError(f'{path}:{number}: unread resistor line')
                nets[net][1] += float(words[3]) * res_scale
            elif head[:1] == '*' and head[1:2].isalpha():
                section = None
    if not nets:
        raise SpefError(f'{path}: no nets')
    return nets


def compare(flow, signoff, relative, absolute_ff, absolute_ohm):
    faults = []
    for name in sorted(set(signoff) - set(flow)):
        faults.append(f'{name}: in the sign-off parasitics only')
    for name in sorted(set(flow) - set(signoff)):
        faults.append(f'{name}: in the flow parasitics only')
    worst = {'cap': (0.0, '-'), 'res': (0.0, '-')}
    totals = [0.0, 0.0, 0.0, 0.0]
    for name in sorted(set(flow) & set(signoff)):
        (flow_cap, flow_res), (signoff_cap, signoff_res) = flow[name], signoff[name]
        totals[0] += flow_cap
        totals[1] += signoff_cap
        totals[2] += flow_res
        totals[3] += signoff_res
        for kind, ours, theirs, floor, unit in (('cap', flow_cap, signoff_cap, absolute_ff, 'fF'),
                                                ('res', flow_res, signoff_res, absolute_ohm, 'ohm')):
            difference = ours - theirs
            if abs(difference) > abs(worst[kind][0]):
                worst[kind] = (difference, name)
            if abs(difference) > max(relative * abs(theirs), floor) + 1e-12:
                faults.append(f'{name}: {kind} {ours:.4f} {unit} against {theirs:.4f} {unit}')
    return faults, (len(set(flow) & set(signoff)), totals, worst)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--report', type=Path, required=True)
    parser.add_argument('--relative', type=float, required=True,
                        help='largest difference of a net as a share of the sign-off value')
    parser.add_argument('--floor-ff', type=float, required=True,
                        help='difference in fF that a small net may always have')
    parser.add_argument('--floor-ohm', type=float, required=True,
                        help='difference in ohm that a short net may always have')
    parser.add_argument('pairs', nargs='+', help='CORNER=FLOW_SPEF,SIGNOFF_SPEF')
    args = parser.parse_args()

    layout = '{:<18} {:>7} {:>12} {:>12} {:>9} {:>12} {:>12} {:>9} {:>9} {:>9}'
    lines = [
        'Lane parasitics of the flow against the sign-off parasitics',
        '',
        'Total capacitance and resistance of each net, by name.',
        f'Tolerance: {args.relative:g} of the sign-off value, or {args.floor_ff:g} fF and {args.floor_ohm:g} ohm.',
        '',
        layout.format('corner', 'nets', 'flow fF', 'sign-off fF', 'cap', 'flow ohm', 'sign-off ohm', 'res',
                      'worst fF', 'worst ohm'),
    ]
    faults = []
    for pair in args.pairs:
        corner, files = pair.split('=', 1)
        flow_path, signoff_path = files.split(',')
        try:
            flow = read_spef(flow_path)
            signoff = read_spef(signoff_path)
        except (OSError, SpefError, ValueError, KeyError, IndexError) as error:
            faults.append(f'{corner}: {error}')
            continue
        found, (count, totals, worst) = compare(flow, signoff, args.relative, args.floor_ff, args.floor_ohm)
        faults += [f'{corner}: {fault}' for fault in found[:20]]
        if len(found) > 20:
            faults.append(f'{corner}: {len(found) - 20} more nets differ')
        cap_share = totals[0] / totals[1] - 1 if totals[1] else float('nan')
        res_share = totals[2] / totals[3] - 1 if totals[3] else float('nan')
        lines.append(layout.format(corner, count, f'{totals[0]:.1f}', f'{totals[1]:.1f}', f'{cap_share:+.4%}',
                                   f'{totals[2]:.0f}', f'{totals[3]:.0f}', f'{res_share:+.4%}',
                                   f'{worst["cap"][0]:+.4f}', f'{worst["res"][0]:+.3f}'))
    if faults:
        lines += ['', 'Faults:'] + [f'  {fault}' for fault in faults]
    lines += ['', f'Result: {"FAIL" if faults else "PASS"}']
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    sys.exit(1 if faults else 0)


if __name__ == '__main__':
    main()
