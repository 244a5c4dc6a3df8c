# sabf

`sabf` is the receive synthetic-aperture beamformer of an intravascular ultrasound console ASIC. It
takes the two 12-bit receive channels of each firing from the AFE interface at 60 MS/s, interpolates
them 4x once, forms six radial lines at a time in six lanes that share the interpolated samples
through a 64-sample window, accumulates the line sums over the 32 firings of a group in SRAM, and
streams each finished group on a 144-bit valid/ready stream. It is one flat IHP SG13G2 block at
120 MHz with five SRAM macros on an L-shaped outline, configured over AXI4-Lite.

![Placed layout (run place-7)](runs/place.png)

The design is **not signed off**. The whole sign-off command has been run on the routed GDS of run
eco-7b (`runs/06-signoff-parasitics-and-eco.rst`, 55 minutes on 8 threads). Every check passes but
three: setup at the slow corner misses by 0.014 ns on one window read-port endpoint, 4 pins are over
the slew limit and 12 over the capacitance limit after the ECO, and no whole run has recorded
`runs/signoff.csv` yet. DRC (the kit's main and extra rules) and LVS pass. Idle power is 13.5% of
full load (limit 18%). `signoff/pending` lists each miss. The run itself ended in SIGNOFF FAIL,
because the pending list that it read still named DRC, which then passed. That row is gone, so the
same results read SIGNOFF OPEN.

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

Figures come from the runs named. place-6 ran on commit 16e29fc, place-7 to route-7 with the flow of
commit 98e88c6, and eco-7b with that of commit 79bb9fe, which builds the database that the sign-off
run read (its ECO stage ran on 7 threads, the flow's default is 8). `runs/` has their records.

| target | requirement | measured | run | status |
|---|---|---|---|---|
| core clock, setup | 120 MHz at slow, 1.08 V, 125 C, with OCV | WNS -0.014 ns on 1 of 12,858 endpoints (max RC) | eco-7b, signoff slack | open (pending) |
| configuration clock | 60 MHz | met, no cfg_clk endpoint misses | eco-7b, signoff slack | met |
| hold | met at slow and fast | met in both modes at every corner | eco-7b, signoff slack | met |
| scan shift mode | 20 MHz | setup and hold met | eco-7b, signoff slack | met |
| electrical | slew, capacitance, fanout within limits | 4 pins over slew, 12 over capacitance at slow | eco-7b, signoff electrical | open (pending) |
| clock trees | balanced across the crossing | clk skew 0.64 ns at slow, cfg_clk within 0.033 ns of clk at the crossing bank | cts-7 | met |
| routing | no overflow, signals Metal2 to Metal5 | 0 overflow; no router marker, no open or short; antennas clean | grt-7, eco-7b, signoff routing and antenna | met |
| throughput | one firing per 1,100 cycles, bit-exact | `bench_firing_cycles` 1100, every run bit-exact, also on the final netlist | signoff bench, gatesim | met |
| standard cells | about 31,000 (estimate) | 32,261 logic cells at synthesis | synth-6 | six lanes chosen as nearest |
| utilization | 52% at floorplan | 52.0% over the L core | place-6 | met |
| outline | L, bounding box about 3:2, notch W/3 x 0.4 H | 2,142.72 x 1,436.40 um (1.49), notch 714.24 x 574.56 um | place-6 | met, frozen |
| edges | ADC on notch, stream north, AXI/clocks/reset/scan west | `scripts/check_floorplan.tcl` | place-7 | met |
| layers | signals Metal1-5, grid Metal5 and TopMetal1, no TopMetal2 | `scripts/check_floorplan.tcl`, signoff routing | place-7, eco-7b | met |
| clock gating | at least 85% of flops behind gates | 98.6% (5,910 of 5,991), `make clock-gating` | eco-7b | met |
| scan | full scan, modes func and shift | 8 chains through all 5,991 flops, shift simulation passes | eco-7b, `make scan-shift` | met |
| idle power | at most 18% of full load | 13.5% (6.636 of 49.207 mW, typical corner) | eco-7b, `make idle-power` | met |
| static IR drop | at most 3% per rail | 0.12% (1.46 mV on VSS, 1.18 mV on VDD) | eco-7b, signoff ir | met |
| LVS | clean | 11 of 11 items pass | eco-7b, signoff lvs | met |
| DRC | clean, no waiver | no marker from the main and extra rules; density rules not run (no fill in the block) | eco-7b, signoff drc | met |
| coverage | 90% of lines and branches | 100% of 709 lines and 396 branches, no exclusion | signoff coverage (CI) | met |

## Closed and open

Closed: the specification and interface note (`doc/`), the review tables, the reference model, the
RTL at six lanes (frozen), a self-checking bench of eleven runs that passes bit-exact on the RTL and
on the synthesized and final netlists, mutation testing (48 of 50 caught; the two survivors change
nothing at the ports), coverage of 100% in CI, constraints for `func` and `shift`, scan, clock trees,
routing, antennas, the GDS and the hand-off views. In the sign-off command every check passes but
slack, electrical and record, which are listed below.

Open, each in `signoff/pending` with its figure:
- setup at the slow corner on one window read-port endpoint (-0.014 ns),
- slew and capacitance on a few long nets after the ECO (4 and 12 pins at slow),
- `runs/signoff.csv`, which a whole run with `--record` writes.

## Layout

| path | what |
|---|---|
| `doc/` | specification, interface, floorplan, integration notes, power report, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python model and the vector generator |
| `tb/`, `tests/cases/` | self-checking bench and the model's vectors |
| `flow/` | synthesis configuration, constraints, OpenROAD stages, hand-off views |
| `scripts/` | the project's own checks: floorplan and scan targets, four-state, scan shift, idle power, clock gating |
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
checks the floorplan and scan targets. It took 13 minutes on a clean checkout.

`make signoff` rebuilds every result from a clean checkout to GDS (synthesis, floorplan, grid,
placement, scan, clock tree, global route, detailed route, ECO, final views and GDS), runs the whole
sign-off command and then the project's own checks (`four-state`, `scan-shift`, `idle-power`,
`clock-gating`, `check-floorplan`). It takes about three and a half hours on 8 threads.
`make views` writes the hand-off views (GDS, LEF, Liberty at the slow, typical and fast corners,
netlist, SPEF and SDC) into `build/views/`, as `doc/integration.rst` describes.

Other targets: `make bench`, the flow stages `make synth floorplan pdn place scan cts grt route eco
final gds`, `make early`, `make picture`, `make congestion-picture` and `make cases`. Results go to
`build/`. Every flow stage depends on `flow/settings.tcl`, so a change there reruns the flow from
the floorplan.

## Tools

The project needs the machine's installed tools and no others: the `signoff` command (1.6d), which
is the project's sign-off, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3
and GNU make, with the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. Only SIGNOFF PASS from `signoff`
counts as signed off.
