Specification of sf_slice
=========================

``sf_slice`` is the snoop filter of one home-node slice of a 64-core server
processor. For every line of the slice that the 16 clusters may hold, it
records which clusters may hold it and whether one of them may hold it
uniquely. The home node looks it up for every request and for every change
of a line's holders. The block is built in ASAP7 for a 1.0 GHz core clock,
with sixteen ``fakeram_256x128`` macros, and is implemented flat as one
level. Its planned size is about 80,000 cells: the requirements estimate
about 50,000, and the trial syntheses give about 80,000 at every allowed
victim-buffer depth (section "Victim-buffer depth").

What is seen at the ports and registers is specified in *Interface of
sf_slice*, and the pipeline tables and the bank boundary in
*Microarchitecture of sf_slice*. Both take precedence over this document
where they differ.

Function and sizes
------------------

Each of the 64 cores has a private L2 of 512 KB, so the clusters together
hold at most 64 x 512 KB / 64 B = 524,288 lines. Spread over 64 home-node
slices, that is 8,192 lines a slice. The main array has exactly 8,192
entries (1,024 sets of 8 ways), so it can track every cached line of the
slice when the lines are spread evenly over the sets. A way that a set
conflict pushes out is not invalidated at once. It moves into a victim
buffer, and the drain engine later removes it from the clusters by
back-invalidation.

A lookup searches its set and the victim buffer together. A hit in the set
updates the way, and a read that hits a victim entry swaps the line back
into its set. A miss that allocates takes an invalid way, or moves the set's
not-recently-used way into the victim buffer. A lookup that finds its line
under drain waits until the clusters have acknowledged the
back-invalidations. The outcome of every opcode is given in *Interface of
sf_slice*, section "Lookup outcome".

.. list-table::
   :header-rows: 1

   * - Structure
     - Size
   * - Main array
     - 1,024 sets x 8 ways, in four banks of 256 rows
   * - Bank row
     - 512 bits in four macros, two ways a macro
   * - Way
     - One 64-bit SEC-DED code word
   * - Victim buffer
     - 16 entries in flops (parameter ``VICTIM_DEPTH``, 16 to 28 accepted)
   * - Intake queue
     - 16 lookups
   * - Result queue
     - 8 results
   * - Ack buffer
     - 4 acknowledgments
   * - Snoop credits
     - 4, one for each snoop buffer of the mesh stop

Entry format and address mapping
--------------------------------

A way holds 57 data bits and 7 check bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 35:0
     - Tag, line address bits 45:10
   * - 37:36
     - State (0 Invalid, 1 Shared, 2 Unique)
   * - 53:38
     - Presence vector, bit N for cluster N
   * - 54
     - NRU bit
   * - 56:55
     - Reserved, written as zero
   * - 63:57
     - Check bits

