Core design
===========

The core runs on core_clk at 75 MHz and takes one message every slot of six cycles. Slots are numbered n and the cycles of a slot k = 0 to 5, so cycle c = 6n + k. A free-running slot counter in the merge gives ``slot_phase`` (k) and ``slot_start`` (k = 0) to every core unit. Every stage finishes its work on a message within one slot, so a message moves one stage forward per slot and the pipeline never stalls. The merge is held only by a band move.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Slot
     - Stage
     - Work
   * - n
     - merge (``merge``)
     - releases at most one message, presented from k = 0 for the whole slot. The band table is looked up for it
   * - n + 1
     - session (``session_unit``)
     - reads the session state and window entry, classes the message, writes both back, and builds the book request
   * - n + 2
     - book (``book_engine``, one per side) and histogram
     - reads the level (k = 0, 1), forwards from the in-flight table, computes the new value (k = 5). The histogram bin of a first acknowledgement is read and written
   * - n + 3
     - record (``record_stage``)
     - builds the record from the session result and the level read, converts the stamp to disciplined time
   * - n + 4
     - record FIFO
     - the record is written into the record FIFO, or counted

A slot in which the merge releases no message is a spare slot. It moves down the pipeline like a message, and each stage uses it for register access to its memories and, at the record stage, for an event record.

Slot budget
~~~~~~~~~~~

With all eight taps at line rate and minimum frames, each tap carries 1 Gb/s / (84 bytes × 8) = 1.488 M messages a second, 11.905 M in all. The core offers 75 MHz / 6 = 12.5 M slots a second, so 4.8% of the slots are spare at full load and the backlog after a stall drains at 0.595 M messages a second.

.. list-table:: Cycle use per slot
   :header-rows: 1

   * - Stage
     - k = 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - merge
     - output registered, R sampled
     - heads and watermarks
     - tournament, level 1
     - level 2
     - level 3
     - late check and release
   * - session
     - address out
     - BRAM read
     - bank mux
     - class
     - entry and state written
     - book request registered
   * - book
     - read word 0
     - read word 1
     - write word 0 of the previous update
     - write word 1 of the previous update, table compare
     - idle, word 0 returns
     - idle, word 1 returns, new value computed
   * - histogram
     - bin address out
     - BRAM read
     - increment
     - write
     - 
     -

Merge
-----

Each tap delivers complete messages through an asynchronous FIFO whose write pointer is published only at a message boundary. Each FIFO word is one message (``MSG_W`` = 156 bits, see ``rtl/hoga_defs.vh``). The merge extends each head stamp from 24 to 48 bits against its own copy of R, which arrives in Gray code from the stamp clock. A head stamp s24 extends to R − ((R[23:0] − s24) mod 2^24), which is exact while a message is younger than 2^24 ticks (134 ms). The tournament itself compares the 24-bit stamps modulo 2^24 and checks each against R − L the same way, which gives the order of the extended stamps while any two heads are less than 2^23 ticks (67 ms) apart. The tap FIFOs bound a head's age to 328 µs. Only the winner's stamp is extended, with the copy of R that its head was seen with, so the compare chains are 24 bits long. The merge releases the winner's message from a register copy of every head, taken every cycle, because a head is stable from k = 1 until its pop at the end of k = 5.

The watermark of a tap is its head stamp when its FIFO holds a message, R − L when the FIFO is empty and the tap is up, and no constraint when the tap is down. The message with the smallest extended stamp, ties to the lower tap, is released once its stamp is at or below every tap's watermark. A message from a down tap still takes part in the selection, so its FIFO drains. A released message whose stamp is below the largest stamp released so far is flagged late and counted.

L bounds the time from a start delimiter to its message being visible at the merge:

.. list-table:: Watermark bound L
   :header-rows: 1

   * - Part
     - Time
   * - longest accepted frame after the start delimiter, 128 bytes plus a byte of margin
     - 1,032 ns
   * - receiver pipeline from the last byte to the FIFO write, 8 receive cycles
     - 64 ns
   * - write pointer through three core flops and the FIFO read, 5 core cycles
     - 67 ns
   * - R in the receive domain lags the stamp domain by up to 3 receive cycles, and the core's copy of R by up to 4 core cycles, counted against the watermark
     - 77 ns
   * - merge decision, one slot
     - 80 ns
   * - total
     - 1,320 ns

L is set to 168 ticks (1,344 ns). A tap that stops cannot hold the merge for longer than L, and a message that arrives within L of its stamp is never late.

Liveness
~~~~~~~~

