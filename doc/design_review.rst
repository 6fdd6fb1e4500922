Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. A second set of cases came later from a
reading of the plan alone. Each finding below was fixed in the plan and then
in the specification (``doc/spec.rst``). None eases a requirement. The last
column names the testbench run (``+test=NAME``, cases in
``tests/cases/NAME``), assertion, check or flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The slot start was taken from each event's first word. A first word
       two cycles late, or a core reset ending at jet 1's eleventh word,
       moved every later event and cut words from every jet.
     - high
     - A free-running 864-cycle frame, locked by the first word after a
       reset. An event-opening word outside its slot's first cycle
       re-locks, and the jets in flight are abandoned.
     - runs ``protocol`` (leading gap, first crossing number 0),
       ``corereset`` (reset ending at window offset 10)
   * - 2
     - Reading the image out of its SRAM after binning put conv1 at cycle
       217, 47 cycles over the 170-cycle budget.
     - high
     - Binning writes each sum, shifted to 8 bits, into a conv1 image
       buffer of flops. Radix-4 divides and two CORDIC iterations a cycle
       leave 32 cycles of margin.
     - RTL assertion in the scheduler (image complete at the CNN start), in
       every run; run ``workload`` (full 32-constituent jets)
   * - 3
     - A ring reset in a dense frame made D7 a header, misframed every later
       word, and tore words in every downstream node.
     - high
     - Self-delimiting frames (idle between frames, marker and parity,
       whole-frame discard), a wait for an idle cycle after reset, and idle
       cycles on ``ring_out`` for words not forwarded.
     - run ``ringreset`` (reset at each word position of a CW and a DW
       frame, header in the first cycle after reset, a header after the
       idle cycle at the first edge out of a reset, ``ring_out`` checked
       every cycle)
   * - 4
     - A ring reset alone cleared the write pointer only, so the core read
       seven never-written entries.
     - high
     - A reset handshake across the FIFO. A ring reset sets a hold level
       that resets the core side once synchronized into ``clk``, and the
       hold ends only when the core side's reset is seen back in the ring
       domain. The ring side clears the write pointer only while the core
       side is in reset and takes frames once it has left it. A core reset
       alone leaves the crossing running.
     - run ``fiforeset`` (each reset alone with the write pointer non-zero
       and after it wrapped); run ``reload`` (core resets during two
       reloads, every score checked); ``make powerup-replay`` (``powerup``,
       the core reset ending before the first ring edge, from 600 random
       start states and from X, and ``lateclock``, ``clk`` starting 200 ns
       to 1 us after ``ring_clk``, from 200 random start states and from X
       at three starts), and ``make ns-netlist-replay`` (both cases on the
       routed netlist from random start states); the all-ones start of
       sign-off's gate-level runs
   * - 5
     - A synchronous reset never reached registers behind a closed clock
       gate, so an image mask kept its power-up ones.
     - high
     - The synchronized reset of each domain is ORed into every register
       gate enable of that domain (synthesis infers the gates from
       reset-or-enable), and the minimum reset length is two cycles.
     - four-state run (``tb/bzura_xcheck_tb.sv``), run ``corereset``
       (reset in mid-binning), sign-off's gate-level runs from all ones
   * - 6
     - A reload during traffic left about 256 score words undefined and
       unchecked.
     - medium
     - Weight words are applied only in two write cycles at each jet
       boundary, or at once while no CNN runs, and each jet runs on one
       weight set.
     - run ``reload``, every score checked
   * - 7
     - FM0 and FM1 flush with the north edge could not face the array, and
       the abutted north row left pin sides with no channel.
     - high
     - The north row of the plan, with 14, 30 and 16 um channels facing
       every pin side and only R0 or MY orientations.
     - ``flow/check_floorplan.tcl`` in CI; congestion map of the first
       placed database (``runs/``)
   * - 8
     - Free-running SRAM clocks added about 43 mW, and the drop budget used
       the die average where the array runs at about 3.5 W/mm2.
     - high
     - A clock gate per SRAM enabled by the access. M8 and M9 straps and the
       feed pitch sized from the array's density.
     - sign-off's power and ir checks on the routed layout, with the feed
       points of ``doc/integration.rst``
   * - 9
     - The tree from the north-centre pin to a south-west gate needs about
       400 ps in RVT, and ungated port registers fall outside the port skew
       window.
     - medium
     - LVT clock cells, clock wires on M5 to M7, and port registers behind
       always-enabled gates of the same cell.
     - ``scripts/clock_insertion.tcl`` (insertion delay,
       ``make check-clock``) and sign-off's clocks check at the first
       clock-tree run
   * - 10
     - A dense reduction east of the array pulled 2,560 accumulator bits
       across its 60 um east boundary.
     - medium
     - The column reduction runs in the north spine beside
       post-processing.
     - congestion map of the first placed database at the array's east
       boundary (``runs/``)

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - A stray word of the next crossing 20 cycles early re-locked the
       frame. The next event then opened inside its window at the held
       frame, so the frame was kept and every later jet lost 20 words.
     - high
     - An event-opening word keeps the frame only in the first cycle of its
       slot, where the sorter always starts. Otherwise it re-locks.
     - run ``protocol`` (stray early word, then back-to-back events)
   * - 12
     - A reload takes about 83 jet slots, and jets in between ran new conv1
       weights with old dense weights.
     - high
     - Two complete weight sets in CW and DW and a commit frame. The CNN
       takes the active set once a jet.
     - run ``reload`` (set 1 written during traffic, then committed)
   * - 13
     - With one crossing number in every event, events never closed, so the
       frame was never re-locked after a reset that ended mid-jet and every
       later jet lost words.
     - high
     - The open event closes at frame cycle 768, between the last arrival
       window and the next frame, so the next event's first word always
       opens an event and re-locks a frame that is off by up to 88 cycles.
     - run ``protocol`` (repeated crossing number after a core reset that
       ends mid-jet)
   * - 14
     - After a node's ring reset, the tail of a cut dense frame, forwarded
       after an idle cycle, could pass downstream as a well-formed CW frame.
     - high
     - After its ring reset a node keeps ``ring_out`` idle until it has
       seen an idle cycle on ``ring_in``.
     - run ``ringreset`` (cut DW frame whose tail forms a valid CW frame,
       ``ring_out`` checked)

