Microarchitecture of sf_slice
=============================

The slice is built from a centre, which holds the intake, the victim buffer,
the resolution, the drain engine and the registers, and four banks, each
beside its four macros. Only one lookup is granted in a cycle, so the centre
keeps one pipeline of lookup fields from grant to resolution, and each bank
keeps the row of the lookups that it serves.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Work, with the register loaded at the end of the cycle
   * - 0
     - ``sf_intake``
     - Request written into the intake queue.
   * - 1
     - ``sf_intake``
     - Oldest eligible lookup granted. Grant register at the bank (row, tag).
   * - 2
     - ``sf_bank``
     - Address and chip enable at the four macros. The macro clock edge at
       the end of the cycle reads the row.
   * - 3
     - ``sf_bank``
     - Raw read register (512 bits).
   * - 4
     - ``sf_bank``
     - SEC-DED check and correction of the 8 code words. Corrected register
       and per-way error flags.
   * - 5
     - ``sf_bank``
     - Tag compares, hit way, invalid way, NRU victim way. Bank result
       register.
   * - 6
     - ``sf_resolve``, ``sf_victim_buffer``
     - Victim-buffer match and update, resolution, result into the result
       queue, update register toward the bank. The bank holds the row.
   * - 7
     - ``sf_bank``
     - Row merged with the update and re-encoded. Write-next-cycle register.
   * - 8
     - ``sf_bank``
     - Merged row into the macro input register, write address into the
       macro address register.
   * - 9
     - ``sf_bank``
     - Macro write at the end of the cycle.

The arbiter reads each bank's write-next-cycle bit in cycle 8 of the writing
lookup and grants no lookup of that bank in that cycle, because such a
lookup would read in cycle 9.

Bank interface
--------------

Each ``sf_bank`` has these ports. ``reset`` is the synchronized core reset,
active high. Buses of eight carry way N in bit N, or in bits
``N*W+W-1:N*W`` for a field of width ``W``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Cycle
     - Description
   * - ``clk``, ``reset``, ``scan_en``
     - in
     - 1
     -
     - Clock, synchronized reset, clock-gate test enable.
   * - ``init_valid``
     - in
     - 1
     - 1
     - Write an all-Invalid row (all zeros, a valid code word) into
       ``init_row``. Used only while the array is initialized, when no
       lookup is granted.
   * - ``init_row``
     - in
     - 8
     - 1
     - Row to initialize.
   * - ``grant_valid``
     - in
     - 1
     - 1
     - A lookup of this bank is granted. Registered at the bank.
   * - ``grant_row``
     - in
     - 8
     - 1
     - Set index bits 9:2.
   * - ``grant_tag``
     - in
     - 36
     - 1
     - Tag of the lookup's line.
   * - ``result_valid``
     - out
     - 1
     - 6
     - The bank result below belongs to this bank's lookup in cycle 6.
   * - ``result_hit``, ``result_hit_way``
     - out
     - 1, 3
     - 6
     - A valid way without an uncorrectable error holds the tag.
   * - ``result_hit_state``, ``result_hit_presence``, ``result_hit_nru``
     - out
     - 2, 16, 1
     - 6
     - Fields of the hit way.
   * - ``result_free``, ``result_free_way``
     - out
     - 1, 3
     - 6
     - Lowest-numbered Invalid way without an uncorrectable error.
   * - ``result_victim``, ``result_victim_way``
     - out
     - 1, 3
     - 6
     - NRU victim: lowest-numbered valid, correctable way with NRU clear,
       else lowest-numbered valid, correctable way.
   * - ``result_victim_tag``, ``result_victim_state``,
       ``result_victim_presence``
     - out
     - 36, 2, 16
     - 6
     - Fields of the victim way.
   * - ``result_corrected``, ``result_uncorrectable``
     - out
     - 1, 1
     - 6
     - Some way had a corrected single-bit error, or an uncorrectable one.
   * - ``result_error_way``
     - out
     - 3
     - 6
     - Lowest-numbered way with an uncorrectable error if there is one,
       else lowest-numbered way with a corrected error, for the error log.
   * - ``update_valid``
     - in
     - 1
     - 7
     - The lookup of this bank in cycle 7 writes its row.
   * - ``update_way``
     - in
     - 3
     - 7
     - Way whose content is replaced.
   * - ``update_tag``, ``update_state``, ``update_presence``
     - in
     - 36, 2, 16
     - 7
     - New content of that way. State Invalid invalidates it.
   * - ``update_touch``
     - in
     - 1
     - 7
     - Set the way's NRU bit, by the NRU rule of the interface.
   * - ``inject_armed``
     - in
     - 1
     - 8
     - ``ERR_INJECT.armed``: the next row write takes the injection.
   * - ``inject_way_select``
     - in
     - 8
     - 8
     - Registered: bit N is set while ``armed`` is set and ``way`` is N.
   * - ``inject_bit_select``
     - in
     - 64
     - 8
     - Registered: bit N is set when exactly one of ``bit0`` and, with
       ``double`` set, ``bit1`` equals N.
   * - ``inject_done``
     - out
     - 1
     - 8
     - The injection was applied to this bank's write.
   * - ``write_next``
     - out
     - 1
     - 8
     - Registered: the bank writes its macros in the next cycle.

