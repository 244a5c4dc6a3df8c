sabf specification
==================

``sabf`` is the receive synthetic-aperture beamformer of the intravascular ultrasound console.
Each firing of the catheter's 64-element array transmits on one element and receives on two, and the
AFE interface delivers the two echoes (channels a and b) as 12-bit samples at 60 MS/s. The block
interpolates both echoes once, forms one radial line in each of its ``LANES`` lanes, which share the
interpolated samples through one short window, accumulates the line sums over the 32 firings of a
group in the line memory, and streams each finished group on a valid/ready stream of ``24 * LANES``
bits while the first firing of the next group overwrites it. The block is built with six lanes.

The structure follows the beamformer of "Ultrasound Synthetic Aperture Beamformer Architecture Based
on the Simultaneous Multi-scanning Approach" (section III): a beamformed-data memory, delays shared
through a recursion, the interpolator at the input, and a synthesized region limited so that a short
window suffices. Stored-echo synthetic-aperture imaging itself is described in "Image Improvement
Using RF Data in Medical Ultrasound".

The block is one flat level, ``sabf``, in IHP SG13G2, closed at 120 MHz at the slow corner. Ports and
registers are in :doc:`interface`. The floorplan and its derivation are in :doc:`floorplan`.

Terms
-----

=================  ===================================================================================
term               meaning
=================  ===================================================================================
step               two ``clk`` cycles, phase 0 then phase 1; the array advances one depth point a step
depth point        ``k``, 0 to 511, the radial sample index of a line
firing             one transmit with its two receive echoes of ``N_ECHO`` samples each
frame firing       ``F``, the firing's number in the frame, counted by input capture
group              32 firings, number ``F >> 5``; it forms ``LANES`` lines
pair               one transmit and receive element pair; a lane sums 64 pairs, two a firing
opening firing     the first firing that a group receives; it streams the previous group
=================  ===================================================================================

Lane count
----------

The RTL takes the lane count as the parameter ``LANES``. Values 6 to 8 keep the five macros, and the
block is built with 6, the count that brings the synthesized netlist nearest the planned cell count
(see :doc:`floorplan`). The stream carries ``24 * LANES`` bits, the line memory has
``ceil(24 * LANES / 64)`` macros and the pair table holds ``64 * LANES`` entries. A frame of 256
lines takes ``G = ceil(256 / LANES)`` groups and ``32 * G`` firings.

=====  ============  ===============  ==============  =============
LANES  stream bits   groups a frame   frame firings   frame time
=====  ============  ===============  ==============  =============
6      144           43               1,376           12.6 ms
7      168           37               1,184           10.9 ms
8      192           32               1,024           9.4 ms
=====  ============  ===============  ==============  =============

Lane ``l`` of group ``g`` forms line ``(LANES * g + l) mod 256``. With six lanes the last group of a
frame forms lines 252 to 255 and then lines 0 and 1 again.

Number formats
--------------

Every result is bit-exact against the reference model ``model/sabf_model.py``. Shifts written ``>>>``
are arithmetic (floor division by a power of two).

Echo samples
    ``x[n]``, 12-bit two's complement, ``n`` from 0 to ``N_ECHO - 1``. ``x[n]`` is 0 for ``n < 0``
    and ``n >= N_ECHO``.

Interpolated samples
    ``s[4n + p]`` for phase ``p`` of 0 to 3, 14-bit two's complement::

        acc         = h[p][0]*x[n-1] + h[p][1]*x[n] + h[p][2]*x[n+1] + h[p][3]*x[n+2]
        s[4n + p]   = sat14((acc + 32) >>> 6)

    with the four-tap cubic Lagrange phases at fractions 0, 1/4, 1/2 and 3/4 of a sample, scaled by
    256:

    =====  =======  =======  =======  =======
    phase  h[p][0]  h[p][1]  h[p][2]  h[p][3]
    =====  =======  =======  =======  =======
    0      0        256      0        0
    1      -14      210      70       -10
    2      -16      144      144      -16
    3      -10      70       210      -14
    =====  =======  =======  =======  =======

    ``sat14`` clips to -8,192 and 8,191. Phase 0 gives ``4 * x[n]`` exactly. Phases 1 to 3 can clip
    on full-scale input whose signs follow the taps, up to 2,048 x 320 / 64 = 10,240 in phase 2 for
    the pattern -, +, +, -. A strictly alternating input reaches 4,608 and does not clip.

