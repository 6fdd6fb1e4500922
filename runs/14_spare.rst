Spare base of release 1.2
=========================

Release 1.2 adds 42 groups of spare cells to ECO 1's routed layout, as the
base for later fixes in metal only (``doc/spec.rst``, Spare cells). The plan
was reviewed before the stage was written (rows 25 to 31 of
``doc/design_review.rst``). The stage is ``flow/spare.tcl``
(``make spare-layout``), which starts from ``build/eco1/layout/7_eco.odb``.

The stage lays a grid of 9 by 5 centres over the core and drops the three
whose nearest filler is more than half a pitch away (at 252.7/15.1,
134.8/118.8 and 252.7/118.8 um, inside SRAMs). Each group's 15 cells take
the runs of fillers of one flavour nearest the centre, widest first, and
leftover sites get fillers. Every data input goes on the group's tie-low
net, and each spare flop's clock on the net that feeds the gate of its
nearest gated register. The tie nets are routed new, and the clock nets
keep their wires and gain one branch each. The stage then extracts, times
both corners with scan enable free, checks for clock pins without a clock
and for unconstrained endpoints, and marks the spares and tie nets
``dont_touch``.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - spare cells placed
     - 630 in 42 groups: 84 NAND2x1, 84 INVx1, and 42 each of NOR2x1,
       AND2x2, OR2x2, AOI22x1, OAI21x1, XOR2x2, BUFx6f, BUFx2, SDFHx1,
       TIEHIx1 and TIELOx1
   * - spare area
     - 68.0 um2, 0.49% of release 1.1's 13,906 um2 of standard cells with taps
   * - threshold flavour, taken from the fillers replaced
     - 208 LVT, 371 RVT, 51 SLVT
   * - sign-off's ``cells_added``
     - 588 (placed cells 91,109 to 91,739), the 630 spares less the 42
       tie-high cells (below)
   * - cells removed, resized or moved
     - 0, 0, 0 (sign-off's figures, and the stage's own comparison of every
       release-1.1 cell)
   * - fillers replaced, fillers added in leftover sites
     - 2,478 and 207 (from the DEF's component counts)
   * - nets routed by the stage
     - 83: 42 new tie nets and 41 clock nets that gained a spare flop (two
       flops share one)
   * - sign-off's ``nets_rerouted``
     - 129, the rest rerouted around them by the router
   * - dont_touch flags in the database
     - 672 (630 spares, 42 tie nets)
   * - scan chains
     - unchanged; the 42 spare flops are on no chain

Before and after
----------------

ECO 1's figures are from its sign-off run and own checks on the layout of
run 16 (``12_eco1.rst``). The spare base's are from the ``--record`` run of
``signoff/bzura_spare.toml`` (SIGNOFF PASS, 30 checks) and
``make spare-own-checks`` on the layout of ``4ff32c5``, run 18. The power
ratios use the same patched bench runs as release 1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1 (release 1.1)
     - Spare base (release 1.2)
   * - spare cells, spare area
     - 0
     - 630, 68.0 um2
   * - placed cells, standard-cell area (sign-off)
     - 91,109, 13,800.6 um2
     - 91,739, 13,868.5 um2
   * - routed utilization (``check_floorplan.tcl``)
     - 62.7%
     - 62.9% (cells 13,974 um2 with taps, SRAMs 7,659 um2, core 34,376 um2)
   * - setup at SS, hold at FF (sign-off)
     - +9.5 ps, +9.7 ps
     - +9.5 ps, +9.7 ps
   * - static drop, worst rail (sign-off)
     - 1.29%
     - 1.29%
   * - workload power at TT (sign-off)
     - 44.22 mW
     - 44.32 mW
   * - of it leakage, clock
     - 1.580 mW, 11.99 mW
     - 1.581 mW, 12.04 mW
   * - standard cells on ``workload`` (``power_ratio.tcl``)
     - 26.63 mW
     - 26.73 mW
   * - empty over full load
     - 3.9%
     - 3.9% (1.04 mW)
   * - one jet over full load
     - 28.2%
     - 28.1% (7.52 mW)
   * - clock insertion delay at SS
     - 361.0 ps
     - 361.1 ps; the spare flops arrive from 225.3 ps, ahead of the gates
   * - gated flops
     - 99.7% (15,668 of 15,718)
     - 99.6% (15,704 of 15,760; 36 of the 42 spare flops behind a gate)
   * - SLVT cells
     - 11.4%
     - 11.4%
   * - equivalence with ECO 1's patched RTL, scan shift, four-state reset
     - pass
     - pass (15,718 flops on 16 chains, 42 spare flops counted apart)
   * - abstract
     - ``bzura.lef`` MD5 ``bfb81a6e...``
     - the same file (``make spare-abstract-diff``)

The power grows by 0.10 mW, half in the clock: the 42 spare flops are clock
sinks and their branches switch with the clock. The leakage grows by 1 uW
at TT.

Reach
-----

``make spare-reach`` on the spare base, straight-line distance between
centres, limit 22 um:

.. code-block:: text

   spare reach: 91109 standard cells, 42 groups, 0 spares used, limit 22.0 um
   ok   nand2   84 spares, largest distance  19.8 um (cell at 120.2 108.4), 99% within 17.7 um, Manhattan  27.4 um
   ok   or2     42 spares, largest distance  21.6 um (cell at 120.2 108.4), 99% within 18.1 um, Manhattan  29.4 um
   ok   flop    42 spares, largest distance  21.4 um (cell at 120.2 108.4), 99% within 18.1 um, Manhattan  29.9 um
   ok   tielo   42 spares, largest distance  19.9 um (cell at 32.2 79.2), 99% within 18.1 um, Manhattan  28.1 um
   spare reach: PASS

Every kind lies within 19.8 to 21.6 um of every standard cell, 29.9 um at
most in Manhattan distance. The farthest cells sit under CW, where the grid
centre at 134.8/118.8 um fell inside FM0 (120.2/108.4 um), and at the south
edge between groups 6 and 7 (179/2.3 um). With group
13 taken out of the DEF the check fails at 27.5 um for NOR2 (sign-off fault
``spare_group_removed``). A group whose neighbours are close, such as 22 at
the core's centre, fails it only just (22.0 to 23.0 um).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - spare flops on the net ahead of the nearest register's leaf buffer,
       clock nets' wires destroyed and routed again
     - the flow's hold at FF fell from 9.8 to 3.5 ps: a scan hop in the CNN
       array whose capture clock came 13 ps later behind a rerouted
       register-gate net. That net was also the gate's output, not the
       unit's clock that the plan meant.
   * - spare flops on the clock net feeding the nearest register's gate,
       clock wires kept
     - hold at FF 9.8 ps as before; sign-off's structure, routing and clocks
       checks passed, and frozen failed on ``clock_tree`` with the 42 new
       sinks until ``except = ["spare_*"]`` was given
   * - the same, with the except entry (run 18)
     - SIGNOFF PASS, 30 checks

Sign-off's cell count
---------------------

Sign-off's ``cells_added`` reads 588 for the 630 spares, and its report does
not say which 42 it leaves out. Three ``--only frozen`` runs on the layout
of run 18 (``build/scratch`` copies of ``signoff/bzura_spare.toml``, not
committed) settle it:

* without ``except``, ``clock_tree`` fails with exactly the 42 spare flops
  as added sinks, and ``cells_added`` is still 588;
* with ``keep = ["placement"]`` alone, so that no clock-tree item is judged,
  it is still 588, so the flops are counted;
* with ``keep = ["placement"]`` on a copy of the DEF without the 42
  ``spare_gNN_tiehi_0`` cells, it is still 588.

Removing the tie-high cells leaves the count as it was, so they are the 42
that it leaves out. They are the only spares with no net at all: a
``TIEHIx1`` has no input, and its output is left open on the base (the
netlist writes them as ``TIEHIx1 spare_g01_tiehi_0 ();``). Sign-off counts
them like fill and taps, which also connect to no signal net. ECO 2 uses
none of them for that reason (``doc/spec.rst``, ECO 2).

The unused setting ``SPARE_CLOCK_REROUTE`` of the first attempt was removed
from ``flow/spare.tcl`` at ``7735e07``. The stage rebuilt from it gives
release 1.2's files again: netlist MD5 ``ed6e14c2...`` and DEF MD5
``2c692dba...``, in 25 s.

Trial fix
---------

A trial fix on a copy of the spare base, kept out of the release, shows a
change on the spares in metal only (``flow/spare_trial.tcl``,
``make spare-trial-signoff``, finding 30). It clears ``dont_touch`` on three
spares of group 22 and on its tie net, puts ``inv_0`` and ``inv_1`` in series
ahead of ``u_cnn.u_array.g_row[2].g_column[9].u_lane.activation[7]`` and
``buf2_0`` ahead of ``u_cnn.u_array.g_row[2].g_column[8].u_lane.product[7]``,
and routes the six nets whose pins changed. The function is unchanged.

.. list-table::
   :header-rows: 1

   * - Endpoint (D), SS
     - Setup before, after (ps)
     - Hold before, after (ps)
   * - ``activation[7]``, two inverters
     - 222.4, 195.4
     - 163.6, 185.5
   * - ``product[7]``, BUFx2
     - 128.4, 103.7
     - 113.9, 136.5

The router left no marker in its first iteration, and the tie net went from
27 pins to 24. Sign-off on the trial
(``signoff/bzura_spare_trial.toml``, frozen with ``base_layers`` kept):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 112 s
   PASS  frozen       6 of 6 items passed, 409 s
   PASS  lvs          7 of 7 items passed, 512 s
   PASS  bench        16 of 16 items passed, 702 s
   PASS  equiv        6 of 6 items passed, 705 s
   PASS  slack        36 of 36 items passed, 749 s
   PASS  routing      6 of 6 items passed, 942 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PARTIAL bzura_spare_trial (not signed off): 8 passed; not applicable: antenna

Frozen found no change to the base layers, placement, pins, pin order,
outline or clock tree, with ``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized`` at 0 and ``nets_rerouted`` at 6. The
proof found the trial netlist equal to ECO 1's RTL, and setup (+9.5 ps at SS)
and hold (+9.7 ps at FF) are the spare base's. The run left out DRC, the
power and drop checks and the own checks, and the router's own check found
no marker. It was not run with ``--release``.

The spare map marks the three spares used, and the reach check counts them
out. It then fails for inverters (22.4 um from a cell at 127.5/61.7 um),
because group 22 has no inverter left. The limit is the base's, so the trial
target prints reach and does not judge it.

Not checked
-----------

* Sign-off's notes are release 1.1's: typical-only SRAM views, so SRAM
  timing, power and the drop are estimates; the DRC deck on 76 of 378
  windows, with 56,782 markers in 13 rules that stock blocks break not
  judged; the rtl check left 953 of 49,845 compare points to random cycles,
  and the project's proof covers the netlist.
* No fix uses a spare flop yet, so its scan hookup and a chain list with a
  spare in it were not tried.
