# Transmit data engine

The transmit data engine assembles the egress packets of one 200G RDMA NIC port from the inline bytes of its work requests and from payload that it reads from host memory. It is built in ASAP7 at 1.0 GHz as four hardened slices (`tde_slice`) of 32 send queues each, placed around a spine that holds the shared logic (`tde_top`), with 26 SRAM macros.

**Both levels pass their whole sign-off (SIGNOFF PASS)**: the slice in run 13 and the top in run 15, on the layouts of commit eb3299b, with their outline goals. One target that the sign-off does not measure is missed: with one slice active at a quarter of line rate, the engine's standard cells draw 47.0% of the sign-off's full-load power, against a limit of 40%. The project's power check, and so `make signoff`, fails on it. The open items below give the cause.

![Routed slice](doc/images/tde_slice.png)

The routed slice, 266.22 x 133.11 um, with its signal wires: the four staging SRAMs stand in a row at the north-east, the inline and gather SRAMs at the west, and every port on the south edge. The top's picture is doc/images/tde_top.png. Both are drawn by `make pictures` from the routed DEFs.

## Targets

Figures come from these runs, named in the last column (runs/README.rst has the records):

- **slice sign-off**: run 13, the whole `signoff run signoff/tde_slice.toml --record` at commit 6e67f6e, on the slice layout that commit eb3299b keeps byte for byte (SIGNOFF PASS), and run 16, the function checks (bench, coverage, gatesim, mutants) of the bench of commit cbf0fcc on the same RTL;
- **top sign-off**: run 15, the whole `signoff run signoff/tde_top.toml --record` at commit eb3299b (SIGNOFF PASS);
- **checks**: the project's own scripts on the same layouts (`make check-scan check-x check-targets check-flat-timing check-power check-ir`);
- **reports**: `make reports` on the same layouts, whose summaries are in runs/excerpts/reports.txt.

