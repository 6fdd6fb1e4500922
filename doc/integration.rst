Bzura-JIT integration notes
===========================

``bzura`` is one flat hard macro. It sits between the jet sorter, which abuts
its west edge, and the score serializer on its east side. The ports and
their behaviour are in ``doc/interface.rst``.

Outline and pins
----------------

The die is 269.57 x 133.92 um (core 265.25 x 129.60 um, 2:1, long west to
east), with the origin at the lower-left corner. The routed layout holds
62.7% of the core (standard cells with taps plus SRAMs). Signal pins are on
M4 (west and east edges) and M5 (north and south edges), at the die edge.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge and layer
     - Span (um)
   * - ``clk``, ``rst_n``
     - north, M5
     - x 130.86 to 130.96
   * - ``in_valid``, ``in_data``
     - west, M4, between CR0 and CR1
     - y 56.94 to 90.92
   * - ``out_valid``, ``out_data``
     - east, M4, between DW0 and DW1
     - y 74.51 to 82.76
   * - ``ring_clk``, ``ring_rst_n``, ring input and output
     - south, M5
     - x 168.20 to 174.73
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south, M5
     - x 24.54 to 228.49

Signals use M1 to M7 only. The abstract blocks M1 to M7 over the whole
outline and leaves M8 and M9 free of blockage, where the block's supply straps
are its power pins. Chip routing may cross the block on M8 and M9 only away
from those straps, or where the chip's grid is joined to them. The SRAMs keep
a 1.08 um halo inside the block, and the block needs no keep-out outside its
outline.

Clocks and port timing
----------------------

``clk`` must come from the same balanced root as the sorter's and the
serializer's registers, because the trigger keeps a fixed latency without
retiming. The block's insertion delay from the ``clk`` pin to its registers is
at most 380 ps at SS. Port budgets count from the mean clock arrival at the
block's registers, which is how sign-off's timing check applies them. The late
clock arrival at the port registers, with the 5% derate, was taken from the
routed layout of run 14 (``runs/runs.rst``):

.. list-table::
   :header-rows: 1

   * - Registers
     - SS (ps)
     - FF (ps)
   * - input port registers (66)
     - 318 to 347, mean 331
     - 186 to 209, mean 196
   * - output port registers (65)
     - 327 to 337, mean 329
     - 187 to 200, mean 190
   * - ring port registers (68, ``ring_clk``)
     - 201 to 218, mean 217
     - 112 to 122, mean 121
   * - all registers on ``clk``
     - 310 to 358
     - up to 212

Port budgets by mode, outside the block:

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func``
     - ``shift``
   * - ``in_valid``, ``in_data``, ``rst_n``
     - 280 ps input delay
     - 280 ps
   * - ``out_valid``, ``out_data``
     - 350 ps output delay
     - 350 ps
   * - ring ports
     - 11 ns each way on ``ring_clk`` (25 ns)
     - 4.5 ns each way (10 ns clocks)
   * - scan ports
     - 280 ps in, 350 ps out
     - 4.5 ns each way

Each input is timed with a BUFx4 (RVT) drive and each output with a 5 fF
load. Each port register sits behind a port clock gate on the root of the
tree, where the tree builder balances it with the other registers. The port
registers lie within 17 ps of their mean at SS.

``ring_clk`` may stop between frames. Tagging goes on with the weights
written, and frames are taken again once it runs.

Resets
------

Both resets are synchronized inside and may be driven asynchronously, in
either order, and either clock may start first. Each must stay low for at
least two cycles of its clock while that clock runs. A core reset alone
drops the jets in flight and keeps the weights, the active set and every
frame that the ring takes, so a node can be reset during a run without a
reload. A ring reset alone discards the frames not yet applied and makes
set 0 active. The FIFO between the domains is reset by the ring reset alone,
and the node takes frames again only once the core side has taken that
reset. With ``clk`` running that is five ring cycles after ``ring_rst_n`` is
sampled high, in time for the first frame that the node can take. When
``clk`` starts later, the node waits for it and takes frames from about five
ring cycles after it starts, and set 0 is active after power-up in every
order (specification, Resets of one domain). The reset behaviour of the
configuration path changed in releases 4.1 and 4.2, and this section
describes release 4.2.