Clock plan review
-----------------

The two-level clock plan (``doc/spec.rst``, Clock tree) changed the
architecture after RTL freeze, so it was reviewed the same way, from the
requirements and the specification alone, with cell figures from the kit's
Liberty at SS and FF. The review stopped at five faults.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - An ICGx2 unit gate gives 45 ps only into 10 fF. Driving the CNN's
       subtree through it and one more buffer stage puts the CNN branch at
       about 387 ps at SS, over the 380 ps cap.
     - high
     - Unit gates take the ICGx8DC size (50 ps into 46 fF), set by the
       clock-tree stage, and the insertion budget is redone from Liberty.
     - ``make check-clock`` on the routed layout (``runs/10_unit_gates.rst``)
   * - 16
     - The unit gate's clock leads the registers' by about 200 ps, not 150.
       An enable formed as the OR of every register enable of the CNN would
       leave 90 to 180 ps for the decode in front of it.
     - medium
     - Each unit enable is a few registered terms beside the gate (the
       start strobe and the unit's state flags), not an OR of the
       register enables.
     - sign-off's setup check at SS, which times the gates' enables
       (``runs/10_unit_gates.rst``)
   * - 17
     - Axis and binning closed on ``done`` with no cycle to clear it, so a
       request or strobe set in the last cycle stayed high until the next
       jet, and an IMG macro was clocked in every idle cycle. A re-lock
       during a CNN left the CNN gate open through the empty events that
       followed.
     - medium
     - Every window ends one cycle after its last load, so strobes return
       to zero. A flush opens the binning, sequencer and CNN gates for that
       clearing cycle.
     - runs ``protocol`` and ``corereset`` (re-locks and a reset in mid-jet),
       every score word checked; run ``empty`` of ``make check-power``
       (1.04 mW, every unit clock stopped, ``runs/10_unit_gates.rst``)
   * - 18
     - With the valid bits clocked ahead of the data bits and the unit
       registers two gate levels down, copies from the port registers into
       the units missed hold at FF by up to 44 ps.
     - medium
     - Every port register, valid bits included, sits behind a port gate
       on the root tree, and the tree builder balances it with the
       registers behind the unit gates.
     - sign-off's port-skew and hold checks at FF
   * - 19
     - In shift mode ``ring_clk`` runs at 10 ns but the plan gave the ring
       pins 11 ns, so every ring output would miss by about 1.2 ns.
     - medium
     - Already in the shift constraints, where the ring pins take the scan
       budget of 4.5 ns (``constraints/bzura_shift.sdc``). The plan now says
       so.
     - sign-off's setup check in shift mode

ECO 1 review
------------

The plan of ECO 1 (a score word in every jet slot of an event) was reviewed
before any edit, with the requirements, the specification, the interface and
the plan's netlist edits, scan and clock hookup. The reviewer worked the edge
cases of the plan cycle by cycle on a model of the input stage, scheduler and
output stage, found the plan's RTL change to give the stated outcome in each,
and stopped at five faults.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - An empty word is dropped at a re-lock through ``send_empty & ~flush``
       one cycle later, a different mechanism from ``send``, and it acts at
       one edge only (re-lock at *x* - 3 for a word due at *x*). The
       testbench kept re-locks and resets six cycles from any word, so no
       run reached it.
     - high
     - The patched model gives exact outcomes for directed edge runs, and the
       interface states that the reset and re-lock edges hold for empty
       words too.
     - runs ``relockedge`` and ``resetedge`` (edges *x* - 7 to *x* + 1, empty
       and non-empty slot), gathered in ``edges`` for sign-off. ``relockedge``
       and ``edges`` fail on a copy without ``& ~flush``
       (``runs/12_eco1.rst``)
   * - 21
     - A word that opens an event in the first cycle of its slot on the held
       frame made that slot a member of two events, so the earlier event's
       word count was undefined.
     - medium
     - A slot belongs to the event open at its first cycle or opened in it;
       the opening word ends the earlier event there (``doc/spec.rst``,
       ECO 1; ``doc/interface.rst``, Score stream).
     - run ``supersede`` (in ``framing`` for sign-off), five cases, each
       event held to one word per listed slot
   * - 22
     - The new clock gate hung below the jet_valid leaf buffer, one level
       below the synthesized register gates, and one gate served flops 90 um
       apart. The estimate put the new flops near 385 ps of insertion and the
       first new scan hop at 0 to -20 ps of hold at FF.
     - medium
     - Two gates, each on the net ahead of its neighbour's leaf buffer, with
       ``slot_open`` beside ``jet_valid[1]`` and ``send_empty`` beside
       ``send``. The old scan hop keeps its hold buffer and starts from the
       last new flop.
     - ``make eco1-own-checks`` (insertion delay, scan shift with the ECO's
       chain list), sign-off's hold check in shift mode at FF, the ECO
       stage's endpoint report (``runs/12_eco1.rst``)
   * - 23
     - The layout stage as planned had no free sites (the database is
       filled), repaired after routing with nothing to place or route the
       repair, and allowed resizes that its own goal of no moved cell
       forbids.
     - high
     - Each new cell replaces fillers of its own threshold flavour near its
       loads, with leftover sites refilled. Release 1.0 cells keep size and
       place. Hold misses on touched endpoints get buffers placed the same
       way and routed in a further round; a setup miss stops the stage.
     - sign-off's frozen, placement and routing checks and the goals
       ``cells_moved`` and ``cells_added`` (``runs/12_eco1.rst``); the repair
       round seen to act at a 21 ps trial margin
   * - 24
     - An empty slot's word equals the word of a jet that scores zero in all
       five classes, and ``out_data`` has no spare bit, so the serializer
       could read a zero word as an empty slot.
     - low
     - The interface states that a zero word does not mark an empty slot and
       that slots are told apart by jet index and crossing number.
     - run ``zeroscore`` (a one-constituent jet with zero biases beside an
       empty slot; the two words differ in jet index only)

Spare plan review
-----------------

The spare plan of release 1.2 (``doc/spec.rst``, Spare cells) was read by a
fresh reviewer against the requirements and the layout picture, with the
question of how a late fix would use the spares, before the stage was
written. Its numbers were re-derived on release 1.1's DEF. Seven findings:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - A spare flop with its clock on a tie cell has no clock, which
       sign-off's clock check reports for every mode, and the stage's own
       stop rules (DRC, slew, slack) would not see it. Tied gates have
       constant outputs.
     - high
     - The spare flop joins the clock net of its nearest register's gate
       now, and the stage stops on a clock pin without a clock or an
       unconstrained endpoint. Constant outputs of spares are listed
       in the sign-off configuration only if its structure check reports
       them.
     - the stage's clock and endpoint stops; sign-off's clocks, structure,
       constrained and frozen checks on the spare base
       (``runs/14_spare.rst``)
   * - 26
     - A new register with its own enable needs a clock near the group. Only
       21 registers on ``clk`` are ungated, nearly all in the west, and a
       spare flop hooked to a leaf later adds a stub of up to 30 um to a leaf
       of many sinks, against 9.7 ps of hold at FF.
     - medium-high
     - The spare flop is clocked and timed now, on the unit's clock where
       register gates hang, and takes an enable through the ``AOI22`` hold
       loop. A fix connects only its data and scan pins.
     - the stage's timing at both corners; ``make spare-own-checks``
       (insertion delay with the spare flops as sinks); sign-off's hold
       check at FF
   * - 27
     - The plan did not name the distance used for reach; a fix's wire runs
       in Manhattan distance. The modelled worst kind came within 0.4 um of
       the limit, and removing any of four groups (east edge, and north of
       the centre between SRAMs) still passed.
     - medium
     - Reach is stated as straight-line distance between centres with a
       limit of 22 um, and the check prints the Manhattan figure. The fault
       case names a group whose removal the check must catch.
     - ``make spare-reach``; sign-off fault ``spare_group_removed``
   * - 28
     - The name scheme ``spare_gNN_KINDN`` made the second NAND2
       ``nand21``, disagreed with the reach script, and left open how groups
       are numbered and how a used spare is told apart.
     - medium
     - Names are ``spare_gNN_KIND_M``, groups numbered 01 to 42 over the kept
       centres, and a spare with a net on its output other than the tie net
       counts as used.
     - ``make spare-map`` and ``make spare-reach`` on the spare base; the
       stage stops on a name it cannot place
   * - 29
     - The database refuses to connect a pin of a ``dont_touch`` cell or net,
       so flags set first would stop the stage. A fix must clear the tie
       net's flag as well as the spare's, and a DEF drops the flags.
     - medium-low
     - The stage sets the flags after tying, and counts them in the written
       database. The integration notes tell a fix to clear both and to start
       from the database.
     - the flag count in the stage log (``runs/14_spare.rst``)
   * - 30
     - No run showed that a fix on the spares can be made in metal only: one
       input cut from a 28-pin tie net, a routed change that keeps the base
       layers, and hold after it.
     - medium
     - A trial fix on a copy of release 1.2's database, kept out of the
       release, that uses spares of one group and is judged by sign-off with
       ``base_layers`` kept.
     - the trial fix (``runs/14_spare.rst``)
   * - 31
     - ``BUFx6f`` is a poor hold-delay cell, and the enabled-register loop
       uses the ``AOI22`` and both inverters of a group.
     - low
     - One ``NOR2x1`` of the group became a ``BUFx2`` for hold delay, and
       the plan notes that a ``NAND2`` with joined inputs serves as an
       inverter.
     - the group mix in the spare map (``doc/spare_map.txt``)

ECO 2 review
------------

The ECO 2 plan (``doc/spec.rst``, ECO 2) was read by one fresh reviewer
against the requirements, release 1.2's netlist and DEF, the spare map and
the layout picture, before the stage was written. The reviewer worked the
values -513, -512, -511, -510, -256, -1, 0 and 511 through the rule and the
gates, and checked every net, pin, position and wire length of the plan's
tables against the netlist and DEF. The timing after the fix was estimated
with placement parasitics and the fix applied in memory.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 32
     - The plan gave no verification of the rule. ECO 1's cases hold 12
       score fields of -512 (9 in ``collide``), none of -511 or any other
       -512 + 2^i, and the W, Z and top fields never reach -512, so a mutant
       that drops one of bits 1 to 8 from the OR would survive.
     - medium
     - The model gives -511 for -512, and ECO 1's cases are regenerated
       under it in ``tests/cases/eco2``. Directed runs add scores of -512 in
       every field, alone and together, and -511, -510, -508, -504, -496,
       -480, -448, -384, -256, -1, 0 and 511, an empty slot after a -512
       jet, and the reset and re-lock edges with a saturated jet.
       ``files.synth`` is the twice-patched RTL, synthesized again.
     - sign-off's bench on the RTL and ECO 2's netlist, its mutants and
       ``equiv`` (``signoff/bzura_eco2.toml``), ``make eco2-cases``
   * - 33
     - Nothing said how M1, V7, M8, V8 and M9 stay unchanged. Every pin
       landing in the DEF is written as an M1 point with ``VIA12``, the fix
       adds about 66 of them, and the trial fix was never judged with
       ``layers``.
     - medium
     - The stage routes on M2 to M7 only. The trial fix is judged by
       sign-off's frozen check with ``layers`` before the stage is written.
     - sign-off's frozen check with ``layers`` on the trial fix and on ECO 2
       (``runs/16_eco2.rst``)
   * - 34
     - The bound of 72 on ``nets_rerouted`` had no derivation, and "routes
       the 42 nets again" left the method open. Destroying all their wires
       reroutes 20 tapped nets whose other paths have 83 to 152 ps of slack.
       Keeping the cut nets' wires leaves their old branch on the gate pin,
       a short with the new net.
     - medium-low
     - Only the two cut nets and the three tie nets lose their wires. The
       tapped nets keep theirs and gain a branch, as the clock nets did in
       the spare stage. The bound is derived from the stage's own count of
       the nets the router changed.
     - the stage's net report and sign-off's goal ``nets_rerouted``
       (``runs/16_eco2.rst``)
   * - 35
     - The expected timing was optimistic and the hold argument wrong. With
       placement parasitics the odd unit's setup comes to about 163 ps (the
       plan said 200 or more), and the paths from ``q0`` and ``q9`` into the
       last gate are as short as the old one, so hold at ``scores[0]`` falls
       from 75 to 57 ps. Short taps lose up to 26 ps.
     - low
     - The plan's figures are corrected, and the stage reports setup and
       hold before and after at the five score registers and through every
       tapped net, at both corners.
     - the stage's endpoint report and sign-off's slack check
       (``runs/16_eco2.rst``)
   * - 36
     - After the fix the nearest free ``NOR2`` to the result registers is 32
       to 33 um away, over the reach limit of 22 um.
     - low
     - Reach stays the spare base's property. ECO 2's build prints it and
       does not judge it, as for the trial fix.
     - ``make eco2-map`` (``runs/16_eco2.rst``)