A tap is down when its clock activity count (rx_clk divided by 8, 3-bit Gray) has not moved for 75 core cycles (1 µs), when the in-band status reports link down or a speed other than 1000 Mb/s, when its receive domain is in reset, or when ``CONTROL`` disables it. When a tap is declared down, its receiver is disabled at once and its receive domain is reset for one slot, so that an enable still in its synchronizer cannot reach a receiver whose tap has left the watermark. The receive domain is then held in reset for as long as the clock is stopped.

A down tap leaves the watermark 12 core cycles (160 ns) after it is declared down, well within 2 µs of the loss. A frame that ended just before the declaration may still be written, because the FIFO holds its write port only from the third receive cycle of the reset. The receive reset asserts one core cycle after the declaration, the write lands at most two receive cycles later and the pointer takes 5 core cycles to the FIFO output, so the message reaches the merge about 8 core cycles after the declaration. While the tap stays in the watermark it holds back every later stamp, so that message is released in stamp order. A link that goes down right after a frame is the usual case, because the in-band status that reports it follows the frame.

A stopped clock cannot finish a write, so the core's stop flag also freezes the pointer that the FIFO publishes to the core. The flag acts asynchronously, because the first edge of a returning clock could otherwise complete a write that was pending when the clock stopped. It reaches only that Gray pointer, whose next value differs in one bit, so a clock that returns at the instant the stop is declared either publishes the whole message or does not. The FIFO sees the flag through two flops, then refuses writes and takes back a word that it wrote but did not publish. The freeze ends on the second receive clock edge after the flag falls. A frame that had ended but whose message was not yet written when the clock stopped is therefore dropped when the clock returns and counted as ``stop_drops`` (see :doc:`interface` for the cycles). No message is published after its tap has left the watermark. See Asynchronous assertions in :doc:`clocks` for the flops each assertion reaches.

A tap comes back in two steps. Once its clock has run and its link has been up for the hold time H = 1,536 core cycles (20.5 µs), the core puts it back into the watermark as an empty tap at the start of a slot. At the start of the next slot it enables the receiver, which starts writing at the next start delimiter.

A receiver accepts a frame only if the frame ends within 137 ticks of its start delimiter. A 128-byte frame ends 129 ticks after it, so only a frame whose receive clock paused inside it is dropped, and it is counted as ``oversize``. Without this limit such a frame could reach the merge later than L after its stamp while its tap never went down.

L is a strict bound: a message is visible at the merge while R − stamp < L. A readmitted tap cannot produce a late message, because its first frame starts after its enable and every message released meanwhile is at least L old.

A core reset leaves the admission state of every tap as it is, and the receivers keep writing into their FIFOs while the core is held. The merge keeps each head in its FIFO until it releases it, so a core reset loses no queued message. A tap that is leaving the watermark when a core reset starts stays in it until the reset ends and then leaves. The admission state sees the core reset through two flops, so it can still declare a tap down on the reset's first two edges. The one-slot reset pulse starts on the same view of the reset, and it and the receive reset request are cleared only by the device reset, so every declaration gets its receive reset. The stop watch is cleared by the core reset, so a receive clock that stops during a core reset is seen as stopped 1 µs after the reset ends, and the tap is declared down then.

Tap FIFO depth
~~~~~~~~~~~~~~

A band move holds the merge for about 1,045 core cycles (13.9 µs), in which a tap at line rate queues 21 messages. The watermark holds up to L / 672 ns = 2 more, and a move starts only when the merge has no message ready, so the backlog of one move is cleared before the next. At 512 words a FIFO holds 24 times the worst backlog. The worst wait in the FIFOs, when all eight are full, is 8 × 512 × 6 / 75 MHz = 328 µs, which sets the 524 µs history of the time conversion.

Session unit
------------

The unit audits 560 sessions. A message whose 16-bit session number is 560 or more is classed ``NO_SESSION`` and leaves every window and session state untouched, and the audited sessions take a 10-bit index. ``SESSIONS`` sets the count, and an image built with 512 sessions is sized by the same rules.

The window has 32 entries per session, each of 72 bits, at address {session, sequence[4:0]}. It is built from banks of 512 entries (16 sessions), each in two 512 × 36 block RAMs, so 560 sessions take 35 banks and 70 block RAMs. A bank's read port is held at zero unless its session is read, and its output is registered, so the banks are merged by OR in two registered levels: groups of eight banks (four groups of eight and one of three), then the five groups. The per-session state (next expected sequence and a started flag, 33 bits) needs 560 words, so it takes two 512 × 36 block RAMs. The in-book flags are kept apart, so that a clear can sweep them through the second port while traffic runs. A side has 560 × 32 = 17,920 of them, which take two 16K × 1 block RAMs.

.. list-table:: Session unit block RAMs
   :header-rows: 1

   * - Memory
     - 560 sessions
     - 512 sessions
   * - Window banks of 16 sessions
     - 35 banks, 70 block RAMs
     - 32 banks, 64 block RAMs
   * - Session state, 33 bits a session
     - 2
     - 1
   * - In-book flags, 32 a session for each side
     - 4
     - 2
   * - Total
     - 76
     - 67

