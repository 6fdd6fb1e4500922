ECO 1: a score word in every jet slot of an event
=================================================

ECO 1 makes every jet slot of an open event send one score word, with zero
scores for a slot that holds no constituent (``doc/spec.rst``, ECO 1). It was
made as a late functional change on release 1.0's routed database, after a
review of the plan (rows 20 to 24 of ``doc/design_review.rst``). Release
1.0's RTL, testbench, model and flow are unchanged, and the changes to them
are the patches in ``eco/``. The layout stage is ``flow/eco1.tcl``
(``make eco1-layout``), which starts from ``build/bzura/eco/7_eco.odb``.

The stage finds every register by its instance name and every clock gate by
the registers it clocks. It checks that each gate whose enable it widens
clocks only the registers that the change means (14 for ``send_jet`` and
``send_crossing``, 13 for each slot context). It stops if any cell it
rewires is not the one it expects. New cells go on runs of fillers of their
own threshold flavour near their loads, so that no release-1.0 cell moves and
no implant changes. Leftover sites get a filler. The touched nets lose their
wires and are routed again incrementally. The stage then times every touched
endpoint after extraction, repairs hold misses with buffers placed and routed
the same way, and stops on a setup miss or on a slew or load violation.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - cells added (sign-off's ``cells_added``)
     - 73: 5 scan flops (SDFHx1), 2 clock gates (ICGx2), 66 gates (16 AOI22,
       16 INV, 13 AND2, 5 OR2, 4 NAND2, 2 OR3, 2 AND5, and one each of
       AND5x2, OR5, NOR2, AOI21, AO222, AO21, BUFx4, INVx2)
   * - fillers replaced by the new cells, and fillers added in leftover sites
     - 313 and 18 (sign-off counts neither as cells)
   * - cells removed, resized or moved
     - 0, 0, 0 (sign-off's ``cells_removed``, ``cells_resized``,
       ``cells_moved``)
   * - nets routed again
     - 143 (sign-off's ``nets_rerouted``; 138 by the stage's own count of
       nets whose pins changed, the rest rerouted around them)
   * - pins rewired on release-1.0 cells
     - 48 D pins of ``jet_crossing``, 5 enables of register gates (each now
       behind an OR2), the ``send`` input of the OR2 that forms ``out_valid``
       and the 14 header bits, the ``send`` input of the inverter ahead of the
       port gate, 2 scan hops
   * - hold buffers
     - none needed at the 5 ps margin
   * - scan chains
     - chain 0 from 953 to 957 flops (``slot_open`` after ``jet_valid[1]``),
       chain 5 from 953 to 954 (``send_empty`` after ``send``)

Each gate takes the clock net ahead of its neighbour's leaf buffer, where
the synthesized register gates hang, so the new flops meet their neighbours'
insertion delay. The ECO logic reads the flops' inverted outputs, since every
ASAP7 scan flop has QN only. The edited netlist was proved equal to the
patched RTL, synthesized as release 1.0 was (``eco1-own-checks``, 45 s).

The 83 touched endpoints (the new flops' D and SI, the gates' enables, the
rewired D pins, and the two scan successors) have at least 55.7 ps of setup
and 20.3 ps of hold in the stage's own timing (``eco1_endpoints.rpt``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - setup slack, worst (sign-off, func SS)
     - +9.5 ps
     - +9.5 ps (9.481)
   * - hold slack, worst (sign-off, FF)
     - +9.7 ps
     - +9.7 ps
   * - static drop, VSS and VDD
     - 1.29%, 0.91%
     - 1.29%, 0.91%
   * - workload power at TT (sign-off)
     - 44.21 mW
     - 44.22 mW
   * - standard cells, workload
     - 26.63 mW
     - 26.63 mW
   * - empty over full load (``check-power``)
     - 3.9%, 1.04 mW
     - 3.9%, 1.04 mW
   * - one jet over full load (``check-power``)
     - 29.5%, 7.85 mW
     - 28.2%, 7.52 mW
   * - routed utilization
     - 62.7%
     - 62.7% (standard cells 13,898 to 13,906 um2 with taps)
   * - placed cells
     - 91,036
     - 91,109
   * - clock insertion delay at SS
     - 361.0 ps
     - 361.0 ps
   * - flops behind clock gates
     - 99.7% (15,663 of 15,713)
     - 99.7% (15,668 of 15,718)
   * - SLVT share
     - 11.4%
     - 11.4%
   * - wire length (sign-off)
     - 575,425 um
     - 576,193 um

The one-jet figure is lower although the run now sends 27 words where it
sent 10. The patched ``onejet`` run is 432 cycles longer, because the last
event's empty slots send after its last jet, and the power window runs to
the end of the run. Over release 1.0's window the ECO's onejet power would be
about 7.90 mW (29.7%), so the new words cost about 0.05 mW.

Sign-off
--------

``signoff run signoff/bzura_eco1.toml --record`` at ``282cd50`` (the layout
of ``f0f9a2b``), in the working build:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 490 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       3 of 3 items passed, 45 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bzura_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen comparison found no change to the pins, the pin order or the
outline, and the goals read ``cells_moved`` 0 and ``cells_added`` 73. The
mutant check drew no mutant in the new logic. The bench was seen to fail on
release 1.0's RTL (``onejet``: words of empty slots missing) and on a copy
without ``& ~flush`` in ``send_word`` (``relockedge`` and ``edges``: a word
sent after the re-lock at *x* - 3).

The abstract of ECO 1 equals release 1.0's: ``make eco1-abstract-diff``
printed no difference, and both ``bzura.lef`` files have the MD5 sum
``bfb81a6ed432e52d36e5b42d677a90da``. The timing models of ECO 1 read back
within 3.1 ps of its netlist at every port at SS and FF (``make
eco1-read-views``).

Attempts
--------

Each attempt is a run of the stage on release 1.0's database.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 1
     - one gate for all five flops on ``jet_valid``'s leaf, every cell at the
       mean of all its neighbours
     - the enable of the port gate had 4.0 ps of setup, because
       ``send_empty`` sat by ``jet_valid``, 90 um from the output logic, and
       the reset gates drifted to the middle
   * - 2
     - ``send_empty`` and its own gate by ``send``, cells by their loads
     - 11.3 ps on a path into ``send_jet``'s gate, because the empty decode
       sat between its loads at the scheduler and by ``send``
   * - 3
     - the empty decode by the registers it reads
     - setup 50.6 ps, but the scan hop from ``send_empty`` had 4.6 ps of
       hold, because the old hop's hold buffer now led into the new flop
   * - 4
     - the old hop keeps its buffer and starts from the last new flop; gates
       on the net ahead of the leaf buffer (review row 22)
     - touched endpoints at 50 ps of setup and 20 ps of hold
   * - 4, trial
     - a hold margin of 21 ps, to see the repair act
     - one buffer ahead of ``jet_bank[0]``'s SI, placed and routed in a
       second round, which then met
   * - 4, sign-off
     - ``--only`` logic, timing and layout
     - the netlist reader refused a gate and its output net of one name
       (``eco1_clear_0``); new nets now end in ``_y``
   * - 5, sign-off
     - the same, with the names fixed
     - electrical failed on 17 pins at 334 ps of slew against 320 ps:
       ``port_valid``'s SDFHx1 drove the twelve crossing selects beside the
       framing logic
   * - 6
     - a BUFx4 for the twelve selects, and the stage stops on any slew or
       load violation (it reports the 17 pins on attempt 5's layout)
     - SIGNOFF PASS
