Floorplan move, clock balance, shared tie cells and an ECO that leaves diodes aside
===================================================================================

We took the flow from synthesis to GDS again (run 9) on 8 threads, with the RTL of ``d1682bd``, in
two variants. Run 9a has the new floorplan and the read-register bands. Run 9b adds the shared tie
cells and the clock tree stage's own balance, and is the one that ``make signoff`` rebuilds. Every
stage of both read "Using 8 thread(s)".

Why the window read port was the worst path
-------------------------------------------

Every run from place-8 to eco-7b had its worst paths from ``u_sequencer.phase`` and the lanes' read
indices into ``u_window.read_sample``. The placement picture of place-7 showed the window's
registers wrapped round ``u_line_memory_2`` at the west end of the notch line, half in the street
above it and half in the short arm below it, and the congestion map's one hot spot was the west end
of the gap between the south-row macros. That macro holds bits 128 to 143 at six lanes. In the
south-west corner of the short arm, pins up, it leaves the middle of the block to the window, and
interpolator, window, read ports and lanes lie in one line from the echo buffer to the street
(``runs/place.png``). The channel blockage went with the gap.

The placement stage now also moves the 144 line-memory read registers in front of their macro pins
after global placement and holds them there with a region 20 um deep. With the regions made before
global placement the placer stopped::

    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

so they are made after it, and every later legalization keeps them. The worst register lies 35.6 um
from its pin (place-9a), against a limit of 40 um.

The changed plan was reviewed against the requirements alone (``doc/design_review.rst``, P1 to P17).
Its one must-fix finding, lane 5's sum straddling ``u_line_memory_1`` and ``u_line_memory_2``,
measured +0.46 ns at global route and +1.39 ns at detailed route on run 9a, so the move stands.

=========================================  ===================  ===================  ===================
setup slack at slow, max RC (ns)           grt-9a (estimate)    route-9a (extr.)     route-9b (extr.)
=========================================  ===================  ===================  ===================
window read port                           +0.32                +0.86                +0.77
lane 5 sums into both macros               +0.46                +1.39                +1.50
``u_line_memory_2`` read registers onward  +1.26                +2.33                +2.00
into ``u_line_memory_2`` inputs            +4.43                +4.31                +4.35
clock gate enables                         +4.26                +4.51                +4.48
worst of the block (flow constraints)      0.00 (margin 0.3)    +0.19                +0.28
=========================================  ===================  ===================  ===================

route-7 read -0.79 ns at the same point of the flow, on eight window read-port endpoints.

Clock tree
----------

``scripts/clock_latency.tcl`` reports the latency of each sink group. On cts-9a the registers of
``clk`` spread over 0.776 ns at slow (0.305 ns at fast), with gate copies 0.29 ns early to 0.49 ns
late against the gated mean. The tree builder had put 0 to 4 ``sg13g2_buf_4`` delay buffers on copies
that each needed 0.2 to 0.3 ns, because it counts buffers from an estimate of one buffer's delay
that runs from 0.121 ns to 0.273 ns with the distance to the child. The clock tree stage now builds
the tree without the builder's balancing, merges gate copies of fewer than 8 registers into a
neighbour, and delays each early sink group against measured arrivals, one ``sg13g2_buf_2`` a round
(seven rounds, 338 buffers on cts-9b).

=========================================  ===================  ===================
figure                                     cts-9a               cts-9b
=========================================  ===================  ===================
clock gate copies                          594                  333
``clk`` registers and SRAMs, spread slow   0.776 ns             0.282 ns
same, spread fast                          0.305 ns             0.125 ns
hold buffers after the tree                848                  590
hold buffers at global route               83                   114
cell area after the tree                   1,461,568 um2        1,399,960 um2
=========================================  ===================  ===================

The 0.20 ns skew target of ``doc/floorplan.rst`` is not met. The balance stops within half a
``sg13g2_buf_2`` step of the target, and the copies' own subtrees differ by up to 0.28 ns.

Shared tie cells
----------------

``flow/tie_share.tcl`` runs after global placement and lets up to 8 pins within 60 um share one tie
cell (place-9b, ``build/flow/reports/tie_share.txt``)::

    tie_cells_before 6480
    tie_cells_after 855
    tie_area_before_um2 47029.2
    tie_area_after_um2 6205.2
    tie_leakage_typ_before_nw 376.11
    tie_leakage_typ_after_nw 49.63

