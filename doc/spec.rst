Bzura-JIT specification
=======================

Bzura-JIT tags the four leading jets of every 24th bunch crossing for the
Level-1 calorimeter trigger. For each jet it computes the ET-weighted centroid
and principal axis of the constituents, builds an 8x8 image with an EM and a
hadronic plane in the jet's own frame, and runs a small integer CNN on it. It
sends five signed 10-bit scores (gluon, quark, W, Z, top) at a fixed latency.
The block is one flat ASAP7 macro, ``bzura``, clocked at 1.443 GHz (0.693 ns)
and signed off at SS, 0.63 V, 100 C.

This document is the reference for the RTL, the model (``model/bzura_model.py``)
and the testbench. All arithmetic rules below are bit-exact. The port-level
view, the configuration address map and the ordering rules are in
``doc/interface.rst``.

RTL freeze
----------

The RTL is frozen from the commit that declares it in the README. These
values are fixed from there on:

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen value
   * - LANES
     - 128 (8 rows by 16 columns)
   * - score offset L
     - 390 cycles from the slot start
   * - outline
     - 2:1 at 62% routed utilization with the macros counted, derived by
       ``flow/floorplan.tcl`` (die 269.57 x 133.92 um, see Floorplan)

A later RTL change needs a reason from a report, a review or a failing test,
and is recorded in ``runs/``. Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - outline derived from the measured routed growth (1.087) at 62%
       routed utilization, in place of an assumed 1.25
     - the routed layout read 56.8% (``runs/08_outline.rst``)
   * - unit clock gates above the register gates for moment, axis,
       binning, the CNN datapath and the sequencer
     - with the clock tree above the register gates running in every
       cycle, empty events drew 26.8% and one jet an event 46.4% of full
       load (``runs/06_power_ratio.rst``)
   * - binning masks, weight-store registers and the sequencer's control
       registers load under enables, so that they are gated
     - 778 flops loaded in every cycle (``runs/06_power_ratio.rst``)
   * - input data register loads only with ``in_valid``, and the output
       register only when a word is sent and in the cycle after
     - the port registers' always-open gates clocked 180 flops in every
       cycle (``runs/06_power_ratio.rst``)

ECO 1
-----

ECO 1 changes the score stream on the frozen layout of release 1.0, and is
first in release 1.1. Release 1.0's RTL, testbench, model and flow stay as
they are. The changes to them are patches in ``eco/`` that the build applies
to a copy, and the edit is a scripted stage on release 1.0's routed database
(``flow/eco1.tcl``, record in ``runs/12_eco1.rst``).

The rule
~~~~~~~~

Every jet slot of an open event that is not abandoned, from the slot of the
event-opening word to slot 3, gets a score word at *s* + 390. A non-empty jet
sends its scores as before. An empty jet sends five zero scores, its jet index
and the event's crossing number. The offset, the framing, the abandon and
reset rules, ``out_data`` at zero while ``out_valid`` is low, and the ring do
not change. An input with no words opens no event, so empty events still send
nothing.

A slot belongs to the event that is open at its first cycle, or to the event
that a word opens in that cycle. The outcome at each edge that can meet the
rule, with the runs of release 1.1 that check it (sign-off's bench, which
takes twelve runs at most, has them gathered in ``framing`` and ``edges``):

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Outcome
     - Run
   * - event opened by a word of slot 2 after a re-lock
     - Slots 2 and 3 send, slot 3 with zero scores if it holds no word.
       Slots 0 and 1 of that event lie before its opening word and send
       nothing. Every slot of the earlier event that had not sent is
       abandoned, empty or not.
     - ``relock2``
   * - re-lock that abandons empty slots
     - The empty slots of the abandoned event send nothing, by the same
       edges as non-empty jets: words due at *e* + 1 and *e* + 2 after the
       re-locking word at *e* still go out, later ones do not.
     - ``relockempty``, ``relockedge``
   * - reset inside the event
     - No word is due from *e* + 3 after ``rst_n`` is sampled low at *e*.
       After the reset no event is open, so no slot sends until a word opens
       one.
     - ``resetevent``, ``resetedge``
   * - event with the same crossing number as the one before
     - The earlier event closed at frame cycle 768, so the next frame's first
       word opens a new event with the same number, whose slots from its
       opening slot to 3 send. A word of that number that arrives while the
       earlier event is open joins it or is dropped, as before.
     - ``samecrossing``
   * - slot that follows an event's close
     - Slot 3 of the closed event sends at *s* + 390, in the next frame. Slot
       0 of the next frame sends only if a word opens an event in its first
       cycle. An event that opens later in the frame starts at its own slot.
     - ``afterclose``
   * - another event opens on the held frame
     - A word that opens an event in the first cycle of its slot ends the
       earlier event there. The earlier event keeps the words of its slots
       before that cycle, and that slot and the later ones belong to the new
       event.
     - ``supersede``

Implementation
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register or signal
     - Unit
     - Function
   * - ``slot_open[3:0]``
     - scheduler
     - set at a slot's first cycle while an event is open, cleared by reset
       and by ``flush``
   * - ``send_empty``
     - scheduler
     - decoded in the send cycle of a slot that is open and holds no word
   * - ``jet_crossing``, ``jet_bank``
     - scheduler
     - also loaded at the slot's first cycle, with the event's crossing
       number when no word is in the port register
   * - ``send_word``
     - output
     - ``send | send_empty & ~flush``, which drives ``out_valid``, the header
       bits and the port gate; the score bits keep ``send``

``send_empty`` is decoded without the re-lock term of ``send``. The re-lock
reaches it one cycle later as ``flush``, which gives the empty words exactly
the re-lock edges of the others. ``flush`` also clears ``slot_open``. Neither
a slot start nor the send decode can fall in the cycle after a re-lock,
because a re-lock restarts the slot counter at 1.

On the layout, ECO 1 adds five scan flops behind two new clock gates and 66
gates, OR gates in front of five register-gate enables among them. It rewires
the send term of ``out_valid``, the header bits and the port gate. Each new
flop sits in the scan chain of its neighbour (chain 0 after
``jet_valid[1]``, chain 5 after ``send``), and each new gate takes the clock
net ahead of its neighbour's leaf buffer.

Spare cells (release 1.2)
-------------------------

Release 1.2 is release 1.1 with groups of spare cells on filler sites of its
routed layout, so that a fix found after the base layers are made can be
drawn in metal only. It changes no function and no cell of release 1.1: no
cell moves, changes size or goes, and the only release-1.1 nets that gain
pins are the clock nets that the spare flops join. The spares are added by a
scripted stage on ECO 1's routed database (``flow/spare.tcl``,
``make spare-layout``). Releases 1.0 and 1.1 build as before. The plan was
reviewed before the stage was written (``doc/design_review.rst``, rows 25 to
31).

Mix of a group
~~~~~~~~~~~~~~

The mix follows what a small late fix in this block has needed so far: ECO 1
took 66 gates, nearly all two-input gates, inverters and AND/OR trees of
decoded counter bits, an AOI22 per select, five flops and an OR in front of
clock-gate enables (``runs/12_eco1.rst``). A group holds 15 cells of 111
sites (1.618 um2):

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Cell
     - Count
     - Sites
     - Use
   * - ``NAND2x1``
     - 2
     - 6 each
     - inverting two-input gate, the commonest gate of a decode; with its
       inputs joined, an inverter
   * - ``NOR2x1``
     - 1
     - 6
     - the dual inverting gate
   * - ``AND2x2``, ``OR2x2``
     - 1 each
     - 6 each
     - non-inverting two-input gates, such as the OR that ECO 1 put in front
       of five clock-gate enables
   * - ``AOI22x1``
     - 1
     - 10
     - a two-way select, or the hold loop of a new register with an enable
   * - ``OAI21x1``
     - 1
     - 8
     - the dual complex gate, for a gated clear or a masked term
   * - ``XOR2x2``
     - 1
     - 11
     - a polarity, parity or compare bit; the x2 drawing is one site
       narrower than the x1
   * - ``INVx1``
     - 2
     - 3 each
     - polarity, and the complement of a flop's only output ``QN``
   * - ``BUFx6f``
     - 1
     - 10
     - a net across the block (the core is 265 um wide, about 60 fF of M4
       or M5 wire at SS)
   * - ``BUFx2``
     - 1
     - 5
     - a hold delay after a fix
   * - ``SDFHx1``
     - 1
     - 25
     - a scan flop, the only flop the block uses
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - 3 each
     - the group's constants; the tie-low drives every spare data input of
       the group, and the tie-high is a spare constant one

No clock gate and no latch is added. The block has no latch. A fix that
changes an existing enable does it in front of the gate's ``ENA`` with spare
gates, as ECO 1 did. A new register with an enable of its own is the spare
flop with its value held through the ``AOI22`` and an inverter, on the
clock it already has (below). Clock gates (18 sites) in every group would
take the spare area from 68.0 to 79.0 um2, near the edge of the outline's
utilization window.

Count and grid
~~~~~~~~~~~~~~

The groups sit on a grid of 9 columns and 5 rows over the core, 29.47 um by
25.92 um apart, each centre at the middle of its cell of the grid. A centre
whose nearest filler lies more than half a pitch away (12.96 um) falls
inside an SRAM and gets no group. On release 1.1's layout that leaves 42
groups, numbered 01 to 42 row by row from the south-west. The cells of a
group take the filler runs nearest its centre, widest first.

Reach is the distance between cell centres in a straight line. A model of
the grid on release 1.1's DEF put every placed standard cell within 19.6 um
of a group centre (27.6 um in Manhattan distance), and 99% within 18.0 um.
The spread of a group's cells around its centre comes on top, about 2 um in
a model of the placement, so the own reach check allows 22 um for the
nearest spare of each kind, and prints the Manhattan figure too. Reach is a
property of the base. Each fix uses spares up, and the check counts only
unused ones, so after a fix it shows how far the remaining spares reach.

42 groups are 630 cells, 0.69% of the 91,109 placed cells of release 1.1, and
68.0 um2, 0.49% of its 13,906 um2 of standard cells with taps. The count stays
under the aim of 1% because of the outline: release 1.1 is routed at 62.73% of
the core (cells with taps and SRAMs, 21,565 of 34,376 um2), and the window of
62 +/- 1% leaves 92 um2. 42 groups take release 1.2 to 62.93%. A finer grid of
10 by 6 (53 groups, 795 cells, 85.8 um2) would bring the reach to 17.4 um
and the utilization to 62.98%. The stage stops if the grid gives another
number of groups than 42, and the sign-off goal ``cells_added`` is at most
630.

No group lies in an SRAM halo or a blocked channel, because the rows stop a
halo short of every macro (``Floorplan``) and spares go only on filler sites
in rows.

Threshold flavour
~~~~~~~~~~~~~~~~~

