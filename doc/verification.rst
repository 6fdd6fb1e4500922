Bzura-JIT verification
======================

The reference is the NumPy model (``model/bzura_model.py``), written from the
specification. It also models the framing, the ring forwarding and the commit
window, which lets ``model/gen_cases.py`` write each expected score word with
its cycle and each ``ring_out`` word. ``model/check_model.py`` tests the model
against direct float and loop computations. Of its four planted errors it
fails on three (``--plant post``, ``rotation`` and ``layout``). Release 1.0's
check passes with ``--plant framing``, because none of its framing cases
reaches the planted change, and this stays a miss of release 1.0. The check of
release 1.1 (ECO 1 below) fails on it, through a word at frame cycle 768. ``model/bzura_data.py`` makes sparse signed 4-bit weights, as in
"JEDI-linear: Fast and Efficient Graph Neural Networks for Jet Tagging on
FPGAs" (Key idea 2), and jets clustered around a random axis.

Testbench
---------

``tb/bzura_tb.sv`` drives and reads the ports only. It replays
``tests/cases/NAME`` and checks each score word and its cycle, ``out_data``
zero between words, and ``ring_out`` in every ring cycle. It was seen to fail
on a wrong, late or missing word, a wrong ring word, a new-then-old weight set
and a stuck run. Where ``run.hex`` has a third line, ``clk`` stands still and
``rst_n`` is low for that many picoseconds, so core edge *k* falls at that
time plus *k* + 0.5 core periods.

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
   * - ``workload``
     - ten events of four full jets back to back with the ring at 25 ns,
       printing ``FIGURE jet_interval_cycles`` (216)
   * - ``empty``, ``onejet``
     - the same length with no words, and with one full jet an event
   * - ``collide``
     - pixel collisions, saturation at 16383, off-grid and zero-ET words,
       S0 = 0, every CORDIC branch, content on image rows 0 and 7
   * - ``protocol``
     - leading gap, misplaced and 33rd words, a stray early word, a repeated
       crossing number after a reset that ends mid-jet, first crossing 0
   * - ``reload``
     - set 1 written during traffic and committed, then sets with dense
       shifts of 9 to 15, then all of set 1 written with three core resets
       of 2 to 6 cycles during the reload and committed, and all of set 0
       written with a core reset halfway through while set 1 stays active
   * - ``ringreset``
     - a ring reset at each word of a CW and a DW frame, a header right after
       a reset, cut DW frames whose tail forms a CW frame, idle words with
       non-zero data, and three ring resets of 2 to 4 cycles each followed
       by one idle cycle and a DW frame that must be neither forwarded nor
       taken
   * - ``corereset``
     - core resets in mid-binning and ending at window offset 10
   * - ``fiforeset``
     - each reset alone with the FIFO write pointer non-zero and wrapped
   * - ``random``
     - random jets, gaps and empty slots
   * - ``powerup``
     - the core reset ending after 8 core cycles, before the first ring edge,
       the ring reset after 3 ring cycles, both sets loaded with different
       weights and no commit, then one event of four jets on set 0
   * - ``lateclock``
     - as ``powerup``, but ``clk`` starts 300 ns after ``ring_clk``, once the
       ring reset has ended, and the files hold for any start from 200 ns
       to 1 us (below)

RTL assertions check that the centroid and angle are ready at the binning
start, that the image is complete at the CNN start, that a score word leaves
390 cycles after its slot starts, and that a constituent write and a
constituent read do not meet on one bank.

ECO 1 (release 1.1)
-------------------