Cell area at placement fell from 1,383,854 um2 (place-9a) to 1,343,030 um2.

The ECO's diodes
----------------

The ECO of run 9a made setup worse, from +0.19 ns to -3.15 ns, on the enables of one clock gate's
copies::

    13    0.444    2.784    2.061    9.918 ^ fanout19162/X (sg13g2_buf_1)
    eco check: worst setup slack -3.150 ns, worst hold slack 0.061 ns

The route stage's antenna diodes count as loads in the timer, and some nets carried up to 16 of
them, so the ECO's ``repair_design`` mended their fanout with ``sg13g2_buf_1`` drivers. A net that a
repair creates has no extracted wire until the next extraction, so those drivers looked lightly
loaded, and once routed they drove 0.44 pF. Sign-off leaves antenna diodes out of fanout. The ECO
now removes the diodes before its repairs and places them again on the new global routes, and a new
check (``flow/eco_check.tcl``) extracts the ECO's result again at the three corners and fails the
flow on any slew, capacitance or fanout violation (diodes aside, as in sign-off) or any setup or
hold miss in the functional mode. It failed on eco-9a as above.

ECO of run 9b
-------------

With the diodes left aside, the ECO of run 9b removed 185 diodes, resized or added 25 cells, routed
every net again along the kept global routes and needed two antenna rounds (2,537 s). The new check
read, on the three extracted corners::

    eco check: 0 pins over the slew limit
    eco check: 0 pins over the capacitance limit
    eco check: 0 pins over the fanout limit
    eco check: worst setup slack 0.013 ns, worst hold slack 0.053 ns

Stage times of run 9b on 8 threads: place 381 s, scan 44 s, clock tree 312 s, global route 169 s,
detailed route 3,528 s, ECO 2,537 s, ECO check 74 s, final 78 s, GDS 9 s.

First whole sign-off run
------------------------

``signoff run signoff/sabf.toml -j 8 --record`` on the GDS of run 9b passed slack and electrical,
whose pending rows it asked to remove, and LVS, IR, placement, antennas, equivalence, the bench and
gate-level simulation, and mutants. Two checks failed::

    FAIL  crossings    4 of 5 items passed, 200 s
            fail unlisted/shift: 164 crossings with no [[crossing]] entry: adc_marker (asynchronous)
            to u_input_capture.marker (clk), ...
    FAIL  clocks       14 of 16 items passed, 611 s
            fail slew/func/typ_1p20V_25C: 155.41 ps (at most 150), u_register_port.run$_DFFE_PN0P_/CLK;
            3 of 5991 pins over

The run was stopped in DRC after 24 minutes to start the second run below, so it has no DRC result
and wrote no record.

With ``scan_en`` free in shift mode, the capture cycle takes the functional inputs into the
registers, and the shift constraints bound those inputs by ``set_max_delay`` alone, so sign-off
took them as asynchronous. Giving them the scan inputs' budget against their own clock made the
``sdc`` check fail, because the specification's port budgets give them none in shift mode::

    fail input_delay/shift: adc_marker, adc_sample_a[0], adc_sample_a[10] and 83 more: no
         [[timing.port]] gives input_ns (the SDC has [0, 10] ns as written at slow_1p08V_125C)

So the constraints stay as they were, and ``signoff/sabf.toml`` lists the functional inputs as a
static crossing in shift mode, since the tester holds them still there. The reset pins, which now
reach their synchronizers' first stage in shift mode too, get a reset entry of their own for that
mode. ``--only crossings,sdc`` then passed 7 of 7 and 21 of 21 items.

The three clock pins are ungated ``cfg_clk`` registers of the register port on one clock net. The
clock group balance put one ``sg13g2_buf_2`` at the centre of those registers, which lie 400 um
apart, and its 64 fF of wire gave 155 ps of slew at typical. Three such drivers serve registers
spread over more than 150 um. An ECO stage that upsized them to ``sg13g2_buf_4`` and routed their six
nets again on the routed block did not converge::

    eco clock: 3 drivers upsized, 6 nets routed again
    [INFO DRT-0199]   Number of violations = 1515.
    [INFO DRT-0199]   Number of violations = 1502.
    [INFO DRT-0199]   Number of violations = 1502.

