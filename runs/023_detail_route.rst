Run 021 routed in detail, and its sign-off
==========================================

Run 021's global route (the frozen RTL e1fc773 with the flow of 1d004a5 on
run 020's tree, record "016 to 021: the tree's wires at global route, and the router's first round on the thinned grid", setup
-39.0 ps and hold +9.6 ps at global route) was routed in detail with
``make detail-route FLOW_WORK=build/r021 FLOW_THREADS=14`` on the flow of
cd0c2ce (the route stage of 2dc504d), with the machine otherwise idle for
the router's first three rounds. Thread count 14, pinned for this run.

Detailed route
--------------

``reports/route_rounds.txt``:

.. code-block:: text

   run                      round kind             violations  minutes  memory_mb    peak_mb
   5_2_route                    0 optimization          28538     34.5      36226      39443
   5_2_route                    1 optimization           3757     44.5      37510      42262
   5_2_route                    2 optimization           2183     18.4      37030      42262
   5_2_route                    3 optimization             73      7.9      36905      42262
   5_2_route                    4 guides_tiles             21      1.6      36845      42262
   5_2_route                    5 guides_tiles              8      0.7      36845      42262
   5_2_route                    6 guides_tiles              2      0.3      36845      42262
   5_2_route                    7 guides_tiles              2      0.4      36845      42262
   5_2_route                    8 stubborn_tiles            0      0.6      36845      42262

Pin access took 7.8 min, the whole route 1 h 49 min, and the router ended
with no violations. Wire 1,280.5 mm (M2 208.7, M3 330.2, M4 291.3, M5 203.0,
M6 216.3, M7 31.1 mm) and 1,089,525 vias. Against run 009 (the RTL before
freeze, older grid, 8 threads): 28,538 violations after the first round
against 41,623, 3,757 after the second against 8,224, and the route ran to
its end inside one session. The first round matched the scratch
measurement on run 017's global route (27,574).

Timing on the extracted route
-----------------------------