The model, generator and testbench of release 1.1 are patches in ``eco/``
that ``make eco1-src`` applies to a copy, and their cases are in
``tests/cases/eco1``. The patched model adds a zero-score word for every slot
of an event that holds no word, and gives exact outcomes at the reset and
re-lock edges of the directed edge runs. The patched bench reads
``events.hex`` beside the expected words and holds every event to one word
per listed slot, with the event's crossing number and zero scores in its
empty slots, so a missing or extra slot word fails a run. Every release run
was regenerated. Of them, ``onejet`` gains 17 words and ``random`` 11. In
``protocol`` and ``corereset`` every new empty slot is abandoned by a later
re-lock.

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
   * - ``relock2``
     - a word of slot 2 re-locks, the old event's remaining slots are
       dropped, the new event sends slot 2 and a zero word for slot 3
   * - ``relockempty``
     - a stray word re-locks an event whose slots 1 to 3 are empty
   * - ``resetevent``
     - core resets inside events with empty slots, and just before an event
   * - ``samecrossing``
     - four frames of one crossing number, opening at slots 0, 0, 1 and 3
   * - ``afterclose``
     - slot 3 after the close, the next frame's slot 0 without a word, a late
       opening, a word at frame cycle 800
   * - ``supersede``
     - another event opens on the held frame at slots 1, 2 and 3
   * - ``relockedge``, ``resetedge``
     - a re-lock word or a 2-cycle reset at each edge from *x* - 7 to *x* + 1
       around a word due at *x*, for an empty and a non-empty slot
   * - ``zeroscore``
     - a jet that scores zero beside an empty slot
   * - ``framing``, ``edges``
     - the directed cases above, gathered from the same builders for
       sign-off's bench, which takes twelve runs at most

``make eco1-bench`` runs all 23, the two power-up cases included. Sign-off's ECO configuration runs the ten
release runs with ``framing`` and ``edges``. The patched bench failed on
release 1.0's RTL (``onejet``) and on a copy without ``& ~flush`` in
``send_word`` (``relockedge`` and ``edges``). Sign-off's mutant check on ECO 1
drew no mutant in the new logic, and its survivors are release 1.0's seven
listed below. Coverage was 99.8% of lines and 99.7% of branches
(``runs/12_eco1.rst``).

Spare cells (release 1.2)
-------------------------

The spare base has ECO 1's function, so its RTL checks are ECO 1's and
sign-off's configuration ``signoff/bzura_spare.toml`` names ECO 1's design
description. Its gate-level runs and proofs are on the spare netlist. The
own checks of release 1.1 run on it (``make spare-own-checks``), with the
spares counted by their prefix ``spare_``:

* Insertion delay counts the spare flops as sinks, since they are clocked,
  and prints their count and their range of arrivals.
* The gated share counts them as flops and prints how many are behind a gate.
* The SLVT share counts every spare as a cell and prints the spares' count by
  flavour.
* Scan shift counts apart the spare flops that no chain lists, and prints
  their count. A register of ECO 1 left out of the chain list still fails it
  (sign-off fault ``spare_chain_list_short``).
* The power ratios are measured on the patched bench's ``workload``,
  ``empty`` and ``onejet`` runs, the runs of release 1.1.
* ``scripts/spares.py reach`` gives, for each kind, the largest distance
  from a standard cell of release 1.1 to the nearest unused spare. It fails
  on ECO 1's layout, which has no spare, and on the spare base with group 13
  taken out (sign-off fault ``spare_group_removed``).
* ``scripts/spares.py map`` writes ``doc/spare_map.txt``, and marks as used
  a spare with a net other than its tie net on any pin but a flop's clock.
  On the trial fix it marked the three spares taken, and the reach check
  counted them out (``runs/14_spare.rst``).
* ``make spare-abstract-diff`` fails when the spare base's ``bzura.lef``
  differs from release 1.1's. It was seen to fail on a copy with another
  size.

No mutant was drawn for the spare stage, since it changes no RTL. Sign-off's
mutant check on the spare base runs ECO 1's bench on ECO 1's RTL, with
release 1.0's seven survivors (2, 24, 97, 98, 99, 100 and 107).

ECO 2 (release 1.3)
-------------------

ECO 2's model patch (``eco/eco2_model.patch``) keeps dense2's result before
the rule and then takes -512 to -511, as the specification gives it. Its
``check_model.py`` feeds dense2 accumulators within 3 of -512, 0 and 511 at
shifts 0, 2 and 5 through the whole CNN (130 of them give -512 before the
rule). With ``--plant symmetric``, which leaves the rule out, it fails
(``FAIL score of accumulator -515 at shift 0: -512``). Every case of ECO 1
is written again under the rule in ``tests/cases/eco2``, and two directed
runs are added:

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
   * - ``symmetric``
     - 21 jets, two a frame in slots 0 and 2, so that each is followed by an
       empty slot that must send zeros. -512 alone in each of the five
       fields, saturated or exactly -512 at a rounding edge, then in fields
       {0, 1}, {2, 4}, {1, 3, 4} and all five, then twelve words that put
       -511, -510, -508, -504, -496, -480, -448, -384, -256, -1, 0 and 511
       in every field. Each jet has its own dense2 biases and shift (0, 2 or
       5), loaded over the ring into the set it reads and committed.
   * - ``saturatededge``
     - ECO 1's re-lock and reset edges from seven before to one after a
       word, for an empty and a non-empty slot 1, with weight set 0 holding
       fields 0, 1 and 3 at -512 in every jet

