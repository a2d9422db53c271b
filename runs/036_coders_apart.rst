Run 036: the SEC-DED coders synthesized apart (``CODERS_APART=1``)
==================================================================

Run 035 left stepping B's sign-off ``SIGNOFF OPEN``: its equivalence
proof, B's final netlist against B's own synthesis, left 58 registers of
the banks' SEC-DED cones undecided at the sign-off command's conflict
limit (``checked_word``, ``merged_word``, ``checked_corrected``,
``checked_uncorrectable``). Run 036 finds why, and lays out a new base
with the remedy of afb4242 (``flow/coders.mk``): a clone of afb4242 with
its build folder empty, ``make CODERS_APART=1`` up to the first detailed
route, then the closing step and the rest of ``make CODERS_APART=1
signoff`` to the GDS, and the sign-off run by hand with ``--record``.
Machine: 15 cores, 47 GB, as runs 033 to 035.

Cause
-----

Read from the netlists, in scratch scripts of this run (not in the tree):

- The 58 undecided registers are the 58 outputs of ABC's ``abc.rest.aig``
  of run 035's equivalence check that are not constant. The four cones
  opened read 68 to 71 inputs through 360 to 615 AND nodes; ``&fraig -x
  -C 50000`` then ``&sat -C 50000`` on one of them (603 nodes) ran 10 s and
  left it as it was.
  They are XOR trees: the cone of ``g_bank[0].u_bank.checked_word[251]``
  reads the 64 bits of way 3's ``raw_word`` through 137 cells in A's
  synthesis, 130 of them XOR or XNOR, and through 134 in B's, 127 of them
  XOR or XNOR. Both hold the six 32-bit syndrome trees and the 64-bit
  parity, but group the bits into different sub-trees: counted by the
  number of bits that each XOR cell reads, A's cone has 10 cells of 3 bits,
  20 of 4 and one of 42, B's 6, 24 and none, with one of 33 and one of 31
  that A lacks.
- Within stepping A's flat synthesis (run 033's), the decoder of way 0 of
  bank 0 and that of way 3 differ in the same way, so the trees depend on
  the rest of the design that ABC maps with them.
- With the 32 decoders kept as modules of the block's synthesis
  (``SYNTH_KEEP_MODULES``), the 32 are the same netlist within a run, but
  A's run and B's run map them differently (1,940 and 1,954 lines, their
  first cells differ).
- Synthesized alone, each coder is the same netlist in each of the three
  runs made (the same file byte for byte). In
  ``make synth`` and ``make synth-b`` with ``CODERS_APART=1`` (afb4242, a
  scratch copy), A's and B's netlists hold 14,720 coder cells each, with
  the same cells and connections inside the coders; only the names of 128
  encoder input nets, which the rest of each synthesis names, differ.
  Synthesis area 33,926 um2 (run 033's synthesis: 33,817 um2).

Two equivalence trials with the decoders kept as modules were not carried
to a verdict: run 035's final netlist against such a synthesis of B was
stopped after the third result above, and run 033's base against such a
synthesis of A left 2,264 registers undecided at the default time-out (a
run with ``patience = 3`` was stopped). Neither base holds decoders of
that form, so neither trial could close the item.

Equivalence on a placed base
----------------------------

The ECO stage on run 036's placed base (``make eco-b-patch
CODERS_APART=1`` in the scratch copy, ``ECO_BASE`` a copy of run 036's
``3_place.odb``, ``ECO_THREADS=4``; 20:59 to 21:00 UTC) added 57 cells,
took spare flops ``spare_bank0_sdfh_0``, ``spare_bank1_sdfh_0``,
``spare_bank2_sdfh_0`` and ``spare_bank3_sdfh_1``, and ended at setup
-0.77 ps on placement parasitics after its repair. ``signoff run`` of B's
configuration with ``files.odb`` set to that ``6_0_eco.odb`` and
``--only equiv`` (21:02 to 21:03):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 36 s
           note: compared only with scan_en = 0

