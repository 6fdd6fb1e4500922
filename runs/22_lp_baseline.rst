Run 33: release 1.3's power by group, the baseline of release 3.0
=================================================================

Release 1.3's workload power at 693 ps, broken down by group for the plan of
release 3.0 (doc/spec.rst, Release 3.0). Made from the working build of
release 1.3 (``build/eco2``, the netlist and DEF of release 1.3's release
build, ``e6d5aa26``/``53666d23``) at commit ``42863a6`` plus the scripts of
this run.

How it was made
---------------

- Sign-off's own table, ``power/instances.tsv`` of the working build's full
  sign-off run of ``signoff/bzura_eco2.toml`` (signoff 1.6d: power at TT on
  sign-off's TT parasitics, on ECO 2's patched bench, test=workload, from the
  traffic start; its figures are release 1.3's). Its standard-cell total is 26.653 mW (``power_mw`` 44.333 minus
  ``macro_power_mw`` 17.680) and its clock network 12.049 mW
  (``clock_power_mw``).
- The project's own power run (``scripts/power_run.sh``) on the same
  netlist: ECO 2's patched bench and cases (``tests/cases/eco2``) simulated
  on the routed netlist at 693 ps (``scripts/activity.sh`` of ECO 2's copy,
  window from the workload's first constituent word, 14,915 ns), then
  ``scripts/power_instances.tcl`` at TT on the flow's extracted parasitics
  (``eco_slow.spef``). The same run, with every register pin but the clock
  held still, gives the registers' clock-pin power alone.
- ``scripts/power_breakdown.py`` groups both tables. The clock network is
  walked from ``clk`` and ``ring_clk``: buffers above every gate (the trunk,
  the H-tree taps and the builder's root buffers), unit gates (gates with
  other gates or more than 32 registers below them), buffers between unit gates and register gates,
  register gates, buffers behind register gates (the leaf buffers), and the
  SRAM gates. Registers and logic count by unit, logic to the unit of the
  nearest register or SRAM that it drives. The broadcast repeaters are the
  buffers and inverters outside the lanes whose tree reaches two lanes or
  more. The split of sign-off's register power into clock pins and the rest
  uses the own run's clock-pin table on the same netlist (an estimate; sign-off
  gives no such split).

The workload, empty and one-jet runs
------------------------------------

Standard cells only (mW, TT). The SRAMs, 17.680 mW in sign-off's estimate, are
left out; their leakage in the kit's tables is 1.418 mW.

================================================ ============== ================== =============== ================
group                                              1.3 sign-off   1.3 own workload   1.3 own empty   1.3 own onejet
================================================ ============== ================== =============== ================
clock trunk, H-tree and root buffers                      0.709              0.712           0.712            0.712
unit clock gates                                          0.139              0.138           0.013            0.047
clock buffers behind unit gates                           3.510              3.548           0.004            0.890
register clock gates                                      1.367              1.378           0.031            0.396
clock buffers behind register gates                       6.287              6.363           0.007            1.596
clock gates of the SRAMs                                  0.037              0.037           0.008            0.015
register clock pins                                       6.630              6.630           0.057            1.710
registers: CNN sequencer                                  0.067              0.068           0.001            0.019
registers: MAC array                                      2.719              2.731           0.019            0.725
registers: axis                                           0.033              0.034           0.005            0.012
registers: binning                                        0.183              0.185           0.004            0.051
registers: input, scheduler, constants                    0.039              0.040           0.007            0.021
registers: line buffers and activation feed               0.129              0.131           0.001            0.034
registers: moment                                         0.185              0.188           0.005            0.050
registers: output                                         0.002              0.002           0.001            0.001
registers: post-processing and dense head                 0.216              0.217           0.006            0.059
registers: ring                                           0.005              0.006           0.006            0.006
registers: spares                                         0.009              0.009           0.000            0.003
registers: weight store and feed                          0.151              0.150           0.001            0.041
weight-word and activation broadcast repeaters            0.182              0.188           0.002            0.048
logic: CNN sequencer                                      0.092              0.094           0.001            0.024
logic: MAC array                                          2.004              2.043           0.070            0.558
logic: axis                                               0.113              0.114           0.018            0.039
logic: binning                                            0.320              0.323           0.010            0.087
logic: input, scheduler, constants                        0.042              0.043           0.000            0.016
logic: line buffers and activation feed                   0.281              0.283           0.013            0.080
logic: moment                                             0.386              0.391           0.016            0.104
logic: other                                              0.097              0.098           0.002            0.026
logic: output                                             0.002              0.002           0.000            0.001
logic: post-processing and dense head                     0.596              0.571           0.026            0.160
logic: ring                                               0.001              0.001           0.000            0.000
logic: weight store and feed                              0.120              0.096           0.001            0.025
tie and physical cells                                    0.000              0.000           0.000            0.000
------------------------------------------------ -------------- ------------------ --------------- ----------------
clock network (buffers and gates)                        12.049             12.176           0.775            3.656
standard cells                                           26.653             26.814           1.046            7.558
leakage RVT                                               0.009              0.009           0.010            0.009
leakage LVT                                               0.033              0.033           0.043            0.035
leakage SLVT                                              0.121              0.120           0.155            0.124
================================================ ============== ================== =============== ================