Sign-off takes twelve runs, so ``framing`` also gathers ``symmetric`` and
``edges`` also gathers ``saturatededge`` in ``eco/eco2.json``. ``make
eco2-bench`` runs all 25 runs alone, the two power-up cases included. The fields that reach -512 before the
rule, by run: ``symmetric`` 17, ``saturatededge`` 114, ``framing`` 18,
``edges`` 114, ``collide`` 9, ``reload`` 1, ``samecrossing`` 1, and none in
the others. On ECO 1's RTL the new cases fail in ``symmetric``,
``saturatededge``, ``framing``, ``edges``, ``collide``, ``reload`` and
``samecrossing``, and ``workload`` passes.

Sign-off's mutant check on ECO 2's RTL drew 51 mutants: 43 were caught, one
was set aside and the seven survivors are release 1.0's (2, 24, 97, 98, 99,
100 and 107, below). One was drawn in the new logic (the -512 term stuck at
1), and ``onejet`` caught it. Three hand-made copies that drop one bit from
the -512 term (bit 1 or bit 8 of fields 0, 2 and 4, bits 1 to 4 of fields 1
and 3) are caught only by ``symmetric`` and ``framing``, and a copy without
the rule in fields 1 and 3 by five runs.

The layout checks of ECO 2 are those of the spare base, on ECO 2's netlist
and layout, with these additions:

* The stage stops on its own checks. It was seen to stop on the spare base
  with one input of a taken spare left out of the plan
  (``1 inputs float: spare_g33_nor2_0/B``), on its own output (the cut gate
  no longer has an input on bit 0) and on ECO 1's layout (``no cell
  spare_g33_nor2_0``).
* ``scripts/layer_diff.py`` compares the merged shapes of named layers in two
  GDS files. It stands in for sign-off's frozen item ``layer/M1``, which
  counts each new pin landing as an M1 change (``signoff/pending``). It
  failed on V1 of the trial fix, which changes V1 as every metal fix does,
  and fails on a GDS with one M1 square added (sign-off fault
  ``eco2_m1_shape_added``).
* The power ratios are measured on ECO 1's bench runs ``workload``,
  ``empty`` and ``onejet``, the same runs as release 1.2, so that the
  figures compare like for like. None of the three holds a score of -512.
* The reach check is printed and not judged, because a fix uses spares up.
* The four-state reset check also runs on ECO 2's routed netlist
  (``tools/xcheck.sh`` with ``NETLIST``), with the kit's cell models from X.
  ECO 2's bench patch leaves the scan outputs out there, because in the
  netlist they are the chain ends, which the functional reset need not
  clear (its first netlist run reported ``scan_out[3:0]`` unknown). It
  failed on a copy of the netlist whose ``out_valid`` register has an
  undriven ``D``.

ECO 2's bench patch also corrects the core period. The bench converted
``period_ns`` to picoseconds by adding a half before a cast that already
rounds, so the core clock of releases 1.0 to 1.2 ran at 694 ps where the
model assumes 693. The core and the ring then drift apart by 1 ps a core
cycle. It came to light when ``framing`` failed on the new cases about
45,000 cycles in, where a commit that the model places after a jet's start
reached the design before it. Every run of releases 1.0 to 1.2 passes at 694
ps and their benches stay as they are, so this is a miss of those releases:
their bench and activity runs, ``traffic_start_ns`` among them, were taken at
694 ps.

The fast grade (releases 2.0 and 2.1)
-------------------------------------

The grade has release 1.3's RTL and model. In release 2.0 it was judged by
ECO 2's locked bench with ``+period_ns=0.656`` on ECO 2's committed cases,
which the model drew for a 693 ps core clock. The model times the weight
sets and resets that arrive over the ring by time (``commit_window``,
``apply_times``), so at 656 ps they reach the core on other cycles than
those cases expect, and six of the twelve runs (workload, onejet, reload,
fiforeset, framing, edges) mismatched on the unchanged RTL. The bench and
the checks that need its runs stood in ``signoff/pending``.

