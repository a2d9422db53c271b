Run 035: stepping B on run 033's final database, with the ECO comparison of 89c9e5f
==================================================================================

Run 035 is ``make eco-b`` on run 033's signed-off base again (the build
folder of runs 033 and 034, a clone of 0c3d369 when it started, taking
d339c10 before the first sign-off and the configuration and pending row of
ba4cd37 for the second; ``ECO_BASE`` the base's ``results/6_final.odb``),
with stepping B's results of run 034 deleted first except its synthesis,
then ``signoff run signoff/sf_slice_b.toml --record``, ``make views
REV=b``, a second sign-off and ``make prove-b-registers``. The change from run 034 is the ECO
comparison of 89c9e5f, whose patterns hold vectors at small values in half
of the patterns. Machine: 15 cores, 47 GB, as runs 033 and 034.

ECO stage
---------

``6_0_eco`` (15:40 to 15:47 UTC), from its log:

.. code-block:: text

   eco_b: base timing on placement parasitics       worst slack max -32.98
   eco_b: 64 cells added, 4 spares used, 1 cells left driving nothing
   eco_b: spare spare_bank0_sdfh_1 as g_bank\[0\].u_bank.held_corrected$_SDFF_PP0_
   eco_b: spare spare_bank1_sdfh_1 as g_bank\[1\].u_bank.held_corrected$_SDFF_PP0_
   eco_b: spare spare_bank2_sdfh_0 as g_bank\[2\].u_bank.held_corrected$_SDFF_PP0_
   eco_b: spare spare_bank2_sdfh_1 as g_bank\[3\].u_bank.held_corrected$_SDFF_PP0_
   eco_b: patched timing on placement parasitics    worst slack max -243.68
   eco_b: repair round 1: 17 base cells of another width, 12 kept in place, 5 set back
   eco_b: repair round 2: 12 base cells of another width, 12 kept in place, 0 set back
   eco_b: repair added 8 cells and resized 50
   eco_b: 1 widened base cells set back after the placement check
   eco_b: repaired timing on placement parasitics   worst slack max -66.19
   eco_b: 444 nets routed globally again, 472 without wires left for make route-redo-b
   eco_b: patched timing on global-route parasitics worst slack max -59.14

The comparison's cone report read ``36 register gating, 5 rectification,
0 substitution, 23 copy`` and ``u_regs.access_rdata[0]`` built from the
new cells. The spare flops taken are the same four as in run 034, and
they are the four names under ``[frozen] except`` in
``signoff/sf_slice_b.toml``.

Patch route and closing
-----------------------

``route-redo-b`` took 93,480 wires off and kept the 3,057 clock nets'
wires; the router ran 56 min 33 s at 14 threads (peak 42.7 GB):

.. code-block:: text

   6_0_route_redo_1   0 optimization  29755  17.4 min
   6_0_route_redo_1   1 optimization   3009  24.2 min
   6_0_route_redo_1   2 optimization   1557   9.7 min
   6_0_route_redo_1   3 optimization     89   3.1 min
   6_0_route_redo_1   4 guides_tiles      4   0.9 min
   6_0_route_redo_1   5 guides_tiles      3   0.1 min
   6_0_route_redo_1   6 guides_tiles      3   0.1 min
   6_0_route_redo_1   7 stubborn_tiles    0   0.8 min

``route-vt-b`` on its extraction: setup -32.51 ps (TNS -419.70 ps) and
hold +7.63 ps before; 48 setup swaps and 3 hold swaps kept; setup +0.52 ps
and hold +7.63 ps after. The touch-up found nothing to repair (``0 nets
split for slew``, ``no endpoint within 0 ps of hold``, ``0 nets without
wires``), the second ``route-vt-b`` kept no swap, and fill, final report,
GDS and ``make eco-cells`` ended at 17:20 (``eco_cells: 72 added, 0
moved, 81 resized, 0 removed, 4 spares renamed``; ``PASS, 153 cells
added, moved or resized, limit 300``). The whole of ``make eco-b`` ran in
one command, 1 h 41 min.

Sign-off
--------

