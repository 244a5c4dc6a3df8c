# sabf

`sabf` is the receive synthetic-aperture beamformer of an intravascular ultrasound console ASIC. It
takes the two 12-bit receive channels of each firing from the AFE interface at 60 MS/s, interpolates
them 4x once, forms six radial lines at a time in six lanes that share the interpolated samples
through a 64-sample window, accumulates the line sums over the 32 firings of a group in SRAM, and
streams each finished group on a 144-bit valid/ready stream. It is one flat IHP SG13G2 block at
120 MHz with five SRAM macros on an L-shaped outline, configured over AXI4-Lite.

![Routed block, run 10b: Metal2 blue, Metal3 red, Metal4 green, Metal5 orange](runs/routed.png)

Release 1.0 is **signed off**: `signoff run signoff/sabf.toml --release` on the routed GDS of run
10b printed `SIGNOFF PASS sabf: 31 passed; not applicable: frozen, rebuilt, levels` (below). Setup
and hold are met in both modes at every corner, with no pin over its slew, capacitance or fanout
limit, and DRC, LVS, IR and every project check pass.

Release 1.1 adds the lost-firing count `LOST_FIRINGS` as ECO 1 on release 1.0's final database
(`doc/eco_lost_firings.rst`). It is **signed off**: `signoff run signoff/sabf_eco1.toml --release` on
run eco1-m printed `SIGNOFF PASS sabf_eco1: 32 passed; not applicable: rebuilt, levels` (Release 1.1, below). No cell of 1.0 moved or changed
size, the pins, outline and LEF are 1.0's, and 39,699 of 1.0's nets keep their wires.

![ECO 1, run eco1-m: new cells red, wires of the nets whose pins changed blue, neighbours that the router moved orange, 1.0's cells grey](runs/eco1_changes.png)

The speed grade 133 runs the block at 133.33 MHz on `clk` and 66.67 MHz on `cfg_clk` with release
1.1's function, inside release 1.1's outline and pins (`doc/speed_grade_133.rst`), and is to be
released as 1.2. Its layout of record is run s133-e (`runs/10-speed-grade-133.rst`), with each
SRAM clocked 0.39 to 0.56 ns ahead of its earliest read register at slow as built and a LEF byte
for byte release 1.1's.
`signoff run signoff/sabf_133.toml --record` on it printed `SIGNOFF PASS sabf_133: 31 passed; not
applicable: rebuilt, levels, record` (setup +0.353 ns at slow, hold +0.052 ns at fast, DRC with the
kit's extra rules, LVS, IR 0.097%), and every own check passed. Release 1.2 is **signed off**:
`signoff run signoff/sabf_133.toml --release` on s133-e printed `SIGNOFF PASS sabf_133: 32 passed;
not applicable: rebuilt, levels`.

![Speed grade 133, run s133-e: Metal2 blue, Metal3 red, Metal4 green, Metal5 orange](runs/s133_routed.png)

Releases 1.3 (120 MHz) and 1.4 (speed grade 133) carry ECO 2 on release 1.1's sources
(`runs/11-eco2-stop-and-reset.rst`): in a pass that streams the lanes now stop within four cycles
of `line_tready` falling whenever the output register holds a word, a pair-table write that a core
reset interrupts after it reached the table answers OKAY, and every change that a reset causes
through a register's clear pin is timed and met at slow and fast (on release 1.0 such legs miss by
up to 1.564 ns). Both were laid out anew inside release 1.0's pins and outline (runs eco2-c and
s133-eco2-c), and their LEFs are byte for byte 1.0's. `signoff run signoff/sabf_eco2.toml --record` on
eco2-c printed `SIGNOFF PASS sabf_eco2: 31 passed; not applicable: rebuilt, levels, record` (setup
+0.284 ns at slow, hold +0.063 ns at fast), and `signoff run signoff/sabf_133_eco2.toml --record` on
s133-eco2-c printed `SIGNOFF PASS sabf_133_eco2: 31 passed; not applicable: rebuilt, levels, record`
(+0.444 / +0.055 ns), each with DRC including the kit's extra rules, LVS and the footprint against
release 1.0's final database; every own check passed on both. Releases 1.3 and 1.4 are **signed off**:
with those rows committed (`34c7057`), `signoff run signoff/sabf_eco2.toml --release` printed
`SIGNOFF PASS sabf_eco2: 32 passed; not applicable: rebuilt, levels` and `signoff run
signoff/sabf_133_eco2.toml --release` printed `SIGNOFF PASS sabf_133_eco2: 32 passed; not
applicable: rebuilt, levels`.

![Release 1.3, run eco2-c: Metal2 blue, Metal3 red, Metal4 green, Metal5 orange](runs/eco2_routed.png)

Releases 1.5 (120 MHz) and 1.6 (speed grade 133) carry ECO 3 on release 1.3's sources
(`runs/12-eco3-output-register.rst`): the output stage is its output register alone, since after
ECO 2 every word finds that register empty and the skid register behind it was never loaded (148
registers fewer, 5,880). The port behaviour is cycle for cycle that of releases 1.3 and 1.4, and an
own check (`make eco3-output-stage-coverage`) that fails on release 1.3's RTL now requires every line
and branch of the output stage to be reached. Both were laid out anew inside release 1.0's pins and
outline with the settings of releases 1.3 and 1.4 (runs eco3 and s133-eco3, stage scripts of
`9be62ca`), and their LEFs are byte for byte 1.0's. `signoff run signoff/sabf_eco3.toml --record`
printed `SIGNOFF PASS sabf_eco3: 31 passed; not applicable: rebuilt, levels, record` (setup +0.317 ns
at slow, hold +0.047 ns at fast) and `signoff run signoff/sabf_133_eco3.toml --record` printed
`SIGNOFF PASS sabf_133_eco3: 31 passed; not applicable: rebuilt, levels, record` (+0.264 / +0.052
ns); every own check passed on both, the reset legs included. Releases 1.5 and 1.6 are **signed
off**: with those rows committed (`2f961cb`), `signoff run signoff/sabf_eco3.toml --release` printed
`SIGNOFF PASS sabf_eco3: 32 passed; not applicable: rebuilt, levels` and `signoff run
signoff/sabf_133_eco3.toml --release` printed `SIGNOFF PASS sabf_133_eco3: 32 passed; not
applicable: rebuilt, levels`. `make signoff` in a new checkout of `4f7c739` with an empty `build/`
rebuilt both layouts, signed them off with the same figures and rows, and passed every own check.

![Release 1.5, run eco3: Metal2 blue, Metal3 red, Metal4 green, Metal5 orange](runs/eco3_routed.png)

## RTL freeze

