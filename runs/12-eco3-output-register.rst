ECO 3: output register, and the clock skew of the delivered builds
==================================================================

ECO 3 removes the output stage's skid register, which release 1.3's block enable never loads, and
lays out both delivered builds anew: release 1.5 at 120 MHz with release 1.3's settings
(``make eco3``, ``build/eco3``) and release 1.6, the speed grade 133, with release 1.4's settings
(``make s133-eco3``, ``build/s133_eco3``), each on 7 threads beside the other, with release 1.0's
flow (8 threads) beside them as the start of both footprint checks. The patches
``eco/output_register_rtl.patch`` and ``eco/output_register_bench.patch`` go on release 1.3's
patched sources (``make eco3-sources``). Stage scripts of ``9be62ca``.

The fault
---------

After ECO 2 a push comes only in an advancing phase 0 cycle, and the cycle before it pushed
nothing. The enable of the push cycle was registered in that cycle with the output register empty
or with ``line_tready`` high, in which case the held word moved at that edge. So ``line_tvalid`` is
low in every push cycle, every push goes to the output register, and ``load_skid`` is constant 0.
The skid register (``24 * LANES`` data bits, ``skid_last``, ``skid_user``, ``skid_valid``: 148 flops
at six lanes), the output register's input multiplexer and the assertion ``push_with_room`` had no
function. The mend removes them; ``push_into_empty`` now checks that every push finds the output
register empty, and the specification's Block enable and the RTL comments describe the output stage
as built.

The check
---------

``scripts/unit_coverage.py`` (``make eco3-output-stage-coverage``) builds the bench with Verilator's
line coverage, runs all twelve bench runs of the design description (each must print BENCH PASS),
adds their counts and fails unless every line and branch point of ``sabf_output_stage`` was reached.

.. list-table::
   :header-rows: 1

   * - sources
     - result
   * - release 1.3 (``eco/sabf_eco2.json``)
     - ``UNIT COVERAGE FAIL``: 19 of 22 points; the ``skid_valid ?`` selects of ``line_tlast`` and
       ``line_tuser`` (lines 55 and 56, taken arm) and ``if (load_skid)`` (line 62) never reached;
       the twelve runs pass
   * - release 1.5 and 1.6 (``eco/sabf_eco3.json``, ``eco/sabf_133_eco3.json``)
     - ``UNIT COVERAGE PASS``: 13 of 13 points, twelve runs pass, 1 min 41 s

The release 1.3 run was made with ``-Os``, which took 13 minutes to compile the coverage build; the
script now compiles with ``-O0`` and split functions (88 s). The same failure is planted in both
sign-off configurations as the fault ``output_register_mend_missing`` (the RTL patch left out of
the patched copy), and the ``faults`` check of both ``--record`` runs passed on it.

``make eco3-bench`` (``signoff run signoff/sabf_eco3.toml --only lock,design,bench``) passed with
``bench_firing_cycles`` 1100 and the full and idle windows of release 1.3 (114,834 to 408,191 ns and
409,104 to 450,774 ns). Its twelve run logs equal those of ``make eco2-bench`` line for line but for
the source path and the wall time, so the stream-stop and table-write tests of ECO 2 pass as before.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - figure
     - eco3 (release 1.5)
     - s133-eco3 (release 1.6)
   * - cells at synthesis (sign-off count), logic cells, registers
     - 39,169; 31,790; 5,880
     - 39,169; 31,790; 5,880
   * - clock tree stage: setup repair cells, hold cells
     - 7, 592
     - 15, 346
   * - global route: setup, hold (flow constraints)
     - 0.00, +0.08 ns
     - 0.00, +0.08 ns
   * - detailed route markers
     - 0
     - 0
   * - ECO: hold buffers; new or resized cells; nets routed again
     - 6; 16; 126
     - 1; 3; 123
   * - ECO check: setup at slow, hold at fast
     - +0.317, +0.047 ns
     - +0.264, +0.052 ns
   * - reset legs, slow setup / slow hold
     - +0.628 / +1.314 ns (3,151 endpoints)
     - +0.692 / +1.252 ns (3,157 endpoints)
   * - reset legs, fast setup / fast hold
     - +3.384 / +0.519 ns
     - +2.613 / +0.491 ns
   * - time to the GDS from synthesis
     - 60 min (route 1,681 s, ECO 1,337 s)
     - 59 min (route 1,800 s, ECO 1,029 s)

The route stage of eco3 ended with two antenna violations that its three rounds did not remove;
the ECO stage's own antenna rounds follow, and sign-off's ``antenna`` check passed on both.

Clock skew
----------

