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
     - ``N_ECHO`` is at most 496, the buffer absorbs a stall of one firing period (1,100 cycles) at any
       phase, and the interface note states the stall absorbed and the recovery rate.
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
     - The output register has its own enable; in a pass that streams the block enable waits while
       the output register holds a word and ``line_tready`` is low, so each word finds it empty.
     - stall (random ``line_tready``, each word once and in order; stalls at a slow input and in the
       drain pass; RTL assertions on the stop latency and on each word finding the output register
       empty); every line and branch of the output stage reached over all runs
       (``make eco3-output-stage-coverage``)
   * - R6
     - medium
     - A configuration reset cleared ``run`` and ``N_ECHO`` inside the core's setup window; a core reset
       left an AXI read without a response and moved SRAM inputs inside their hold window.
     - Both resets are synchronized in assertion and release; the core takes ``N_ECHO`` at arming; an
       access under way ends with SLVERR, except a table write that reached the table (OKAY).
     - reset_cfg, reset_core (each in mid-traffic with a table access in flight and an access in the
       first cycle after the reset ends, and a core reset 0 to 23 cycles after a table write, a
       clear or a read); recovery and removal at sign-off; the legs through clear pins by
       ``make reset-arcs``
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
     - Layer directions stated, sequencer at the table pins, a channel kept free through the gap. The
       channel went with the gap when ``u_line_memory_2`` moved (P8).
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

Review of the moved line-memory macro
-------------------------------------

Moving ``u_line_memory_2`` to the south-west corner of the short arm changed the floorplan's
structure, so the changed plan (:doc:`floorplan`) was reviewed again against the requirements
alone, before any run on it was read. The review ran no tool. Its findings P1 to P17 are below with
the figure that settles each, taken from the runs named (``runs/07-floorplan-and-closure.rst``).
Slack figures are setup at the slow corner with max RC, from ``flow/review_paths.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 46

   * - id
     - severity
     - finding
     - result
   * - P1
     - must fix
     - Lane 5 is bits 120 to 143, so its sum straddles ``u_line_memory_1`` (north-west) and
       ``u_line_memory_2`` (south-west). The carry and the saturation cross most of the core height
       in one cycle, and the sum-to-write path leaves the macros' pin edge.
     - The bit map is the packed one of :doc:`spec` (lane ``i`` at bits ``24 i`` to ``24 i + 23``).
       Lane 2 already straddled the two north macros. The lane 5 sums had +0.46 ns at global route
       and +1.39 ns at detailed route (route-9a, extracted), the lane 2 sums +0.30 ns at global
       route. Open: a map with two whole lanes in each macro would remove both straddles, which is
       an RTL change after freeze and was not made.
   * - P2
     - check
     - The drain takes the 16 read registers of ``u_line_memory_2`` to the output stage under the
       north pins, about 2.5 mm away.
     - Worst path from those registers +1.26 ns at global route, +2.33 ns at detailed route
       (route-9a). It ends at lane 5's write data, not at the output stage.
   * - P3
     - check
     - The address, enable and write-data registers of ``u_line_memory_2`` are not placed by the plan.
     - Worst path into the macro's inputs +4.43 ns at global route, +4.31 ns at detailed route.
   * - P4
     - check
     - The move rests on placement figures alone.
     - Figures per path set at global route, detailed route and sign-off are in the run record.
   * - P5
     - check
     - The block enable must reach the clock gates of the far corner.
     - Worst path into a clock gate's enable +4.26 ns at global route, +4.51 ns at detailed route.
   * - P6
     - check
     - The clock branch to the corner splits near the root, so OCV acts on a long unshared path.
     - The corner's SRAM clock pin lies inside the registers' spread (``scripts/clock_latency.tcl``);
       sign-off times OCV on every path.
   * - P7
     - check
     - The IR figure predates the move.
     - Sign-off's IR check on run 9b: 0.08% on ``VDD`` and 0.07% on ``VSS``, fed at the TopMetal1 pins.
   * - P8
     - check
     - The south edge of the short arm holds two macros with an unblocked gap between them.
     - The gap is 207.2 um wide (794.56 to 1,001.76 um), 177.2 um of rows inside the halos. The
       congestion map of grt-9a shows no overflow there and the block none at all.
   * - P9
     - check
     - All traffic of ``u_line_memory_2`` runs north through the interpolator and window area.
     - No overflow at global route; Metal2 and Metal3 at 49% and 48% of their capacity.
   * - P10
     - check
     - The metric of the 40 um limit is not stated, and the band's room for 64 registers is not
       shown.
     - The limit is Manhattan, from the macro pin to the register's D pin. The worst of the 144 is
       35.6 um (place-9a), and the check fails on a register moved 30 um aside.
   * - P11
     - check
     - Utilization at floorplan is 52.010%, above 52%.
     - The floorplan stage and ``scripts/check_floorplan.tcl`` allow 0.5 points of rounding above
       the 52% the flow is set for.
   * - P12
     - note
     - The plan gives no macro boxes.
     - The macro table gives each macro's place; ``scripts/check_floorplan.tcl`` prints their boxes.
   * - P13
     - note
     - The plan states no signal layer range.
     - Signals on Metal2 to Metal5 (:doc:`floorplan`, Pins and Power grid), checked by
       ``scripts/check_floorplan.tcl`` and sign-off's routing check.
   * - P14
     - note
     - Some text no longer matched the layout, and the requirements' risk note expects all three
       line-memory macros in the long arm.
     - Text corrected. The third macro holds 16 bits at six lanes, and the move is taken for the
       window's read port, whose paths were the worst of every run before it.
   * - P15
     - note
     - Whether the move is an ECO or a change of the flow.
     - A change of the flow. ``make signoff`` rebuilds every stage on the new floorplan.
   * - P16
     - note
     - The outline's script was named twice, differently.
     - Corrected.
   * - P17
     - note
     - Pin counts and the pitch of the north gap are not stated.
     - ``scripts/check_floorplan.tcl`` checks every one of the 305 signal pins against its edge and
       layer.

