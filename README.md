# Transmit data engine

The transmit data engine assembles the egress packets of one 200G RDMA NIC port from the inline bytes of its work requests and from payload that it reads from host memory. It is built in ASAP7 at 1.0 GHz as four hardened slices (`tde_slice`) of 32 send queues each, placed around a spine that holds the shared logic (`tde_top`), with 26 SRAM macros.

**Both levels pass their whole sign-off (SIGNOFF PASS), and every target holds.** One `make signoff` from an empty build folder at commit 3cd587c rebuilt both levels from synthesis, signed off the slice (run 19) and the top (run 20) with their outline goals, and passed every check of the project's own. The release bars of the sign-off then passed on the same layouts (runs 21 and 22), and the release is tagged `v1.0`, with its notes in doc/release.rst.

![Routed slice](doc/images/tde_slice.png)

The routed slice, 266.22 x 133.11 um, with its signal wires: the four staging SRAMs stand in a row at the north-east, the inline and gather SRAMs at the west, and every port on the south edge. The top's picture is doc/images/tde_top.png. Both are drawn by `make pictures` from the routed DEFs.

## Targets

Every figure comes from that `make signoff` run (runs/README.rst has the records, and runs/excerpts the report lines):

- **slice sign-off**: run 19, `signoff run signoff/tde_slice.toml --record` (SIGNOFF PASS);
- **top sign-off**: run 20, `signoff run signoff/tde_top.toml --record` (SIGNOFF PASS);
- **checks**: the project's own checks in the same run (`check-power`, `check-flat-timing`, `check-scan`, `check-x`, `check-targets`, `check-ir`);
- **reports**: `make reports` on the same layouts, whose summaries are in runs/excerpts/reports.txt.

Figures that rest on the SRAMs' typical-only timing views and on the macro powers of the specification are estimates. Full load is the sustained workload's steady window of 12,000 cycles at line rate, at both levels and in the power check.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, setup | 1.0 GHz, 30 ps uncertainty, 5% OCV | slice +39.5 ps, top +16.7 ps (estimates) | slice sign-off, top sign-off |
| Hold, every corner | 8 ps uncertainty | slice +12.7 ps, top +10.7 ps, at FF (estimates) | slice sign-off, top sign-off |
| Scan shift mode | 100 MHz on both clocks | setup slice +7.51 ns, top +7.32 ns; hold as in functional mode | slice sign-off, top sign-off |
| Flat timing across both levels | no negative slack, both modes, SS and FF | func setup +8.71 ps at SS, hold +7.58 ps at FF; shift +7,295 ps and +7.58 ps | checks |
| Full scan, chains | at most 500 flops, one domain each | 36 chains a slice, 176 in all, longest 471, every chain shifts | checks |
| Slice utilization | 54% | 54.0% (35,437 um2 die against the 35,500 um2 goal) | slice sign-off |
| Top outline | four slices, 60 um spine, channel at most 12 um | 553.07 x 336.69 um, 186,212 um2 against the 186,500 um2 goal | top sign-off |
| Channel between slices | at most 12 um | 11.12 um | checks |
| SLVT cells | at most 28% | 0% (LVT 3.8% slice, 14.4% top) | checks |
| Flops behind a clock gate of their level | at least 92% | slice 96.6%, top 98.3% | checks |
| Static IR drop at full-load power | slice 0.5%, top 1.9% | slice 0.288% (VDD and VSS), top 0.939% on VDD and 1.036% on VSS (estimates) | slice sign-off, top sign-off |
| Static IR drop at 1.25 x full load, both levels added | at most 3% per rail | VDD 1.53%, VSS 1.66% from the sign-off runs; 1.70% and 1.72% by `make reports-ir` with each slice at its own activity (estimates) | checks |
| Idle standard-cell power, clock tree included | at most 15% of full load, no SRAM enable | 10.5% (5.71 of 54.59 mW); no SRAM enable in the window | checks |
| One slice at a quarter rate | at most 40% of full load, no macro of an idle slice enabled | 35.6% (19.41 of 54.59 mW); no macro of an idle slice enabled | checks |
| Egress throughput, host latency 500 to 1,000 cycles | at least 31.68 bytes a cycle | 32.0 | top sign-off (bench) |
| Inline-only packet, WR accepted to first egress beat | at most 16 cycles | 16, at every size from 1 to 256 bytes, slice running or stopped | top sign-off (bench) |
| Size | about 112,000 placed cells in the plan | 47,696 cells a slice and 27,872 at the top after synthesis (218,656 in all); 59,850 and 48,269 placed without fill and taps; both size checks pass | slice sign-off, top sign-off |
| RTL coverage | 90% of lines and branches | top 99.6% of lines, 99.2% of branches; slice 99.6% and 99.4% | top sign-off, slice sign-off |
| Mutants | 85% of 30, 70% of 20 in control logic | top draw 27 of 30 and 18 of 20; slice draw 26 of 30 and 16 of 20 | top sign-off, slice sign-off |

