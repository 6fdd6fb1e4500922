Run 22: the first run at 656 ps, for the fast grade's plan
==========================================================

Release 1.0's stages and settings on the RTL of release 1.3 (release 1.0 with
ECO 1's and ECO 2's patches), with three changes only: the core period of
656 ps (``FAST_PERIOD_PS``), release 1.0's die instead of one sized from
the netlist, and release 1.0's signal pins copied box by box. Built in
``build/fast`` with ``make fast-gds`` (four threads), through the spare
stage and the GDS in 2 min 28 s. The plan of doc/spec.rst (Release 2.0) is
drawn from it.

Path reports are ``scripts/path_families.tcl`` at SS: placement with
ideal clocks and wires estimated from the placement, the tree stage with
propagated clocks, and the routed layout (after the ECO stage) with its
extracted parasitics. A sign-off run (``--only
frozen,slack,clocks,electrical,sdc,exceptions,constrained``) judged the
routed layout.

Results
-------

.. list-table::
   :header-rows: 1

   * - Point
     - endpoints below 0 ps
     - below +20 ps
     - worst setup (ps)
     - hold (ps)
   * - synthesis (79,879 cells, 18,900 um2, SLVT 17.7%)
     - (wire-load estimate, -317 ps as at 693 ps)
     -
     -
     -
   * - placement, ideal clocks
     - 30
     - 229
     - -15.6
     - -2.7
   * - after the tree and its repair
     - 0
     - 256
     - +6.6
     -
   * - routed, the ECO stage's extraction
     - 0
     - 56
     - +1.2
     - +9.6 (spare stage, FF)
   * - sign-off (partial run, all seven checks PASS)
     -
     -
     - +4.0
     - +9.8

Routed: 92,034 cells, SLVT 9.3%, utilization 63.0% at routed, insertion
delay 362.0 ps at SS, 99.6% of flops gated. The tree stage's report gives
the families as launch -> capture (endpoints below +20 ps, worst): placement
u_axis -15.6 (48), u_moment -10.6 (76), spine -7.9 (4), u_divide_yy -6.2
(11), u_binning -5.0 (31); after the tree, MAC array +6.6 (157), register-gate
enables +7.1 (15, filed as ports by the first version of the script), u_moment +10.4 (32), u_binning +11.7 (21), spine +13.1 (7).

Twenty worst routed paths
-------------------------

Slack and clock arrivals in ps; launch is the late arrival at the launching
register's clock pin, capture the early one at the capturing register.