Review of the constraints and flow
----------------------------------

A read of the constraints, the floorplan, the flow and the run records after run 7 found F1 to F6.

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - id
     - finding
     - fix
     - shown by
   * - F1
     - ``scan_en`` was held at 0 in ``func`` and at 1 in ``shift``, so its net to 5,991 scan enables
       and every clock gate's test pin was timed in neither mode, although the tester switches it at
       the shift rate.
     - ``shift`` leaves ``scan_en`` free with the scan inputs' budget (10 ns of 50 ns); ``scan_mode``
       still holds the test logic. The functional inputs that capture now takes in are a static
       crossing in shift mode, and the resets have a reset entry for it.
     - signoff-9b: ``scan_en``'s worst setup path in shift mode +34.24 ns at slow; every shift-mode
       hold path +0.053 ns or more at fast; crossings 7 of 7. signoff-10b: +34.12 ns and +0.057 ns
   * - F2
     - Every stage took its thread count from the environment, and eco-7b's ECO ran on 7 threads
       while the flow's default is 8, so a rebuild did not repeat the signed-off database.
     - ``flow_threads`` (8) in the common settings, set by ``flow/common.tcl`` for every stage and
       given to synthesis by ``flow/flow.mk``; the environment no longer changes it.
     - every stage log of run 9 reads "Using 8 thread(s)"; run 10c, a clean checkout rebuilt from an
       empty ``build/``, gave databases byte for byte equal to run 10b's
   * - F3
     - clk skew at slow rose from 0.33 ns to 0.64 ns with ``sg13g2_buf_4`` delay buffers, with
       1,046 hold buffers after the tree.
     - The tree builder sizes its delay chains from an estimate of one delay buffer's delay that
       doubles with wire and load, so copies that needed 0.2 to 0.3 ns got 0 to 4 buffers. Its
       balancing is off, gate copies of fewer than 8 registers join a neighbour, and the clock
       tree stage delays each early sink group by measured arrivals, one ``sg13g2_buf_2`` a round,
       or one ``sg13g2_buf_4`` for a group whose loads spread over 150 um. The skew target is
       derived in :doc:`floorplan`.
     - ``scripts/clock_latency.tcl`` on cts-9b: spread 0.282 ns at slow and 0.125 ns at fast against
       0.776 and 0.305 on cts-9a; 590 hold buffers against 848. On run 9b one balance buffer drove
       registers 400 um apart (clock pin slew 155.41 ps at typical); on run 10b 13 of 337 balance
       buffers are ``sg13g2_buf_4`` and sign-off reads 90.8 ps at most, with the same spread
       (0.282 ns at slow, 0.125 ns at fast on cts-10). The 0.20 ns target is not met.
   * - F4
     - One tie cell per register without reset, about 6,500 cells and 15% of the instances.
     - ``flow/tie_share.tcl`` shares a tie cell among at most 8 pins within 60 um, after global
       placement.
     - place-9b: 6,480 tie cells to 855, 47,029 to 6,205 um2, 376 to 50 nW at the typical corner
   * - F5
     - The line memory's read registers sat two wire buffers from the macro pins at placement.
     - The placement stage moves them in front of their pins and holds them in a band by a region.
     - ``scripts/check_floorplan.tcl``: 144 registers, at most 35.6 um from their pin (place-9a)
   * - F6
     - Every stage depended on ``flow/settings.tcl`` and on file dates, so a late setting or a new
       checkout with ``build/`` kept reran the flow from the floorplan.
     - Settings are split by stage (``flow/settings/``), and a stage reads only its own and earlier
       ones. Each stage is redone when the hash of its inputs and of the stage before changes.
     - A checkout with ``build/`` kept and all dates new rebuilt nothing (run record); in run 10b a
       changed ECO script redid only the ECO, its check, the final stage and the GDS

