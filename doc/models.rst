Models of sf_slice
==================

Two Murphi models check the rules of the slice at the smallest sizes at
which requests collide. The protocol model covers the messages between the
slice, the home node, the mesh stop and the clusters. The pipeline model
covers the lookup pipeline cycle by cycle, with the intake, the victim
buffer and the drain engine. Both are checked with rumur by ``make model``,
which runs ``murphi/run.sh`` outside CI.

Running the models
------------------

``murphi/run.sh`` needs ``rumur`` (Debian package ``rumur``) and ``cc``, and
stops with an error naming the missing tool otherwise. For each model it
generates the verifier with four threads, compiles it with
``cc -O2 -mcx16 -pthread``, runs it for at most 300 s and reads its summary.
A model fails when rumur or the compiler fails, when the verifier reports an
error or runs past 300 s, or when its output has no ``No error found`` and no
state count. The script prints one ``PASS`` or ``FAIL`` line a model and a
closing ``N passed, N failed`` line, and exits non-zero on any failure.
Files and logs go to ``build/murphi``. Models given as arguments are checked
instead of the two in ``murphi/``.

Idle fields are cleared with the models' own ``undefine`` statements, because
this rumur (2025.02.02) has no option for it. Every field that has no meaning
in a state (a free entry's line, an empty queue slot, a way that is not
valid) is undefined whenever it becomes idle, so that states that differ only
there are stored once. Verifiers are generated with ``--pack-state off`` and
a 1 GiB seen set. Both models use rumur's default deadlock check, which
fails in a state from which every rule leads back to the same state.

Protocol model
--------------

``murphi/sf_protocol.m`` holds one set of the slice with its ways, the
victim buffer, the lookup channel, the result queue and the ack buffer, the
mesh stop with its snoop buffers, the home node with one transaction a line,
memory, and two clusters with their copies and write-backs. A lookup
resolves in one step, in channel order. The lookups are READ_SHARED,
READ_UNIQUE, EVICT and INVALIDATE, sent by the home node under the system
rules of *Interface of sf_slice*. Data is tracked as a version relative to
the last store of each line.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
   * - Lines, clusters
     - 2, 2
   * - Ways of the set
     - 1 or 2, chosen at reset
   * - Victim-buffer entries
     - 1
   * - Lookup channel, result queue
     - 2, 2
   * - Snoop credits, ack credits
     - 1, 1
   * - ``WATERMARK.level``
     - 1

It checks:

- ownership: every copy in a cluster is tracked with its holder bit, a
  Unique copy is the only copy, a line is tracked in one place, tracked
  lines have a holder bit and Unique lines exactly one,
- data: every copy holds the latest version, and memory is current when no
  dirty copy or write-back exists,
- messages: a result, fill or acknowledgment that its receiver does not
  expect, a second back-invalidation of one drain, and any credit or buffer
  overflow are errors,
- deadlock: from every state the system can reach a state with no lookup,
  result, acknowledgment, drain or transaction in progress.

It leaves out the pipeline timing, QUERY, the drain tag's generation and
check bits, dropped acknowledgments, resets, single-bit ECC errors and
reservations (only the oldest lookup can wait for space). At most one way
becomes uncorrectable in a run. The model's drain start tests fewer draining
entries than lookups parked for space. With one entry this agrees with the
rule of the interface, which also counts free entries not yet reserved,
because a lookup waits for space only while no entry is free.

Pipeline model
--------------

``murphi/sf_pipeline.m`` advances the whole slice by one clock cycle in each
rule, with the cycles of the pipeline table in *Microarchitecture of
sf_slice*. It holds:

- the intake in age order, with each lookup's stage, wait state, drain
  entry and reservation, and its slot held to the end of cycle 8,
- the grant of the oldest eligible lookup, with the write-next-cycle bit,
  the same-set hold and the result-queue room rule, and no other stall,
- the macro rows, read at the end of cycle 2 and written at the end of
  cycle 9, and the state that the resolution has committed,
- the resolution in cycle 6 with the victim-buffer match and update in the
  same cycle, the acknowledgment of the cycle applied first,
- the result queue, whose departure in the same cycle is subtracted from a
  new victim's results ahead,
- the victim buffer with status, line, age, results ahead and the progress of
  its back-invalidation, the drain start with its two conditions and its
  wait when the resolution writes the same entry, the snoop credits and the
  ack buffer,
- the space reservation, one a cycle for the oldest lookup parked for space,
  and the room rule for lookups without one,
- the stepping B scrub, as a corrected error that the environment may give
  any lookup that resolves, written by a lookup that completes.

The environment is the home node, the mesh stop and one cluster. The home
node sends a READ for a line whose previous READ has been answered, an EVICT
when the cluster drops a line, and takes or refuses the head result in each
cycle. The cluster receives its copy when a READ result leaves the port. The
mesh stop delivers a back-invalidation, which drops the copy and returns the
credit, and the cluster then acknowledges it.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
   * - Sets, all in one bank
     - 2
   * - Ways a set
     - 1
   * - Lines
     - 3 in set 0, 2 in set 1
   * - Victim-buffer entries
     - 2
   * - Intake slots, result queue
     - 2, 2
   * - Snoop credits, ack buffer
     - 1, 1
   * - ``WATERMARK.level``
     - 2 (the depth) or 3 (above it), chosen at reset
   * - Stepping
     - B (stepping A is the case without corrected errors)

