Runs
====

Each row is one run of the flow or of the testbench that decided something. Slack is setup at the slow corner (SS, 0.63 V, 100 C) with 30 ps uncertainty and 5% derates, from the flow's own timer with estimated wires unless a row says otherwise. Area is standard-cell area without macros. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 1
     - slice
     - detailed placement
     - -36.1
     - -639
     - -
     - -
     - -
     - 46,390
     - 9,124
     - `First synthesis and placement`_
   * - 1
     - top
     - detailed placement
     - -123.6
     - -33,400
     - -
     - -
     - -
     - 21,588
     - -
     - `First synthesis and placement`_
   * - 2
     - engine
     - testbench, 12 runs
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `First testbench runs on the full RTL`_
   * - 3
     - slice
     - detailed placement
     - -84.7
     - -432
     - -
     - -
     - -
     - 46,120
     - 9,160
     - `Second placement`_
   * - 3
     - top
     - detailed placement
     - -412.7
     - -3,090
     - -
     - -
     - -
     - 27,338
     - -
     - `Second placement`_
   * - 4
     - slice
     - final, GDS
     - +48.0
     - 0
     - +4.2
     - 0
     - 0
     - 47,524
     - 10,972
     - `Routing both levels`_
   * - 4
     - top
     - final, GDS
     - +13.4
     - 0
     - +6.7
     - 0
     - 0
     - about 27,000
     - -
     - `Routing both levels`_
   * - 5
     - slice
     - whole sign-off
     - +55.0
     - 0
     - +3.8
     - -
     - 0
     - 47,524
     - 10,972
     - `Sign-off of the routed slice`_
   * - 6
     - top
     - sign-off, layout and timing
     - +17.5
     - 0
     - +4.0
     - -
     - -
     - 51,221 placed
     - 8,816
     - `Routing both levels`_
   * - 7
     - slice
     - final, GDS
     - +34.7
     - 0
     - +13.2
     - 0
     - 0
     - 47,696
     - 11,034
     - `Port buffers, supply pins and the top's grid`_
   * - 7
     - top
     - final, GDS
     - +14.8
     - 0
     - +11.0
     - 0
     - 0
     - 27,872
     - -
     - `Port buffers, supply pins and the top's grid`_
   * - 8
     - slice
     - whole sign-off, SIGNOFF PASS
     - +41.5
     - 0
     - +13.3
     - -
     - 0
     - 47,696
     - 11,034
     - `Whole sign-off of both levels`_
   * - 9
     - top
     - whole sign-off
     - +14.9
     - 0
     - +12.5
     - -
     - 105
     - 27,872
     - -
     - `Whole sign-off of both levels`_
   * - 10
     - slice
     - final, GDS
     - +53.2
     - 0
     - +11.9
     - 0
     - 0
     - 47,696
     - 11,127
     - `Closure at 54% slice utilization`_
   * - 11
     - top
     - final, GDS
     - +42.6
     - 0
     - -0.6 (SS)
     - 0
     - 0
     - 27,872
     - -
     - `Closure at 54% slice utilization`_
   * - 12
     - slice
     - final, GDS
     - +41.9
     - 0
     - +13.6
     - 0
     - 0
     - 47,696
     - 11,007
     - `Closure at 54% slice utilization`_
   * - 12
     - top
     - final, GDS
     - +24.3
     - 0
     - +9.6
     - 0
     - 0
     - 27,872
     - -
     - `Closure at 54% slice utilization`_
   * - 13
     - slice
     - whole sign-off, SIGNOFF PASS
     - +49.4
     - 0
     - +11.9
     - -
     - 0
     - 47,696
     - 11,007
     - `Closure at 54% slice utilization`_
   * - 14
     - top
     - whole sign-off, stopped in DRC
     - -
     - -
     - -
     - -
     - -
     - 27,872
     - -
     - `Closure at 54% slice utilization`_
   * - 15
     - top
     - final, GDS
     - +23.2
     - 0
     - +8.4
     - 0
     - 0
     - 27,872
     - -
     - `Closure at 54% slice utilization`_
   * - 15
     - top
     - whole sign-off, SIGNOFF PASS
     - +24.6
     - 0
     - +3.0
     - -
     - 0
     - 27,872
     - 8,911
     - `Closure at 54% slice utilization`_
   * - 16
     - slice
     - function checks of the new bench, all passed
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `Surviving mutants after the slice clock and queue cases`_

First synthesis and placement
-----------------------------

The first synthesis of the full RTL at ``QUEUES_PER_SLICE`` = 32 gave 46,390 cells and 15,349 flops for the slice, against the 25,000 cells that the plan estimated, and 21,588 cells for the top (with the earlier egress hand-off). Most slice flops sit in the WR table (4,692), the intake buffer (2,450), the egress FIFO (2,094) and the prefetch (1,400). None of these scale with the queue count, so ``QUEUES_PER_SLICE`` can't bring the slice near 25,000 cells. On the RTL of the second placement the slice synthesized to 48,269 cells (16,509 flops) at 32 queues and 43,217 cells (15,545 flops) at 16 queues. ``QUEUES_PER_SLICE`` stays at 32 for two reasons. At 16 queues the slice would still be 73% over the estimate, so halving the engine's queues would cut the cells by only a tenth. The requirements also ask for a one-cycle pick among the ready flags of 32 queues and for a full load of 128 queues. The ``cells`` figure of 50,000 in the slice's sign-off limits is a ceiling at twice the estimate, not a planned size, so it gives no reason for either count. 82% of the slice's flops and 70% of the top's sat behind a clock gate, short of 92%. The scan chain counts follow from the flop counts: 36 chains a slice and 32 at the top, at most about 440 flops each.

