ECO 1: lost-firing count on release 1.0
=======================================

ECO 1 adds ``LOST_FIRINGS`` (0x01C) to release 1.0's final database (run 10b,
``build/flow/final/sabf.odb``) as ``doc/eco_lost_firings.rst`` plans it. The runs below were made in
one checkout on 8 threads (eco1-l on 6), from the RTL patch of ``b30c4e4``. Run eco1-m, the layout of
record, used the stage scripts of ``1434672`` (``make eco1``).

The patch
---------

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - RTL patch (``eco/lost_firings_rtl.patch``)
     - 4 files, 44 lines added, 9 removed
   * - model and bench patches
     - 187 and 568 lines added; the bench's five new tests run inside its ``overflow`` run, since the
       sign-off bench takes twelve runs at most and 1.0's bench has twelve
   * - registers of 1.0 changed
     - 49 (register port state, responses, ``axi_rdata``, ``core_error``, ``request_toggle``,
       ``clear_mask[3:0]``)
   * - new registers
     - 33 (``core_lost[15:0]``, ``lost_view[15:0]``, ``clear_mask[4]``)
   * - new clock gates
     - 1 in the patched netlist, 2 copies in the layout, each with a clock buffer from eco1-j on
   * - clock gates of 1.0 with a new enable
     - 3 copies (``axi_rdata`` and ``clear_mask`` groups)
   * - cone cells copied
     - 400 (synthesis buffers left out)

The patched RTL's synthesis (``make eco1-synth``, 40 s) has 33 more registers and one more clock
gate than 1.0's, and every register of 1.0 keeps its name. Sign-off's equivalence check of the ECO
database against it passed (6 of 6 items), so the list of changed registers was whole.

What the runs found
-------------------

eco1-a
    The first complete stage stopped in the detailed route::

        [ERROR DRT-1231] Pin u_register_port.period_view\[14\]$_DFFE_PN0P_/SCD does not have access point
        [ERROR DRT-1231] Pin u_sequencer.core_lost\[9\]$_DFFE_PN0P_/SCD does not have access point

    The first is a register of 1.0 whose scan input now comes from the new chain segment, with a
    new register abutting it. New cells now keep one free site on each side while they are legalized.

eco1-b
    Antenna diodes went into those free sites and ``check_placement`` failed on the padding
    (DPL-0033, 3 cells). The padding is now dropped once the new cells are legal.

eco1-c
    ``core_lost[9]/SCD`` still had no access point. The register stands where 1.0 had fill, and two
    Metal2 wires of 1.0 (``net5538`` at x = 856.80 um, ``net16960`` at x = 857.28 um) run over its
    pin. Nets whose Metal1 wire or Via1 crosses a new cell, or whose Metal2 wire crosses a new pin
    (with 0.3 um around it), are now routed again too: 1,076 nets besides the 1,093 whose pins changed.

eco1-d
    Pin access passed, but the detailed route read 1.0's wires back with faults that the layout does
    not have, mostly spacing on clock nets with their wider rule, and did not converge::

        [INFO DRT-0199]   Number of violations = 20404.
        [INFO DRT-0199]   Number of violations = 17011.
        [INFO DRT-0199]   Number of violations = 16986.

    A one-pass route of the same database gave 7,151 spacing, 5,870 short, 1,776 area and 1,672
    off-grid markers, most of them between nets that the ECO does not touch. The run was stopped.

eco1-e to eco1-h
    The untouched nets were held as special nets with their wires drawn as special shapes, so
    that only the ECO's 1,166 nets would be routed. The route went from 4,203 violations to 181 to 185
    after 14 to 20 passes and stayed there, every remaining marker against a held net (122 held and
    108 routed nets). Releasing those nets was tried, but the router crashed while it wrote pin
    access points with special nets present (signal 11 in ``dbITerm::setAccessPoint``), and with
    the held nets cut from their pins it stopped with DRT-0053. These scripts were not kept.