Each spare takes the flavour of the fillers it replaces, so that no implant
edge moves and the threshold layers of the base stay as they are around it.
A group's cells can therefore mix flavours. Release 1.1's fillers are 42%
LVT, 52% RVT and 7% SLVT by count, so most spares are LVT or RVT. A fix that
needs a faster cell than the spare's flavour cannot change it in metal.

Ties, clocks and names
~~~~~~~~~~~~~~~~~~~~~~

* Every data input of a group's spares, the flop's ``D``, ``SI`` and ``SE``
  included, is on the group's tie-low net (26 inputs). Outputs are left open. A
  spare so tied does not switch, and draws leakage only.
* The spare flop is clocked now, so that a fix needs no change to the clock
  tree. Its ``CLK`` joins the clock net that feeds the register gate of the
  nearest gated register, the unit's clock below its unit gate or the
  free-running clock outside the units. It is not gated further, so a fix
  can give it any enable through its ``D`` input. The clock nets keep their
  wires and gain one branch each, and the tree is timed with the flops in
  place. A fix that uses the flop connects only ``D``,
  ``QN`` and, to put it in a chain, ``SE`` and ``SI`` to a neighbour's scan
  enable and scan hop, and lists it in the chain list. Otherwise it stays off
  the chains, and the test program's chain lengths do not change.
* Every spare is named ``spare_gNN_KIND_M``, NN the group number, KIND one of
  ``nand2``, ``nor2``, ``and2``, ``or2``, ``aoi22``, ``oai21``, ``xor2``,
  ``inv``, ``buf6``, ``buf2``, ``flop``, ``tiehi`` and ``tielo``, and M the
  copy (0 or 1). The group's tie net is ``spare_gNN_low``. Later stages and
  checks find spares by the prefix ``spare_``. A spare with a net on its
  output other than the tie net counts as used, and the spare map marks it.
* Spares and tie nets are marked ``dont_touch`` in the database after they
  are tied, so that no repair resizes or removes them. A fix clears the flag
  on the spare it takes and on that group's tie net. The DEF does not carry
  the flag, so a fix starts from the database.

The stage
~~~~~~~~~

``flow/spare.tcl`` works on ECO 1's routed database as ``flow/eco1.tcl`` does:
every place is found by query, each spare replaces a run of fillers of one
flavour, and leftover sites get fillers of that flavour. The 42 tie nets are
new, and the clock nets that the spare flops join keep their wires and gain
a branch. No other net changes its pins, though the router moves the wires
of a few neighbours (``runs/14_spare.rst``). The stage then extracts,
times the whole design at both corners and stops on a router DRC marker, a
slew or load violation, a setup or hold miss, a register clock pin without a
clock, an unconstrained endpoint, a release-1.1 cell that moved or changed,
or a count that differs from this plan. Its database and views are under
``build/spare/layout``.

ECO 2 (release 1.3)
-------------------

ECO 2 makes the range of each score symmetric. A score that would leave the
block as -512 leaves as -511, and every other value leaves as before.
Downstream each score is negated in 10 bits, and -512 has no 10-bit
negation. The change is drawn in metal only on release 1.2's routed layout,
with its spare cells. No cell is added, moved, resized or removed, and the
base layers stay as they are. Releases 1.0, 1.1 and 1.2 build as before. The
RTL, model and testbench changes are patches in ``eco/``, applied after ECO
1's to a copy in ``build/eco2/src``. The plan was reviewed before the stage
was written (``doc/design_review.rst``, rows 32 onwards).

The rule
~~~~~~~~

Each dense2 result is formed as before (``CNN``) and then taken through

.. code-block:: text

   score[k] = -511 if post(...) = -512, else post(...)

so the field range is -511 to 511. The rule sits between the two score
post units and the score registers of the spine, so the held scores, the
port register and every later copy only ever hold the new range. An empty
slot still sends five zero scores, because ECO 1 selects zero for the score
bits of an empty word at the port register (``send ? held_scores : 0``),
after the held scores. A jet that saturated at -512 holds -511 in
``held_scores``, and an empty slot right after it sends zeros from that
select, whatever the held scores contain. Reset clears the score registers
to zero as before.

Gate-level fix
~~~~~~~~~~~~~~

Release 1.2's netlist has one ``AND2x2`` in front of the score registers of
each post unit's bit 0. It combines bit 0 of the post unit's result with the
clear term, and drives ``D`` of all the registers that take that result:

.. list-table::
   :header-rows: 1

   * - Post unit
     - Score registers (bit 0)
     - Gate and pin cut
     - Net cut from the pin
   * - ``u_post_even_score``
     - ``scores[0]``, ``scores[20]``, ``scores[40]``
     - ``_118242_/A`` (193.6, 78.0 um)
     - ``_028559_``, bit 0 from ``_094565_``
   * - ``u_post_odd_score``
     - ``scores[10]``, ``scores[30]``
     - ``_110475_/A`` (221.9, 82.9 um)
     - ``_027246_``, bit 0 from ``_093307_``

The result registers are scan flops with ``QN`` only. We write *q*\ :sub:`i`
for the ``QN`` net of ``result[i]`` and *b*\ :sub:`i` for the output of the
inverter that ``QN`` drives. Bits 0 to 7 of both units have that inverter,
bits 8 and 9 have none, so the fix takes *q* for those. The new bit 0 is

.. code-block:: text

   bit0 = b0 | (b9 & ~(b1 | ... | b8)) = OAI21(A1 = any, A2 = q9, B = q0)
   any  = b1 | ... | b8 = OR2(NAND2(c12, c34), NAND2(c56, c78))
   c12 = ~(b1 | b2), c34 = ~(b3 | b4), c56 = ~(b5 | b6), c78 = q7 & q8

which is eight gates for each unit, four levels deep. Eight is the least for
a ten-input function with two-input gates and one ``OAI21``. A group has
four cells that can form a pair term or the ``OAI21`` (``AND2``, ``NOR2``,
``AOI22`` with its inputs joined in pairs, ``OAI21`` with ``B`` on a
constant one), two ``NAND2`` and one ``OR2``, so each unit needs one pair
term from a second group. Groups 33 and 24 lie within the 22 um reach of
the result registers and of the even gate, and group 34 within reach of the
odd gate. Group 33 sits on the registers, so the even unit takes it whole
and borrows its pair term from group 24, whose ``OAI21`` gives
``~((b5 | b6) & c78)``. That equals *c*\ :sub:`56` whenever ``c78`` is 1,
and when ``c78`` is 0 the ``NAND2`` that takes both gives 1 either way, so
the unit's output is unchanged. The group's tie-high is not used, because
sign-off counts a cell that gains its first connection as added (below).
The odd unit takes the rest of group 24 and its last three gates and one
pair term from group 34, next to its gate.

.. list-table:: Spares taken (names as in ``doc/spare_map.txt``)
   :header-rows: 1
   :widths: 10 22 30 18 20

   * - Unit
     - Spare
     - Inputs
     - Output net
     - Wire to its inputs (um)
   * - even
     - ``spare_g33_nor2_0``
     - ``A`` = *b*\ :sub:`1` (``_028560_``), ``B`` = *b*\ :sub:`2` (``_032447_``)
     - ``eco2_even_c12``
     - 6.4, 4.1
   * - even
     - ``spare_g33_aoi22_0``
     - ``A1``, ``A2`` = *b*\ :sub:`3` (``_028561_``), ``B1``, ``B2`` = *b*\ :sub:`4` (``_028562_``)
     - ``eco2_even_c34``
     - 3.8, 5.5
   * - even
     - ``spare_g24_oai21_0``
     - ``A1`` = *b*\ :sub:`5` (``_032448_``), ``A2`` = *b*\ :sub:`6` (``_034746_``), ``B`` = ``eco2_even_c78``
     - ``eco2_even_c56``
     - 15.2, 13.6, 15.4
   * - even
     - ``spare_g33_and2_0``
     - ``A`` = *q*\ :sub:`7` (``_000221_``), ``B`` = *q*\ :sub:`8` (``_000222_``)
     - ``eco2_even_c78``
     - 4.4, 5.4
   * - even
     - ``spare_g33_nand2_0``
     - ``eco2_even_c12``, ``eco2_even_c34``
     - ``eco2_even_a1234``
     - 1.7, 1.2
   * - even
     - ``spare_g33_nand2_1``
     - ``eco2_even_c56``, ``eco2_even_c78``
     - ``eco2_even_a5678``
     - 15.5, 0.9
   * - even
     - ``spare_g33_or2_0``
     - ``eco2_even_a1234``, ``eco2_even_a5678``
     - ``eco2_even_any``
     - 0.3, 2.1
   * - even
     - ``spare_g33_oai21_0``
     - ``A1`` = ``eco2_even_any``, ``A2`` = *q*\ :sub:`9` (``_000223_``), ``B`` = *q*\ :sub:`0` (``_000214_``)
     - ``eco2_even_bit0`` to ``_118242_/A``
     - 1.9, 5.8, 8.1; 5.6 to the gate
   * - odd
     - ``spare_g24_nor2_0``
     - *b*\ :sub:`1` (``_028563_``), *b*\ :sub:`2` (``_027247_``)
     - ``eco2_odd_c12``
     - 24.4, 26.4
   * - odd
     - ``spare_g24_aoi22_0``
     - ``A1``, ``A2`` = *b*\ :sub:`3` (``_028360_``), ``B1``, ``B2`` = *b*\ :sub:`4` (``_034748_``)
     - ``eco2_odd_c34``
     - 24.2, 20.9
   * - odd
     - ``spare_g34_nor2_0``
     - *b*\ :sub:`5` (``_034749_``), *b*\ :sub:`6` (``_028361_``)
     - ``eco2_odd_c56``
     - 45.7, 47.8
   * - odd
     - ``spare_g24_and2_0``
     - *q*\ :sub:`7` (``_000231_``), *q*\ :sub:`8` (``_000232_``)
     - ``eco2_odd_c78``
     - 17.7, 18.1
   * - odd
     - ``spare_g24_nand2_0``
     - ``eco2_odd_c12``, ``eco2_odd_c34``
     - ``eco2_odd_a1234``
     - 0.9, 0.7
   * - odd
     - ``spare_g34_nand2_0``
     - ``eco2_odd_c56``, ``eco2_odd_c78``
     - ``eco2_odd_a5678``
     - 0.3, 56.9
   * - odd
     - ``spare_g34_or2_0``
     - ``eco2_odd_a1234``, ``eco2_odd_a5678``
     - ``eco2_odd_any``
     - 54.5, 1.4
   * - odd
     - ``spare_g34_oai21_0``
     - ``A1`` = ``eco2_odd_any``, ``A2`` = *q*\ :sub:`9` (``_000233_``), ``B`` = *q*\ :sub:`0` (``_000224_``)
     - ``eco2_odd_bit0`` to ``_110475_/A``
     - 0.3, 39.4, 39.6; 10.6 to the gate

