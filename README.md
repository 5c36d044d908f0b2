# Transmit data engine

The transmit data engine assembles the egress packets of one 200G RDMA NIC port from the inline bytes of its work requests and from payload that it reads from host memory. It is built in ASAP7 at 1.0 GHz as four hardened slices (`tde_slice`) of 32 send queues each, placed around a spine that holds the shared logic (`tde_top`), with 26 SRAM macros. **The design is not signed off.** The slice passes its whole sign-off (SIGNOFF PASS). The top's whole sign-off fails on two checks, listed in signoff/pending and below with their causes: the DRC of its M7 supply straps, which are too wide, and gate-level simulation from one random start, where a slice assertion's reset guard is too weak.

![Routed slice](doc/images/tde_slice.png)

The routed slice, 269.46 x 134.73 um, with its signal wires: the four staging SRAMs stand in a row at the north-east, the inline and gather SRAMs at the west, and every port on the south edge. The top's picture is doc/images/tde_top.png. Both are drawn by `make pictures` from the routed DEFs.

## Targets

Figures come from these runs, named in the last column (runs/README.rst has the records):

- **slice sign-off**: run 8, the whole `signoff run signoff/tde_slice.toml --record` on the slice of commit d264511, which later commits rebuild with the same GDS (SIGNOFF PASS);
- **top sign-off**: run 9, the whole `signoff run signoff/tde_top.toml --record` on the top of commit 7185100;
- **checks**: the project's own scripts, which `make signoff` runs after the sign-off, on the same layouts.

Figures that rest on the SRAMs' typical-only timing views and on the macro powers of the specification are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, setup | 1.0 GHz, 30 ps uncertainty, 5% OCV | slice +41.5 ps, top +14.9 ps (estimates) | slice sign-off, top sign-off |
| Hold, every corner | 8 ps uncertainty | slice +13.3 ps, top +12.5 ps, at FF (estimates) | slice sign-off, top sign-off |
| Scan shift mode | 100 MHz on both clocks | slice setup +7.50 ns, hold +13.3 ps | slice sign-off |
| Flat timing across both levels | no negative slack, both modes, SS and FF | func setup +13.2 ps at SS, hold +8.0 ps at FF; shift +7,297 ps and +8.0 ps | checks |
| Full scan, chains | at most 500 flops, one domain each | 36 chains a slice, 176 in all, longest 471, every chain shifts | checks |
| Slice utilization | 54% | 52.7% | slice sign-off |
| Channel between slices | at most 12 um | 10.91 um | checks |
| SLVT cells | at most 28% | 0% (LVT 4.2% slice, 11.6% top) | checks |
| Flops behind a clock gate of their level | at least 92% | slice 96.6%, top 98.3% | checks |
| Static IR drop at workload power | slice 0.5%, top 1.9% | slice 0.478% (VDD), top 1.04% (VSS; VDD 0.90%) (estimates) | slice sign-off, top sign-off |
| Static IR drop at 1.25 x full load, both levels added | at most 3% per rail | VSS 1.85% (1.25 x (0.440% + 1.036%)), VDD 1.73% (estimates) | checks |
| Idle standard-cell power, clock tree included | at most 15% of full load, no SRAM enable | 10.0% (5.84 of 58.59 mW); no SRAM enable in the window | checks |
| One slice at a quarter rate | at most 40% of full load, no macro of an idle slice enabled | 33.4% (19.57 mW); no macro of an idle slice enabled | checks |
| Egress throughput, host latency 500 to 1,000 cycles | at least 31.68 bytes a cycle | 32.0 | slice sign-off (bench) |
| Inline-only packet, WR accepted to first egress beat | at most 16 cycles | 16, at every size from 1 to 256 bytes, slice running or stopped | slice sign-off (bench) |
| Size | about 25,000 cells a slice, 112,000 in all | 47,696 a slice and 27,872 at the top after synthesis | slice sign-off, top sign-off |
| RTL coverage | 90% of lines and branches | 99.4% of lines, 99.0% of branches | slice sign-off |
| Mutants | 85% of 30, 70% of 20 in control logic | slice draw 26 of 30 and 16 of 20; top draw 26 of 30 and 16 of 20 | slice sign-off, top sign-off |

