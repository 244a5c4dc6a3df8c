ECO 2: stream stop, reset response and reset legs
=================================================

ECO 2 mends two faults of release 1.1's RTL and times the changes that a reset causes through
register clear pins. The patches ``eco/stop_and_reset_rtl.patch`` and
``eco/stop_and_reset_bench.patch`` go on release 1.1's sources (``make eco2-sources``), and both
builds that carry release 1.1's function were laid out anew from them by ``flow/eco2.mk``: release
1.3 at 120 MHz with release 1.0's settings (``make eco2``, ``build/eco2``) and release 1.4, the speed
grade 133 (``make s133-eco2``, ``build/s133_eco2``), each on 7 threads beside the other. Release 1.0
was rebuilt beside them (8 threads, 46 minutes to the GDS) as the start of both footprint checks.

The faults
----------

Stream stop
    With a word in the output register and the skid register free, the block enable let the lanes
    advance whenever the skid register had room, however long ``line_tready`` had been low. With
    the input arriving one sample every 5 cycles, or with the drain pass following the streaming
    firing at once, the lanes advanced four or more cycles after ``line_tready`` fell, and
    ``stop_on_backpressure`` fired. The assertion also took its history from the registered
    ``streaming`` flag, which keeps the finished firing's value, so it fired on the first step of a
    firing that does not stream. In a pass that streams the enable now waits whenever the output
    register holds a word and ``line_tready`` is low, and the assertion checks exactly that for the
    advances of a streaming pass.

Table write at a core reset
    The pair table writes the macro about five ``clk`` edges after the port starts an upper-word
    write, and the done toggle needs about five more to reach the port. A core reset in between
    cleared the toggle, and the port answered SLVERR with ``core_error`` set although the entry was
    written. A write toggle in the crossing bank now flips at the edge at which the macro takes the
    write and takes no core reset (a configuration reset clears it). It crosses on one register, as
    ``core_restarting`` does, so it reaches the port no later than the reset that follows the write,
    and the port answers OKAY when the toggle moved since the request started. The ``STATUS`` and
    ``LOST_FIRINGS`` clears and table reads keep SLVERR in the same window: a core reset clears both
    registers itself, and a read has no effect.

Reset legs
    OpenSTA leaves the clear and set arcs of registers out of the timing graph, and no run enabled
    them. ``scripts/reset_arcs.tcl`` (``make reset-arcs``) times every leg from a reset synchronizer
    through a clear pin to a data pin, macro pin or port, one corner a session.

The tests
---------

The bench patch adds its tests to existing runs, since the sign-off bench takes twelve runs at most:

- ``stall``, after its own checks: a new case ``backpressure`` (``N_ECHO`` 300, firing 32 arriving one
  sample every 5 cycles). Input A drops ``line_tready`` for 30 cycles after words 150, 160, ... 270
  of that firing's group, with the fall 0 to 4 cycles after a word moved, so that every phase of the
  sample spacing is met. Input C holds it low for 60 cycles from word 510, with firing 33's marker
  20 cycles into the stall. Input B clears ``run`` after the AFE's last sample and drops
  ``line_tready`` for 7 cycles after word 510, so that the drain pass streams into it. Every word is
  checked against the model at the port.