.. list-table:: Window entry
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - order stamp, low 32 bits of R
   * - 58:32
     - sequence bits 31:5
   * - 60:59
     - gateway
   * - 61
     - valid
   * - 62
     - first acknowledgement seen
   * - 63
     - ``ACCEPT`` seen
   * - 64
     - ``REJECT`` seen
   * - 65
     - ``CANCEL`` seen
   * - 71:66
     - zero

An entry is read and written within one slot, so a message always sees the previous message's update. The in-book flags are not written while their side clears, and the sweep runs only during the clear, so the two never write one address in the same cycle. The sweep clears one flag a cycle, 17,920 cycles (239 µs) a side at 560 sessions, well within the 7 ms of the SRAM clear.

The block RAMs keep their contents through any reset other than reconfiguration, so after the device reset the unit clears them itself. It writes a zero entry to one address of every bank and a zero state to one session each cycle, through the registers of the write ports, for 560 cycles plus one for the last write (7.48 µs). At 512 sessions the sweep takes 513 cycles. The histograms clear their 512 bins in the same way, from the end of the core reset. The merge releases no message until both have finished, so the core takes no message while they clear, and no acknowledgement after the device reset can match an order from before it. A core reset alone keeps the windows, the session state and the histograms, so an acknowledgement after a core reset still matches its order.

Book engine
-----------

Each side's engine owns one SRAM. A level is two 18-bit words at address {symbol, tick, word}. Word 0 holds quantity bits 17:0. Word 1 holds quantity bits 31:18 in bits 13:0, ``clamped`` in bit 14, ``incomplete`` in bit 15, zero in bit 16 and even parity over the other 35 bits of the level in bit 17.

SRAM timing
~~~~~~~~~~~

A command is the value that the engine presents to the I/O cells in a cycle t. The engine decides each command one cycle earlier and presents it from its own registers, so no selection logic lies between a register and an output cell. The read of word 0 at k = 0 is decided at k = 5 of the previous slot from the session's next request, which the session unit holds from k = 4, and from the book and move state that k = 0 will see. The move and clear state that selects among the commands is itself known a cycle before the command is decided, because it changes only on counts and slot phases. The engine keeps it in registers loaded a cycle ahead: whether the next cycle belongs to a move's run, the move's next count and whether that count reads or writes and at which index, whether a move ends, and whether the clear writes in the next cycle. Each register holds in every cycle exactly the value that the state of that cycle gives, so the schedule below is unchanged, and the choice of the command depends on the slot phase, the session's request and these registers only. Band load mode comes from the register file across the die, and the engine samples it once at its input and uses only the sample, so it acts as if the ``CONTROL`` write had crossed one core cycle later. Write data is registered the same way, one cycle before its data cycle. Address, control and write data leave through ODDRX1F cells, which register their inputs on the rising edge and change the pad on the falling edge, and the SRAM clock is forwarded in phase. The pads therefore show the command from the falling edge of cycle t + 1 to the falling edge of t + 2, centred on the SRAM clock edge that ends t + 1, where the SRAM samples it.

* A read presented in cycle t is visible to the engine in cycle t + 4. The path holds four registers: the ODDRX1F, the SRAM's address register, the SRAM's output register and the input register in the I/O cell.
* A write presented in cycle t takes its data from the engine two cycles later, so that the data is on the pads for the SRAM edge two cycles after the command edge. The data enters the array at that edge, which ends cycle t + 3. Only a read presented in cycle t + 3 or later is certain to return it, and the design never relies on the SRAM's own write forwarding.
* A read is never presented in the cycle after a write, because the FPGA drives the data bus until half a cycle after the write's data edge and the SRAM starts driving read data one cycle after it samples the read.

.. list-table:: SRAM cycle use
   :header-rows: 1

   * - Work
     - Cycles
   * - update: two reads and two writes per slot
     - 4 of 6
   * - one side receiving every message at 11.905 M a second
     - 47.6 M of 75 M a second
   * - clear: one write a cycle
     - 524,288 (6.99 ms)
   * - band move: 512 reads, a 4-cycle gap, 512 writes, one idle cycle, after the hold and the drain of two slots
     - 1,031 plus about 12 for the drain

Update and forwarding
~~~~~~~~~~~~~~~~~~~~~