Review of ECO 1 (lost-firing count)
-----------------------------------

The interface note and the ECO plan (:doc:`eco_lost_firings`) were reviewed against the requirements
before the ECO was written, by working cases through them. Nothing was run in the review.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - The counter's new clock gate took its clock from a ``clk`` leaf nearby, which is most often
       behind a gate of 1.0. During a ``line_tready`` stall that gate stops, so losses and clears are
       missed while ``STATUS.overflow`` is set, and the database no longer matches the netlist.
     - The gate copies take their clock only from a net that traces back to ``clk`` through buffers;
       ``flow/eco1.tcl`` stops (FLW-0105) if no such net has room.
     - overflow run, part lost_stall (cut and drops with the array stopped); sign-off equiv and
       gatesim on the ECO database
   * - E2
     - high
     - One gate drove the 16 count registers against the fanout limit of 8, and the plan checked no
       room on the other clock, reset and scan-enable nets that it loads.
     - Two gate copies with one enable, 8 registers each; every such net is chosen among nets with
       fewer than 8 loads, and a net of 1.0 loaded past 8 by the copied cones gets a new buffer for
       the new loads.
     - sign-off electrical; ECO check (``flow/eco_check.tcl``) on the extracted ECO result
   * - E3
     - medium
     - A configuration reset during a ``LOST_FIRINGS`` or ``STATUS`` write had no stated outcome, and
       the note did not say that a configuration reset alone keeps the count.
     - Two rows in :doc:`interface`: the write is abandoned, whether the clear takes effect is free
       and no clear follows; a configuration reset alone keeps the count. The crossing is the one that
       ``STATUS`` clears use, which holds the issue while either reset is seen.
     - Not tested: no bench test applies a configuration reset during a clear. reset_cfg covers a
       table write under the same crossing.
   * - E4
     - medium
     - A read already under way when the core reset arrives could return a count mixed from before
       and after the reset.
     - No change. The core reset is synchronized on assertion, so the count changes only at a clock
       edge and the view holds the count or 0. The outcome at that edge is the one that ``STATUS``,
       ``FIRING`` and ``PERIOD`` have in 1.0.
     - overflow run, part lost_reset (accesses during the reset and in the first cycle after it);
       the exact edge is not swept
   * - E5
     - medium
     - Removing every 1.0 gate that reaches no register, port or macro would also remove logic that
       drives only clock-gate enables.
     - A cell is removed only when none of its outputs has any load; gate, register, macro and port
       pins all count. Registers, gates and macros are never removed.
     - sign-off equiv, structure and gatesim on the ECO database
   * - E6
     - low
     - Register next states alone miss a changed gate enable, and new registers have no 1.0 partner.
     - The changed registers are listed from the RTL patch, the new ones are those that 1.0's netlist
       lacks, and a gate's enable is copied when all its registers are changed or new.
     - sign-off equiv against the patched netlist (files.synth)
   * - E7
     - low
     - The plan argued one increment a cycle from "a cut needs a sample without a marker", while the
       note lets a sample that finds the buffer full end its firing.
     - The argument now rests on one sample a cycle: a marker without room drops its own firing, so
       ``overflow_event`` is one bit a cycle.
     - overflow run, part lost_stall (a cut and five drops in one stall read 6)
   * - E8
     - low
     - Some mentions of ``LOST_FIRINGS`` were not marked as release 1.1, so a test written from the
       note would fail on 1.0, where 0x01C answers DECERR.
     - Every mention is marked, and the note states 1.0's answer at 0x01C.
     - axi (1.0 bench: DECERR at 0x01C; 1.1 bench: DECERR at 0x024, ``LOST_FIRINGS`` read and write)
   * - E9
     - low
     - "Clock tree of 1.0" and "wires of untouched nets" in the plan had no check that could fail.
     - ``[frozen]`` keeps the clock tree with the new sinks listed. Only the nets whose pins changed
       lose their wires; the route stage lists the neighbours that the router moved, and a goal
       bounds ``nets_rerouted``.
     - frozen and goals in ``signoff/sabf_eco1.toml``; ``runs/09-eco1-lost-firings.rst``

