Runs 34 to 38: the low-power part's measures
=============================================

The measures of the plan (doc/spec.rst, Release 3.0), each judged with the
project's own power run (``scripts/power_run.sh``: ECO 2's workload run at
693 ps on the stage's netlist, power at TT) after the tree, with the wires
estimated from the placement, and read against the same run on release 1.3
(26.81 mW, run 33, against sign-off's 26.65 mW). Every run was made in
``build/lp`` with ``make lp-cts`` or ``make lp-layout`` at four threads,
from the working tree at ``42863a6`` plus the files of the measure.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Measure
     - Standard cells after the tree (mW)
     - Clock network (mW)
     - Cell area after the tree (um2)
     - Kept
   * - 34
     - F: release 2.0's stages and repair settings at 693 ps
     - 25.04
     - 10.92
     - 21,126
     - yes
   * - 35
     - F + C1: register gates drive their registers
     - 22.29 (routed: 22.42)
     - 8.04 (routed: 7.87)
     - 20,923
     - yes
   * - 36
     - F + C1 + R1: ``repair_timing -recover_power 100`` at global route
     - (routed only)
     -
     - 21,202 at global route (C1: 21,158)
     - no
   * - 37
     - F + C1 + C2: tree buffers BUFx8, BUFx6f, BUFx4
     - 22.64
     - 8.44
     - 21,019
     - no

Run 34, F
---------

Release 2.0's flow at 693 ps: synthesis of ECO 2's RTL (79,075 cells; 21.9%
LVT, 64.1% RVT, 13.9% SLVT at synthesis), release 1.0's die and pins, repair
aiming +15 ps after the tree and at global route. After the tree: 0 ps WNS
against the margin, hold +10.0 ps, 21,126 um2. The tree alone saves 1.8 mW
against release 1.3, mostly in the leaf buffers behind the register gates
(6.37 to 5.41 mW).

Run 35, C1
----------

``flow/cts_register_gates.tcl`` after the builder: 1,129 buffers taken out
behind 1,183 register gates, 1,182 gates moved to the middle of their
registers (one lies between macros and stays), and the sizes that keep the
slow-corner slew within 60 ps::

    cts: 548 register gates at ICGx2
    cts: 449 register gates at ICGx3
    cts: 111 register gates at ICGx4
    cts: 50 register gates at ICGx5
    cts: 18 register gates at ICGx5p33DC
    cts: 5 register gates at ICGx6p67DC
    cts: 2 register gates at ICGx8DC
    cts: worst register gate slew 60.0 ps at the slow corner

A first try with the four sizes up to ICGx5 left 90.4 ps at SS on the widest
gates, so the three larger sizes were added. After routing (spare stage and
GDS): setup +22.3 ps and hold +9.5 ps in the flow's own timing, insertion
delay 358.5 ps at most (mean 320.9 ps), 88,915 cells, SLVT 11.7%, gated flops
99.6%.

================================================ ================== ========== ========== ===========
group                                              1.3 own workload    P0 tree    C1 tree   C1 routed
================================================ ================== ========== ========== ===========
clock trunk, H-tree and root buffers                          0.712      0.713      0.716       0.674
unit clock gates                                              0.134      0.125      0.125       0.115
clock buffers behind unit gates                               3.539      3.253      3.281       3.284
register clock gates                                          1.383      1.374      3.873       3.751
clock buffers behind register gates                           6.372      5.413      0.010       0.010
clock gates of the SRAMs                                      0.037      0.038      0.038       0.037
register clock pins                                           6.630      6.547      6.563       6.601
registers: CNN sequencer                                      0.068      0.070      0.070       0.075
registers: MAC array                                          2.731      2.654      2.693       2.691
registers: axis                                               0.034      0.036      0.040       0.038
registers: binning                                            0.185      0.189      0.191       0.189
registers: input, scheduler, constants                        0.040      0.039      0.039       0.039
registers: line buffers and activation feed                   0.131      0.129      0.128       0.132
registers: moment                                             0.188      0.190      0.191       0.191
registers: output                                             0.002      0.002      0.002       0.002
registers: post-processing and dense head                     0.217      0.228      0.232       0.225
registers: ring                                               0.006      0.006      0.005       0.005
registers: spares                                             0.009          -          -       0.010
registers: weight store and feed                              0.150      0.150      0.149       0.149
weight-word and activation broadcast repeaters                0.188      0.208      0.191       0.215
logic: CNN sequencer                                          0.085      0.056      0.056       0.067
logic: MAC array                                              1.961      1.754      1.791       1.895
logic: axis                                                   0.114      0.105      0.109       0.112
logic: binning                                                0.306      0.310      0.316       0.317
logic: input, scheduler, constants                            0.041      0.026      0.027       0.031
logic: line buffers and activation feed                       0.278      0.248      0.250       0.274
logic: moment                                                 0.391      0.377      0.384       0.397
logic: other                                                  0.241      0.218      0.222       0.234
logic: output                                                 0.002      0.001      0.001       0.002
logic: post-processing and dense head                         0.564      0.513      0.517       0.576
logic: ring                                                   0.001      0.001      0.002       0.003
logic: weight store and feed                                  0.077      0.068      0.072       0.081
tie and physical cells                                        0.000      0.000      0.000       0.000
------------------------------------------------ ------------------ ---------- ---------- -----------
clock network (buffers and gates)                            12.176     10.915      8.043       7.871
standard cells                                               26.814     25.040     22.286      22.423
leakage RVT                                                   0.009      0.008      0.008       0.008
leakage LVT                                                   0.033      0.035      0.033       0.030
leakage SLVT                                                  0.120      0.078      0.089       0.117
================================================ ================== ========== ========== ===========

The register gates now carry the switching of their registers' clock pins
(3.75 mW with their internal power, against 1.38 mW before), and the leaf
buffers' 6.37 mW are gone. Routing adds 0.14 mW to the estimate after the
tree.

Run 36, R1
----------

``repair_timing -recover_power 100 -setup_margin 15`` at global route, after
the repair, then hold repair again. The recovery found no move that saved
area without costing slack and took its trial back, with WNS at 22.1 ps and
the area unchanged (the router's message is in ``tools/README.rst``), and
the second hold repair padded 834 narrow endpoints with 483 more
buffers (area 21,158 to 21,202 um2). It saves nothing, and the measure was
taken out again. The same call alone on run 35's global route gave the
same message.

Run 37, C2
----------

The builder's buffer list BUFx8, BUFx6f and BUFx4 in place of BUFx12, BUFx8
and BUFx4, on run 35's placement. The tree got 539 buffers (50 BUFx8, 272
BUFx6f, 217 BUFx4) instead of 351, and drew more:

================================================ ========== ==================
group                                               C1 tree   C2 tree workload
================================================ ========== ==================
clock trunk, H-tree and root buffers                  0.716              0.770
unit clock gates                                      0.125              0.159
clock buffers behind unit gates                       3.281              3.559
register clock gates                                  3.873              3.902
clock buffers behind register gates                   0.010              0.010
clock gates of the SRAMs                              0.038              0.038
register clock pins                                   6.563              6.563
registers: CNN sequencer                              0.070              0.070
registers: MAC array                                  2.693              2.690
registers: axis                                       0.040              0.040
registers: binning                                    0.191              0.191
registers: input, scheduler, constants                0.039              0.040
registers: line buffers and activation feed           0.128              0.128
registers: moment                                     0.191              0.194
registers: output                                     0.002              0.002
registers: post-processing and dense head             0.232              0.233
registers: ring                                       0.005              0.006
registers: weight store and feed                      0.149              0.149
weight-word and activation broadcast repeaters        0.191              0.203
logic: CNN sequencer                                  0.056              0.055
logic: MAC array                                      1.791              1.744
logic: axis                                           0.109              0.108
logic: binning                                        0.316              0.312
logic: input, scheduler, constants                    0.027              0.027
logic: line buffers and activation feed               0.250              0.252
logic: moment                                         0.384              0.379
logic: other                                          0.222              0.225
logic: output                                         0.001              0.001
logic: post-processing and dense head                 0.517              0.519
logic: ring                                           0.002              0.001
logic: weight store and feed                          0.072              0.070
tie and physical cells                                0.000              0.000
------------------------------------------------ ---------- ------------------
clock network (buffers and gates)                     8.043              8.439
standard cells                                       22.286             22.643
leakage RVT                                           0.008              0.008
leakage LVT                                           0.033              0.033
leakage SLVT                                          0.089              0.085
================================================ ========== ==================

Not kept.