An update accepted in slot n reads word 0 at 6n and word 1 at 6n + 1. Its in-flight entry is made at 6n with the level address. The data returns at 6n + 4 and 6n + 5, and the newest older entry with the same address replaces it. The table does not change between 6n + 1 and 6n + 5, so the compare is made at 6n + 3 and both forwarded words are taken at 6n + 4, with the same result as a compare at the return itself, which the pipeline model checks. The new value is computed at 6n + 5 and stored in the entry at the edge that ends 6n + 6, so it is valid from 6n + 7, three cycles before its first use at 6n + 10. The writes are presented at 6n + 8 and 6n + 9, in the next slot, and word 1 is in the array at the end of 6n + 12. The entry is retired after 6n + 11, because a read presented from 6n + 12 on is sampled after both words are in the array.

An entry therefore lives for two slots, and the table has two entries. The next update to the same level reads at 6n + 6, gets stale data at 6n + 10 and takes the forwarded value. An update two slots later reads the SRAM after the write and needs no forwarding. A compare made when a read is issued, rather than after the entry it needs has been filled, would miss the forwarded value, which the pipeline model shows.

A read-only request (``B_READ``) makes no entry. An add saturates at 2^32 − 1.

Band move
~~~~~~~~~

A move request holds the merge at the first slot in which it has no message ready. The engine then counts the slots that the messages released before the hold need to reach the book, and starts at the start of a slot once the slot just ended made no table entry. The word 1 write of an update two slots earlier may still be in flight and lands at the end of the move's first cycle, before any move write. It reads the symbol's 512 words back to back into a 256 × 36 buffer, starts writing the 512 words of the new band four cycles after the last read (cycle 516 of the move), ends three cycles after its last write (cycle 1,030), writes the new base into the band table and releases the merge. New tick i takes old tick i + d when that is between 0 and 255, otherwise zero with ``incomplete`` set, and a level keeps all 36 bits, parity included. The change d is new base − old base taken modulo 2^32 as a signed number, so a move from 0xFFFFFFFE to 3 has d = 5. The four-cycle gap covers the read latency and the buffer's write-to-read delay for the largest shift (255 ticks), where the write of new tick 0 needs the last word read. A move takes 1,031 cycles after the hold and the drain.

Record stage
------------

A core reset cuts off the messages between the merge's pop and the record stage's choice of a record (see Loss record in :doc:`interface`). The record stage counts them in every cycle from the merge's pop, the merge output, its own copy of the session stage's valid flag, the book stage, its own message and a record held back by a loss record, taking orders from taps 0 to 3. Registers that only the device reset clears keep the count of the last cycle before the core reset and the loss counts, and the count is added to the loss counts in the first cycle after the reset. The core reset asserts on a core clock edge, so the count is exact. A record chosen in the cycle in which the reset asserts is still written, because its write pulse is cleared only by the device reset and the record FIFO holds its write port only from the second cycle of the reset. The event queue, the hold registers in front of it and the fold counts are cleared only by the device reset, and the hold registers take events during the core reset, so no event and no folded exception is lost (see Loss record in :doc:`interface`).

The record FIFO crosses from core_clk to stamp_clk and holds 512 records in eight block RAMs, each used as 1,024 × 18 with the records in its lower half. It reads them through their output registers, as the batcher and the export transmitter read their buffers (see :doc:`timing`). The batcher fills one batch buffer while the other is on the wire, so the FIFO only has to cover the time in which both buffers are taken. The longest such time is a full batch on the wire (1,490 bytes with preamble and gap, 11.9 µs) followed by the largest register response (32 operations, 330 bytes on the wire, 2.6 µs), 14.5 µs in all. At the core's peak of one record a slot (12.5 M a second) that is 182 records, of which the free batch buffer takes 88, so the FIFO holds at most 94. When it holds more than 384 records (the high mark), which only a sustained excess of exceptions can cause, exception records are folded into per-gateway counts. When it falls below 128 (the low mark), a summary record carries the counts.

Event queue depth
~~~~~~~~~~~~~~~~~

Each event source has a hold register in the record stage, and the hold registers feed one event queue, one event a cycle, in the order the events were raised. An event leaves the queue only in a slot whose record stage has no message record, no held record and no loss record to write. The queue therefore fills only during a run of slots that all carry records, and its depth must cover the events raised in the longest such run.

A run in which the merge releases a message in every slot needs a backlog in the tap FIFOs, because the taps offer only 0.952 messages a slot. The largest backlog follows a band move, which holds the merge for 1,045 cycles: 166 messages arrive meanwhile and the watermark holds 2 more per tap, 182 in all. A core reset holds the merge for less (10.24 µs and 31 cycles for R to settle). The backlog shrinks by 0.048 messages a slot, so the merge releases a message in every slot for at most 182 / 0.048 = 3,800 slots.