- ``reset_core`` and ``reset_core +cfg_phase=1``: 96 upper-word writes with ``rst_n`` falling 0 to 23
  ``clk`` cycles after the write's ``cfg_clk`` edge at four offsets within the cycle and low for 10
  to 30 cycles. Each passes only as SLVERR with the old entry and ``core_error`` set, or as OKAY with
  the new entry and ``core_error`` clear. A ``STATUS`` clear, a ``LOST_FIRINGS`` clear and a table
  read at each delay must answer OKAY, or SLVERR with ``core_error``, and read as the specification
  says after the reset.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.1's RTL
     - mended RTL
   * - ``stall``
     - ``stop_on_backpressure`` failed 26 times in input A (two for each fall, all five phases), once
       in input C (firing 33's first step), 3 times in input B; the port checks passed
     - passes
   * - ``reset_core`` (both phases)
     - 12 of 96 writes (d = 5 to 7): SLVERR with the new entry; the first at cycle 21,269
     - d = 0 to 4 SLVERR with the old entry, from 5 OKAY with the new
   * - the other ten runs
     - pass
     - pass, with logs equal to release 1.1's but for wall time

The model generates ``backpressure.hex`` from a new spacing field of the shot record, zero in every
other case, so the fifteen committed cases come out byte for byte the same. ``bench_firing_cycles``
stays 1,100 and the full and idle windows stay at 114,834 to 408,191 ns and 409,104 to 450,774 ns.
The test of the stream stop needs the RTL assertion, because the port shows no difference, so it
does not fail at gate level. ``signoff run signoff/sabf_eco2.toml --only
lock,design,bench,coverage,mutants`` passed: coverage 100%, 49 of 50 mutants caught, the 50th being
#103 as before (caught by the planted fault).

Reset legs on release 1.0
-------------------------

On release 1.0's final database, rebuilt here, the reset legs miss::

    slow setup: worst slack -1.564 ns, 3242 endpoints, 518 violated, 491 violated and not held in reset
    slow hold: worst slack +1.381 ns, 3241 endpoints, 0 violated
    fast setup: worst slack +2.870 ns; fast hold: worst slack +0.538 ns
    -1.564 no clk clk register u_core_reset_sync.stage_2 -> u_sequencer.phase/RESET_B -> u_window.read_sample[20]/D

Every miss is a ``clk`` to ``clk`` leg inside the core: the reset reaches ``u_sequencer.phase`` 2.1 ns
after the synchronizer, through the ``or2`` with ``scan_mode``, a ``sg13g2_buf_16`` and a chain of
``sg13g2_buf_1`` that placement put in, and the registers behind ``phase``, ``step`` and ``drain`` have
only 0.6 to 1.0 ns to spare on their own paths. The legs into the other domain (worst +1.329 ns,
``run`` to ``core_run``), into the SRAM inputs (+2.135 ns) and to the ports (+0.501 ns) pass. Releases
1.1 and 1.2 were not measured; they are built from the same stage scripts without the arcs.

Runs
----

eco2-a, s133-eco2-a
    The first runs with the arcs enabled timed ``scan_mode`` on through the clear arcs to the AXI
    outputs against its 8.333 ns bound, -1.06 ns at the clock tree stage. ``scan_mode`` is static, so
    its paths through a register output are false in the flow's constraints
    (``flow/constraints/reset_arcs.sdc``); the mode constraints hold it at a constant. The grade's
    first start had also failed at once, on both runs writing the patched copy's hash file at the
    same time; the hash file now goes through a file of its own process.

eco2-b, s133-eco2-b
    A quick check on release 1.0's global route read the functional constraints before the clock
    tree was propagated, so that the port budgets lost their reference pin, and showed the line
    stream legs at -3.28 ns. Two mends were tried on that figure before it was found wrong. A
    synchronous reset of the line stream registers failed the locked bench (``overflow``, cycle
    162,398: ``line_tvalid high while the core is in reset``), because the ports then clear one edge
    after the reset acts. Clocking the core reset synchronizer from the clock port's net, ahead of
    the tree, made every reset leg a hold race instead: the clock tree stage of eco2-b ran 1,273 s
    and ended at -2.08 ns of hold with 670 hold cells. Both were dropped, and both builds ran again
    from the clock tree stage. With the constraints read as sign-off reads them the port legs have
    +0.501 ns on release 1.0, and the registers clear asynchronously as before.

eco2-c, s133-eco2-c (layouts of record)
    Stage scripts of ``1cb38cc``. Setup repair with the arcs took the reset legs into account from
    placement on.

.. list-table::
   :header-rows: 1

   * - figure
     - eco2-c (release 1.3)
     - s133-eco2-c (release 1.4)
   * - clock tree stage: setup repair cells, hold cells
     - 12, 634
     - 21, 338
   * - global route: setup, hold (flow constraints)
     - 0.00, +0.07 ns
     - 0.00, +0.07 ns
   * - detailed route markers
     - 0
     - 0
   * - ECO: hold buffers
     - 5
     - 4
   * - ECO check: setup at slow, hold at fast
     - +0.284, +0.063 ns
     - +0.444, +0.050 ns
   * - reset legs, slow setup / slow hold
     - +0.895 / +1.193 ns
     - +0.521 / +1.095 ns
   * - reset legs, fast setup / fast hold
     - +3.173 / +0.415 ns
     - +2.692 / +0.385 ns
   * - time to the GDS from synthesis
     - 62 min (route 1,434 s, ECO 1,682 s)
     - 57 min (route 1,463 s, ECO 1,232 s)

Sign-off
--------

Both layouts were signed off side by side with ``--record`` at ``1cb38cc``, and the own checks ran on
their final databases (``make eco2-checks``, ``make s133-eco2-checks``)::

    SIGNOFF PASS sabf_eco2: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS sabf_133_eco2: 31 passed; not applicable: rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-eco2-c
     - signoff-s133-eco2-c
   * - setup at slow, hold at fast
     - +0.284, +0.063 ns
     - +0.444, +0.055 ns
   * - clock pin slew at typical
     - 104.54 ps
     - 102.09 ps
   * - IR drop, VDD and VSS
     - 0.086%, 0.088%
     - 0.109%, 0.082%
   * - footprint against release 1.0's final database
     - 0 changes
     - 0 changes
   * - DRC (862 rules), LVS
     - no marker; 145,126 instances, 42,637 nets
     - no marker; 145,275 instances, 43,671 nets
   * - time
     - about 54 min (the planted fault 1,705 s)
     - about 53 min
   * - idle over full load (own check)
     - 10.5% (4.968 of 47.132 mW)
     - 10.3% (5.504 of 53.440 mW)
   * - clock gating, scan (own checks)
     - 98.6%, 6,028 registers in 8 chains
     - 98.6%, 6,028 registers in 8 chains

With the rows committed (``34c7057``), the release runs of both passed side by side in about 39
minutes each (main DRC rules, 590; ``record`` found all 20 figures within 2%)::

    SIGNOFF PASS sabf_eco2: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS sabf_133_eco2: 32 passed; not applicable: rebuilt, levels

The views of both were written and read back with no difference (550 port checks at each corner),
and both LEFs are byte for byte release 1.0's. The first read-back of release 1.4 differed by up to
0.05 ns in 20 output hold checks, because the build's settings enable the clear arcs and the timing
model folded the reset legs into the clock-to-output arcs; the view scripts now leave the arcs out.

Clean rebuild
-------------

A clean clone of ``34c7057`` with an empty ``build/`` rebuilt both layouts with ``make -j2 eco2
s133-eco2`` at low priority beside the release runs, in 64 minutes. Every database from placement
to final, the final netlists and the DEFs are byte for byte those of eco2-c and s133-eco2-c, and the
ECO checks gave the same figures. The synthesis netlists differ only in the source paths of their
attributes (the working checkout's ``build/`` is a link), and SPEF and GDS only in their dates.

Not run or not checked
----------------------

- ``make signoff`` was not run as one command from a clean checkout; the sign-off runs above were
  started by hand on the working checkout's layouts, which the clean rebuild reproduces.

- The stream-stop test depends on the RTL assertion and does not fail on a netlist.
- A configuration reset during a write that a core reset also interrupts was not tested.
