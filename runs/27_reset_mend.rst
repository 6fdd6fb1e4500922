The reset mend and release 4.1's layout
=======================================

Simulation at the ports found three faults in the reset behaviour of the
configuration path, in the RTL that every release shares, and one in the
hand-off SDCs of release 4.0. Release 4.1 is release 4.0's part laid out
again with the mend (``doc/spec.rst``, Release 4.1). Runs 53 to 59 are its
layout and sign-off, and run 60 is the release build (``28_release41.rst``).

Faults and mend
---------------

* Power-up. The core side of the crossing acted on the ring side's
  acknowledge and hold levels as soon as its own reset ended. When the core
  reset ended before the first ring edge, those levels still held power-up
  state, the core popped entries of power-up storage, and a commit entry
  with bit 0 set made set 1 active (about 1 start in 55 in the replay
  below). The core side of the configuration path (read pointer,
  handshake, entry port, active set, SRAM write port) is now reset by the
  ring reset synchronized into ``clk`` (``969cb1a``). That reset reaches
  the core from the ring edge after the first low sample until after the
  ring side's last reset edge, so the core side is held over the whole of
  the ring side's reset. The hold level and its second synchronizer are
  gone, and the write pointer also clears in the ring reset.
* Core reset alone. It cleared the active set and both FIFO pointers and
  held the request, so a node reset during a reload lost frames and the
  committed set that its neighbours kept. The core reset no longer reaches
  the configuration path, and entries are applied during it.
* Ring reset, then an idle cycle and a header. The parser counted the idle
  cycle at the first edge out of the reset, which forwarding did not, so a
  node took a frame that it did not forward. The parser's input register
  now takes only forwarded words.
* Release 4.0's hand-off SDCs put ``scan_in[14]`` and ``scan_out[14]`` on
  ``clk``: ``flow/views_sdc.tcl`` replayed the constraints in a new
  interpreter without ``::scan_ring_chains`` (``809068f``).

The model and cases followed (``112433e``, ``dd3dcd1``, ``f1bf108``), with
``tools/powerup_replay.sh`` (``09c2989``). Run on the new cases, the first
mend failed ``ringreset`` and ``fiforeset`` on every case set: the ring
reset in the core domain cleared the weight store's SRAM enable registers,
which also carry the CNN's reads, so a ring reset during a CNN cut that
jet's reads. Neither reset clears them now, and each loads them from the
pop and the reads (``33c7f72``).

Tests before and after
----------------------

The bench in Verilator, on the RTL of ``320313b`` (with the ECO patches for
their sets) and on the mended RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL, old / new
     - ECO 1, old / new
     - ECO 2, old / new
   * - ``reload`` (core resets in two reloads)
     - FAIL / PASS
     - FAIL / PASS
     - FAIL / PASS
   * - ``ringreset`` (header after the first idle out of a reset)
     - FAIL / PASS
     - FAIL / PASS
     - FAIL / PASS
   * - ``powerup`` from zeros
     - PASS / PASS
     - PASS / PASS
     - PASS / PASS
   * - every other run
     - PASS / PASS
     - PASS / PASS
     - PASS / PASS

On the old RTL ``reload`` first missed at core cycle 101,833, the first jet
after the commit of the set written under core resets (ECO 2: 102,049), and
``ringreset`` at 7,751, after the first header at *r* + 2. Each input alone,
as a case of its own outside the repository, failed on the old RTL and
passed on the new one. ``make powerup-replay`` (the power-up case from X and
from 600 random two-state starts, about 65 s on six cores):

.. list-table::
   :header-rows: 1

   * - Sources
     - Old RTL
     - Mended RTL
   * - RTL
     - 11 of 600 random starts fail (seeds 110, 137, 173, 232, 247, 380,
       445, 478, 573, 579, 585), each with all four jets on set 1; the run
       from X passes
     - 601 of 601 pass
   * - ECO 2
     - the same 11 seeds fail
     - 601 of 601 pass

At 11 in 600, 600 starts miss the fault with a chance of about 1.5e-5. The
ring-reset regression of the first mend was seen on the committed cases of
``ringreset`` and ``fiforeset`` and on a single-jet case with a ring reset
during the CNN (frame cycle 250), which passed at ``320313b``.

Layout
------

