Design review
=============

The plan was reviewed before design work by working concrete cases through it, and
again after a first revision. The table keeps each finding, the fix that the plan and
the design now carry, and the testbench run or flow run that covers it. Runs are named
as ``slice:NAME`` for the slice testbench, ``top:NAME`` for the top testbench and
``model:NAME`` for a case of the model comparison. Their results are in the run records.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Descriptor ports given to two clients on fixed alternate cycles allow half a
       free-list pop per cycle, and 65-byte packets from eight ports need 0.65, so about
       a quarter of line rate is refused with an empty buffer.
     - Four free lists, one per regfile, allocated in turn, each with a cache of free
       cells, and every regfile port arbitrated per cycle.
     - ``slice:drain65``
   * - R2
     - high
     - With cell links alone, the packet behind the head is found only at the head's
       last cell, so one queue of 1,500-byte packets reads 0.82 word per cycle.
     - A packet link in each packet's first-cell descriptor, written at the next
       packet's SOP with ``wmask_in``. The queue keeps its first two packets in flops.
     - ``slice:queue1500``
   * - R3
     - high
     - A quantum written between the scheduler's read and its write-back is lost, while
       the AXI write returned OKAY.
     - Quantum and deficit are separate fields, each written under its own mask, and
       the compute cycle takes a quantum written at the edge of its read.
     - ``slice:quantum``
   * - R4
     - high
     - A class quantum of 1,518 bytes needs seven visits for a 9,216-byte packet, and a
       quantum of 60,000 wraps the 16-bit deficit.
     - Every quantum is 9,216 to 56,320 bytes, 9,216 at reset, and other writes are
       refused.
     - ``slice:quantum``, ``top:latency``
   * - R5
     - high
     - A newly active queue needed a pick, a read and a compute cycle plus a wait for the
       slot, so the first latency table reached 15 cycles.
     - The decision register is the offer register, and an idle scheduler reads the
       arriving packet's queue at its enqueue. The table now sums to 12.
     - ``top:latency``
   * - R6
     - medium
     - Bank pairs given to reader and writer on alternate cycles put two thirds of the
       reads of 65-byte packets from one port on one pair, so a slice draining alone
       reads 0.75 word per cycle.
     - Word *w* of cell *c* in bank ``2*w + c[0]``, each bank arbitrated per cycle with
       the reader first, and a write buffer.
     - ``slice:drain65``
   * - R7
     - high
     - With a whole-packet credit rule and a pool of 64 words a 9,216-byte packet never
       starts, and with a larger pool other slices' short packets take every credit.
     - The fabric holds at least 288 words per uplink plus its round trip. An uplink
       given a packet waits for its credits and takes no other packet meanwhile.
     - ``top:credits``
   * - R8
     - high
     - A core reset with words uncredited leaves the credit count wrong, and a registered
       ``in_ready`` accepts a word in the first cycle of the reset.
     - The fabric's link logic shares the core reset and credits start at zero. Every
       ready output is gated by the reset itself.
     - ``slice:reset``, ``top:core_reset``
   * - R9
     - high
     - A read in flight when ``axi_rst_n`` pulses returns its old response to the first
       read after the reset.
     - After an AXI reset nothing is accepted until no access is outstanding in the
       core, and a response with no request is dropped.
     - ``top:axi_reset``
   * - R10
     - high
     - A one-cycle ``cfg_ack`` pulse at the aligned core edge is never seen by the AXI
       domain, so ``RVALID`` never rises.
     - Every event between the domains is a level held until acknowledged.
     - ``top:config``
   * - R11
     - medium
     - The SRAMs alone draw 400 mW over 0.31 mm2 with one bump per rail per 5,000 um2, so
       the top's share of the drop is spent before the logic.
     - The 3% drop is shared as 0.5% in the slice and 2.5% in the top, and the M8 and M9
       straps are sized under every bump.
     - Slice sign-off run (ir): 0.65% (VDD) and 0.71% (VSS) against the slice's limit of
       0.4%. Top sign-off's ir check (top-route-19, mesh centred on the bumps): 1.72% (VDD)
       and 1.73% (VSS) against the top's limit of 2%, and ``make flow-targets``: VSS 2.15
       to 3.34% at the slice placements against 3%, over at slices 1, 2 and 5, because the
       slice's own share is still over. Open
   * - R12
     - medium
     - About 1,460 macro inputs need 50 ps of hold, or three to five buffers each, which
       adds 4,400 to 7,300 cells a slice.
     - The macros' clock leads their channel registers by about 50 ps, and the hold
       buffers are counted before the outline is fixed.
     - slice-route-3: the 18 macro clock pins lead the registers by 42 to 99 ps at the
       slow corner against a target of 50 ps, 3,329 hold buffers after the tree, and the
       core sized for them

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R13
     - high
     - Two ports alternating 64-byte packets fill even and odd cells apart. Once the odd
       ones drain, a 9,216-byte packet passes a total free-cell check but finds the even
       lists empty half-way, and ``in_ready`` may not fall. A long packet in odd cells
       read against 65-byte packets in odd cells also asks one bank for 7/6 access per
       cycle.
     - Cells rotate over the four lists within and across packets, so every packet
       alternates ``c[0]`` and no bank is over-asked. A packet is admitted only when
       each list holds its share of its cells, reserved at SOP. A packet can be refused
       while the lists together still hold enough cells; the plan accepts that loss.
     - ``slice:limits``, ``model:uneven_lists``, write-buffer assertion in every slice run
   * - R14
     - high
     - A reset asserted just before an ``axi_clk`` edge reaches some flops in their
       setup window while a write crosses, so part of the write is applied.
     - Both edges of each reset pass a two-register synchronizer without asynchronous
       clear, only its output is used, and the reset must last eight cycles of its
       clock.
     - ``top:axi_reset``, ``top:core_reset``, crossing check
   * - R15
     - high
     - A visit ended by the port deficit while the class deficit remains, with a new
       quantum added on the next visit, wraps the deficit (103,424 becomes 37,888) and
       gives every class the port quantum whatever its own. The top has the same fault
       when a max bucket empties mid-visit or the other uplink needs another slice.
     - An interrupted visit keeps its deficit and resumes without a new quantum, at both
       levels. Port and slice deficits are cleared when they have nothing to send.
     - ``slice:quantum``, ``model:interrupted_visits``, ``top:shaping``
   * - R16
     - high
     - Credits sent by the fabric before this block leaves its reset are lost, and with
       more than a round trip lost a 9,216-byte packet never starts.
     - The output ``up_link_ready`` rises once the credit counters count, and the
       fabric sends no credit before it has seen it high.
     - ``top:core_reset``, ``top:credits``
   * - R17
     - medium
     - Resetting the pass-through registers with the slice drops up to eight words per
       row of the egress block's bus, which has no ready.
     - The pass-through registers have no reset, and a core reset does not disturb the
       bus. At power-up the core reset is held for eight cycles with ``pt_in_valid``
       known.
     - ``slice:reset``, ``top:core_reset``

