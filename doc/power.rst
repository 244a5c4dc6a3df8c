Clock gating and idle power
===========================

Between firings the input is silent and the block waits with its datapath stopped. Nearly every
register sits behind a clock gate whose enable is the block enable or a unit's own load enable, so
when the block is idle the clock should reach little more than the tree above the gates. The
requirements ask for at least 85% of the registers behind clock gates, and for idle standard-cell
power of at most 18% of the full-load figure.

Clock gates
-----------

The gates are inferred in synthesis and are not written in the RTL. ``flow/synth.tcl`` runs the
Yosys ``clockgate`` command after fine synthesis and before the registers are mapped, with the kit's
``sg13g2_slgcp_1`` (``CLOCK_GATE_CELL`` in ``flow/config.mk``). Every group of at least four
registers that share a load enable (``CLOCK_GATE_MIN_FLOPS``) gets a gate, with the enable on
``GATE``. The test enable ``SCE`` is tied low in synthesis and connected to ``scan_en`` in the
floorplan stage, so every gate is open in shift mode.

Synthesis gives each enable one gate, however far apart its registers are. The largest of the 63
gates clocked 1,104, 960 and 864 registers spread over more than 1,000 um, and the tree builder
balanced their deep subtrees with long chains of delay buffers. ``flow/cts.tcl`` therefore clones
every gate before the tree is built:

- the gate's registers are grouped by the square of a 150 um grid that they sit in
  (``clock_gate_region`` in ``flow/settings/cts.tcl``);
- one copy clocks at most 32 registers of a square (``clock_gate_max_sinks``), a group of fewer
  than 8 joins the nearest group of the same gate (``clock_gate_min_sinks``), and each copy is
  placed at the centre of its registers;
- every copy shares the enable, ``scan_en`` and clock input of the original.

The 63 gates became 333 in runs cts-9b and cts-10. The tree builder treats each gate as a macro sink and
builds a separate tree below it, without its own latency balancing. The clock tree stage then
delays the early sink groups with ``sg13g2_buf_2`` buffers against measured arrivals, or
``sg13g2_buf_4`` where a group's loads spread over 150 um (:doc:`floorplan`).

Registers without a load enable of their own, and enables that drive fewer than four registers,
stay on the ungated branch of their clock. On eco-7b these are 81 registers: the two reset
synchronizers, the register port's AXI handshake, state and status registers, the crossing bank's
registers, the sequencer's state, and the valid flags, memory enables and queue pointers of input
capture, the echo FIFO, the line memory, the pair table and the output stage.

Gating check
------------

``make clock-gating`` runs ``scripts/clock_gating.tcl`` on the final database (``GATING_DB`` selects
another). For every flip-flop and latch of the kit, the script follows the clock pin back through
any cell with one input and one output (buffers, inverters and delay cells) until it reaches either
the ``GCLK`` output of a clock gate or a clock port. The gate cells and the SRAM macros are not
counted. The check fails when fewer than 85% of the registers are gated. It also fails when it
cannot judge the database, that is when it finds no register, a clock pin or net without a driver,
or a trace that ends on any other cell (a clock from logic or from a register).

Idle power
----------

``scripts/idle_power.py`` (``make idle-power``) measures two windows of the testbench's sustained
workload on the netlist of a database:

- The workload runs on the RTL in Verilator, which records the traffic at the ports and prints the
  windows. The full-load window runs from the completion of firing 1 to that of firing 33, which
  is 32 firings at one every 1,100 cycles. The idle window is 5,000 cycles with the input silent,
  starting 100 cycles after the last group has drained, with the core still armed.
- The netlist is written from the database and simulated in Verilator with zero-delay cell models,
  driven by the recorded traffic. Its outputs are compared with the RTL run at every clock edge, and
  a mismatch stops the measurement.
- The toggles of each window go to a SAIF file, which OpenROAD reads onto the same database at the
  typical corner (1.20 V, 25 C), with parasitics extracted from the routing, or estimated from
  placement before routing.
- Standard-cell power is the total less the five SRAM macros. The figure is the idle window's
  standard-cell power over the full-load window's. The script also fails when fewer than 95% of the
  pins carry simulated activity.

Results
-------