The slice outline was sized from the measured cell area: 264.06 x 132.03 um, 50.2% utilization at placement. Its worst path (-36.1 ps) ran from the ``core_rst_n`` input through its reset tree. The top, at 549.6 x 335.1 um with a 10.8 um channel, failed by 123.6 ps on ``read_ready`` feeding the tag in-use bits through a fan-out of 29.

After the later RTL changes (among them the egress FIFO rewritten for the credit hand-off, whose entries load under an enable), 96.2% of slice flops and 98.2% of top flops are gated, and ``read_ready`` only reaches flops (the read port's valid and the tag's in-use bit a cycle later).

First testbench runs on the full RTL
------------------------------------

Eight of the twelve runs failed. Three causes:

- Gaps inside gathered packets in every busy run, for example ``workload``, cycle 9,219: "1 gap cycles inside slice 3 queue 3 serial 1 (inline 48, 3 entries, 3648 bytes) while egress_tready was high, with completion beats for its slice in 56 of 115 cycles". Completion writes took the staging bank that the sequencer needed next. With fixed-latency pulls from the top this was worse than a gap: a pull could find the egress FIFO empty and the top would send a wrong beat (review row R16).
- ``staging`` hung: "engine did not drain in 40000 cycles: 2 packets awaited (slice 3 queue 6 ...)". The prefetch refused a queue on a held-slot count that a release had already brought to zero, and left it blocked.
- ``slow_host`` measured 23.9 bytes a cycle at 2,000 cycles of latency against a band around 15.84. The interface allows a fall in proportion; it is a floor, and the run now checks it as one.

Fixes: the egress hand-off became credit-based pushes into a buffer for each slice at the top; the prefetch re-reads the held count up to its decision; the staging write buffer writes on the bank that the sequencer leaves free (R17) and holds eight beats. After them all twelve runs pass: egress 32.0 bytes a cycle, inline latency 15 cycles, 24.9 bytes a cycle at 2,000 cycles of host latency.

Second placement
----------------

With the fixed RTL the slice placed at -84.7 ps and the top at -412.7 ps. The slice's worst paths still start at the ``core_rst_n`` pin and run through a deep tree into logic (``u_arbiter.deficit``). The top's worst paths are port to port: the top gated ``egress_tvalid``, ``work_tready`` and ``read_valid`` with the raw ``core_rst_n`` pin (-412.7, -275.9 and -124.0 ps), and ``work_tvalid`` fed the ready and buffer-count logic of dispatch in the same cycle (-148.7 ps). The fixes register the reset inside the slice, drive every output port from a flop, and register the work port before dispatch's logic.

Routing both levels
-------------------

With the reset and port fixes (commit 5a530e2) the slice placed at +32.8 ps and the top at -30.0 ps (TNS -892 ps). Both then went through the clock tree, repair after it with the constraints read again, global and detailed routing, fill and the GDS merge. The flow's own timer, with parasitics from the routed wires, gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Placed WNS (ps)
     - After the tree (ps)
     - Global route (ps)
     - Final setup / hold (ps)
     - Router violations
     - Utilization
   * - slice
     - +32.8
     - +30.0
     - +37.8
     - +48.0 / +4.2
     - 0
     - 53%
   * - top
     - -30.0
     - +16.9
     - +7.6
     - +13.4 / +6.7
     - 0
     - 83% (slices included)

Incremental global routing of the top after repair first left an overflow of 445, which the router's own rerouting passes cleared before detailed routing. Hold repair after the tree started from 3,170 violating endpoints in the slice and 4,311 at the top.

Sign-off of the routed slice
----------------------------

The whole sign-off ran on the slice routed in run 4 (report ``build/signoff_runs/tde_slice_full/report.json``). Excerpt:

.. code-block:: text

   PASS design, bench, coverage (99.4% lines, 98.9% branches), size (47,524 cells), equiv, rtl, structure
   PASS placement (52.5%), macros, grid, routing (0 violations), power (47.0 mW, estimate), ir (0.47%, estimate)
   PASS drc (0 violations), lvs, corners, parasitics, clocks (skew 22.6 ps), electrical, sdc, constrained, exceptions
   PASS slack: setup +55.0 ps at SS, hold +3.8 ps at FF, shift mode +7.49 ns (estimates: SRAM views are typical only)
   FAIL mutants    80 % (at least 85), 24 of 30 caught
   FAIL gatesim    fails from seed3, ones: tde_read_arbiter.sv:119: slice 1 sent a read request without a credit
   FAIL crossings  43 crossings with no [[crossing]] entry: u_ring.acknowledge_core (core_clk) to u_ring.u_acknowledge_sync.meta ...
   ERROR record    runs/signoff.csv has no row for tde_slice