Window
    For depth point ``k`` the window holds ``s[4k + i]`` at position ``i``, 0 to 63, for each channel.
    A lane's read index selects the position.

Delay recursion
    Each pair carries a delay relative to the window base in units of 2^-22 interpolated samples.
    With the pair entry's fields (below)::

        R(0)      = seed << 12                  34-bit two's complement
        D(0)      = d1 << 8                     26-bit two's complement
        index(k)  = (R(k) + 2^21) >>> 22        rounded half up
        R(k+1)    = R(k) + D(k)                 wraps at 34 bits
        D(k+1)    = D(k) + d2                   wraps at 26 bits

    For every legal entry the registers do not wrap: the largest ``|R|`` after 512 steps is about
    ``64 + 512 x 2.5`` samples, below 2^11.

Pair activity
    A pair is active at depth point ``k`` when ``k >= aperture_start`` (the expanding aperture). An
    active pair whose ``index(k)`` lies outside 0 to 63 reads a zero sample and sets the sticky
    window-miss bit (``STATUS.window_miss``). An inactive pair contributes 0 and sets no bit.

Product
    ``p = (sample * weight + 32) >>> 6``, 18-bit two's complement, with ``sample`` the 14-bit window
    sample of the pair's channel and ``weight`` the 10-bit unsigned apodization. The largest magnitude
    is 130,944.

Lane contribution
    ``c(k) = p_a + p_b``, 19-bit two's complement, the sum of the lane's receive-a pair (channel a)
    and receive-b pair (channel b) of the firing.

Line sum
    24-bit two's complement, one for each lane and depth point. An opening firing writes
    ``c(k)`` sign-extended. Every other firing writes ``sat24(sum + c(k))``, which clips to
    -8,388,608 and 8,388,607 once per depth point per firing. With 64 pairs the largest magnitude is
    64 x 130,944 = 8,380,416, so the clip cannot trigger with legal entries. The logic stays, and the
    coverage exclusion of its branch cites this figure.

Pair table entry
----------------

The table holds ``64 * LANES`` entries of 64 bits. Entry ``lane * 64 + 2 * (F % 32) + receive``
belongs to the lane's pair of firing ``F % 32`` of every group, with receive 0 for channel a and 1
for channel b. Every group uses the same entries, since the array is circular and the groups are
rotations of one another.

=========  ==============  ============================================================
bits       field           format
=========  ==============  ============================================================
15:0       seed            unsigned, 6 integer and 10 fraction bits (0 to 63.999)
31:16      d1              two's complement, 14 fraction bits (-2 to 2)
44:32      d2              two's complement, 22 fraction bits
54:45      weight          unsigned, 10 bits
63:55      aperture_start  unsigned depth index, 9 bits
=========  ==============  ============================================================

Firing sequence
---------------

Capture
    While the core is armed (see below), every ``adc_marker`` with ``adc_valid`` starts a firing.
    Samples after arming and before the first marker are ignored and set no status bit.
    Capture counts every marker, including those it drops, to give the frame firing number ``F``
    (0 for the first marker after arming, wrapping at ``32 * G``, 1,376 at six lanes). A marker is taken when its header and
    first sample fit in the echo buffer, and capture then writes a header word and the first
    ``N_ECHO`` samples from the marker on as they come. A sample that finds the buffer full ends its
    firing, which is then cut (see below), and sets ``STATUS.overflow``. After an overflow capture
    takes only a marker at which the buffer has room for the header and all ``N_ECHO`` samples, until
    it has taken one such marker. A firing that is not taken is dropped whole, sets
    ``STATUS.overflow`` and marks the next header with the dropped bit.
    Samples past ``N_ECHO`` before the next marker are ignored and set ``STATUS.framing``, as does an
    echo ended early by a marker or by a stop. A firing that overflow drops or cuts sets
    ``STATUS.overflow`` alone, whatever its length.

Echo buffer
    512 words of 32 bits, used as a FIFO. The room that capture checks counts the words in the macro.
    Up to three more wait in the array's read queue, which takes a word from the macro only in a cycle
    without a capture write, so a marker can be dropped and the next one taken while the lanes are
    stopped.

    ======  =================================================================
    word    bits
    ======  =================================================================
    header  [31] = 1, [11] dropped (a firing was dropped before this one), [10:0] ``F``
    sample  [31] = 0, [23:12] channel b, [11:0] channel a
    ======  =================================================================