Findings of the review of the spine and the arbiter's timing
------------------------------------------------------------

The first full layout missed setup at the uplink arbiter's deficits and routed the spine
with overflow. A revision of the plan registered the slices' offers at the spine, put a
configuration stage beside each slice and sized the spine from its worst cut. It was
reviewed by working cases through a cycle model of its rules.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R19
     - high
     - With the offers registered, a slice could be taken only once in three cycles,
       0.8% above line rate on 64-byte packets. Slice 0 at line rate loses a cycle
       whenever another slice's offer wins the round-robin, and with one 25GbE port of
       traffic on slice 1 it is served at 0.3293 packets per cycle against 0.3307
       arriving, so its buffer fills while the uplinks are three quarters busy.
     - The offers are not registered. The decision stays in one cycle, and the
       deficits' update moves to the next cycle from registered charge, cover and
       length, with a forfeited deficit read as zero. The outputs are unchanged cycle
       for cycle, so no rate changes.
     - The whole top testbench, unchanged, ``top:workload``, ``top:latency`` (11
       cycles)
   * - R20
     - medium
     - With the same cap, two slices with 64-byte packets fill only 1.33 of the two
       words per cycle, and the plan did not say that three slices are needed.
     - As R19: no cap beyond the read-out's own, so two slices fill both uplinks as
       before.
     - ``top:workload``, the model's share tests of the uplink arbiter
   * - R21
     - low
     - The spine's cut table summed the read-out as 271 bits a slice and the uplink bus
       as 271, left out four scan hops, and counted M2 and M6 tracks above what the
       technology LEF and the core grid leave. The height still held, by 1 um.
     - Recounted (1,924 signals, 45.3 tracks per micron, 71 um needed), and the spine
       is 76 um at least.
     - ``make flow-spine-cuts-top`` on the placed top
   * - R22
     - medium
     - The revision left the slice's reset of the configuration stage unstated. A stage
       without reset keeps a request accepted before a core reset and applies it to the
       slice after the reset, although AXI answered ``SLVERR``.
     - A core reset clears the stage's request with the bus's.
     - ``top:core_reset`` (a slice read accepted as the reset comes)
   * - R23
     - low
     - After an AXI reset the slave waited for the core's acknowledge to be low, which
       is also low while a slice access is still outstanding.
     - The plan names the core's busy level, which the slave reads.
     - ``top:axi_reset``

