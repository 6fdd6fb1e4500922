Release 1.3
===========

Release 1.3 is release 1.2 with ECO 2 (``16_eco2.rst``). It was built and
judged at commit ``84b1abe``, in a fresh clone of main with an empty build
folder (a link to a new folder under ``/var/cache``), as run 21. Later
commits change documents and the records only.

make signoff
------------

``make signoff`` built the four releases from synthesis to GDS in 7 min and
then ran the four sign-off configurations one at a time, each release's own
checks beside the next run. It took 2 h 9 min 44 s and failed at the end on
one item:

.. code-block:: text

   SIGNOFF PASS bzura: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS bzura_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS bzura_spare: 31 passed; not applicable: antenna, rebuilt, levels
   FAIL  frozen       10 of 11 items passed, 364 s
           fail layer/M1: 38 changes: _000214_ (VIA12 new at 194.157 83.241), ...
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 129 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL bzura_eco2 (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, levels
   signoff: failed:
   bzura_eco2 sign-off run --release

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release
     - Verdict
     - Run time
   * - ``bzura``
     - 1.0
     - SIGNOFF PASS, 30 checks, record 17 of 17
     - 23 min
   * - ``bzura_eco1``
     - 1.1
     - SIGNOFF PASS, 31 checks, record 17 of 17
     - 26 min
   * - ``bzura_spare``
     - 1.2
     - SIGNOFF PASS, 31 checks, record 17 of 17
     - 27 min
   * - ``bzura_eco2``, ``--release``
     - 1.3
     - SIGNOFF FAIL: 30 checks pass, ``frozen`` fails on ``layer/M1`` only
     - 27 min

ECO 2's run is the release run that the issue asks for. The release bars
take no pending row, so the ``tool:`` row for ``layer/M1``
(``signoff/pending``) fails it there, where run 20 ended in SIGNOFF OPEN.
Release 1.3 is therefore not signed off. The 38 changes are the pin
landings of ``16_eco2.rst``, and the own check that stands in passed in the
same build:

.. code-block:: text

   layer-diff: M1 same, 0 shapes added, 0 removed, 0.000000 um2
   layer-diff: V7 same, 0 shapes added, 0 removed, 0.000000 um2
   layer-diff: M8 same, 0 shapes added, 0 removed, 0.000000 um2
   layer-diff: V8 same, 0 shapes added, 0 removed, 0.000000 um2
   layer-diff: M9 same, 0 shapes added, 0 removed, 0.000000 um2
   layer-diff: PASS

The first attempt at this build, at ``ad5bdc5``, ran two configurations at a
time at eight jobs each. The kernel killed ECO 1's sign-off run for memory
73 s in, and later one of the second pair, with no other job on the
machine. The build was stopped, ``make signoff`` was changed to one run at
a time (``84b1abe``), and the build was started again from an empty folder.

Netlists and figures
--------------------

The six files below came out equal to those of the working build: release
1.0's netlist ``b044c462...``, ECO 1's ``2221b32b...``, the spare base's
``ed6e14c2...`` with DEF ``2c692dba...`` (release 1.2's), and ECO 2's
``e6d5aa26...`` with DEF ``53666d23...`` (run 20's). Every case of ECO 1 and
ECO 2 regenerated equal to the committed ones. ECO 2's figures are run 20's:
``cells_added`` 0, ``nets_rerouted`` 44, setup +9.5 ps at SS, hold +9.7 ps
at FF, 44.33 mW at TT with leakage 1.581 mW, drop 1.29%, 62.93% utilization.

Own checks
----------

Every own check of the four releases passed:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0
     - 1.1
     - 1.2
     - 1.3
   * - clock insertion delay at SS
     - 361.0 ps
     - 361.0 ps
     - 361.1 ps
     - 361.1 ps
   * - gated flops, SLVT cells
     - 99.7%, 11.4%
     - 99.7%, 11.4%
     - 99.6%, 11.4%
     - 99.6%, 11.4%
   * - empty, one jet over full load
     - 3.9%, 29.5%
     - 3.9%, 28.2%
     - 3.9%, 28.1%
     - 3.9%, 28.1%
   * - standard cells at full load
     - 26.63 mW
     - 26.63 mW
     - 26.73 mW
     - 26.73 mW
   * - four-state reset, equivalence, scan shift
     - pass, 15,713 flops
     - pass, 15,718 flops
     - pass, 15,718 flops
     - pass (netlist too), 15,718 flops
   * - other
     -
     - utilization 62.7%
     - utilization 62.9%, reach passes
     - utilization 62.9%, layers the same; reach printed

ECO 2's four-state check ran on the RTL and on the routed netlist.

Views
-----

``make -k spare-views eco2-views eco2-read-views eco2-abstract-diff
eco2-map`` passed in 96 s after the build. Every view of release 1.3 read
back on the kit, the timing models within 3.1 ps of the netlist at every
port at SS and FF, the LEF equals release 1.2's (MD5 ``bfb81a6e...``), and
the regenerated ``doc/spare_map_eco2.txt`` equals the committed one.

CI
--

``.ci/run`` on a clean clone of ``84b1abe``, with an empty home folder,
passed in 14 min 17 s, beside this build's first sign-off run.

Not checked
-----------

* Sign-off's notes are release 1.2's: typical-only SRAM views, the DRC deck
  on 76 of 378 windows with 56,791 markers of rules that stock blocks break
  not judged, and 953 of 49,845 compare points of the rtl check left to
  random cycles, the project's proof covering the netlist.
* The faults ran on copies without 131 built files of over 1 MB, and each
  fault's ``needs`` list brings the files it uses.
