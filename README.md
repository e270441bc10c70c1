# Kamacite-IBUF

Kamacite-IBUF is the oversubscription ingress buffer of a carrier-access aggregation
switch. It takes 64 ports of 25GbE, buffers their packets in 64-byte cells and sends them
to the switch fabric on two 256-bit credit-based uplinks at 900 MHz, a 3.5 to 1
oversubscription. Eight hardened slices (`ibuf_slice`, 13 SRAM macros each) serve eight
ports each and schedule them by two-level deficit round-robin. The top (`ibuf_top`) in
the spine between the two rows of slices chooses among the slices with min and max token
buckets. It is built in ASAP7.

<img src="runs/top_floorplan.png" width="480" alt="Top floorplan of run top-route-6, with the eight slices and the bump array">

The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in
[doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the run records in [runs/](runs/).
Chip integration is described in [doc/integration.rst](doc/integration.rst) and the power
grids and bump map in [doc/power_grid.rst](doc/power_grid.rst). The release notes of
version 1.0 ([doc/release_1.0.rst](doc/release_1.0.rst)) are a frame until the release run.

## Status

The design is **not signed off**. The slice of the present RTL reached GDS and a whole
`signoff run` in slice-close-17 ([runs/slice_close_17.rst](runs/slice_close_17.rst)), which
ended SIGNOFF OPEN: 25 checks pass, among them LVS, routing, DRC, parasitics, electrical,
hold, equivalence and the testbenches, and setup, two clock checks and the IR drop are
open. The top of the present RTL reached GDS and a whole `signoff run` in top-route-19
([runs/top_route_19.rst](runs/top_route_19.rst)), with every slice in place: LVS, routing,
IR drop, equivalence, gate-level simulation, crossings and the testbenches pass, and
setup, hold, two clock checks, the port buffers, one slew and DRC are open. The run
ended SIGNOFF FAIL on rows of [signoff/pending](signoff/pending) that it had outgrown and
on the port buffers, which no row listed; the rows now give its figures, and a run of the
changed checks alone ended OPEN on each. Every miss stands in the pending list.

The present RTL mends four rule faults, each with a testbench run that fails on the
previous RTL and passes now (review table rows R33, R34, R18 and R36):

- The slice scheduler takes its round-robin picks and backlog flags from the queues' next
  state, so a packet enqueued in a decision's read cycle is never passed over by a later
  arrival (`slice:port_visits`, and a port-visit monitor in every slice test).
- The uplink arbiter serves slices with min tokens first, whatever their deficit and round,
  nearest their burst first, and charges those packets to the min bucket alone
  (`top:shaping`: 25.6 bytes a cycle against a bound of 19.4).
- A visit carried over from an earlier round goes ahead of new visits, so one slice with
  twice the quantum of three others takes twice their bytes (`top:arbiter`: 1.98 to 2.01).
- With both uplinks free, a packet goes to the one that holds credits for all its words,
  uplink 0 when both or neither do (`top:uplink_choice`: a 1,500-byte packet with 40 and 89
  credits on the uplinks starts on uplink 1 after 12 cycles, against a bound of 14).

A review of the arbiter's new rule by cases (R35 to R40) led to the nearest-burst order, the
uplink choice by credits, and plan and interface corrections.

The slice of the present RTL (commit 511cdc3's, synthesized to 46,662 cells) was laid out in
slice-close-17 ([runs/slice_close_17.rst](runs/slice_close_17.rst)): the placement of
slice-close-15 ([runs/slice_close_15.rst](runs/slice_close_15.rst), flow of commit 8a03ab3),
with every pass-through port buffered beside its register; the clock tree of commit
adcdf12, which gives each clock gate of 16 registers or fewer one tree buffer beside one of
its own registers; detailed routing, which ended with 2 violations after 28 passes; the ECO
of commit fccb90e, which repaired setup and hold (318 cells) and routed clean; and the
patch stage of commit c762df9, which joins two nets to SRAM pins that the router had left
0.14 and 0.29 um short. Sign-off read setup -21.3 ps on 33 endpoints (from `take` to
`u_readout.offer_next_length[9]`), hold met at every corner, a port skew of `core_clk` of
164 ps against 55.6 ps (the west pass-through registers, whose branch the flow leaves early),
one clock pin at
64.1 ps of slew against 60, and a static drop of 0.94% (VSS) and 0.47% (VDD) against the
slice's 0.4% share.

The top of commit cee64f9's RTL, with the uplink choice by credits, was placed in
top-place-18 ([runs/top_place.rst](runs/top_place.rst)) and laid out in top-route-19
([runs/top_route_19.rst](runs/top_route_19.rst)) on slice-close-17's final views: the clock
tree of commit 358a7d1, whose H-tree branches to the slice columns now have repeaters (the
unbuffered branches had put the slices' clock pins 95 ps later than global routing's
estimate in top-route-18); the route stage's two passes (2,312 violations left); and the
ECO of commit 5830cad, whose detailed routing ended with no violation after eight more
passes. Sign-off read setup -120.8 ps on the scan links from slice 3 to slice 4, which the
flow times at the shift period and sign-off's func mode at the functional one, and 13 ps
or less elsewhere, uplink output setup -31.7 ps, hold -32.2 ps (FF) at four MAC inputs,
the port skew of one slice reset register 58.8 ps against 55.6 ps, 34 clock pins of the
configuration registers at up to 103.4 ps of slew against 60 ps, and a static drop of 1.72%
(VDD) and 1.73% (VSS) against the top's 2% share. The 2,052 egress bus ports of the die
have no port buffer, which the electrical check requires. The constraints allow 25 ps of
skew between the `core_clk` and `axi_clk` pins.
`make signoff` has not run end to end ([runs/clean_rebuild.rst](runs/clean_rebuild.rst)).

Figures in the table come from the first full pass (RTL of commit ab3ebd5, flow as of
commit 90e15d2) unless the run column names a later run. Every run is listed in
[runs/index.rst](runs/index.rst). Figures that involve the SRAMs or register files rest on
their typical-only views, so they are estimates.

<img src="runs/slice_routed.png" width="360" alt="Routed slice, run slice-close-17 (commit c762df9)">

<img src="runs/top_routed.png" width="720" alt="Routed top, run top-route-19 (commit 5874a74), M4 to M6">

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slice | 900 MHz (1.111 ns), SS 0.63 V 100 C | func setup -21.3 ps on 33 of 15,633 endpoints (TNS -316 ps), from `take` to `u_readout.offer_next_length[9]`; every output met | slice-close-17, sign-off's slack check |
| Hold, slice | 8 ps uncertainty | met in both modes at every corner; +3.6 ps (FF) in the ECO's own extracted timing | slice-close-17, sign-off's slack check |
| Clock and hold, top | as above | func setup -120.8 ps on 28 of 13,082 endpoints (TNS -476 ps), the scan links from slice 3 to slice 4, then -12.8 ps and less; output setup -31.7 ps at `up_data`; hold -32.2 ps (FF) at the MAC inputs of slices 1 and 5, and in shift mode -31.9 ps (FF) at the AXI inputs | top-route-19, sign-off's slack check |
| Slice throughput | 1 word written and read per cycle | 1.0 and 1.0 | slice:saturation |
| Uplink throughput | 2 words per cycle | 2.0 | top:workload |
| Empty-queue latency | 14 cycles at most | 12 cycles | top:latency |
| Pass-through | exactly 2 cycles per slice | 2 | slice:saturation |
| Slice size | about 23,000 cells, 46,000 at most | 46,662 synthesized (present RTL), 662 over the ceiling; 45,805 before the scheduler's mended backlog flags; 53,673 routed with fill left out in the first pass | slice-close-15, slice-route-3 |
| Top size | about 18,000 cells, 36,000 at most | 30,046 synthesized (present RTL); 48,486 routed with fill left out | top-place-18, top-route-19 (`make flow-targets`) |
| Slice utilization | 54% | 54% routed (20,056 um2 of cells, fill left out) | slice-close-17, final stage |
| Slice outline | 38,600 um2 at most | 225.72 x 170.1 um, 38,395 um2 (fixed core 223.02 x 167.4 um, 53.9% planned) | slice-close-3 floorplan |
| Channels between slices | 12 um at most | 11.0 um | top-route-19 (`make flow-targets`) |
| SLVT share | 25% of cells at most | 9.4% in the routed slice, 17.6% in the routed top | slice-close-17, top-route-19 (`make flow-targets`) |
| Static IR drop | 3% per rail at 1.25 times peak power | at the workload's power: slice 0.47% (VDD) and 0.94% (VSS) against its 0.4% share in slice-close-17, worst at the SRAMs' clock buffers along its north edge; top 1.72% (VDD) and 1.73% (VSS) against its 2% share; top plus slice at each slice placement, scaled to 1.25 times the power, 1.55 to 2.73% (VDD) and 2.15 to 3.34% (VSS), over 3% on VSS at slices 1, 5 and 2 | slice-close-17 and top-route-19 sign-off, `make flow-targets` |
| DRC and LVS | no class of error beyond a stock block's | slice: sign-off's LVS, routing and parasitics checks pass, and its DRC passes on the 83 of 414 windows that the deck drew (slice-close-17); top: sign-off's LVS and routing checks pass (no open, no short, no rule violation), and its DRC finds 23,343 markers of one rule, M4.W.3, on the M4 pads of the slices' own supply vias, which the slice's run did not flag on the same shapes (826 of 4,128 windows, top-route-19) | slice-close-17 and top-route-19 sign-off |

Open items:

- Scan links between slices: the flow gives the slices' `scan_in` pins the shift period
  (a 9-cycle multicycle in func mode), while sign-off's func mode times them through the
  slice's Liberty view, which has no scan enable, at the functional period. The links from
  slice 3 to slice 4 cross the die and miss by up to 120.8 ps (top-route-19). Repairing
  them at the functional period in the flow is the planned mend.
- Clock insertion (R27): the top's registers are clocked about 1,010 ps after the clock pin
  at the slow corner, the slices' clock pins at 579 to 607 ps and their registers 442 ps
  later, so every path between a die port and a slice register, or between two slices,
  loses the derates on the insertion that its ends do not share. In top-route-19 the MAC
  and pass-through inputs of slices 0 and 4 miss setup by up to 12.8 ps.
- MAC inputs (R24): in top-route-19 hold misses by 32.2 ps (FF) at `in_port[0]` and
  `in_class[2]` of slices 1, 2, 5 and 6, the inner columns, whose clock pins the H-tree
  reaches 28 ps after the outer ones.
- Egress bus ports: the top's detail stage leaves the 2,052 egress ports of the die
  unbuffered (`dont_touch`), because buffers for all 1,026 bits in the end bands overflowed
  the west edge's vertical layers, and sign-off's electrical check requires a buffer at
  every port. Their hold passes.
- DRC at the top: the deck finds 23,343 markers of M4.W.3 on the M4 pads (0.312 x 0.096
  um) of the `VIA45_1_5_58_58` supply vias of the slice's grid, inside every slice. The
  slice's own sign-off run drew a fifth of its windows over the same GDS and reported no
  M4.W.3 marker; why the two runs differ was not found, and the slice's DRC pass does not
  cover these vias.
- Shift mode at the top: the AXI inputs miss hold by up to 31.9 ps (FF) in shift mode, in
  which `test_mode` clocks the AXI registers from `core_clk`; the flow repairs hold in
  func mode only. The uplink data outputs miss output setup by up to 31.7 ps, and the
  gated configuration clock's leaves drive registers up to 170 um apart, so 34 clock pins
  reach 103.4 ps of slew against 60 ps (top-route-19).
- Slice port budgets (R26, R30): at global routing of slice-close-14 the offer outputs
  missed by up to 47.3 ps and `ro_data` by 16.4 ps, while `in_ready` had 24.0 ps and the
  take 19.6 ps to spare. Sign-off's bars on `in_*`, `offer_*` and `take` are now the
  constraints' 580, 880 and 650 ps. In slice-close-17's sign-off every output met its bar,
  and the paths from `take` miss by up to 21.3 ps.
- Slice setup: -21.3 ps on 33 endpoints after the ECO, from the `take` input to the
  read-out's next offer length. The ECO had spent its threshold swaps, and its repair
  stopped at -13.0 ps on its own estimate.
- Slice clocks: the port registers of `core_clk` spread by up to 164 ps against 55.6 ps
  (541 of 1,865 over at the slow corner). The flow leaves the west pass-through clock
  gate's branch early on purpose (`SLICE_EARLY_GATES`, in place of hold buffers on the
  pass-through inputs), so those registers are clocked at 286 ps against a mean of 450 ps,
  which sign-off's port skew check does not allow. With that branch balanced (trial
  slice-close-17i), global routing read hold -29.9 ps (fast) and setup -49.6 ps after
  repair, against -9.6 and -33.0 ps. One register's clock pin has 64.1 ps of
  slew against 60 ps: its leaf buffer for far sinks stands at their mean position, 84 um
  from it. The tree stage now splits far sinks into groups (commit 65a6410, after
  slice-close-17's tree): in trial slice-close-17j the worst register clock slew after the
  tree fell from 83.0 to 52.3 ps, and setup after repair at global routing read -47.2 ps
  against -33.0. With both (slice-close-17k) it read -64.6 ps, worst at a pass-through
  input on which the tree's hold repair had put two delay cells (322 ps at the slow
  corner) within the input's 391 ps of room.