## RTL freeze

The RTL is frozen at commit 97e59b5, the last commit that changed rtl/. From here on, an RTL change needs a reason from a report, a review or a failing test, named in its commit. The routed design uses these outlines:

| Level | Die (um) | Area (um2) | Utilization |
|---|---|---|---|
| `tde_slice` | 269.46 x 134.73 | 36,304 | 52.7% (cells with taps 11,034 um2 and macros 7,535 um2 over a 267.30 x 132.57 um core) |
| `tde_top` | 559.60 x 339.12 | 189,772 | 83% by the flow's report, each slice counted as a macro |

## Open items

- DRC of the top: rule M7.W.2 (M7 at most 0.64 um wide) fails with 105 markers in the 381 windows that the sign-off drew. They lie on the top's M7 supply straps, which were widened to 1.088 um to lower the drop. The straps must go back to at most 0.64 um, with more of them, and the drop be measured again (signoff/pending).
- Gate-level simulation of the top's final netlist fails from the sign-off's seed2 start, in all 12 runs. The slice RTL's assertion "read credit beyond the initial grant" fires at 3 ns, during reset. Its `reset_seen` guard is set by a reset that, from a random start, can fall and rise again in the first three cycles, before the synchronized reset holds. The guard must wait for several consecutive reset cycles. That is an assertion-only RTL change after the freeze, with this report as its reason, and both levels' sign-off must then run again (signoff/pending).
- `check-bench-faults`: 61 of the 62 planted-fault runs are caught. The x check on control outputs (`+inject=unknown`) cannot fire in the two-state bench, and is a listed miss there. The four-state run of `check-x` checks every control output for unknowns after reset.
- Surviving mutants: four of 30 and four of 20 on each level's draw, listed in runs/excerpts. On the slice's draw they sit in the intake's holding term, the staging write buffer's candidate and ordering logic (`waits_for`, which needs five beats in the buffer to matter), the egress FIFO's `back_busy` and the prefetch's held-slot reset. On the top's draw they are `row_available`, `merge_busy`, a slice's `activity`, the slice clock control's ring counters, the WR table's `fetch_first` and a queue's refill term.
- Inline latency is exactly at its 16-cycle limit, with no spare cycle.
- The slice is about twice the planned cell count (runs/README.rst gives the breakdown and why `QUEUES_PER_SLICE` stays at 32). The sign-off's size check allows it.
- Every timing figure through an SRAM, and every power and IR figure, rests on the kit's typical-only SRAM views and on the specification's macro powers, so these figures are estimates.

## Build and test

The tools that run each step, and their versions, are listed in tools/README.rst. The sign-off command `signoff` is a required tool, along with OpenROAD, Verilator and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The test command: the testbench and coverage under the sign-off on both levels, mutants on the top, the slice through placement with its floorplan checks, equivalence of the placed slice with its RTL, and the early constraint checks of both levels |
| `make place-slice`, `make place-top` | Synthesis and layout of a level through detailed placement |
| `make route-slice`, `make route-top` | The same through routing, with the GDS; `make views-slice` writes the slice's LEF and its Liberty for each corner |
| `make signoff` | Rebuilds every level to GDS, runs the whole sign-off on the slice and then the top with their run records, then the project's own checks |
| `make check-scan check-x check-targets check-flat-timing check-power check-ir` | The project's own checks of the targets that the sign-off does not measure |
| `make check-faults`, `make check-bench-faults` | Each own check on its bad input, and each of the bench's planted faults in its run |

A stage runs again only when the content of one of its inputs changes. Build results go to build/, which you can link to a folder outside the checkout.

The specification, the interface, the integration notes and the design review are in doc/. The runs that decided something are recorded in runs/, with excerpts of the sign-off reports in runs/excerpts.
