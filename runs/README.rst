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
