Run 028: the closing step to GDS and the first sign-off of the current flow
============================================================================

Run 028 takes run 025's detailed route after its threshold-voltage swap
(the database of a clean clone of 765ac5b, work folder ``build/sf_slice`` of
that clone, as in run 027) through the rest of the chain with the stages of
21ded2d (those of 57c437e): ``make route-eco ROUTE_ECO_REPAIRS='design
hold'``, ``make route-fix`` while the route-clean check failed, the route's
timing on a last extraction (``make route-timing``, written as the stamp
``5_2_route.closed`` by hand, with the same lines that the chain's recipe
writes), ``make gds`` (fill, final report, GDS) and ``signoff run
signoff/sf_slice.toml --out build/signoff/full``. The script was
``relA_full.sh`` in a scratch folder (not committed); every step is a make
target of the commit. The machine ran nothing else beside it.

Closing step
------------

Started 11:48 UTC. ``route-eco``: timing before 5 min (-21.56 ps setup,
+1.79 ps hold at the fast corner, 18 slew pins, as run 025); repair: 12
slew violations, 10 buffers; 268 endpoints within the 10 ps hold margin,
265 cells; 275 cells added; 4,019 nets to route again (3,123 beside a
changed cell), 1,195 more over the 566 changed cells, 91,214 held
(1,782,589 shapes). The held route repeated the fourth try of run 027
round for round:

.. code-block:: text

   run                      round kind             violations  minutes  memory_mb    peak_mb
   5_2_route_eco_6_repair       0 optimization           9373     17.1      41753      43244
   5_2_route_eco_6_repair       1 optimization           1382     19.4      41986      43627
   5_2_route_eco_6_repair       2 optimization            712      5.8      41798      43627
   5_2_route_eco_6_repair       3 optimization             27      2.5      41683      43627
   5_2_route_eco_6_repair       4 guides_tiles              5      0.3      41683      43627
   5_2_route_eco_6_repair       5 guides_tiles              5      0.2      41683      43627
   5_2_route_eco_6_repair       6 stubborn_tiles            3      1.6      41683      43627
   7 and 8 as 6                                             3
   5_2_route_fix_1              0 optimization             35      1.4       7732       8711
   5_2_route_fix_1              1 optimization             23      1.7       7760       8841
   5_2_route_fix_1              2 optimization             13      0.4       7760       8841
   5_2_route_fix_1              3 guides_tiles              3      0.2       7760       8841
   5_2_route_fix_1              4 guides_tiles              3      0.2       7760       8841
   5_2_route_fix_1              5 stubborn_tiles            0      1.1      10865      12095

The pass of ``route-eco`` took 48 min (processor time 5 h 40 min) and was
written without a crash with the 3 M1 spacing violations between clock
nets of run 027's fourth try. ``make route-fix`` routed the 6 nets that
they name again with the other 96,422 held, in 5 min and 12 GB, to 0; the
route-clean check passed. Timing after the repair on the extracted route:
setup -24.29 ps (TNS -361.6 ps), hold +5.26 ps, 8 slew pins over 320 ps
(worst 388.3 ps at ``place22401/A``, which the repair had not named: its
nets are timed on placement estimates once changed). ``make gds`` took 14
min and sign-off 35 min (13:27 to 14:02).

Sign-off
--------

``SIGNOFF FAIL sf_slice (not signed off): 24 passed; failed: routing, drc,
lvs, slack; open: electrical``.

