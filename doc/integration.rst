Integrating the transmit data engine
====================================

The transmit data engine (``tde_top``) is a hard block that assembles the egress packets of one 200G port, and the NIC places two copies. Each copy has one supply, two clocks and its own bumps. Four hardened slices sit two above and two below a spine that runs the width of the block and holds the shared logic. The host-side ports face west, toward the host interface and the work-request source, and the egress faces east, toward the packet builder. The configuration ring and scan enter on the south edge. The block measures 549.07 x 334.53 um.

The ports and their protocols are specified in *Interface of the transmit data engine*, and the floorplan and supply in the sections "Floorplan" and "Power and supply" of *Transmit data engine specification*. This guide gives what you must provide around the block and what you receive from it.

Pins
----

Every signal pin lies on the block's edge. The top routes its signals on M1 to M7 over its whole area and carries its supply on M8 and M9, so no chip-level wire can cross the block. Route around it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Position
   * - West
     - ``work_*``, ``read_*``, ``cpl_*``, ``core_clk``, ``core_rst_n``
     - 651
     - M4 and M6
     - Within the spine, 138.48 to 196.58 um above the south edge
   * - East
     - ``egress_*``
     - 307
     - M4 and M6
     - Within the spine, level with the west pins
   * - South
     - ``ring_*``, ``ring_clk``, ``ring_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 389
     - M3, M5 and M7
     - An 80 um span centred on the channel between the west and east slices

Place the host interface and the work-request source against the west edge and the packet builder against the east edge, level with the spine, so that the wires to the engine's port registers stay short. The LEF view gives the shape of every pin.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional
     - Scan shift
   * - ``core_clk``
     - 1.0 GHz
     - 100 MHz
   * - ``ring_clk``
     - 200 MHz, asynchronous to ``core_clk``
     - 100 MHz

``core_clk`` runs from its pin to a root at the centre of the spine. There the top holds one clock gate for each slice, with its enable flop beside it, and each gate drives a trunk to its slice's clock pin at the middle of the slice's port edge. The top's own flops hang on a separate branch, which is balanced to the slices' insertion delay. Inside both levels, the registers with enables sit behind clock gates that synthesis infers, each for up to 32 flops of one enable. The tree of each level ends at these gates: a gate drives its flops directly, or through a small tree of its own where its flops are too many or too far apart for one gate. The tree's buffers and gates are LVT cells. ``ring_clk`` reaches the ring node of the top and of each slice with no gate at the root.

The engine stops and wakes its slices' clocks itself, so you supply ``core_clk`` free-running in functional mode. The two clocks need no phase relation, because every crossing between them passes the engine's synchronizers.

The table gives the insertion delay of each branch as the earliest and latest rising arrival at the clock pins of its registers and SRAMs, and the skew as their difference. A slice's figures count its registers through the top's tree and its own. The arrivals are late ones without derates, from the layouts of commit 006c6eb (release 1.2). ``make reports-clock`` writes them for every corner, with the early arrivals and the figures of each level alone.

.. list-table:: Insertion delay and skew (ps)
   :header-rows: 1

   * - Branch
     - Sinks
     - SS insertion
     - SS skew
     - FF insertion
     - FF skew
   * - ``core_clk``, top
     - 13,509
     - 511.8 to 545.4
     - 33.7
     - 308.4 to 334.6
     - 26.2
   * - ``core_clk``, each slice
     - 16,461
     - 498.9 to 542.2
     - 39.1
     - 305.1 to 336.0
     - 27.7
   * - ``core_clk``, whole engine
     - 79,353
     - 498.9 to 545.4
     - 46.5
     - 305.1 to 336.0
     - 30.9
   * - ``ring_clk``, whole engine
     - 371
     - 298.1 to 323.6
     - 25.5
     - 183.3 to 196.1
     - 12.8

The port budgets below count from the register nearest the mean clock arrival at the engine's registers. The Liberty view holds the insertion delay from each clock pin to the port registers, and you should balance the neighbours' port registers to it.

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

Both resets are active low. Each passes a synchronizer in its own domain at the top and is registered on its way to each slice, and ``ring_rst_n`` is also synchronized into the core domain, where it resets the configuration registers alone. Assert each reset for at least 8 cycles of its own clock. Either may be asserted alone at any time.

