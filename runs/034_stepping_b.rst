Run 034: stepping B on run 033's final database
===============================================

Run 034 is ``make eco-b`` on run 033's signed-off base (the same build
folder, a clone of 102cf7c when it started; ``ECO_BASE`` the base's
``results/6_final.odb``), the first run of stepping B's patch route,
closing, fill and GDS on the block, then ``signoff run
signoff/sf_slice_b.toml`` and ``make views REV=b``. Machine: 15 cores, 47
GB, as run 033.

ECO stage
---------

B's synthesis (09:31 to 09:34 UTC) and the ECO stage (``6_0_eco``, 11:21
to 11:29), from its log:

.. code-block:: text

   eco_b: base timing on placement parasitics       worst slack max -32.98
   eco_b: 61 cells added, 4 spares used, 1 cells left driving nothing
   eco_b: patched timing on placement parasitics    worst slack max -243.68
   eco_b: repair round 1: 17 base cells of another width, 12 kept in place, 5 set back
   eco_b: repair round 2: 12 base cells of another width, 12 kept in place, 0 set back
   eco_b: repair added 8 cells and resized 50
   eco_b: 1 widened base cells set back after the placement check
   eco_b: repaired timing on placement parasitics   worst slack max -66.19
   eco_b: 434 nets routed globally again, 463 without wires left for make route-redo-b
   eco_b: patched timing on global-route parasitics worst slack max -59.14

The four spare flops become the banks' ``held_corrected`` registers. The
base reads -32.98 ps on placement parasitics where its sign-off read +7.59
ps on the routed wires, so the placement figures are not the route's.

Patch route and closing
-----------------------

``route-redo-b`` (11:30 to 12:32, 1 h 1 min 41 s at 14 threads, peak
42.7 GB) took 93,487 wires off and kept the 3,057 clock nets' wires:

.. code-block:: text

   6_0_route_redo_1   0 optimization  29566  21.4 min
   6_0_route_redo_1   1 optimization   2982  26.8 min
   6_0_route_redo_1   2 optimization   1464   9.5 min
   6_0_route_redo_1   3 optimization     62   2.7 min
   6_0_route_redo_1   4 guides_tiles      2   0.7 min
   6_0_route_redo_1   5 guides_tiles      2   0.1 min
   6_0_route_redo_1   6 stubborn_tiles    0   0.4 min

``route-vt-b`` on its extraction: setup -31.33 ps (TNS -439.61 ps) and hold
+7.15 ps before; 47 setup swaps and 3 hold swaps kept; setup +2.71 ps and
hold +7.15 ps after.

