009 First full pass to GDS and sign-off
=======================================

Run 009 took the RTL of e1df90a through every stage to the GDS and the whole
sign-off run, in the work folder ``build/sf_slice`` at 8 threads, with the
flow of 6d1a91e. It reused the synthesis of run 008, whose RTL and synthesis
settings are the same (79,713 cells). The supply grid is the mesh of
a15b8a2, routed here for the first time. The router stopped after its
second round (``DETAILED_ROUTE_END_ITERATION = 1``) and antenna repair after
routing was skipped, so that the pass and the sign-off run fit one working
day. The sign-off run used the configuration of 5f852cc, whose RTL and bench
are those of the layout.

.. image:: 009_layout.png

The routed block without the M8 and M9 grid (``make layout-picture``). M6
(light blue) carries the east-west buses of the band and crosses the macro
row, M5 (pink) the vertical wiring of the pin channels and the centre
column.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Floorplan and grid
     - 3 min
     - 52% starting utilization
   * - Placement
     - 18 min
     - setup WNS +0.2 ps at SS on placement parasitics
   * - Clock tree, re-stitch and bounded repair
     - 15 min
     - setup -127.9 ps (TNS -14.9 ns), hold -54.1 ps; hold repair stopped
       at its bound of 1% of the cells (RSZ-0060)
   * - Global route and bounded repair
     - 54 min
     - no overflow after 10 extra rounds (pin access 13 min); setup
       -164.0 ps (TNS -37.6 ns), hold -70.1 ps on global-route parasitics,
       980 hold buffers at the bound
   * - Detailed route
     - 183 min
     - two rounds: 41,623 violations after the first, 8,224 after the
       second; 1,262 mm of wire, 1.16 million vias, peak 41.1 GB
   * - Fill, final report, GDS
     - 16 min
     - 89,146 cells without fill and taps, 166,529 fill cells; GDS of
       157 MB

The tree stage repeated run 008b's figures exactly (-127.91 ps, -54.11 ps,
TNS -14,946 ps), although 008b ran at 4 threads and this run at 8.

Global route
------------

The global router's total use is low, 25.7% of the M2 to M7 resources
(M2 29.8%, M3 32.5%, M4 28.7%, M5 22.4%, M6 31.6%, M7 6.6%), but the north
band's busiest cut lines reach 93.8% on M2, 96.1% on M4 and 92.5% on M6,
as in run 008. The pin channels reach up to 78% on M3 and 76% on M5.

Detailed route
--------------

Pin access took 12 minutes, the first round 75 minutes and the second 93.
The second round cut the violations to a fifth, and most of what is left is
on M2 and M3:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    160      0     90      0     10      0      6      0
   EOL                  0    475      0    209      0    127      0     16      0      6      0      1
   Metal Spacing       61    197      0    660      0     83      0     38      0     68      0      4
   Recheck             25    376      0    288      0     47      0      3      0      0      0      0
   Short                0    554     32   1016      2     95      0     20      0      4      0      4
   eolKeepOut           0   2187      0    682      0    580      0     76      0     18      0      4

The router held 38 to 41 GB from the middle of the first round on, so
nothing else of size can run beside it on the 47 GB machine. The rounds
after the second were not run, so whether the rest converges is not
known.

Sign-off
--------

``signoff run signoff/sf_slice.toml --record`` on the checkout of 5f852cc
took 55 minutes beside a CI run and ended ``SIGNOFF FAIL``: 21 checks
passed, 7 failed (routing, ir, drc, lvs, slack, clocks, electrical), and
frozen, antenna, rebuilt, levels, faults and record had nothing to judge
(record wrote ``runs/signoff.csv``). Each failing item has a row in
``signoff/pending``.

.. code-block:: text

   FAIL  slack   setup/func/SS: -0.16965 ns, u_intake.lookup_line[7]$_DFFE_PP_/QN to
                 u_victim_buffer.g_entry[9].content_gate.gate/ENA; 1082 of 37970 endpoints miss
                 hold/func/FF: -0.076875 ns, g_bank[1].u_bank.checked_word[183]$_DFF_P_/QN to
                 g_bank[1].u_bank.pending_word[183]$_DFF_P_/D; 2889 of 37964 endpoints miss
   FAIL  ir      drop/VDD: 6.4891 % (at most 3), 45.4 mV at clkbuf_2_0_0_g_bank[1].u_bank.held_clk (203.904, 68.85)
                 drop/VSS: 6.6201 % (at most 3), 46.3 mV at clkbuf_leaf_20_g_bank[2].u_bank.result_clk (327.456, 68.04)
   FAIL  lvs     shorts: 402 shorts: VDD to VSS to _000012_ to _000067_, ...
   FAIL  routing error rules: openroad exited with -9
                 shorts: 1358 shorts: _010174_ to _044763_ on M2 at 54.621 40.887 um, ...

.. list-table::
   :header-rows: 1

   * - Class
     - Figure
     - Cause
   * - Setup at SS, func
     - -169.7 ps, 1,082 endpoints
     - victim-entry gate enables from the lookup line; reworked in e1fc773
       after this layout
   * - Hold at SS, TT, FF
     - -49.8, -63.9, -76.9 ps; 473, 1,241, 2,889 endpoints
     - hold repair stops at 1% of the cells (RSZ-0060) at the tree and at
       global route
   * - Slew (electrical)
     - 178 pins over 320 ps at SS, worst 429 ps
     - the banks' macro clock-gate outputs and long nets left by the
       bounded repair
   * - Port buffer
     - ``scan_in[0]``
     - the re-stitch along the tree connects the port past its buffer
   * - Clock slew at TT
     - 271.6 ps on 4 clock pins (limit 60 ps)
     - the reset synchronizer's first stage among them
   * - Static IR
     - VDD 6.49%, VSS 6.62% (limit 3%)
     - pin channels fed only from the band; 8ef5f19 adds M8 across the
       macro row
   * - Routing, LVS
     - 1,358 shorts (routing), 402 in the GDS (LVS), VDD to VSS among them
     - the router stopped after its second round with 8,224 violations
   * - DRC
     - 15 rules in 152 of 756 windows, led by M4.S.2 (157), M7.W.2 (88)
       and V4.S (49)
     - the same open router violations, M7 pads of the grid's stacks
   * - Routing rules item
     - did not run to its end
     - one tile's check was killed by the kernel for memory while CI ran
       beside it

Passed, among others: bench on the RTL (12 runs, latency 7, 868 lookups a
kcycle, the goals), gatesim on the synthesized and final netlists (24
runs), equiv, rtl, structure (with the two constant result bits listed),
crossings, size, placement, macros, grid, parasitics, corners, power
(83.2 mW at TT on the workload), sdc, constrained, exceptions, mutants and
coverage. The project's own checks on the final database: check-floorplan
all passed (highest signal wire on M7, chains of 82 and 7 x 2,535), SLVT
share 8.3% of 89,146 cells. The gate-level shift simulation passed on the final database in 568 s; a first attempt beside CI and the sign-off run passed its own 600 s limit and failed, as a time-out must.

The IR figures at TT are about half those of the scratch analysis at SS
(88 and 109 mV on this grid), which puts the grid of 8ef5f19, at 35 and
40 mV in that analysis, near the limit; sign-off has not measured it.

Next
----

The next pass takes the frozen RTL of e1fc773 and the grid of 8ef5f19 with
the router given the machine alone for as many rounds as converge, a hold
repair bound that covers the 2,900 fast-corner misses, the scan port buffer
kept through the re-stitch, and the macro clock-gate slew.
