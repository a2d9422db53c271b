Run 032: the touch-up of run 031's second-pass route
====================================================

Run 032 is a series of trials on one database: run 031's route after the
second closing pass (run by hand on a copy of run 031's route with the
chain's settings, the pass that 7aebfe9 makes part of the chain), whose
layout the sign-off judged ``SIGNOFF FAIL sf_slice (not signed off): 26
passed; failed: slack, electrical, record``. Each trial copies that
closed route (``results/5_2_route.closed`` and ``5_2_route.odb``) into a
clean build folder of a clone of the commit named, and runs the chain from
there: ``make .../6_final.gds`` runs the new touch-up stage
(``5_2_route.touched``, between the closing step and fill), fill, final
report and GDS, then ``signoff run signoff/sf_slice.toml``. The machine is
run 031's (15 cores, 47 GB). Beside the trials ran stepping B's patch
stage on the same base (below) and CI.

What the sign-off found on the closed route
-------------------------------------------

.. code-block:: text

   FAIL  electrical   slew/func/SS: 22 pins over; worst _115615_/B 0.3607 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.000565 ns, g_bank[0].u_bank.result_hit$_DFF_P_/QN
                      to u_intake.result_queue[138]$_DFFE_PP_/D; 1 endpoint misses
                      hold/func/FF: -0.001677 ns, scan_in[6] to g_bank[0].u_bank.held_word[441]$_DFF_P_/SI
   FAIL  record       excepted_endpoints: 2096, recorded as 2188 (within 0.02)

Causes, read on that database:

- Slew. The 22 pins sit on four nets, and the flow's own extraction showed
  the same pins after each closing pass (368.5 ps at worst on the last),
  while each pass's ``repair_design`` reported the violations found and
  buffers inserted. The worst net is a ``BUFx10`` driving 31 loads spread
  over 70 um (52 fF): 71 ps at its input, up to 361 ps at its far loads in
  the sign-off. The miss comes from the wire between the driver and its
  far loads; the other three nets are single long wires (one or two loads,
  33 to 47 fF).
- Hold at ``scan_in[6]``. The port budgets count from the register nearest
  the mean clock arrival (``at_mean_arrival``). The closing step loaded
  the SDC written at global route, which keeps the register chosen on that
  stage's tree (``g_bank[0].u_bank.merged_row[4]``); the sign-off, which
  reads the committed SDC on the final layout, chose
  ``g_bank[1].u_bank.held_word[368]``. The flow read hold +8.94 ps where
  the sign-off read -1.677 ps. With the committed SDC sourced again after
  the extraction (996f081), the flow reads -1.80 ps on the same path.
- Setup. The one endpoint's path runs from bank 0 to the intake through
  three nets of 22 to 33 fF of wire; its launching clock arrives 97 ps
  after its capturing one. Every logic cell on it is already SLVT, so the
  swap keeps nothing there.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial, commit
     - Touch-up
     - Held route
     - Setup, hold after the route (flow's extraction)
   * - T1, 996f081
     - slew split: 4 nets, 368.5 ps before, none over after; hold: 16
       cells (17 endpoints within 10 ps, worst -1.8 ps); 20 cells added
     - 427 nets changed or beside a changed cell, 20 unwired; 2,923
       violations after round 0, 0 after round 6
     - -1.18 ps (2 endpoints under 0), +8.69 ps; the swap kept nothing
   * - T2, 548523c
     - as T1 with the resizer's setup repair to 5 ps: 17 endpoints, +5.30
       ps on placement parasitics (2 resizes, 2 pin swaps)
     - 483 nets, 3,555 after round 0, 0 after round 6
     - -34.18 ps (209 endpoints under 0), +8.68 ps; stopped
   * - T3, 80d713d
     - as T1 with a setup split at stages over 100 ps on paths under
       5 ps: 2 nets
     - 469 nets, 3,214 after round 0, 0 after round 4
     - -12.64 ps, +8.74 ps; stopped
   * - T4, 67c11f7
     - as T1 with a setup split at wires of 20 fF and more on paths under
       5 ps: 5 nets (21.5 to 32.4 fF), +3.97 ps on the extraction with
       placement parasitics on the changed nets
     - 557 nets, 3,617 after round 0, 0 after round 4
     - -15.04 ps, +8.74 ps; stopped
   * - T5, f6ea7b2
     - as T1 with the skew repair: the tree's delay cell (``BUFx2``, 11.1
       ps at the fast corner, 23.5 ps at the slow one) in front of the
       clock pin of each register under 5 ps whose other sides allow it:
       17 registers (13 of the result queue, two banks' ``macro_row[6]``,
       bank 3's ``macro_enable``), every one under 5 ps; hold 31 cells; 52
       cells added; +4.89 ps on the extraction with placement parasitics
       on the changed nets
     - 716 nets, 52 unwired; 3,482 after round 0, 0 after round 4
     - +6.39 ps, +8.68 ps, no slew, capacitance or fanout miss; the swap
       kept nothing (13 endpoints under the 10 ps hold margin)

In T2 the nets that the resizer touched, and their neighbours, routed
again round about two million held shapes, came out slower: on the worst
path the delays to the outputs of the ``OA211x2`` after the longest wire
and of the ``OR3x2`` after the next went from 151.1 and 127.9 ps to 175.7
and 135.3 ps. In T3 the split took the ``OA211x2``'s own output (its stage,
from its input to its load, read 110 ps) rather than the wire before it;
the delay to its output went only from 151.1 to 142.5 ps, and the new
buffer's delay came on top. In T4 the three wires of the worst path were
split; the delays to the cells after them fell (151.1 to 67.8 ps at the
``OA211x2``, 127.9 to 56.8 ps at the ``OR3x2``), but each new buffer took
40 to 51 ps, and the path's rising transition ended at -15.04 ps.

Sign-off of T5
--------------

T5's touch-up (05:47 to 06:33 UTC: extraction and load 9 min, repairs
1 min, held route 20 min at 8 threads, extractions and swap 17 min), fill,
final report and GDS (06:33 to 06:40), then ``signoff run
signoff/sf_slice.toml --record`` (06:40 to 07:02):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 428 s
   PASS  slack        42 of 42 items passed, 436 s
           setup/func/SS +0.006392 ns, u_intake.wait_space[10] to g_bank[3].u_bank.read_tag[10]
           hold/func/FF +0.008677 ns, g_bank[1].u_bank.held_word[72] to merged_word[72]
   PASS  clocks       16 of 16 items passed, 1179 s
   FAIL  drc          3 of 6 items passed, 984 s
           fail rule/M2.S.6: 24 of 'Min. corner-to-corner spacing between two M2 : 20nm'
           fail rule/M3.S.6: 121 of 'Min. corner-to-corner spacing between two M3 : 20nm'
           fail rule/M4.S.2: 22 of 'Min. horizontal spacing between M4 : 40nm'
   FAIL  routing      5 of 17 items passed, 1317 s
           Corner_Spacing M2 80, M3 219, M4 16, M5 1; Lef58EolKeepOut M2 6, M3 6,
           M4 69, M5 9; Lef58SpacingEndOfLine M3 2, M4 16, M5 1; Metal_Spacing M4 4
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sf_slice (not signed off): 26 passed; failed: routing, drc;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing, slew, clocks (port skew at most 50 ps from the mean), LVS, IR,
equivalence, RTL, gate-level simulation, crossings, power, coverage and
mutants passed. The flow's last extraction read the sign-off's setup and
hold to the hundredth of a picosecond. The routing and DRC markers are the
rule kinds that run 028's held route left: rules that the router checks
only from the wires that it routes, between the touch-up's nets and held
wires. The record run wrote its figures to ``runs/signoff.csv``; that file
was not committed, since the layout fails. On T5's final database
``make check-floorplan``, ``make slvt-share`` (SLVT 8.3% of 95,168 cells;
31.8% of the core outside the macros) and ``make scan-shift`` (eight
chains, 84 and 2,546 to 2,547 flops, 268 s) passed.