Every input of a taken spare is driven by the fix, so no taken spare keeps a
tie, and the untaken spares of groups 24, 33 and 34 stay on their tie nets.
Sign-off's ``cells_added`` for release 1.2 is 588, the 630 spares less the 42
tie-high cells, which connect to no net there (``runs/14_spare.rst``). A fix
that connected one would show as an added cell.
Wire lengths are Manhattan distances between the cells' origins in the spare
map and release 1.2's DEF. The nets of release 1.2 are named as in its
netlist (``build/spare/layout/eco.v``, MD5 ``ed6e14c2...``). The stage finds
each of them again by query, from the registers' names, and stops if any
differs from this table.

The fix takes 16 spares: seven of group 33 (both ``NAND2``, the ``NOR2``,
``AND2``, ``OR2``, ``AOI22`` and ``OAI21``), five of group 24 (``NAND2``
copy 0, ``NOR2``, ``AND2``, ``AOI22`` and ``OAI21``) and four of group 34
(``NAND2`` copy 0, ``NOR2``, ``OR2`` and ``OAI21``). It changes 41 nets: the
16 new ones, the 22 tapped or cut nets above (``q``\ 0, 7, 8, 9 and ``b``\ 0
to 6 of each unit) and the tie nets of groups 24, 33 and 34.

Timing
~~~~~~

Before the fix, the paths from ``result[0]`` to the bit-0 score registers
have 349 to 350 ps of setup slack (even) and 370 ps (odd) at SS, and 81 to
89 ps of hold slack at FF. The fix puts four gates and, for the odd unit, 55
to 60 um of wire from group 24 to group 34 on the paths into those five
registers. With placement parasitics and the fix applied in memory, setup
comes to about 250 ps (even) and 163 ps (odd) at SS, the odd worst path
starting at ``result[4]`` through the inverter ``_100374_``. Hold can fall,
because the paths from ``q0`` and ``q9`` into the last gate are about as
short as the old path from ``q0`` through its inverter. The same estimate
gives 57 ps at ``scores[0]`` and 71 ps at ``scores[10]`` at FF. The tapped
nets also feed pooling and transpose logic, with 83 to 152 ps of setup slack
through them, and lose up to 26 ps (``_034748_``, odd ``b4``). Every figure
stays met. The stage reports setup and hold before and after at the five
score registers and through every tapped net, at both corners, and its
extracted figures are in ``runs/16_eco2.rst``.

The stage
~~~~~~~~~

``flow/eco2.tcl`` works on the spare base's routed database, like
``flow/spare_trial.tcl``. It finds every register, net, pin and spare of the
tables above by query and by name, checks that each taken spare is free and
on its group's tie net, and clears ``dont_touch`` on the taken spares and on
the three tie nets. It moves the inputs from the tie nets and connects the
outputs. The wires of the two cut nets and the three tie nets are removed,
because their old branches end on pins that now belong to other nets. The
20 tapped nets keep their wires and gain a branch, as the clock nets did in
the spare stage, so that the pooling and transpose paths through them keep
their routes. The 16 new nets are routed from scratch, on M2 to M7 as in
the flow, so that M1 keeps only the cells' own shapes and the pin landings
(``VIA12``) of the nets the fix touches. The router also moves a few
neighbouring wires, which sign-off's ``nets_rerouted`` counts. In run 18 the
router moved 46 neighbours for 83 routed nets, which for 41 nets would be
about 23, so the goal allows 41 and 31 neighbours, at most 72. The first
layout of the stage gave 44 (``runs/16_eco2.rst``). ``dont_touch`` is set again on the taken
spares, the three tie nets and the 16 new nets, so that no later repair
resizes or buffers them. The stage then extracts, times both corners and
stops on a router DRC marker, a slew or load violation, a setup or hold
miss, an input pin left without a driver, or a cell count other than
release 1.2's. Its database and views are under ``build/eco2/layout``.

Release 2.0: the fast grade
---------------------------

Release 2.0 is a faster grade of release 1.3's function. The RTL of release
1.0 with ECO 1's and ECO 2's patches (``build/eco2/src``) is implemented
afresh, from synthesis, with the core clock at 656 ps (1.524 GHz, 38.0 times
the bunch clock's 40.08 MHz) instead of 693 ps. It is a drop-in for release
1.3: the same outline, pins, pin order and abstract, and the same cycle
timing at every port (the output offset of 390 cycles, the jet interval of
216 and the image budget of 170). Every other target stands as it is.
Releases 1.0 to 1.3 build as before.

The grade runs release 1.0's stages (synthesis, floorplan with power grid
and scan flops, placement with the scan stitch, clock tree, global and
detailed routing, the final stage, the ECO stage, the spare stage of
release 1.2 and the GDS) in ``build/fast``. Its period is given once, as
``FAST_PERIOD_PS`` in the ``Makefile``; the stages and both SDCs read it
from ``BZURA_CORE_PERIOD_PS``, and shift mode stays at 10 ns. The settings
that differ stand in ``flow/settings_fast.tcl``, read when ``BZURA_GRADE``
is ``fast``. The floorplan takes release 1.0's die (269.568 x 133.920 um)
instead of sizing one, and copies each signal pin from release 1.0's
floorplan, box by box, with a stop on any difference. Sign-off judges it with
``signoff/bzura_fast.toml``, which keeps release 1.3's outline, ports, pins
and pin order (``[frozen]``) and runs ECO 2's bench at 656 ps.