Release 2.1 gives the grade a bench of its own. ``eco/fast_tb.patch`` is
applied after ``eco/eco2_tb.patch`` to a copy in ``build/fast/src``
(``make fast-src``). Its one change is that the case folder comes from
``+cases=FOLDER``, and without the plusarg the folder stays
``tests/cases/eco2``, so release 1.3's bench is unchanged. The grade's
design description, ``eco/fast.json``, runs this copy on
``tests/cases/fast`` with ``+cases=tests/cases/fast`` in each of ECO 2's
twelve runs. ECO 2's unchanged model writes those cases at
``FAST_PERIOD_PS`` (``make fast-cases``, ``scripts/cases_at_period.py``),
every file names its generator in its first line, and CI draws them again
and compares them with the committed ones.

A run whose case folder is missing or empty ends in BENCH FAIL, because the
bench cannot read ``run.hex`` (a missing folder, an empty one and an empty
plusarg were each run once, see ``runs/21_release21.rst``). Without the
plusarg, the patched bench passes ECO 2's reload run at 693 ps and fails it
at 656 ps, as release 1.3's bench does.

What each run tests
~~~~~~~~~~~~~~~~~~~

``make fast-case-summary`` (``scripts/case_summary.py``) draws the twelve
runs at 693 ps and at 656 ps from the same model and compares what they
exercise. For reload it follows the weight contents that the model assigns
to each sent jet. For every reset after the first one it finds the jets in
flight (between a jet's first slot cycle and its score edge) and the jets
scored after it. In every run it counts the score fields that dense2 takes
to -512 before ECO 2's range rule. The comparison fails if reload has fewer
changes of weight contents between jets of one stream, if a reset of
ringreset or fiforeset starts with no jet in flight or no jet scored after
it, or if collide, reload, framing, edges or random has fewer words with a
-512 field than at 693 ps. It fails on a planted summary with one such loss
in each of reload, ringreset, fiforeset and collide (``make
fast-case-summary-fault``), and CI runs both. The summary of run 31:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles, 693 / 656 ps
     - Sent jets
     - Weight changes within a stream
     - Resets inside traffic
     - Words with a -512 field
   * - workload
     - 30,401 / 31,612
     - 40 / 40
     - 0 / 0
     - none
     - 0 / 0
   * - empty
     - 30,443 / 31,654
     - 0 / 0
     - 0 / 0
     - none
     - 0 / 0
   * - onejet
     - 30,401 / 31,612
     - 27 / 27
     - 0 / 0
     - none
     - 0 / 0
   * - collide
     - 8,895 / 9,137
     - 20 / 20
     - 0 / 0
     - none
     - 9 / 9
   * - protocol
     - 14,079 / 14,321
     - 38 / 38
     - 0 / 0
     - 1 of 1 / 1 of 1
     - 0 / 0
   * - reload
     - 77,921 / 82,588
     - 260 / 276
     - 15 / 15 (16 weight contents)
     - none
     - 1 / 1
   * - ringreset
     - 16,671 / 16,913
     - 28 / 28
     - 0 / 0
     - 15 of 15 / 15 of 15
     - 0 / 0
   * - corereset
     - 11,487 / 11,729
     - 26 / 26
     - 0 / 0
     - 2 of 2 / 2 of 2
     - 0 / 0
   * - fiforeset
     - 23,698 / 24,811
     - 60 / 60
     - 0 / 0
     - 4 of 4 / 4 of 4
     - 0 / 0
   * - random
     - 20,127 / 20,369
     - 50 / 50
     - 0 / 0
     - none
     - 0 / 0
   * - framing
     - 54,863 / 56,448
     - 128 / 128
     - 20 / 20
     - 3 of 10 / 3 of 10
     - 10 / 10
   * - edges
     - 103,069 / 103,553
     - 116 / 116
     - 0 / 0
     - 27 of 30 / 27 of 30
     - 38 / 38

Each run tests at 656 ps what it tested at 693 ps, so no case's draw was
changed. The reload run writes set 1 and the fourteen shift variants over
the ring while traffic runs, and the weight contents change fifteen times
between two jets of one stream at both periods. At 656 ps the ring takes
more core cycles, so the run grows by 16 jets, and 14 jets instead of 15
fall into a commit window where either set is accepted. The fifteen ring
resets of ringreset and the two core and two ring resets of fiforeset land
inside traffic at both periods, with one or two jets in flight. Read from
the two summaries, the number of jets scored before and after each reset
differs by one jet at most between the periods (the script does not judge
this). Framing, edges, collide and reload reach the
-512 score fields that ECO 2 changes, and the grade's bench fails exactly
these four runs on a copy with ECO 2's RTL change reversed (``make
fast-bench-reversed``). The random run has no -512 field at either period,
so it never tested ECO 2's change, at 693 ps either. The edge cases that
rest on exact cycles (core resets and re-lock words near a score edge) are
placed in core cycles and do not move with the period. The resets of
framing and edges that count as outside the traffic are the core resets
between their gathered cases, placed after every word of the case before,
and the last reset of edges.

