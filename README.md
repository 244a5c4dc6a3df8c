# sabf

`sabf` is the receive synthetic-aperture beamformer of an intravascular ultrasound console ASIC. It
takes the two 12-bit receive channels of each firing from the AFE interface at 60 MS/s, interpolates
them 4x once, forms six radial lines at a time in six lanes that share the interpolated samples
through a 64-sample window, accumulates the line sums over the 32 firings of a group in SRAM, and
streams each finished group on a 144-bit valid/ready stream. It is one flat IHP SG13G2 block at
120 MHz with five SRAM macros on an L-shaped outline, configured over AXI4-Lite.

![Routed block, run 10b: Metal2 blue, Metal3 red, Metal4 green, Metal5 orange](runs/routed.png)

The design is **signed off**: `signoff run signoff/sabf.toml --release` on the routed GDS of run
10b printed `SIGNOFF PASS sabf: 31 passed; not applicable: frozen, rebuilt, levels` (release 1.0,
below). Setup and hold are met in both modes at every corner, with no pin over its slew, capacitance
or fanout limit, and DRC, LVS, IR and every project check pass. `signoff/pending` is empty.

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

| target | requirement | measured | run | status |
|---|---|---|---|---|
| core clock, setup | 120 MHz at slow, 1.08 V, 125 C, with OCV | WNS +0.198 ns at slow (pair table read to its register); every corner and mode met | signoff-10b, slack | met |
| configuration clock | 60 MHz | met, no cfg_clk endpoint misses | signoff-10b, slack | met |
| hold | met at slow and fast | WNS +0.057 ns at fast in both modes (echo FIFO write data to its macro) | signoff-10b, slack | met |
| scan shift mode | 20 MHz, `scan_en` timed | setup +7.85 ns, hold +0.057 ns; `scan_en` free with the scan inputs' budget, its worst setup path +34.12 ns | signoff-10b, slack | met |
| electrical | slew, capacitance, fanout within limits | no pin over a limit at any corner (antenna diodes aside in fanout) | signoff-10b, electrical; ECO check | met |
| clock trees | balanced, clock pin slew at most 150 ps at typical | clock pin slew at most 90.8 ps at typical; clk spread 0.282 ns at slow, 0.125 ns at fast; `cfg_clk` within 0.003 ns of `clk` at the crossing bank at slow | signoff-10b, clocks; cts-10 | met |
| routing | no overflow, signals Metal2 to Metal5 | 0 overflow; no router marker, no open or short; antennas clean | grt-10, eco-10b, signoff routing and antenna | met |
| throughput | one firing per 1,100 cycles, bit-exact | `bench_firing_cycles` 1100, every run bit-exact, also on the final netlist | signoff bench, gatesim | met |
| standard cells | about 31,000 (estimate) | 32,261 logic cells at synthesis | synth-6 | six lanes chosen as nearest |
| utilization | 52% at floorplan | 52.0% over the L core | place-10 | met |
| outline | L, bounding box about 3:2, notch W/3 x 0.4 H | 2,142.72 x 1,436.40 um (1.49), notch 714.24 x 574.56 um, locked | place-10, signoff goals | met, frozen |
| edges | ADC on notch, stream north, AXI/clocks/reset/scan west | `scripts/check_floorplan.tcl` | place-10 | met |
| layers | signals Metal1-5, grid Metal5 and TopMetal1, no TopMetal2 | `scripts/check_floorplan.tcl`, signoff routing | place-10, signoff-10b | met |
| clock gating | at least 85% of flops behind gates | 98.6% (5,910 of 5,991), `make clock-gating` | final-10b | met |
| scan | full scan, modes func and shift | 8 chains through all 5,991 flops, shift simulation passes | final-10b, `make scan-shift` | met |
| idle power | at most 18% of full load | 10.4% (4.840 of 46.453 mW, typical corner) | final-10b, `make idle-power` | met |
| static IR drop | at most 3% per rail | 0.08% (0.98 mV on VDD), 0.07% (0.85 mV on VSS), fed at the TopMetal1 pins | signoff-10b, ir | met |
| LVS | clean | 11 of 11 items pass | signoff-10b, lvs | met |
| DRC | clean, no waiver | no marker from the main and extra rules; density rules not run (no fill in the block) | signoff-10b, drc | met |
| coverage | 90% of lines and branches | 100% of lines and branches, no exclusion | signoff coverage (CI) | met |

## Closed and open

Closed: the specification and interface note (`doc/`), the review tables (`doc/design_review.rst`,
with the floorplan review P1 to P17 and the constraints and flow review F1 to F6), the reference
model, the RTL at six lanes (frozen), a self-checking bench of twelve runs that passes bit-exact on
the RTL and on the synthesized and final netlists, mutation testing (49 of 50 caught by the bench;
the 50th, #103, is caught by an own check, see below), coverage of 100% in CI, constraints for
`func` and `shift`, scan, clock trees, routing, antennas, setup, hold, clock pin slew and the
electrical limits at every corner, the GDS, the hand-off views and their read-back
(`make views views-readback`), the gating and idle-power report (`doc/power.rst`) and the
integration notes (`doc/integration.rst`). `signoff/pending` is empty.

Open: nothing in `signoff/pending`. `make signoff` from a clean checkout with an empty `build/`
(run 10c) printed `SIGNOFF PASS sabf: 29 passed` and every own check passed.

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

## Layout

| path | what |
|---|---|
| `doc/` | specification, interface, floorplan, integration notes, power report, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python model and the vector generator |
| `tb/`, `tests/cases/` | self-checking bench and the model's vectors |
| `flow/` | synthesis configuration, constraints, OpenROAD stages, hand-off views |
| `scripts/` | the project's own checks: floorplan and scan targets, four-state, line-memory accesses, scan shift, idle power, clock gating, clock latency, domain crossings, views read-back |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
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
checks the floorplan and scan targets. It took 16 minutes (985 s) on a clean checkout of `48c926e` with an empty HOME.

`make signoff` rebuilds every result from a clean checkout to GDS (synthesis, floorplan, grid,
placement, scan, clock tree, global route, detailed route, ECO and its check, final views and GDS),
runs the whole sign-off command with `--record`, which writes `runs/signoff.csv`, and then the
project's own checks (`four-state`, `line-memory-accesses`, `scan-shift`, `idle-power`,
`clock-gating`, `check-floorplan`). From an empty `build/` the flow took 1 h 41 min to the GDS on 8 threads (run 10c, with other
runs beside it), and the whole `make signoff` 2 h 56 min. `make views` writes the hand-off
views (GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF and SDC) into
`build/views/`, as `doc/integration.rst` describes, and `make views-readback` reads them back at a
small top level and compares them with the block.

Other targets: `make bench`, the flow stages `make synth floorplan pdn place scan cts grt route eco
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
