Integration of sf_slice
=======================

``sf_slice`` is the snoop filter of one home-node slice, delivered as a hard
block in ASAP7. It is a 4:1 strip between the home-node pipeline to the
north and the mesh stop to the south, with one core clock of 1.0 GHz and an
APB clock of 100 MHz. The die is 531.36 x 136.08 um, with a core of
527.04 x 131.76 um, sized from the first synthesis at 52% utilization.
Its behaviour at the ports is specified in *Interface of sf_slice*, and its
design in *Specification of sf_slice*.

Ports
-----

Budgets are the part of the cycle used outside the block, counted from the
mean clock arrival at the block's registers. Every input is timed as driven
by ``BUFx2_ASAP7_75t_R`` and every output with a load of 10 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget
   * - ``clk``
     - in
     - 1
     - North, centre
     -
     -
   * - ``lk_req_valid``, ``lk_req_data``
     - in
     - 1, 64
     - North, centre
     - ``clk``
     - 400 ps
   * - ``lk_req_ready``
     - out
     - 1
     - North, centre
     - ``clk``
     - 400 ps
   * - ``lk_rsp_valid``, ``lk_rsp_data``
     - out
     - 1, 40
     - North, centre
     - ``clk``
     - 400 ps
   * - ``lk_rsp_ready``
     - in
     - 1
     - North, centre
     - ``clk``
     - 400 ps
   * - ``snp_req_valid``, ``snp_req_data``
     - out
     - 1, 72
     - South, centre
     - ``clk``
     - 500 ps
   * - ``snp_req_crd``
     - in
     - 1
     - South, centre
     - ``clk``
     - 500 ps
   * - ``snp_ack_valid``, ``snp_ack_data``
     - in
     - 1, 24
     - South, centre
     - ``clk``
     - 500 ps
   * - ``snp_ack_crd``
     - out
     - 1
     - South, centre
     - ``clk``
     - 500 ps
   * - ``rst_n``
     - in
     - 1
     - West
     - asynchronous
     -
   * - ``pclk``
     - in
     - 1
     - West
     -
     -
   * - ``presetn``
     - in
     - 1
     - West
     - asynchronous
     -
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - in
     - 1, 1, 1, 12, 32
     - West
     - ``pclk``
     - 4.5 ns
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - West
     - ``pclk``
     - 4.5 ns
   * - ``scan_en``
     - in
     - 1
     - West
     - ``clk``
     - 45% of the period
   * - ``test_mode``
     - in
     - 1
     - West
     - static
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - West
     - bit 0 ``pclk``, bits 7:1 ``clk``
     - 45% of the period

The block keeps the rest of each cycle, 600 ps of a lookup cycle and 500 ps
of a snoop cycle. The lookup inputs use theirs for the set hash and the
same-set compare against the intake queue. Every output leaves from a
register, through at most the result queue's read multiplexer and the reset
gate.

Outline and pins
----------------

The macro row stands on the south core edge from x = 29.92 to 501.44 um,
in the block's coordinates, except for the centre column between banks 1
and 2 (x = 235.68 to 295.68 um). The south edge is therefore free for pins
only under the centre column. The east edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span
   * - North
     - ``clk``, lookup channels
     - 109
     - M5
     - over the centre column, requests west of ``clk`` and results east
       of it
   * - South
     - Snoop channels
     - 100
     - M5
     - under the centre column
   * - West
     - ``pclk``, ``rst_n``, ``presetn``, APB, scan and test
     - 102
     - M4 and M6, alternating
     - the north band, above the macro row

The exact pin positions are in the LEF view. The home node and the mesh stop
should place their port registers opposite these spans. The block uses
every layer up to M7 for signals and M8 and M9 for its supply, and its LEF
view obstructs each of them over the whole outline, so the chip can route
nothing across the block.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous to each other, and the chip need not
relate them. ``clk`` enters on the north edge over the centre column and
``pclk`` on the west edge. A ``pclk`` cycle must last at least about 3.3
``clk`` cycles (``pclk`` at most about 300 MHz), because the bridge handles
a ``presetn`` that cuts an access short safely only then. Both clocks must
run whenever their reset is asserted, because every flop behind the reset
synchronizers has a synchronous reset. Either clock may stop while its reset
is released, and an APB access then completes once both clocks run. The
block's insertion delay from ``clk`` to its registers is given in its
Liberty view and by the first full sign-off run, and the chip's tree must
balance the registers opposite the ports against it.

