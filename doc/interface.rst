Viseite-RDR interface
=====================

Viseite-RDR turns each decoded order header into a verdict a fixed 17 cycles
later. This document states what is seen at every port of the top ``rdr`` and
of the bank ``rdr_bank``, and at every APB register, fully enough to verify
the design from it. Bit ranges are ``[high:low]``, and bit 0 is the least
significant. Cycle numbers count rising edges of ``clk``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - meaning
   * - ``clk``
     - core clock, 1.0625 GHz (941 ps) in function, 100 MHz in shift
   * - ``rst_n``
     - core reset, active low, asserted asynchronously, released through a
       two-stage synchronizer on ``clk``
   * - ``pclk``
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - APB reset, active low, asserted asynchronously, released through a
       two-stage synchronizer on ``pclk``

``rst_n`` must stay low for at least 4 cycles of ``clk``, and ``presetn`` for
at least 3 cycles of ``pclk``, with the clock running. Either reset may be
asserted at any time, alone or together with the other.

Order header
------------

A header is transferred at a rising edge of ``clk`` at which ``hdr_valid`` and
``hdr_ready`` are both high. This edge is edge 0 of the message.

.. list-table:: ``hdr_data[159:0]``
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - symbol
   * - 79:64
     - firm
   * - 83:80
     - order type
   * - 85:84
     - side
   * - 117:86
     - quantity (unsigned)
   * - 127:118
     - session
   * - 159:128
     - tag

``hdr_ready`` is registered, and it does not depend on ``hdr_valid``. Once the
design is ready after a core reset, it is low in exactly one cycle of every 32
and high in the other 31, whatever the traffic. The low cycle is the reserved
slot, which carries table writes and epoch flips. While ``rst_n`` is low,
``hdr_ready`` is low from the moment ``rst_n`` falls, so no header is taken
while the core reset is asserted.

After ``rst_n`` rises, the synchronizer releases the core at the second or
third rising edge (the release edge). ``hdr_ready`` is still low after the
272nd edge that follows the release edge, while every bank clears its tables,
and is first high after the 273rd. The slot
counter starts with that edge, so ``hdr_ready`` is high for 31 cycles, low for
one, and so on. The throughput is 31 messages in 32 cycles, 1.029 G messages/s
at 941 ps.

Verdict
-------

Every accepted header gets exactly one verdict, in the order in which the
headers were accepted. ``verdict_valid`` is high for one cycle, at edge 17 of
the message: the verdict register is loaded at the 17th rising edge after the
edge that accepted the header, whatever banks the message used.
``verdict_data`` is all zeros while ``verdict_valid`` is low.

.. list-table:: ``verdict_data[95:0]``
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - tag, from the header
   * - 41:32
     - session, from the header
   * - 42
     - accept
   * - 47:43
     - reason code (0 when accepted)
   * - 63:48
     - instrument index (0 on an instrument miss)
   * - 79:64
     - collar low (0 on an instrument miss)
   * - 95:80
     - collar high (0 on an instrument miss)

Reason codes
------------

The checks are made in the order of their codes, and the verdict gives the
lowest code that applies. ``accept`` is 1 exactly when the code is 0.

.. list-table::
   :header-rows: 1

   * - code
     - name
     - rejected when
   * - 0
     - ``ACCEPT``
     - no check fails
   * - 1
     - ``INSTRUMENT_MISS``
     - no instrument record matches
   * - 2
     - ``SEGMENT_RANGE``
     - the instrument's segment is at or above ``NUM_SEGMENTS``
   * - 3
     - ``PHASE_CLOSED``
     - the phase entry's phase code is 0
   * - 4
     - ``PHASE_ORDER_TYPE``
     - bit ``order type`` of the phase entry's order-type mask is 0
   * - 5
     - ``PHASE_SIDE``
     - bit ``side`` of the phase entry's side mask is 0
   * - 6
     - ``PHASE_LOT_CLASS``
     - bit ``lot class`` of the phase entry's lot-class mask is 0
   * - 7
     - ``PHASE_QUANTITY``
     - the quantity is above the phase entry's maximum quantity
   * - 8
     - ``PERMISSION_MISS``
     - no permission record matches
   * - 9
     - ``PERMISSION_ORDER_TYPE``
     - bit ``order type`` of the permission's order-type mask is 0
   * - 10
     - ``PERMISSION_SIDE``
     - bit ``side`` of the permission's side mask is 0
   * - 11
     - ``PERMISSION_QUANTITY``
     - the quantity is above the permission's maximum quantity