It checks:

- ownership: every line that the cluster holds is tracked, in a way or in a
  victim entry, and a line is tracked in one place,
- data: a lookup resolves on a row that holds every update of older
  lookups, no row is written between a lookup's read and its resolution, and
  a read and a write never meet in the bank,
- order: lookups of a set resolve in acceptance order, and no
  back-invalidation leaves while a READ result of its line is queued,
- tables: no result-queue overflow, no allocation without a free entry, no
  more reservations than free entries, no acknowledgment that is not
  pending, no credit overflow,
- deadlock: from every state a state can be reached with no lookup, result,
  acknowledgment or drain in progress.

It leaves out several banks (the arbiter's choice of another bank), more
than one way (the lowest invalid way and the NRU choice), uncorrectable ECC
errors, several clusters and the states Shared and Unique (the two reads are
one READ), INVALIDATE, array initialization, resets, registers, the drain
tag's generation and check bits, and the delay of ack credits (an
acknowledgment can arrive as soon as the ack buffer has room). QUERY is a
constant of the model (``QUERIES``), left off because it triples the states.
``WATERMARK.level`` 1 passes on its own (1,077,787 states in 127 s) but does
not fit in the time limit together with the other two levels. Throughput and the
rule of one drain for each watermark crossing are left to the testbench.

Results
-------

The run below is ``make model``, started at commit 87dade9 with uncommitted
model files, on four threads. Commit 8d0d489, which landed during the run,
changes no model file.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``sf_protocol``
     - 4,760,607
     - 18,702,159
     - 158 s
     - No error found
   * - ``sf_pipeline``
     - 1,047,966
     - 4,578,680
     - 132 s
     - No error found

Most of each time is the deadlock check, which rumur runs on one thread
after the search.

``run.sh`` was also run on two copies of the pipeline model with a seeded
fault, each of which it reported as ``FAIL`` with exit status 1:

.. list-table::
   :header-rows: 1

   * - Seeded fault
     - Error found
   * - A new victim's results ahead loaded as zero
     - ``back-invalidation ahead of a read result of its line`` after
       169,006 states
   * - Drain start without the condition on lookups parked for space
     - ``deadlock`` after 64,459 states: both entries victims, a lookup
       parked for space, a second lookup of its set behind it, and
       ``WATERMARK.level`` above the depth

Findings and decisions
----------------------

The pipeline model first checked that no back-invalidation leaves while any
result of its line is queued, and found this case: line X is a victim with
no result ahead, a QUERY of X finds it in the entry and queues its result,
the drain of X starts, and the back-invalidation leaves with the QUERY
result still queued. A QUERY, or an EVICT that leaves other clusters
present, does not reload the count of results ahead. Only a READ result gives
a cluster a copy, so the order is needed for READ results alone. The
specification now states this, and the interface lists the order of a QUERY
or EVICT result against the back-invalidation of its line as free. A
testbench case for it, at full size:

#. Write ``WATERMARK.level`` = 1.
#. With ``lk_rsp_ready`` high, send READ_SHARED from cluster 0 for eight
   lines L0 to L7 of one set S and take their results.
#. Hold ``lk_rsp_ready`` low. Send a QUERY of a line Z of another set, then
   READ_SHARED from cluster 0 of a ninth line L8 of set S. L8 moves the set's
   NRU way, line V, into a victim entry with Z's result ahead of it.
#. Send a QUERY of V. Its result has ``in_victim`` set and is queued behind
   that of L8.
#. Raise ``lk_rsp_ready`` for one cycle so that Z's result leaves, then hold
   it low again.
#. The drain of V starts, and ``snp_req`` carries V with mask bit 0 while the
   results of L8 and of the QUERY of V are still queued. The testbench must
   accept this order.

These decisions were made in writing the pipeline model:

- A drain wait is tested every cycle from the registered entry status and
  is cleared at the end of the cycle in which the entry is seen free, so the
  lookup can be granted from the next cycle. A reservation likewise makes
  its lookup eligible from the next cycle.
- The same-set hold ends with cycle 8, so a lookup of the set can be
  granted in the older lookup's cycle 9 and reads after its write. The model
  confirms that this read sees the write.
- In stepping B a lookup that completes with a corrected error writes its
  row in cycle 9 even without an update, and a lookup that parks writes
  nothing, as in the design.
- The home node sends at most one READ of a line at a time, and sends an
  EVICT only for a line that the cluster holds and has no READ open. The
  cluster takes its copy when the READ result leaves the port, which is the
  earliest moment the system rule on fills allows.
- The drain start follows the interface, in which free entries not yet
  reserved count as space on its way for lookups parked for space.
