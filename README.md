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

The design is **not signed off**. The slice is routed to GDS and `signoff run` has run on
it whole, in both modes (`SIGNOFF FAIL`: 20 checks passed, seven open, and routing failed
on supply shorts that were listed in [signoff/pending](signoff/pending) only after the run). The
top is placed, stitched and has its clock tree, but is not routed, so it has no GDS and no
sign-off run yet. The RTL is frozen at commit ab3ebd5. The slice figures below come from
that RTL and the flow of the commit that adds this text (run slice-route-3), the top's from
the same RTL with slice views written from the slice's clock tree (run top-route-2). Every
run is listed in [runs/index.rst](runs/index.rst). Figures that involve the SRAMs or
register files rest on their typical-only views, so they are estimates.

<img src="runs/slice_routed.png" width="360" alt="Routed slice">

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slice | 900 MHz (1.111 ns), SS 0.63 V 100 C | func setup -86 ps at `in_ready` and -49 ps inside (150 endpoints), after routing and extraction | slice sign-off |
| Hold, slice | 8 ps uncertainty | -11 ps (FF) and -10 ps (SS), 5 to 11 endpoints, in both modes | slice sign-off |
| Clock and hold, top | as above | -366 ps setup and -172 ps hold after the clock tree, not routed | top-route-2 |
| Slice throughput | 1 word written and read per cycle | 1.0 and 1.0 | slice:saturation |
| Uplink throughput | 2 words per cycle | 2.0 | top:workload |
| Empty-queue latency | 14 cycles at most | 11 cycles | top:latency |
| Pass-through | exactly 2 cycles per slice | 2 | slice:saturation |
| Slice size | about 23,000 cells, 46,000 at most | 44,434 synthesized, 53,673 routed with fill left out | slice-route-3 |
| Top size | about 18,000 cells, 36,000 at most | 24,103 synthesized, 42,215 after the clock tree | top-route-2 |
| Slice utilization | 54% | 53.2% routed (core 223.1 x 167.4 um) | slice-route-3 |
| Channels between slices | 12 um at most | 11.0 um | top-route-2 |
| SLVT share | 25% of cells at most | 12.6% in the routed slice, 12.1% in the top after its tree | slice-route-3, top-route-2 |
| Static IR drop | 3% per rail at 1.25 times peak power | slice 0.65% (VDD) and 0.61% (VSS) at the workload's power, against its 0.4% share; top not run | slice sign-off |
| DRC and LVS | no class of error beyond a stock block's | slice: 599 deck markers in rules that stock blocks pass, 317 shorts, after routing stopped with 4,200 violations | slice sign-off |

Open items:

- The slice's detailed routing was stopped after three passes with 4,200 violations left,
  which sign-off's LVS sees as 317 shorts. Global routing left 218 overflowing edges at
  the pass-through strips' corners and in the middle bank channel, and each routing pass
  took 20 to 30 minutes.
- Slice setup misses by 86 ps at `in_ready`, from the ingress occupancy registers behind a
  late leaf clock buffer (216 ps), and by up to 49 ps on 150 internal endpoints (the
  descriptor fetch registers and the new registered head). Hold misses by up to 11 ps on
  the same ingress registers, and 22 pins exceed the 320 ps slew limit by up to 29 ps.
- The slice's M2 supply rails touch the SRAM and register file obstructions at their edges
  in 832 places (the five that the report names lie on the SRAMs' bottom edge at y = 41.04 um), which sign-off's
  routing check reports as shorts. Why the grid's rails reach the macros there is not traced
  yet.
- The slice's static drop is 0.65% (VDD) and 0.61% (VSS) at the workload's 111.5 mW,
  against its 0.4% share. Its M5 and M6 straps need to be denser over the SRAMs.
- Sign-off's RTL check could not pair 6 RTL registers (`class_next`, `admit_queue`) with
  16 registers that synthesis left with generic names, so 2,663 register next states and
  66 macro inputs are not proved. The synthesized netlist passes the equivalence check.
- The top is not routed. A first top run reached detailed routing and was stopped with
  20,317 violations after more than 90 minutes. After the tree of top-route-2, setup
  misses by 366 ps at clock gate enables in the spine, which the tree clocks about 300 ps
  before their launching registers, and hold repair ran out of buffers at -172 ps.
- The top's sign-off run, its IR drop at each slice placement, and flat timing across the
  hierarchy have not run, because each needs the routed top. The own scripts for them
  exist (`make flow-targets`, `make flow-flat-timing`) and were tried only on stand-in
  data.
- The top's scan shift simulation ran on the top's netlist after its clock tree with the
  routed slice's netlist, not on a routed top.
- `make signoff` has not run from a clean checkout to the end. Its slice half ran stage by
  stage in this checkout, and its top half stops at the top's detailed routing.
- The uplink arbiter's slice weights show only when two or more slices share the larger
  quantum (finding R18 in the review table).
- The slice's cell count is 1.9 times the plan's estimate and the top's 1.3 times, so
  the block has 8 x 44,434 + 24,103 = 379,575 cells against about 202,000.
- Mutant survivors: slice 15, 102 and 109 and top 12, 91, 104 and 107 are equivalent,
  and top 11 changes only an AXI response latency that the interface leaves free. Their
  reasons are in [runs/mutants.rst](runs/mutants.rst).

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
`SIGNOFF PASS` is signed off. It also needs OpenROAD-flow-scripts with the ASAP7 platform,
Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog and Python 3.

## Testing

```
make test
```

runs the lock comparison, the design rules and testbenches of both levels under
`signoff`, the same testbenches with the RTL's assertions on (and once on a scheduler with
a wrong registered head, which must fail), the mutant draws and line and branch coverage of
both levels (the slice at 100% and 99.0%, the top at 100% and 98.7%, against 90%), the model
comparison, the four-state reset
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
| `make flow-final-slice` | the slice through scan, clock tree and routing to its GDS and final views |
| `make flow-tree-views-slice` | slice views from its clock tree, for the top's tree before the slice is routed |
| `make flow-final-top` | the top through scan, clock tree and routing to its GDS |
| `make flow-scan-shift`, `make flow-scan-shift-top` | a shift through every chain of the final netlists, each with a `-fails` run on swapped outputs |
| `make flow-targets` | utilization, channel widths, SLVT share and the drop at each slice placement, with `flow-targets-fails` |
| `make flow-flat-timing` | flat timing of both levels from sign-off's netlists and parasitics, in both modes and at both corners |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, then the own scripts |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) of both levels in `build/views` |
