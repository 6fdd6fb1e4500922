First whole sign-off run
========================

``signoff run signoff/bzura.toml`` ran whole on the layout of run 7
(``03_first_route.rst``), in both modes at SS, TT and FF, in 45 minutes at
``-j 8``. It passed 27 checks and failed one:

.. code-block:: text

   FAIL  crossings    1 of 2 items passed, 300 s
         fail unlisted/func: 3289 crossings with no [[crossing]] entry:
         u_ring.u_fifo.read_gray[2] (clk) to u_ring.u_fifo.u_read_sync.first_stage[2] (ring_clk),
         u_ring.u_fifo.storage[3][9] (ring_clk) to u_cnn.u_weights.write_data[9] (clk), ...
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL bzura (not signed off): 27 passed; failed: crossings

The crossings were all intended. They are the Gray pointers and the reset
handshake's three levels into two-flop synchronizers, and the FIFO entries
into the weight store. The configuration now lists them, the pointers and
handshake as synchronizers and the entries as qualified by the synchronized
write pointer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +23.3 ps (func, SS, binning rotation stage)
   * - hold slack
     - +5.1 ps (func, FF, ``ring_in_data`` to its port register)
   * - port skew, clk at SS
     - 17.7 ps (at most 34.7)
   * - clock slew at TT
     - 25.9 ps (at most 60)
   * - static drop
     - VSS 1.22% (8.5 mV, at IMG0), VDD 0.91% (6.3 mV)
   * - workload power at TT
     - 44.4 mW (SRAM 17.6, clock 11.2, leakage 1.6)
   * - mutants
     - 29 of 30 and 16 of 20 caught

The drop rests on the SRAM powers of the limits and on 32 VDD and 24 VSS feed
points on the M9 straps (``doc/integration.rst``). Because the SRAM timing
views are typical only, each path through an SRAM is an estimate. The rtl
check's proof left 1,182 of 49,773 compare points to 20,000 random cycles (the
axis unit's CORDIC), and the project's proof (``make equiv``) proves the final
netlist equal to the RTL with the synthesis stages as hints.
