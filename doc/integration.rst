Integrating the transmit data engine
====================================

The transmit data engine (``tde_top``) is a hard block of 559.60 x 339.12 um that assembles the egress packets of one 200G port. The NIC places two copies. Each copy has one supply, two clocks and its own bumps. Its host-side ports face west, toward the host interface and the work-request source, and its egress faces east, toward the packet builder. The configuration ring and scan come in on the south edge. This guide says what you must provide around the block. The ports and their protocols are given in *Interface of the transmit data engine*, and the floorplan and supply in the sections "Floorplan" and "Power and supply" of *Transmit data engine specification*.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Functional
     - Scan shift
   * - ``core_clk``
     - West, within the spine
     - 1.0 GHz
     - 100 MHz
   * - ``ring_clk``
     - South
     - 200 MHz, asynchronous to ``core_clk``
     - 100 MHz

``core_clk`` runs from its pin to a root at the centre of the spine. There the top holds one clock gate for each slice, with its enable flop beside it, and each gate drives a trunk to its slice's clock pin at the middle of the slice's port edge. The top's own flops hang on a separate branch that is balanced to the slices' insertion delay. Inside both levels, the registers with enables sit behind clock gates that synthesis infers, and at least 92% of each level's flops are behind a gate of their own level. ``ring_clk`` reaches the ring node of the top and of each slice without a gate.

The engine stops and wakes its slices' clocks itself, so you should supply ``core_clk`` free-running in functional mode. The two clocks need no phase relation, because each crossing between them passes the engine's synchronizers. The port budgets below are taken from the mean clock arrival at the engine's port registers. The insertion delay from the ``core_clk`` pin to those registers is in the Liberty view, and you should balance the neighbours' port registers to it.

Resets
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock
     - Clears
     - Keeps
   * - ``core_rst_n``
     - ``core_clk``
     - Dispatch, tags, queues, staging, counters and the core side of the ring nodes
     - Configuration registers
   * - ``ring_rst_n``
     - ``ring_clk``
     - Ring stages and every configuration register, which return to their defaults
     - Traffic, which goes on under the defaults

Both resets are active low and are synchronized inside the engine. Assert each for at least 8 cycles of its own clock. Either may be asserted alone at any time.

``core_rst_n`` is shared with the engine's core-domain neighbours. You must wire it as the reset of the work-request source, the host interface and the packet builder, and these must do the following:

- During the reset, keep their ports idle. The engine ignores ``work_tvalid``, ``cpl_valid`` and ``egress_tready``, and its own valid and ready outputs are low from the third cycle of the reset on, since every output comes from a flop behind the reset synchronizer.
- After the reset, start the work stream and the egress stream at a packet boundary.
- After the reset, the host interface starts with its initial completion credits (``CPL_INITIAL_CREDITS``, 16) and sends a beat only against a credit. It may send from the first cycle after ``core_rst_n`` rises, and those beats are credited.
- The host interface answers every accepted read with all its beats, beat indices 0 upwards in ascending order. Beats of different reads may interleave. A read that fails at the host is still answered with all its beats, with ``cpl_error`` set on at least one of them. It must not abandon a read on a timeout.
- Completions of reads issued before a core reset may still arrive after it, but only within ``CPL_DRAIN_CYCLES`` (4,096 cycles) after ``core_rst_n`` rises. The host interface's completion timeout for such reads must not be longer. The engine drops, counts and credits these beats.

The sections "Resets" and "Completion credits" of the interface document give the full rules. The ring master must keep one frame in the ring at a time, and may send a frame in the first ring cycle after ``ring_rst_n`` rises.

Port timing
-----------

All ports except the clocks, resets and scan are registered next to their pins. The table gives the part of the cycle that belongs to the neighbour and the wires outside the engine, and the part that is left inside. All budgets hold in functional mode and are taken from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Edge
     - Outside (ps)
     - Inside (ps)
   * - ``work_tvalid``, ``work_tdata``, ``work_tkeep``, ``work_tlast``
     - in
     - west
     - 400
     - 570
   * - ``work_tready``
     - out
     - west
     - 400
     - 570
   * - ``read_valid``, ``read_addr``, ``read_len``, ``read_tag``
     - out
     - west
     - 500
     - 470
   * - ``read_ready``
     - in
     - west
     - 550
     - 420
   * - ``cpl_valid``, ``cpl_tag``, ``cpl_beat``, ``cpl_error``, ``cpl_data``
     - in
     - west
     - 550
     - 420
   * - ``cpl_credit``
     - out
     - west
     - 500
     - 470
   * - ``egress_tvalid``, ``egress_tdata``, ``egress_tkeep``, ``egress_tlast``, ``egress_tuser``
     - out
     - east
     - 400
     - 570
   * - ``egress_tready``
     - in
     - east
     - 400
     - 570
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - south
     - 2,000
     - 2,850
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - south
     - 2,000
     - 2,850

