Runs 34 to 40: the low-power part's measures
=============================================

The measures of the plan (doc/spec.rst, Release 3.0), each judged with the
project's own power run (``scripts/power_run.sh``: ECO 2's workload run at
693 ps on the stage's netlist, power at TT by ``scripts/power_instances.tcl``,
grouped by ``scripts/power_breakdown.py``). A figure after the tree has its
wires estimated from the placement and is compared with others after the
tree; a routed figure uses the flow's extraction and is compared with
release 1.3's own routed run (26.81 mW, run 33, against sign-off's 26.65 mW).

Every run starts from the same synthesis and placement, made by ``make
lp-place`` in ``build/lp`` at four threads from ``25e904c``'s scripts (the
place stage did not change afterwards). The measures were tried in copies of
the repository's ``flow/`` and ``scripts/`` in scratch folders, with the
measure's settings, and the one kept was then built by ``make lp-gds`` in
``build/lp`` from the committed scripts, which gave the scratch layout's DEF
byte for byte (run 40, MD5 ``da06f2c9``). Runs 35 and 37 used versions of
``flow/cts_register_gates.tcl`` that are not in the history (noted below).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Measure
     - After the tree (mW)
     - Routed, own (mW)
     - Sign-off ``cell_power_mw``
     - Kept
   * - 34
     - F: release 2.0's stages and repair settings at 693 ps
     - 25.04
     - 25.08
     -
     - yes
   * - 35
     - F + C1, first version: leaf buffers out, gates moved to their
       registers after the tree
     - 22.29 (four gate sizes)
     - 22.42 (seven sizes)
     - 22.237 (run 38)
     - no
   * - 36
     - F + C1 + R1: ``repair_timing -recover_power 100`` at global route
     - no move made
     -
     -
     - no
   * - 37
     - C2: tree buffers BUFx8, BUFx6f, BUFx4, on run 39's C1
     - 23.25 (run 39: 22.82)
     -
     -
     - no
   * - 38
     - sign-off of run 35's routed layout
     -
     -
     - 22.237, SIGNOFF FAIL on port skew
     - no
   * - 39
     - C1 with gates moved before the tree, and the gates of port registers
       left as built
     - 22.82
     -
     - 22.526, SIGNOFF PASS
     - no
   * - 40
     - C1 with every gate where placement put it, and the gates of port
       registers left as built
     - 22.46
     - 22.45
     - 22.274, SIGNOFF PASS
     - yes

After the tree
--------------

================================================ ============= ============= ============= ============= =============
group                                              run 34 tree   run 35 tree   run 39 tree   run 40 tree   run 37 tree
================================================ ============= ============= ============= ============= =============
clock trunk, H-tree and root buffers                     0.713         0.716         0.774         0.713         0.929
unit clock gates                                         0.129         0.129         0.140         0.129         0.156
clock buffers behind unit gates                          3.263         3.291         3.707         3.334         3.918
register clock gates                                     1.369         3.868         3.794         3.822         3.802
clock buffers behind register gates                      5.402             -         0.182         0.195         0.210
clock gates of the SRAMs                                 0.038         0.038         0.038         0.038         0.039
register clock pins                                      6.547         6.563         6.548         6.564         6.560
registers: CNN sequencer                                 0.070         0.070         0.070         0.073         0.068
registers: MAC array                                     2.654         2.693         2.685         2.688         2.683
registers: axis                                          0.036         0.040         0.037         0.039         0.038
registers: binning                                       0.189         0.191         0.186         0.190         0.190
registers: input, scheduler, constants                   0.039         0.039         0.040         0.039         0.040
registers: line buffers and activation feed              0.129         0.128         0.128         0.128         0.128
registers: moment                                        0.190         0.191         0.193         0.193         0.191
registers: output                                        0.002         0.002         0.002         0.002         0.002
registers: post-processing and dense head                0.228         0.232         0.231         0.232         0.233
registers: ring                                          0.006         0.005         0.005         0.005         0.006
registers: weight store and feed                         0.150         0.149         0.149         0.149         0.150
weight-word and activation broadcast repeaters           0.208         0.192         0.227         0.210         0.228
logic: CNN sequencer                                     0.065         0.065         0.065         0.065         0.063
logic: MAC array                                         1.828         1.867         1.816         1.832         1.779
logic: axis                                              0.106         0.110         0.106         0.108         0.109
logic: binning                                           0.329         0.336         0.333         0.332         0.331
logic: input, scheduler, constants                       0.026         0.027         0.025         0.027         0.027
logic: line buffers and activation feed                  0.252         0.254         0.259         0.253         0.256
logic: moment                                            0.378         0.384         0.377         0.378         0.384
logic: other                                             0.080         0.083         0.083         0.082         0.093
logic: output                                            0.001         0.001         0.001         0.001         0.001
logic: post-processing and dense head                    0.522         0.527         0.530         0.539         0.545
logic: ring                                              0.001         0.002         0.001         0.002         0.002
logic: weight store and feed                             0.089         0.091         0.089         0.092         0.094
tie and physical cells                                   0.000         0.000         0.000         0.000         0.000
------------------------------------------------ ------------- ------------- ------------- ------------- -------------
clock network (buffers and gates)                       10.915         8.043         8.635         8.232         9.054
standard cells                                          25.040        22.286        22.823        22.455        23.254
leakage RVT                                              0.008         0.008         0.008         0.008         0.008
leakage LVT                                              0.035         0.033         0.030         0.033         0.033
leakage SLVT                                             0.078         0.089         0.085         0.087         0.083
================================================ ============= ============= ============= ============= =============

