Bzura-JIT interface
===================

``bzura`` takes jet constituents on one stream and sends scores on another,
both on the core clock, and loads its weights over a configuration ring on
the ring clock. All stream ports are registered next to their pins. Times are
rising edges of the port's clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 0.693 ns
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - north
     - core reset, active low, synchronized inside
   * - ``in_valid``, ``in_data``
     - in
     - 1, 64
     - ``clk``
     - west
     - constituent stream
   * - ``out_valid``, ``out_data``
     - out
     - 1, 64
     - ``clk``
     - east
     - score stream
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - ring clock, 25 ns
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - south
     - ring reset, active low, synchronized inside
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - ``ring_clk``
     - south
     - configuration ring input
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ``ring_clk``
     - south
     - configuration ring output
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - both
     - south
     - scan (``scan_en`` is 0 in ``func``)

Constituent stream
------------------

A word is transferred at every edge at which ``in_valid`` is high. There is
no back-pressure.

.. list-table:: ``in_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - EM ET, unsigned, 0.25 GeV steps
   * - 23:12
     - hadronic ET, unsigned, 0.25 GeV steps
   * - 35:24
     - eta offset, signed
   * - 47:36
     - phi offset, signed
   * - 49:48
     - jet index *j*
   * - 61:50
     - crossing number
   * - 63:62
     - ignored

The framing rules that decide whether a word is accepted are in the
specification (Event framing). A word sampled at edge *e* is taken into
framing only if ``rst_n`` was sampled high at edge *e* - 1. The first word so
taken after a reset opens an event and locks the frame.

Score stream
------------

Every jet slot of an event sends one score word. Slot *j* of a frame belongs
to the event that is open at the slot's first cycle, or to the event that a
word opens in that cycle. An event's slots therefore run from the slot of its
opening word to slot 3. They end early at a re-lock, at a reset, and at the
first cycle of a slot in which a word opens another event on the held frame.
For each slot of an event that is not abandoned, ``out_valid`` is high for one
cycle at edge *s* + 390, where *s* is the edge at which the first cycle of the
slot was on ``in_data``. ``out_valid`` is low in every other cycle and while
the core is in reset.

A slot that holds constituents sends its jet's five scores. A slot without
any sends five zero scores, its jet index and the event's crossing number. An
input with no words opens no event and sends nothing. Note that an all-zero
word does not mark an empty slot, because a jet with constituents can score
zero in all five classes and ``out_data`` has no spare bit. The serializer
tells the slots apart by jet index and crossing number.

Release 1.0 sent a word for non-empty jets only. The change is ECO 1 of the
specification (``doc/spec.rst``, ECO 1), first in release 1.1.

.. list-table:: ``out_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - gluon score, signed
   * - 19:10
     - quark score
   * - 29:20
     - W score
   * - 39:30
     - Z score
   * - 49:40
     - top score
   * - 51:50
     - jet index
   * - 63:52
     - crossing number of the jet's event

``out_data`` is zero whenever ``out_valid`` is low.

Each score is a signed 10-bit field. From release 1.3 its range is -511 to
511, so that every field has a 10-bit negation: a score that would be -512
is sent as -511, and every other value is unchanged. Releases 1.0 to 1.2
send -512 to 511. An empty slot sends five zero scores in every release from
1.1. The change is ECO 2 of the specification (``doc/spec.rst``, ECO 2).

A reset or a re-lock takes effect on the score stream a few cycles after the
word or level that causes it:

* If ``rst_n`` is sampled low at edge *e*, score words due at edges *e* + 1
  and *e* + 2 still appear, and ``out_valid`` is low from *e* + 3 until a jet
  that opened after the reset sends its word.
* If a word sampled at edge *e* re-locks the frame, score words due at
  *e* + 1 and *e* + 2 are still sent and all later ones of the abandoned
  jets are dropped.

Both rules hold for the words of empty slots exactly as for those of
non-empty jets. The testbench keeps resets and re-locks at least six cycles
away from any score word, except in runs ``relockedge``, ``resetedge`` and
``edges`` of release 1.1, which place them at every edge from seven before to
one after a word, for an empty and a non-empty slot.

Configuration ring
------------------

``ring_out_valid`` and ``ring_out_data`` at edge *e* + 1 equal
``ring_in_valid`` and ``ring_in_data`` at edge *e*, while forwarding is on.
Forwarding is off, with both outputs zero, for a word sampled at edge *e*
while ``ring_rst_n`` was sampled low at edge *e* - 2, and from the end of a
ring reset until the first edge at which ``ring_in_valid`` is sampled low
with forwarding otherwise on. That idle word is forwarded. Note that this is
one edge earlier than the reset rule of the frame parser (edge *e* - 1),
because words are forwarded straight from the pins.

The frame parser takes a word sampled at edge *e* only if the word is
forwarded and ``ring_rst_n`` was sampled high at edge *e* - 1. With *r* the
first edge that samples ``ring_rst_n`` high after a ring reset, the first idle
word that counts, for forwarding and for the parser alike, is one sampled at
edge *r* + 2 or later. An idle word at *r* + 1 does not count.

Frames
~~~~~~

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - marker, 8'hA5
   * - 23:22
     - target: 0 CW, 1 DW0, 2 DW1, 3 commit
   * - 21:8
     - zero
   * - 7:1
     - word address
   * - 0
     - parity, so that the 32 bits of the header hold an even number of ones