The RTL is frozen at commit `d1682bd`, the last commit that changed `rtl/`. Later RTL changes need a
reason from a report, a review or a failing test. The outline that freeze fixes, from the floorplan
database of the frozen RTL (`doc/floorplan.rst`):

| figure | value |
|---|---|
| die polygon (um) | (0, 0) (1428.48, 0) (1428.48, 574.56) (2142.72, 574.56) (2142.72, 1436.40) (0, 1436.40) |
| core polygon (um) | (10.08, 11.34) (1418.40, 11.34) (1418.40, 585.90) (2132.64, 585.90) (2132.64, 1425.06) (10.08, 1425.06) |
| bounding box W x H | 2,142.72 x 1,436.40 um (W/H 1.49) |
| L area | 2,667,429 um2 (die), 2,590,332 um2 (core) |
| utilization at floorplan | 52.0% |

## Targets

Figures come from the runs named (`runs/08-clean-rebuild-and-release.rst`). Run 10b's layout was
made by `make signoff` with the flow of `bf1c206`; run 10c, `make signoff` in a clean checkout of
the same commit with an empty `build/`, gave byte-identical databases and netlists and a GDS that
differs only in its dates. No later commit changes a stage's result. signoff-10b is the whole
sign-off run on it, and `runs/signoff.csv` holds the figures it recorded (run 10c recorded the same).
Rows marked 1.1 come from ECO 1's run eco1-m and the sign-off runs of `signoff/sabf_eco1.toml` on it
(signoff-eco1-m), made with the stage scripts of `1434672`. The last column names the grade (120 for
the base grade's 120 MHz, 133 for the speed grade 133) and the release. Rows of grade 133 come from
run s133-e, made with the stage scripts of `c3f2352`, and from the `--record` sign-off run of
`signoff/sabf_133.toml` on it (signoff-s133-e, `runs/10-speed-grade-133.rst`), and release 1.2's
release run on the same layout passed. Rows of releases 1.3 and 1.4 come from runs eco2-c and
s133-eco2-c, made with the stage scripts of `1cb38cc`, their `--record` sign-off runs and their own
checks (`runs/11-eco2-stop-and-reset.rst`). Rows of releases 1.5 and 1.6 come from runs eco3 and
s133-eco3, made with the stage scripts of `9be62ca`, their `--record` sign-off runs, their own checks
and `make eco3-clock-latency` and `make s133-eco3-clock-latency` (`runs/12-eco3-output-register.rst`).

| target | requirement | measured | run | status | grade, release |
|---|---|---|---|---|---|
| core clock, setup | 120 MHz at slow, 1.08 V, 125 C, with OCV | WNS +0.198 ns at slow (pair table read to its register); every corner and mode met | signoff-10b, slack | met | 120, 1.0 |
| configuration clock | 60 MHz | met, no cfg_clk endpoint misses | signoff-10b, slack | met | 120, 1.0 |
| hold | met at slow and fast | WNS +0.057 ns at fast in both modes (echo FIFO write data to its macro) | signoff-10b, slack | met | 120, 1.0 |
| scan shift mode | 20 MHz, `scan_en` timed | setup +7.85 ns, hold +0.057 ns; `scan_en` free with the scan inputs' budget, its worst setup path +34.12 ns | signoff-10b, slack | met | 120, 1.0 |
| electrical | slew, capacitance, fanout within limits | no pin over a limit at any corner (antenna diodes aside in fanout) | signoff-10b, electrical; ECO check | met | 120, 1.0 |
| clock trees | balanced, clock pin slew at most 150 ps at typical | clock pin slew at most 90.8 ps at typical; clk spread 0.282 ns at slow, 0.125 ns at fast; `cfg_clk` within 0.003 ns of `clk` at the crossing bank at slow | signoff-10b, clocks; cts-10 | met | 120, 1.0 |
| routing | no overflow, signals Metal2 to Metal5 | 0 overflow; no router marker, no open or short; antennas clean | grt-10, eco-10b, signoff routing and antenna | met | 120, 1.0 |
| throughput | one firing per 1,100 cycles, bit-exact | `bench_firing_cycles` 1100, every run bit-exact, also on the final netlist | signoff bench, gatesim | met | 120, 1.0 |
| standard cells | about 31,000 (estimate) | 32,261 logic cells at synthesis | synth-6 | six lanes chosen as nearest | 120, 1.0 |
| utilization | 52% at floorplan | 52.0% over the L core | place-10 | met | 120, 1.0 |
| outline | L, bounding box about 3:2, notch W/3 x 0.4 H | 2,142.72 x 1,436.40 um (1.49), notch 714.24 x 574.56 um, locked | place-10, signoff goals | met, frozen | 120, 1.0 |
| edges | ADC on notch, stream north, AXI/clocks/reset/scan west | `scripts/check_floorplan.tcl` | place-10 | met | 120, 1.0 |
| layers | signals Metal1-5, grid Metal5 and TopMetal1, no TopMetal2 | `scripts/check_floorplan.tcl`, signoff routing | place-10, signoff-10b | met | 120, 1.0 |
| clock gating | at least 85% of flops behind gates | 98.6% (5,910 of 5,991), `make clock-gating` | final-10b | met | 120, 1.0 |
| scan | full scan, modes func and shift | 8 chains through all 5,991 flops, shift simulation passes | final-10b, `make scan-shift` | met | 120, 1.0 |
| idle power | at most 18% of full load | 10.4% (4.840 of 46.453 mW, typical corner) | final-10b, `make idle-power` | met | 120, 1.0 |
| static IR drop | at most 3% per rail | 0.08% (0.98 mV on VDD), 0.07% (0.85 mV on VSS), fed at the TopMetal1 pins | signoff-10b, ir | met | 120, 1.0 |
| LVS | clean | 11 of 11 items pass | signoff-10b, lvs | met | 120, 1.0 |
| DRC | clean, no waiver | no marker from the main and extra rules; density rules not run (no fill in the block) | signoff-10b, drc | met | 120, 1.0 |
| coverage | 90% of lines and branches | 100% of lines and branches, no exclusion | signoff coverage (CI) | met | 120, 1.0 |
| core clock, setup (ECO 1) | as above | ECO check +0.200 ns at slow; sign-off +0.200 ns at slow, every corner and mode met | eco1-m, signoff-eco1-m slack | met | 120, 1.1 |
| hold (ECO 1) | as above | ECO check +0.051 ns at fast; sign-off +0.051 ns at fast, both modes met | eco1-m, signoff-eco1-m slack | met | 120, 1.1 |
| clock pin slew (ECO 1) | at most 150 ps at typical | 141.74 ps (`u_register_port.lost_view[15]`), 0 of 6,024 pins over | signoff-eco1-m, clocks | met | 120, 1.1 |
| frozen (ECO 1) | pins, pin order, outline, placement and clock tree of 1.0 kept | 0 changes beyond the listed 594 removed gates and 37 new clock-tree cells; 0 cells moved or resized, 472 added, 2,527 nets rerouted (goal at most 2,692) | signoff-eco1-m, frozen and goals | met | 120, 1.1 |
| electrical, DRC, LVS (ECO 1) | as above | no pin over a limit; no DRC marker (main rules in the release run, the kit's extra rules as well in the --record run, 3,103 s); LVS 11 of 11 | signoff-eco1-m | met | 120, 1.1 |
| clock gating (ECO 1) | at least 85% | 98.7% (5,943 of 6,024) | eco1-m, `make clock-gating` | met | 120, 1.1 |
| idle power (ECO 1) | at most 18% | 9.7% (4.462 of 45.975 mW) | eco1-m, idle power | met | 120, 1.1 |
| scan (ECO 1) | full scan | 8 chains through all 6,024 flops (chain 2: 846, chain 7: 202), shift simulation passes | eco1-m, scan shift | met | 120, 1.1 |
| core clock, setup (grade 133) | 133.33 MHz at slow with OCV | WNS +0.353 ns at slow (window read port); every corner and mode met; shift +7.04 ns | signoff-s133-e, slack | met | 133, 1.2 |
| configuration clock (grade 133) | 66.67 MHz | met, no cfg_clk endpoint misses | signoff-s133-e, slack | met | 133, 1.2 |
| hold (grade 133) | met at slow and fast | WNS +0.052 ns at fast (line-memory address into `u_line_memory_2`), +0.118 ns at slow | signoff-s133-e, slack | met | 133, 1.2 |
| SRAM read paths (grade 133) | met at 7.5 ns | each macro clocked 0.39 to 0.56 ns ahead of its earliest read register at slow as built; read slack +0.456 to +0.629 ns at slow, hold +1.95 ns or more at fast | s133-e final, `make s133-macro-clocks` | met | 133, 1.2 |
| clock pin slew (grade 133) | at most 150 ps at typical | 106.23 ps, 0 of 6,024 pins over | signoff-s133-e, clocks | met | 133, 1.2 |
| footprint (grade 133) | pins, pin order and outline of release 1.1 | 0 changes against release 1.0's final database; LEF byte for byte 1.0's | signoff-s133-e, frozen; `make s133-views` | met | 133, 1.2 |
| utilization (grade 133) | reported | 52.01% at floorplan, 54.16% final | s133-e, `make s133-checks` | reported | 133, 1.2 |
| electrical, DRC, LVS, IR (grade 133) | as above | no pin over a limit; no DRC marker with the kit's extra rules; LVS 11 of 11; IR 0.097% on VDD | signoff-s133-e | met | 133, 1.2 |
| clock gating (grade 133) | at least 85% | 98.7% (5,943 of 6,024) | s133-e, `make clock-gating` | met | 133, 1.2 |
| idle power (grade 133) | at most 18% | 10.4% (5.365 of 51.758 mW at 133.33 MHz) | s133-e, idle power | met | 133, 1.2 |
| scan (grade 133) | full scan at 20 MHz | 8 chains through all 6,024 flops, shift simulation passes | s133-e, scan shift | met | 133, 1.2 |
| stream stop (ECO 2) | lanes stop within 4 cycles of `line_tready` falling | stall run with back-pressure at a slow input, after a streaming firing and in the drain pass: `stop_on_backpressure` never fires; it fires 30 times on release 1.1's RTL | signoff bench (CI `make eco2-bench`) | met | 120 and 133, 1.3 and 1.4 |
| table write at a core reset (ECO 2) | SLVERR only for an access without effect | 96 writes with the reset 0 to 23 cycles after: SLVERR with the old entry or OKAY with the new; 12 answered SLVERR with the new entry on release 1.1's RTL | signoff bench | met | 120 and 133, 1.3 and 1.4 |
| core clock, setup (release 1.3) | 120 MHz at slow with OCV | WNS +0.284 ns at slow; every corner and mode met | signoff-eco2-c, slack | met | 120, 1.3 |
| hold (release 1.3) | met at slow and fast | WNS +0.063 ns at fast | signoff-eco2-c, slack | met | 120, 1.3 |
| reset legs (release 1.3) | each change a reset causes is a timed path (`doc/spec.rst`, Resets) | 3,316 endpoints: slow setup +0.895, slow hold +1.193, fast setup +3.173, fast hold +0.415 ns | eco2-c, `make eco2-reset-arcs` | met | 120, 1.3 |
| footprint, electrical, DRC, LVS, IR (release 1.3) | pins, order and outline of release 1.0; limits as above | 0 changes against 1.0's final database, LEF byte for byte 1.0's; clock pin slew 104.54 ps; no pin over a limit; no DRC marker (862 rules); LVS 145,126 instances; IR 0.088% | signoff-eco2-c | met | 120, 1.3 |
| clock gating, idle power, scan (release 1.3) | at least 85%, at most 18%, full scan | 98.6% (5,943 of 6,028); 10.5% (4.968 of 47.132 mW); 8 chains through 6,028 flops | eco2-c, `make eco2-checks` | met | 120, 1.3 |
| core clock, setup (release 1.4) | 133.33 MHz at slow with OCV | WNS +0.444 ns at slow; every corner and mode met | signoff-s133-eco2-c, slack | met | 133, 1.4 |
| hold (release 1.4) | met at slow and fast | WNS +0.055 ns at fast | signoff-s133-eco2-c, slack | met | 133, 1.4 |
| reset legs (release 1.4) | as for 1.3 | 3,321 endpoints: slow setup +0.521, slow hold +1.095, fast setup +2.692, fast hold +0.385 ns | s133-eco2-c, `make s133-eco2-reset-arcs` | met | 133, 1.4 |
| footprint, electrical, DRC, LVS, IR (release 1.4) | as for 1.3 | 0 changes against 1.0's final database, LEF byte for byte 1.0's; clock pin slew 102.09 ps; no pin over a limit; no DRC marker (862 rules); LVS 145,275 instances; IR 0.109% | signoff-s133-eco2-c | met | 133, 1.4 |
| clock gating, idle power, scan (release 1.4) | as for 1.3 | 98.6% (5,943 of 6,028); 10.3% (5.504 of 53.440 mW at 133.33 MHz); 8 chains through 6,028 flops | s133-eco2-c, `make s133-eco2-checks` | met | 133, 1.4 |
| output stage (ECO 3) | every cell serves the function | skid register removed (148 registers); every line and branch of the output stage reached over the 12 bench runs (13 of 13 points; 19 of 22 on release 1.3's RTL); all 12 run logs equal release 1.3's but for paths and wall time | `make eco3-output-stage-coverage` (CI), `make eco3-bench` | met | 120 and 133, 1.5 and 1.6 |
| core clock, setup (release 1.5) | 120 MHz at slow with OCV | WNS +0.317 ns at slow; every corner and mode met | signoff-eco3, slack | met | 120, 1.5 |
| hold (release 1.5) | met at slow and fast | WNS +0.047 ns at fast | signoff-eco3, slack | met | 120, 1.5 |
| reset legs (release 1.5) | each change a reset causes is a timed path | 3,151 endpoints: slow setup +0.628, slow hold +1.314, fast setup +3.384, fast hold +0.519 ns | eco3, `make eco3-reset-arcs` | met | 120, 1.5 |
| clock skew (release 1.5) | aim 0.20 ns at slow, 0.08 ns at fast (`doc/floorplan.rst`) | `clk` registers and SRAMs: 0.276 / 0.116 ns at the clock tree stage, 0.279 / 0.102 ns final | eco3, `make eco3-clock-latency` | missed | 120, 1.5 |
| footprint, electrical, DRC, LVS, IR (release 1.5) | pins, order and outline of release 1.0; limits as above | 0 changes against 1.0's final database, LEF byte for byte 1.0's; clock pin slew 102.09 ps; no pin over a limit; no DRC marker (862 rules); LVS 11 of 11; IR 0.095% | signoff-eco3 | met | 120, 1.5 |
| clock gating, idle power, scan (release 1.5) | at least 85%, at most 18%, full scan | 98.6% (5,796 of 5,880); 10.3% (4.757 of 46.026 mW); 8 chains through 5,880 flops | eco3, `make eco3-checks` | met | 120, 1.5 |
| core clock, setup (release 1.6) | 133.33 MHz at slow with OCV | WNS +0.264 ns at slow; every corner and mode met | signoff-s133-eco3, slack | met | 133, 1.6 |
| hold (release 1.6) | met at slow and fast | WNS +0.052 ns at fast | signoff-s133-eco3, slack | met | 133, 1.6 |
| reset legs (release 1.6) | as for 1.5 | 3,157 endpoints: slow setup +0.692, slow hold +1.252, fast setup +2.613, fast hold +0.491 ns | s133-eco3, `make s133-eco3-reset-arcs` | met | 133, 1.6 |
| clock skew (release 1.6) | as for 1.5 | `clk` registers: 0.361 / 0.159 ns at the clock tree stage, 0.350 / 0.123 ns final; the SRAMs apart, clocked early on purpose (2.015 to 2.203 ns at slow against 2.479 to 2.829 ns for the registers, final) | s133-eco3, `make s133-eco3-clock-latency` | missed | 133, 1.6 |
| footprint, electrical, DRC, LVS, IR (release 1.6) | as for 1.5 | 0 changes against 1.0's final database, LEF byte for byte 1.0's; clock pin slew 88.98 ps; no pin over a limit; no DRC marker (862 rules); LVS 11 of 11; IR 0.096% | signoff-s133-eco3 | met | 133, 1.6 |
| clock gating, idle power, scan (release 1.6) | as for 1.5 | 98.6% (5,796 of 5,880); 9.9% (5.215 of 52.457 mW at 133.33 MHz); 8 chains through 5,880 flops | s133-eco3, `make s133-eco3-checks` | met | 133, 1.6 |

## Closed and open

Closed: the specification and interface note (`doc/`), the review tables (`doc/design_review.rst`,
with the floorplan review P1 to P17, the constraints and flow review F1 to F6 and the review of
ECO 1, E1 to E9), the reference model, the RTL at six lanes (frozen), a self-checking bench of
twelve runs that passes bit-exact on the RTL and on the synthesized and final netlists, mutation
testing (49 of 50 caught by the bench; the 50th, #103, is caught by an own check, see below),
coverage of 100% in CI, constraints for `func` and `shift`, scan, clock trees, routing, antennas,
setup, hold, clock pin slew and the electrical limits at every corner, the GDS, the hand-off views
and their read-back (`make views views-readback`), the gating and idle-power report
(`doc/power.rst`) and the integration notes (`doc/integration.rst`). ECO 1 (release 1.1) is signed
off with its release run, its own checks pass, and its views are read back with no difference.
The speed grade 133's layout (run s133-e) passed its `--record` sign-off run and every own check,
and its views are read back with no difference. ECO 2 (releases 1.3 and 1.4) mends the stream stop
and the table-write response with a test for each that fails on release 1.1's RTL, times the reset
legs through clear pins in the flow and in an own check, and both new layouts passed their sign-off
runs and every own check. ECO 3 (releases 1.5 and 1.6) removes the output stage's unused skid
register, with a coverage check that fails on release 1.3's RTL, and both new layouts passed their
sign-off runs and every own check. `signoff/pending` is empty.

Open for release 1.0: its reset legs through clear pins were never timed, and 518 of them miss
(below, releases 1.3 and 1.4); release 1.0 keeps them, as it keeps its layout. The clean-checkout
`make signoff` of run 10c (release 1.0 alone at the time) printed `SIGNOFF PASS sabf: 29 passed`
and every own check passed.

Open for release 1.1 (ECO 1, `runs/09-eco1-lost-firings.rst`):
- `make signoff` from a clean checkout with the ECO (run 11, below) printed `SIGNOFF PASS sabf` and
  `SIGNOFF PASS sabf_eco1`, and every own check on release 1.0 passed; of the own checks on the ECO
  four-state, line-memory accesses and scan shift had passed, and idle power, clock gating and the
  floorplan check were still running when that session ended, and their results were not kept
  (they pass on eco1-m's database, which run 11's equals cell for cell and wire for wire).
- Run 12 rebuilt release 1.0 on a new machine, first with the scripts before the speed grade's
  changes and then with them, and every database came out byte for byte the same
  (`runs/10-speed-grade-133.rst`). ECO 1 rebuilt on it wrote the committed frozen list and gave
  eco1-m's check figures (+0.200 / +0.051 ns) and wire counts, with two small differences from
  eco1-m's record (5,610 first-pass violations against 5,612, 474 moved nets near a new cell against
  475) that the scripts do not cause; neither 1.0 nor 1.1 was signed off again on this machine.
- The router moved 922 nets of 1.0 whose pins did not change, besides the 624 whose pins did
  (`build/eco1/reports/eco1_rerouted.rpt`): 475 of them within 10 um of a new cell and 411 of them
  clock-tree nets. The plan was to route only the ECO's own nets again; the rest of 1.0's nets,
  39,699, keep their wires exactly. Why a net a few hundred um from any new cell was moved was not
  traced; the picture shows them along the new wires of the listed nets.
- The 16 count registers' clock arrives up to 3.017 ns at slow in the views' read-back, against
  2.483 ns for 1.0's latest register: their gate copies and buffers hang below a leaf of 1.0's tree.
  Setup and hold are met with it.
- A configuration reset during a `LOST_FIRINGS` or `STATUS` clear is specified but not tested
  (review E3), and a read at the exact edge of a core reset is not swept (E4).
- CI runs the bench of ECO 2's patched copy (`make eco2-bench`), whose runs hold every check of
  ECO 1's bench, and not ECO 1's own `--only lock,design,bench`.

Open for the speed grade 133 (release 1.2, `doc/speed_grade_133.rst`, `runs/10-speed-grade-133.rst`):
- Release 1.2 is signed off on s133-e (`--release`, 32 passed, with the records of `405289a`; `record`
  found all 20 figures within 2%), but no clean rebuild of it has been run yet.
- `make signoff-1.0-1.2` from a clean checkout with all three builds has not been run. Its budget
  from the run records is about 3 h 53 min. The grade's own flow took 1 h 35 min to the GDS on 7
  threads, with release 1.0's rebuild beside it (run s133-e).
- The closing ECO kept the wires of 40,675 nets and routed 76 touched nets again; the router moved
  618 others. `make s133-moved-nets` places 129 of them within 2 um of a change that the ECO made and
  all but 22 within 100 um of one, consistent with the router ripping up every net in a window round
  a violation; the 22 were not traced further, and no router trace proves the mechanism.
- The SRAM views give no minimum period, so no check covers the macros' own cycle time at 7.5 ns
  (review G6).
- The paths between `clk` and `cfg_clk` keep 0.06 ns of hold at fast (`clk` to `cfg_clk`), so the chip
  must hold its `cfg_clk` pin within 0.06 ns after its `clk` pin at that corner (`doc/integration.rst`).
- Hand-off views of the grade are written and read back (`make s133-views-readback`, no difference;
  the LEF is byte for byte release 1.0's and 1.1's) but not committed.

Open for releases 1.3 and 1.4 (ECO 2, `runs/11-eco2-stop-and-reset.rst`):
- `make signoff` (both releases with release 1.0's flow beside them) has not been run as one command
  from a clean checkout. The layouts of record were made by `make eco2` and `make s133-eco2` in the
  working checkout and the sign-off runs started by hand with the same configurations. A clean clone
  of `34c7057` with an empty `build/` then rebuilt both layouts (`make -j2 eco2 s133-eco2`, 64 min
  beside the release runs): every database from placement to final, the final netlists and DEFs
  came out byte for byte the same; the synthesis netlists differ only in their source-path
  attributes, and SPEF and GDS only in their dates.
- The stream-stop test fails through the RTL assertion `stop_on_backpressure`; the port checks show
  no difference, so the test cannot fail on a netlist.
- A `STATUS` or `LOST_FIRINGS` clear that a core reset interrupts 0 to 3 cycles after its `cfg_clk`
  edge answers SLVERR although the clear may have reached the core. The core reset clears both
  registers itself, so no read shows it.
- A configuration reset during a table write that a core reset also interrupts is not tested, and
  review items E3 and E4 remain as for release 1.1.
- Releases 1.0 to 1.2 keep both faults, and their reset legs were never timed: on release 1.0's
  final database, rebuilt here, 518 endpoints miss by up to 1.564 ns at slow (`make reset-arcs`).
  Releases 1.1 and 1.2 were not measured.

Open for releases 1.5 and 1.6 (ECO 3, `runs/12-eco3-output-register.rst`):
- The layouts of the release runs are those that `make signoff` rebuilt in a new checkout of
  `4f7c739` (empty `build/`). The first layouts of record (working checkout at `9be62ca`) were no
  longer on the machine, so the two were not compared file for file; their ECO checks, sign-off
  rows (`runs/signoff.csv` unchanged) and layout pictures (byte for byte) are equal.
- The `clk` skew aim of `doc/floorplan.rst` (0.20 ns at slow, 0.08 ns at fast) is missed: 0.279 /
  0.102 ns on release 1.5's final database, 0.350 / 0.123 ns over the registers of release 1.6 (its
  SRAMs clocked early on purpose). No attempt was made to meet it.
- The items listed for releases 1.3 and 1.4 from the stream-stop test on stay as they are.

Known weaknesses, none of them a sign-off item:
- Mutant #103 (line-memory enable stuck at 1) still survives the sign-off mutant check: it changes
  only the macros' pins, and a bench must not reach inside the design. `make line-memory-accesses`
  counts the accesses per firing at the macro pins against the specification and fails on it; it
  is planted as a `[[fault]]` in `signoff/sabf.toml`, which the `faults` check passes.
- The clock skew aim of 0.20 ns at slow and 0.08 ns at fast (`doc/floorplan.rst`) is not met by any
  build: release 1.0 0.282 / 0.125 ns on cts-10, release 1.5 0.279 / 0.102 ns and release 1.6 (its
  registers) 0.350 / 0.123 ns on their final databases. Releases 1.3 and 1.4 were not measured with
  `make clock-latency`; their views' `clk` insertion spans 0.319 ns and 0.143 ns at slow and fast for
  release 1.3.
- The lane 5 and lane 2 sums straddle two line-memory macros (review finding P1). Both meet timing
  with margin (lane 5 +1.53 ns at slow in the ECO check of run 10b); a bit map with two whole lanes in each macro would remove the straddles and needs an
  RTL change.
- The ECO stage of release 1.0 (`flow/eco.tcl`) routes every net again along the kept global routes,
  about 40 minutes on 8 threads, because a partial route did not converge (runs 7 and 9). ECO 1
  found the likely cause (antenna repair after an incremental global route draws the global routes
  as wires, which a partial route then reads back); 1.0's stage was left as it is, so that `make`
  rebuilds release 1.0 byte for byte.
- The ECO's buffers drive nets that have no extracted parasitics until they are routed again; the
  ECO check after the reroute is what catches a miss (run 10a, -0.003 ns).
- Liberty views carry no OCV derates and no power data; DRC density rules are not run and the block
  has no metal fill (`doc/integration.rst`).

## Release 1.0

| item | value |
|---|---|
| commit of the release run | `1f93028` (flow as in `bf1c206`; later commits change only documents, records and report scripts) |
| layout | run 10b: `make signoff` in a clean checkout of `7c2f02e` to the detailed route, the ECO onward at `bf1c206`; run 10c, a clean checkout of `bf1c206` with an empty `build/`, gave the same databases byte for byte and a GDS equal but for its dates |
| release run | `signoff run signoff/sabf.toml -j 8 --release`: SIGNOFF PASS, 31 passed, 1,910 s |
| clean rebuild | run 10c: `make signoff` from an empty `build/`, exit 0 in 10,543 s, SIGNOFF PASS (29 passed; `lock` not applicable outside the project's own checkout), every own check passed |
| whole run before it | `make signoff` on run 10b: 28 passed, failed only on the stale pending row (removed in `e07d630`); DRC with the kit's extra rules passed there |
| views | `make views` from run 10b's final database: GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF (three corners), SDC (`func`, `shift`); read back by `make views-readback` with no difference |
| record | `runs/08-clean-rebuild-and-release.rst`, `runs/signoff.csv` |

## Release 1.1

| item | value |
|---|---|
| change | `LOST_FIRINGS` at 0x01C, the firings lost to echo-buffer overflow (`doc/interface.rst`, `doc/spec.rst`) |
| sources | patches in `eco/` (RTL, model, bench) applied by `make eco1-sources` to `build/eco1/src`; release 1.0's sources unchanged |
| ECO | `flow/eco1.tcl` (cones, dead gates, scan, clocks, placement, repair, incremental global route) and `flow/eco1_route.tcl` (detailed route of the nets whose pins changed, antennas) on release 1.0's final database: 594 cells of 1.0 removed, 472 added (and 55 antenna diodes), 0 moved or resized |
| layout of record | eco1-m, `make eco1` with the stage scripts of `1434672`: route stage 1,308 s, ECO check setup +0.200 ns, hold +0.051 ns, no pin over a limit |
| release run | `signoff run signoff/sabf_eco1.toml -j 8 --release` at `c9027c6` (signoff-eco1-m): `SIGNOFF PASS sabf_eco1: 32 passed; not applicable: rebuilt, levels`, 3,564 s; the `--record` run before it (5,155 s) passed 31 checks, DRC with the kit's extra rules among them |
| own checks on eco1-m | four-state, line-memory accesses, scan shift (6,024 registers in 8 chains), idle power 9.7%, clock gating 98.7%, floorplan: all pass |
| views | `make eco1-views eco1-views-readback` on eco1-m: 550 port checks at each corner, no difference; the LEF is byte for byte release 1.0's (`doc/integration.rst`) |
| clean rebuild | run 11: `make signoff` in a clean checkout of `1434672` with an empty `build/`, fast-forwarded to `a141f3b` (pending row removed, `nets_rerouted` goal, documents) during 1.0's detailed route: release 1.0 rebuilt and `SIGNOFF PASS sabf: 29 passed`, own checks passed; ECO 1 rebuilt with the same cells, places and wires as eco1-m (its DEF lists two pins of one net in the other order, its netlist is byte for byte eco1-m's); `SIGNOFF PASS sabf_eco1: 30 passed` (`lock` not applicable outside the project's own checkout); of its own checks on the ECO, four-state, line-memory accesses and scan shift had passed, and idle power, clock gating and floorplan were still running when that session ended; their results were not kept |
| record | `runs/09-eco1-lost-firings.rst`, `runs/eco1_changes.png` (`make eco1-picture`) |

## Release 1.2 (speed grade 133)

| item | value |
|---|---|
| change | `clk` at 133.33 MHz (7.5 ns) and `cfg_clk` at 66.67 MHz (15.0 ns), release 1.1's function and register map; limits in `signoff/sabf_133.limits.toml` |
| sources | release 1.1's patched copy (`make eco1-sources`) synthesized at 7.5 ns (`flow/s133/config.mk`); no RTL patch for the grade |
| constraints | `flow/constraints/sabf_133*.sdc`: the base grade's external delays in ns, every period-derived bound at 7.5 ns |
| layout of record | run s133-e, `make s133` with the stage scripts of `c3f2352` on 7 threads: north line-memory macros mirrored (MY), each SRAM clocked ahead of its read registers, closing ECO routing only its 76 touched nets; 1 h 35 min to the GDS |
| sign-off | signoff-s133-e: `signoff run signoff/sabf_133.toml -j 7 --record` at `ad7f779`, `SIGNOFF PASS sabf_133: 31 passed; not applicable: rebuilt, levels, record`, 5,323 s; rows committed in `405289a` |
| release run | `signoff run signoff/sabf_133.toml -j 7 --release` on s133-e with the rows of `405289a`: `SIGNOFF PASS sabf_133: 32 passed; not applicable: rebuilt, levels`, 2,998 s (main DRC rules; the kit's extra rules passed in the `--record` run) |
| own checks on s133-e | four-state, line-memory accesses, scan shift (6,024 registers in 8 chains), idle power 10.4%, clock gating 98.7%, floorplan: all pass (`make s133-checks`) |
| views | `make s133-views s133-views-readback`: 550 port checks at each corner, no difference; LEF byte for byte release 1.0's and 1.1's; Liberty, netlist, SPEF, SDC and GDS new (`doc/integration.rst`) |
| power | 51.758 mW standard cells at full load and 5.365 mW idle at 133.33 MHz; 91.04 mW in all at typical in sign-off (`doc/power.rst`) |
| record | `runs/10-speed-grade-133.rst`, `runs/s133_routed.png` (`make s133-picture`) |

## Releases 1.3 and 1.4 (ECO 2)

| item | value |
|---|---|
| change | in a pass that streams the block enable waits while the output register holds a word and `line_tready` is low, and `stop_on_backpressure` checks that rule; a pair-table write that a core reset interrupts answers OKAY once it is in the table (write toggle in the crossing bank, not cleared by the core reset); the reset legs through clear pins are timed (`doc/spec.rst`, `doc/interface.rst`) |
| sources | `eco/stop_and_reset_rtl.patch` and `eco/stop_and_reset_bench.patch` on release 1.1's patched copy (`make eco2-sources`, `build/eco2/src`); release 1.1's patches and sources unchanged |
| tests | `stall`: back-pressure at a slow input (all five phases of a 5-cycle spacing), after the last word of a streaming firing and in the drain pass; both `reset_core` runs: a core reset 0 to 23 cycles after an upper-word write, a `STATUS` clear, a `LOST_FIRINGS` clear and a table read. On release 1.1's RTL the stall run fails on the assertion and both reset_core runs on 12 of 96 writes; on the mended RTL all 12 runs pass with `bench_firing_cycles` 1100 |
| flow | `flow/eco2.mk`: both builds laid out anew with release 1.0's and the grade's stage scripts and settings, each with a settings folder that enables OpenSTA's preset and clear arcs (`flow/eco2/settings`, `flow/s133_eco2/settings`); `scan_mode`'s paths through those arcs are false (`flow/constraints/reset_arcs.sdc`) |
| layouts of record | release 1.3: run eco2-c (`make eco2`, `build/eco2`), ECO check +0.284 / +0.063 ns, 62 min to the GDS on 7 threads; release 1.4: run s133-eco2-c (`make s133-eco2`, `build/s133_eco2`), ECO check +0.444 / +0.050 ns, 57 min; both with the stage scripts of `1cb38cc` |
| sign-off | signoff-eco2-c: `signoff run signoff/sabf_eco2.toml -j 6 --record` at `1cb38cc`, `SIGNOFF PASS sabf_eco2: 31 passed; not applicable: rebuilt, levels, record`, about 54 min; signoff-s133-eco2-c: `signoff run signoff/sabf_133_eco2.toml -j 7 --record`, `SIGNOFF PASS sabf_133_eco2: 31 passed; not applicable: rebuilt, levels, record`, about 53 min; the two side by side; rows in `runs/signoff.csv` committed in `34c7057`; release runs: `signoff run signoff/sabf_eco2.toml -j 7 --release` and `signoff run signoff/sabf_133_eco2.toml -j 7 --release` at `34c7057`, side by side, `SIGNOFF PASS sabf_eco2: 32 passed` and `SIGNOFF PASS sabf_133_eco2: 32 passed` (not applicable: rebuilt, levels; main DRC rules, 590; `record` found all 20 figures within 2%), about 39 min each |
| own checks | `make eco2-checks` and `make s133-eco2-checks`: four-state, line-memory accesses, scan shift (6,028 registers in 8 chains), idle power 10.5% and 10.3%, clock gating 98.6%, floorplan, reset legs (slow setup +0.895 and +0.521 ns, fast hold +0.415 and +0.385 ns): all pass |
| views | `make eco2-views eco2-views-readback` and the same for `s133-eco2`: 550 port checks at each corner, no difference; LEFs byte for byte release 1.0's (`doc/integration.rst`) |
| record | `runs/11-eco2-stop-and-reset.rst`, `runs/eco2_routed.png`, `runs/s133_eco2_routed.png` (`make eco2-picture s133-eco2-picture`) |
| rebuild | `make signoff-1.3-1.4` (at `bb72087` this was `make signoff`); ECO 2's patches stay in ECO 3's patched copy |

## Releases 1.5 and 1.6 (ECO 3)

| item | value |
|---|---|
| change | the output stage is its output register alone: the skid register, its multiplexer and `skid_valid` removed, `push_into_empty` asserts that each word finds the output register empty (`doc/spec.rst`, Block enable); 5,880 registers |
| sources | `eco/output_register_rtl.patch` and `eco/output_register_bench.patch` (a comment) on release 1.3's patched copy (`make eco3-sources`, `build/eco3/src`) |
| tests | `make eco3-bench`: all 12 runs pass with `bench_firing_cycles` 1100, logs equal to release 1.3's but for paths and wall time; `make eco3-output-stage-coverage` (`scripts/unit_coverage.py`): 13 of 13 line and branch points of the output stage, 19 of 22 on release 1.3's RTL (fails); planted as the fault `output_register_mend_missing` in both sign-off configurations |
| flow | `flow/eco3.mk` with the layout template of `flow/eco2.mk` and the settings folders of releases 1.3 and 1.4 |
| layouts of record | release 1.5: run eco3 (`make eco3`, `build/eco3`), ECO check +0.317 / +0.047 ns, 60 min to the GDS on 7 threads; release 1.6: run s133-eco3 (`make s133-eco3`, `build/s133_eco3`), ECO check +0.264 / +0.052 ns, 59 min; both with the stage scripts of `9be62ca` |
| sign-off | signoff-eco3: `signoff run signoff/sabf_eco3.toml -j 6 --record` at `9be62ca`, `SIGNOFF PASS sabf_eco3: 31 passed; not applicable: rebuilt, levels, record`; signoff-s133-eco3: `signoff run signoff/sabf_133_eco3.toml -j 6 --record`, `SIGNOFF PASS sabf_133_eco3: 31 passed; not applicable: rebuilt, levels, record`; side by side, about 50 min each; rows in `runs/signoff.csv` committed in `2f961cb`; release-eco3 and release-s133-eco3: `signoff run signoff/sabf_eco3.toml -j 6 --release` printed `SIGNOFF PASS sabf_eco3: 32 passed; not applicable: rebuilt, levels` and `signoff run signoff/sabf_133_eco3.toml -j 6 --release` printed `SIGNOFF PASS sabf_133_eco3: 32 passed; not applicable: rebuilt, levels`, side by side, 40 min each, on the layouts that `make signoff` rebuilt in a new checkout of `4f7c739` |
| clean rebuild | `make signoff` in a new checkout of `4f7c739` with an empty `build/`: 2 h 46 min (9,973 s) with no failure; ECO checks +0.317 / +0.047 and +0.264 / +0.052 ns, both `--record` sign-offs `SIGNOFF PASS` with 31 passed, `runs/signoff.csv` unchanged, every own check passed, layout pictures byte for byte those committed |
| own checks | `make eco3-checks` and `make s133-eco3-checks`: four-state, line-memory accesses, scan shift (5,880 registers in 8 chains), idle power 10.3% and 9.9%, clock gating 98.6%, floorplan, reset legs (slow setup +0.628 and +0.692 ns, fast hold +0.519 and +0.491 ns), output stage coverage: all pass |
| clock skew | `make eco3-clock-latency`, `make s133-eco3-clock-latency`: 0.279 / 0.102 ns and 0.350 / 0.123 ns (registers) at slow / fast on the final databases; aim missed (above) |
| views | `make eco3-views-readback` and `make s133-eco3-views-readback`: 550 port checks at each corner, no difference; LEFs byte for byte release 1.0's (`doc/integration.rst`) |
| record | `runs/12-eco3-output-register.rst`, `runs/eco3_routed.png`, `runs/s133_eco3_routed.png` (`make eco3-picture s133-eco3-picture`) |

## Layout

| path | what |
|---|---|
| `doc/` | specification, interface, floorplan, integration notes, power report, design review, ECO 1 plan |
| `eco/` | ECO 1 (`lost_firings_*`), ECO 2 (`stop_and_reset_*`) and ECO 3 (`output_register_*`): patches to the RTL, model and bench, and the patched copies' design descriptions |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python model and the vector generator |
| `tb/`, `tests/cases/` | self-checking bench and the model's vectors |
| `flow/` | synthesis configuration, constraints, OpenROAD stages, hand-off views; `flow/s133/` the speed grade's configuration, design description and settings; `flow/eco2.mk`, `flow/eco2/` and `flow/s133_eco2/` the builds of releases 1.3 and 1.4 (whose settings releases 1.5 and 1.6 use), `flow/eco3.mk` the builds of releases 1.5 and 1.6 |
| `scripts/` | the project's own checks: floorplan and scan targets, four-state, line-memory accesses, scan shift, idle power, clock gating, clock latency, domain crossings, reset legs through clear pins, views read-back, coverage of named modules |
| `signoff/` | sign-off configurations (release 1.0, ECO 1 with the generated frozen list, speed grade 133, releases 1.3 to 1.6), the locked limits of the base grade and the speed grade, and the pending list |
| `tests/` | own checks' benches (four-state, line-memory accesses, scan shift, power windows) and the planted fault |
| `runs/` | run table, run records, layout and congestion pictures |

## Use

The test command, as CI runs it:

    make ci

It runs the model's self-test, checks that the committed vectors are what the model writes, runs
the four-state simulation and the line-memory access check, `signoff run --only
lock,design,bench,coverage,mutants`, takes the
flow through placement (which fails on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an unconnected supply), runs `signoff run --early` on the placed database and
checks the floorplan and scan targets. For the speed grade 133 it synthesizes the patched sources at
7.5 ns, builds the grade's floorplan and runs `signoff run signoff/sabf_133.toml --early` on it
(`make s133-early`, about 2 minutes), so that the grade's constraints are checked at every landing.
It also runs the bench of releases 1.5 and 1.6 on the patched copy (`make eco3-bench`) and the
coverage of their output stage (`make eco3-output-stage-coverage`); until `bb72087` it ran release
1.3 and 1.4's bench (`make eco2-bench`) instead. With ECO 3's bench and coverage check, CI passed
in 13 minutes (804 s) on a clean checkout of `ad1e707`. It took 16 minutes (985 s) on a clean checkout of `48c926e` with an empty HOME,
19 minutes (1,143 s) on a clean checkout of `9e9971d` with an empty HOME and a sign-off run beside it, 21 minutes (1,282 s) on a clean checkout of `16611cc` with an empty HOME and a sign-off run beside it, and, with the grade's early check, 20 minutes (1,176 s) on a clean checkout of `c3f2352` with an empty HOME and the grade's flow beside it, and 19 minutes (1,145 s) on a clean checkout of `405289a` with an empty HOME and the grade's release run beside it. ECO 1's `--only lock,design,bench` on its patched copy is not in CI, since ECO 2's bench runs the
same runs and more. With ECO 2's bench, CI took 14 minutes (843 s) on a clean checkout of `8177018` with an empty
HOME and both releases' sign-off runs beside it.

`make signoff` rebuilds releases 1.5 and 1.6 from a clean checkout to GDS and signs them off: the
patched copy with ECO 3 (`make eco3-sources`), release 1.5 laid out anew at 120 MHz (`make eco3`:
synthesis, floorplan, grid, placement, scan, clock tree, global route, detailed route, ECO and its
check, final views and GDS in `build/eco3/`) and release 1.6 at 133.33 MHz (`make s133-eco3`, in
`build/s133_eco3/`), each on 7 threads, with release 1.0's flow (8 threads, `build/flow/`) beside
them, whose final database is the start of both footprint checks. Each release is signed off with
its own configuration and `--record`, which writes `runs/signoff.csv`, and followed by the
project's own checks (`make eco3-checks`, `make s133-eco3-checks`: four-state, line-memory accesses,
scan shift, idle power, clock gating, floorplan, the reset legs and the output stage's coverage).
Here the two flows took 60 and 59 minutes to the GDS side by side, with release 1.0's flow beside
them, and the `--record` sign-offs about 50 minutes each side by side, followed by their own checks.
A whole `make signoff` in a new checkout of `4f7c739` with an empty `build/` took 2 h 46 min
(9,973 s) and ended with no failure: there the three flows, 22 threads on 15 cores, took 86, 83 and
67 minutes (releases 1.5, 1.6 and 1.0), with detailed routing about 40% and the ECO about 60%
longer than in runs eco3 and s133-eco3. `make signoff-1.3-1.4` rebuilds and signs off releases 1.3
and 1.4 as `make signoff` did at `bb72087`. `make signoff-1.0-1.2` rebuilds and signs off
releases 1.0, 1.1 and 1.2 as before: release 1.0, ECO 1 on its final database (`make eco1`) and the
speed grade 133 (`make s133`), with a budget from the run records of about 3 h 53 min.
`make s133-signoff` builds and signs off the grade alone once release 1.0's final database exists. `make views` writes the hand-off
views (GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF and SDC) into
`build/views/`, as `doc/integration.rst` describes, and `make views-readback` reads them back at a
small top level and compares them with the block.

Other targets: the stages of releases 1.5 and 1.6 (`make eco3-synth` ... `make eco3` and the same with
`s133-eco3`), `make eco3-clock-latency`, `make eco3-reset-arcs`, `make eco3-domain-crossings`,
`make eco3-views`, `make eco3-views-readback`, `make eco3-picture` and the same for `s133-eco3`; the stages of releases 1.3 and 1.4 (`make eco2-synth eco2-floorplan eco2-place
eco2-cts eco2-grt eco2-route eco2-final eco2` and the same with `s133-eco2`), `make eco2-bench` (the
mended bench), `make eco2-reset-arcs`, `make eco2-domain-crossings`, `make eco2-views`,
`make eco2-views-readback`, `make eco2-picture` and the same for `s133-eco2`, `make reset-arcs` (the
reset legs of release 1.0), the grade's stages `make s133-synth s133-floorplan s133-place s133-scan s133-cts
s133-grt s133-route s133-final s133`, `make s133-classes CLASS_STAGE=place|cts|grt` (worst paths of
each class of the grade's plan), `make s133-check-floorplan`, `make s133-checks`, `make s133-views`,
`make s133-views-readback`, `make s133-macro-clocks`, `make s133-moved-nets`,
`make s133-domain-crossings`, `make s133-picture`, `make macro-budget` (the SRAM timing table), `make eco1-sources`, `make eco1-synth`, `make eco1-views`, `make eco1-views-readback`, `make eco1-picture`, `make bench`, the flow stages `make synth floorplan pdn place scan cts grt route eco
final gds`, `make early`, `make clock-latency`, `make domain-crossings`, `make picture`, `make congestion-picture`,
`make routed-picture` and `make cases`. Results go to `build/`. Settings are split by stage in
`flow/settings/`, and a stage is redone when the content of its script, its settings or the stage
before it changes, so a checkout with `build/` kept redoes nothing. Every stage of releases 1.0 and
1.1 runs on 8 threads and every stage of the grade on 7, which the settings fix, because placement,
repair and routing results depend on the count. The grade's settings in `flow/s133/settings/` are
read after the base settings of the same stage and set only what differs.

## Tools

The project needs the machine's installed tools and no others: the `signoff` command (1.6d), which
is the project's sign-off, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3
and GNU make, with the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. Only SIGNOFF PASS from `signoff`
counts as signed off.
