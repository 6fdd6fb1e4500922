Standard-cell power ratios
==========================

``make check-power`` ran the three testbench runs ``workload``, ``empty`` and
``onejet`` on the final netlist of the frozen design (commit ``b010ab1``) in
the simulator, recorded the switching activity of the traffic phase (from the
first constituent word at 14.9 us to the end of each run), and reported power
in OpenROAD at TT with the routed parasitics, SRAMs left out.

A first attempt recorded the whole run, including the weight load that the
three runs share, and read 55.8% and 66.6%. A second recorded from the first
word but kept the whole run as the record's duration, and read 54.0% and
65.8%, because the simulator counts toggles from the start of the record but
gives the whole run as its duration. The script now cuts the duration to the
window, and the workload figure then equals sign-off's (26.83 mW against
44.43 mW total less 17.63 mW of SRAM).

.. list-table::
   :header-rows: 1

   * - Run
     - Standard cells (mW)
     - Clock network (mW)
     - Sequential (mW)
     - Combinational (mW)
     - Share of full load
     - Limit
   * - ``workload``
     - 26.83
     - 11.3
     - 11.3
     - 4.3
     - 100%
     -
   * - ``empty``
     - 7.18
     - 5.37
     - 1.63
     - 0.19
     - 26.8%
     - 15%
   * - ``onejet``
     - 12.45
     - 6.96
     - 4.2
     - 1.25
     - 46.4%
     - 40%

Both ratios miss. The cause is the clock network above the leaf gates. With
one level of gates beside the registers, the trunk, the H-tree and about
1,400 tree buffers down to 1,180 gates toggle in every cycle, and so do the
clock pins of the gates (most of the sequential power of the empty run). The
idle datapath itself draws almost nothing (0.19 mW combinational).

A breakdown of the empty run by instance (OpenROAD, the same activity and
parasitics) puts 4.42 mW in the 1,392 clock buffers, 4.12 mW of it in the
462 leaf buffers that drive the gates and the ungated flops, 0.65 mW in the
1,180 gates, and 1.59 mW of flop internal power. The last is the flops that
are clocked in every cycle: the 778 flops behind no gate (5%, counted by
``make check-gating``), among them the synchronizers, and the port registers
behind their always-open gates.

The misses stand in ``signoff/pending``. A fix must stop the leaf buffers of
idle units, either with coarser enables, so that fewer gates each drive a
buffered subtree of a unit, or with gates nearer the root (one per unit,
opened by the unit's activity). The second is a change of the clock plan,
which chose one level to keep the insertion delay under 380 ps. The routed
insertion delay is 297 ps, which leaves room for one more gate (about 50 ps).
The plan change goes to review first.