.. list-table::
   :header-rows: 1

   * - Rank
     - Slack
     - Depth
     - Launch
     - Capture
     - Startpoint
     - Endpoint
   * - 1
     - 1.2
     - 13
     - 323.3
     - 285.4
     - ``array.g_row[0].g_column[3].u_lane.weight[1]/QN``
     - ``array.g_row[0].g_column[3].u_lane.product[11]/D``
   * - 2
     - 5.5
     - 12
     - 337.4
     - 272.1
     - ``array.g_row[2].g_column[9].u_lane.weight[0]/QN``
     - ``array.g_row[2].g_column[9].u_lane.product[10]/D``
   * - 3
     - 12.6
     - 14
     - 325.0
     - 287.0
     - ``array.g_row[0].g_column[14].u_lane.weight[1]/QN``
     - ``array.g_row[0].g_column[14].u_lane.product[10]/D``
   * - 4
     - 12.7
     - 13
     - 315.4
     - 270.7
     - ``array.g_row[6].g_column[8].u_lane.weight[2]/QN``
     - ``array.g_row[6].g_column[8].u_lane.product[10]/D``
   * - 5
     - 12.9
     - 11
     - 315.1
     - 282.8
     - ``spine.held_odd[4][19]/QN``
     - ``spine.g_post[4].u_post_odd.result[6]/D``
   * - 6
     - 13.3
     - 13
     - 323.3
     - 285.4
     - ``array.g_row[0].g_column[3].u_lane.weight[1]/QN``
     - ``array.g_row[0].g_column[3].u_lane.product[10]/D``
   * - 7
     - 14.1
     - 12
     - 327.1
     - 269.5
     - ``array.g_row[4].g_column[7].u_lane.weight[2]/QN``
     - ``array.g_row[4].g_column[7].u_lane.product[10]/D``
   * - 8
     - 14.1
     - 16
     - 327.7
     - 278.4
     - ``u_moment.eta_3[2]/QN``
     - ``u_moment.eta2_low_4[25]/D``
   * - 9
     - 14.2
     - 16
     - 323.2
     - 276.1
     - ``array.g_row[6].g_column[1].u_lane.weight[1]/QN``
     - ``array.g_row[6].g_column[1].u_lane.product[10]/D``
   * - 10
     - 14.4
     - 15
     - 329.2
     - 270.7
     - ``u_axis.u_divide_xx.quotient[22]/QN``
     - ``u_axis.u_divide_xx.remainder[6]/D``
   * - 11
     - 14.7
     - 14
     - 314.0
     - 269.7
     - ``array.g_row[5].g_column[11].u_lane.activation[2]/QN``
     - ``array.g_row[5].g_column[11].u_lane.product[10]/D``
   * - 12
     - 14.9
     - 12
     - 327.6
     - 283.8
     - ``spine.g_post[9].u_post_odd.shift_held[3]/QN``
     - ``spine.g_post[9].u_post_odd.result[4]/D``
   * - 13
     - 15.2
     - 14
     - 333.3
     - 278.9
     - ``array.g_row[2].g_column[5].u_lane.weight[2]/QN``
     - ``array.g_row[2].g_column[5].u_lane.product[10]/D``
   * - 14
     - 15.2
     - 14
     - 324.6
     - 278.8
     - ``u_binning.point[4][0]/QN``
     - ``u_binning.point[5][28]/D``
   * - 15
     - 15.3
     - 13
     - 332.9
     - 284.9
     - ``sequencer.post_colsum/QN``
     - ``spine.g_post[9].u_post_even.result[0]/D``
   * - 16
     - 15.6
     - 11
     - 317.0
     - 270.4
     - ``array.g_row[7].g_column[3].u_lane.weight[1]/QN``
     - ``array.g_row[7].g_column[3].u_lane.product[10]/D``
   * - 17
     - 15.9
     - 13
     - 338.3
     - 273.2
     - ``array.g_row[2].g_column[2].u_lane.activation[2]/QN``
     - ``array.g_row[2].g_column[2].u_lane.product[10]/D``
   * - 18
     - 15.9
     - 15
     - 318.8
     - 278.2
     - ``u_axis.centre_phi[0]/QN``
     - ``u_binning.point[1][27]/D``
   * - 19
     - 16.0
     - 13
     - 318.1
     - 273.2
     - ``array.g_row[6].g_column[14].u_lane.weight[1]/QN``
     - ``array.g_row[6].g_column[14].u_lane.product[10]/D``
   * - 20
     - 16.2
     - 13
     - 323.6
     - 278.0
     - ``array.g_row[5].g_column[13].u_lane.activation[2]/QN``
     - ``array.g_row[5].g_column[13].u_lane.product[10]/D``

Routed families (below +20 ps): MAC array 34 (worst +1.2), spine 4
(+12.9), u_moment 3 (+14.1), u_divide_xx 3 (+14.4), u_binning 1 (+15.2),
sequencer to spine 3 (+15.3), axis to binning 1 (+15.9), axis and its
dividers 6 (+16.4 to +19.7), a register gate's enable 1 (+17.2).

The worst path in sign-off's report (SS, func): lane (0, 3) ``weight[1]``
on the north-west copy of the array's unit gate (``u_cell_q2``, clock at
325.5 ps) to ``product[11]`` of the same lane on the north-east copy
(``u_cell_q3``, 287.4 ps), common path credit 11.4 ps, library setup
31.5 ps, slack +4.0 ps.

SRAM paths (routed, SS): the least slack out of a macro is +124.9 ps
(``u_cw`` to the spine), into one +55.6 ps (``u_cr0`` address).