Weight loading
--------------

All nodes on the ring receive the same frames. The host loads set 0 after
power-up, because a ring reset makes set 0 active. During a run it writes the
whole inactive set and then sends a commit frame. Each jet is computed from
one complete set. The ring needs at least one idle cycle between frames and
must not hold ``ring_in_valid`` high inside a frame gap.

A ring reset of a node cuts forwarding, so the nodes behind it miss the
frames sent during the reset. After a ring reset the host loads the sets
again and commits.

Power
-----

The block has one supply pair, VDD and VSS. The power grid has M1 and M2
rails, M5 and M6 straps, M7 straps that join M6 to M8, and an M8 and M9 mesh.
The M9 straps of each net are 1.6 um wide on an 11.52 um pitch. We assume
that the chip feeds the block from bump sites on every third M9 strap of
each net, about 35 um apart. The static drop is checked with these feed
points, 32 VDD points at x = 9.84 + 34.56 k um and 21 VSS points half a pitch
away in both directions (``signoff/bzura.toml``, written by
``scripts/bump_sources.py``). The limit of 2.5% per rail is the block's
share. The chip's drop from the bumps to the M9 straps adds to it.

.. list-table::
   :header-rows: 1

   * - Rail
     - Static drop (sign-off, workload at TT)
     - Limit
   * - VSS
     - 1.29% (9.0 mV)
     - 2.5%
   * - VDD
     - 0.91% (6.3 mV)
     - 2.5%

The drop uses sign-off's workload power, 44.2 mW at TT, of which 17.7 mW is
SRAM power estimated from the limits and the typical-only SRAM views.

.. list-table:: Power at TT
   :header-rows: 1

   * - Run
     - Standard cells (mW)
     - SRAM, estimate (mW)
     - Block (mW)
   * - ``workload``, four jets an event
     - 26.63
     - 17.68 (sign-off, with the limits' SRAM powers)
     - 44.21 (sign-off)
   * - ``empty``, no words
     - 1.04
     - 1.42 (Liberty views alone)
     - 2.46
   * - ``onejet``, one jet an event
     - 7.85
     - 2.75 (Liberty views alone)
     - 10.60

The standard-cell figures come from ``make check-power`` on the routed
netlist of run 14 (commit ``b5b1e92``), with activity from the testbench runs
over the traffic window (from the first constituent word to the end of the
run) and the routed parasitics.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flops)
     - Ports
   * - 0 to 14
     - ``clk``
     - 953 each (chain 14: 954)
     - ``scan_in[0:14]``, ``scan_out[0:14]``
   * - 15
     - ``ring_clk``
     - 1,417
     - ``scan_in[15]``, ``scan_out[15]``

``scan_en`` is 0 in functional mode and 1 in shift mode, where both clocks
run at 10 ns. Shift passes every clock gate, whose test enable is
``scan_en``. Because the ASAP7 scan flop has only an inverting output, each
chain inverts at every flop. The chains were stitched by location in the
layout and flushed in a gate-level simulation (``make scan-shift``).
Shift mode can write the SRAMs, so both weight sets are loaded again after
it.

Views
-----

``make views`` writes the hand-off views into ``build/bzura/views`` from the
database after the ECO stage, and ``make read-views`` reads each of them back
once on the kit (``runs/07_views.rst``).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``bzura.gds``
     - the layout, SRAM cells empty (the kit ships abstracts only)
   * - ``bzura.lef``
     - the abstract, 269.57 x 133.92 um, signal pins on their edges, M1 to M7
       blocked, VDD and VSS as pins with their M8 and M9 straps
   * - ``bzura_pg.v``
     - the netlist after the ECO stage, with VDD and VSS on every cell and SRAM
   * - ``bzura.v``
     - the same netlist without supply pins
   * - ``bzura_ss.lib``, ``bzura_ff.lib``
     - timing models of the functional mode, each written in a session with
       only its corner loaded
   * - ``bzura_ss.spef``, ``bzura_ff.spef``
     - the extraction (ASAP7 has one set of RC rules for both corners)
   * - ``bzura_func_ss.sdc``, ``bzura_shift_ss.sdc``, ``bzura_func_ff.sdc``,
       ``bzura_shift_ff.sdc``
     - the constraints of each mode, with the port delays resolved at SS and
       at FF

