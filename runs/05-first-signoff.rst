First sign-off runs on the routed block
=======================================

We ran ``signoff run signoff/sabf.toml`` on ``route-6`` (final database, GDS and netlist from
``make final gds``) in four groups side by side, each with its own ``--out``: timing, layout, logic
with gate simulation, and the decks. No single whole run has been made, so the block has no verdict
yet, and ``signoff/pending`` lists every miss with its figure. The project's scan shift simulation
passes on the final database (8 chains, 5,991 registers, 74 s).

=========================  ======  ============================================================
check                      result  figure or note
=========================  ======  ============================================================
size, structure            pass    39,671 synthesized cells; 8 listed unread inputs
equiv, rtl                 pass    compared with scan_en and scan_mode at 0
crossings                  pass    clk and cfg_clk declared related
gatesim                    pass    22 items: every run on the synthesized and final netlists
placement, grid, macros    pass    48,052 placed cells, 51.0% over the core
routing, antenna           pass    no router marker, no open or short
power                      pass    104.83 mW over the full-load window (typical corner)
ir                         pass    0.24% (2.88 mV), fed over the TopMetal1 pins
corners, parasitics        pass    max and min RC are the nominal rules x 1.12 and x 0.88
clocks, sdc                pass
constrained, exceptions    fail    scan ports in func mode; fixed in the constraints, see below
slack                      fail    setup -1.326 ns at slow, hold -0.016 ns at fast
electrical                 fail    46 pins over slew, 34 over capacitance at slow
lvs                        pass    11 items; the kit's SRAMs are black boxes
drc                        open    not finished when this record was written
=========================  ======  ============================================================

From ``build/signoff/timing``::

    FAIL  slack   setup/func/slow_1p08V_125C: -1.326 ns, g_lane[1].u_lane.read_index[0]$_DFFE_PP_/Q
                  to u_window.read_sample[20]$_DFFE_PP_/D; 30 of 12851 endpoints miss, by 12.71 ns in all
                  hold/func/fast_1p32V_m40C: -0.015743 ns, u_line_memory_control.memory_address[0]$_DFFE_PP_/Q
                  to u_line_memory_1.u_macro/A_ADDR[0]; 6 of 12849 endpoints miss
    FAIL  electrical  slew/func/slow_1p08V_125C: 46 pins over; worst _66681__clone_338/GATE 3.195 ns
                  capacitance/func/slow_1p08V_125C: 34 pins over; worst fanout17717/X 507.4 fF

The setup miss is the window read port, which the flow closed with nominal RC. Sign-off times the
slow corner with the extraction rules' capacitance raised by 12%, and the index fans out from each
lane to the read multiplexers, whose wires are long. The next flow run must repair against the
same RC as sign-off and rebuffer the index. The hold misses are small at sign-off (-0.016 ns),
against -0.41 ns in the flow's own report, which loads both corners in one session. A repair after
detailed routing, as a scripted ECO stage, is needed for both hold and the electrical misses.

In func mode the chain ports had no delay, which ``constrained`` rejects, and the two false paths on
them matched nothing once case analysis held ``scan_en`` low. The functional constraints now hold
``scan_in`` at 0 by case analysis and bound ``scan_out`` by one clk period; a run of ``constrained``,
``exceptions`` and ``sdc`` on the same layout then passed (``build/signoff/sdcfix``).

Idle power
----------

``scripts/idle_power.py`` replays the workload's port traffic on the routed netlist and reads each
window's activity into OpenROAD with the extracted parasitics at the typical corner. It reads 18.7%,
over the 18% limit::

    full load  standard cells 66.829 mW
    idle       standard cells 12.520 mW   (18.7%)

The idle power is the clock tree above the clock gates: 2,302 ``sg13g2_buf_16`` (7.30 mW, many of them
delay buffers that balance the tree), 472 ``sg13g2_buf_8`` (3.63 mW) and the 584 gate copies
(1.06 mW). On the placed database, with no tree, the same script reads 1.6%. The clock tree needs
fewer balancing buffers above the gates; the gate cloning square (150 um) is the first setting to
revisit.
