Runs 025 and 026: the chain again on a slower machine, stepping B on the route, and a shorter tree
==================================================================================================

Run 025 is ``make signoff`` (``FLOW_THREADS=8``, ``ROUTE_THREADS`` 14) on a
clean clone of 765ac5b on a new machine (15 cores, 47 GB), work folder
``build/sf_slice`` of the clone. Run 026 is an experiment on the tree, on
a second clone with run 025's placement copied in, to global route. Stepping
B's ECO ran for the first time on a detailed route, run 025's.

Run 025: stages and times
-------------------------

Placement, tree, global route and detailed route repeat run 024 to the
hundredth (same cells, slacks, hold cells, violations per round, wire and
vias), so the flow repeats at these thread counts on another machine. The
machine was slower: the detailed router's first round took 32.4 min against
13.9 min in run 024, and every stage took about twice as long.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (the same as run 024 unless said)
   * - synthesis, floorplan, placement
     - about 25 min (Yosys 5 min 43 s, global placement 9 min 52 s)
     - 80,041 cells after synthesis
   * - clock tree
     - 24 min 6 s (CI ran beside it for the first 20 min)
     - setup -25.17 ps (TNS -2,648 ps), hold +10.00 ps, 2,132 hold cells,
       861 delay cells
   * - global route
     - 1 h 10 min 49 s, of which pin access 9 min 24 s and hold repair
       35 min
     - setup -38.93 ps (TNS -3,511.7 ps), hold +14.31 ps, 2,210 hold
       cells, no overflow
   * - detailed route, 14 threads
     - 1 h 34 min, rounds below
     - 0 violations after nine rounds; 1,098,230 vias; peak 42.3 GB
   * - closing step: threshold-voltage swap
     - 60 min, its limit (``ROUTE_VT_MINUTES``), after 8 passes
     - before: setup -45.79 ps (TNS -4,659.8 ps), hold +1.79 ps (as run
       024); after 624 swaps setup -21.56 ps (TNS -423.5 ps, 53
       endpoints), hold +1.79 ps; run 024: 636 swaps in 13 passes, -21.56 ps

Detailed route rounds (``reports/route_rounds.txt``):

.. code-block:: text

   run                      round kind             violations  minutes  memory_mb    peak_mb
   5_2_route                    0 optimization          28365     32.4      36601      39560
   5_2_route                    1 optimization           3896     37.0      37458      42310
   5_2_route                    2 optimization           2278     15.3      36711      42310
   5_2_route                    3 optimization            134      6.2      36058      42310
   5_2_route                    4 optimization             35      1.2      35791      42310
   5_2_route                    5 guides_tiles             21      0.7      35791      42310
   5_2_route                    6 guides_tiles             15      0.4      35791      42310
   5_2_route                    7 guides_tiles              5      0.4      35791      42310
   5_2_route                    8 guides_tiles              0      0.1      35791      42310

The swap's time limit (``ROUTE_VT_MINUTES``, 60) is a wall-clock limit, so
on a slower machine it may stop after fewer passes than run 024's 13; the
stage then does not repeat across machines.

The chain's next step, the closing step's slew and hold repair (``make
route-eco``), had started its timing of the swapped route when stepping B's
ECO (below) held 40 GB beside it; the timing was paused (``SIGSTOP``) to
keep the ECO alive, and the chain was not taken up again in the session,
so the closing step's route, fill, final stage, GDS and sign-off of run 025
did not run.

Stepping B's ECO on the detailed route
--------------------------------------

``make eco-b ECO_BASE=<copy of run 025's 5_2_route.odb before the swap>``
(``ECO_THREADS`` 4), after ``make synth-b`` (25 s). The base is the
detailed route without fill, since no final database of the base existed.