The first ``signoff run signoff/sf_slice_b.toml --record`` (17:20 to
17:38, ``signoff/pending`` then holding run 034's failures):

.. code-block:: text

   PASS  frozen       10 of 10 items passed (clock_tree and placement: 0 changes
                      beyond the four spares and four new flops listed)
   PASS  slack, electrical, clocks, routing, drc, lvs, bench, coverage, mutants, goals
   FAIL  gatesim, rtl, power, ir, record
           fail pending/*: nothing fails under the pending row ...: remove the row
   OPEN  equiv        5 of 6 items passed, 935 s
           error registers: 2038 of 17932 registers' next states are undecided:
                g_bank[0].u_bank.checked_corrected[0] ... and 2033 more
   SIGNOFF FAIL sf_slice_b (not signed off): 24 passed; failed: gatesim, rtl,
     power, ir, record; open: equiv

Every check that run 034 failed but equiv now passed, and the sign-off fails a
pending row under which nothing fails, so those rows were taken out. The
equivalence check's ABC run had been stopped at its time-out with nothing
written. With ``patience = 3`` in B's configuration (``--only equiv``,
17:40 to 18:10) ABC ended by itself after 27 min and left 58 registers
undecided at its conflict limit (``&fraig -x -C 50000; &sat -a -z -C
50000``): ``checked_word`` 35, ``merged_word`` 16,
``checked_uncorrectable`` 6 and ``checked_corrected`` 1, in all four
banks. These are the SEC-DED correction cones, which the base's synthesis
(of stepping A) and B's resynthesis structure differently, since B's
patch is built on the base's netlist; an undecided point fails the item.
That item stands in ``signoff/pending`` as a ``tool:`` row, and the
project's stand-in proves those cones (below).

The second run, ``signoff run signoff/sf_slice_b.toml`` with that
configuration and pending row, compared the record rows that the first run
wrote (18:19 to 18:50):

.. code-block:: text

   PASS  slack        42 of 42 items passed
           setup/func/SS 0.000516 ns, u_resolve.update_valid[0] to g_bank[0].u_bank.merged_word[254]
           hold/func/FF 0.007634 ns, g_bank[1].u_bank.held_word[314] to merged_word[314]
   PASS  clocks       16 of 16 (clock slew 57.224 ps at TT, at most 60)
   PASS  frozen       10 of 10 items passed
   PASS  rtl          7 of 7 items passed (15,831 of 18,158 registers proved;
                      2,327 compare points rest on 20,000 random cycles, 0 differences)
   PASS  gatesim      25 of 25, power 79.05 mW, ir 1.42/1.47%, routing 0 violations,
         drc, lvs, goals (eco_cells 76 of 300), record 18 of 18
   OPEN  equiv        5 of 6 items passed, 1915 s
           error registers: 58 of 17932 registers' next states are undecided
   SIGNOFF OPEN sf_slice_b (not signed off): 29 passed; open: equiv;
     not applicable: antenna, rebuilt, levels, faults

Stand-in for the undecided registers, ``make prove-b-registers``
(``scripts/prove_registers.py`` at 74360d6, 18:50 to 18:54): B's final netlist
(``results/6_final.v``) against B's synthesis, every
``checked_word``, ``merged_word``, ``checked_corrected`` and
``checked_uncorrectable`` register of the four banks, registers and
macros cut and matched by name, ``scan_en`` held low:

.. code-block:: text

   prove-registers: miter of 4160 registers built in 32 s
   prove-registers: ABC: UNSATISFIABLE  Time =   163.04 sec
   prove-registers: PASS, 4160 registers' next states proved equal (163 s)

On a copy of the final netlist with one cell of bank 3's
``merged_word[447]`` cone changed from AO21 to OA21 the same target fails:
``FAIL, ABC: SATISFIABLE (output = 4033) ... first difference at
g_bank[3].u_bank.merged_word[447]$_DFF_P_``.

Stepping B is therefore not signed off by the sign-off command (``SIGNOFF
OPEN``, not ``PASS``): its one open item is the equivalence proof of 58
registers, which the project's own proof covers. Setup at SS is +0.52 ps,
the thinnest margin of any layout signed off here.

``make views REV=b`` (17:38 to 17:45) wrote the abstract, netlist,
Liberty and SPEF at SS, TT and FF (each corner in a session of its own),
the SDC of both modes and the GDS of this layout. Picture:
``runs/035_layout.png`` (the final layout, the small copy of ``make
layout-picture FLOW_WORK=$PWD/build/sf_slice_b LAYOUT_STAGE=6_final -o
$PWD/build/sf_slice_b/results/6_final.odb``, with the route's SDC copied
as ``6_final.sdc`` for the picture and removed after, since B's final
stage writes none). A first try without ``-o`` let make rebuild B's
``6_final.odb`` through the base's rules: it ran floorplan and placement
and began the tree in B's build folder (17:51 to 18:05) before its
time-out stopped it; those new stage files were deleted, and B's results
that the sign-off reads (``6_final.odb``, ``6_final.v``, ``6_final.gds``,
``1_2_yosys.v``) kept their dates of 17:15 to 17:20 and 09:33. ``make
layout-picture-b`` (73a7445) now draws B's final layout from its build
folder and builds nothing; on this layout it wrote a picture identical to
the committed one, byte for byte (19:15).
