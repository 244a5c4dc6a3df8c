Design review
=============

The plan was reviewed before any design work by working concrete cases through it (area and pin counts
against the floorplan, timing budgets, clock and power plans, and the design's own hazards). A second
review of the plan added cases S1 to S6. Nothing was run in either review. Each row gives the failing
case, its severity, the fix now in :doc:`spec` or :doc:`interface`, and the bench run or flow run that
covers it. Bench runs are named by their ``+test=`` argument.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The enable waited for an echo sample in every step, so the last depth points of a firing and the
       drain after ``run`` cleared never ran.
     - A firing is ``512 + L`` steps; steps past the echo and the drain pass are input-free.
     - workload (512 words, ``line_tlast`` at 511), stop
   * - R2
     - high
     - At ``N_ECHO`` = 544 one firing of stall overflowed the 512-word buffer, and recovery took about 85
       firings.
     - ``N_ECHO`` is at most 496, the buffer absorbs a stall of 508 words, and the interface note states
       the stall absorbed and the recovery rate.
     - stall (full firing at ``N_ECHO`` = 496, no overflow), overflow
   * - R3
     - high
     - Markers were counted after the FIFO with no firing number, so a loss shifted every later table
       entry and group boundary unflagged.
     - Capture counts markers and writes a header word with the 10-bit frame firing number. The
       sequencer skips missing firings without renumbering and flags the group.
     - overflow, reset_core
   * - R4
     - high
     - The first firing after ``run`` streamed uninitialised SRAM, partial sums left after a core reset,
       and a drained group went out twice.
     - A group streams only once it holds data. Core reset, arming and a finished drain clear that
       state.
     - workload (nothing before group 0 completes), reset_core, stop; four-state simulation
   * - R5
     - high
     - With the output register behind the block enable, a word was taken twice after a stall or the
       enable never rose.
     - Output register and skid buffer have their own enable; the block enable reads their occupancy.
     - stall (random ``line_tready``, each word once and in order; RTL assertion on the stop latency)
   * - R6
     - medium
     - A configuration reset cleared ``run`` and ``N_ECHO`` inside the core's setup window; a core reset
       left an AXI read without a response and moved SRAM inputs inside their hold window.
     - Both resets are synchronized in assertion and release; the core takes ``N_ECHO`` at arming; an
       access under way ends with SLVERR.
     - reset_cfg, reset_core (each in mid-traffic with a table access in flight and an access in the
       first cycle after the reset ends); recovery and removal at sign-off
   * - R7
     - medium
     - A 64-bit entry written as two halves could be loaded half old, and a port write meeting a load had
       no rule.
     - The lower half is staged and the whole entry written with the upper half. Loads go first, and a
       write takes effect at the next load of its entry.
     - axi (table update while running, checked against the model)
   * - R8
     - high
     - The plan's cell area was a floor. With the kit's cells the outline gave 59.5% utilization and the
       street held the lanes at 92% density.
     - Outline sized from the first synthesis, south macro row on the notch line, window in and below the
       gap.
     - placement run ``place-6`` in ``runs/02-placement.rst``: 52.0% over the L core
   * - R9
     - medium
     - Separately built ``clk`` and ``cfg_clk`` trees needed about 2.45 ns of hold delay on every
       crossing into the pair table pins.
     - Every crossing is registered once in a bank beside the register port, and the pair table is
       written from ``clk`` registers only.
     - clock tree run ``cts-6`` in ``runs/03-clock-tree-and-global-route.rst``: ``cfg_clk`` within
       0.024 ns of ``clk`` at the crossing bank at slow, 727 hold buffers
   * - R10
     - medium
     - No signal can cross a macro north to south, so the sequencer's address lines went round the pair
       table.
     - Layer directions stated, sequencer at the table pins, a channel kept free through the gap.
     - global route ``grt-6``: congestion map in ``runs/``, no overflow; one window path detoured
       round ``u_line_memory_2`` and was repaired at global route
   * - S1
     - high
     - A restart did not define firing 0: after ``run`` cleared at firing 10 and rose again, the new
       firing 0 was tagged 11 and added to old sums, unflagged. After a core reset with ``run`` kept at 1
       the block waited for ever or started mid-group.
     - Arming on a rise of ``run`` empties the echo buffer and numbers the next marker firing 0. After a
       core reset ``run`` must be written 0 and then 1.
     - stop (restart after a stop), reset_core
   * - S2
     - high
     - An asynchronous reset assertion in one domain changed registers that the other domain was
       sampling, and the change was not a timed path.
     - Both reset synchronizers synchronize assertion too, so every register changes at a clock edge and
       every change is timed, also into the other domain and the SRAM inputs.
     - reset_cfg, reset_core; recovery and removal at sign-off
   * - S3
     - high
     - The pair-table loader was behind the block enable. A stall during a load either hung a register
       port read or let the port change ``A_DOUT`` before the frozen load took it.
     - The loader, its read register and the shadow registers have their own enable. Only the swap at
       the firing boundary waits for the block enable.
     - stall (register port reads during the stall)
   * - S4
     - high
     - A loss across a group boundary merged groups, and a loss of 64 firings went unnoticed because
       the 5-bit tag and parity aliased.
     - Headers carry the 10-bit frame firing number and a dropped bit. A change of group opens a new
       group and streams the old one flagged.
     - overflow
   * - S5
     - high
     - After a dropped firing the next firing ran with the dropped firing's entries.
     - Shadow entries carry their firing number; on a mismatch at the boundary the array waits while the
       right entries load.
     - overflow (firings after the loss bit-exact)
   * - S6
     - medium
     - An echo cut short by overflow hung the block when no further marker came.
     - A cut firing runs input-free to its end when the buffer is empty and capture has closed the
       firing, and capture closes a firing 16 cycles after the AFE falls silent once ``run`` clears.
     - overflow, stop
