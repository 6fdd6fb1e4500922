Flow runs
=========

All runs are of the full block at the slow corner (SS, 0.63 V, 100 C), with
21 ps setup uncertainty and 5% derates. WNS and TNS are setup slack, and hold
is the worst hold slack (ideal clocks before the tree). Overflow is
global-route gcell edges over the adjusted capacity (none was over the real
tracks). Cells are standard cells after the stage. Standard-cell area counts
taps and no fillers. Utilization adds the 7,659 um2 of SRAM and divides by the
core area. Runs 2, 3 and 6 did not record their core. Runs 1 and 4 were made
on the RTL of the first integration, before the ring forwarding fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Standard-cell area (um2)
     - Utilization
   * - 1, first placement (``01_first_placement.rst``)
     - first integration
     - placement
     - -20.5
     - -164
     - -8.9
     - 13 edges (estimate)
     -
     - 69,768 synthesized
     - 12,000
     - 55.7%
   * - 2, placement of the complete RTL (``01_first_placement.rst``)
     - ``01ff2ab``
     - placement
     - -25.4
     - -623
     - -10.2
     - 13 edges (estimate)
     -
     - 77,844
     - 12,420
     -
   * - 3, RTL timing pass (``02_rtl_timing.rst``)
     - ``3f3bba9``
     - placement
     - -12.1
     - -139
     - -6.1
     -
     -
     - 80,731 synthesized
     - 13,166
     -
   * - 4, first route (``03_first_route.rst``)
     - first integration
     - final, extracted
     - +3.4
     - 0
     - +9.1
     - 20 edges
     - 9
     - 78,404
     -
     -
   * - 5, IMG gap of 0.54 um (``03_first_route.rst``)
     - not committed
     - detailed route, stopped
     -
     -
     -
     -
     - no access to 195 IMG pins
     -
     -
     -
   * - 6, IMG gap of twelve tracks (``03_first_route.rst``)
     - ``c0c58ac``
     - GDS, extracted
     - +8.2
     - 0
     - -4.0
     - 77 edges
     - 0
     - 88,367
     - 13,677
     -
   * - 7, ring port gate without keep attribute (``03_first_route.rst``)
     - ``10c8277``
     - GDS after the ECO stage, extracted
     - +19.1
     - 0
     - +6.0
     - 95 edges
     - 0
     - 88,172
     - 13,695
     - 56.8%
   * - 8, frozen design, sign-off pass (``05_signoff_pass.rst``)
     - ``b010ab1``
     - GDS after the ECO stage, extracted
     - +23.3 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 95 edges
     - 0
     - 88,172
     - 13,695
     - 56.8%
   * - 9, new outline, frozen netlist (``08_outline.rst``)
     - ``fb000f1``
     - GDS after the ECO stage, extracted
     - +12.0
     - 0
     - +9.5
     - 101 edges
     - 0
     - 88,006
     - 13,644
     - 61.9%
   * - 10, unit gates, first trial (``10_unit_gates.rst``)
     - branch before ``855b86c``
     - GDS after the ECO stage, extracted
     - +17.8
     - 0
     - +8.5
     - 106 edges
     - 0
     - 88,139
     - 13,673
     - 62.1%
   * - 11, unit gates merged, skew bound 30 ps (``10_unit_gates.rst``)
     - ``004ab41``
     - GDS after the ECO stage, extracted
     - +12.1
     - 0
     - +9.9
     -
     - 0
     -
     - 13,749
     - 62.3%
   * - 12, skew bound 60 ps, gate copies per quadrant (``10_unit_gates.rst``)
     - ``1deb711``
     - whole sign-off run, failed
     - +3.9 (sign-off)
     - 0
     - -0.8 (sign-off)
     - 146 edges
     - 0
     - 90,942
     - 13,823
     - 62.5%
   * - 13, gates at the middle of their loads, ECO hold margin 15 ps (``10_unit_gates.rst``)
     - not committed
     - GDS after the ECO stage, extracted
     - 0
     - 0
     - +15.2
     -
     - 0
     -
     - 14,028
     - 63.1%
   * - 14, ECO hold margin 5 ps (``10_unit_gates.rst``)
     - ``b5b1e92``
     - GDS after the ECO stage, sign-off slack and parasitics
     - +0.1
     - 0
     - +9.8
     - 210 edges
     - 0
     - 91,036
     - 13,898
     - 62.7%
   * - 15, release build from a fresh clone (``11_release.rst``)
     - ``1596c3b``, judged at ``79c3149``
     - whole sign-off run and release run
     - +9.5 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 210 edges
     - 0
     - 91,036
     - 13,898
     - 62.7%
   * - 16, ECO 1 on run 15's database (``12_eco1.rst``)
     - ``f0f9a2b``, judged at ``282cd50``
     - ECO stage routed and extracted, whole sign-off run
     - +9.5 (sign-off)
     - 0
     - +9.7 (sign-off)
     -
     - 0
     - 91,109
     - 13,906
     - 62.7%
   * - 17, release 1.1 build from a fresh clone (``13_release11.rst``)
     - ``dc1f4fb``
     - release 1.0 whole sign-off run, ECO 1 release run
     - +9.5 (sign-off)
     - 0
     - +9.7 (sign-off)
     -
     - 0
     - 91,109
     - 13,906
     - 62.7%

   * - 18, spare base on run 16's database (``14_spare.rst``)
     - ``4ff32c5``, recorded at ``e8b1722``
     - spare stage routed and extracted, whole sign-off run
     - +9.5 (sign-off)
     - 0
     - +9.7 (sign-off)
     -
     - 0
     - 91,739
     - 13,974
     - 62.9%

   * - 19, release 1.2 build from a fresh clone (``15_release12.rst``)
     - ``02de9d3``
     - release 1.0 and ECO 1 whole sign-off runs, spare base release run
     - +9.5 (sign-off)
     - 0
     - +9.7 (sign-off)
     -
     - 0
     - 91,739
     - 13,974
     - 62.9%

   * - 20, ECO 2 on run 18's database (``16_eco2.rst``)
     - ``fc46e73``, judged at ``6db4cb5``
     - ECO 2 stage routed and extracted, whole sign-off run
     - +9.5 (sign-off)
     - 0
     - +9.7 (sign-off)
     -
     - 0
     - 91,739
     - 13,974
     - 62.9%

   * - 21, release 1.3 build from a fresh clone (``17_release13.rst``)
     - ``84b1abe``
     - four whole sign-off runs, ECO 2's with ``--release``
     - +9.5 (sign-off)
     - 0
     - +9.7 (sign-off)
     -
     - 0
     - 91,739
     - 13,974
     - 62.9%

   * - 22, first run at 656 ps (``18_fast_plan.rst``)
     - working tree after ``064ec69``
     - fast grade to the spare stage, sign-off slack
     - +0.9 (+4.0 sign-off)
     - 0
     - +9.6 (+9.8 sign-off)
     - 0
     - 0
     - 92,034
     - 13,994
     - 63.0%

   * - 23, P1 and repair to +15 ps (``19_fast_closure.rst``)
     - ``02fd48a``
     - spare stage
     - +17.6
     - 0
     - +10.0
     - 0
     - 0
     - 92,598
     - 14,049
     - 63.15% (over)

   * - 24, threshold swaps to +15 ps after the tree and at global route
     - working tree
     - spare stage
     - +1.0
     - 0
     - +8.4
     - 0
     - 0
     - 92,103
     - 13,994
     - 63.0%

   * - 25, as run 24 to +30 ps
     - working tree
     - final stage
     - -7.5
     - -7.5
     - +8.7
     - 0
     - 0
     -
     -
     -

   * - 26, threshold swaps to +15 ps in the ECO stage
     - working tree
     - spare stage
     - +5.3
     - 0
     - +9.4
     - 0
     - 0
     -
     - 13,994
     - 63.0%

   * - 27, repair to +15 ps after the tree and at global route
     - working tree
     - spare stage
     - +10.6
     - 0
     - +9.6
     - 0
     - 0
     - 91,995
     - 13,990
     - 63.0%

   * - 28, run 27 with ECO-stage swaps: the grade
     - ``5e55557``
     - spare stage, whole sign-off run
     - +17.5 (+21.0 sign-off)
     - 0
     - +9.6 (+9.4 sign-off)
     - 0
     - 0
     - 91,995
     - 13,990
     - 63.0%

   * - 29, ECO 2's frozen item retried with sign-off 1.6d
     - ``e1e4a70``
     - ``--only frozen`` on run 20's layout
     -
     -
     -
     -
     -
     -
     -
     -

   * - 30, release 2.0 build from a fresh clone (``20_release20.rst``)
     - ``c21b64c``
     - five whole sign-off runs, the grade's with ``--release``
     - +21.0 (sign-off)
     - 0
     - +9.4 (sign-off)
     -
     - 0
     - 91,995
     - 13,990
     - 63.0%

   * - 31, release 2.1 sign-off in the working tree (``21_release21.rst``)
     - ``ba64682``
     - whole sign-off runs of release 2.0's layout with the grade's bench
     - +21.0 (sign-off)
     - 0
     - +9.4 (sign-off)
     -
     - 0
     - 91,995
     - 13,990
     - 63.0%

   * - 32, release 2.1 build from a fresh clone (``21_release21.rst``)
     - ``7fd5182``
     - five whole sign-off runs, the grade's with ``--release`` (repeated
       after a full disk)
     - +21.0 (sign-off)
     - 0
     - +9.4 (sign-off)
     -
     - 0
     - 91,995
     - 13,990
     - 63.0%

   * - 33, release 1.3's power by group (``22_lp_baseline.rst``)
     - ``42863a6``
     - own power runs on release 1.3's layout; sign-off's table grouped
     - +9.5 (sign-off)
     - 0
     - +9.7 (sign-off)
     -
     - 0
     - 91,739
     - 13,869
     - 62.9%

   * - 34, low-power part, F: release 2.0's flow at 693 ps
       (``23_lp_closure.rst``)
     - ``25e904c``
     - spare stage (scratch copy)
     - +25.4
     - 0
     - +10.1
     - 0
     -
     - 89,529
     -
     - 62%

   * - 35, F with C1's first version (gates moved after the tree)
     - working tree before ``25e904c``
     - spare stage
     - +22.3
     - 0
     - +9.5
     - 0
     -
     - 88,915
     -
     - 61.9%

   * - 36, run 35 with R1 (power recovery at global route)
     - working tree before ``25e904c``
     - spare stage
     - +22.3
     - 0
     - +9.5
     - 0
     -
     -
     -
     -

   * - 37, C2 (smaller tree buffers) on run 39's C1
     - ``25e904c``
     - tree (scratch copy)
     - 0 at the margin
     - 0
     - +10.0
     -
     -
     -
     -
     -

   * - 38, sign-off of run 35
     - working tree before ``25e904c``
     - whole sign-off run (SIGNOFF FAIL, port skew)
     - +26.9 (sign-off)
     - 0
     - +9.6 (sign-off)
     -
     - 0
     - 88,915
     - 13,508
     - 61.9%

   * - 39, C1 with gates moved before the tree, port gates as built
     - ``25e904c``
     - whole sign-off run (SIGNOFF PASS)
     - +18.0 (sign-off)
     - 0
     - +9.8 (sign-off)
     -
     - 0
     - 89,487
     - 13,535
     - 62.0%

   * - 40, C1 with gates in place, port gates as built: the part
     - ``921138a``
     - whole sign-off run (SIGNOFF PASS)
     - +22.3 (sign-off)
     - 0
     - +9.8 (sign-off)
     -
     - 0
     - 89,062
     - 13,502
     - 61.9%

   * - 41, release 3.0 build from a fresh clone (``24_release30.rst``)
     - ``d1b53ce``
     - six whole sign-off runs, the part's with ``--release``
     - +22.3 (sign-off)
     - 0
     - +9.8 (sign-off)
     -
     - 0
     - 89,062
     - 13,502
     - 61.9%

   * - 42, the north-south outline's plan (``25_ns_closure.rst``)
     - ``a3759be``
     - whole sign-off run (SIGNOFF FAIL, port skew)
     - +26.7 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 
     - 0
     - 
     - 13,606
     - 

   * - 43, CW at the band's east edge
     - working tree after ``a3759be``
     - spare stage (scratch build folder)
     - +19.4
     - 0
     - +10.0
     - 
     - 
     - 
     - 
     - 

   * - 44, input port gates one level higher
     - working tree
     - spare stage (scratch build folder)
     - +19.8
     - 0
     - +10.0
     - 
     - 
     - 
     - 
     - 

   * - 45, 44 and late port registers one level higher
     - working tree
     - spare stage (scratch build folder)
     - +19.8
     - 0
     - +10.1
     - 
     - 
     - 
     - 
     - 

   * - 46, 45 without the quadrant copy
     - working tree
     - spare stage (scratch build folder)
     - +16.9
     - 0
     - +9.7
     - 
     - 
     - 
     - 
     - 

   * - 47, 46 and larger leaves for gate inputs: release 4.0's layout
     - ``2b80fa6``
     - spare stage, GDS
     - +22.8
     - 0
     - +10.2
     - 14
     - 0
     - 90,062
     - 13,664
     - 62.3%

   * - 48, sign-off of run 47
     - ``2b80fa6``
     - stopped: the layout was rebuilt under it
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 

   * - 49, 47 and scan order by register gate
     - ``ee4c507``
     - spare stage, GDS
     - +22.0
     - 0
     - +10.0
     - 15
     - 0
     - 87,706
     - 
     - 

   * - 50, sign-off of run 49
     - ``ee4c507``
     - whole sign-off run, stopped after clocks failed (a spare flop's clock slew)
     - 
     - 
     - 
     - 
     - 
     - 87,706
     - 
     - 

   * - 51, sign-off of run 47's layout rebuilt, ``--record``
     - ``1e25577``
     - whole sign-off run (SIGNOFF PASS)
     - +27.7 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 14
     - 0
     - 90,062
     - 13,664
     - 62.3%

   * - 53, release 4.1's first layout: the mended RTL, pins by the pin placer
     - ``969cb1a``
     - spare stage, GDS
     - +20.0 (flow gate)
     - 0
     - +9.5 (flow gate)
     - 
     - 0
     - 
     - 
     - 61.6%

   * - 54, 53 with release 4.0's pins copied
     - ``fb036be``
     - spare stage, GDS
     - +22.1 (flow)
     - 0
     - +6.5 (flow)
     - 
     - 0
     - 
     - 
     - 

   * - 55, sign-off of run 54 (``--only logic,layout,decks,timing``)
     - ``fb036be``
     - FAIL on ``frozen`` alone (a start without cells), 21 checks pass
     - +25.5 (sign-off)
     - 0
     - +9.8 (sign-off)
     - 
     - 0
     - 
     - 13,454
     - 

   * - 56, 54 with the weight store's enables loaded by either reset
     - ``a4944ce``
     - spare stage, GDS
     - +22.9 (flow gate)
     - 0
     - +8.9 (flow gate)
     - 34
     - 0
     - 
     - 
     - 61.7%

   * - 57, sign-off of run 56
     - ``a4944ce``
     - whole sign-off run, FAIL on ``clocks`` (65 register clock pins over 60 ps)
     - +28.3 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 34
     - 0
     - 
     - 13,457
     - 

   * - 58, 56 with late leaves moved up whole
     - ``334151e``
     - spare stage, GDS
     - +35.1 (flow)
     - 0
     - +7.6 (flow)
     - 34
     - 0
     - 
     - 
     - 

   * - 59, sign-off of run 58, ``--record``
     - ``334151e``
     - stopped after ``clocks`` failed (a spare flop at 60.4 ps)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 

   * - 60, 58 with spare flops on leaf nets: release 4.1's layout
     - ``c903251``
     - spare stage, GDS
     - 
     - 
     - 
     - 34
     - 0
     - 88,488
     - 
     - 

   * - 61, sign-off of run 60, ``--record``
     - ``c903251``
     - whole sign-off run (SIGNOFF PASS)
     - +39.4 (sign-off)
     - 0
     - +9.8 (sign-off)
     - 34
     - 0
     - 88,488
     - 13,507
     - 

   * - 62, release build of ``0835b3e``: ``make signoff``
     - ``0835b3e``
     - SIGNOFF PASS under the release bars, 30 checks
     - +39.4 (sign-off)
     - 0
     - +9.8 (sign-off)
     - 34
     - 0
     - 88,488
     - 13,507
     - 61.9%

   * - 63, sign-off's ``--only frozen`` on release 1.3's layout rebuilt at ``a3c6182``
     - ``a3c6182``
     - SIGNOFF PARTIAL, ``frozen`` open on ``layer/M1`` alone (38 ``VIA12``)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 

   * - 64, release 4.2's layout: ``make ns-gds`` on ``846ea8a``
     - ``846ea8a``
     - spare stage, GDS
     - 
     - 
     - 
     - 8
     - 0
     - 89,849
     - 
     - 

   * - 65, sign-off of run 64, ``--record``
     - ``846ea8a``
     - whole sign-off run (SIGNOFF PASS, 29 checks)
     - +28.0 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 8
     - 0
     - 89,849
     - 13,576
     - 62.1%

   * - 66, own checks, views and tables of run 64
     - ``d4ac7c5``
     - own checks pass after the proof's preparation was mended; views read back
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 

   * - 67, release build of ``3ccc244``: ``make signoff``
     - ``3ccc244``
     - SIGNOFF PASS under the release bars, 30 checks
     - +28.0 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 8
     - 0
     - 89,849
     - 13,576
     - 62.1%

   * - 68, CI on a clean clone of ``3ccc244``
     - ``3ccc244``
     - ``make ci`` passed, 6 min 44 s, same DEF
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 

   * - 69, ``make ns-netlist-replay`` on run 64's netlist
     - ``d61fd97``
     - 90 of 90 random starts pass (release 4.1's netlist: 5 of 24 ``lateclock`` fail)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 

   * - 71, sign-off's ``--only frozen`` on release 1.3's layout rebuilt at ``a3c6182``, again
     - ``a3c6182``
     - SIGNOFF PARTIAL, ``frozen`` open on ``layer/M1`` alone (38 ``VIA12``), signoff 1.6d
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 

   * - 70, CI on a clean clone of ``f2f8204``
     - ``f2f8204``
     - ``make ci`` passed, 12 min 21 s, same DEF, with the replay on the netlist
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 

The power ratios of the frozen design are in ``06_power_ratio.rst``, the
hand-off views and their read-back in ``07_views.rst``, the outline change
in ``08_outline.rst``, the two-level clock plan with its power ratios in
``10_unit_gates.rst``, release 1.0 in ``11_release.rst``, ECO 1 in
``12_eco1.rst``, release 1.1 in ``13_release11.rst``, and the spare base of
release 1.2 with its trial fix in ``14_spare.rst``, release 1.2 in
``15_release12.rst``, ECO 2 in ``16_eco2.rst``, release 1.3 in ``17_release13.rst``, the fast
grade's first run and plan in ``18_fast_plan.rst``, its closure in
``19_fast_closure.rst``, release 2.0 in ``20_release20.rst`` and release
2.1 in ``21_release21.rst``, the low-power part's baseline in
``22_lp_baseline.rst``, its measures in ``23_lp_closure.rst``, release
3.0 in ``24_release30.rst``, the north-south outline's plan, measures and
closure in ``25_ns_closure.rst``, release 4.0 in ``26_release40.rst``, the
reset mend with release 4.1's layout in ``27_reset_mend.rst``, release
4.1 in ``28_release41.rst``, and the configuration reset at power-up with
release 4.2 in ``29_late_clock.rst``. Run 29
still counted 38 ``VIA12`` landings under ECO 2's ``layer/M1``, so that
pending row stays, and so did runs 63 and 71.
