sabf interface
==============

This note gives what is seen at the ports and registers of ``sabf``, which is enough to verify the
block from. The function behind it is in :doc:`spec`.

Ports
-----

The widths are for the built ``LANES`` = 6.

=====================  ====  =====  ========  ===============================================
port                   dir   width  clock     use
=====================  ====  =====  ========  ===============================================
clk                    in    1                core clock, 120 MHz
cfg_clk                in    1                register port clock, 60 MHz, edges on every other clk edge
rst_n                  in    1                core reset, active low, asynchronous
cfg_rst_n              in    1                register port reset, active low, asynchronous
adc_sample_a           in    12     clk       channel a sample, two's complement
adc_sample_b           in    12     clk       channel b sample, two's complement
adc_valid              in    1      clk       sample strobe, high at most every other cycle
adc_marker             in    1      clk       first sample of a firing, with adc_valid
line_tdata             out   144    clk       lane l in bits 24l+23 to 24l
line_tvalid            out   1      clk       stream valid
line_tlast             out   1      clk       depth point 511
line_tuser             out   2      clk       [0] frame's first group, [1] damaged group
line_tready            in    1      clk       stream ready
axi_awvalid            in    1      cfg_clk   AXI4-Lite write address
axi_awready            out   1      cfg_clk
axi_awaddr             in    13     cfg_clk   byte address
axi_wvalid             in    1      cfg_clk   AXI4-Lite write data
axi_wready             out   1      cfg_clk
axi_wdata              in    32     cfg_clk
axi_wstrb              in    4      cfg_clk   ignored, every write is a whole word
axi_bvalid             out   1      cfg_clk   write response
axi_bready             in    1      cfg_clk
axi_bresp              out   2      cfg_clk
axi_arvalid            in    1      cfg_clk   AXI4-Lite read address
axi_arready            out   1      cfg_clk
axi_araddr             in    13     cfg_clk   byte address
axi_rvalid             out   1      cfg_clk   read data
axi_rready             in    1      cfg_clk
axi_rdata              out   32     cfg_clk
axi_rresp              out   2      cfg_clk
scan_en                in    1                scan shift enable
scan_mode              in    1                scan mode, holds resets and synchronizers off
scan_in                in    8                chain inputs
scan_out               out   8                chain outputs
=====================  ====  =====  ========  ===============================================

The scan chains are stitched after synthesis, so ``scan_out`` is low in the RTL. Chain 7 holds the
``cfg_clk`` registers and chains 0 to 6 the ``clk`` registers.

ADC input
---------

The AFE presents a sample pair with ``adc_valid`` high for one cycle, at most every other cycle
(60 MS/s). ``adc_marker`` is high with the first sample of each firing. A marker without
``adc_valid`` is ignored. A firing delivers ``N_ECHO`` samples. While the core is in reset, or not
armed, samples and markers are ignored.

Line stream
-----------

The stream follows the AXI4-Stream valid/ready rules: a word moves when ``line_tvalid`` and
``line_tready`` are both high, and a word once valid holds until it moves. A group leaves as 512
words, one for each depth point, in order, with ``line_tlast`` on the last. ``line_tuser`` is the
same on every word of a group. ``line_tready`` may be low for any time. In a pass that streams, the
lanes stop within four cycles of ``line_tready`` falling while the output register holds a word, and
no word is lost or repeated.

A group streams during the opening firing of the next group, or in the drain pass after ``run``
clears, at one word every two cycles at most. Outside those firings ``line_tready`` has no effect.

Stall absorbed
    While the lanes are stopped the echo buffer keeps filling. It absorbs a stall of one firing period
    (1,100 cycles) at any phase, for ``N_ECHO`` up to 496. A longer stall can overflow even when fewer
    words arrive during it than the buffer has room for, because after the stall the array stays as far
    behind the AFE as the stall lasted, and the buffer must hold every word that the AFE delivers in any
    window of that length.

Recovery
    Once the stall ends the array runs firings back to back in 1,072 cycles while the AFE fires every
    1,100, so the backlog falls by ``(N_ECHO + 1) x 28 / 1,072`` words each firing period. At
    ``N_ECHO`` = 480 that is about 12.6 words, and the backlog of one firing clears after about 38
    firings. A second stall within that time is absorbed only up to the free room.