Later findings
--------------

These were found while the design was built and tested, by the reference model or by a
testbench run.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R18
     - medium
     - Four backlogged slices with ``SLICE_QUANTUM`` of 20,000, 10,000, 10,000 and
       10,000 bytes get equal shares in the reference model. One slice can fill only
       one uplink, so when the light slices have spent their quanta the free uplink
       starts a new round at once, and the heavy quantum never shows. Weights hold only
       when two or more slices share the larger quantum.
     - Fixed without holding an uplink idle. A visit carried over from an earlier round,
       whose deficit covers its offer without the new round's quantum, now goes ahead of
       the other slices that can go. The heavy slice then spends its deficit before the
       light slices' new visits and takes one quantum in every round, as long as its
       share fits its one uplink. The group is formed from the deficit compare and the
       quantum flag, which are already registers, so no register and no logic level is
       added before ``take``. With quanta of 24,014 and three of 12,007 and packets of 64
       to 3,000 bytes, the heavy slice took 1.98 times the light mean in ``top:arbiter``,
       against 1.25 with the old rule, and both uplinks stayed full.
     - ``model`` share tests of the uplink arbiter, ``top:arbiter`` (its quantum ratio
       phase)
   * - R24
     - high
     - The MAC inputs cannot meet both setup and hold at the top. Their budget of 450 ps
       at the die edge, the wire to the slice and the slice's own path from ``in_class``
       and ``in_port`` through the queue lookup to the ingress register exceed the period
       after the tree of top-route-7 (``in_class`` -79 ps of setup), while ``in_port`` needs
       52 ps more hold than the setup room allows a delay cell. The slice's own input
       budget of 500 ps hides this, since it leaves the top no wire.
     - Open. The slice's input budget is now 580 ps, which leaves the top its port buffer,
       wire and unshared clock derates, and sign-off's bar on ``in_*`` is the same 580 ps. The queue index no longer passes an adder, and the
       lookups from the pins and from the held word run side by side with the hold
       selecting last, so the slice meets 580 ps after global routing of slice-close-7e
       (about 3 ps left at the first registers). In top-route-19's sign-off, on the routed
       slice's views, the MAC inputs miss setup by at most 12.8 ps (``in_valid`` of slices 0
       and 4) and hold by 32.2 ps (FF) at ``in_port[0]`` and ``in_class[2]`` of slices 1,
       2, 5 and 6, whose clock pins the H-tree reaches 28 ps after the others.
     - slice sign-off's slack check on ``in_*``; top sign-off's slack check on ``mac_*``
   * - R25
     - medium
     - The egress bus inputs (``pt_in_*``) miss hold by 66 ps at the top after the tree of
       top-route-7. Their nets are left unbuffered at the top so that the west edge does
       not overflow, so no hold repair reaches them.
     - Open. The slice now clocks its west pass-through stage ahead of its registers'
       mean (56 ps at the fast corner in slice-close-7e), which took the slice's own hold
       buffers off these inputs (749 in slice-close-3, none in slice-close-7e). At the top, with the tree-stage views of
       slice-close-7d (44 ps of lead), slice 0's ``pt_in`` still missed hold by 67 ps
       after global routing of top-route-8, because of R27. The slice's tree cannot give
       the west stage much more lead: fed from its first net, the earliest that the tree
       offers, the lead was 68 ps at the fast corner against a goal of 140 ps (tree trial
       on slice-close-7e's scan database), so a larger lead needs a clock path of its own
       to the south-west corner. In top-route-19's sign-off, on the routed slice's views,
       hold at ``pt_in_*`` passes; the ports are still unbuffered, which the electrical
       check fails (2,052 ports).
     - top sign-off's slack check on ``pt_in_*``
   * - R26
     - medium
     - ``in_ready`` misses its 500 ps output budget by 95 ps after global routing of
       slice-close-7e. It depends in the same cycle on the admission of a SOP word that
       carries EOP, which starts padding, so its path runs through the threshold and
       free-list compares from registers that capture the MAC inputs with about 3 ps to
       spare.
     - Open, in part. ``in_ready`` is now low in the cycle after every SOP word that carries EOP,
       admitted or not, so it is formed from the input register and the writer's state
       without the admission compares. A dropped or invalid SOP word with EOP costs the
       MAC one cycle, and admitted packets are padded as before. After global routing of
       slice-close-8, ``in_ready`` missed by 22.3 ps (was 95 ps), from the writer's word
       count, whose register the tree clocked 75 ps after the mean. With that count and
       the final index clocked early, it had 28.8 ps to spare after global routing of
       slice-close-9, 41.4 ps after global routing of slice-close-11 and 47.5 ps after global
       routing of slice-close-12. In slice-close-13 (pass-through registers spread, a new
       placement) it had 21.4 ps to spare after global routing, and in slice-close-14 (the
       class table turned) 24.0 ps. No routed slice has been timed on it yet.
     - ``slice:limits`` (dropped and invalid SOP words with EOP), ``model:queue_threshold``
       and ``model:uneven_lists``, and slice sign-off's slack check on ``in_ready``
   * - R27
     - high
     - The top's registers are clocked about 1,050 ps after the clock pin at the slow
       corner (top-route-8: the slices' clock pins at 599 ps and their registers' mean
       407 ps later), so a path between a die port or the spine and a slice register
       loses 5% of the insertion that the two ends do not share on each side. That cost
       121 ps on the offer and take loop in top-route-7 and is most of the 67 ps hold miss
       of R25.
     - Open. The top's trunk and the slice's tree (about 165 ps of the slice's insertion
       is delay that the tree builder added to balance its gated branches) must get
       shorter. Without that balancing delay the slice's free registers came 170 ps
       earlier but its gated branches did not, so the mean fell by only 34 ps and setup
       lost 12 ps (tree trial on slice-close-7e's scan database); each clock gate must be
       fed from an earlier net first. Feeding the 125 late gates through buffers of
       their own from earlier nets held the free registers at 316 ps but left gated
       branches up to 555 ps, so that alone does not do it. Bounding the top's repair wires to 150 um did not
       shorten the loop (top-route-9b).
       A probe of top-route-10b's global route measured the balance that the port budgets
       depend on, since they count from the mean of the top's own registers: that mean was
       1,138.0 ps (slow) and 726.5 ps (fast), against 1,086 and 675 ps at the tree stage,
       while the slices' clock pins stayed at 606 to 636 ps and 416 to 442 ps (598 and 411
       at the tree). With the slice's 447 and 298 ps, the slices' registers came 55 to 85 ps
       before the top's mean at the slow corner and within 14 ps of it at the fast one. The
       top's tree, built on the M5 estimate, grew by 52 ps on its global routes and the
       slices' branch by 8 ps, and the two scale differently between corners (1.57 against
       1.48), because the branch to the slices is two long unrepeated wires (237 and 118 um,
       133 and 81 ps at the slow corner). A delay chain at the trunk's end can only trade
       setup at the slow corner for hold at the fast one, about 26 ps for 13.5 ps a stage.
       The global route stage now measures the balance on its routes and shortens the
       delay chain by the mean error over both corners (adding stages there stopped in the
       legalizer, so a chain that is too short stays as built). On top-route-10b's tree it removed
       2 of 7 stages and took the slices' registers from 91.8 and 6.1 ps early (slow, fast)
       to 43.1 ps early and 23.0 ps late (top-route-10c). An equal and opposite skew of
       about 30 ps at each corner stays as long as the chain's cells and the slices'
       branch scale differently. Top-route-19 repeats each 237 um branch once. At
       global routing its slice pins came 20 ps from the tree's estimate (29 ps in
       top-route-18, whose extracted pins then came another 95 ps later), and sign-off read the top's registers at 1,013 ps (slow), the
       slices' clock pins at 579 to 607 ps and their registers 0 to 36 ps after the
       top's mean; the die inputs into slices 0 and 4 miss setup by up to 12.8 ps. The
       chain's cell cannot be chosen to cancel it: timed alone with the platform's Liberty
       (a chain of five, 20 ps input slew), a ``BUFx4`` stage takes 28.7 and 14.6 ps (LVT,
       slow and fast), 23.8 and 13.3 ps (SLVT) and 38.5 and 17.4 ps (RVT), ratios of 1.97,
       1.78 and 2.22 against about 1.5 for the slices' path, so every chain cell trades the
       two corners in the same direction.
     - top sign-off's slack checks, flat timing
   * - R28
     - high
     - The offer and take loop across the spine does not close at 1.111 ns. In the placement
       of top-route-8, slice 0's ``offer_length`` left its pin 258 ps after the top's
       registers' clock, the spine took 416 ps to the arbiter, and the decision from the
       length through ``covers``, ``enough``, ``can_go_now``, ``new_round`` and ``pick``
       into the take register took 456 ps, 1,130 ps in one cycle against 1,078. After the
       tree the loop was 124 ps short over its two cycles. Registering the offers brings
       back R19, and neither a band for the arbiter (top-route-9a) nor a bound on repair
       wires (top-route-9b, 3 ps) shortened it.
     - Fixed in the RTL and met at the tree, nearly met at global routing (top-route-10b,
       with slice-close-10's tree views: after the tree's repair the offer had 1.2 ps and
       the take 36.4 ps of slack; at global routing after repair the worst offer path was
       -4.9 ps and no take path missed). The slice shows the packet behind its offer
       (``offer_next_valid``, ``offer_next_length``) and keeps a third decision behind both,
       so the scheduler's room check is a register and the take only selects at the offer
       registers and the reader. The arbiter loads view registers a cycle ahead with the
       valid, length, deficit compare and credit compares of the offer that it will see,
       from the deficit's and the credit counters' next values, and decides from registers.
       Its outputs are unchanged for the same offers. Each cycle now stands alone, with
       about 120 ps left in the offer cycle (estimate). A packet whose first words are
       written after its decision reaches the uplink a cycle later, 13 cycles planned.
     - ``slice:next_offer`` (new: the offer rule, a take with the next offer empty, a next
       offer held for its first words), ``slice:saturation`` (its bound on packets decided
       and not taken raised to three), ``top:workload`` (a new phase of two slices with
       64-byte packets for R20), ``top:latency`` (at most 14, 12 measured), ``top:credits``
       (a new phase with the last credit returned in the cycle before the decision),
       ``model:decision_depth`` (new), the model's share tests, and top sign-off's slack
       checks on ``offer_*`` and ``take``
   * - R29
     - medium
     - The ready rule of the arbiter excluded a slice "taken in the cycle before", which,
       with ``take`` naming the register in a cycle, reads as ``take`` high in the cycle
       before. Slice 2 alone with 64-byte packets: decision in cycle 0, ``take`` high in
       cycle 1, the view of cycle 2 holds the next packet and the read-out is free, but
       under that reading slice 2 is not ready in cycle 2 and is taken again in cycle 4.
       That is one take in three cycles, as in R19.
     - The ready rule now excludes a slice whose ``take`` is high in this cycle, and a
       new round leaves alone the deficit of a slice that is held or whose ``take`` is high
       in this cycle.
     - ``top:workload`` (its phase of two slices with 64-byte packets, and a phase of one
       slice that measures one take every two cycles)
   * - R30
     - low
     - The plan said that the slice meets its take budget with room to spare. The take now
       also reaches the next offer's registers through a three-way select, and these drive
       pins and need the early clock, while the slice's clock tree table still clocked the
       take's registers late. The budget to an early register is about 340 ps, not 395 ps.
       In slice-close-2 the take to the offer's word count met 395 ps by 32.9 ps, about
       -22 ps with the early clock before the select is added. In slice-close-7e the take
       to the reader's word count missed by 68.9 ps, and in slice-close-8 the offer length
       missed its output budget by 16.7 ps with the early clock.
     - The next state of the next-offer registers and flags is computed for ``take`` low and
       high, and ``take`` selects last. The plan states
       the 340 ps budget, and the tree table clocks the offer and next-offer pin registers
       early and only the reader's start registers late.
     - slice sign-off's slack checks on ``take`` and ``offer_*``, not yet run. At
       slice-close-10's global routing after repair the take into ``offer_next_length``
       missed by 15.7 ps and the ``offer_length`` and ``offer_next_valid`` outputs by 13.3 and
       13.1 ps. At slice-close-11's global routing after repair the take met
       ``offer_next_length`` by 39.6 ps and the ``offer_length`` and ``offer_next_valid``
       outputs by 0.4 and 27.2 ps, while the ``offer_next_length`` output missed by 9.5 ps.
       In slice-close-12 at the same point the take met ``offer_next_length`` by 37.1 ps,
       and the ``offer_length``, ``offer_next_valid`` and ``offer_next_length`` outputs
       missed by 4.9, 4.2 and 7.2 ps. In slice-close-13 at the same point the take's worst
       path, into the reader's late-clocked word count, missed by 2.7 ps, and the
       ``offer_valid``, ``offer_length``, ``offer_next_valid`` and ``offer_next_length``
       outputs missed by 26.7, 24.8, 17.1 and 13.7 ps (``ro_data`` by 17.9 ps), so the
       output slacks moved with the new placement by up to 35 ps. In slice-close-14 (the class
       table turned) a probe at the same point read -31.2, -47.3, -24.4 and -30.3 ps on the
       same four outputs and +19.6 ps on the take; in slice-close-14b (the SRAM band 6 um
       lower) every output met (``offer_length`` +39.4 ps) while the take missed by 74.5 ps,
       so these budgets follow the clock tree's arrivals more than the logic. The finding
       stands open until a routed slice is signed off.
   * - R31
     - low
     - ``send`` now reaches the ``offer_next_valid`` register when a decision finds the next
       offer empty, for example a 64-byte packet at an empty queue: class table read data,
       the 16-bit compare, ``send``, the full flag and the written flag into a register
       clocked 55 ps early. Endpoints of the same compute cycle already missed by 58.8 ps
       in slice-close-8. Not shown to fail.
     - The next offer's and the decision register's data load whenever they could take a
       decision, so ``send`` reaches only the full flags and ``offer_next_valid``. The plan
       gives this path an estimated miss of about 60 ps.
     - slice sign-off's slack check on ``offer_next_valid``, not yet run. At slice-close-10's
       global routing after repair the worst path into the ``offer_next_valid`` register had
       88.4 ps of slack, so the estimated miss did not appear there.
   * - R32
     - medium
     - The arbiter's view compares took the length that the take selects, so the take left
       its register, crossed the spine to the select beside the slice's pins and came back
       into the 16-bit deficit compare. In top-route-10a's placement this path from
       ``take[4]`` to slice 4's ``view_covers`` missed by 150.5 ps, the worst in the top.
     - The deficit and credit compares run against ``offer_length`` and
       ``offer_next_length`` side by side, and the select picks a result. A Yosys
       equivalence run (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct``) proved
       every one of 6,115 equivalence points against the previous arbiter and leaves 16
       unproven with the select swapped. The synthesized netlist keeps the compares apart
       (8 cell levels from ``take[4]`` to the view register). Placement repair in
       top-route-10b ended at +2.2 ps.
     - ``top:workload``, ``top:latency`` and ``top:credits`` (top bench 15 of 15), and top
       sign-off's slack checks on ``offer_*``
   * - R33
     - high
     - With ``take`` held low, five 64-byte packets to port 2 leave two waiting. When the
       take resumes, one packet to port 1 and then 300 back-to-back packets to port 0
       arrive. At some alignments the port 1 packet left after all 300 port 0 packets. The
       decision's backlog flags were registered from the queues' present state, without
       an enqueue in the read cycle, so a decision went idle with port 1 backlogged and
       every later arrival was read at once ahead of it.
     - The round-robin picks and backlog flags are taken from the queues' next state, as
       the head already was. An RTL assertion checks that a read at enqueue never passes
       over a backlogged port.
     - ``slice:port_visits`` and the port-visit monitor in every slice test
   * - R34
     - high
     - One slice with ``MIN_RATE`` 20,480 (20 bytes a cycle) and ``MIN_BURST`` 2,000 among
       eight backlogged slices took 7.4 bytes a cycle, the plain round-robin share. The min
       group was preferred only among slices that could go by deficit, so a slice that had
       spent its quantum waited at a full min bucket until every other slice had spent its
       own.
     - Slices with min tokens form a first group, chosen ahead of the round-robin whatever
       their deficit and round, and their packets are not charged to the deficit. A new
       round waits while that group holds a ready slice.
     - ``top:shaping`` (its min phase), the model's arbiter checks

