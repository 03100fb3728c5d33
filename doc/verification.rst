Verification
============

The block is verified against *Rila-TCU interface* at two levels. A self-checking bench drives the whole of
``tcu`` through its ports and compares all it sees with a reference model written from the interface alone,
with no knowledge of the pipeline. Unit benches take the trigger path, the capture path, the trace buffer and
the link on their own, where a fault is easier to reach and to place. The top-level bench is the one that
sign-off runs.

Reference model
---------------

``model/tcu_model.sv`` (package ``tcu_model_pkg``) works group by group. For each group that the bench drives
it gives the breakpoint, the captured slots and the new state of the counters and of the trace, and it answers
the register reads that the host makes. It holds:

* the configuration of comparators, arcs and counters, ``CONTROL``, and the sticky bits of ``STATUS``,
* the sequencer state and the capture state, walked slot by slot as in *Rila-TCU interface*, Trigger
  sequencer,
* each counter's count, threshold, pending wrap and event,
* the packer, one group per cycle: the line write, then a waiting overflow item, then the group or a flush,
  within a backlog of 192 nibbles, with sync pointers, the full-record rule and a clear that is held until it
  can act, down to the contents of each line written and the lost and stored totals,
* the history since reset or clear: each group's edge and captured slots, where it stopped capture, whether
  it could have been flushed and whether it branched, and the captured records in order.

A trace checker in the same package decodes lines knowing only the trace format. It starts at line 0, at the
oldest sync line after a wrap, or at a sync line inside a window read during capture. It resolves each coded
record against the one before it and aligns the records with the captured sequence. It reports a wrong
record, a record that should have been stored full and was not (or was stored full without cause), a loss
that is not a run of whole groups or is not counted by an overflow item, a pad between two groups that
captured without a break, and a wrong sync pointer.

The model tests itself first (``self_test``). The encoder, the line placement and the decoder run against
each other on 600 random groups with drops and flushes, and the stream is decoded from line 0, from a later
sync line and in a window of 32 lines. Each of 20 single corrupted nibbles must then be reported. The
workload run calls the self-test before anything else.

The random source of the model is a small xorshift generator, so any simulator draws the same run from a
seed.

Top-level bench
---------------

``tb/tcu_tb.sv`` instantiates ``tcu`` at its default size and runs the case named by ``+test`` from the seed
given by ``+seed``. Cases joined by '+' in ``+test`` run one after another in one simulation, with no reset
between them, and the first name seeds the run. core_clk runs at 0.952 ns (``+period_ns`` changes it) and
dbg_clk at 2.857 ns, with a phase against core_clk that the seed sets. A run starts with both resets low for
the minimum core reset length and releases them in a random order, up to 20 ns apart. The bench then reads
``ID`` and builds the model for the comparator count that it reports. An ``ID`` that is not 0x5443_01NN
with NN from 8 to 28 ends the run.

Retirement driver and breakpoint monitor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At each falling edge of core_clk the driver puts the next group on ``ret_valid`` and ``ret_record`` and walks
it through the model. A directed script, when one is queued, comes first. Otherwise the case selects one of
these sources.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Source
     - Groups
   * - empty
     - No valid slot, random record bits.
   * - workload
     - Six valid records that code to 63 nibbles, 42 bits a record on average, in five patterns of lengths
       shuffled across the slots.
   * - random
     - Slots valid at a set rate. Each record is aimed at one of the configured comparators, follows the
       previous record closely, or is random, at set rates.
   * - mixed load
     - Six records each, either all long (13 or 17 nibbles) at a set rate, or all short (1 or 2 nibbles).
   * - stop burst
     - Long groups until the model's packer would drop the group that carries the stop marker, or until a
       loss count waits when the stop is in slot 1, then that group.
   * - short first
     - Six valid records that code to 63 nibbles. The first continues the record before it (micro-PC plus
       1, the same control word and data) and codes to its code nibble alone. The others code to 14, 14,
       14, 10 and 10 nibbles in a shuffled order.
   * - low micro-PC
     - Six valid random records with micro-PCs below 0x8000.

While core_rst_n is low the driver puts random valid bits and records on the pins, which the block must
ignore. The same process checks ``bp_req`` and ``bp_slot`` at each falling edge against the result of the
model for the group sampled four edges earlier, which is the value that edge n+5 samples. Neither may be
unknown, ``bp_slot`` must be 0 while ``bp_req`` is low, and ``bp_req`` must be 0 from the seventh core edge
of a core reset on. Groups sampled close to a core reset are not judged.

Host driver
~~~~~~~~~~~