The figures below were measured on the final database of run 10b (``make clock-gating`` and
``make idle-power``, run by ``make signoff``), the database that sign-off read and that release 1.0
hands over. Run 9b's and eco-7b's figures are kept for comparison.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - run 10b
     - run 9b
     - eco-7b
   * - registers behind clock gates
     - at least 85%
     - 98.6% (5,910 of 5,991)
     - 98.6%
     - 98.6%
   * - ``clk`` registers behind clock gates
     -
     - 98.9% (5,743 of 5,805)
     - 98.9%
     - 98.9%
   * - ``cfg_clk`` registers behind clock gates
     -
     - 89.8% (167 of 186)
     - 89.8%
     - 89.8%
   * - standard-cell power, full load
     -
     - 46.453 mW
     - 46.428 mW
     - 49.207 mW
   * - standard-cell power, idle
     -
     - 4.840 mW
     - 4.827 mW
     - 6.636 mW
   * - idle over full load
     - at most 18%
     - 10.4%
     - 10.4%
     - 13.5%
   * - SRAM power, full load and idle
     -
     - 24.388 and 0.282 mW
     - 24.388 and 0.282 mW
     -

Release 1.1 (ECO 1, run eco1-m) adds 33 registers, 32 of them behind clock gates (the 16 count
registers behind two new gate copies, the 16 view registers behind the gate of 1.0's other views):
98.7% of 6,024 registers are behind gates (``make clock-gating``). Its idle figure is 9.7%
(4.462 of 45.975 mW), from ``scripts/idle_power.py`` with the patched bench's workload. The idle
power is 0.378 mW below run 10b's although the ECO adds cells, with the same workload windows
(idle 409,103.6 to 450,773.6 ns). The difference was not divided among the clock tree, the
removed and new cells and the wires. Run eco1-j, where every net was routed again, gave the same
4.462 mW.

Idle power fell against eco-7b because the clock tree stage now balances with 338
``sg13g2_buf_2`` buffers (run 9b; run 10b: 324 and 13 ``sg13g2_buf_4``) where the tree builder had
inserted 276 ``sg13g2_buf_4``, and because there are 333 gate copies instead of 591. Run 10b's idle
figure is 0.013 mW above run 9b's; the two differ in those 13 stronger balance buffers and in the
ECO's buffers, and the difference was not divided between them. Both windows had simulated activity
on every pin, 143,963 of 143,963, in run 10b.

Where the idle power goes
-------------------------

``make idle-power-split`` (``scripts/idle_power_split.tcl``) reads the idle window's activity of
``make idle-power`` onto the same database and divides the standard-cell power by cell. The tree
above the gates is every buffer or inverter reached from the clock ports through buffers and
inverters alone, the tree below them every one reached so from a gate's output, and a register is
gated when its clock pin is reached so from a gate. On the final database of run 10b, at the typical
corner:

=================================  =========  ======
idle window                        mW         share
=================================  =========  ======
clock tree above the gates         3.722      76.9%
clock gates (333 copies)           0.600      12.4%
clock tree below the gates         0.034      0.7%
registers behind gates (5,910)     0.099      2.0%
ungated registers (81)             0.376      7.8%
every other cell                   0.010      0.2%
standard cells in all              4.840
of which leakage                   0.009      0.2%
=================================  =========  ======

633 buffers and inverters lie above the gates and 1,913 below. The tree above the gates, which
toggles in every cycle whatever the enables do, is three quarters of the idle power; the ungated
registers, which see every clock edge, take most of the rest. Leakage is negligible at the typical
corner.

Delay buffers above the gates
-----------------------------

Run route-6 missed the idle limit with 18.7% (12.520 of 66.829 mW). The idle power was the clock
tree above the gates, which toggles in every cycle whatever the enables do. With the idle window's
activity on the route-6 database, it divided as follows:

- 364 ``sg13g2_buf_16`` delay buffers, 333 on ``clk`` and 31 on ``cfg_clk``, which the tree builder
  inserted above the gates to balance the latency of the gated subtrees: 7.00 mW;
- 283 ``sg13g2_buf_8`` tree buffers above the gates: 3.52 mW;
- the 584 clock gates: 1.06 mW;
- the 5,991 registers: 0.48 mW;
- the 1,928 ``sg13g2_buf_16`` below the gates: 0.19 mW;
- every other cell: 0.28 mW.

The tree builder makes every delay buffer, and the root of every gated subtree, of its root
buffer's master. With ``sg13g2_buf_4`` as the root buffer (``cts_root_buffer`` in
``flow/settings/cts.tcl``), run cts-7 has 276 smaller delay buffers, and the idle figure fell to 6.636 mW.
Full-load power fell too, from 66.829 to 49.207 mW, because the 1,928 subtree roots below the gates
are smaller as well. The clock skew at the slow corner rose from 0.42 to 0.64 ns, and hold repair
after the tree added 1,046 buffers instead of 727.

