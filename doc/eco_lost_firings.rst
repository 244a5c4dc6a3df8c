ECO 1: lost-firing count
========================

Release 1.1 adds ``LOST_FIRINGS`` (0x01C) to release 1.0 as a functional ECO on 1.0's final
database. The register is specified in :doc:`interface` and :doc:`spec`. The chip's floorplan already
uses 1.0's LEF, so the ECO keeps the pins, their order, the outline and the place of every cell of
1.0, and adds cells only in free sites.

The frozen sources of 1.0 (``rtl/``, ``tb/``, ``model/``, ``tests/`` and the flow's stage scripts)
stay as they are, and ``make`` still rebuilds 1.0 from them byte for byte. The change is carried by
patches in ``eco/``, which ``make eco1-sources`` applies to a copy in ``build/eco1/src``.

Registers
---------

=================================================  =======  ======  =====================================
register                                           clock    reset   use
=================================================  =======  ======  =====================================
``u_sequencer.core_lost[15:0]``                    clk      core    the count, beside ``STATUS``
``u_register_port.lost_view[15:0]``                cfg_clk  cfg     the count as the port read it
``u_register_port.u_crossing_bank.clear_mask[4]``  clk      core    clear request for the count
=================================================  =======  ======  =====================================

The count takes ``overflow_event``, the signal that already sets ``STATUS.overflow``, so it counts
exactly the losses that the status bit reports. Capture takes one sample a cycle, and that sample
either carries a marker, which is then accepted or dropped, or is a sample that may cut its firing.
A marker that finds no room drops its own firing and does not cut the one before. So
``overflow_event`` is one bit a cycle, and one increment a cycle is enough. The count
stops at ``16'hffff``. A clear loads ``{15'd0, overflow_event}``, so that a loss in the cycle of a clear is
not lost.

Crossing into the register port
-------------------------------

The crossing follows the two that ``STATUS`` already uses, and adds no new kind of path.

- Read. ``lost_view`` takes ``core_lost`` at the ``cfg_clk`` edge that takes the read address, in the
  same register group as ``status_view``, ``firing_count_view`` and ``period_view``. ``cfg_clk`` rises on
  every other ``clk`` edge from the same source, so this is a timed path of one ``clk`` period from a
  ``clk`` register to a ``cfg_clk`` register, as for those views. The data is answered two ``cfg_clk``
  cycles later through the ``axi_rdata`` register, whose output budget is unchanged.
- Clear. A write to ``LOST_FIRINGS`` starts a request on the toggle that a ``STATUS`` write starts. The
  request's clear field grows from 4 to 5 bits: bit 4 is ``select_lost``, and bits 3 to 0 are the
  written data only for a ``STATUS`` write, so neither write clears the other's state. The crossing
  bank registers the field on ``clk`` at issue (``clear_mask``) and drives ``core_lost_clear`` for the
  one cycle of ``clear_launched``. The write is answered once the request is done, as a ``STATUS`` write
  is.
- During a core reset the port answers an access to ``LOST_FIRINGS`` with SLVERR and sets
  ``core_error``, because the register is listed as a core resource in the decode.

Reset
-----

``core_lost`` and ``clear_mask[4]`` are reset by the core reset, as ``STATUS`` is, and ``lost_view`` by the
configuration reset, as the other views are. Every new register is reset asynchronously from the
synchronized reset of its domain, and takes its ``RESET_B`` from the reset net of an existing register
of the same domain nearby.

Scan
----

The 33 new registers are ``sg13g2_sdfrbpq_1``, the scan register of 1.0, with ``SCE`` on the
``scan_en`` net of a register nearby. Each group is stitched into the chain of its clock nearest to it
(``lost_view`` into chain 7, the ``clk`` registers into the ``clk`` chain whose register is nearest), in
the order of their places, between a register of that chain and its successor. No group goes next to
a reset synchronizer's first stage. The chains grow by the new registers, and the scan shift
simulation and ``scripts/check_floorplan.tcl`` read the new lengths from the database.

Clocks
------

