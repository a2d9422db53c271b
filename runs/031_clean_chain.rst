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
     - from 22:11
     -

The machine is faster than run 030's: placement and tree took 27 min
against 47, and CI's flow to placement 17 min 58 s against 27 to 34 min.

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

Not run
-------

The closing step, the whole route, sign-off, stepping B on a routed base
and the views had not run when this record was written; the rows below are
filled in as they end.
