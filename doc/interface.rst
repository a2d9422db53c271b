Interface of sf_slice
=====================

This document specifies everything that can be seen at the ports and
registers of ``sf_slice``. A testbench that drives only the ports must be
able to predict every output from it, except where an order is stated to be
free.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0 GHz. Every port other than the APB and scan ports is
       sampled and driven on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low. Assertion is asynchronous, release is
       synchronized to ``clk`` by two flops.
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous assertion, release synchronized to
       ``pclk``.

The two resets are independent. A reset of one domain alone has the effects
given under `Resets`_.

Lookup channel
--------------

The home node sends lookups on a valid/ready channel and receives results on
another. A transfer takes place in a cycle in which both valid and ready are
high. A sender never withdraws valid or changes data while valid is high and
ready is low.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``lk_req_valid``
     - in
     - 1
     - A lookup is offered.
   * - ``lk_req_ready``
     - out
     - 1
     - The slice accepts the lookup. Low during reset and array
       initialization.
   * - ``lk_req_data``
     - in
     - 64
     - The lookup, as below.
   * - ``lk_rsp_valid``
     - out
     - 1
     - A result is offered.
   * - ``lk_rsp_ready``
     - in
     - 1
     - The home node takes the result.
   * - ``lk_rsp_data``
     - out
     - 40
     - The result, as below.

Lookup request
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 45:0
     - ``line``
     - Line address, physical address bits 51 to 6.
   * - 48:46
     - ``opcode``
     - 0 READ_SHARED, 1 READ_UNIQUE, 2 EVICT, 3 INVALIDATE, 4 QUERY. Codes 5
       to 7 are decoded as QUERY.
   * - 52:49
     - ``cluster``
     - Requesting cluster, 0 to 15.
   * - 63:53
     - ``id``
     - Transaction id. It is returned in the result and not interpreted.

Lookup result
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 10:0
     - ``id``
     - Transaction id of the lookup.
   * - 11
     - ``tracked``
     - The line was tracked before the update (a valid, correctable way or a
       victim-buffer entry).
   * - 12
     - ``in_victim``
     - The line was found in the victim buffer. Zero when not tracked.
   * - 17:13
     - ``location``
     - Way (bits 15:13, bits 17:16 zero) when found in the set, or the
       victim-buffer entry index in bits 17:13, whose top bit is zero with
       16 entries, when found in the victim buffer. Zero when not tracked.
   * - 19:18
     - ``state``
     - State before the update: 0 Invalid, 1 Shared, 2 Unique.
   * - 35:20
     - ``presence``
     - Presence vector before the update, bit N for cluster N. All ones when
       ``uncorrectable`` is set and the line was not tracked.
   * - 36
     - ``corrected``
     - At least one way of the set had a single-bit error, which was
       corrected.
   * - 37
     - ``uncorrectable``
     - At least one way of the set had an uncorrectable error and the line
       was not found elsewhere.
   * - 38
     - ``drain_wait``
     - The lookup was parked at least once because its line was being
       drained.
   * - 39
     - ``space_wait``
     - The lookup was parked at least once because it needed a free
       victim-buffer entry and none was free.

Snoop channels
--------------

Back-invalidations leave on ``snp_req`` and acknowledgments return on
``snp_ack``. Both are credit based and have no ready signal: a message is
sent only against a credit held by its sender, and is always taken.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``snp_req_valid``
     - out
     - 1
     - A back-invalidation is sent in this cycle. It uses one snoop credit.
   * - ``snp_req_data``
     - out
     - 72
     - The back-invalidation, as below.
   * - ``snp_req_crd``
     - in
     - 1
     - The mesh stop returns one snoop credit in each cycle in which this is
       high.
   * - ``snp_ack_valid``
     - in
     - 1
     - An acknowledgment is delivered in this cycle. It uses one ack credit
       held by the mesh stop.
   * - ``snp_ack_data``
     - in
     - 24
     - The acknowledgment, as below.
   * - ``snp_ack_crd``
     - out
     - 1
     - The slice returns one ack credit in each cycle in which this is high.

The mesh stop has four snoop buffers, so the slice holds four snoop credits
after ``rst_n``. The slice never holds more than four snoop credits. A credit
returned beyond that is an error of the mesh stop and is ignored. A
back-invalidation that waits for a credit leaves two cycles after the
``snp_req_crd`` pulse that returns it.