- Patch: ``eco_cones.py`` found 2,061 endpoints that differ between the
  base and B's synthesis, 13 after gating each bank's 8
  ``held_uncorrectable`` outputs with a new AND2 and after rectification;
  the rest were mended by new cones (the four new ``held_corrected`` flops'
  inputs, eight loads of the tree, the identification register's bit 0):
  60 cells to build, 305 patch lines. Its check of the patched base against
  B's synthesis: 20,481 endpoints compared, 0 differ, 0 missing. 51 cells
  added, 13 spares taken (among them the four new flops, from the spare
  groups beside each bank's write control and the arbiter), 12 removed.
- Placement of the new cells: largest displacement 7.2 um, HPWL unchanged
  to 0.01%.
- Timing on placement parasitics after the patch: setup -206.3 ps on bank
  3's ``merged_word``; the bounded repair of the patch's nets added 8 cells
  and resized 164.
- Route: 756 nets without wires routed again. The router held 40.5 GB at
  4 threads (the whole die's workers in its first round, with few nets to
  route); its first round reached 30% with 1,528 violations after 18 min.
  Its first round ended after 1 h 12 min with 4,973 violations (peak
  41.2 GB). Its second round had reached 60% with 2,798 violations after
  about 50 min when it was stopped by hand, since it could not end within
  the session. Why a route of 756 nets takes this long and this much
  memory was not read. The ECO's fill, final report, GDS and cell count
  did not run.

Where the setup is lost: leaf groups
------------------------------------

A leaf group is the set of registers below one tap of the tree: a free
region (``centre``, ``band0`` to ``band3``) or one region of a gate's
registers (``g_bank_0_u_bank_merged_gate_gate_band0``, say). The new
``make clock-pairs`` (``scripts/clock_pairs.tcl``) writes, for every path
under 70 ps of slack at SS in the functional mode, its launching and
capturing groups; ports count as IO. On run 025's global route (global-route
parasitics), the worst slack between groups:

.. code-block:: text

   slack ps  paths  launch > capture
   -38.9       371  centre > band1
   -30.7      1586  IO > centre
   -25.7       650  IO > band1
   -25.5      1672  centre > band3
   -24.3        60  centre > g_bank_0_u_bank_merged_gate_gate_channel0
   -23.6      1290  centre > band2
   -22.9        58  centre > g_bank_3_u_bank_merged_gate_gate_channel7
   -19.3        98  centre > g_bank_0_u_bank_merged_gate_gate_band0
   -10.3       724  band1 > centre

``band1`` holds bank 0's macro-row registers, placed between the centre and
bank 1. The paths both ways between the centre and band 1 miss (-38.9 and
-10.3 ps), so no offset between the two groups removes both: their sum
bounds the best worst slack that clock offsets can reach at -24.6 ps. The
input paths to the centre miss by 30.7 ps: the input budget counts from
the register whose clock is nearest the mean, here a bank 2 register 585 ps
down the tree through its gate, against the centre's capture clock of
495 ps, and the derates on the two clock paths, which share only the root,
take about 50 ps of it.

The tree's branches before the balance
--------------------------------------

Taking each leaf net's mean clock arrival at SS without derates on run
025's tree (placement parasitics) and subtracting the delay cells above it
gives the arrival that each branch has before the balance. The latest
branches are all the banks' split gates (a gate whose registers lie in
several regions, with a tap in each): bank 0's ``raw_gate`` and
``result_gate`` at 431 to 441 ps, reached through the root (62 ps), the
west trunk (119 ps), bank 0's node (166 ps), a gate buffer (204 ps), the
``ICGx5`` (288 ps, 84 ps for the gate on its long net) and 76 ps more to
the taps' first buffer, then two levels. Free regions lie at 200 to 400 ps
before the balance, so the balance pads them with up to eight delay cells
(150 ps on the centre feed).

Run 026: split gates on the node, ICGx8DC, clock offsets
--------------------------------------------------------

Run 026 changed three things at once on run 025's placement, to judge at
global route: split gates hang on their node directly instead of behind a
gate buffer (``split_on_node``), split gates take ``ICGx8DC`` instead of
``ICGx5``, and each leaf group's target moves by the offsets that
``scripts/clock_offsets.py`` computed from run 025's global-route pairs
above (limit 30 ps; band1 +20.9 ps, centre +7.1 ps, band3 +7.5 ps, band2
+5.6 ps and four merged-row groups +1.2 to +6.3 ps; the script's own
estimate: worst slack between groups -38.9 to -25.1 ps). A clone with the
offsets alone was started, and stopped by hand during its tree to keep
memory for the detailed route; it gave no figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 025
     - Run 026
   * - balance target after the tree, SS / FF
     - 495.5 / 245.2 ps
     - 438.1 / 223.8 ps
   * - mean register clock arrival after the tree, SS, no derates
     - 455.3 ps
     - 403.3 ps
   * - after the tree: setup, TNS, hold cells, delay cells
     - -25.17 ps, -2,648 ps, 2,132, 861
     - -33.81 ps, -2,399 ps, 2,855, 900
   * - balance target at global route, SS / FF
     - 592.1 / 311.4 ps
     - 539.8 / 295.9 ps
   * - global route before any change: setup, hold
     - -106.17, -30.17 ps
     - -127.56, -42.62 ps
   * - after the balance on the global routes: setup, hold
     - -124.83, -6.57 ps
     - -119.59, -20.43 ps
   * - after the setup repair: setup, endpoint TNS, failing endpoints
     - -38.83 ps, -3,561 ps, 357
     - -35.34 ps, -1,227 ps, 112
   * - hold within 15 ps before its repair: endpoints, worst
     - 2,179, -6.6 ps
     - 3,491, -20.4 ps
   * - end of global route: setup, TNS, hold, hold cells
     - -38.93 ps, -3,511.7 ps, +14.31 ps, 2,210
     - not reached: the stage was stopped during its hold repair by the
       memory watchdog beside the ECO's route (00:46), before its database
       was written

On the global routes the balance did not hold the offsets' groups at their
targets: after its first round the latest leaf was 49 ps past the target
and five rounds left it 28.9 ps past, where run 025's balance ended 10.3 ps
past. After its setup repair run 026 was 3.5 ps better in worst slack and
left a third of run 025's failing endpoints, at the cost of 1,312 more
endpoints within the hold margin, a worse hold start (-20.4 against
-6.6 ps) and 723 more hold cells after the tree. The stage did not end, so
the end of global route and everything after it were not measured; the
flow keeps its tree and no offset until a run measures them to the
detailed route.

What was not run: the offsets and the tree change apart; offsets computed
again on run 026's own global route; a detailed route of run 026.