Only order records and exception records come from messages. If every acknowledgement raises an exception, every slot of that run carries a record, written into the record FIFO at 12.5 M a second, while the export port takes at most 7.38 M a second, a full batch of 88 records in 11.92 µs (149 slots). The batcher copies records out of the FIFO into its two batch halves, at one record in seven stamp cycles, whenever a half is free, so the FIFO starts to fill only once one half is on the wire and the other is full. From empty, the first half fills in 88 slots and goes on the wire, the second fills in the next 88, and the FIFO fills from slot 177. Each batch that leaves frees a half, which takes 88 records out of the FIFO, while 149 are written, so the FIFO gains 61 records a batch and holds 61 × n just before the n-th batch ends, at slot 88 + 149 × n. After the sixth batch it holds 366 − 88 = 278, and 107 slots later it passes its high mark of 384, after 1,089 slots in all. From the next slot on, exceptions are folded and give no record, and the four acknowledgement taps leave about every other slot free. An order alone cannot fill every slot, because four order taps give 5.95 M a second. The longest run of slots that all carry records is therefore about 1,090 slots (87 µs). Records already in the FIFO or the batch halves at the start, or a slower port, shorten it. The top-level case ``event_time_first_lock``, whose band move leaves some records stored, measured a run of 1,073 slots (85.8 µs) at 113bc99 (``bash tb/top/run.sh --sessions 560 --jobs 3``).

The events that can be raised within 87 µs are counted in the table. A tap raises ``TAP_UP`` no sooner than H = 20.5 µs after its ``TAP_DOWN``, and while it is down it offers no messages, about 30 fewer for every 20.5 µs. The run can spare at most the 182 messages of the backlog, so at most five taps go down and come back within it, and each of the other three raises at most two events (up at the start, down at the end).

.. list-table:: Events raised within the longest run
   :header-rows: 1

   * - Source
     - Events
     - Bound
   * - taps
     - 26
     - eight ``TAP_DOWN`` and eight ``TAP_UP``, and two more for each of five taps that go down and come back within the run
   * - time base
     - 2
     - a ``TIME_LOCKED`` or ``HOLDOVER_EXIT`` at the one PPS edge that can fall within the run, and a ``HOLDOVER_ENTER`` after it. Holdover is left only at the second PPS edge of a clean interval, so ``TIME_CONTROL`` writes that force holdover on and off, however fast, add no event beyond these (see Time in :doc:`interface`)
   * - book engines
     - 5
     - the ``BAND_MOVED`` of the move that made the backlog (any other move holds the merge and so ends the run), and per side one ``CLEAR_DONE`` (a clear takes 7 ms) and one ``BAND_LOADED``
   * - total
     - 33
     -

The bound holds by design for every source. A tap, the time base and a book engine each raise an event only for a change of their own state, never for a register operation as such, and the next change takes a time that the table counts (the hold time, a PPS second, a clear, or a move that holds the merge). A source whose hold register is full when the queue is full loses its next event, which is counted as an event record lost. The queue therefore needs one entry for every event of the run but the last, 32. It holds 64, twice that, because the bound rests on the tap and time base behaviour above. With the 16 entries it was first built with, 17 events of a run fit, about half the bound.

Event time
~~~~~~~~~~

An event record carries the time of the event's raise (see Event time in :doc:`interface`). Each hold register takes the low 16 bits of a raw count together with its event: the core's event copy of R for the taps and the book engines, and the count that the time conversion sends with its own events. ``TIME_LOCKED`` carries ``lock_raw``, the count at which the first-lock step takes effect. ``HOLDOVER_ENTER`` and ``HOLDOVER_EXIT`` carry the R that the time base latches in the first stamp cycle of a new holdover status. The time base publishes that R in its status word, which grows to 335 bits, and takes the status in the word from the latch's own register, a stamp cycle late, so that a word never pairs a new status with the old count. The count stays with its event through the hold register and the queue.

The event copy (``time_conv.event_raw``) is loaded from the same two-flop Gray synchronizer as the core's copy of R that the merge and the loss records use (``raw_now``). Only the device reset clears the synchronizer and the event copy, so the copy counts through a core reset and an event raised during the reset takes a valid count. In core cycle c the copy holds R as the synchronizer's first flop sampled it on the edge that starts cycle c − 2, 26.7 ns earlier, so it is 3 or 4 ticks behind R at the edge that starts cycle c. The time base unit testbench measures 3 to 4 ticks, also through a core reset.

.. list-table:: Time conversion requests of the record stage
   :header-rows: 1

   * - Request visible
     - Raw count
     - Result
   * - k = 0
     - message stamp
     - latched at the end of k = 3
   * - k = 1
     - current time (``raw_now`` of k = 0), for loss and summary records
     - latched at the end of k = 4
   * - k = 2
     - event at the head of the queue, extended
     - used at k = 5