- Power grids: the slice's static drop on the present grid is 0.94% (VSS) and 0.47% (VDD)
  against its 0.4% share (slice-close-17), and the top's 1.72% (VDD) and 1.73% (VSS)
  against its 2% (top-route-19). Added at each slice's place and scaled to 1.25 times the
  power, VSS reaches 3.34% at slice 1 against 3% (`make flow-targets`).
- The ECO stage (`make flow-eco-slice`, `make flow-eco-top`) swaps threshold flavors for
  setup first, then repairs slew, setup and hold and routes only the nets that it changed.
  The global routes that it rebuilds from the saved guides miss a pin on a few nets
  (RSZ-0074), whose cause was not found; the stage leaves each such net as routed
  (`dont_touch`), 14 nets on slice-close-17 and 6 on top-route-19, so those nets get no
  repair after routing. Its setup repair runs without buffer removal, which took out the
  driver of such a net, and its hold mend skips pins that take no cell (915 die
  pass-through inputs on top-route-19).
- The patch stage after the slice's ECO (`flow/scripts/patch.tcl`, commit c762df9) joins the
  nets that `SLICE_PATCH_JOIN_NETS` lists to the SRAM pins that their wires miss. The list
  names two nets of slice-close-17, found open by sign-off's LVS; in another layout those
  names mean other nets, so the list must be emptied or redone from that layout's sign-off.
  The router reported no violation at either open, and no own check finds such opens
  before sign-off.
