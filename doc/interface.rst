Rila-TCU interface
==================

This document specifies what is seen at the ports and registers of ``tcu``, fully enough to verify the
block from it. The reference model (``model/``) and the testbench follow it. The plan, with the pipeline,
floorplan and clocking, is in *Rila-TCU design specification*.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 10 18 6 8 10 48

   * - Edge
     - Port
     - Dir
     - Width
     - Clock
     - Function
   * - North
     - ``ret_valid``
     - in
     - 6
     - core_clk
     - Bit i is the valid bit of retirement slot i. Slot 0 is the oldest.
   * - North
     - ``ret_record``
     - in
     - 384
     - core_clk
     - Slot i's micro-op record at bits 64i+63:64i.
   * - North
     - ``bp_req``
     - out
     - 1
     - core_clk
     - Breakpoint request, one cycle per group that fires a breakpoint.
   * - North
     - ``bp_slot``
     - out
     - 3
     - core_clk
     - Slot of the first breakpoint in that group. Zero while ``bp_req`` is low.
   * - South
     - ``link_in_valid``, ``link_in_data``
     - in
     - 1, 32
     - dbg_clk
     - Request words from the host.
   * - South
     - ``link_in_ready``
     - out
     - 1
     - dbg_clk
     - The unit takes the word on this edge.
   * - South
     - ``link_out_valid``, ``link_out_data``
     - out
     - 1, 32
     - dbg_clk
     - Response words to the host.
   * - South
     - ``link_out_ready``
     - in
     - 1
     - dbg_clk
     - The host takes the word on this edge.
   * - West
     - ``core_clk``, ``dbg_clk``
     - in
     - 1 each
     -
     - Core clock (1.05 GHz) and debug clock (350 MHz), asynchronous to each other. The unit is specified
       only for core_clk at most 1.05 GHz and dbg_clk at most 350 MHz with a core_clk period shorter than
       the dbg_clk period minus 476 ps: core_clk above 420 MHz at dbg_clk 350 MHz. A debug reset resets
       the debug FIFO halves two dbg_clk cycles after asking the core side to stop, and the core side's
       last request FIFO decision uses a pointer sampled at the first core_clk edge that takes the request,
       so two core_clk cycles (one of them metastability) and the 952 ps crossing budget must fit in those
       two dbg_clk cycles.
   * - West
     - ``core_rst_n``, ``dbg_rst_n``
     - in
     - 1 each
     -
     - Active-low resets, asynchronous at the pin.
   * - West
     - ``test_mode``, ``scan_en``
     - in
     - 1 each
     -
     - Both 0 in functional use. ``test_mode`` bypasses the reset synchronizers.
   * - West
     - ``scan_in``, ``scan_out``
     - in, out
     - 24 each
     - both
     - Scan chain data. In functional use ``scan_out`` shows the last flop of each chain and means nothing.

The micro-op record holds these fields.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:48
     - micro-PC
   * - 47:40
     - opcode
   * - 39:34
     - destination register
   * - 33:28
     - source register 1
   * - 27:22
     - source register 2
   * - 21:16
     - flags
   * - 15:0
     - data

Bits 47:16 are called the control word below.

Retirement groups and matching
------------------------------

A group is sampled on every rising edge of ``core_clk`` outside core reset. A group with no valid bit
is an empty group. It still takes one cycle and is walked as an identity.

Comparator c (0 to ``NUM_COMPARATORS`` - 1, 8 in this build) matches slot i of a group when all of these
hold:

* slot i is valid and comparator c is enabled,
* ``((record ^ VALUE) & MASK) == 0``, where a 1 in ``MASK`` compares that bit,
* in range mode (comparators 0 to 3 only), ``LOW <= micro-PC <= HIGH`` as unsigned numbers. Mask bits
  63:48 are then ignored, so the value and mask test only the other fields.

A comparator with an all-zero mask matches every valid slot. A range with ``LOW > HIGH`` never matches.

Trigger sequencer
-----------------

