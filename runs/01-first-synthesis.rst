First synthesis and lane count
==============================

The first synthesis of the complete RTL ran with the flow's synthesis stage (``make synth``, Yosys
with ``read_slang``, ABC with the area script, clock gates inserted from register enables) at the
slow corner, at the planned eight lanes. The requirements give about 31,000 standard cells as an
estimate and let the lane count move between 6 and 10; 6 to 8 keep the five macros. We then
synthesized the same RTL at six lanes with the same script (``VERILOG_TOP_PARAMS="LANES 6"``).

Cells are counted from Yosys's ``stat`` at the end of synthesis. Logic cells leave out buffers and
tie cells, as the sign-off size check does, and the five macros.

=====  ===========  ===================  ===========  =====  ===========  =====================
LANES  all cells    buffers and ties     logic cells  flops  clock gates  cell area (um2)
=====  ===========  ===================  ===========  =====  ===========  =====================
8      48,500       9,140                39,355       7,032  66           718,030
6      39,388       7,362                32,021       5,979  63           595,452
=====  ===========  ===================  ===========  =====  ===========  =====================

The cell area leaves out the macros (680,130 um2). Eight lanes come out 27% above the estimate and
six lanes 3% above it, so the block is built with six lanes. Seven lanes would fall in between, at
about 35,700 logic cells by proportion.

What changed with six lanes:

- the stream is 144 bits and the pair table holds 384 entries, and the third line-memory macro
  holds 16 bits of each word;
- a 256-line frame takes 43 groups of 32 firings (1,376 firings, 12.6 ms at one firing every
  1,100 cycles), against 32 groups (9.4 ms) at eight lanes, so the frame firing number grew to 11
  bits;
- the throughput of one firing every 1,100 cycles holds, since it does not depend on the lane count.

The window and its read ports and the lanes are most of the logic. Most cells are small two- and
three-input gates, because the kit has no adder cells and the carry chains are mapped to
lookahead trees for the 8.33 ns period.
