Release 2.0
===========

Release 2.0 is the fast grade of release 1.3's function at 656 ps
(``18_fast_plan.rst``, ``19_fast_closure.rst``). It was built and judged at
commit ``c21b64c``, in a fresh clone of main with an empty build folder (a
link to a new folder under ``/var/cache``), as run 30. Later commits change
documents and the records only, and ``1c60cb7`` adds the sign-off rows that
the release run found missing (below).

make signoff
------------

``make signoff`` built the five releases from synthesis to GDS in 10 min and
then ran the five sign-off configurations one at a time, each release's own
checks beside the next run, the newest with ``--release``. It took 2 h 22 min
53 s and failed at the end on the grade's release run alone:

.. code-block:: text

   SIGNOFF PASS bzura: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS bzura_eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS bzura_spare: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF OPEN bzura_eco2 (not signed off): 29 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels
   FAIL  record       9 of 10 items passed, 0 s
           fail listed: 5 figures are not in runs/signoff.csv (--record writes them): bench_traffic_start_ns, excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
   SIGNOFF FAIL bzura_fast (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals, record; not applicable: lock, antenna, rebuilt, levels
   signoff: failed:
   bzura_fast sign-off run --release

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release
     - Verdict
     - Run time
   * - ``bzura``
     - 1.0
     - SIGNOFF PASS, record 17 of 17
     - 22 min
   * - ``bzura_eco1``
     - 1.1
     - SIGNOFF PASS, record 17 of 17
     - 23 min
   * - ``bzura_spare``
     - 1.2
     - SIGNOFF PASS, record 17 of 17
     - 23 min
   * - ``bzura_eco2``
     - 1.3
     - SIGNOFF OPEN on the ``tool:`` row of ``frozen`` ``layer/M1``
     - 25 min
   * - ``bzura_fast``, ``--release``
     - 2.0
     - SIGNOFF FAIL: 22 checks pass; the pending bench and the checks that
       need its runs fail under the release bars, and ``record`` on five
       missing rows
     - 20 min

The clone stood away from the project's usual place, so sign-off found no
locked files to compare and marked ``lock`` not applicable in every run.
The lock check passes in the working tree and in CI.

Every check of the grade's layout passed: slack (setup +21.0 ps at SS, hold
+9.4 ps at FF), clocks, electrical, sdc, constrained, exceptions, corners,
parasitics, placement, grid, macros, routing, drc, lvs, equiv, rtl,
structure, crossings, size, design, frozen (release 1.3's outline, ports,
pins and pin order) and faults. The release bars take no pending row, so the
rows for the bench and the checks that need its runs (``signoff/pending``)
fail there. The record check failed on five figures that the grade's first
``--record`` run had not measured. A ``--record`` run that adds sdc,
exceptions, constrained and bench wrote them (``1c60cb7``), and the grade's
release run was repeated once on the same build at that commit (below).

Repeated release run
--------------------

``signoff run signoff/bzura_fast.toml --release`` at ``1c60cb7``, on the
same build (``--out build/signoff/bzura_fast_rerun``), took 21 min 26 s:

.. code-block:: text

   FAIL  bench        10 of 16 items passed, 131 s
   ERROR coverage     1 of 2 items passed, 68 s
   ERROR mutants      0 of 1 items passed, 163 s
   ERROR power        0 of 1 items passed, 596 s
   ERROR ir           0 of 1 items passed, 596 s
   FAIL  gatesim      12 of 24 items passed, 1115 s
   ERROR goals        1 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 2 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF FAIL bzura_fast (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: lock, antenna, rebuilt, levels

Every item that fails is one of the grade's pending rows. Release 2.0 is
therefore not signed off: its layout passes every check, and its function
is judged only by the project's own bench at 656 ps
(``make fast-bench-at-period``) and the proofs, because the locked bench's
cases are drawn for 693 ps.

Releases 1.0 to 1.3 and the grade
---------------------------------

``make release-hashes`` passed in the release build: the netlists and DEFs of
releases 1.0 to 1.3 equal those of their release builds (1.0
``b044c462...``, 1.1 ``2221b32b...``, 1.2 ``ed6e14c2...`` and
``2c692dba...``, 1.3 ``e6d5aa26...`` and ``53666d23...``). The grade's netlist
(``a594135e...``), DEF (``906d6dd1...``) and synthesized netlist
(``fc196272...``) equal the working build's run 28. Every case of ECO 1 and
ECO 2 regenerated equal to the committed ones.

Own checks
----------

Every own check of the five releases passed, with the figures of runs 15,
16, 18, 20 and 28. The grade's:

.. code-block:: text

   PASS clock insertion delay 365.9 ps, limit 380 ps
   PASS gated flop share 99.6%
   PASS SLVT share 11.0%, limit 32%
   bench-at-period: PASS 12 runs at 656 ps
   workload  standard cells 24.770 mW (macros 6.130 mW), activity on 100.0% of pins
   empty     standard cells 1.080 mW (macros 1.420 mW), activity on 100.0% of pins
   PASS empty over full load 4.4%, limit 15%
   onejet    standard cells 7.040 mW (macros 2.600 mW), activity on 100.0% of pins
   PASS onejet over full load 28.4%, limit 40%
   XCHECK PASS
   equiv: PASS eco.v in 23 s, Verdict: EQUIVALENT (exit 0)
   scan-shift: PASS eco.v, 16 chains, 15718 flops, 2 s
   ok: utilization 63.0% at routed (cells 13990 um2, SRAMs 7659 um2, core 34376 um2)
   spare reach: PASS
   slack_at_period: setup 58.0 ps at SS with clk at 693 ps (SS.spef)

The power figures are at TT over each run's window from its first
constituent. The workload window at 656 ps holds 10,108 core cycles against
release 1.3's 8,925 (the ring-timed part of the run lasts more core cycles),
so its average is lower while its energy is the same (164 against 165 nJ).
The static drop at 656 ps was not measured (``signoff/pending``); scaled
from release 1.3's by the power it is about 0.96% on VDD and 1.36% on VSS
(estimate).

Views
-----

``make fast-views fast-read-views`` in the release build wrote the grade's
views and read each back: the LEF, the netlists with and without supplies,
the SDCs of both modes at both corners, and the timing models within 0.9 ps
of the netlist at every port at SS and FF. ``make views fast-abstract-diff``
then showed the grade's ``bzura.lef`` equal to release 1.0's (MD5
``bfb81a6e...``).

CI
--

``.ci/run`` on a clean clone of ``c21b64c`` passed in 15 min 59 s, beside the
release build, and on a clean clone of ``51d66f3`` (this record) in 13 min
6 s on an idle machine.