The sequencer has a state from 0 to 7 and, for each state, four arcs (``ARC[s][a]``). The slots of a
group are taken in order from 0 to 5. For a valid slot in state s, the arcs of s are tested in order
from 0 to 3, and the first arc whose condition holds fires. A fired arc moves the state to its next
state and fires its actions at that slot. The next slot is then tested in the new state. If no arc
holds, or the slot is not valid, the state stays and nothing fires.

The condition of an arc is true when it is enabled, its comparator term is true and its event term is
true. The comparator term is the match of the arc's comparator at this slot, or true if the arc does not
use a comparator. An index at or above ``NUM_COMPARATORS`` never matches. The event term is the event of
the arc's counter as it stood before the group (see `Event counters`_), or true if the arc does not use
an event.

.. list-table:: Actions
   :header-rows: 1
   :widths: 15 85

   * - Action
     - Effect
   * - ARM
     - Capture turns on, starting with the firing slot.
   * - STOP
     - Capture turns off after the firing slot. The firing slot is captured if capture was on.
   * - COUNT
     - Adds one to the arc's count counter, if that counter's source is the sequencer.
   * - BREAKPOINT
     - Requests a breakpoint for this group at this slot.

An arc may fire several actions. With ARM and STOP together the firing slot is captured and capture is
off afterwards. A valid slot is captured when capture is on before it, or when an arc with ARM fires at
it.

While ``CONTROL.SEQ_ENABLE`` is 0, no arc is tested. The state and the capture state hold, no action
fires, and every valid slot is captured while capture is on. Host commands act whatever ``SEQ_ENABLE`` is.

Host commands in ``CONTROL`` (ARM, STOP, RESTART) take effect before slot 0 of the first group that is
walked after the register write is executed. In that group they come before any arc that fires. RESTART
sets the state to 0 and turns capture off. ARM and STOP act as the actions of the same names with no
firing slot. In one write RESTART acts first, then ARM, then STOP, so ARM and STOP together leave capture
off.

These are the rules of the base revision. Revisions eco1 and eco2 change the walk after a breakpoint, as
the next section describes.

Walk after a breakpoint
~~~~~~~~~~~~~~~~~~~~~~~

In revisions eco1 and eco2 (ECO 1) the first breakpoint of a group ends the walk of that group. Let f be
the lowest slot of the group at which the firing arc has the BREAKPOINT action. Slot f itself is walked as
in the base. Its arc moves the state and fires all its actions (ARM, STOP, COUNT and BREAKPOINT), the slot
is captured by the usual rule, and counters with the comparator source count its match.

Slots f+1 to 5 of the group are not walked. No arc is tested at them, so the state does not change and no
action fires there. A later ARM, STOP, COUNT or second BREAKPOINT in the same group therefore does nothing.
These slots are not captured, even while capture is on, and counters with the comparator source do not
count their matches. Because they are not captured, they are not records, and they never enter the loss
count of an overflow item.

The state and the capture state after the group are those after slot f. STOP at f thus leaves capture off
after the group, and ARM at f leaves it on. The next group is walked normally from that state. Host
commands still act before slot 0. While ``CONTROL.SEQ_ENABLE`` is 0 no arc fires, so no slot is held back
and every valid slot is captured while capture is on.

As an example, let capture be on in state 0, where arc 0 matches comparator 0, fires BREAKPOINT and moves
to state 1, and let arc 0 of state 1 match comparator 1, fire STOP and move to state 2. A group of six
valid slots, of which slot 2 matches comparator 0 and slot 4 matches comparator 1, gives:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Result
     - Base
     - eco1 and eco2
   * - ``bp_req``, ``bp_slot``
     - 1, 2
     - 1, 2
   * - captured slots
     - 0 to 4
     - 0 to 2
   * - state after the group
     - 2
     - 1
   * - capture after the group
     - off
     - on
   * - increments of a counter whose comparator matches every slot
     - 6
     - 3

Breakpoint timing
~~~~~~~~~~~~~~~~~

If at least one slot of a group fires BREAKPOINT, ``bp_req`` is 1 for exactly one cycle and ``bp_slot``
gives the lowest such slot. For a group sampled at core edge n, ``bp_req`` changes after edge n+4 and is
sampled by the microcode sequencer at edge n+5. Its latency is therefore five core cycles, one inside the
sequencer's window of six. Groups that follow keep walking. A breakpoint does not stop the sequencer in
any revision.

