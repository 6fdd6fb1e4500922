"""What each run of the fast grade's bench tests, at one core period, and the comparison of two periods.

  case_summary.py --model DIR --period-ps N --out FILE.json NAME...
      draws the named runs with the model's case builders at period N, as scripts/cases_at_period.py
      does (the cases go to a scratch folder), and writes each run's summary as JSON
  case_summary.py --compare A.json B.json
      prints both summaries side by side and checks that the runs of B test what they test in A

The checks, for the runs of ECO 2's bench that the grade's period could move (doc/verification.rst):
  reload               the weight contents change between two sent jets of one stream (no event
                       missing between them), and as often as in A with as many contents
  ringreset, fiforeset every ring and core reset after the first lands inside traffic: a jet is in
                       flight (between its first slot cycle and its score edge) when it starts, and
                       a sent jet scores after it; the same resets land inside traffic in A and B
  collide, reload,     score fields that dense2 takes to -512 before ECO 2's range rule, in as many
  framing, edges,      words as in A (and in at least one word, where A has one); a run with none
  random               in A is printed as a NOTE
Every run of A must stand in B and draw without an ambiguous expectation. Any other difference is
printed and not judged.
"""
import argparse
import hashlib
import importlib
import json
import os
import sys
import tempfile

STREAM_RUNS = ("reload",)
RESET_RUNS = ("ringreset", "fiforeset")
LOW_RUNS = ("collide", "reload", "framing", "edges", "random")


def draw(model_dir, period_ps, names):
    sys.path.insert(0, os.path.abspath(model_dir))
    model = importlib.import_module('bzura_model')
    if model.CORE_PERIOD_PS != 693:
        sys.exit(f'case-summary: FAIL the model is drawn at {model.CORE_PERIOD_PS} ps, not 693 ps')
    model.CORE_PERIOD_PS = period_ps
    cases = importlib.import_module('gen_cases')
    cases.P = period_ps
    scratch = tempfile.mkdtemp(prefix='case_summary_')
    cases.CASES = scratch

    summaries = {}
    for build in cases.RUNS:
        run = build()
        if run.name not in names:
            continue
        summary, result = cases.finish(run)
        summaries[run.name] = describe(model, run, summary, result)
    missing = sorted(set(names) - set(summaries))
    if missing:
        sys.exit(f'case-summary: FAIL no builder for {" ".join(missing)}')
    return summaries


