First route
===========

Runs 4 to 7 took the block through the clock tree, global and detailed
routing, extraction, the ECO stage and the GDS.

Clock tree
----------

``clk`` runs from the north-centre pin to a BUFx16f at the die centre and on
to four BUFx12f taps at the quadrant centres, on double-width, double-spaced
M6 and M7 wires. The tree builder builds the LVT trees below the taps with a
skew bound of 30 ps. The SRAM clock gates are ICGx5, because an SRAM clock pin
loads 25 fF and an ICGx2 gave it a 159 ps slew. They are taken off the tree
before it is built and hung one level above the leaves afterwards. We compared
four structures on the real database before routing:

.. list-table::
   :header-rows: 1

   * - Structure
     - Max insertion (ps)
     - Mean (ps)
     - Tree skew (ps)
     - Hold buffers
   * - centre, halves, then taps
     - 359.6
     - 342.2
     - 24.8
     - 1,958
   * - centre to four taps (kept)
     - 348.5
     - 324.6
     - 17.8
     - 1,976
   * - trunk only
     - 349.0
     - 314.8
     - 18.2
     - 2,187
   * - builder alone
     - 327.5
     - 297.8
     - 17.0
     - 1,677

The builder alone is shorter, but it gives the tree no fixed trunk from the
north pin, which the sorter and serializer are balanced to. Building only
below listed tap nets left gated branches unbalanced (132 ps of spread on a
test block), so the builder runs on every net below the taps.

Routing
-------

Run 4 routed with 9 markers left (6 M4 spacing, 3 M4 shorts), all at
x = 93.5 um, y = 115.97, 121.97 and 127.97 um. Each IMG macro's clock pin lies
0.12 um below its top edge, where the next macro of the abutted stack
begins. Run 5 opened a gap of 0.54 um between the macros, which put the lower
macros' pins off the M4 track grid (pitch 48 nm), and detailed routing stopped:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_binning.u_img1.u_macro/rd_out[0]
   (fakeram7_64x28). 195 pins have none

Run 6 used a gap of twelve M4 tracks (0.576 um) and routed with no marker and
no antenna violation. Global routing had 77 to 95 gcell edges over the
adjusted capacity and none over the real tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Hold (ps)
     - Router markers
     - Cells
   * - 4, abutted IMG stack
     - +3.4
     - +9.1
     - 9
     - 78,404
   * - 6, twelve-track gap
     - +8.2
     - -4.0
     - 0
     - 88,367
   * - 7, ring port gate without keep attribute
     - +19.1
     - +6.0
     - 0
     - 88,172

Setup and hold are after extraction at the slow and fast corners. The hold
miss of run 6 came back positive in run 7 after the flow was rerun, and the
ECO stage found nothing to repair there. The tree builder and hold repair
inserted 2,394 hold buffers, most of them on SRAM inputs.

The project's checks on run 6's final layout gave an insertion delay of
309.3 ps at SS (mean 287.0 ps, limit 380), 95.0% of flops behind clock gates
(limit 92%) and 12.1% SLVT cells (limit 32%).