The queue head changes only at the end of a slot in which an event record is chosen. The record stage decides ``event_ready`` at k = 0 from the queue count and registers the head's 16 bits in the same cycle, so the event that it counts is the head that it requests. In k = 1 it extends them against the event copy E: a count s becomes E − ((E[15:0] − s) mod 2^16). The read of the LUT RAM queue and the extension took 10.8 ns in one cycle (92.70 MHz out of context against the 100 MHz floor), which is why the event is asked for in k = 2 and the current time, one core cycle earlier than before, in k = 1. This is exact while the event is less than 2^16 ticks (524 µs) old and its count is not ahead of the copy. No count is ahead. A tap or book event takes the copy itself. ``TIME_LOCKED`` is raised only once the core's copy has reached ``lock_raw``. A holdover word leaves the time base a stamp cycle after the latch at the earliest, and its event is raised four core edges after that, when the copy has passed the latched R by at least 3 ticks.

An event request carries ``conv_event``. For it the conversion skips its test for counts before first lock once the event copy has reached ``lock_raw``, so an event raised before first lock and written after it takes the first-lock step. The sum of steps is right for such a count because the time base decides a step of 0 at every boundary before the lock takes effect. The steps between the count and the lock therefore add nothing, and the published offset holds the first-lock step and every step after it. Before the copy reaches ``lock_raw``, and while the time base has not locked, the conversion returns the raw count. The time base unit testbench asks for an event conversion in every other cycle at random ages up to 2^16 ticks and checks each one, 9,730 of them for counts before first lock.

A core reset clears the conversion's copy of the status word. ``event_ready`` stays low until the conversion has taken its first word after the reset (``conv_ready``), so no event is converted with a cleared offset. Every record that is not a message record also waits until the core's copy of R has settled, 31 cycles after the reset, which keeps the loss record ahead of the events.

The longest age of an event at its conversion is the sum in the table. It allows one core reset and one stamp-domain reset while the event waits.

.. list-table:: Longest age of an event at its conversion
   :header-rows: 1

   * - Part
     - Time
   * - the longest run of slots that all carry records (see `Event queue depth`_), 1,090 slots
     - 87.2 µs
   * - a core reset inside the run: the export port drains up to 76 records from the record FIFO while the core is held (7.38 M a second), and the run lasts until the FIFO gains them back at 0.41 a slot, 185 slots
     - 14.8 µs
   * - the core reset itself: 10.24 µs, a core cycle more for its edges, and 31 cycles until R has settled, within which the conversion takes its first status word (about 5 cycles after the reset)
     - 10.7 µs
   * - a stamp-domain reset: nothing is written for 10.24 µs and the four core flops that bring its level to the record stage. The record FIFO stops reading meanwhile, so its fill and the run are unchanged. A holdover that the reset enters is raised after it with the R of its first cycle, which this row also covers
     - 10.3 µs
   * - the drain after the run: at most 33 events wait (see `Event queue depth`_). The FIFO is then above its high mark and takes at least 434 slots to fall below its low mark, during which exceptions are folded and orders fill at most 182 + 0.476 W of W slots, so 33 slots are free within 411 slots
     - 32.9 µs
   * - the conversion within the slot that writes the record
     - 0.1 µs
   * - total
     - 156.0 µs

156 µs is 19,500 ticks, 30% of the 524 µs in which the conversion is exact. The extension needs 15 bits of R (2^15 ticks, 262 µs). The queue keeps 16, so that the extension covers the whole window of the conversion and never limits it, at the cost of 6 LUT4 slots of LUT RAM.

The bound does not hold when the host resets a domain again and again. ``DOMAIN_RESET`` accepts a new write 20.64 µs after the last one, and each core reset while every slot carries a record adds up to 25.5 µs to an event's wait, so about 15 core resets in a row can hold an event past 524 µs. Such an event is converted inexactly, and once it is 2^16 ticks old its count is extended into the wrong 524 µs period. R itself never restarts while an event waits, because only the device reset restarts it, and the device reset also clears the queue, the hold registers and the event copy.

Export bandwidth
~~~~~~~~~~~~~~~~

A full batch is 1,470 bytes, 1,490 on the wire with preamble and gap, for 88 records. At 5.95 M order records a second that is 67,614 batches and 806 Mb/s, which leaves 19% of the port for register responses, events and exceptions. The port carries at most 88 / 1,490 bytes × 125 M bytes a second = 7.38 M records a second.

A batch is flushed when its oldest record has waited ``FLUSH_TICKS`` (16.4 µs by default). The worst time from a start delimiter to its record on the wire is then L, the FIFO wait, the flush time and one batch on the wire (11.9 µs) after the batch ahead of it.

Internal interfaces
-------------------

