Sign-off parasitics in the flow, ECO stage and a smaller delay buffer
=====================================================================

We took the flow from the floorplan to GDS again (run 7), with the changes below, on 8 threads. The
RTL is unchanged since ``d1682bd``.

Why route-6 missed
------------------

Three causes were read from the route-6 reports and databases.

- The flow's final report read setup 0.00 ns and no slew violation while sign-off read -1.326 ns.
  ``flow/final.tcl`` extracted the parasitics and wrote the SPEF but never read it back, so its
  timing had no wire load at all. The route-6 row of the run table is therefore not a timing
  result.
- The worst sign-off path ran from a lane's read index through ``sg13g2_buf_1`` drivers of
  402 fF and 379 fF (2.5 ns of slew) into the window read port. The same nets were 260 fF and
  211 fF at global route. Over all nets of more than 50 fF, the extracted capacitance (nominal
  rules) was 1.04 times the global-route estimate at the median and 1.58 times at the 90th
  percentile, because long nets detour in detailed routing. Sign-off then adds 12% at the slow
  corner (max RC).
- The idle power was the tree above the clock gates. The tree builder makes every latency
  balancing buffer of its root buffer's master, which was ``sg13g2_buf_16``. 364 of them stood above
  the gates (333 on ``clk``, 31 on ``cfg_clk``) and drew 7.00 mW in the idle window, more than half
  of the 12.52 mW idle figure.

Changes
-------

- Both flow corners now use sign-off's parasitic corners. Every stage reads the platform's layer
  and wire values once for each corner with the capacitance scaled by 1.12 (slow) and 0.88 (fast),
  and the kit's via resistances (``set_corner_rc`` in ``flow/common.tcl``).
- Global route repairs slew and capacitance with 20% margins and setup with a 0.3 ns margin.
- A new ECO stage (``flow/eco.tcl``) works on the routed database. ``flow/extract.tcl`` extracts it
  with the rules and writes the typical, slow (x1.12) and fast (x0.88) SPEF, which the ECO reads
  for its two corners. It repairs slew, capacitance and fanout, then setup with a 0.05 ns margin and
  hold with a 0.05 ns margin, legalizes only the new and resized cells, removes the wires of every
  touched net, and routes them again with antenna repair.
- The final stage extracts the three corners, reads them back and reports timing from them.
- The clock tree's root buffer, and with it every delay buffer, is ``sg13g2_buf_4``.

The ECO was first tried on the route-6 database (4 threads, 39 minutes). It read -1.33 ns and
-0.02 ns against sign-off's -1.326 and -0.016, resized 33 cells and added 48 repair and 36 hold
buffers, and the router converged on the 140 touched nets in five passes. Its antenna round then
stopped with a Tcl error after ``repair_antennas`` had placed its diodes::

    [INFO GRT-0015] Inserted 25 diodes.
    Error: eco.tcl, 115 Ambiguous command name "cr": create_blockage create_child_physical_clusters ...

The error did not come back in two sessions that repeated the steps on the same database, and the
route stage runs the same loop without it. The ECO stage now repairs antennas on the global
routes before the detailed route, as the route stage does. It prints such an error, with the Tcl
trace, instead of stopping, and leaves the verdict to the antenna and routing checks.

On run 7 the ECO's detailed route of the 84 touched nets stopped 30 seconds in, on a net that it
had not touched::

    [ERROR DRT-1231] Pin g_lane\[3\].u_lane.read_index\[4\]$_DFFE_PP_/SCD does not have access point

The router computes pin access with every other wire in place, and any region that it routes again
can hold such a pin. Freeing the reported net and starting again moved the stop to another scan
input four times, and the fifth attempt diverged (43,898 violations after three passes), so it was
stopped. Freeing every net within 1 um of a new cell stopped on the same first pin. The ECO stage
now keeps its repaired placement and routes every signal net again from a new global route, as the
route stage does, which computes pin access with no wires in place.

That run (eco-7a) routed clean with no antenna left, but its new global route changed the long
nets' detours, and sign-off read setup -1.456 ns on 14 window read-port endpoints, worse than before
the repairs::

    fail setup/func/slow_1p08V_125C: -1.4559 ns (at least 0), u_sequencer.phase$_DFFE_PN0P_/Q to
         u_window.read_sample[62]$_DFFE_PP_/D; 14 of 12858 endpoints miss, by 5.457 ns in all

The database keeps every net's global route, so the ECO stage now removes every signal wire and
routes again in detail along those routes (eco-7b), which are the routes that the repairs were
timed against. Pin access is then computed with no wire in place, and the router needed one antenna
round.

Results
-------

The clock tree with ``sg13g2_buf_4`` delay buffers::

    [INFO CTS-0036]  inserted 18 delay buffers
    [INFO CTS-0036]  inserted 258 delay buffers
    clock gates: 63 cloned to 591
    cfg_clk against the crossing bank at slow: 1.291 ns before, 0.033 ns after 10 delay buffers