Codes 12 to 31 are never given. Quantities are compared as unsigned numbers,
the 19-bit and 24-bit maxima zero-extended to 32 bits.

Tables and records
------------------

There are eight banks. Bank ``b`` (0 to 7) is instance ``u_bank_n<b>`` for
``b`` below 4 and ``u_bank_s<b-4>`` otherwise: its position is ``b[1:0]``
(0 at the west) and its row ``b[2]`` (0 north). Each bank holds an instrument
table and a permission table of four ways, each way a 256-word SRAM, and a
phase table of ``NUM_SEGMENTS`` segments in two versions. ``NUM_SEGMENTS`` is
a parameter of ``rdr_bank``, and its value is stated in the plan.

The design resolves each message under one version, 0 or 1, which it takes
from the version register when the header is accepted. A record is live in
version ``v`` when bit ``v`` of its live mask is 1. The version in which
messages are being resolved is the current version, and the other is the
shadow version.

.. list-table:: Instrument record, 128 bits
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - symbol key
   * - 79:64
     - instrument index
   * - 86:80
     - segment
   * - 90:87
     - lot class
   * - 106:91
     - collar low
   * - 122:107
     - collar high
   * - 124:123
     - live mask (bit 123 is version 0)
   * - 127:125
     - reserved, written as 0 and never read

.. list-table:: Permission record, 64 bits
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - firm
   * - 22:16
     - segment
   * - 38:23
     - order-type mask (bit ``t`` allows order type ``t``)
   * - 42:39
     - side mask (bit ``s`` allows side ``s``)
   * - 61:43
     - maximum quantity
   * - 63:62
     - live mask (bit 62 is version 0)

.. list-table:: Phase entry, 64 bits
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - phase code (0 closed, any other value open)
   * - 19:4
     - order-type mask
   * - 23:20
     - side mask
   * - 39:24
     - lot-class mask
   * - 63:40
     - maximum quantity

Hashes and ways
---------------

Each hash output bit is the XOR of the input bits that its row mask selects
(the parity of ``input & mask``). The masks are listed at the end of this
document.

The symbol hash of ``symbol[63:0]`` gives the instrument bank (3 bits) and
bucket (8 bits). Way 0 of the instrument table is read at the bucket. Way
``w`` (1 to 3) is read at ``bucket ^ offset_w``, where ``offset_w`` is the
instrument way-``w`` hash of the symbol. Every way is thus indexed by its own
hash of the key, and a record for symbol ``s`` may stand only at its slot in
one of the four ways of the bank that the hash of ``s`` names.

The permission key is ``{segment[6:0], firm[15:0]}`` (23 bits), with the
segment taken from the instrument record. The permission hash of the key gives
the permission bank and bucket, and the ways are indexed as in the instrument
table, with the permission way offsets.

An instrument way matches when its key equals the header's symbol and its live
mask has the message's version bit set. A permission way matches when its firm
and segment equal the message's and its live mask has the message's version bit
set. When several ways match, the lowest-numbered way is used. The phase entry
is the one of the message's segment in the message's version.

Table writes and epochs
-----------------------

Software writes one record at a time: it fills the APB staging registers and
then commits. A commit is carried across to ``clk`` and put in the next
reserved slot that leaves the hub at least one slot after the commit arrives.
One reserved slot carries at most one write or one flip. A write reaches the
addressed table at the same place in the pipeline as a message in the reserved
slot would, so writes and messages are ordered by slot: every message accepted
before the slot reads the table as it was before the write, and every message
accepted after the slot reads it as written. This holds for all three tables
and for either version, and a lookup and a write never meet on one SRAM or
phase entry.

