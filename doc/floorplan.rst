Floorplan
=========

The block is an L-shaped die with a bounding box of about 3:2. The south-east corner, a third of
the width and 40% of the height, is cut out for the receive AFE interface block. The outline was
derived as below from the netlist at RTL freeze and is a fixed figure of ``flow/settings/floorplan.tcl``
since then. The floorplan stage fails when cells and macros fill more of the L core than the 52% the
flow is set for.

Outline
-------

The L core must hold the standard cells and the macros at 52% utilization. With ``W = 1.5 H``, a
notch of ``W/3 x 0.4 H`` and core margins of 10.08 um (x) and 11.34 um (y), the L area is about
``0.867 W H`` less the margins. We solved for ``H``, rounded it to five rows (so that the notch line
falls on a row) and ``W`` to three sites (so that ``W/3`` does too), and kept the rounding that
leaves ``W/H`` nearest 1.5. The frozen netlist gives the figures below.

=====================================  ===================
figure                                 six lanes
=====================================  ===================
cell area at floorplan (scan cells)    667,108 um2
macro area (five SRAMs)                680,130 um2
L core area                            2,590,332 um2
utilization at floorplan               52.0%
die W x H                              2,142.72 x 1,436.40 um
notch (W/3 x 0.4 H)                    714.24 x 574.56 um
=====================================  ===================

The die and core are polygons given to ``initialize_floorplan``. Rows stop 15 um short of every macro.

Macros
------

The two 512x64 macros that hold the first 128 bits of the line memory sit in the north corners, pins
down (R0). The pair table sits at the east end of the notch line and the echo buffer in the short
arm against the notch, both pins up (MX). The third line-memory macro holds only bits 128 to 143 and
sits in the south-west corner of the short arm, pins up. None is turned by 90 degrees.

==================  ========================  ===========  =====================================
instance            place                     orientation  reason
==================  ========================  ===========  =====================================
u_line_memory_1     north-west corner         R0           bits 64 to 127, shared by lanes 2 and 3,
                                                           next to both other line-memory macros
u_line_memory_0     north-east corner         R0           bits 0 to 63
u_line_memory_2     south-west corner of the  MX           bits 128 to 143, out of the window's
                    short arm                              data flow
u_pair_table        east end of the notch     MX           next to the sequencer and the lanes
                    line
u_echo_buffer       south edge, against the   MX           beside capture and the ADC pins
                    notch
==================  ========================  ===========  =====================================

The plan put ``u_line_memory_0`` in the north-west. With eight lanes, a lane whose 24 bits straddle
two macros then had its saturating sum run diagonally across the street (-0.81 ns at placement), so
the two north macros were swapped (see ``runs/02-placement.rst``).

``u_line_memory_2`` first sat at the west end of the notch line. Every run from place-8 to eco-7b
then had its worst paths in the window's read port, from the sequencer's phase and the lanes' read
indices to ``u_window.read_sample``. The placer wrapped the window's registers round that macro, half
in the street above it and half in the short arm below, so the read-port paths detoured round a
macro that at six lanes holds 16 bits, and the congestion map's one hot spot was the west end of the
gap between the macros. In the south-west corner the macro leaves the middle of the block to the
window, so that interpolator, window, read ports and lanes lie in one line from the echo buffer to
the street (``runs/07-floorplan-and-closure.rst``). Its 16 read registers and their sums then lie
far from the lanes. Those paths have a whole cycle from register to register, and they were not the
worst at placement.

Street, window and read registers
---------------------------------

The street between the north macros and the pair table holds the lanes, the output stage under the
north pins and the register port with its crossing bank at the west end. The window and its read
ports fill the west of the middle, with the interpolator below them and the echo buffer and capture
near the notch. No channel blockage is needed now that the middle row has one macro.