The placement of the ways in the macros is given in *Microarchitecture of
sf_slice*, section "Bank interface". The set index is the line address's
low ten bits folded with the tag::

   fold = tag[9:0] ^ tag[19:10] ^ tag[29:20] ^ {4'b0, tag[35:30]}
   set  = line[9:0] ^ fold

Set bits 1:0 select the bank and bits 9:2 the row. Because the fold is a
function of the stored tag, the line address is rebuilt as
``{tag, set ^ fold}`` when a way moves into the victim buffer.

The hash is needed because the home node selects one of the 64 slices from
line-address bits. If the selection used the low six bits, every line of
this slice would share line bits 5:0. A plain index of line bits 9:0 would
then reach only 16 sets, and with set bits 1:0 fixed, only one bank. The
fold brings tag bits into every index bit, so all 1,024 sets and all four
banks are used whichever address bits choose the slice.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Request intake and bank arbitration
     - ``sf_intake``
     - Intake queue and age order, grant, same-set ordering, parked lookups
       and their wait states, space reservations, result queue, array
       initialization after reset
   * - Lookup pipeline
     - ``sf_bank`` (four), ``sf_secded_dec``, ``sf_secded_enc``
     - Macro access and macro clock gates, raw read capture, correction of
       eight ways, eight tag compares, choice of the hit, invalid and NRU
       victim ways, merge and re-encoding, the bank's write slot, write
       enable and write-next-cycle bit
   * - Victim buffer
     - ``sf_victim_buffer``
     - Entries, match and update in one cycle, age order, eligibility to
       drain
   * - Hit resolution and update
     - ``sf_resolve``
     - Combines the bank result with the victim match, decides the set and
       victim-buffer updates and whether the lookup parks, forms the result
   * - Drain engine
     - ``sf_drain``
     - Drain start, back-invalidations against snoop credits, ack buffer,
       pending check, freeing of entries
   * - APB registers
     - ``sf_apb_bridge`` (pclk), ``sf_regs`` (clk)
     - Bridge and handshake in the pclk domain, registers and counters in
       the core domain
   * - Wrappers
     - ``sf_sram``, ``sf_clock_gate``, ``sf_sync``, ``sf_reset_sync``
     - Macro, kit ICG, two-flop synchronizer, reset synchronizer

Lookup pipeline
---------------

The cycle-by-cycle tables are in *Microarchitecture of sf_slice*, section
"Pipeline", and the bank's ports in section "Bank interface". The stages are
placed by distance and by what each cycle can hold.

The intake and the grant sit in the centre column below the lookup pins, so
cycle 0 is short. The grant register stands at the bank, so the trip of up
to 215 um to the farthest bank is taken in cycle 1 together with the
arbitration. Cycle 2 presents the address to the four macros, which read on
the macro clock at its end. The 512-bit raw word is captured in cycle 3 in
the pin channels, and cycles 4 and 5 correct it and compare the tags there.
Only the bank result, 93 bits, travels to the centre, and no 512-bit word
leaves the bank.

Cycle 6 is the centre's. The victim buffer is matched and updated, the
outcome is resolved and the result is written into the result queue. This
cycle cannot be split, because a swap must be visible to the next lookup. The
result is at the port in cycle 7, seven cycles after acceptance and one
inside the limit. In the same cycle the bank merges the update into the held
row, re-encodes it and registers its write-next-cycle bit. Cycle 8 loads the
macro input register and lets the arbiter see the write-next-cycle bit, and
the macros write at the end of cycle 9.

Grant
~~~~~

A queued lookup is eligible when all of these hold:

- its bank's write-next-cycle bit is clear,
- no older lookup to the same set is queued, parked or between its grant and
  the end of its cycle 8,
- it waits for nothing (see `Parking`_),
- the result queue has room for its result and for every lookup granted
  before it that has not yet written one.

The oldest eligible lookup is granted, one a cycle, so a blocked lookup does
not hold back lookups to other banks. Every write comes exactly eight cycles
after its grant, so two writes never meet in a bank, and a write never meets
a read because of the first rule. A lookup holds its set until the end of
cycle 8 whether it writes or not. This costs little, since repeats of one
set are rare with hashed addresses, and it lets the stepping B scrub write
without any change to the intake.

An intake entry is held from acceptance to the end of the lookup's cycle 8,
so a parked lookup keeps its entry and its age. At the full rate eight
entries are between grant and release, and sixteen entries leave eight for
waiting and parked lookups. ``lk_req_ready`` is registered and is high while
an entry is free for the next cycle.

The single grant port caps the rate at one lookup a cycle. A bank is held
for one cycle by a lookup and for a second one when the lookup writes, so
four banks under hashed addresses could serve up to two grants a cycle. The
target of 0.75 lookups a cycle leaves room for bank collisions among the
oldest lookups, same-set holds and parks.

Parking
~~~~~~~

A lookup parks in cycle 6 when its line is in a draining entry, or when it
must move a way into the victim buffer and no free entry is left for it. It
goes back to its intake entry with its age and gives no result. Each wait is
a state that is tested every cycle, so a free in the parking cycle is never
missed.

- A lookup parked on a draining entry records the entry's index and is
  eligible again once that entry is no longer draining.
- Lookups parked for space are served oldest first. Each cycle in which the
  free entries outnumber the reservations, the oldest of them gets a
  reservation and becomes eligible. A lookup without a reservation may take
  a free entry only while the free entries outnumber the lookups that hold
  or wait for a reservation, so a younger miss never takes an entry from an
  older waiter.

A reservation is returned when its lookup resolves, whether it used the
entry or not.

Array initialization
~~~~~~~~~~~~~~~~~~~~

After ``rst_n`` is released the intake writes rows 0 to 255 of all four banks
together, one row a cycle, with the all-zero word, which is the code word of
an Invalid way with its NRU bit clear. This takes 256 cycles, after which
``STATUS.init_done`` is set and ``lk_req_ready`` rises.

Victim buffer and drain engine
------------------------------

Each entry is free, a victim or draining, and holds these fields.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Written by
   * - Status
     - 2
     - Resolution (fill, free), drain start, acknowledgment (free)
   * - Line address
     - 46
     - Resolution, when the entry is filled
   * - State
     - 2
     - Resolution
   * - Presence
     - 16
     - Resolution while a victim, acknowledgment while draining
   * - Generation
     - 3
     - Drain start, including a victim freed without a message
   * - Results ahead
     - 4
     - Loaded by the resolution at fill, counted down as results leave
   * - Sent
     - 1
     - Back-invalidation sender, cleared by the drain start
   * - Age
     - 276 in all (age matrix)
     - Fill and drain start make the entry the youngest

The resolution writes only free and victim entries, the drain start only
victims, and acknowledgments only draining entries, because a lookup that
finds a draining entry parks instead of changing it. When the resolution and
the drain start choose the same victim in one cycle, the resolution wins and
the drain start chooses again in a later cycle. Every field therefore has
one writer in each cycle. The acknowledgment of a cycle is applied before
the match, so an entry that it frees no longer holds the line and the lookup
does not park.

An entry becomes a victim only by a fill from the resolution. Its results
ahead are loaded with the number of results that remain in the result queue
after that cycle's departure, and the entry may start draining only once
these have left the port. A back-invalidation therefore never overtakes a
READ_SHARED or READ_UNIQUE result of the same line, which the system rule on
fills then turns into order at the cluster. A read that finds its line in a
victim entry normally swaps it back into the set. When every way of the set
is uncorrectable the line stays in the entry, and the count is loaded again
with the results that remain plus one, so that the read's own result leaves
before the drain. A QUERY or EVICT that finds its line in a victim entry does
not reload the count, so its result can leave after the back-invalidation.
Such a result gives no cluster a copy.

The drain engine starts the oldest eligible victim in any cycle in which the
victims (draining entries not counted) are at or above ``WATERMARK.level``,
or fewer entries are draining, or free and not yet given to a parked lookup,
than lookups are parked for space. The second condition keeps a full buffer
draining whatever the watermark holds. A victim
with an empty presence vector is freed at once. Otherwise the entry becomes
draining, and its back-invalidation, with the presence vector as its mask,
leaves as soon as a snoop credit is held, at most one a cycle, oldest drain
first. Each pending acknowledgment clears its cluster's bit, and the entry is
freed when its mask is empty. An acknowledgment that is not pending is
dropped, counted and logged. The conditions for pending and dropped
acknowledgments are given in *Interface of sf_slice*, section
"Acknowledgment".

The reset value of ``WATERMARK.level`` is three quarters of the depth, 12
for 16 entries. The depth was set from the cell count of the first
synthesis, as described in section "Victim-buffer depth".

Victim-buffer depth
~~~~~~~~~~~~~~~~~~~

The depth may be set from 16 to 28 entries. It was set from the cell count of
the first synthesis of the full slice, to come as near the required size of
about 50,000 cells as the range allows. Each entry costs about 495 cells, so
no depth in the range comes near that size, and the smallest is taken. The
counts are from the synthesis runs of record 002 in the run records.

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells
     - Flops
     - Cell area with macros (um2)
   * - 24
     - 84,646
     - 18,685
     - 34,472
   * - 16
     - 80,689
     - 17,912
     - 33,883

Most of the cells are in the four bank pipelines (eight 64-bit ways a stage)
and in the SEC-DED encoders and decoders (about 15,800 XOR and XNOR gates), which
the depth does not change. The requirements call their cell counts estimates,
so the planned size is corrected to the trial synthesis figures: about
80,000 cells at depth 16 (80,689 in record 002, 79,713 for the RTL of
run 009, 80,041 for the frozen RTL), held by the bank pipelines and the
SEC-DED logic above. The design is neither padded nor cut to meet the
estimate.

ECC
---

Each way is an extended Hamming code word over its 57 data bits, with six
Hamming check bits and an overall parity bit. The check bits carry no
inversion, so the all-zero word that initialization writes is a valid
Invalid way. The decoder in cycle 4 corrects any single-bit error and flags
a double-bit error as uncorrectable. A double error leaves the word as it
was read.

A way with an uncorrectable error is never matched and never chosen as the
invalid or the victim way, and every row write puts back its code word
exactly as it was read. The error thus stays visible to later lookups and
is never re-encoded as good data. The outcome of a lookup that finds such a
way is given in *Interface of sf_slice*, section "Lookup outcome". The
macros have no write mask, so every row write rewrites all eight ways from
the merged row.

In stepping A a corrected error stays in the array until the row is next
written for an update. The first error since the log was cleared is kept in
``ERR_LOG``. Each bank reports one error way with its result, the lowest
uncorrectable way if there is one and otherwise the lowest corrected way, so
that the logged way and the log's uncorrectable bit describe the same error.
``ERR_INJECT`` flips its chosen bits in the macro input register in cycle 8
of the next row write. The victim buffer and the queues are flops and carry
no ECC.

Registers
---------

The registers are specified in *Interface of sf_slice*, sections "Registers"
and "APB access". All of them are in the core domain, in ``sf_regs``. The
bridge ``sf_apb_bridge`` captures address, data and direction in the pclk
domain and raises a request that stays up, with those fields stable, until
the core's acknowledgment has been seen. Request and acknowledgment each
cross through a two-flop synchronizer, and the core returns its read data
and error flag in registers that stay stable while its acknowledgment is up.
A new request is raised only after the previous acknowledgment has fallen.

The bridge keeps its own copy of the core reset. A reset synchronizer on
``pclk`` (``u_core_reset_sync``) asserts with ``rst_n`` and releases two
``pclk`` edges after it, and a two-flop synchronizer behind it
(``u_core_reset_hold``) gives the copy. Every decision of the bridge
(refuse, abandon, finish, issue) is taken from that copy, so the response
registers and the request, which reset only with ``presetn``, see one value
of it at each ``pclk`` edge, on assertion too. The copy asserts at the
second ``pclk`` edge after ``rst_n`` falls, or the third when ``rst_n``
falls close to the first, and releases at the fourth or fifth edge after
``rst_n`` rises. While it is asserted, a new access completes with
``apb_pslverr`` and an access in progress is answered the same way. Before
it asserts, an access can still finish normally, with data from the core's
response registers, which have no reset, or a request can still be raised.
The core side ignores a request that is already up when its reset ends, so
an access refused during reset never takes effect later.

A ``presetn`` reset during an access drops the request. If the request had
already reached the core domain, the core still performs the access and
then lowers its acknowledgment when it sees the request fall. A write can
therefore take effect although the APB master never saw it complete. The
bench must accept either the old or the new value of a register written in
an access that ``presetn`` cut short.

Each counter and each victim-buffer entry is clocked through its own clock
gate, whose enable includes the reset, so gated registers clear with the
rest. The gates take the reset from a registered copy of it in each bank, in
the victim buffer and in the register file, so they open one cycle after the
reset rises and close one cycle after it falls. A counter takes its event
and its write from registers beside its gate, so a count or a written value
lands one cycle later than the event or the write.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock
     - Reset
     - Contents
   * - Core
     - ``clk``, 1.0 GHz
     - ``rst_n``
     - Everything except the APB bridge
   * - APB
     - ``pclk``, 100 MHz, asynchronous to ``clk``
     - ``presetn``
     - ``sf_apb_bridge``

Each reset is asserted asynchronously into a two-flop reset synchronizer of
its domain and released on that domain's clock. Behind the synchronizers
every flop has a synchronous reset, because the kit's scan flop has no
asynchronous one. The clock must therefore run while the reset is asserted.
Each reset must be held for at least two cycles of its own clock, and
``rst_n`` for at least four ``pclk`` cycles as well. A request that the
bridge raises before its copy of the core reset asserts then reaches the
core domain while the core is still in reset, and is never performed. The
valid, ready and credit outputs of the lookup and snoop channels are gated
with the synchronized reset, so they drop as soon as ``rst_n`` asserts,
ahead of the next clock edge.

``rst_n`` alone clears every lookup, victim entry, credit count, register
and counter, then initializes the array as described above. No result,
back-invalidation or ack credit leaves until initialization ends. ``rst_n``
also resets the far ends of the lookup and snoop channels, and may be
asserted only under the rule given in *Interface of sf_slice*, section
"Resets". The generation and check bits of the drain tag drop any
acknowledgment that still belongs to a drain from before the reset.

``presetn`` alone returns the bridge to idle with ``apb_pready`` low. The
core registers keep their values and lookups are not disturbed.

The crossings of the design are:

- the bridge's request into the core domain and the core's acknowledgment
  into the pclk domain, each through ``sf_sync``,
- the address, write data, read data and error flag, qualified by those
  synchronized handshake signals,
- each reset into its reset synchronizer, and ``rst_n`` into the bridge's
  reset synchronizer for the core reset, whose output crosses once more
  through ``sf_sync`` into the bridge's copy.

Credits
-------

Both snoop channels are credit based and start full after ``rst_n``. The
slice holds four snoop credits, one for each snoop buffer of the mesh stop,
spends one for each back-invalidation and regains one for each cycle with
``snp_req_crd`` high. A credit beyond four is ignored. The mesh stop holds
four ack credits, one for each entry of the slice's ack buffer. The slice
takes one acknowledgment from the buffer a cycle, in arrival order, and
pulses ``snp_ack_crd`` in the following cycle. No credit is passed at a reset
edge, so the two ends may leave reset in different cycles. Acknowledgments
never wait for a lookup, which keeps a parked lookup from blocking its own
release.

Test
----

The design has full scan. Every flop except those of the reset synchronizers
is a scan flop of the kit (``SDFH``), in eight chains. Chain 0 holds the pclk
domain and chains 1 to 7 the core domain, balanced in length, so no chain
mixes clocks and none needs a lockup latch. Chains are stitched in placement
order. The kit's scan flop has only an inverted output, so a chain can
invert between ``scan_in`` and ``scan_out``.

Clock gates are explicit ICG instances behind ``sf_clock_gate``, on the bank
stage registers after the issue stage, the merge and macro input registers, the macro clocks of
each bank, the victim-buffer entries and the counters. ``scan_en`` drives
every gate's test enable, so all clocks run during shift. ``test_mode``
bypasses the reset synchronizers, so that the reset ports reach the flops
directly in test. In shift mode both clocks run at 100 MHz.

Floorplan and clocking
----------------------

The sizes below are derived from estimates made before synthesis. The first
floorplan run replaces them with figures from the synthesized area.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - Macro
     - 16.72 x 84 um, 1,404.5 um2
     - Kit LEF of ``fakeram_256x128``
   * - Macros
     - 22,472 um2
     - 16 x 1,404.5 um2
   * - Standard cells
     - 13,975 um2
     - First synthesis (depth 24), each flop counted as its scan twin
   * - Core area
     - about 70,100 um2
     - (13,975 + 22,472) / 0.52
   * - Core
     - 527.04 x 131.76 um
     - width four times the height, height = sqrt(70,100 / 4), on a 2.16 um
       grid that keeps rows and the macros' M4 pins on track
   * - Bank
     - 102.9 um wide
     - 4 x 16.72 + 2 x 18 um
   * - Macro row
     - 471.5 um
     - 4 x 102.9 + 60 um
   * - End clearance
     - 27.76 um at each end
     - (527.04 - 471.5) / 2
   * - North band
     - 47.76 um
     - 131.76 - 84 um

Outline
~~~~~~~

The core area is (cell area + 16 x 1,404.5 um2) / 0.52 with a 4:1 aspect,
where the cell area is that of the first synthesis. The macro row fits only
while the cell area is above about 6,430 um2, where the width equals the
row's 471.5 um. A smaller area would leave no clearance, and the outline is
then set by the row. The first floorplan run checks the row against the
derived outline.

Macro row and channels
~~~~~~~~~~~~~~~~~~~~~~

The sixteen macros stand in one row flush with the south core edge, from
west to east bank 0, bank 1, a centre column of about 60 um, bank 2 and bank
3. Within a bank the macros face each other in pairs (MY, then R0) across a
pin channel of about 18 um, and the pairs stand back to back. Each channel
holds its two macros' raw read capture, correction, compare, merge and write
registers. The band of 47.76 um above the macros holds each bank's
control and the buses to the centre.

Each bank exchanges 223 signals with the centre (130 in, 93 out). Beside
bank 1 the band carries the signals of banks 0 and 1, about 450 wires, while
M4 and M6 offer about 990 and 740 horizontal tracks across 47.76 um. The
channel widths and the band are set from the first placement and the
pin-access figures, and recorded in the channel and pin-access note.

The centre column holds the intake and the result queue at its north end,
the victim buffer and resolution in the middle, and the drain engine at its
south end. The APB bridge stands at the west end of the north band.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span
   * - North, centre
     - ``clk``, lookup channels
     - 109
     - about 60 um over the centre column
   * - South, centre
     - Snoop channels
     - 100
     - the 60 um between banks 1 and 2
   * - West
     - ``pclk``, ``rst_n``, ``presetn``, APB, scan and test
     - 102
     - about 34 um at the north end, in the band

North and south pins are on M5, with a pitch of 0.048 um, so even the snoop
pins use less than a tenth of the tracks under the centre column. The south
edge is free only there, because the macros stand on it elsewhere. The west
pins stand 0.336 um apart from the top of the core downwards, on M4 and M6
in turn, so that neighbours on one layer are 0.672 um apart. They stay
north of the macro row, where the APB bridge and the register file are
placed.

Power grid
~~~~~~~~~~

The standard-cell rails are on M1 and M2. The mesh is on M8 (horizontal) and
M9 (vertical), reached from the rails and from the macros' M4 supply pins by
via stacks. No signal is routed above M7. The M9 straps stand in pairs,
2.05 um wide, over each macro's centre and in each gap, among them one pair
in each pin channel. M8 straps, 0.36 um wide on a 2.16 um pitch, span the
band, each centred on a rail of its own net so that the other net's rail
stacks clear it. Across the macro row, where the macros' own stacks stand on
a 0.768 um grid and the rail stacks on a 0.54 um grid, one M8 strap lies over
each rail, narrowed or shifted where a stack of the other net comes close.
These straps join each pin channel's pair to the pairs over the macros. In a
scratch analysis at SS on the tree database of run 008b they brought the
worst drop from 88 to 35 mV on VDD and from 109 to 40 mV on VSS, still above
the limit; the worst points are then single high-power rows between M9
pairs 17 um apart. The chip feeds each rail at bumps
50 um apart, which gives 20 to 30 feed points a rail over the core,
depending on where the bump grid falls. Each is modelled as a point over its
pad. These points are the sources of the static
IR analysis.

The limit is 3% drop per rail, 21 mV at the typical 0.7 V. Sign-off adds
1.8 mW to each macro on top of its Liberty clock power, which is 2.7 mW at
1 GHz if the clock runs every cycle. Ungated, the sixteen macros alone would
draw 16 x 4.5 = 72 mW. Each bank's macro clocks are therefore gated and run
only in cycles that read or write. At 0.75 lookups a cycle a bank is
accessed in at most 2 x 0.75 / 4 = 0.375 of its cycles, about 0.35 since
some lookups do not write, which puts a macro at about 1.8 + 0.35 x 2.7 =
2.75 mW. The budget allows 2.9 mW a macro, about 47 mW for all sixteen,
which covers up to 0.41 accesses a cycle. The power and the drop of the
whole block come from the first full sign-off run.

Clock tree
~~~~~~~~~~

``clk`` enters at the north centre. A trunk runs east and west in the north
band, and each pin channel has a leaf tree of its own. The macro clock pins
sit at the north end of each pin edge. They are driven, each through its own
clock gate, from higher in the tree than the registers that feed them,
so they lead those registers by about the macro's hold time of 50 ps. The
2,208 macro inputs (16 x 138) then need no hold buffers, and the read path in
cycle 3 gains the same 50 ps. ``pclk`` has a small tree at the west end.

The trunk starts at a buffer beside the pin. It drives one buffer over the
middle of each half of the macro row, 133 um to either side, and a feed to
the centre. Each half buffer drives a node over the centre of each of its two
banks, 51.5 um away, and the centre has a node of its own. The regions below
the nodes are the eight pin channels, the band above each bank and the
centre column together with the band above it. A node drives each macro
clock gate of its bank directly, its other clock gates through gate taps of
at most 12 gates, and one tap for the free registers of each of its
regions. A gate whose registers lie in more than one region is moved to the
middle of its taps and drives one tap in each region that holds at least 16
of its registers. Fewer registers, less than one leaf cluster, join the
nearest of its taps. The tree builder builds a leaf tree below every tap.

Every leaf net is then brought to the latest leaf net's mean arrival, and
every macro clock to 50 ps ahead of it, at both the slow and the fast
corner, by delay cells at the highest net whose whole subtree is early. The
macro's hold time is the same at every corner while clock delays shrink at
the fast one, so the lead is set there and comes out larger at the slow
corner. The residual skew is at most one delay cell.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Derivation
   * - Clock wire estimate
     - M6 east and west, M5 north and south
     - The platform's clock estimate of 51.4 ohm/um is 4.3 times M6's
       11.9 and 2.7 times M5's 19.3 ohm/um in its own layer table.
   * - Trunk buffers
     - BUFx16f at the pin, BUFx12f for the halves, the centre feed and the
       nodes
     - The root drives 52 fF (two 133 um arms and the feed) with 51 ps of
       slew at the slow corner, the halves 25 fF with 38 ps and the nodes
       13 to 26 fF with 21 to 36 ps (run 010).
   * - Gate taps
     - BUFx12f, at most 12 gates
     - The 48 gates of the victim buffer on one net gave 250 to 380 ps of
       slew at their clock pins at the slow corner (run 010).
   * - Split gates
     - ICGx5
     - An ICGx1 gave 400 to 700 ps of slew at the slow corner on a net to
       four or five taps up to 150 um apart (run 010).
   * - Region taps and leaf trees
     - BUFx8 taps, leaf clusters of at most 20 sinks within 20 um, buffers
       BUFx4, BUFx8 and BUFx12f
     - A cluster fits across an 18 um channel, and a BUFx8 drives 20 clock
       pins of 0.49 fF with about 25 ps of slew at the slow corner. The
       worst clock-pin slew at TT is 50 ps, against the 60 ps limit (run
       010). A tap that ends up driving only the leaf tree's own root
       buffer is taken out.
   * - Skew
     - within one delay cell of the target at both corners, a BUFx2 of
       24 ps at the slow corner and 11.5 ps at the fast one
     - BUFx2 is the smallest step, since the smaller delay cells are on the
       platform's don't-use list. A register-to-register path without
       logic has 32 ps of clock-to-output at the fast corner, less 4 ps of
       hold time and 8 ps of hold uncertainty, so one cell of skew leaves
       it about 9 ps before the derates, and such paths go to hold repair.
   * - Hold repair bound
     - the endpoints within the 10 ps repair margin, times the delay cells
       that the worst miss and the margin take at the fast corner
     - 2,216 endpoints times 3 cells, 6.80% of the cells, of which hold
       repair used 2,090 (run 010). Reaching it would point at the tree
       rather than at the repair.

``make clock-groups CHECK_ODB=...`` prints the insertion delay (least, mean
and most) and the global skew of the core registers, the macro clocks, the
clock-gate clocks and the ``pclk`` registers at the slow and the fast
corner, on placement parasitics without derates, and fails on a database
in which any group is empty, any arrival cannot be read or a register is
clocked straight from a port. On the tree of run 010 the core registers
have a global skew of 39.4 ps at the slow corner and 26.9 ps at the fast
one, and the macros lead their launching registers by 41.0 to 53.6 ps at
the fast corner.

Timing budget
-------------

Of each 1,000 ps cycle, about 870 ps remain for logic and wire after 30 ps of
setup uncertainty, register setup and the 5% derates on data and clock
paths. The figures below are estimates made before synthesis. The macro has
only a typical timing view, so its delays carry a 10% derate. The first
placed timing replaces them.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Path
     - Estimate
     - Margin
   * - 1
     - Arbitration, then up to 215 um to the farthest bank's grant register
     - 300 + 120 ps
     - 450 ps
   * - 3
     - Macro clock to read data (218 ps typical, derated), channel wire,
       setup
     - 330 ps
     - 540 ps
   * - 4
     - SEC-DED syndrome and correction
     - 350 ps
     - 520 ps
   * - 6
     - Bank result across up to 215 um, 16-entry match on 46 bits,
       resolution, entry write
     - 720 ps
     - 150 ps
   * - 7
     - Update across up to 215 um, merge, SEC-DED encoding
     - 420 ps
     - 450 ps
   * - 8
     - Write-next-cycle bit across up to 215 um into the grant
     - 120 + 300 ps
     - 450 ps

Cycle 6 has the least margin and cannot be pipelined. At the ports the block
keeps 600 ps of each lookup cycle and 500 ps of each snoop cycle. The
lookup inputs use theirs for the set hash and the same-set compare against
the intake queue. The outputs leave from registers, through at most the
result queue's read multiplexer and the reset gate.

Stepping B
----------

Stepping B adds scrub-on-read. A lookup that corrects a single-bit error in
its set, and would not otherwise write it, writes the corrected row back in
its own write slot in cycle 9, unless it parks. The ``ID`` register's
stepping byte is 0x0B. Nothing else changes. Both steppings are given side
by side in *Interface of sf_slice*, section "Corrected errors".

In each bank a flop carries the lookup's corrected flag from cycle 6 into
cycle 7, where the write decision becomes "update, or corrected error of a
lookup that did not park". The park comes from the centre's registered park
flag of cycle 6 (``count_park``), which the event counters already use and
which is wired to every bank. Only one lookup resolves in a cycle, so the
flag in cycle 7 belongs to the lookup whose corrected flag the bank holds.
The write-next-cycle bit, the enables of the merge and macro input registers
and the macro write follow that decision, so a scrub takes the same path
through cycles 7 to 9 as an update. All of this is in the bank's write
control beside the macros.

The update fields from the centre load in every cycle, and the merge takes
them whether or not ``update_valid`` is set, which in stepping A does not
matter because only an update writes. In stepping B a merge without
``update_valid`` writes back every way of the held row as the check
delivered it, as both steppings do for an uncorrectable way. The check
corrects the check bits as well as the data, so the held word of a
correctable way is already the code word that re-encoding would give, and a
scrub writes back the held row with its correctable ways re-encoded and no
field changed, NRU bits included.

The merge's select for a way is the OR of its ``held_uncorrectable`` bit and
the inverse of ``update_valid``, and it stands in for ``held_uncorrectable``
in every term of the merge, the NRU rule's included. The change therefore
sits at the outputs of the eight ``held_uncorrectable`` registers, which
synthesis keeps, and the ECO gates each of them with ``update_valid``.
Gating the way selects instead would change terms that synthesis folds into
the check-bit trees. A word that three or more injected bits have
miscorrected is written back with its two unused data bits as the
correction left them rather than cleared, which neither a field nor the
check can show.

Seen at the ports, a scrubbing lookup holds its bank for a second cycle like
any writing lookup, and a later lookup of the set no longer finds the
corrected error. The arbiter needs no change, because it already reads the
write-next-cycle bit, and the intake needs none, because every lookup holds
its set to the end of cycle 8. The scrub is a row write, so it takes an armed
``ERR_INJECT``.

A lookup that parks writes no scrub, whether it parks on a draining entry
or for space. Its completing pass reads the row again and finds the same
error, since no other lookup of the set can resolve while it is parked. That
pass reports ``corrected``, is counted in ``ECC_CORRECTED``, is logged in
``ERR_LOG``, as in stepping A, and writes the row with its update or as a
scrub.

The change adds, in each bank, the flop, the park input, the gates of the
new write decision and a gate on each of the eight ``held_uncorrectable``
outputs, and changes one tie in the ``ID`` register. The limit is 300 cells
added or moved. Macros, power grid and clock tree stay frozen, and new flops
join existing clock leaves and scan chains, on the spare groups that the
base layout holds for them (below).

Stepping B is built by a script on the base database. Its RTL and testbench
changes are kept as patches in ``eco/``, which ``make stepping-b-rtl``
applies to a copy of the frozen sources in ``build/stepping_b``, and
``eco/design_b.json`` names the patched copy. The script places new cells
and moves no base cell (a base cell left driving nothing stays). Besides
connecting base pins to the patch's nets, it changes base cells in two
ways: a new flop is built from the spare scan flop
nearest its bank, which keeps its place, clock pin and chain position and
takes the new register's name; and the timing repairs on the patch may give
a base cell another drive strength where the wider cell fits at its place
(else it is set back), or another threshold voltage. Each resized base cell
counts in the 300, as ``make eco-cells`` counts it. The script keeps the
base's clock wires as fixed wires while it routes the signal nets again. It
is signed off by ``signoff/sf_slice_b.toml`` with the same limits, a frozen
table against the base's final database (ports, pins, outline, clock tree
and placement, excepting the new flops and, by name, the spare flops that
the ECO takes; and the V7 to M9 layers, which hold only the power grid,
since no net is routed above M7) and a goal of at most 300 cells added or
moved.