- slack: setup at SS in func mode -24.3 ps, 50 of 38,124 endpoints (TNS
  -0.357 ns), worst ``u_resolve.update_tag[15]`` to bank 0's
  ``merged_word[381]``; met at TT (+99.9 ps on the output port, +114.3 ps
  internal) and FF. Hold met at every corner for the first time: +18.2,
  +12.5 and +5.3 ps at SS, TT and FF (worst at FF
  ``u_intake.entry_request[743]`` to bank 3's ``read_tag[29]``). Output
  setup on ``snp_ack_crd`` +7.5 ps. The pending rows for hold and output
  setup had nothing under them, which fails the check; they are removed.
- electrical: slew 8 pins over at SS, 3 at TT, 2 at FF, worst 388.5 ps at
  ``place22401/A`` (pending row, open).
- ir: VDD 1.43% (10.0 mV), VSS 1.37% (9.6 mV), within 3%.
- power: 78.83 mW at TT on the workload.
- routing: 1,122 violations of the router's own rules (585 M3 and 195 M2
  corner spacing, 138 M4 end-of-line keep-out, and others), one M4 short
  (``net18010`` to ``net22620`` at (189.161, 109.308) um); lvs failed on the
  same short, drc on 59 M2 and 257 M3 corner-to-corner markers and 57 M4
  spacing markers in its 152 windows, each within 0.5 um of one of the
  routing check's violations (a scratch comparison of the two reports).
- Every other check passed: equivalence, gate-level simulation, bench,
  mutants, coverage, clocks, crossings, constraints, macros, grid,
  placement, structure, size.

The flow's last timing and sign-off's agree: setup -24.29 against -24.292
ps, hold +5.26 at the fast corner against +5.259 ps at FF.

Why the route is not clean
--------------------------

Sign-off's routing check runs the router's own checker on the whole
layout. Its pairs were compared with run 025's route, net by net (wire
length and entry count of each net's wire, in a scratch script): of the
1,466 nets named, 614 have new wires and 852 kept theirs, and 1,118 of the
1,122 violations lie between a net routed by the closing step and a held
one (4 between two held nets). The held route gave the held nets to the
router as fixed special wires, and the router's checks of end-of-line and
corner rules start from an edge or corner of a shape that it routes; where
the edge or corner is on the held shape, nothing is checked. Its own count
was therefore 0. On ``gcd`` the same checker read 14 markers on the held
and fixed route of run 027, against 5 on gcd's stock route.

The closing step now runs that check over the whole written route in a
session of its own (``make route-check``, 0b89bfe) and stores its count as
the route's violation count, so that fill and the later stages refuse such
a route, and ``make route-fix`` takes up the nets that it names. On gcd:
14, then 9 and 4 after two passes of route-fix and check.

On the block the check read 2,245 markers on run 028's closing route
(7.7 min, 36 GB at 8 threads), naming 1,841 nets, against sign-off's
1,122 on the final database; the difference was not analysed (sign-off
runs the checker on tiles of the layout of its own, and lists pairs).
``make route-fix`` then routed those nets again with the rest held (its
1,841 nets taken off, 94,588 held): round 0 ended with 9,758 violations
after 19.6 min at 8 threads (peak 40.2 GB), as many as the closing step's
own first round, and the pass was stopped by hand at 15:20 UTC: a held
pass costs as much as the first one whatever the number of nets, and each
leaves new uncounted violations at its edge. On gcd, where three such
passes reached the stock route's count, a whole route from the guides
(``make route-redo``, f9c5ff1) took the held route's first pass with 7
violations to 0 in four rounds and 1 min 22 s at 4 threads, and the
whole-route check then read 2.

``make route-redo`` (f9c5ff1) on the closing route, 14 threads, started
15:20 UTC: 96,428 wires taken off; round 0 ended with 28,446 violations
(run 021's whole route: 28,538), round 1 with 3,989, and round 2 stood at
2,707 at 70% when the project's memory watchdog stopped it at 16:40 UTC:
a ``make -n signoff`` in a fresh clone, started beside it as a parse check,
ran the flow's recursive make lines (make runs them under ``-n``), and the
machine ran out of memory. No whole route of the closing step was written;
its rounds so far follow run 021's.

What this run leaves
--------------------

- No clean closing route: the held route's new wires break end-of-line
  and corner rules against held wires that the router does not check.
- Setup -24.3 ps at SS (no setup repair on the route since the swap) and 8
  slew pins (the closing step's slew repair left new ones on the nets that
  it changed).
- Hold, output setup and IR met at sign-off on this layout.
- The chain's recipe still routes the closing step with the held route,
  which ``make route-check`` now refuses on the block; ``make route-redo``
  has not yet been run to its end there.
