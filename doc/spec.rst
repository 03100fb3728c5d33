Rila-TCU design specification
=============================

Rila-TCU is the microcode breakpoint and trace capture unit of the 64-core server processor, one per core,
placed between the core's reorder buffer (north) and its L2 controller (south). Every core cycle it takes a
retirement group of six slots, tests each slot against a bank of masked comparators, walks an eight-state
trigger sequencer over the slots in retirement order and can raise a breakpoint request to the microcode
sequencer. Captured micro-ops are compressed, packed into 256-bit lines and written round-robin into a 64 KB
trace buffer of 32 SRAM macros. A 32-bit valid/ready debug link on its own clock sets every register and
reads back trace and status. What is seen at the ports and registers is specified in *Rila-TCU interface*.

The block is hardened flat as one level, ``tcu``, in ASAP7. The comparator count ``NUM_COMPARATORS`` sets its
size (planned 24, accepted 8 to 28). Throughput does not depend on it. This build has 8 comparators, the count
whose placed design comes nearest the planned 80,000 cells. The placed counts at each comparator count that
were tried are kept in *Runs*.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Core clock
     - 1.05 GHz (952 ps), setup uncertainty 28 ps, hold 10 ps
   * - Debug clock
     - 350 MHz (2.857 ns), asynchronous, setup uncertainty 85 ps, hold 10 ps
   * - Scan shift
     - 100 MHz on both clock ports
   * - Corners
     - SS 0.63 V 100 C with 5% OCV for setup and hold, hold also at FF
   * - North ports
     - ``ret_*`` input delay 430 ps, ``bp_*`` output delay 475 ps
   * - South ports
     - ``link_*`` 1.14 ns input and output delay
   * - Breakpoint
     - reaches the microcode sequencer within six core cycles of its group
   * - Throughput
     - one 256-bit line a cycle, no loss at 42 bits a record on average
   * - Outline
     - aspect about 3.5, long edges north and south, 55% starting utilization
   * - Layers
     - signals M1 to M7, power M8 and M9
   * - Static IR drop
     - 2% per rail, 1.5 mW per macro
   * - Threshold voltage
     - SLVT at most 25% of cells
   * - Test
     - full scan, chains of at most 800 flops, clock gating on comparators and trace banks

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Contents
   * - core_clk
     - 952 ps
     - everything except the link interface
   * - dbg_clk
     - 2.857 ns
     - the link interface and the debug halves of both FIFOs

In mode ``func`` both clocks run at these periods with ``scan_en`` and ``test_mode`` at 0. In mode ``shift``
the tester drives both clock ports at 10 ns with ``scan_en`` and ``test_mode`` at 1. Capture is not timed at
speed. The scan data ports have a budget of 3.0 ns (30% of the shift period) for the tester's pads and
board, and are not timed in ``func``.

Port budgets count from the mean clock arrival at the registers, so the latency of the clock trunk from the
west edge cancels. Registers on port paths stay near that mean and get no clock branch of their own.

Resets
------

ASAP7 has no scan flop with an asynchronous reset, so every functional register resets synchronously. Each
reset pin passes through a two-flop synchronizer (``tcu_sync``) in its own domain and then through a
registered tree with one register for each region of the domain, so the reset net is an ordinary timed path
and every region leaves reset in the same cycle. In ``test_mode`` the synchronizer is bypassed. The debug
domain has one region. The core domain has six, and the centre is split into three of them so that no tree
register drives the whole centre.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Core region
     - Units
   * - NORTH_WEST
     - comparators of quadrants 0 and 1 (comparators 0 to 4 in this build)
   * - NORTH_EAST
     - comparators of quadrants 2 and 3 (comparators 5 to 8 in this build)
   * - CENTRE
     - ``tcu_ingress``
   * - TRIGGER
     - ``tcu_sequencer`` and the eight ``tcu_counter``
   * - CAPTURE
     - ``tcu_compressor`` and ``tcu_packer``
   * - SOUTH
     - ``tcu_trace_buffer``, ``tcu_config`` and the core side of ``tcu_link``

The two domains learn of each other's resets only through synchronizers, so resets of the link are ordered
across the crossing by a request and acknowledge pair:

1. The core reset reaches the core domain. Everything there resets except the logic behind the link (the
   packet decoder, the read engine and the core halves of both FIFOs) and the link reset controller, which
   raises ``close_request`` towards the debug side.
2. The debug side drops ``link_in_ready``, stops fetching response words, keeps any offered word on
   ``link_out`` until the host takes it or not, holds the debug halves of both FIFOs in reset and raises
   ``close_ack``. It does not wait for the host.