1.0 has one clock gate for each enable, copied by the clock tree stage into 333 gates that each clock
a square of registers. The ECO follows the patched netlist's gating:

- ``lost_view`` has the enable of the other views (``read_taken``), so its registers go on the leaf
  nets of that gate's existing copies, on nets that have room under the fanout limit of 8.
- ``core_lost`` has an enable of its own (a clear, or a loss below saturation). It gets the new
  ``sg13g2_slgcp_1`` of the patched netlist, in two copies with one enable, each clocking 8 of the 16
  registers through a new ``sg13g2_buf_4``, so that no gate output exceeds the fanout limit of 8 and
  the clock pins keep their slew limit (the gate cell alone gave 357 ps at typical). A copy takes its clock from a
  ``clk`` net with room whose driver traces back to ``clk`` through buffers only, never through a clock
  gate of 1.0. Behind a gate of 1.0 the counter would stop whenever that gate's enable is low, for
  instance during a ``line_tready`` stall, and miss losses and clears. The script stops if no such net
  has room. The test enable comes from the ``scan_en`` net with room nearest to the copy.
- ``clear_mask[4]`` joins the clock of ``clear_mask[3:0]``, whose enable it shares.

Every clock, reset and scan-enable net that the ECO loads is chosen among the nets with fewer than
8 loads. A net of 1.0 that the copied cones load beyond 8 gets a new buffer that drives only the new
loads. No clock buffer of 1.0 is moved or resized, and no clock buffer is added but the two below the
new gate copies.

How the database is changed
---------------------------

1. The patched RTL is synthesized with 1.0's settings (``flow/synth.tcl``, ``flow/config.mk``).
2. The registers of 1.0 whose next state the patch changes are listed in ``flow/settings/eco1.tcl``
   from the RTL patch: the register port's state, response and ``axi_rdata`` registers, ``core_error``,
   ``request_toggle`` and ``clear_mask``. The new registers are those of the patched netlist (1.0's
   synthesis netlist against the patched one) that 1.0 lacks. A search for the changed registers with
   ``equiv_simple`` between the two netlists proved about 120 of 88,000 points in four minutes and was
   stopped. Sign-off's equivalence check of the ECO database against the patched netlist, with
   ``scan_en`` held at 0, shows whether the list is whole. The combinational fan-in of each listed or
   new register, and the enable of each clock gate whose registers are all listed or new, is copied
   from the patched netlist into the database up to register outputs, ports and macro outputs, which
   map to the database's nets by name. Synthesis buffers are left out. Copied cells get new names.
3. A cell of 1.0 is removed when none of its outputs has a load any more, and so on back along the old
   cone. Register, clock-gate, macro and port pins all count as loads, so logic that still drives a
   gate's enable stays. Registers, clock gates and macros are never removed.
4. New cells are placed near the pins that they connect, with every cell of 1.0 locked, and fillers
   are taken out only where new cells go.
5. Timing and electrical repair may add buffers and resize only new cells. Cells of 1.0 are marked
   ``dont_touch``.
6. Nets with a changed pin are routed again globally (incremental global route). Their wires are
   removed, those that antenna repair drew from the global route included, and the detailed router
   routes them starting from 1.0's wires of every other net. Where a new wire or cell leaves a
   violation that the router clears only by moving a wire of 1.0, that net is routed again too;
   ``flow/eco1_route.tcl`` lists every such net with its distance to the nearest new cell
   (``build/eco1/reports/eco1_rerouted.rpt``). Antenna repair, fill and the GDS follow.

What the database keeps
-----------------------

============================  =====================================================================
kept                          how it is shown
============================  =====================================================================
pins, pin order, outline      ``[frozen]`` keep in ``signoff/sabf_eco1.toml``
place of every 1.0 cell       ``[frozen]`` placement; removed gates and fillers listed under except
clock tree of 1.0             ``[frozen]`` clock_tree, with the new registers, gate copies and their
                              buffers listed
wires of untouched nets       kept, but for the neighbours that the router moves to clear a
                              violation (listed by the route stage); ``[frozen]`` counts
                              nets_rerouted, and a goal bounds it
============================  =====================================================================
