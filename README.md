# sabf

`sabf` is the receive synthetic-aperture beamformer of an intravascular ultrasound console ASIC. It
takes the two 12-bit receive channels of each firing from the AFE interface at 60 MS/s, interpolates
them 4x once, forms six radial lines at a time in six lanes that share the interpolated samples
through a 64-sample window, accumulates the line sums over the 32 firings of a group in SRAM, and
streams each finished group on a 144-bit valid/ready stream. It is one flat IHP SG13G2 block at
120 MHz with five SRAM macros on an L-shaped outline, configured over AXI4-Lite.

![Placed layout (run place-6)](runs/place.png)

The design is **not signed off**. It is placed on its L floorplan; clock tree, routing, GDS and the
full sign-off run are still to come.

## Targets

Figures come from the runs named, made on commit 16e29fc; `runs/` has their records.

| target | requirement | measured | run | status |
|---|---|---|---|---|
| core clock | 120 MHz at slow, 1.08 V, 125 C, with OCV | setup WNS 0.00 ns, TNS 0.00 ns after placement, ideal clocks | place-6 | met at placement; routed timing open |
| configuration clock | 60 MHz | worst cfg_clk path +1.09 ns after placement | place-6 | met at placement |
| hold | met at slow and fast | -0.73 ns at fast with ideal clocks (macro input hold) | place-6 | open: needs the clock tree and hold repair |
| throughput | one firing per 1,100 cycles, bit-exact | `bench_firing_cycles` 1100, every run bit-exact | signoff bench | met |
| standard cells | about 31,000 (estimate) | 32,261 logic cells at synthesis; 43,236 instances placed | synth-6, place-6 | six lanes chosen as nearest |
| utilization | 52% at floorplan | 52.01% over the L core | place-6 | met |
| outline | L, bounding box about 3:2, notch W/3 x 0.4 H | 2,142.72 x 1,436.40 um (1.49), notch 714.24 x 574.56 um | place-6 | met |
| edges | ADC on notch, stream north, AXI/clocks/reset/scan west | checked by `scripts/check_floorplan.tcl` | place-6 | met |
| layers | signals Metal1-5, grid Metal5 and TopMetal1, no TopMetal2 | checked by `scripts/check_floorplan.tcl` | place-6 | met at placement |
| clock gating | at least 85% of flops behind gates | 98.6% (5,910 of 5,991) | place-6 | met |
| scan | full scan, modes func and shift | all flops are scan cells; chains not stitched | place-6 | open |
| idle power | at most 18% of full load | not measured | | open |
| static IR drop | at most 3% per rail | not measured | | open |
| DRC, LVS, antennas | clean | not run | | open |

## Closed and open

Closed: the specification and interface note (`doc/`), the review table with R1 to R10 and the
second review's S1 to S6, the reference model, the complete RTL at six lanes, a self-checking bench
of eleven runs that passes bit-exact on the RTL, mutation testing (48 of 50 mutants caught; the two
survivors change nothing at the ports), constraints for `func` and `shift`, and the flow through
placement with WNS 0.00 ns.

Open: scan stitching, clock trees, routing, GDS, hand-off views, the full `signoff run`, coverage in
CI, RTL freeze, idle power and IR drop. Items that fail in a full sign-off run are not yet listed in
`signoff/pending`, because no full run has been made.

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
| `runs/` | run table, run records, layout picture |

## Use

The test command, as CI runs it:

    make ci

It runs the model's self-test, checks that the committed vectors are what the model writes, runs
`signoff run --only lock,design,bench,mutants`, takes the flow through placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply),
runs `signoff run --early` on the placed database and checks the floorplan and scan targets.

Other targets: `make bench`, `make synth`, `make floorplan`, `make pdn`, `make place`, `make early`,
`make check-floorplan`, `make picture`, `make cases`. Results go to `build/`.

## Tools

The project needs the machine's installed tools and no others: the `signoff` command (1.6d), which
is the project's sign-off, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3
and GNU make, with the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. Only SIGNOFF PASS from `signoff`
counts as signed off.
