Runs 42 to 51: the north-south outline
======================================

Release 4.0 is release 3.0's part in a 1:2 outline (doc/spec.rst, Release
4.0). Every run starts from release 3.0's synthesis (``synth.v``, MD5
``ab985b34``, rebuilt by ``make ns-synth``) and runs the stages of
``build/ns`` at four threads. Runs 43 to 47 and 49 were built in scratch
build folders by the same Makefile with ``NS=build/nsNN``; run 47's layout
was then built in ``build/ns`` by ``make ns-gds`` and gave the same DEF and
netlist byte for byte (MD5 ``7cff52c1`` and ``068ce7a8``). Slacks after the
spare stage are the flow's extraction at SS (setup) and FF (hold).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, hold after the spare stage (ps)
     - Result
     - Kept
   * - 42
     - the plan's floorplan, pins, chains and spare grid
     - +21.9, +10.1
     - sign-off: port skew 38.9 ps at ``u_input.port_data[56]`` over
       34.65 ps, everything else passing (setup +26.7, hold +9.9)
     - yes
   * - 43
     - CW at the east edge of the band under FM1 (review finding 63)
     - +19.4, +10.0
     - CW's nets longer (median half-perimeter 170 um against 108 um),
       total wire 1.6% shorter
     - no
   * - 44
     - input port gates (data, its quadrant copy, valid) one buffer
       higher
     - +19.8, +10.0
     - port skew 32.0 ps (own), now at a scan chain's end
     - in 45
   * - 45
     - 44 and port registers over the mean by more than 20 ps one buffer
       higher (five registers)
     - +19.8, +10.1
     - port skew 18.8 ps (own); the lifted quadrant copy 63.7 ps of slew
       at TT, two ICGx6p67DC inputs 60.3 and 60.2 ps
     - in 46
   * - 46
     - 45 without lifting the quadrant copy
     - +16.9, +9.7
     - port skew 21.3 ps; two gate inputs 60.3 and 60.2 ps at TT
     - in 47
   * - 47
     - 46 and leaf buffers that bring a gate's input over 70 ps at SS one
       size larger (two buffers)
     - +22.8, +10.2
     - port skew 19.2 ps, every gate, SRAM and buffer clock pin within
       50.0 ps at TT
     - yes: release 4.0
   * - 48
     - sign-off of run 47
     - 
     - stopped: ``make ns-own-checks`` rebuilt ``build/ns`` under it with
       the settings of run 49, which had been saved meanwhile
     - 
   * - 49
     - 47 and scan chains ordered by register gate in each half stripe
     - +22.0, +10.0
     - hold cells 6,232 to 4,058, placed cells 90,062 to 87,706, but 44
       clock pins of gates and buffers over 60 ps at TT
     - no
   * - 50
     - sign-off of run 49
     - 
     - clocks failed: a spare flop's clock pin at 62.4 ps at TT
       (``spare_g17_flop_0``); stopped after that, reverted (``1e25577``)
     - no
   * - 51
     - sign-off of run 47's layout, rebuilt in ``build/ns``, with
       ``--record``
     - 
     - SIGNOFF PASS, 29 checks
     - yes

Run 48 is a process fault: a Makefile target of the own checks depends on
the layout, and a settings file saved while the sign-off ran made it rebuild
the layout. The sign-off's verdict was thrown away and run 51 repeated it.

Port-register skew
------------------

Port budgets count from the mean clock arrival. In this outline the input
port registers are at the north edge and the clock pin at the east centre,
the longest way down the tree. On run 42 they came last:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.038935 ns (at most 0.03465), u_input.port_data[56]$_DFF_P_/CLK at 0.3126, mean 0.2737; 45 of 159 port registers over

The clock path of ``u_input.port_data[56]`` had nine levels with 279 ps in
cells, among them the tree's leaf buffer ahead of the input data gate
(ICGx8DC, 64 registers) and a leaf buffer behind it. Lifting that gate and
the valid gate one level, and any other port register more than 20 ps late
(four scan chain ends and the core reset's first synchronizer stage in run
47), brought the spread to 19.4 ps at sign-off. The
quadrant copy of the data gate stays where the builder put it: lifted, its
input sat on a longer net and read 63.7 ps of slew at TT.

Before and after
----------------