``bp_req`` and ``bp_slot`` are the same in every revision. In eco1 and eco2 a second breakpoint later in
the same group is not walked and never fires, and ``bp_slot`` gives the first one as in the base.

Event counters
--------------

Each of the eight counters (k = 0 to 7) holds a 32-bit ``COUNT`` and a 32-bit ``THRESHOLD``. An enabled
counter adds, for each group, the number of its increments in that group (0 to 6):

* source 0, comparator: one for each slot that its comparator matches,
* source 1, sequencer: one for each slot at which an arc with COUNT and this counter as its count
  counter fires.

In revisions eco1 and eco2 only the slots that are walked count (see `Walk after a breakpoint`_). After a
breakpoint at slot f a counter therefore adds only what slots 0 to f give, a COUNT action at f included.

The count wraps modulo 2\ :sup:`32`, unless HOLD stops it (see `Counter hold`_).

The event of counter k is a level, computed after each group's update:

* it is 1 while ``COUNT >= THRESHOLD`` (unsigned),
* it is also 1 after an update that wrapped the count (the sum reached 2\ :sup:`32`), and then stays 1
  until a group with at least one valid slot has been walked with it, even while ``SEQ_ENABLE`` is 0 and
  even when the new count lies below the threshold.

The event caused by group g, by its matches or by count actions fired during its own walk, is seen by the
arcs of group g+1, and by later groups while it lasts. Because it is a level, an empty group g+1 does not
lose it: the first valid slot after it sees the event. A disabled counter keeps its count and a wrap event;
its event still follows ``COUNT >= THRESHOLD`` after a host write.

A host write to ``COUNT`` or ``THRESHOLD`` in the same cycle as an increment wins, and that increment is
lost. The first group walked after the write sees the event of the written values. A write to ``COUNT``
clears a pending wrap event.

Counter hold
~~~~~~~~~~~~

In revision eco2 (ECO 2) bit 7 of ``CTR_CONTROL`` is HOLD, read and write, reset value 0. In the base and
eco1 revisions the bit is reserved, reads 0 and ignores writes. With HOLD at 0 a counter behaves as in the
base.

With HOLD at 1, an update that would take the count to 2\ :sup:`32` or beyond leaves ``COUNT`` at
0xFFFF_FFFF instead of wrapping. The count is then held. It stays at 0xFFFF_FFFF and later increments are
lost until the host writes ``COUNT``, which releases it. Clearing HOLD does not release a count that is
already held.

The held update is not a wrap and raises no wrap event. The event follows the level rule, and since
0xFFFF_FFFF is at or above every threshold, it is 1 after the held update and stays 1 while the count is
held. A write to ``THRESHOLD`` while the count is held leaves it 1.

HOLD is sampled at each update. A write to ``CTR_CONTROL`` takes effect from the first update after the
write. Unlike a write to ``COUNT`` or ``THRESHOLD``, a write in the same cycle as an update neither affects
nor cancels that update. Setting HOLD when ``COUNT`` has reached 0xFFFF_FFFF exactly, without being held,
makes the next nonzero increment hold there. An update that wrapped before HOLD was set stays wrapped and
keeps its wrap event.

For example, a counter at 0xFFFF_FFFD with ``THRESHOLD`` 2 that takes three increments in one group gives:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Result
     - HOLD 0
     - HOLD 1
   * - ``COUNT`` after the group
     - 0
     - 0xFFFF_FFFF
   * - event after the group
     - 1 (wrap event)
     - 1
   * - event once a further group with a valid slot but no increment has been walked
     - 0
     - 1
   * - ``COUNT`` after one more increment
     - 1
     - 0xFFFF_FFFF

Trace capture
-------------

Captured records are coded as items of whole nibbles and packed into 256-bit lines. Nibble j of a line is
bits 4j+3:4j, and the stream runs from nibble 0 to nibble 63 and then on to nibble 0 of the next line. An
item may cross from one line into the next. Within an item, each field is written most significant nibble
first.

