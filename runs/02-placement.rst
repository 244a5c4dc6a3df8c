Placement on the L floorplan
============================

The flow ran from the RTL through synthesis, floorplan, power grid and placement (``make place``)
on the designed L outline, at 120 MHz, with scan flops, clock gates, 5% OCV and the specification's
uncertainty. The last run is ``place-6``, at six lanes, from the commit that adds this record.

.. image:: place.png
   :width: 100%

The picture is ``make picture``: macros hatched, registers coloured by unit (lanes red, window and
read ports blue, interpolator cyan, line memory unit orange, output stage olive, register port
green, sequencer purple, pair table brown, capture and echo FIFO pink), other cells grey.

Line-memory macro order
-----------------------

The plan put ``u_line_memory_0`` (bits 0 to 63) in the north-west and ``u_line_memory_1`` (bits 64
to 127) in the north-east. At eight lanes lanes 2 and 5 straddle two macros, and lane 5's
saturating sum then ran from the north-east macro to the south-west one (``u_line_memory_2``). The
run ``place-8-plan`` ended at -0.81 ns on that path. Putting bits 64 to 127 in the north-west
corner, next to both other line-memory macros, took that path off the list (``place-8-swap``).

Window-miss status path
-----------------------

``place-8-swap`` was placed without timing-driven placement and ended at -0.46 ns on
``u_sequencer.core_status[2]``, the sticky window-miss bit, which combined every lane's aperture
compare and range test in one cycle across the street. Timing-driven placement met it
(``place-8-timing``), and the RTL now registers each lane's miss flag with its read index, so the
status bit is set one stage later and the path is short whatever the placement.

Result at six lanes
-------------------

From ``build/flow/reports/place_timing.rpt`` of ``place-6``::

    wns max 0.00
    tns max 0.00
    worst slack min -0.73

    Endpoint                                               Required  Actual   Slack
    u_line_memory_control.stream_data[64]$_DFFE_PP_/D          7.72    7.44    0.28 (MET)
    u_line_memory_control.memory_write_data[52]$_DFFE_PP_/D    7.73    7.31    0.42 (MET)

The worst setup path is the line-memory macro's read data (6.85 ns clock to ``A_DOUT`` at the slow
corner with derate) into its stream register through two wire buffers. The read registers are not
yet at the macro pins as the plan asks, and the clock tree stage must keep them there. The hold
figure is the pair table's input hold (0.43 ns with ideal clocks), which the clock tree stage will
repair.

=======================================  ===================
figure (``place-6``)                     value
=======================================  ===================
die W x H                                2,142.72 x 1,436.40 um
L core area                              2,590,332 um2
utilization at floorplan                 52.01%
utilization after placement              53.37%
instances after placement                43,236
of which tie cells                       6,480
of which buffers                         4,495
flops behind clock gates                 5,910 of 5,991 (98.6%)
wall time (8 threads)                    synthesis 46 s, floorplan 12 s, grid 4 s, placement 280 s
=======================================  ===================

Not done or not checked in this run: scan chains are not stitched, no clock tree, no routing, IR drop
not analysed. The flow gives one tie cell to each flop that has no reset (every IHP flop has a reset
pin), which is 6,480 of the 43,236 instances; ``repair_tie_fanout -max_fanout 8`` was tried and left
the count unchanged, so sharing tie cells needs a script of its own.
