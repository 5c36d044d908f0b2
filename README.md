# Transmit data engine

The transmit data engine assembles the egress packets of one 200G RDMA NIC port from the inline bytes of its work requests and from payload that it reads from host memory. It is built in ASAP7 at 1.0 GHz as four hardened slices (`tde_slice`) of 32 send queues each, placed around a spine that holds the shared logic (`tde_top`), with 26 SRAM macros.

**Release 1.2 is signed off at both levels.** `make signoff` from an empty build folder at commit 006c6eb rebuilt both levels from synthesis, gave SIGNOFF PASS for the slice and the top (runs 58 and 59), and every own check passed in the same run, `check-throughput` among them (run 60). Release 1.2 meets the egress throughput target that release 1.1 missed on most seeds of the sustained workload: the slice that holds up the single work stream is now served first at egress and at the read port, and host reads are paced at the completion port's rate. Over 200 further seeds, three 12,000-cycle windows still read just below 31.68 bytes a cycle, while the same seeds pass over 40,000 cycles (see Open items). The slice's logic and every layout script are those of release 1.1, whose clock trees end at the clock gates, use LVT cells and put up to 32 flops behind a gate. The release notes, with release 1.1 against 1.2 for every target, are in doc/release.rst.

![Routed slice](doc/images/tde_slice.png)

The routed slice, 264.60 x 132.30 um, with its signal wires: the four staging SRAMs stand in a row at the north-east, the inline and gather SRAMs at the west, and every port on the south edge. The top's picture is doc/images/tde_top.png. Both are drawn by `make pictures` from the routed DEFs.

## Targets

Every figure comes from these runs (runs/README.rst has the records, and runs/excerpts the report lines):

- **slice sign-off**: run 58, `signoff run signoff/tde_slice.toml --record` within `make signoff` from an empty build folder at commit 006c6eb (SIGNOFF PASS);
- **top sign-off**: run 59, `signoff run signoff/tde_top.toml --record` within the same `make signoff` (SIGNOFF PASS);
- **checks**: the project's own checks (`check-power-runs`, `check-flat-timing`, `check-scan`, `check-x`, `check-targets`, `check-throughput`, then `check-power-judge` and `check-ir`) within the same `make signoff`;
- **reports**: `make reports` on the same layouts, whose summaries are in runs/excerpts/reports.txt;
- **throughput**: run 60, `make check-throughput` within the same `make signoff` (runs/excerpts/throughput.txt), and run 61, `make throughput-survey` at the same commit (runs/excerpts/throughput_survey.txt).