Release 3.0 is run 40 (sign-off) and its layout; release 4.0 is run 51
(sign-off) and run 47's layout. Own figures are from ``make lp-tables``,
``make ns-tables``, ``make ns-own-checks`` and the global-route logs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 4.0
   * - die (um), area (um2)
     - 269.568 x 133.920, 36,101
     - 134.784 x 267.840, 36,101
   * - standard-cell power at TT, workload (sign-off)
     - 22.274 mW
     - 23.695 mW (goal 24.0)
   * - of which clock network
     - 7.800 mW
     - 8.871 mW
   * - block power, with the SRAM estimate
     - 39.963 mW
     - 41.306 mW
   * - empty and one jet over full load (own)
     - 4.5%, 28.7%
     - 5.0%, 28.9%
   * - routed wire (sign-off), global-route wire
     - 556,889 um, 720,707 um
     - 553,470 um, 713,025 um
   * - clock tree: buffers, wire (tree stage)
     - 1,383, 36,481 um
     - 1,614, 38,651 um
   * - insertion delay at SS (own)
     - 360.8 ps
     - 348.0 ps
   * - setup at SS, hold (sign-off)
     - +22.3 ps, +9.8 ps
     - +27.7 ps, +9.7 ps
   * - port-register skew (sign-off)
     - 31.7 ps (``u_output.out_valid``)
     - 19.4 ps (``u_binning.pixel[10][12]``, a scan chain's end)
   * - clock slew at TT: registers (sign-off), other clock pins (own)
     - 48.3 ps; 7 pins over 60 ps, worst 75.1 ps
     - 49.6 ps; none over 60 ps, worst 50.0 ps
   * - hold cells (own, FF)
     - 5,681 (6.4% of placed cells)
     - 6,232 (6.9%)
   * - global-route overflow: first routes, final
     - 54,847 tracks, 134 tracks (tightest 108%)
     - 14,018 tracks, 14 tracks (tightest 102%)
   * - static drop, VDD and VSS (sign-off)
     - 1.05%, 1.19%
     - 0.76%, 1.24%
   * - placed cells, SLVT, utilization
     - 89,062, 11.5%, 61.9%
     - 90,062, 15.8%, 62.3%

Power by group, mW at TT from each sign-off's instance table, grouped by
``scripts/power_breakdown.py``:

.. list-table::
   :header-rows: 1

   * - Group
     - 3.0
     - 4.0
   * - clock trunk, H-tree and root buffers
     - 0.669
     - 0.781
   * - unit clock gates
     - 0.117
     - 0.161
   * - clock buffers behind unit gates
     - 3.230
     - 4.048
   * - register clock gates
     - 3.561
     - 3.817
   * - clock buffers behind register gates
     - 0.186
     - 0.028
   * - register clock pins
     - 6.604
     - 6.649
   * - registers: MAC array
     - 2.685
     - 2.749
   * - logic: MAC array
     - 1.892
     - 2.054
   * - logic: post-processing and dense head
     - 0.602
     - 0.694
   * - weight-word and activation broadcast repeaters
     - 0.220
     - 0.166
   * - every other group
     - 2.428
     - 2.538
   * - standard cells
     - 22.274
     - 23.695

The 1.42 mW of growth is three quarters clock network. The unit gates'
subtrees are built by the builder on the new placement, with 231 more
buffers and 6% more tree wire at the tree stage. The rest is mostly the MAC
array's and the dense head's logic; the wire of each group was not
measured. The part still meets the goal, by 0.31 mW.

Hold cells by endpoint class
----------------------------

``scripts/hold_cells.tcl`` at FF: a hold cell is a buffer named ``hold<N>``
by the repair, traced to the pins it feeds. Skew is the capture clock less
the launch clock on the endpoints' hold paths.

.. list-table::
   :header-rows: 1

   * - Class
     - 3.0 cells
     - 3.0 skew (ps)
     - 4.0 cells
     - 4.0 skew (ps)
   * - scan inputs (SI, ``scan_out``)
     - 3,594 (63.3%)
     - 32.6
     - 3,748 (60.1%)
     - 30.2
   * - SRAM inputs
     - 682 (12.0%)
     - 26.0
     - 1,364 (21.9%)
     - 25.3
   * - functional data
     - 1,194 (21.0%)
     - 58.1
     - 814 (13.1%)
     - 67.0
   * - other, mixed
     - 211
     -
     - 306
     -

The largest class is scan in both. On release 3.0, 2,372 of the 2,398
padded scan hops (and 2,730 of 2,752 on release 4.0) step from one register
gate's subtree to another's, where the capture clock comes about 30 ps late
at FF. Run 49 ordered each half stripe by gate and took the hold cells to
4,058, but its placement changed the tree and failed the clock slew; it is
not kept. Release 4.0's SRAM class doubled, mostly write data (796 of 844
endpoints), at about the same skew as before (25.3 against 26.0 ps); its
cause was not traced further. Release 1.0's 2,394
hold cells were counted on its first route, so they are no baseline for a
final layout; release 1.3 had 6,629.