The slice has a four-entry ack buffer, so the mesh stop holds four ack
credits after ``rst_n``. The slice returns an ack credit when it removes the
acknowledgment from its ack buffer, at most one per cycle. An acknowledgment
delivered in cycle N to an empty ack buffer is applied in cycle N+1, where it
meets the lookup that is then in its cycle 6 (section `Ordering and
latency`_), and its credit is returned in cycle N+2. No credit of either kind
is returned at a reset edge.

Back-invalidation
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 45:0
     - ``line``
     - Line address.
   * - 61:46
     - ``mask``
     - Target clusters, bit N for cluster N. Never zero.
   * - 66:62
     - ``tag``
     - Drain tag, the victim-buffer entry index in bits 66:62, whose top
       bit is zero with 16 entries.
   * - 69:67
     - ``generation``
     - The entry's generation: the count, modulo 8, of drains started on
       this entry since ``rst_n``, taken after the increment for this drain.
   * - 71:70
     - ``state``
     - State of the line when it was drained: 1 Shared, 2 Unique.

Every cluster in the mask invalidates its copy of the line, if it has one,
and answers with one acknowledgment.

Acknowledgment
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 4:0
     - ``tag``
     - Drain tag of the back-invalidation that is answered.
   * - 7:5
     - ``generation``
     - Generation of that back-invalidation.
   * - 11:8
     - ``cluster``
     - The answering cluster.
   * - 12
     - ``dirty``
     - The cluster held modified data, which it has written back.
   * - 23:13
     - ``check``
     - Line address bits 10:0 of the back-invalidation.

An acknowledgment is pending when entry ``tag`` is draining, its generation
equals ``generation``, its line address bits 10:0 equal ``check``, and the
bit of ``cluster`` is still set in its remaining mask. A pending
acknowledgment clears that bit. When the mask becomes empty the entry is
freed. Any other acknowledgment is dropped: it changes no entry, increments
``ACK_DROPPED``, sets ``STATUS.ack_error`` and is recorded in ``ACK_LOG``.
An acknowledgment with ``dirty`` set increments ``ACK_DIRTY``.

A cluster sends its acknowledgment only after any modified data of the line
has been written back and ordered at the home node ahead of later reads of
that line, by a path that needs no lookup in this slice. The slice therefore
treats an acknowledgment as final: a lookup that was parked on the entry may
complete as soon as the entry is freed.

Filter function
---------------

Addressing
~~~~~~~~~~