At each falling edge of dbg_clk the host driver offers the next request word, with gaps at a rate that the
case sets, and raises ``link_out_ready`` at another set rate, or holds it low when the case asks. It keeps
its own word and valid until the word moves, and checks that the block does the same on ``link_out``.
Responses are matched to requests in order. Each header is compared with the header that the model gives
(opcode, word count, status and address), and READ data with the registers of the model wherever the case
keeps those registers still while the request executes. A WRITE enters the model when its last word is sent,
since requests execute in order.

A core reset marks the requests in flight as executable on either side of the reset. If it begins with
dbg_rst_n high and ``link_in_ready`` seen high since the last debug reset, the host expects one reset notice
with no data words. Status 5 must come with a response that ends in filler and status 4 with a complete one,
and the lost count must equal the requests whose header was sent before the core reset was released and
whose response has not arrived, the cut one included. If the core reset begins while the link recovers from
a debug reset, after its release and before ``link_in_ready`` is seen high, the host accepts one notice
before the next response, and that notice must have status 4 and a lost count of 0. A core reset that
begins during a debug reset owes no notice. A debug reset makes the host forget all requests in flight and
any notice that it expected. Any other notice is an error.

Monitors and watchdog
~~~~~~~~~~~~~~~~~~~~~

A process on dbg_clk checks that ``link_in_ready`` and ``link_out_valid`` are never unknown and that
``scan_out`` is 0. From the fourth debug edge of a debug reset on, both must be 0, and from the eighth debug
edge of a core reset alone, ``link_in_ready`` must be 0.

Two procedures check the trace. At rest (capture stopped, 24 empty groups), the bench reads ``STATUS`` to
``STORED_RECORDS`` against the model and requires flush waiting to be 0. It reads the trace from line 0, or
from the oldest sync line once the buffer has wrapped, decodes it against the captured records and compares
each line with the packer model. ``LOST_RECORDS`` must equal the sum of the overflow items and
``STORED_RECORDS`` the records decoded (checked before a wrap), and stored plus lost must equal captured.
A case that must not lose records also requires that the model lost none. During capture, the bench reads
recent lines from a sync line and requires at least 20 records that match a stretch of the captured
sequence.

A run that is still going after ``+watchdog_us`` of simulated time (800 by default) fails. A run ends with
``BENCH PASS``, or with its error count, ``BENCH FAIL`` and an ``$error``.

Bench runs
----------

