Runs
====

One row for each run that decided something. Timing is at the slow corner (setup) and the fast
corner (hold) with 5% OCV and the specification's uncertainty. Before the clock tree, clocks are
ideal, so hold figures are a guide to the repair to come and not a result. The DRC column holds the
router's own count; the kit's deck is run by ``signoff``. The last columns hold the main size figure of the
stage.

.. list-table::
   :header-rows: 1

   * - run
     - LANES
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth-8
     - 8
     - synthesis
     -
     -
     -
     -
     -
     - 718,030
     - 01-first-synthesis.rst
   * - synth-6
     - 6
     - synthesis
     -
     -
     -
     -
     -
     - 595,452
     - 01-first-synthesis.rst
   * - place-8-plan
     - 8
     - placement, line-memory macros as in the plan
     - -0.81
     - not kept
     - not kept
     -
     -
     - not kept
     - 02-placement.rst
   * - place-8-swap
     - 8
     - placement, north macros swapped, placement not timing-driven
     - -0.46
     - not kept
     - not kept
     -
     -
     - not kept
     - 02-placement.rst
   * - place-8-timing
     - 8
     - placement, timing-driven
     - 0.00
     - 0.00
     - -0.73 (ideal clocks)
     -
     -
     - 806,000 at floorplan
     - 02-placement.rst
   * - place-6
     - 6
     - placement, timing-driven, window-miss flag registered
     - 0.00
     - 0.00
     - -0.73 (ideal clocks)
     -
     -
     - 702,443 after placement
     - 02-placement.rst
   * - cts-6
     - 6
     - scan chains and clock tree, gates cloned per 150 um square
     - 0.00
     - 0.00
     - +0.07
     -
     -
     - 727 hold buffers
     - 03-clock-tree-and-global-route.rst
   * - grt-6
     - 6
     - global route, repair on routed lengths
     - 0.00
     - 0.00
     - +0.01
     - 0
     -
     - wirelength 3,606,724 um
     - 03-clock-tree-and-global-route.rst
   * - route-6
     - 6
     - detailed route, antennas, fill, GDS
     - 0.00 (no parasitics read, see 06)
     - 0.00
     - -0.41 (no parasitics read)
     -
     - 0 (router)
     - wirelength 2,810,813 um
     - 04-detailed-route.rst
   * - signoff-6
     - 6
     - sign-off groups on route-6
     - -1.326 (max RC)
     - -12.71
     - -0.016
     -
     - not finished
     - 850,331 (signoff placement)
     - 05-first-signoff.rst
   * - cts-7
     - 6
     - clock tree with ``sg13g2_buf_4`` delay buffers, sign-off RC corners
     - 0.00
     - 0.00
     - +0.05
     -
     -
     - 1,046 hold buffers
     - 06-signoff-parasitics-and-eco.rst
   * - grt-7
     - 6
     - global route, repair with margins at max RC
     - +0.12
     - 0.00
     - +0.01
     - 0
     -
     - wirelength 3,558,261 um
     - 06-signoff-parasitics-and-eco.rst
   * - route-7
     - 6
     - detailed route, extracted at sign-off's corners
     - -0.79
     - -2.50
     - -0.01
     -
     - 0 (router)
     - 1,469,582
     - 06-signoff-parasitics-and-eco.rst
   * - eco-7a
     - 6
     - ECO repairs, every net routed again from a new global route
     - -1.456 (sign-off)
     - -5.46
     - met
     - 0
     - 0 (router), kit deck clean
     - 1,470,722
     - 06-signoff-parasitics-and-eco.rst
   * - eco-7b
     - 6
     - ECO repairs, every net routed again along the kept global routes; whole sign-off run
     - -0.014 (sign-off)
     - -0.014
     - met
     - 0
     - 0 (router), kit deck clean
     - 1,470,297
     - 06-signoff-parasitics-and-eco.rst
   * - place-9a
     - 6
     - placement, ``u_line_memory_2`` in the short arm's south-west corner, read registers at the pins
     - +0.09 (ideal clocks)
     - 0.00
     - -0.72 (ideal clocks)
     - 
     - 
     - 1,383,854
     - 07-floorplan-and-closure.rst
   * - cts-9a
     - 6
     - clock tree as run 7
     - 0.00
     - 0.00
     - +0.07
     - 
     - 
     - clk spread 0.776 ns at slow, 848 hold buffers
     - 07-floorplan-and-closure.rst
   * - grt-9a
     - 6
     - global route, repair with margins at max RC
     - 0.00 (-0.23 before repair)
     - 0.00
     - +0.08
     - 0
     - 
     - wirelength 3,414,124 um
     - 07-floorplan-and-closure.rst
   * - route-9a
     - 6
     - detailed route, extracted at sign-off's corners
     - +0.19 (flow)
     - 0.00
     - -0.06
     - 
     - 0 (router)
     - 1,464,522
     - 07-floorplan-and-closure.rst
   * - eco-9a
     - 6
     - ECO with the route stage's diodes in place
     - -3.15 (ECO check)
     - -50.51
     - +0.06
     - 
     - 0 (router)
     - 1,465,371
     - 07-floorplan-and-closure.rst
   * - place-9b
     - 6
     - as place-9a, tie cells shared
     - +0.11 (ideal clocks)
     - 0.00
     - -0.72 (ideal clocks)
     - 
     - 
     - 1,343,030; 855 tie cells
     - 07-floorplan-and-closure.rst
   * - cts-9b
     - 6
     - clock tree, balance from measured arrivals
     - 0.00
     - 0.00
     - +0.07
     - 
     - 
     - clk spread 0.282 ns at slow, 590 hold buffers
     - 07-floorplan-and-closure.rst
   * - grt-9b
     - 6
     - global route, repair with margins at max RC
     - 0.00 (-0.47 before repair)
     - 0.00
     - +0.08
     - 0
     - 
     - wirelength 3,342,564 um
     - 07-floorplan-and-closure.rst
   * - route-9b
     - 6
     - detailed route, extracted at sign-off's corners
     - +0.28 (flow)
     - 0.00
     - -0.05
     - 
     - 0 (router)
     - 1,403,244
     - 07-floorplan-and-closure.rst
   * - eco-9b
     - 6
     - ECO with the diodes left aside, ECO check; whole sign-off run (open: clock pin slew at typical)
     - +0.013 (sign-off)
     - 0.00
     - +0.053 (sign-off)
     - 0
     - 0 (router), kit deck clean
     - 1,403,807
     - 07-floorplan-and-closure.rst
   * - grt-10
     - 6
     - global route from a clean checkout of ``7c2f02e`` (balance buffers by spread)
     - 0.00 (-0.46 before repair)
     - 0.00
     - +0.08
     - 0
     -
     - wirelength 3,342,585 um
     - 08-clean-rebuild-and-release.rst
   * - route-10
     - 6
     - detailed route, extracted at sign-off's corners
     - +0.31 (flow)
     - 0.00
     - -0.04
     -
     - 0 (router)
     - 1,404,075
     - 08-clean-rebuild-and-release.rst
   * - eco-10a
     - 6
     - ECO and ECO check; the check stopped the flow (one endpoint behind an ECO ``sg13g2_buf_1``)
     - -0.003 (flow)
     - -0.003
     - +0.06
     - 0
     - 0 (router)
     -
     - 08-clean-rebuild-and-release.rst
   * - eco-10b
     - 6
     - ECO without the weakest wire buffers, ECO check, GDS; whole sign-off run
     - +0.198 (sign-off)
     - 0.00
     - +0.057 (sign-off)
     - 0
     - 0 (router), kit deck clean
     - 1,404,529
     - 08-clean-rebuild-and-release.rst
   * - release-1.0
     - 6
     - ``signoff run --release`` on run 10b's GDS: SIGNOFF PASS
     - +0.198 (sign-off)
     - 0.00
     - +0.057 (sign-off)
     - 0
     - 0 (router), kit deck clean
     - 1,404,529
     - 08-clean-rebuild-and-release.rst
   * - eco1-d
     - 6
     - ECO 1: cones, placement, clearance; detailed route of the ECO's nets with 1.0's wires kept, stopped
     -
     -
     -
     -
     - 16,986 (router, 3rd pass)
     -
     - 09-eco1-lost-firings.rst
   * - eco1-f
     - 6
     - ECO 1: detailed route of the ECO's nets around held special wires, stopped
     -
     -
     -
     -
     - 181 to 185 (router, 14 to 20 passes)
     -
     - 09-eco1-lost-firings.rst
   * - eco1-i
     - 6
     - ECO 1: every net routed again along kept global routes; ECO check, GDS; whole sign-off run
     - +0.224 (ECO check)
     - 0.00
     - +0.049 (ECO check)
     - 0
     - 0 (router)
     - 1,406,162 (design area)
     - 09-eco1-lost-firings.rst
   * - eco1-j
     - 6
     - ECO 1 with a clock buffer below each new gate copy; ECO check, GDS; whole sign-off run
     - +0.230 (ECO check)
     - 0.00
     - +0.049 (ECO check)
     - 0
     - 0 (router)
     - 1,406,207 (design area)
     - 09-eco1-lost-firings.rst
   * - eco1-k
     - 6
     - ECO 1 with gate copies and buffers among their registers; every net routed again, stopped in the antenna round
     -
     -
     -
     -
     - 0 (router, first route)
     -
     - 09-eco1-lost-firings.rst
   * - eco1-l
     - 6
     - trial on 6 threads: only the nets whose pins changed lose their wires; detailed route only
     -
     -
     -
     -
     - 0 (router)
     -
     - 09-eco1-lost-firings.rst
   * - eco1-m
     - 6
     - ECO 1 as eco1-k, with the route of eco1-l (scripts of 1434672); ECO check, GDS; release run
     - +0.200 (ECO check)
     - 0.00
     - +0.051 (ECO check)
     - 0
     - 0 (router)
     - 1,406,109 (design area)
     - 09-eco1-lost-firings.rst
   * - 11
     - 6
     - ``make signoff`` from a clean checkout: release 1.0 and ECO 1 rebuilt and signed off, own checks on both
     - +0.200 (ECO check)
     - 0.00
     - +0.051 (ECO check)
     - 0
     - 0 (router)
     - as eco1-m
     - 09-eco1-lost-firings.rst
   * - s133-a
     - 6
     - global route
     - -0.956
     - -5.99 (first), after repair -2.0
     - +0.07
     - 0
     -
     - 1,343,862 (placed)
     - 10-speed-grade-133.rst
   * - s133-b
     - 6
     - clock tree (stopped: read slack 0.134 ns on u_line_memory_0)
     -
     -
     -
     -
     -
     -
     - 10-speed-grade-133.rst
   * - s133-c
     - 6
     - global route
     - -0.127
     - -0.52
     - +0.08
     - 0
     -
     -
     - 10-speed-grade-133.rst
   * - s133-d
     - 6
     - clock tree (stopped: lane 2 -0.79 ns)
     - -0.79
     - -2.18
     - +0.08
     -
     -
     -
     - 10-speed-grade-133.rst
   * - s133-e
     - 6
     - global route
     - +0.160
     - 0.00
     - +0.041
     - 0
     -
     -
     - 10-speed-grade-133.rst
   * - signoff-s133-e
     - 6
     - sign-off of s133-e: SIGNOFF PASS sabf_133, 31 passed
     - +0.353
     - 0.00
     - +0.052
     - 0
     - 0 (deck, extra rules included)
     - 723,550 (cells)
     - 10-speed-grade-133.rst
   * - release-s133-e
     - 6
     - release run of s133-e: SIGNOFF PASS sabf_133, 32 passed
     - +0.353
     - 0.00
     - +0.052
     - 0
     - 0 (deck, main rules)
     - as s133-e
     - 10-speed-grade-133.rst
   * - eco2-a
     - 6
     - clock tree, stopped (``scan_mode`` timed through the clear arcs)
     - -1.06
     - -42.31
     - +0.07
     -
     -
     -
     - 11-eco2-stop-and-reset.rst
   * - eco2-b
     - 6
     - clock tree, stopped (reset synchronizer clocked ahead of the tree)
     - 0.00
     - 0.00
     - -2.08
     -
     -
     -
     - 11-eco2-stop-and-reset.rst
   * - eco2-c
     - 6
     - ECO check of release 1.3
     - +0.284
     - 0.00
     - +0.063
     - 0
     - 0
     -
     - 11-eco2-stop-and-reset.rst
   * - s133-eco2-c
     - 6
     - ECO check of release 1.4
     - +0.444
     - 0.00
     - +0.050
     - 0
     - 0
     -
     - 11-eco2-stop-and-reset.rst
   * - signoff-eco2-c
     - 6
     - sign-off of eco2-c: SIGNOFF PASS sabf_eco2, 31 passed
     - +0.284
     - 0.00
     - +0.063
     - 0
     - 0 (deck, 862 rules)
     - 736,064 (cells)
     - 11-eco2-stop-and-reset.rst
   * - signoff-s133-eco2-c
     - 6
     - sign-off of s133-eco2-c: SIGNOFF PASS sabf_133_eco2, 31 passed
     - +0.444
     - 0.00
     - +0.055
     - 0
     - 0 (deck, 862 rules)
     - 744,746 (cells)
     - 11-eco2-stop-and-reset.rst
   * - release-eco2-c
     - 6
     - release run of eco2-c: SIGNOFF PASS sabf_eco2, 32 passed
     - +0.284
     - 0.00
     - +0.063
     - 0
     - 0 (deck, main rules)
     - as eco2-c
     - 11-eco2-stop-and-reset.rst
   * - release-s133-eco2-c
     - 6
     - release run of s133-eco2-c: SIGNOFF PASS sabf_133_eco2, 32 passed
     - +0.444
     - 0.00
     - +0.055
     - 0
     - 0 (deck, main rules)
     - as s133-eco2-c
     - 11-eco2-stop-and-reset.rst
   * - eco3
     - 6
     - ECO check of release 1.5
     - +0.317
     - 0.00
     - +0.047
     - 0
     - 0
     -
     - 12-eco3-output-register.rst
   * - s133-eco3
     - 6
     - ECO check of release 1.6
     - +0.264
     - 0.00
     - +0.052
     - 0
     - 0
     -
     - 12-eco3-output-register.rst
   * - signoff-eco3
     - 6
     - sign-off of eco3: SIGNOFF PASS sabf_eco3, 31 passed
     - +0.317
     - 0.00
     - +0.047
     - 0
     - 0 (deck, 862 rules)
     - 712,624 (cells)
     - 12-eco3-output-register.rst
   * - signoff-s133-eco3
     - 6
     - sign-off of s133-eco3: SIGNOFF PASS sabf_133_eco3, 31 passed
     - +0.264
     - 0.00
     - +0.052
     - 0
     - 0 (deck, 862 rules)
     - 727,841 (cells)
     - 12-eco3-output-register.rst
   * - rebuild-eco3
     - 6
     - ``make signoff`` in a new checkout of 4f7c739: eco3 and s133-eco3 rebuilt, SIGNOFF PASS with --record, own checks pass
     - +0.317, +0.264
     - 0.00
     - +0.047, +0.052
     - 0
     - 0 (deck, 862 rules)
     - as eco3, s133-eco3
     - 12-eco3-output-register.rst
   * - release-eco3
     - 6
     - release run of eco3 (rebuilt): SIGNOFF PASS sabf_eco3, 32 passed
     - +0.317
     - 0.00
     - +0.047
     - 0
     - 0 (deck, main rules)
     - as eco3
     - 12-eco3-output-register.rst
   * - release-s133-eco3
     - 6
     - release run of s133-eco3 (rebuilt): SIGNOFF PASS sabf_133_eco3, 32 passed
     - +0.264
     - 0.00
     - +0.052
     - 0
     - 0 (deck, main rules)
     - as s133-eco3
     - 12-eco3-output-register.rst