Review of the speed grade 133 plan
----------------------------------

The job for the 133.33 MHz grade and its limits were read against the requirements, the landed
project and the kit's Liberty before the job was given, and no flow was run in that read. Its points
S1 to S5 are taken into :doc:`speed_grade_133`, each with the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - A read register at the macro pin keeps +0.15 ns at 7.5 ns with no wire and equal clocks, and
       -0.12 ns at the table's 6.73 ns.
     - Each macro is clocked ahead of its read registers (0.5 ns below the register target, at
       least 0.35 ns ahead of the earliest read register at slow, the echo FIFO's queue included).
       The clock tree stage fails below that.
     - clock tree stage of run s133-e: leads 0.43 to 0.60 ns at slow and 0.18 to 0.23 ns at fast, read
       slack 0.47 to 0.66 ns with derates (``cts_clocks.rpt``); read paths by class at each stage
       (``make s133-classes``, ``runs/10-speed-grade-133.rst``); as built 0.39 to 0.56 ns at slow
       (``make s133-macro-clocks``); sign-off slack on s133-e
   * - S2
     - high
     - The outline holds 1.0 at 52.01%, and the flow and floorplan check stop above 52.5%.
     - The grade's utilization is reported by its floorplan check, which holds outline, pins,
       keep-outs, orientation, chains and layers. The grade's flow stops above 58.5%.
     - runs s133-a to s133-e: 52.01% at floorplan; 54.16% on s133-e's final database
       (``make s133-checks``)
   * - S3
     - high
     - The locked bench reads ``PERIOD`` as exactly 1,072 or 1,100 cycles and holds every stream beat
       to its offset, so an RTL patch that adds a pipeline stage fails it.
     - A grade RTL patch keeps every cycle count. A latency change is listed as pending with its
       paths.
     - No grade RTL patch was needed: run s133-e met setup from the clock tree stage on with release
       1.1's sources. The grade's sign-off ran the locked bench (16 of 16 items).
   * - S4
     - medium
     - Three builds in series leave no room in a session.
     - The grade's ``[frozen]`` start is 1.0's final database; ECO 1 follows 1.0's GDS and the grade's
       flow runs beside 1.0's, with at most 15 threads at once.
     - ``make signoff`` from a clean checkout: not run yet; the budget is in :doc:`speed_grade_133`
   * - S5
     - medium
     - CI at 1,282 s leaves the grade's new constraints unchecked at landing.
     - CI runs the grade's ``--early`` check on its floorplan database (the synthesized netlist with
       scan cells, macros and taps), about 2 minutes.
     - CI on clean checkouts of ``c3f2352`` and ``405289a``: 9 passed in 1,176 s and 1,145 s

