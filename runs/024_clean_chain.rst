Run 024: the whole flow from a clean clone, with the closing step in the chain
==============================================================================

Run 024 is the flow of ``make signoff`` on a clean clone of cce7818 on a
new machine (15 cores, 47 GB), with every stage built from the committed
files and nothing reused. The clone was moved forward twice, each time
before the stage that the new commit changes started: to d4ba476 (the hold
margin at global route) before global route, and to 22821ec (the closing
step on the detailed route, ``ROUTE_THREADS``) before detailed route. Both
commits change only ``flow/config.mk`` (a variable that only the global-route
stage reads), ``flow/grt_post.tcl``, ``flow/flow.mk``, ``flow/route_eco.tcl``
and the ``Makefile``, so the stages before them are those of a clean checkout
of 22821ec. Stages to global route ran at 8 threads
(``FLOW_THREADS``), detailed route and the closing step's route at 14
(``ROUTE_THREADS``). Work folder ``build/sf_slice`` of the clone.

Stages and times
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis, floorplan, placement (``make place``)
     - 20 min (Yosys 2 min 23 s, grid 2 min 18 s, global placement
       3 min 51 s)
     - 80,041 cells after synthesis, as for the frozen RTL before
   * - clock tree (``make cts``)
     - 8 min 37 s
     - setup -25.17 ps (TNS -2,648 ps), hold +10.00 ps at its margin with
       2,132 hold cells and 861 delay cells in the tree: the figures of run
       020 to the hundredth, so placement and tree repeat at 8 threads
   * - global route (``make global-route``)
     - 34 min (route 2 min 29 s, the stage's own script 27 min 24 s, of
       which hold repair 19 min)
     - before any change -106.17 ps and -30.17 ps; after the tree's
       balance on the global routes -124.83 ps and -6.57 ps; setup repair
       -38.83 ps; hold repaired to a 15 ps margin: 2,210 cells (run 021:
       735 at 10 ps); at the end setup -38.93 ps (TNS -3,511.7 ps), hold
       +14.31 ps; no overflow on any layer
   * - detailed route (``make detail-route``)
     - 47 min at 14 threads, pin access 3 min 13 s
     - 0 violations after nine rounds (table below); 1,281.6 mm of wire and
       1,098,230 vias; peak 42.3 GB
   * - closing step: threshold-voltage swap (``make route-vt
       ROUTE_VT_CHECKS=setup``, part of ``make route-close``)
     - 50 min (13 passes, ended when a pass kept nothing)
     - on the extracted route before any swap: setup -45.79 ps (TNS
       -4,659.8 ps), hold +1.79 ps at the fast corner (run 021: -55.71 ps
       and -1.54 ps); after 636 swaps setup -21.56 ps (TNS -417.5 ps, 53
       endpoints), hold +1.79 ps; passes below

Detailed route rounds (``reports/route_rounds.txt``):

.. code-block:: text

   run                      round kind             violations  minutes  memory_mb    peak_mb
   5_2_route                    0 optimization          28365     13.9      36533      39384
   5_2_route                    1 optimization           3896     17.5      37962      42267
   5_2_route                    2 optimization           2278      7.2      37486      42267
   5_2_route                    3 optimization            134      3.1      37081      42267
   5_2_route                    4 optimization             35      0.7      37081      42267
   5_2_route                    5 guides_tiles             21      0.4      37081      42267
   5_2_route                    6 guides_tiles             15      0.2      37032      42267
   5_2_route                    7 guides_tiles              5      0.2      37032      42267
   5_2_route                    8 guides_tiles              0      0.0      37032      42267

The rounds' counts are within 5% of run 021's and the memory the same;
the route took 47 min in place of 1 h 49 min on this machine.

Threshold-voltage swap passes (``logs/5_2_route_vt_1_swap.log``):