An epoch flip changes the current version in a reserved slot that carries no
write. Every message accepted before that slot resolves under the old version
and every message accepted after it under the new one, including messages in
flight at the flip. The version register is the only epoch state. A write
that follows a flip uses a later slot, 32 cycles on, and by then every message
of the old epoch has left the tables.

Phase writes go to all eight banks, and name the segment in ``address[6:0]``
and the version in ``way[0]``. ``address[7]`` and ``way[1]`` are ignored. A bank ignores a phase
write to a segment at or above ``NUM_SEGMENTS``. Instrument and permission
writes go to one bank, and name the way and the slot address in that way.

Software rules
--------------

The design treats the symbol as 64 bits. Software and the tests write a
ticker as ASCII text, first character in bits 63:56, padded with spaces.

The design does not check these rules. A table that breaks them still gives
verdicts as the lookup rules above state, but not the ones that software
intended.

#. A slot that is live in the current version may be rewritten only with a
   record that differs from it in the shadow live bit alone. This both stages
   the removal of a record (the shadow bit cleared) and carries a record into
   the next epoch (the shadow bit set).
#. A new or replacement record is written into a slot that is not live in the
   current version, with only the shadow live bit set. The record that it
   replaces has its shadow bit cleared by rule 1.
#. After a flip, every record that stays live is given the new shadow bit by
   rule 1, and every slot live only in the new shadow version is cleared, before
   the next flip.
#. To move a record to another of its four slots, software stages a copy there
   as a replacement, flips, and then clears the old slot.
#. Each table holds at most 4,096 records live in one version (half of its
   8,192 slots), and at most 1,024 records are staged in one epoch. Every
   record written by rule 2 counts, whether it is new, a replacement or the
   copy of a move. A replacement whose three other slots are all live in the
   current version is staged after moves in earlier epochs. At these figures
   the placement trials of the reference model staged at least 80% of the
   replacements in the epoch asked for and every replacement within four
   epochs.

Update port of the bank
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - meaning
   * - ``upd_valid``
     - a write for this bank in this cycle
   * - ``upd_table[1:0]``
     - 0 instrument, 1 permission, 2 phase; 3 is never sent
   * - ``upd_way[1:0]``
     - the way, or the version in bit 0 for a phase write
   * - ``upd_address[7:0]``
     - the slot address, or the segment for a phase write
   * - ``upd_data[127:0]``
     - the record; a permission record or phase entry in bits 63:0

Bank ports
----------

Every bank port is synchronous to ``clk``. The bank's ``rst_n`` is a
synchronous reset, already timed to ``clk`` by the top. A request is taken at
the edge at which its valid is high (bank edge 0), and its response is driven
from the bank output register after the third edge that follows (bank edge 3),
valid for one cycle. Every response port is 0 while its valid is low.

.. list-table::
   :header-rows: 1

   * - port
     - meaning
   * - ``inst_req_valid``, ``inst_req_bucket[7:0]``, ``inst_req_key[63:0]``,
       ``inst_req_version``
     - instrument lookup: the bucket of way 0, the symbol and the version
   * - ``inst_rsp_valid``, ``inst_rsp_hit``, ``inst_rsp_index[15:0]``,
       ``inst_rsp_segment[6:0]``, ``inst_rsp_lot_class[3:0]``,
       ``inst_rsp_collar_low[15:0]``, ``inst_rsp_collar_high[15:0]``
     - the matching record's fields; with ``inst_rsp_hit`` 0 the fields are 0
   * - ``perm_req_valid``, ``perm_req_bucket[7:0]``, ``perm_req_firm[15:0]``,
       ``perm_req_segment[6:0]``, ``perm_req_version``,
       ``perm_req_order_type[3:0]``, ``perm_req_side[1:0]``,
       ``perm_req_quantity[31:0]``, ``perm_req_lot_class[3:0]``
     - permission lookup and the order's fields for the checks
   * - ``perm_rsp_valid``, ``perm_rsp_accept``, ``perm_rsp_reason[4:0]``
     - the lowest reason code from 2 to 11 that applies, or 0 and accept
   * - ``upd_valid`` and the other update ports
     - a table write, taken at bank edge 0 and written at bank edge 1
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - scan shift; in the RTL the outputs are 0