``core_rst_n`` is shared with the engine's core-domain neighbours. You must wire it as the reset of the work-request source, the host interface and the packet builder, and these must do the following:

- During the reset, keep their ports idle. The engine ignores ``work_tvalid``, ``cpl_valid`` and ``egress_tready``, and its own valid and ready outputs are low after the third rising edge of ``core_clk`` at which ``core_rst_n`` is low, as the interface's Resets section gives, since every output comes from a flop behind the reset synchronizer.
- After the reset, start the work stream and the egress stream at a packet boundary.
- After the reset, the host interface starts with its initial completion credits (``CPL_INITIAL_CREDITS``, 16) and sends a beat only against a credit. It may send from the first cycle after ``core_rst_n`` rises, and those beats are credited.
- The host interface answers every accepted read with all its beats, beat indices 0 upwards in ascending order. Beats of different reads may interleave. A read that fails at the host is still answered with all its beats, with ``cpl_error`` set on at least one of them. It must not abandon a read on a timeout.
- Completions of reads issued before a core reset may still arrive after it, but only within ``CPL_DRAIN_CYCLES`` (4,096 cycles) after ``core_rst_n`` rises. The host interface's completion timeout for such reads must not be longer. The engine drops, counts and credits these beats.

The sections "Resets" and "Completion credits" of the interface document give the full rules.

Port timing
-----------

All ports except the clocks, resets and scan are registered next to their pins. The table gives the part of the cycle that belongs to the neighbour and the wires outside the engine, and the part that is left inside. All budgets hold in functional mode.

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
   * - ``core_rst_n``
     - in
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
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_rst_n``
     - in
     - south
     - 2,000
     - 2,850
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - south
     - 2,000
     - 2,850
   * - ``scan_in``, ``scan_out`` of ``core_clk`` chains
     - in, out
     - south
     - 200
     - 770
   * - ``scan_in``, ``scan_out`` of ``ring_clk`` chains
     - in, out
     - south
     - 200
     - 4,650

The inside figure is the period less the outside delay and the setup uncertainty (30 ps on ``core_clk`` and 150 ps on ``ring_clk``). In scan shift every port has 2,000 ps of the 10,000 ps period outside. Inputs have a minimum delay of 0 ps, so a neighbour's data must not change before the engine's mean clock arrival. Any clock skew between a neighbour and the engine comes out of the outside part. Each data port is timed with a ``BUFx2_ASAP7_75t_R`` as its driver and a 5 fF load, so a neighbour should drive each input with at least that strength and load each output with no more than 5 fF. ``work_tkeep`` is read by nothing and ``scan_en`` is held constant in both modes, so neither is timed.

The outputs' minimum delay of 0 ps also counts from the mean clock arrival. At FF the tightest output paths of the engine (``read_addr`` and ``read_len``) hold 25.75 ps and 26.33 ps of hold slack against it, the 8 ps hold uncertainty already deducted. The least hold slack of an input at FF is +23.30 ps, on ``ring_in_data``, and of a ``core_clk`` input +41.25 ps, on ``cpl_data``. ``make reports-timing`` checks every budget in both modes at SS and FF, for each level alone and for the engine flat.

Configuration ring
------------------

The ring carries 16-bit words on ``ring_clk``. A frame enters at ``ring_in_valid`` and ``ring_in_data``, passes the top's node and the nodes of slices 0 to 3, and leaves at ``ring_out_valid`` and ``ring_out_data``. Node 0 is the top and nodes 1 to 4 are the slices. The ring master must keep one frame in the ring at a time, and may send a frame in the first ring cycle after ``ring_rst_n`` rises. An access to a slice whose clock is stopped wakes the slice and takes at most 64 ring cycles.

The frame format and the register map are specified in the sections "Configuration ring", "Registers of the top (node 0)" and "Registers of a slice (nodes 1 to 4)" of *Interface of the transmit data engine*.

Power supply and bumps
----------------------

The engine has one supply, ``VDD`` and ``VSS``, with no power switch and no retention. Its bumps sit on M9 at 50 um pitch over the whole outline and alternate between ``VDD`` and ``VSS`` along each row and column. The first site, a ``VDD`` bump, is centred 26.08 um from the west edge and 25.0 um from the south edge. The block has 77 sites, 39 of ``VDD`` and 38 of ``VSS``. Each 16 um pad lands on the two M9 straps of its own net beneath it. The LEF view gives the M9 straps as the supply pins, and the bump sites lie on them. Align the package's bump array to the sites.