.. list-table:: Items
   :header-rows: 1
   :widths: 18 12 70

   * - Item
     - First nibble
     - Contents
   * - Record
     - {u, k, d1, d0}
     - Code nibble {u, k, d1, d0}, then micro-PC (4 nibbles) if u = 1, then the control word (8 nibbles)
       if k = 1, then data: nothing if d = 0, one nibble if d = 1, four nibbles if d = 2.
   * - Overflow
     - 0x3
     - Four nibbles: the number of records lost since the previous overflow item, saturating at 0xFFFF.
   * - Pad
     - 0xF
     - Nothing. Fills the rest of a line that is written before it is full.

Codes 0x7 and 0xB are reserved and never written.

A record is coded against the previous stored record, which is the last record item before it in the
stream, even when capture was off in between:

* u = 0 when its micro-PC is the previous one plus 1 (modulo 2\ :sup:`16`), else u = 1,
* k = 0 when its control word equals the previous one, else k = 1,
* d = 0 when its data equals the previous data, d = 1 when the difference (data minus previous data,
  modulo 2\ :sup:`16`) lies in -8 to 7 and is not 0, written as a 4-bit two's complement nibble, and
  d = 2 otherwise, when the four nibbles hold the data value itself.

A full record (code 0xE, 17 nibbles) holds every field and needs no previous record. A record is stored
full when it is:

* the first record stored after reset or after a TRACE_CLEAR command,
* the first record stored after an overflow item,
* the first record stored from the first group accepted after a sync line started (see below).

Any record that happens to code as 0xE is also full.

Record lengths are 4 bits (code only) to 68 bits. At the planned load of 42 bits a record, six records
take 252 of a line's 256 bits.

Sync lines
~~~~~~~~~~

Line number L counts every written line from 0, modulo 2048. Line L is a sync line when L mod 32 is 0.
The first two nibbles of a sync line are not items: bits 7:0 of the line hold the nibble index (2 to 63)
at which the first item that starts in this line begins. The stream continues at nibble 2. The first group
accepted at or after the start of a sync line stores its first record full. A decoder that starts at the
oldest surviving sync line goes to that nibble, reads item lengths from their code nibbles, and decodes
from the first full record on. Record lines are never reordered, so a decoder can also start at line 0
before the first wrap.

Acceptance, loss and flush
~~~~~~~~~~~~~~~~~~~~~~~~~~

The packer keeps a backlog of up to 192 nibbles (three lines) and writes at most one line per cycle. The
backlog counts every nibble placed in a line that is not yet written, a sync line's two pointer nibbles
included. The pointer nibbles are placed with the first item nibble of the sync line.
In each cycle the line written in that cycle is freed first. Then a waiting loss count is placed
as an overflow item if the backlog has room for it and two more nibbles. Then a group with captured records
is accepted only if its records, the overflow item if it still waits, and two nibbles kept for a sync
pointer fit in the rest (held + group + 5 if waiting + 2 <= 192). Otherwise the whole group is dropped and its
captured records are added to the loss count. Groups are never split.

The overflow item is therefore written in the first cycle in which the backlog has room for it, whether or not
capture goes on, and always before the items of any later group. The loss count then clears, and the next
stored record is full.

A sync line starts when a placement crosses or ends exactly at the start of a line whose number is a multiple
of 32. The first group accepted after that stores its first record full. The pointer gives the nibble at which
the first item that starts in the sync line begins. Where only the tail of an item and then pad fall in the
line, it points at the first pad nibble.

A stop does not write the partial line at once. The partial line is padded and written (a flush) in a
cycle in which the group reaching the packer captured nothing and left capture off, no overflow item
waits and no full line waits. A flush happens only in a cycle that writes no other line.
While groups with captured records keep arriving, for example when every
group arms and stops again, their records continue the same line and nothing is padded. Flushes therefore
never cost a line of throughput. An empty partial line is never written. ``STATUS`` bit 6 (flush waiting)
is 1 while the backlog holds nibbles, a loss count waits, or a line is still on its way to the buffer. A
line is on its way for the three core_clk cycles after the cycle in which the packer decides to write it.