Five spare groups are placed after global placement, one beside each bank's
write control (its write-next-cycle and macro-write registers and its merge
and macro-input clock gates, at least eight rows above the macro row) and
one beside the intake's grant registers at the north end of the centre
column. Each group holds two each of NAND2, NOR2, AND2, OR2, AOI21, OAI21,
INV and BUF, kept from the resizer with their inputs on the group's own
tie-low cell, and two scan flops with D tied low, which sit on clock leaves
and in the chains like any other flop, so a group is 19 cells and 8.05 um of
row, and the five are 95 cells and about 11 um2. Spare cells are used rather
than free sites held by a blockage, because the corrected-error flop of each
bank then takes a spare flop's clock leaf and chain position, and the clock
tree and the chain order stay as built.

Verification
------------

The testbench drives only the ports, checks every result against the
SystemVerilog reference model and every back-invalidation against the
holdings of its own cluster models. Its runs are these.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives and checks
   * - ``+test=workload``
     - Sustained lookups with hashed addresses that share line bits 5:0,
       with drains and parks. Prints ``FIGURE lookups_per_kcycle`` and gives
       the activity for power.
   * - ``+test=latency``
     - Lookups with no bank conflict, no older lookup to their set and
       ``lk_rsp_ready`` high. Prints ``FIGURE lookup_latency_cycles``, the
       largest count of cycles from acceptance to the first cycle with the
       result valid.
   * - ``+test=reset_core``
     - ``rst_n`` alone in mid-traffic and mid-drain, a lookup offered from
       the first cycle after release, drains and acknowledgments after it,
       stale acknowledgments dropped.
   * - ``+test=reset_apb``
     - ``presetn`` alone during accesses and lookups, an access in the first
       pclk cycle after release, accesses during ``rst_n``.
   * - ``+test=ecc``
     - Single and double injection, later writes to the same row, both read
       opcodes allocating in a set with an uncorrectable way, and in each
       bank a set whose ways are all uncorrectable, read into with new
       lines while ``STATUS`` is watched.
   * - ``+test=backpressure``
     - ``lk_rsp_ready`` low for long spells while lines become victims, no
       back-invalidation ahead of a result of its line.
   * - ``+test=credits``
     - Snoop credits starved and returned late, the mesh stop's ack credits
       exhausted by a mesh stop that counts returned credits late, each ack
       credit back two cycles after its acknowledgment or one after the
       previous credit.
   * - ``+test=victim_full``
     - A full victim buffer under sustained misses, freed entries given to
       the oldest lookup parked for space.
   * - ``+test=drain``
     - One drain for each watermark crossing, swap back of a recent victim,
       a park and a free in one cycle, an acknowledgment and a lookup on one
       entry in one cycle, dropped acknowledgments, lookups parked on each
       draining entry and released seven cycles after the ack credit that
       frees it.
   * - ``+test=registers``
     - Reset values, accesses and errors of every register, counter
       saturation, a write and an increment in one cycle.
   * - ``+test=scrub``
     - A corrected error followed by a read of the same bank in every
       cycle, and whether the next lookup still finds it. Double-bit
       injections over every code-word bit of ways 7 and 0 of every bank,
       each in a set of its own. The run takes the stepping from ``ID`` and
       expects a scrub only in stepping B.