Neither netlist holds fillers or taps. The taps have no timing view or
simulation model in the kit and reach the rails by abutment, which the layout
holds.

The supply pins are the straps themselves, horizontal on M8 (0.8 um wide,
5.76 um pitch) and upright on M9 (1.6 um, 11.52 um). M8 and M9 carry no
blockage, so the chip's grid can join the straps anywhere along them.

The project's constraints count each port budget from the clock's arrival at
the register nearest its mean arrival, and compute it from the layout. The
hand-off SDCs hold that arrival in plain numbers and source nothing. An input
delay is the budget plus the register's late arrival (for setup) or its early
arrival (for hold), and an output delay is the budget less its early or late
arrival. A comment above each group of ports names the register and gives its
arrival at that corner:

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival, SS
     - Reference, early and late, SS
     - Mean arrival, FF
     - Reference, early and late, FF
   * - ``clk``
     - 301.6 ps
     - 276.3, 327.0 ps
     - 177.1 ps
     - 165.1, 189.1 ps
   * - ``ring_clk``
     - 199.4 ps
     - 184.9, 213.9 ps
     - 113.4 ps
     - 105.4, 121.4 ps

Time each corner with the file of that corner, because the SS numbers would
make input hold at FF far too easy. At the inputs the files time the same as
the project's constraints. At the outputs they are 9 to 32 ps more
pessimistic at SS and 4 to 13 ps at FF, because a reference pin lets OpenSTA
remove the clock path that the launching register shares with the reference
register, and a plain number does not.

The timing models leave out the exceptions between the two clocks. Their setup
and hold checks already hold the block's 5% derates, but their clock-to-output
arcs are nominal, so the chip's derates must apply to the model cell as to any
other cell. Timed this way in a wrapper with the hand-off SDC (``BUFx4``
drive on each input, 5 fF on each output), both models agree with the
netlist and SPEF within 3.1 ps at every port (``make read-views`` on the
release build, ``runs/11_release.rst``).

ECO 1 (release 1.1)
-------------------

ECO 1 changes what the score stream carries, and nothing at the pins. The
die, the pin shapes and the pin order are release 1.0's (sign-off's frozen
check on the routed layout), and the abstract of release 1.1 is the same
file as release 1.0's. For the serializer:

* Every jet slot of an event now sends one word at *s* + 390. A slot without
  constituents sends zero scores with its jet index and the event's crossing
  number (``doc/interface.rst``, Score stream).
* An event starts late after a re-lock or a reset, and ends early at a
  re-lock, a reset, or the first cycle of a slot in which another event
  opens. An empty input still sends nothing.
* An all-zero word does not mark an empty slot, because a jet can score zero
  in all five classes.
* The port timing is unchanged. The port registers and their clocks are
  release 1.0's, and the timing models of release 1.1 read back within
  3.1 ps of its netlist at every port (``runs/12_eco1.rst``).

Take release 1.1's views from ``make eco1-views`` (``build/eco1/views``, the
same file names as release 1.0). The GDS, both netlists, the SPEF, the
Liberty models and the SDCs must be release 1.1's, because cells and wires
changed inside the block. ``bzura.lef`` may stay release 1.0's.

Scan chain 0 grows from 953 to 957 flops and chain 5 from 953 to 954, so the
test program's chain lengths change. The standard cells draw 26.63 mW on the
workload, 1.04 mW with empty events and 7.52 mW with one jet an event, in a
run that is 432 cycles longer than release 1.0's because of its last empty
slots. The workload total is 44.22 mW at TT and the drop stays at 1.29%
(VSS) and 0.91% (VDD).

Spare cells (release 1.2)
-------------------------

Release 1.2 is release 1.1 with 42 groups of spare cells, the base for fixes
in metal only (``doc/spec.rst``, Spare cells). The die, pins, pin order,
placement of every release-1.1 cell and the function are release 1.1's; the
abstract must be the same file (``make spare-abstract-diff``). The clock tree
gains one sink in each group, the spare flop.

A metal-only change on release 1.2:

