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

The design is **not signed off**. The last runs that reached GDS and sign-off are
slice-close-1 ([runs/slice_close.rst](runs/slice_close.rst)), whose slack, electrical,
clocks, routing, LVS and ir checks were run, and the first full pass of the top,
top-route-3 ([runs/top_route.rst](runs/top_route.rst)), whose whole `signoff run` did not
fit in the machine's memory. Every miss stands in [signoff/pending](signoff/pending).
Sign-off's LVS of the top does not fit in the machine's 47 GB: that row starts with `tool:`,
and `make flow-route-shorts-top` stands in.

The offer and take loop across the spine did not close in any top run (124 ps short over
its two cycles after the tree of top-route-8, review finding R28), because the arbiter's
decision started at the slices' offers. The RTL now breaks it. Each slice shows the packet
behind its offer (`offer_next_valid`, `offer_next_length`) and keeps a third decision
behind both, so the take only selects at the offer registers and no longer reaches the
scheduler. The arbiter loads view registers a cycle ahead with the valid bit, the length and
the deficit and credit compares of the offer that it will see, and decides from registers
alone. The arbiter's outputs are unchanged for the same offers; the empty-queue latency
went from 11 to 12 cycles (bound 14) and two slices with 64-byte packets still fill both
uplinks (2.0 words per cycle). The view's compares now run against both offers and the take
selects after them (R32), since through the length select the take had crossed the spine
twice. With that, the top's run top-route-10b (commit e30dc19, slice views from
slice-close-10's clock tree) met the offer (1.2 ps) and the take (36.4 ps) after the tree,
and at global routing, with no overflowing edge, the worst offer path was -4.9 ps
([runs/top_route_10.rst](runs/top_route_10.rst)).

The slice was rebuilt with its ingress lookups side by side and with clock offsets for its
ports (slice-close-7, [runs/slice_close_7.rst](runs/slice_close_7.rst)): the west egress
stage leads the registers' mean, which took the hold buffers off the egress inputs in the
south-west corner where slice-close-3's detailed routing did not converge, the take's
registers are clocked later and the offer's earlier. Its global route has no overflow and
misses only port budgets (`in_ready` by 95 ps, review finding R26, and the take into the
read-out by 69 ps). Its detailed routing came down to 11 violations after 28 passes
(22,045 after the first; slice-close-3 stood at 1,108 after fifteen), and no final stage or
sign-off has run on it. The slice's core is fixed at 223.02 x 167.4 um (die 38,395 um2
against the specification's 38,600).

The top was last taken to global routing in top-route-10b, with no overflowing edge before
or after repair, at -106.5 ps of setup and -47.6 ps of hold (fast). About 1 ns of clock
insertion lies behind every path between a die port or another slice and a slice register,
and the derates on the part that the two ends do not share cost tens of picoseconds on each
(R27). Those paths hold most of the large misses left: the die's pass-through and MAC
inputs (R24, R25), the egress bus between slices and the reset into `up_link_ready`. Beside
them, the core reset into the AXI slave's read gate (-93.6 ps) and the token buckets'
configuration (-69.2 ps) miss. The top has not been
detailed-routed on this RTL. `make signoff` has not run end to end
([runs/clean_rebuild.rst](runs/clean_rebuild.rst)).

Figures in the table come from the first full pass (RTL of commit ab3ebd5, flow as of
commit 90e15d2) unless the run column names a later run. Every run is listed in
[runs/index.rst](runs/index.rst). Figures that involve the SRAMs or register files rest on
their typical-only views, so they are estimates.

<img src="runs/slice_routed.png" width="360" alt="Routed slice, run slice-close-1">