Release 4.1 runs afresh from synthesis in ``build/ns`` with release 4.0's
settings. On run 53 the pin placer, given the new netlist, moved 177 of the
233 signal pins along their edges, so the floorplan now copies every signal
pin from ``tests/cases/release40/pins.def``, which ``scripts/def_pins.py``
wrote from release 4.0's routed DEF rebuilt at ``a3c6182`` (MD5 7cff52c1,
the release hash), on release 4.0's fixed die. Sign-off's ``[frozen]``
compares the ports, pin shapes, pin order and outline with that file. It
refused a start without cells (run 55), so the file also holds the 11
macros.

Run 57 failed sign-off's ``clocks`` check alone: 65 register clock pins over
60 ps at TT, the worst 111.2 ps at ``u_output.out_data[37]``. The tree stage
moves a port register that arrives more than 20 ps after the mean onto the
net one buffer higher. Every output register behind the output port gate
arrived 22 to 25 ps late, and all 65 moved one by one onto the gate's root
buffer, whose net ended with 71 sinks. Each move loaded that net before the
next arrival was read, so the log showed later ones up to 95 ps late. Now
late registers are grouped by their leaf buffer, and a leaf whose every sink
is late moves up in their place and keeps driving them (``flow/cts.tcl``,
run 58). The six leaves moved onto the gate's output and the emptied root
buffer was removed. Run 59 then failed ``clocks`` on one spare flop:

::

    fail slew/func/TT: 60.365 ps (at most 60), spare_g24_flop_0/CLK; 1 of 15759 pins over

The spare stage hangs each spare flop on the clock net of the gate of its
nearest gated register, and that gate hung on a tap's net. Spare flops now
take only leaf nets (``flow/spare.tcl``, run 60). Run 61 signed off run 60's
layout:

::

    PASS  clocks       16 of 16 items passed, 1243 s
    PASS  frozen       4 of 4 items passed, 276 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS bzura_ns: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0 (run 51)
     - Release 4.1 (run 61)
   * - setup at SS, hold at FF (sign-off)
     - +27.7 ps, +9.7 ps
     - +39.4 ps, +9.8 ps
   * - port-register skew, register clock slew at TT
     - 19.4 ps, 49.6 ps
     - 17.0 ps, 46.2 ps
   * - static drop, VDD and VSS
     - 0.76%, 1.24%
     - 0.68%, 1.24%
   * - power at TT on the workload, standard cells
     - 41.31 mW, 23.70 mW
     - 40.51 mW, 22.91 mW (goal at most 24.0)
   * - synthesized cells, placed cells
     - 79,075, 90,062
     - 79,000, 88,488
   * - standard-cell area, wire
     - 13,664 um2, 553,465 um
     - 13,507 um2, 553,582 um
   * - clock insertion delay at SS (own check)
     - 348.0 ps
     - 326.4 ps
   * - SLVT cells, gated flops (own checks)
     - 15.8%, 99.6%
     - 16.8%, 99.6%
   * - empty and one jet over full load (own runs)
     - 5.0%, 28.9%
     - 4.7%, 28.7%

The views of run 54's layout (``make ns-views ns-read-views``) read back in
full, the SS and FF timing models included, where release 4.0's model had
failed on ``scan_in[14]`` and ``scan_out[14]``. Their SDCs of both modes
hold the two ports to ``ring_clk`` (``set_input_delay -clock ring_clk -max
483.424 [get_ports {scan_in[14] scan_in[15]}]`` at SS in ``func``). The
views of run 60's layout are the release build's (``28_release41.rst``).

Seen and not done
-----------------

* Releases 1.0 to 4.0 are not laid out again and keep the three faults
  (README, Releases). Their flows build them at ``320313b``.
* The replay covers one power-up order, the core reset ending before the
  first ring edge, on the RTL. It was not run on the netlists; sign-off's
  gate-level runs start the netlists from three random states and all ones.
  In Verilator from random values (``+verilator+rand+reset+2``), 590 of
  1,200 runs stopped at time 0 on RTL assertions, so the replay uses the
  simulator of ``tools/``, which reports and goes on.
* The bench of releases 1.0 to 1.2 runs its core clock at 694 ps, so the
  model lets the bench's clock slip 1 ps a cycle near commits and ring
  resets, which turns a few more jets near a commit into either-set jets.
* Sign-off's ``tool:`` row ``bzura_eco2:frozen:layer/M1`` was tried again
  at ``a3c6182`` (``--only frozen`` on release 1.3's layout rebuilt there):
  signoff 1.6d still counts 38 ``VIA12`` landings, so the row stays.
* Runs 55 and 57 found nothing but the faults above. Run 59 was stopped
  after its ``clocks`` failure, so its later checks did not run.
