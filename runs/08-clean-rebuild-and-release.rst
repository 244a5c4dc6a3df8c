Clock balance buffers, ECO wire buffers, clean rebuild and release 1.0
======================================================================

Run 10 is the flow from an empty ``build/`` to GDS on 8 threads, with the RTL of ``d1682bd``. It
was made three times:

- run 10a: ``make signoff`` in a clean checkout of ``7c2f02e`` (new clock group balance). Its ECO
  check stopped the flow on a setup miss.
- run 10b: the same checkout moved to ``bf1c206`` (ECO wire buffers), where ``make signoff`` redid
  the ECO and every later stage, since only their inputs had changed (content hashes), and then ran
  the whole sign-off command.
- run 10c: ``make signoff`` in a second clean checkout of ``bf1c206``, with an empty ``build/``.

Run 10c's databases (``synth``, ``cts``, ``route``, ``eco`` and ``final``) and its netlist are
byte for byte those of run 10b, and its GDS differs only in the dates of its library and structure
records (217 records, no other). Before its sign-off step, that checkout was moved to ``e07d630``,
which only empties ``signoff/pending``; no stage's inputs changed, so nothing was rebuilt.

Stage times of run 10c on 8 threads, with other runs beside it: synthesis 44 s, floorplan 14 s,
grid 5 s, placement 284 s, scan 30 s, clock tree 277 s, global route 181 s, detailed route 2,722 s,
extraction 24 s, ECO 2,285 s, its extraction 33 s and check 72 s, final 92 s, GDS 9 s: 1 h 41 min
to the GDS.

Clock pin slew at typical
-------------------------

Run 9b's one open item was the clock pin slew at the typical corner, 155.41 ps against 150 ps on
three ungated ``cfg_clk`` registers of the register port. The clock group balance had put one
``sg13g2_buf_2`` at the centroid of a group whose loads lay 400 um apart. With run 9b's clock tree
database and placement parasitics, that pin read 0.286 ns at slow already after the tree, so the
tree stage could have seen it.

The balance now takes ``sg13g2_buf_4`` for a group whose loads spread over more than 150 um (half
perimeter of their bounding box). On the same scan database, 13 of the 337 delay buffers became
``sg13g2_buf_4``; the pin above read 0.162 ns at slow after the tree, and the tree stage's timing
(setup TNS 0.00, hold +0.07 ns, 590 hold cells) and clock spread (0.282 ns at slow, 0.125 ns at fast,
``make clock-latency`` on cts-10) stayed as they were. After routing, the ECO check's worst clock pin
slew over the loaded corners was 0.147 ns (slow), on ordinary leaf nets of the lanes.

ECO wire buffers
----------------

Run 10a's ECO check stopped the flow::

    [ERROR FLW-0060] the routed ECO result misses: setup -0.003 ns

on one endpoint, ``u_pair_table_control.read_register[47]``, while every other endpoint kept
0.30 ns or more. Its path read, at slow with the ECO's extracted parasitics::

    u_pair_table.u_macro/A_DOUT[47]        0.012 pF   slew 0.082    9.538
    wire19221/X (sg13g2_buf_1)             0.046 pF   slew 0.298    9.849
    wire17921/X (sg13g2_buf_8)                                     10.111
    wire17920/X (sg13g2_buf_16)                                    10.263
    read_register[47]/D                                             10.272   slack -0.003

Its neighbour ``A_DOUT[46]`` drives the same kind of chain without the ``sg13g2_buf_1`` and has
+0.298 ns. ``wire19221`` was inserted by the ECO's ``repair_design``. Its new net had no extracted
parasitics until it was routed again, so the timer saw only pin loads, the ECO's setup repair
("No setup violations found" at a margin of 0.05 ns) passed it, and routed it drove 46 fF. The
ECO's design repair now leaves out ``sg13g2_buf_1`` and ``sg13g2_buf_2`` (its timing repairs may
still use them). Run 10b's ECO check then read setup +0.198 ns and hold +0.057 ns, with no pin over
a slew, capacitance or fanout limit.

Whole sign-off run on run 10b
-----------------------------