3. On ``close_ack`` the core side resets the logic behind the link.
4. On release the core side releases that logic first and drops ``close_request``. The debug side then
   releases its FIFO halves, completes a cut response with filler, discards the rest of a cut request,
   sends the reset notice and drops ``close_ack``. The link then reopens.

The debug side keeps the offered word and both packet positions (words left in the current request and in
the current response) through all of this, so no packet is cut on the link. The minimum core reset length
(48 core and 16 debug cycles) covers the core synchronizer and tree (4 core cycles), the request crossing
(4 debug cycles) and the acknowledge crossing and tree (5 core cycles), about 21 ns, with a margin of two.

A debug reset resets the link interface and the debug halves of both FIFOs at once. Through a synchronizer
the core side then clears its packet decoder (after finishing a WRITE that is executing), pending reads,
queued responses and its FIFO halves, and acknowledges. The debug side opens the link after the
acknowledge. Configuration, counters, the sequencer and capture are not touched.

Pipeline
--------

A group sampled at core edge n moves as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Edge
     - Stage
     - Registered result
   * - n
     - ingress
     - R0, the group as it arrived, under the north pins
   * - n+1
     - distribute
     - four copies of the group, one per comparator quadrant, and the first stage of the capture delay line
   * - n+2
     - match
     - each comparator's six match bits, in its own column
   * - n+3
     - decide
     - at the sequencer, one condition for each slot and arc (valid slot, enabled arc, comparator term, and
       the event term from the counter events that the walk of the group before leaves in the same cycle),
       and each counter's comparator match for each slot
   * - n+4
     - walk
     - state, capture flags, ``bp_req`` and ``bp_slot``, counter counts and events
   * - n+5
     - compress
     - each captured record's item, length and record, and the capture state after the group
   * - n+6
     - sum
     - the group's first item, its later items joined in pairs, their start positions and the group's
       length with the first record coded and full
   * - n+7
     - decide
     - acceptance or drop, a waiting overflow item, backlog fill, line number, sync line, flush and the
       placement of the group
   * - n+8
     - assemble
     - overflow item, first record in its chosen form and later items in one vector, and the sync pointer
   * - n+9
     - merge
     - the vector shifted into place and merged into the backlog of three lines
   * - n+10
     - line out
     - ``line_valid`` and the line, with its pad and sync pointer, for a line that the group completes,
       unless an earlier full line still waits
   * - n+12
     - write
     - the line in the four macros of bank (line mod 8), from the access registers loaded at n+11

``bp_req`` is driven from the walk register and sampled at edge n+5, five cycles after its group.

The walk loop
~~~~~~~~~~~~~

The counter events that the walk of group g leaves are seen by the walk of group g+1, which is decided in
the same cycle, so the walk cycle is a loop. It closes through the condition registers of the decide stage.
Each counter works out from its own registers its need (``counter_need``), the number of counted slots in
the coming walk that sets its event. The sequencer takes each counter's event after the walk from that need
and the walk's counted slots, selects each arc's event term from these events and registers it with the
comparator term, one condition for each slot and arc. The loop is therefore: condition registers, each
slot's first true arc in every state, three selections by the state before a slot, each counter's event
after the walk, each arc's event term, and the condition registers again.

Every slot resolves its arcs for all eight states at once, and slots 2, 4 and 5 are composed ahead of time
with the slot before them in their part of the chain. Every route through the walk thus holds one
resolution and three selections in series: slot 0 by the state before the group, slots 1 and 2 by the state
after slot 0, and slots 3 to 5 by the state after slot 2. A slot's count flag for each counter is set at
its arc, with the counter's source and enable applied there. For each state that can start slots 1 and 2,
and slots 3 to 5, the sequencer also works out ahead how many slots each counter counts in that part, as a
one-hot number, and the capture of that part. The selections by the state after slot 0 and after slot 2
then hand each counter slot 0's flag and the two one-hot numbers, with no adding behind the chain. The
counters' registers end the same walk: the counted slots only select among next values worked out from
the registers for each increment of 0 to 6 (slot 0, then slots 1 and 2, then slots 3 to 5 last), a host
write's values join the last selection, and the wide tests of count and distance are registers worked out
a cycle ahead, off the loop. This loop is the
block's critical path, and SLVT is spent on it first. Its budget and measured delays are in
`Timing budget of the walk loop`_.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Unit
     - Job
     - Place
   * - tcu_ingress
     - R0 under the north pins, four registered quadrant copies, the capture delay line to the walk stage
     - north strip
   * - tcu_comparator
     - value, mask and range registers, six masked matchers, clock-gated config and match registers
     - north strip, in columns
   * - tcu_sequencer
     - condition registers, counter events after the walk, the six-slot walk, state, capture flags,
       ``bp_req``, ``bp_slot``
     - centre of the north strip
   * - tcu_counter (x 8)
     - 32-bit count, threshold, distance and their registered tests, source select, need, event
     - beside the sequencer
   * - tcu_compressor
     - sequential micro-PC drop, field deltas, item codes and lengths
     - centre
   * - tcu_packer
     - item placement, backlog, overflow items, sync pointers, flush, one line a cycle
     - centre, between the macro groups
   * - tcu_trace_buffer
     - 8 banks of 4 ``tcu_sram``, bank clock gates, write rotation, read port
     - south, two macro rows
   * - tcu_config
     - packet decoder, register bus, control and status registers, trace read engine
     - centre south
   * - tcu_link
     - link handshakes, packet positions, reset notice, two ``tcu_async_fifo``, link reset controller
     - south centre, under the link pins
   * - tcu_reset
     - reset synchronizer with test bypass and the registered reset tree of one domain
     - west
   * - wrappers
     - ``tcu_sram`` (fakeram_256x64), ``tcu_clock_gate`` (ICG), ``tcu_sync`` (two flops)
     -

