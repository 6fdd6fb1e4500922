Release 1.2
===========

Release 1.2 is release 1.1 with the spare base (``14_spare.rst``). It was
built and judged at commit ``02de9d3``, in a fresh clone of main with an
empty build folder (a link to a new folder under ``/var/cache``). Later
commits change documents, the records, and two make rules for the pictures
and the trial fix, and no built file.

Build
-----

``make build/bzura/final.gds eco1-gds eco1-synth eco1-cases eco1-bench
spare-gds`` built release 1.0 from synthesis to GDS, ECO 1 on its database
and the spare base on ECO 1's, in six and a half minutes. Every ECO case regenerated
equal to the committed ones, and all 21 ECO runs passed. The three netlists
came out equal to those of the working build: release 1.0's ``b044c462...``,
ECO 1's ``2221b32b...`` and the spare base's ``ed6e14c2...`` (its DEF too).

Releases 1.0 and 1.1 rebuilt
----------------------------

``make eco1-signoff`` ran ECO 1's whole sign-off and then its own checks:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bzura_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   PASS clock insertion delay 361.0 ps, limit 380 ps
   PASS gated flop share 99.7%
   PASS SLVT share 11.4%, limit 32%
   PASS empty over full load 3.9%, limit 15%
   PASS onejet over full load 28.2%, limit 40%
   XCHECK PASS
   equiv: PASS eco.v in 49 s
   scan-shift: PASS eco.v, 16 chains, 15718 flops, 3 s

Release 1.0's ``make signoff`` was started beside it, and its sign-off run was
killed by the kernel for memory after 267 s, with the spare base's own
checks running beside both (34 GB of 47 in use with two sign-off runs
alone). Its own checks went on and passed. The whole ``make signoff`` was
run again once release 1.1's checks had ended, beside the spare base's
release run:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bzura: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS clock insertion delay 361.0 ps, limit 380 ps
   PASS gated flop share 99.7%
   PASS SLVT share 11.4%, limit 32%
   PASS empty over full load 3.9%, limit 15%
   PASS onejet over full load 29.5%, limit 40%
   XCHECK PASS
   equiv: PASS eco.v in 36 s
   scan-shift: PASS eco.v, 16 chains, 15713 flops, 3 s

Spare base
----------

``make -k spare-own-checks eco1-views spare-views spare-read-views
spare-abstract-diff spare-map`` passed, and left the committed spare map as
it was:

.. code-block:: text

   PASS clock insertion delay 361.1 ps, limit 380 ps
   PASS gated flop share 99.6%
   PASS SLVT share 11.4%, limit 32%
   PASS empty over full load 3.9%, limit 15%
   PASS onejet over full load 28.1%, limit 40%
   XCHECK PASS
   equiv: PASS eco.v in 37 s
   scan-shift: 42 spare flops (spare_*) on no chain, counted apart
   scan-shift: PASS eco.v, 16 chains, 15718 flops, 3 s
   ok: utilization 62.9% at routed (cells 13974 um2, SRAMs 7659 um2, core 34376 um2)
   spare reach: PASS
   spare-abstract-diff: bzura.lef equals release 1.1's
   spare map: 42 groups, 630 cells, 68.0 um2, written to doc/spare_map.txt

The spare base's timing models read back within 3.1 ps of its netlist at
every port, at SS and FF, and its ``bzura.lef`` is release 1.0's and 1.1's
file (MD5 ``bfb81a6e...``).

Release run
-----------

``signoff run signoff/bzura_spare.toml --release``, in the same build after
the own checks, passed every check, the frozen comparison, the goals, the
record and the five faults, the release-only one on the power-ratio script
included:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 463 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 1186 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bzura_spare: 31 passed; not applicable: antenna, rebuilt, levels

It took 69 minutes at six jobs, beside release 1.1's checks and then release
1.0's sign-off. Its figures are those of run 18: ``cells_added`` 588,
``nets_rerouted`` 129, no cell moved, removed or resized, setup +9.5 ps,
hold +9.7 ps, 44.32 mW, drop 1.29%, 62.9% utilization. Its notes are
release 1.1's:

* The SRAM timing and power are estimates from typical-only views.
* The DRC deck ran on 76 of 378 windows, and 56,782 markers in 13 rules that
  stock blocks break were not judged.
* The rtl check left 953 of 49,845 compare points to 20,000 random cycles.
  The project's proof (``spare-own-checks``) proves the netlist against ECO
  1's patched RTL.
* The faults ran on copies of the project without 136 built files of over
  1 MB, and each fault's ``needs`` list brings the files it uses.
