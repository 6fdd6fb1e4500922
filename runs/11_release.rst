Release 1.0
===========

Release 1.0 was built from a fresh clone of main with an empty build folder
(a link to a new folder under ``/var/cache``), at commit ``1596c3b``, and
judged at commit ``79c3149``, which differs from it only in documents, the
empty pending list, the record of figures and the equivalence script of
``tools/``. No flow input changed between the two, so the layout was not
rebuilt.

Sign-off
--------

``make signoff`` built the block from synthesis to GDS in about four minutes
and ran the whole sign-off. Every check passed but ``record``, whose figures
were those of the old outline:

.. code-block:: text

   SIGNOFF FAIL bzura (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
   fail core_area_um2: 34376, recorded as 37623 (within 752)
   fail die_area_um2: 36101, recorded as 39424 (within 788)
   fail setup_slack_ns: 0.009451, recorded as 0.023346 (within 0.0139)
   fail wire_length_um: 5.7542e+05, recorded as 5.5456e+05 (within 1.11e+04)

The four moved as expected: the core and the die shrank by the outline
change of run 9, the wires lengthened with the denser outline and the unit
gates' subtrees, and the worst setup path, now in the axis unit's divide,
has 9.5 ps where the frozen layout had 23.3 ps. Because ``make signoff``
stops at the sign-off command's failure, the project's checks were run after
it by their make targets, in the same build folder.

Release run
-----------

A ``--record`` run on the placement, routing and slack checks then wrote the
figures of run 14 into ``runs/signoff.csv`` (commit ``79c3149``), since a
release run compares with the record and cannot write it. ``signoff run
signoff/bzura.toml --release`` at ``79c3149``, in the same build, passed
every check, the release-only fault on the power-ratio script included:

.. code-block:: text

   PASS  faults       3 of 3 items passed, 821 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bzura: 30 passed; not applicable: frozen, antenna, rebuilt, levels

It took 51 minutes at eight jobs. Its notes are those of the run before:

* The SRAM timing and power are estimates from typical-only views.
* The DRC deck ran on 76 of 378 windows, and 56,586 markers in 13 rules that
  stock blocks break were not judged.
* The rtl check left 942 of 49,830 compare points to 20,000 random cycles
  (``make equiv`` proves the netlist).

Project checks
--------------

All of the project's checks passed in the release build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - ``make check-clock``
     - 361.0 ps at SS (registers 309.6 to 358.0 ps)
     - 380 ps
   * - ``make check-gating``
     - 15,663 of 15,713 flops gated, 99.7%
     - 92%
   * - ``make check-slvt``
     - 10,421 of 91,036 cells, 11.4%
     - 32%
   * - ``make check-power``
     - empty 1.04 of 26.63 mW, 3.9%; one jet 7.85 mW, 29.5%
     - 15%, 40%
   * - ``make xcheck``
     - 0 unknown or non-zero output samples after reset
     -
   * - ``make equiv``
     - equivalent, 32 s
     -
   * - ``make scan-shift``
     - 16 chains, 15,713 flops, no error
     -
   * - ``make check-floorplan``
     - 62.7% routed, die 269.57 x 133.92 um
     - 62 +/- 1%

Hand-off views
--------------

``make views`` and ``make read-views`` ran in the release build. Every view
read back on the kit with no warning, the abstract is 269.57 x 133.92 um with
its pins on the planned edges, and both timing models agree with the netlist
and SPEF within 3.1 ps at every port (``runs/07_views.rst`` describes the
read-back).

.. list-table::
   :header-rows: 1

   * - File
     - Size (bytes)
   * - ``bzura.gds``
     - 136,190,054
   * - ``bzura.lef``
     - 40,755
   * - ``bzura_pg.v``
     - 14,386,683
   * - ``bzura.v``
     - 11,655,231
   * - ``bzura_ss.lib``
     - 628,691
   * - ``bzura_ff.lib``
     - 624,759
   * - ``bzura_ss.spef``, ``bzura_ff.spef``
     - 97,941,046 each
   * - ``bzura_func_ss.sdc``, ``bzura_func_ff.sdc``
     - 4,244, 4,221
   * - ``bzura_shift_ss.sdc``, ``bzura_shift_ff.sdc``
     - 4,288, 4,264

Figures against the README
--------------------------

The README's figures were taken from this build: sign-off's setup slack
(+9.5 ps), hold slack (+9.7 ps), static drop (1.29% VSS, 0.91% VDD),
workload power (44.21 mW), die (36,101 um2), utilization (62.7%), placed
cells (91,036) and synthesized cells (79,281), and the project's checks
above. The same checks on the layout of run 14 in the working build gave the
same figures to the last digit, because the flow gives identical results at
four threads.
No figure differs from the README by more than the record check's 2%. Against
the record of the frozen layout, four figures moved beyond it, each for the
reason given under Sign-off.

