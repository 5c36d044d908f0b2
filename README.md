# Transmit data engine

The transmit data engine assembles the egress packets of one 200G RDMA NIC port from the inline bytes of its work requests and from payload that it reads from host memory. It is built in ASAP7 at 1.0 GHz, as four hardened slices of 32 send queues each around a shared spine, with about 112,000 cells and 26 SRAM macros. The design is not signed off yet.

*Layout picture: added from the first routed run.*

## Targets

| Target | Limit | Measured |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz, setup uncertainty 30 ps, hold 8 ps | not yet measured |
| Ring clock, asynchronous to the core | 200 MHz, setup uncertainty 150 ps | not yet measured |
| Modes | functional, and scan shift at 100 MHz on both clocks | not yet measured |
| Scan | full scan, chains of at most 500 flops | not yet measured |
| Completions in, read requests out | 550 ps in, 500 ps out | not yet measured |
| Work requests in, egress out | 400 ps each way | not yet measured |
| Configuration ring | 2.0 ns each way | not yet measured |
| Slice utilization | 54% | not yet measured |
| Channels between slices | at most 12 um | not yet measured |
| SLVT cells | at most 28% | not yet measured |
| Static IR drop per rail at 1.25 times full-load power | at most 3% | not yet measured |
| Idle standard-cell power, clock tree included | at most 15% of full load, no SRAM enable asserted | not yet measured |
| One slice at a quarter of line rate, three idle | at most 40% of full load, no macro of an idle slice enabled | not yet measured |
| Flops behind a clock gate | at least 92% | not yet measured |
| Egress throughput on the sustained workload, host latency up to 1,000 cycles | at least 31.68 bytes a cycle | not yet measured |
| Inline-only packet, WR accepted to first egress beat | at most 16 cycles | not yet measured |

## Build and test

The tools that run each step, and their versions, are listed in tools/README.rst. The sign-off command `signoff` is a required tool.

| Command | What it does |
|---|---|
| `make test` | Runs the testbench on the RTL |
| `make synth` | Synthesizes the slice and the top |
| `make place` | Runs the layout through global placement |
| `make signoff` | Rebuilds every level from a clean checkout to GDS and runs the sign-off |

The specification, the interface, the integration notes and the design review are in doc/.
