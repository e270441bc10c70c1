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

The design is **not signed off**. Both levels are routed to GDS. The slice's `signoff run`
has run whole, in both modes, and ends `SIGNOFF OPEN`: 20 checks passed and every miss
stands in [signoff/pending](signoff/pending). The top (run top-route-3) is routed with
14,000 detailed-routing violations left. Its whole `signoff run` was killed by the machine's
out-of-memory handler after 20 minutes, so it has no report and no record; its finished
checks and the rest, run alone, are in [runs/top_route.rst](runs/top_route.rst), and every
miss is in [signoff/pending](signoff/pending). Sign-off's LVS of the top does not fit in the
machine's 47 GB: that row starts with `tool:`, and `make flow-route-shorts-top` stands in.
The RTL is frozen at commit ab3ebd5. The slice figures below come from that RTL and run
slice-route-3, whose final stage ran again with the rails cut back from the macros; the
top's from the same RTL and run top-route-3, both with the flow of the commit that adds
this text. Every run is listed in [runs/index.rst](runs/index.rst). Figures that involve
the SRAMs or register files rest on their typical-only views, so they are estimates.

<img src="runs/slice_routed.png" width="360" alt="Routed slice">

<img src="runs/top_routed.png" width="720" alt="Routed top, M4, M6 and M7">

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slice | 900 MHz (1.111 ns), SS 0.63 V 100 C | func setup -85 ps at `in_ready` and -46 ps inside (146 endpoints), after routing and extraction | slice sign-off |
| Hold, slice | 8 ps uncertainty | -11 ps (FF) and -9 ps (SS), 5 to 11 endpoints, in both modes | slice sign-off |
| Clock and hold, top | as above | flow's figures routed and extracted: setup -279 ps at the deficit clock gates, hold -59 ps (FF) at the MAC inputs of slices 2 and 6 | top-route-3 |
| Slice throughput | 1 word written and read per cycle | 1.0 and 1.0 | slice:saturation |
| Uplink throughput | 2 words per cycle | 2.0 | top:workload |
| Empty-queue latency | 14 cycles at most | 11 cycles | top:latency |
| Pass-through | exactly 2 cycles per slice | 2 | slice:saturation |
| Slice size | about 23,000 cells, 46,000 at most | 44,434 synthesized, 53,673 routed with fill left out | slice-route-3 |
| Top size | about 18,000 cells, 36,000 at most | 24,103 synthesized, 42,226 routed with fill left out | top-route-3 |
| Slice utilization | 54% | 53.2% routed (core 223.1 x 167.4 um) | slice-route-3 |
| Channels between slices | 12 um at most | 11.0 um | top-route-3 |
| SLVT share | 25% of cells at most | 12.6% in the routed slice, 15.3% in the routed top | slice-route-3, top-route-3 |
| Static IR drop | 3% per rail at 1.25 times peak power | at the workload's power: slice 0.65% (VDD) and 0.71% (VSS) against its 0.4% share; top 4.0% (VDD) and 6.3% (VSS) against 2%; top plus slice at each slice placement 5.0 to 5.8% (VDD) and 7.7 to 8.7% (VSS) | slice sign-off, top sign-off's ir check, `make flow-targets` |
| DRC and LVS | no class of error beyond a stock block's | slice: 599 deck markers in rules that stock blocks pass, 317 shorts, after routing stopped with 4,200 violations; top: 3,150 deck markers in rules that stock blocks pass (826 of 4,128 windows), 3,940 shorts in sign-off's routing check, no open net; LVS cannot run (memory) | slice sign-off, top sign-off's drc and routing checks |

Open items:

- The slice's detailed routing was stopped after three passes with 4,200 violations left,
  which sign-off's LVS sees as 317 shorts. Global routing left 218 overflowing edges at
  the pass-through strips' corners and in the middle bank channel, and each routing pass
  took 20 to 30 minutes.