``make eco3-clock-latency`` and ``make s133-eco3-clock-latency`` run ``scripts/clock_latency.tcl``
on the clock tree stage (placement parasitics) and on the final database (its SPEF), as release
1.0's cts-10 was measured. Spread of the late arrival at slow and the early arrival at fast over the
registers and SRAMs of ``clk`` (``build/*/reports/cts_clock_latency.txt``,
``final_clock_latency.txt``):

.. list-table::
   :header-rows: 1

   * - build
     - clock tree stage, slow / fast
     - final, slow / fast
   * - release 1.0 (cts-10, for comparison)
     - 0.282 / 0.125 ns
     - not measured
   * - release 1.5, registers and SRAMs
     - 0.276 / 0.116 ns
     - 0.279 / 0.102 ns
   * - release 1.6, registers
     - 0.361 / 0.159 ns
     - 0.350 / 0.123 ns
   * - release 1.6, registers and SRAMs
     - 0.810 / 0.328 ns
     - 0.813 / 0.299 ns

The aim of ``doc/floorplan.rst`` (0.20 ns at slow, 0.08 ns at fast) is missed by both builds. In
release 1.6 the SRAMs are clocked early on purpose (``flow/s133/settings/cts.tcl``, a lead of 0.5 ns
on the register target at slow): on the final database their clock pins arrive at 2.015 to
2.203 ns at slow, against 2.479 to 2.829 ns for the registers, so the spread with them is the lead
and not a skew. Sign-off's ``clocks`` check, which reads its own skew figure, passed on both
(``clock_skew_ns`` 0.266 and 0.333 ns in ``report.json``). No attempt was made here to meet the aim.

Sign-off
--------

Both layouts were signed off side by side with ``--record`` at ``9be62ca`` (``make eco3-signoff``,
``make s133-eco3-signoff``, 6 jobs each), each followed by its own checks::

    SIGNOFF PASS sabf_eco3: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS sabf_133_eco3: 31 passed; not applicable: rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-eco3
     - signoff-s133-eco3
   * - setup at slow, hold at fast
     - +0.317, +0.047 ns
     - +0.264, +0.052 ns
   * - clock pin slew at typical
     - 102.09 ps
     - 88.98 ps
   * - IR drop (worst rail)
     - 0.095%
     - 0.096%
   * - standard-cell area, placed cells
     - 712,624 um2, 41,182
     - 727,841 um2, 42,673
   * - footprint against release 1.0's final database
     - 0 changes
     - 0 changes
   * - DRC (862 rules, the kit's extra rules among them), LVS
     - no marker; 11 of 11
     - no marker; 11 of 11
   * - faults (line-memory enable, output register)
     - both caught
     - both caught (1,564 s)
   * - idle over full load (own check)
     - 10.3% (4.757 of 46.026 mW)
     - 9.9% (5.215 of 52.457 mW)
   * - clock gating, scan (own checks)
     - 98.6% (5,796 of 5,880), 8 chains
     - 98.6% (5,796 of 5,880), 8 chains
   * - output stage coverage (own check)
     - 13 of 13
     - 13 of 13

Four-state, line-memory accesses (17,408 reads and writes, none in the idle window), floorplan and
the reset legs passed on both as well.

Views
-----

``make eco3-views-readback`` and ``make s133-eco3-views-readback`` wrote the hand-off views and
read them back with no difference (550 port checks at each corner). Both LEFs are byte for byte
release 1.0's (``make build/views/sabf.lef``). Insertion delays from the views, and the paths
between the domains (``make eco3-domain-crossings``, ``make s133-eco3-domain-crossings``):

=========================  =====================  =====================
figure                     release 1.5            release 1.6
=========================  =====================  =====================
``clk`` insertion slow     2.196 to 2.462 ns      1.722 to 2.496 ns
``clk`` insertion fast     0.939 to 1.046 ns      0.740 to 1.054 ns
``cfg_clk`` slow           2.294 to 2.452 ns      2.377 to 2.663 ns
``cfg_clk`` fast           0.915 to 0.998 ns      0.952 to 1.083 ns
``clk`` to ``cfg_clk``     2.42 setup, 0.15 hold  2.84 setup, 0.07 hold
``cfg_clk`` to ``clk``     1.88 setup, 0.07 hold  1.49 setup, 0.13 hold
=========================  =====================  =====================

Clean rebuild and release runs
------------------------------

``make signoff`` ran in a new checkout of ``4f7c739`` (its inputs those of ``9be62ca``) with an
empty ``build/``: releases 1.5 and 1.6 laid out side by side with release 1.0's flow (22 threads on
15 cores), then signed off with ``--record`` and their own checks. It took 2 h 46 min (9,973 s) and
ended with no failure.

=============================  =========================  =========================
figure                         release 1.5                release 1.6
=============================  =========================  =========================
time to the GDS                86 min (route 2,331 s,     83 min (route 2,614 s,
                               ECO 2,190 s)               ECO 1,674 s)
ECO check                      +0.317 / +0.047 ns         +0.264 / +0.052 ns
``--record`` sign-off          SIGNOFF PASS, 31 passed    SIGNOFF PASS, 31 passed
own checks                     all pass                   all pass
=============================  =========================  =========================

Release 1.0's flow took 67 minutes to its GDS in the same run. Routing and the ECO took 40% and 60%
longer than in runs eco3 and s133-eco3, from the shared cores. The route stage of eco3 again ended
with the same two antenna violations. ``runs/signoff.csv`` was rewritten with rows equal to those
committed, and ``make eco3-picture s133-eco3-picture`` redrew both pictures byte for byte. The
first layouts were no longer on the machine, so databases and GDS were not compared file for file.

With the rows committed in ``2f961cb``, the release runs on these layouts, side by side on 6
threads each:

- release-eco3: ``signoff run signoff/sabf_eco3.toml -j 6 --release``: ``SIGNOFF PASS sabf_eco3:
  32 passed; not applicable: rebuilt, levels`` (40 min).
- release-s133-eco3: ``signoff run signoff/sabf_133_eco3.toml -j 6 --release``: ``SIGNOFF PASS
  sabf_133_eco3: 32 passed; not applicable: rebuilt, levels`` (40 min).

Not run or not checked
----------------------

- The skew aim is not met (above).
- The stream-stop test still fails only through an RTL assertion, as for release 1.3.
