#!/usr/bin/env python3
"""A copy of design.json in which one bench run gets another seed."""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--design', type=pathlib.Path, required=True)
    parser.add_argument('--run', required=True, help='plusargs of the run, as design.json lists them')
    parser.add_argument('--seed', type=int, required=True)
    parser.add_argument('--output', type=pathlib.Path, required=True)
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    runs = design.get('bench', {}).get('plusargs') or []
    if runs.count(args.run) != 1:
        sys.exit(f'{args.design}: the run "{args.run}" is listed {runs.count(args.run)} times, expected once')
    if '+seed=' in args.run:
        sys.exit(f'the run "{args.run}" already has a seed')
    runs[runs.index(args.run)] = f'{args.run} +seed={args.seed}'
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(json.dumps(design, indent=2) + '\n')
    print(f'{args.output}: "{args.run}" runs with +seed={args.seed}')


if __name__ == '__main__':
    main()
