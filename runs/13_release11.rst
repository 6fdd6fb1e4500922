Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1 (``12_eco1.rst``). It was built and
judged at commit ``dc1f4fb``, in a fresh clone of main with an empty build
folder (a link to a new folder under ``/var/cache``). Later commits change
documents, the records and one make rule that orders the ECO stage after
placement in CI's parallel build, and no built file.

Build
-----

``make build/bzura/final.gds eco1-gds eco1-synth eco1-cases eco1-bench``
built release 1.0 from synthesis to GDS and ECO 1 on its database in six
minutes. Every ECO case regenerated equal to the committed ones, and all 21
ECO runs passed. The netlists came out equal to those of the working build,
release 1.0's to the one of release 1.0 (``b044c462...``) and ECO 1's to the
one judged in ``12_eco1.rst`` (``2221b32b...``).

Release 1.0 rebuilt
-------------------

``make signoff`` ran the whole sign-off of release 1.0 and then every own
check. All passed, and the record check found every figure within 2% of the
recorded ones:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bzura: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS clock insertion delay 361.0 ps, limit 380 ps
   PASS gated flop share 99.7%
   PASS SLVT share 11.4%, limit 32%
   PASS empty over full load 3.9%, limit 15%
   PASS onejet over full load 29.5%, limit 40%
   XCHECK PASS
   equiv: PASS eco.v in 42 s
   scan-shift: PASS eco.v, 16 chains, 15713 flops, 3 s

ECO 1
-----

``make eco1-own-checks eco1-views views eco1-read-views eco1-abstract-diff``
ran beside it:

.. code-block:: text

   PASS clock insertion delay 361.0 ps, limit 380 ps
   PASS gated flop share 99.7%
   PASS SLVT share 11.4%, limit 32%
   PASS empty over full load 3.9%, limit 15%
   PASS onejet over full load 28.2%, limit 40%
   XCHECK PASS
   equiv: PASS eco.v in 35 s
   scan-shift: PASS eco.v, 16 chains, 15718 flops, 3 s
   ok: utilization 62.7% at routed (cells 13906 um2, SRAMs 7659 um2, core 34376 um2)

The two abstracts are the same file (MD5 ``bfb81a6e...``), so
``make eco1-abstract-diff`` printed nothing. ECO 1's timing models read back
within 3.1 ps of its netlist at every port, at SS and FF.

Release run
-----------

``signoff run signoff/bzura_eco1.toml --release``, in the same build after
the own checks, passed every check, the frozen comparison, the goals, the
record and the release-only fault on the power-ratio script included:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 459 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 844 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bzura_eco1: 31 passed; not applicable: antenna, rebuilt, levels

It took 58 minutes at six jobs, beside release 1.0's sign-off. Its notes are
those of release 1.0:

* The SRAM timing and power are estimates from typical-only views.
* The DRC deck ran on 76 of 378 windows, and 56,588 markers in 13 rules that
  stock blocks break were not judged.
* The rtl check left 953 of 49,845 compare points to 20,000 random cycles.
  The project's proof (``eco1-own-checks``) proves the netlist against the
  patched RTL.

Every figure of the README's tables for release 1.0 and ECO 1 was compared
with these runs and agrees.