``make route-continue`` on T5's touched route, to let the router repair
what it counts on the whole route, stopped before its first round on
``DRT-0218`` (guides not connected to the design, for nets such as
``_062237_`` and ``g_bank[2].u_bank.checked_word[118]``), and wrote
nothing. How the held route's guides are left for a later route was not
found in this run.

Stepping B's patch stage on the same base
-----------------------------------------

``make eco-b-patch`` on run 031's second-pass final database (the stage
stops at ``6_0_route.odb`` with the touched nets routed globally; 10 min
each). The worst path is new in stepping B: from ``u_resolve.update_valid``
through the inverter and OR of the scrub's select, the merge's NRU rule
and the check-bit encoder to bank 1's ``merged_word`` (the base has no
path from ``update_valid`` to ``merged_word``), with its launching clock
(536 to 555 ps) about 110 to 125 ps after its capturing one.

.. list-table::
   :header-rows: 1

   * - ECO stage
     - Cells
     - Setup on placement parasitics, then global-route parasitics
   * - spare gates within 25 um (the stage of 7aebfe9)
     - 52 added, 13 spares (9 gates, 4 flops), 28 base cells widened by the
       repair: 18 kept, 10 set back, 1 more set back by the placer's check
     - base -35.37 ps; patched -327.42 ps; repaired -85.63 ps; -79.36 ps
   * - the same, repair run again after the set-back (8029434)
     - 10 set back after round 1, none after round 2
     - -80.51 ps
   * - new gates beside their loads, spare flops only (8029434)
     - 61 added, 4 spare flops; 25 widened: 17 kept, 8 set back
     - -66.19 ps; -53.35 ps

The patch route of stepping B (the whole route from the guides, the swap,
the touch-up without its setup repair, the swap again) has not run on the
block, and stepping B is not signed off.