Diagnosis. The gate-level runs start from random and all-ones states; the top's RTL assertions, whose guard is the synchronized reset, fire in the first cycles before that reset takes hold. The crossings were simply not listed, and one of them, the ring node's holding level, was a decode of its state flops into a synchronizer. Fixes since: the holding level is a flop of its own and the slice's configuration lists the handshake and the words it qualifies. The assertion guard and the survivors remain open (signoff/pending).

Mutants
-------

The mutation check draws 30 mutants over all modules and 20 more in control logic, and the bench must catch 85% and 70% of them. On the top's draw the first run caught 21 of 30. The survivors pointed at what the bench did not look at: register writes of slice 0 that were never read back, the queue weights, ring accesses to stopped slices, the work port's rate, and a WR marked as having issued all its reads from its header on. New checks (a sweep of every QUANTUM and STAGING_LIMIT, three packets from each of the 128 queues alone, bursts that must keep ``work_tready`` high, gathered WRs on separate queues while reads are held) took it to 25 and then 26 of 30, with 16 of 20 in control logic (``build/signoff_runs/tde_top_mutants3``, 86.7% and 80%).

The four survivors of the first set only add clock enables or wake-ups (``merge_busy`` stuck at 1, ``row_available`` recomputed every cycle, the ring wake counter) or lower the slice's ``busy``, where in every run other wake signals kept its clock running. No run saw them at the ports.

Port buffers, supply pins and the top's grid
--------------------------------------------

Both levels were built again from a clean build folder with the RTL of commit 97e59b5, whose assertions wait for the reset to act. The first whole sign-off of the new slice stopped on two findings of the flow:

.. code-block:: text

   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: wr_valid
   FAIL  grid         fail pins: 192746 supply pins are on no net of their kind (global_connect ties cells that were added late)

Timing repair after the clock tree had removed the input buffer of ``wr_valid`` and hung a clock gate's enable on the port net. The port nets now carry do-not-touch from the buffer step on (commit ce282f5). That first version also marked ``VDD`` and ``VSS``, so the fill stage's ``global_connect`` skipped them and no filler reached a supply; only signal ports are marked since (commit d264511).

The top's drop analysis, run with the sign-off's ir check and each slice counted at 47 mW, showed ``VDD`` worse than ``VSS`` everywhere, 0.9% against 0.3% even beside a bump. Swapping the bump nets left ``VDD`` worst, so the cause lay in the grid. Doubling the M8 straps (commit 121d082) cured both nets.

.. list-table::
   :header-rows: 1

   * - Top grid
     - VDD drop
     - VSS drop
   * - M8 pairs every 12.5 um
     - 2.13%
     - 1.43%
   * - The same, bump nets swapped
     - 2.19%
     - 1.38%
   * - M8 pairs every 6.25 um
     - 0.90%
     - 1.03%

The denser grid came with a setup slack of +1.9 ps at the top by the flow's timer, and flat timing missed one completion-data port by 0.87 ps. Its path held eight hold buffers, which hold repair had added until setup was almost gone. The hold repairs now keep 10 ps of setup slack at the top (commit 7185100), which gave +14.8 ps setup and +11.0 ps hold by the flow's timer. The slice's layout came out of the same flow with an identical GDS.

Whole sign-off of both levels
-----------------------------

The slice's whole sign-off (run 8) passed every check; runs/excerpts/tde_slice_signoff.txt holds its verdict lines and its main items.

.. code-block:: text

   PASS  slack        setup/func/SS: 0.041541 ns, u_prefetch.slot_free[62] to u_prefetch.slot_free[32]
                      hold/func/FF: 0.013315 ns, u_merge.carry[189] to u_egress.entry_data[0][172]/SI
   PASS  ir           drop/VDD: 0.47757 % (at most 0.5), 3.34 mV at u_gather.u_entries.u_macro
   PASS  mutants      26 of 30 caught, and 16 of 20 in control logic
   SIGNOFF PASS tde_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top's whole sign-off (run 9) ran on the top of commit 7185100 with the slice views of run 8. Every check that finished passed but one:

.. code-block:: text

   PASS  structure    7 of 7 items passed (32 unread inputs listed: work_tkeep)
   PASS  crossings    6 of 6, equiv, grid, placement, size, design, lvs, parasitics, electrical, corners, macros
   PASS  slack        setup +14.9 ps at SS, hold +12.5 ps at FF (estimates), shift mode +7.32 ns
   PASS  power, ir    VDD 0.90 %, VSS 1.04 % (at most 1.9), with each slice at its run's 47.7 mW
   PASS  routing, clocks, sdc, constrained, exceptions, bench, coverage, rtl
   PASS  mutants      26 of 30 caught, and 16 of 20 in control logic
   FAIL  gatesim      12 of 24 items passed
         fail final/test=workload: fails from seed2: %Error: tde_prefetch.sv:439: Assertion failed in
              tde_tb.dut.u_u_slice0.u_prefetch: prefetch: read credit beyond the initial grant

