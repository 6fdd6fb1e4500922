"""Holds the fast grade's core period, given once in the Makefile, to the copies that sign-off reads.

With --cases, every bench run of the design description and the power workload of the configuration
must read that case folder, because a run without +cases falls back to ECO 2's cases, drawn at 693 ps.
"""
import os
import argparse
import json
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--period-ps', type=int, required=True)
    parser.add_argument('--config', required=True)
    parser.add_argument('--limits', required=True)
    parser.add_argument('--design', required=True)
    parser.add_argument('--cases', help='the case folder that every bench run must read')
    args = parser.parse_args()

    found = []
    with open(args.config, 'rb') as handle:
        config = tomllib.load(handle)
    modes = config.get('mode', [])
    if not modes:
        sys.exit(f'period-check: FAIL no [[mode]] in {args.config}')
    for mode in modes:
        value = mode.get('vars', {}).get('BZURA_CORE_PERIOD_PS')
        if value is None:
            sys.exit(f"period-check: FAIL mode {mode.get('name')} of {args.config} sets no BZURA_CORE_PERIOD_PS")
        found.append((f"{args.config} mode {mode['name']}", int(value)))

    with open(args.limits, 'rb') as handle:
        limits = tomllib.load(handle)
    clocks = [clock for clock in limits.get('timing', {}).get('clock', []) if clock.get('name') == 'clk']
    if not clocks:
        sys.exit(f'period-check: FAIL no clk entry in {args.limits}')
    for clock in clocks:
        found.append((f'{args.limits} clk', round(clock['period_ns'] * 1000)))

    with open(args.design) as handle:
        design = json.load(handle)
    for clock in design['clocks']:
        if clock['port'] == 'clk':
            found.append((f'{args.design} clk period', round(clock['period_ns'] * 1000)))
            found.append((f'{args.design} clk target', round(clock['target_ns'] * 1000)))

    wrong = [(where, value) for where, value in found if value != args.period_ps]
    for where, value in found:
        print(f"period-check: {'ok  ' if value == args.period_ps else 'MISS'} {where}: {value} ps")
    if wrong:
        print(f'period-check: FAIL {len(wrong)} of {len(found)} differ from FAST_PERIOD_PS = {args.period_ps} ps')
        return 1

    # CASE FOLDER
    if args.cases:
        misses = []
        bench = design['bench']
        if bench.get('data') != [args.cases]:
            misses.append(f"{args.design} bench data is {bench.get('data')}, not [{args.cases}]")
        plusarg = f'+cases={args.cases}'
        for entry in bench.get('plusargs', []):
            if plusarg not in entry.split():
                misses.append(f'{args.design} run "{entry}" has no {plusarg}')
        if not bench.get('plusargs'):
            misses.append(f'{args.design} lists no bench run')
        workload = config.get('power', {}).get('workload', '')
        if f'cases={os.path.basename(args.cases)}' not in workload.replace(' +', ',').split(','):
            misses.append(f'{args.config} power workload "{workload}" is not a run on {args.cases}')
        for miss in misses:
            print(f'period-check: MISS {miss}')
        if misses:
            print(f'period-check: FAIL {len(misses)} bench entries do not read {args.cases}')
            return 1
        print(f"period-check: ok   {len(bench['plusargs'])} bench runs and the power workload read {args.cases}")
    print(f'period-check: PASS {len(found)} copies equal FAST_PERIOD_PS = {args.period_ps} ps')
    return 0


if __name__ == '__main__':
    sys.exit(main())
