# Kamacite-IBUF

Kamacite-IBUF is the oversubscription ingress buffer of a carrier-access aggregation
switch. It takes 64 ports of 25GbE, buffers their packets in 64-byte cells and sends them
to the switch fabric on two 256-bit credit-based uplinks at 900 MHz, a 3.5 to 1
oversubscription. Eight hardened slices (`ibuf_slice`, 13 SRAM macros each) serve eight
ports each and schedule them by two-level deficit round-robin. The top (`ibuf_top`) in
the spine between the two rows of slices chooses among the slices with min and max token
buckets. It is built in ASAP7.

<img src="runs/top_floorplan.png" width="480" alt="Top floorplan with the eight slices and the bump array">

The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in
[doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the run records in [runs/](runs/).

## Status

The design is **not signed off**. Both levels are placed at 1.111 ns. The slice has also
been taken through scan stitching and its clock tree into global routing, which did not
converge (run slice-route-1). No detailed routing, GDS or full `signoff run` exists yet,
so timing in both modes, IR drop, DRC and LVS are open. The slice figures below come from the RTL of commit 7d30278 (runs slice-synth-2 and
slice-place-4), the top's from commit e243448 with placed slice views (run top-place-9); every
run is listed in [runs/index.rst](runs/index.rst). Timing figures are from placement parasitics with ideal
clocks, and rest on the typical-only SRAM and register file views, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns), SS 0.63 V 100 C | slice setup WNS -28.6 ps (slice-place-4), top +30.8 ps at placement (top-place-9), and about -105 ps with a global-route estimate before the token bucket change (top-place-8) | slice-place, top-place |
| Hold | 8 ps uncertainty | slice -12.3 ps and top +15.8 ps at the fast corner, before the clock tree | slice-place |
| Both modes closed | func and shift | open: no clock tree or routing | |
| Slice throughput | 1 word written and read per cycle | 1.0 and 1.0 | slice:saturation |
| Uplink throughput | 2 words per cycle | 2.0 | top:workload |
| Empty-queue latency | 14 cycles at most | 11 cycles | top:latency |
| Pass-through | exactly 2 cycles per slice | 2 | slice:saturation |
| Slice size | about 23,000 cells, 46,000 at most | 41,180 synthesized, 46,666 placed | slice-synth-2 |
| Top size | about 18,000 cells, 36,000 at most | 24,602 synthesized, 38,709 placed | top-place |
| Slice utilization | 54% | 56.6% placed, before the clock tree | slice-place |
| Channels between slices | 12 um at most | 11.0 um | top-place |
| SLVT share | 25% of cells at most | 7.6% in the placed slice, 11.1% in the placed top | slice-place |
| Static IR drop | 3% per rail at 1.25 times peak power | not run | |
| DRC and LVS | no class of error beyond a stock block's | not run | |

Open items:

- Detailed routing, GDS, the slice's final views and a whole `signoff run` at either
  level have not been run. The top has no clock tree yet.
- After the slice's clock tree, setup misses by 163 ps on the clock gates' enables,
  because the gates are clocked about 300 ps before their registers, and global routing
  overflows over the SRAM band, where the pass-through bus crosses four macro pairs
  (slice-route-1). Moving the pass-through pins and taking the M4 and M6 adjustment off
  cut the overflow from 52,089 to 3,196 edges in an experiment, not yet in the flow
  (slice-exp-A3).
- The slice's worst path is the feed-through from `rst_n` to `in_ready`, which the plan
  gates with the reset pin (-28.6 ps). A tighter reset budget at the slice is the next
  fix, once flat timing at the top confirms it.
- Hold at the slice's SRAM and register file inputs (-12.3 ps) waits for the clock tree,
  which is to let the macros' clock lead their registers.
- The top's global-route estimate missed by about 105 ps, on the core reset's fan-out
  into the uplink multiplexers and on the token buckets' one-cycle update. The buckets
  have been shortened since, and the reset fan-out is still open.
- The slice's eight scan chains are stitched, and the scan shift simulation passes
  through them after the clock tree. The top's flops are scan flops, but its chains are
  not stitched yet.
- The uplink arbiter's slice weights show only when two or more slices share the larger
  quantum (finding R18 in the review table).
- Gate-level simulation from random starts has not run. An RTL assertion in the slice's
  read-out (a take without an offer) can fire there before reset acts.
- The slice's cell count is 1.8 times the plan's estimate and the top's 1.4 times, so
  the block has 8 x 41,180 + 24,602 = 354,042 cells against about 202,000.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
`SIGNOFF PASS` is signed off. It also needs OpenROAD-flow-scripts with the ASAP7 platform,
Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog and Python 3.

## Testing

```
make test
```

runs the lock comparison, the design rules and testbenches of both levels under
`signoff`, the mutant draws and line and branch coverage of both levels (the slice at
100% and 99.0%, the top at 100% and 98.6%, against 90%), the model comparison, the four-state reset
check, the slice flow through global placement with the flow's own checks in both modes,
the floorplan check and `signoff run --early` at both levels. CI places no slice, so the
top's early run there reads its synthesized netlist without slice views, and paths into
the slices are judged only by `make flow-early-top` on the placed top. Each own check is also run
once on a bad input and must fail there. CI runs the same command.

## Building

| Command | Result |
|---|---|
| `make flow-place-slice` | the slice from synthesis to detailed placement |
| `make flow-views-slice` | the slice's abstract LEF and Liberty, one corner per session |
| `make flow-place-top` | the top with the slices as abstracts, to detailed placement |
| `make flow-timing-slice`, `make flow-timing-top` | placed timing at both corners |