Sign-off's bench, coverage, mutant and gate-level checks run on the grade's
design description. The mutant check draws the same 51 mutants from the
same RTL as release 1.3's run at 693 ps, with the same verdicts: 43 caught,
one set aside and the same seven survivors (below). Only the name of the
first run that catches a mutant differs, because the runs finish in another
order. No mutant that release 1.3's run catches survives the grade's.

The grade's own power checks took their activity window from release 1.0's
workload cases in release 2.0 (core cycle 21,523), while the grade's
workload traffic starts at cycle 22,734 at 656 ps. The window of 10,108
cycles therefore held 1,211 idle cycles ahead of the traffic, which lowered
release 2.0's own figures (24.77 mW, empty 4.4%, one jet 28.4%). This is a
miss of release 2.0. From release 2.1 the window starts at the first
constituent word of the grade's own workload cases.

The low-power part (release 3.0)
--------------------------------

Release 3.0 has release 1.3's RTL, model, bench and cases, so its design
description is ECO 2's (``eco/eco2.json``): the locked bench with ECO 2's
patches runs the twelve runs on ``tests/cases/eco2`` at 693 ps, and the
power workload is its workload run. No enable patch was made, so the RTL of
the part is ECO 2's twice-patched copy in ``build/eco2/src``. Sign-off's run
of ``signoff/bzura_lp.toml`` in the working tree (run 40) gave the same
function figures as release 1.3's:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3
     - Release 3.0 (run 40)
   * - bench
     - 12 of 12 runs
     - 12 of 12 runs
   * - lines, branches
     - 99.8% (1,090 of 1,092), 99.7% (584 of 586)
     - 99.8% (1,090 of 1,092), 99.7% (584 of 586)
   * - mutants, all and control
     - 28 of 30, 15 of 20, one set aside
     - 28 of 30, 15 of 20, one set aside
   * - gate-level runs
     - 24 of 24
     - 24 of 24

The mutants are drawn from the RTL, which is the same, so the same
mutants survive, and their list stands under Mutants below. The layout
differs, so the gate-level runs, the proof of the routed netlist against the
twice-patched RTL (``make lp-equiv``), the scan shift and the four-state
check of the routed netlist were run again on the part (``make
lp-own-checks``).

The north-south outline (release 4.0)
-------------------------------------

Release 4.0 has release 3.0's RTL, synthesis, bench and cases, and its
configuration names ECO 2's design description, so sign-off's run of
``signoff/bzura_ns.toml`` (run 51) ran the same function checks again: 12 of
12 bench runs, lines 99.8% (1,090 of 1,092) and branches 99.7% (584 of 586),
mutants 28 of 30 and 15 of 20 with one set aside, and 24 of 24 gate-level
runs. The same mutants survive. On the layout, ``make ns-own-checks`` ran
the four-state check on the RTL and the routed netlist, the proof of the
routed netlist (``make ns-equiv``), the shift through all 16 chains (14 of
1,021 or 1,022 flops on ``clk`` and two of 708 and 709 on ``ring_clk``) and
the own power runs.

The proof's netlist copy merges the tree builder's copies of unit gates into
their originals. Release 4.0's tree also has a copy of a hand-placed tap
buffer (``clone_1_clk_north_east4510``), which the copy's clock tracing did
not know, so the first proof stopped with "a clock gate copy has no
original". ``tools/equiv.sh`` now takes such buffers out too; release 3.0's
copy is unchanged by it.

The reset mend (release 4.1)
----------------------------

