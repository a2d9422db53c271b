Run 033: the touch-up with the whole route from the guides, signed off
=====================================================================

Run 033 takes the same closed route as run 032's trials (run 031's route
after the second closing pass, ``results/5_2_route.closed`` and
``5_2_route.odb`` with its extraction) through the touch-up of e7b5100:
the touch-up's repairs leave the changed nets with a global route only, and
the whole block is then routed again in detail from its guides (``make
route-redo``), as the closing step does, in place of run 032's route of the
changed nets round held wires, whose markers the router did not count. The
skew margin went from 5 to 15 ps, since a whole route moves slack by some
picoseconds either way.

The build folder is a clean one of a clone of e7b5100 with run 031's
second-pass build folder copied in, without its fill, ``5_route`` and
final stages; ``make .../results/6_final.gds`` then ran the touch-up, fill,
final report and GDS, and ``signoff run signoff/sf_slice.toml --record``
followed. The clone took 102cf7c (stepping B's touch-up, ``flow/eco.mk``
only) before stepping B's stages started. Machine: 15 cores, 47 GB, the
one of runs 031 and 032.

Touch-up
--------

``route-eco`` with ``ROUTE_ECO_REPAIRS='split skew hold'
ROUTE_ECO_DETAIL=none ROUTE_SETUP_MARGIN=15`` (09:30 to 09:39 UTC, 8
threads), on the closed route's extraction with the committed SDC:

.. code-block:: text

   worst slack max -0.56      worst slack min -1.80        (before)
   route-eco: 4 nets split for slew
   skew: delay cell BUFx2_ASAP7_75t_L, 11.1 ps at the fast corner, 23.5 ps at the slow one
   route-eco: 104 registers clocked later for setup
   route-eco: 71 endpoints within 10 ps of hold, worst -1.8 ps
   route-eco: 70 cells from hold repair
   route-eco: 178 cells added, 0 resized, 0 removed
   route-eco: 2009 nets changed or beside a changed cell (1364 beside), 178 without wires, to route again
   route-eco: no detailed route, 2009 nets without wires left for make route-redo

The 104 skewed registers were between -0.56 and +14.96 ps before: 73 of
the intake's result queue (run 032's T5 took 13 of them), 14 of the victim
buffer's entry states and 17 bank registers (``macro_row``,
``macro_enable``, ``read_tag``, ``merged_word``). Each one's inputs had at
least 14.54 ps of hold and its launched paths at least 187.1 ps of setup,
and each read 16.72 to 32.61 ps of setup after the cell, with placement
parasitics on its new net.

``route-redo`` (the whole route from the guides, 14 threads, 09:43 to
10:34, 50 min 41 s, peak 42.96 GB), from ``reports/route_rounds.txt``:

.. code-block:: text

   5_2_route_redo_3   0 optimization  29605  16.2 min
   5_2_route_redo_3   1 optimization   3768  18.9 min
   5_2_route_redo_3   2 optimization   2283   9.4 min
   5_2_route_redo_3   3 optimization     75   3.7 min
   5_2_route_redo_3   4 guides_tiles     11   1.3 min
   5_2_route_redo_3   5 guides_tiles      3   0.1 min
   5_2_route_redo_3   6 guides_tiles      3   0.0 min
   5_2_route_redo_3   7 stubborn_tiles    0   0.8 min

``route-vt`` for setup and hold (10:34 to 10:46) read setup +7.59 ps and
hold +7.10 ps on the new extraction and kept no swap (its hold pass: 23
endpoints under the 10 ps margin, 0 swaps kept); the stamp's extraction
read the same. Fill, final report and
GDS ended at 10:58, 1 h 28 min after the start.

Sign-off
--------

``signoff run signoff/sf_slice.toml --record`` (10:58 to 11:21):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 426 s
   PASS  electrical   13 of 13 items passed, 627 s
           slew/func/SS 0 pins over; worst place20625/A 0.3018 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 634 s
           setup/func/SS 0.007587 ns, u_resolve.update_way[2] to g_bank[3].u_bank.merged_word[510]
           hold/func/FF 0.007098 ns, g_bank[1].u_bank.held_word[314] to g_bank[1].u_bank.merged_word[314]
           output_setup/func/SS 0.018578 ns, u_intake.result_read_pointer[0] to lk_rsp_data[39]
   PASS  ir           2 of 2 items passed, 899 s      (VDD 1.4163 %, VSS 1.4704 %, at most 3)
   PASS  drc          3 of 3 items passed, 1268 s     (0 violations in the deck's 152 of 756 windows)
   PASS  clocks       16 of 16 items passed, 1305 s
           port_skew/func/SS/clk 0.028178 ns (at most 0.05)
           slew/func/TT 59.663 ps (at most 60), g_bank[0].u_bank.result_error_way[0]/CLK
   PASS  routing      6 of 6 items passed, 1352 s     (0 violations, 0 shorts, 0 of 96938 nets open)
   PASS  rtl          7 of 7 items passed, 1410 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that applies passed, and the record's figures (setup +7.587
ps, hold +7.098 ps, 95,294 placed cells, wire length 1,296,892 um, power
79.08 mW, 2,096 excepted endpoints) were written to ``runs/signoff.csv``,
which is committed with this record. The flow's last extraction read the
sign-off's setup and hold to the hundredth of a picosecond. The clock slew
at TT is 0.34 ps under its limit (run 032's T5: 58.17 ps at the same pin).
On the final database ``make check-floorplan`` (every item), ``make
slvt-share`` (SLVT 8.3% of 95,294 cells, 31.9% of the core outside the
macros), ``make scan-shift`` (chains of 84 and 2,546 to 2,547 flops, 341
s) and ``scripts/four_state.sh`` (``XCHECK PASS``) passed (11:23 to
11:31), and ``make views REV=a`` wrote the hand-off views (11:21 to 11:30;
clock-to-output of ``lk_rsp_valid`` at the smallest load 866.3, 660.0 and
539.7 ps in the SS, TT and FF Liberty views, each written in a session of
its own). Picture: ``runs/033_layout.png`` (the final layout,
``make layout-picture LAYOUT_STAGE=6_final``).

From the closed route to the sign-off's verdict took 1 h 51 min. The
``make signoff`` chain at e7b5100 has not been run from a clean clone: the
closed route came from run 031's chain and the second closing pass that
7aebfe9 automates.