Sign-off makes the twelve runs below, with the arguments that ``design.json`` gives. Two of them join two
cases each, so the runs hold fourteen cases. The monitors above run for the whole length of each run.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Arguments
     - What the case covers
   * - ``+test=workload +seed=1``
     - The model's self-test. Comparators and all eight counters are set up, capture is armed and 3,000
       workload groups follow. Lines from 0 are read during capture, and after 2,300 groups the buffer must
       have wrapped and recent lines are read again. Meanwhile the host writes disabled arcs and unused
       comparators and reads registers back. After the stop the whole trace is checked from the oldest sync
       line with no loss allowed, and the run prints the figures below. TRACE_READs across line 2047 and with
       address bits above 10 must return the same lines as plain reads.
   * - ``+test=sync_budget+armstop +seed=2``
     - In ``sync_budget`` capture is armed with the sequencer disabled, and 1,950 short-first groups
       follow, one on every core edge. Every group takes 252 bits, and every sync point stores its
       one-nibble record full. After the stop ``LOST_RECORDS`` must read 0, ``STATUS.LOSS`` 0 and
       ``STORED_RECORDS`` 11,700, and the whole trace (about 1,940 lines) is checked from line 0 with no
       loss and no overflow item allowed. In ``armstop`` state 0 then arms and moves to state 1, and state
       1 stops and moves back, so capture is off after every group. All records of 700 workload groups must
       be stored with no pad between groups, and its trace check decodes the lines of both cases from
       line 0.
   * - ``+test=overload +seed=3``
     - Eight bursts of long groups ending in a stop (arc on comparator 0 matching micro-PC 0xFACE) in slot 1
       or slot 5. At least one stop must fall inside a dropped group and one right after a drop. Then 500
       mixed-load groups must give at least two overflow items, a dropped group followed at once by six
       stored records, and a branch inside a dropped group. A clear at rest acts at once. A clear written
       during capture is held until capture stops. ``STATUS`` bits 4 and 5 clear on a write of 1. Last, a
       source steered by the model's packer fills the backlog to two full lines and 61 or 62 nibbles of a
       third, has the next group dropped, and then offers six full records whose last nibbles are not 0.
       Placed with the overflow item from the end of the partial line, they reach into the third line of
       the backlog. Twelve such placements must be reached within 2,000 groups, and the trace is checked
       line by line.
   * - ``+test=comparators +seed=4``
     - Every comparator, eight at a time, with random values and masks and records aimed at them, then
       comparators 0 to 3 in range mode, one with LOW above HIGH. An all-zero mask and a disabled comparator
       are included. Matches are seen through eight counters and through breakpoints on a two-state program
       (at least 50 breakpoints). Then every comparator, eight at a time, takes a full mask, the even ones a
       random value and the odd ones its complement. Groups with either value in all slots, then with the
       values alternating, also under random valid bits, are followed by two sweeps of 64 groups in which
       each slot's record is one bit away from a value, each bit of each slot once from either value. The
       eight counters count the matches and are read back against the model. Registers above the
       comparator count and the RANGE and range-mode bits of comparator 5 must read as unmapped or 0.
   * - ``+test=counters +seed=5``
     - Directed scripts with their expected breakpoints: an event one group later, fed by matches and by
       count actions, an event behind an empty group, a wrap that holds the event until a valid group is
       walked (two variants), a COUNT write that clears a pending wrap, a wrap in each counter in turn that
       must keep the event behind empty groups and then while the counter is disabled, with the count read
       back, an event at the threshold, and a disabled counter that keeps its count and event. A COUNT write
       during counting must win. Then each counter in turn is disabled, an arc breaks on its event, and its
       THRESHOLD and then its COUNT are rewritten with the values they hold while workload groups run. The
       pairs of COUNT and THRESHOLD are (FFFF_FFFE, FFFF_FFFF), (FFFF_FFFF, FFFF_FFFF), (0, 0), (0, 1) and a
       random pair with the count at or one below the threshold, and the breakpoints are checked group by
       group. In 80 rounds counter k counts a comparator that matches data bit k, so each counter takes its
       own slot pattern from the same group, which has one invalid slot in most rounds. In the first 64
       rounds each counter meets every pattern, starting as many increments short of the wrap or of the
       threshold as the pattern has set bits, or one more. In the last 16 every count starts at FFFF_FFFF. A
       group that may add matches and one that matches nothing, which releases a held wrap event, follow
       each pattern group, and the counters are read back after each round. Each counter in turn then takes
       the count action of an arc that fires on every valid slot while all eight counters count actions, and all 32
       counter registers are read back, so that a count action that reaches another counter shows. Four
       rounds of random counters
       and programs that use events follow, and the trace is checked. Random counters start small, near the
       wrap, just below a carry into an upper bit or anywhere, with thresholds of FFFF_FFFF, random or a
       little above the count.
   * - ``+test=sequencer +seed=6``
     - A breakpoint in each slot with the earlier slots valid and invalid, the lowest of two, and none on an
       invalid slot. A chain of states that arms, stops, does both, counts and breaks, with the captured
       slots of each group checked. RESTART, ARM, and ARM with STOP through ``STATUS``, and a disabled
       sequencer that fires no arc. Four programs then send arc a of every state q to state q + a, or
       q + a + 4 (modulo 8), on a comparator that matches records whose bits 2:0 are 4 + a. Count and
       breakpoint actions sit on some arcs of each program, and in two of them every arc arms and stops, so
       exactly the slots where an arc fires are captured. Each program takes 300 groups that fire arcs from
       every state at every slot, and the state, the counters and the trace are checked after it. Five
       rounds of random programs follow, each with a trace check.
   * - ``+test=config+rewrite +seed=7``
     - In ``config`` a random program with no STOP keeps capture on, while the host rewrites and reads
       back comparators 8 to 11, which nothing uses. Between rounds one comparator, arc or counter in use
       is rewritten at rest. Registers and the trace are checked at the end. ``rewrite`` then restarts the
       sequencer and clears every arc. Low micro-PC groups come on every core edge while arc 0 of state 0
       is written 24 times, and then ``CTR_CONTROL`` of counter 2 24 times, each time between two words of
       which neither can fire or count. No ``bp_req`` may come and the count must stay 0.
   * - ``+test=link +seed=8``
     - Reset values of all registers and unmapped blocks. After a short trace, 400 random requests (WRITE,
       READ, TRACE_READ with and without high address bits, and opcodes 0 and 4 to 15) with several in
       flight, under four settings of host gaps and ``link_out_ready`` rates. TRACE_READ data must equal the
       lines of the trace check. With ``link_out_ready`` held low, a 16-line TRACE_READ, seven one-word
       READs, a 16-word WRITE and seven more READs, 32 request words in all, must be taken within 300 debug
       cycles.
   * - ``+test=core_reset +seed=9``
     - A core reset at 54 offsets, one core cycle apart, after the header of a streaming 16-word WRITE, with
       a READ queued behind it and another after the reset, and ``STATUS.CORE_RESET`` read and cleared. A
       core reset while the host holds ``link_out_ready`` low in a READ response, which must end in filler
       with a notice of status 5. Three
       rounds from a random state with traffic, where line 1 of the trace must survive the reset and a new
       trace must follow without loss.
   * - ``+test=debug_reset +seed=10``
     - Capture runs throughout. A debug reset after each word of a 16-word WRITE (the WRITE is done whole or
       not at all, and the link reopens within 16 debug cycles), at each word of a READ response and of a
       TRACE_READ response, and at 30 core-cycle offsets after a READ header. Then 13 debug resets shorter
       than the minimum, from one to four debug cycles, each after a READ header. ``link_in_ready`` must be
       0 once the four settling edges have passed, even where the pin has risen, the link must open within
       16 debug cycles of the release, and no notice may follow. Registers and a loss-free trace are checked
       at the end.
   * - ``+test=both_resets +seed=11``
     - Both resets in four orders of assertion and release at 32 offsets after a READ header. Twenty core
       resets that begin 0 to 19 debug cycles after a debug reset ends, with a READ cut by the debug reset.
       At least six must begin while the link recovers, and those that begin after it opens owe a notice.
       Three rounds from a random state with traffic, each followed by a loss-free trace. Apart from the
       notices owed and the notice of status 4 that a core reset during the recovery may give, no reset
       notice may appear. Last, nine resets with ``test_mode`` high, a debug reset, a core reset and both
       in turn, each in the middle of a READ and followed by a READ offered at once. The link must open
       within 16 debug cycles of a debug reset, and the notice of a core reset must come before the
       response to that READ.
   * - ``+test=random +seed=12``
     - Fourteen rounds of random comparators, counters and programs under random loads and link
       back-pressure, each ended at random by a core reset, a debug reset, both or none, then registers and
       the trace are checked. About one round in three ends with a clear.