Release 2.0 (the fast grade)
----------------------------

The plan of the fast grade (``doc/spec.rst``, Release 2.0) was read by a
fresh reviewer with run 22's path reports and sign-off's timing reports.
Run 23, the plan's first measures as written, was rebuilt while the review
was under way, because ``make fast-own-checks`` depends on the layout and
its settings had changed. The findings below were then applied.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 37
     - Measure P1 did not keep a lane on one copy of the array's unit gate.
       Synthesis shares register gates across lanes (308 of 456 lane gates
       clock flops of two lanes), and P1 took the module of a gate's first
       flop. Lane (0, 3)'s ``weight[1]`` and ``product[11]`` stayed on
       ``u_cell_q2`` and ``u_cell_q3``, and parent-level groups such as the
       spine's 146 gate pins moved whole to one copy.
     - high
     - P1 is dropped. Splitting the shared gates would add 308 clock gates
       on a die with no area to spare (row 39).
     - run 23 (``runs/19_fast_closure.rst``): the worst path unchanged at
       the tree stage
   * - 38
     - The expected gain of P1 did not follow from run 22. Ten of the
       thirteen lane paths among the twenty worst already launch and capture
       on one copy, with 38 to 65 ps between the arrivals, from leaf buffers
       of different sizes (63.0 against 41.8 ps). Run 23's gain came from
       P2's sizing.
     - high
     - Each measure is judged on its own, at the same other settings, in
       runs 23 to 28.
     - ``runs/19_fast_closure.rst``, the table of attempts
   * - 39
     - The routed utilization of run 23 was 63.15%, over the 62 +/- 1% of
       the fixed die. The ECO stage's 825 hold buffers (+64.5 um2) and the
       spares (+68 um2) come on top of the final stage's 62.76%. The plan
       had no area budget.
     - high
     - Budget: at most 13,998 um2 of cells with taps at the routed layout
       (63.0% with the SRAMs). P2 is limited to measures that keep the
       budget, and ``make fast-check-routed`` runs on every attempt.
     - ``make fast-check-routed`` (utilization), on each attempt and in CI
   * - 40
     - With P1, the latest clock sink at the tree stage was an SRAM at
       369.2 ps, and the copies reached up to 127 um from their loads. P3
       named no fallback.
     - medium
     - P1 is dropped, which leaves the tree as release 1.0 builds it. The
       insertion delay is read on every routed attempt.
     - ``scripts/clock_insertion.tcl`` in ``make fast-own-checks``
   * - 41
     - P1 moved flops to other copies behind the chains, which are stitched
       before the tree, adding 867 scan hops across copies, where sign-off
       reads hold up to 10 ps below the flow.
     - medium
     - P1 is dropped. Hold at FF is judged by sign-off on the chosen layout.
     - sign-off's slack check in both modes, the shift through all 16
       chains
   * - 42
     - The path report filed register-gate enables (``clockgate$_N``) as
       ports, and the budget had no rows for ports, gate enables or SRAM
       inputs. SRAM figures rest on typical-only views and were not marked
       as estimates.
     - low
     - ``scripts/path_families.tcl`` names register gates apart. The budget
       gains the three rows, and SRAM figures are marked as estimates.
     - ``make fast-paths``; sign-off's port budgets
   * - 43
     - The period stands in the ``Makefile`` and again in the sign-off
       configuration, with nothing tying them together.
     - low
     - ``make fast-period-check`` holds ``FAST_PERIOD_PS`` to the
       configuration's modes, the limits and the design description. It
       fails at 650 ps.
     - ``make fast-period-check``, in CI

