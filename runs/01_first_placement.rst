First placement
===============

Runs 1 and 2 took the full block through synthesis, the floorplan and
placement with ideal clocks. Run 1 was made on the first integration of the
RTL, run 2 on the complete RTL of commit ``01ff2ab``.

The floorplan follows the plan, with CR0, the front end, the IMG stack, CW,
FM0, FM1 and DW0 in the north row and CR1 and DW1 in the south corners. The
die is 272.16 x 136.08 um. Its core area comes from the synthesized cell area
after the scan swap (11,539 um2) times 1.25 for repair, SRAM hold buffers and
the clock tree, plus 7,659 um2 of SRAM, at 62% utilization. The floorplan check
read 61.4% at the floorplan and 55% placed.

.. code-block:: text

   from -> to                  endpoints   tns (ps)   wns (ps)
   u_cnn -> u_cnn                     53     -360.6      -25.4
   u_axis -> u_axis                   20     -122.2      -15.1
   u_moment -> u_moment               18      -93.6      -15.4
   u_binning -> u_binning              5      -28.8       -9.0
   u_axis -> u_binning                 3      -17.7       -8.7

Each failing path stays inside one unit, which makes the misses logic depth
rather than wire. The worst was the CNN's plane-row select (``fill_row`` to
128 ``plane_next`` bits), then a bias load into the lane accumulators, the
moment unit's partial-product adds and one CORDIC iteration of the axis unit.

The global-route estimate used 19.8% of the tracks, with 13 gcell edges one
or two tracks over, all at the mouth of the FM channel (x about 159 um,
y 80 to 90 um), where the spine meets FM0 and FM1. The array's east boundary
(design review finding 10) showed no congestion.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesized cells
     - Placed cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - 1
     - 69,768
     - about 74,000
     - -20.5
     - -164
     - -8.9
   * - 2
     - 73,793
     - 77,844
     - -25.4
     - -623
     - -10.2

Run 2 is within 5% of the period (35 ps). The paths went to the RTL timing
pass of ``02_rtl_timing.rst``. LANES stays at 128, because the placed count
before the clock tree is near the planned 82,000 and all lanes work in the
schedule.