Findings of the review of the arbiter's min rule
------------------------------------------------

The Uplink arbiter section was reviewed again after the min group and the carried visits
(R18, R34) went in, by working cases through the plan alone with a cycle model of its
rules.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R35
     - high
     - Three min slices at 20 bytes a cycle and 2,000 bytes of burst, S with 64-byte packets
       and two with 1,500-byte packets. Chosen round-robin by packet within the min group,
       S sent one packet each time an uplink freed while the others sent 1,500 bytes, and
       took 12.4 bytes a cycle against 20.
     - Within the min group the slice nearest its burst goes first, by an order of the
       buckets' headroom registered a cycle ahead. The plan's bound now states its
       conditions on the rates, the bursts and the packet lengths; the margins in those
       conditions (a share sum of 1.6, 0.95 for one slice, 1.5 times the wait's gain) come
       from runs of the reference model, not from a proof. S then took 20.2 bytes a cycle.
     - The model's arbiter checks (nearest-burst order, three min slices, a randomized
       bound check); no top testbench run yet
   * - R36
     - high
     - With both uplinks idle, uplink 0 holding 10 credits and uplink 1 holding 300, a
       1,500-byte packet at an empty queue is given to uplink 0 and held there, and misses
       the latency bound for an idle uplink that holds its credits.
     - Mended in the RTL. With both uplinks free, a packet is given to the one that holds
       credits for all its words, and to uplink 0 when both or neither do. Each slice's
       choice is formed from its credit views before the pick.
     - ``top:uplink_choice`` (40 and 89 credits for a packet of 47 words, the mirror case,
       both, neither, and one uplink busy with and without the credits), ``top:credits``
   * - R37
     - medium
     - A min slice chosen by deficit whose min bucket turned positive by the take cycle was
       charged on its min bucket as well, so it took 26.9 bytes a cycle against the plan's
       32 (its min rate plus its share).
     - A packet records which group chose it, and only a packet chosen for the min group
       is charged to the min bucket.
     - The model's arbiter checks
   * - R38
     - medium
     - The plan's condition that the min rates fit the two uplinks ignored padding: three
       min slices at 20 bytes a cycle with 65-byte packets fit 64 bytes a cycle but not the
       43.3 that the uplinks carry of such packets.
     - The condition counts each slice's rate against what an uplink carries of its
       packets.
     - Plan text
   * - R39
     - medium
     - The latency bound ignored the slice's max bucket and other ready slices: a slice
       whose max bucket is 9,216 bytes short waits about 9,200 cycles, and a slice that
       loses the pick to another waits for that packet.
     - The interface's latency bound now names both conditions.
     - Interface text, ``top:latency``
   * - R40
     - low
     - The plan's *ready* and *free* did not exclude a held slice or an uplink holding a
       packet, against the rule that a held uplink is given no other packet.
     - Both definitions now exclude them, as the RTL does.
     - Plan text
