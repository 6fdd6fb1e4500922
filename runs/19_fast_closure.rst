Runs 23 to 28: closing the fast grade at 656 ps
===============================================

Run 22 (``18_fast_plan.rst``) met 656 ps at sign-off by +4.0 ps, on the lane
products of the MAC array. The review of the plan (``doc/design_review.rst``,
rows 37 to 43) rejected the clock-tree measure P1 and set an area budget,
since the die is fixed: at most 13,998 um2 of routed cells with taps, which
is 63.0% with the SRAMs. Runs 23 to 28 judged each measure on its own, all
from run 22's placement (the placement settings never changed). Each ran
the clock tree to the spare stage in 2.5 to 3 minutes at four threads.

Attempts
--------

Setup is the worst at SS and hold the worst at FF, both on the flow's own
extraction after the spare stage unless noted.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings against run 22
     - Setup (ps)
     - Hold (ps)
     - Cells (um2)
     - Utilization
     - SLVT
   * - 22
     - none
     - +0.9 (sign-off +4.0)
     - +9.6 (sign-off +9.8)
     - 13,994
     - 63.0%
     - 9.3%
   * - 23
     - P1 (unit-gate copies by module) and repair to +15 ps after the tree
       and at global route
     - +17.6
     - +10.0
     - 14,049
     - 63.15% (over)
     - 12.8%
   * - 24
     - threshold swaps alone to +15 ps after the tree and at global route
     - +1.0
     - +8.4
     - 13,994
     - 63.0%
     - 9.4%
   * - 25
     - as run 24, to +30 ps
     - -7.5 (final stage)
     - +8.7 (final stage)
     -
     -
     -
   * - 26
     - threshold swaps alone to +15 ps in the ECO stage
     - +5.3
     - +9.4
     - 13,994
     - 63.0%
     -
   * - 27
     - repair to +15 ps after the tree and at global route
     - +10.6
     - +9.6
     - 13,990
     - 63.0%
     - 11.0%
   * - 28
     - run 27 and threshold swaps alone to +15 ps in the ECO stage
     - +17.5 (sign-off +21.0)
     - +9.6 (sign-off +9.4)
     - 13,990
     - 63.0%
     - 11.0%

Findings
--------

Run 23 was rebuilt by ``make fast-own-checks`` while the review was under
way, because the own checks depend on the layout and the committed settings
had changed. Its gain came from the repair margin, not from P1: lane (0, 3)
still had ``weight[1]`` on ``u_cell_q2`` and ``product[11]`` on
``u_cell_q3``, since synthesis shares register gates between neighbouring
lanes and P1 took the module of a gate's first flop. The ECO stage added 825
hold buffers (573 in run 27), because P1 moved flops behind other copies
without restitching the chains. The tree builder's last gasp also copied two
H-tree buffers (``clone_1_clk_north_west4269``), which the project's proof
script did not take as clock buffers, so its proof failed there. P1 was
dropped.

Threshold swaps alone after the tree and at global route (runs 24 and 25)
gained nothing once routed: the swapped paths were not the ones that
extraction made critical, and the hold buffers that followed took the rest.
At +30 ps the final stage missed by 7.5 ps. The same swaps in the ECO stage,
on the extracted wires, changed the cells of the paths that were critical
(run 26: 32 cells, +0.9 to +5.3 ps; run 28: 3 cells, +10.6 to +17.5 ps).
Swaps keep each footprint, so runs 24 to 28 stayed within the budget.

Run 28 is the grade (commit ``5e55557``). Its three worst paths at routing
are lane products, at +17.5, +18.1 and +19.9 ps, and no other family is
below +20 ps. After the tree, one endpoint is below +20 ps (run 22: 256).

Sign-off of run 28
------------------

A whole run of ``signoff/bzura_fast.toml`` on the working tree that was
committed as ``2b91106``, before the pending rows (working build):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 432 s
   PASS  clocks       16 of 16 items passed, 848 s
   PASS  frozen       4 of 4 items passed, 344 s
   PASS  drc          3 of 3 items passed, 1226 s
   FAIL  bench        10 of 16 items passed, 145 s
           fail run/test=workload: BENCH FAIL, after: MISMATCH out_data at cycle 21913: expected 1000c2083fcecc0a, got 1000b606c13efc18
   ERROR power        0 of 1 items passed, 534 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL, ...
   figures: ... setup_slack_ns=0.021047 hold_slack_ns=0.009444 ...
   SIGNOFF FAIL bzura_fast (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals, record

Every check of the layout passes: slack, clocks, electrical, sdc,
constrained, exceptions, corners, parasitics, placement, grid, macros,
routing, drc, lvs, equiv, crossings, structure and frozen (release 1.3's
outline, ports, pins and pin order). The bench fails on release 1.3's
unchanged RTL as well (six runs: workload, onejet, reload, fiforeset,
framing, edges). ECO 2's cases were drawn by the model for a 693 ps core
clock, and the weight sets and resets that arrive over the ring take effect
by time, so at 656 ps they land on other core cycles. The same bench on
cases that the unchanged model draws at 656 ps passes all twelve runs
(``make fast-bench-at-period``), and fails framing and edges with ECO 2's RTL
change reversed. Coverage, mutants, gatesim, power, drop and the jet
interval all need those runs, so they stand in ``signoff/pending`` with the
bench, each row naming its stand-in. A ``--record`` run of size, placement,
routing and slack wrote the grade's rows to ``runs/signoff.csv``.

Own checks of run 28
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Result
   * - insertion delay at SS
     - at most 380 ps
     - 365.9 ps
   * - flops behind clock gates
     - at least 92%
     - 99.6%
   * - SLVT cells
     - at most 32%
     - 11.0% (10,104 of 91,995)
   * - bench at 656 ps on cases drawn at 656 ps
     - 12 runs pass
     - 12 of 12, jet interval 216
   * - routed flow gate (``make fast-check-routed``)
     - no DRC marker, timing met at both corners
     - PASS, +17.5 ps setup (SS), +9.6 ps hold (FF)
   * - outline, pins and utilization
     - release 1.0's die, 62 +/- 1%
     - 269.57 x 133.92 um, 63.0%
   * - abstract (``make fast-abstract-diff``)
     - release 1.0's ``bzura.lef``
     - equal (MD5 ``bfb81a6e...``)
   * - views read back (``make fast-read-views``)
     - every view reads, models within a few ps
     - PASS, models within 0.9 ps at SS and FF
