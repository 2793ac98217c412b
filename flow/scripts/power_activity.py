#!/usr/bin/env python3
import argparse
import re
import sys

import power_saif


def main():
    parser = argparse.ArgumentParser(description='check a workload simulation and its activity file')
    parser.add_argument('--log', required=True)
    parser.add_argument('--saif', required=True)
    parser.add_argument('--scope', required=True)
    parser.add_argument('--clock', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    with open(args.log) as handle:
        log = handle.read()
    if 'BENCH PASS' not in log or 'BENCH FAIL' in log:
        sys.exit(f'{args.log}: the workload did not pass')
    cycles = re.search(r'(\d+) core cycles', log)
    if not cycles:
        sys.exit(f'{args.log}: no count of core cycles')
    cycles = int(cycles.group(1))

    try:
        text, tree = power_saif.read(args.saif)
        duration = int(power_saif.header(tree)['DURATION'][0])
        nets, pins = power_saif.scope_activity(power_saif.find_scope(tree, args.scope))
    except (OSError, ValueError, power_saif.SaifError) as error:
        sys.exit(f'{args.saif}: {error}')
    if args.clock not in nets:
        sys.exit(f'{args.saif}: no net {args.clock} in {args.scope}')

    # the dump must span the whole workload, two clock transitions a cycle
    transitions = nets[args.clock]['TC']
    if abs(transitions - 2 * cycles) > 2:
        sys.exit(f'{args.saif}: {args.clock} toggles {transitions} times, the bench counted {cycles} cycles')

    unknown = sum(1 for values in nets.values() if values.get('TX', 0) > duration // 100)
    print(f'workload passed, {cycles} {args.clock} cycles, {duration} time units')
    print(f'{len(nets)} nets and {len(pins)} instances in {args.scope}, {unknown} nets unknown for over 1% of the run')

    # the timer matches no instance whose name keeps an escaped dot or dollar sign
    with open(args.out, 'w') as handle:
        handle.write(re.sub(r'\\([.$])', r'\1', text))


if __name__ == '__main__':
    main()
