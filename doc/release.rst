Release 1.2 of the transmit data engine
=======================================

Release 1.2 meets the egress throughput target of the sustained workload, which release 1.1 missed on most seeds. It changes three units of the top and the testbench, and keeps the slice's logic and every layout script of release 1.1. Both levels' layouts and sign-offs come from one ``make signoff`` run from an empty build folder at commit 006c6eb (runs 58 and 59).

What changed
------------

- Dispatch flags the slice whose WR slot or inline rows its checked WR at the head waits for, because such a wait stops the work of every slice.
- The egress arbiter picks the flagged slice whenever its buffer holds the start of a packet, at most three times in a row. These picks leave the turn order as it was, so every other slice keeps its place in it.
- The read arbiter serves the flagged slice's read requests first, and paces reads with a bucket of 128 beat tokens that refills at one a cycle, the completion port's rate. At most 136 + W read beats move in any W cycles.
- The interface states both rules, and one port-visible case of back-to-back packets. The bench checks each of them and gained cases for two mutants of the slice that the new traffic no longer caught.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.1
     - Bar
     - Release 1.2
     - Met
   * - Egress throughput, ``make check-throughput``
     - 44 of 64 runs over 12,000 cycles and 15 of 16 over 40,000 below 31.68 (least 26.13)
     - every run at least 31.68
     - 0 of 80 below, least 31.717
     - yes
   * - Seeds 65 to 264, ``make throughput-survey``
     - not run
     - a report, no bar
     - 3 of 200 windows of 12,000 cycles below 31.68 (least 31.355), those seeds 31.81 to 31.88 over 40,000 cycles
     - see open items
   * - Setup at SS, hold at FF, each level
     - slice +45.3 and +12.1 ps, top +8.3 and +11.8 ps
     - no negative slack
     - slice +45.3 and +12.1 ps, top +27.5 and +13.2 ps
     - yes
   * - Flat setup at SS and hold at FF
     - +33.31 and +12.44 ps
     - no negative slack
     - +32.19 and +13.60 ps
     - yes
   * - ``core_clk`` insertion at SS, late mean without derates
     - slice 272.5 ps, top's registers 571.5 ps
     - slice at most 300 ps, top's registers at most 600 ps
     - slice 272.5 ps, top's registers 529.9 ps
     - yes
   * - Full-load standard-cell power by the sign-offs
     - 45.54 mW
     - at most 50.2 mW
     - 45.63 mW
     - yes
   * - Clock network dynamic power at full load
     - 20.34 mW
     - at most 24.5 mW
     - 21.15 mW
     - yes
   * - Idle standard-cell power
     - 4.38 mW, 9.6% of full load
     - at most 5.14 mW, and within 15% of full load
     - 5.05 mW, 11.1% of full load
     - yes
   * - One slice at a quarter rate, standard cells
     - 16.03 mW, 35.2% of full load
     - at most 17.47 mW, and within 40% of full load
     - 16.69 mW, 36.6% of full load
     - yes
   * - Static drop at full load
     - slice 0.288%, top 1.088% (worst rail)
     - slice 0.5%, top 1.9%
     - slice 0.288%, top 1.043% (worst rail)
     - yes
   * - Drop of both levels at 1.25 times full load
     - 1.57% on ``VDD``, 1.72% on ``VSS``
     - at most 3% per rail
     - 1.66% on ``VDD``, 1.64% on ``VSS``
     - yes
   * - Mutants, slice and top draws
     - 26 and 27 of 30, 16 and 18 of 20
     - 26 of 30 and 14 of 20
     - 26 and 27 of 30, 16 and 18 of 20
     - yes
   * - Inline latency
     - 16 cycles
     - at most 16
     - 16 cycles
     - yes
   * - Cells after synthesis, slice and top
     - 47,216 and 27,254
     - about 25,000 and 12,000 planned, within the size check
     - 47,216 and 27,528
     - yes

The slice's layout is that of release 1.1, so its outline, utilization, scan chains and SLVT share are unchanged. Power and drop are estimates, because they rest on the kit's typical-only SRAM views and on the macro powers of the specification. Runs 58 and 59 are the sign-offs, run 60 the throughput check within the same ``make signoff``, run 61 the survey, and ``make reports`` on the same layouts gave the insertion, the clock power and the drop of both levels.