Speed grade 133
---------------

The speed grade runs release 1.1's logic at 133.33 MHz on ``clk`` and 66.67 MHz on ``cfg_clk``
(:doc:`speed_grade_133`). Its clock gates are inferred and cloned as in the base grade (264 copies
in run s133-e), and 98.7% of its 6,024 registers are behind clock gates (``make s133-checks``, which runs ``make clock-gating`` on run
s133-e's final database). ``scripts/idle_power.py`` ran the workload with the grade's design
description, whose clock is 7.5 ns, so the windows and toggle rates are those of 133.33 MHz:

===========================================  ==========  ================  =================
figure                                       limit       run s133-e        release 1.1
                                                         (133.33 MHz)      (eco1-m, 120 MHz)
===========================================  ==========  ================  =================
registers behind clock gates                 at least    98.7% (5,943 of   98.7% (5,943 of
                                             85%         6,024)            6,024)
standard-cell power, full load                           51.758 mW         45.975 mW
standard-cell power, idle                                5.365 mW          4.462 mW
idle over full load                          at most     10.4%             9.7%
                                             18%
SRAM power, full load and idle                           27.096 and        not recorded
                                                         0.313 mW
===========================================  ==========  ================  =================

Full-load standard-cell power rose by 12.6% for 11.1% more clock: the grade's tree is a new one,
with 319 group delay buffers and 403 hold cells of its own. The idle figure rose by 20%, since the
tree above the gates toggles in every cycle at either speed and is the larger part of idle power.
Both windows had simulated activity on all 143,562 pins. The figures were not divided further
between the tree, the registers and the logic.

Releases 1.3 and 1.4
--------------------

Releases 1.3 and 1.4 are new layouts of release 1.1's logic with the mended stream stop and table
write, which add four registers (6,028). ``make eco2-checks`` and ``make s133-eco2-checks`` measured
them on the final databases of runs eco2-c and s133-eco2-c:

=================================  ==========  ===================  ===================
figure                             limit       release 1.3          release 1.4
                                               (120 MHz)            (133.33 MHz)
=================================  ==========  ===================  ===================
registers behind clock gates       at least    98.6% (5,943 of      98.6% (5,943 of
                                   85%         6,028)               6,028)
standard-cell power, full load                 47.132 mW            53.440 mW
standard-cell power, idle                      4.968 mW             5.504 mW
idle over full load                at most     10.5%                10.3%
                                   18%
=================================  ==========  ===================  ===================

Releases 1.5 and 1.6
--------------------

Releases 1.5 and 1.6 are new layouts of the logic of releases 1.3 and 1.4 without the output
stage's skid register (148 registers fewer, 5,880). ``make eco3-checks`` and ``make s133-eco3-checks``
measured them on the final databases of runs eco3 and s133-eco3:

=================================  ==========  ===================  ===================
figure                             limit       release 1.5          release 1.6
                                               (120 MHz)            (133.33 MHz)
=================================  ==========  ===================  ===================
registers behind clock gates       at least    98.6% (5,796 of      98.6% (5,796 of
                                   85%         5,880)               5,880)
standard-cell power, full load                 46.026 mW            52.457 mW
standard-cell power, idle                      4.757 mW             5.215 mW
idle over full load                at most     10.3%                9.9%
                                   18%
=================================  ==========  ===================  ===================

Sign-off's power check gives 81.50 mW and 91.95 mW in all at typical over the full window (signoff-eco3,
signoff-s133-eco3).
