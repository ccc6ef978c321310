Viseite-RDR interface
=====================

Viseite-RDR turns each decoded order header into a verdict a fixed 17 cycles
later. This document states what is seen at every port of the top ``rdr`` and
of the bank ``rdr_bank``, and at every APB register, fully enough to verify
the design from it. Bit ranges are ``[high:low]``, and bit 0 is the least
significant. Cycle numbers count rising edges of ``clk``.

Ports
-----

The reset column gives what an output drives once the reset of its own
domain has acted. Inputs have no reset value.

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 14 22 33

   * - port
     - direction
     - width
     - clock
     - reset value
     - meaning
   * - ``clk``
     - input
     - 1
     -
     -
     - core clock, 1.0625 GHz (941 ps) in function, 1.125 GHz (889 ps) in
       the faster grade (release 1.3), 100 MHz in shift
   * - ``rst_n``
     - input
     - 1
     - asynchronous, released on ``clk``
     -
     - core reset, active low
   * - ``hdr_valid``
     - input
     - 1
     - ``clk``
     -
     - a header is offered in ``hdr_data``
   * - ``hdr_ready``
     - output
     - 1
     - ``clk``
     - 0 from the fall of ``rst_n``
     - a header offered in this cycle is taken at the coming edge
   * - ``hdr_data``
     - input
     - 160
     - ``clk``
     -
     - order header, read only at an edge that takes a header
   * - ``verdict_valid``
     - output
     - 1
     - ``clk``
     - 0 from the first edge with ``rst_n`` low
     - a verdict is in ``verdict_data``, for one cycle
   * - ``verdict_data``
     - output
     - 96
     - ``clk``
     - 0 from the first edge with ``rst_n`` low
     - verdict, 0 while ``verdict_valid`` is low
   * - ``pclk``
     - input
     - 1
     -
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - input
     - 1
     - asynchronous, released on ``pclk``
     -
     - APB reset, active low
   * - ``apb_psel``
     - input
     - 1
     - ``pclk``
     -
     - APB select
   * - ``apb_penable``
     - input
     - 1
     - ``pclk``
     -
     - APB enable, high in the access phase
   * - ``apb_pwrite``
     - input
     - 1
     - ``pclk``
     -
     - 1 for a write, 0 for a read
   * - ``apb_paddr``
     - input
     - 12
     - ``pclk``
     -
     - byte address
   * - ``apb_pwdata``
     - input
     - 32
     - ``pclk``
     -
     - write data
   * - ``apb_prdata``
     - output
     - 32
     - ``pclk``
     - not reset, 0 from the first edge with ``apb_psel`` low
     - read data in the access phase
   * - ``apb_pready``
     - output
     - 1
     - ``pclk``
     - 0 from the fall of ``presetn``
     - transfer ends in this cycle, high whenever the APB side is out of
       reset
   * - ``apb_pslverr``
     - output
     - 1
     - ``pclk``
     - not reset, 0 from the first edge with ``apb_psel`` low
     - the transfer is refused
   * - ``scan_en``
     - input
     - 1
     - static
     -
     - scan shift enable, which also opens every clock gate, held low in
       function
   * - ``scan_in``
     - input
     - 33
     - ``clk`` for bits 0 to 31, ``pclk`` for bit 32
     -
     - scan chain inputs
   * - ``scan_out``
     - output
     - 33
     - ``clk`` for bits 0 to 31, ``pclk`` for bit 32
     - not reset
     - scan chain outputs, 0 in the RTL

In shift mode both clocks run at 100 MHz with ``scan_en`` high, and bit ``n``
of ``scan_in`` shifts through chain ``n`` to bit ``n`` of ``scan_out``. The
chains are stitched after placement, and Viseite-RDR integration, section
Clocks and scan, gives their contents.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous to each other. ``rst_n`` and
``presetn`` are asserted asynchronously and released through a two-stage
synchronizer on their own clock. The logic behind a reset leaves it at the
second or third rising edge of its clock after the reset input rises (the
release edge of that domain).

``rst_n`` must stay low for at least 4 cycles of ``clk``, and ``presetn`` for
at least 3 cycles of ``pclk``, with the clock running. Either reset may be
asserted at any time, alone or together with the other. ``apb_pready`` is low
from the fall of ``presetn`` and rises after the APB release edge.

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
slot, which carries table writes and epoch flips, and the edge that ends it is
the slot edge, at which no header is taken. While ``rst_n`` is low,
``hdr_ready`` is low from the moment ``rst_n`` falls, so no header is taken
while the core reset is asserted.