.. list-table:: Supply grid
   :header-rows: 1

   * - Level
     - Layer
     - Direction
     - Straps
   * - ``tde_slice``
     - M1, M2
     - horizontal
     - Rails along the cell rows
   * - ``tde_slice``
     - M5
     - vertical
     - 0.12 um, a pair every 2.7 um, and over each SRAM a pair through its centre and every 2.7 um, which take the SRAMs' M4 supply pins
   * - ``tde_slice``
     - M6
     - horizontal
     - 0.288 um, a pair every 5.4 um, and the slice's supply pins
   * - ``tde_top``
     - M1, M2, M5, M6
     - as in the slice
     - The grid of the spine and the channel, as in the slice but with M5 pairs every 5.4 um
   * - ``tde_top``
     - M7
     - vertical
     - 0.544 um, a pair every 5.4 um, over the whole block, landing on the slices' M6 pins
   * - ``tde_top``
     - M8
     - horizontal
     - 2 um, a pair every 6.25 um
   * - ``tde_top``
     - M9
     - vertical
     - 2 um, a pair every 10 um, carrying the bumps

The static drop inside the engine is held to 3% of the supply on each rail at 1.25 times full-load power, which is 2.4% at full-load power. The top takes 1.9% from the bumps to the slices' M6 pins, because its straps carry the current of all four slices, and a slice takes 0.5% from its pins down to its rails. The drop from the package to the bumps is yours and is not part of these figures.