eco1-i
    As in the ECO of 1.0, every signal net loses its wires and is routed again along the global
    route that the database keeps: 1.0's for the nets that the ECO left, the incremental one for the
    rest. The router went from 13,179 violations to 0, one antenna round followed (18 nets, then 0),
    and the ECO check read setup +0.224 ns and hold +0.049 ns with no pin over a limit. The first
    extraction stopped on the new registers' output nets, whose names had their brackets escaped
    twice (``STA-1670``, syntax error in the SPEF); they were renamed. The whole sign-off run
    (signoff-eco1-i) passed every check that finished but one; it was stopped before ``faults`` and ``record`` ended::

        FAIL  clocks       14 of 16 items passed, 656 s
                fail slew/func/typ_1p20V_25C: 357.26 ps (at most 150), u_sequencer.core_lost[13]$_DFFE_PN0P_/CLK; 20 of 6024 pins over

    The two new gate copies (``sg13g2_slgcp_1``, the kit's only clock gate) drove their 8 registers
    directly. 1.0's gates drive their registers through the clock tree's buffers.

eco1-j
    Each gate copy now drives its registers through a new ``sg13g2_buf_4``. The output nets are named
    with their brackets escaped once in the placed stage, and the clearance of eco1-c was taken out,
    since every net is routed again in detail anyway; the nets that the ECO left keep 1.0's global
    routes. The placed stage took 150 s and the routed stage 2,079 s (13,154 violations to 0, one
    antenna round). The ECO check read setup +0.230 ns and hold +0.049 ns, with no pin over a limit.
    The whole sign-off run (signoff-eco1-j, ``--record``) passed 29 checks, DRC with the kit's extra
    rules (3,239 s) and LVS among them, and failed only the clock pin slew, now 178.63 ps on the 16
    ``core_lost`` registers (16 of 6,024 pins). Its ``faults`` and ``record`` checks had not finished
    when this record was written::

        FAIL  clocks       14 of 16 items passed, 497 s
                fail slew/func/typ_1p20V_25C: 178.63 ps (at most 150), u_sequencer.core_lost[13]$_DFFE_PN0P_/CLK; 16 of 6024 pins over

    The two buffers stood at (1,074, 722) and (1,057, 718) um, their registers at x = 609 to 922 um.
    When the new cells were first placed, the buffers had no net yet, so they went to the middle of
    the core. The registers of each gate copy were also split by bit, not by place. The read-back
    of the views shows the same fault as clock latency: ``clk`` reaches up to 3.474 ns at slow,
    against 2.483 ns in 1.0.

eco1-k
    Each gate copy now takes the registers of one half of the group by place, and the copy and its
    buffer are placed at the middle of them before they are legalized. The placed stage put the
    buffers at (715, 786) and (878, 752) um, and the register pins read 62 ps at the slow corner with
    placement estimates. Its route (every net again, as eco1-j) went from 13,297 violations to 0 in
    seven passes; it was stopped in its antenna round, once eco1-l had shown a partial route.

eco1-l (trial, 6 threads, outside the flow)
    The placed database was read again to find why a route of only the ECO's nets had failed. Of the
    1,096 nets that the placed stage lists as changed, 1,070 were not empty: antenna repair, which
    the placed stage runs after the incremental global route, had drawn their global routes as
    wires, on the global cells' centres. Wires on those centres fit eco1-d's markers (off-grid,
    short and spacing in its one-pass route); eco1-d was not run again to confirm it. With
    those wires removed and every other net keeping 1.0's wires, the router went from 5,612
    violations to 0 in 15 minutes. ``flow/eco1_route.tcl`` now does this.

eco1-m (layout of record)
    ``make eco1`` with the scripts of ``1434672``; the placed stage is eco1-k's. The route stage took
    1,308 s: 5,612 violations to 0 in seven passes, then one antenna round (9 nets; 29 to 0 in three
    passes). Its report (``build/eco1/reports/eco1_rerouted.rpt``) compares every net with its wires
    in 1.0's final database: 39,699 nets of 1.0 keep them exactly, the 624 listed nets of 1.0 have new
    ones, and the router moved 922 other nets to clear its violations: 475 within 10 um of a new cell,
    131 within 50 um, 225 within 200 um and 91 further. 411 of the 922 are clock-tree nets, which the
    router routes with their double spacing. Why a net a few hundred um from any new cell was moved
    was not traced; the router's repair windows follow the new wires of the listed nets, some of
    which cross the core. Sign-off's ``frozen`` counts 2,527 nets rerouted (new and removed nets
    included), against 17,035 in a frozen-only run on eco1-i, where every net was routed again.
    The ECO check read setup +0.200 ns and hold +0.051 ns with no pin over a limit. Sign-off's
    clocks check passed: the worst clock pin slew at typical is 141.74 ps
    (``u_register_port.lost_view[15]``), and the ``core_lost`` registers' clock arrives at up to
    3.220 ns at slow, 0.676 ns after the mean of ``clk``'s port registers (sign-off's port skew in
    shift mode, limit 1.5 ns).