The model follows the mended reset rules (``doc/spec.rst``, Resets of one
domain): a core reset alone keeps the entries and the active set, a ring
reset makes set 0 active within a window of the core cycles after it
reaches the core, where a jet may take either set, and the parser takes only
forwarded words. ``model/check_model.py`` checks these rules, and fails on
each of three planted errors (``--plant parser``, ``switch`` and ``slip``).
The core clock of the bench of releases 1.0 to 1.2 runs at 694 ps, so the
model allows the bench's core clock to slip by 1 ps a cycle against the
ring wherever a commit or a ring reset meets a jet.

The new inputs sit in ``reload``, ``ringreset`` and ``powerup`` (table
above). Each failed on the RTL before the mend and passes after it, in the
bench of the RTL, ECO 1 and ECO 2 (``runs/27_reset_mend.rst``). The bench
starts Verilator from zeros, where the power-up fault does not show, so
``make powerup-replay`` (``tools/powerup_replay.sh``) replays ``powerup`` on
ECO 2's patched RTL in the simulator from X and from 600 random two-state
start states. Before the mend 11 of the 600 starts computed every jet with
set 1. After it all 601 runs pass. Assertions that fire at the first two
core edges, before the synchronized reset acts, are counted and do not fail
a run, and any later message does. CI and ``make ns-own-checks`` run it.

The new cases also found a fault of the first mend: with the SRAM enable
registers cleared by the ring reset, a ring reset during a CNN cut that
jet's weight reads, and ``ringreset`` and ``fiforeset`` failed on every
case set. The registers are now loaded by either reset instead.

Sign-off's run of ``signoff/bzura_ns.toml`` on release 4.1's layout (run
61) ran the function checks on ECO 2's cases with the new inputs: 12 of 12
bench runs, lines 99.8% (1,082 of 1,084) and branches 99.7% (583 of 585),
mutants 28 of 30 and 15 of 20 with one set aside, and 24 of 24 gate-level
runs, each from three random starts and from all ones. CI runs the same
function checks (``make ci-ns-function``).

Power-up with a late core clock
-------------------------------

The documents allow ``clk`` to start after ``ring_clk`` and after the ring
reset has ended. The model takes the start of ``clk`` wherever core and ring
times meet:

* core edge times, the cycles at which entries are applied, and the
  generator's conversions between core and ring cycles
* the handshake window, in which no expectation rests on a frame, which ends
  ten ring cycles after the later of the ring reset's end and the start of
  ``clk``
* the switch to set 0 after a ring reset first sampled low at ring edge *e*,
  placed at the later of ring edge *e* + 2 and the start of ``clk``, with
  two core cycles kept clear before it and five after it

``model/check_model.py`` checks these rules, and fails on each of three
planted errors (``--plant ringedge``, ``start`` and ``handshake``). Every
case without a third line in ``run.hex`` regenerates unchanged, in every
case set.

The frames of ``lateclock`` start 14 ring cycles after the latest start of
``clk`` (1 us), and its event starts 40 core cycles after the twelfth ring
edge past the load, counted from the earliest start (200 ns), so its files
hold for any start in that range. The generator draws the case at both ends
of the range and stops unless the expected lines are the same. It stopped on
a trial copy that loads set 0 last with the event placed for the latest
start, because at 200 ns a jet reads set 0 before it is fully written. Each
jet scores differently on the two sets.

The bench starts Verilator from zeros and passes ``lateclock`` on release
4.1's RTL as well, so ``make powerup-replay`` also replays ``lateclock`` in
the simulator. It runs the case from X with ``clk`` starting at 200 ns, 300
ns and 1 us, and from 200 random two-state start states, each with its own
start drawn from its seed over 200 ns to 1 us. Each run reads a copy of the
case in a folder of its own under the build folder, with its start as the
third line of ``run.hex``. Assertions at the first two core edges after
``clk`` starts are counted and do not fail a run, any later message does.
Results of the replay at ``58bd329``, on release 4.1's RTL (its
``rtl/bzura_ring_handshake.sv`` in that tree) and on the RTL of that
commit, which holds the configuration reset until the core side answers it:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``powerup``, 601 runs
     - ``lateclock`` from X, 3 runs
     - ``lateclock`` from random starts, 200 runs
   * - release 4.1, base and ECO 2
     - all pass
     - all fail, unknown score words from the first jet on
     - 50 fail (13 with every jet on set 1, 37 with other wrong scores),
       the same seeds in both
   * - ``58bd329``, base and ECO 2
     - all pass
     - all pass
     - all pass