=========================================  ===================  ===================  ===================
figure                                     run 6                route-7              eco-7b
=========================================  ===================  ===================  ===================
delay buffers                              364 ``buf_16``       276 ``buf_4``        276 ``buf_4``
``clk`` skew at slow / fast (ns)           0.42 / not kept      0.64 / 0.24          as route-7
hold buffers after the tree                727                  1,046                1,046
setup WNS at global route (ns)             0.00 (nominal RC)    +0.12 (max RC)
cell area (um2)                            1,530,461            1,469,582            1,470,297
wire length (um)                           2,810,813            2,777,167            2,786,382
setup WNS, extracted, max RC (ns)          -1.326 (sign-off)    -0.79 (flow)         -0.014 (sign-off)
setup TNS (ns)                             -12.71               -2.50                -0.014
hold WNS, extracted, min RC (ns)           -0.016 (sign-off)    -0.01 (flow)         met (sign-off)
pins over slew / capacitance at slow       46 / 34              6 / 16 (flow)        4 / 12 (sign-off)
idle over full-load power                  18.7%                                     13.5%
=========================================  ===================  ===================  ===================

Before the ECO the setup misses were all window read-port paths (8 endpoints). The ECO resized 11
cells, added 43 repair and 15 hold buffers, and routed with one antenna round (2,713 s on 7
threads, where the flow's default is 8, so ``make eco`` may not repeat it exactly). Sign-off then
read one endpoint 14 ps short and 16 pins over their slew or capacitance limits, on nets whose
routed length still grew after the ECO's repair. A second ECO round on the eco-7b database was not
run in this pass. The flow's own final report also lists the scan enable's paths into the clock
gates' ``SCE`` pins (up to -0.75 ns at 120 MHz), which the flow's constraints leave free for hold
repair. That run's sign-off did not time them in either mode, because the functional mode held
``scan_en`` at 0 and the shift mode held it at 1. The shift mode now leaves ``scan_en`` free, so
that its paths are timed at 20 MHz against the scan port budget.

Whole sign-off run on eco-7b
----------------------------

``signoff run signoff/sabf.toml -j 8`` on the eco-7b database, netlist and GDS (55 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  placement    3 of 3 items passed, 99 s
    PASS  crossings    3 of 3 items passed, 138 s
    PASS  antenna      1 of 1 items passed, 148 s
    PASS  equiv        6 of 6 items passed, 160 s
    PASS  grid         7 of 7 items passed, 443 s
    PASS  bench        15 of 15 items passed, 511 s
    PASS  parasitics   3 of 3 items passed, 533 s
    OPEN  electrical   11 of 19 items passed, 539 s
    PASS  corners      12 of 12 items passed, 544 s
    OPEN  slack        35 of 36 items passed, 546 s
    PASS  coverage     3 of 3 items passed, 588 s
    PASS  routing      6 of 6 items passed, 599 s
    PASS  power        4 of 4 items passed, 627 s
    PASS  clocks       16 of 16 items passed, 663 s
    PASS  constrained  19 of 19 items passed, 664 s
    PASS  exceptions   3 of 3 items passed, 664 s
    PASS  sdc          21 of 21 items passed, 664 s
    PASS  macros       11 of 11 items passed, 665 s
    PASS  gatesim      22 of 22 items passed, 684 s
    PASS  ir           2 of 2 items passed, 730 s
    PASS  rtl          6 of 6 items passed, 752 s
    PASS  mutants      2 of 2 items passed, 806 s
    PASS  lvs          11 of 11 items passed, 940 s
    FAIL  drc          3 of 4 items passed, 3315 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL sabf (not signed off): 26 passed; failed: drc; open: slack, electrical, record; ...

The only failed item under ``drc`` is the pending row that the run read, which still named DRC::

    fail pending/*: nothing fails under the pending row sabf:drc: remove the row

Every rule of the kit's main and extra decks gave no marker, and the row has been removed. The open
items::

    fail setup/func/slow_1p08V_125C: -0.014399 ns (at least 0), u_sequencer.phase$_DFFE_PN0P_/Q to
         u_window.read_sample[62]$_DFFE_PP_/D; 1 of 12858 endpoints miss, by 0.0144 ns in all
    fail slew/func/slow_1p08V_125C: 4 pins over; worst _52157_/A1 3.559 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 12 pins over; worst u_sequencer.core_period[0]$_DFFE_PN0P_/Q
         389.1 fF (at most 300)
    error run: runs/signoff.csv has no row for sabf: run once with --record, and commit it

The project's own checks on the same database: ``four-state`` passes, ``scan-shift`` passes
(5,991 registers in 8 chains), ``clock-gating`` reads 98.6%, ``idle-power`` reads 13.5% (6.636 of
49.207 mW), and ``check-floorplan`` passes on place-7.