- Slice setup misses by 85 ps at `in_ready`, from the ingress occupancy registers behind a
  late leaf clock buffer (216 ps), and by up to 46 ps on 146 internal endpoints (the
  descriptor fetch registers and the new registered head). Hold misses by up to 11 ps on
  the same ingress registers, and 22 pins exceed the 320 ps slew limit by up to 29 ps.
- The grid stages laid the M1 and M2 rails across every macro. They are now cut back
  from the macros (`flow/scripts/trim_rails.tcl`, checked in every stage that runs it);
  the slice's routed database was trimmed at its final stage, and the top's at global
  routing, since neither was rebuilt from its grid stage.
- The slice's static drop is 0.65% (VDD) and 0.71% (VSS) at the workload's 111.5 mW,
  against its 0.4% share. Its M5 and M6 straps need to be denser over the SRAMs.
- Sign-off's RTL check could not pair 6 RTL registers (`class_next`, `admit_queue`) with
  16 registers that synthesis left with generic names, so 2,663 register next states and
  66 macro inputs are not proved. The synthesized netlist passes the equivalence check.
- The top's global routing overflows by about 10,000 edges on M2, M4 and M6, half of the
  listed ones in the 50 um of the spine's middle where the configuration registers are held,
  and its detailed routing was stopped after two passes with 14,000 violations. The next top
  placement needs a wider region for those registers or a taller spine.
- Top setup misses by up to 279 ps at the uplink arbiter's deficit clock gates, whose
  enables start at the slices' offers (about 620 ps after the slice's clock pin) and pass
  the whole uplink decision. Hold misses by up to 59 ps at the MAC inputs of slices 2 and
  6, whose H-tree columns came out 40 ps later than the others after routing. No ECO stage
  has run at either level.
- The top's static drop is 4.0% (VDD) and 6.3% (VSS) in sign-off's ir check, against the
  top's 2%, and 5.0 to 8.7% with the slice's own drop at each slice placement, against 3%.
  The path from the bumps through M9 to M7 and the slices' M6 has not been analysed.
- Top sign-off also fails on crossings (the core reset synchronizer's first stage feeds two
  second stages, an RTL change), on every gate-level run (the slices' RTL assertions act
  before the reset has reached the slices from a random start, and need to wait for a
  reset), on `test_mode`'s 3.2 ns slew (unbuffered across the die) and on 130 ps of clock
  skew at the slices' reset registers.
- Flat timing across the hierarchy fails in every session: in `func`, setup -384 ps at SS
  at the slices' configuration registers, fed from the top's configuration bus, and hold
  -86 ps at SS and -83 ps at FF at the ingress registers of slices 6 and 2; in `shift`,
  hold -46 ps ([runs/targets.rst](runs/targets.rst)).
- `make signoff` has not run from a clean checkout to the end. Both levels were built stage
  by stage in this checkout, and the top's routing stages ran on the placement of
  top-route-2, which was made with slice views from the slice's clock tree.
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
| `make flow-final-slice` | the slice through scan, clock tree, routing and the ECO to its GDS and final views |
| `make flow-eco-slice`, `make flow-eco-top` | the ECO on a level's routed database (`13_eco.odb`), which the final stage reads, with `flow-eco-slice-fails` |
| `make flow-tree-views-slice` | slice views from its clock tree, for the top's tree before the slice is routed |
| `make flow-final-top` | the top through scan, clock tree, routing and the ECO to its GDS |
| `make flow-scan-shift`, `make flow-scan-shift-top` | a shift through every chain of the final netlists, each with a `-fails` run on swapped outputs |
| `make flow-targets` | utilization, channel widths, SLVT share and the drop at each slice placement, with `flow-targets-fails` |
| `make flow-flat-timing` | flat timing of both levels from sign-off's netlists and parasitics, in both modes and at both corners |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, then the own scripts |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) of both levels in `build/views` |