Overflow
    A sample that finds the echo buffer full is dropped with the rest of its firing, and
    ``STATUS.overflow`` is set. Capture then takes the next marker at which the buffer has room for a
    header and ``N_ECHO`` samples. The cut firing runs input-free to its end, and the groups of the cut
    firing and of every dropped firing are damaged. Later firings keep their numbers.

Register port
-------------

AXI4-Lite on ``cfg_clk`` with 32-bit data and a 13-bit byte address. The registers take the lower
4 KB and the pair table the upper 4 KB. Address bits 1 and 0 are ignored.

The port handles one transaction at a time. A write is taken when both ``axi_awvalid`` and
``axi_wvalid`` are high, with ``axi_awready`` and ``axi_wready`` high together in that cycle. A read
is taken with ``axi_arready``. When a write and a read are both presented to an idle port in the same
cycle, the write is taken first. A write counts as presented once ``axi_awvalid`` and ``axi_wvalid``
are both high, and a read presented before that is taken first. The next transaction is taken after
the response handshake of the previous one. Responses are OKAY (0), SLVERR (2) or DECERR (3).

While ``cfg_rst_n`` is low, or its synchronizer has not released it, every ready and valid output is
low. In the first cycle after release the port takes a transaction.

Registers
~~~~~~~~~

=======  ============  =======  ==========================================================  =======
address  name          access   fields                                                      domain
=======  ============  =======  ==========================================================  =======
0x000    CTRL          RW       [0] run, default 0                                          cfg
0x004    N_ECHO        RW       [8:0] echo samples a firing, 1 to 496, default 480          cfg
0x008    STATUS        RW1C/RO  [0] overflow, [1] framing, [2] window_miss, [3] missing     core
                                (sticky, write 1 to clear); [8] armed, [9] busy (RO)
0x00C    PORT_STATUS   RW1C/RO  [0] core_error (sticky, write 1 to clear);                  cfg
                                [8] core_in_reset (RO)
0x010    FIRING        RO       [10:0] ``F`` of the last completed firing;                  core
                                [31:16] firings completed since arming, wrapping
0x014    PERIOD        RO       [15:0] clk cycles between the last two firing completions,  core
                                saturating at 65,535, 0 until two have completed
0x018    ID            RO       [31:16] 0x5ABF, [7:0] ``LANES``                             cfg
0x01C    LOST_FIRINGS  RW       [15:0] firings lost to overflow since the last clear,       core
                                saturating at 65,535; a write of any value clears it
                                (from release 1.1)
=======  ============  =======  ==========================================================  =======

Unlisted fields read 0 and ignore writes, and a write to a read-only register is ignored with OKAY.
Other addresses of the lower 4 KB read 0, ignore writes and answer DECERR. A write to ``N_ECHO``
whose whole 32-bit value lies outside 1 to 496 answers SLVERR and leaves the register as it was. A
core reset clears the ``STATUS`` bits, ``FIRING``, ``PERIOD`` and, from release 1.1, ``LOST_FIRINGS``. ``armed`` is set from arming until the core goes idle after a stop, and ``busy`` while the array
processes a firing or drains, stalled or not. A firing completes at its last array step, which waits
while a stalled stream holds the array.

Lost-firing count
~~~~~~~~~~~~~~~~~

From release 1.1, ``LOST_FIRINGS`` counts the firings that echo-buffer overflow damaged, so that
software can grade a frame by more than ``STATUS.overflow``. It counts one for the firing that an
overflow cuts and one for each firing whose marker is dropped for lack of room. These are exactly
the events that set ``STATUS.overflow``, and at most one occurs in a ``clk`` cycle. The count stops at
65,535 and stays there until it is cleared.

