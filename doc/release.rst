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
     - 32.0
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
