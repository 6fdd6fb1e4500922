Run 20: ECO 2 on the spare base
===============================

ECO 2 makes the score range symmetric, -512 leaving as -511
(``doc/spec.rst``, ECO 2). ``flow/eco2.tcl`` draws it on the spare base's
routed database (run 18) in metal only: it rewires 16 spares of groups 33,
24 and 34 into an eight-gate cone in front of the bit-0 score registers of
each post unit, moves one input of each of the two gates ahead of those
registers onto the cone, and routes the changed nets again. The layout is
that of ``fc46e73``. Sign-off judged it at ``6db4cb5`` with
``signoff/bzura_eco2.toml``, and a ``--record`` run wrote its rows in
``runs/signoff.csv``.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Item
     - ECO 2
   * - spares used, by kind and group
     - group 33: ``NAND2`` x2, ``NOR2``, ``AND2``, ``OR2``, ``AOI22``,
       ``OAI21`` (even unit); group 24: ``OAI21`` (even unit), ``NAND2``
       copy 0, ``NOR2``, ``AND2``, ``AOI22`` (odd unit); group 34:
       ``NAND2`` copy 0, ``NOR2``, ``OR2``, ``OAI21`` (odd unit)
   * - pins cut
     - ``_118242_/A`` from ``_028559_`` (even bit 0, to ``scores[0]``,
       ``[20]`` and ``[40]``), ``_110475_/A`` from ``_027246_`` (odd bit 0, to
       ``scores[10]`` and ``[30]``)
   * - nets changed by the stage
     - 41: 16 new, 20 tapped (``q`` 0, 7, 8, 9 and ``b`` 1 to 6 of each
       unit), the 2 cut nets and the tie nets of groups 24, 33 and 34
   * - wires removed before routing
     - the 2 cut nets and the 3 tie nets; the tapped nets kept theirs
   * - sign-off's ``nets_rerouted``
     - 44 (goal at most 72), so the router moved 3 neighbours
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0 (sign-off's figures; the stage's own comparison of every
       cell)
   * - router DRC markers
     - 0
   * - stage time
     - 23 s at four threads

The stage's reports are in ``build/eco2/layout``: ``eco2_changes.rpt``
(spares, pins and nets), ``eco2_endpoints.rpt`` (below) and
``eco2_slack.rpt``.

Changed paths
-------------

Worst slack in ps at the five score registers and through each tapped net,
before and after, from the stage's extraction (SS setup, FF hold):

.. list-table::
   :header-rows: 1

   * - Endpoint or tapped net
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``scores[0]``, ``[20]``, ``[40]`` (even)
     - 246.9 to 248.7
     - 225.6 to 227.4
     - 81.2 to 82.0
     - 56.2 to 57.0
   * - ``scores[10]``, ``[30]`` (odd)
     - 176.7, 177.0
     - 154.1, 154.4
     - 88.9, 88.8
     - 71.8, 71.7
   * - even ``q0`` / ``b0`` (``_000214_``, ``_028559_``)
     - 86.4
     - 64.8
     - 15.7 / 81.2
     - 21.7 / 99.0
   * - even ``q7``, ``q8``, ``q9``
     - 114.1, 388.5, 391.9
     - 100.4, 227.4, 360.3
     - 22.9, 32.0, 26.6
     - 27.0, 36.8, 32.8
   * - even ``b1`` to ``b6``
     - 83.5 to 109.4
     - 67.6 to 97.4
     - 73.6 to 89.1
     - 77.0 to 97.8
   * - odd ``q0`` / ``b0`` (``_000224_``, ``_027246_``)
     - 97.9
     - 110.1
     - 30.7 / 88.8
     - 43.4 / 89.9
   * - odd ``q7``, ``q8``, ``q9``
     - 152.4, 376.3, 371.2
     - 143.7, 250.6, 349.7
     - 26.5, 30.8, 35.2
     - 29.4, 40.9, 41.1
   * - odd ``b1`` to ``b6``
     - 84.9 to 114.2
     - 60.6 to 105.9
     - 65.9 to 85.8
     - 71.7 to 101.2

The endpoint figures before the fix are the reset paths, which stay the
worst at the even registers. The largest loss through a tapped net is 28.9
ps (odd ``b4``, ``_034748_``, 95.2 to 66.3 ps), as the review expected
(``doc/design_review.rst``, row 35). Hold at the even registers falls by 25
ps, through the short path from ``q0`` into the last gate. The flow's worst
setup (0.1 ps at SS) and hold (9.8 ps at FF) are the spare base's, on paths
the fix does not touch.

Whole block
-----------