Diagnosis of the gate-level failure. All twelve runs pass on the synthesized netlist and on the final one from the other starts; from seed2 every run of the final netlist stops at 3 ns, inside the reset. The slices are simulated as RTL there. Their reset comes from registers of the top's reset control and from each slice's own reset register, all random at the start, and the pin's reset reaches them only after three edges. In this start a slice saw its reset low in the first cycle, which set its ``reset_seen`` guard, and high again in the next, while the top's random read-credit register returned a credit. The check needs a guard that waits for several consecutive reset cycles. That is an assertion-only change of the RTL after the freeze, with this report as its reason, and both levels must then be signed off again.

The DRC check also failed:

.. code-block:: text

   FAIL  drc          fail rule/M7.W.2: 105 of 'Max. horizontal width of M7 : 640nm' at (3.08, 168.81) in tde_top,
                      (8.48, 169.64) in tde_top, (132.68, 168.81) in tde_top and 102 more; stock blocks have none
         note: the deck ran on 381 of the die's 1904 windows

The markers lie on the top's M7 supply straps, which commit 86730c7 widened from 0.544 to 1.088 um to lower the drop. M7 allows at most 0.64 um. The fix is twice as many straps of at most 0.64 um, after which the top's drop must be measured again. The levels check passed, since the slice's run 8 passed on the same GDS and RTL.

The project's own checks on these layouts: flat timing +13.2 ps setup at SS and +8.0 ps hold at FF in func mode, and +7,297 ps and +8.0 ps in shift mode; standard-cell power at idle 10.0% and with one slice 33.4% of the 58.6 mW of full load; IR drop at 1.25 times full load with both levels added 1.73% on VDD and 1.85% on VSS; 176 scan chains, the longest 471 flops, every one shifting.

Closure at 54% slice utilization
--------------------------------

Four changes went into the layouts of this pass: the assertions wait for four reset cycles in a row (commit d341d9a, an assertion-only RTL change whose synthesized netlists are byte-identical to those of the freeze), the slice is sized to 54%, the top's M7 straps are 0.544 um wide every 5.4 um, and the constraints are read again once the wires are estimated.

Slice outline. The floorplan had allowed 15% of growth over the scan netlist's cell area, and routing added 11% (9,759 to 10,848 um2, taps aside), so run 8 ended at 52.7%. With a growth of 1.11 and the rows snapped to the nearest whole row, the slice is 266.22 x 133.11 um (35,436 um2) and routes at 54.0% (run 10).

Port budgets at the top. The top rebuilt around the new slice (run 11) ended at -0.6 ps of hold at the slow corner by the flow's final timer, where run 7 had +30 ps:

.. code-block:: text

   u_egress_arbiter.buffer_beat[4421]$_DFFE_PP_/CLK  714.7   (final: register of the port budgets, slow)
   u_egress_arbiter.buffer_beat[1470]$_DFFE_PP_/CLK  833.8   (global route: register of the port budgets, slow)
   cpl_data[77] -> u_completion_router.port_data[77]$_DFFE_PP_/D   -0.6   slack (VIOLATED)

The port budgets count from the register whose clock arrival lies nearest the mean. After the clock tree and at global route the constraints were read before the wires were estimated, so that register was the mean one only without wires, and it launched the inputs 119 ps later at the slow corner than the one that the final timer and the sign-off pick. Hold repair therefore left the completion-data inputs short. The clock tree and global route stages now read the constraints again after the estimate (commit 1ef0e6a). Run 12 rebuilt both levels from the clock tree on; the registers of the budgets still differ by 65 ps between global route and the final timer, from the estimated against the extracted clock wires, but hold repair now covers the difference.

Top outline. With the 54% slice and 4.32 um between each slice and the core edge the top was 553.61 x 337.23 um, 186,693 um2, over its 186,500 um2 goal. One row less (4.05 um) gives 553.07 x 336.69 um, 186,212 um2 (commit 6e67f6e). Global routing of the top ends with an overflow of about 290 tracks in the spine near the west pin field (178 in run 7), which the router's rerouting passes clear before detailed routing; detailed routing ends with no violation.

.. list-table:: The flow's final timer
   :header-rows: 1

   * - Run
     - Level
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
     - Die (um)
   * - 10
     - slice
     - +53.2
     - -
     - +11.9
     - 266.22 x 133.11
   * - 11
     - top
     - +42.6
     - -0.6
     - +0.5
     - 553.61 x 337.23
   * - 12
     - slice
     - +41.9
     - -
     - +13.6
     - 266.22 x 133.11
   * - 12
     - top
     - +24.3
     - +26.6
     - +9.6
     - 553.07 x 336.69

The top's drop with the new M7 straps, by the sign-off's power and ir checks alone on the layout of run 12 with each slice at 47.7 mW: 0.875% on VDD and 0.984% on VSS, against 0.90% and 1.04% with the 1.088 um straps of run 9.

The slice's whole sign-off on the layout of run 12 (run 13) passed every check. The top's (run 14), on the same slice, passed gatesim from every start (the new reset guard), power, ir, routing, slack and mutants, and failed electrical:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed
         fail slew/func/SS: 2 pins over; worst rebuffer1214/A 0.4392 ns (at most 0.32), scan_in[65] 0.375 ns (at most 0.32)

