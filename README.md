# sabf

`sabf` is the receive synthetic-aperture beamformer of an intravascular ultrasound console ASIC. It
takes the two 12-bit receive channels of each firing from the AFE interface at 60 MS/s, interpolates
them 4x once, forms six radial lines at a time in six lanes that share the interpolated samples
through a 64-sample window, accumulates the line sums over the 32 firings of a group in SRAM, and
streams each finished group on a 144-bit valid/ready stream. It is one flat IHP SG13G2 block at
120 MHz with five SRAM macros on an L-shaped outline, configured over AXI4-Lite.

![Placed layout (run place-6)](runs/place.png)

The design is **not signed off**. It is routed on its L floorplan and streamed to GDS, and the
sign-off command has been run on it in groups (`runs/05-first-signoff.rst`). Setup at the slow
corner misses by 1.33 ns, hold by 0.016 ns, some nets exceed slew and capacitance limits, idle power
is 18.7% against 18%, and DRC has not finished; LVS passes. `signoff/pending` lists each miss.

## Targets

Figures come from the runs named: place-6 on commit 16e29fc, cts-6 and grt-6 on commit 462cfbb,
route-6 and the sign-off groups on commit 2873919, the bench on the current commit. `runs/` has
their records.

| target | requirement | measured | run | status |
|---|---|---|---|---|
| core clock | 120 MHz at slow, 1.08 V, 125 C, with OCV | setup WNS 0.00 ns, TNS 0.00 ns after placement, ideal clocks | place-6 | met at placement; routed timing open |
| configuration clock | 60 MHz | worst cfg_clk path +1.09 ns after placement | place-6 | met at placement |
| core clock, routed | as above | setup WNS -1.326 ns at slow (sign-off, max RC) | route-6, signoff timing | open (pending) |
| hold, routed | met at slow and fast | -0.016 ns at fast (sign-off) | route-6, signoff timing | open (pending) |
| clock trees | balanced across the crossing | clk skew 0.42 ns at slow, cfg_clk within 0.024 ns of clk at the crossing bank | cts-6 | met |
| routing | no overflow, signals Metal2 to Metal5 | 0 overflow; routed with no router or antenna marker, 2.81 m of wire | grt-6, route-6, signoff routing | met |
| electrical | slew, capacitance, fanout within limits | 46 pins over slew, 34 over capacitance at slow | signoff electrical | open (pending) |
| throughput | one firing per 1,100 cycles, bit-exact | `bench_firing_cycles` 1100, every run bit-exact | signoff bench | met |
| standard cells | about 31,000 (estimate) | 32,261 logic cells at synthesis; 43,236 instances placed | synth-6, place-6 | six lanes chosen as nearest |
| utilization | 52% at floorplan | 52.01% over the L core | place-6 | met |
| outline | L, bounding box about 3:2, notch W/3 x 0.4 H | 2,142.72 x 1,436.40 um (1.49), notch 714.24 x 574.56 um | place-6 | met |
| edges | ADC on notch, stream north, AXI/clocks/reset/scan west | checked by `scripts/check_floorplan.tcl` | place-6 | met |
| layers | signals Metal1-5, grid Metal5 and TopMetal1, no TopMetal2 | checked by `scripts/check_floorplan.tcl` | place-6 | met at placement |
| clock gating | at least 85% of flops behind gates | 98.6% (5,910 of 5,991) | place-6 | met |
| scan | full scan, modes func and shift | 8 chains through all 5,991 flops (7 on clk, 1 on cfg_clk); shift simulation passes | cts-6 | met; shift-mode timing open |
| idle power | at most 18% of full load | 18.7% (12.52 of 66.83 mW, typical corner) | route-6, `make idle-power` | open (pending) |
| static IR drop | at most 3% per rail | 0.24% (2.88 mV) | signoff ir | met |
| antennas | clean | none | signoff antenna | met |
| LVS | clean | 11 of 11 items pass | signoff lvs | met |
| DRC | clean | not finished | signoff drc | open (pending) |

## Closed and open

Closed: the specification and interface note (`doc/`), the review table with R1 to R10 and the
second review's S1 to S6, the reference model, the complete RTL at six lanes, a self-checking bench
of eleven runs that passes bit-exact on the RTL, mutation testing (48 of 50 mutants caught; the two
survivors change nothing at the ports), line and branch coverage of 100% (not yet in CI),
constraints for `func` and `shift`, and the flow through global route with WNS 0.00 ns and no
overflow. The four-state simulation and the scan shift simulation pass. Gate-level simulation of
the bench on the synthesized and globally routed netlists passes (`signoff run --only gatesim`).

Also closed: detailed routing and antennas, the GDS, static IR drop, and in the sign-off command
size, structure, equivalence with the synthesized netlist and the RTL, crossings, gate-level
simulation, LVS, placement, grid, macros, routing, antenna, power, corners, parasitics, clocks and sdc.

Open: routed setup and hold, electrical limits, idle power and DRC (all in `signoff/pending`),
a single whole `signoff run`, hand-off views (LEF, Liberty), coverage in CI and RTL freeze.

## Layout

| path | what |
|---|---|
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python model and the vector generator |
| `tb/`, `tests/cases/` | self-checking bench and the model's vectors |
| `flow/` | synthesis configuration, constraints, OpenROAD stages |
| `scripts/` | floorplan and scan target check |
| `signoff/` | sign-off configuration and the locked limits |
| `tests/` | own checks' benches (four-state, scan shift, power windows) |
| `runs/` | run table, run records, layout and congestion pictures |

## Use

The test command, as CI runs it:

    make ci

It runs the model's self-test, checks that the committed vectors are what the model writes, runs
`signoff run --only lock,design,bench,mutants`, takes the flow through placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply),
runs `signoff run --early` on the placed database and checks the floorplan and scan targets.

Other targets: `make bench`, the flow stages `make synth floorplan pdn place scan cts grt route final
gds`, `make early`, `make check-floorplan`, `make four-state`, `make scan-shift`, `make picture`,
`make congestion-picture` and `make cases`. Results go to `build/`.

## Tools

The project needs the machine's installed tools and no others: the `signoff` command (1.6d), which
is the project's sign-off, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3
and GNU make, with the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. Only SIGNOFF PASS from `signoff`
counts as signed off.