Release 1.2's figures are from run 18 (``14_spare.rst``), ECO 2's from its
sign-off run and ``make eco2-own-checks``. The power ratios are measured on
ECO 1's ``workload``, ``empty`` and ``onejet`` runs, as for release 1.2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - ECO 2
   * - setup at SS, hold at FF (sign-off)
     - +9.5, +9.7 ps
     - +9.5, +9.7 ps
   * - static drop, worst rail
     - 1.29%
     - 1.29%
   * - workload power at TT, leakage
     - 44.32 mW, 1.581 mW
     - 44.33 mW, 1.581 mW
   * - standard cells, workload
     - 26.73 mW
     - 26.73 mW
   * - empty over full load
     - 3.9%
     - 3.9%
   * - one jet over full load
     - 28.1%
     - 28.1%
   * - routed utilization
     - 62.9%
     - 62.9%
   * - clock insertion delay at SS
     - 361.1 ps
     - 361.1 ps
   * - gated flops, SLVT cells
     - 99.6%, 11.4%
     - 99.6%, 11.4%
   * - equivalence, four-state reset, scan shift
     - pass
     - pass (the twice-patched RTL; 16 chains, 15,718 flops)
   * - wire length
     - 577.0 mm
     - 577.4 mm

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 285 s
   PASS  slack        36 of 36 items passed, 543 s
   PASS  lvs          7 of 7 items passed, 590 s
   PASS  ir           2 of 2 items passed, 1355 s
   PASS  gatesim      24 of 24 items passed, 1414 s
   PASS  drc          3 of 3 items passed, 1523 s
   OPEN  frozen       10 of 11 items passed, 390 s
           fail layer/M1: 38 changes: _000214_ (VIA12 new at 194.157 83.241), ...
   PASS  mutants      2 of 2 items passed, 1598 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 107 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for bzura_eco2: run once with --record, and commit it

The first run had no rows to compare, and the ``--record`` run that
followed wrote them (``SIGNOFF OPEN bzura_eco2: 29 passed; open: frozen``, 25 min). Every other check passed, 29 in all.

The frozen check keeps base layers, placement, pins, pin order, outline
and clock tree, and the layers M1, V7, M8, V8 and M9 that the integration
notes say a metal-only change keeps. All pass but M1, where each of the 38
new pin landings is a ``VIA12`` placed on an M1 pin. ``VIA12``'s M1 shape is
18 x 22 nm, and on every landing it lies inside the cell's pin, so the M1
mask does not change. ``scripts/layer_diff.py`` merges the shapes of each
layer in both GDS files and compares them:

.. code-block:: text

   layer-diff: M1 same, 0 shapes added, 0 removed, 0.000000 um2
   layer-diff: V7 same, 0 shapes added, 0 removed, 0.000000 um2
   layer-diff: M8 same, 0 shapes added, 0 removed, 0.000000 um2
   layer-diff: V8 same, 0 shapes added, 0 removed, 0.000000 um2
   layer-diff: M9 same, 0 shapes added, 0 removed, 0.000000 um2
   layer-diff: V1 FAIL differs, 52 shapes added, 37 removed, 0.461376 um2

V1 is a layer the fix may change. The trial fix of release 1.2 gives the
same picture (M1 the same, 5 ``VIA12`` reported by sign-off). A fix that
connects a cell pin of this kit needs a via on its M1 pin, so sign-off's
``layer/M1`` cannot pass for any metal-only change here. It stands in
``signoff/pending`` as a ``tool:`` row, and ``make eco2-layer-diff`` stands
in for it. The check fails on a GDS with one M1 square added (fault
``eco2_m1_shape_added``).

Views
-----

``make eco2-views eco2-read-views eco2-abstract-diff`` passed. The LEF is
release 1.2's file (MD5 ``bfb81a6e...``), the timing models read back within
3.1 ps of the netlist at every port at SS and FF, and the resolved SDCs
differ from release 1.2's by less than 1 ps in each port delay, through the
new extraction.

Reach
-----

After the fix, ``make eco2-map`` marks the 16 spares as used in
``doc/spare_map_eco2.txt`` and prints the reach without judging it:

.. code-block:: text

   FAIL nor2    39 spares, largest distance  32.9 um (cell at 194.6 82.2)
   FAIL and2    40 spares, largest distance  31.7 um (cell at 192.2 76.8)
   FAIL or2     40 spares, largest distance  26.0 um (cell at 229.8 93.0)
   FAIL aoi22   40 spares, largest distance  32.2 um (cell at 193.2 80.1)
   FAIL oai21   39 spares, largest distance  31.9 um (cell at 193.8 81.9)

Every other kind stays within 22 um. The cells beyond reach are those
around the score post units, whose groups the fix used up.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - the plan's first mapping, the even pair term ``c56`` on an ``OAI21``
       with ``B`` on group 24's tie-high
     - dropped before the stage: sign-off leaves out a cell with no net from
       ``cells_added`` (``14_spare.rst``), so a tie-high given its first net
       could count as added
   * - ``B`` of that ``OAI21`` on even ``q0``
     - stage passed, but setup through even ``q0`` fell from 86.4 to 36.2 ps,
       the flop's ``QN`` driving 12 um more to group 24
   * - ``B`` on the even ``c78`` (this run)
     - even ``q0`` at 64.8 ps; the same function, because ``c56`` only
       matters while ``c78`` is 1
   * - the trial fix judged with ``layers`` (before the stage)
     - frozen ``layer/M1`` failed on 5 ``VIA12`` landings, M1 merged the
       same; so the stage routes on M2 to M7 and the item is pending

The stage was seen to stop on a plan with one input of a spare left out
(``1 inputs float: spare_g33_nor2_0/B``), on its own output and on ECO 1's
layout, which has no spares.

Not checked
-----------

* Sign-off's notes are release 1.2's: typical-only SRAM views, so SRAM
  timing, power and the drop are estimates; the DRC deck ran on 76 of 378
  windows, and the markers of rules that stock blocks break were not judged
  (56,791).
* Shift-mode timing through the cone was judged by sign-off only; the stage
  times the functional mode.
