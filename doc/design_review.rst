Design review of sf_slice
=========================

The specification was reviewed before design work, from the statement of
work and the specification alone. Each finding is a concrete case worked
through the design until it failed. The specification was then corrected,
and each finding names the testbench run, flow run or model that covers it.
Findings DR-1 to DR-11 come from the first review and R2-1 to R2-5 from a
second one. Finding RTL-1 comes from a reading of the frozen RTL. Later work
that changes the architecture is reviewed the same way and added here.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - Case
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Serious
     - A read of line X parks in cycle 6 on the only draining entry, and the
       last acknowledgment frees that entry in the same cycle. The lookup
       waits for a later free that never comes and blocks its set.
     - Waits are states tested every cycle. A lookup parked on a draining
       entry keeps its index and is eligible once the entry no longer
       drains.
     - ``+test=drain``, pipeline model
   * - DR-2
     - Serious
     - Two lookups parked on different draining entries are re-granted on
       every free and park again, wasting about 0.4 grants a cycle. With
       granted lookups counted against 8 entries and four held back, the
       rate is at most (8 - 4) / 6 = 0.67.
     - Each parked lookup wakes only on its own condition, freed entries
       are reserved for the oldest lookup parked for space, and the intake
       has 16 entries and admits a lookup only while every granted one can
       return.
     - ``+test=workload``
   * - DR-3
     - Serious
     - Draining entries counted toward the watermark, so at 18 of 24 a drain
       started every cycle until acknowledgments returned. Nearly every
       victim was drained, and a recent victim parked for a round trip
       instead of swapping back.
     - The watermark counts victims only. A drain also starts while fewer
       entries drain than lookups are parked for space.
     - ``+test=drain``
   * - DR-4
     - Serious
     - In stepping B, a QUERY with a corrected error gave up its cycle-8
       slot in the centre, the arbiter granted a read of the same bank for
       that cycle, and the scrub wrote the single-port macros in the same
       cycle.
     - The bank owns its write slot. It takes the write decision in cycle 7,
       registers the write-next-cycle bit that the arbiter reads in cycle 8,
       and writes in cycle 9. The scrub stays in the bank's write control.
     - ``+test=scrub``, pipeline model
   * - DR-5
     - Serious
     - Credits returned as pulses at the end of reset were lost when the two
       ends left reset in different cycles. The slice kept no snoop credit,
       the victim buffer filled and the slice hung.
     - Credits are held by the sender and start full after ``rst_n``, so no
       credit crosses a reset edge.
     - ``+test=reset_core``, ``+test=credits``
   * - DR-6
     - Serious
     - Clock-gated registers with a synchronous reset (victim entries,
       counters) kept their state through ``rst_n`` because the gate was
       closed, and started unknown at power-on.
     - Every clock gate's enable includes the reset, through a registered
       copy of it in each unit.
     - Four-state reset simulation, ``+test=reset_core``
   * - DR-7
     - Serious
     - Two injected bits made way 1 uncorrectable. An update of way 0
       re-encoded way 1's bad bits as good data, a later READ_UNIQUE missed
       the line, and a cluster kept a stale copy.
     - An uncorrectable way is never matched and is written back as it was
       read. A lookup that finds one and no hit elsewhere reports every
       presence bit set.
     - ``+test=ecc``
   * - DR-8
     - Serious
     - Sign-off adds 1.8 mW a macro to the clock power of its Liberty view,
       2.7 mW at 1 GHz if ungated, about 72 mW for sixteen macros. By
       estimate that exceeded the 3% static drop.
     - Each bank's macro clocks are gated and run only in cycles that read
       or write, within a budget of 2.9 mW a macro. Bumps are modelled as
       points over their pads.
     - First full sign-off run
   * - DR-9
     - Minor
     - The oldest lookup parked for space lost each freed entry to younger
       misses already in flight, and could starve.
     - Freed entries are reserved for the oldest lookup parked for space.
     - ``+test=victim_full``
   * - DR-10
     - Minor
     - With 6,000 um2 of cells the outline was 468 x 117 um, and the 471.5 um
       macro row did not fit. The planned flops alone take about 5,500 um2.
     - The outline is derived from the synthesized area (13,975 um2 with
       scan flops, core 527.04 x 131.76 um) and the row with its end
       clearance is checked against it.
     - First floorplan run
   * - DR-11
     - Minor
     - The timing budget allowed about 920 ps a cycle, leaving out register
       setup and clock derates.
     - The budget uses about 870 ps.
     - First placed timing
   * - R2-1
     - Serious
     - A back-invalidation of a new victim leaves while the result that
       gave a cluster the line is still queued. The drain overtakes the
       fill, and the cluster keeps a copy that nothing tracks.
     - A victim may drain only after the results queued when it became a
       victim have left the port. A system rule has back-invalidations
       delivered after the fills of earlier results.
     - ``+test=backpressure``, protocol model
   * - R2-2
     - Serious
     - An acknowledgment frees an entry and releases a parked read before
       the cluster's dirty data reaches the home node, so the read gets
       stale data.
     - A system rule lets a cluster acknowledge only once its dirty data is
       ordered at the home node. The acknowledgment carries a dirty bit,
       which is counted.
     - Protocol model
   * - R2-3
     - Serious
     - A READ_SHARED after an uncorrectable error allocates with only the
       requester present. The other sharers are then unknown, and a later
       READ_UNIQUE leaves their copies in place.
     - A READ_SHARED that allocates in a set with an uncorrectable way
       stores Shared with all presence bits set.
     - ``+test=ecc``
   * - R2-4
     - Serious
     - A home node that selects slices by low line-address bits fixes line
       bits 5:0 in this slice, so a set index of line bits 9:0 uses only 16
       sets and one bank.
     - The set index is hashed from the tag and is invertible.
     - ``+test=workload``, whose addresses share bits 5:0
   * - R2-5
     - Serious
     - ``rst_n`` alone empties the filter while clusters still hold lines
       of the slice, and acknowledgments of old drains can free new
       entries.
     - A system rule allows ``rst_n`` only while no cluster holds a line of
       the slice and no snoop message is in flight. The drain tag's
       generation and check bits drop stale acknowledgments.
     - ``+test=reset_core``
   * - RTL-1
     - Serious
     - An APB read has its request up and the core's acknowledgment
       synchronized (``access_req`` 1, ``ack_sync`` 1), and ``rst_n`` falls
       a few tens of picoseconds before the ``pclk`` edge that registers the
       response. The bridge's core reset, set at once by ``rst_n``, fed
       ``refuse``, ``abandon``, ``finish`` and ``issue`` combinationally, so
       it changed inside the setup window of ``apb_pready``,
       ``apb_pslverr``, the 32 ``apb_prdata`` flops and ``access_req``,
       which reset only with ``presetn``. The master could take
       ``apb_pslverr`` 0 with some bits of the read data cleared, or a
       metastable response.
     - Every decision of the bridge takes the core reset through a two-flop
       ``pclk`` synchronizer (``u_core_reset_hold``) behind the reset
       synchronizer, so every response flop sees one value of it at each
       ``pclk`` edge. ``rst_n`` is held for four ``pclk`` cycles, and an
       access may get ``apb_pslverr`` up to six ``pclk`` cycles after its
       release.
     - Reading of the RTL only. No simulation or formal check shows the old
       fault, since a two-valued simulation cannot show a setup violation.