``hdr_valid`` may rise and fall in any cycle. A header offered while
``hdr_ready`` is low is not taken and leaves no trace, so the sender may hold
it, change it or withdraw it. ``hdr_data`` is read only at edges that take a
header.

After ``rst_n`` rises, the core leaves reset at its release edge.
``hdr_ready`` is still low after the 272nd edge that follows the release edge,
while every bank clears its tables, and is first high after the 273rd. The
slot counter starts with that edge, so ``hdr_ready`` is high for 31 cycles,
low for one, and so on. The throughput is 31 messages in 32 cycles, 1.029 G
messages/s at 941 ps and 1.090 G messages/s at 889 ps (release 1.3).

Verdict
-------

Every accepted header that no core reset discards gets exactly one verdict,
in the order in which the headers were accepted. ``verdict_valid`` is high for one cycle, at edge 17 of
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
   * - 12
     - ``ZERO_QUANTITY``
     - the quantity is 0
   * - 13
     - ``MARKET_ORDER_SIZE``
     - the order type is 1 (a market order) and the quantity is 65,536 or
       more, that is, any of quantity bits 31:16 is 1

Codes 14 to 31 are never given, so bit 47 of ``verdict_data`` is always 0.
Quantities are compared as unsigned numbers, the 19-bit and 24-bit maxima
zero-extended to 32 bits. A quantity of 0 is above no maximum, so an order
with a zero quantity is never rejected with code 7 or 11. It gets code 12
only when it passes every check from 1 to 11, and an instrument miss, a
closed phase or a permission miss with a zero quantity still gives 1, 3
or 8.

Order type 1 is a market order in the session parser's encoding. Code 13
is the last check. A market order gets it only when it passes every check
from 1 to 12, so an order that fails any of them gets that check's code.
Orders of every other type never get code 13. The detect looks at all of
quantity bits 31:16, but because every permission maximum has 19 bits, a
quantity above 524,287 never passes check 11, and only quantities
from 65,536 to 524,287 can reach code 13.

Code 12 is the behaviour of release 1.2 and later. Release 1.1 has no code
12 and accepts an order whose quantity is 0 when it passes every other
check. Code 13 is the behaviour of release 1.5. Releases 1.4 and earlier
never give code 13, and accept a market order of any quantity that passes
every other check.

Tables and records
------------------

There are eight banks. Bank ``b`` (0 to 7) is instance ``u_bank_n<b>`` for
``b`` below 4 and ``u_bank_s<b-4>`` otherwise: its position is ``b[1:0]``
(0 at the west) and its row ``b[2]`` (0 north). Each bank holds an instrument
table and a permission table of four ways, each way a 256-word SRAM, and a
phase table of ``NUM_SEGMENTS`` segments in two versions. ``NUM_SEGMENTS`` is
a parameter of ``rdr_bank`` with its default in ``rdr_pkg``, and it is 62 in
this design (Viseite-RDR plan, section Value of NUM_SEGMENTS).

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
then commits it with a write of ``COMMAND``. The commit is accepted at the
``pclk`` edge that ends that access, and the request crosses to ``clk``
through a two-stage synchronizer. The command takes the first reserved slot
that begins at or after the third rising edge of ``clk`` after the accepting
``pclk`` edge, or at or after the fourth when the synchronizer takes one more
edge to resolve. A slot that begins at exactly the third edge may therefore be
taken or passed over for the one 32 cycles later, and which of the two happens
is free. A flip crosses and takes its slot in the same way.

One reserved slot carries at most one write or one flip. A write reaches the
addressed table at the same place in the pipeline as a message in the reserved
slot would, at edge 4 of the slot for an instrument write and at edge 12 for a
permission or phase write, counted from the slot edge. Writes and messages are
therefore ordered by slot:
every message accepted before the slot edge reads the table as it was before
the write, and every message accepted after it reads the table as written.
This holds for all three tables, in every bank and for either version, and a
lookup and a write never meet on one SRAM or phase entry.

An epoch flip changes the current version at its slot edge. Every message
accepted before that edge resolves both lookups and its phase entry under the
old version, and every message accepted after it under the new one, including
messages in flight at the flip. The version register is the only epoch state.
A write that follows a flip uses a later slot, 32 cycles on, and by then every
message of the old epoch has left the tables.

