Run 030: make signoff from a clean clone, to the closing step's whole route
==========================================================================

Run 030 is ``make signoff`` (``FLOW_THREADS`` 8, ``ROUTE_THREADS`` 14) on
a clean clone of 82e7f3d on a new machine (15 cores, 47 GB; the databases
of runs 024 to 029 were not on it), work folder ``build/sf_slice`` of the
clone, started at 00:44 UTC. It is the first run of the closing step as
4441c3f and 5166b03 left it (swap, resizer repair with a global route of
the touched nets, whole route from the guides, last swap) from a fresh
detailed route. Beside it ran CI on clean clones of 82e7f3d (00:44 to
01:18) and 2ef0001 (01:18 to 01:52), short ``gcd`` runs of the closing
step and of stepping B's new patch route (00:47 to 00:55), and an
experiment on the global route's setup repair (04:42 to 05:11, below).

Stages and times
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (UTC)
     - Figures
   * - synthesis, floorplan, placement
     - 00:44 to 01:10 (Yosys 5 min 12 s, global placement 7 min 45 s)
     - 80,041 cells after synthesis
   * - clock tree
     - 01:10 to 01:31 (21 min 17 s, CI beside it)
     - setup -25.17 ps (TNS -2,648 ps), hold +10.00 ps
   * - global route
     - 01:31 to 02:42 (1 h 10 min, CI beside its first 20 min)
     - setup -38.93 ps (TNS -3,511.7 ps), hold +14.31 ps, no overflow
   * - detailed route, 14 threads
     - 02:42 to 04:36 (1 h 54 min)
     - 0 violations after nine rounds (below); 1,098,230 vias; peak
       42.4 GB
   * - closing step: timing of the route (``make route-vt``, before)
     - 04:36 to 04:41
     - setup -45.79 ps (TNS -4,659.8 ps), hold +1.79 ps at the fast
       corner
   * - closing step: threshold-voltage swap for setup
     - 04:41 to 05:04 (23 min)
     - 643 swaps in 9 passes, ended when a pass kept none: setup -21.57
       ps (TNS -219.9 ps, 22 endpoints), hold +1.79 ps

Detailed route rounds (``reports/route_rounds.txt``), the same counts as
run 025's in every round, with longer rounds on this machine:

.. code-block:: text

   run                      round kind             violations  minutes  memory_mb    peak_mb
   5_2_route                    0 optimization          28365     31.9      36644      39557
   5_2_route                    1 optimization           3896     41.3      37913      42068
   5_2_route                    2 optimization           2278     20.8      36964      42429
   5_2_route                    3 optimization            134      7.5      36840      42429
   5_2_route                    4 optimization             35      1.6      36840      42429
   5_2_route                    5 guides_tiles             21      0.9      36840      42429
   5_2_route                    6 guides_tiles             15      0.6      36840      42429
   5_2_route                    7 guides_tiles              5      0.4      36840      42429
   5_2_route                    8 guides_tiles              0      0.1      36840      42429

Placement, tree, global route and detailed route repeat runs 024 and 025
to the hundredth, so the flow to the detailed route repeats on a third
machine at these thread counts.

The swap's passes (``logs/5_2_route_vt_1_swap.log``): pass 1 kept 545
swaps (-45.79 to -24.84 ps, 351 endpoints under 0 ps), pass 2 49 swaps
(-21.57 ps, 92 endpoints), passes 3 to 8 took the failing endpoints from 45
to 22 without moving the worst, and pass 9 kept none, which ends the
stage. The worst slack is that of runs 024 and 025 (-21.56 ps), with a
lower TNS (-219.9 against -423.5 ps) from the further paths that 5166b03
swaps; the stage ended in 23 min, under its 60 min limit.

Repair (``make route-eco ROUTE_ECO_REPAIRS='design setup hold'
ROUTE_ECO_DETAIL=none ROUTE_SETUP_MARGIN=10 SLEW_MARGIN=15``)
---------------------------------------------------------------------------