- `make signoff` has not run end to end: the slice's stages were run one at a time in
  slice-close-15 and 17, and the top's in top-route-19, each from the database of the stage
  before.
- The threshold bank's 320 registers stand in bit columns, so each of its 32 gated clocks
  crosses all ten columns; the last routing violations of slice-close-15, 17a and 17 lay
  there, and slice-close-17's detailed routing took 3 h 31 min at fourteen threads. Trial
  slice-close-17g's density cap over the bank emptied its box at global routing, and has
  not been routed.
- `flow/scripts/spread.tcl` hands `get_cells` a list of names; a name with escaped brackets
  would turn the whole list into one pattern and leave those cells unpadded. The logs of
  slice-close-15's and slice-close-17's tree and global routing stages show no such miss (no
  STA-0349), since the cells that it pads are logic cells with plain names.
- `make views` and the IR and timing reports have run on the slice of slice-close-1 only;
  the top's hand-off views from a routed top, and the reports' top parts, have never run.
  The release notes of version 1.0 are a frame.
- The arbiter's min bound (R35) holds under conditions whose margins (a sum of shares of
  1.6, 0.95 for one slice, a burst of 1.5 times the gain in the longest wait) come from
  runs of the reference model, not from a proof. The top bench checks one min slice among
  eight; the case of three min slices with mixed lengths is checked only by the model.
