Outline at 62% routed utilization
=================================

The frozen outline (die 280.80 x 140.40 um) came from the scan netlist's cell
area times an assumed growth of 1.25 for placement repair, SRAM hold buffers
and the clock tree. The routed cells grew only 1.087 times (13,695 um2 with
taps against 12,594 um2 after the scan swap), so the routed layout of run 8
read 56.8% instead of 62%. This is an outline change after RTL freeze, not an
RTL change. Its reason is this measurement.

The floorplan now sizes the core from the measured growth, and the outline
check (``flow/check_floorplan.tcl``, stage ``routed``) holds the routed
utilization to 62 +/- 1%. The routed utilization is the area of the standard
cells with taps, without fillers, plus the SRAMs, over the core. The 45 to 64%
band and the assumed factor are gone. The heights still step by 2.16 um. The
width now follows from the area, and the die aspect moves by under 1%.

The check fails on the old outline (run 8's routed DEF):

.. code-block:: text

   MISS: utilization 56.8% at routed (cells 13695 um2, SRAMs 7659 um2, core 37623 um2), outside 62 +/- 1%

Run 9 took the frozen netlist (``b010ab1``) through the whole flow on the new
outline at four threads (5 min 48 s from synthesis to the ECO stage). The
north-row plan stands as it was. The channels keep their widths, and the
front end narrows from 68.7 to 57.9 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 8 (old outline)
     - Run 9 (new outline)
   * - die (um)
     - 280.80 x 140.40
     - 270.00 x 133.92
   * - die area (um2)
     - 39,424
     - 36,158
   * - core (um)
     - 276.48 x 136.08
     - 265.68 x 129.60
   * - placement WNS / TNS (ps, ideal clocks)
     - -12.1 / -139 (run 3)
     - -35.1 / -705
   * - global-route overflow, adjusted capacity
     - 95 edges
     - 101 edges
   * - after the ECO stage, flow timing (ps)
     - setup +19.1, hold +6.0
     - setup +12.0, hold +9.5
   * - router DRC
     - 0
     - 0
   * - standard cells, taps
     - 88,172, 3,920
     - 88,006, 3,628
   * - routed utilization
     - 56.8%
     - 61.9%

Placement at the denser outline reads 23 ps worse, but the tree and the
repairs close it, and the route is clean. The overflow stays at the FM
channel's mouth, near x = 153 um, as before. Sign-off did not run on run 9,
because the clock-plan change follows on the same outline.