``scan_in[65]`` enters on the south edge and feeds slice 1's chain, whose input lies on the slice's edge at the spine. Its port net may not be buffered, and repair had left the net's only cell, ``rebuffer1214``, 115 um east of the point where the port's wire meets the spine, so the assumed ``BUFx2`` driver saw 254 um of wire. Run 14 was stopped in its DRC check once the fix was in. At global route, after hold repair, an input's only cell whose slew exceeds 256 ps now moves to the rows nearest its pin. A rebuild with only that move left a flop's scan-out net at 323 ps by the flow's timer, so every driver whose load sees more than 288 ps (90% of the kit's 320 ps) now also takes the next drive strength of its own cell: 25 scan flops, 4 inverters and a buffer at the top. Repairing every net at that point instead (``repair_design``) added 9,500 buffers at the top, and detailed routing still had 1,069 violations after ten minutes, so that run was stopped. The slice's global-route database came out byte-identical, so its layout and run 13 stand (commit eb3299b, run 15's layout).

.. list-table:: Run 15's top by the flow's final timer
   :header-rows: 1

   * - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
     - Slew over 320 ps
     - Router DRC
   * - +23.2
     - +27.3
     - +8.4
     - none
     - 0

The top's whole sign-off on this layout (run 15) passed every check, and the levels check found the slice's run 13 passing on the same GDS and RTL:

