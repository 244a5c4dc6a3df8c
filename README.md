# sabf

`sabf` is the receive synthetic-aperture beamformer of an intravascular ultrasound console ASIC. It
takes the two 12-bit receive channels of each firing from the AFE interface at 60 MS/s, interpolates
them 4x once, forms six radial lines at a time in six lanes that share the interpolated samples
through a 64-sample window, accumulates the line sums over the 32 firings of a group in SRAM, and
streams each finished group on a 144-bit valid/ready stream. It is one flat IHP SG13G2 block at
120 MHz with five SRAM macros on an L-shaped outline, configured over AXI4-Lite.

![Routed block, run 9b: Metal2 blue, Metal3 red, Metal4 green, Metal5 orange](runs/routed.png)

The design is **not signed off**. The whole sign-off command was run on the routed GDS of run 9b
(`runs/07-floorplan-and-closure.rst`, 8 threads), which this commit's flow made stage by stage. A
clean rebuild with `make signoff` was not run after it. Setup and hold are met in both modes at every corner, with no pin over its slew,
capacitance or fanout limit. The run ended in `SIGNOFF OPEN sabf (not signed off): 28 passed; open:
clocks`: three clock pins are 5 ps over the clock pin slew limit at the typical corner, which
`signoff/pending` lists with its cause. DRC (main and extra rules), LVS and IR pass, and the run
wrote `runs/signoff.csv`.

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

Figures come from the runs named. Run 9b's layout was made by the flow stages as committed in
`a334781`, and no later commit changes a stage's result; signoff-9b is the whole sign-off run on it,
with the constraints of this commit. `runs/` has the records (`runs/07-floorplan-and-closure.rst`),
and `runs/signoff.csv` the figures that the whole run recorded.

| target | requirement | measured | run | status |
|---|---|---|---|---|
| core clock, setup | 120 MHz at slow, 1.08 V, 125 C, with OCV | WNS +0.013 ns at slow (pair table read to its register); every corner and mode met | signoff-9b, slack | met |
| configuration clock | 60 MHz | met, no cfg_clk endpoint misses | signoff-9b, slack | met |
| hold | met at slow and fast | WNS +0.053 ns at fast in both modes | signoff-9b, slack | met |
| scan shift mode | 20 MHz, `scan_en` timed | setup +7.86 ns, hold +0.053 ns; `scan_en` free with the scan inputs' budget, its worst setup path +34.24 ns | signoff-9b, slack | met |
| electrical | slew, capacitance, fanout within limits | no pin over a limit at any corner (antenna diodes aside in fanout) | signoff-9b, electrical; ECO check | met |
| clock trees | balanced, clock pin slew at most 150 ps at typical | clock pin slew 155.41 ps at typical on 3 ungated `cfg_clk` registers (limit 150 ps); clk spread 0.282 ns at slow; `cfg_clk` within 0.003 ns of `clk` at the crossing bank at slow | signoff-9b, clocks; cts-9b | open (pending) |
| routing | no overflow, signals Metal2 to Metal5 | 0 overflow; no router marker, no open or short; antennas clean | grt-9b, eco-9b, signoff routing and antenna | met |
| throughput | one firing per 1,100 cycles, bit-exact | `bench_firing_cycles` 1100, every run bit-exact, also on the final netlist | signoff bench, gatesim | met |
| standard cells | about 31,000 (estimate) | 32,261 logic cells at synthesis | synth-6 | six lanes chosen as nearest |
| utilization | 52% at floorplan | 52.0% over the L core | place-9b | met |
| outline | L, bounding box about 3:2, notch W/3 x 0.4 H | 2,142.72 x 1,436.40 um (1.49), notch 714.24 x 574.56 um, locked | place-9b, signoff goals | met, frozen |
| edges | ADC on notch, stream north, AXI/clocks/reset/scan west | `scripts/check_floorplan.tcl` | place-9b | met |
| layers | signals Metal1-5, grid Metal5 and TopMetal1, no TopMetal2 | `scripts/check_floorplan.tcl`, signoff routing | place-9b, signoff-9b | met |
| clock gating | at least 85% of flops behind gates | 98.6% (5,910 of 5,991), `make clock-gating` | final-9b | met |
| scan | full scan, modes func and shift | 8 chains through all 5,991 flops, shift simulation passes | final-9b, `make scan-shift` | met |
| idle power | at most 18% of full load | 10.4% (4.827 of 46.428 mW, typical corner) | final-9b, `make idle-power` | met |
| static IR drop | at most 3% per rail | 0.08% (0.98 mV on VDD), 0.07% (0.85 mV on VSS), fed at the TopMetal1 pins | signoff-9b, ir | met |
| LVS | clean | 11 of 11 items pass | signoff-9b, lvs | met |
| DRC | clean, no waiver | no marker from the main and extra rules; density rules not run (no fill in the block) | signoff-9b, drc | met |
| coverage | 90% of lines and branches | 100% of lines and branches, no exclusion | signoff coverage (CI) | met |

