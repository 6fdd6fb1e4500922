Release 2.1
===========

Release 2.1 is release 2.0's layout, signed off at 656 ps with a bench of
the grade's own. The bench is ECO 2's locked bench with
``eco/fast_tb.patch``, which takes the case folder from ``+cases=FOLDER``,
and it reads ``tests/cases/fast``, which ECO 2's unchanged model draws at
656 ps (``doc/verification.rst``). The layout, RTL and model are release
2.0's. Run 31 is the grade's sign-off in the working tree, and run 32 the
release build of commit ``7fd5182``.

The bench
---------

The patch adds one string and the plusarg read. A missing folder, an empty
folder and an empty plusarg each end in BENCH FAIL, run once on the
grade's bench binary at 656 ps:

.. code-block:: text

   +cases=tests/cases/nofolder          cannot read tests/cases/nofolder/workload/run.hex   BENCH FAIL
   +cases=/var/cache/bzura/emptycases   cannot read /var/cache/bzura/emptycases/workload/run.hex   BENCH FAIL
   +cases=                              cannot read /workload/run.hex   BENCH FAIL

Without the plusarg it reads ECO 2's cases: reload passes at 693 ps and
fails at 656 ps ("too many mismatches, run stopped"), as release 1.3's
bench does. ``make fast-bench`` passes all twelve runs on
``tests/cases/fast``, and ``make fast-bench-reversed`` fails collide,
reload, framing and edges on a copy with ECO 2's RTL change reversed, the
other eight runs passing.

``make fast-case-summary`` shows that each run tests at 656 ps what it tests
at 693 ps (the table in ``doc/verification.rst``), and fails on a planted
summary. The random run has no score field at -512 at either period. No
case's draw was changed, and ECO 2's committed cases are unchanged.

A fresh review of the patch, generator, design description and summaries
gave eight findings (rows 44 to 51 of ``doc/design_review.rst``). Two were
in the first whole run below: sign-off did not take the power workload
named by its plusargs, and the record held a traffic start taken from ECO
2's cases.

Run 31, the working tree
------------------------

The first whole run (``make fast-signoff`` at ``8b89627`` with the pending
rows removed) passed 28 checks and failed power and ir, whose workload
``test=workload +cases=tests/cases/fast`` is no run name, and record:

.. code-block:: text

   ERROR power        0 of 1 items passed, 146 s
           error run: power.workload is plusargs, or one of the bench's runs: test=workload,cases=fast, ...
   FAIL  record       13 of 15 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_jet_interval_cycles
           fail bench_traffic_start_ns: 14914, recorded as 2845 (within 56.9)

With the workload named ``test=workload,cases=fast``, a ``--record`` run of
bench, power and ir passed and wrote three rows (``ba64682``). The release
run on the working tree at that commit then passed, with lock applied:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 163 s
   PASS  coverage     3 of 3 items passed, 355 s
   PASS  power        4 of 4 items passed, 976 s
   PASS  ir           2 of 2 items passed, 1142 s
   PASS  gatesim      24 of 24 items passed, 1250 s
   PASS  mutants      2 of 2 items passed, 1313 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bzura_fast: 31 passed; not applicable: antenna, rebuilt, levels

The review's fault ``fast_run_without_cases`` was added after that run and
passed in an ``--only faults`` run (2 of 2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 30)
     - Release 2.1 (run 31)
   * - bench, 12 runs at 656 ps
     - 6 of 12 on ECO 2's cases (pending)
     - 12 of 12 on ``tests/cases/fast``
   * - coverage, lines and branches
     - pending
     - 99.8% (1,090 of 1,092), 99.7% (584 of 586), as release 1.3
   * - mutants, all and control
     - pending
     - 28 of 30 and 15 of 20 caught, one set aside, the same 51 mutants,
       verdicts and seven survivors as release 1.3
   * - gate-level runs
     - pending
     - 24 of 24 (12 runs on the synthesized and on the routed netlist, each
       from four initial states)
   * - block power at TT, workload
     - pending
     - 46.44 mW (release 1.3: 44.33 mW), SRAMs 18.60 mW (estimate), leakage
       1.580 mW, clock 12.43 mW
   * - static drop, VDD and VSS
     - about 0.96% and 1.36% (estimate)
     - 0.962% (6.74 mV) and 1.331% (9.31 mV)
   * - jet interval, traffic start
     - pending
     - 216 cycles, 14,914 ns
   * - setup at SS, hold at FF
     - +21.0 ps, +9.4 ps
     - +21.0 ps, +9.4 ps

Own checks
----------

``make fast-own-checks`` passed with release 2.0's figures except the power
ratios, whose activity runs now read the grade's cases and take their
window from the grade's first constituent word (core cycle 22,734):

.. code-block:: text

   bench-at-period: PASS 12 runs at 656 ps on tests/cases/fast
   activity from 14913 ns (core cycle 22734)
   workload  standard cells 28.030 mW (macros 6.770 mW), activity on 100.0% of pins
   empty     standard cells 1.080 mW (macros 1.420 mW), activity on 100.0% of pins
   PASS empty over full load 3.9%, limit 15%
   onejet    standard cells 7.840 mW (macros 2.760 mW), activity on 100.0% of pins
   PASS onejet over full load 28.0%, limit 40%

In release 2.0 the window began at release 1.0's first word (cycle 21,523),
1,211 idle cycles before the grade's traffic. Its 24.77 mW, 4.4% and 28.4%
were averages over those idle cycles too, and the reading in
``20_release20.rst`` that the longer window held the same energy was wrong.
The ratios at 656 ps now equal release 1.3's within 0.1 point.

