#!/usr/bin/env python3
"""Writes the except list of an ECO's [frozen] table into its sign-off configuration.

The list names the cells that the patch removed (from the patch's removed list) and the new
registers and clock gates that join the clock tree (from the patch's added list, one pattern a
register group). It replaces the lines between the two marker comments in the configuration.
"""
import argparse
import fnmatch
import re
import sys

BEGIN = '# except: begin (written by scripts/eco_frozen.py from the patch\'s lists)'
END = '# except: end'


def group_pattern(name, register):
    """A register's group as a glob, its indices and the mapper's suffix left open; a clock gate
    by its own name, each bracket as '*' (sign-off's patterns take '*' alone)."""
    base = name.split('$')[0].replace('\\', '')
    if re.search(r'\[\d+\]$', base):
        return re.sub(r'\[\d+\]', '*', base[:base.rindex('[')]) + '*'
    # A register keeps the mapper's suffix ($_DFFE_PP_) in the layout's names
    return re.sub(r'[\[\]]', '*', base) + ('*' if register else '')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--removed', required=True, help="the patch's removed cells: NAME MASTER a line")
    parser.add_argument('--added', required=True, help="the patch's added cells: NAME MASTER a line")
    parser.add_argument('--config', required=True, help='sign-off configuration to update')
    args = parser.parse_args()

    removed = []
    with open(args.removed) as listing:
        for line in listing:
            if line.strip():
                removed.append(line.split()[0])
    sinks = set()
    with open(args.added) as listing:
        for line in listing:
            words = line.split()
            if len(words) != 2:
                continue
            name, master = words
            if master.startswith(('SDF', 'DFF', 'ICG')) and not name.startswith('eco1_'):
                sinks.add(group_pattern(name, not master.startswith('ICG')))
    # Clock gates added in a group (one a timer) share one pattern; a lone one keeps its index
    groups = {}
    for pattern in sinks:
        groups.setdefault(re.sub(r'\*\d+\*', '*', pattern), set()).add(pattern)
    sinks = {group if len(members) > 1 else next(iter(members)) for group, members in groups.items()}
    # A pattern that another already covers would match no change of its own
    sinks = {pattern for pattern in sinks
             if not any(other != pattern and fnmatch.fnmatchcase(pattern.replace('*', '0'), other)
                        for other in sinks)}
    if not removed or not sinks:
        sys.exit('eco_frozen: empty removed or added list')

    lines = [BEGIN, 'except = [']
    lines.append('    # clock_tree: the registers and clock gates that the patch adds')
    lines += [f'    "{pattern}",' for pattern in sorted(sinks)]
    lines.append('    # placement: the swept gates and the removed quantum toggle')
    lines += [f'    "{name}",' for name in removed]
    lines += [']', END]

    text = open(args.config).read()
    start = text.find(BEGIN)
    stop = text.find(END)
    if start < 0 or stop < start:
        sys.exit(f'eco_frozen: no marker lines in {args.config}')
    text = text[:start] + '\n'.join(lines) + text[stop + len(END):]
    with open(args.config, 'w') as config:
        config.write(text)
    print(f'eco_frozen: {len(sinks)} register groups, {len(removed)} removed cells')


if __name__ == '__main__':
    main()