Unit interfaces
~~~~~~~~~~~~~~~

Signals are active high and registered at the source unless marked combinational. Every unit of the core
domain takes ``clk`` (core_clk) and a synchronous reset ``rst`` from its region of the core reset tree. The
units with clock gates (``tcu_ingress``, ``tcu_comparator``, ``tcu_sequencer``, ``tcu_counter``,
``tcu_compressor``, ``tcu_packer``, ``tcu_trace_buffer``, ``tcu_config`` and ``tcu_link`` with its two
``tcu_async_fifo``) also take ``scan_en`` as the gates' test enable. ``tcu_link`` takes both clocks and both
resets (``dbg_clk``, ``dbg_rst``, ``core_clk`` and ``core_rst``).

Register bus (from ``tcu_config`` to every comparator, the sequencer and every counter):

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Signal
     - Width
     - Meaning
   * - ``bus_valid``
     - 1
     - a register access this cycle
   * - ``bus_write``
     - 1
     - 1 write, 0 read
   * - ``bus_address``
     - 16
     - word address
   * - ``bus_wdata``
     - 32
     - write data
   * - ``bus_rdata``
     - 32
     - from each unit, registered, one cycle after ``bus_valid``, 0 unless it reads one of its registers
   * - ``bus_hit``
     - 1
     - from each unit, registered with ``bus_rdata``, 1 if the address is one of its registers, for reads and
       writes alike

``tcu_config`` drives the bus from registers. It ORs every unit's ``bus_rdata`` and ``bus_hit`` with its own
answer for addresses 0x000 to 0x006 and registers the result, so an access returns two cycles after it
leaves the bus registers. A ``bus_hit`` of 0 gives the request status 1.

Trigger path:

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - Signal
     - Width
     - From, to and meaning
   * - ``quad_valid[q]``, ``quad_record[q]``
     - 6, 384
     - ingress to the comparators of quadrant q, edge n+1
   * - ``match[c]``
     - 6
     - comparator c to sequencer, edge n+2, valid included
   * - ``match_valid``
     - 6
     - ingress to sequencer, the group's valid bits at edge n+2
   * - ``walk_valid``
     - 1
     - sequencer to every counter, edge n+3: the group in the walk has a valid slot, which releases a held
       wrap event
   * - ``counter_need[k]``
     - 3
     - counter k to sequencer, combinational from the counter's registers: the number of counted slots in this
       cycle's walk that sets the counter's event after it, 0 for always (also while a wrap event is held)
       and 7 for never
   * - ``counter_write[k]``, ``counter_written_event[k]``
     - 1, 1
     - counter k to sequencer, combinational from the bus registers: a host write to the counter's ``COUNT``
       or ``THRESHOLD`` in this cycle, which replaces the walk's update, and the event after that write
   * - ``counter_source[k]``, ``counter_comparator[k]``, ``counter_enable[k]``
     - 1, 5, 1
     - counter k's configuration, to the sequencer, which takes the counter's comparator match in the decide
       stage and applies them to each slot's count flag at its arc
   * - ``count_first[k]``, ``count_middle[k]``, ``count_late[k]``
     - 1, 3, 4
     - sequencer to counter k, combinational in the walk cycle, for either source: whether slot 0
       increments it, and how many of slots 1 and 2 and of slots 3 to 5 do, one-hot (bit n for n slots)
   * - ``seq_enable``, ``cmd_restart``, ``cmd_arm``, ``cmd_stop``
     - 1 each
     - config to sequencer, level and one-cycle commands
   * - ``capture``, ``capture_on``
     - 6, 1
     - sequencer to compressor, edge n+4: captured slots, and capture state after the group, which also goes
       to config for ``STATUS``
   * - ``walk_record``
     - 384
     - ingress to compressor, the records aligned with ``capture``
   * - ``bp_req``, ``bp_slot``
     - 1, 3
     - sequencer to the ports, edge n+4
   * - ``seq_state``
     - 3
     - sequencer to config, for ``STATUS``

