#!/usr/bin/env python3
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description='file list of the bench around a gate-level netlist')
    parser.add_argument('--design', required=True, help='design description with the bench and macros')
    parser.add_argument('--repo', required=True, help='folder that its paths are relative to')
    parser.add_argument('--bench-top', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('files', nargs='+', help='cell models and netlist, placed after the bench')
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    bench = [os.path.join(args.repo, path) for path in design['bench']['files']]
    tops = [path for path in bench if os.path.basename(path) == args.bench_top + '.sv']
    if len(tops) != 1:
        sys.exit(f'{args.design}: no single {args.bench_top}.sv in the bench')

    # the bench's own SRAM models, which stand in for the macros
    models = os.path.join(os.path.dirname(tops[0]), 'models')
    macros = [os.path.join(models, 'vpe_sram_model.sv')]
    macros += [os.path.join(models, name + '.sv') for name in design['macros']]

    files = bench + macros + [os.path.abspath(path) for path in args.files]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        sys.exit(f'missing {", ".join(missing)}')
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(files) + '\n')


if __name__ == '__main__':
    main()