After its reset is released, a bank writes zeros to every word of its eight
SRAMs and to every phase entry, at the first edge at which it samples
``rst_n`` high and the 255 edges that follow. A lookup or write may arrive
from the 256th edge after the first one on. The response ports are 0 from the
third edge of a reset on, and may hold any value before it.
A bank asserts that a lookup and a write never arrive in the same cycle on one
table.

APB registers
-------------

Every transfer takes one access cycle: ``apb_pready`` is high whenever the APB
side is out of reset. ``apb_pslverr`` is high with ``apb_pready`` in the access
cycle of a refused transfer, and a refused transfer changes nothing. Reads of
write-only bits return 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - ``0x000``
     - ``ID``
     - read
     - ``0x52445201``
   * - ``0x004``
     - ``STATUS``
     - read
     - bit 0 ``BUSY``, bit 1 ``VERSION``, bit 2 ``CORE_READY``
   * - ``0x008``
     - ``COMMAND``
     - write
     - bit 0 ``WRITE``, bit 1 ``FLIP``
   * - ``0x00C``
     - ``TARGET``
     - read and write
     - bank in bits 2:0, table in bits 5:4, way in bits 9:8, address in
       bits 23:16
   * - ``0x010`` to ``0x01C``
     - ``DATA0`` to ``DATA3``
     - read and write
     - record bits 31:0, 63:32, 95:64 and 127:96

A transfer to any other address is refused, and so is a write of ``ID`` or
``STATUS``. A refused read returns 0. Bits of ``TARGET`` outside its fields
are not stored and read as 0. ``TARGET`` and ``DATA`` are not reset, so they
read as unknown until written.

``VERSION`` is the current version and ``CORE_READY`` is 1 from the edge at
which ``hdr_ready`` first rises after a core reset, both read through
synchronizers. ``BUSY`` is 1 from an accepted command until its crossing has
finished. Once ``BUSY`` reads 0, the command's reserved slot has passed.

A write of ``COMMAND`` with ``WRITE`` set commits the staged record to the table
and slot that ``TARGET`` names. One with ``FLIP`` set flips the epoch. A
command is refused when ``BUSY`` is 1, when ``CORE_READY`` is 0, when both bits
are set, or when ``WRITE`` names table 3. Otherwise a write of ``COMMAND``
with neither bit set is accepted, does nothing and leaves ``BUSY`` at 0. Writes of
``TARGET`` and ``DATA`` are refused while ``BUSY`` is 1, because the crossing
holds them.

Resets alone and together
-------------------------

A core reset (``rst_n``) discards every message in flight: from the first
rising edge at which ``rst_n`` has been low, ``verdict_valid`` stays low until
a header accepted after the reset reaches edge 17. Every verdict whose edge 17
came before that edge is given as usual. The reset sets the version to 0,
clears every live mask and phase entry, and ends any command that was busy
while the core was in reset or clearing without effect; ``BUSY`` then falls
once the core is ready. The APB registers keep their values, and ``STATUS``
reads ``CORE_READY`` 0 and then ``VERSION`` 0.

An APB reset (``presetn``) ends the transfer in progress and clears ``BUSY``.
``apb_pready`` is low from the moment ``presetn`` falls until the synchronizer
releases. The core's tables, version and messages are not touched. A command
that is in its crossing when the APB reset asserts is carried out in full or
not at all: the core carries it out only if its reserved slot comes before
the core has seen the request fall, and which of the two happens is free.
After the release, ``BUSY`` may read 1 until the core has finished that
crossing, and once ``BUSY`` reads 0 the command has been carried out or never
will be.

Both resets together act as both alone.

Hash masks
----------

.. include:: hash_matrices.rst