Routed
------

================================================ ============ =============== ===============
group                                              1.3 routed   run 34 routed   run 35 routed
================================================ ============ =============== ===============
clock trunk, H-tree and root buffers                    0.712           0.670           0.674
unit clock gates                                        0.138           0.118           0.119
clock buffers behind unit gates                         3.548           3.196           3.294
register clock gates                                    1.378           1.363           3.747
clock buffers behind register gates                     6.363           5.240               -
clock gates of the SRAMs                                0.037           0.037           0.037
register clock pins                                     6.630           6.597           6.601
registers: CNN sequencer                                0.068           0.075           0.075
registers: MAC array                                    2.731           2.673           2.691
registers: axis                                         0.034           0.037           0.038
registers: binning                                      0.185           0.188           0.189
registers: input, scheduler, constants                  0.040           0.039           0.039
registers: line buffers and activation feed             0.131           0.132           0.132
registers: moment                                       0.188           0.192           0.191
registers: output                                       0.002           0.002           0.002
registers: post-processing and dense head               0.217           0.226           0.225
registers: ring                                         0.006           0.006           0.005
registers: spares                                       0.009           0.011           0.010
registers: weight store and feed                        0.150           0.150           0.149
weight-word and activation broadcast repeaters          0.188           0.225           0.215
logic: CNN sequencer                                    0.094           0.072           0.076
logic: MAC array                                        2.043           1.913           1.975
logic: axis                                             0.114           0.112           0.112
logic: binning                                          0.323           0.335           0.335
logic: input, scheduler, constants                      0.043           0.032           0.032
logic: line buffers and activation feed                 0.283           0.274           0.279
logic: moment                                           0.391           0.394           0.397
logic: other                                            0.098           0.088           0.090
logic: output                                           0.002           0.002           0.002
logic: post-processing and dense head                   0.571           0.582           0.586
logic: ring                                             0.001           0.002           0.003
logic: weight store and feed                            0.096           0.095           0.101
tie and physical cells                                  0.000           0.000           0.000
------------------------------------------------ ------------ --------------- ---------------
clock network (buffers and gates)                      12.176          10.624           7.871
standard cells                                         26.814          25.078          22.423
leakage RVT                                             0.009           0.008           0.008
leakage LVT                                             0.033           0.035           0.030
leakage SLVT                                            0.120           0.112           0.117
================================================ ============ =============== ===============

Run 34, F
---------

Release 2.0's flow at 693 ps: synthesis of ECO 2's RTL (79,075 cells; 21.9%
LVT, 64.1% RVT, 13.9% SLVT at synthesis), release 1.0's die and pins, repair
aiming +15 ps after the tree and at global route, the ECO stage's threshold
swaps up to +15 ps (none needed). Routed in a scratch copy with
``direct_register_gates`` at 0: setup +25.4 ps and hold +10.1 ps in the
flow's own timing, 21,338 um2 of cells, 5,062 hold cells. Routed against
routed, it draws 1.74 mW less than release 1.3, most of it in the leaf buffers
behind the register gates (6.36 to 5.24 mW routed): the fresh tree hangs
fewer of them.

Run 35, C1 first version
------------------------

After the builder, every buffer behind a register gate was taken out, each
gate moved to the middle of its registers and took the smallest size whose
slow-corner slew stayed within 60 ps. With ICGx2 to ICGx5 only, the widest
gates kept 90.4 ps at SS, so ICGx5p33DC, ICGx6p67DC and ICGx8DC were added
(1,129 buffers out behind 1,183 gates). The tree-stage figure is of the
four-size version and the routed one of the seven-size version, so the two
are not of one layout. Routed: setup +22.3 ps, hold +9.5 ps (flow),
88,915 cells.