Figures that rest on the SRAMs' typical-only timing views and on the macro powers of the specification are estimates. Full load is the sustained workload's steady window of 12,000 cycles at line rate, at both levels and in the power check.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, setup | 1.0 GHz, 30 ps uncertainty, 5% OCV | slice +45.3 ps, top +27.5 ps (estimates) | slice sign-off, top sign-off |
| Hold, every corner | 8 ps uncertainty | slice +12.1 ps, top +13.2 ps, at FF (estimates) | slice sign-off, top sign-off |
| Scan shift mode | 100 MHz on both clocks | setup slice +7.61 ns, top +7.34 ns; hold as in functional mode | slice sign-off, top sign-off |
| Flat timing across both levels | no negative slack, both modes, SS and FF; release 1.1 aims at no less than 1.0's +8.71 ps and +7.58 ps | func setup +32.19 ps at SS, hold +13.60 ps at FF; shift +7,330 ps and +13.60 ps | checks |
| `core_clk` insertion at SS, late mean without derates | release 1.1: slice at most 300 ps, top's registers at most 600 ps | slice 272.5 ps, top's registers 529.9 ps | reports |
| Clock network power at full load | release 1.1: at most 24.5 mW | 21.15 mW (20.34 in 1.1) | checks |
| Full scan, chains | at most 500 flops, one domain each | 36 chains a slice, 176 in all, longest 471, every chain shifts | checks |
| Slice utilization | 54% (53.5% to 55%) | 53.7% (35,007 um2 die against the 35,500 um2 goal) | slice sign-off |
| Top outline | four slices, 60 um spine, channel at most 12 um | 549.07 x 334.53 um, 183,681 um2 against the 186,500 um2 goal | top sign-off |
| Channel between slices | at most 12 um | 11.02 um | checks |
| SLVT cells | at most 28% | 0% (LVT 8.1% slice, 16.9% top) | checks |
| Flops behind a clock gate of their level | at least 92% | slice 96.6%, top 98.2% | checks |
| Static IR drop at full-load power | slice 0.5%, top 1.9% | slice 0.288% (VDD and VSS), top 1.043% on VDD and 1.022% on VSS (estimates) | slice sign-off, top sign-off |
| Static IR drop at 1.25 x full load, both levels added | at most 3% per rail | VDD 1.66%, VSS 1.64% from the sign-off runs; 1.85% and 1.68% by `make reports-ir` with each slice at its own activity (estimates) | checks |
| Full-load standard-cell power, top and four slices | release 1.1: at most 50.2 mW | 45.63 mW (45.54 in 1.1) | slice sign-off, top sign-off |
| Idle standard-cell power, clock tree included | at most 15% of full load, no SRAM enable; release 1.1: at most 5.14 mW | 11.1% (5.05 of 45.63 mW); no SRAM enable in the window | checks |
| One slice at a quarter rate | at most 40% of full load, no macro of an idle slice enabled; release 1.1: at most 17.47 mW | 36.6% (16.69 of 45.63 mW); no macro of an idle slice enabled | checks |
| Egress throughput, host latency 500 to 1,000 cycles | at least 31.68 bytes a cycle | 0 of 64 runs over 12,000 cycles and 0 of 16 over 40,000 below, least 31.717, means 31.968 and 31.991; the sign-off's run (seed 1) reads 31.997. Seeds 65 to 264: 3 of 200 windows of 12,000 cycles below (least 31.355), and those seeds read 31.81 to 31.88 over 40,000 cycles | throughput |
| Inline-only packet, WR accepted to first egress beat | at most 16 cycles | 16, at every size from 1 to 256 bytes, slice running or stopped | top sign-off (bench) |
| Size | about 112,000 placed cells in the plan | 47,216 cells a slice and 27,528 at the top after synthesis; 56,462 and 42,731 placed without fill and taps; both size checks pass | slice sign-off, top sign-off |
| RTL coverage | 90% of lines and branches | top 99.6% of lines, 99.2% of branches; slice 99.6% and 99.4% | top sign-off, slice sign-off |
| Mutants | 85% of 30, 70% of 20 in control logic | top draw 27 of 30 and 18 of 20; slice draw 26 of 30 and 16 of 20 | top sign-off, slice sign-off |

The full load of the power targets is the sign-off's standard-cell power of the workload's steady window: the top's 17.10 mW plus four times the slice's 7.13 mW, 45.63 mW. The power budgets marked release 1.1 are that release's own aims, which release 1.2 keeps.

## RTL freeze

The RTL is frozen at commit 97e59b5. One change followed, with its reason in its commit: commit d341d9a makes the assertions wait for four reset cycles in a row, because the top's sign-off (run 9) failed gatesim from the seed2 start. It touches assertions only. Release 1.1 changes no RTL. Release 1.2 changes the top's dispatch, read arbiter and egress arbiter for the throughput target (commits a14af63 and 08bb904), and one comment of the slice's egress FIFO (006c6eb). Release 1.1's synthesis puts up to 32 flops of one enable behind a clock gate in place of twelve, so the netlists differ from those of the freeze in their clock gates alone, and the placed slice is proved equal to the RTL by `make equivalence-slice`. The routed design uses these outlines:

| Level | Die (um) | Area (um2) | Utilization |
|---|---|---|---|
| `tde_slice` | 264.60 x 132.30 | 35,007 | 53.7% by the sign-off (cells with taps 10,681 um2 and macros 7,535 um2 over a 262.44 x 130.14 um core) |
| `tde_top` | 549.07 x 334.53 | 183,681 | 82.3% by the sign-off, each slice counted as a macro |

## Open items

