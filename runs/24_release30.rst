Release 3.0
===========

Release 3.0 is the low-power part: release 1.3's function (ECO 2's patched
RTL, bench and cases) implemented afresh from synthesis at 693 ps in release
1.0's die, with its pins, for power (doc/spec.rst, Release 3.0). Its release
commit is ``d1b53ce``. Run 40 is its sign-off in the working tree, and run 41
the release build of that commit.

Power by group
--------------

Sign-off's tables of release 1.3 and of release 3.0 (run 40) grouped by
``scripts/power_breakdown.py``, beside the project's own runs; the registers'
clock pins are split off with each release's own clock-pin table. Standard
cells only, mW at TT.

================================================ ============== ============== ================== =============== =============== ================ ================
group                                              1.3 sign-off   3.0 sign-off   3.0 own workload   1.3 own empty   3.0 own empty   1.3 own onejet   3.0 own onejet
================================================ ============== ============== ================== =============== =============== ================ ================
clock trunk, H-tree and root buffers                      0.709          0.669              0.669           0.712           0.669            0.712            0.669
unit clock gates                                          0.139          0.117              0.117           0.013           0.012            0.047            0.041
clock buffers behind unit gates                           3.510          3.230              3.268           0.004           0.004            0.890            0.820
register clock gates                                      1.367          3.561              3.655           0.031           0.031            0.396            0.965
clock buffers behind register gates                       6.287          0.186              0.188           0.007           0.000            1.596            0.047
clock gates of the SRAMs                                  0.037          0.037              0.037           0.008           0.008            0.015            0.015
register clock pins                                       6.630          6.604              6.604           0.057           0.066            1.710            1.709
registers: CNN sequencer                                  0.067          0.073              0.074           0.001           0.001            0.019            0.021
registers: MAC array                                      2.719          2.685              2.701           0.019           0.018            0.725            0.717
registers: axis                                           0.033          0.037              0.038           0.005           0.007            0.012            0.015
registers: binning                                        0.183          0.186              0.187           0.004           0.004            0.051            0.052
registers: input, scheduler, constants                    0.039          0.039              0.039           0.007           0.009            0.021            0.021
registers: line buffers and activation feed               0.129          0.129              0.131           0.001           0.001            0.034            0.034
registers: moment                                         0.185          0.190              0.193           0.005           0.006            0.050            0.052
registers: output                                         0.002          0.002              0.002           0.001           0.001            0.001            0.001
registers: post-processing and dense head                 0.216          0.224              0.225           0.006           0.005            0.059            0.060
registers: ring                                           0.005          0.005              0.006           0.006           0.006            0.006            0.006
registers: spares                                         0.009          0.010              0.010           0.000           0.001            0.003            0.004
registers: weight store and feed                          0.151          0.151              0.149           0.001           0.001            0.041            0.041
weight-word and activation broadcast repeaters            0.182          0.220              0.226           0.002           0.003            0.048            0.058
logic: CNN sequencer                                      0.092          0.073              0.074           0.001           0.001            0.024            0.019
logic: MAC array                                          2.004          1.892              1.928           0.070           0.054            0.558            0.519
logic: axis                                               0.113          0.111              0.113           0.018           0.020            0.039            0.040
logic: binning                                            0.320          0.331              0.334           0.010           0.011            0.087            0.090
logic: input, scheduler, constants                        0.042          0.035              0.035           0.000           0.000            0.016            0.013
logic: line buffers and activation feed                   0.281          0.272              0.275           0.013           0.012            0.080            0.077
logic: moment                                             0.386          0.387              0.392           0.016           0.018            0.104            0.106
logic: other                                              0.097          0.087              0.088           0.002           0.003            0.026            0.024
logic: output                                             0.002          0.002              0.002           0.000           0.000            0.001            0.001
logic: post-processing and dense head                     0.596          0.602              0.587           0.026           0.033            0.160            0.166
logic: ring                                               0.001          0.003              0.003           0.000           0.000            0.000            0.001
logic: weight store and feed                              0.120          0.124              0.103           0.001           0.001            0.025            0.027
tie and physical cells                                    0.000          0.000              0.000           0.000           0.000            0.000            0.000
------------------------------------------------ -------------- -------------- ------------------ --------------- --------------- ---------------- ----------------
clock network (buffers and gates)                        12.049          7.800              7.935           0.775           0.724            3.656            2.558
standard cells                                           26.653         22.274             22.454           1.046           1.004            7.558            6.430
leakage RVT                                               0.009          0.008              0.008           0.010           0.009            0.009            0.008
leakage LVT                                               0.033          0.032              0.032           0.043           0.041            0.035            0.033
leakage SLVT                                              0.121          0.114              0.113           0.155           0.148            0.124            0.116
================================================ ============== ============== ================== =============== =============== ================ ================