The write takes its bank, table, way and address from ``TARGET`` and its
record from ``DATA0`` to ``DATA3`` as they stood at the accepted ``COMMAND``
access.

.. list-table::
   :header-rows: 1

   * - table
     - banks written
     - way and address
     - record
   * - 0, instrument
     - the bank in ``TARGET``
     - the way and its slot address
     - ``DATA0`` to ``DATA3``
   * - 1, permission
     - the bank in ``TARGET``
     - the way and its slot address
     - ``DATA0`` and ``DATA1``
   * - 2, phase
     - all eight, the bank field is ignored
     - the version in ``way[0]`` and the segment in ``address[6:0]``, with
       ``way[1]`` and ``address[7]`` ignored
     - ``DATA0`` and ``DATA1``

A bank ignores a phase write to a segment at or above ``NUM_SEGMENTS``. The
staging registers keep their values after a commit, so one record can be
committed again, or to another slot after a write of ``TARGET`` alone.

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
     - the way, or the version in bit 0 for a phase write, bit 1 ignored
   * - ``upd_address[7:0]``
     - the slot address, or the segment in bits 6:0 for a phase write, bit 7
       ignored
   * - ``upd_data[127:0]``
     - the record; a permission record or phase entry in bits 63:0

Bank ports
----------

Every bank port is synchronous to ``clk``. The bank's ``rst_n`` is a
synchronous reset, already timed to ``clk`` by the top. The bank's ``rst_n``
must be low at 4 or more consecutive edges of ``clk``. A request is taken at
the edge at which its valid is high (bank edge 0), and its response is driven
from the bank output register after the third edge that follows (bank edge 3),
valid for one cycle. Every response port is 0 while its valid is low, because
the top ORs the response ports of all banks.

A request port other than a valid is read only at an edge at which its valid
is high. From release 1.6 the spine station drives these ports only for a
request or write for its own position, and holds them between such requests,
so that they keep the fields of the last one. Earlier releases drove them with
the hub's fields in every cycle. Inside the bank the stage registers of a
lookup and of the update port likewise hold between valids, and an SRAM is
clocked only in a cycle in which it is read, written or cleared. None of this
is seen at the response ports.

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
     - the lowest reason code from 2 to 13 that applies (2 to 12 before
       release 1.5), or 0 and accept. ``perm_rsp_reason[4]`` is always 0
   * - ``upd_valid`` and the other update ports
     - a table write, taken at bank edge 0 and written at bank edge 1
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - scan shift; in the RTL the outputs are 0

After its reset is released, a bank writes zeros to every word of its eight
SRAMs and to every phase entry, at the first edge at which it samples
``rst_n`` high and the 255 edges that follow. A lookup or write may be taken
at the last of these edges or at any later one. The response ports are 0 from
the third edge of a reset on, and may hold any value before it.

A bank takes one instrument lookup and one permission lookup in every cycle,
and the two do not interact. A lookup taken at a later edge than a write to its
table reads the record as written, and one taken at an earlier edge reads it
as it was. A lookup and a write to the same table must not be taken at the
same edge, where the phase table counts with the permission table, and the
bank asserts this. An instrument write may be taken together with a
permission lookup, and a permission or phase write together with an
instrument lookup.

APB registers
-------------

Every transfer has one setup and one access cycle, because ``apb_pready`` is
high whenever the APB side is out of reset. The response is decided in the
setup cycle, from the registers and the status as they stand in that cycle,
and is held through the access cycle. ``apb_pslverr`` is high in the access
cycle of a refused transfer, and a refused transfer changes nothing.
``apb_prdata`` is 0 in a write, in a refused read and in the write-only bits
of a read. A write takes effect at
the ``pclk`` edge that ends its access cycle, so the next transfer already
sees it.

A register is selected by ``apb_paddr[4:2]``. An address with any of bits 11:5
or 1:0 set is not mapped.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset value
     - contents
   * - ``0x000``
     - ``ID``
     - read
     - ``0x52445201``
     - identity, constant
   * - ``0x004``
     - ``STATUS``
     - read
     - see below
     - state of the command crossing and of the core
   * - ``0x008``
     - ``COMMAND``
     - write, reads 0
     -
     - commit or flip
   * - ``0x00C``
     - ``TARGET``
     - read and write
     - not reset
     - where the staged record is written
   * - ``0x010`` to ``0x01C``
     - ``DATA0`` to ``DATA3``
     - read and write
     - not reset
     - staged record bits 31:0, 63:32, 95:64 and 127:96