The throughput target holds for the traffic of the workload run. The home
node offers lookups back to back and takes every result at once. The
clusters first read new lines until they hold 5,824 lines (13 times a
cluster's capacity of 448 lines). The mixed traffic then draws its opcodes
with weights of 56 READ_SHARED, 12 READ_UNIQUE, 24 EVICT, 4 INVALIDATE and 4
QUERY. A read asks for a line that another cluster holds in 30% of cases and
for a new line otherwise, and a cluster that already holds 448 lines sends
an EVICT of one of them instead of a read. At least half of the queries are
for new lines. The share of allocations that evict follows from this
traffic and is not set directly: in the measured window of the base's run
with seed 1, 626 of 2,431 allocations (26%) evicted a line, and 5,209
lookups completed in 6,000 cycles. The mesh stop delivers each back-invalidation 2
to 6 cycles after it leaves, one a cycle, and returns its snoop credit in
the next cycle. Each cluster answers 20 to 60 cycles after delivery, and an
ack credit is back at the mesh stop in the cycle in which the slice returns
it. The figure is taken over 6,000 cycles, after the mixed traffic has run
for at least 2,000 cycles and 150 back-invalidations.

The testbench of stepping B, which its patch makes from this one, extends
the scrub run with the cases below. Each is also run on stepping A, where no
scrub may be written. A write is seen at the ports by a probe: a lookup of
the same bank accepted seven cycles after the lookup under test is first
eligible in that lookup's cycle 8, so its latency is 8 instead of 7 exactly
when that lookup writes its row. The probe's finding must agree with the
reference model's. ``make bench-b`` runs this testbench on stepping B,
``make bench-b-on-a`` on the RTL of stepping A and ``make mutants-b`` draws
the mutants of stepping B.

- A miss of an INVALIDATE that scrubs, then three lookups that find nothing
  to write, and every line of the set still tracked.
- A scrub followed in consecutive cycles by an update and a query of the
  same set, and a scrub beside an update of another set of the same bank.
- An EVICT that updates a victim entry in place while its set is scrubbed.
- A lookup with a corrected error in its set that parks on a draining
  line, and one that parks for space, each reported, counted and logged
  when it completes and its row scrubbed once.
- A scrub that takes an armed ``ERR_INJECT``.
- Random traffic confined to one bank, with corrected errors in three of
  its sets.

Only the workload run prints the throughput figure and only the latency run
the latency figure, so each goal reads the run meant for it.

Two scripts check a layout database where sign-off does not look.
``make scan-shift`` traces every chain of ``CHECK_ODB`` from ``scan_in`` to
``scan_out``, shifts a pseudo-random pattern through all eight chains of its
netlist in Icarus (``test_mode`` and ``scan_en`` high, cell models built
from the kit's Liberty) and fails unless each chain returns the pattern,
inverted once per flop, after exactly its traced length and with no unknown
bit. On the placed database of run 005 it passed with chains of 82, 2,547
(six chains) and 2,548 flops, and it failed on a copy in which one SI pin of
chain 3 was disconnected. ``make slvt-share`` counts the standard cells by
threshold voltage, taps, fill and macros aside, prints the utilization with
and without the macros, and fails when more than 35% of the cells are SLVT.
On run 005 it gave 6.9% of 85,041 cells, and it failed at 36.6% on a copy
with every second RVT cell swapped to SLVT.

Targets
-------

Both steppings must meet every target at sign-off. The level is flat, so no
flat-timing script across a hierarchy is needed.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Measured by
   * - Core clock
     - 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, hold also at FF
     - ``signoff`` checks slack, corners and sdc, in the func mode
   * - APB clock
     - 100 MHz, asynchronous to the core
     - ``signoff`` checks slack and crossings
   * - Scan
     - Full scan, clock gating, shift at 100 MHz
     - ``signoff`` slack in the shift mode, the project's scan shift
       simulation through every chain, and the project's floorplan and scan
       check in CI
   * - Clock uncertainty
     - Setup 30 ps, hold 8 ps
     - ``signoff`` check sdc
   * - Port budgets
     - Lookup channels 400 ps, snoop channels 500 ps, APB 4.5 ns
     - ``signoff`` checks sdc and slack
   * - Utilization and aspect
     - Starting utilization 52%, aspect 4:1
     - The project's floorplan and scan check on the placed design
   * - Routing layers
     - Signals on M1 to M7, M8 and M9 for power
     - ``signoff`` check routing, and the project's floorplan and scan check
   * - SLVT share
     - At most 35% of cells
     - The project's script on the final netlist
   * - Static IR drop
     - Within 3% per rail, 1.8 mW per macro
     - ``signoff`` checks power and ir
   * - Lookup latency
     - At most 8 cycles without a bank conflict. A lookup that waits for an
       older lookup to its set meets a bank conflict.
     - Goal on ``bench_lookup_latency_cycles`` from ``+test=latency``
   * - Throughput
     - At least 0.75 lookups a cycle on the sustained workload of
       ``+test=workload`` (section "Verification")
     - Goal on ``bench_lookups_per_kcycle`` (at least 750) from
       ``+test=workload``

Clock skew and insertion delay at the port registers are the sign-off
command's ``clocks`` check, at every corner, so the project has no script of
its own for them. The project's own scripts run the four-state simulation
(Icarus) in which no control output is unknown after reset. The figures come from the first full sign-off run of each
stepping, and none is claimed here.

RTL freeze
----------

The RTL is frozen from commit e1fc773, which made the last changes that the
first full pass called for (the victim-entry gate enables and the
error-injection decode). From then on an RTL change needs a reason from a
report, a review or a failing test, and its commit names it.

Results of the model checking
-----------------------------

The protocol model and the pipeline model, what they leave out, what they
found and the decisions they forced are described in *Models of sf_slice*.
