Timing repair on the detailed routes
====================================

The sign-off closes timing on the routed block, and the project's
guidelines fix the last violations by an ECO on the routed database. This
record sets up three stages for that (``make route-timing``, ``make
route-eco`` and ``make route-vt``, commits d28b14d, da7b86d and 1557fd3) and what was found while making
them run on ``gcd``, the only ORFS design on the machine. The block's own
route is in the section "The block" below once it has been run.

Stages
------

``make route-timing`` loads a routed database (``5_2_route`` unless
``ROUTE_EXTRACT`` names another), extracts its parasitics with OpenRCX and
the platform's rules, writes them as ``results/STAGE.spef``, reads them for
each corner (a SPEF read once reaches only the first corner) and reports
worst and total slack, slew, capacitance and fanout violators and the five
worst paths of each kind.

``make route-eco`` runs ``route-timing`` on ``5_2_route``, then
``flow/route_eco.tcl``, then ``route-timing`` again. The script estimates
every net from placement and reads the extracted SPEF over the estimate,
loads the global routes stored in the database, starts an incremental global
route, runs ``repair_design``, the setup repair bounded as at global route
(200 iterations) and the project's hold repair in sweeps, legalizes only new
and resized cells with the others locked, takes the wires off every net on
a cell whose master, place or pins changed, routes the nets without wires
globally with the global-route stage's layer settings and then in detail
with the stock options, and stores the router's violation count. The route
before the first repair stays as ``5_2_route.pre_eco.odb``.

What the tool does on a routed database
---------------------------------------

Each finding below is from a scratch script on a copy of the clean
``gcd`` route of record 019 (``build_route/stage_test2``), one thread. For
a repair to have something to do, the copy's SDC was changed to a 470 ps
clock, 40 ps input delays and no output delays: the extracted route then
read -21.45 ps setup and +5.45 ps hold.

.. list-table::
   :header-rows: 1

   * - Sequence
     - Result
   * - ``extract_parasitics``, then an empty incremental global route and
       ``detailed_route``, in one session
     - the router reported "pin not visited" for nets that nothing had
       touched and crashed in its connectivity check; the same without the
       extraction routed to 0 violations. The extraction therefore runs in
       a session of its own.
   * - incremental global route started, then ``repair_timing``
     - RSZ-0074 ("Failed to build tree from global routes ... found route to
       1 pins, expected 2") on the first buffer attempt; after
       ``grt::have_routes``, which loads the stored guides, none
   * - ``repair_timing`` with the global route not started
     - crash in ``GlobalRouter::addDirtyNet`` on the first pin swap
   * - ``repair_timing -sequence sizeup`` with nothing kept
     - 71 nets lost their wires (81 without wires against 10 before): the
       repair takes the wires off every net that it tries. With the default
       sequence, 131.
   * - the same, then the global and detailed routers
     - 0 violations after 4 rounds, with the global route incremental or
       whole (a whole global route routes only nets without wires)

``make route-eco`` on that copy: setup -21.45 ps before and after, hold
+5.45 ps (0 ps margin given for this run, since ``gcd``'s tree has no delay
cell for the project's hold bound), 0 cells added or resized, 38 nets
without wires routed again, 0 violations after 4 rounds, 2 min 17 s.

The repair changed nothing on ``gcd``'s worst path (a full-adder chain to
an output port): it tried nine pin swaps, undid them, and ended reading
-29.5 ps for the path that the extraction reads at -21.45 ps, because each
net that it had tried was estimated again from placement in place of its
extracted parasitics. With every net estimated from the global routes
instead, it started at -45.5 ps and again changed nothing. So the stage has
been seen to run to a clean route, not yet to repair anything; whether it
repairs the block's misses is for the block's route to show.

Threshold-voltage swap
----------------------

``make route-vt`` (1557fd3) was tried on a second ``gcd`` route built with
the project's targets and ``ASAP7_USE_VT="RVT LVT SLVT"`` (work folder
``build_reco/gcd3``, one thread). Synthesis had put every logic cell on
SLVT, so nothing could be made faster: the stage kept no swap. For a test,
a scratch script swapped the 188 SLVT logic cells to RVT on the routed
database (same outlines and pins, so the wires stayed valid), and the copy's
SDC was set to a 400 ps clock, 40 ps input delays and no output delays.

.. list-table::
   :header-rows: 1

   * - Extracted route
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - before (all logic cells RVT)
     - -67.77 ps
     - -1,875.7 ps
     - +5.99 ps
   * - after ``make route-vt`` (54 swaps in one pass, 42 s)
     - +18.65 ps
     - 0
     - +5.99 ps

The after figures come from a new extraction of the swapped database.

The block
---------

Not yet run.