``make route-timing`` (OpenRCX with the platform's rules, both corners):

.. code-block:: text

   setup  WNS -55.71 ps   TNS -5,458.2 ps
   hold   WNS  -1.54 ps   TNS     -4.08 ps
   slew   15 pins over the 320 ps limit (worst 389 ps, bank 1's checked_tag
          scan flops and a repair buffer)

The extracted route reads 17 ps worse than the global route's estimate
(-39.0 ps). The worst path runs from an intake register
(``u_intake.entry_depends[56]``) to bank 3's ``read_tag[30]``: the launching
register's clock arrives at 548.2 ps and the capturing one's at 495.7 ps, so
52.5 ps of the miss is the tree's skew between the centre and bank 3, and a
``BUFx10`` driving 25 loads (41.4 fF) reaches bank 3 over a wire that adds
about 110 ps to the next gate.

Sign-off of the route before any repair on it
---------------------------------------------

The route as the router left it was filled, finished and streamed to GDS in
a copy of the work folder (``build/r022``, ``make gds FLOW_THREADS=6``, 15
min) and judged by ``signoff run signoff/sf_slice.toml -D work=r022``
(50 min, beside the threshold-voltage swap below and an aborted CI run):
``SIGNOFF FAIL``, 13 checks passed. What it showed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing, lvs, drc
     - every item passed; only the pending rows for the shorts, the routing
       rules and the DRC rules failed, since nothing failed under them (the
       DRC deck ran on 152 of the 756 windows)
   * - clocks
     - every item passed, the clock slew at the reset synchronizer among
       them; only its pending row failed
   * - electrical
     - port buffers passed; slew 25 pins over 320 ps at SS in both modes
       (worst 389 ps), none at TT or FF
   * - slack
     - setup at SS -55.7 ps over 354 of 38,124 endpoints (the flow's own
       extraction read -55.71 ps); one output, ``snp_ack_crd``, -1.3 ps
       from the reset synchronizer's second stage; hold -3.2 ps at FF over
       7 endpoints (``scan_in`` ports to bank 0's ``held_word`` scan
       inputs), -0.03 ps at TT on one, met at SS
   * - grid
     - 170 supply pins on no net: the spare gates and ties, which
       ``global_connect`` passes over because they are marked dont-touch
       (fixed in 7e3d69b)
   * - rtl, structure, crossings, equiv, gatesim, power, ir
     - stopped in the netlist reader: each spare group's tie cell and its
       net share a name, which Verilog does not allow (fixed in f8e9bb3);
       parasitics failed on the same five nets
   * - record
     - the figures moved from run 009's

Threshold-voltage swap
----------------------

``make route-vt ROUTE_VT_MINUTES=50 FLOW_THREADS=4`` on the route in
``build/r021`` (flow of 1557fd3 with the hold phase of later commits,
which the time limit did not reach):

.. code-block:: text

   before   setup -55.71 ps, hold -1.54 ps
   pass 1   387 endpoints under 0 ps, 553 swaps kept, setup -43.62 ps
   pass 2   153 endpoints, 59 swaps, -35.17 ps
   pass 3    96 endpoints, 23 swaps, -31.52 ps
   pass 4    88 endpoints, 10 swaps, -31.36 ps, stopped at 50 min
   after    setup -31.36 ps (TNS -666.5 ps), hold -1.54 ps (new extraction)

The swaps took 299 of the 387 failing endpoints over 0 ps, but each pass
gained less than the one before. The remaining paths have not been read
cell by cell; the worst one before the swap owed 52.5 ps to the skew
between the centre's and bank 3's clocks, which no swap of a logic cell
changes.

Sign-off after the swap
-----------------------

``make gds FLOW_WORK=build/r021 FLOW_THREADS=8`` (fill, final report and
GDS, 13 min, with the final stage of f8e9bb3, which connected the spare
cells' supply pins and renamed the five tie nets), then ``signoff run
signoff/sf_slice.toml --record`` with ``build/sf_slice`` linked to
``build/r021`` (39 min) and the project's own checks on the final
database:

.. code-block:: text

   SIGNOFF FAIL sf_slice (not signed off): 25 passed; failed: ir, slack;
   open: electrical

   slack        setup/func/SS   -31.4 ps, 75 of 38,124 endpoints, worst
                                u_intake.entry_depends[183] to bank 3's macro_row[1]
                output_setup    -1.3 ps, snp_ack_crd from u_reset_sync.stage[1]
                hold TT / FF    -0.03 ps on 1 endpoint / -3.2 ps on 7 (scan_in[6]
                                to bank 0's held_word scan inputs), both modes
   electrical   slew/SS         22 pins over 320 ps (worst 389 ps), both modes
   ir           passed          VDD 1.43% (10.0 mV), VSS 1.37% (9.6 mV) at the
                                bump sources; failed only on its pending row
   passed       grid, equiv, rtl, structure, crossings, parasitics, gatesim,
                power (78.7 mW), lvs, drc (152 of 756 windows), routing,
                clocks, sdc, constrained, exceptions, corners, macros,
                bench, mutants, coverage, design, placement, size, goals, lock

   check-floorplan   all passed (chains 82 and 2,546 to 2,547 flops)
   slvt-share        8.7% of 93,045 cells (at most 35%)
   scan-shift        passed, 473 s
   four-state        passed

The output-setup item had no pending row when the run started, and the IR
row had no failure under it; the rows were corrected after the run. With
them, ``signoff run --only slack,electrical`` on the same database (8 min)
gave both checks OPEN: every failing item under a pending row; ``--only
ir`` (19 min) passed with the IR row gone.

Hold by slower flavours
-----------------------

``make route-vt ROUTE_VT_CHECKS=hold FLOW_ARGS=HOLD_SLACK_MARGIN=3`` on a
copy of the swapped route (``build/r023``, 2 threads): 71 endpoints under
3 ps at the fast corner, no swap kept. The failing paths hold no cell that
can be made slower: the sign-off's worst, ``scan_in[6]`` to bank 0's
``held_word[288]`` scan input, runs through two hold buffers and the port
buffer, all ``BUFx2_ASAP7_75t_R`` already. These misses need delay cells,
that is ``make route-eco`` (or an insertion of its own), which has not been
run on the block.

What follows
------------

- Hold: delay cells on the 7 FF and 1 TT endpoints by ``make route-eco``
  or a smaller insertion on the routed database, then a new route of the
  nets touched.
- Setup: the skew between the centre's registers and bank 3's, which the
  swaps cannot change, and the long buffered nets into bank 3.
- The output ``snp_ack_crd`` (-1.3 ps) and the 22 slew pins.
- Stepping B's ECO on this final database.
