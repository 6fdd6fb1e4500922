Power-up with a late core clock (release 4.2)
=============================================

Release 4.1 reset the core side of the configuration path (the FIFO's read
side and handshake, the entry port, the active set and the SRAM write port)
with a two-flop copy of the ring reset in ``clk``. That copy is asserted only
at core edges that fall while the ring reset is high. When ``clk`` starts
after ``ring_rst_n`` has gone high, a start that the documents allow, the
core side kept its power-up state: the request could start low or drop on a
stale acknowledge, so ``ring_ready`` never rose and every frame was dropped,
a released flag could pop power-up FIFO storage into the SRAMs, and the
active set could start at 1.

Test first
----------

The locked bench reads an optional third line of ``run.hex``, the time
before ``clk`` starts (``da34f90``). The model takes that start wherever core
and ring times meet, and the new case ``lateclock`` (``962b9ae``,
``9232a5d``) starts ``clk`` 300 ns after ``ring_clk``, after the ring reset
of three ring cycles, with the core reset low for 8 core cycles, both sets
loaded with different weights, no commit and one event of four jets, every
score checked. Its files hold for any start from 200 ns to 1 us, which the
generator checks at both ends. ``make powerup-replay`` (``a07b45e``) runs it
from X at 200 ns, 300 ns and 1 us and from 200 random start states, each with
its own start. The bench from zeros passes ``lateclock`` on either RTL, so
the replay carries the test (``doc/verification.rst``).

.. list-table::
   :header-rows: 1

   * - RTL (tree at ``58bd329``)
     - ``powerup``, 601 runs
     - ``lateclock`` from X, 3 runs
     - ``lateclock`` random, 200 runs
   * - release 4.1's ``bzura_ring_handshake.sv``, base
     - pass
     - 3 fail (unknown score words)
     - 50 fail
   * - ``846ea8a``, base
     - pass
     - pass
     - pass
   * - ``846ea8a``, ECO 2 (``make powerup-replay``, 61 s)
     - pass
     - pass
     - pass

On release 4.1's ECO 2 RTL the replay of ``a07b45e`` failed
the same 50 seeds: 13 computed every jet with set 1 and 37 gave other wrong
words.

The mend
--------

A ring reset sets a hold level in the ring domain (``846ea8a``). It reaches
the core side through a two-flop synchronizer and is that side's reset, and
the core side's reset goes back to the ring through a second synchronizer.
The hold ends only at a ring edge out of the ring reset that sees this
answer, and the ring side takes frames only once it sees the answer low
again. A core side that leaves its reset has been reset at that edge, so it
takes every ring reset however late ``clk`` starts, and a stale answer from
power-up ends the hold only when the core side's first edge will reset it.
The write pointer is cleared only at ring edges that see the answer, so a
cleared pointer never meets a running read side, and the read side starts
two core edges after its reset, once the write pointer's synchronizer holds
the cleared pointer. A core reset touches none of it.

A first form kept ``ring_ready`` in a register set one edge after the answer
fell. A directed simulation of the ring (ring reset of 2, 3 and 4 cycles,
commit frame with its header at *r* + 2 to *r* + 5) showed that form one ring
edge late after a reset of two cycles, against the previous RTL, which takes
a frame closing at *r* + 5. With ``ring_ready`` decoded from the hold and the
answer, the mended RTL takes that frame after every reset length, as before.
The directed bench was a scratch file and is not in the tree.

Layout and sign-off (runs 64 to 66)
-----------------------------------

Run 64 laid out ``846ea8a`` afresh from synthesis with release 4.1's flow,
floorplan and pins (``make ns-gds``, 3 min 3 s at four threads): 79,133
synthesized cells, global route overflow 8 tracks before repair, 0 router
violations, 89,849 placed cells.

Run 65, sign-off with ``--record`` on that layout:

::

    PASS  bench        16 of 16 items passed, 154 s
    PASS  frozen       4 of 4 items passed, 236 s
    PASS  equiv        6 of 6 items passed, 238 s
    PASS  crossings    4 of 4 items passed, 309 s
    PASS  slack        36 of 36 items passed, 559 s
    PASS  mutants      2 of 2 items passed, 1652 s
    PASS  ir           2 of 2 items passed, 1667 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS bzura_ns: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.1 (run 61)
     - Release 4.2 (run 65)
   * - setup at SS, hold at FF
     - +39.4 ps, +9.8 ps
     - +28.0 ps, +9.0 ps
   * - port skew, register clock slew at TT
     - 17.0 ps, 46.2 ps
     - 19.2 ps, 43.0 ps
   * - power at TT, standard cells, clock network
     - 40.51, 22.91, 8.00 mW
     - 40.83, 23.21, 8.56 mW
   * - drop VDD, VSS
     - 0.68%, 1.24%
     - 0.79%, 1.24%
   * - placed cells, cell area, wire
     - 88,488, 13,507 um2, 553,582 um
     - 89,849, 13,576 um2, 560,837 um
   * - mutants, all and control
     - 28 of 30, 15 of 20
     - 27 of 30, 15 of 20

