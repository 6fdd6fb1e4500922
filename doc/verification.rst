Bzura-JIT verification
======================

The reference is the NumPy model (``model/bzura_model.py``), written from the
specification. It also models the framing, the ring forwarding and the commit
window, so ``model/gen_cases.py`` can write every expected score word with its
cycle and every ``ring_out`` word. ``model/check_model.py`` tests the model
against direct float and loop computations and fails on each of four planted
errors. The weights and jets are made by ``model/bzura_data.py``: sparse
signed 4-bit weights, as in "JEDI-linear: Fast and Efficient Graph Neural
Networks for Jet Tagging on FPGAs" (Key idea 2), and jets clustered around a
random axis.

Testbench
---------

``tb/bzura_tb.sv`` drives the ports only. It replays ``tests/cases/NAME`` and
checks every score word and its cycle, ``out_data`` zero between words, and
``ring_out`` in every ring cycle. It was seen to fail on a wrong, late or
missing word, a wrong ring word, a new-then-old weight set and a stuck run.

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
   * - ``workload``
     - ten events of four full jets, back to back, ring at 25 ns; prints
       ``FIGURE jet_interval_cycles`` (216)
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
       shifts of 9 to 15
   * - ``ringreset``
     - a ring reset at each word of a CW and a DW frame, a header right after
       a reset, cut DW frames whose tail forms a CW frame, idle words with
       non-zero data
   * - ``corereset``
     - core resets in mid-binning and ending at window offset 10
   * - ``fiforeset``
     - each reset alone with the FIFO write pointer non-zero and wrapped
   * - ``random``
     - random jets, gaps and empty slots

RTL assertions check that the centroid and angle are ready at the binning
start, that the image is complete at the CNN start, that a score word leaves
exactly 390 cycles after its slot starts, and that constituent writes and
reads never meet on one bank.

Sign-off's coverage and mutant checks pass. The mutants that still survive
change no port output, so no test at the ports can catch them:

* ``u_cnn.u_spine.bus_capture`` stuck at 1. The read-out bus registers are
  read only in the cycle after each row-pair read, and the extra loads come
  after that read.
* A lane enable of lane (5, 8) stuck at 1 during dense2, and ``narrow``
  stuck at 0. The extra lanes load registers that nothing reads in dense2,
  and the next jet reloads them before use. Both only save power.
* The load-over-add priority of one column sum ignored. The load and the add
  never come in the same cycle.
* The reset value of the axis unit's ``difference_ready`` inverted. It causes
  one extra load after a reset, which every jet overwrites before reading.

Other checks
------------

* ``tools/xcheck.sh`` runs ``tb/bzura_xcheck_tb.sv`` in four states and
  checks that no output is unknown after reset. It failed on a copy with the
  ``out_valid`` reset removed.
* The scan chains are flushed in a gate-level simulation of the final netlist
  (``tb/bzura_scan_tb.sv``).
* The final netlist is proved equal to the RTL (``tools/equiv.sh``).