Figures that rest on the SRAMs' typical-only timing views and on the macro powers of the specification are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, setup | 1.0 GHz, 30 ps uncertainty, 5% OCV | slice +49.4 ps, top +24.6 ps (estimates) | slice sign-off, top sign-off |
| Hold, every corner | 8 ps uncertainty | slice +11.9 ps, top +3.0 ps, at FF (estimates) | slice sign-off, top sign-off |
| Scan shift mode | 100 MHz on both clocks | setup slice +7.52 ns, top +7.30 ns; hold as in functional mode | slice sign-off, top sign-off |
| Flat timing across both levels | no negative slack, both modes, SS and FF | func setup +32.2 ps at SS, hold +5.66 ps at FF; shift +7,257 ps and +5.66 ps | checks |
| Full scan, chains | at most 500 flops, one domain each | 36 chains a slice, 176 in all, longest 471, every chain shifts | checks |
| Slice utilization | 54% | 53.9% (35,437 um2 die against the 35,500 um2 goal) | slice sign-off |
| Top outline | four slices, 60 um spine, channel at most 12 um | 553.07 x 336.69 um, 186,212 um2 against the 186,500 um2 goal | top sign-off |
| Channel between slices | at most 12 um | 11.12 um | checks |
| SLVT cells | at most 28% | 0% (LVT 4.3% slice, 15.1% top) | checks |
| Flops behind a clock gate of their level | at least 92% | slice 96.6%, top 98.3% | checks |
| Static IR drop at workload power | slice 0.5%, top 1.9% | slice 0.487% (VDD, at `u_slice0`'s activity), top 0.984% (VSS; VDD 0.874%) (estimates); the busiest slice, `u_slice1`, 0.567% by `make reports-ir` | slice sign-off, top sign-off, reports |
| Static IR drop at 1.25 x full load, both levels added | at most 3% per rail | VSS 1.79%, VDD 1.70% from the sign-off runs; VDD 1.81% with the busiest slice (estimates) | checks, reports |
| Idle standard-cell power, clock tree included | at most 15% of full load, no SRAM enable | 14.5% (6.10 of 42.05 mW); no SRAM enable in the window | checks |
| One slice at a quarter rate | at most 40% of full load, no macro of an idle slice enabled | **47.0% (19.78 of 42.05 mW), missed**; no macro of an idle slice enabled | checks |
| Egress throughput, host latency 500 to 1,000 cycles | at least 31.68 bytes a cycle | 32.0 | top sign-off (bench) |
| Inline-only packet, WR accepted to first egress beat | at most 16 cycles | 16, at every size from 1 to 256 bytes, slice running or stopped | top sign-off (bench) |
| Size | about 112,000 placed cells in the plan | 47,696 cells a slice and 27,872 at the top after synthesis (218,656 in all); 59,781 and 51,017 placed without fill and taps; both size checks pass | slice sign-off, top sign-off |
| RTL coverage | 90% of lines and branches | top 99.6% of lines, 99.2% of branches; slice 99.6% and 99.4% | top sign-off, slice sign-off (run 16) |
| Mutants | 85% of 30, 70% of 20 in control logic | top draw 27 of 30 and 18 of 20; slice draw 26 of 30 and 16 of 20 | top sign-off, slice sign-off (runs 13 and 16) |

The full load of the power targets is the sign-off's standard-cell power of the workload (the top's 15.50 mW plus four times the slice's 6.64 mW), which averages the whole run from reset to the final drain. The earlier figures (idle 10.0%, one slice 33.4%) rested on the bench's steady window instead, 58.6 mW.

## RTL freeze

The RTL is frozen at commit 97e59b5. One change followed, with its reason in its commit: commit d341d9a makes the assertions wait for four reset cycles in a row, because the top's sign-off (run 9) failed gatesim from the seed2 start. It touches assertions only, and both synthesized netlists are byte-identical to those of the freeze. The routed design uses these outlines:

| Level | Die (um) | Area (um2) | Utilization |
|---|---|---|---|
| `tde_slice` | 266.22 x 133.11 | 35,437 | 53.9% by the sign-off (cells with taps 11,007 um2 and macros 7,535 um2 over a 264.06 x 130.95 um core) |
| `tde_top` | 553.07 x 336.69 | 186,212 | 82.6% by the sign-off, each slice counted as a macro |

## Open items

- One slice at a quarter rate draws 47.0% of full load, against 40%. Clock networks carry more than half of it (10.4 of the 19.8 mW in that window), the top alone draws 9.99 mW, and the active slice draws 9.44 mW, more than the 6.64 mW that the whole workload run averages for a slice. Against a full load over the workload's steady window the share would be about 35%. The fix is either less clock power in the top's branches to idle slices or a full load over the steady window; the second needs the sign-off's power window set and both levels signed off again, since their drop rests on the same power.
- Idle power is 14.5% of full load, within 0.5 points of its 15% limit. The slice's sign-off judges the drop at `u_slice0`'s activity, 0.487% against its 0.5% share, but `make reports-ir` puts the busiest slice of the workload, `u_slice1` (52.2 mW), at 0.567% on VDD, and the active slice of the one-slice case at 0.584%, over the share. The engine's own target, 3% at 1.25 times full load with both levels added, holds at 1.81%. The slice's grid needs more margin, or the split between the levels another look.
- The bench found an interface deviation. A burst of one-bank completions at the start of a 4,096-byte packet left 7 gap cycles in the packet while completions for its slice arrived in only 44 of 135 cycles, and the interface allows gaps only when completions take more than half the cycles. The bench's staging case now stays within the rule. The RTL or the interface needs a decision.
- Surviving mutants: three of 30 and two of 20 on the top's draw, four and four on the slice's, each with the reason that no port shows it in runs/README.rst. Four of them (top 5, 22 and 108, slice 4) only keep a slice clock running. The project's slice clock watch in `make check-bench-faults` fails them, but the sign-off's bench may not reach inside the design, so it cannot count them.
- The bench's unknown-value checks of reads, egress and the ring (`unknown_read`, `unknown_egress`, `unknown_ring`) cannot fire in the two-state simulator. The four-state run of `check-x` covers the control outputs but carries no read or ring traffic.
- The top's hold at FF is +3.0 ps by the sign-off, on completion-data inputs, and inline latency sits exactly at its 16-cycle limit.
- DRC ran on the windows that the sign-off drew at its default seed (381 of the top's 1,904 and 76 of the slice's 378). Other seeds were not run.
- Every timing figure through an SRAM, and every power and IR figure, rests on the kit's typical-only SRAM views and on the specification's macro powers, so these figures are estimates.
- Release 1.0 is not made. Its `make signoff` from an empty build folder and the `--release` runs were not run, and `make signoff` fails on the power check above. Runs 13 and 15 were started by hand with the commands that `make signoff` uses, one after the other, and the own checks ran beside them on the same layouts.

## Build and test

The tools that run each step, and their versions, are listed in tools/README.rst. The sign-off command `signoff` is a required tool, along with OpenROAD, Verilator and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The test command: the testbench and coverage under the sign-off, mutants on the top beside the other steps, the slice's design file, the slice through placement with its floorplan checks, equivalence of the placed slice with its RTL, and the early constraint checks of both levels |
| `make place-slice`, `make place-top` | Synthesis and layout of a level through detailed placement |
| `make route-slice`, `make route-top` | The same through routing, with the GDS; `make views-slice` writes the slice's LEF and its Liberty for each corner |
| `make signoff` | Rebuilds every level to GDS, runs the whole sign-off on the slice and then the top with their run records, the project's own checks beside the slice's sign-off, and the IR check last |
| `make check-scan check-x check-targets check-flat-timing check-power check-ir` | The project's own checks of the targets that the sign-off does not measure |
| `make check-faults`, `make check-bench-faults` | Each own check on its bad input, and each of the bench's planted faults in its run, with the slice clock watch |
| `make handoff` | The hand-off views of both levels from the final databases: GDS, LEF, Liberty for each corner, netlists, SPEF and constraints, checked against each other |
| `make reports` | Timing of each mode, level and corner and flat, clock insertion and skew, and power and static drop at idle, one slice and full load |

A stage runs again only when the content of one of its inputs changes. Build results go to build/, which you can link to a folder outside the checkout.

The specification, the interface, the integration notes and the design review are in doc/. The runs that decided something are recorded in runs/, with excerpts of the sign-off reports in runs/excerpts.