* Uses spares by name. ``doc/spare_map.txt`` (``make spare-map``) lists each
  group with its centre, and each spare with its master, threshold flavour,
  place, orientation and whether a fix has used it. A fix takes the group
  nearest the cells it joins; no standard cell is further than the reach
  that ``make spare-reach`` prints from an unused spare of each kind.
* Starts from the database, clears ``dont_touch`` on the spares it takes and
  on their group's tie-low net, moves their inputs from that net to the
  fix's nets and connects their outputs. A spare flop keeps its clock, and
  its scan pins go to a neighbour's chain or stay tied
  (``doc/spec.rst``, Spare cells).
* May change V1 and M2 to M7 with V2 to V6, the layers of the signal and
  clock routing. The cells' own layers (M1 and below, the implants and the
  threshold layers), the fillers and the M8 and M9 straps stay. Sign-off's
  frozen check with ``base_layers`` judges that on the fixed layout.
* Changes the GDS, both netlists, the SPEF and the Liberty models, which are
  rebuilt and read back as for release 1.1. The LEF stays the same, because
  a metal-only change keeps the pins. The SDCs change only with the
  constraints.
* Counts a used spare flop in the chain list of its chain, and the test
  program's chain lengths with it.

Take release 1.2's views from ``make spare-views`` (``build/spare/views``,
the same file names as before). The GDS, both netlists, the SPEF and the
Liberty models are new, and the models read back within 3.1 ps of the
netlist at every port. The scan chains and the port timing are release
1.1's. The spare flops are clocked, so the workload power at TT rises from
44.22 to 44.32 mW (standard cells 26.73 mW, leakage 1.581 mW), and the drop
stays at 1.29% on the worst rail (``runs/14_spare.rst``).

ECO 2 (release 1.3)
-------------------

Release 1.3 is release 1.2 with ECO 2 drawn on its spares in metal only
(``doc/spec.rst``, ECO 2). The serializer sees one change: each 10-bit score
field now ranges from -511 to 511, so that its 10-bit negation always
exists. A score that would have been -512 arrives as -511, every other value
is as before, and an empty slot still sends five zero scores. Nothing else
at the pins changes: the header bits, ``out_valid``, the latency of 390
cycles, the ring and scan.

The die, pins, pin order, placement, fillers, clock tree, the M1 shapes and
the M8 and M9 straps with V7 and V8 are release 1.2's. The fix takes 16
spares of groups 24, 33 and 34 and changes V1 to M7 along 41 nets (44 with
the neighbours that the router moved). The views change as follows
(``make eco2-views``, ``build/eco2/views``, the same file names as before):

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.3 against release 1.2
   * - ``bzura.lef``
     - the same file (MD5 ``bfb81a6e...``, ``make eco2-abstract-diff``)
   * - ``bzura.gds``
     - new: V1 to M7 of the fix; M1, V7, M8, V8 and M9 merge to the same
       shapes (``make eco2-layer-diff``)
   * - ``bzura.v``, ``bzura_pg.v``
     - new: the 16 spares wired, two gate inputs moved, the same cells
   * - ``bzura_ss.spef``, ``bzura_ff.spef``
     - new
   * - ``bzura_ss.lib``, ``bzura_ff.lib``
     - new; they read back within 3.1 ps of the netlist at every port
   * - SDCs of each mode and corner
     - new numbers only: the resolved port delays move by less than 1 ps
       with the extraction

Setup (+9.5 ps at SS) and hold (+9.7 ps at FF), the drop (1.29% on the
worst rail) and the workload power at TT (44.33 mW, leakage 1.581 mW) are
release 1.2's within 0.02 mW (``runs/16_eco2.rst``). A later fix takes its
spares from ``doc/spare_map_eco2.txt``, which marks the 16 used. Near the
score post units the nearest free ``NOR2``, ``AND2``, ``AOI22`` and
``OAI21`` are then 26 to 33 um away, beyond the base's reach of 22 um.

Releases 2.0 and 2.1 (the fast grade)
-------------------------------------