The full load of the power targets is the sign-off's standard-cell power of the workload's steady window: the top's 18.57 mW plus four times the slice's 9.00 mW, 54.59 mW.

## RTL freeze

The RTL is frozen at commit 97e59b5. One change followed, with its reason in its commit: commit d341d9a makes the assertions wait for four reset cycles in a row, because the top's sign-off (run 9) failed gatesim from the seed2 start. It touches assertions only, and both synthesized netlists are byte-identical to those of the freeze. The routed design uses these outlines:

| Level | Die (um) | Area (um2) | Utilization |
|---|---|---|---|
| `tde_slice` | 266.22 x 133.11 | 35,437 | 54.0% by the sign-off (cells with taps 11,019 um2 and macros 7,535 um2 over a 264.06 x 130.95 um core) |
| `tde_top` | 553.07 x 336.69 | 186,212 | 82.5% by the sign-off, each slice counted as a macro |

## Open items

- The top's setup at SS is +16.7 ps by the sign-off and +8.71 ps by flat timing, on the completion-data inputs, where the port budget and the hold buffers meet. Its hold at FF is +10.7 ps. Inline latency sits exactly at its 16-cycle limit.
- The slice's sign-off judges power and drop at the activity of `u_slice0`, the instance that its design file names. `make reports-ir` gives each slice's drop at its own activity: the busiest, `u_slice3`, drops 0.339% on both rails at full load, within the 0.5% share.
- Surviving mutants: three of 30 and two of 20 on the top's draw, four and four on the slice's, each with the reason that no port shows it in runs/README.rst. Four of them (top 5, 22 and 108, slice 4) only keep a slice clock running. The project's slice clock watch in `make check-bench-faults` fails them, but the sign-off's bench may not reach inside the design, so it cannot count them.
- The bench's unknown-value checks of reads, egress and the ring (`unknown_read`, `unknown_egress`, `unknown_ring`) cannot fire in the two-state simulator. The four-state run of `check-x` covers the control outputs but carries no read or ring traffic.
- The egress gap rule of the interface counts 26 cycles of lag and six beats of surplus from the staging write buffer. Both come from the specification and from simulation, and neither was tried at a tighter value.
- DRC ran on the windows that the sign-off drew at its default seed (381 of the top's 1,904 windows and 76 of the slice's 378). Other seeds were not run.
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
| `make check-faults`, `make check-bench-faults` | Each own check on its bad input, and each of the bench's planted faults in its run, with the slice clock watch |
| `make handoff` | The hand-off views of both levels from the final databases: GDS, LEF, Liberty for each corner, netlists, SPEF and constraints, checked against each other |
| `make reports` | Timing of each mode, level and corner and flat, clock insertion and skew, and power and static drop at idle, one slice and full load |

A stage runs again only when the content of one of its inputs changes. Build results go to build/, which you can link to a folder outside the checkout.

The specification, the interface, the integration notes, the design review and the release notes are in doc/. The runs that decided something are recorded in runs/, with excerpts of the sign-off reports in runs/excerpts.