A write of any value clears the count. Like a write to ``STATUS``, it is answered with OKAY once the
clear has reached the core, and a loss after that is counted again from 0. A read returns the count
as the core held it when the read address was taken. A core reset clears the count, and a configuration reset alone
keeps it. Neither arming nor a write to ``STATUS`` changes it, and a write to ``LOST_FIRINGS`` leaves the
``STATUS`` bits as they are. Bits 31 to 16 read 0. Like ``STATUS``, it is a core resource (see below).
In release 1.0 the address 0x01C is unmapped and answers DECERR.

Pair table
~~~~~~~~~~

Entry ``e`` (0 to ``64 * LANES - 1``) sits at ``0x1000 + 8e``: bits 31 to 0 at the lower word and bits
63 to 32 at the upper word. A write to a lower word is staged in the register port and answered at
once. A configuration reset clears the staged word to 0, and a core reset keeps it. A write to an
upper word writes the whole entry, made of that word and the staged lower word, and is answered once
the entry is in the table. A read reads the addressed half from the table. Addresses past the last
entry answer DECERR, read 0 and change nothing, and a lower word written there is not staged.

Accesses to core resources
~~~~~~~~~~~~~~~~~~~~~~~~~~

``STATUS``, ``FIRING``, ``PERIOD``, ``LOST_FIRINGS`` (from release 1.1) and the pair table belong to the
core. While the core is in reset
(``PORT_STATUS.core_in_reset``), an access to them answers SLVERR, has no effect, reads 0 and sets
``PORT_STATUS.core_error``. An access already under way when the core reset arrives ends the same
way, except a pair-table write that has reached the table, which answers OKAY (from releases 1.3 and
1.4). ``CTRL``, ``N_ECHO``, ``PORT_STATUS`` and ``ID`` answer as usual during a core reset.

Where requests meet
~~~~~~~~~~~~~~~~~~~

==========================================  ==========================================================
case                                        outcome
==========================================  ==========================================================
pair-table access and sequencer load in     the load goes first, the access waits; a load in the same
the same cycle                              cycle as a write to its entry gets the old entry
write to an entry while running             used from the next load of that entry; an entry of a
                                            firing more than one firing ahead is used by that firing
lower word written twice before an upper    the last lower word is used, whatever entry it was
                                            addressed to
status bit set and cleared in one cycle     the bit stays set
loss and ``LOST_FIRINGS`` clear in one      (from release 1.1) the clear takes effect and the loss
``clk`` cycle                               is counted after it, so the count reads 1
read of ``LOST_FIRINGS`` in the cycle of a  (from release 1.1) the read returns the count with or
loss                                        without that loss; the order is free, and the next read
                                            includes it
loss at a count of 65,535                   (from release 1.1) the count stays at 65,535
``LOST_FIRINGS`` written while the core is  (from release 1.1) SLVERR and ``PORT_STATUS.core_error``
in reset                                    set; the count is held at 0 by the reset and stays 0
                                            once it ends
``STATUS`` or ``LOST_FIRINGS`` write under    the transaction is abandoned; whether the clear takes
way at a configuration reset                effect is free, and no clear follows after the reset
                                            ends; the count and the ``STATUS`` bits are otherwise
                                            kept
write and read presented in one cycle       the write first
``run`` written 0 then 1 quickly            the core finishes, drains, goes idle and then arms
``N_ECHO`` written while armed              used from the next arming
core reset with ``run`` still 1             the core stays idle until ``run`` is written 0 and then 1
first access after a core reset ends        ordinary response once ``core_in_reset`` reads 0;
                                            SLVERR while the synchronizers still hold the core
first access after a configuration reset    taken at the third or fourth ``cfg_clk`` edge after
                                            ``cfg_rst_n`` rises; ``CTRL`` and ``N_ECHO`` read
                                            defaults
table write under way at a configuration    the transaction is abandoned; whether the entry is
reset                                       written is free
window miss in a drain pass                 the lanes run with the entries loaded for the next
                                            firing, so ``window_miss`` may be set; it is free
==========================================  ==========================================================

Throughput
----------

The array takes 1,072 cycles a firing when its input is there, so with the AFE firing every 1,100
cycles each firing completes 1,100 cycles after the one before, and ``PERIOD`` reads 1,100. A frame of
1,376 firings takes 1,513,600 cycles (12.6 ms) at six lanes.