For a debug reset shorter than the settling edges, the host goes on until those edges have passed and
forgets its requests then, as for a whole one. It drops ``link_out_ready`` at a falling edge before such a
pulse, since in Verilator a change that the bench's procedures make between clock edges can miss the
link's combinational handshake, so that a word would move without the host seeing it.

Joined cases
~~~~~~~~~~~~

``sync_budget`` and ``rewrite`` share runs with ``armstop`` and ``config``, so that sign-off keeps to its
twelve runs. The runs of revisions eco1 and eco2 join their own cases in the same way
(``+test=sequencer+breakpoint_walk``, ``+test=counters+counter_hold``). A case that checks the whole trace
from line 0 must come first in a join, because a case after it sees the lines and the totals of the case
before. ``sync_budget`` therefore comes before ``armstop``. ``rewrite`` first restarts the sequencer and
clears every arc, so it does not depend on the case before it.

This is a weakness of the bench. The joined cases do not reset between them, and the bench does not support
a reset there, since a second case that checks the trace fails its check against the model after one. Each
case after the first thus runs from the state that the case before it leaves, not from reset.

Loss-free bound and whole-register writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sync_budget`` drives the load at which *Rila-TCU interface*, Acceptance, loss and flush, still promises
that no record is lost, and makes each sync point as costly as it can be. Every group's first record codes
to one nibble, so the first group accepted after a sync line started stores 16 nibbles more, and the line's
pointer takes two. Those 18 nibbles must come out of the spare nibble that each line has at 63 nibbles a
group. The case arms capture with ``CONTROL`` = 0x4, sends 1,950 such groups, stops capture and reads
``LOST_RECORDS`` before the trace. It requires no lost record, ``STATUS.LOSS`` clear, all 11,700 records
stored and decoded in order from line 0, and no overflow item. The trace does not wrap, so every sync
pointer and every full record is checked. With a sync line every 16 lines the spare nibbles between two
sync points are 16, and the same groups lose 18 records in three dropped groups.

``rewrite`` checks the rule of *Rila-TCU interface*, Registers, that each group acts on the whole of a
register as written before it or after it. Comparator 0 matches micro-PC 0xFFFF only, which no group
carries, counter 0 stands at ``COUNT`` 0 and ``THRESHOLD`` 0 (event 1), and counter 1 at 0 and 1 (event
0). Arc 0 of state 0 is written 24 times, alternately 0x0002_0083 (comparator 0 and the event of counter
0) and 0x0002_0181 (the event of counter 1 alone), both with BREAKPOINT. Neither word can fire, but a group
that took the comparator term of the second word and the event term of the first would. Each write is
issued 5 to 15 core cycles after the response to the one before, all eleven spacings in turn, and since
every core cycle carries a valid group, every write meets groups in the stages that read the arc. The case
counts the ``bp_req`` pulses, which must be none, and the breakpoint monitor judges every group against
the model. Then comparator 1 matches every valid slot, counter 2 counts nothing at ``CTR_CONTROL`` 0x04
(disabled, comparator 1), and its ``CTR_CONTROL`` is written 24 times in the same way, alternately 0x25
(enabled, comparator 9, at or above ``NUM_COMPARATORS``) and 0x04. Neither word counts, so ``COUNT`` must
read 0, where a group with the enable of one word and the comparator of the other would add six.