Ten worst setup paths at SS
---------------------------

``scripts/worst_paths.tcl`` on the flow's extraction (sign-off reads
+22.3 ps and +27.7 ps):

.. code-block:: text

   release 3.0                                              release 4.0
   21.4  port -> u_cnn.u_array (scan_in[10], SI)            22.9  u_cnn.u_array -> u_cnn.u_array
   22.5  u_axis -> u_axis                                   29.3  u_moment -> u_moment
   27.3  u_binning -> u_binning                             31.6  u_cnn.u_array -> u_cnn.u_array
   27.5  u_cnn.u_array -> u_cnn.u_array                     32.6  u_binning -> u_binning
   27.9  u_cnn.u_array -> u_cnn.u_array                     32.8  u_cnn.u_array -> u_cnn.u_array
   28.1  u_binning -> u_binning                             33.8  u_axis -> u_axis
   28.4  u_cnn.u_array -> u_cnn.u_array                     34.5  u_cnn.u_array -> u_cnn.u_array
   28.4  u_axis.u_divide_xx -> u_axis                       34.8  u_cnn.u_array -> u_cnn.u_array
   28.6  u_cnn.u_array -> u_cnn.u_array                     35.5  u_cnn.u_array -> u_cnn.u_array
   28.8  u_axis.u_divide_xy -> u_axis.u_divide_xy           36.4  u_cnn.u_array -> u_cnn.u_array

Release 4.0's worst paths are inside one MAC lane (activation or weight to
product), as release 2.0's were; none crosses the outline's length.

Clock slew on every clock pin
-----------------------------

``scripts/clock_pin_slew.tcl`` at TT on the flow's extraction. Release 3.0
has seven pins over 60 ps, none of them a register pin, which sign-off
judges:

.. code-block:: text

   75.1 ps  buffer  BUFx12f  clk_south_east4200/A
   74.0 ps  gate    ICGx5    u_cnn.u_fm0.u_gate.u_cell/CLK
   69.3 ps  buffer  BUFx12f  clk_north_east4198/A
   64.3 ps  gate    ICGx8DC  u_cnn.u_unit_gate.u_cell_q2/CLK
   62.7 ps  gate    ICGx5    u_cnn.u_weights.u_cw.u_gate.u_cell/CLK
   62.2 ps  gate    ICGx5    u_binning.u_img0.u_gate.u_cell/CLK
   61.6 ps  gate    ICGx5    u_binning.u_img1.u_gate.u_cell/CLK

Release 4.0 has none (gates 50.0 ps, SRAMs 36.6 ps, buffers 48.4 ps,
registers 48.2 ps).

Why the port skew grew in release 3.0
-------------------------------------

``scripts/port_skew.tcl`` on the flow's extraction reads 20.6 ps on release
1.3 and 28.6 ps on release 3.0 (sign-off 21.4 and 31.7 ps). The latest port
register is no later in release 3.0 (323.4 against 322.8 ps). The mean moved:
removing the leaf buffers behind 1,185 register gates made the ordinary
registers 7.3 ps earlier on average (302.2 to 294.9 ps), while the gates of
the 230 port registers kept theirs. The port registers therefore sit one
buffer stage behind the mean.

Not run or not checked
----------------------

* The placements of runs 43 to 46 and 49 were not signed off; their
  figures are the flow's. Their build folders were deleted afterwards.
* Hold cells, clock-pin slew and the worst paths were read in the
  functional mode only.
* No fence holds the output registers at the south edge (review finding
  64); the port budgets and port skew are left to sign-off.