Release 2.0 has release 1.3's function at a core clock of 656 ps
(1.524 GHz) instead of 693 ps. It is implemented afresh from synthesis and
replaces release 1.3 in the same place: the outline, pins, pin order and
abstract are the same, and so is the timing at every port in core cycles
(scores 390 cycles after a jet's first constituent, one jet every 216
cycles). The ring clock and shift mode are unchanged.

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 2.0 and 2.1 against release 1.3
   * - core clock
     - 656 ps (693 ps). Port budgets keep their absolute values: inputs
       arrive by 280 ps and outputs are taken 350 ps before the next edge.
       The crossings between the clocks are bounded by one core period.
   * - ``bzura.lef``
     - the same file as releases 1.0 to 1.3 (MD5 ``bfb81a6e...``,
       ``make fast-abstract-diff``)
   * - ``bzura.gds``, ``bzura.v``, ``bzura_pg.v``, SPEF
     - new, from a new synthesis, placement, tree and routing
       (``make fast-views``, ``build/fast/views``, the same file names)
   * - ``bzura_ss.lib``, ``bzura_ff.lib``
     - new timing models; they read back within 0.9 ps of the netlist at
       every port (``make fast-read-views``)
   * - SDCs of each mode and corner
     - new: the core clock at 656 ps and new resolved port delays
   * - setup at SS, hold at FF (sign-off, run 28)
     - +21.0 ps and +9.4 ps at 656 ps; the same layout has +58.0 ps of
       setup at 693 ps (``make fast-at-693``), against release 1.3's +9.5 ps
   * - clock insertion delay at SS
     - 365.9 ps (361.1 ps)
   * - block power at TT, workload run (sign-off, release 2.1)
     - 46.44 mW (44.33 mW), of which 18.60 mW is SRAM power estimated from
       the limits, and 1.580 mW leakage. Standard cells alone draw 28.03 mW
       in the project's own run (26.73 mW).
   * - SRAM power
     - 1.585, 1.057 and 0.529 mW a macro of each size (the limits' figures
       scaled by the clock ratio, estimates)
   * - static drop, worst rail (sign-off, release 2.1)
     - 0.96% on VDD (6.74 mV) and 1.33% on VSS (9.31 mV), against 0.91% and
       1.29% for release 1.3, with the same bump sites. Release 2.0 gave
       only an estimate (0.96% and 1.36%), because its sign-off could not
       run the workload.
   * - spare cells
     - 42 new groups of the same 15 cells at release 1.2's places, every
       kind within 22 um (``doc/spare_map_fast.txt``); none used

Scan, resets, weight loading and the configuration ring work as before.
The scan chains are restitched on the new placement, so their order
differs from release 1.3's, with the same 16 chains and ports.

Release 2.1 is release 2.0's layout, signed off with the grade's own bench
at 656 ps. The netlists, DEF and GDS are release 2.0's, and no hand-off
view depends on the bench's runs, so every view of 2.1 equals 2.0's
(``runs/21_release21.rst``). Only the power and drop figures above are new.

Release 3.0 (the low-power part)
--------------------------------

Release 3.0 has release 1.3's function at release 1.3's clock (693 ps),
implemented afresh from synthesis for power. It replaces release 1.3 in the
same place: the outline, pins, pin order and abstract are the same, and so
are the clocks, the port budgets, the scan ports and the cycle timing at
every port. Take it for a 1.443 GHz part with release 1.3's function.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.0 against release 1.3
   * - ``bzura.lef``
     - the same file as releases 1.0 to 1.3 (MD5 ``bfb81a6e...``,
       ``make lp-abstract-diff``, run 41)
   * - ``bzura.gds``, ``bzura.v``, ``bzura_pg.v``, SPEF
     - new, from a new synthesis, placement, tree and routing
       (``make lp-views``, ``build/lp/views``, the same file names)
   * - ``bzura_ss.lib``, ``bzura_ff.lib``, SDCs of each mode and corner
     - new timing models and resolved port delays (``make lp-read-views``)
   * - setup at SS, hold at FF (sign-off)
     - +22.3 ps and +9.8 ps (release 1.3: +9.5 ps and +9.7 ps)
   * - clock insertion delay at SS
     - 360.8 ps (361.1 ps)
   * - clock slew at TT, register clock pins (sign-off)
     - 48.3 ps (42.7 ps)
   * - block power at TT, workload run (sign-off)
     - 39.96 mW (44.33 mW), of which 17.69 mW is SRAM power estimated from the
       limits, and 1.571 mW leakage; standard cells 22.27 mW (26.65 mW)
   * - standard-cell power, empty events and one jet over full load (own run)
     - 4.5% and 28.7% (3.9% and 28.2%). The trunk and H-tree draw 0.67 mW
       whatever the load, which is a larger share of the lower full load.
   * - static drop, worst rail (sign-off, the same bump sites)
     - 1.05% on VDD (7.36 mV) and 1.19% on VSS (8.31 mV), against 0.91% and
       1.29%
   * - scan chains
     - 16 chains as before, restitched on the new placement: chains 0 to
       14 on ``clk`` with 953 flops each, 954 in chains 2, 4, 7, 9, 12 and
       14, and chain 15 on ``ring_clk`` with 1,417
   * - spare cells
     - 42 new groups of the same 15 cells at release 1.2's places, every
       kind within 22 um; none used

