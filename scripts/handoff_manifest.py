#!/usr/bin/env python3
# ==============================================================================
# handoff_manifest.py
# Manifest of the hand-off folder
# ==============================================================================

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            hasher.update(block)
    return hasher.hexdigest()


def git(*words):
    return subprocess.run(['git', *words], capture_output=True, text=True, check=True).stdout


def same_arcs(views, mode, corner):
    """The mode's model equals the functional one once the library names agree."""
    text = (views / f'evp_top_{mode}_{corner}.lib').read_text()
    reference = (views / f'evp_top_func_{corner}.lib').read_text()
    return text.replace(f'evp_top_{mode}_', 'evp_top_func_') == reference


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--folder', type=Path, required=True)
    parser.add_argument('--views', type=Path, required=True)
    parser.add_argument('--modes', nargs='+', required=True)
    parser.add_argument('--corners', nargs='+', required=True, help='SHORT:FULL corner names')
    parser.add_argument('--top', required=True)
    parser.add_argument('--lane', required=True)
    parser.add_argument('--top-signoff', required=True)
    parser.add_argument('--lane-signoff', required=True)
    parser.add_argument('--grid', required=True)
    parser.add_argument('--fill-top', help='filled top folder: the set of the filled block')
    parser.add_argument('--fill-lane', help='filled lane folder')
    parser.add_argument('--setup-views', type=Path, help='top models from the grounded-fill parasitics')
    parser.add_argument('--lane-views', help='lane views from both sets of parasitics')
    parser.add_argument('--spare-maps', nargs='*', default=[], help='NAME=SOURCE of each spare-cell map')
    parser.add_argument('--sources', nargs='*', default=[], help='REPORT=SOURCE for files under reports/')
    parser.add_argument('--final-defs', nargs='*', default=[], help='NAME=SOURCE of each level\'s final DEF')
    parser.add_argument('--release', help='release named in the title')
    parser.add_argument('--notes', nargs='*', default=[], help='lines added to the description')
    args = parser.parse_args()

    corners = dict(pair.split(':', 1) for pair in args.corners)
    filled = args.fill_top is not None
    if filled and not (args.fill_lane and args.setup_views and args.lane_views):
        sys.exit('handoff_manifest: --fill-top needs --fill-lane, --setup-views and --lane-views')
    top_gds = f'{args.fill_top}/evp_top.gds' if filled else f'{args.top}/final/evp_top.gds'
    lane_gds = f'{args.fill_lane}/evp_lane.gds' if filled else f'{args.lane}/final/evp_lane.gds'
    entries = [
        ('evp_top.gds', 'layout', '-', '-', top_gds),
        ('evp_top.lef', 'abstract', '-', '-', f'{args.top}/views/evp_top.lef'),
        ('evp_top.v', 'netlist', '-', '-', f'{args.top}/final/evp_top.v'),
        ('evp_lane.gds', 'layout', '-', '-', lane_gds),
        ('evp_lane.lef', 'abstract', '-', '-', f'{args.lane}/views/evp_lane.lef'),
        ('evp_lane.v', 'netlist', '-', '-', f'{args.lane}/final/evp_lane.v'),
    ]
    for short, full in corners.items():
        if not filled:
            entries.append((f'evp_top_{short}.spef', 'parasitics', '-', full,
                            f'{args.top_signoff}/parasitics/{full}.spef'))
            entries.append((f'evp_lane_{short}.spef', 'parasitics', '-', full,
                            f'{args.lane_signoff}/parasitics/{full}.spef'))
            entries.append((f'evp_lane_{short}.lib', 'timing view', 'func', full,
                            f'{args.lane}/views/evp_lane_{short}.lib'))
            continue
        for level, signoff, fill in (('top', args.top_signoff, args.fill_top),
                                     ('lane', args.lane_signoff, args.fill_lane)):
            entries.append((f'evp_{level}_{short}_no_fill.spef', 'parasitics', '-', full,
                            f'{signoff}/parasitics/{full}.spef'))
            entries.append((f'evp_{level}_{short}_grounded_fill.spef', 'parasitics', '-', full,
                            f'{fill}/parasitics/{full}.spef'))
        for check in ('setup', 'hold'):
            entries.append((f'evp_lane_{short}_{check}.lib', f'{check} view', 'func', full,
                            f'{args.lane_views}/evp_lane_{short}_{check}.lib'))
    constraints = [('', args.views, '')]
    if filled:
        constraints = [('_setup', args.setup_views, ' with grounded fill'), ('_hold', args.views, ' without fill')]
    for suffix, views, parasitics in constraints:
        for mode in args.modes:
            for short, full in corners.items():
                entries.append((f'evp_top_{mode}_{short}{suffix}.sdc', 'constraints', mode, full,
                                f'{views}/evp_top_{mode}_{short}.sdc (resolved at {full}{parasitics})'))

    # A mode whose model equals the functional one at every corner is left out
    models = [('', 'timing model', args.views)]
    if filled:
        models = [('_setup', 'setup model', args.setup_views), ('_hold', 'hold model', args.views)]
    omitted = []
    for suffix, kind, views in models:
        for mode in args.modes:
            for short, full in corners.items():
                name = f'evp_top_{mode}_{short}{suffix}.lib'
                if (args.folder / name).exists():
                    entries.append((name, kind, mode, full, f'{views}/evp_top_{mode}_{short}.lib'))
                elif mode != 'func' and same_arcs(views, mode, short):
                    omitted.append((name, f'arcs equal evp_top_func_{short}{suffix}.lib'))
                else:
                    sys.exit(f'handoff_manifest: {name} is missing and differs from the functional model')

    entries.append(('evp_top_taps.csv', 'tap map', '-', '-', f'{args.grid}/tap_map.csv'))
    for pair in args.spare_maps:
        name, source = pair.split('=', 1)
        entries.append((name, 'spare map', '-', '-', source))
    finals = [pair.split('=', 1) for pair in args.final_defs]
    for name, source in finals:
        entries.append((name, 'final DEF', '-', '-', source))
    if filled and not args.spare_maps:
        omitted.append(('spare-cell maps', 'none named (SPARE_MAP)'))
    sources = dict(pair.split('=', 1) for pair in args.sources)
    for path in sorted((args.folder / 'reports').iterdir()):
        entries.append((f'reports/{path.name}', 'report', '-', '-', sources.get(path.name, '-')))

    listed = {entry[0] for entry in entries}
    unlisted = sorted(str(path.relative_to(args.folder)) for path in args.folder.rglob('*')
                      if path.is_file() and path.name != 'MANIFEST.txt'
                      and str(path.relative_to(args.folder)) not in listed)
    if unlisted:
        sys.exit(f'handoff_manifest: files without an entry: {", ".join(unlisted)}')
    missing = [entry[0] for entry in entries if not (args.folder / entry[0]).is_file()]
    if missing:
        sys.exit(f'handoff_manifest: files missing: {", ".join(missing)}')

    commit = git('rev-parse', 'HEAD').strip()
    changes = [line for line in git('status', '--porcelain', '--untracked-files=normal').splitlines() if line]

    release = f', release {args.release}' if args.release else ''
    lines = [
        f'Hand-off set of evp_top{", filled" if filled else ""}{release} (Farnham-EVP, IHP SG13G2)',
        '',
        f'Commit      {commit}',
        f'Work tree   {"uncommitted changes in %d paths" % len(changes) if changes else "clean"}',
        '',
    ]
    if filled:
        lines += [
            'Both GDS hold the metal and Activ fill. The parasitics come twice by corner: CORNER_no_fill',
            'is the sign-off extraction, which reads no fill, and CORNER_grounded_fill the same extraction',
            'of the DEF with the metal fill as one grounded net. Setup constraints, views and models',
            '(_setup) are written from the grounded-fill parasitics and hold constraints, views and',
            'models (_hold) from those without fill, each model library named after its file.',
            'Each lane instance (u_lane0 to u_lane3) takes evp_lane_CORNER_*.spef by read_spef -path.',
            '',
        ]
    else:
        lines += [
            'The parasitics are the sign-off extraction of each corner, which the flat timing read.',
            'Each lane instance (u_lane0 to u_lane3) takes evp_lane_CORNER.spef by read_spef -path.',
            '',
        ]
    if args.notes:
        lines[-1:-1] = args.notes
    if finals:
        lines[-1:-1] = [
            f'{" and ".join(name for name, _ in finals)} are the final routed DEF of each level, without fill.',
            'Their full SHA-256 sums follow the list of files.',
        ]
    width = max(26, *(len(entry[0]) for entry in entries))
    layout = '{:<%d} {:<13} {:<6} {:<16} {:>10}  {:<16}  {}' % width
    lines.append(layout.format('file', 'kind', 'mode', 'corner', 'bytes', 'sha256', 'source'))
    sums = {}
    for name, kind, mode, corner, source in entries:
        path = args.folder / name
        sums[name] = digest(path)
        lines.append(layout.format(name, kind, mode, corner, path.stat().st_size, sums[name][:16], source))
    if finals:
        lines += ['', 'SHA-256 of the final DEFs:']
        lines += [f'  {sums[name]}  {name}' for name, _ in finals]
    if omitted:
        lines += ['', 'Not delivered:']
        lines += [f'  {name:<{width}} {reason}' for name, reason in omitted]
    if changes:
        lines += ['', 'Uncommitted paths:']
        lines += [f'  {line}' for line in changes]

    (args.folder / 'MANIFEST.txt').write_text('\n'.join(lines) + '\n')
    print(f'handoff: {len(entries)} files, {len(omitted)} left out, commit {commit[:12]}'
          f'{" with uncommitted changes" if changes else ""}')


if __name__ == '__main__':
    main()