``make handoff`` wrote and cross-checked the hand-off views of these layouts. The release runs of the sign-off (``--release``) and DRC at further window seeds were not run for release 1.2.

Open items
----------

- Three of 200 further seeds read below 31.68 bytes a cycle over 12,000 cycles, in dips of a few hundred cycles when a cluster of due reads meets the completion port, which the workload keeps 94% busy. Over 40,000 cycles those seeds pass.
- The read preference has no cap, so the other slices' reads wait while the slice that holds up dispatch keeps its request queue at the top full.
- Idle standard-cell power rose by 0.67 mW, mostly in the top's clock network, whose tree holds 1,142 buffers against 788. The cause was not analysed.
- The open items of release 1.1 below stand, apart from its missed throughput.

Release 1.1 of the transmit data engine
=======================================

Release 1.1 recovers power and insertion delay in the clock trees and in the hold buffering of release 1.0, with the same RTL and testbench. It is tagged ``v1.1``. Both levels' layouts and sign-offs come from one ``make signoff`` run from an empty build folder at commit d0324f3 (runs 37 and 38), which also ran every own check.

What changed
------------

- The clock tree of each level is built on the clock ports' own nets and ends at the clock gates, which drive their flops directly. Release 1.0 put a leaf buffer, mostly a BUFx12, behind almost every gate.
- The tree's buffers and the gates are LVT cells. The gates are sized by their output edge, and a gate that is still too slow at ICGx5 gets a small tree of its own, which the tree above balances.
- Synthesis puts up to 32 flops of one enable behind a gate, in place of twelve, so the slice's tree drives 1,127 gates in place of 1,767 and the top's 480 in place of 1,161.
- Scan chains keep the flops of each gate together, so that shift paths mostly run between flops that share a clock edge.
- The slice's outline was derived again from its cell area, and the top was rebuilt around it. The slice's M5 supply straps stand every 2.7 um.
- The top's inputs, the scan inputs of its own chains among them, are repaired for hold against an earlier minimum delay than the constraints give, in the flow only, because flat timing counts them from an earlier register.

The RTL, the testbench, the constraints and the port budgets are those of release 1.0.

Targets
-------

Every figure is measured as release 1.0 measured it: the same workload over the bench's steady window from ``power_from_ns`` to ``power_to_ns``, the same sign-offs, own checks and ``make reports``, on the final layouts of each release.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.0
     - Release 1.1 target
     - Release 1.1
     - Met
   * - Full-load standard-cell power by the sign-offs (top and four slices)
     - 54.59 mW
     - at most 50.2 mW
     - 45.54 mW
     - yes
   * - Clock network dynamic power at full load (``make reports-power``)
     - 28.84 mW
     - at most 24.5 mW
     - 20.34 mW
     - yes
   * - Idle standard-cell power
     - 5.71 mW
     - at most 5.14 mW, and within 15% of full load
     - 4.37 mW, 9.6% of full load
     - yes
   * - One slice at a quarter rate, standard cells
     - 19.41 mW
     - at most 17.47 mW, and within 40% of full load
     - 16.03 mW, 35.2% of full load
     - yes
   * - ``core_clk`` insertion at SS, late mean without derates
     - slice 407.1 ps, top's registers 748.4 ps
     - slice at most 300 ps, top's registers at most 600 ps
     - slice 272.5 ps, top's registers 571.5 ps
     - yes
   * - Flat setup at SS, both modes
     - +8.71 ps
     - no less
     - +33.31 ps
     - yes
   * - Flat hold at FF, both modes
     - +7.58 ps
     - no less
     - +12.44 ps
     - yes
   * - Slice outline and utilization
     - 266.22 x 133.11 um, 35,437 um2, 54.0%
     - derived from the new cell area, within 35,500 um2 and 53.5% to 55%
     - 264.60 x 132.30 um, 35,007 um2, 53.7%
     - yes
   * - Top outline
     - 553.07 x 336.69 um, 186,212 um2
     - rebuilt around the slice, within 186,500 um2
     - 549.07 x 334.53 um, 183,681 um2
     - yes
   * - Setup at SS, hold at FF, each level
     - slice +39.5 and +12.7 ps, top +16.7 and +10.7 ps
     - no negative slack
     - slice +45.3 and +12.1 ps, top +8.3 ps and +11.8 ps
     - yes
   * - SLVT cells, clock cells counted
     - 0%
     - at most 28%
     - 0% (LVT 8.1% slice, 16.2% top)
     - yes
   * - Flops behind a clock gate of their level
     - slice 96.6%, top 98.3%
     - at least 92%
     - slice 96.6%, top 98.4%
     - yes
   * - Static drop at full load
     - slice 0.288%, top 1.036% (worst rail)
     - slice 0.5%, top 1.9%
     - slice 0.288%, top 1.088% (worst rail)
     - yes
   * - Drop of both levels at 1.25 times full load
     - 1.53% on ``VDD``, 1.66% on ``VSS``
     - at most 3% per rail
     - 1.57% on ``VDD``, 1.72% on ``VSS``
     - yes
   * - Scan chains
     - 176, longest 471
     - at most 500 flops, one domain each
     - 176, longest 471, every chain shifts
     - yes
   * - Egress throughput
     - 32.0 bytes a cycle
     - at least 31.68
     - 32.0 on the bench's seed 1; ``make check-throughput`` finds 44 of 64 runs over 12,000 cycles and 15 of 16 over 40,000 below 31.68 (least 26.13)
     - no
   * - Inline latency
     - 16 cycles
     - at most 16
     - 16
     - yes
   * - Channel between the slices
     - 11.12 um
     - at most 12 um
     - 11.02 um
     - yes