- The plan states no lower bound for a slice held back by its max bucket, while
  `top:shaping` checks one on slice 0.
- The slice's synthesized cell count (46,662) is 662 over the plan's ceiling of 46,000, and
  2.0 times the estimate; the top's (30,046) is 1.7 times its estimate. The block has
  8 x 46,662 + 30,046 = 403,342 synthesized cells against about 202,000.
- Mutant survivors: the slice draw catches 30 of 30 and 19 of 20 (control), the top draw
  29 of 30 and 17 of 20. Slice 105 and top 91, 105 and 108 are mutations argued equivalent
  by hand and by side-by-side simulation, not proved, and top 14 changes only an AXI
  response latency that the interface leaves free. Top 10, a mutation that restarts the arbiter's
  round-robin at slice 0 after a cycle with an uplink free and no slice ready, is caught by
  the order trials of `top:arbiter`. A fault outside the draw that made `UPLINK_CREDITS[1]`
  read uplink 0's counter is caught by the register reads of `top:uplink_choice`, taken while
  the two uplinks hold different credits. Their reasons are in [runs/mutants.rst](runs/mutants.rst).
- With Verilator's random register start (`+verilator+rand+reset+2`), the uplink
  multiplexers' assertion on unannounced read-out words can fire in the first three cycles,
  before the core reset has reached them, because it judges whenever its reset input is high
  (8 of 45 seeds). The top bench passes those runs, and every run passes from all-zero and
  all-one starts. The slice's and the arbiter's assertions wait for a whole reset first.