Run 32, the release build
-------------------------

Commit ``7fd5182`` was cloned to a fresh folder beside the lock, with an
empty build folder (a link to a new folder under ``/var/cache``), so that
sign-off's lock check applied. ``make signoff`` built the five releases to
GDS in about 9 min and ran the five configurations one at a time, each
release's own checks beside the next run:

.. code-block:: text

   SIGNOFF PASS bzura: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS bzura_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS bzura_spare: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF OPEN bzura_eco2 (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, levels
           fail layer/M1: 38 changes: _000214_ (VIA12 new at 194.157 83.241), ...

Lock passed in all five runs and record passed 17 of 17 in the first four.
ECO 2's ``tool:`` row was tried again with sign-off 1.6d and still counts
the 38 ``VIA12`` landings, so it stays pending.

The machine's disk then filled up, 2 h 3 min into the target (exit after
7,375 s), while release 1.3's own checks ran beside the grade's release
run. The grade's run crashed in its rtl and drc checks ("ABC left no
answer", a traceback from writing a DRC window), and release 1.3's activity
runs, four-state checks and scan shift could not write their files.
Because the stamp of release 1.0's synthesis was written empty, and ECO 2's
source copy was half rewritten, the two were redone by ``make`` (48 s, the
synthesized netlist equal to the working build's, MD5 ``127db0a0...``).
Nothing else was rebuilt. Old build folders of earlier sessions were
removed to free 59 GB. ``make release-hashes`` then passed on the release
build: the netlists and DEFs of releases 1.0 to 2.0 and release 2.0's GDS
equal their release builds.

The grade's release run and the own checks of releases 1.3 and 2.1 were
then repeated on the same build, with the commands that ``make signoff``
runs:

.. code-block:: text

   signoff run signoff/bzura_fast.toml -j 8 --release --out build/signoff/bzura_fast     (23 min 31 s)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 113 s
   PASS  coverage     3 of 3 items passed, 327 s
   PASS  slack        36 of 36 items passed, 390 s
   PASS  power        4 of 4 items passed, 1054 s
   PASS  gatesim      24 of 24 items passed, 1262 s
   PASS  rtl          7 of 7 items passed, 1275 s
   PASS  drc          3 of 3 items passed, 1328 s
   PASS  mutants      2 of 2 items passed, 1390 s
   PASS  faults       2 of 2 items passed, 3 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bzura_fast: 31 passed; not applicable: antenna, rebuilt, levels

   make -k eco2-own-checks     (18 min, every judged check passing)
   make -k fast-own-checks     (19 min 34 s, every check passing)
   bench-at-period: PASS 12 runs at 656 ps on tests/cases/fast
   PASS empty over full load 3.9%, limit 15%
   PASS onejet over full load 28.0%, limit 40%
   slack_at_period: setup 58.0 ps at SS with clk at 693 ps (SS.spef)

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release
     - Verdict in the release build
   * - ``bzura``
     - 1.0
     - SIGNOFF PASS, 30 checks, record 17 of 17
   * - ``bzura_eco1``
     - 1.1
     - SIGNOFF PASS, 31 checks, record 17 of 17
   * - ``bzura_spare``
     - 1.2
     - SIGNOFF PASS, 31 checks, record 17 of 17
   * - ``bzura_eco2``
     - 1.3
     - SIGNOFF OPEN on the ``tool:`` row of ``frozen`` ``layer/M1``, 30
       checks pass
   * - ``bzura_fast``, ``--release``
     - 2.1
     - SIGNOFF PASS, 31 checks, record 17 of 17 (repeated run)

In the repeated run the grade's figures equal run 31's: setup +21.0 ps at
SS and hold +9.4 ps at FF, bench 12 of 12, coverage 99.8% of lines and
99.7% of branches, mutants 28 of 30 and 15 of 20, gate-level runs 24 of 24,
power 46.44 mW at TT (SRAMs 18.60 mW, estimate), drop 0.962% on VDD and
1.331% on VSS, jet interval 216 cycles.

The wall time of ``make signoff`` is therefore not one figure. The run that
failed took 2 h 2 min 55 s, of which the four configurations before the
grade took 1 h 50 min with the build. The repeated grade's run and own
checks took 43 min 5 s, so the five configurations took about 2 h 33 min
in all.

Views
-----

``make fast-views fast-read-views views fast-abstract-diff`` in the release
build wrote the grade's views and read each back (the timing models within
0.9 ps of the netlist at every port at SS and FF), and the grade's
``bzura.lef`` equals release 1.0's. Every view equals release 2.0's release
build: ``bzura.lef``, ``bzura.v``, ``bzura_pg.v``, both SPEF files, both
timing models and the four SDCs byte for byte, and ``bzura.gds`` with the
writer's dates zeroed (``scripts/gds_digest.py``). No view depends on the
bench's runs. The timing models, SDCs and SPEF come from the layout and the
constraints alone, and the power and drop figures that the bench's
workload now gives stand only in the documents.

CI
--

``.ci/run`` on a clean clone of ``7fd5182`` passed in 16 min 35 s beside the
release build, with sign-off's function checks of the grade at 656 ps, the
regeneration of ``tests/cases/fast`` and the case summary with its planted
failure.
At ``83c9d55`` (this record's first version, documents only since
``7fd5182``) it passed in 16 min 50 s on an idle machine.