.. code-block:: text

   route-vt: setup pass 1, 351 endpoints under 0.0 ps, 532 swaps kept, worst setup -34.19 ps, worst hold 1.79 ps
   route-vt: setup pass 2, 119 endpoints under 0.0 ps, 47 swaps kept, worst setup -28.83 ps, worst hold 1.79 ps
   route-vt: setup pass 3, 99 endpoints under 0.0 ps, 20 swaps kept, worst setup -25.39 ps, worst hold 1.79 ps
   route-vt: setup pass 4, 57 endpoints under 0.0 ps, 15 swaps kept, worst setup -21.56 ps, worst hold 1.79 ps
   route-vt: setup pass 5, 54 endpoints under 0.0 ps, 4 swaps kept, worst setup -21.56 ps, worst hold 1.79 ps
   ...
   route-vt: setup pass 13, 53 endpoints under 0.0 ps, 0 swaps kept, worst setup -21.56 ps, worst hold 1.79 ps
   route-vt: 636 swaps kept

From pass 5 on the worst slack did not move. The paths of the 53
endpoints left have not been read on the route; at global route the worst
ones were those of the section below.

Closing step: slew and hold on the route
----------------------------------------

``make route-eco ROUTE_ECO_REPAIRS='design hold'`` (the second half of
``make route-close``, flow of 22821ec) on the swapped route:

.. code-block:: text

   repair_design: 12 slew violations, 10 buffers in 12 nets
   route-eco: 268 endpoints within 10 ps of hold, worst 1.8 ps, 10.9 ps a cell at the fast corner, bound 0.26% of 104338 cells
   route-eco: hold sweep 1, no endpoint left within the margin, 265 cells
   route-eco: 275 cells added, 0 resized, 0 removed
   route-eco: 896 nets changed, 275 without wires, to route again

The detailed router then ran its first rounds over the whole block (1,584
then 852 violations) at 14 threads and up to 45.7 GB of the machine's 47,
and stopped 12 s into the third with ``DRT-1231``: two pins of cells that
the repair had not touched, ``u_victim_buffer.g_entry[2].line[12]`` (SE)
and bank 2's ``merged_word[417]`` (D), had no access point, where new
cells beside them and the old wires of their nets left none. The database
stayed as the swap left it. The stage now also takes the wires off the
nets of every cell within a row height of a new or resized cell (84a6573;
a scratch session on the route found 70 such nets round the three cells
matched by the two names and 5,760 round 309 cells taken at random, in
under a second), and routes at ``ROUTE_ECO_THREADS`` (8) for memory.

The second try (``make route-eco ROUTE_ECO_REPAIRS='design hold'`` on the
same swapped route, flow of 84a6573, 8 threads) repaired the same 275
cells and took the wires off 4,019 nets (3,123 of them beside a changed
cell); its router reached 40.7 GB in its first round and was killed by the
kernel for memory (exit 137) in that round, with a CI run started beside it
(itself stopped by the memory watchdog at 2 GB free). The route stays as
the swap left it (setup -21.56 ps, hold +1.79 ps at the fast corner); fill,
final, GDS and the sign-off of run 024 were not run. Whether the neighbour
nets avoid ``DRT-1231`` is not known. The closing step's router needs the
machine to itself, like the main route.

Hold margin at global route
---------------------------