<img src="runs/top_routed.png" width="720" alt="Routed top of the first full pass (top-route-3), M4, M6 and M7">

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slice | 900 MHz (1.111 ns), SS 0.63 V 100 C | func setup -72 ps on 13 endpoints (the scheduler's registered head) and -8 ps at 3 `ro_data` outputs; `in_ready` met | slice-close-1, sign-off's slack check |
| Hold, slice | 8 ps uncertainty | -12.5 ps (FF) on 2 endpoints, a scan input of the ingress | slice-close-1, sign-off's slack check |
| Clock and hold, top | as above | flow's figures routed and extracted: setup -279 ps at the deficit clock gates, hold -59 ps (FF) at the MAC inputs of slices 2 and 6 (top-route-3); at global routing after repair, with no overflowing edge: setup -106.5 ps (the die's pass-through and MAC inputs, the reset into `up_link_ready`), hold -47.6 ps (FF) at the die's pass-through inputs, offer and take loop within 5 ps (top-route-10b) | top-route-3, top-route-10b |
| Slice throughput | 1 word written and read per cycle | 1.0 and 1.0 | slice:saturation |
| Uplink throughput | 2 words per cycle | 2.0 | top:workload |
| Empty-queue latency | 14 cycles at most | 12 cycles | top:latency |
| Pass-through | exactly 2 cycles per slice | 2 | slice:saturation |
| Slice size | about 23,000 cells, 46,000 at most | 45,805 synthesized (present RTL, with the next offer); 45,519 before it; 53,673 routed with fill left out in the first pass | synthesis of the present RTL, slice-close-9, slice-route-3 |
| Top size | about 18,000 cells, 36,000 at most | 29,509 synthesized (present RTL, with the arbiter's view registers and both compares); 42,226 routed with fill left out in the first pass | top-route-10b, top-route-3 |
| Slice utilization | 54% | 53.2% routed (core 223.1 x 167.4 um) | slice-route-3 |
| Slice outline | 38,600 um2 at most | 225.72 x 170.1 um, 38,395 um2 (fixed core 223.02 x 167.4 um, 53.9% planned) | slice-close-3 floorplan |
| Channels between slices | 12 um at most | 11.0 um | top-route-3 |
| SLVT share | 25% of cells at most | 12.6% in the routed slice, 15.3% in the routed top | slice-route-3, top-route-3 |
| Static IR drop | 3% per rail at 1.25 times peak power | at the workload's power: slice 0.80% (VDD) and 0.78% (VSS) against its 0.4% share in slice-close-1 (0.65% and 0.71% in slice-route-3); top 4.0% (VDD) and 6.3% (VSS) against 2%; top plus slice at each slice placement 5.0 to 5.8% (VDD) and 7.7 to 8.7% (VSS) | slice sign-off, top sign-off's ir check, `make flow-targets` |
| DRC and LVS | no class of error beyond a stock block's | slice: no router violation, sign-off's routing and LVS checks pass (slice-close-1), DRC not run on it; in slice-route-3, 599 deck markers in rules that stock blocks pass and 317 shorts; top: 3,150 deck markers in rules that stock blocks pass (826 of 4,128 windows), 3,940 shorts in sign-off's routing check, no open net; LVS cannot run (memory) | slice sign-off, top sign-off's drc and routing checks |

Open items:

- Clock insertion (R27): the top's registers are clocked about 1,090 ps after the clock pin
  at the slow corner, the slices' clock pins at 598 ps and their registers 447 ps later, so
  every path between a die port and a slice register, or between two slices, loses the
  derates on the insertion that its ends do not share. After global routing of
  top-route-10b these are the large misses left: setup -113.6 ps at the die's pass-through
  inputs and -82.0 ps at the MAC inputs, hold -45.9 ps at the pass-through inputs (1,026
  endpoints) and -16.4 ps between slices on the egress bus (999 endpoints). The top's trunk
  and the slice's tree must get shorter. The global route stage now retunes the balance on
  its routes: on top-route-10b's tree the slices' registers went from 91.8 and 6.1 ps early
  (slow, fast) to 43.1 ps early and 23.0 ps late, and setup after repair from -106.5 to
  -65.5 ps (top-route-10c, commit 13b43e2, stopped during hold repair;
  [runs/top_route_10.rst](runs/top_route_10.rst)).
- MAC inputs: the slice meets its 580 ps input budget, but at the top the MAC inputs miss
  hold by 35.6 ps and setup by 82.0 ps at global routing of top-route-10b (R24).
- Egress bus inputs miss hold at the first slice of each row (R25): -84.9 ps after the tree
  and -45.9 ps at global routing in top-route-10b, whose hold repair (3,959 buffers at the
  tree, 340 at global routing) no longer overflows the channels.
- `in_ready` missed its 500 ps budget by 95 ps in slice-close-7e, because it depended in the
  same cycle on the admission of a SOP word that carries EOP (R26). The ingress now lowers
  `in_ready` after every SOP word with EOP, admitted or not, and the tree clocks the
  writer's word count early. After global routing of slice-close-9 (commit d348312)
  `in_ready` has 28.8 ps to spare; the offer outputs miss by 17.0 ps, `ro_data` by 7.9 ps and
  the ingress's cell count into the write slots and queue occupancies by 52.0 ps
  ([runs/slice_close_9.rst](runs/slice_close_9.rst)). No routed slice has been signed off
  since slice-close-1.
- Top routing: a detailed routing trial on top-route-7's global route left 2,073 violations
  after the stage's two passes (52 min, 17.6 GB), nearly all in the spine. The top has not
  been routed since.
- Slice: detailed routing of slice-close-7e was at 11 violations after 28 passes, in
  the two pass-through strips beside the egress pins, and the chain that was to finish it
  was lost with its machine. Slice-close-8 (R26) reached 92 violations after 20 passes and
  slice-close-9 3 after 30 (5 h 25 min; setup -45.9 ps and hold -19.4 ps at the fast
  corner once extracted, before its ECO), and both were ended with their sessions
  before the ECO and sign-off, so the new grid's drop is still unread. Slice-close-10, the
  first slice on the present RTL ([runs/slice_close_10.rst](runs/slice_close_10.rst)),
  reached global routing with no overflow at -27.0 ps (TNS -1,313 ps; the take into the
  next offer's length -15.7 ps, R30) and -4.6 ps of hold, and was still in detailed routing
  (1,070 violations after six passes) when its session ended. Slice-close-11
  ([runs/slice_close_11.rst](runs/slice_close_11.rst), commit a148c2a) legalizes with a free
  site beside every cell and leaves the pass-through pins without port buffers: no overflow
  at global routing, setup -44.4 ps and hold -12.1 ps there, and 448 violations after eight
  passes of detailed routing (4 h 28 min), when its session ended. Slice-close-12
  ([runs/slice_close_12.rst](runs/slice_close_12.rst), commit 36176cc) spreads the crowded
  bins that the tree and hold repair leave (the densest 6 um bin from 73.6% to 61.4%) and
  holds back more of M2 and M3 at global routing: no overflow, setup -40.1 ps and hold
  -6.3 ps there; its first four routing passes left 1,006 violations in 2 h 17 min.
  Slice-close-13 ([runs/slice_close_13.rst](runs/slice_close_13.rst), commits 89699fc and
  34ce757) rebuilt the slice from a clean checkout, with the pass-through registers of each
  row 1.62 um apart instead of abutted: synthesis to global routing in 22 min with a peak of
  2.6 GB, no overflow, setup -30.9 ps and hold -4.2 ps there; the first four routing passes
  took 1 h 4 min (12 to 22 min each, 27.8 GB) and left 849 violations, none of them in the
  strips. Later passes take 9 to 16 min each and converge slowly (127 violations after fifteen
  passes, 3 h 34 min): after the tenth, 238 of 255 lay on M6 over the class table and the
  third descriptor table, whose M6 tracks the global route fills to about 80%. A route stage that goes on from saved wires routes every net
  again in its first passes, so routing is one stage again. Slice-close-14
  ([runs/slice_close_14.rst](runs/slice_close_14.rst), commit afd3553) turns the class table so
  that its pins face the scheduler east of it: M6 over it went from 11.5 to 9.3 routed nets per
  um of its height (of about 12.7 free tracks), and over the third descriptor table from 12.4
  to 11.2; no overflow, setup -35.8 ps and hold -16.1 ps (fast) at global routing. Its
  detailed routing left 236 violations after four passes (slice-close-13: 849) after its thirtieth pass still 11, all on M6, M4 and V5 beside the third
  descriptor table (3 h 27 min for the stage, 28.7 GB at fourteen threads). The first ECO run on
  it took extracted setup from -63.1 to -20.3 ps by threshold swaps (hold -42.6 ps slow and
  -24.3 ps fast, unrepaired) and then stopped on its own check for unrouted nets; the stage was
  changed and run again as the session ended, so no final database, views or sign-off exist for it. The slice-close-1 misses (setup -72 ps,
  hold -12.5 ps, drop 0.80% and 0.78% against 0.4% on the old grid, DRC not run) stand
  until a rebuilt slice is signed off.
- Power grids: the grid stage's own estimate of the top's drop is 10.8 (VDD) and 12.2 mV
  (VSS), but sign-off's ir check has not run on either new grid, and the top's VSS share
  may still miss its 2%.
- The ECO stage (`make flow-eco-slice`, `make flow-eco-top`) first swaps threshold flavors
  for setup, which needs no routing (commit 7a69c8c). On the slice it stops there
  (`ECO_REROUTE=0`), because a new detailed routing rips up every net and takes about as long
  as the route stage, so the slice's ECO repairs neither hold nor slew.
- Fixes made in the RTL and flow for sign-off's crossings, gatesim and `test_mode` slew
  findings, and for flat timing's shift check, are in, but no routed top has been signed
  off since, so their rows stay in [signoff/pending](signoff/pending)
  ([runs/test_controls.rst](runs/test_controls.rst)).
- `make signoff` has not run end to end. From a clean checkout the slice reaches detailed
  routing in 22 min (slice-close-13), but its router has not yet finished within a session;
  it needs about 28 GB at twelve threads, and the top's LVS more than the machine's 47 GB,
  so the whole run needs the machine to itself.
- `make views` and the IR and timing reports have run on the slice of slice-close-1 only;
  the top's hand-off views from a routed top, and the reports' top parts, have never run.
  The release notes of version 1.0 are a frame.
- The uplink arbiter's slice weights show only when two or more slices share the larger
  quantum (finding R18 in the review table).
- The slice's cell count is 2.0 times the plan's estimate and the top's 1.6 times, so
  the block has 8 x 45,805 + 29,509 = 395,949 synthesized cells against about 202,000. The
  slice is 195 cells (0.4%) under its ceiling of 46,000.
- Mutant survivors: the slice draw catches 30 of 30 (all) and 19 of 20 (control), since
  `slice:queues` sweeps one take across two arrivals at every queue, which catches the
  former survivors 17 and 22. Slice 105 and top 10, 91, 105 and 108 are the mutations
  argued equivalent before, and top 14 changes only an AXI response latency that the
  interface leaves free (top 28 of 30 and 17 of 20). Their reasons are in
  [runs/mutants.rst](runs/mutants.rst). The longer `slice:queues` run passed on the
  synthesized netlist from all four starts, in 11 to 12 s each.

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
| `make flow-eco-slice`, `make flow-eco-top` | the ECO on a level's routed database (`13_eco.odb`), which the final stage reads, with `flow-eco-slice-fails` |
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