First run at 656 ps (run 22)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan rests on run 22: release 1.0's stages and settings, unchanged but
for the period, the fixed outline and the copied pins, on the twice-patched
RTL. Path reports are ``scripts/path_families.tcl`` (setup at SS, with scan
flops, clock gates, the 5% derates and the 21 ps uncertainty of the SDC).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Point
     - below 0 ps
     - below +20 ps
     - worst families (launch -> capture, worst slack)
   * - synthesis
     - (wire load only)
     -
     - 79,879 cells, 18,900 um2 (release 1.3: 79,086, 18,815 um2)
   * - placement, ideal clocks
     - 30
     - 229
     - axis -15.6 (``vector``), moment -10.6 (``phi2_high_4``), spine
       -7.9 (post units), axis dividers -6.2, binning -5.0
   * - after the tree and its repair
     - 0
     - 256
     - MAC array +6.6 (157 endpoints, lane product and accumulator),
       register-gate enables +7.1, moment +10.4, binning +11.7, spine
       +13.1
   * - routed (the flow's extraction)
     - 0
     - 56
     - MAC array +1.2 (34), spine +12.9, moment +14.1, axis dividers
       +14.4, binning +15.2, sequencer to spine +15.3
   * - sign-off, ``--only slack``
     -
     -
     - setup +4.0 ps at SS, hold +9.8 ps at FF, both modes

The twenty worst routed paths and the counts stand in
``runs/18_fast_plan.rst``, each with its slack, logic depth and the clock
arrival at its launching and capturing register. The SRAM paths are not
among them: the least slack into or out of a macro is +55.6 ps (the
address of ``u_cr0``), and out of an image macro +210 ps (estimates, on the
macros' typical-only views).

The worst path of run 22 runs inside one MAC lane, from
``g_row[0].g_column[3].u_lane.weight[1]`` to ``product[11]`` of the same
lane (13 cells, carry-save adders). The lane straddles the centre line, so
its weight register's gate hangs on the north-west copy of the array's unit
gate (``u_cell_q2``) and its product register's gate on the north-east copy
(``u_cell_q3``). The launch and capture clocks share only the trunk to
``clk_centre`` (94 ps), so the derates act on 230 ps of separate branches,
and the launch clock arrives at 325.5 ps, the capture clock at 287.4 ps.

Cycle budget at 656 ps
~~~~~~~~~~~~~~~~~~~~~~

From sign-off's reports of run 22 at SS. SRAM figures rest on the macros'
typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Item (ps)
     - register to register
     - out of an SRAM
     - input port
     - output port
   * - period
     - 656.0
     - 656.0
     - 656.0
     - 656.0
   * - setup uncertainty
     - -21.0
     - -21.0
     - -21.0
     - -21.0
   * - outside the block (the SDC's budgets)
     -
     -
     - -280.0
     - -350.0
   * - clock to output (``SDFHx2`` ``QN``; SRAM access 218 ps with the 10%
       derate of a typical-only view)
     - -93.5
     - -239.8
     -
     - -93.5
   * - library setup of the capturing scan flop
     - -31.5
     - -31.5
     - -31.5
     -
   * - launch minus capture clock arrival, less the common-path credit
     - -26.7
     - (macro clock one level ahead)
     - (ports count from the mean arrival)
     - (ports count from the mean arrival)
   * - left for logic and wires
     - 483.3
     - 363.7
     - 323.5
     - 191.5

At 693 ps the register-to-register path had 520 ps for logic and wires. A
carry-save lane product of 13 cells needs about 480 ps at SS, so the grade
has little slack to lose to clock skew inside a unit. The other families
keep room in run 22 at sign-off: the least input port path has +105.1 ps
(``in_valid``), the least output +82.3 ps (``out_data[52]``), the register
gates' enables +22.6 ps (``clockgate$_323``, whose clock runs about 45 ps
ahead of its flops), into an SRAM +63.5 ps (``u_cr0`` address, estimate),
and the ring-to-core crossings +174.8 ps against their bound of one core
period.

Measures
~~~~~~~~

Physical measures come first; the RTL is changed only for a family that
they cannot close. The plan as first written had a clock-tree measure (P1)
that the review rejected (``doc/design_review.rst``, rows 37 to 43). Each
measure was then judged on its own in runs 23 to 28
(``runs/19_fast_closure.rst``).

* **Area budget.** The die is release 1.0's, so the routed cells with taps
  may take at most 13,998 um2 (63.0% with the SRAMs' 7,659 um2 on the
  34,376 um2 core). Run 22 used 13,994 um2. Every measure must keep it, and
  ``make fast-check-routed`` judges it on every attempt.
* **P1, one copy of a unit gate for each module (dropped).** Run 22's worst
  path runs between two quadrant copies of the array's unit gate. Grouping
  the register gates by module did not keep a lane on one copy, because
  synthesis shares register gates between neighbouring lanes, and it added
  scan hops across copies and longer copies (run 23). Most of the MAC
  family's loss lies inside one copy anyway, between leaf buffers of
  different sizes (row 38).
* **P2, sizing and threshold flavour.** Repair after the tree and at global
  route aims at +15 ps instead of 0 (run 27: +10.6 ps routed, 13,990 um2).
  The ECO stage then swaps thresholds alone, on the extracted wires, up to
  +15 ps (run 28: +17.1 ps). Swaps keep each footprint, so they cost no
  area. Swaps at the earlier stages gained nothing once routed (run 24), and
  at 30 ps they left -7.5 ps (run 25). SLVT stays far under 32%.
* **P3, insertion delay.** The tree is release 1.0's, and its insertion
  delay is read on every routed attempt against 380 ps.
* **P4, macros, regions and density.** The SRAM paths keep at least
  +55 ps, so the macros stay where release 1.0 has them and no region or
  fence is drawn. Placement density stays at 0.68.
* **P5, useful skew.** Not needed once P2 gave the margin. It would delay
  the capturing gates of the lane products, bounded by the
  ``product_first`` to ``accumulator`` paths that the same gates launch
  (+22.8 ps in run 22).
* **P6, the axis unit.** Release 1.3's worst path (the divide) had 55 ps of
  skew between flops of one unit. In run 22 the axis families lie at
  +14.4 ps and better, and no measure of their own was needed.
* **RTL.** No change: no family misses after routing.

Checks of the grade
~~~~~~~~~~~~~~~~~~~

* Sign-off: ``signoff/bzura_fast.toml``, with the release run.
* The grade's bench (release 2.1) is ECO 2's locked bench with
  ``eco/fast_tb.patch``, which takes the case folder from ``+cases=FOLDER``.
  It runs ECO 2's twelve runs at 656 ps on ``tests/cases/fast``, which ECO
  2's unchanged model draws at ``FAST_PERIOD_PS`` (``make fast-cases``). In
  release 2.0 the locked bench read ECO 2's cases, drawn for a 693 ps core
  clock, on which six of the twelve runs mismatch at 656 ps, and the bench
  with the checks that need its runs stood in ``signoff/pending``.
  ``make fast-case-summary`` shows that each run tests at 656 ps what it
  tests at 693 ps (``doc/verification.rst``).
* Own checks (``make fast-own-checks``): insertion delay at most 380 ps,
  gated flops at least 92%, SLVT at most 32%, standard-cell power with
  empty events at most 15% and with one jet at most 40% of full load (the
  grade's workload, empty and onejet runs at 656 ps on
  ``tests/cases/fast``, power at TT), the four-state reset check on the RTL and the routed
  netlist, the proof of the routed netlist against the twice-patched RTL,
  the shift through all 16 chains, the floorplan and utilization check, the
  reach of the spares (22 um), the bench at 656 ps and the timing at 693 ps.
* The grade's routed layout timed at 693 ps in the project's own timing run
  on sign-off's parasitics (``make fast-at-693``), beside release 1.3's
  +9.5 ps.
* The abstract written from the grade equals release 1.0's ``bzura.lef``
  (``make fast-abstract-diff``), and ``make fast-period-check`` holds the
  period of the ``Makefile`` to the sign-off configuration, its limits and
  the design description.

Release 3.0: the low-power part
-------------------------------

Release 3.0 is release 1.3's function at release 1.3's clock (693 ps,
1.443 GHz), implemented afresh from synthesis with every choice made for
power. The RTL of release 1.0 with ECO 1's and ECO 2's patches
(``build/eco2/src``) is synthesized at 693 ps and built through release 1.0's
stages, the spare stage of release 1.2 and the GDS in ``build/lp``, with the
settings that differ in ``flow/settings_lp.tcl`` (read when ``BZURA_GRADE``
is ``lp``). Sign-off judges it with ``signoff/bzura_lp.toml``: the locked
limits of ``signoff/bzura_lp.limits.toml`` (release 1.0's limits and one more
goal, ``cell_power_mw = power_mw - macro_power_mw`` at most 24.0 mW), ECO 2's
patched bench on ``tests/cases/eco2`` at 693 ps, whose workload run gives the
power, and ``[frozen]`` on release 1.3's outline, ports, pins and pin order.

What stays release 1.3's
~~~~~~~~~~~~~~~~~~~~~~~~

The function (ECO 2's RTL, unchanged: no enable patch, see below), the die
(269.568 x 133.920 um) and core, the ports, the signal pins box by box and
their order (copied from release 1.0's floorplan, as release 2.0 does), the
abstract (``bzura.lef`` must equal release 1.0's), the scan ports, the 16
chains with one on ``ring_clk``, the two clock domains, the spare plan of 42
groups of 15 cells, and the cap of 380 ps on the clock insertion delay.

The baseline
~~~~~~~~~~~~

Release 1.3 draws 26.65 mW of standard-cell power on the workload at TT
(sign-off: 44.33 mW, of which 17.68 mW is the SRAM estimate). Run 33
(``runs/22_lp_baseline.rst``) breaks it down by group, from sign-off's table
and from the project's own power run on the same netlist (26.81 mW, +0.6%):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Group (mW, sign-off's table)
     - workload
     - empty (own)
     - one jet (own)
   * - clock trunk, H-tree and root buffers
     - 0.71
     - 0.71
     - 0.71
   * - buffers between unit gates and register gates (402)
     - 3.51
     - 0.00
     - 0.89
   * - register gates (1,185), unit gates (13) and SRAM gates (11)
     - 1.54
     - 0.05
     - 0.46
   * - leaf buffers behind register gates (1,362)
     - 6.29
     - 0.01
     - 1.60
   * - register clock pins (split by the own run)
     - 6.63
     - 0.06
     - 1.71
   * - registers' data power, MAC array
     - 2.72
     - 0.02
     - 0.73
   * - logic, MAC array (with its gates' enables)
     - 2.00
     - 0.07
     - 0.56
   * - weight-word and activation broadcast repeaters
     - 0.18
     - 0.00
     - 0.05
   * - all other registers and logic
     - 3.07
     - 0.12
     - 0.86
   * - standard cells
     - 26.65
     - 1.05
     - 7.56

Standard-cell leakage at TT is 0.16 mW (SLVT 0.12, LVT 0.03, RVT 0.01).

Measures
~~~~~~~~

Each measure names the group of the table that it works on, its expected
saving and its cost. Each was judged with the project's own power run after
the tree (wires estimated from the placement) against the other measures
after the tree, and routed against release 1.3's own routed run of 26.81 mW
(``runs/23_lp_closure.rst``, runs 34 to 40).

* **F, a fresh implementation at 693 ps (kept).** Release 2.0's stages and
  repair settings (repair aims +15 ps after the tree and at global route,
  the ECO stage swaps thresholds only up to +15 ps) on release 1.0's die and
  pins, at 693 ps. Expected: release 1.3 carries release 1.0's tree, built
  before its last repair rounds, and a fresh tree should need fewer leaf
  buffers. Run 34: 25.08 mW routed (-1.74 mW), 5.24 mW of leaf buffers
  against 6.36 mW. Cost: none in area (21,338 um2 of cells routed).
* **C1, register gates drive their registers (kept).** The tree builder
  hangs a leaf buffer under nearly every register gate, mostly a BUFx12 that
  drives the gate's 13 registers on average. Once the tree stands, every
  buffer behind a register gate is taken out, and the gate takes the
  smallest of ICGx2, x3, x4 and x5 (all with ICGx2's clock input) and, for
  the widest few, ICGx5p33DC to ICGx8DC, whose output slew at SS stays within
  60 ps (about 40 ps at TT, against sign-off's 60 ps on register clock pins;
  the RVT registers' clock-pin energy is flat in slew there). Expected: the
  leaf buffers' 3.2 mW of internal power and the switching of their inputs,
  less what the larger gates draw, about 2.5 mW. Costs:

  - The registers on port paths must stay within 5% of the period of their
    mean arrival, and the builder balanced them with their buffers. Without
    them the last register of a scan chain came 38 ps early (run 38), so the
    30 gates that clock the 230 port registers keep their buffers and sizes
    (0.19 mW after the tree).
  - Gates stay where placement put them. Moved to their registers after the
    tree, they left the builder's wires to their old places, and a spare
    flop on such a net reached 59.3 ps of clock slew at TT (run 38). Moved
    before the tree, they lengthened the tree above them by 0.37 mW (run 39).
  - One buffer level less between the clock and most registers, so the SRAM
    clocks, which join one level above the register gates' feeders, lead the
    registers by one buffer delay less. Setup and hold of the SRAM paths are
    left to sign-off's slack check at every corner.
  - More hold cells (5,681 against 5,062 for F) and 1,104 fewer clock
    buffers, 178 um2 less cell area in all (run 40 against run 34).

  Run 40: 22.46 mW after the tree, against 25.04 mW for F after the tree.
* **R1, recovery after closure (dropped).** ``repair_timing -recover_power
  100`` at global route after the repair, then hold again. Expected: smaller
  cells on paths with room; the table leaves at most the logic's 3 to 4 mW to
  work on. Run 36: the repair found no move that saved area without costing
  slack and took its trial back, and the hold repair after it added 483
  buffers (+44 um2). Saves nothing; not kept.
* **C2, smaller buffers in the tree above the register gates (dropped).**
  The buffers between unit gates and register gates draw 3.3 mW after C1.
  The builder's buffer list without BUFx12 (BUFx8, BUFx6f, BUFx4). Expected:
  less internal power a buffer. Run 37: 23.25 mW after the tree against
  22.82 mW on the same version of C1; the tree got more buffers and drew
  more. Not kept.
* **Threshold swaps (not run).** Leakage is 0.16 mW in all at TT, and the
  registers' clock pins differ by about 4% (LVT) and 17% (SLVT) from RVT at
  the same slew in the kit's tables: swapping every LVT and SLVT register to
  RVT would save about 0.15 mW and cost setup on the MAC lanes, where those
  registers sit.
* **Placement for the broadcast nets (not run).** The broadcast repeaters and
  their sources' switching draw 0.24 mW together: shorter nets can save a
  fraction of that only.
* **RTL (no change).** The lanes' product, activation and weight registers
  are clocked in about 88% of the workload's cycles, against the array's
  176 of 216 cycles a jet (81%) by the architecture's step counts. An enable
  that stopped them in the other seven points would save an estimated 0.4 to
  0.6 mW (not run). It is not made, because C1 meets the goal with more
  margin than that, and an enable patch would need its own proof, bench runs
  and review. The function is release 1.3's, and the routed netlist is
  proved against ECO 2's RTL.

The slack floor
~~~~~~~~~~~~~~~

Recovery stops at setup +10 ps at SS and hold 0 ps at FF, in both modes,
at sign-off. The flow aims +15 ps, as release 2.0's, so that the offset
between the flow's extraction and sign-off (up to 3.5 ps in release 2.0)
stays above the floor. C1 keeps the repair's margins as they are; no measure
takes slack below them.

Checks of the part
~~~~~~~~~~~~~~~~~~

* Sign-off: ``signoff/bzura_lp.toml``, with the release run.
* Own checks (``make lp-own-checks``): the own power run by group on the
  routed part (``make lp-power``: ECO 2's workload, empty and onejet runs at
  693 ps on ``tests/cases/eco2``) with the ratios of empty and one-jet
  against full load (at most 15% and 40%), insertion delay at most 380 ps,
  gated flops at least 92%, SLVT at most 32%, utilization of 62 +/- 1% in
  release 1.0's die, the shift through all 16 chains, the four-state reset
  check on the RTL and the routed netlist, the proof of the routed netlist
  against the twice-patched RTL, and the reach of the spares.
* The abstract equals release 1.0's ``bzura.lef`` (``make lp-abstract-diff``).

Release 4.0: the north-south outline
------------------------------------

Release 4.0 is release 3.0's part for a second chip of the trigger, where
the block sits between the jet sorter to its north and the serializer to its
south. A placed ASAP7 block cannot be turned by 90 degrees, because its rows
and the preferred directions of its layers are fixed, so the part is
implemented afresh in an outline long north to south. Its stages are release
1.0's flow scripts in ``build/ns``, with release 3.0's settings
(``flow/settings_lp.tcl``) and then ``flow/settings_ns.tcl``, read when
``BZURA_GRADE`` is ``ns``. The macros and pins are placed by
``flow/floorplan_ns.tcl``. Sign-off judges it with ``signoff/bzura_ns.toml``:
the locked limits of ``signoff/bzura_ns.limits.toml`` (release 1.0's limits,
die area at most 36,300 um2 and ``cell_power_mw`` at most 24.0 mW), ECO 2's
patched bench on ``tests/cases/eco2`` at 693 ps, and ``[frozen]`` on release
3.0's ports alone.

What stays release 3.0's
~~~~~~~~~~~~~~~~~~~~~~~~

Everything that the chip sees in time: the function (ECO 2's RTL, bench and
cases, no RTL change), the clocks, modes, port names and widths, the port
budgets, the register at every pin, the spare plan and release 3.0's power
measures (register gates without leaf buffers, gates sized by slew, the
repair margins). Synthesis is release 3.0's, so the synthesized netlist is the
same file (``synth.v``, MD5 ab985b34); scan flops are swapped in after the
floorplan and stitched after placement, as before. Every other target of the
requirements is held at this layout's own figures.

Four targets of the requirements are replaced for the second chip, whose
jet sorter lies to the north of the block and whose serializer to the south:

.. list-table::
   :header-rows: 1

   * - Target
     - Releases 1.0 to 3.0
     - Release 4.0
   * - outline
     - 2:1, long west to east
     - 1:2, long north to south (within 1%, die area at most 36,300 um2)
   * - constituent input pins
     - west edge
     - north edge, centre
   * - score output pins
     - east edge
     - south edge, centre
   * - ring and scan pins
     - south edge
     - west edge, in the band beside the array

The scan ports keep their names, but the chains behind them change: chain
15 alone was on ``ring_clk`` with 1,417 flops, and now chains 14 and 15 are.

Outline
~~~~~~~

The core is sized as release 1.0's: the scan netlist's cell area (12,558 um2)
times the routed growth of 1.087, plus 7,659 um2 of SRAM, at 62%, which is
34,380 um2. Shaped 1:2 with the 2.16 um margin, the core is 130.464 x
263.520 um and the die 134.784 x 267.840 um (36,101 um2, aspect 0.503, within
1% of 1:2, under the locked 36,300 um2). The height steps by eight rows and
the width by 0.432 um, as before.

Floorplan from the data flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Constituents enter at the north edge and scores leave at the south edge, so
the units follow the data from north to south: the front end (input, moment,
axis, binning), the feature maps and the spine, the MAC array, and the dense
weight feed and output stage. Every fakeram has its pins on one side on M4,
so the macros stand in two columns along the long edges, the west column in
MY (pins east) and the east column in R0 (pins west), with every pin side
facing the core. In the west column the macros are two halos (2.16 um)
apart, so that no row runs between them, and the IMG macros keep release
1.0's 0.576 um gap. In the east column CW is two halos under CR1, and FM1 is
level with FM0, which leaves 6.29 um of rows between CW and FM1.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left (um)
     - Pins face
     - Why there
   * - CR0, CR1
     - MY, R0
     - 2.160, 244.080 and 115.904, 244.080
     - the front end, 97.02 um across
     - the constituent memories (ping-pong by event) are written next to
       the input pins and re-read by binning
   * - IMG0 to IMG3, stacked
     - MY
     - 2.160, from 235.920 down in steps of 6.576
     - the binning unit, 99.11 um to CW
     - binning writes and reads the images and feeds conv1
   * - CW
     - R0
     - 115.904, 220.320
     - 99.11 um to the IMG stack
     - convolution weights enter the array from the north
   * - FM0, FM1
     - MY, R0
     - 2.160, 167.232 and 99.374, 167.232
     - the spine, 63.96 um across
     - the line buffers and post-processing sit between them, beside
       the array
   * - DW0, DW1
     - MY, R0
     - 2.160, 2.160 and 99.374, 2.160
     - the dense feed and output stage, 63.96 um across
     - dense weights enter the array from the south, next to the score
       pins

The pair channels are the core width less two macro widths (130.464 - 2 x
33.25 = 63.96 um for FM and DW, and 97.02 or 99.11 um at the north), all
above the 14 um that release 1.0 needs for the SRAM inputs' hold cells
(about five buffers an input in front of a pin edge). Between the FM row
(bottom at 167.23 um) and the DW row (top at 48.96 um) lies a band of
118.27 um over the full core width (15,430 um2), which holds the array,
whose cells take about 23% of the core, the sequencer and part of the spine.
Both
long edges of the band are free of macros: the west edge carries the ring
and scan pins, the east edge the clock pin.

The placer is not fenced. On run 42 (the first run of this floorplan) the
array's cells lie at y = 54 to 119 um (middle 80% of them), the spine at 89
to 178 um, binning at 172 to 241 um, moment and axis at 211 to 258 um, input
at 259 to 265 um, and the ring logic and weight store control between DW0
and DW1 at 15 to 36 um, where the ring writes the dense weights.

The weight store control also writes CW, 279 um away at the far end of the
die, and CW's read data runs up to 216 um to the weight feed, after the
SRAM's 218 ps access (the fakeram model gives the same delay into any load,
so these delays are estimates). A trial with CW at the east edge of the band
under FM1 (run 43) made CW's nets longer, not shorter (median half-perimeter
170 um against 108 um), with 1.6% less wire in all and setup 2.5 ps worse
after the spare stage, because the placer moved the feed with it. CW stays
under CR1, and sign-off's setup check judges these paths.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
   * - ``in_valid``, ``in_data``
     - north, M5
     - centre +/- 24 um, between CR0 and CR1
   * - ``out_valid``, ``out_data``
     - south, M5
     - centre +/- 24 um, between DW0 and DW1
   * - ``clk``, ``rst_n``
     - east, M4
     - centre +/- 4 um, in the band
   * - ``ring_*``, ``scan_en``
     - west, M4
     - the band's middle 40% (86.6 to 129.6 um), where the pin placer puts
       the ring pins at 88.3 to 94.8 um and ``scan_en`` at 104.3 um
   * - ``scan_in``, ``scan_out``
     - west, M4
     - clk chains 0 to 6 in the band's northern 30%, 7 to 13 in its
       southern 30%, in the order of their stripes; chain 14 at the north
       end of the middle share (128.9, 129.9 um) and chain 15 at its south
       end (86.3, 87.3 um)

Power grid and bump sites
~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is release 1.0's, laid on the new outline: M1 and M2 rails, M5 and
M6 straps, M7 straps to M8, and the M8 (horizontal, 5.76 um pitch) and M9
(vertical, 1.6 um wide on 11.52 um) mesh. The M9 straps run along the long
side now, so a strap carries a column of bumps over 263 um. The bump sites
stay on every third M9 strap of a net with rows 34.56 um apart: 32 VDD sites
(x = 9.84 + 34.56 k um, y = 19.431 + 34.56 k um, 8 rows) and 28 VSS sites
(x = 27.12 + 34.56 k um, y = 36.711 + 34.56 k um, 7 rows), written by
``scripts/bump_sources.py`` from the final DEF. No point of the core is more
than 17.3 um across from a site column of each net. The array
(about 3.5 W/mm2) spans x = 23 to 111 um on run 42, under the VDD columns at
44.40 and 78.96 um and the VSS columns at 27.12, 61.68 and 96.24 um. The drop
is judged by sign-off with these sites; release 3.0 read 1.05% on VDD and
1.19% on VSS.

Clock
~~~~~

``clk`` enters at the east centre, in the band. The flow puts a BUFx16f at
the die centre (65 um from the pin, release 1.0's trunk from the north
centre was 67 um) and four BUFx12f taps at the quadrant centres (32.6 um
across and 65.9 um along, where release 1.0's were 66.3 and 32.5), on a
non-default rule of double width and spacing. The north-west and north-east
tap points fall inside FM0 and FM1 (FM1 by 0.63 um) and move 3 um clear of
them. Below the taps the tree is release 3.0's: unit gates, register gates
without leaf buffers, SRAM gates hung on the register tree.

The tree builder keeps these buffers but places them again, toward the mean
of their loads, and adds a root buffer behind the pin. On run 42 the centre
buffer stands at (81.1, 139.9) um and the taps up to 52 um from their points
(north-east at 79.5, 147.7 um), and the router draws most of the trunk's
segments as tapers at the default width. Release 3.0's tree shows the same
(its centre buffer 14 um and its north-east tap 33 um from their points), so
this is the builder's behaviour and not new here. The insertion delay and
the skew are judged on the tree as built.

Port budgets count from the mean clock arrival, and sign-off holds every
port register within 5% of the period (34.65 ps) of it. On run 42 the input
port registers, at the north edge and so farthest from the clock pin, came
38.9 ps after the mean (sign-off) behind the input port gate and its
buffers. Three settings of ``flow/settings_ns.tcl`` act on the built tree
before its timing repair:

* ``early_port_gates``: the input data and valid gates take their clock
  from the net one buffer higher. The data gate's quadrant copy stays where
  it is, because lifted it read 63.7 ps of slew at TT (run 45).
* ``port_skew_aim`` (20 ps): any other port register later than the mean by
  more than this takes its clock one buffer higher within its own branch,
  behind the same gates (five on run 47, among them the core reset's first
  synchronizer stage and three scan chain ends).
* ``gate_clock_slew`` (70 ps at SS, about 52 ps at TT): a leaf buffer whose
  net brings a clock gate's input above it takes the next size. The largest
  register gates (ICGx6p67DC, ICGx8DC) load 5.75 fF each, several to a leaf,
  and two read 60.3 ps at TT on run 46.

On run 47 the port registers lie within 19.2 ps of the mean (flow's
extraction, ``scripts/port_skew.tcl``) and every clock pin of a gate, SRAM
or buffer within 50.0 ps at TT (``scripts/clock_pin_slew.tcl``). With the trunk and the H-tree at release 1.0's lengths,
the insertion delay is expected near release 3.0's 360.8 ps, against the cap
of 380 ps. Run 42 reads 343.9 ps at SS.

Scan
~~~~

Sixteen chains on the sixteen scan ports: 14,301 flops on ``clk`` in chains
0 to 13 and 1,417 on ``ring_clk`` in chains 14 and 15. The flops of each
domain are cut into equal stripes from north to south, and a chain runs east
along the north half of its stripe and back west along the south half, so
that both ends lie at the west edge. No chain crosses a domain, and the
longest chain has 1,022 flops (releases 1.0 to 3.0: 1,417, the ring chain).
Scan chains 14 and 15 are held to the ring clock in both SDCs; the list is
``::scan_ring_chains``, set by ``constraints/bzura_ns.sdc``, which sign-off
and the flow read first.

On release 3.0, 63% of the 5,681 hold cells pad scan hops, and 2,372 of the
2,398 padded hops step from one gate's subtree to another's, where the
capture clock comes 31.6 ps late at FF. A chain order that takes each
register gate's flops of a half stripe in one run (run 49) cut the hold
cells from 6,232 to 4,058, but the placement that followed it put the
largest register gates on shared leaves of the tree, with 44 clock pins of
gates and buffers above 60 ps at TT and a spare flop's clock pin at 62.4 ps
at sign-off. The plain order stays (runs/25_ns_closure.rst).

Spares
~~~~~~

Release 1.2's groups of 15 cells on a grid of 5 columns by 9 rows (26.1 x
29.3 um, release 1.0's 9 by 5 turned). Ten of the 45 grid centres fall in
macros. Six of them lie within half a pitch of free rows and their groups go
to the nearest fillers, as in release 1.2. Four, in FM0, FM1, DW0 and DW1,
lie deeper and are dropped, so the grid gives 41 groups. The plan holds 42,
so the spare stage puts the 42nd group at the point of the core farthest
from every group (81.16, 207.16 um on run 42, 19.1 um from the nearest
group). Reach is measured as release 1.2's, in a straight line between cell
centres: every kind is within 20.2 um of every standard cell on run 42
(limit 22 um). ``scripts/spares.py`` prints the Manhattan figure beside it
(up to 28.9 um on run 42, up to 29.9 um on release 1.2) without judging it.

Checks of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

* Sign-off: ``signoff/bzura_ns.toml``, with the release run.
* Own checks (``make ns-own-checks``): insertion delay at most 380 ps,
  gated flops at least 92%, SLVT at most 32%, the power ratios (empty and
  one jet at most 15% and 40% of full load on the own runs), the four-state
  reset check on the RTL and the routed netlist, the proof of the routed
  netlist against the twice-patched RTL, the shift through every chain,
  utilization of 62 +/- 1% (standard cells with taps, without fillers, plus
  the SRAMs, over the core), the spares' reach, port-register skew and the
  slew on every clock pin at TT.
* The floorplan check (``flow/check_floorplan.tcl`` with ``outline`` set to
  ``north_south``) holds the die's width over height within 1% of 1:2,
  every pin group on its edge and place, every macro's orientation, pin side
  and channel, the 16 chains with their domains and balance, and no signal
  wiring above M7 (the router routes on M2 to M7 and reaches pins on M1).
  It is run
  once on a floorplan with the input pins moved to the south edge, where it
  must fail (``make ns-floorplan-fault``).

Release 4.1: the reset mend
---------------------------

Release 4.1 is release 4.0's part laid out again from the RTL with the
reset mend of the configuration path (Resets of one domain, Weight sets and
Configuration ring below). The mend is in the RTL that every release shares.
Release 4.1 has its first form, and release 4.2 the present one. In short:

* The core side of the configuration path (the FIFO's read side, the entry
  port, the active set and the SRAM write port) is reset by the ring reset
  alone. In release 4.1 a two-flop copy of the ring reset in ``clk`` resets
  it, so it takes the ring reset only if ``clk`` runs while the ring side is
  in reset, and after power-up set 0 is active only in that case. A core
  reset alone keeps every frame that the ring takes and the committed set,
  and entries are applied during it.
* The frame parser takes only the words that the node forwards, so a node
  never takes a frame that it does not pass on.
* The SRAM enable registers of the weight store, which also carry the
  CNN's reads, are loaded by either reset rather than cleared, so a ring
  reset does not cut the reads of a running jet.

Release 4.1 keeps release 4.0's outline, macros, pins, pin order and
abstract. Its floorplan copies every signal pin from
``tests/cases/release40/pins.def``, which ``scripts/def_pins.py`` wrote from
release 4.0's routed DEF, and sign-off's ``[frozen]`` table compares the
ports, pin shapes, pin order and outline with that file. Every other stage
runs afresh from synthesis with release 4.0's settings, so cells, tree,
wires and figures are new. The chip sees the same ports, port budgets and
cycle timing as release 4.0, and the reset behaviour above.

The hand-off SDCs of each mode and corner hold scan chains 14 and 15 to
``ring_clk``, as the part's constraints do, and the timing model reads back
against them.

Release 4.2: the configuration reset at power-up
------------------------------------------------

Release 4.2 is release 4.1's part laid out again from the RTL with the
hold-and-answer handshake of the configuration path's reset (Resets of one
domain). The ring side holds the core side's reset until the core side
answers it, so the core side takes every ring reset in whatever order the
clocks start and the resets end, also when ``clk`` starts after
``ring_rst_n`` has gone high, and set 0 is active after power-up. The node
takes no frame before the core side has taken the reset. The write pointer
is cleared only while the core side is in reset. With ``clk`` running, the
core side's reset starts one ring edge later than in release 4.1 (after
ring edge *e* + 2 instead of *e* + 1), and the ring side queues frames from
the same edge, *r* + 5, as before.

Release 4.2 keeps release 4.1's outline, macros, pins, pin order, abstract,
floorplan and flow. Every stage runs afresh from synthesis, so cells, tree,
wires and figures are new.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 0.693 ns (36 times the bunch clock)
     - datapath, input and output streams, weight store
   * - ``ring_clk``
     - 25 ns (40 MHz), asynchronous to ``clk``
     - configuration ring

Both resets are active low and synchronous. Each passes a two-flop
synchronizer in its domain, and a level on ``rst_n`` sampled at rising edge
*e* acts on the logic from edge *e* + 2 on. At the ports
(``doc/interface.rst``) this means that a stream word sampled at edge *e* is
taken only if ``rst_n`` was sampled high at edge *e* - 1. The minimum reset
pulse is two cycles of the reset's clock. The synchronized reset of a domain
is ORed into the enable of each clock gate of that domain, so that a reset
also reaches registers whose unit is idle.

There are two modes. In ``func`` the scan enable is 0. In ``shift`` the scan
enable is 1 and both clocks run at 10 ns. Scan ports stand in the RTL with
``scan_out`` tied low until the chains are stitched in the layout.

Event framing
-------------

An event lasts 864 core cycles (24 bunch crossings of 36 cycles). It is cut
into four jet slots of 216 cycles. Slot *j* starts at frame cycle 216 *j*,
and its arrival window is the first 32 cycles of the slot. The sorter starts
every non-empty jet in the first cycle of its slot and sends at most 32
words inside the window, one a cycle with gaps allowed.

The block keeps a free-running frame counter (0 to 863) once it is locked.
The rules, applied to each word in the order of arrival:

* After a reset no frame is locked and no event is open.
* The open event closes at frame cycle 768, 88 cycles after the last
  arrival window ends. A word in frame cycle 768 finds no event open.
* A word opens a new event when no event is open, or when its crossing
  number differs from that of the open event. The new event's crossing
  number is the word's.
* An event-opening word keeps the held frame only if it arrives in the first
  cycle of its slot (frame cycle 216 *j*). Otherwise, or with no frame
  locked, the frame is re-locked so that the word's cycle becomes the first
  cycle of its slot.
* A re-lock abandons all jets that have not yet sent their score words. An
  abandoned jet sends no score word.
* A word that does not open an event is accepted when it arrives inside the
  window of its jet index and its jet holds fewer than 32 words.
  Otherwise it is dropped.
* An event-opening word is always accepted, as word 0 of its jet.

Each new event toggles the constituent bank (CR0 or CR1). A jet's words are
written to its bank at address 32 *j* + *n*, where *n* counts the jet's
accepted words. A jet that holds no word at the end of its window is empty.
An empty jet starts no computation, so empty slots leave the datapath idle.
From release 1.1 an empty slot of an event sends a word of zero scores (ECO 1
below). Release 1.0 sent none.

Note that a stray early word of a new crossing re-locks the frame and abandons
the jets in flight. The real event of the stray word's crossing number, or the
next event when every event carries one number, is then cut or lost, because
its words join the event that the stray word opened and fall outside its
windows. The event after it opens on its slot boundary again, so one misplaced
word does not shift later events. A frame locked late by a reset that ends in
mid-jet is corrected by the next event, even when all events carry the same
crossing number. The first event after a reset or a re-lock can be partial.

Jet schedule
------------

Each step runs at a fixed cycle from the slot start *s*, whatever the number
of constituents.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles from *s*
   * - arrival window
     - 0 to 31
   * - moment accumulation drained, sums valid
     - 38
   * - five divides (radix 4), central moments, CORDIC vectoring
     - 38 to 62
   * - re-read, centring, rotation, read-modify-write of the image
     - 62 to 138
   * - CNN, two weight-write cycles first
     - 170 to 386
   * - score word on ``out_data``
     - L = 390

The schedule holds at the pins. When the first word of a jet is on
``in_data`` at rising edge *s*, its score word is on ``out_data`` with
``out_valid`` high at edge *s* + 390. The CNN of jet *k* ends as that of jet
*k* + 1 starts, which gives a sustained rate of one jet per 216 cycles.

Arithmetic
----------

All integers are two's complement. ``>>`` is an arithmetic shift right
(rounds toward minus infinity). ``trunc(a / b)`` rounds toward zero and is 0
when *b* is 0. ``sat(v, lo, hi)`` clamps *v* to [*lo*, *hi*].

Constituent fields
~~~~~~~~~~~~~~~~~~

In each accepted word *n* of a jet, ``em`` and ``had`` are unsigned 12-bit
(0.25 GeV steps), and ``eta`` and ``phi`` are signed 12-bit offsets. ET is
``et = em + had`` (13 bits).

Moments
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Sum
     - Definition
     - Width
   * - S0
     - sum of et
     - 18 bits unsigned
   * - Sx, Sy
     - sum of et * eta, et * phi
     - 30 bits signed
   * - Sxx, Syy
     - sum of et * eta * eta, et * phi * phi
     - 40 bits unsigned
   * - Sxy
     - sum of et * eta * phi
     - 41 bits signed

None of these can overflow with 32 words.

Axis
~~~~

.. code-block:: text

   cx  = trunc(Sx / S0)            cy  = trunc(Sy / S0)         (12 bits signed)
   Mxx = trunc(Sxx / S0)           Myy = trunc(Syy / S0)        (23 bits unsigned)
   Mxy = trunc(Sxy / S0)                                        (24 bits signed)
   Cxx = Mxx - cx * cx    Cyy = Myy - cy * cy    Cxy = Mxy - cx * cy
   X0  = Cxx - Cyy        Y0  = 2 * Cxy                         (26 bits signed)

The double angle is found by a CORDIC in vectoring mode. X and Y are 28-bit
signed, and z is a 12-bit angle in units of 2 pi / 4096 that wraps modulo
4096.

.. code-block:: text

   if X0 < 0 and Y0 >= 0:  X, Y, z = Y0, -X0, +1024
   elif X0 < 0:            X, Y, z = -Y0, X0, -1024
   else:                   X, Y, z = X0, Y0, 0
   for i in 0 .. 11:
       if Y >= 0:  X, Y, z = X + (Y >> i), Y - (X >> i), z + A[i]
       else:       X, Y, z = X - (Y >> i), Y + (X >> i), z - A[i]
   phi_code = z                                                 (12 bits signed)

``A[i] = floor(atan(2^-i) * 4096 / (2 pi) + 1/2)``, which is 512, 302, 160,
81, 41, 20, 10, 5, 3, 1, 1, 0. The principal angle is half the double angle,
theta = phi_code * pi / 4096, in [-pi/2, pi/2).

Binning
~~~~~~~

Each accepted constituent is re-read in arrival order, centred and rotated by
-theta with a CORDIC in rotation mode. X and Y are 15-bit signed and z is
14-bit signed, in units of 2 pi / 8192 so that theta needs no halving.

.. code-block:: text

   X, Y, z = eta - cx, phi - cy, -phi_code
   for i in 0 .. 11:
       if z >= 0:  X, Y, z = X - (Y >> i), Y + (X >> i), z - B[i]
       else:       X, Y, z = X + (Y >> i), Y - (X >> i), z + B[i]
   ix = ((X + 64) >> 7) + 4        iy = ((Y + 64) >> 7) + 4

``B[i] = floor(atan(2^-i) * 8192 / (2 pi) + 1/2)``, which is 1024, 605, 319,
162, 81, 41, 20, 10, 5, 3, 1, 1. The rotation carries the CORDIC gain
(about 1.647), so one pixel is 128 rotated units, about 77.7 offset steps.
ix and iy are the pixel rounded half up, with the centroid in pixel (4, 4). A
constituent with ix or iy outside 0 to 7 is dropped. Otherwise it is added
into pixel address a = 8 iy + ix of the jet's image:

.. code-block:: text

   em_pixel[a]  = min(em_pixel[a]  + em,  16383)
   had_pixel[a] = min(had_pixel[a] + had, 16383)

Pixels start at zero for each jet. Because all addends are non-negative,
the saturated sums do not depend on the order. The first CNN layer sees each
pixel shifted to 8 bits with round-half-up and saturation:

.. code-block:: text

   img[0][iy][ix] = min((em_pixel[a]  + 32) >> 6, 255)
   img[1][iy][ix] = min((had_pixel[a] + 32) >> 6, 255)

CNN
~~~

Weights are signed 4-bit (-8 to 7). Biases are signed 16-bit. Each layer has
a 4-bit shift *s*. The post-processing of an accumulator *v* is

.. code-block:: text

   post(v, s, lo, hi) = sat((v + R) >> s, lo, hi),   R = 2^(s-1) if s > 0 else 0

Each accumulator starts at its bias and adds products of an unsigned 8-bit
activation and a weight. It is 20 bits wide. No sum of 128 such products and
a bias can leave that range, and the accumulator cannot wrap.

.. code-block:: text

   conv1  a1[o][y][x] = post(b1[o] + sum over i<2, ky<3, kx<3 of
                             w1[o][i][ky][kx] * img[i][y+ky-1][x+kx-1], s1, 0, 255)
   pool   p[o][Y][X]  = max of a1[o][2Y+dy][2X+dx], dy, dx in {0, 1}
   conv2  a2[o][y][x] = post(b2[o] + sum over i<8, ky<3, kx<3 of
                             w2[o][i][ky][kx] * p[i][y+ky-1][x+kx-1], s2, 0, 255)
   dense1 h[o]        = post(b3[o] + sum over j<128 of wd1[o][j] * x[j], s3, 0, 255)
   dense2 score[k]    = post(b4[k] + sum over o<16 of wd2[k][o] * h[o], s4, -512, 511)

Conv1 runs on 8x8 with 2 input and 8 output channels, conv2 on the pooled
4x4 with 8 and 8, both with zero padding outside the map. The dense input is
``x[16 c + 4 y + x] = a2[c][y][x]``. Dense1 has 16 outputs and dense2 has 5,
in the order gluon, quark, W, Z, top. That is 20,560 multiply-accumulates a
jet.

Weight sets
-----------

The weight store holds two complete sets (0 and 1). The CNN reads one set, the
active one, for a whole jet. It takes the active set number in the third
cycle of its run, after the two weight-write cycles. The configuration ring
writes any word of either set and moves the active set by a commit frame.
A reload during traffic writes the inactive set and then commits it, and each
jet is computed from one complete set. A ring reset makes set 0 active. A
core reset leaves the active set, the SRAM contents and the queued entries as
they are. The address map is in ``doc/interface.rst``.

Weight words reach the SRAMs only in the two write cycles at the start of
each CNN run, or in any cycle while no CNN runs. A re-lock or a core reset
stops the CNN of every abandoned jet. No CNN runs during a core reset, so
queued entries are applied during it as well. Commits are applied in the
same cycles and in the order of the ring frames. At most one queued entry is
applied per write cycle.

Configuration ring
------------------

The ring forwards each word from ``ring_in`` to ``ring_out`` one ring cycle
later, unchanged, and all nodes load the same weights. A frame is a header
word followed by its data words on consecutive ring cycles. At least one idle
ring cycle (valid low) separates two frames, and none lies inside one.

A node takes a frame only when all of these hold:

* the node forwards the frame
* the header follows an idle cycle
* the header is well formed (``doc/interface.rst``)
* the header's number of data words follows, no more and no fewer
* the next cycle is idle

Any other frame is discarded whole, and the node waits for an idle cycle
before it takes a header again. After a ring reset a node keeps ``ring_out``
idle until it has seen an idle cycle on ``ring_in``, to avoid forwarding the
tail of a frame that it cut. The frame parser sees only the words that the
node forwards, so a node never takes a frame that it does not forward. The
edges at which an idle cycle counts after a ring reset are given in
``doc/interface.rst`` (Configuration ring).

Taken frames cross into the core through an asynchronous FIFO of four
entries with Gray pointers. An entry holds one whole SRAM word or a commit.
A frame that completes while the FIFO is full is dropped. With frames of at
least three ring cycles (75 ns) and two write cycles every 216 core cycles
(150 ns), this does not happen while frames follow the format.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - core reset alone
     - drops all jets in flight, closes the event and unlocks the frame. The
       configuration path is not reset: the ring keeps forwarding and taking
       frames, queued entries are applied during the reset, and the active
       set and the SRAM contents stay.
   * - ring reset alone
     - discards a partial frame and the FIFO entries not yet applied (below),
       idles ``ring_out`` as above, and makes set 0 active. Tagging goes on
       with the weights already written.
   * - both
     - as both rows

The configuration path on the core side (the FIFO's read side, the entry
port, the active set and the SRAM write port) is reset by the ring reset
alone, through a hold level that the ring side sets and the core side
answers. Let *e* be the first ring edge that samples ``ring_rst_n`` low and
*r* the first that samples it high again. The ring side is in reset at ring
edges *e* + 2 to *r* + 1 and sets the hold level at *e* + 2. The core side
takes the hold through a two-flop synchronizer and sends its own reset back
through another. The hold ends at ring edge *h*, the first edge from *r* + 2
on that sees the answer, and with ``clk`` running *h* is the later of
*r* + 2 and *e* + 5. The core side is in reset from the third core edge
after ring edge *e* + 2 to the second core edge after ring edge *h*. Each of
these bounds is one edge later when a synchronizer's first stage resolves
late. The core side thus enters its reset before the ring side leaves its
own, leaves it after, and does not act on ring-side state that the reset
has not reached.

While in reset the core side applies no entry and reads the FIFO as empty,
and set 0 becomes active. The ring side clears the write pointer only at
edges that see the answer, when the core side is in reset. A frame whose
closing idle cycle is sampled at ring edge *e* or earlier is queued, and a
later one is discarded whole until the handshake ends. An entry not yet
applied is applied by the third core edge after ring edge *e* + 2 or
discarded, and every entry behind a discarded one is discarded. A jet keeps
the set that its CNN took. A jet whose CNN cycle 2 ends at the third core
edge after ring edge *e* + 2 or earlier uses the set active then, one whose
cycle 2 ends at the fifth or later uses set 0 until a commit, and one whose
cycle 2 ends at the fourth may use either.

The ring side takes frames again from the first ring edge after *h* that
sees the answer low. A frame whose closing idle cycle is sampled at ring
edge *r* + 5 or later is queued. The earliest frame that a node can take
after the reset, a commit frame whose header is sampled at *r* + 3, closes
at *r* + 5, so the handshake drops no frame that the node takes. The core
side applies entries again from the fifth core edge after ring edge *h*
(the sixth when a synchronizer resolves late), before the first such entry
is queued.

At power-up neither side's state is known until its clock has clocked a
reset in, and the clocks may start in either order. The ring side takes the
ring reset while ``ring_clk`` runs with ``ring_rst_n`` low and sets the hold
level. When ``clk`` does not run yet, the hold stays until ``clk`` starts
and the answer comes back, however late that is, and the ring side takes no
frame before. A core side whose unknown state already shows the answer is
reset at the first core edge, because its reset level is high at that edge.
The core side therefore takes the ring reset at one of the first three edges
of ``clk`` in whatever order the clocks start and the resets end, and set 0
is active after power-up. The first two core edges act on unknown state and
may write unknown words into the weight SRAMs, whose contents are unknown
after power-up in any case. When ``clk`` starts after the ring reset, a
frame whose closing idle cycle is sampled at the fifth ring edge after the
third rising edge of ``clk``, and at *r* + 5, or later, is queued.

Microarchitecture
-----------------

The five parts follow the data from west to east.

* The input stage registers the stream, runs the framing rules and writes
  each accepted word into the event's constituent bank. A central scheduler
  keeps the frame counter and one context a slot (valid, crossing number,
  bank), with one word counter for the open window, and starts each later
  step at its fixed cycle.
* The moment unit accumulates the six sums with multipliers pipelined over
  two stages.
* The axis unit runs five radix-4 restoring divides in parallel, forms the
  central moments and runs the vectoring CORDIC at one iteration a cycle.
  Because two 28-bit iterations do not fit the cycle, the centroid divides,
  which need only six steps, feed the central moments early. Iteration 11
  adds A[11] = 0 and is left out.
* The binning unit re-reads the constituents, centres and rotates them in a
  six-stage CORDIC pipeline (two iterations a stage) and read-modify-writes
  image SRAM *j* (IMG0 to IMG3, one 28-bit pixel a word, {hadronic, EM}).
  Reads and writes alternate on the single port, with a constituent read on
  even cycles and written three cycles later. A constituent whose pixel
  equals that of the one before it takes the forwarded sum instead of the
  stale word. A 64-bit written-pixel mask per image, cleared when binning
  starts, makes an unwritten pixel read as zero and saves a clearing pass.
  Each sum is also converted to 8 bits and written into the conv1 image
  buffer (flops), which has a separate mask.
* The MAC array has 128 lanes (LANES), 8 output-channel rows by 16 pixel
  columns, each an INT8 by INT4 multiplier and a 20-bit accumulator. For the
  convolutions a cycle broadcasts one weight along each row and one
  activation down each column. Rows 2 *j* and 2 *j* + 1 run *j* cycles behind
  rows 0 and 1, and each row pair drains in a separate cycle into 32
  post-processing units in the north spine. For dense1 each lane takes its
  weight from the 512-bit dense word (DW0 and DW1 at one address) and row
  *g* takes input ``x[16 g + t]`` in step *t*. The spine then sums the 8 rows
  down each column, two rows a cycle, into column sums that start at b3.
  Dense2 runs on column 0 for 16 steps. The convolution accumulators start at
  their bias, which each row's feed copies once per four columns a cycle
  after it is read, and post-processing applies shift, rounding, saturation
  and the 2x2 pool. Pooled conv1 rows go to FM0 and conv2 rows to FM1, 32
  activations (256 bits) a word. Conv2 reads its input planes back from FM0,
  except row 3 of channels 0 and 1, which is written to FM0 in cycle 85 and
  taken from the FM0 write register, because a read-back of that word does
  not fit the 216 cycles.
* The output stage holds the five scores and sends the word at slot start
  plus 390.

The CNN of a jet, in cycles from its start:

.. list-table::
   :header-rows: 1

   * - Cycles
     - Step
   * - 0 to 1
     - weight-write cycles (a queued entry is applied in each)
   * - 2
     - active set taken
   * - 6 to 77
     - conv1, 4 passes of 18 steps (2 channels x 9 taps). Pass *p* drains at
       25 + 18 *p* to 28 + 18 *p*.
   * - 83 to 154
     - conv2, 72 steps (8 channels x 9 taps)
   * - 166 to 181
     - dense1, 16 steps
   * - 183 to 186
     - dense1 column reduction
   * - 191 to 206
     - dense2, 16 steps
   * - 213
     - scores valid
   * - 214 to 215
     - idle, then the next jet's write cycles

CW is read at most once a cycle. Conv weight words are read on odd cycles 3
to 73 and even cycles 80 to 150 (one word serves two steps), and biases,
shifts and dense2 weights in the free cycles between. DW0 and DW1 are read
together in cycles 164 to 179.

Floorplan
---------

The die is 269.57 x 133.92 um (36,101 um2) with a 2.16 um margin to the
core. The core holds the routed standard cells and the SRAMs at 62%
utilization, shaped 2:1. The routed cells are the scan netlist's cell area
(12,556 um2) times 1.087, the growth measured on the last routed run for
placement repair, SRAM hold buffers and the clock tree. With 7,659 um2 of
SRAM this gives a core of 265.25 x 129.60 um (34,376 um2); the height steps
by eight rows (2.16 um), and the width then gives the area. The routed
layout reads 62.3% (standard cells with taps, without fillers, plus the
SRAMs), and the outline check holds it to 62 +/- 1%.

Each fakeram has all its signal pins on one side on M4. Only R0 (pins west)
and MY (pins east) are used, and each pin side faces a channel of standard
cells. The macros of the north row are listed west to east, then the two in
the south corners, with their lower-left corners:

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left (um)
     - Pin side faces
   * - CR0
     - MY
     - 2.16, 110.16
     - the front end
   * - IMG0 to IMG3, stacked
     - MY
     - 76.31, from 125.76 down in steps of 6.576
     - the 14 um image channel
   * - CW
     - R0
     - 104.94, 110.16
     - the image channel
   * - FM0
     - MY
     - 121.66, 84.96
     - the 30 um FM channel
   * - FM1
     - R0
     - 184.91, 84.96
     - the FM channel
   * - DW0
     - R0
     - 234.16, 84.96
     - the 16 um dense channel
   * - CR1
     - MY
     - 2.16, 2.16
     - the front end
   * - DW1
     - R0
     - 234.16, 2.16
     - the array's east side

The IMG macros are 0.576 um (twelve M4 tracks) apart, because their pins
start 48 nm from the macro edge and abutted macros left M4 spacing faults. The
constituent pins are on the west edge between CR0 and CR1, the score pins on
the east edge between DW0 and DW1, ``clk`` and ``rst_n`` at the north centre,
and the ring and scan pins on the south edge. Each macro has a 1.08 um halo.

Clock tree
----------

``clk`` runs from the north-centre pin to a BUFx16f at the die centre and on
to four BUFx12f taps at the quadrant centres, on M6 and M7 with double width
and spacing. Below the taps the clock passes two levels of ICGx2 clock gates.

* Unit gates, one level below the taps, stop the whole subtree of a unit
  that has no work. Each is instantiated in the RTL through the clock-gate
  wrapper and drives a buffered subtree that the tree builder makes.
* Register gates, inferred by synthesis from register enables, sit beside
  their registers behind the unit gates.

An empty event stops every unit gate, so that only the trunk, the taps, the
always-clocked control and the port registers toggle. The unit gates and
their enables:

.. list-table::
   :header-rows: 1

   * - Unit gate
     - Registers behind it
     - Enable, besides the reset
   * - ``u_moment``
     - moment pipeline and sums (759 flops)
     - the input port's valid bit, or a stage valid set
   * - ``u_axis``
     - divides, central moments, CORDIC (636)
     - the start strobe, or the unit's busy flop
   * - ``u_binning``
     - re-read, rotation, image writes, masks, conv1 buffer (1,961)
     - start, flush, or any of the unit's read, step, valid, SRAM-request
       and done flags
   * - ``u_cnn``
     - array, spine, activation, weight feed and post-processing (10,157)
     - start, the sequencer's busy flop, or a five-cycle drain after a
       flush, so that the row pairs' pipelines empty
   * - ``u_cnn.u_sequencer``
     - the step counter and the control registers (117)
     - start, flush, busy, or the cycle after busy falls, so that every
       control strobe returns to zero

The weight store, the scheduler, the input and output stages and the ring
stay on the root tree with register gates, because they must take a word, a
ring entry or a frame in any cycle. 50 flops load in every cycle: the
synchronizers, the ring's pointer and handshake flops, the scheduler's frame
state and strobes, and a few state flags.

The enable of each unit gate is ORed with the domain's synchronized reset,
and its test enable is ``scan_en``. A reset therefore reaches all registers,
and scan shift passes all gates. The enable is an OR of a few registers
(start strobes, busy and state flags), not of the register enables' decode,
because the unit gate's clock arrives about 200 ps before the registers'
clock and its enable has that much less time. Each enable window covers all
cycles in which a register of the unit loads, plus one cycle after the last,
so that the strobe and request registers return to zero before the gate
closes. A flush opens the gates of the units that it stops (binning,
sequencer and CNN datapath) until their pipelines are empty. The unit gates
are the ICGx8DC size of the register gates' cell, because each drives a
subtree of buffers (ICGx2 takes 71 ps into 20 fF at SS, ICGx8DC 50 ps into
46 fF).

The SRAM gates (ICGx5, an SRAM clock pin loads 25 fF) stay on the root tree,
one level above the register leaves, because they open only on an access.
``ring_clk`` has a separate tree with one level of gates. Each port register
sits behind a port gate of the register gates' cell on the root tree, so
that the tree builder balances it with its neighbours. The input valid bit
loads in every cycle behind a gate whose enable is a register set at the
first edge (the timer passes no clock through a gate tied high). The input
data register loads only when ``in_valid`` is high. The output register,
``out_valid`` included, loads only when a word is sent and in the cycle
after, to return both to zero. In shift mode the ring pins take the scan
budget of 4.5 ns, because ``ring_clk`` then runs at 10 ns and the ring
carries no frames.

.. list-table:: Insertion delay at SS
   :header-rows: 1

   * - Section
     - Budget (ps)
     - Routed (ps)
   * - pin to the die centre, trunk
     - 80
     -
   * - centre to the unit gate
     - 60
     -
   * - unit gate (ICGx8DC, 46 fF)
     - 50
     -
   * - unit gate to the register gates, two buffer stages
     - 100
     -
   * - register gate
     - 50
     -
   * - register gate to flop
     - 40
     -
   * - total to the registers
     - 380
     - 310 to 358, 361 at an SRAM pin

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps (the platform's), M7 straps of
0.544 um every 11.52 um that join M6 to M8 (both horizontal), M8 straps of
0.8 um every 5.76 um and M9 straps of 1.6 um every 11.52 um. M8 runs at half
the pitch of M9 so that each 6 um IMG macro lies under an M8 strap of each
net. Each SRAM has its own M5 to M7 straps over its M4 supply pins. We assume
bumps on every third M9 strap of each net, 34.56 um apart in both directions.
At the array's 3.5 W/mm2 (5.56 uA/um2) a resistor model of this mesh drops
5.7 mV and the rails and straps below it about 2 mV, against 15.75 mV (2.5%)
per rail. Sign-off's static drop with those feed points is 1.29% on VSS and
0.91% on VDD (``runs/11_release.rst``).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_cr0``, ``u_cr1``
     - fakeram7_128x64
     - constituents, ping-pong by event, raw 64-bit words
   * - ``u_img0`` to ``u_img3``
     - fakeram7_64x28
     - image of jet *j*, {hadronic[27:14], EM[13:0]} at address 8 iy + ix
   * - ``u_fm0``, ``u_fm1``
     - fakeram7_64x256
     - pooled conv1 rows, conv2 rows
   * - ``u_cw``
     - fakeram7_128x64
     - conv weights, biases, shifts and dense2 weights of both sets
   * - ``u_dw0``, ``u_dw1``
     - fakeram7_64x256
     - dense1 weights of both sets, lanes of rows 0 to 3 and 4 to 7

Each macro sits in a wrapper with a clock gate enabled by the access,
because the macro's Liberty charges 1.35 pJ on every clock edge. The kit
ships no simulation model for these macros, and the project's models are in
``rtl/models``. A read returns the word on ``rd_out`` after the clock edge. A
write leaves ``rd_out`` unchanged. Because the macro views are typical only,
each figure that rests on them is an estimate.