``LOST_RECORDS`` counts every lost record. A loss that would take it to 2\ :sup:`32` or beyond leaves it at
0xFFFF_FFFF, where it stays, and a read returns 0xFFFF_FFFF until a reset or ``TRACE_CONTROL.CLEAR``
sets it to 0. Losses past that point still set ``STATUS.LOSS`` and are still counted in overflow items.

``TRACE_CONTROL.CLEAR`` sets the line number to 0 and clears the wrapped flag and the counts in
``LOST_RECORDS`` and ``STORED_RECORDS``. It takes effect in the first cycle in which capture is off before and
after the group at the packer, that group captured nothing, and no flush waits. Until then it is held, so a
clear never drops a partial line. The first record stored after it is full.

Throughput: no record is lost while every group's captured records take at most 252 bits (six records of 42
bits on average within each group). Such groups leave 4 bits of each line spare, 128 bits over the 32 lines
from one sync line to the next. A sync point costs its two pointer nibbles and a full record in place of the
first record's coded form, at most 8 + 64 bits when that record would have coded to its code nibble alone,
so the spare bits carry it, and the backlog absorbs the single long group. The bound is per group, which is
less than no loss at every load whose records average 42 bits: the unit does not meet that. With
record lengths that vary around a mean of 42 bits, groups above 252 bits come in runs that a backlog of any
finite size overflows now and then, and records are lost: with six records a group whose lengths are drawn
one by one from 36, 36, 36, 40, 52 and 52 bits, the packer loses 0.008% of the records (run 020, in the
packer's model).

Trace buffer
~~~~~~~~~~~~

Line L is written to bank L mod 8 at address (L / 8) mod 256, with bits 64s+63:64s in slice s of that bank.
The buffer holds the last 2048 lines and wraps. ``TRACE_STATUS`` gives the next line number and the wrapped
flag. A line that has not been written since power-on reads as unknown data.

Debug link
----------

Each direction is a valid/ready link on ``dbg_clk``. A word moves on a rising edge where valid and ready
are both 1. Once the sender raises valid it holds valid and data until the word moves. The unit follows
this rule on ``link_out`` in every case, resets of the core domain included. The unit may hold
``link_in_ready`` low for any number of cycles. With no response taken it still accepts at least 32 request
words (a whole WRITE among them), and beyond that it waits for the host to take responses.

Requests
~~~~~~~~

.. list-table:: Request header
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - opcode
   * - 27:24
     - count - 1 (count 1 to 16)
   * - 23:16
     - reserved, 0
   * - 15:0
     - address

.. list-table:: Requests
   :header-rows: 1
   :widths: 12 10 30 48

   * - Opcode
     - Name
     - Words after the header
     - Action
   * - 0x1
     - WRITE
     - count
     - Writes word j to register (address + j) modulo 2\ :sup:`16`.
   * - 0x2
     - READ
     - none
     - Reads registers address to address + count - 1 (modulo 2\ :sup:`16`).
   * - 0x3
     - TRACE_READ
     - none
     - Reads lines address to address + count - 1 (modulo 2048) of the trace buffer.
   * - other
     -
     - none
     - Not executed.

Every request gets exactly one response, in request order. Requests are executed one at a time in the order
received. A WRITE is executed only once all of its words have arrived, and then whole.

Responses
~~~~~~~~~

.. list-table:: Response header
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - opcode of the request, or 0xF for a reset notice
   * - 27:20
     - number of data words that follow (0 to 128)
   * - 19:16
     - status
   * - 15:0
     - address of the request, or the lost count of a reset notice

.. list-table:: Response contents and status
   :header-rows: 1
   :widths: 18 32 50

   * - Request
     - Data words
     - Status
   * - WRITE
     - none
     - 0 OK, or 1 if any address is not in the register map (those words are ignored).
   * - READ
     - count, register values
     - 0 OK, or 1 if any address is not in the register map (those words read 0).
   * - TRACE_READ
     - 8 x count, line words
     - 0 OK, or 1 if address bits 15:11 are not 0 (the lines are still read, modulo 2048).
   * - other opcode
     - none
     - 2. A request with opcode 0xF is answered with opcode 0xF and status 2, which tells it from a reset
       notice.
   * - reset notice
     - none
     - 4, or 5 if the response just before it was cut and completed with filler.

Word w of a line (0 to 7) is bits 32w+31:32w. A write to a read-only register, or to a reserved bit, is
ignored without error. Reserved bits read 0.

A TRACE_READ of bank b is served in a cycle in which the packer does not write bank b, so reads never
stall capture. A line read while capture runs gives its contents in that cycle: the line currently being
assembled, or one that has not been written since the last wrap, reads as its old contents.

Registers
---------

All registers are 32 bits and lie in the core domain. Addresses are word addresses. Reset values apply
after a core reset. A debug reset alone changes no register.

.. list-table:: Control and status
   :header-rows: 1
   :widths: 10 18 8 64

   * - Address
     - Name
     - Access
     - Fields (reset value 0 unless stated)
   * - 0x000
     - ID
     - RO
     - 0x5443_01NN, with NN = ``NUM_COMPARATORS``.
   * - 0x001
     - CONTROL
     - RW
     - [0] SEQ_ENABLE. [1] RESTART, [2] ARM, [3] STOP: write 1 to command, read 0.
   * - 0x002
     - STATUS
     - RO, W1C
     - [2:0] state. [3] capture on. [4] CORE_RESET, W1C, reset value 1: a core reset has happened.
       [5] LOSS, W1C: a record was lost since this bit was cleared. [6] flush waiting.
   * - 0x003
     - TRACE_STATUS
     - RO
     - [10:0] number of the next line to be written. [11] wrapped: line 2047 has been written.
   * - 0x004
     - TRACE_CONTROL
     - WO
     - [0] CLEAR: write 1 to command, read 0.
   * - 0x005
     - LOST_RECORDS
     - RO
     - Records lost since reset or CLEAR, saturating at 0xFFFF_FFFF.
   * - 0x006
     - STORED_RECORDS
     - RO
     - Records stored since reset or CLEAR, modulo 2\ :sup:`32`.

.. list-table:: Comparator c, at 0x100 + 8c
   :header-rows: 1
   :widths: 10 18 8 64

   * - Offset
     - Name
     - Access
     - Fields
   * - 0
     - CMP_CONTROL
     - RW
     - [0] enable. [1] range mode, comparators 0 to 3 only (reads 0 elsewhere).
   * - 1
     - VALUE_LO
     - RW
     - Record bits 31:0.
   * - 2
     - VALUE_HI
     - RW
     - Record bits 63:32.
   * - 3
     - MASK_LO
     - RW
     - Compare enables for record bits 31:0.
   * - 4
     - MASK_HI
     - RW
     - Compare enables for record bits 63:32.
   * - 5
     - RANGE
     - RW
     - [15:0] LOW, [31:16] HIGH. Comparators 0 to 3 only.

Offsets 6 and 7, RANGE of comparators 4 and above, and comparators at or above ``NUM_COMPARATORS`` are not
in the register map.

.. list-table:: Arc a of state s, at 0x200 + 4s + a
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 0
     - enable
   * - 1
     - use comparator
   * - 6:2
     - comparator index
   * - 7
     - use event
   * - 10:8
     - event counter index
   * - 13:11
     - next state
   * - 14
     - ARM
   * - 15
     - STOP
   * - 16
     - COUNT
   * - 17
     - BREAKPOINT
   * - 20:18
     - count counter index

.. list-table:: Counter k, at 0x300 + 4k
   :header-rows: 1
   :widths: 10 18 8 64

   * - Offset
     - Name
     - Access
     - Fields
   * - 0
     - CTR_CONTROL
     - RW
     - [0] enable. [1] source: 0 comparator, 1 sequencer. [6:2] comparator index. [7] HOLD in revision
       eco2, reserved (reads 0) in the base and eco1.
   * - 1
     - COUNT
     - RW
     - The count.
   * - 2
     - THRESHOLD
     - RW
     - The threshold.
   * - 3
     - CTR_STATUS
     - RO
     - [0] event.

A register write takes effect from the first group whose stage that reads it follows the write. Each group
acts on the whole of a register as written before it or after it. The host
should disable a comparator or arc while it rewrites one that spans two registers, since a group may meet
the first half written.

Resets
------

Each domain has its own active-low reset, asynchronous at the pin and synchronized inside. The minimum
lengths below cover the synchronizers, the reset tree and the round trip between the domains.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Reset
     - Minimum low time
     - What it resets
   * - ``core_rst_n`` alone
     - 48 core_clk and 16 dbg_clk cycles
     - Every register of the core domain, the trace buffer pointers, the packet decoder, the read engine and
       both FIFOs. The link stays up: see below.
   * - ``dbg_rst_n`` alone
     - 8 dbg_clk and 24 core_clk cycles
     - The link interface, both FIFOs, and the core side's packet decoder, pending reads and queued
       responses. Configuration, counters, sequencer and capture carry on.
   * - both
     - the longer of the two
     - Everything.

The trace buffer contents are never cleared.

Core reset alone
~~~~~~~~~~~~~~~~

The core domain enters reset at the fourth core_clk edge after ``core_rst_n`` falls (the fifth where the
synchronizer resolves late). Groups still in the pipeline then fire no breakpoint and count nothing, and
lines not yet written to the buffer are lost. While the core domain is in reset, ``bp_req`` is 0 and the
retirement ports are ignored. The link is closed in order. The debug side stops taking words
(``link_in_ready`` 0 from the third dbg_clk edge after that fourth core_clk edge, one edge more in each
clock where a synchronizer resolves late) and stops fetching response words, keeps the word that it
offers on ``link_out`` until the host takes it, and acknowledges. Only then
are the packet decoder, the read engine and both FIFOs reset. On release they leave reset first and the
debug side then reopens the link.

The debug side tracks both packet positions, so a reset never cuts a packet on the link:

* A response that was partly sent is completed with filler words 0xFFFF_FFFF.
* The remaining words of a request that was partly received are taken and discarded.
* Then a reset notice is sent (opcode 0xF, status 4, or 5 if a response was completed with filler). Its
  bits 15:0 give the number of requests whose responses were not completely sent before the reset, the
  cut one included. Those requests are lost, and the host matches them to its oldest outstanding requests.
* Then the link reopens. ``STATUS.CORE_RESET`` reads 1.

The lost count includes requests taken after the core reset began but before the link closed. Two core
resets inside one closure share one notice. A core reset that arrives while the debug side is still
completing the previous one gets a notice of its own (lost count 0 if nothing new was lost).

Debug reset alone
~~~~~~~~~~~~~~~~~

``link_in_ready`` and ``link_out_valid`` fall within four dbg_clk edges of the pin falling, or five where the
synchronizer resolves late, because the reset is synchronized, and stay 0 until the link opens again. A
word taken in that window counts as received
before the reset. Every request received before the reset has been executed whole or not at all, and no
response to it is sent. A WRITE that is being executed
finishes before the core side clears its decoder. After release the link opens once the core side has
cleared its part, within 16 dbg_clk cycles. No register changes, and capture and counters go on.

A debug reset shorter than its minimum acts as a whole one once ``dbg_rst_n`` is low across a rising edge
of dbg_clk. It must be low for more than one dbg_clk period plus the synchronizer flop's setup and hold
time. The ports show what they show for a whole
debug reset, counted from the pin's fall and release as above, even when the pin rises again before the
link has closed. The link opens only after the core side has cleared its part, and no reset notice is
sent.

Both resets
~~~~~~~~~~~

Both domains reset, the link opens after both are released, and no reset notice is sent. Release may come in
either order. A debug reset that starts while a core reset is in progress also cancels the notice. A core reset that
begins while the link is still recovering from a debug reset sends either no notice or one whose lost
count is the number of requests taken after the link opened. At power-on ``link_in_ready`` and
``link_out_valid`` are unknown until the fourth dbg_clk edge with ``dbg_rst_n`` low (the fifth where the
synchronizer resolves late, as under `Debug reset alone`_), and 0 from then until the link opens.

In ``test_mode`` the reset synchronizers are bypassed and the pins drive the reset trees directly.
