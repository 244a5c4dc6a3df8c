Floorplan
=========

The block is an L-shaped die with a bounding box of about 3:2. The south-east corner, a third of
the width and 40% of the height, is cut out for the receive AFE interface block. The outline below
is computed by ``flow/floorplan.tcl`` from the synthesized netlist, so the figures are those of the
placement run recorded in ``runs/``.

Outline
-------

The L core must hold the standard cells and the macros at 52% utilization. With ``W = 1.5 H``, a
notch of ``W/3 x 0.4 H`` and core margins of 10.08 um (x) and 11.34 um (y), the L area is about
``0.867 W H`` less the margins. The script solves for ``H``, rounds it to five rows (so that the notch
line falls on a row) and ``W`` to three sites (so that ``W/3`` does too), and keeps the rounding that
leaves ``W/H`` nearest 1.5.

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

The four 512x64 macros sit in two rows along the long arm and face a street between them. The
macros keep their pins on the street side, so the north row is in R0 (pins down) and the south row
in MX (pins up). None is turned by 90 degrees.

==================  ========================  ===========  =====================================
instance            place                     orientation  reason
==================  ========================  ===========  =====================================
u_line_memory_1     north-west corner         R0           bits 64 to 127, shared by lanes 2 and 3,
                                                           next to both other line-memory macros
u_line_memory_0     north-east corner         R0           bits 0 to 63
u_line_memory_2     west end of the notch     MX           bits 128 to 143
                    line
u_pair_table        east end of the notch     MX           next to the sequencer and the lanes
                    line
u_echo_buffer       south edge, against the   MX           beside capture and the ADC pins
                    notch
==================  ========================  ===========  =====================================

The plan put ``u_line_memory_0`` in the north-west. With eight lanes, a lane whose 24 bits straddle
two macros then had its saturating sum run diagonally across the street (-0.81 ns at placement), so
the two north macros were swapped (see ``runs/02-placement.rst``).

Street, window and channel
--------------------------

The street between the rows is about 450 um tall. It holds the lanes, the read and write registers
of the line memory along the macro pin edges, the output stage under the north pins and the register
port with its crossing bank at the west end. The window, its read ports and the interpolator sit in
the southern part of the long arm, below and in the gap of the south row, with the echo buffer and
capture near the notch. A 50 um channel at the west end of the south row's gap is kept free of cells
by a placement blockage for north-south wiring, because no signal can cross a macro north to south
(Metal5 is horizontal and TopMetal1 carries power).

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

Power grid
----------

Metal1 follow-pins feed the rows. TopMetal1 straps of 2.2 um at a 75.6 um pitch run north to south
over the whole L and are the block's supply pins. Over every macro, Metal5 straps of 2.0 um at a
15 um pitch cross the macro's Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and reach up to
TopMetal1. TopMetal2 is left to the chip. The sign-off command's IR check reads 0.24% of static drop
on route-6, fed over the TopMetal1 pins.

Outline at RTL freeze
---------------------

The RTL is frozen at commit ``d1682bd``, the last commit that changed ``rtl/``. A later RTL change
needs a reason from a report, a review or a failing test. RTL freeze fixes the outline below. It is
what ``flow/floorplan.tcl`` gives for the frozen RTL, read from the floorplan database (coordinates
in um, counter-clockwise from the origin).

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