The inside figure is the period less the outside delay and the setup uncertainty (30 ps on ``core_clk`` and 150 ps on ``ring_clk``). Inputs have a minimum delay of 0 ps, so a neighbour's data must not change before the engine's mean clock arrival. Any clock skew between a neighbour and the engine comes out of the outside part. Each data port is timed with a ``BUFx2_ASAP7_75t_R`` as its driver and a 5 fF load, so a neighbour should drive each input with at least that strength and load each output with no more than 5 fF. The scan ports are timed only in scan shift.

Pin edges
---------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Position
   * - West
     - ``work_*``, ``read_*``, ``cpl_*``, ``core_clk``, ``core_rst_n`` (651 pins)
     - Within the spine's 60 um, on M4 and M6
   * - East
     - ``egress_*`` (307 pins)
     - Within the spine's 60 um, on M4 and M6
   * - South
     - ``ring_*``, ``ring_clk``, ``ring_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - Around the foot of the channel between the west and east slices, on M5 and M7

Place the host interface and the work-request source against the west edge and the packet builder against the east edge, level with the spine. The engine uses M1 to M7 for signals over its whole area, and M8 and M9 for its supply, so no chip-level signal can cross it. Route around the block.

Power supply and bumps
----------------------

The engine has one supply, ``VDD`` and ``VSS``, with no power switch and no retention. Its bumps sit on M9 at 50 um pitch over the whole outline and alternate between ``VDD`` and ``VSS`` along each row and column, 77 sites in all. Align the package's bump array to them. The LEF view shows the bump sites as supply pins on M9.

The static drop inside the engine is held to 2.4% of the supply at full-load power, which is 3% at 1.25 times that power. The drop from the package to the bumps is yours and is not part of that figure. The full-load power is estimated at about 3 W/mm2, about 350 mW for one engine, which gives about 25 mA for each ``VDD`` bump at 0.7 V. Both figures will be replaced by the power analysis of the routed design.

Scan
----

The engine has full scan, with ``SCAN_CHAINS`` chains of at most 500 flops, each in one clock domain. The slices' chains run straight to top-level ports. ``SCAN_CHAINS`` is 104 at present (24 for each slice and 8 for the top) and is set from the flop counts of the first synthesis.

To shift, hold ``scan_en`` high and run both ``core_clk`` and ``ring_clk`` at 100 MHz. ``scan_en`` drives the test enable of each clock gate, so all flops shift, including those of a slice whose clock is stopped in functional mode. The reset pins do not affect shift. In functional mode, hold ``scan_en`` low. The sign-off times two modes, functional and shift. The netlist view carries the stitched chains.

Hand-off views
--------------

The Makefile builds these views from a clean checkout of the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - The merged layout of the top, the four slices and the standard cells. The SRAMs are abstract macros with no layout, so the GDS holds each as an empty cell of its name.
   * - LEF
     - The outline, signal pins on their edges, obstructions on M1 to M7 and the supply pins on M9
   * - Liberty
     - Timing of ``tde_top`` at the slow corner (SS, 0.63 V, 100 C) and the fast corner, in functional mode
   * - Netlist
     - Verilog of the top and slices, with the scan chains stitched
   * - SPEF
     - Extracted parasitics of the top and of the slice
   * - SDC
     - Constraints for functional mode and scan shift, arranged by clock and interface

What is estimated
-----------------

The kit's SRAMs come with a typical view only (0.7 V, 25 C). Any timing figure through a macro, at the slow and the fast corner, therefore rests on that view and is an estimate, and so are the macro arcs of the Liberty view. Their powers in the IR analysis are fixed estimates (5 mW for a 256x128 or 64x256, 2 mW for a 128x64 and 3 mW for a 256x64). The SRAMs have no layout, so DRC and LVS do not see inside them, and you must replace them with memories of the same footprint, pins and timing.

The outline, the pins, the cell counts and the scan chains are those of the routed design at RTL freeze. Power figures and the supply current rest on the workload's activity and on the estimated SRAM powers, so they are estimates.
