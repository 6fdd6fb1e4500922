Unit clock gates and the power ratios
=====================================

Run 06 found why empty events drew 26.8% and one jet an event 46.4% of full
load. The clock tree above the 1,180 register gates toggled in every cycle,
and so did 778 flops behind no gate and the port registers behind their
always-open gates. The clock plan now puts one gate per unit above the
register gates (``doc/spec.rst``, Clock tree), and the change was reviewed
first (rows 15 to 19 of ``doc/design_review.rst``). The moment, axis, binning,
CNN datapath and sequencer units each stop their whole subtree when idle. The
binning masks, the weight store and the sequencer's control registers load
under enables, the input data register loads only with ``in_valid``, and the
output register only around a send. 50 flops still load in every cycle, and
99.7% of the flops are behind a gate (95.0% before).

``make check-power`` ran the ``workload``, ``empty`` and ``onejet`` runs on
each routed netlist in the simulator and reported standard-cell power at TT
with the routed parasitics, over the traffic window.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Empty
     - One jet
     - Insertion delay at SS
     - Result
   * - 8 (``b010ab1``)
     - one level of register gates
     - 26.8%
     - 46.4%
     - 297 ps
     - both ratios miss
   * - 10
     - unit gates, first trial of the RTL
     - 4.0%
     - 29.6%
     - 373.3 ps
     - ratios met
   * - 11 (``004ab41``)
     - unit gates merged, ICGx8DC unit gates, skew bound 30 ps
     - 3.8%
     - 29.4%
     - 388.7 ps
     - insertion delay over 380 ps
   * - 12 (``1deb711``)
     - skew bound 60 ps, one gate copy per quadrant
     - 3.9%
     - 29.4%
     - 366.5 ps
     - sign-off failed: copy nets named as their cells, port skew 58 ps,
       hold -0.8 ps at FF
   * - 14 (``b5b1e92``)
     - gates at the middle of their loads, ECO hold margin 5 ps
     - 3.9%
     - 29.5%
     - 361.0 ps
     - ratios, insertion delay and outline met

At a skew bound of 30 ps the tree builder kept about 50 ps back for routing
and padded every branch toward the deepest unit subtree, so the routed
insertion delay reached 389 ps. At 60 ps it builds the same tree as with no
bound (27 ps of skew) and the routed delay fell to 366 ps. Placement had put
the output port gate near its enable's driver in the west, and its subtree
reached the east edge late, which sign-off's port-skew check read as 58 ps
over the port mean. Each unit and port gate now moves to the middle of its
loads before the tree is built.

Power by instance group
-----------------------

``scripts/power_groups.tcl`` splits the standard-cell power of one run by
instance group, with the same activity and parasitics as ``make check-power``.
Before is the frozen layout (run 8), after the layout of run 14.

.. list-table:: Empty events (mW)
   :header-rows: 1

   * - Group
     - Before
     - After
   * - clock buffers of the root tree (322 before, 130 after)
     - 4.395
     - 0.707
   * - clock buffers behind gates (1,075, 1,764)
     - 0.145
     - 0.011
   * - register and port gates (1,169, 1,183)
     - 0.639
     - 0.030
   * - unit and wide port gates (none, 13)
     - 
     - 0.013
   * - SRAM gates (11)
     - 0.008
     - 0.008
   * - flops (15,694, 15,713)
     - 1.627
     - 0.110
   * - logic and data buffers
     - 0.371
     - 0.159
   * - standard cells
     - 7.186
     - 1.038

.. list-table:: Full load, ``workload`` (mW)
   :header-rows: 1

   * - Group
     - Before
     - After
   * - clock buffers of the root tree
     - 4.395
     - 0.707
   * - clock buffers behind gates
     - 5.174
     - 9.823
   * - register and port gates
     - 1.494
     - 1.370
   * - unit and wide port gates
     - 
     - 0.138
   * - SRAM gates
     - 0.036
     - 0.037
   * - flops
     - 11.276
     - 10.296
   * - logic and data buffers
     - 4.482
     - 4.229
   * - standard cells
     - 26.858
     - 26.601

With empty events the root tree now drives only the unit gates, the port
and SRAM gates and the always-on control. Its power falls from 4.4 to
0.71 mW, and that of the flops clocked in every cycle from 1.6 to 0.11 mW.
With one jet an event the block draws 7.82 mW, which is 29.5% of the
26.63 mW workload figure of ``make check-power`` (the group split reads
26.60 mW). Under full load the clock buffers behind gates carry the power
that the root tree carried before. Full load therefore moves little, and the
ratios fall almost entirely through the idle figures.

The insertion delay rose by about one gate level, from 297 to 361 ps, against
the 380 ps limit. The routed utilization is 62.7%.