The register gates now drive the registers' clock pins themselves, so their
power rose by 2.2 mW, while the leaf buffers' 6.1 mW went. The standard-cell
power on the workload fell by 4.38 mW (16.4%), to 22.274 mW against the goal
of 24.0 mW. The registers' clock pins, data and logic are within a few
percent of release 1.3's, and leakage at TT is 0.154 mW.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 3.0 (run 40)
   * - ``cell_power_mw`` (goal: at most 24.0)
     - 26.653
     - 22.274
   * - ``power_mw``, of it SRAM estimate, leakage
     - 44.333, 17.680, 1.581
     - 39.963, 17.690, 1.571
   * - empty and one jet over full load (own runs)
     - 3.9%, 28.2%
     - 4.5%, 28.7%
   * - setup at SS, hold at FF (func; shift +231.9 ps and +9.8 ps)
     - +9.5 ps, +9.7 ps
     - +22.3 ps, +9.8 ps
   * - drop, VDD and VSS
     - 0.91%, 1.29%
     - 1.05% (7.36 mV), 1.19% (8.31 mV)
   * - clock insertion delay at SS (own), register clock slew at TT
     - 361.1 ps, 42.7 ps
     - 360.8 ps, 48.3 ps
   * - port skew at SS (bound 34.65 ps)
     - 21.4 ps
     - 31.7 ps
   * - placed cells, cell area, utilization
     - 91,739, 13,869 um2, 62.9%
     - 89,062, 13,502 um2, 61.9%
   * - SLVT, gated flops
     - 11.4%, 99.6%
     - 11.5%, 99.6%
   * - scan
     - 16 chains, 15,718 flops
     - 16 chains, 15,718 flops
   * - coverage, mutants
     - 99.8%, 99.7%; 28 of 30, 15 of 20
     - the same

The utilization is 61.9% with nothing added to reach it, inside 62 +/- 1%.
The own checks of run 40 (``make lp-own-checks``, 24 min 46 s) all passed:
insertion delay 360.8 ps, gated flops 99.6%, SLVT 11.5%, the power ratios,
the four-state check on the RTL and on the routed netlist, the proof of the
routed netlist against ECO 2's RTL (the equivalence prep first failed here
on a unit gate's copy whose enable the repair had buffered on its own, and
was fixed in ``tools/equiv.sh``), the shift through all 16 chains, the
utilization check and the spares' reach.

RTL
---

No change. ``eco/`` gets no patch for the part (doc/spec.rst, Measures).

Review
------

A fresh review of the breakdown and the plan gave nine findings (rows 52 to
60 of ``doc/design_review.rst``).

CI
--

``.ci/run`` on a clean clone of ``d1b53ce`` with an empty HOME passed in
17 min 48 s, beside the release build's build phase. It builds the part from
synthesis through the spare stage, runs sign-off's early check on its
placement, the routed flow gate and the proof, and sign-off's function checks
on ``signoff/bzura_lp.toml``. A first run at ``921138a`` failed in the
part's proof (``a clock gate copy has no original``), which ``cb0c0b3``
fixed in the prep script.

Run 41, the release build
-------------------------

The release build of ``d1b53ce`` started at 09:18 in a fresh clone beside
the lock (the release clone), with an empty build folder under
``/var/cache`` and 70 GB free on the disk (38 GB were left at the lowest,
after the fourth configuration). ``make signoff`` built every release to GDS
in 20 min and then ran the six configurations one at a time, with each
release's own checks beside the next run, in one piece:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict (lock applied)
     - Checks passed
     - Ended
   * - ``bzura`` (1.0)
     - SIGNOFF PASS
     - 30
     - 09:49
   * - ``bzura_eco1`` (1.1)
     - SIGNOFF PASS
     - 31
     - 10:10
   * - ``bzura_spare`` (1.2)
     - SIGNOFF PASS
     - 31
     - 10:31
   * - ``bzura_eco2`` (1.3)
     - SIGNOFF OPEN, on its ``tool:`` row ``frozen`` ``layer/M1`` (still 38
       ``VIA12`` landings counted by signoff 1.6d)
     - 30
     - 10:53
   * - ``bzura_fast`` (2.1)
     - SIGNOFF PASS
     - 31
     - 11:13
   * - ``bzura_lp`` (3.0), ``--release``
     - SIGNOFF PASS under the release bars, lock 3 of 3, record within 2%
       of run 40's rows, goals 3 of 3 (``cell_power_mw`` 22.274 mW)
     - 30
     - 11:33

The part's figures equal run 40's: ``power_mw`` 39.963 mW, setup +22.3 ps,
hold +9.8 ps, drop 1.19%. The own checks of every release passed beside the
next run, those of 3.0 after its run (insertion delay 360.8 ps, gated flops
99.6%, SLVT 11.5%, empty 4.5% and one jet 28.7% of full load, the
four-state check on the RTL and the routed netlist, the proof, the shift
through 16 chains of 15,718 flops, utilization 61.9%, the spares' reach).
``make signoff`` ended with "every sign-off run and own check passed" after
9,448 s (2 h 37 min 28 s).

Then ``make lp-views lp-read-views views lp-abstract-diff`` passed in 72 s:
the part's views read back, and its ``bzura.lef`` equals release 1.0's (MD5
``bfb81a6e``). ``make release-hashes`` passed in 21 s: releases 1.0 to 2.0
rebuilt to their netlists, DEFs and 2.0's GDS, release 2.1's patched bench to
its MD5 and its cases to the committed ones. The part's own files equal the
working build's (synthesized netlist ``ab985b34``, routed netlist
``4c79da8d``, DEF ``da06f2c9``, GDS ``256fe274`` with the dates zeroed), and
they were added to ``make release-hashes`` after this build.