Capture path:

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - Signal
     - Width
     - From, to and meaning
   * - ``item_valid``
     - 6
     - compressor to packer, edge n+5: bit i is 1 when slot i holds a captured record
   * - ``item_data[i]``
     - 68
     - the coded record, most significant nibble first, left aligned, 0 for a slot not captured in a
       group that captures another; read only with its ``item_valid`` bit
   * - ``item_length[i]``
     - 5
     - its length in nibbles, 1 to 17, or 0 as for ``item_data[i]``; read only with its ``item_valid`` bit
   * - ``item_record[i]``
     - 64
     - the record itself, for the full form; read only with its ``item_valid`` bit
   * - ``item_capture_on``
     - 1
     - capture state after the group
   * - ``line_valid``, ``line_number``, ``line_data``
     - 1, 11, 256
     - packer to trace buffer, one line write, at edge n+10 for a line that the group completes (see
       `Pipeline`_)
   * - ``trace_clear``
     - 1
     - config to packer, one cycle for a write of 1 to ``TRACE_CONTROL.CLEAR``
   * - ``loss_clear``
     - 1
     - config to packer, one cycle for a write of 1 to ``STATUS`` bit 5
   * - ``next_line``, ``trace_wrapped``
     - 11, 1
     - packer to config, for ``TRACE_STATUS``
   * - ``lost_records``, ``stored_records``
     - 32, 32
     - packer to config, for ``LOST_RECORDS`` and ``STORED_RECORDS``
   * - ``loss_flag``, ``flush_waiting``
     - 1, 1
     - packer to config, for ``STATUS`` bits 5 and 6
   * - ``read_request``, ``read_line``
     - 1, 11
     - config to trace buffer, a line read, held until it is taken
   * - ``read_accept``
     - 1
     - trace buffer to config, combinational: 0 when ``line_valid`` writes the same bank in this cycle. A
       read is taken in a cycle in which ``read_request`` and ``read_accept`` are both 1.
   * - ``read_valid``, ``read_data``
     - 1, 256
     - trace buffer to config, the line read, three cycles after the cycle in which it was taken

Link (between ``tcu_link`` and ``tcu_config``, core side of the FIFOs):

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - Signal
     - Width
     - Meaning
   * - ``request_data``, ``request_valid``, ``request_pop``
     - 32, 1, 1
     - the request FIFO's head word, combinational from the FIFO, and its pop, combinational from the
       decoder
   * - ``request_level``
     - 6
     - combinational, the number of words in the request FIFO, so that a WRITE runs only when whole
   * - ``response_data``, ``response_push``
     - 32, 1
     - combinational from the decoder, a word for the response FIFO's tail
   * - ``response_level``
     - 5
     - combinational, the number of words in the response FIFO. The decoder counts the register reads in
       flight with it, so it never pushes into a full FIFO.
   * - ``write_active``
     - 1
     - config to link, combinational: a WRITE is still issuing its accesses. The link reset controller waits
       for it before it resets the logic behind the link.
   * - ``link_hold``
     - 1
     - from the link reset controller: the decoder starts no request and pushes no response word, while a
       WRITE under way finishes its accesses
   * - ``link_behind_reset``
     - 1
     - from the link reset controller: hold the decoder, read engine and core FIFO halves in reset

The request FIFO holds 32 words, enough for a whole WRITE of 17 words, and the response FIFO 16 words.

Trace format and packer
-----------------------

Records are coded as nibble items against the previous stored record (see *Rila-TCU interface*, Trace
capture). The compressor codes each captured slot against the previous captured slot of the same group, and
the group's first captured record against the last captured record of the latest group that captured one.
The packer stores the first record of a group full when the group after it would otherwise refer to a
record that was dropped, after a sync line started, and after reset or a clear.

Line budget at the planned load: six records of 42 bits make 252 bits, which leaves 4 bits a line, 128 bits
over the 32 lines from one sync line to the next. A sync point costs its two pointer nibbles and a full record
of 68 bits in place of the first record's coded form, which can be its code nibble alone: at most 72 bits, or
2.25 bits a line. The overflow item costs nothing without loss. Every load of at most 252 bits a group
therefore fits with 1.75 bits a line to spare, and no record is lost. The backlog of three lines absorbs the
longest group (six full records, 102 nibbles) on top of a partial line, and the 18 nibbles of a sync point
are worked off within 18 groups, long before the next one.

