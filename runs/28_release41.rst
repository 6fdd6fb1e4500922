Release 4.1
===========

Release 4.1 is release 4.0's part laid out again from the RTL with the reset
mend (``doc/spec.rst``, Release 4.1; the faults, tests and layout runs in
``27_reset_mend.rst``). Its release commit is ``0835b3e``. Run 61 is its
sign-off in the working tree, and run 62 the release build of that commit.

Run 62, the release build
-------------------------

The release build of ``0835b3e`` started at 04:56 in a fresh clone beside
the lock, with an empty build folder under ``/var/cache`` and 101 GB free.
``make signoff`` built the part to GDS, ran ``signoff/bzura_ns.toml`` with
``--release``, then the own checks, the views and their read-back.

The GDS was written at 04:59. The sign-off run under the release bars
ended:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  clocks       16 of 16 items passed, 1414 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bzura_ns: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals run 61's: setup +39.4 ps, hold +9.8 ps, power 40.505 mW,
``cell_power_mw`` 22.907 against the goal of 24.0, die 36,101 um2, wire
553,582 um.

The own checks then passed on the release build's layout: insertion delay
326.4 ps, gated flops 99.6%, SLVT 16.8%, empty and one jet 4.7% and 28.7%
of full load, the four-state reset check on the RTL and the routed netlist,
the proof of the routed netlist, the shift through all 16 chains, the
floorplan check, the spares' reach, every clock pin of gates, SRAMs and
buffers within 60 ps at TT, and the power-up replay (601 of 601). The views
were written and read back: GDS against LEF, the LEF (1:2, pins by edge),
the supply netlist, the netlist with SPEF against the SDCs of both modes at
SS and FF, and both timing models. ``make signoff`` ended with "signoff:
every sign-off run and own check passed" after 1 h 9 min 4 s.

The synthesized netlist (``e44b49af``), the routed netlist (``4ce6fdc8``)
and the routed DEF (``bcfe826b``) equal run 60's byte for byte, and so
does the DEF of the CI run on a clean clone of the same commit, built at
four threads where the release build used eight. The GDS differs from run
60's only in the dates that the writer stamps, and its digest
(``scripts/gds_digest.py``) is ``2936ba79``. ``make release-hashes`` holds
these in ``tests/cases/release41_hashes.md5`` and
``tests/cases/release41_gds.txt``.

CI
--

``.ci/run`` on a clean clone of ``0835b3e`` with an empty ``HOME`` passed in
9 min 58 s, beside the release build's sign-off run: the model checks and
the three case sets, sign-off's function checks (12 bench runs, coverage,
mutants 28 of 30 and 15 of 20), the layout through the spare stage with the
early check, the routed flow gate (setup +36.2 ps at SS, hold +10.3 ps at
FF), the floorplan check and its fault, the proof, the views with their
read-back (timing models included) and the power-up replay (601 of 601).
Lock was not applicable there, since the clone stands away from the lock.
At ``9d97334``, after the comment-only change of the tree and spare stages
and the records, the same run passed in 7 min 43 s and rebuilt the same DEF.