def describe(model, run, summary, result):
    sent = sorted((jet for jet in result['jets'] if jet['status'] == 'sent'), key=lambda jet: jet['score_edge'])
    worded = [jet for jet in sent if jet['words']]
    first_word = next((c for c in range(len(run.core_valid)) if run.core_valid[c]), -1)
    entry = {
        'period_ps': model.CORE_PERIOD_PS,
        'cycles': summary['cycles'],
        'first_word_cycle': first_word,
        'jets': summary['jets'],
        'events': summary['events'],
        'either': summary['either'],
        'raw_low_fields': summary['raw_low_fields'],
        'raw_low_words': summary['raw_low_words'],
    }

    # WEIGHT CONTENTS
    # The contents of the set that each jet reads, as the model chooses it for the jet
    contents = []
    for jet in worded:
        new_store, _, _, _ = model.weight_choices(jet, result['entries'], result['ring_resets'], run.period)
        contents.append(hashlib.md5(repr(new_store).encode()).hexdigest()[:8])
    switches = []
    for n in range(1, len(worded)):
        if contents[n] == contents[n - 1]:
            continue
        before, after = worded[n - 1], worded[n]
        # one stream: the two jets are in the same event or in events one event length apart
        gap = after['slot'] - before['slot']
        switches.append({'after_slot': before['slot'], 'before_slot': after['slot'],
                         'in_stream': gap <= model.EVENT_CYCLES, 'from': contents[n - 1], 'to': contents[n]})
    entry['contents'] = len(set(contents))
    entry['switches'] = switches

    # RESETS
    # Core time of each reset after the first (the first is the start of the run), and whether it lands
    # inside traffic: with a jet in flight, and a sent jet scoring after it
    edges = [model.core_time(jet['score_edge']) for jet in sent]
    flights = [(model.core_time(jet['slot']), model.core_time(jet['score_edge'])) for jet in result['jets']]
    resets = []
    for kind, intervals, to_time in (
            ('core', result['core_resets'], model.core_time),
            ('ring', result['ring_resets'], lambda edge: model.ring_time(edge, run.period))):
        for first, last in intervals[1:]:
            start, end = to_time(first), to_time(last)
            before = sum(1 for time in edges if time < start)
            after = sum(1 for time in edges if time > end)
            flying = sum(1 for first_time, last_time in flights if first_time <= start <= last_time)
            resets.append({'kind': kind, 'first': first, 'last': last,
                           'core_cycle': (start // model.CORE_PERIOD_PS - 1) // 2,
                           'jets_before': before, 'jets_after': after, 'in_flight': flying,
                           'inside': flying > 0 and after > 0})
    entry['resets'] = resets
    return entry


def compare(path_a, path_b):
    with open(path_a) as handle:
        a = json.load(handle)
    with open(path_b) as handle:
        b = json.load(handle)
    misses = []
    notes = []
    pa = next(iter(a.values()))['period_ps']
    pb = next(iter(b.values()))['period_ps']
    print(f'case summary: {pa} ps ({path_a}) against {pb} ps ({path_b})')
    print(f"{'run':11s} {'period':>6s} {'cycles':>7s} {'first':>6s} {'sent':>5s} {'events':>6s} {'either':>6s} "
          f"{'low f/w':>8s} {'sets':>4s} {'switch':>6s} {'in str':>6s} {'resets':>6s} {'inside':>6s}")
    for name in a:
        if name not in b:
            misses.append(f'{name}: not drawn at {pb} ps')
            continue
        for period, entry in ((pa, a[name]), (pb, b[name])):
            switches = entry['switches']
            resets = entry['resets']
            print(f"{name:11s} {period:6d} {entry['cycles']:7d} {entry['first_word_cycle']:6d} "
                  f"{entry['jets'].get('sent', 0):5d} {entry['events']:6d} {entry['either']:6d} "
                  f"{entry['raw_low_fields']:4d}/{entry['raw_low_words']:<3d} {entry['contents']:4d} "
                  f"{len(switches):6d} {sum(s['in_stream'] for s in switches):6d} "
                  f"{len(resets):6d} {sum(r['inside'] for r in resets):6d}")
        ea, eb = a[name], b[name]
        if name in STREAM_RUNS:
            for period, entry in ((pa, ea), (pb, eb)):
                if not any(s['in_stream'] for s in entry['switches']):
                    misses.append(f'{name}: no change of weight contents between jets of one stream at {period} ps')
            if sum(s['in_stream'] for s in eb['switches']) < sum(s['in_stream'] for s in ea['switches']):
                misses.append(f'{name}: fewer changes of weight contents within a stream at {pb} ps')
            if eb['contents'] < ea['contents']:
                misses.append(f'{name}: {eb["contents"]} weight contents at {pb} ps, {ea["contents"]} at {pa} ps')
        if name in RESET_RUNS:
            for period, entry in ((pa, ea), (pb, eb)):
                for reset in entry['resets']:
                    if not reset['inside']:
                        misses.append(f"{name}: {reset['kind']} reset at core cycle {reset['core_cycle']} "
                                      f"is not inside traffic at {period} ps")
            kinds = [(r['kind'], r['inside']) for r in ea['resets']]
            if sorted(kinds) != sorted((r['kind'], r['inside']) for r in eb['resets']):
                misses.append(f'{name}: the resets inside traffic differ between {pa} and {pb} ps')
        if name in LOW_RUNS:
            if eb['raw_low_words'] < ea['raw_low_words']:
                misses.append(f"{name}: {eb['raw_low_words']} words with a -512 field at {pb} ps, "
                              f"{ea['raw_low_words']} at {pa} ps")
            if ea['raw_low_words'] and not eb['raw_low_words']:
                misses.append(f'{name}: no -512 field at {pb} ps')
            if not ea['raw_low_words']:
                notes.append(f'{name}: no score field at -512 before the range rule at {pa} ps either, so the run '
                             "does not test ECO 2's change at either period")
    for name in b:
        if name not in a:
            misses.append(f'{name}: not drawn at {pa} ps')
    for note in notes:
        print(f'NOTE {note}')
    for miss in misses:
        print(f'MISS {miss}')
    if misses:
        print(f'case-summary: FAIL {len(misses)} misses')
        return 1
    print(f'case-summary: PASS {len(a)} runs test at {pb} ps what they test at {pa} ps')
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--model', help='folder of the model and its case builders')
    parser.add_argument('--period-ps', type=int)
    parser.add_argument('--out', help='summary file to write')
    parser.add_argument('--compare', nargs=2, metavar=('A', 'B'))
    parser.add_argument('names', nargs='*')
    args = parser.parse_args()
    if args.compare:
        sys.exit(compare(*args.compare))
    if not (args.model and args.period_ps and args.out and args.names):
        parser.error('--model, --period-ps, --out and run names are needed')
    summaries = draw(args.model, args.period_ps, args.names)
    with open(args.out, 'w') as handle:
        json.dump(summaries, handle, indent=1)
    print(f'case-summary: {len(summaries)} runs at {args.period_ps} ps in {args.out}')


if __name__ == '__main__':
    main()