A run outside sign-off
~~~~~~~~~~~~~~~~~~~~~~

``+test=lost_saturation`` takes ``LOST_RECORDS`` past its top, which some 7 x 10\ :sup:`8` cycles of loss
at six records a cycle would take to reach. The run therefore asks for the count to be preloaded, and
``tests/unit/tb_lost_preload.sv``, a top that instantiates the bench, deposits 0xFFFF_FFF2 on the packer's
register: a force released in the same step, which the register keeps and counts on from. The model takes
the same count. Four bursts of mixed load then lose records, and after each the bench reads ``STATUS`` to
``STORED_RECORDS`` at rest against the model. With seed 13 ``LOST_RECORDS`` stands at 0xFFFF_FFF8 after
the first burst and at 0xFFFF_FFFF after the others, and it must read 0xFFFF_FFFF after the last. A clear
must set it to 0 again, and a new trace must follow without loss. Under any other top the run fails on the
missing preload.

The run is not among the twelve of ``design.json``, which sign-off allows no more than. Sign-off's bench may
not reach into ``dut`` either, and the design that its mutants check simulates is a flattened netlist in
which the register has no name. ``make lost-preload`` runs it in the simulator of ``tools/check.mk`` and in
Verilator.

Figures of the workload run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The workload run prints two figures. The last run, the sign-off bench check on commit 33f837c, passed all
twelve runs and gave these values.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Figure
     - Meaning
     - Value
   * - ``FIGURE trace_bits_per_cycle``
     - Bits of the record items decoded in whole groups, from the first whole group after the oldest sync
       line to the last group, over the core cycles that those groups took. The window must be fully
       captured and have no gaps.
     - 253.65
   * - ``FIGURE trace_lost_records``
     - ``LOST_RECORDS`` at the end of the run.
     - 0

The first figure lies above the 252 bits of a workload group because each sync point stores one record full.

Unit benches
------------

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Bench
     - Units
     - What it checks
   * - ``tests/unit/tb_trigger.sv``
     - ``tcu_ingress``, 24 ``tcu_comparator``, ``tcu_sequencer``, 8 ``tcu_counter``, wired as in ``tcu``
     - A model in the bench follows the pipeline edges. Register reads and ``bus_hit`` are checked, and in
       each cycle the captured slots, ``capture_on``, ``bp_req``, ``bp_slot``, the state, each counter's
       count and event and the captured records. Directed cases cover all register addresses, event timing
       by match, by action and behind an empty group, the wrap event in its corner cases, range mode, the
       comparator's two clock gates, and an arc and a counter's ``CTR_CONTROL`` rewritten while every slot
       is valid. Then 6,000 random groups with commands, counter writes and a new random configuration
       every 500 groups.
   * - ``tests/unit/tb_capture.sv`` with ``tests/unit/capture_tests.py``
     - ``tcu_compressor``, ``tcu_packer`` with the clock gate model
     - See below.
   * - ``tests/unit/tb_trace_buffer.sv``
     - ``tcu_trace_buffer`` with the macro and clock gate models, on the base and on the derivative
       ``wide`` (define ``TCU_WIDE``, with the model of the 256x256 macro)
     - ``random``: 5,000 line writes through two wraps and reads near the write pointer, held until taken.
       ``rotation``: a line write every cycle, and in each of four rounds a read of every bank at every
       phase of the bank rotation (the bank that the cycle's write goes to), for each of three kinds of
       line: the bank's newest line, its next line (which still holds the last wrap's data) and a random
       one. A read of the bank being written must be refused, and it is held into the next cycle, where it
       reads the line written the cycle before. Both tests check the accept rule and the read data three
       cycles after a read is taken, against the contents at the macro access. ``random`` also requires
       that no read waits more than one cycle, and the whole run checks one bank clock edge for each
       access. ``+test=random`` or ``+test=rotation`` runs one test.
   * - ``tests/unit/tb_link.sv``
     - ``tcu_link``, ``tcu_config``, ``tcu_reset``, ``tcu_async_fifo``, and a stand-in register unit
     - A host model with random traffic and back-pressure, core resets at each quarter of a debug cycle
       across a streaming WRITE and shorter than the minimum, cut responses, second core resets during
       completion, debug resets at each word and shorter than the minimum (28 pulses of 1 to 7.75 debug
       cycles, each of which must act as a whole debug reset with no notice), and both resets.
       A second file list replaces ``tcu_sync`` with a model that takes a bit which has just changed one
       edge late at random.
   * - ``tests/unit/tb_top.sv``
     - ``tcu``
     - Register writes and reads over the link, address and opcode errors, a TRACE_READ, and random
       retirement traffic. After the reset trees have acted, ``bp_req``, ``bp_slot``, ``link_in_ready`` and
       ``link_out_valid`` must never be unknown and ``scan_out`` must be 0.
   * - ``tests/unit/tb_lost_preload.sv``
     - ``tcu`` in ``tb/tcu_tb.sv``
     - The top-level bench's ``lost_saturation`` run, with the deposit that it asks for (see
       `A run outside sign-off`_).

