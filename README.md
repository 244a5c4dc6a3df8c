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
(`doc/eco_lost_firings.rst`). It is **not signed off yet**: the whole sign-off run of its configuration
`signoff/sabf_eco1.toml` on run eco1-j passed 29 checks and failed one, the clock pin slew at typical
on the 16 new count registers (178.63 ps against 150 ps), which stands in `signoff/pending`; its
`faults` and `record` checks had not finished when this was written. The fix is
in the stage script and has been placed (eco1-k), not yet routed or signed off (Release 1.1, below).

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

| target | requirement | measured | run | status | release |
|---|---|---|---|---|---|
| core clock, setup | 120 MHz at slow, 1.08 V, 125 C, with OCV | WNS +0.198 ns at slow (pair table read to its register); every corner and mode met | signoff-10b, slack | met | 1.0 |
| configuration clock | 60 MHz | met, no cfg_clk endpoint misses | signoff-10b, slack | met | 1.0 |
| hold | met at slow and fast | WNS +0.057 ns at fast in both modes (echo FIFO write data to its macro) | signoff-10b, slack | met | 1.0 |
| scan shift mode | 20 MHz, `scan_en` timed | setup +7.85 ns, hold +0.057 ns; `scan_en` free with the scan inputs' budget, its worst setup path +34.12 ns | signoff-10b, slack | met | 1.0 |
| electrical | slew, capacitance, fanout within limits | no pin over a limit at any corner (antenna diodes aside in fanout) | signoff-10b, electrical; ECO check | met | 1.0 |
| clock trees | balanced, clock pin slew at most 150 ps at typical | clock pin slew at most 90.8 ps at typical; clk spread 0.282 ns at slow, 0.125 ns at fast; `cfg_clk` within 0.003 ns of `clk` at the crossing bank at slow | signoff-10b, clocks; cts-10 | met | 1.0 |
| routing | no overflow, signals Metal2 to Metal5 | 0 overflow; no router marker, no open or short; antennas clean | grt-10, eco-10b, signoff routing and antenna | met | 1.0 |
| throughput | one firing per 1,100 cycles, bit-exact | `bench_firing_cycles` 1100, every run bit-exact, also on the final netlist | signoff bench, gatesim | met | 1.0 |
| standard cells | about 31,000 (estimate) | 32,261 logic cells at synthesis | synth-6 | six lanes chosen as nearest | 1.0 |
| utilization | 52% at floorplan | 52.0% over the L core | place-10 | met | 1.0 |
| outline | L, bounding box about 3:2, notch W/3 x 0.4 H | 2,142.72 x 1,436.40 um (1.49), notch 714.24 x 574.56 um, locked | place-10, signoff goals | met, frozen | 1.0 |
| edges | ADC on notch, stream north, AXI/clocks/reset/scan west | `scripts/check_floorplan.tcl` | place-10 | met | 1.0 |
| layers | signals Metal1-5, grid Metal5 and TopMetal1, no TopMetal2 | `scripts/check_floorplan.tcl`, signoff routing | place-10, signoff-10b | met | 1.0 |
| clock gating | at least 85% of flops behind gates | 98.6% (5,910 of 5,991), `make clock-gating` | final-10b | met | 1.0 |
| scan | full scan, modes func and shift | 8 chains through all 5,991 flops, shift simulation passes | final-10b, `make scan-shift` | met | 1.0 |
| idle power | at most 18% of full load | 10.4% (4.840 of 46.453 mW, typical corner) | final-10b, `make idle-power` | met | 1.0 |
| static IR drop | at most 3% per rail | 0.08% (0.98 mV on VDD), 0.07% (0.85 mV on VSS), fed at the TopMetal1 pins | signoff-10b, ir | met | 1.0 |
| LVS | clean | 11 of 11 items pass | signoff-10b, lvs | met | 1.0 |
| DRC | clean, no waiver | no marker from the main and extra rules; density rules not run (no fill in the block) | signoff-10b, drc | met | 1.0 |
| coverage | 90% of lines and branches | 100% of lines and branches, no exclusion | signoff coverage (CI) | met | 1.0 |
| core clock, setup (ECO 1) | as above | ECO check +0.230 ns at slow; every corner and mode met in sign-off | eco1-j, signoff-eco1-j slack | met | 1.1 |
| hold (ECO 1) | as above | ECO check +0.049 ns at fast; sign-off slack passed in both modes | eco1-j, signoff-eco1-j slack | met | 1.1 |
| clock pin slew (ECO 1) | at most 150 ps at typical | 178.63 ps on the 16 new count registers (16 of 6,024 pins) | signoff-eco1-j, clocks | **open** | 1.1 |
| frozen (ECO 1) | pins, pin order, outline, placement and clock tree of 1.0 kept | 0 changes beyond the listed 594 removed gates and 37 new clock-tree cells; 0 cells moved or resized | signoff-eco1-j, frozen | met | 1.1 |
| clock gating (ECO 1) | at least 85% | 98.7% (5,943 of 6,024) | eco1-j, `make clock-gating` | met | 1.1 |
| idle power (ECO 1) | at most 18% | 9.7% (4.462 of 45.976 mW) | eco1-j, idle power | met | 1.1 |
| scan (ECO 1) | full scan | 8 chains through all 6,024 flops (chain 2: 846, chain 7: 202), shift simulation passes | eco1-j, scan shift | met | 1.1 |

