#!/usr/bin/env python3
"""Compares two layouts' endpoint slacks (files of scripts/endpoint_slacks.tcl).

Prints the worst slack of each, how many endpoints lost slack by more than --step, and names
every endpoint that lost more than --step and ends under --under, worst first; endpoints that
only the second layout has are counted and their worst named. Exits 1 on an unreadable line
or an empty file.
"""
import argparse
import sys


def read(path):
    slacks = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if len(words) != 2:
                sys.exit(f'slack_compare: {path}:{number}: not "PIN SLACK": {line.strip()}')
            try:
                slacks[words[0]] = float(words[1])
            except ValueError:
                sys.exit(f'slack_compare: {path}:{number}: no number in: {line.strip()}')
    if not slacks:
        sys.exit(f'slack_compare: {path} is empty')
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--step', type=float, default=0.5, help='ps lost that counts as worse')
    parser.add_argument('--under', type=float, default=50.0, help='name worse endpoints under this slack (ps)')
    args = parser.parse_args()
    before = read(args.before)
    after = read(args.after)

    print(f'worst slack: before {min(before.values()):+.2f} ps, after {min(after.values()):+.2f} ps')
    common = sorted(set(before) & set(after))
    worse = [(after[pin], before[pin], pin) for pin in common if after[pin] < before[pin] - args.step]
    better = [pin for pin in common if after[pin] > before[pin] + args.step]
    print(f'endpoints in both: {len(common)}; worse by over {args.step} ps: {len(worse)}; '
          f'better by over {args.step} ps: {len(better)}')
    gone = set(before) - set(after)
    new = sorted((after[pin], pin) for pin in set(after) - set(before))
    print(f'endpoints only before: {len(gone)}; only after: {len(new)}'
          + (f', worst {new[0][0]:+.2f} ps at {new[0][1]}' if new else ''))
    named = sorted(item for item in worse if item[0] < args.under)
    print(f'worse by over {args.step} ps and under {args.under:+.1f} ps after: {len(named)}')
    for slack_after, slack_before, pin in named:
        print(f'  {pin}  {slack_before:+.2f} -> {slack_after:+.2f} ps')


if __name__ == '__main__':
    main()
