Run 031: make signoff from a clean clone of the repaired RTL
============================================================

Run 031 is ``make signoff`` (``FLOW_THREADS`` 8, ``ROUTE_THREADS`` 14,
``CLOSE_FIRST_ROUNDS`` 1) on a clean clone of 9362902 on a new machine (15
cores, 47 GB; no database of earlier runs on it), started at 20:38 UTC. It
is the first layout of the RTL with the repairs of 9362902 (``ERR_LOG``
names one error, the APB bridge's synchronized core reset), and the first
run on the block of the chain whose first detailed route stops after round
0 (415334d). Beside it ran CI on a clean clone of 6e1a5d9 (21:43 to
22:03), short ``gcd`` runs of stepping B's patch route, and trials of the
ECO stage on this run's tree database (below).

Stages and times
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (UTC)
     - Figures
   * - synthesis, floorplan, placement
     - 20:38 to 20:55
     - 80,142 cells after synthesis (run 030: 80,041)
   * - clock tree
     - 20:55 to 21:05 (10 min)
     - setup -33.74 ps (TNS -2,816.3 ps), hold +10.00 ps
   * - global route
     - 21:05 to 22:11 (1 h 6 min; setup repair 25 min, hold repair 21
       min, 2,013 hold cells)
     - setup -40.09 ps (TNS -3,684.1 ps), hold +5.28 ps, no overflow;
       busiest cut lines M2 94.5%, M4 94.6%, M6 93.9%
   * - detailed route, round 0 only, 14 threads
     - 22:11 to 22:32 (round 16.4 min)
     - 29,096 violations left, peak 40.0 GB (run 030's round 0: 28,365,
       31.9 min)
   * - closing step: timing of the round-0 route (``make route-vt``,
       before)
     - 22:32 to 22:35
     - setup -49.00 ps (TNS -7,887.2 ps), hold +3.68 ps at the fast corner
       (run 030 on its whole route: -45.79 ps, TNS -4,659.8 ps, +1.79 ps)
   * - closing step: threshold-voltage swap for setup
     - 22:35 to 22:41 (6 min)
     - 869 swaps in 7 passes, ended when a pass kept none: setup -25.01 ps
       (TNS -995.2 ps, 81 endpoints), hold +3.68 ps
   * - closing step: resizer repair (``make route-eco``)
     - 22:43 to 22:55
     - slew 134 buffers on 129 nets; setup to +0.65 ps (19 buffers, 66
       resized); hold 138 cells to +9.21 ps, at the stage's bound of
       0.13% of the cells (FLW-0001); 292 cells added, 64 resized; 6,991
       nets without wires for the whole route
   * - closing step: whole route from the guides (``make route-redo``)
     - 22:56 to 23:48 (52 min, rounds 48 min)
     - 89,710 wires taken off; 0 violations in eight rounds (below), peak
       42.9 GB
   * - closing step: last swap for setup and hold
     - 23:48 to 23:56
     - extracted before: setup -14.41 ps (TNS -361.8 ps), hold +8.23 ps;
       60 swaps; after: setup -8.95 ps (TNS -111.0 ps), hold +8.23 ps
   * - fill, final report, GDS
     - 23:58 to 00:07
     - 95,057 cells
   * - ``signoff run signoff/sf_slice.toml --out build/signoff/full``
     - 00:07 to 00:31 (24 min)
     - ``SIGNOFF FAIL sf_slice (not signed off): 26 passed; failed: slack,
       electrical, record`` (below)
   * - project checks on the final database
     - 00:31 to 00:37
     - ``make check-floorplan``, ``make slvt-share`` (SLVT 8.4% of 95,057
       cells), ``make scan-shift`` (eight chains of 2,547 flops, 295 s) and
       ``scripts/four_state.sh`` passed

``make signoff`` was stopped at 00:37, as it started the views of revision
A, so that a second closing pass could have the machine (below); stepping
B's ECO in that chain would have used the clone's older ECO scripts and
patches, so it was not wanted.

Detailed route rounds (``reports/route_rounds.txt``):

.. code-block:: text

   run                      round kind             violations  minutes  memory_mb    peak_mb
   5_2_route                    0 optimization          29096     16.4      36944      39968
   5_2_route_redo_1             0 optimization          29252     15.0      36887      39917
   5_2_route_redo_1             1 optimization           3935     19.4      38402      42867
   5_2_route_redo_1             2 optimization           2205      9.1      37914      42867
   5_2_route_redo_1             3 optimization             31      3.5      37153      42867
   5_2_route_redo_1             4 guides_tiles              6      1.0      37007      42867
   5_2_route_redo_1             5 guides_tiles              1      0.1      37007      42867
   5_2_route_redo_1             6 guides_tiles              1      0.0      37007      42867
   5_2_route_redo_1             7 stubborn_tiles            0      0.3      37007      42867

Sign-off
--------

The first layout of the repaired RTL, and the first ``make signoff`` to
run from a clean clone to the sign-off's verdict, 3 h 53 min from the
start (run 030's estimate on the slower machine was 8 h 20 min):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 412 s
   FAIL  electrical   7 of 13 items passed, 528 s
           fail slew/func/SS: 21 pins over; worst _115615_/B 0.3493 ns (at most 0.32)
   FAIL  slack        39 of 42 items passed, 533 s
           fail setup/func/SS: -0.008948 ns (at least 0), g_bank[0].u_bank.result_hit$_DFF_P_/QN
                to u_intake.result_queue[138]$_DFFE_PP_/D; 25 of 38126 endpoints miss, by 0.111 ns in all
           fail hold/func/FF: -0.000936 ns (at least 0), scan_in[6] to
                g_bank[0].u_bank.held_word[441]$_DFF_P_/SI; 1 of 38122 endpoints miss
   PASS  ir           2 of 2 items passed, 955 s
   PASS  routing      6 of 6 items passed, 1176 s
   PASS  drc          3 of 3 items passed, 1236 s
   PASS  rtl          7 of 7 items passed, 1422 s
   FAIL  record       16 of 17 items passed, 0 s
           fail excepted_endpoints: 2096, recorded as 2188 (within 0.02)
   SIGNOFF FAIL sf_slice (not signed off): 26 passed; failed: slack, electrical, record;
     not applicable: frozen, antenna, rebuilt, levels, faults

Setup matches the flow's last extraction to the picosecond (-8.95 ps); the
worst path runs from bank 0's ``result_hit`` through the centre's
resolution to the intake's result queue, with its launching clock 98 ps
later than its capturing one. The slew misses (up to 357 ps at FF against
320) are on pins that the whole route left behind the pass's slew repair,
and the hold miss is the ``scan_in[6]`` port path at FF, which the flow's
own hold figure (+8.23 ps) does not hold. The record fails because the
design's count of excepted endpoints changed with the bridge's new
synchronizer (2,096 against run 029's 2,188); it is renewed with ``signoff
run --only slack --record`` on a layout that passes. Equivalence, RTL,
gate-level simulation, crossings, routing, DRC, LVS and IR passed.

The machine is faster than run 030's: placement and tree took 27 min
against 47, and CI's flow to placement 17 min 58 s against 27 to 34 min.

The route after round 0 still holds 29,096 violations, so its extraction
is that of an unfinished route: it read setup 3.2 ps worse than run 030's
whole route and TNS 1.7 times larger, and the swap ended 3.4 ps worse over
81 endpoints against 22. The repair then reached only +0.65 ps at setup
(run 030: +10.05 ps), so the whole route starts with less margin than in
run 030. Whether the cut costs setup at sign-off is read from the last
swap below.

ECO stage on the tree database
------------------------------

Stepping B's ECO stage (``make eco-b-patch``) ran on a copy of this run's
``4_cts.odb`` with B synthesized from the tree of 776283b and later. A base
without routes stops the stage at ``6_0_eco.odb``, so this measures the
patch, its placement and its repair only, on placement parasitics.

.. code-block:: text

   eco_b: 52 cells added, 13 spares used, 1 cells left driving nothing
   eco_b: 31 base cells of another width, 20 kept in place, 11 set back
   eco_b: 1 widened base cells set back after the placement check
   eco_cones: 20483 endpoints compared at seed 2, 0 differ, 0 missing
   eco_b: repaired timing on placement parasitics
   worst slack max -92.02

The base read -23.12 ps on the same parasitics. The repair itself reached
+0.075 ps with 101 resizes; the frozen placement then set back the base
cells that no longer fit at their places, and the worst path starts at
``u_resolve.update_valid[1]``, whose wider flop the placer's blocked-layer
check refused (131 ps from clock to output into the patch's inverter on a
spare at the arbiter). With every width change set back the same trial
read -150.47 ps. A first form that marked every base cell dont-touch
stopped the repair (RSZ-3006, no buffer in front of a dont-touch load).

Second closing pass
-------------------

From the sign-off's setup, slew and hold misses, the repair, whole route
and last swap ran once more on a copy of the closed route (a clean clone
of ab47bff, the same flow scripts for the base), by hand with the chain's
settings: the repair on the whole route's extraction reached its setup
target (+10.13 ps; 18 buffers, 51 resized), repaired slew on 27 nets (16
buffers) and hold at 25 endpoints (25 cells, +10.03 ps), 59 cells added
and 47 resized, 2,212 nets for the whole route, which started at 00:38.
The whole route reached 0 violations in seven rounds (29,484, 3,729,
2,397, 78, 4, 4, 0; 00:38 to 01:33), and on its extraction setup read
-0.56 ps at one endpoint (TNS -0.56 ps) and hold +8.94 ps; the last swap
(01:33 to 01:37) found nothing to swap. From this the chain's closing
step repeats the repair, whole route and last swap while setup is
negative, up to ``CLOSE_PASSES`` (2) passes. The fill, GDS and sign-off of
this second pass were still running when this record was last written.

Not run
-------

Stepping B on this base and the views of either revision.