.. list-table:: Static drop at full-load power (sign-off runs 29 and 31 and the project's IR check, estimates)
   :header-rows: 1

   * - Level
     - ``VDD``
     - ``VSS``
     - Limit
   * - ``tde_slice``
     - 0.288%
     - 0.288%
     - 0.5%
   * - ``tde_top``
     - 0.968%
     - 1.087%
     - 1.9%
   * - Both levels at 1.25 times full load
     - 1.57%
     - 1.72%
     - 3%

Full load is the sustained workload's steady window at line rate. The slice's figures are at the activity of ``u_slice0``, which the slice's sign-off judges. ``make reports-ir`` gives each slice its own activity and puts the busiest, ``u_slice3``, at 0.339% on both rails, and both levels together at 1.86% on ``VDD`` and 1.90% on ``VSS`` at 1.25 times full load.

The engine draws 234.1 mW at full load by the top's sign-off (each slice at 51.5 mW, SRAMs at their specified powers), which is about 8.6 mA for each of the 39 ``VDD`` bumps at 0.7 V. These figures are estimates, because they rest on the typical-only SRAM views and the specified macro powers. ``make reports-power`` and ``make reports-ir`` give the power and drop at idle and with one slice active as well.

Scan
----

The engine has full scan. Every flop is a scan flop, the SRAMs are not scanned, and each chain holds at most 500 flops of one clock domain. Each ``scan_in[i]`` shifts through one chain to ``scan_out[i]``. The slices' chains pass straight to the top's ports, slice ``k`` on ports ``36k`` to ``36k+35``, and the top's own chains take the ports after them.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flops each
   * - 35 of slice ``k``
     - ``36k`` to ``36k+34``
     - ``core_clk``
     - 471 (34 chains) and 441 (one chain)
   * - 1 of slice ``k``
     - ``36k+35``
     - ``ring_clk``
     - 58
   * - 31 of the top
     - 144 to 174
     - ``core_clk``
     - 436 (30 chains) and 407 (one chain)
   * - 1 of the top
     - 175
     - ``ring_clk``
     - 139

To shift, hold ``scan_en`` high and run both ``core_clk`` and ``ring_clk`` at 100 MHz. ``scan_en`` drives the test enable of every clock gate, so all flops shift, including those of a slice whose clock is stopped in functional mode. The reset pins do not affect shift. In functional mode, hold ``scan_en`` low. No path through ``scan_en`` is timed in either mode, so change it with the clocks stopped or at least one shift period before the next edge. The netlist views carry the stitched chains.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff`` from the final routed databases of both levels as they stand. It does not run the layout, and it stops when an input is missing or a step fails. It then checks the views against each other. Each LEF must match its GDS in outline and in every pin shape and name, and must block or pin every metal shape. The top's GDS must hold the slice's own layout at each of its four placements. Each Liberty view must have its LEF's pins and its corner's voltage, with delays that fall from the slow to the fast corner. ``manifest.txt`` lists every file with its checksum.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Use
     - Written by
   * - Layout
     - ``gds/tde_top.gds``, ``gds/tde_slice.gds``
     - Chip assembly, DRC and LVS. The top's GDS holds its four slices and the kit's cells, and each SRAM as an empty cell of its name.
     - ``make route-top``, copied by ``make handoff``
   * - Abstract
     - ``lef/tde_top.lef``
     - Chip floorplan and routing. It has the outline, the signal pins, the M9 straps as supply pins, and a blockage over the whole block on every layer from M1 to M9.
     - ``make handoff``
   * - Slice abstract
     - ``lef/tde_slice.lef``
     - The slice in the top's layout, with its supply pins cut into 5.4 um pieces
     - ``make views-slice``
   * - Timing
     - ``lib/tde_top.slow.lib``, ``lib/tde_top.typical.lib``, ``lib/tde_top.fast.lib``
     - Chip timing in functional mode at SS, TT and FF. Each corner comes from a timing session of its own, without the ports' driving cells, so your timing adds your own drivers.
     - ``make handoff``
   * - Slice timing
     - ``lib/tde_slice.slow.lib``, ``lib/tde_slice.typical.lib``, ``lib/tde_slice.fast.lib``
     - The slice in the top's timing
     - ``make views-slice``
   * - Netlists
     - ``verilog/tde_top.v``, ``verilog/tde_slice.v``
     - Simulation and equivalence. They hold the logic and the stitched scan chains, without supply pins, fill, taps or decaps.
     - ``make handoff``
   * - Physical netlists
     - ``verilog/tde_top.physical.v``, ``verilog/tde_slice.physical.v``
     - LVS and power analysis. They hold every cell with its supply pins.
     - ``make handoff``
   * - Parasitics
     - ``spef/tde_top.spef``, ``spef/tde_slice.spef``
     - Timing of the routed engine. Read the slice's file onto each of ``u_slice0`` to ``u_slice3``.
     - ``make route-top``, copied by ``make handoff``
   * - Constraints
     - ``sdc/tde_top.func.sdc``, ``sdc/tde_top.shift.sdc``, and the slice's
     - Timing of each level in each mode, as its final database reads them, with the port budgets counted from a named register
     - ``make handoff``
   * - Flat constraints
     - ``sdc/flat/tde_top.flat.sdc`` and the mode files beside it
     - Timing of both netlists flat. They choose the register of the port budgets when they are read, among all the engine's registers, so they need ``flat_mode`` set to ``func`` or ``shift`` and the script of port-budget procedures that the mode files source.
     - ``make handoff``
   * - Reports
     - ``build/reports/timing/summary.txt``, ``build/reports/clock/summary.txt``
     - Slack, worst paths and port budgets of each level and of the engine flat, and the clock figures above
     - ``make reports-timing``, ``make reports-clock``

The kit's extraction rules hold one corner, so one SPEF of each level serves all three timing corners. ``make handoff`` stops if the rules ever hold more.

What is estimated
-----------------

The kit's SRAMs come with a typical view only (0.7 V, 25 C). Every timing figure through a macro at the slow and the fast corner rests on that view, with doubled derates (0.90 early and 1.10 late), and so do the macro arcs of the Liberty views. The IR analysis takes each SRAM at a fixed power from the specification (5 mW for a 256x128 or 64x256, 2 mW for a 128x64 and 3 mW for a 256x64), and the cell power rests on the workload's activity. The power, current and drop figures are therefore estimates. The SRAMs have no layout, so DRC and LVS do not see inside them, and you must replace them with memories of the same footprint, pins and timing.

Rebuilding the views
--------------------

From a clean checkout you rebuild every view with these commands:

.. code-block:: text

   make route-top
   make handoff
   make reports-timing reports-clock

``make route-top`` synthesizes and lays out the slice, writes its abstract and timing views, lays out the top and merges both levels' GDS. ``make reports-timing`` runs the flat timing check again when its reports are older than the final netlists. ``make handoff-faults`` and ``make reports-faults`` feed the view check and the reports with broken inputs and pass only when each of them fails.