Array
    A firing takes ``512 + L`` steps, with ``L = 24`` steps. Step ``j`` shifts the four interpolated
    samples of both channels that need ``x[j]`` into the window. The window leads the depth index by
    the 16 samples of window, the two samples of filter delay and the read and multiply pipeline. Steps
    with ``j < N_ECHO`` take one sample word from the echo buffer and wait while it is not there.
    Later steps are input-free: they shift in zeros and need no word. Consecutive firings run back to
    back, so the array takes ``2 (512 + L)`` = 1,072 cycles a firing when its input is there, below
    the 1,100 of the requirement.

Block enable
    One register, set when the next step can run: its sample word is in the echo buffer (or the step
    is input-free) and, in a pass that streams (a firing or the drain pass), ``line_tready`` is high
    or the output register is empty. It enables every datapath register. The output stage is one
    register (the output register), and ``line_tready`` reaches the enable register through logic. A
    step loads its word in an enabled cycle that follows a cycle without a load, and the enable was
    set in that cycle with the output register empty or its word taken, so each word finds the output
    register empty. With a word held the lanes stop on the second edge after ``line_tready`` falls.
    A pass whose output register is empty runs until it offers a word, because a sink may wait for
    ``line_tvalid`` before it raises ``line_tready``. Input capture, the output stage, the pair-table
    loader and the register port do not wait for the enable.

Cut firing
    A firing is cut when a header stands in the echo buffer where a sample word is due (a short echo,
    which sets ``STATUS.framing``), or when the echo buffer is empty and capture has closed the firing
    (after an overflow, or with ``run`` cleared and a marker or the AFE silent for 16 cycles). Its
    remaining steps with ``j < N_ECHO`` then run input-free, and its group is damaged. Capture closes a
    stopped firing in the 16th consecutive cycle without a sample.

Pair entries
    The sequencer loads each lane's two entries for the expected next firing ``F + 1`` into shadow
    registers during the current firing, tagged with that firing number. At the boundary the header's
    ``F`` is compared with the tag. When they differ (a firing was dropped), the array waits while the
    16 entries of the header's firing are loaded, before its first step. The first firing after
    arming always loads its entries when its header arrives, so it starts about 20 cycles after its
    marker and uses table writes made up to then. Loads take priority on the pair table over
    register-port accesses, and the loader does not wait for the block enable.

Groups
    A firing opens a group when it is the first after arming, when its group number ``F >> 5``
    differs from the previous firing's, when ``F % 32`` is not above the previous firing's, or when its
    header has the dropped bit and ``F`` follows the previous firing directly (a whole frame lost).
    A group is damaged when it lacks any of its firings 0 to 31 (by number), or when one of them was
    cut.

Streaming
    A group holds data once one of its firings has completed. The opening firing of the next group
    streams it: in each step the old sum goes to the stream and the written value is the
    contribution alone. After ``run`` clears, a drain pass of ``512 + L`` steps streams a group that
    holds data. It reads the line memory and writes nothing. A group that holds no data is never streamed,
    so nothing leaves before the first group completes, after a core reset or twice after a drain.
    Every word of a damaged group carries ``line_tuser[1]``, and every word of group 0 carries
    ``line_tuser[0]``.

Stream word
    One word for each depth point ``k`` in order, lane ``l`` in ``line_tdata[24l+23:24l]``,
    ``line_tlast`` with ``k = 511``.

Run, stop and restart
---------------------

The core is armed when it sees ``run`` rise: it empties the echo buffer, numbers the next marker
firing 0 of group 0, takes ``N_ECHO`` for the whole run, and clears the group state, ``FIRING`` and
``PERIOD``. A rise counts only
after the core has seen ``run`` low since its own reset, so that after a core reset alone software
must write ``run`` 0 and then 1. ``N_ECHO`` written while armed is used from the next arming.

When ``run`` clears, capture accepts no further marker and finishes the firing that it is writing.
A marker that arrives meanwhile is not counted and ends that echo. The samples after it are ignored
and set no status bit.
The array processes every firing that capture accepted, then drains a group that holds data, then
goes idle. A rise of ``run`` before the drain ends arms the core once it is idle.

Resets
------