What the table says
-------------------

- Own against sign-off on the same netlist: 26.814 against 26.653 mW
  (+0.6%), the clock network 12.176 against 12.049 mW (+1.1%). No group
  differs by more than 0.03 mW. The own run's figures before routing can be
  read against sign-off's with this offset, which was measured on this
  netlist only. Before routing the wires are estimated from the placement,
  so a figure after the tree is compared with another after the tree, and a
  routed one with release 1.3's routed figure (run 39 gives both on one
  layout).
- The clock network is 45% of the standard-cell power, and the registers'
  clock pins another 25%: the clock reaches 6.6 mW of register clock pins
  through 12.0 mW of buffers and gates.
- The largest single group is the leaf buffers: 1,362 buffers behind the
  1,185 register gates draw 6.29 mW (3.20 internal, 3.08 switching). Almost
  every register gate drives one leaf buffer (most are BUFx12), which then
  drives the gate's registers alone; the gate's own output sees one buffer
  input.
- The buffers between the 13 unit gates and the register gates draw
  3.51 mW, the trunk and the H-tree 0.71 mW (this part runs in the empty run
  too). A unit gate is one with other gates or more than 32 registers below
  it, the rule of the flow's tree stage.
- Registers' data and logic by unit: the MAC array leads with 2.72 mW of
  register data power and 2.00 mW of logic (with the enables of its clock
  gates; each gate takes the unit of most of its registers). Its lane
  product, activation and weight registers draw 1.02 to 1.06 uW of clock-pin
  power each (RVT x1 product registers: 1.03 uW on average), against 1.17 uW
  for a RVT register of the sequencer that is clocked in every cycle, so
  they are clocked in about 88% of the workload's cycles. The architecture's
  step counts give the array 176 of a jet's 216 cycles (81%). The other
  seven points, about 14 cycles a jet, are clocked without a MAC step.
  Stopping the lanes' clocks in them would save an estimated 0.4 to 0.6 mW
  (7% of the lanes' 5.2 mW of clock-pin power and their share of gates and
  leaf buffers, not run).
- The weight-word and activation broadcast repeaters draw 0.18 mW, and the
  sources' switching 0.06 mW: placement that shortens those nets can save
  little.
- Leakage of the standard cells at TT is 0.163 mW in all (SLVT 0.121, LVT
  0.033, RVT 0.009): threshold swaps save at most that in leakage. The
  registers' clock-pin energy differs by threshold at the same slew (the
  kit's TT tables: about +4% for LVT and +17% for SLVT over RVT), which is the
  larger effect of a swap.
- The empty run draws 1.046 mW (0.775 mW of it clock network, mostly trunk
  and H-tree), the one-jet run 7.558 mW: 3.9% and 28.2% of full load.
- The logic that drives no register or SRAM (0.10 mW, "other") feeds the
  output ports.

Files: ``build/lp/power/r13/`` (own runs), ``build/lp/power/r13_signoff.txt``
(sign-off's table grouped); the tables above by ``scripts/power_compare.py``.
