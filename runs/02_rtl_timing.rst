RTL timing pass
===============

Run 3 repeated the placement of run 2 after RTL changes aimed at the paths of
``01_first_placement.rst`` (commit ``3f3bba9``).

* A prefix adder replaced ripple carry chains in the moment unit's
  partial-product adds, the radix-4 trial subtractions, the CORDIC adds and
  the spine's column sums.
* The CNN sequencer decodes the plane-row select a cycle early, one bit per
  row, and copies the channel select per row, which removes the 128-load
  ``fill_row`` net.
* Each row's bias is copied once per four columns a cycle after the feed
  reads it, so the accumulator's load no longer passes the feed's mux.
* The axis unit squares one cycle later (a free cycle before the CORDIC) and
  precomputes the square difference.

.. list-table::
   :header-rows: 1

   * - Measure
     - Run 2
     - Run 3
   * - WNS
     - -25.4 ps
     - -12.1 ps
   * - TNS
     - -623 ps
     - -139 ps
   * - cells after synthesis
     - 73,793
     - 80,731
   * - gated flops
     - 94.8%
     - 95.1%

The remaining misses were binning's two-iterations-a-stage rotation
(-12.1 ps), the axis CORDIC (-8.2 ps), the second-moment divides (-6.3 ps),
the moment multipliers (-4.7 ps) and CNN post-processing (-3.8 ps). They were
left to placement repair, which met them after the clock tree (run 6). All ten
testbench runs passed before and after. The change cost 9% more cells.