Closure review
--------------

The runs up to the first full pass (runs 006 to 009) were read for the
causes of each failing class before closure. Each finding below names the
run or test that answers it. Findings C-1 to C-11 are open until the
sign-off run that closes their class.

.. list-table::
   :header-rows: 1
   :widths: 6 34 40 20

   * - Case
     - Finding
     - Answer so far
     - Covered by
   * - C-1
     - Detailed routing did not converge in a session: 41,623 violations
       after the first round at 38 to 41 GB, mostly M2 and M3 end-of-line
       and short markers.
     - The rail stacks under every M9 strap left pads on M4 and M6 at every
       rail, so 33% and 55% of the band's M4 and M6 tracks met a pad
       somewhere; the global router does not see them. The band's stacks
       are thinned to the M8 rails, with M3 straps and taps (9.7% and
       15.7%). M3 is reserved more at global route so that vertical wiring
       moves to M5 and M7. On the thinned grid and the density of 0.42 the
       first round left 27,574 violations (17,993 on M2, where the cell
       pins are reached) in 72 min at 6 threads, peak 36.5 GB; M2 reserved
       more (0.50) was tried at global route and rejected (run 020). The
       detailed route can stop at a round boundary and continue from its
       database (``make route-continue``). Run 021's global route was
       routed to zero violations in nine rounds and 1 h 49 min at 14
       threads (28,538 after the first, 3,757 after the second, peak
       42.3 GB), and the sign-off's routing, LVS and DRC checks passed on
       it (the DRC deck on 152 of 756 windows). The closing step's held
       route (run 028) counted 0 violations, and sign-off's routing check
       found 1,122 between its new wires and held ones, which the router
       does not check from the held side; The closing step now routes the
       whole block again from its guides after its repair (``make
       route-redo``): in run 029 it ended at 0 after eight rounds in 1 h
       34 min at 14 threads (peak 43.2 GB), and sign-off's routing, DRC
       and LVS passed on it. Run 030 routed the same global route to zero
       on a third machine with the same count in every round, in 1 h 54
       min; with two whole routes the chain to the base's sign-off takes
       about 8 h 20 min there, so the chain's first route now stops after
       one round (415334d), which is not yet measured on the block.
     - Runs 010, 017, 019, 021 (record 023), 028, 029, 030; ``make grid-tracks``
   * - C-2
     - The band's logic crowds at the centre while its corners are empty.
     - At a placement density of 0.60 the placer packed the band's logic
       against the macro row and over the centre (columns up to 52% full).
       At 0.42 it fills the band, each bank's registers stay over their own
       bank, and no band column is above 42%.
     - Runs 010 and 012
   * - C-3
     - The stock tree left branches up to 190 ps apart and about 2,900
       hold misses at FF; hold repair was bounded at 1% of the cells.
     - At global route the two worst setup paths lose 158 and 313 ps to
       skew, the victim-buffer entries behind their gates being clocked
       about 300 ps late. The tree of the specification (c1cbc7a) brings
       the core registers' skew to 41.3/20.8 ps at SS/FF and meets hold
       after the tree with a derived repair bound; at global route hold
       read -67.2 ps before its repair. The global router put the trunk on
       M2 and M4 (west stage 170 ps); clock nets above the leaves now keep
       to M5 to M7, and the tree is balanced again on the global routes:
       hold -30.3 to -10.3 ps before repair, met after it with 1,134 cells,
       repaired in sweeps that stop when one gains nothing. After the
       closing step's hold repair on the route (265 cells), hold met at
       sign-off at every corner: +18.2, +12.5 and +5.3 ps at SS, TT and FF
       (run 028).
     - Runs 010, 010f, 015 to 018, 028
   * - C-4
     - Setup at SS with the frozen RTL's gate enables had never been
       placed.
     - Placement met setup (+1.4 ps); after the tree -28.9 ps, at global
       route -123.3 ps, led by skew (C-3). With the new tree and density,
       -48.4 ps after the tree and -79.7 ps at global route after the
       bounded repair; no gate enable among the worst paths. That loss was
       in the trunk (C-3), not in the centre-to-bank wires as first read.
       With the trunk kept up and setup repair bounded at 200 iterations,
       -36.8 ps over 376 endpoints at global route (run 018). Run 021
       routed: -55.7 ps over 354 endpoints at sign-off, 52.5 ps of it on
       the worst path being skew between the centre's and bank 3's clocks;
       after 645 threshold-voltage swaps on the route (``make route-vt``),
       -31.4 ps over 75 endpoints at sign-off. Run 028 (run 025's route,
       swapped, with the closing step's slew and hold cells): -24.3 ps
       over 50 endpoints. Run 029 (setup repair of every failing endpoint
       to a 10 ps target, the whole route again, a last swap that also
       takes the cells of further paths to an endpoint): +0.9 ps at SS at
       sign-off. Met, with 0.9 ps of margin.
     - Runs 010, 015 to 018, 021 (record 023), 028, 029
   * - C-5
     - Slew at the macro clock-gate outputs, clock slew at the reset
       synchronizer, ``scan_in[0]`` without a port buffer.
     - Macro clock gates swapped to ICGx8DC at placement (410f69b); each
       ``scan_in`` gets its own port buffer at the stitch, kept by the
       re-stitch (a1e021c). The synchronizer's clock slew came from moving
       its clock pin up the tree, which the new tree no longer does. At
       sign-off on run 021's route the port buffers and every clock item
       passed; data slew is over 320 ps at 22 pins at SS (worst 389 ps), none of
       them a clock gate's output (three are clock-gate enable inputs in
       bank 0). After the closing step's slew repair on the route (10
       buffers), 8 pins at SS, 3 at TT and 2 at FF (worst 388.5 ps) in run
       028. With the repair aimed 15% under the limit and the whole route
       after it, no pin over the limit at any corner in run 029.
     - Runs 010 to 015, 021 (record 023), 028, 029
   * - C-6
     - Static IR 6.5% at TT against 3%.
     - The grid of 8ef5f19 with taps in the band gave 29% less worst drop
       on VDD than without taps in a scratch analysis. The bump grid's
       origin is stated as an assumption in *Integration of sf_slice*.
       At sign-off: VDD 1.43% and VSS 1.37% at TT (runs 021 and 028),
       within 3%.
     - Run 010 (scratch), runs 021 and 028
   * - C-7
     - DRC from the grid: M7 wider than 640 nm, V6 spacing, M4 and V4
       spacing at the centre column's north end.
     - The macro stacks' M5 and M7 pads were 1.5 um wide; four columns keep
       them at 366 and 374 nm (6fbb7a1). The sign-off's DRC passed on run
       021's route in the 152 of 756 windows that its deck ran on; the
       other windows have not been checked. On run 028's closing route
       the deck found 373 markers in 3 rules (M2 and M3 corner-to-corner,
       M4 spacing), each within 0.5 um of one of the held route's
       violations (C-1). On run 029's whole route: 0 markers in the
       deck's 152 windows. Run 032's touch-up, routed round held wires,
       left 167 markers of the same rules; run 033's touch-up, with the
       whole block routed again from its guides, 0.
     - Runs 010, 021 (record 023), 028, 029, 032, 033
   * - C-8
     - The sign-off's routing rule item was killed for memory beside CI.
     - On run 021's route the item ran to its end and passed, beside the
       threshold-voltage swap (CI, started beside it, was stopped by the
       project's memory watchdog).
     - Run 021 (record 023)
   * - C-9
     - The flow's last slack against the sign-off's is not recorded.
     - On run 021's route the flow's extraction (``make route-timing``,
       OpenRCX) read setup -55.71 ps before and -31.36 ps after the swaps,
       the sign-off -55.713 and -31.361 ps; hold -1.54 ps at the fast
       corner against the sign-off's -3.2 ps at FF and -0.03 ps at TT
       (the flow has no TT corner). The global route's estimate was 17 ps
       better than the extraction (-39.0 ps). On run 028's closing route
       the flow read setup -24.29 ps and hold +5.26 ps at the fast corner,
       the sign-off -24.292 ps and +5.259 ps at FF. Run 029: the flow +0.94 and
       +9.00 ps, the sign-off +0.936 ps at SS and +8.997 ps at FF. Run
       031's second-pass route: setup -0.56 ps in the flow, -0.565 ps at
       sign-off; hold +8.94 ps in the flow against -1.677 ps at FF on
       ``scan_in[6]``, since the flow's SDC, written at global route, kept
       that tree's reference register for the port budgets; with the
       committed SDC sourced on the route the flow read -1.80 ps. Run 032
       (T5): the flow +6.39 and +8.68 ps, the sign-off +6.392 ps at SS and
       +8.677 ps at FF. Run 033: the flow +7.59 and +7.10 ps, the
       sign-off +7.587 ps at SS and +7.098 ps at FF.
     - Runs 021 (record 023), 028, 029, 031, 032 and 033
   * - C-10
     - Stepping B must fit the layout.
     - Five spare groups of 19 cells beside each bank's write control and
       the arbiter (flow/spares.tcl); the ECO stage takes their flops for
       the new flops and places new gates beside their loads. B's merge takes the held row as read without an update, so the
       change sits at the ``held_uncorrectable`` registers, and the ECO
       stage gates them in place: 82 cells on synthesized netlists, against
       7,423 for the earlier gated way select, and 83 on a placed base
       (61 added, 22 resized) with setup met on placement parasitics after
       a repair bounded to the patch's nets. On run 025's detailed route
       the patch added 51 cells and took 13 spares, but its incremental
       route of 756 nets routed the whole block again (round 0: 1 h 12 min
       at 4 threads, 4,973 violations) and was stopped. The ECO now holds
       every net that keeps its wires as fixed shapes and routes only the
       rest (run 027, on the closing step's route). On run 031's
       second-pass route, with the placement frozen, the patch's worst
       path is one that only stepping B has: from ``update_valid`` through
       the scrub's select, the NRU rule and the check-bit encoder to
       ``merged_word``, launched about 110 to 125 ps after the merge's
       registers are clocked; setup -53.35 ps on global-route parasitics
       with new gates beside their loads, -79.36 ps on spare gates within
       25 um. On run 033's final database (run 034) the whole patch route
       and the swap took B to setup +2.71 ps and hold +7.15 ps at sign-off,
       with 69 cells added and 80 resized (149 of 300), routing, DRC and
       LVS clean; the layout fails on the function of
       ``u_regs.access_rdata[0]`` (equivalence, RTL and gate-level
       simulation), which the ECO stage's own comparison on uniform
       patterns did not see; with half of its patterns holding vectors at
       small values (89c9e5f) it finds that fault. Run 035, the same base
       with that comparison: 72 cells added and 81 resized (153 of 300 by
       ``make eco-cells``; the sign-off's goal reads 76), setup +0.52 ps
       and hold +7.63 ps at sign-off, and every check passes but the
       equivalence proof, which leaves 58 registers of the banks' SEC-DED
       cones undecided (``SIGNOFF OPEN``, a ``tool:`` row); ``make
       prove-b-registers`` proves those cones' 4,160 registers in their
       place. The cause is the coders' XOR trees, which each synthesis of
       the whole block groups differently; with the coders synthesized
       apart (``CODERS_APART=1``) both steppings hold the same coder cells,
       and on run 036's placed base the ECO stage's netlist passed the
       sign-off's equivalence item in 36 s, and that base signed off
       (``SIGNOFF PASS``); stepping B has not yet been laid out on it.
     - ``make eco-b-patch`` and ``make eco-cells`` on run 015's placed
       base; ``flow/eco_cones.py`` on synthesized netlists; runs 025, 027,
       032, 034, 035 and 036
   * - C-11
     - README picture too large; mutant 109 not analysed; CI of 41 to 44
       minutes.
     - README picture of 43 kB. Mutant 109 and CI time: see the README.
     - README