Field positions and codes shared by the units are in ``rtl/hoga_defs.vh``. The signals between the units are in the table. Each carries a valid flag and is held for the whole slot.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
   * - tap (core side)
     - merge
     - ``fifo_valid``, ``fifo_data[155:0]``, ``fifo_pop``, ``clock_gray[2:0]``, ``link_up``, ``speed_ok``, ``rx_in_reset``
   * - liveness
     - tap
     - ``rx_enable``, ``rx_reset_request`` (asserted while the clock is stopped), ``clock_stopped`` (sets the hold of the FIFO write)
   * - session, histogram
     - merge
     - ``clearing``, high while the block RAMs clear after the device reset. The merge sees no FIFO as valid meanwhile
   * - merge
     - session, band table
     - ``mrg_valid``, ``mrg_msg``, ``mrg_stamp[47:0]``, ``mrg_tap[2:0]``, ``mrg_late``
   * - merge
     - record
     - ``fifo_pop``, ``mrg_valid``, ``mrg_tap``, for the count of a core reset
   * - liveness, time conversion, book engines
     - record
     - ``evt_valid``, ``evt_code[7:0]``, ``evt_unit[3:0]``, ``evt_arg[63:0]``, one port per source, and ``evt_raw[47:0]`` from the time conversion
   * - time conversion
     - record
     - ``raw_now[47:0]``, ``event_raw[47:0]``, ``conv_ready``, ``conv_time[47:0]``, ``conv_status[1:0]``
   * - record
     - time conversion
     - ``conv_raw[47:0]``, ``conv_event``
   * - band table
     - session
     - ``band_symbol_ok``, ``band_in_band``, ``band_tick[7:0]``
   * - session
     - book, record
     - ``ses_valid``, message fields, class or outcome, ``ses_book_op``, ``ses_book_side``, ``ses_book_symbol``, ``ses_book_tick``, ``ses_book_quantity``, ``ses_pos_status``
   * - book
     - record
     - ``bk_quantity[31:0]``, ``bk_pos_status[2:0]``
   * - core units
     - register bridge
     - ``creg_valid``, ``creg_write``, ``creg_addr[23:0]``, ``creg_wdata[31:0]`` to every unit, ``creg_hit``, ``creg_done``, ``creg_rdata[31:0]``, ``creg_busy`` back from the unit that owns the address

Utilisation by unit
-------------------

The table compares each unit at 560 sessions with the specification's estimate, which is given at 512 sessions. It comes from ``make utilisation`` at commit 59013b9 (560 sessions, run with only documents changed beside it), whose RTL carries the event stamps, the register mux with its word selects beside the taps and the closure changes. The target synthesizes the design with its hierarchy kept (``scripts/unit_utilisation.tcl``, otherwise with the settings of ``scripts/synth.tcl``) and adds up the cells of every instance into its row (``scripts/unit_utilisation.py``), which fails if a cell or a module has no row. LUT4 slots count a LUT4 once, a CCU2C carry cell twice and a TRELLIS_DPR16X4 six times, as nextpnr packs them. Block RAMs are DP16KD. The target takes about 7 min, including the flattened synthesis and both packing runs.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4 slots
     - Estimate
     - Difference
     - Flip-flops
     - Block RAMs
     - Estimate
     - Difference
   * - Tap receiver (8)
     - 5,624
     - 19,200
     - −71%
     - 10,888
     - 40
     - 16
     - +150%
   * - Timestamp merge with per-tap watermark
     - 3,375
     - 3,500
     - −4%
     - 2,994
     - 0
     - 8
     - −100%
   * - Session sequence and latency windows
     - 5,672
     - 6,000
     - −5%
     - 5,281
     - 76
     - 66
     - +15%
   * - Book engine (2)
     - 3,492
     - 7,000
     - −50%
     - 2,473
     - 6
     - 20
     - −70%
   * - Per-gateway latency histograms
     - 484
     - 2,000
     - −76%
     - 300
     - 4
     - 8
     - −50%
   * - Export MAC, record batcher, register bus
     - 8,902
     - 4,500
     - +98%
     - 7,543
     - 14
     - 12
     - +17%
   * - Time base and PPS discipline
     - 3,062
     - 1,500
     - +104%
     - 3,154
     - 0
     - 0
     - n/a
   * - Control, counters, error capture
     - 2,712
     - 2,500
     - +8%
     - 801
     - 0
     - 0
     - n/a
   * - Total
     - 33,323
     - 46,200
     - −28%
     - 33,434
     - 140
     - 130
     - +8%

The instances of ``heifer_oga_top`` are counted in these rows. The cells of the top level itself (the slot phase copies, the band and book result selection, the register answer OR, and the registered ``STATUS`` and LED sources) go with the unit that they serve.