Release 2.1 (the fast grade's bench)
------------------------------------

The grade's bench patch, case generator, design description and case
summaries were read against release 1.3's bench by a fresh reviewer, which
also ran the generator, the bench on a missing and an empty folder, and the
bench on a copy with ECO 2's change reversed. The review read the tree of
``8b89627`` and the changes made while it ran. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 44
     - The power workload named the run by its plusargs
       (``test=workload +cases=tests/cases/fast``), which sign-off does not
       take, so power and the drop did not run, while their pending rows
       were already removed.
     - high
     - The workload names the run ``test=workload,cases=fast``. The rows
       stay removed because power and the drop passed in a run of their own
       and in the release build.
     - sign-off's power and ir checks (run 31, run 32); the period check's
       case folder rule (row 49)
   * - 45
     - The record held ``bench_traffic_start_ns`` 2845 from a bench run on
       ECO 2's cases, and had no row for the jet interval.
     - high
     - Both rows and the power were written again from a ``--record`` run
       of bench, power and ir on the grade's cases (14,914 ns, 216 cycles,
       46.44 mW).
     - sign-off's record check (run 31, run 32)
   * - 46
     - The summary judged -512 fields only in framing, edges and random,
       though collide and reload reach them too and are two of the four
       runs that fail without ECO 2's change. The planted summary tried only
       the reload and ringreset rules.
     - medium
     - Collide and reload are judged as well. The planted summary also
       plants a fiforeset reset outside the traffic and a collide run
       without -512 fields, and the target fails unless each plant gives a
       miss.
     - ``make fast-case-summary-fault``, in CI
   * - 47
     - A reset counted as inside the traffic when it came after the first
       word with a jet scored after it, so a reset in ringreset's gap of
       6,243 cycles without words would have passed.
     - medium
     - A reset counts only with a jet in flight (between its first slot
       cycle and its score edge) when it starts. Every reset of ringreset
       and fiforeset still passes at both periods.
     - ``make fast-case-summary``, in CI
   * - 48
     - The random run reaches no -512 field at 693 ps or at 656 ps, so it
       never tested ECO 2's change, against what the release expected of it.
     - medium
     - Written down as a limit of release 1.3's random run. Its draw is
       unchanged, because at 656 ps it tests what it tested at 693 ps.
       Collide, reload, framing and edges carry the -512 cases.
     - ``make fast-case-summary`` (a NOTE), ``make fast-bench-reversed``
   * - 49
     - Without ``+cases`` the bench reads ECO 2's cases, on which six runs
       still pass at 656 ps, and the case files do not state their period.
       A run entry without the plusarg would go unnoticed.
     - medium
     - The period check also requires ``+cases=tests/cases/fast`` in every
       bench run of ``eco/fast.json``, that folder as the bench's data, and
       a power workload on it. It fails on an entry without the plusarg and
       on a workload named ``test=workload``.
     - ``make fast-period-check``, in CI; sign-off fault
       ``fast_run_without_cases``
   * - 50
     - The case summary ran only by hand, so a later change of the model or
       its builders could lose a run's intent unnoticed.
     - medium
     - ``make ci`` runs the summary and its planted failure.
     - ``make ci``
   * - 51
     - The specification and the verification notes still named the
       removed ``make fast-bench-at-period``, and cited a run record that
       did not exist yet.
     - low
     - Both documents describe the grade's bench, and the record is
       ``runs/21_release21.rst``.
     - this document set

