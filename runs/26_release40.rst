Release 4.0
===========

Release 4.0 is release 3.0's part in a 1:2 outline, its constituents in
from the north and its scores out to the south (doc/spec.rst, Release 4.0;
the measures and closure in ``25_ns_closure.rst``). Its release commit is
``a3c6182``. Run 51 is its sign-off in the working tree, and run 52 the
release build of that commit.

Run 52, the release build
-------------------------

The release build of ``a3c6182`` started at 15:00 in a fresh clone beside
the lock (the release clone), with an empty build folder under
``/var/cache`` and 80 GB free on the disk. A first start on ``a8a4f63`` was
stopped after a few minutes, when the working tree's own checks showed the
proof's netlist copy failing on a cloned tap buffer of the derivative's
tree (fixed in ``tools/equiv.sh``, ``a3c6182``). ``make signoff`` built
every release to GDS in 11 min and then ran the seven configurations one at
a time, with each release's own checks beside the next run, in one piece:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict (lock applied)
     - Checks passed
     - Ended
   * - ``bzura`` (1.0)
     - SIGNOFF PASS
     - 30
     - 15:36
   * - ``bzura_eco1`` (1.1)
     - SIGNOFF PASS
     - 31
     - 16:05
   * - ``bzura_spare`` (1.2)
     - SIGNOFF PASS
     - 31
     - 16:28
   * - ``bzura_eco2`` (1.3)
     - SIGNOFF OPEN, on its ``tool:`` row ``frozen`` ``layer/M1`` (still 38
       ``VIA12`` landings counted by signoff 1.6d)
     - 30
     - 16:53
   * - ``bzura_fast`` (2.1)
     - SIGNOFF PASS
     - 31
     - 17:17
   * - ``bzura_lp`` (3.0)
     - SIGNOFF PASS
     - 30
     - 17:40
   * - ``bzura_ns`` (4.0), ``--release``
     - SIGNOFF PASS under the release bars, lock 3 of 3, record within 2%
       of run 51's rows, goals 3 of 3 (``cell_power_mw`` 23.695 mW, die
       36,101 um2)
     - 30
     - 18:08

The derivative's figures equal run 51's (setup +27.7 ps, hold +9.7 ps,
``power_mw`` 41.306 mW, the same frozen counts against release 3.0). The own
checks of releases 1.0 to 3.0 passed beside the next run.

At 18:36, when this record was last committed, the derivative's own checks
in the release build had passed insertion delay (348.0 ps), gated flops
(99.6%) and SLVT (15.8%), and were in the own power run. The rest of them
(power ratios, four-state checks, proof, scan shift, floorplan check,
spares' reach, clock tables), ``make ns-views ns-read-views`` and ``make
release-hashes`` had not finished and are not recorded here. The same own
checks passed in the working tree on the same files (run 51's layout; the
proof after ``a3c6182``'s fix), and CI ran the floorplan check, its fault and
the proof on a clean clone. Release 4.0's synthesized and routed netlists,
DEF and GDS of this build equal the working build's (``ab985b34``,
``068ce7a8``, ``7cff52c1``, GDS ``d0112802`` with the dates zeroed) and were
added to ``make release-hashes``.

Views in the working tree
-------------------------

``make ns-views ns-read-views`` on run 51's layout (18:38): the abstract
reads back at 134.784 x 267.84 um (0.503 wide over high) with 65 pins north
and south on M5, 101 west and 2 east on M4, supply pins on M8 and M9 and
blockages on M1 to M7; the supply netlist, the netlist with its SPEF and
SDCs pass. The SS timing model fails two items:

.. code-block:: text

   FAIL: input setup slack, bzura_ss.lib against netlist_ss.txt, 116 ports, difference -0.4 ps (scan_in[1]) to +157.6 ps (scan_in[14])
   FAIL: output setup slack, bzura_ss.lib against netlist_ss.txt, 114 ports, difference -189.4 ps (scan_out[14]) to -0.3 ps (scan_out[0])

The models are written with ``constraints/bzura_views.sdc``, which does not
yet hold scan chain 14 to ``ring_clk``. This is open; the FF model was not
read back.