- The slice bench's read-out and offer monitors start one cycle after the outputs are in
  reset, so the first reset cycle goes unjudged at power-up and after every reset, and its
  egress bus check starts at cycle 8 where cycle 2 could be judged. The top bench accepts a
  packet cut by a core reset from the edge at which the pin falls, four edges before a cut
  can show, and its AXI monitor stops judging when the AXI reset pin falls, two AXI edges
  before the AXI logic is in reset (the reset checks still cover the AXI outputs).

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
a wrong registered head and once on an uplink multiplexer that announces too few words,
each of which must fail), the mutant draws and line and branch coverage of
both levels (the slice at 100% and 98.8%, the top at 100% and 98.8%, against 90%), the model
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
| `make flow-eco-slice`, `make flow-eco-top` | the ECO on a level's routed database (`13_eco.odb`), with `flow-eco-slice-fails`; the slice's final stage reads it through the patch stage (`13_patch.odb`), the top's directly |
| `make flow-tree-views-slice` | slice views from its clock tree, for the top's tree before the slice is routed |
| `make flow-final-top` | the top through scan, clock tree, routing and the ECO to its GDS |
| `make flow-scan-shift`, `make flow-scan-shift-top` | a shift through every chain of the final netlists, each with a `-fails` run on swapped outputs |
| `make flow-targets` | utilization, channel widths, SLVT share and the drop at each slice placement, with `flow-targets-fails` |
| `make flow-spine-cuts-top` | the nets across each cut of the placed top's spine against 60% of its tracks, with `flow-spine-cuts-top-fails` |
| `make flow-congestion-top`, `make flow-congestion-slice` | a map of global routing's use of each layer's free tracks, as a PNG |
| `make flow-test-mode-tree-top` | `test_mode`'s buffer tree on a placed top, with `flow-test-mode-tree-top-fails` |
| `make flow-flat-timing` | flat timing of both levels from sign-off's netlists and parasitics, in both modes and at both corners |
| `make flow-report-ir`, `make flow-report-timing` | the IR and timing reports from sign-off's results of both levels, each with a `-fails` run on bad inputs |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, then the own scripts |
| `make views` | the hand-off views of both levels in `build/views`: GDS (the top's with its slices), abstract LEF, netlist, Liberty and SPEF at the slow and fast corners, and SDC for the func and shift modes, each read back by the tool that uses it, with `views-fails`; `views-top-tree` writes the top's from its clock tree database, before the top is routed |