Of the 1,515, 1,069 were Metal1 spacing near pins whose access the router computed again, as in
run 7, so the stage was stopped and is not part of the flow. The fix belongs in the clock group
balance, which should choose ``sg13g2_buf_4`` for a group spread over 150 um. That needs the flow to
run again from the clock tree and was not made in this pass.

Rebuild by content
------------------

A clone of the repository at ``cb2fd9d`` was given a copy of run 9b's ``build/flow``, every file of
the clone was touched, and ``make gds`` ran in 0.2 s without running a stage. With one line added to
``flow/final.tcl``, ``make gds`` printed ``final: inputs changed`` and ran only the final stage and
the GDS (113 s).

Views
-----

``make views`` on run 9b took 235 s on 4 threads, and ``make views-readback`` read the LEF and the
slow and fast Liberty at a small top level. The outline, the L drawn on OVERLAP with nothing
obstructed in the notch, and all 307 pins matched the database, and 550 port checks a corner
(worst setup and hold through each port, insertion delay of both clocks) differed by at most 0.4 ps.
It failed, as it should, on a LEF without ``adc_valid`` and on the fast Liberty copied as the slow
one. The views' SDC, the typical Liberty, shift mode and the GDS were not read back.

Own checks on the final database of run 9b: ``four-state`` passes, ``scan-shift`` passes (5,991
registers in 8 chains), ``clock-gating`` reads 98.6%, ``idle-power`` reads 10.4% (4.827 of
46.428 mW), ``check-floorplan`` passes on place-9b.

Whole sign-off run on run 9b
----------------------------

``signoff run signoff/sabf.toml -j 8 --record`` on the GDS of run 9b, with the constraints and
crossing entries above (47 minutes, 8 threads)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  placement    3 of 3 items passed, 75 s
    PASS  equiv        6 of 6 items passed, 101 s
    PASS  crossings    7 of 7 items passed, 114 s
    PASS  antenna      1 of 1 items passed, 121 s
    PASS  grid         7 of 7 items passed, 169 s
    PASS  bench        16 of 16 items passed, 214 s
    PASS  parasitics   3 of 3 items passed, 227 s
    PASS  electrical   19 of 19 items passed, 270 s
    PASS  slack        36 of 36 items passed, 272 s
    PASS  corners      12 of 12 items passed, 272 s
    PASS  macros       11 of 11 items passed, 559 s
    PASS  gatesim      24 of 24 items passed, 597 s
    OPEN  clocks       14 of 16 items passed, 598 s
    PASS  constrained  19 of 19 items passed, 600 s
    PASS  exceptions   3 of 3 items passed, 600 s
    PASS  sdc          21 of 21 items passed, 603 s
    PASS  coverage     3 of 3 items passed, 608 s
    PASS  routing      6 of 6 items passed, 623 s
    PASS  power        4 of 4 items passed, 659 s
    PASS  rtl          6 of 6 items passed, 709 s
    PASS  ir           2 of 2 items passed, 748 s
    PASS  mutants      2 of 2 items passed, 752 s
    PASS  lvs          11 of 11 items passed, 976 s
    PASS  drc          3 of 3 items passed, 2836 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN sabf (not signed off): 28 passed; open: clocks

Its timing reports give setup +0.013 ns at slow in functional mode, on the pair table's read path
into ``u_pair_table_control.read_register[47]``, the same figure as the flow's ECO check, and hold
+0.053 ns at fast in both modes. In shift mode setup is +7.86 ns, and the worst ``scan_en`` path
(into ``u_register_port.axi_rdata[10]``) has +34.24 ns. Static IR drop is 0.08% on ``VDD`` and
0.07% on ``VSS``. The one open item is the clock pin slew at typical above.

=========================================  ===================  ===================
figure                                     eco-7b (sign-off)    run 9b (sign-off)
=========================================  ===================  ===================
setup WNS at slow (ns)                     -0.014               +0.013
hold WNS at fast (ns)                      met                  +0.053
pins over slew / capacitance               4 / 12 at slow       0 / 0
clock pin slew at typical                  passed               155.41 ps on 3 pins
cell area after the ECO (um2)              1,470,297            1,403,807
idle over full-load power                  13.5%                10.4%
static IR drop                             0.12%                0.08%
=========================================  ===================  ===================