.. list-table::
   :header-rows: 1

   * - Row
     - Instances
   * - Tap receiver
     - ``taps[0:7].receiver``, ``taps[0:7].pads``
   * - Timestamp merge
     - ``merge_unit``, ``liveness_unit``
   * - Session
     - ``session``
   * - Book engine
     - ``books[0:1].engine`` (bid at 0, ask at 1), ``bid_sram``, ``ask_sram``
   * - Histograms
     - ``histogram_unit``
   * - Export, batcher, register bus
     - ``export_receive``, ``export_pads``, ``export_transmit`` (with the batcher), ``tx_io``, ``record_fifo_unit``, ``records`` (the record stage), ``stamp_reset_crossing``, ``regs`` without its flash and MDIO masters, the eight register stages
   * - Time base
     - ``time_base``, ``time_conv``
   * - Control, counters
     - ``tap_registers``, ``tap_word[0:7].select``, ``regs.flash``, ``regs.mdio``, ``clocks``, ``phy_resets``, ``led_crossing``

Every module boundary stops constant propagation, merging and sharing across it, so the hierarchical synthesis is larger than the flattened image. The hierarchical netlist has 33,323 LUT4 slots, 33,434 flip-flops and 140 block RAMs, and the flattened image of ``scripts/synth.tcl`` has 32,278 LUT4 slots, 32,854 flip-flops and 140 block RAMs. After packing, nextpnr counts 35,309 and 34,212 TRELLIS_COMB cells, which is the count that the place-and-route records give as LUT4 and carry slots. Nearly all of the difference is the carry feed cells that nextpnr adds at the ends of carry chains, which the table leaves out.

Six rows differ from their estimate by more than 25%:

* Tap receiver. A receiver takes one byte a cycle, updates its CRC a byte at a time against the residue, and shifts header bytes 12 to 33 into a register from which every field is taken at a fixed position. A tap therefore needs about 700 LUT4 slots, more than a third of them the carry chains of its eight 32-bit frame counters. The message FIFO holds a whole 156-bit message in each word, which takes five 512 × 36 block RAMs a tap, and it is also the only buffer that the merge reads.
* Timestamp merge. The merge has no buffer of its own. It reads every head from its tap FIFO through a register copy and pops it only at its release, so the block RAMs of the estimate are in the tap FIFOs. The taps and the merge together use 40 block RAMs against 24.
* Book engine. An engine keeps no level cache, because forwarding across the SRAM round trip needs only the two-entry in-flight table in registers (see Update and forwarding). Its block RAMs are the band table (1,024 × 32, two) and the move buffer (256 × 36, one). The update adds or subtracts in an 18-bit and a 14-bit half as the two words return, and an engine with its SRAM cells comes to about 1,750 LUT4 slots.
* Histograms. The 512 bins of 32 bits of a gateway fit one 512 × 36 block RAM. A bin is read and written within one slot, so one bin encoder and one saturating incrementer serve all four gateways and no forwarding is needed.
* Export, batcher and register bus. The row also holds the record stage (2,970 slots, 552 of them the 64-entry event queue in LUT RAM), which builds the records, queues the events with their stamps and folds exceptions, and which no row of the estimate names. Without it the row has 5,932 slots (+32%). The register bus takes 2,128 of them, and its register stages 24 more, because it reaches the core and the stamp domain through a bridge each and builds its answer frames with their own IPv4 checksum. The export receiver's frame filter takes 881, the transmitter 895, the batcher with its two batch halves, loss counts and register slave 1,640 and the record FIFO 256.
* Time base. The row also holds the time conversion in the core (791 slots), which the specification places in the record stage. The time base alone has 2,270 slots (+51%). It keeps R, T, the offset with its values one step either way and the time of the whole second at 48 bits, and with its steering and frequency arithmetic that makes 629 carry cells (1,258 slots). It also multiplies ``TIME_SECONDS`` into ticks a bit a cycle and publishes the steps of the last 17 boundaries for exact conversion.

The event stamps cost 390 LUT4 slots, 373 flip-flops and no block RAM in the hierarchical netlist, against ``make utilisation`` at commit 25a6d1e, where the same rows had 8,604 and 2,969 slots and the total was 32,886. The record stage grows by 298 slots (96 of them the 16 stamp bits of the queue in LUT RAM) and 131 flip-flops, the time conversion by 96 slots and 145 flip-flops (the event copy of R, the latched holdover R and the count sent with its events), and the time base by 97 flip-flops for its holdover latch and the wider status word, with 4 slots fewer. The flattened image grows by 431 slots and 245 flip-flops.

The session row stays within 25% of its estimate. Its 76 block RAMs are the 67 of a 512-session unit, which the estimate describes, and nine more for sessions 512 to 559 (see `Session unit`_).

None of these differences comes from a function that the specification asks for and the RTL leaves out. This was checked against the functions that the specification lists for each unit, not against every register and record field.
