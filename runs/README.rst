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

First synthesis and placement
-----------------------------

The first synthesis of the full RTL at ``QUEUES_PER_SLICE`` = 32 gave 46,390 cells and 15,349 flops for the slice, against the 25,000 cells that the plan estimated, and 21,588 cells for the top (with the earlier egress hand-off). Most slice flops sit in the WR table (4,692), the intake buffer (2,450), the egress FIFO (2,094) and the prefetch (1,400). None of these scale with the queue count, so ``QUEUES_PER_SLICE`` can't bring the slice near 25,000 cells. On the RTL of the second placement the slice synthesized to 48,269 cells (16,509 flops) at 32 queues and 43,217 cells (15,545 flops) at 16 queues. Since 16 queues would still be 73% over the estimate, halve the engine's queues and cut the cells by only a tenth, ``QUEUES_PER_SLICE`` stays at 32: that is the function the requirements describe, and 48,269 cells lie nearest the 50,000 cells that the slice's sign-off limits plan, within the 1.5 times that the size check allows. 82% of the slice's flops and 70% of the top's sat behind a clock gate, short of 92%. The scan chain counts follow from the flop counts: 36 chains a slice and 32 at the top, at most about 440 flops each.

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