``make signoff`` ran ``signoff run signoff/sabf.toml -j 8 --record`` on run 10b's GDS, in the
checkout under ``/var/cache``, outside the project's own folder, where ``lock`` found no locked files
to compare and was not applicable (it passes in the project's own checkout, see the release run
below). The other checks::

    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  placement    3 of 3 items passed, 97 s
    PASS  equiv        6 of 6 items passed, 121 s
    PASS  crossings    7 of 7 items passed, 135 s
    PASS  antenna      1 of 1 items passed, 138 s
    PASS  grid         7 of 7 items passed, 207 s
    PASS  bench        16 of 16 items passed, 267 s
    PASS  parasitics   3 of 3 items passed, 268 s
    PASS  electrical   19 of 19 items passed, 269 s
    PASS  slack        36 of 36 items passed, 272 s
    PASS  corners      12 of 12 items passed, 273 s
    PASS  macros       11 of 11 items passed, 383 s
    PASS  exceptions   3 of 3 items passed, 392 s
    FAIL  clocks       16 of 17 items passed, 426 s
            fail pending/*: nothing fails under the pending row sabf:clocks: remove the row
    PASS  constrained  19 of 19 items passed, 494 s
    PASS  sdc          21 of 21 items passed, 511 s
    PASS  coverage     3 of 3 items passed, 587 s
    PASS  gatesim      24 of 24 items passed, 599 s
    PASS  routing      6 of 6 items passed, 659 s
    PASS  power        4 of 4 items passed, 698 s
    PASS  rtl          6 of 6 items passed, 710 s
    PASS  mutants      2 of 2 items passed, 751 s
    PASS  ir           2 of 2 items passed, 793 s
    PASS  lvs          11 of 11 items passed, 998 s
    PASS  drc          3 of 3 items passed, 3233 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 839 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL sabf (not signed off): 28 passed; failed: clocks; ...

The clock pin slew at typical read 90.825 ps at most (``g_lane[0].u_lane.shadow[0][128]``), 0 of
5,991 pins over 150 ps, and the only failed item was the pending row of run 9b, which was then
removed (``e07d630``). Setup is +0.198 ns at slow (pair table read into
``u_pair_table_control.read_register[47]``), hold +0.057 ns at fast in both modes (echo FIFO write
data into the echo buffer), shift-mode setup +7.85 ns, and the worst ``scan_en`` path +34.12 ns.
Static IR drop is 0.08% on ``VDD`` (0.98 mV) and 0.07% on ``VSS`` (0.85 mV). The ``faults`` check
planted the line-memory enable stuck at 1 (mutant 103) and saw ``make line-memory-accesses`` fail on
it and pass without it. The record went to ``runs/signoff.csv`` (``1f93028``).

=========================================  ===================  ===================
figure (sign-off)                          run 9b               run 10b
=========================================  ===================  ===================
setup WNS at slow (ns)                     +0.013               +0.198
hold WNS at fast (ns)                      +0.053               +0.057
clock pin slew at typical (ps)             155.41 (3 over)      90.83
pins over slew / capacitance / fanout      0 / 0 / 0            0 / 0 / 0
cell area (signoff, um2)                   723,677              724,399
wire length (um)                           2,583,550            2,588,306
power at typical, workload (mW)            82.11                82.15
static IR drop                             0.08%                0.08%
=========================================  ===================  ===================

The project's own checks, which ``make signoff`` runs after the sign-off command, passed on the same
database::

    FOUR_STATE PASS: 8619 clk cycles checked, 512 stream words, no unknown control output
    reads 17408 (expected 17408), writes 17408 (expected 17408), of them without a read 512
      (expected 512), accesses in the idle window 0 (expected 0, 409103.6 to 450773.6 ns)
    LINE MEMORY ACCESS PASS
    scan-shift: PASS (5991 registers in 8 chains, build/flow/final/sabf.odb, 71 s)
    idle/full standard-cell power: 4.840 / 46.453 mW = 10.4% (limit 18%)
    PASS clock gating: 98.6% of 5991 registers behind clock gates (at least 85%)
    ok   144 line-memory read registers on the macros' data outputs, at most 35.6 um from their pin (limit 40.0)
    check_floorplan: all passed

``make signoff`` took 7,508 s in that checkout (the ECO onward, the sign-off command and the own
checks) and exited with 1 because of the sign-off verdict above.

On the same database ``make views views-readback`` wrote the views and read them back in 293 s: 550
port checks at each corner, the largest difference 0.5 ps at slow and 0.3 ps at fast, the insertion
delays equal, ``differences: 0``. Not compared: the resets and ``scan_out``, which only a
``set_max_delay`` bounds in the block, and ``scan_en``, ``scan_mode``, ``scan_in``, ``axi_wstrb`` and
address bits 1 and 0, which have no timed path in the block or at the top; the GDS, netlist, SPEF
and SDC views are copies of the final stage's files and were not read back. ``make idle-power-split`` divided the idle power
(``doc/power.rst``), and ``make domain-crossings`` gave the slack between the clock domains
(``doc/integration.rst``).

Release 1.0
-----------

``signoff run signoff/sabf.toml -j 8 --release`` ran in the project's own checkout at ``1f93028``
(the commit that holds run 10b's record and the emptied pending list), with ``build/`` linked to run
10b's results, and took 1,910 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 43 s
    PASS  placement    3 of 3 items passed, 81 s
    PASS  equiv        6 of 6 items passed, 107 s
    PASS  antenna      1 of 1 items passed, 110 s
    PASS  grid         7 of 7 items passed, 118 s
    PASS  crossings    7 of 7 items passed, 122 s
    PASS  bench        16 of 16 items passed, 311 s
    PASS  parasitics   3 of 3 items passed, 525 s
    PASS  electrical   19 of 19 items passed, 527 s
    PASS  corners      12 of 12 items passed, 531 s
    PASS  slack        36 of 36 items passed, 533 s
    PASS  gatesim      24 of 24 items passed, 549 s
    PASS  macros       11 of 11 items passed, 565 s
    PASS  coverage     3 of 3 items passed, 582 s
    PASS  routing      6 of 6 items passed, 606 s
    PASS  power        4 of 4 items passed, 638 s
    PASS  exceptions   3 of 3 items passed, 648 s
    PASS  clocks       16 of 16 items passed, 649 s
    PASS  constrained  19 of 19 items passed, 650 s
    PASS  sdc          21 of 21 items passed, 650 s
    PASS  ir           2 of 2 items passed, 773 s
    PASS  rtl          6 of 6 items passed, 779 s
    PASS  mutants      2 of 2 items passed, 805 s
    PASS  lvs          11 of 11 items passed, 985 s
    PASS  drc          3 of 3 items passed, 1062 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 842 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sabf: 31 passed; not applicable: frozen, rebuilt, levels

Its figures equal run 10b's (setup +0.198 ns, hold +0.057 ns, clock pin slew 90.825 ps, IR drop
0.08%), and ``record`` found all 20 within 2% of ``runs/signoff.csv``. The release's DRC left the
kit's extra rules out; the whole run on the same GDS before it ran them and passed (3,233 s).

The views of release 1.0 are those ``make views`` wrote from run 10b's final database (GDS, LEF,
Liberty at slow, typical and fast, netlist, SPEF at three corners, SDC for ``func`` and ``shift``),
read back as above; none is committed.

Clean rebuild
-------------

Run 10c, ``make signoff`` in a clean checkout with an empty ``build/``, ended with exit status 0
after 10,543 s (2 h 56 min, with runs 10b and the release run beside it)::

    SIGNOFF PASS sabf: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    FOUR_STATE PASS: 8619 clk cycles checked, 512 stream words, no unknown control output
    LINE MEMORY ACCESS PASS
    scan-shift: PASS (5991 registers in 8 chains, build/flow/final/sabf.odb, 77 s)
    idle/full standard-cell power: 4.840 / 46.453 mW = 10.4% (limit 18%)
    PASS clock gating: 98.6% of 5991 registers behind clock gates (at least 85%)
    check_floorplan: all passed

Its ``--record`` wrote a ``runs/signoff.csv`` equal to the committed one. ``lock`` had nothing to
compare in that checkout, as in run 10b; ``record`` only writes in a ``--record`` run.