A row write flips bit B of way W in the macro input register when bits W of
``inject_way_select`` and B of ``inject_bit_select`` are both set. The four
banks' 512 AND gates have the same inputs, so synthesis keeps one set of
them, whose outputs cross the strip to every bank. The two select registers
sit in ``sf_regs`` beside the ``ERR_INJECT`` fields. They take the decode of
the written value with the same write, and ``inject_way_select`` clears with
``armed``, so they match the register in every cycle. Only one gate then
stands between a register and the wires to the banks. A copy of the settings
in each bank was not used, because each bank would then need its own 512
gates.

A bank row holds way ``2*M`` in bits 63:0 and way ``2*M+1`` in bits 127:64
of macro ``M``. A way's 57 data bits are, from bit 0: tag (36), state (2),
presence (16), NRU (1), reserved (2, written as zero). The code word is the
57 data bits followed by 7 check bits (bits 63:57).

Victim-buffer entry gates
-------------------------

Each victim-buffer entry has three clock gates, for its line address, its
content (state and presence) and its generation. A gate is clocked ahead of
the registers behind it by the insertion delay of its own subtree, so its
enable is formed from registers, the match and little else. The line and
content gates do not wait for the resolution's choice. They open for both
entries that the lookup in cycle 6 could write: the lowest free entry and the
victim entry that holds the lookup's line.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable, besides the registered copy of the reset
   * - Line
     - A valid READ_SHARED or READ_UNIQUE, on the lowest free entry, or on
       the matching victim entry when the set has an Invalid or a victim way
   * - Content
     - A valid lookup of any opcode on the same two entries, or a pending
       acknowledgment for the entry
   * - Generation
     - A drain start or a free without a message on the entry

An entry that is opened and not written is either free, where none of its
fields is read, or the matching victim entry of a QUERY. The latter writes
back the state and presence that it found, and its line gate stays closed,
since only a read opens it, and only when the set can take the line back.
Assertions in ``sf_victim_buffer`` check that such an entry keeps its line
and content in every bench run. The lowest free entry thus loads on nearly
every lookup, which adds the clock power of its 64 line and content flops.
Hold multiplexers on the 1,024 line and content bits were not used, because
they would have cost about a thousand cells.

The oldest victim is one entry at most, so the drain engine decides the
start of each entry from that entry's own match with the lookup, and the
generation gate's enable does not wait for an OR over all entries. For the
same reason the lowest free entry is chosen by a flat priority over all
lower entries rather than a chain, and the drain's space condition is formed
as a sum. Fewer entries are draining, or free and not reserved, than lookups
are parked for space exactly when victims, reservations and parked lookups
together exceed the depth, because free and draining entries together are
the depth less the victims.