Records of random lengths that average 42 bits make groups above and below 252 bits, and only the backlog
absorbs the excess. A first record of the mean length makes a sync point cost 34 bits, so 0.73 nibble a line
is left to work the backlog off, and the chance that a run of long groups fills it falls only exponentially
with its depth. The unit loses some records at this load (run 020 gives the figures for three backlog depths
in the packer's model), and the throughput requirement holds only for loads of at most 252 bits a group.

Lines go to bank (line mod 8) at address (line / 8) mod 256, and the buffer wraps. A trace read of bank b
waits for a cycle in which b is not written, at most one cycle, so reads never stall capture.

Trace buffer organization
-------------------------

Slice s (bits 64s+63:64s) of the eight banks forms one group of eight macros. Each group has two pin
channels, one for banks 0 to 3 and one for banks 4 to 7, and each slice selects the bank that it reads
inside its own group: a 4:1 selection in each channel and a 2:1 at the channel tops. Only the 256 read
wires of the selected line reach the centre, and each 64-bit quarter of the write bus travels only to its
own group. Every bank has a clock gate, opened for the cycle of a write or read of that bank.

Derivative with the wide trace-buffer macro
-------------------------------------------

The derivative ``wide`` is the same block to the core tile: the same top module, ports, function,
outline, pin places and order, grid feed points and targets. Each trace bank is one 256x256
single-port macro (``fakeram7_256x256``, 33.25 x 84.0 um) in place of four 256x64 macros. The RTL
selects it by the define ``TCU_WIDE``, which the derivative's design file sets, in ``tcu_pkg``
(``SLICES`` = 1), ``tcu_sram`` and ``tcu_trace_buffer``. The base's netlist does not change.

The macro's 523 signal pins all stand on one 84 um edge on M4 at a 0.144 um pitch: ``rd_out`` in the
lower 36.8 um, ``wd_in`` in the next 36.8 um, then the address, ``we_in``, ``ce_in`` and ``clk``. Every
macro therefore needs all 256 write bits, and every macro's 256 read bits must be merged into the
returned line, so the slice groups of the base do not carry over.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Base
     - ``wide``
   * - Bank
     - 4 x ``fakeram_256x64``, one 64-bit slice each
     - 1 x ``fakeram7_256x256``
   * - Macros
     - 32, two rows of 16 along the south edge
     - 8, one row along the south edge
   * - Pin channel
     - 19 um, two macro edges of 139 pins in each row
     - 36 um, two macro edges of 523 pins
   * - Write bus
     - each 64-bit quarter to its own group
     - one 256-bit register to all four channels
   * - Read merge
     - 4:1 and 2:1 inside each slice group, one register
     - 2:1 and a register in each channel, then an OR of the four into one register
   * - Read latency (``read_accept`` to ``read_valid``)
     - 3 cycles
     - 4 cycles
   * - Macro power for the static drop
     - 1.5 mW a macro, 48 mW on 32
     - 6.0 mW a macro, 48 mW on 8

Banks 2c and 2c+1 face each other across pin channel c (west macro mirrored, east macro unturned),
so a line write touches one channel at a time. Channels 0 and 1 stand west and channels 2 and 3 east
of the central gap, which keeps the link logic under the link pins. Each pair is 2 x 33.25 + 36 =
102.5 um wide, so the four take 410.0 um of the 455.98 um core and leave a central gap of 45.98 um,
which the link pin row (68 pins at 0.48 um, 32.6 um) needs. The logic strip above the macro row is
130.14 - 84.0 = 46.14 um high, as in the base.

The access registers are kept once for each channel (the bank, address, valid and read copies),
and one write data register feeds every channel. Every access reaches its macro at the edge after
these registers, with no further stage, so the accept rule of the base holds unchanged: a read is
refused only in the cycle in which the line write goes to its bank. Each channel selects the bank
that it reads and registers the 256 bits in the cycle after the macro read, since a macro drives new
read data after every clocked access, writes included. The four channel words are
merged by an OR into ``read_data`` one stage later for every bank alike, with ``read_valid`` delayed to
match, so a read accepted in cycle t returns in cycle t+4. The configuration unit waits for
``read_valid``, so the response words and their order at the link do not change. No path from
``rd_out`` takes a multicycle exception.

Each channel's registers are clocked through a gate of their own, ``g_read[*].u_read_gate``, open in
the cycle of a read's return from the macros, so that each gated clock branch stays in its channel. One
gate for all four channels made a branch that ran along the whole macro row, whose routed delay came out
up to 40 ps later than the tree builder's estimate (run 020). ``read_data`` is clocked through
``u_merge_gate``, open in the cycle after. Each bank keeps its own gate, ``g_bank[*].u_clock_gate``.

With one merge stage, as in the base, the read paths of the far channels crossed the macro row into
the strip and the strip's logic lost its timing at placement (run 018). The channel registers cost
1,024 flops and one cycle of read latency.

Floorplan
---------

The outline was derived in ``flow/floorplan.tcl`` from the synthesized area at RTL freeze, and the
tile is built to it, so the core keeps those rows and sites in every later build. The sizes are
recorded in *Floorplan and flow* with the run that made them.

Power, clock and test
---------------------

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps that also cross the macros, and an
M8 and M9 mesh that carries no signals. The block is fed at both ends of every M9 strap, on the north and
south edges, where the core's grid continues from the neighbours. The static drop is held to 2% per rail with
every macro at 1.5 mW, which bounds the written bank at any position.

Both clock pins enter at the west edge. core_clk runs a trunk to the centre of the strip and a balanced tree
from there. The SRAM clock pins, behind their bank gates, are balanced with the registers that launch the
SRAM inputs. Clock gates stand on each comparator's configuration and match registers, on each trace bank,
and wherever a wide register has a natural enable. Their test enable is ``scan_en``.

In release 1.0's sign-off power report a free-running flop took about 1.03 uW at SS on the workload,
whatever its data, and a flop behind a closed gate about 0.1 uW. Release 1.1 therefore gates the
registers that hold configuration or wait on a rare event as well. Every gate is a ``tcu_clock_gate``,
and its enable is a register or a decode of registers where the function allows, since the gate's
enable is checked against the clock at the gate, ahead of the flops.

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - Registers
     - Gate
     - Open for
   * - comparator configuration and read data
     - ``u_config_gate``, one a comparator
     - reset, an access to the comparator, the cycle after a hit
   * - comparator match bits
     - ``u_match_gate``
     - reset, the comparator enabled, a match bit set
   * - ingress quadrant copies and capture delay line
     - ``u_gate``, one a slot and stage
     - the slot valid in that stage
   * - sequencer arc registers and read data
     - ``u_arc_gate``
     - reset, an arc access, the cycle after a hit
   * - counter configuration and read data
     - ``u_config_gate``, one a counter
     - reset, an access to the counter, the cycle after a hit
   * - SRAMs of a trace bank
     - ``g_bank[*].u_clock_gate``
     - a write or read of the bank
   * - trace read data
     - ``u_read_gate``
     - the cycle of a line read's return
   * - each FIFO word of ``storage``, both FIFOs
     - ``g_word[*].u_clock_gate``
     - the write pointer at that word
   * - decoder header fields
     - ``u_header_gate``
     - a header taken from the request FIFO
   * - decoder packet fields and access counters
     - ``u_packet_gate``
     - a packet load, the reload of a READ, an access issued, a trace line sent
   * - bus registers ``bus_write``, ``bus_address``, ``bus_wdata``
     - ``u_issue_gate``
     - an access issued
   * - trace ``line_buffer``
     - ``u_line_gate``
     - a line arriving from the trace buffer
   * - ``return_data`` and ``return_hit``
     - ``u_return_gate``
     - reset, the two cycles after an access on the bus
   * - ``local_rdata`` and ``local_hit``
     - ``u_local_gate``
     - reset, an access to the control and status registers, the cycle after

Each gate opens in every cycle in which its registers would change, so they hold the values that
free-running ones would. The return registers rely on the units' answer being zero outside the cycle
after an access. A FIFO word's gate opens while the write pointer stands at the word, a registered
enable, and the push still selects the data inside it. Gates opened by the push alone would save the
select cells as well, but the space they free in the south centre draws the sequencer away from its
counters at placement, which lengthens the walk's paths. The ingress copy of the group, which loads
in almost every cycle, and the walk's state, capture and condition registers, which keep the ECO 1
reserve, stay free-running. So do the counters' upper count and distance, which
change only on a carry, a borrow or a write: gated, they took the walk's paths into each counter's
wrap register down to 51 ps of setup at SS in the flow's routed report, under the ECO 1 reserve,
against 87 ps free-running.

The capture datapath is idle in most cycles, so its registers are gated by the valid of their stage. A
gated register holds its last value while its stage is idle, and every reader takes it only with that
valid. Reset opens the gates of registers that need a known value after reset.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Gate
     - Registers
     - Enable
   * - ``u_compressor.u_item_gate``
     - ``item_data``, ``item_length``, ``item_record``, ``last_record``
     - reset, or any slot captured
   * - ``u_packer.u_sum_gate``
     - ``sum_`` data registers (``sum_pair``, ``sum_first_item`` and the others without reset)
     - reset, or a group
   * - ``u_packer.u_decide_gate``
     - ``decide_`` data registers (``decide_tail``, ``decide_first_item`` and the others without reset)
     - reset, a group, a waiting overflow item or a line write
   * - ``u_packer.u_assemble_gate``
     - ``assemble_vector``, ``sync_pointer`` and the other ``assemble_`` registers without reset
     - reset, a placement or a line write
   * - ``u_packer.u_backlog_gate``
     - ``backlog``
     - reset, a placement or a line write
   * - ``u_packer.u_line_gate``
     - ``line_data``, ``line_number``
     - a line write
   * - ``u_trace_buffer.u_write_gate``
     - ``write_data``, ``write_address``, ``write_bank``
     - ``line_valid``

Full scan uses 24 chains of at most 800 flops. Chains stay inside one clock domain, so no lockup latches are
needed, and no chain ends on a synchronizer's first stage.

Late changes
------------

Two late functional changes are made to the frozen design as revisions of the block. Revision eco1 is the
base with ECO 1, and revision eco2 is eco1 with ECO 2. The base revision behaves as this document and
*Rila-TCU interface* describe it. What each revision changes at the ports and registers is specified in
*Rila-TCU interface*, Walk after a breakpoint and Counter hold.

In revision eco1 the first breakpoint of a group ends the walk of that group (ECO 1). The slots after it no
longer move the state, fire actions, count or get captured, and the state after the group is the one after
the breakpoint. ECO 1 touches the walk loop, so the base is built for it. The walk gives each slot's
breakpoint flag, the state and capture state after each slot and each counter's count flag of each slot,
and the counted slots of slots 1 and 2 and of slots 3 to 5 are the count flag of the part's first slot,
one-hot, moved up by those of the others. ECO 1 then masks the count flags and capture of the slots after
the first breakpoint and picks the state and capture state after the breakpoint's slot, some 90 cells at
one place. Every endpoint that ECO 1 touches keeps at least 95 ps (10% of the period) of setup slack in
the base.

In revision eco2 the reserved bit 7 of ``CTR_CONTROL`` becomes HOLD, which the host sets with a register
write (ECO 2). A counter with HOLD set stops at 0xFFFF_FFFF instead of wrapping and stays there until
``COUNT`` is written.

Each ECO is made as a script on the routed database of its start revision, ``flow/eco1.tcl`` on the base
and ``flow/eco2.tcl`` on eco1. The changes to the RTL, the reference model and the testbench are kept as
the patches ``eco/eco1.patch`` and ``eco/eco2.patch``, which make applies to copies under ``build/``. The
base keeps nets at the end of the walk for ECO 1 and in each counter for ECO 2, so that the changed logic
joins there.

Revision eco1_metal makes ECO 1 in metal alone: ``flow/eco1_metal.tcl`` and ``eco/eco1_metal.mk`` take the
base's spare cells (see `Spare cells`_) for the changed logic and route the nets that it touches again,
with every cell, the clock tree and the layers above M7 as the base has them. It missed setup on the base
of release 1.2 (run 016) and is no longer built (see *Implementation flow*, Metal-only revision eco1_metal).

Spare cells
-----------

From release 1.2 the base carries spare cells, so that a change made after the base layers are fixed
needs only new metal masks. They carry no function until an ECO takes them: every input is held by a
tie cell, every output is open, and the gates are dont-touch. They are made after global placement and
repair by ``flow/spares.tcl``, which finds the places it needs by query, and are fixed on free sites so
that no later stage moves them. Every spare's name begins with ``spare_``, and the project's counts of
cells, area, hold buffers and power give the logic without them and the spares apart.

.. list-table::
   :header-rows: 1

   * - Group
     - Where
     - Kinds (count in each cluster)
     - Cells
   * - Walk clusters, SLVT
     - Two clusters, at the mean place of the walk's state and capture taps and of its open and
       breakpoint flags
     - AOI22 10, AOI21 6, OAI21 6, INV 8, NAND2 5, OR2 5, AND2 4, OAI22 2, NOR2 2, BUF 2, HB1 2
     - 104
   * - Flag clusters, SLVT
     - One at each counter's flag join, the mean place of its five count flags' pins
     - AND2 7, INV 2, NAND2 1, BUF 1, HB1 1
     - 96
   * - General clusters, RVT
     - On a grid of 19 um by 21.6 um bins over the core, each bin's share in proportion to its free area;
       inside the sequencer and counter region a bin keeps half its share and gives the rest to the nearest
       bin outside the region's edge
     - INV 2, NAND2 2, NOR2 2, AND2 2, OR2, AOI21, OAI21, AOI22, OAI22, XOR2, XNOR2, BUF x2, BUF x4,
       HB1, HB2 (a cluster takes them in that order up to its share)
     - 708
   * - Scan flops, RVT
     - Four on each counter's gated clock (``u_config_gate``) and two on the free ``core_clk`` tree, each
       at the mean place of the counter's registers on that clock
     - SDFHx1, D tied, scan enable from the nearest scan flop, on the scan chain of its clock leaf
     - 48
   * - Ties
     - In each cluster, one TIELO for at most 16 inputs
     - TIELOx1
     - 171

The walk and flag clusters are sized for ECO 1 mapped onto these kinds (about 120 cells), with room for
as much again, and stay in SLVT, since ECO 1 joins the walk loop. The leakage stage passes them over, as
it does every dont-touch cell. Spare flops hang only on the counters' gated leaves and on ungated
``core_clk`` leaves, never on a comparator's, a trace bank's or ``dbg_clk``'s, and are not dont-touch,
since the clock tree builder stops on a dont-touch flop.

Timing budget of the walk loop
------------------------------

The loop's budget at SS is the period less the setup uncertainty, the launching flop's clock to Q, the
capturing flop's setup and the 95 ps that every ECO 1 endpoint keeps (see `Late changes`_). Clock to Q and
setup are those of SDFHx1 in the RVT SS library at 20 ps clock and data slew and 2.88 fF of load, 99 ps to
QN and 36 ps of setup, which leaves 694 ps of logic. The 5% late OCV derate scales every cell and net delay
of the path, clock to Q included, but not the period or the setup check, so the 694 ps stand for 661 ps of
library delay. The launching and capturing clock paths part below the common trunk; their derates, less
the pessimism that the common part gives back, come on top and are counted in the measurement, not the
budget.

Gate levels are counted in the RTL as written, with an n-way one-hot selection taken as two levels. The
path to a condition register has 18 levels, which leaves 39 ps a level; the path to a counter register has
14 and keeps 154 ps of its budget spare.

.. list-table:: Walk loop budget at SS (ps), as the RTL is written
   :header-rows: 1
   :widths: 40 10 10 40

   * - Stage
     - Levels
     - Budget
     - RTL
   * - first true arc of a slot, in every state (next state, count flags with source and enable)
     - 4
     - 154
     - ``resolve`` in the sequencer
   * - three selections by the state before a slot (slot 0; slots 1 and 2; slots 3 to 5)
     - 6
     - 231
     - ``select_step``, ``select_part``
   * - counted slots of each part, one-hot: the first slot's count flag moved up by the others'
     - 2
     - 77
     - ``middle_count``, ``late_count``
   * - counter: last selection among the next values (to a counter register)
     - 2
     - 77
     - ``update`` in the counter
   * - event after the walk, from the counter's need (to a condition register)
     - 2
     - 77
     - ``at_least``
   * - event term of the arc: the event chosen by the arc's counter
     - 3
     - 116
     -
   * - condition: comparator term and event term
     - 1
     - 39
     -
   * - to a condition register
     - 17
     - 694
     -

The routed layout of commit 207c31e (run 007) measures, at SS on the flow's extracted parasitics and on
sign-off's terms (the flow's reserve taken off):

