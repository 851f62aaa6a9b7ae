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
    args = parser.parse_args()

    corners = dict(pair.split(':', 1) for pair in args.corners)
    entries = [
        ('evp_top.gds', 'layout', '-', '-', f'{args.top}/final/evp_top.gds'),
        ('evp_top.lef', 'abstract', '-', '-', f'{args.top}/views/evp_top.lef'),
        ('evp_top.v', 'netlist', '-', '-', f'{args.top}/final/evp_top.v'),
        ('evp_lane.gds', 'layout', '-', '-', f'{args.lane}/final/evp_lane.gds'),
        ('evp_lane.lef', 'abstract', '-', '-', f'{args.lane}/views/evp_lane.lef'),
        ('evp_lane.v', 'netlist', '-', '-', f'{args.lane}/final/evp_lane.v'),
    ]
    for short, full in corners.items():
        entries.append((f'evp_top_{short}.spef', 'parasitics', '-', full,
                        f'{args.top_signoff}/parasitics/{full}.spef'))
        entries.append((f'evp_lane_{short}.spef', 'parasitics', '-', full,
                        f'{args.lane_signoff}/parasitics/{full}.spef'))
        entries.append((f'evp_lane_{short}.lib', 'timing view', 'func', full,
                        f'{args.lane}/views/evp_lane_{short}.lib'))
    for mode in args.modes:
        entries.append((f'evp_top_{mode}.sdc', 'constraints', mode, 'all',
                        f'{args.views}/evp_top_{mode}.sdc (resolved)'))

    # A mode whose model equals the functional one at every corner is left out
    omitted = []
    for mode in args.modes:
        for short, full in corners.items():
            name = f'evp_top_{mode}_{short}.lib'
            if (args.folder / name).exists():
                entries.append((name, 'timing model', mode, full, f'{args.views}/{name}'))
            elif mode != 'func' and same_arcs(args.views, mode, short):
                omitted.append((name, f'arcs equal evp_top_func_{short}.lib'))
            else:
                sys.exit(f'handoff_manifest: {name} is missing and differs from the functional model')

    entries.append(('evp_top_taps.csv', 'tap map', '-', '-', f'{args.grid}/tap_map.csv'))
    for path in sorted((args.folder / 'reports').iterdir()):
        entries.append((f'reports/{path.name}', 'report', '-', '-', '-'))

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

    lines = [
        'Hand-off set of evp_top (Farnham-EVP, IHP SG13G2)',
        '',
        f'Commit      {commit}',
        f'Work tree   {"uncommitted changes in %d paths" % len(changes) if changes else "clean"}',
        '',
        'The parasitics are the sign-off extraction of each corner, which the flat timing read.',
        'Each lane instance (u_lane0 to u_lane3) takes evp_lane_CORNER.spef by read_spef -path.',
        '',
    ]
    layout = '{:<26} {:<13} {:<6} {:<16} {:>10}  {:<16}  {}'
    lines.append(layout.format('file', 'kind', 'mode', 'corner', 'bytes', 'sha256', 'source'))
    for name, kind, mode, corner, source in entries:
        path = args.folder / name
        lines.append(layout.format(name, kind, mode, corner, path.stat().st_size, digest(path)[:16], source))
    if omitted:
        lines += ['', 'Not delivered:']
        lines += [f'  {name:<26} {reason}' for name, reason in omitted]
    if changes:
        lines += ['', 'Uncommitted paths:']
        lines += [f'  {line}' for line in changes]

    (args.folder / 'MANIFEST.txt').write_text('\n'.join(lines) + '\n')
    print(f'handoff: {len(entries)} files, {len(omitted)} left out, commit {commit[:12]}'
          f'{" with uncommitted changes" if changes else ""}')


if __name__ == '__main__':
    main()