The two rewrite cases of ``tb_trigger`` send a group of six valid slots on every edge. The first writes arc
0 of state 0 24 times, 5 to 15 cycles apart, alternately with comparator 0 (which matches micro-PC 0xFFFF
only) and the event of counter 0 (which is 1), and with the event of counter 1 (which is 0), both with
BREAKPOINT. The second writes counter 2's ``CTR_CONTROL`` 24 times in the same way, alternately enabled on
an index at or above ``NUM_COMPARATORS`` and disabled on comparator 1, which matches every valid slot.
Neither word of either case fires or counts, and the bench's model gives no breakpoint and no count for
any timing of the writes. Besides the checks of every cycle, each case prints ``PASS arc rewrite`` or
``FAIL arc rewrite`` with the number of breakpoints, and ``PASS counter rewrite`` or ``FAIL counter
rewrite`` with the count, and a failure counts as a mismatch.

The make targets are in ``tests/unit/link.mk`` and ``tests/check.mk``, both included from the top-level
Makefile. The simulator command is set in ``tools/check.mk``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Run
   * - ``make top-lint``
     - Verilator lint of the whole top, with the waivers and their reasons in ``tests/unit/lint.vlt``.
   * - ``make link-unit``
     - ``tb_link`` on seeds 1 to 3 with each of ``tests/unit/link.f`` and ``tests/unit/link_late.f``. Each
       run must end on ``BENCH PASS``.
   * - ``make link-timeline``
     - One core reset and one debug reset of minimum length on an idle link, printing when each step of the
       sequence happens.
   * - ``make top-smoke``
     - ``tb_top`` built with Verilator.
   * - ``make xcheck``
     - ``tb_top`` in the four-state simulator, which is the check that no control output is unknown.
   * - ``make xcheck-selftest``
     - The same run on a copy of ``tcu_link`` from which exactly one line, the reset of ``link_out_valid``, is
       removed. It passes only if the run fails on an unknown link output.
   * - ``make trigger-unit``
     - ``tb_trigger`` from ``tests/unit/tb_trigger.f``, seed 1. It must print ``1 passed, 0 failed``, and its
       ``FIGURE`` lines (checks, breakpoints, captured slots, event rises, wraps, chained groups) are shown.
   * - ``make capture-unit``
     - ``tests/unit/capture_tests.py`` with the simulator of ``tools/check.mk``, in ``build/unit/capture``
       (``UNIT_WORK`` moves ``build/unit``).
   * - ``make trace-buffer-selftest``
     - The ``rotation`` test of ``tb_trace_buffer`` on the derivative, first on ``tcu_trace_buffer``, where
       it must pass, then on three faulty copies of its ``TCU_WIDE`` branch that
       ``tests/unit/trace_buffer_faults.py`` writes: an accept rule that ignores the bank, a second write
       stage with none on the read request, and a read merge with one more stage after channels 0 and 1.
       It passes only if the test fails on each copy with the error that the fault makes (a read taken with
       the write to its bank, or wrong read data).
   * - ``make counter-hit-proof``
     - The proof that survivor 15 of the sign-off draw changes no output, with its self-test (see
       `Mutants and coverage`_).
   * - ``make link-survivor-selftest``
     - ``tb_link`` with ``+test=debug`` on a copy of ``tcu_link`` with survivor 102, which sed makes and
       which must differ in exactly one line. It passes only if the run fails on an unexpected notice.
   * - ``make capture-survivor-selftest``
     - The capture test ``lost_saturation`` on a copy of ``tcu_packer`` with survivor 103, made the same
       way. It passes only if the test fails.
   * - ``make lost-preload``
     - ``tb_lost_preload`` with ``+test=lost_saturation +seed=13`` in the simulator and in Verilator. Both
       must end on ``BENCH PASS``.
   * - ``make lost-preload-selftest``
     - The same run in the simulator on the copy of ``tcu_packer`` with survivor 103. It passes only if
       the run fails on the value of ``LOST_RECORDS``.
   * - ``make survivor-checks``
     - The five targets above.
   * - ``make unit``
     - All of the above except ``link-timeline`` and ``top-smoke``.

Capture tests
~~~~~~~~~~~~~