Run 021 met hold at global route within a 10 ps margin (+9.6 ps), and the
sign-off on its detailed route read -3.2 ps at FF on the ``scan_in`` paths
into bank 0: the detailed route took 12.8 ps from them. The global-route
stage now repairs hold to ``GRT_HOLD_SLACK_MARGIN`` (15 ps, d4ba476) while
the other stages keep ``HOLD_SLACK_MARGIN`` (10 ps). It added 2,210 cells
in place of 735, cost no setup at global route (-38.93 ps against run
021's -39.0 ps), and the extracted detailed route read +1.79 ps of hold at
the fast corner before any repair on it, against -1.54 ps in run 021.

Why setup stops near -40 ps at global route
-------------------------------------------

A scratch session on ``5_1_grt.odb`` (global-route parasitics,
``report_checks -format full_clock_expanded``, SS, OCV derates of 0.95 and
1.05 on cells and nets) gave the six worst register paths:

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Launch clock (ps)
     - Capture clock (ps)
     - Difference (ps)
     - Slack (ps)
   * - ``u_intake.wait_drain[4]``
     - bank 0 ``macro_row[5]``
     - 572.0
     - 504.2
     - 67.8
     - -38.9
   * - ``u_intake.entry_depends[120]``
     - bank 1 ``macro_row[1]``
     - 570.8
     - 505.2
     - 65.6
     - -32.4
   * - ``u_intake.entry_depends[120]``
     - bank 0 ``macro_row[1]``
     - 570.8
     - 507.5
     - 63.3
     - -30.4
   * - ``u_drain.ack[8]``
     - ``u_intake.result_queue[104]``
     - 582.8
     - 499.3
     - 83.5
     - -25.5
   * - ``u_intake.wait_drain[4]``
     - bank 0 ``macro_row[0]``
     - 572.0
     - 505.2
     - 66.8
     - -24.8
   * - ``u_intake.entry_depends[120]``
     - bank 0 ``macro_row[3]``
     - 570.8
     - 504.2
     - 66.6
     - -24.7

Each path loses 63 to 84 ps between its launching and capturing clocks,
and the common path ends at the trunk's root buffer, whose clock
reconvergence credit is 8.6 ps. The clocks are long: the centre's leaf is
reached through the root, eight ``BUFx2`` delay cells on the centre feed
(about 150 ps), the centre node, four tree levels and two more delay cells;
bank 0's band leaf through the west trunk, bank 1's node, nine delay cells
and three tree levels. Taken without the derates, the first path's two
clocks come to about 545 ps and 531 ps, 14 ps apart; the derates of 5% on
each of two paths of over 500 ps that share only the root make up the
other 54 ps. The tree is balanced to its latest leaf's mean arrival, and
the delay cells that bring the early branches up to it are on no common
path, so each of them adds to the derated difference. The setup repair at
global route stopped after 51 of its 200 iterations on
``u_resolve.update_valid[0]`` and its last pass swapped 969 cells to a
faster threshold voltage; it cannot remove a difference in the clocks.

``make clock-groups`` on ``5_1_grt.odb`` (placement estimates of the
clock wires, no derates):

.. code-block:: text

   corner slow
   group                pins    min ps   mean ps    max ps   skew ps
   core registers      17829     470.6     502.8     544.6      73.9
   macro clocks           16     404.5     420.0     435.8      31.3
   clock-gate clocks     101     234.0     385.0     467.4     233.4
   pclk registers         86      86.9      87.9      88.3       1.4
   corner fast
   core registers      17829     257.8     282.9     307.4      49.6
   macro clocks           16     229.4     237.6     246.6      17.2
   clock-gate clocks     101     139.7     218.9     260.7     121.1
   pclk registers         86      46.8      47.4      47.9       1.1

The core registers sit about 500 ps down the tree at SS. The clock gates'
clock pins spread from 234 to 467 ps: the latest gates are reached deep in
the tree, and the leaves behind them, with the gate's own delay on top,
are among the latest, which sets the balance's target for every other
branch.

What this points at, not yet run: a shorter insertion delay (fewer delay
cells, by a faster latest branch, for instance the clock gates fed from
higher in the tree), delay that every branch needs moved
above the split so that it is common, or the centre's launching registers
led by the balance's per-register leads (``balance_clock``'s ``leads``),
judged first on the slack of the paths that those registers capture.

CI
--

CI on a clean clone of 22821ec with an empty HOME, beside the global route:
``ci: 6 passed, 0 failed, 13 min 46 s`` (coverage 13 min 30 s).