Release 3.0 (the low-power part)
--------------------------------

The baseline breakdown (``runs/22_lp_baseline.rst``), the plan (doc/spec.rst,
Release 3.0), the breakdown scripts and the first version of the kept
measure were read against the requirements by a fresh reviewer, which also
timed the routed part of that time on the flow's extraction at SS and TT and
recounted the breakdown's groups. The review read the tree as it stood
before ``25e904c`` and the changes made while it ran. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 52
     - The measure's figures came from scratch copies and from two versions
       of the script (the tree-stage and routed figures of run 35 are of two
       layouts), and the kept measure changed while the review ran, so no
       figure could be rebuilt from the working tree.
     - high
     - The record names each run's folder and version. The kept measure is
       committed, ``make lp-gds`` builds it in ``build/lp`` to the scratch
       layout's DEF, and its own power runs after the tree and routed and
       its sign-off run are on that layout.
     - run 40 (``runs/23_lp_closure.rst``), ``make lp-power``, the release
       build
   * - 53
     - F's saving compared a figure after the tree (estimated wires) with
       release 1.3's routed figure, and F was never routed.
     - medium
     - F was routed, and the record compares tree-stage figures only with
       each other and routed ones with release 1.3's routed run (F: 25.08
       against 26.81 mW).
     - run 34
   * - 54
     - Clock slew at TT came near or over 60 ps on the routed part: 59.4 ps
       on two spare flops and up to 68.1 ps at the clock inputs of SRAM and
       unit gates, and the plan did not name it.
     - medium
     - The gates are no longer moved after the tree, which left the
       builder's wires to their old places and the spare flops' nets long.
       Register clock pins now reach 48.2 ps at TT (flow) and sign-off
       checks them against 60 ps. Gate clock inputs reach 74.0 ps at the FM0
       SRAM's gate, which hangs on the centre buffer as in release 1.0's tree
       (release 1.3: 60.0 ps, F: 72.7 ps), and are written down in the record.
     - sign-off's clocks check (slew/func/TT), run 40
   * - 55
     - The breakdown took a unit gate to be one with gates below it, while
       the flow also counts a gate with more than 32 registers, so three
       unit gates and their subtrees counted as register gates and leaf
       buffers.
     - low
     - The breakdown takes the flow's rule, and run 33's tables were made
       again (1,362 leaf buffers behind 1,185 register gates, 6.29 mW).
     - ``scripts/power_breakdown.py``, run 33
   * - 56
     - Synthesis names clock gates by number, so their enable logic fell in
       "other" (0.14 of its 0.24 mW).
     - low
     - Each gate takes the unit of most of the registers below it, and so
       does its enable logic. "Other" is now 0.10 mW of logic before output
       ports.
     - run 33
   * - 57
     - The decision against an RTL enable change gave no figure. The lanes
       are clocked in 88% of the cycles against 81% of MAC steps, and an
       enable saves clock power, about 0.4 to 0.6 mW by estimate.
     - medium
     - The figure is given in the plan and the baseline record as an
       estimate, not run. No enable patch is made, because C1 meets the
       goal with more margin than that.
     - doc/spec.rst (RTL), not covered by a run
   * - 58
     - The plan named no cost of C1 for the SRAM clocks' lead, hold cells,
       area or port-register skew, and the exemption of port gates had no
       run.
     - medium
     - The plan lists them. The SRAM paths are left to sign-off's slack
       check, hold cells and area are counted against F, and the port gates'
       exemption is in runs 39 and 40 with its power after the tree.
     - sign-off's slack and clocks checks (port_skew), runs 39 and 40
   * - 59
     - None of the part's own checks had run: power ratios, proof,
       scan shift, four-state reset, and the LEF comparison, which needs the
       views.
     - high
     - ``make lp-own-checks`` on run 40's layout, and ``make lp-views
       lp-read-views lp-abstract-diff`` in the release build.
     - run 40's own checks, the release build
   * - 60
     - Record faults: the run range named a run that did not exist, two
       counts for R1 disagreed, the script's header had stale figures, and
       the runs table lacked the new runs.
     - low
     - Corrected; ``runs/runs.rst`` lists runs 33 to 40.
     - this document set