.. list-table:: Frame lengths
   :header-rows: 1

   * - Target
     - Data words
     - Address range
     - Data
   * - CW
     - 2
     - 0 to 127
     - word 1 is bits 31:0 of the 64-bit SRAM word, word 2 bits 63:32
   * - DW0, DW1
     - 8
     - 0 to 63
     - word *k* (1 to 8) is bits 32 *k* - 1 : 32 *k* - 32 of the 256-bit word
   * - commit
     - 1
     - 0
     - bit 0 is the set to make active, bits 31:1 are zero

A header with a wrong marker, non-zero bits 21:8, odd parity, a DW address
above 63, a commit address other than 0, or a commit data word with any of
bits 31:1 set, is a bad frame and is discarded whole. So is a frame that is
not forwarded, one that does not follow an idle cycle, one with an idle cycle
inside, and one with more data words than its header gives (no idle cycle
after the last). A header sampled at edge *r* + 1 or *r* + 2 after a ring reset
is therefore discarded, and its frame is not forwarded either.

Latency
~~~~~~~

An entry is queued in the ring domain two ring cycles after the last data
word of its frame. It is visible to the core at most three ring cycles later,
and is applied in a later write cycle, in queue order, one entry per write
cycle (specification, Weight sets). For a commit frame with no entry queued
ahead of it, the testbench accepts either weight set for a jet whose CNN
starts less than five ring cycles plus 216 core cycles after the last ring
word of the frame, and requires that once one jet uses the new set, every
later jet does.

Weight address map
------------------

Each set *s* occupies CW words 64 *s* to 64 *s* + 63 and DW words 32 *s* to
32 *s* + 15. Within a set, with *w* the CW word offset:

.. list-table:: CW word contents
   :header-rows: 1

   * - *w*
     - Contents
   * - 0 to 8
     - conv1 weights, steps 2 *w* and 2 *w* + 1
   * - 9 to 44
     - conv2 weights, steps 2 (*w* - 9) and 2 (*w* - 9) + 1
   * - 45, 46
     - b1[0..3], b1[4..7]
   * - 47, 48
     - b2[0..3], b2[4..7]
   * - 49 to 52
     - b3[4 (*w* - 49) .. 4 (*w* - 49) + 3]
   * - 53, 54
     - b4[0..3], b4[4] in bits 15:0
   * - 55 to 59
     - wd2[*w* - 55][0..15], weight *o* in bits 4 *o* + 3 : 4 *o*
   * - 60
     - s1 in bits 3:0, s2 in 11:8, s3 in 19:16, s4 in 27:24
   * - 61 to 63
     - not read

A convolution step is *t* = 9 *i* + 3 *ky* + *kx* for input channel *i*. In a
weight word, the weight of output channel *o* for the even step is in bits
4 *o* + 3 : 4 *o*, and for the odd step in bits 32 + 4 *o* + 3 : 32 + 4 *o*.
Biases are packed four to a word, bias *m* of the word in bits
16 *m* + 15 : 16 *m*. Bits not named are not read.

DW word 32 *s* + *t* (*t* = 0 to 15) holds the dense1 weights of step *t*.
Lane (*g*, *o*) takes ``wd1[o][16 g + t]``, which is in bits
4 (16 *g* + *o*) + 3 : 4 (16 *g* + *o*) of the 512-bit word {DW1, DW0}. So
DW0 holds rows *g* = 0 to 3 and DW1 rows 4 to 7. DW words 16 to 31 of each set
are not read.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - ring write against a CNN read of CW or DW
     - cannot meet, because writes are applied only in write cycles, in
       which the CNN reads nothing
   * - ring write to the active set during traffic
     - applied in a later write cycle like any other word, so later jets
       use it. The host writes the inactive set and commits it to avoid this.
   * - commit and weight words in flight together
     - applied in ring order, so a commit covers every word framed before it
   * - two constituents of a jet on one pixel
     - both are added, saturating, with the forwarded sum (no collision is
       lost)
   * - two jets on one image SRAM
     - cannot meet, because jet *j* always uses IMG *j*, one event apart
   * - core reset against traffic
     - words are dropped while in reset, jets in flight send no score, and
       the first word taken after the reset opens an event
   * - core reset against ring frames and queued entries
     - every frame that the ring takes is applied, in ring order, also
       during the reset, and the active set stays
   * - ring reset against a frame
     - the frame is discarded, ``ring_out`` idles until an idle input
       cycle, and the first header must follow an idle cycle that counts
       (Configuration ring)
   * - ring reset against queued entries and a jet taking its set
     - the entries queued before the reset are applied in order until the
       reset reaches the core, and the rest are discarded. Set 0 becomes
       active, and a jet that takes its set at the switch may use either
       set. The edges are in the specification (Resets of one domain).
   * - a word in the first cycle after a core reset
     - accepted, and it opens an event and locks the frame to its slot
   * - a ring header in the first or second cycle after a ring reset
       (edge *r* + 1 or *r* + 2)
     - discarded and not forwarded, because no idle cycle that counts
       precedes it
   * - a ring frame closing in the handshake after a ring reset
     - cannot meet for a frame that the node takes, because the earliest
       such frame has its closing idle cycle at edge *r* + 5, and the FIFO
       queues every frame that closes at *r* + 5 or later
   * - a ring frame before ``clk`` runs, or before the core side has taken
       the ring reset
     - discarded whole, and forwarded as usual. The node takes frames once
       the core side has answered the ring reset, about five ring cycles
       after ``clk`` starts (specification, Resets of one domain)
   * - two valid frames completing while the FIFO is full
     - the later frame is dropped (not reachable with well-formed frames)
