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