Release 4.0 (the north-south outline)
-------------------------------------

The plan (doc/spec.rst, Release 4.0) was read against the requirements by a
fresh reviewer, which worked pins, channels, the broadcast and score paths,
insertion delay, the drop, hold cells and scan balance through it, and
measured distances on run 42's routed DEF. It ran no timing, drop or
simulation. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 61
     - The plan held "every target of the requirements", but four are
       replaced: the outline and the edges of the input, score and ring
       and scan pins.
     - high
     - The plan lists the four replaced targets, the values of release
       4.0 and the reason (the second chip's floorplan).
     - ``flow/check_floorplan.tcl`` on each stage, ``make
       ns-floorplan-fault``, sign-off's frozen check (ports)
   * - 62
     - Spare reach named no metric. Measured by Manhattan distance it is
       28.9 um, over the 22 um limit.
     - high
     - Reach is release 1.2's straight line between cell centres (20.2 um
       on run 42), stated in the plan, with the Manhattan figure printed
       beside it and not judged (release 1.2: up to 29.9 um).
     - ``scripts/spares.py reach`` in ``make ns-own-checks``
   * - 63
     - CW sat 101 to 166 um north of the array. Its read data ran 216 um
       to the weight feed after the SRAM's 218 ps access, and its writer
       beside DW0 was 279 um away.
     - medium
     - Tried with CW at the band's east edge (run 43): CW's nets grew
       (median half-perimeter 170 um against 108 um) and setup lost 2.5
       ps, so CW stays. The paths are judged by sign-off's setup check at
       SS with 5% OCV; the SRAM model's delay is an estimate.
     - run 43, sign-off slack
   * - 64
     - The output registers lie up to 116 um (``out_data``) and 167 um
       (``out_valid``) from the south pins.
     - medium
     - No fence. The output budget (350 ps) and the port-register skew
       are judged by sign-off on the routed layout.
     - sign-off's port budgets and port skew
   * - 65
     - DW0 feeds lanes on the east side and DW1 lanes on the west, 163 to
       185 um away.
     - low
     - The lanes' weights come from both macros, so no placement of the
       two removes the crossing. The paths are judged by sign-off's setup
       check.
     - sign-off slack
   * - 66
     - The clock tree as built differs from the plan: the centre buffer
       and three taps stand 14 to 52 um from their points, the north-east
       point lies in FM1, and most trunk segments are drawn at the default
       width.
     - medium
     - The plan describes the tree as built. The builder places the
       hand-placed buffers again toward their loads in release 3.0 too.
       Insertion delay, skew and port skew are judged on the tree as
       built.
     - ``scripts/clock_insertion.tcl``, ``scripts/port_skew.tcl``, sign-off
       clocks
   * - 67
     - The plan's spare text said four grid centres fall in macros; ten
       do, six of which move to the nearest fillers.
     - low
     - Corrected in the plan.
     - the spare stage's log
   * - 68
     - The check held signals to M2 to M7, the requirements say M1 to M7.
     - low
     - The check holds no signal wiring above M7; the router routes on M2
       to M7 and reaches pins on M1. Stated so in the plan.
     - ``flow/check_floorplan.tcl`` (no signal wiring above M7)
   * - 69
     - The core's aspect is 0.98% from 1:2, inside 1% by little.
     - low
     - The outline target is the die's (0.64% off); the check and the plan
       say so.
     - ``flow/check_floorplan.tcl``, ``scripts/read_views.tcl`` (LEF)
   * - 70
     - The utilization formula was not stated.
     - low
     - Standard cells with taps, without fillers, plus the SRAMs, over the
       core, as release 1.0. Stated in the plan.
     - ``flow/check_floorplan.tcl`` on the routed layout
   * - 71
     - The pin text did not match the layout: the ring pins sit at 88 to
       95 um, and chain 14's pins 34 um north of them.
     - low
     - The plan gives the places as placed.
     - ``flow/check_floorplan.tcl`` (pin edges and band)
   * - 72
     - The east column's gaps and the ring's place were misstated, and CR
       was called a constant store, not the constituent memory.
     - low
     - Corrected in the plan.
     - this document set
   * - 73
     - Hold chains on IMG0 and IMG1 inputs reach five cells, in the
       binning read-modify-write.
     - low
     - Counted by endpoint class in the record; the setup of those paths
       is judged by sign-off.
     - ``scripts/hold_cells.tcl``, sign-off slack
   * - 74
     - The drop could not be derived: the bump rows' origins were not
       given.
     - medium
     - The plan gives both rows' origins; the drop is judged by sign-off
       with these sites.
     - sign-off's ir check
   * - 75
     - The scan interface changes (the ring domain on two ports), and
       2,732 scan inputs rely on hold buffers.
     - medium
     - The change is listed with the replaced targets and in the
       integration notes. Shift hold is judged by sign-off in the shift
       mode at FF, and the shift is simulated through all 16 chains.
     - sign-off slack (shift), ``tools/scan_shift.sh`` in ``make
       ns-own-checks``