The clock tree differs inside: most register gates drive their registers
without a leaf buffer, at sizes from ICGx2 to ICGx8DC, and the gates of the
230 port registers keep the builder's buffers. The SRAM clocks still join
the tree one level above the register gates' feeders.

Release 4.0 (the north-south outline)
-------------------------------------

Release 4.0 is release 3.0's part for the second chip, where the block sits
between the jet sorter to its north and the serializer to its south. The
function, clocks, modes, port names and widths, port budgets and cycle
timing at every port are release 3.0's. The outline, the pin edges, the
abstract, the clock entry, the bump sites and the scan chains behind the
scan ports are new.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 4.0 against release 3.0
   * - outline
     - 134.784 x 267.840 um (1:2, 36,101 um2), against 269.568 x 133.920 um
   * - ``in_valid``, ``in_data``
     - north edge, M5, within 24 um of the centre (west edge before)
   * - ``out_valid``, ``out_data``
     - south edge, M5, within 24 um of the centre (east edge before)
   * - ``clk``, ``rst_n``
     - east edge, M4, within 4 um of the centre (north edge before)
   * - ``ring_*``, ``scan_*``
     - west edge, M4, between y = 51.1 and 165.1 um (south edge before)
   * - ``bzura.lef``
     - a new abstract with the outline and pins above (``make ns-views``,
       ``build/ns/views``), read back by ``make ns-read-views``; the
       supply straps on M8 and M9 stay its power pins
   * - ``bzura.gds``, ``bzura.v``, ``bzura_pg.v``, SPEF, ``bzura_ss.lib``,
       ``bzura_ff.lib``, SDCs of each mode and corner
     - new, the same file names, each timing view written in a session of
       its own corner
   * - scan chains
     - chains 0 to 13 on ``clk`` with 1,021 or 1,022 flops, chains 14 and
       15 on ``ring_clk`` with 708 and 709 (before: chain 15 alone on
       ``ring_clk`` with 1,417); ``scan_in[14]`` and ``scan_out[14]`` now
       belong to the ring clock, in both modes
   * - bump sites assumed
     - every third M9 strap of each net, rows 34.56 um apart: 32 VDD sites
       at x = 9.84 + 34.56 k, y = 19.431 + 34.56 k um and 28 VSS sites at
       x = 27.12 + 34.56 k, y = 36.711 + 34.56 k um
   * - setup at SS, hold (sign-off)
     - +27.7 ps and +9.7 ps (release 3.0: +22.3 ps and +9.8 ps)
   * - port-register skew (sign-off)
     - 19.4 ps (31.7 ps), within 34.65 ps
   * - clock insertion delay at SS
     - 348.0 ps (360.8 ps)
   * - block power at TT, workload (sign-off)
     - 41.31 mW (39.96 mW), standard cells 23.70 mW (22.27 mW), leakage
       1.617 mW
   * - static drop with the sites above (sign-off)
     - 0.76% on VDD and 1.24% on VSS (1.05% and 1.19%)

The clock enters at the east centre and runs to a buffer near the die
centre and on to four taps, which the tree builder places toward their
loads. The gates of the input port registers take their clock one level
higher than the tree built them, so that the north edge's port registers
stay within 19.4 ps of the mean clock arrival, to which the port budgets
count. The layout is in ``doc/layout_ns.png`` (``make ns-picture``).

Release 4.1 (the reset mend)
----------------------------