## Closed and open

Closed: the specification and interface note (`doc/`), the review tables (`doc/design_review.rst`,
with the floorplan review P1 to P17 and the constraints and flow review F1 to F6), the reference
model, the RTL at six lanes (frozen), a self-checking bench of twelve runs that passes bit-exact on
the RTL and on the synthesized and final netlists, mutation testing (49 of 50 caught by the bench;
the 50th, #103, is caught by an own check, see below), coverage of 100% in CI, constraints for
`func` and `shift`, scan, clock trees, routing, antennas, setup, hold, clock pin slew and the
electrical limits at every corner, the GDS, the hand-off views and their read-back
(`make views views-readback`), the gating and idle-power report (`doc/power.rst`) and the
integration notes (`doc/integration.rst`). `signoff/pending` holds no row for `sabf` (release 1.0).

Open for release 1.0: nothing. `make signoff` from a clean checkout with an empty `build/` (run 10c,
before ECO 1 was added to it) printed `SIGNOFF PASS sabf: 29 passed` and every own check passed.

Open for release 1.1 (ECO 1, `runs/09-eco1-lost-firings.rst`):
- The clock pin slew at typical on the 16 `core_lost` registers, 178.63 ps against 150 ps in
  signoff-eco1-j (`signoff/pending`). The clock buffers below the two new gate copies were placed
  300 um from their registers. `flow/eco1.tcl`, as committed now, places each copy and its buffer
  among its registers; its placed stage (eco1-k) reads 62 ps at the slow corner with placement
  estimates. eco1-k has not been routed or signed off, so the figures for release 1.1 are those of
  eco1-j, made with the stage scripts of `8135bda`.
- The release run `signoff run signoff/sabf_eco1.toml --release` and `make signoff` from a clean
  checkout with the ECO have not been run.
- The ECO does not keep the wires of untouched nets. A detailed route of only its own nets did not
  converge (the router read 1.0's wires back with 20,404 markers; held as special wires, 181 markers
  remained and the router crashed), so every net is routed again along its kept global route, as the
  ECO of 1.0 did. `frozen` counts the nets whose wires changed.

Known weaknesses, none of them a sign-off item:
- Mutant #103 (line-memory enable stuck at 1) still survives the sign-off mutant check: it changes
  only the macros' pins, and a bench must not reach inside the design. `make line-memory-accesses`
  counts the accesses per firing at the macro pins against the specification and fails on it; it
  is planted as a `[[fault]]` in `signoff/sabf.toml`, which the `faults` check passes.
- The clock skew target of 0.20 ns at slow (`doc/floorplan.rst`) is not met: 0.282 ns on cts-10.
- The lane 5 and lane 2 sums straddle two line-memory macros (review finding P1). Both meet timing
  with margin (lane 5 +1.53 ns at slow in the ECO check of run 10b); a bit map with two whole lanes in each macro would remove the straddles and needs an
  RTL change.
- A partial re-route of a few nets on the routed block does not converge (runs 7 and 9), so the ECO
  routes every net again along the kept global routes, about 40 minutes on 8 threads.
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

## Release 1.1 (not yet released)

| item | value |
|---|---|
| change | `LOST_FIRINGS` at 0x01C, the firings lost to echo-buffer overflow (`doc/interface.rst`, `doc/spec.rst`) |
| sources | patches in `eco/` (RTL, model, bench) applied by `make eco1-sources` to `build/eco1/src`; release 1.0's sources unchanged |
| ECO | `flow/eco1.tcl` (cones, dead gates, scan, clocks, placement, repair, incremental global route) and `flow/eco1_route.tcl` (detailed route, antennas) on release 1.0's final database: 594 cells of 1.0 removed, 437 cells added before repair, 470 after, 0 moved or resized |
| layout of record | eco1-j, stage scripts of `8135bda`: ECO check setup +0.230 ns, hold +0.049 ns, no pin over a limit |
| sign-off | signoff-eco1-j (`signoff run signoff/sabf_eco1.toml --record`): 29 checks passed (DRC with the kit's extra rules, LVS, equiv, frozen, slack, electrical, gatesim, mutants and the rest), `clocks` failed on the clock pin slew at typical, and `faults` and `record` had not finished when this was written, so the run has no verdict here |
| own checks on eco1-j | four-state, line-memory accesses (17,408 reads and writes), scan shift (6,024 registers in 8 chains), idle power 9.7%, clock gating 98.7%, floorplan: all pass |
| views | `make eco1-views eco1-views-readback` on eco1-j: 550 port checks at each corner, no difference; the LEF is byte for byte release 1.0's (`doc/integration.rst`) |
| record | `runs/09-eco1-lost-firings.rst` |

## Layout

| path | what |
|---|---|
| `doc/` | specification, interface, floorplan, integration notes, power report, design review, ECO 1 plan |
| `eco/` | ECO 1: patches to the RTL, model and bench, and the patched copy's design description |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python model and the vector generator |
| `tb/`, `tests/cases/` | self-checking bench and the model's vectors |
| `flow/` | synthesis configuration, constraints, OpenROAD stages, hand-off views |
| `scripts/` | the project's own checks: floorplan and scan targets, four-state, line-memory accesses, scan shift, idle power, clock gating, clock latency, domain crossings, views read-back |
| `signoff/` | sign-off configurations (release 1.0 and ECO 1, with the generated frozen list), the locked limits and the pending list |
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
checks the floorplan and scan targets. It took 16 minutes (985 s) on a clean checkout of `48c926e` with an empty HOME,
and 19 minutes (1,143 s) on a clean checkout of `9e9971d` with an empty HOME and a sign-off run beside it. The ECO's `--only lock,design,bench` on the patched copy (about 2 minutes of
bench alone, 120 s in signoff-eco1-j) is not in CI, because CI would then pass the 20-minute aim.

`make signoff` rebuilds every result from a clean checkout to GDS (synthesis, floorplan, grid,
placement, scan, clock tree, global route, detailed route, ECO and its check, final views and GDS),
runs the whole sign-off command with `--record`, which writes `runs/signoff.csv`, and then the
project's own checks (`four-state`, `line-memory-accesses`, `scan-shift`, `idle-power`,
`clock-gating`, `check-floorplan`). It then builds ECO 1 on that database (`make eco1`: patched copy,
its synthesis, cones, placed and routed stages, check, final views and GDS in `build/eco1/`), checks
the committed frozen list against the stage's report, and signs it off with
`signoff/sabf_eco1.toml` and the same own checks (`make eco1-signoff`). From an empty `build/` the flow took 1 h 41 min to the GDS on 8 threads (run 10c, with other
runs beside it), and the whole `make signoff` 2 h 56 min. `make views` writes the hand-off
views (GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF and SDC) into
`build/views/`, as `doc/integration.rst` describes, and `make views-readback` reads them back at a
small top level and compares them with the block.

Other targets: `make eco1-sources`, `make eco1-synth`, `make eco1-views`, `make eco1-views-readback`, `make bench`, the flow stages `make synth floorplan pdn place scan cts grt route eco
final gds`, `make early`, `make clock-latency`, `make domain-crossings`, `make picture`, `make congestion-picture`,
`make routed-picture` and `make cases`. Results go to `build/`. Settings are split by stage in
`flow/settings/`, and a stage is redone when the content of its script, its settings or the stage
before it changes, so a checkout with `build/` kept redoes nothing. Every stage runs on 8 threads,
which the flow fixes, because placement, repair and routing results depend on the count.

## Tools

The project needs the machine's installed tools and no others: the `signoff` command (1.6d), which
is the project's sign-off, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3
and GNU make, with the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. Only SIGNOFF PASS from `signoff`
counts as signed off.