``TARGET`` and ``DATA0`` to ``DATA3`` read as unknown until written, and
neither reset changes them.

.. list-table:: ``STATUS``
   :header-rows: 1

   * - bits
     - field
     - reset value
     - meaning
   * - 0
     - ``BUSY``
     - 0
     - a command is in its crossing
   * - 1
     - ``VERSION``
     - 0 after a core reset
     - the current version
   * - 2
     - ``CORE_READY``
     - 0 during a core reset and the clear that follows it
     - the core takes headers and commands
   * - 31:3
     -
     - 0
     - read as 0

``VERSION`` and ``CORE_READY`` are read through synchronizers, and ``BUSY``
falls through an acknowledge that returns through them, so ``STATUS`` shows a
change in the core after the second or third rising edge of ``pclk`` that
follows it. ``CORE_READY`` rises in the core at the edge at which
``hdr_ready`` first rises after a core reset. ``BUSY`` reads 1 in every
transfer whose setup cycle follows the edge that accepted a command, until
the crossing has finished. By then the command's slot edge has passed and its
write has reached its table, and after a flip ``VERSION`` reads the new
version. With both clocks at their function frequencies, ``BUSY`` reads 0
again at most 15 cycles of ``pclk`` after the accepting edge, or after
``STATUS`` first reads ``CORE_READY`` 1 following a core reset. ``STATUS``
keeps no record of a core reset once ``CORE_READY`` reads 1 again.

.. list-table:: ``COMMAND``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``WRITE``
     - commit the staged record to the table and slot that ``TARGET`` names
   * - 1
     - ``FLIP``
     - flip the epoch
   * - 31:2
     -
     - ignored

A write of ``COMMAND`` with neither bit set that is not refused does nothing
and leaves ``BUSY`` at 0.

.. list-table:: ``TARGET``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - bank
     - bank number, ignored by a phase write
   * - 5:4
     - table
     - 0 instrument, 1 permission, 2 phase, 3 not used
   * - 9:8
     - way
     - the way, or the version in bit 8 for a phase write
   * - 23:16
     - address
     - the slot address in the way, or the segment in bits 22:16 for a phase
       write
   * - all other bits
     -
     - not stored, read as 0

The design refuses the transfers below, judged on ``STATUS`` as it reads in
the setup cycle and on ``TARGET`` as it stands then. ``TARGET`` and ``DATA``
are held while ``BUSY`` is 1 because the crossing reads them.

.. list-table::
   :header-rows: 1

   * - transfer
     - refused when
   * - any transfer to an address that is not mapped
     - always, and a read returns 0
   * - write of ``ID`` or ``STATUS``
     - always
   * - write of ``COMMAND``
     - ``BUSY`` is 1, ``CORE_READY`` is 0, ``WRITE`` and ``FLIP`` are both
       set, or ``WRITE`` is set and ``TARGET`` names table 3
   * - write of ``TARGET`` or ``DATA0`` to ``DATA3``
     - ``BUSY`` is 1
   * - read of ``ID``, ``STATUS``, ``COMMAND``, ``TARGET`` or ``DATA0`` to
       ``DATA3``
     - never

Requests that meet
------------------

Where two requests can meet on one table, slot, register or command, the
outcome is the following. Resets are treated in the next section.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - a lookup and a write of one table, slot or phase entry, at any distance
       in the pipeline
     - They never meet. Every message accepted before the write's slot edge
       reads the old contents and every message accepted after it reads the
       new, the messages at the edges just before and just after the slot
       included (section Table writes and epochs).
   * - lookups of several messages on one bucket or slot, in consecutive
       cycles
     - Each reads the tables as they stand at its own accept edge. No lookup
       waits for another.
   * - the instrument lookup of one message and the permission lookup of
       another, in one bank and one cycle
     - They use different SRAMs and do not interact.
   * - an epoch flip and messages in flight
     - A message accepted before the slot edge of the flip resolves under the
       old version in both lookups and the phase entry, and one accepted after
       it under the new version.
   * - a write and a flip, or two writes to one slot
     - Each is a command of its own with a slot of its own, and they take
       effect in the order in which their ``COMMAND`` writes were accepted. A
       message accepted between the two slot edges sees the first and not the
       second.
   * - two commands back to back, or a command while the previous one is in
       its crossing
     - The second ``COMMAND`` write is refused while ``BUSY`` is 1, and so
       are writes of ``TARGET`` and ``DATA``. The command in its crossing is
       not changed. At most one command is in its crossing, so every command
       takes a later slot than the one accepted before it.
   * - reads during a command
     - Reads are not refused. ``TARGET`` and ``DATA`` return the record
       being written, and ``STATUS`` reads ``BUSY`` 1. While ``BUSY`` reads 1
       after a flip, ``VERSION`` may read the old or the new version.
   * - a ``COMMAND`` write and a reserved slot close together
     - The command takes the slot that section Table writes and epochs
       states. Where the candidate slot begins at the third ``clk`` edge after
       the accepting ``pclk`` edge, that slot or the next one is taken, and
       which is free.
   * - a transfer and a change of ``BUSY`` or ``CORE_READY`` in its setup or
       access cycle
     - The transfer is judged on ``STATUS`` as it reads in the setup cycle.
   * - a phase write and permission lookups in several banks
     - Every bank writes the entry for the same slot, so the slot edge orders
       the write against every message in every bank.