``tests/unit/capture_tests.py`` writes a stimulus file for each test, runs ``tb_capture`` and checks the row
that the bench dumps for each cycle in two independent ways. A cycle-level model of the packer must give the
same line writes, line numbers and data, and the same lost and stored counts, loss flag, flush waiting, next
line and wrapped flag. A decoder that knows only the trace format must find the captured records in the lines
in order, with whole groups missing only where overflow items count them, correct sync pointers and at most
five records after a sync pointer before a full one. It then runs the trace buffer bench, which checks itself,
on the base and on the derivative ``wide``. Verilator is used unless ``--command`` gives another simulator,
``--seed`` sets the seed (1 by default), ``--trace-buffer-test`` picks one test of the trace buffer bench and
``--use FILE=PATH`` runs a changed copy of a source to see the checks fail. A Verilator build is redone
whenever its command or a source changes.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Test
     - Stimulus
     - Goal
   * - ``sustained``
     - 6,000 groups of six records coding to 63 nibbles
     - no loss
   * - ``long_group``
     - as ``sustained``, with a group of six full records every 40 groups, made up by three short groups
     - no loss
   * - ``sustained_random``
     - 6,000 groups of six records, each length drawn from 9, 9, 9, 10, 13 and 13 nibbles (mean 10.5)
     - no loss
   * - ``short_first``
     - 6,000 groups of six records coding to 63 nibbles, the first of one nibble and the others 14, 14,
       14, 10 and 10 nibbles in a random order
     - no loss
   * - ``arm_stop``
     - 3,000 groups that capture all six slots and leave capture off
     - no loss, one padded line
   * - ``overload``
     - 1,500 groups of six full records
     - records lost
   * - ``flush``
     - short bursts with gaps of 0 to 6 cycles
     -
   * - ``random``
     - random captures and capture state, heavy bursts, clears and loss clears
     - records lost
   * - ``clear``
     - capture, stop, wait and clear, 30 rounds
     - each clear after a wait of 12 cycles taken
   * - ``lost_saturation``
     - 400 groups of full records, six in most groups and one to five in the others, with the lost-record
       count preloaded to 0xFFFF_FFE9 by a deposit of the simulator (``+preload_row``, ``+preload_lost``
       of ``tb_capture``), which the packer model takes as well
     - records lost, ``LOST_RECORDS`` 0xFFFF_FFFF at the end
   * - ``trace_buffer``
     - ``tb_trace_buffer``
     - its own checks
   * - ``trace_buffer_wide``
     - ``tb_trace_buffer`` on the derivative ``wide``
     - its own checks, and banks of one macro

``short_first`` is the unit form of ``sync_budget``. Every sync point there costs 18 nibbles, the most that
one can cost, while every group takes 252 bits, so the test loses records unless the spare nibbles between
two sync lines make up a whole sync point. The packer model and the decoder take the sync interval of
*Rila-TCU interface*, Sync lines, from the runner's constant ``SYNC``. All tests must also end with flush
waiting at 0. A failing test prints the errors of its goals first, ahead of those of the line and decoder
checks. The runner prints a line for each test and closes with ``N passed, M failed``, and it fails if any
test failed.

Known miss
~~~~~~~~~~

``sustained_random`` loses 6 of its 36,000 records. Its mean is 42 bits a record, but the lengths vary
record by record, so some groups take more than 252 bits. The loss-free bound of *Rila-TCU interface*,
Acceptance, loss and flush, holds per group of 252 bits, and a backlog of any finite size loses records now
and then when group sizes vary around a mean this close to a line's capacity. At these lengths the packer's
cycle-level model loses 0.008% of the records with the design's backlog of three lines and a sync line every
32 lines (run 020). The test stays in with its goal of no loss. The runner keeps it in ``LISTED_MISSES``
with that reason. A listed test that fails prints ``LISTED MISS`` with its summary, reason and first errors,
is counted apart from the passes and failures, and does not fail the run. A listed test that passes is
reported as a failure, so the list cannot outlive the miss.

Mutants and coverage
--------------------

Mutation testing and code coverage are run by the mutants and coverage checks of the sign-off command, on
the RTL with the twelve runs of the top-level bench. ``make function-check`` runs them together with the
bench check.

The coverage check passed all three of its items in the sign-off run on commit 3cbe162. The twelve runs
reach at least 90% of the RTL's lines and of its branches. One point, in code that constants switch off, is
not counted.

