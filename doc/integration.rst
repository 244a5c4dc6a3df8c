Integration notes
=================

``sabf`` is delivered as one flat hard block for the console ASIC's top level. This note lists what
the chip integration needs to know beyond the ports of :doc:`interface`.

Outline and neighbours
----------------------

The block is an L. The south-east notch, a third of the width and 40% of the height, is left for
the receive AFE interface block, and the ADC inputs sit on the notch's west-facing edge so that the
two blocks abut. The line stream leaves on the north edge and the register port, clocks, resets and
scan on the west edge. The outline is given in :doc:`floorplan`.

Clocks
------

``clk`` (120 MHz) and ``cfg_clk`` (60 MHz) must come from one source, with every rising edge of
``cfg_clk`` on a rising edge of ``clk``. The block times every path between them as synchronous, so
the chip's clock tree must keep the two roots within the skew that the block's timing view assumes.
Neither clock may be stopped while the other domain sends a request, since a request is a toggle
that the other side must see.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous at the pins and may be asserted and released at any
time, together or alone. Each acts two edges of its own clock after it falls, so its clock must run
during reset. Software must write ``run`` to 0 and then 1 after a core reset alone.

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
and outputs loaded with 10 fF.

Power
-----

The block's supply pins are its TopMetal1 straps (``VDD`` and ``VSS``). TopMetal2 is free for the
chip's grid, which must join the TopMetal1 straps along their length. The static IR drop limit of 3%
per rail is the block's own share; the chip's drop adds to it.

Test
----

In shift mode ``scan_mode`` and ``scan_en`` are 1 and both clocks run at 20 MHz in phase. Eight
chains run from ``scan_in[i]`` to ``scan_out[i]``; chain 7 holds the ``cfg_clk`` registers. The
SRAMs' BIST ports are tied off inside the block.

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
Metal3 (west edge and the notch's west-facing edge) and Metal2 (north edge). ``VDD`` and ``VSS``
are the TopMetal1 straps.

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
- ``write_timing_model`` sets the SDC's derates aside, so the models carry no OCV. The chip applies
  its own derates to the arcs.
- Input checks are scalar values for an ideal edge at the pin. Scan ports, ``axi_wstrb`` and address
  bits 1 and 0 have no arcs, since they are held or unread in functional mode. Shift mode is not
  modelled, so it is timed flat with ``sabf.v``, the SPEF and ``sabf_shift.sdc``.
- ``VDD`` and ``VSS`` are pg_pins at the corner's voltage, and the area is the footprint of the L
  (2,667,429 um2).

The figures below are from the views of run eco-7b. The delay is read with the model as a macro
in a small top-level netlist, with a 10 fF load on the output.

=================  ====================================  ==================  ==================
corner             ``clk`` to ``line_tdata[0]`` (rise)   ``clk`` insertion   ``cfg_clk`` insertion
=================  ====================================  ==================  ==================
slow_1p08V_125C    3.017 ns                              2.328 to 3.091 ns   2.625 to 3.447 ns
typ_1p20V_25C      1.888 ns                              1.492 to 1.930 ns   1.622 to 2.178 ns
fast_1p32V_m40C    1.268 ns                              1.004 to 1.301 ns   1.065 to 1.467 ns
=================  ====================================  ==================  ==================

On the views of run route-6 this delay was within 0.2 ps of flat timing of the block without
drivers or derates at every corner. That comparison was not repeated on eco-7b.

Constraints
~~~~~~~~~~~

``sabf_func.sdc`` and ``sabf_shift.sdc`` are the mode's constraints as the timer resolved them
after the tree, with the slow and fast parasitics loaded. They contain the block's drivers and
loads. Each port budget names the register clock pin nearest the mean clock arrival at both corners
(``-reference_pin``), so the files serve flat timing of ``sabf.v`` and not the Liberty views. Read
back on the final database of run route-6, they gave the same worst setup slack, total negative
slack and worst hold slack as the commented sources in ``flow/constraints/``, where the reasons for
each exception are given.
