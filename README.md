# Transmit data engine

The transmit data engine assembles the egress packets of one 200G RDMA NIC port from the inline bytes of its work requests and from payload that it reads from host memory. It is built in ASAP7 at 1.0 GHz as four hardened slices (`tde_slice`) of 32 send queues each, placed around a spine that holds the shared logic (`tde_top`), with 26 SRAM macros. **The design is not signed off.** The slice's routed database passes most of the sign-off; the open items are listed below and in signoff/pending.

![Routed slice](doc/images/tde_slice.png)

The routed slice, 269.5 x 134.7 um: the four staging SRAMs stand in a row at the north-east, the inline and gather SRAMs at the north-west, and every port on the south edge. The top's picture is doc/images/tde_top.png. Both are drawn by `make pictures` from the routed DEFs.

## Targets

Figures come from three runs, named in the last column:

- **bench**: the testbench under `signoff run signoff/tde_top.toml --only lock,design,bench` on commit 8a3ad08;
- **slice sign-off**: the whole `signoff run signoff/tde_slice.toml` on the slice routed from the RTL of commit 5a530e2 (later commits changed the RTL, so the numbers are that layout's);
- **top timing**: the layout and timing groups of `signoff run signoff/tde_top.toml` (placement, macros, grid, routing, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions), all passing, on the top routed with the slice views of that slice;
- **checks**: the project's own scripts (`make check-scan check-x check-targets`) on the routed netlists of commit 2af3e29's flow.

Figures that rest on the SRAMs' typical-only timing views and on the macro powers of the specification are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, setup | 1.0 GHz, 30 ps uncertainty, 5% OCV | slice +55 ps, top +17.5 ps (estimates) | slice sign-off, top timing |
| Hold, every corner | 8 ps uncertainty | slice +3.8 ps, top +4.0 ps, both at FF (estimates) | slice sign-off, top timing |
| Ring clock | 200 MHz, 150 ps uncertainty | met in the slice | slice sign-off |
| Scan shift mode | 100 MHz on both clocks | slice setup +7.49 ns, hold +3.8 ps | slice sign-off |
| Full scan, chains | at most 500 flops, one domain each | 36 chains a slice, 176 in all, longest 471, every chain shifts | checks |
| Port budgets | completions 550 in, reads 500 out, work and egress 400, ring 2,000 ps | met at both levels | slice sign-off, top timing |
| Slice utilization | 54% | 52.5% | slice sign-off |
| Channels between slices | at most 12 um | 10.91 um | checks |
| SLVT cells | at most 28% | 0% (LVT 5.7% slice, 7.2% top) | checks |
| Static IR drop at 1.25 x full load, both levels | at most 3% per rail | slice 0.47% at workload power (its share 0.5%, estimate); top not measured | slice sign-off |
| Idle power, clock tree included | at most 15% of full load, no SRAM enable | no SRAM enable in the idle window; power not measured | checks |
| One slice at a quarter rate | at most 40% of full load, no macro of an idle slice enabled | no macro of an idle slice enabled; power not measured | checks |
| Flops behind a clock gate of their level | at least 92% | slice 96.7%, top 98.3% | checks |
| Egress throughput, host latency 500 to 1,000 cycles | at least 31.68 bytes a cycle | 32.0 | bench |
| Inline-only packet, WR accepted to first egress beat | at most 16 cycles | 16, at every size from 1 to 256 bytes, slice running or stopped | bench |
| Size | about 25,000 cells a slice, 112,000 in all | 47,524 a slice, 27,878 at the top (synthesis of commit 2af3e29) | slice sign-off |
| RTL coverage | 90% of lines and branches | 99.4% lines, 98.9% branches | slice sign-off |

## Open items

- Mutants: on the top's draw the bench catches 26 of 30 and 16 of 20 in control logic, which passes; on the slice's own draw, in its sign-off run before the last test changes, 24 of 30.
- Gate-level simulation from random and all-ones starts: RTL assertions of the top fire before the synchronized reset takes hold.
- Clock-domain crossings of the slice were listed after its sign-off run and have not been checked again; the top's are not listed yet.
- The top's function, power, IR, DRC and LVS checks, flat timing across the levels, idle and one-slice power, and IR drop with both levels added have not been run to completion.
- The slice is about twice the planned cell count (runs/README.rst gives the breakdown and why `QUEUES_PER_SLICE` stays at 32).

## Build and test

The tools that run each step, and their versions, are listed in tools/README.rst. The sign-off command `signoff` is a required tool, along with OpenROAD, Verilator and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The test command: the testbench and mutants under the sign-off, the slice through placement with its floorplan checks, equivalence of the placed slice with its RTL, and the early constraint checks of both levels |
| `make place-slice`, `make place-top` | Synthesis and layout of a level through detailed placement |
| `make route-slice`, `make route-top` | The same through routing, with the GDS |
| `make check-scan check-x check-targets check-faults` | The project's own checks, and their bad inputs |
| `make signoff` | Rebuilds every level to GDS and runs the whole sign-off on the slice, then the top |

A stage runs again only when the content of one of its inputs changes. Build results go to build/, which you can link to a folder outside the checkout.

The specification, the interface, the integration notes and the design review are in doc/. The runs that decided something are recorded in runs/.