The new survivor, 22, holds ``ring_hold`` at 0 in ``ring_ready``, so the
ring side would take frames during the hold before the answer. With ``clk``
running, the parser is in reset for that whole span except after a ring
reset of two cycles, where no frame can close before the answer comes. With
``clk`` late, a frame pushed then is cleared with the write pointer when the
answer arrives, and what the core side's first two edges may pop is unknown
in either RTL, like the SRAMs' power-up contents, which the host loads
after power-up. By this reasoning no port-level test that keeps to the
documents can tell the mutant apart. It was not proved equivalent, and it
stays a listed survivor.

Run 66, the own checks on run 64's layout (``make ns-own-checks``): insertion
delay 328.5 ps, gated flops 99.7%, SLVT 9.1%, empty and one jet 4.7% and 28.9%
of full load, four-state reset checks on the RTL and the routed netlist,
shift through all 16 chains (15,714 flops, chains 14 and 15 with 707 and 708
on ``ring_clk``), floorplan check, spares' reach, clock pins within 60 ps at
TT, and the power-up replay pass. The proof stopped in its preparation: the
repair had driven two copies of the CNN's unit gate from the second
inverter of an inverter pair, so the copies found no original. With pairs
of inverters traced as well as buffers (``d4ac7c5``), eqcheck proved the
routed netlist equal to the RTL in 25 s. ``make ns-views ns-read-views``
wrote the views and read them back, and ``make ns-tables`` counted 5,971
hold cells (4.1: 4,835), 1,074 of them on SRAM inputs (4.1: 462) and 3,610
on scan hops. The SLVT share and the hold cells moved with the new
synthesis, and neither has a limit near.

Release build and CI (runs 67 to 69)
------------------------------------

Run 67 is the release build of ``3ccc244`` in a fresh clone beside the
lock, with an empty build folder under ``/var/cache`` and 86 GB free. ``make
signoff`` wrote the GDS at 07:52, and the sign-off run under the release bars
ended:

::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bzura_ns: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks, the views and their read-back passed after it, the power-up
replay with them (601 and 203 runs), and ``make signoff`` ended with
"signoff: every sign-off run and own check passed" after 56 min 38 s. The
synthesized netlist (``5fc6701d``), the routed netlist (``9749d474``), the
routed DEF (``ee8b68ec``) and the GDS digest (``34970c45``) equal run 64's,
and ``make release-hashes`` holds them in ``tests/cases/release42_hashes.md5``
and ``release42_gds.txt``. That commit's own ``release-hashes`` still named
release 4.1's files and failed on them, as it must.

Run 68, ``.ci/run`` on a clean clone of ``3ccc244`` with an empty ``HOME``,
passed in 6 min 44 s beside the release build and rebuilt the same synthesized
netlist and DEF.

Run 69, ``make ns-netlist-replay`` (``541c641``, ``d61fd97``), runs both
power-up cases on the routed netlist with the kit's cell models from random
start states. On release 4.1's routed netlist (CI build of ``0835b3e``) 5 of
24 ``lateclock`` starts failed, with wrong score words from the first jet. On
run 64's netlist 30 ``powerup`` and 60 ``lateclock`` starts passed in 323 s
with six jobs. It runs in the own checks and in CI from ``d61fd97`` on, so
run 67 did not run it.

Run 70, ``.ci/run`` on a clean clone of ``f2f8204`` with an empty ``HOME``,
passed in 12 min 21 s with the replay on the netlist (90 runs, 392 s) and
rebuilt the same DEF.

Open
----

* Mutant 22 survives, by the reasoning above, and was not proved
  equivalent.
* The replay on the netlist runs nothing from X, because the scan flops,
  which no reset reaches, leave ``scan_out`` unknown.
* Hold cells rose to 5,971 with the new synthesis, 1,074 of them on SRAM
  inputs. The cause was not traced.
