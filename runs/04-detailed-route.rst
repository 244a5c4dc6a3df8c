Detailed route and first GDS
============================

We took ``grt-6`` through detailed routing (``make route``), the final views with extraction
(``make final``) and the GDS (``make gds``), on commit ``462cfbb`` with the routing stage of the
commit that adds this record. All on 8 threads.

First attempt
-------------

The first route put the fill in before routing and then repaired antennas on the routed wires. The
router ended clean, but ``check_antennas`` found 149 nets and ``repair_antennas`` could not place a
single diode, because the fill had taken every free site::

    [INFO ANT-0002] Found 149 net violations.
    [ERROR DPL-0036] Detailed placement failed.

The routed database was lost with the stage (31 minutes). The stage now repairs antennas on the
global routes first, while the rows still have room, and a later round lifts the fill before it
adds diodes::

    [INFO GRT-0302] Inserted 63 jumpers for 48 nets.
    [INFO GRT-0015] Inserted 166 diodes.

Result
------

The second route converged to no violation, and two antenna rounds on the routed wires cleared the
four nets that were left::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    Total wire length = 2810813 um.
    Total number of vias = 313583.

=========================================  =================  =================
figure                                     ``grt-6``          ``route-6``
=========================================  =================  =================
setup WNS at slow (ns)                     0.00 (estimated)   0.00 (extracted)
hold WNS at fast (ns)                      +0.01 (estimated)  -0.41 (extracted)
hold TNS at fast (ns)                      0.00               -6.96
router violations                                             0
antenna violations                                            0
wire length (um)                           3,606,724 (GRT)    2,810,813
wall time                                  191 s              61 min
=========================================  =================  =================

Timing after routing comes from ``flow/final.tcl`` with OpenROAD's extraction and the platform's
rules, both corners in one session. Setup holds. Hold fails by up to 0.17 ns at macro data inputs
(``u_line_memory_1.u_macro/A_DIN[0]``, the pair table's ``A_DIN``) and by up to 0.14 ns at
``u_input_capture.valid`` and some register-port state; the worst figure of -0.41 ns is not in the
per-group lists of the report and has not been traced yet. The global-route estimate was 0.4 ns
optimistic at these pins. This needs a hold repair on the routed database as a scripted ECO stage,
which has not been written yet.

The GDS streamed from the final DEF with the kit's cell and SRAM layouts. The SRAM layouts hold
eight empty bit-kit cells, which the merge was told to accept.