Power and drop are estimates, because they rest on the kit's typical-only SRAM views and on the macro powers of the specification.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - 37
     - ``signoff run signoff/tde_slice.toml --record``, within ``make signoff`` from an empty build folder at commit d0324f3
     - SIGNOFF PASS, 28 checks passed
   * - 38
     - ``signoff run signoff/tde_top.toml --record``, within the same ``make signoff``
     - SIGNOFF PASS, 29 checks passed
   * - 42
     - ``signoff run signoff/tde_top.toml --release`` at tag ``v1.1``, on the same build
     - SIGNOFF PASS, 30 checks passed, the run record among them
   * - 43
     - ``signoff run signoff/tde_slice.toml --release`` at tag ``v1.1``, on the same build
     - SIGNOFF PASS, 29 checks passed, the run record among them

The project's own checks ran in the same ``make signoff`` and passed: flat timing, scan shift through all 176 chains, the four-state run, the targets of gating, threshold voltages, utilization and channels, power at idle and with one slice active, and the drop of both levels at 1.25 times full load. The slice's DEF is byte for byte that of the earlier 1.1 sign-off (run 29). The top differs from that of run 31 in the hold buffers of the scan inputs of its own chains.

DRC ran on both levels at three more window seeds (``--only drc --seed 1``, ``2`` and ``3``), each draw on 76 of the slice's 378 windows and on 374 of the top's 1,870, with no violation. With the default seed, the deck has checked 187 distinct windows of the slice and 739 of the top, counted by their content with ``tests/drc_windows.py``.

Open items
----------

- The top's hold buffers on input paths rose from 2,975 to 5,329, because those inputs are repaired against a 30 ps earlier minimum. The top's other hold buffers fell from 3,626 to 611, and the slice's from 6,011 to 3,301.
- The top's setup at SS is +8.3 ps by its sign-off, thinner than release 1.0's +16.7 ps.
- The floorplan sizes the top's core from the slice in whole microns, so the east and north slices stand 2.59 and 3.51 um from the core's edge instead of 4.05 um.
- Surviving mutants: four of 30 and four of 20 on the slice's draw, three of 30 and two of 20 on the top's, as in release 1.0.
- The bench's unknown-value checks of reads, egress and the ring cannot fire in a two-state simulator. The four-state run covers the control outputs only.
- The SRAMs are the kit's abstracts, with no layout and typical-only timing. You must replace them with memories of the same footprint, pins and timing.

Release 1.0 of the transmit data engine
=======================================