On release 4.1's RTL the failing starts spread over the whole range, and
the base tree failed 53 of 203 ``lateclock`` runs. At one start in four, 200
starts all miss the fault with a chance below 1e-24. The whole replay took
61 s with six jobs on ECO 2's RTL (``make powerup-replay``) and 48 s on the
base RTL. At ``58bd329`` every bench run of the RTL, ECO 1 and ECO 2,
``lateclock`` included, passes in Verilator (``make bench``, ``eco1-bench``
and ``eco2-bench``: 12, 23 and 25 runs).

``make ns-netlist-replay`` runs the same script on the derivative's routed
netlist with the kit's cell models, from 30 random start states of
``powerup`` and 60 of ``lateclock``, each with its own start of ``clk``. It
runs nothing from X, because the scan flops, which no reset reaches, leave
``scan_out`` unknown there. On release 4.1's routed netlist 5 of 24
``lateclock`` starts failed, and on release 4.2's (run 64) all 90 runs
passed in 323 s with six jobs.

Mutants
-------

Sign-off's coverage check passed in the release run of release 1.0
(``runs/11_release.rst``). That run's mutant check drew 51 mutants, 31 over
all modules and 20 on control logic. Of these, 43 were caught, one was set
aside and seven survived. None of the seven changes a port output, which puts
them beyond any port-level test, and each is listed here as a miss with its
cause.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port output changes
   * - 2, ``u_axis.u_unit_gate`` enable stuck at 1
     - the axis clock runs in every cycle, which costs power only
   * - 24, ``start`` stuck at 0 in the ``u_cnn`` unit gate enable
     - the datapath loads nothing in CNN cycle 0, and the missing edge is
       harmless
   * - 97, ``lane_on`` of lane (5, 8) stuck at 1 in its load
     - the lane loads input registers that nothing reads in dense2, and conv1
       of the next jet loads them again
   * - 98, ``colsum_load[1]`` stuck at 0 as a condition of the column sum load
     - equivalent, see below
   * - 99, ``scores_valid`` inverted
     - the output stage then takes the scores in every cycle but the right
       one, and the spine holds them from cycle 213 to the send
   * - 100, reset value of the axis ``difference_ready`` inverted
     - the flag stays set until the next jet, whose load overwrites the
       one extra load
   * - 107, ``narrow`` stuck at 0
     - every lane runs dense2, and only column 0 is read

Checks by hierarchical reference in the bench caught six of them (all but 98)
on hand-made copies of the tree with the mutated logic. They flagged:

* a unit clock that runs outside its unit's step of the jet schedule
* a unit clock that does not run at its start strobe
* a strobe register left set while its unit clock is stopped
* ``scores_valid`` outside CNN cycle 213
* a lane outside column 0 that loads during dense2

They were withdrawn, because sign-off's design check refuses a bench that
reaches inside the design (77 places) and the gate-level bench cannot find
those names in a netlist. The power-only mutants (2, 24, 97 and 107) are
measured instead by the power ratios of ``make check-power``, in the aggregate
only.

Mutant 98 is equivalent. In the netlist of RTL-level cells that the mutant
check edits, each column sum has two write enables whose source is the load
line, one for the load and one for the add. The add's enable is low while
``colsum_load`` is high. Removing the load itself is caught on ``out_data``,
because the sum then starts from the previous jet's total. The surviving
mutant is the add's enable, which then no longer waits for the load. No test
can tell the difference, because ``colsum_load`` (CNN cycles 71 to 77) and
``colsum_add`` (184 to 187) come from disjoint values of the same cycle
counter and are not high in the same cycle.

A survivor of an earlier run, ``u_cnn.u_spine.bus_capture`` stuck at 1, was
not drawn in this run. A copy with it still passes all ten runs, because the
read-out registers are read only in the cycle after each row-pair read.

Other checks
------------

* ``tools/xcheck.sh`` runs ``tb/bzura_xcheck_tb.sv`` in four states and
  checks that no output is unknown after reset. It failed on a copy with the
  ``out_valid`` reset removed.
* The scan chains are flushed in a gate-level simulation of the final netlist
  (``tb/bzura_scan_tb.sv``).
* The final netlist is proved equal to the RTL (``tools/equiv.sh``).