Run 38, sign-off of run 35
--------------------------

``cell_power_mw`` 22.237 mW, but the clocks check failed::

    fail port_skew/func/SS/clk: 0.038345 ns (at most 0.03465), u_cnn.u_array.g_row[7].g_column[4].u_lane.accumulator[8]$_DFFE_PP_/CLK at 0.2593, mean 0.2976; 1 of 161 port registers over

The register is the last of a scan chain, so ``scan_out`` makes it a port
register. Without its leaf buffer it came 38 ps before the mean of the 161
port registers, which the builder had balanced with their buffers. The
register clock-pin slew at TT reached 59.3 ps (limit 60) at
``spare_g16_flop_0``: the spare stage hangs a spare flop on the net in front
of the nearest register gate, and that net's wires still ran to where the
gates stood before they moved.

Run 39, gates moved before the tree
-----------------------------------

The gates that clock a port register (230 registers behind 30 gates) keep
their buffers and sizes, and the gates move to their registers before the
builder runs, so that it wires them where they stay. Sign-off passed (setup
+18.0 ps, hold +9.8 ps, port skew 31.9 ps against 34.65 ps, register clock
slew 52.6 ps at TT, 22.526 mW), but the builder's tree above the moved gates
grew: the buffers between unit gates and register gates drew 3.71 mW after
the tree, against 3.29 mW in run 35.

Run 40, gates where placement put them (kept)
----------------------------------------------

The same, with no gate moved. 1,104 buffers out behind 1,156 register gates,
and the sizes::

    cts: 230 port registers behind 30 gates, which keep their buffers
    cts: 1104 buffers taken out behind 1156 register gates
    cts: 539 register gates at ICGx2
    cts: 438 register gates at ICGx3
    cts: 108 register gates at ICGx4
    cts: 46 register gates at ICGx5
    cts: 18 register gates at ICGx5p33DC
    cts: 5 register gates at ICGx6p67DC
    cts: 2 register gates at ICGx8DC
    cts: worst register gate slew 60.0 ps at the slow corner

After the tree it draws 0.37 mW less than run 39. Routed (flow): setup
+22.5 ps, hold +9.9 ps, 21,160 um2 of cells, 89,074 cells, 5,681 hold cells
(run 34: 5,062) and 414 clock buffers (run 34: 1,518). Clock slew at TT on
the flow's extraction: 48.2 ps at register clock pins (``spare_g29_flop_0``),
47.0 ps at SRAM clock pins, and 74.0 ps at the clock input of the FM0 SRAM's
gate, which hangs on the centre buffer's net as in release 1.0's tree
(release 1.3: 60.0 ps there, run 34: 72.7 ps). Sign-off's limit of 60 ps is
on register clock pins.

Sign-off (signoff 1.6d, ``signoff/bzura_lp.toml`` at ``921138a``, with
``--record``): SIGNOFF PASS, 29 checks, ``cell_power_mw`` 22.274 mW
(``power_mw`` 39.963 mW less 17.690 mW of SRAM estimate), clock network
7.800 mW, leakage 1.571 mW; setup +22.3 ps at SS, hold +9.8 ps at FF, shift
mode +231.9 ps and +9.8 ps; port skew 31.7 ps against 34.65 ps
(``u_output.out_valid``, whose gate keeps its buffers as in release 1.3,
where the same check read 21.4 ps); register clock slew 48.3 ps at TT; drop
1.05% on VDD (7.36 mV) and 1.19% on VSS (8.31 mV); 89,062 placed cells,
13,502 um2, 61.9%; coverage 99.8% of lines and 99.7% of branches, mutants 28
of 30 and 15 of 20 of the control mutants, as release 1.3's.

Run 36, R1
----------

``repair_timing -recover_power 100 -setup_margin 15`` at global route, after
the repair, then hold repair again, on run 35's first version. The recovery
found no move that saved area without costing slack and took its trial
back, with WNS at 22.1 ps and the area unchanged (the router's message is in
``tools/README.rst``). The second hold repair then padded 834 narrow
endpoints with 483 more buffers (area 21,158 to 21,202 um2). It saves
nothing, and the measure was taken out again. The same call alone on run
35's global route gave the same result.

Run 37, C2
----------

The builder's buffer list BUFx8, BUFx6f and BUFx4 in place of BUFx12, BUFx8
and BUFx4, on run 39's version of C1. The tree above the register gates grew
and drew more (table above, 23.25 against 22.82 mW). A first try on run 35's
seven-size version gave 22.64 mW with 539 buffers in place of 351. Not kept.