The sign-off run of the base at commit 9c642bc caught 28 of the 30 mutants drawn over all modules, where 26
are required, and 18 of the 20 drawn in control logic, where 14 are required. The draw also held three
mutants proved equivalent over all modules, and two proved equivalent and one set aside in control logic,
which do not count. The draw follows the text of the RTL's expressions and changes when they change, so these
figures belong to that commit. The four survivors of that run are listed below by their number in the draw.
Survivor 20 showed a gap in the counters run, which the case of a wrap in each counter now closes. The
mutants check run again on the same RTL with that case caught it, and gave 29 of 30 over all modules and 18
of 20 in control logic with the same mutants proved equivalent and set aside. No test within
*Rila-TCU interface* catches the other three, for the reasons given.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Draw
     - Mutant
     - Why it survives
   * - 15, all modules
     - The reset value of ``bus_hit`` in counter 6 is inverted.
     - The wrong value lasts one cycle after reset. ``tcu_config`` reads ``bus_hit`` only together with its
       own return-valid flag, which the same reset clears, so no port sees it.
   * - 20, all modules
     - In counter 2, ``counter_write`` is stuck at 1 where it selects the next ``wrap_pending``, so a wrap
       in a walk leaves no pending wrap behind.
     - It survived the run on commit 9c642bc, because the only case that let a wrapped counter rest before
       its event was observed used counter 3. The counters run now wraps each counter in turn and keeps the
       event through empty groups and while the counter is disabled, and the mutants check run again caught
       the mutant in ``+test=counters +seed=5``.
   * - 103, control logic
     - In ``tcu_link``, ``close_request_sync`` is stuck at 1 where state ``LINK_CLEAR`` tests it.
     - It shows only for a debug reset shorter than the round trip of about 4 debug and 4 core cycles,
       and the minimum debug reset of *Rila-TCU interface*, Resets, is 8 debug and 24 core cycles.
   * - 104, control logic
     - In ``tcu_packer``, the carry out of the low three bits of ``LOST_RECORDS`` is inverted in the
       saturation test.
     - It shows only when ``LOST_RECORDS`` nears its top value, after about 4.3 billion lost records,
       which no run reaches.

The bench was locked for release 1.1, whose clock gates change the RTL's text and so the draw. The
whole sign-off runs of release 1.1 (run 013) caught 29 of 30 mutants over all modules and 18 of 20 in
control logic, and the three survivors are the mutants above, at the lines where the RTL now has them:
``rtl/tcu_counter.sv`` line 111 (drawn as 15), ``rtl/tcu_link.sv`` line 202 (102, control) and
``rtl/tcu_packer.sv`` line 303 (103, control).

Run 014 opened the bench again and answers each of the three, with the RTL and the draw unchanged.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Draw
     - Answer
     - On the survivor
     - On the design
   * - 15
     - Proved to change no output (`Proof of survivor 15`_), ``make counter-hit-proof``
     - no output differs, proved by k-induction
     - the same harness fails on a copy whose read data resets to all ones
   * - 102
     - Debug resets of one to four debug cycles in ``+test=debug_reset``, and of 1 to 7.75 in ``tb_link``
     - both fail on a reset notice that no core reset owes
     - both pass
   * - 103
     - ``LOST_RECORDS`` preloaded near its top: the capture test and the top-level run ``lost_saturation``
     - both fail on ``LOST_RECORDS`` (0x0000_0001 against 0xFFFF_FFFF in the capture test)
     - both pass

The sign-off command's function checks on the new bench (run 014) caught 29 of 30 mutants over all
modules and 19 of 20 in control logic, where the bench of release 1.1 caught 29 and 18. Survivor 102 is
caught in ``+test=debug_reset +seed=10``. Survivors 15 and 103 stay on the list that the sign-off command
prints: the first changes no output, and the second needs a preload that the sign-off command's runs
cannot make. They stand as an equivalent mutant and as a mutant caught outside the draw.

Proof of survivor 15
~~~~~~~~~~~~~~~~~~~~

``tests/mutants/prove_counter_hit`` writes a copy of ``rtl/tcu_counter.sv`` whose ``bus_hit`` resets to 1,
and runs ``tests/mutants/counter_hit.sby`` with SBY (smtbmc and z3). The harness puts counter 6 and
``tcu_config`` side by side twice, once with the design's counter and once with the copy, and every output
of the decoder and of the counter must agree in every cycle from a start of zeros. The other units' answers,
the link, the packer and the sequencer are free inputs that change at the rising clock edge, as the
registers that drive them do, and ``scan_en`` may change at any step. Both units take one reset, as the two
regions of the core reset tree give it in the same cycle. The rest of ``tcu`` sees the mutant only through
these outputs, so the mutant changes no port. The proof is by k-induction at depth 12, with assertions that
every other register of the two copies is equal and that ``return_hit`` is equal while ``return_valid`` is
set (about 20 s). The clock gates are the bench's model of the kit's gate,
``tb/cells/ICGx1_ASAP7_75t_R.sv``, so the proof holds as far as that model does. The self-test runs the same
harness without those assertions on a copy whose ``bus_rdata`` resets to all ones, and the output assertion
must fail.