Each domain has an active-low reset pin (``rst_n`` for ``clk``, ``cfg_rst_n`` for ``cfg_clk``),
taken through a two-flop synchronizer that synchronizes assertion as well as release. Every register
of the domain then changes only at a clock edge, so each change that a reset causes is a timed path,
including those into the other domain and into the SRAM inputs. Static timing sees these paths only
with the registers' clear and set arcs enabled, which OpenSTA leaves out by default. A reset acts two edges of its clock
after the pin falls. In shift mode ``scan_mode`` holds every synchronizer output inactive.

======================  =========================================================================
reset                   effect
======================  =========================================================================
``rst_n`` alone         Clears capture, echo buffer pointers, array, sequencer, group state and
                        stream, and disarms the core. Keeps the configuration registers and the
                        SRAM contents. The register port answers every access to a core resource
                        (pair table, ``STATUS``, ``FIRING``, ``PERIOD``, ``LOST_FIRINGS``) with
                        SLVERR while the core
                        is in reset, including one already under way when the reset arrives. A
                        pair-table write that has reached the table by then answers OKAY.
                        ``line_tvalid`` is low and ADC samples are ignored.
``cfg_rst_n`` alone     Returns the registers to their defaults, which clears ``run``. The core
                        stops as for a cleared ``run``. The AXI ports accept nothing.
======================  =========================================================================

Both domains see each other's reset through a synchronizer. The first access in the first cycle after
either reset ends gets the ordinary response.

Errors and recovery
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - status bit
     - cause
     - outcome and recovery
   * - overflow
     - a sample that finds the echo buffer full, or a firing without room after an overflow
     - the firing is cut or dropped whole; its group is damaged; later firings keep their numbers
   * - framing
     - samples past ``N_ECHO``, or an echo ended early by the next marker or by a stop
     - extra samples are ignored; a cut firing runs input-free to its end and its group is damaged
   * - window_miss
     - an active pair's index outside 0 to 63
     - that product reads a zero sample
   * - missing
     - a gap in the firing numbers at a firing start, a cut, or the close of a damaged group (when it
       streams or is drained)
     - the group's words carry ``line_tuser[1]``
   * - core_error (``PORT_STATUS``)
     - a register-port access to a core resource while the core is in reset
     - SLVERR, no side effect

Every bit is sticky and cleared by writing 1. A bit that is set and cleared in the same cycle stays
set.

From release 1.1 the core also counts the firings lost to overflow in ``LOST_FIRINGS``: one for each
event that sets ``STATUS.overflow``, that is, each cut firing and each dropped firing. The count is
16 bits wide and saturates at 65,535. A write to ``LOST_FIRINGS`` crosses to the core as a status clear
does and sets the count to 0, or to 1 when a loss falls in the same ``clk`` cycle. A core reset clears
it, and arming does not. The lost-firing count of a case is given by the reference model
(``lost_firings``).

Clocks and modes
----------------

``clk`` runs at 120 MHz and clocks everything but the register port. ``cfg_clk`` runs at 60 MHz
from the same source, with its rising edges on every other rising edge of ``clk``. Paths between
the two are synchronous and timed. Every signal between the domains is registered once on the
receiving side, in a bank beside the register port, and the pair table is written from ``clk``
registers only. Events that cross (a table access, a status clear) are carried as toggles, so that
they are taken exactly once whatever the phase of ``cfg_clk``.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 20 MHz in phase and
``scan_mode`` is 1, so the resets are held off. ``scan_en`` is 1 while the chains shift, which opens
every clock gate through its test pin, and 0 for the capture cycle. The tester switches it at the
shift rate, so it is timed in this mode with the scan ports' budget.

Memories
--------

All SRAMs sit behind wrappers that tie ``A_DLY`` to 1, the BIST inputs to 0 and the bit mask to ones,
and drive ``A_REN`` low on writes to avoid write-through. Every read is registered at the macro pins
at the next edge.

==================  ==================================  ===================================
instance            macro                               use
==================  ==================================  ===================================
u_echo_buffer       RM_IHPSG13_1P_512x32_c2_bm_bist     echo FIFO
u_line_memory_0..2  RM_IHPSG13_1P_512x64_c2_bm_bist     line sums by depth point
u_pair_table        RM_IHPSG13_1P_512x64_c2_bm_bist     pair entries
==================  ==================================  ===================================

The line memory reads word ``k`` at phase 0 of a step, registers the read data at the next edge,
registers ``sat24(sum + c)`` into the write-data register and writes it at the following odd edge.
A stall between the read and the write is safe, because the macro changes ``A_DOUT`` only on a read.