signoff-eco1-m
    A first ``--release`` run (2,707 s) passed 31 checks and failed ``record``: ``runs/signoff.csv``
    had no row for ``sabf_eco1``, since signoff-eco1-j had not finished. The ``--record`` run
    (5,155 s, DRC with the kit's extra rules 3,103 s, ``faults`` about 32 minutes) printed::

        SIGNOFF PASS sabf_eco1: 31 passed; not applicable: rebuilt, levels, record

    Its rows were committed in ``c9027c6``, and the release run followed (3,564 s)::

        SIGNOFF PASS sabf_eco1: 32 passed; not applicable: rebuilt, levels

Run 11: ``make signoff`` from a clean checkout
    A clean checkout of ``1434672`` with an empty ``build/`` ran ``make signoff`` (8 threads), with
    the eco1-m sign-off runs beside it. During 1.0's detailed route it was fast-forwarded to
    ``a141f3b``, which removed the pending row and added the ``nets_rerouted`` goal; no stage script
    changed. Release 1.0 was rebuilt and printed ``SIGNOFF PASS sabf: 29 passed; not applicable:
    lock, frozen, rebuilt, levels, record``, and its own checks passed. ECO 1 was then built on it:
    placed stage 165 s, route stage 1,798 s, ECO check +0.200 / +0.051 ns. Its final database has
    eco1-m's cells, places and wires (compared net by net), its netlist is byte for byte eco1-m's,
    and its DEF lists two pins of one net in the other order. Its sign-off (``--record``, with DRC
    on the kit's extra rules and the planted fault) printed::

        SIGNOFF PASS sabf_eco1: 30 passed; not applicable: lock, rebuilt, levels, record

    and recorded the same rows as signoff-eco1-m. Of the own checks on the ECO, four-state, the
    line-memory access check and scan shift (6,024 registers) had passed, and idle power, clock
    gating and the floorplan check were still running when this record was committed; they passed on
    eco1-m's database in the project's checkout.

Result
------

Sign-off figures are from the release run of ``signoff/sabf_eco1.toml`` on eco1-m
(signoff-eco1-m, ``--release``, 2,707 s, against release 1.0's release run on run 10b).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 10b)
     - eco1-j
     - eco1-m
   * - setup, slow (ECO check)
     - +0.198 ns
     - +0.230 ns
     - +0.200 ns
   * - hold, fast (ECO check)
     - +0.057 ns
     - +0.049 ns
     - +0.051 ns
   * - slew, capacitance, fanout
     - 0 pins over
     - 0 pins over
     - 0 pins over (ECO check, sign-off electrical)
   * - clock pin slew, typical
     - 90.83 ps
     - 178.63 ps (16 pins over 150 ps)
     - 141.74 ps (0 pins over)
   * - cells added, removed, resized, moved (sign-off frozen)
     -
     - 470, 594, 0, 0
     - 472, 594, 0, 0 (and 55 antenna diodes)
   * - nets rerouted (sign-off frozen)
     -
     - every signal net routed again (17,035 counted on eco1-i)
     - 2,527 (goal at most 2,692); the route stage's own count: 624 nets of 1.0 whose pins
       changed, 922 others, 39,699 unchanged
   * - wire length
     - 2,588,306 um
     -
     - 2,645,822 um
   * - registers, behind clock gates
     - 5,991, 98.6%
     - 6,024, 98.7%
     - 6,024, 98.7%
   * - idle over full standard-cell power
     - 10.4%
     - 9.7% (4.462 of 45.976 mW)
     - 9.7% (4.462 of 45.975 mW)
   * - scan chains
     - 0 to 6: 829 or 830, 7: 186
     - 2: 846, 7: 202, the rest as in 1.0
     - 2: 846, 7: 202, the rest as in 1.0
   * - route stage time (8 threads)
     - 
     - 2,079 s
     - 1,308 s
   * - sign-off
     - SIGNOFF PASS (release run)
     - 29 checks passed, ``clocks`` failed, ``faults`` and ``record`` unfinished
     - SIGNOFF PASS sabf_eco1: 32 passed; not applicable: rebuilt, levels (release run)

Setup and hold at slow and fast in both modes, and the ``axi_rdata`` ports alone, read from each
release run's ``report.json`` and ``timing/MODE/CORNER/sta.tsv`` by ``scripts/slack_table.py``. The
``axi_rdata`` outputs have an output delay of 8.3 ns of ``cfg_clk``'s 16.666 ns, so their setup slack
is what is left of the block's share; the ECO moved it by 34 ps at slow, and hold by 3 ps at fast.

.. list-table::
   :header-rows: 1

   * - slack (sign-off)
     - release 1.0 (signoff-10b release run)
     - eco1-m (release run)
   * - setup, func, slow_1p08V_125C
     - +0.198 ns
     - +0.200 ns
   * - hold, func, slow_1p08V_125C
     - +0.195 ns
     - +0.181 ns
   * - setup, func, fast_1p32V_m40C
     - +3.101 ns
     - +3.118 ns
   * - hold, func, fast_1p32V_m40C
     - +0.057 ns
     - +0.051 ns
   * - setup, shift, slow_1p08V_125C
     - +7.846 ns
     - +7.849 ns
   * - hold, shift, slow_1p08V_125C
     - +0.195 ns
     - +0.181 ns
   * - setup, shift, fast_1p32V_m40C
     - +8.142 ns
     - +8.143 ns
   * - hold, shift, fast_1p32V_m40C
     - +0.057 ns
     - +0.051 ns
   * - axi_rdata setup, func, slow_1p08V_125C
     - +7.159 ns
     - +7.193 ns
   * - axi_rdata hold, func, slow_1p08V_125C
     - +0.454 ns
     - +0.453 ns
   * - axi_rdata setup, func, fast_1p32V_m40C
     - +7.595 ns
     - +7.604 ns
   * - axi_rdata hold, func, fast_1p32V_m40C
     - +0.153 ns
     - +0.150 ns
   * - axi_rdata setup, shift, slow_1p08V_125C
     - +49.296 ns
     - +49.323 ns
   * - axi_rdata hold, shift, slow_1p08V_125C
     - no hold check
     - no hold check
   * - axi_rdata setup, shift, fast_1p32V_m40C
     - +49.730 ns
     - +49.739 ns
   * - axi_rdata hold, shift, fast_1p32V_m40C
     - no hold check
     - no hold check

What was not done
-----------------

- The router moved 922 nets of 1.0 whose pins did not change; the route stage lists them with their
  distance to the nearest new cell. Holding them fixed (as special wires, eco1-e to eco1-h) left
  violations that the router could not clear. Why nets a few hundred um from any new cell were
  moved was not traced; the picture (``runs/eco1_changes.png``) shows them along the new wires of
  the listed nets.
- The special-wire route scripts of eco1-e to eco1-h were not kept.
- eco1-k's route was stopped in its antenna round once eco1-l had shown a partial route.