Run 035's proof of the same item took 30 min and left 58 registers
undecided.

Base layout
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (UTC)
     - Figures
   * - synthesis (coders apart), floorplan, placement
     - 20:43 to 20:58
     - design area 35,983 um2 at placement (run 033's chain: 35,865 um2)
   * - clock tree
     - 20:58 to 21:07
     - setup -30.62 ps (TNS -6,410.0 ps), hold +10.00 ps (run 031:
       -33.74 ps, TNS -2,816.3 ps, +10.00 ps)
   * - global route
     - 21:07 to 21:42 (35 min; setup repair 8 min, hold repair 15 min,
       1,848 hold cells)
     - setup -66.53 ps (TNS -7,900.5 ps), hold +4.67 ps, no overflow (run
       031: -40.09 ps, TNS -3,684.1 ps, +5.28 ps, 2,013 hold cells)
   * - detailed route, round 0 only, 14 threads
     - 21:45 to 21:59 (round 13.1 min)
     - 28,094 violations left, peak 39.7 GB (run 031: 29,096)
   * - closing step: timing of the round-0 route
     - 22:00 to 22:02
     - setup -89.57 ps (TNS -15,092.0 ps), hold +0.38 ps (run 031:
       -49.00 ps, TNS -7,887.2 ps, +3.68 ps)
   * - closing step: threshold-voltage swap for setup
     - 22:02 to 22:09
     - 218 swaps in 13 passes: setup -44.01 ps (run 031: -25.01 ps)
   * - closing step: resizer repair
     - 22:15 to 22:27
     - slew 73 buffers on 66 nets; setup repair ended at -33.55 ps against
       its 10 ps margin (run 031: +0.65 ps); 295 cells added, 249 resized; hold 152 cells, at the
       stage's bound (FLW-0001); 8,389 nets without wires for the whole
       route
   * - closing step: whole route from the guides
     - 22:28 to 23:14 (46 min)
     - 0 violations in five rounds (below), peak 42.7 GB
   * - closing step: last swap for setup and hold
     - 23:14 to 23:28
     - extracted before: setup -11.81 ps (TNS -68.2 ps), hold +3.38 ps;
       78 swaps; after: setup +0.10 ps, hold +5.68 ps. The closing step
       ended after its first pass (``route-close: pass 1 ends at setup
       0.10 ps``; run 031's first pass: -8.95 ps)
   * - touch-up: split, skew and hold repair
     - 23:28 to 23:40
     - on the closed route's extraction setup +0.10 ps, hold +5.68 ps; no
       net split for slew; 77 registers clocked later through a delay cell
       (margin 15 ps); 66 hold cells; 143 cells added, 1,679 nets without
       wires
   * - touch-up: whole route from the guides
     - 23:40 to 00:25 (45 min)
     - 0 violations in seven rounds (below), peak 42.8 GB
   * - touch-up: last swap for setup and hold
     - 00:25 to 00:37
     - before: setup -0.36 ps (TNS -0.36 ps), hold +0.90 ps; 13 swaps;
       after: setup +2.07 ps, hold +0.90 ps (stamp
       ``results/5_2_route.touched``)
   * - fill, final report, GDS
     - 00:37 to 00:44
     - the chain then started its own sign-off, without ``--record``,
       and was stopped there (below)
   * - ``signoff run signoff/sf_slice.toml --record --out
       build/signoff/full036``
     - 00:44 to 01:04 (20 min)
     - ``SIGNOFF PASS sf_slice: 28 passed`` (below)

Reading the global route's worst paths (a scratch session on
``5_1_grt.odb`` with the committed SDC sourced after the tree, as the
route stages read it; run 033's global route read the same way): run
036's worst path runs from ``u_resolve.update_way[1]`` through the way
select to bank 3's encoder of way 7 and ``merged_word[510]`` (-65.9 ps),
and loses its time at one net, an AND3x4 driving 123.9 fF at a slew of
251.8 ps into an AOI21x1 of 327.7 ps, ahead of the encoder's six XNOR
levels (203 ps). That is a slew and sizing repair, which the closing
step's resizer repair makes. The encoder apart has not made the merge
registers as a whole slower: 42 of the 2,048 ``merged_word`` registers are
within 20 ps of a miss in run 036, 100 in run 033 (worst -26.6 ps there).
The endpoints that miss are led in both runs by ``u_intake.result_queue``
(290 in run 036, 159 in run 033).

Detailed route rounds (``reports/route_rounds.txt``):

.. code-block:: text

   run                      round kind             violations  minutes  memory_mb    peak_mb
   5_2_route                    0 optimization          28094     13.1      36321      39663
   5_2_route_redo_1             0 optimization          28474     12.8      36788      39775
   5_2_route_redo_1             1 optimization           3528     16.7      38246      42601
   5_2_route_redo_1             2 optimization           2274      7.6      37326      42651
   5_2_route_redo_1             3 optimization             63      3.2      37262      42651
   5_2_route_redo_1             4 guides_tiles              0      2.1      37059      42651
   5_2_route_redo_2             0 optimization          28205     12.6      37009      39870
   5_2_route_redo_2             1 optimization           3511     16.2      38296      42298
   5_2_route_redo_2             2 optimization           2274      7.3      37270      42784
   5_2_route_redo_2             3 optimization             68      3.2      36333      42784
   5_2_route_redo_2             4 guides_tiles              7      1.1      36333      42784
   5_2_route_redo_2             5 guides_tiles              7      0.1      36333      42784
   5_2_route_redo_2             6 stubborn_tiles            0      0.6      36333      42784

Sign-off of the base
--------------------

``make CODERS_APART=1 signoff`` carried the chain from the closed route
through the touch-up, fill, final report and GDS; its own sign-off run,
which has no ``--record`` and would have failed the record check against
run 033's figures, was stopped as it started (00:44), and ``signoff run
signoff/sf_slice.toml --record --out build/signoff/full036`` ran in its
place (the clone's ``runs/signoff.csv`` took the figures; they are not
committed, since this README's commit builds run 033's base by default):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 105 s
   PASS  slack        42 of 42 items passed, 394 s
   PASS  drc          3 of 3 items passed, 1024 s
   PASS  routing      6 of 6 items passed, 1059 s
   PASS  clocks       16 of 16 items passed, 1113 s
   PASS  lvs          7 of 7 items passed, 324 s
   PASS  rtl          7 of 7 items passed, 1183 s
   figures: ... synth_cells=81929 die_area_um2=72307 core_area_um2=69443
     cell_area_um2=14771 wire_length_um=1.2905e+06 power_mw=77.457 period_ns=1
     setup_slack_ns=0.002066 hold_slack_ns=0.000896 timed_endpoints=76574
   SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

Setup +2.07 ps at SS and hold +0.90 ps at FF (run 033: +7.59 ps and
+7.10 ps); 81,929 cells after synthesis (run 033: 80,142); power
77.46 mW. The project's own checks on the final database, run by hand
after the sign-off as the chain runs them (01:09 to 01:14): ``make
scan-shift`` passed in 214 s (chain 0 of 84 flops on ``pclk``, chains 1 to
7 of 2,546 or 2,547, each shifted and compared), ``make check-floorplan``
``all passed``, ``make slvt-share`` passed with SLVT at 19.8% of 97,198
cells (limit 35%; run 031: 8.4%), and ``scripts/four_state.sh``
``four_state: PASS``. ``make views REV=a`` was not run on it. The picture
is ``runs/036_layout.png`` (``make layout-picture``).

Not done in this run
--------------------

Stepping B on this base: ``make eco-b CODERS_APART=1`` with
``ECO_BASE`` this run's ``results/6_final.odb``, then B's sign-off. The
ECO stage on the placed base took other spare flops than run 035 (above),
so B's ``[frozen] except`` list must follow the names that the ECO log of
the routed base gives. The closed route before the touch-up and the
round-0 route were kept as copies outside the build folder for a restart.
