Sign-off pass
=============

The second whole run of ``signoff run signoff/bzura.toml`` was made on the
frozen design (commit ``b010ab1``, whose layout is byte-identical to that of
run 7 in ``eco.def`` and ``eco.v``), with the crossings listed. It took 46
minutes at ``-j 8`` and signed the block off:

.. code-block:: text

   PASS  crossings    4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS bzura: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (``04_first_signoff.rst``)
     - This run
   * - verdict
     - FAIL (crossings unlisted)
     - PASS
   * - setup slack
     - +23.3 ps
     - +23.3 ps
   * - hold slack
     - +5.1 ps
     - +5.1 ps
   * - static drop, VSS and VDD
     - 1.22%, 0.91%
     - 1.22%, 0.91%
   * - workload power at TT
     - 44.4 mW
     - 44.4 mW
   * - coverage, lines and branches
     - 99.8%, 99.7%
     - 99.8%, 99.7%

The two uncovered lines are case defaults of the conv2 plane select
(``bzura_cnn_activation.sv``), which no legal step count reaches. The figures
are recorded in ``runs/signoff.csv``. The project's scripts measured what
sign-off does not judge, namely the insertion delay (297 ps), the gated flops
(95.0%), the SLVT share (13.8%) and the power ratios (``make check-power``).
The SRAM paths and the SRAM share of power and drop are estimates, because
they rest on typical-only SRAM views and the limits' SRAM powers.
