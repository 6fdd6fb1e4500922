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
It also reads the unit clocks and a few registers inside the design (see
Internal checks below).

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

Internal checks
---------------

The unit clock gates and some control strobes change no port output, so the
bench checks them by hierarchical reference, in every run, against the rules
of the specification (Clock tree, and the CNN schedule under
Microarchitecture). Windows are counted in core edges from the edge that
takes the unit's start strobe.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule it follows
   * - Every unit clock runs at the edge that takes its start strobe, at a
       flush (binning and sequencer) and at every reset edge.
     - the enables of the unit gates
   * - A unit clock runs only within its unit's step of the jet schedule:
       moment 6 edges after a word leaves the port register, axis 24
       (offset 38 to 62), binning 76 (62 to 138), CNN datapath 215, sequencer
       216. After a flush the CNN datapath runs at most 5 more edges and the
       sequencer 1.
     - an empty event stops every unit gate, and each window ends one cycle
       after the unit's last load
   * - While a unit clock is stopped, every strobe, request, busy and done
       register of the unit is zero.
     - every strobe and request register returns to zero before the gate
       closes, and a reset reaches idle units
   * - ``scores_valid`` is high in CNN cycle 213 of every run and in no other
       cycle. A run cut by a flush or a reset may end without it.
     - CNN schedule, scores valid at 213
   * - The lanes of columns 1 to 15 hold their activation and weight
       registers from CNN cycle 183 to the end of the run.
     - dense2 runs on column 0

A failed check prints the run summary with ``BENCH FAIL`` and then stops the
run with ``$error``. With these checks the ten runs execute 6% more
instructions (5.60 against 5.28 billion, counted over all ten runs).

Mutants
-------

Sign-off's coverage check passed in its last run. That run's mutant check drew
51 mutants, 31 over all modules and 20 on control logic. 43 were caught, one
was set aside and seven survived, none of which changes a port output. We
applied each survivor by hand to a copy of the tree outside the repository,
with the RTL edit that gives the mutated logic (the axis gate's enable tied to
1, for example), and ran all ten runs on it with the new checks.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survived
     - Test that catches it
     - Runs that fail on the copy
     - First error in ``onejet``
   * - 2, ``u_axis.u_unit_gate`` enable stuck at 1
     - the axis clock runs in every cycle, which costs power only
     - unit clock outside its window
     - all ten
     - ``axis unit clock ran while the unit was idle at cycle 202``
   * - 24, ``start`` stuck at 0 in the ``u_cnn`` unit gate enable
     - the datapath loads nothing in CNN cycle 0, so the missing edge is
       harmless
     - unit clock at its start strobe
     - nine (``empty`` has no jet)
     - ``CNN datapath unit clock did not run with its start strobe, flush or
       reset at cycle 21694``
   * - 97, ``lane_on`` of lane (5, 8) stuck at 1 in its load
     - the lane loads input registers that nothing reads in dense2, and conv1
       of the next jet loads them again
     - lanes of columns 1 to 15 hold after dense1
     - nine
     - ``a lane outside column 0 loaded after dense1 at cycle 21886``
   * - 98, ``colsum_load[1]`` stuck at 0 as a condition of the column sum load
     - equivalent (below)
     - none, listed as a miss
     - none
     -
   * - 99, ``scores_valid`` inverted
     - the output stage then takes the scores in every cycle but the right
       one, and the spine holds them from cycle 213 to the send
     - ``scores_valid`` in cycle 213 only
     - all ten
     - ``scores_valid outside CNN cycle 213 at cycle 2``, in the first reset
   * - 100, reset value of the axis ``difference_ready`` inverted
     - the gate is shut after the reset, so the flag stays set until the next
       jet, whose own load overwrites the one extra load
     - strobe registers zero while the unit clock is stopped
     - all ten
     - ``axis strobe register set while its unit clock is stopped at cycle
       202``
   * - 107, ``narrow`` stuck at 0 (the upper bound of its range never met)
     - every lane runs dense2, and only column 0 is read
     - lanes of columns 1 to 15 hold after dense1
     - nine
     - ``a lane outside column 0 loaded after dense1 at cycle 21884``

Mutant 98 is equivalent. In the netlist of RTL-level cells that the mutant
check edits, each column sum has two write enables whose source is the load
line: the load's own, and the add's, which is low while ``colsum_load`` is
high. Removing the load itself is caught on ``out_data``, because the sum then
starts from the previous jet's total. Copies without the load of columns 4 to
7 failed every run tried, nine with the four columns together and six for each
column alone. A weight set with another b3 is not needed for this, and the two
sets already differ there (86, -257, 127, -111 against 270, 578, 285, 250).
The surviving mutant is therefore the add's enable, which then no longer waits
for the load. ``colsum_load`` (CNN cycles 71 to 77) and ``colsum_add`` (184 to
187) are registered from disjoint values of the same cycle counter and are
never high together, so no test can tell the difference. A copy with the add
given priority over the load in columns 4 to 7 passes all ten runs.

A survivor of an earlier run, ``u_cnn.u_spine.bus_capture`` stuck at 1, was
not drawn in this run. A copy with it still passes all ten runs, because the
read-out registers are read only in the cycle after each row-pair read and
the extra loads come after that read. No check covers it.

Sign-off's own mutant check was not rerun for this change, so the verdicts
above come from the hand-made copies. Coverage was not rerun either.

Other checks
------------

* ``tools/xcheck.sh`` runs ``tb/bzura_xcheck_tb.sv`` in four states and
  checks that no output is unknown after reset. It failed on a copy with the
  ``out_valid`` reset removed.
* The scan chains are flushed in a gate-level simulation of the final netlist
  (``tb/bzura_scan_tb.sv``).
* The final netlist is proved equal to the RTL (``tools/equiv.sh``).