Release 1.0 is the transmit data engine of one 200G RDMA NIC port in ASAP7 at 1.0 GHz: four hardened slices (``tde_slice``) around a spine (``tde_top``), with 26 SRAM macros, signed off at both levels. It is tagged ``v1.0``. The layouts come from one ``make signoff`` run from an empty build folder at commit 3cd587c (runs 19 and 20), and the release runs of the sign-off (runs 21 and 22) judged the same layouts at commit 68783e6, whose only changes since 3cd587c are a rounding tolerance in the timing report, the run record and the pictures.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - 19
     - ``signoff run signoff/tde_slice.toml --record``, within ``make signoff``
     - SIGNOFF PASS, 28 checks passed
   * - 20
     - ``signoff run signoff/tde_top.toml --record``, within ``make signoff``
     - SIGNOFF PASS, 29 checks passed
   * - 21
     - ``signoff run signoff/tde_slice.toml --release``
     - SIGNOFF PASS, 29 checks passed, the run record among them
   * - 22
     - ``signoff run signoff/tde_top.toml --release``
     - SIGNOFF PASS, 30 checks passed, the run record among them

The project's own checks ran in the same ``make signoff`` and passed: flat timing, scan shift through all 176 chains, the four-state run, the targets of gating, threshold voltages, utilization, channels and SRAM enables, power at idle and with one slice active, and the drop of both levels at 1.25 times full load.

Targets
-------

The README's table gives every target with its limit, its figure and the run behind it. The main figures are these:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0
   * - Setup at SS, hold at FF
     - no negative slack
     - slice +39.5 ps and +12.7 ps, top +16.7 ps and +10.7 ps; flat +8.71 ps and +7.58 ps
   * - Slice outline and utilization
     - 35,500 um2, 54%
     - 266.22 x 133.11 um, 35,437 um2, 54.0%
   * - Top outline
     - 186,500 um2
     - 553.07 x 336.69 um, 186,212 um2
   * - Static drop at full load
     - slice 0.5%, top 1.9%
     - slice 0.288%, top 1.036% (worst rail)
   * - Drop of both levels at 1.25 times full load
     - 3% per rail
     - 1.53% on ``VDD``, 1.66% on ``VSS``
   * - Idle standard-cell power
     - 15% of full load
     - 10.5% (5.71 of 54.59 mW)
   * - One slice at a quarter rate
     - 40% of full load
     - 35.6% (19.41 of 54.59 mW)
   * - Egress throughput
     - 31.68 bytes a cycle
     - 32.0 on the bench's seed 1; the same RTL misses it on most seeds (``make check-throughput``)
   * - Inline latency
     - 16 cycles
     - 16

Power, drop and every timing figure through an SRAM are estimates, because they rest on the kit's typical-only SRAM views and on the macro powers of the specification.

Contents
--------

The repository holds the RTL and its testbench, the constraints by mode, the synthesis, floorplan, scan, power grid, placement, clock tree and routing scripts, the sign-off configuration of both levels, the specification, the interface, the integration notes and the design review. ``make handoff`` builds the hand-off views from the final databases into ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - GDS
     - ``tde_slice.gds``, and ``tde_top.gds`` with its four slices merged
   * - LEF
     - ``tde_slice.lef``, ``tde_top.lef``
   * - Liberty
     - slow, typical and fast views of each level, each written in a session of its own
   * - Verilog
     - each level's final netlist, with and without physical cells
   * - SPEF
     - one for each level, since the kit's extraction rules hold one corner
   * - SDC
     - each level's functional and shift constraints, and the top's flat constraints

``make reports`` writes the timing, clock, power and drop reports for idle, one slice and full load, and runs/excerpts holds their summaries. The integration notes describe each view and how to place the engine.

Open items
----------

- The top's setup margin at SS is +16.7 ps by the sign-off and +8.71 ps by flat timing, on the completion-data inputs, where the input budget and the hold buffers meet. Inline latency sits at its 16-cycle limit.
- Surviving mutants: three of 30 and two of 20 on the top's draw, four and four on the slice's, each with its reason in the run record.
- The bench's unknown-value checks of reads, egress and the ring cannot fire in a two-state simulator. The four-state run covers the control outputs only.
- DRC ran on the windows that the sign-off drew at its default seed, 381 of the top's 1,904 and 76 of the slice's 378.
- The SRAMs are the kit's abstracts, with no layout and typical-only timing. You must replace them with memories of the same footprint, pins and timing.