The slice tracks up to 8,192 lines in 1,024 sets of 8 ways, plus the victim
buffer. The stored tag is line address bits 45:10. The set index is line
address bits 9:0 XOR the fold of the tag::

   fold = tag[9:0] ^ tag[19:10] ^ tag[29:20] ^ {4'b0, tag[35:30]}
   set  = line[9:0] ^ fold

The mapping is invertible, so a way's line address is rebuilt from its tag
and set index. Set bits 1:0 select the bank and bits 9:2 the row. Because the
index depends on every address bit, the sets stay evenly used whatever
function the home node uses to choose among the 64 slices, as long as the
line addresses that reach this slice differ in bits above those that the
slice choice fixes.

States
~~~~~~

A tracked line has state Shared (one or more clusters may hold clean copies)
or Unique (exactly one cluster may hold it, possibly modified), and a
presence vector with at least one bit set. A line is tracked in exactly one
place: a way of its set, or one victim-buffer entry.

Lookup outcome
~~~~~~~~~~~~~~

A lookup searches its set and the victim buffer. Ways with an uncorrectable
error are never matched. The outcome by opcode, where ``P`` is the presence
before the update and ``c`` the requesting cluster:

.. list-table::
   :header-rows: 1

   * - Opcode
     - Hit in the set
     - Hit on a victim entry
     - Miss
   * - READ_SHARED
     - State Shared, presence ``P | c``
     - Swapped back into its set as Shared, ``P | c``
     - Allocated as Shared, presence ``c``
   * - READ_UNIQUE
     - State Unique, presence ``c``
     - Swapped back into its set as Unique, ``c``
     - Allocated as Unique, presence ``c``
   * - EVICT
     - Presence ``P & ~c``, state unchanged; invalidated if empty
     - Presence ``P & ~c`` in place; entry freed if empty
     - No change
   * - INVALIDATE
     - Way invalidated
     - Entry freed
     - No change
   * - QUERY
     - No change
     - No change
     - No change

A lookup that finds its line in an entry under drain is parked whatever its
opcode, and completes only after the entry is freed, when it misses.

Allocation uses the lowest-numbered invalid way of the set. With no invalid
way, the not-recently-used victim way moves into a free victim-buffer entry,
and the new line takes its way. The victim way is the lowest-numbered valid,
correctable way whose NRU bit is clear, or the lowest-numbered valid,
correctable way when every such way has its bit set. A swap back uses the lowest-numbered invalid way
if there is one, and frees the entry. Otherwise the victim way's line moves
into the entry that the swapped line leaves. When the set has neither an
invalid way nor a correctable valid way, a READ_SHARED or READ_UNIQUE that
finds its line in a victim entry leaves it there. The entry stays a victim,
its state and presence change as for a hit in the set, and its drain waits
for the lookup's own result (section "Victim buffer").

A way with an uncorrectable error is never chosen as the invalid or the
victim way, and its stored code word is written back unchanged by every row
write. When the set has such a way and the line is found nowhere else, the
result sets ``uncorrectable`` and reports presence all ones, so that the home
node snoops every cluster. A READ_UNIQUE then allocates as Unique with
presence ``c``, because the home node has invalidated every other copy. A
READ_SHARED allocates as Shared with all sixteen presence bits set, because
the home node does not invalidate other sharers on a shared read. A set with
no correctable valid or invalid way to use cannot allocate. The lookup then
completes with the same result and changes nothing.

NRU bits
~~~~~~~~

Each way has a not-recently-used bit, set when a lookup allocates the way,
hits it with READ_SHARED or READ_UNIQUE, or swaps a line back into it. When
setting it would leave every valid, correctable way of the set with the bit
set, the bits of the other ways are cleared instead. Ways with an
uncorrectable error are left out of this rule. A lookup that changes nothing
in its set does not write the set. Such lookups include a QUERY, any lookup
that misses without allocating, a READ_UNIQUE by the only holder of a Unique
line whose NRU bit is set, and a READ_SHARED that finds the requester
already present in a Shared line whose NRU bit is set. A hit of these last
two kinds writes nothing even when every valid, correctable way has its bit
set.

Corrected errors
~~~~~~~~~~~~~~~~

A lookup whose set holds a way with a single-bit error uses the corrected
content and sets ``corrected`` in its result. What happens to the stored word
depends on the stepping, which the ``ID`` register gives.

.. list-table::
   :header-rows: 1

   * - The lookup that finds the error
     - Stepping A
     - Stepping B
   * - Writes its set (an update)
     - The row is written with the update, and every correctable way is
       re-encoded, which removes the error.
     - As in stepping A.
   * - Does not write its set (a QUERY, a hit that changes nothing, a miss
       that does not allocate, an EVICT or INVALIDATE of a victim entry)
     - Nothing is written. Later lookups of the set report ``corrected``
       again until a lookup writes the set.
     - The row is written back (a scrub), with every correctable way
       re-encoded and no other change. Later lookups of the set find no
       error.
   * - Parks
     - Nothing is written. The lookup reports ``corrected`` when it
       completes.
     - Nothing is written when the lookup parks. It reports ``corrected``
       when it completes, as in stepping A, and its row is then written with
       its update or scrubbed.

A lookup that finds no single-bit error in its set never scrubs it. A scrub
writes back a way with an uncorrectable error as it was read, as every row
write does. It writes only the set: a victim-buffer entry that the same
lookup finds or changes is handled as in stepping A, and no line moves
between the set and the buffer because of a scrub.

Victim buffer
~~~~~~~~~~~~~

The victim buffer has ``VICTIM_DEPTH`` entries (16), numbered from 0. An
entry is free, a victim or draining. Entries keep an age order, set when the
entry becomes a victim. An entry moves into the buffer only as a victim.

The drain engine starts a drain on the oldest eligible victim when either

- the number of victims (draining entries not counted) is at or above
  ``WATERMARK.level``, or
- fewer entries are draining, or free and not yet given to a parked
  lookup, than lookups are parked for space.

A lookup counts as parked for space until it gets its reservation.

A victim is eligible once every result that was queued at the port when the
entry became a victim has left the slice, so that no back-invalidation
overtakes a READ_SHARED or READ_UNIQUE result for the same line. The result
of the lookup that makes the entry a victim is not counted, because it is
for another line. A READ_SHARED or READ_UNIQUE that finds its line in a
victim entry and leaves it there, because every way of its set is
uncorrectable, makes the entry wait again for the results then queued and
for its own result. At most one drain starts in a cycle, and none starts in a
cycle in which a lookup's resolution writes that same entry. A victim with
an empty presence vector is freed without a message. Otherwise the entry
becomes draining and, as soon as a snoop credit is held, one
back-invalidation leaves with the entry's presence as its mask. At most one
back-invalidation leaves in a cycle, and draining entries are served in the
order in which they started.

Ordering and latency
--------------------

A lookup accepted in cycle 0 that finds its bank free and no older lookup to
its set gives its result in cycle 7, the earliest cycle in which
``lk_rsp_valid`` can be high for it. A lookup that waits for an older lookup
to its set meets a bank conflict. It is granted after that lookup's cycle 8.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two lookups to the same set (the same line, or two lines of one set)
     - Completed and answered in the order of acceptance. The younger sees
       every update of the older.
   * - Lookups to different sets
     - Free order. Results may leave out of acceptance order.
   * - Lookups to the same bank
     - One bank access per cycle. A lookup that writes its set, or in
       stepping B scrubs it, holds the bank for a second cycle, eight cycles
       after its grant. Order free.
   * - A scrub (stepping B) and later lookups of the same set
     - A later lookup reads the scrubbed row, as after an update, and finds
       no error. An update by a later lookup is applied to the scrubbed row.
   * - A scrub (stepping B) and a lookup's victim-buffer update of the same
       line
     - Both take effect. The entry is updated in cycle 6 as in stepping A
       and the scrub rewrites the set without changing any way's content.
   * - A lookup that finds its line draining
     - Parked until the entry is freed, then completed as a miss. It keeps
       its age and holds back younger lookups to its set. Its result has
       ``drain_wait`` set.
   * - A lookup that needs a free victim entry when none is free
     - Parked until an entry is freed for it. Freed entries are given to
       lookups parked for space in age order, before any other lookup can
       take them. Its result has ``space_wait`` set.
   * - An acknowledgment and a lookup on the same entry in one cycle
     - The acknowledgment is applied first. If it frees the entry, the lookup
       does not find the line and is not parked.
   * - A lookup's resolution and a drain start on the same entry in one cycle
     - The resolution wins. The drain start waits for a later cycle and
       chooses again.
   * - Two acknowledgments
     - One is taken from the ack buffer per cycle, in arrival order.
   * - A result and a back-invalidation of the same line
     - A READ_SHARED or READ_UNIQUE result leaves before the
       back-invalidation. The result of a QUERY or EVICT that found the line
       in a victim entry may leave before or after it.

No acknowledgment waits for a lookup, so a parked lookup always completes
once the clusters answer. A parked lookup gives no result until it
completes.

Registers
---------

The APB port is 32 bits wide with a 12-bit byte address. Only aligned word
accesses are defined. An access to an unmapped or unaligned address, a write
to a read-only register, or any access while the core domain is in reset
completes with ``apb_pslverr`` high and has no effect; a read then returns
zero. Every register is in the core domain and keeps its value through a
``presetn`` reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x5F51_010A (A), 0x5F51_010B (B)
     - Bits 31:16 part number 0x5F51, bits 15:8 revision 0x01, bits 7:0
       stepping (0x0A for stepping A, 0x0B for stepping B).
   * - 0x004
     - ``WATERMARK``
     - RW
     - 0x0000_000C
     - Bits 4:0 ``level``, the drain watermark. Its reset value is three
       quarters of ``VICTIM_DEPTH`` (12). Other bits read zero and are
       ignored on write. A level of 0 keeps the drain engine working on
       every victim.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - Bit 0 ``init_done``, bit 1 ``ack_error`` (sticky, cleared by writing
       ``ACK_LOG``), bits 6:2 free entries, bits 11:7 victim entries, bits
       16:12 draining entries, bits 21:17 lookups parked for space and not
       yet given a reservation, bits 24:22 snoop credits held, bits 31:25
       zero.
   * - 0x00C
     - ``ERR_INJECT``
     - RW
     - 0
     - Bit 0 ``armed``, bit 1 ``double``, bits 4:2 ``way``, bits 10:5
       ``bit0``, bits 16:11 ``bit1``. Other bits read zero. While armed, the
       next row write of any bank after initialization flips code-word bit
       ``bit0`` of way ``way``, and also ``bit1`` when ``double`` is set. The
       hardware then clears ``armed``. In stepping B a scrub is a row write
       and takes the injection.
   * - 0x010
     - ``ERR_LOG``
     - RW
     - 0
     - First ECC error since the log was last cleared. Bit 0 ``valid``, bit 1
       ``uncorrectable``, bits 11:2 set index, bits 14:12 way. Other bits
       zero. Any write clears it. When a lookup finds several errors, the
       lowest uncorrectable way is logged if there is one, else the lowest
       corrected way.
   * - 0x014
     - ``ACK_LOG``
     - RW
     - 0
     - First dropped acknowledgment since the log was last cleared. Bit 0
       ``valid``, bits 24:1 the acknowledgment. Any write clears it and
       ``STATUS.ack_error``.
   * - 0x020
     - ``LOOKUPS``
     - RW
     - 0
     - Lookups completed.
   * - 0x024
     - ``SET_HITS``
     - RW
     - 0
     - Lookups that found their line in the set.
   * - 0x028
     - ``VICTIM_HITS``
     - RW
     - 0
     - Lookups that found their line in a victim entry.
   * - 0x02C
     - ``PARKS``
     - RW
     - 0
     - Times a lookup was parked.
   * - 0x030
     - ``DRAINS``
     - RW
     - 0
     - Drains started, including victims freed without a message.
   * - 0x034
     - ``ECC_CORRECTED``
     - RW
     - 0
     - Lookups whose result had ``corrected`` set.
   * - 0x038
     - ``ECC_UNCORRECTABLE``
     - RW
     - 0
     - Lookups that found a way with an uncorrectable error.
   * - 0x03C
     - ``ACK_DROPPED``
     - RW
     - 0
     - Acknowledgments dropped.
   * - 0x040
     - ``ACK_DIRTY``
     - RW
     - 0
     - Acknowledgments with ``dirty`` set.

The counters at 0x020 to 0x040 are 32 bits wide and saturate at all ones. A
write loads the written value. A write and an increment in the same cycle
load the written value.

APB access
~~~~~~~~~~

An access follows the APB protocol: a setup cycle with ``apb_psel`` high and
``apb_penable`` low, then access cycles with both high until ``apb_pready``
is high. Each access crosses to the core domain and back through
synchronizers, so ``apb_pready`` rises some pclk cycles after the first
access cycle. ``apb_prdata`` and ``apb_pslverr`` are valid in the cycle in
which ``apb_pready`` is high, and ``apb_prdata`` is zero in every other
cycle. ``apb_pslverr`` is low when ``apb_pready`` is low.

Resets
------

``rst_n`` alone clears every lookup, victim-buffer entry, credit count,
register and counter, and ``lk_req_ready`` stays low until the array is
initialized. After ``rst_n`` is released the slice writes an encoded Invalid
entry into every row of the four banks, which takes 256 cycles, and then
raises ``lk_req_ready``. No result or back-invalidation leaves, and no ack
credit is returned, while the core is in reset or initializing.

``rst_n`` also resets the far ends of the lookup channel and of both snoop
channels, so no message of those channels crosses the reset. It may be
asserted only while no cluster holds a line of this slice and no
back-invalidation or acknowledgment of this slice is in the mesh beyond the
mesh stop. After release the slice tracks nothing, which is then correct.

``presetn`` alone returns the APB bridge to idle and gives no response to an
access in progress. If that access had already crossed to the core domain,
its write takes effect; otherwise it has none. The core registers keep
their values and lookups are not disturbed. An access may start in the
first pclk cycle after ``presetn`` is released.

Each reset must be held for at least two cycles of its own clock, with the
clocks running, because the flops behind the synchronizers reset
synchronously. ``rst_n`` must also be held for at least four ``pclk``
cycles, so that a request that the bridge raises before it acts on the reset
reaches the core domain while the core is still in reset.

The bridge takes the core reset through synchronizers on ``pclk`` and acts on
it from the third ``pclk`` edge after ``rst_n`` asserts, or the fourth when
``rst_n`` falls close to the first edge. An access in progress when
``rst_n`` asserts completes normally with its data if the bridge finishes it
before that edge. Otherwise it completes with ``apb_pslverr`` and no effect,
and a read returns zero, as does every access that starts while the bridge
acts on the reset. An access that starts within six ``pclk`` cycles after
``rst_n`` is released may still complete with ``apb_pslverr``. APB accesses
during the array initialization complete normally.

System rules
------------

The slice relies on these rules of the home node, the mesh stop and the
clusters.

- The home node sends a lookup for every change of a line's holders in the
  clusters: READ_SHARED or READ_UNIQUE before a cluster receives a copy,
  EVICT when a cluster drops one, INVALIDATE when the home node has removed
  every copy.
- On a result with ``uncorrectable`` set, the home node snoops every
  cluster, as for a line held by all.
- The home node and mesh stop deliver a back-invalidation of a line to a
  cluster only after any fill of that line for a result that left the slice
  before the back-invalidation.
- A cluster acknowledges a back-invalidation only after its modified data, if
  any, is ordered at the home node ahead of later reads of the line.