## Closed and open

Closed: the specification and interface note (`doc/`), the review tables (`doc/design_review.rst`,
with the floorplan review P1 to P17 and the constraints and flow review F1 to F6), the reference
model, the RTL at six lanes (frozen), a self-checking bench of twelve runs that passes bit-exact on
the RTL and on the synthesized and final netlists, mutation testing (49 of 50 caught), coverage of
100% in CI, constraints for `func` and `shift`, scan, clock trees, routing, antennas, setup, hold and
the electrical limits at every corner, the GDS, the hand-off views and their read-back
(`make views views-readback`), the gating and idle-power report (`doc/power.rst`) and the
integration notes (`doc/integration.rst`).

Open:
- the clock pin slew at the typical corner, 155.41 ps against 150 ps on 3 ungated `cfg_clk`
  registers of the register port, in `signoff/pending` with its cause: the clock group balance
  drives those registers, 400 um apart, from one `sg13g2_buf_2`. An upsizing ECO on the routed block
  did not converge; the fix is the balance's choice of `sg13g2_buf_4` for spread groups, which needs
  the flow again from the clock tree.
- Release 1.0. It needs `make signoff` from a clean checkout and then `signoff run --release`,
  whose bars an open item fails, so it waits for the item above.

Known weaknesses, none of them a sign-off item:
- Mutant #103 (line-memory enable stuck at 1) survives. It changes only the macros' pins, and a
  bench check of the accesses per firing at those pins was refused by sign-off's design check,
  because a bench must not reach inside the design.
- The clock skew target of 0.20 ns at slow (`doc/floorplan.rst`) is not met: 0.282 ns on cts-9b.
- The lane 5 and lane 2 sums straddle two line-memory macros (review finding P1). Both meet timing
  with margin on run 9b; a bit map with two whole lanes in each macro would remove the straddles and
  needs an RTL change.
- A partial re-route of a few nets on the routed block does not converge (runs 7 and 9), so the ECO
  routes every net again along the kept global routes, 40 minutes on 8 threads.
- Setup at slow is met by +0.013 ns on the pair table's read path, a thin margin for a rebuild.
- Liberty views carry no OCV derates and no power data; DRC density rules are not run and the block
  has no metal fill (`doc/integration.rst`).

## Layout

| path | what |
|---|---|
| `doc/` | specification, interface, floorplan, integration notes, power report, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python model and the vector generator |
| `tb/`, `tests/cases/` | self-checking bench and the model's vectors |
| `flow/` | synthesis configuration, constraints, OpenROAD stages, hand-off views |
| `scripts/` | the project's own checks: floorplan and scan targets, four-state, scan shift, idle power, clock gating, clock latency, views read-back |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `tests/` | own checks' benches (four-state, scan shift, power windows) |
| `runs/` | run table, run records, layout and congestion pictures |

## Use

The test command, as CI runs it:

    make ci

It runs the model's self-test, checks that the committed vectors are what the model writes, runs
the four-state simulation and `signoff run --only lock,design,bench,coverage,mutants`, takes the
flow through placement (which fails on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an unconnected supply), runs `signoff run --early` on the placed database and
checks the floorplan and scan targets. It took 11 minutes on a clean checkout.

`make signoff` rebuilds every result from a clean checkout to GDS (synthesis, floorplan, grid,
placement, scan, clock tree, global route, detailed route, ECO and its check, final views and GDS),
runs the whole sign-off command with `--record`, which writes `runs/signoff.csv`, and then the
project's own checks (`four-state`, `scan-shift`, `idle-power`, `clock-gating`, `check-floorplan`).
It takes about three hours on 8 threads, two of them for the flow. `make views` writes the hand-off
views (GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF and SDC) into
`build/views/`, as `doc/integration.rst` describes, and `make views-readback` reads them back at a
small top level and compares them with the block.

Other targets: `make bench`, the flow stages `make synth floorplan pdn place scan cts grt route eco
final gds`, `make early`, `make clock-latency`, `make picture`, `make congestion-picture`,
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