.. list-table:: Walk loop measured after routing (ps)
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - To a condition register
     - To a counter register
   * - path
     - condition of slot 3, state 7, arc 1 to that of slot 2, state 2, arc 3
     - condition of slot 1, state 1, arc 0 to ``distance_large`` of counter 4
   * - cells on the path, the launching flop included
     - 28
     - 22
   * - clock to Q
     - 80.0 (SDFHx1, LVT)
     - 81.2 (SDFHx1, LVT)
   * - logic and wires
     - 678.4
     - 679.1
   * - launching clock, less the capturing clock and the pessimism given back
     - 29.1
     - 23.6
   * - setup of the capturing flop
     - 23.4
     - 16.7
   * - setup uncertainty
     - 28
     - 28
   * - slack
     - +113.1
     - +123.3

Of the 794 registers that ECO 1 reaches, the worst keeps +111.8 ps in the same layout (the condition
register ``arc_condition[19]``), and none keeps less than 95 ps; on the parasitics that the sign-off
command extracted, ``make eco1-reserve`` gives the figure of run 007. Synthesis (a path margin) and the
flow (95 ps more setup uncertainty at these registers' clock pins) aim at the reserve; both name the
registers in ``constraints/tcu_reserve.tcl``. Placed with ideal clocks, before the repairs after the tree
and after routing, the worst of them keeps +63.3 ps.