The line memory's read data is registered at the macros' pin edge, so that the line memory's timing
starts at the pins. The placement stage moves the 144 read registers in front of their pins after
global placement and holds them there with a region, a band 20 um deep beyond the 15 um halo, which
every later legalization keeps. ``scripts/check_floorplan.tcl`` holds each of them to 40 um of its
pin (halo, band and half a register).

Pins
----

============================================  ============================  =========
ports                                         edge                          layer
============================================  ============================  =========
``axi_*``, ``clk``, ``cfg_clk``, resets,      west, across the street       Metal3
``scan_*``
``line_*``                                    north, between the north      Metal2
                                              macros
``adc_*``                                     the notch's west-facing edge  Metal3
============================================  ============================  =========

Clock tree
----------

The clock gates are cloned so that each copy drives at most 32 registers of one 150 um grid square,
and a copy of fewer than 8 joins the nearest copy of the same gate. The tree builder then builds
both trees with ``sg13g2_buf_4`` at the root and ``sg13g2_buf_2`` to ``sg13g2_buf_8`` below, without
its own latency balancing. Its balancing sizes delay chains from an estimate of one buffer's delay
that doubles with wire and load, and on run 7 it left gate copies up to 0.4 ns either side of its
target. Instead, the clock tree stage measures the arrival of every sink group (the registers of a
gate copy, and the other registers and the SRAMs grouped by driving net) and delays each group that
is more than 0.05 ns early against the mean of the clock's gated registers, one ``sg13g2_buf_2`` a
round, or one ``sg13g2_buf_4`` where the group's loads spread over more than 150 um (half perimeter
of their bounding box), so that no balance buffer drives a long wire to the 150 ps clock pin slew
limit at typical. ``cfg_clk`` is then aligned to ``clk`` at the crossing bank.

We aim for a skew of at most 0.08 ns at the fast corner between the registers and SRAMs of ``clk``,
so that a register-to-register link without logic needs no hold buffer. Such a link has 0.14 ns of
clock-to-output and 0.09 ns of negative hold time at fast. Less the 0.05 ns hold uncertainty, 0.02 ns
of OCV on the unshared clock paths and the flow's 0.08 ns hold margin, 0.08 ns is left for skew.
Fast latency is 0.41 times slow latency, so this is 0.20 ns at slow, within the 0.25 ns setup
uncertainty. ``scripts/clock_latency.tcl`` reports latency by sink group at both corners.

Power grid
----------

Metal1 follow-pins feed the rows. TopMetal1 straps of 2.2 um at a 75.6 um pitch run north to south
over the whole L and are the block's supply pins. Over every macro, Metal5 straps of 2.0 um at a
15 um pitch cross the macro's Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and reach up to
TopMetal1. TopMetal2 is left to the chip. The sign-off command's IR check reads 0.08% of static drop
on run 9b, with ``u_line_memory_2`` in the south-west corner, fed over the TopMetal1 pins.

Outline at RTL freeze
---------------------

The RTL is frozen at commit ``d1682bd``, the last commit that changed ``rtl/``. A later RTL change
needs a reason from a report, a review or a failing test. RTL freeze fixes the outline below. Its
width and height are set in ``flow/settings/floorplan.tcl``, and ``flow/floorplan.tcl`` draws the L
from them (coordinates in um, counter-clockwise from the origin, read from the floorplan database).

=====================================  ==============================================================
figure                                 value
=====================================  ==============================================================
die polygon                            (0, 0) (1428.48, 0) (1428.48, 574.56) (2142.72, 574.56)
                                       (2142.72, 1436.40) (0, 1436.40)
core polygon                           (10.08, 11.34) (1418.40, 11.34) (1418.40, 585.90)
                                       (2132.64, 585.90) (2132.64, 1425.06) (10.08, 1425.06)
bounding box W x H                     2,142.72 x 1,436.40 um (W/H 1.49)
notch                                  714.24 x 574.56 um, south-east
L area (die)                           2,667,429 um2
L area (core)                          2,590,332 um2
utilization at floorplan               52.0% (cells at synthesis with scan flops, and macros)
=====================================  ==============================================================