Release 4.1 is release 4.0's part laid out again from the RTL with the reset
mend (Resets and Weight loading above, and ``doc/spec.rst``, Release 4.1).
It is a drop-in for release 4.0: the outline, macros, pins, pin order, port
budgets and cycle timing at every port are release 4.0's, and its
``bzura.lef`` has the same outline and pins. Sign-off compares its ports,
pin shapes, pin order and outline with release 4.0's (``[frozen]``, 0
changes). Everything inside the outline is built afresh, so the netlist,
SPEF, timing models and GDS are new files. The hand-off SDCs hold scan
chains 14 and 15 to ``ring_clk`` in both modes, and the timing models read
back against them (``make ns-views ns-read-views``).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 4.1 (release 4.0)
   * - outline, pins, pin order, macros
     - release 4.0's (``tests/cases/release40/pins.def``)
   * - setup at SS, hold at FF (sign-off)
     - +39.4 ps and +9.8 ps (+27.7 ps and +9.7 ps)
   * - port-register skew (sign-off)
     - 17.0 ps (19.4 ps), within 34.65 ps
   * - register clock slew at TT (sign-off)
     - 46.2 ps (49.6 ps), within 60 ps
   * - clock insertion delay at SS
     - 326.4 ps (348.0 ps)
   * - block power at TT, workload (sign-off)
     - 40.51 mW (41.31 mW), standard cells 22.91 mW (23.70 mW), leakage
       1.626 mW
   * - static drop with release 4.0's bump sites (sign-off)
     - 0.68% on VDD and 1.24% on VSS (0.76% and 1.24%)
   * - scan chains
     - chains 0 to 13 on ``clk`` with 1,021 or 1,022 flops, chains 14 and
       15 on ``ring_clk`` with 708 flops each, 15,717 flops in all

The figures are sign-off's run 61 and the own checks of run 60's layout
(``runs/27_reset_mend.rst``).

Release 4.2 (the configuration reset at power-up)
-------------------------------------------------

Release 4.2 is release 4.1's part laid out again from the RTL with the held
configuration reset (Resets above, and ``doc/spec.rst``, Release 4.2). The
core clock may start at any time after ``ring_clk``, also after
``ring_rst_n`` has gone high, and set 0 is active after power-up. It is a
drop-in for releases 4.0 and 4.1: outline, macros, pins, pin order, port
budgets, cycle timing and ``bzura.lef`` are unchanged, and sign-off compares
the ports, pin shapes, pin order and outline with release 4.0's
(``[frozen]``, 0 changes). The netlist, SPEF, timing models and GDS are new
files, and the timing models read back against the hand-off SDCs
(``make ns-views ns-read-views``).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 4.2 (release 4.1)
   * - setup at SS, hold at FF (sign-off)
     - +28.0 ps and +9.0 ps (+39.4 ps and +9.8 ps)
   * - port-register skew (sign-off)
     - 19.2 ps (17.0 ps), within 34.65 ps
   * - register clock slew at TT (sign-off)
     - 43.0 ps (46.2 ps), within 60 ps
   * - clock insertion delay at SS
     - 328.5 ps (326.4 ps)
   * - block power at TT, workload (sign-off)
     - 40.83 mW (40.51 mW), standard cells 23.21 mW (22.91 mW), leakage
       1.553 mW
   * - static drop with release 4.0's bump sites (sign-off)
     - 0.79% on VDD and 1.24% on VSS (0.68% and 1.24%)
   * - scan chains
     - chains 0 to 13 on ``clk`` with 1,021 or 1,022 flops, chains 14 and
       15 on ``ring_clk`` with 707 and 708 flops, 15,714 flops in all

The figures are sign-off's run 65 and the own checks of run 64's layout
(``runs/29_late_clock.rst``).

Estimates and open items
------------------------

* The SRAMs are the kit's fakeram abstracts with typical-only timing views.
  Paths through them carry a 10% derate, and their power and the drop are
  estimates. The GDS holds them as empty cells.
* The DRC deck ran on a sample of 76 of 378 windows, and 56,586 markers in
  13 rules that stock blocks break too were not judged.
* The scan check simulates shift only. Capture and ATPG were not run.
* Placed cells are 91,036, 11% over the estimate of about 82,000, because
  of the clock tree's unit-gate subtrees and hold buffers.