The touch-up of 102cf7c then repaired hold to the flow's 10 ps margin: 20
cells for 20 endpoints between 7.2 and 10 ps, 389 nets changed or beside a
changed cell, and with them a second whole route of the patch route, which
was stopped in its pin access. B's touch-up now repairs hold misses only
(``ROUTE_TOUCHUP_HOLD_MARGIN_B`` = 0, 696296f). With it the touch-up changed
no net but counted one net without wires, ``_018315_``, whose only pin is
the output of the cell that the patch leaves driving nothing, and started
the whole route again, which was stopped too; a net of one pin is no
longer counted (828ced6). From the route after the first swap
(``6_0_route.pre_eco.odb``) the rest of the stamp's recipe at 828ced6 ran
by hand, command by command (``make route-touchup-b``, the count check,
``make route-vt-b``, the count check, the stamp's extraction), then ``make
eco-b`` for fill, final report, GDS and the cell count:

.. code-block:: text

   route-eco: 0 nets split for slew
   route-eco: no endpoint within 0 ps of hold
   route-eco: no detailed route, 0 nets without wires left for make route-redo

``make route-vt-b`` kept no swap (20 endpoints under the 10 ps hold
margin) and the stamp's extraction read setup +2.71 ps and hold +7.15 ps
(13:23). The first ``make eco-b`` after that began the ECO stage again,
since ``flow/route_save.tcl``, one of its inputs, had changed with
828ced6; it was stopped before it wrote anything, and the ECO stage's
database was given a new date (``touch``) so that ``make eco-b`` went on
from the closed patch route. The change touches only the count of nets
without wires: the ECO stage of 828ced6 would leave the one-pin net out of
the count that it stores, with the same cells and guides (read in the
code, not run).

Fill, final report, GDS and ``make eco-cells`` ended at 13:32
(``eco_cells: 69 added, 0 moved, 80 resized, 0 removed, 4 spares renamed``;
``PASS, 149 cells added, moved or resized, limit 300``).

Sign-off
--------

``signoff run signoff/sf_slice_b.toml`` (13:32 to 13:52):

.. code-block:: text

   PASS  slack        42 of 42 items passed
           setup/func/SS 0.002711 ns, u_resolve.update_valid[0] to g_bank[0].u_bank.merged_word[254]
           hold 0.007152 ns
   PASS  electrical, clocks (clock slew 57.54 ps at TT), routing (0 violations),
         drc (0 markers in the deck's windows), lvs, macros, grid, placement, goals
   FAIL  frozen       8 of 10 items passed, 317 s
           fail clock_tree: 4 changes: spare_bank0_sdfh_1 (removed), spare_bank1_sdfh_1 (removed),
                spare_bank2_sdfh_0 (removed), spare_bank2_sdfh_1 (removed)
           fail placement: the same 4 changes
   FAIL  equiv        5 of 6 items passed, 498 s
           fail registers: 1 of 17932 registers' next states differ from the synthesised netlist:
                u_regs.access_rdata[0]
   FAIL  rtl          5 of 6 items passed, 1122 s
           fail registers: 1 of 18158 registers' next states differ from the RTL: u_regs.access_rdata[0]
   FAIL  gatesim      13 of 24 items passed, 671 s
           fail final/test=registers: ERROR registers: cycle 576: register 008 reads 01000040,
                expected 01000041; 11 of the 12 tests fail on the final netlist
                (latency passes), all 12 pass on B's synthesized netlist
   ERROR power, ir    the workload fails on the final netlist (register 008 reads 01000594, expected 01000595)
   ERROR record       runs/signoff.csv has no row for sf_slice_b
   SIGNOFF FAIL sf_slice_b (not signed off): 23 passed; failed: gatesim, equiv, rtl, frozen,
     power, ir, record; not applicable: antenna, rebuilt, levels, faults

Setup, hold, slew, routing, DRC, LVS and the ECO's cell count meet their
limits on B's layout. Two faults remain:

- Frozen: each of the four spare scan flops that the ECO takes keeps its
  place and clock pin and is renamed as a bank's ``held_corrected`` flop;
  the comparison reads the spare's name as removed. The spares are now
  listed under ``except`` with the reason (abf60fa); ``signoff run
  signoff/sf_slice_b.toml --only frozen`` on the same layout then passed
  (``SIGNOFF PARTIAL sf_slice_b (not signed off): 1 passed``).
- Function: bit 0 of every register read at 0x008 and above comes out
  inverted on B's final netlist (``STATUS`` reads ``init_done`` 0,
  ``ERR_INJECT`` reads ``armed`` 1; 0x000 and 0x004 read right), which the
  sign-off's equivalence and RTL checks place at ``u_regs.access_rdata[0]``,
  whose input the ECO builds from 20 cells copied from B's synthesis
  (``eco_b_cell_50`` to ``eco_b_cell_61``; ID bit 0 is the one change of
  that register between the steppings). The ECO stage's own comparison
  (``eco_cones.py compare`` on 4,096 uniform random patterns, seed 2)
  called the patched netlist equal to B's synthesis at all 20,483
  endpoints, and so did the same comparison on a dump of B's final
  database. The cause, read by a scratch proof: the input cone of that
  register on B's final netlist reads 24 registers, and B's synthesis 29
  (``init_done``, ``ack_logged``, ``ecc_logged``, ``inject_armed`` and
  counter 7's bit 0 are missing); a SAT miter of the two cones in Yosys
  failed with ``command_addr`` = 0x00C, ``execute`` 1, ``command_write``
  0 and ``inject_armed`` 0, where the final cone gives 1 and B's 0. The
  copy took base nets whose words matched B's on every pattern, since a
  12-bit address decode is true on about one uniform pattern in 4,096. A
  trial with leaf weights drawn per leaf (not committed) also read 0
  differences. The comparison of 89c9e5f draws half of its patterns
  with each vector at a small value or its complement; on the same dump
  of B's final database it reads ``1 differ: u_regs.access_rdata[0]``.
  With it, the ECO stage (``make eco-b-patch`` in a scratch build folder on
  the same base, 13:58 to 14:06) built another cone for that register (64
  cells added in place of 61; 444 nets routed globally, -59.14 ps on
  global-route parasitics as before), its comparison read ``0 differ``,
  and a scratch SAT miter in Yosys proved the cones of the patch's five
  rectified endpoints (``u_regs.access_rdata[0]`` and the four banks'
  ``held_corrected``) equal to B's synthesis; the cones behind the
  register gating were not proved there. The patch route, closing and sign-off of that
  patch have not run. Stepping B is not signed off.

``make views REV=b`` ran after the sign-off on the failing layout: the abstract, netlist, Liberty and SPEF at SS, TT and FF, SDC of both modes and GDS (13:52 to 13:59); they are of a layout that fails.