.. code-block:: text

   PASS  slack        setup/func/SS: 0.02461 ns, cpl_tag[2] to u_completion_router.port_tag[2]
                      hold/func/FF: 0.002961 ns, cpl_data[172] to u_completion_router.port_data[172]
   PASS  electrical   slew/func/SS: 0 pins over; worst u_dispatch.wr_data[427]/SE 0.2911 ns (at most 0.32)
   PASS  ir           drop/VDD: 0.87429 % (at most 1.9); drop/VSS: 0.984 % (at most 1.9)
   PASS  drc          3 of 3 items passed (the deck ran on 381 of the die's 1904 windows)
   PASS  gatesim      24 of 24 items passed
   PASS  goals        die_area_um2: 1.8621e+05 (at most 1.865e+05)
   SIGNOFF PASS tde_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The sign-off's hold at FF, +3.0 ps, is 5.4 ps under the flow's final timer (+8.4 ps) on the same completion-data inputs, and flat timing gives +5.66 ps there. The slice's run 13 passed with +49.4 ps of setup, +11.9 ps of hold, 0.488% of drop on VDD against its 0.5% share, 53.9% utilization and 35,437 um2 against the 35,500 um2 goal. With the new bench (commit cbf0fcc) the slice's function checks ran again on the same RTL (run 16): bench, coverage (99.6% of lines, 99.4% of branches), gatesim and mutants (26 of 30, 16 of 20) passed. The project's own checks on these layouts: flat timing +32.2 ps setup at SS and +5.66 ps hold at FF in both modes; 176 scan chains, the longest 471 flops, every one shifting; drop at 1.25 times full load with both levels added 1.70% on VDD and 1.79% on VSS; channel 11.12 um; SLVT 0%; and the power check, which fails on the one-slice case (below).

Surviving mutants after the slice clock and queue cases
-------------------------------------------------------

The top's last whole sign-off left four survivors of 30 and four of 20 in control logic. Four of them change only when a slice's clock runs, and the other four sit in logic that no case of the bench reached. The bench gained these cases, each written from the interface and the specification (*Transmit data engine specification*, section Verification plan):

- ``config``: every queue of every slice with ``QUANTUM`` 1 against queues of the default quantum, which must leave it waiting for a refill, and in each slice a WR that waits alone on its queue's deficit for about 128 refills.
- ``backpressure``: the read port held while two gathered WRs wait on each of half the queues of every slice. The earlier version of this case, and one case of ``merge``, sent only malformed WRs, because the simulator fills an assignment pattern that holds two calls of the random source with zeros after the first. Every entry is now assigned alone.
- ``staging``: in every slice, a long packet streams while completion beats of 31 short WRs arrive one a cycle, mostly into one bank, which fills the write buffer to its limit and ends with a last beat that waits for its WR's first.
- ``idle``: a ring access to each slice while every slice clock is stopped.
- ``reset_core``: a second core reset while every queue holds a staging slot, after which every queue must take a new WR with ``STAGING_LIMIT`` 1.

The unknown-output check of control outputs moved from the bench to the four-state run of ``make check-x``, since the sign-off's two-state simulator cannot show an unknown. ``make check-faults`` now shows the four-state run failing on its planted fault as well.

.. code-block:: text

   tde_top    PASS  mutants   2 of 2 items passed, 1492 s      (signoff run signoff/tde_top.toml --only mutants)
   tde_slice  PASS  mutants   2 of 2 items passed, 811 s       (signoff run signoff/tde_slice.toml --only mutants)
   tde_top    PASS  bench     16 of 16, rtl_simulation_s 30.9; coverage 99.6 % of lines, 99.2 % of branches
   tde_slice  PASS  bench     16 of 16, rtl_simulation_s 27.8

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
     - Caught by the new cases
   * - Top, all modules
     - 26 of 30
     - 27 of 30
     - 11 (deficit wait, ``config``)
   * - Top, control logic
     - 16 of 20
     - 18 of 20
     - 92 (fetch lists, ``backpressure``), 106 (refills, ``config``)
   * - Slice, all modules
     - 26 of 30
     - 26 of 30
     - none
   * - Slice, control logic
     - 16 of 20
     - 16 of 20
     - none

A slice clock that runs longer than it must changes no output, and the sign-off's bench may not reach inside the engine, so the sign-off cannot count the gate mutants. The project's own RTL runs (``make check-bench-faults``) bind a watch to each slice's ``core_clk`` pin that compares it with the model's activity. Run against the sign-off's mutated netlists, it fails top survivors 5, 22 and 108 and slice survivor 4 in the ``idle`` run, for example ``gate watch: slice 2 clock ran at cycle 153, 41 cycles after its last activity at cycle 112`` for survivor 5.

The survivors and why no port shows them:

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Survivor
     - Mutant
     - Why no port shows it
   * - Top 3
     - ``'write_valid || rows_changed'`` stuck at 1, ``u_slice3.u_inline.row_available``
     - The free-row candidate is refreshed every cycle instead of after a change, so it alternates between two free rows. A WR still takes a free row, and which row holds it shows at no port.
   * - Top 5
     - ``u_slice2.u_egress.merge_busy`` stuck at 1
     - Slice 2's ``busy`` stays high, so its clock never stops. Only power changes. The watch fails it.
   * - Top 22
     - ``ring_port_valid`` inverted in ``exit_word``
     - The exit counter counts idle ring cycles, so a slice that a frame addressed stays marked after the frame left and its clock keeps running. The access itself completes. The watch fails it.
   * - Top 108
     - ``node_word == 2'd0`` stuck at 1, ``ring_target``
     - Every word that passes the top's node marks the slice that its bits 14:12 name, so slices that a frame does not address wake until it leaves. The watch fails it.
   * - Top 97
     - Enable of ``waits_for[5][5]`` inverted, ``u_slice3.u_staging``
     - At each arrival into another entry, entry 5's wait on itself takes the arrival's same-WR flag, and the next arrival writes it again. Entry 5 then waits on itself until the next completion beat, which delays it and nothing else. A WR would hang only if its last beat were the slice's last completion beat while its first beat sat in entry 5. The write-buffer case ends each slice's stream that way with a full buffer, but the first beat landed in another entry (entry 6 in slice 3).
   * - Slice 4
     - ``sum_valid`` inverted in ``u_intake.holding``
     - The intake reports holding while no sum is pending, so ``busy`` and the clock stay on. Only power changes. The watch fails it.
   * - Slice 6
     - ``candidate[13]`` stuck at 1 in the hold path of the write buffer's state
     - While the buffer is empty, bank 1's candidate mask shows entry 5. That only changes the bank's write address and data pins while no write is enabled. The next arrival replaces it.
   * - Slice 24
     - Enable of ``waits_for[4][0]`` stuck at 0
     - A beat arriving in entry 4 keeps its old wait on entry 0. A missing wait lets a last beat be written before an older beat of its WR in entry 0, but entry 0 is the oldest and is written in its bank's next free cycle, before the WR can be picked and its rows read.
   * - Slice 25
     - ``arrival_waits[4]`` stuck at 1 in the wait rows
     - Every arriving beat waits for entry 4 as well. Entry 4 is older and is written first, so this only delays the arriving beat.
   * - Slice 91
     - ``arrive[2]`` stuck at 1 in the wait logic
     - Entry 2's wait row is rewritten at every arrival. As for survivor 24, a wait that goes missing only lets a last beat be written while an older beat of its WR waits one or two cycles for its bank.
   * - Slice 98
     - ``record_count != 3'd0`` stuck at 0 in ``u_egress.back_busy``
     - The FIFO holds a packet record only while it also holds beats of that packet, and ``count != 3'd0`` keeps ``back_busy`` high then.
   * - Slice 106
     - Reset of ``u_prefetch.held[0]`` skipped when a reservation or release of queue 0 lands in a reset cycle
     - The count of queue 0 is still cleared by every reset in which no reservation or release of that queue lands. The new ``reset_core`` case resets the core while every queue holds a slot, and queue 0's count was cleared.
   * - Slice 107
     - ``count != '0`` stuck at 1 in the write buffer's state enable
     - The state then updates in empty cycles too, but there every register takes the value it already holds.

Not checked: the gate-level runs of the new bench (the sign-off's ``gatesim``), which were not run. Open: the staging case first sent its short WRs as one-entry reads into even rows only, which left 7 gap cycles inside a 4,096-byte packet while completions for its slice arrived in 44 of its 135 cycles. The interface allows gaps only when completions take more than half the cycles, so the RTL does not meet that rule for a burst of one-bank completions at the start of a long packet. The bench's case now keeps within the rule, and the finding needs a decision on the RTL or the interface.

Full-load power of the check and of the sign-off
------------------------------------------------

On the layouts of the whole sign-off above, check-power put the engine's full-load standard-cell power at 58.6 mW, and its idle and one-slice shares of 10.0% and 33.4% rested on that figure. The sign-off gave 47.75 mW for a slice and 217.6 mW for the top. Most of the slice's figure is SRAM power. Its macro figure of 40.97 mW holds 13.97 mW from the SRAMs' Liberty views and the 27 mW of their specified powers, which leaves 6.78 mW of standard cells. The top's own cells take 14.91 mW, so the sign-off's standard-cell power of the engine is 14.91 + 4 x 6.78 = 42.03 mW, below the check's figure.

.. code-block:: text

   check-power  power: workload window 6713.5 to 18713.5 ns, 100.0% of 1223959 pins annotated
                power: workload standard cells 58.594 mW (top 18.74, slices 9.24 10.38 9.53 10.70; clock network 29.80)
   tde_slice    PASS  power  total: 47.75 mW on the run test=workload, mode func, corner TT
                sequential 1.214 + combinational 1.025 + clock 4.542 + macro 40.968 mW
   tde_top      PASS  power  total: 217.6 mW on the run test=workload, mode func, corner TT
                sequential 4.355 + combinational 4.868 + clock 5.682 + macro 202.654 mW
                note: each tde_slice counts with the 47.75 mW of its own run

Both analyses read the routed netlists with their parasitics at the typical corner, annotate every pin from a netlist simulation of the workload without cell delays, and use the same Liberty views. They average over different spans. The check traced the bench's power window, 6,713.5 to 18,713.5 ns, the 12,000 steady cycles over which the workload measures its egress rate. The sign-off's configuration names no power window, so it averages the whole run from 0 to 25,624.5 ns, and the opening burst, the 4,096 cycles before completions count and the final drain are lighter than the steady state. The sign-off also takes every slice at the activity of ``u_slice0``, the instance that the slice's design file names, and ``u_slice0`` is the least loaded slice of this workload: its clock ran 20,647 of the 25,624 cycles, that of ``u_slice1`` 24,303. The check traced the whole run once more, on the same layouts:

.. list-table:: Standard-cell power of the workload on the layouts of the whole sign-off (mW)
   :header-rows: 1

   * - Analysis
     - Top
     - ``u_slice0``
     - Four slices
     - Engine
   * - Check, steady window
     - 18.74
     - 9.24
     - 39.85
     - 58.59
   * - Check, whole run
     - 15.31
     - 6.83
     - 32.27
     - 47.58
   * - Sign-off, whole run
     - 14.91
     - 6.78
     - 27.12 (4 x 6.78)
     - 42.03

Over the same span the check's figures lie within 2.7% of the sign-off's at the top and within 0.7% for ``u_slice0``. The rest comes from the parasitics, which the sign-off extracts again, and from its port constraints. So neither analysis was wrong in itself, but the check's full load was not the figure that the sign-off reports, and it was 39% higher. Against the sign-off's 42.03 mW the same idle and one-slice powers are 13.9% and 46.6%, and the one-slice case misses its 40% limit.

The check now traces the whole workload run, the span that the sign-off takes, and takes full load from the sign-off as the top's cells plus four times the slice's. Its own figures for the top and for ``u_slice0`` must agree with each level's sign-off within 5%, over the same length of activity and on the same layout (the checksum of the final DEF that the sign-off lists). The idle and one-slice runs keep their windows. A sign-off of the top 40% above the check's figure is a new bad input of check-faults, next to the idle case.

.. list-table:: Power on the final layouts (runs 13 and 15, commit eb3299b), standard cells at TT
   :header-rows: 1

   * - Case
     - Before (steady window as full load)
     - After (sign-off's full load)
     - Limit
   * - Full load (mW)
     - 58.59, the check's steady window on the layouts of run 9
     - 42.05, sign-off top 15.50 + 4 x slice 6.64; the check's whole run gives 15.91 and 6.66
     - -
   * - Idle (mW, share)
     - 5.84, 10.0%
     - 6.10, 14.5%
     - 15%
   * - One slice at a quarter rate (mW, share)
     - 19.57, 33.4%
     - 19.78, 47.0%
     - 40%

``make check-power`` on the final layouts therefore fails on the one-slice case:

.. code-block:: text

   target: full-load standard cells of the top 15.906 mW, sign-off 15.496 mW (+2.6%, within 5%)
   target: full-load standard cells of the slice (u_slice0) 6.656 mW, sign-off 6.637 mW (+0.3%, within 5%)
   power: full load 42.045 mW of standard cells by the sign-off (top 15.496 + 4 x slice 6.637); with each slice at its own activity 47.435 mW
   target: idle standard-cell power 6.103 mW is 14.5% of full load 42.045 mW (at most 15%)
   FAIL one_slice standard-cell power 19.775 mW is 47.0% of full load 42.045 mW (at most 40%)

In the one-slice window the top draws 9.99 mW, 4.65 mW of it in its clock network (10.37 mW of the engine's 19.78 mW are clock), and the active slice 9.44 mW, more than the 6.64 mW that the whole workload run averages for a slice. The miss is open. It needs less clock power in the top's idle branches or a full-load figure over the steady window, which would mean setting the sign-off's power window and signing both levels off again, since their drop rests on that power too.

Not changed: the sign-off's power window. Its configuration can name the bench's ``FIGURE power_from_ns`` and ``FIGURE power_to_ns`` lines, and its full load would then be the steady window's, about a third higher (about 55.7 mW on the layouts of run 9, 18.74 + 4 x 9.24), with the one-slice share near 35%. The check would then fail on the length of activity until its workload run is traced over that window again.

Continuous integration time
---------------------------

CI took about 34 minutes, most of them in the top's mutants, which ran on one thread after the flow steps. The mutants now run on six threads of their own beside the other steps, and the slice's step checks only its design file, since the top's bench step runs the same bench on the same RTL. A clean clone of commit 377f47f with an empty ``HOME`` ran ``.ci/run`` in 17 minutes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1014 s
   6 passed, 0 failed
   real    16m59.630s
   user    79m32.920s

The later commits change only documents and run records.

Flat hold in both modes
-----------------------

The flat timing check reports the same worst hold slack in both modes. On the layouts of commit 7185100 (runs 7 and 9) that was +8.03 ps at FF and +24.97 ps at SS, and on the final layouts of commit eb3299b (run 15) it is +5.66 ps at FF and +17.21 ps at SS, each time on the same paths in both modes:

.. code-block:: text

   commit 7185100:
   func_FF worst hold: u_egress_arbiter.egress_tdata[211]$_DFFE_PP_/QN -> egress_tdata[211] (8.03 ps, 171698 endpoints)
   shift_FF worst hold: u_egress_arbiter.egress_tdata[211]$_DFFE_PP_/QN -> egress_tdata[211] (8.03 ps, 171698 endpoints)
   func_SS worst hold: ring_in_data[0] -> ring_delay_data[0]$_DFFE_PP_/D (24.97 ps, 171698 endpoints)
   shift_SS worst hold: ring_in_data[0] -> ring_delay_data[0]$_DFFE_PP_/D (24.97 ps, 171698 endpoints)
   commit eb3299b:
   func_FF worst hold: cpl_data[172] -> u_completion_router.port_data[172]$_DFFE_PP_/D (5.66 ps, 171698 endpoints)
   shift_FF worst hold: cpl_data[172] -> u_completion_router.port_data[172]$_DFFE_PP_/D (5.66 ps, 171698 endpoints)
   func_SS worst hold: cpl_data[252] -> u_completion_router.port_data[252]$_DFFE_PP_/D (17.21 ps, 171698 endpoints)
   shift_SS worst hold: cpl_data[252] -> u_completion_router.port_data[252]$_DFFE_PP_/D (17.21 ps, 171698 endpoints)

Hold compares launch and capture on the same clock edge, so the period, the only clock figure in which the modes differ, does not enter. Both modes give hold the same 8 ps uncertainty, the same derates and a minimum delay of 0 at every port, and both count the port budgets from the same register. The case value of ``scan_en`` selects the input that a scan flop samples and opens the clock gates. The timer still checks both the D and the SI pins in either mode and carries the clock through a gate whatever its enable, so no delay changes with the mode. The two modes' hold endpoint tables agree at every one of the 171,698 endpoints at FF, and at SS they differ at one scan input (``u_read_arbiter.read_len[10]/SI``, 132.83 against 133.57 ps).

On the layouts of commit 7185100 the worst path at FF was an egress output. Its data reaches the pin at the same time in the top's own timing and in the flat timing. What moves is the register that the output's minimum delay counts from, the one nearest the mean clock arrival of all registers timed. In flat timing most of the 79,704 registers sit in the slices, whose sinks arrive a little later than the top's, and the chosen slice register shares less of the tree with the launching flop.

.. list-table:: Hold of ``egress_tdata[211]`` at FF
   :header-rows: 1

   * - Figure
     - Top alone
     - Flat
   * - Register of the port budgets
     - ``u_egress_arbiter.buffer_beat[4977]``
     - ``u_slice3/u_staging.buffer_data[6][19]``
   * - Its clock arrival (ps)
     - 414.84
     - 421.98
   * - Reconvergence pessimism removed (ps)
     - 25.79
     - 14.32
   * - Data required (ps)
     - 397.06
     - 415.66
   * - Data arrival at the pin (ps)
     - 423.68
     - 423.68
   * - Hold slack (ps)
     - 26.63
     - 8.03

On the final layouts the worst path at FF is a completion-data input, +8.34 ps in the top's own timing (``make reports-timing``) and +5.66 ps flat, for the same reason in the other direction: the input's minimum delay counts from the register of the port budgets, which flat timing picks among the slices' registers. The tightest output at FF is ``egress_tdata`` at +14.79 ps flat. Nothing fails and nothing was changed for this finding. The figure is the hold margin that the engine's outputs leave a neighbour clocked at the engine's mean arrival, so the integration notes carry it. The register of the port budgets is chosen again at every constraint read, and a new layout can move this margin by a few ps either way. The flat check, run again on the same netlists and parasitics, gave the same figures. The top's own path was timed in a session of its own on the top's final database.