A fresh reader with only the requirements, the grade's job, its limits and the plan
(:doc:`speed_grade_133`, first version) then worked cases through it. Nothing was run in that read.
Its findings G1 to G12 are below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - high
     - The plan named neither the window read port (+0.77 ns at 8.333 ns, so about -0.06 ns at 7.5 ns
       with the same delays) nor the sums of lanes that straddle two macros (P1).
     - Both are path classes in ``scripts/path_classes.tcl`` with figures at each stage. The sums of
       lane 2, which straddle the two north macros 1.3 mm apart, turned out to be the worst class.
     - ``make s133-classes`` at placement, clock tree and global route (runs s133-a to s133-e)
   * - G2
     - high
     - The clock tree check used nominal arrivals. With 5% derates on a 0.6 ns macro branch, a
       0.35 ns lead leaves the 512x64 read at +0.14 ns at the table's maximum.
     - The clock tree stage also reads each macro's read-path slack with derates and pessimism
       removal, and fails below ``macro_read_slack_min`` (0.15 ns).
     - clock tree stage, ``cts_clocks.rpt`` (run s133-b onwards; s133-b stopped on it); sign-off slack
   * - G3
     - medium
     - The pair table is a 512x64, not a 512x32, and the echo buffer's read nets carry three registers.
     - Plan corrected. The read slack is judged per instance on the timer's figures, at the real load.
     - clock tree stage, per-macro read slack
   * - G4
     - medium
     - Paths into the macros lose the period change and 1.05 times the lead, and hold at slow needs
       about 1 ns of data delay on ``A_ADDR``.
     - The class report lists setup at slow and hold at fast into each macro at every stage, and
       hold at slow is in sign-off.
     - ``make s133-classes``; sign-off slack at slow and fast
   * - G5
     - medium
     - "Without latency balancing" was unclear, and a lead built by delaying registers would cost
       clock power and port timing.
     - The register target is the base grade's (mean gated arrival before any delay), and the macros
       only get fewer delay buffers than before. Run s133-a's ``clk`` mean at slow is 3.040 ns against
       3.054 ns in release 1.0's rebuild.
     - clock tree stage report; sign-off ``clocks``; idle power
   * - G6
     - medium
     - The SRAM Liberty has no minimum period, so no timing check covers the macros' cycle time at
       7.5 ns.
     - Listed as unchecked: the kit's view gives only a 0.4 ns high pulse width at slow.
     - Not covered; stated in :doc:`speed_grade_133`
   * - G7
     - medium
     - The flow's 52.5% stop would stop the grade at its floorplan.
     - The grade's stop is 58.5%, from its own setting. Its synthesized netlist fills 52.01%.
     - run s133-a floorplan
   * - G8
     - medium
     - The plan said the stage scripts are 1.0's, while new settings reach the placement and clock tree
       stages.
     - The base scripts have new settings whose defaults keep 1.0, and a chain removal that acts only
       where setup repair strung rebuffer cells. 1.0's stages are rebuilt and compared.
     - run 12: release 1.0 rebuilt with the changed scripts, every database byte for byte the same
   * - G9
     - medium
     - Power at 133.33 MHz does not scale by 1.111 in full, since leakage stays.
     - The plan's figures are marked as estimates. Sign-off times the workload with the grade's
       design description (7.5 ns), so its activity follows the grade's clock.
     - sign-off ``power``; idle-power own check on the grade
   * - G10
     - low
     - The flow's scan-port bound follows the functional period, which is tighter than shift needs.
     - Kept: the flow times shift paths with the functional clocks, and a fifth of the period keeps
       them well inside shift's 10 ns. Sign-off times ``shift`` at 50 ns. The table's ``cfg_clk``
       figure is 39.5 ns.
     - sign-off ``shift`` mode
   * - G11
     - low
     - The read path's hold figure added the hold uncertainty instead of taking it off.
     - Corrected (about 1.6 ns with derates).
     - sign-off hold at fast
   * - G12
     - low
     - The plan gave no time budget for ``make signoff``, no thread pins, no grade-only target and no
       CI time.
     - Added to :doc:`speed_grade_133` and the README.
     - clean-checkout ``make signoff``; CI log