05:10 to 05:47 UTC, at most 5 GB (timing before 4 min, repair 32 min).
Timing before on the extracted route: setup -21.57 ps (TNS -219.9 ps),
hold +1.79 ps at the fast corner. Slew: 94 nets over the limit less 15%,
104 buffers. Setup: 123 endpoints under the 10 ps target, all repaired in
22 min (run 029: 201 endpoints): 18 buffers inserted, 1 removed, 89 cells
resized (19 up, 70 by threshold voltage), 6 pin swaps; worst setup +10.05
ps on placement estimates for the changed nets. Hold: 268 endpoints
within the 10 ps margin (worst 1.8 ps), 265 cells in one sweep, none left
within the margin. In all 387 cells added, 85 resized and 1 removed;
legalization moved no cell more than 17.9 um. 7,968 nets were taken off
(5,723 of them beside a changed cell) and routed globally with the new
ones; 7,984 nets were left without wires, stored as the route's count.

Whole route (``make route-redo``, 14 threads)
---------------------------------------------

Started at 05:47 UTC: 88,555 wires taken off, and every net of two or
more pins had a guide. The run was stopped by hand at 05:54 UTC in the
router's track assignment, before its first round, so that CI could run
on the last commits with the machine's memory (the whole route holds up
to 43 GB): with about 1 h 50 min for this route, the last swap, GDS and 40
min of sign-off, the run could not have reached the sign-off's verdict in
the time left. Run 030 has no closing route, final database or sign-off.

Experiment: the whole setup repair at global route
--------------------------------------------------

The closing step needs a second whole detailed route (about 1 h 50 min on
this machine) only because the resizer's repair on the route changes
wires. If the global route's own repair could carry setup to a margin
over the detailed route's loss (7 to 17 ps in runs 021 and 024), one
detailed route and a swap might close. The global-route stage repairs
setup with ``-max_iterations 200 -repair_tns 0 -skip_last_gasp`` (worst
path only). On a copy of this run's ``5_1_grt.odb`` (setup -38.93 ps, 625
endpoints under 0 ps on global-route parasitics), a script in a scratch
folder (not committed) ran ``repair_timing -setup -setup_margin M
-repair_tns 100`` with M = 15 and 5 ps, 4 threads each, beside the swap:

- M = 15: -38.93 ps to -22.93 ps after 10 iterations, -18.84 after 20 and
  -15.32 ps after 29 (28 cells resized), then no change of the worst
  slack in the next 51 iterations (68 cells resized, 5 buffers, TNS -3,511.7
  to -587.4 ps); the worst endpoint stayed ``u_intake.result_queue[104]``.
- M = 5: -16.28 ps after 102 iterations (TNS -402.9 ps).

Both were stopped after 29 minutes (05:11 UTC), before their hold repair
and global route, to give the closing step the machine. On this reading
the global route's repair stops about 15 ps short of zero on its own
parasitics, and with the detailed route's loss the route would again read
-22 to -32 ps, about where the swap leaves it now. So the idea does not
remove the resizer's repair on the route, nor the whole route that
follows it; it was not taken further.

Time budget
-----------

From the times above, ``make signoff`` on this machine reaches the end of
the base's sign-off about 8 h 20 min after it starts: 47 min to the tree, 1 h 10
min of global route (hold repair about half of it), 1 h 54 min of detailed
route, 1 h 11 min for the swap and the repair with their three
extractions, about 1 h 50 min for the whole route again, about 30 min for
the last swap and its extractions, 15 min for fill, final report and GDS,
and 40 min of sign-off (run 029). Stepping B's ECO adds its own whole
route and sign-off (about 3 h). Neither fits a session of 8 h beside the
landing of its results, and the databases do not outlive the machine. The
two whole detailed routes take almost half of it; the experiment above
shows that the global route's repair cannot take the place of the second.
Decision (415334d): the chain's first detailed route stops after its
first round (``CLOSE_FIRST_ROUNDS``, 1), since it serves only the
extraction that the swap and the repair read and the whole route after
the repair takes every wire off; that saves rounds 1 to 8 (73 min here)
and brings the chain to about 7 h on this machine. On ``gcd`` the chain
from the global route ran with it (round 0 left 17 violations; setup on
its extraction -239.75 ps against -239.04 ps on the finished route); on
the block the swap's and the repair's reading of a route after round 0
against a finished one has not been measured. Not tried: the global
route's hold repair (about 35 min), which the repair on the route would
then have to take up.
