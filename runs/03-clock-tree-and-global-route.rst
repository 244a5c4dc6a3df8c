Scan, clock tree and global route
=================================

We took the placed ``place-6`` database through three new stages: scan stitching (``make scan``),
clock tree with timing repair (``make cts``) and global route with repair on the routed lengths
(``make grt``). All ran on 8 threads with the slow and fast corners loaded together. Detailed
routing was not started.

.. image:: grt_congestion.png
   :width: 100%

The picture is ``make congestion-picture``. It shows the global router's usage over its tracks,
summed over Metal2 to Metal5, for every gcell. White is below 0.5, and the shades run from 0.5
through 0.97 to full (dark orange). Because the router counts the tracks held back by the layer
adjustments as used, an empty gcell reads about 0.36. No gcell overflows.

Scan chains
-----------

The chains are stitched by ``flow/scan.tcl`` with odb rather than by ``execute_dft_plan``, which
was not tried because it brings its own scan ports and has no way to put the ``cfg_clk`` registers
on chain 7 alone. Each clock's registers are split into equal strips from west to east, and each
chain runs through its strip in 20 um bands from south to north, changing direction at every
band. A ``sg13g2_buf_2`` beside each port starts and ends the chain, in place of the tie cell that
held ``scan_out`` low. Each reset synchronizer's first stage is moved to sit just ahead of its
second stage, so its output still reaches only the second stage and no chain can end on it. Chain
7 ends on ``u_cfg_reset_sync.stage_2``. ``repair_design`` then added 65 buffers for Q pins that had
reached their fanout limit.

=====  =========  =========  ==================
chain  clock      registers  chain wire (um)
=====  =========  =========  ==================
0      clk        829        17,846
1      clk        829        19,710
2      clk        829        19,271
3      clk        830        17,653
4      clk        829        19,164
5      clk        829        19,570
6      clk        830        19,716
7      cfg_clk    186        15,689
=====  =========  =========  ==================

``scripts/check_floorplan.tcl`` on the stitched database reports ``8 chains stitched through all
5991 registers``.

Clock tree
----------

The first tree was built with the stock structure (63 clock gates from synthesis) and the kit's
fanout limit (clusters of 8, buffers every 100 um). At the slow corner the ``clk`` registers saw
2.67 to 3.44 ns, a skew of 0.77 ns, from 2,872 tree cells. Synthesis gives each enable one gate,
and the three largest gates clock 1,104, 960 and 864 registers, each spread over more than
1,000 um. The tree builder treats gates as macro sinks, clusters them over up to 1,569 um and balances their deep
subtrees with chains of ``sg13g2_buf_16`` delay buffers.

``flow/cts.tcl`` now clones each gate so that every copy clocks the registers of one 150 um square
of a grid (at most 32) and sits among them. The 63 gates became 584. The tree builder then
clusters gates and SRAMs in groups of 4 within 150 um.

=============================  ==================  ==================
``clk`` at slow                stock gates         gates cloned
=============================  ==================  ==================
latency (ns)                   2.67 to 3.44        3.04 to 3.37
skew (ns)                      0.77                0.33
tree cells                     2,872               2,990
tree cell area (um2)           69,825              114,632
=============================  ==================  ==================

The ``cfg_clk`` tree is small, and its registers arrived 1.175 ns ahead of the ``clk`` registers
of the crossing bank at the slow corner. The stage delays its root by a chain of ``sg13g2_buf_2``
until the mean arrivals match::

    cfg_clk against the crossing bank at slow: 1.175 ns before, 0.024 ns after 9 delay buffers
    at fast: 0.049 ns after

Latencies after the balance, over register clock pins (late arrivals at slow, early at fast):

=========  ======  =====  =====  =====  =====
clock      corner  min    mean   max    skew
=========  ======  =====  =====  =====  =====
clk        slow    2.966  3.237  3.383  0.416
clk        fast    1.287  1.449  1.539  0.253
cfg_clk    slow    3.064  3.213  3.296  0.232
cfg_clk    fast    1.180  1.379  1.428  0.248
=========  ======  =====  =====  =====  =====

The SRAMs stay on the tree and are not clocked early. Their ``A_CLK`` arrives at 3.21 to 3.39 ns
at slow and 1.44 to 1.51 ns at fast, within 0.15 ns of the register mean.

After the tree the constraints are read again, so that port budgets follow it. Setup repair with a
0.1 ns margin resized 78 cells and added 2 buffers. Hold repair with a 0.08 ns margin started from
499 endpoints, the worst at ``u_line_memory_1.u_macro/A_DIN[46]`` (-0.94 ns), and added 727 hold
buffers, well inside the 1,500 to 2,000 budgeted::

    wns max 0.00
    tns max 0.00
    worst slack min 0.07
    tns min 0.00

The worst setup endpoints are the block enable into its original clock gate and ``scan_en`` into
gate copies (+0.11 to +0.13 ns).

Global route
------------

Signals and clocks use Metal2 to Metal5, with the tracks of the floorplan and layer adjustments of
0.65, 0.5, 0.15 and 0.15. The first route needed 13 extra iterations and ended without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          177128         87259           49.26%             0 /  0 /  0
    Metal3          308391        148473           48.14%             0 /  0 /  0
    Metal4          437193         62735           14.35%             0 /  0 /  0
    Metal5          522685         87576           16.76%             0 /  0 /  0
    Total          1445397        386043           26.71%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3606724 um

With parasitics from these routes, setup failed by 2.46 ns on one path::

    2    0.186    2.778    2.204    8.203 ^ _41767_/Y (sg13g2_o21ai_1)
    1    0.188    2.167    2.936   11.138 v _44232_/Y (sg13g2_a21oi_1)
    ...
                                   -2.459   slack (VIOLATED)   u_window.read_sample[18]

The path runs from a cell in the street at (570, 807) to a cell at (596, 565) below
``u_line_memory_2`` and back. Placement estimated about 270 um each way, but no signal crosses a macro
north to south, so the routes detour round the macro and the two small gates drive 0.19 pF each.
The stage now repairs on the routed lengths (``repair_design``, then setup and hold repair) and
reroutes the changed nets incrementally.

==========================  ===============  ===============
global route, estimated     first route      after repair
==========================  ===============  ===============
setup WNS, slow (ns)        -2.46            0.00
setup TNS, slow (ns)        -4.31            0.00
worst setup, clk (ns)       -2.46            +0.12
hold worst (ns)             -0.19            +0.01
hold TNS (ns)               -1.56            0.00
overflow (gcells)           0                0
==========================  ===============  ===============

The repair added 2 buffers and resized 12 cells for setup and slew, and added 78 hold buffers.
The worst hold endpoints are the pair table's address pins (+0.01 ns), inside the 0.08 ns margin
that repair aimed for, because the last incremental route lengthened some of their wires.

===========  ========
stage        wall (s)
===========  ========
scan         36
cts          268
grt          191
===========  ========

Not run or not checked
----------------------

- Detailed routing, antenna repair, extraction and ``signoff`` timing were not run, so every
  figure above rests on estimated parasitics.
- The chains were not shifted in simulation.
- Idle power was not measured. Cloning the clock gates moves clock buffers from below the gates to
  above them, and the tree grew by 44,800 um2, so the idle-power figure must be taken on this tree
  before the cloning is kept.
- The clock latency stays at about 3.2 ns at slow with either structure. The tree builder still
  inserts 364 delay buffers to balance the gate subtrees, which was not investigated.
- The hold margin left at the SRAM pins after global route is 0.01 ns and must be checked again
  after detailed routing.