Both resets are active low. Each is asserted asynchronously and released
through a two-flop synchronizer on its own clock. The valid, ready and
credit outputs of the lookup and snoop channels are gated with the
synchronized core reset, so they fall as soon as ``rst_n`` asserts, without
waiting for a clock edge.

At power-on both resets are asserted with both clocks running. Each is held
for at least two cycles of its own clock, and ``rst_n`` for at least four
``pclk`` cycles as well. They may be released in either order. After
``rst_n`` is released the block initializes its array for 256 cycles and
then raises ``lk_req_ready``. No result, back-invalidation or ack credit
leaves before then.

An APB access may start in the first ``pclk`` cycle after ``presetn`` is
released. From the third ``pclk`` edge after ``rst_n`` asserts (the fourth
when ``rst_n`` falls close to the first edge), the bridge answers every
access with ``apb_pslverr`` and zero read data. An access that it finishes
before then completes normally with its data, and one that starts within
six ``pclk`` cycles after ``rst_n`` is released may still be answered with
``apb_pslverr``. Accesses during the array initialization complete normally.

``presetn`` may be asserted at any time and affects only the APB bridge. An
access that it cuts short gets no response, and its write still takes
effect if it had already crossed into the core domain. ``rst_n`` must be the
same reset that the home node's end of the lookup channel and the mesh
stop's ends of both snoop channels receive, and may be asserted only while
no cluster holds a line of this slice and no back-invalidation or
acknowledgment of it is in the mesh.

System rules
------------

The block relies on the rules given in *Interface of sf_slice*, sections
"Lookup channel", "Snoop channels", "Acknowledgment" and "System rules",
and on the rule for ``rst_n`` in section "Resets". For the chip these mean:

- the home node never withdraws ``lk_req_valid`` or changes
  ``lk_req_data`` while ``lk_req_valid`` is high and ``lk_req_ready`` is
  low,
- the home node sends a lookup for every change of a line's holders:
  READ_SHARED or READ_UNIQUE before a cluster receives a copy, EVICT when a
  cluster drops one, and INVALIDATE when the home node has removed every
  copy,
- the home node matches each result to its lookup by ``id``, because the
  results of lookups to different sets may leave out of acceptance order,
- on a result with ``uncorrectable`` set, the home node snoops every
  cluster as for a line held by all, and on a READ_UNIQUE it invalidates
  every other copy, because the block then records the requester alone,
- the home node and the mesh stop deliver a back-invalidation of a line to
  a cluster only after any fill of that line for a result that left the
  block earlier,
- every cluster in a back-invalidation's mask answers with exactly one
  acknowledgment, which returns the ``tag``, ``generation`` and line
  address bits 10:0 (``check``) of that back-invalidation, since any other
  acknowledgment is dropped and counted,
- a cluster acknowledges only after its modified data, if any, is ordered
  at the home node ahead of later reads of the line, by a path that needs
  no lookup in this slice,
- acknowledgments never wait for a lookup in this slice.

Credits at reset
----------------

Credits are held by the sender and start full after ``rst_n``. The block
holds four snoop credits, so the mesh stop must have exactly four snoop
buffers for it, and the mesh stop holds four ack credits for the block's
four-entry ack buffer. Each end returns one credit for each message it
consumes, as a one-cycle pulse on ``snp_req_crd`` or ``snp_ack_crd``. No
credit is returned at a reset edge, so the two ends may leave reset in
different cycles.

Scan and test
-------------

The block has full scan in eight chains. Chain 0 is clocked by ``pclk`` and
chains 1 to 7 by ``clk``, so the tester pulses both clocks, at 100 MHz in
shift. ``scan_en`` is high during shift and drives the test enable of every
clock gate. ``test_mode`` is high during test and takes the reset
synchronizers out of the path, so the tester drives the resets directly. In
functional mode both are held low. A chain can invert between ``scan_in`` and
``scan_out``, because the kit's scan flop has only an inverted output. The
length and inversion of each chain come from the block's scan shift
simulation. On the final database of run 009 chain 0 held 82 flops and
chains 1 to 7 held 2,535 each.