Resets alone and together
-------------------------

A core reset (``rst_n``) discards every message in flight: from the first
rising edge at which ``rst_n`` has been low, ``verdict_valid`` stays low until
a header accepted after the reset reaches edge 17. Every verdict whose edge 17
came before that edge is given as usual. The reset sets the version to 0 and
clears every live mask and phase entry. No header is taken from the fall of
``rst_n`` until ``hdr_ready`` rises after the clear (section Order header).

An APB reset (``presetn``) holds ``apb_pready`` low, so no transfer ends
while it lasts, and a write takes no effect. The core's tables, version and
messages are not touched, and ``hdr_ready`` keeps its pattern. The
synchronizers behind ``STATUS`` are not reset and refill while the reset
lasts, so ``STATUS`` is correct in the first transfer after the release.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - a header offered while ``rst_n`` is low or the banks clear
     - It is not taken, since ``hdr_ready`` is low, and it gets no verdict.
       A header offered when ``hdr_ready`` first rises is taken.
   * - a core reset while a command is in its crossing, at any point of it
     - The command leaves no trace, also where its write had reached its table
       or its flip had changed the version. ``BUSY`` stays 1 until ``STATUS``
       reads ``CORE_READY`` 1, and then falls. The read that first shows
       ``CORE_READY`` 1 may show ``BUSY`` 0 or 1.
   * - a ``COMMAND`` write after ``rst_n`` falls, before ``STATUS`` reads
       ``CORE_READY`` 0
     - It can be accepted, and it is then ended without effect as above.
   * - a ``COMMAND`` write during a core reset or the clear
     - It is refused, because ``CORE_READY`` reads 0. Writes of ``TARGET``
       and ``DATA`` are accepted and kept unless ``BUSY`` reads 1.
   * - the APB registers after a core reset
     - ``TARGET`` and ``DATA`` keep their values. ``STATUS`` reads
       ``VERSION`` 0, and ``CORE_READY`` 0 until the core is ready.
   * - an APB reset while a command is in its crossing
     - The command is carried out in full, in the slot that it had taken, or
       not at all, and which of the two happens is free. It is carried out
       only if the core still sees the request high at the slot edge for a
       flip, at edge 1 of the slot for an instrument write, or at edge 9 for a
       permission or phase write. It is not carried out in any later slot. ``BUSY`` may read 1 after the release until the core
       has finished, and once ``BUSY`` reads 0 the command has been carried
       out or never will be. With both clocks at their stated frequencies this
       is settled before a reset of minimum length ends, and ``BUSY`` reads 0
       in the first transfer set up after the release. Software that does
       not know the outcome commits the staged record again, which
       ``TARGET`` and ``DATA`` still hold, and reads a flip's outcome in
       ``VERSION``.
   * - an APB reset during a transfer
     - The transfer does not end while ``presetn`` is low. A requester that
       the same reset clears drops it, and it then has no effect. A transfer
       that is held through the release ends in the first cycle with
       ``apb_pready`` high, with the response decided in its last setup
       cycle, and a write then takes effect. Where ``presetn`` falls in or
       before its setup cycle, the response's ``STATUS`` is as it stood
       before or after the reset acted, which is free.
   * - a transfer whose setup cycle is the first with ``apb_pready`` high
     - It is carried out as usual.
   * - both resets together
     - Each acts as it does alone, and a command in its crossing leaves no
       trace. ``BUSY`` reads 0 in the first transfer set up after the APB
       release, also while the core is in reset or clear.

Hash masks
----------

.. include:: hash_matrices.rst