- **Short dips of the sustained workload.** `make throughput-survey` (run 61) runs seeds 65 to 264 over 12,000 cycles, and three of the 200 windows read below 31.68 bytes a cycle (31.355, 31.579 and 31.597 at seeds 104, 119 and 171). Over 40,000 cycles the same seeds read 31.806 to 31.879. In these dips a cluster of due reads meets the completion port, which the workload keeps 94% busy, and no WR completes for a few hundred cycles. `check-throughput` keeps its 80 runs, which all pass.
- While one slice holds up dispatch, the read arbiter serves its requests first without a cap, so the other slices' reads wait as long as that slice keeps its two-entry request queue at the top full. The interface leaves read order free, and the wait ends once that slice frees a WR slot or inline rows. A cap of three in a row, as at egress, left 2 of the check's 80 runs below 31.68.
- Idle standard-cell power rose from 4.38 mW in release 1.1 to 5.05 mW (11.1% of full load, within release 1.1's own aim of 5.14 mW), mostly in the top's clock network at idle (2.45 mW against 1.88 mW). The top's tree now holds 1,142 clock buffers against 788 (`make reports-tree`), with a lower insertion of 529.9 ps against 571.5 ps. Why the tree builder chose more buffers on this top was not analysed.
- DRC ran at three more window seeds besides the default at each level, with no violation. The four draws checked 187 distinct windows of the slice's 378 and 739 of the top's 1,870 (`tests/drc_windows.py`), so most of each die was never checked by the deck.
- The top's hold buffers on input paths rose from 2,975 to 5,329, because those inputs are repaired against a 30 ps earlier minimum. Its other hold buffers fell from 3,626 to 611, and the slice's from 6,011 to 3,301.
- The slice's sign-off judges power and drop at the activity of `u_slice0`, the instance that its design file names. `make reports-ir` gives each slice's drop at its own activity.
- Surviving mutants: four of 30 and four of 20 on the slice's draw, three of 30 and two of 20 on the top's (runs 58 and 59), the same ones as in release 1.1, each with the reason that no port shows it in runs/README.rst. The project's slice clock watch in `make check-bench-faults` fails those that only keep a slice clock running, but the sign-off's bench may not reach inside the design, so it cannot count them.
- The bench's unknown-value checks of reads, egress and the ring (`unknown_read`, `unknown_egress`, `unknown_ring`) cannot fire in the two-state simulator. The four-state run of `check-x` covers the control outputs but carries no read or ring traffic.
- The egress gap rule of the interface counts 26 cycles of lag and six beats of surplus from the staging write buffer. Both come from the specification and from simulation, and neither was tried at a tighter value.
- The floorplan sizes the top's core from the slice's width and height in whole microns (264 x 132 um), so the east and north slices stand 2.59 and 3.51 um from the core's edge, not the 4.05 um that the settings give, and the die is 1.19 um narrower and 0.54 um lower. The margins hold only rows and straps, and every check passes, so release 1.1 keeps this outline.
- Two comments in the layout scripts are out of date, and were left so because the files are inputs of every stage: the power grid script says that the core straps cross a macro every 5.4 um (the slice's now stand every 2.7 um), and the slice settings give the cell growth from floorplan to routing as 10%, where the routed slice measures 11.4%.
- Every timing figure through an SRAM, and every power and IR figure, rests on the kit's typical-only SRAM views and on the specification's macro powers, so these figures are estimates.

## Build and test

The tools that run each step, and their versions, are listed in tools/README.rst. The sign-off command `signoff` is a required tool, along with OpenROAD, Verilator and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The test command: the testbench and coverage under the sign-off, mutants on the top beside the other steps, the slice's design file, the slice through placement with its floorplan checks, equivalence of the placed slice with its RTL, and the early constraint checks of both levels |
| `make place-slice`, `make place-top` | Synthesis and layout of a level through detailed placement |
| `make route-slice`, `make route-top` | The same through routing, with the GDS; `make views-slice` writes the slice's LEF and its Liberty for each corner |
| `make signoff` | Rebuilds every level to GDS, runs the whole sign-off on the slice and then the top with their run records, the project's own checks and the power traces beside the slice's sign-off, and the power judgement and the IR check last |
| `make check-scan check-x check-targets check-flat-timing check-power check-ir` | The project's own checks of the targets that the sign-off does not measure |
| `make check-throughput` | The sustained workload at seeds 1 to 64 over 12,000 cycles and 1 to 16 over 40,000; every run must reach 31.68 bytes a cycle. `make signoff` runs it with the other own checks |
| `make throughput-survey` | A report of seeds 65 to 264 over 12,000 cycles, with each seed below 31.68 bytes a cycle run again over 40,000 cycles; it does not stop make |
| `make check-faults`, `make check-bench-faults` | Each own check on its bad input, and each of the bench's planted faults in its run, with the slice clock watch |
| `make handoff` | The hand-off views of both levels from the final databases: GDS, LEF, Liberty for each corner, netlists, SPEF and constraints, checked against each other |
| `make reports` | Timing of each mode, level and corner and flat, clock insertion and skew, the clock trees by level with the hold buffers by the pins that they feed, and power and static drop at idle, one slice and full load |
| `python3 tests/drc_windows.py RUN...` | Counts the distinct windows that several DRC runs of the sign-off checked, each RUN being a run's `--out` folder |

A stage runs again only when the content of one of its inputs changes. Build results go to build/, which you can link to a folder outside the checkout.

The specification, the interface, the integration notes, the design review and the release notes are in doc/. The runs that decided something are recorded in runs/, with excerpts of the sign-off reports in runs/excerpts.
