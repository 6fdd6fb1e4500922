"""Writes a model's test cases for another core period, in a folder of their own.

The committed cases of ECO 2 are drawn at 693 ps. The weight sets that arrive over the ring, and the
ring resets, are handed to the core by time, so at another period they take effect on other core
cycles. The model takes its period from bzura_model.CORE_PERIOD_PS, which this script sets before the
case builders read it.
"""
import argparse
import importlib
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--model', required=True, help='folder of the model and its case builders')
    parser.add_argument('--period-ps', type=int, required=True)
    parser.add_argument('--out', required=True, help='folder for the cases, one subfolder a run')
    parser.add_argument('names', nargs='*')
    args = parser.parse_args()

    sys.path.insert(0, os.path.abspath(args.model))
    model = importlib.import_module('bzura_model')
    if model.CORE_PERIOD_PS != 693:
        sys.exit(f'cases-at-period: FAIL the model is drawn at {model.CORE_PERIOD_PS} ps, not 693 ps')
    model.CORE_PERIOD_PS = args.period_ps
    cases = importlib.import_module('gen_cases')
    cases.P = args.period_ps
    cases.CASES = os.path.abspath(args.out)
    sys.argv = [sys.argv[0]] + args.names
    cases.main()
    written = sorted(os.listdir(cases.CASES))
    if not written:
        sys.exit('cases-at-period: FAIL no case written')
    print(f"cases-at-period: {len(written)} runs at {args.period_ps} ps in {args.out}")


if __name__ == '__main__':
    main()