Estimates from the macro model
------------------------------

The kit's ``fakeram_256x128`` has only a typical view. The timing uses it
at every corner, with its arcs derated by 10%, twice the derate of the other
cells. The figures below rest on that view and are estimates until the
chip's memory supplies a view for each corner. The port budgets and the
block's port timing do not rest on it, because no port path passes through
a macro, and neither do the worst setup and hold paths of run 009.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Macro read, clock to data
     - 218 ps typical, about 240 ps derated
     - *Specification of sf_slice*, section "Timing budget"
   * - Macro hold time, and the lead of each macro clock over the
       registers that feed it
     - 50 ps
     - *Specification of sf_slice*, section "Clock tree"
   * - Hold at the banks' capture registers of the macro read data
     - -131.5 ps at global route
     - run 010
   * - Slew at the macro clock-gate outputs, SS
     - 429 ps against 320 ps
     - run 009
   * - Power on the sustained workload, TT, with each macro at its Liberty
       clock power and the 1.8 mW that sign-off adds
     - 83.2 mW
     - run 009
   * - Static IR drop at TT
     - VDD 6.49% (45.4 mV), VSS 6.62% (46.3 mV) against 3%
     - run 009, grid of a15b8a2

Power and IR drop
-----------------

The block has one supply net and one ground net, with pins on its M9 mesh.
No signal is routed above M7. Its static IR analysis feeds each rail at the
chip's bump sites, which are an assumption about the chip until it is
floorplanned:

- Each rail has its bumps on a square grid of 50 um pitch, and the two
  grids are offset by half a pitch in both directions, so that every VDD
  bump has four VSS bumps around it at 35 um.
- The block's die corner at (0, 0) lies on a VSS bump column and a VDD bump
  row: VDD bumps stand at (25 + 50i, 50j) um and VSS bumps at
  (50i, 25 + 50j) um in the block's coordinates.
- Each bump feeds the block at one point on the nearest M9 strap of its
  net (``make bump-sources`` writes these points into the sign-off
  configuration).

If the chip places the block elsewhere on its bump grid, the feed points
and the drop change, and the analysis must be run again with the chip's
bump map.
The block's own static drop, from those pins to any cell, is limited to 3%
of the supply. The drop of the level above, from the bumps to the pins, adds
to it, so the chip must hold its own share within what remains of its limit.
The block's power and drop come from the first full sign-off run.

Hand-off views
--------------

The views of a revision are built from its final database and GDS by ``make
views REV=a`` for the base layout and ``make views REV=b`` for stepping B,
into ``build/views/a`` and ``build/views/b``. Each OpenROAD session reads
the database with one corner or one mode. The timing models describe the
``func`` mode.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``sf_slice.gds``
     - The routed block with the kit's cell layouts. The kit has no layout
       for ``fakeram_256x128``, so the sixteen macros are empty cells of
       that name, to be filled where the chip's memory layout is merged.
   * - LEF
     - ``sf_slice.lef``
     - Abstract with outline, signal pins, the VDD and VSS pins on M8 and
       M9, and every layer that the block uses as an obstruction over the
       whole outline.
   * - Liberty
     - ``sf_slice_ss.lib``, ``sf_slice_tt.lib``, ``sf_slice_ff.lib``
     - Timing model at each corner, with the clock tree's insertion delay in
       its arcs and a source latency of zero. Each corner is written in a
       session of its own, because with several loaded the fast model takes
       the slow clock-to-output delays. The constraints are read without
       their ``set_driving_cell``, because the model would otherwise count
       the input driver into every arc, and the chip adds its own driver.
   * - Netlist
     - ``sf_slice.v``
     - Final Verilog netlist with scan, clock gates and spare cells, without
       fill and tap cells.
   * - SPEF
     - ``sf_slice_ss.spef``, ``sf_slice_tt.spef``, ``sf_slice_ff.spef``
     - Parasitics extracted from the routed layout with the platform's
       extraction rules. The kit has one rule set, so the three files hold
       the same extraction. A database without routes gives placement
       estimates instead.
   * - SDC
     - ``sf_slice_func.sdc``, ``sf_slice_shift.sdc``
     - The block's constraints as read in each mode and written out by
       OpenSTA, with the port delays referred to the mean clock arrival at
       the port registers.
