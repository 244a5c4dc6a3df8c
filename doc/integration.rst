Integration notes
=================

``sabf`` is delivered as one flat hard block for the console ASIC's top level. This note lists what
the chip integration needs to know beyond the ports of :doc:`interface`.

Outline and neighbours
----------------------

The block is an L with a bounding box of 2,142.72 x 1,436.40 um. The south-east notch, a third of
the width and 40% of the height (714.24 x 574.56 um), is left for the receive AFE interface block.
The die polygon and its derivation are given in :doc:`floorplan`.

The AFE interface block sits in the notch and abuts the block along the notch's west side, the
vertical edge at x = 1,428.48 um. The ADC inputs sit on that edge, so that the AFE block's outputs
can face them across the abutment. The notch's top edge (y = 574.56 um) carries no pin. In the
LEF the L is drawn on the OVERLAP layer and no layer is obstructed in the notch, so a placer may put
the AFE block inside the block's bounding box.

Pins
----

Every signal pin is a stub 1 um deep and 0.24 um wide on the die edge. The spans below are those of
the pin centres in the LEF of run 10b, which ``make views-readback`` found equal to the final database
(coordinates in um from the block's origin).

==========================================  ====  ==========  =========  ====================
pins                                        bits  edge        layer      span along the edge
==========================================  ====  ==========  =========  ====================
``adc_marker``, ``adc_sample_a``,           26    notch west  Metal3     y = 224.28 to 553.14
``adc_sample_b``, ``adc_valid``
``line_tdata``, ``line_tvalid``,            149   north       Metal2     x = 811.20 to 1,331.52
``line_tlast``, ``line_tuser``,
``line_tready``
``axi_*``                                   108   west        Metal3     y = 853.02 to 1,204.14
``clk``, ``cfg_clk``, ``rst_n``,            4     west        Metal3     y = 1,207.08 to 1,217.16
``cfg_rst_n``
``scan_en``, ``scan_mode``, ``scan_in``,    18    west        Metal3     y = 793.80 to 849.66
``scan_out``
``VDD``, ``VSS``                            2     inside      TopMetal1  straps, see Power
==========================================  ====  ==========  =========  ====================

Clocks
------

``clk`` (120 MHz) and ``cfg_clk`` (60 MHz) must come from one source, with every rising edge of
``cfg_clk`` on a rising edge of ``clk``. Both clocks are declared at their pins from time zero, and
every path between them is timed as synchronous. The block's timing therefore assumes that the two
pins see their common edges at the same time, with no skew between the roots. Any skew that the
chip's tree leaves between the two pins comes out of the slack of the paths that cross between the
domains (table below). Neither clock may be stopped while the other domain sends a request, since a
request is a toggle that the other side must see.

Insertion delay from the pin to the registers, with the final parasitics and without derates, from
the Liberty views of run 10b (the same as the block's own timing, see below), rising edge:

=================  ===================  ===================
corner             ``clk``              ``cfg_clk``
=================  ===================  ===================
slow_1p08V_125C    2.227 to 2.483 ns    2.365 to 2.474 ns
fast_1p32V_m40C    0.945 to 1.046 ns    0.959 to 1.005 ns
=================  ===================  ===================

Worst slack of the paths between the domains on the final database of run 10b, in OpenROAD with the
functional constraints, their 5% OCV derates and the final parasitics (``make domain-crossings``):

=========================  ===================  ===================
paths                      setup at slow (ns)   hold at fast (ns)
=========================  ===================  ===================
``clk`` to ``cfg_clk``     4.78                 0.15
``cfg_clk`` to ``clk``     4.59                 0.25
=========================  ===================  ===================

A ``cfg_clk`` pin that is late against ``clk`` eats into the hold slack of the first row, and an
early one into that of the second, so the chip must keep the two pins within 0.15 ns of each other at
the fast corner.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous at the pins and may be asserted and released at any
time, together or alone. Each acts two edges of its own clock after it falls, so its clock must run
during reset. Software must write ``run`` to 0 and then 1 after a core reset alone. Each pin drives
only the first stage of its synchronizer, and the block bounds that path to one ``clk`` period
without a hold check. The Liberty views turn the bound into a setup check against the reset's own
clock, with no hold check. In shift mode ``scan_mode`` holds both synchronizers' outputs inactive.

Port timing
-----------

The budgets below are the specification's and are what the block was closed against. They count
from the mean clock arrival at the block's registers.

==================  ==========  ===================================
ports               clock       budget outside the block
==================  ==========  ===================================
``adc_*``           clk         3.3 ns input delay
``line_tready``     clk         3.75 ns input delay
``line_*`` out      clk         3.75 ns output delay
``axi_*``           cfg_clk     8.3 ns input and output delay
``scan_*``          both        10 ns in shift mode at 20 MHz
==================  ==========  ===================================

Inputs are assumed driven by ``sg13g2_buf_2`` (``sg13g2_buf_4`` for clocks, resets and scan control)
and outputs loaded with 10 fF. At a top level that uses the Liberty views, the block's checks and
clock-to-output arcs are taken at its clock pins with the insertion delay inside them, so the top's
budgets count from the clock pins.

Power
-----

The block's supply pins are its TopMetal1 straps (``VDD`` and ``VSS``), 2.2 um wide at a 75.6 um
pitch, which run north to south over the whole L (28 pin shapes of each net, as sign-off read them on
run 10b).
TopMetal2 is free for the chip's grid, which must join the TopMetal1 straps along their length.

The specification allows 3% of static IR drop on each rail. The block's sign-off checks its own
drop, fed at its TopMetal1 pins, against that limit, and read 0.08% (0.98 mV on ``VDD``, 0.85 mV on
``VSS``) on run 10b. The drops of the chip's grid and the block's add, so the chip's own drop at the
block's straps must stay within 3% less the block's figure.

Metal fill and density
----------------------

The block is not filled. The GDS of run 10b holds no fill (datatype 22) and no no-fill (datatype 23)
shape on any layer, and the kit's density rules were not run on the block, since it holds no fill.
The chip fills the block's area with its own fill and runs the density rules over the whole die.
Because the LEF obstructs every layer up to TopMetal1 over the L, that fill must be placed on the
merged layout and not on the abstract.

Test
----

The modes are ``func`` and ``shift``. In functional mode ``scan_mode`` and ``scan_en`` must be held
at 0 and the chain inputs low. In shift mode ``scan_mode`` is 1 and both clocks run at 20 MHz in
phase. ``scan_en`` is free in shift mode. It is 1 while the chains shift and 0 for capture, and it
is timed with the scan inputs' budget (10 ns of the 50 ns period). Eight chains run from
``scan_in[i]`` to ``scan_out[i]``, with the lengths traced on the final database of run 10b:

=======  ===========  =========================
chains   clock        flops in each
=======  ===========  =========================
0 to 6   ``clk``      829 or 830 (5,805 in all)
7        ``cfg_clk``  186
=======  ===========  =========================

The SRAM arrays are not on the chains. The SRAM wrappers tie ``A_DLY`` to 1 and every BIST input
(``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``,
``A_BIST_DIN``, ``A_BIST_BM``) to 0, with the bit mask at all ones, so the macros' BIST cannot be
reached from the chip and the arrays are tested only through the functional ports.

Hand-off views
--------------

The block is handed over as the views below. ``make views`` builds them into ``build/views/`` from
the final database and the per-corner parasitics of the final stage, with ``flow/views.tcl``
writing one view in each openroad session.

==============================  ===========================================  ==============================================
file                            contents                                     made by
==============================  ===========================================  ==============================================
``sabf.gds``                    layout, cells and SRAMs merged               copy of the final stage's GDS
``sabf.lef``                    abstract with outline, pins, obstructions    ``write_abstract_lef``, obstructions redrawn
``sabf_slow_1p08V_125C.lib``    timing model, functional mode                ``write_timing_model``, slow corner alone
``sabf_typ_1p20V_25C.lib``      timing model, functional mode                ``write_timing_model``, typical corner alone
``sabf_fast_1p32V_m40C.lib``    timing model, functional mode                ``write_timing_model``, fast corner alone
``sabf.v``                      netlist without fill cells                   ``write_verilog`` in the final stage
``sabf_<corner>.spef``          parasitics, slow and fast with capacitance   extraction in the final stage
                                scaled by 1.12 and 0.88
``sabf_func.sdc``               functional constraints, resolved             ``write_sdc`` after reading the mode's SDC
``sabf_shift.sdc``              scan shift constraints, resolved             ``write_sdc`` after reading the mode's SDC
==============================  ===========================================  ==============================================

LEF abstract
~~~~~~~~~~~~

The macro is the 2,142.72 x 1,436.40 um bounding box, and its outline is drawn on the OVERLAP
layer so that placers see the L and leave the notch to the AFE interface block. Signal pins are on
Metal3 (west edge and the notch's west side) and Metal2 (north edge). ``VDD`` and ``VSS`` are the
TopMetal1 straps.

- Every layer from Metal1 to TopMetal1 is obstructed over the whole L, except for a window of one
  minimum spacing round each pin. TopMetal2 carries no obstruction, since it belongs to the chip.
- We redraw the obstructions because ``write_abstract_lef`` obstructs the notch on every layer,
  TopMetal2 and the approach to the ADC pins included, and covers only 61 to 62% of Metal4 and
  Metal5 over the L.

Liberty views
~~~~~~~~~~~~~

Each corner is written in its own session with only that corner's libraries loaded. With several
corners in one session the fast view takes the slow corner's clock-to-output delays, which would
hide hold misses at the top. The models hold setup and hold checks on the inputs, clock-to-output
tables against load on the outputs, and the clock insertion delay of ``clk`` and ``cfg_clk`` (min
and max clock tree path).

- The models leave out the port drivers of the SDC. ``write_timing_model`` adds the driving cell of
  a clock port into every arc, so the chip's own clock buffer would count twice. With the
  ``sg13g2_buf_4`` left on ``clk``, ``clk`` to ``line_tdata[0]`` read 170 ps longer at the slow
  corner.
- The 10 fF output loads are cleared and the parasitics read again before the model is written.
  Otherwise every clock-to-output arc carries the load twice (46 ps at the slow corner).
- Input checks are scalar values for an ideal edge at the pin. Scan ports, ``axi_wstrb`` and address
  bits 1 and 0 have no arcs, since they are held or unread in functional mode. ``scan_out`` has
  clock-to-output arcs, although the functional mode bounds it only by a ``set_max_delay``.
- ``VDD`` and ``VSS`` are pg_pins at the corner's voltage, and the area is the footprint of the L
  (2,667,429 um2).

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

- OCV. ``write_timing_model`` sets the SDC's derates aside, so the arcs carry none. The chip applies
  its own derates to the arcs, or times the block flat with ``sabf.v``, the SPEF and
  ``sabf_func.sdc``, which hold the block's 5% derates.
- Power. The Liberty views hold no leakage or internal power. The chip's power analysis reads
  ``sabf.v`` with the SPEF and its own activity, in which the SRAMs come with their own views. On
  run 10b the standard cells drew 46.453 mW at full load and 4.840 mW idle at the typical corner
  (:doc:`power`).
- Shift mode. It is not modelled, so it is timed flat with ``sabf.v``, the SPEF and
  ``sabf_shift.sdc``.

Read-back
~~~~~~~~~

``make views-readback`` (``scripts/views_readback.tcl``) reads the views as a top level would, in
separate OpenROAD sessions for the slow and fast corners. It reads the kit's technology and cell LEF
with ``sabf.lef`` and holds the macro's size, its OVERLAP shape and every pin's layer and boxes to
the final database, and checks that no layer is obstructed in the notch. It then instantiates the
macro in a top whose ports carry the block's pins, reads the corner's Liberty view and the
functional constraints, and compares the worst setup and hold slack through every port and the
insertion delay of both clocks with the block's own timing from the final database and that
corner's SPEF. Both sides leave out the drivers and derates and count the budgets from the clock
pins. It fails on a missing or extra pin, a moved box, a library of another corner, or a difference
of more than 5 ps. The resets and ``scan_out``, which only a ``set_max_delay`` bounds in the
block, are not compared.

On the views of run 10b (final database ``build/flow/final/sabf.odb``) the read-back passed at both
corners. Over 550 port checks at each corner the largest difference was 0.5 ps at slow and 0.3 ps
at fast, and the insertion delays agreed to 0.1 ps.

Constraints
~~~~~~~~~~~

``sabf_func.sdc`` and ``sabf_shift.sdc`` are the mode's constraints as the timer resolved them
after the tree, with the slow and fast parasitics loaded. They contain the block's drivers and
loads. Each port budget names the register clock pin nearest the mean clock arrival at both corners
(``-reference_pin``), so the files serve flat timing of ``sabf.v`` and not the Liberty views. Read
back on the final database of run route-6, they gave the same worst setup slack, total negative
slack and worst hold slack as the commented sources in ``flow/constraints/``, where the reasons for
each exception are given.

Release 1.1
-----------

Release 1.1 (ECO 1, ``LOST_FIRINGS``) keeps the pins, their order, the outline and the place of
every cell of release 1.0, so the chip's floorplan keeps 1.0's LEF. The views were written by
``make eco1-views`` from run eco1-m's final database and read back by ``make eco1-views-readback``:
550 port checks at the slow and the fast corner, no difference between block and views, and equal
insertion delays.

=====================  ==========================================================================
view                   change from release 1.0
=====================  ==========================================================================
LEF                    none, byte for byte
Liberty                port arcs move by up to 0.17 ns: the worst ``axi`` input setup slack at
                       slow is 6.411 ns against 6.577 ns (the address decode gained 0x01C), the
                       other port groups within 10 ps; the port budgets hold at both corners
netlist, SPEF, GDS     new: 472 cells added (55 antenna diodes besides) and 594 removed; the nets
                       whose pins changed and 922 neighbours routed again, the other 39,699 nets
                       of 1.0 with 1.0's wires (``runs/09-eco1-lost-firings.rst``)
SDC                    the same budgets; the register named as each port budget's
                       ``-reference_pin`` is another one of the same group
=====================  ==========================================================================

The register port answers 0x01C, which answered DECERR in 1.0. The scan chains are longer by the 33
new registers: chain 2 (``clk``) holds 846 registers and chain 7 (``cfg_clk``) 202, and the shift
simulation passes through all 6,024. The read-back gives insertion delays of 2.236 to 3.017 ns (slow)
and 0.952 to 1.257 ns (fast) for ``clk``, and 2.351 to 2.543 ns and 0.948 to 1.028 ns for
``cfg_clk``; release 1.0's ``clk`` spans 2.227 to 2.483 ns and its ``cfg_clk`` 2.365 to 2.474 ns at
slow. The late end of ``clk`` is the 16 new count registers, which sit behind a new gate copy and
its buffer at the end of a leaf of 1.0's tree. Setup and hold inside the block are met with this
spread (sign-off slack in the release run of ``signoff/sabf_eco1.toml``).

Speed grade 133
---------------

The speed grade 133 runs ``clk`` at 133.33 MHz (7.5 ns) and ``cfg_clk`` at 66.67 MHz (15.0 ns),
synchronous and edge-aligned as before, with release 1.1's function and register map. It keeps
release 1.1's pins, their order and the outline, so the chip's floorplan keeps the same LEF, and its
base layers are a new implementation (:doc:`speed_grade_133`). The views were written by
``make s133-views`` from run s133-e's final database and read back by ``make s133-views-readback``:
550 port checks at the slow and the fast corner, no difference between block and views, and equal
insertion delays.

=====================  ==========================================================================
view                   change from release 1.1
=====================  ==========================================================================
LEF                    none, byte for byte (compared with release 1.0's, which 1.1 keeps)
Liberty                new arcs from the new layout, with the grade's clocks
netlist, SPEF, GDS     new: the grade's own synthesis at 7.5 ns and layout (143,600 components in
                       the DEF with fill, against 144,838 for release 1.0)
SDC                    periods 7.5 and 15.0 ns; the same external delays in ns; the reset,
                       ``scan_mode`` and ``scan_out`` bounds at 7.5 ns
=====================  ==========================================================================

The budgets outside the block are those of the port timing table above, in ns, now against the
shorter periods. The read-back gives insertion delays of 1.764 to 2.542 ns (slow) and 0.754 to
1.069 ns (fast) for ``clk``, and 2.548 to 2.837 ns and 1.026 to 1.137 ns for ``cfg_clk``. The paths
between the domains on run s133-e's final database (``make s133-domain-crossings``):

=========================  ===================  ===================
paths                      setup at slow (ns)   hold at fast (ns)
=========================  ===================  ===================
``clk`` to ``cfg_clk``     4.52                 0.06
``cfg_clk`` to ``clk``     3.53                 0.15
=========================  ===================  ===================

The hold margins are smaller than the base grade's, so for the grade the chip must keep its
``cfg_clk`` pin no more than 0.06 ns later and no more than 0.15 ns earlier than its ``clk`` pin at
the fast corner. The two north line-memory macros are mirrored (MY) inside the block, which the chip
does not see.

Releases 1.3 and 1.4
--------------------

Releases 1.3 (120 MHz) and 1.4 (the speed grade 133) carry release 1.1's function with the mended
stream stop and table-write response (:doc:`interface`), laid out anew with release 1.0's and the
grade's settings. Both keep release 1.0's pins, their order and the outline, and their LEFs are byte
for byte release 1.0's. Their views were written by ``make eco2-views`` and ``make s133-eco2-views``
from runs eco2-c and s133-eco2-c and read back with no difference (550 port checks at each corner).

==================  =========================  =========================
insertion (ns)      release 1.3                release 1.4
==================  =========================  =========================
``clk`` slow        2.202 to 2.521             1.769 to 2.516
``clk`` fast        0.929 to 1.072             0.760 to 1.058
``cfg_clk`` slow    2.402 to 2.536             2.339 to 2.639
``cfg_clk`` fast    0.953 to 1.024             0.906 to 1.060
==================  =========================  =========================

The flow of both releases times the changes that a reset causes through register clear pins, and
``make eco2-reset-arcs`` and ``make s133-eco2-reset-arcs`` time them on the final databases at both
corners. The Liberty views leave these arcs out, like the views of the earlier releases, so a top
level that reads them does not see a reset's change at the ports. Inside the block the worst such
leg to a port has +1.532 ns at slow in release 1.3 and +1.567 ns in release 1.4. The paths between the domains, reset legs
included (``make eco2-domain-crossings``, ``make s133-eco2-domain-crossings``):

=========================  =====================  =====================
paths                      release 1.3            release 1.4
                           setup slow, hold fast  setup slow, hold fast
=========================  =====================  =====================
``clk`` to ``cfg_clk``     3.44, 0.15 ns          2.48, 0.11 ns
``cfg_clk`` to ``clk``     1.32, 0.10 ns          0.77, 0.11 ns
=========================  =====================  =====================

At the fast corner the chip must keep its ``cfg_clk`` pin no more than 0.15 ns later and no more than
0.10 ns earlier than its ``clk`` pin for release 1.3, and no more than 0.11 ns either way for release
1.4.

Releases 1.5 and 1.6
--------------------

Releases 1.5 (120 MHz) and 1.6 (the speed grade 133) carry the function of releases 1.3 and 1.4 with
the output stage reduced to its output register (:doc:`spec`, Block enable), laid out anew with the
settings of releases 1.3 and 1.4. The port behaviour is that of releases 1.3 and 1.4, cycle for
cycle. Both keep release 1.0's pins, their order and the outline, and their LEFs are byte for byte
release 1.0's. Their views were written by ``make eco3-views`` and ``make s133-eco3-views`` from runs
eco3 and s133-eco3 and read back with no difference (550 port checks at each corner).

==================  =========================  =========================
insertion (ns)      release 1.5                release 1.6
==================  =========================  =========================
``clk`` slow        2.196 to 2.462             1.722 to 2.496
``clk`` fast        0.939 to 1.046             0.740 to 1.054
``cfg_clk`` slow    2.294 to 2.452             2.377 to 2.663
``cfg_clk`` fast    0.915 to 0.998             0.952 to 1.083
==================  =========================  =========================

The earliest ``clk`` insertion of release 1.6 is that of its SRAMs, which the grade clocks early on
purpose. As for releases 1.3 and 1.4, the Liberty views leave the reset legs through clear pins out;
inside the block the worst such leg to a port has +1.813 ns at slow in release 1.5 and +1.354 ns in
release 1.6 (``make eco3-reset-arcs``, ``make s133-eco3-reset-arcs``). The paths between the
domains, reset legs included (``make eco3-domain-crossings``, ``make s133-eco3-domain-crossings``):

=========================  =====================  =====================
paths                      release 1.5            release 1.6
                           setup slow, hold fast  setup slow, hold fast
=========================  =====================  =====================
``clk`` to ``cfg_clk``     2.42, 0.15 ns          2.84, 0.07 ns
``cfg_clk`` to ``clk``     1.88, 0.07 ns          1.49, 0.13 ns
=========================  =====================  =====================

At the fast corner the chip must keep its ``cfg_clk`` pin no more than 0.15 ns later and no more than
0.07 ns earlier than its ``clk`` pin for release 1.5, and no more than 0.07 ns later and no more than
0.13 ns earlier for release 1.6.
