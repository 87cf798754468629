Interface specification
=======================

The auditor watches four gateway-to-engine links through eight receive-only RGMII taps. Taps 0 to 3 carry the orders of gateways 0 to 3, and taps 4 to 7 carry the acknowledgements of gateways 0 to 3, so the gateway of a message is its tap number modulo 4. Every frame is stamped at its start delimiter, the taps are merged in stamp order, and every message is audited by the core. The results leave as 16-byte records in UDP batches on the export port, which also carries the register bus.

This document specifies everything you can see at the ports and registers. Pins and I/O standards are in :doc:`pins`, clocks and resets in :doc:`clocks`, and the core's internal schedule in :doc:`core`.

All multi-byte fields on the wire are big-endian. Bit 127 of a record is the most significant bit of its first byte.

Link messages
-------------

Frame format
~~~~~~~~~~~~

Each link frame is an Ethernet II frame that carries exactly one message. The tap checks the preamble, the start delimiter, the length and the frame check sequence. It does not check the addresses.

.. list-table:: Link frame
   :header-rows: 1

   * - Offset (bytes)
     - Size
     - Field
   * - 0
     - 6
     - destination address (not checked)
   * - 6
     - 6
     - source address (not checked)
   * - 12
     - 2
     - EtherType, 0x88B5
   * - 14
     - 1
     - version, 1
   * - 15
     - 1
     - type
   * - 16
     - 2
     - session
   * - 18
     - 4
     - sequence
   * - 22
     - 2
     - symbol
   * - 24
     - 1
     - side (0 bid or buy, 1 ask or sell; other values are refused)
   * - 25
     - 1
     - reserved, sent as 0 and not checked
   * - 26
     - 4
     - price in ticks, unsigned
   * - 30
     - 4
     - quantity, unsigned
   * - 34
     - 26
     - padding to the minimum frame
   * - 60
     - 4
     - frame check sequence

A frame is accepted when its FCS is good, its length including the FCS is 64 to 128 bytes, its EtherType is 0x88B5, its version is 1, its side is 0 or 1 and its type is valid for its tap. The following frames are discarded and counted at the tap (see `Tap registers`_):

.. list-table:: Discarded frames
   :header-rows: 1

   * - Condition
     - Counter
   * - FCS error, or an RGMII receive error inside the frame
     - ``fcs_errors``
   * - shorter than 64 bytes
     - ``runts``
   * - longer than 128 bytes (reception stops at byte 128, so its FCS is not checked, and resumes at the start delimiter of the next frame), or ending more than 137 ticks after its start delimiter because its receive clock paused
     - ``oversize``
   * - other EtherType or version
     - ``foreign``
   * - side other than 0 or 1, or a type not valid for the tap
     - ``bad_type``
   * - message FIFO full at the end of the frame
     - ``fifo_drops``
   * - accepted, but not yet written when its receive clock stopped
     - ``stop_drops``

Any number of preamble bytes (0x55), none included, may come before the start delimiter (0xD5). Another byte, or a receive error, before the delimiter drops the frame without a count. A discarded frame is counted once, under the first condition of the table that it meets. A frame that starts while the tap is down, and so its receiver is disabled, is neither written nor counted.

Number the rising receive clock edges after the one that samples the low nibble of a frame's last byte 1, 2, 3 and so on, so that the sampling edge itself is not counted. The receiver sees the end of the frame on edge 4 and writes its message on edge 6. A receive clock that stops for at least 1 µs takes the tap down (see :doc:`core`). If it stops before edge 4, the frame is cut and neither written nor counted. If it stops after edge 4 and before edge 6, the message is dropped when the clock returns and counted as ``stop_drops``. A message is therefore never written after its tap has left the watermark because its clock stopped. A clock that returns just before the core declares the stop, too late for the core to see it run, writes the message, which the tap counts as a frame and the merge releases in order while the tap is still in the watermark. One that returns at the instant of the declaration writes it or drops it. In every case the message is counted once and is delivered whole or not at all.

The 128-byte limit bounds the time one frame can occupy a receiver to 136 byte times, or 1.09 µs.

Message types
~~~~~~~~~~~~~

.. list-table:: Message types
   :header-rows: 1

   * - Type
     - Name
     - Tap
     - Quantity field
     - Book effect
   * - 0x01
     - ``NEW_LIMIT``
     - order
     - order quantity
     - adds the quantity at its level when the order is added (see `Book effect`_)
   * - 0x02
     - ``NEW_IOC``
     - order
     - order quantity
     - none. The order never rests, but its record carries the quantity ahead
   * - 0x11
     - ``ACCEPT``
     - acknowledgement
     - ignored
     - none
   * - 0x12
     - ``REJECT``
     - acknowledgement
     - the order's quantity
     - subtracts the quantity if the order is in the book, then marks it out of the book
   * - 0x13
     - ``FILL``
     - acknowledgement
     - the quantity filled
     - subtracts the quantity if the order is in the book
   * - 0x14
     - ``CANCEL``
     - acknowledgement
     - the quantity cancelled (the remainder)
     - subtracts the quantity if the order is in the book, then marks it out of the book
   * - 0x15
     - ``DUPLICATE_REJECT``
     - acknowledgement
     - ignored
     - none. The engine sends it in answer to a duplicate copy of an order

An acknowledgement echoes its order's session and sequence, and it carries its order's own symbol, side and limit price, so that a fill or cancel is applied to the level where the order rests. An order for a partial fill at a better price is still applied at the order's limit price.

Sessions and symbols
~~~~~~~~~~~~~~~~~~~~

Sessions 0 to 559 are audited (0 to 511 in an image built with 512 sessions, see ``ID`` in `General registers`_). A message for a higher session number gives an order record of class ``NO_SESSION``, or an exception record of reason ``NO_SESSION``, and has no book effect. Symbols 0 to 1,023 have a book. An order for a higher symbol number is reported with position status ``NO_SYMBOL`` and has no book effect.

Time
----

The time base counts 8 ns ticks in a 48-bit raw count R on the stamp clock. Disciplined time T is R plus an offset that the discipline loop steers from the timing receiver's 10 MHz and PPS. Each frame is stamped with R at its start delimiter, and every record carries T.

The offset is stepped once, at first lock, so that T at a PPS edge is a whole number of seconds (the seconds count is loaded through ``TIME_SECONDS``). After first lock the offset changes only at raw counts whose low 12 bits are zero, by −1, 0 or +1 tick each time. That corrects up to ±244 ppm of frequency error and keeps the phase within one tick of the PPS in steady state. The core keeps the last 16 steps, so every stamp up to 16 × 4,096 ticks (524 µs) old converts exactly. The worst age of a message at the record stage is 330 µs (see :doc:`core`).

First lock needs discipline enabled (``TIME_CONTROL`` bit 0), holdover not forced, the 10 MHz present and no ``TIME_SECONDS`` write being converted. The PPS edge that finds these conditions arms first lock. The step takes effect 256 ticks after that edge and sends a ``TIME_LOCKED`` event. After lock ``TIME_SECONDS`` advances at every PPS. At each PPS the loop sets its rate, in steps a second, to the negative sum of the frequency error and the phase error, limited to ±30,517 steps (±244 ppm), and spreads the steps evenly over the 4,096-tick boundaries of the second.

A ``TIME_SECONDS`` write is accepted only before first lock, and the first-lock step uses the value written last. The time base converts the value into ticks in the 33 stamp cycles after it decides the write. A PPS edge seen while a write is decided or converted does not arm first lock, so the next PPS edge locks with the written value. A write decided in any cycle after an edge that armed first lock answers ``BUSY`` and changes nothing, during the 256-tick lock delay as well as after lock.

The boundary is exact to the stamp cycle. Let P be R in the cycle in which the PPS pad rose. The time base sees the edge in the cycle in which R is P + 3. It decides a register write in the second cycle in which the write is presented to it, and W is R in that cycle.

.. list-table:: ``TIME_SECONDS`` write near the first-lock PPS edge
   :header-rows: 1

   * - Decided at
     - Answer
     - First lock
   * - W ≤ P − 31
     - done
     - at this edge, with the written value
   * - P − 30 ≤ W ≤ P + 3
     - done
     - at the next PPS edge, with the written value
   * - W ≥ P + 4, when this edge armed first lock
     - ``BUSY``
     - at this edge, with the value written before

Holdover exists only after first lock. When the 10 MHz has no edge for 1 µs (125 cycles), or the PPS has no edge for 1.1 s, or ``TIME_CONTROL`` bit 1 forces it, or bit 0 disables the discipline, the loop holds its measured rate and enters holdover. While the discipline is disabled the offset is not stepped at all, apart from a step already decided for the next boundary, so T advances with R. Holdover ends at the second PPS edge of an interval with both references present, no force and the discipline enabled. A stamp-domain reset of a locked time base keeps R, the offset and the rate, and the time base then stays in holdover until a full PPS second has been seen. A reset of a time base that was not in holdover therefore gives a ``HOLDOVER_ENTER`` event with argument 0 and, once the second has been seen, a ``HOLDOVER_EXIT`` event.

The time base raises an event only when its status changes, never for a register operation as such. Holdover is entered only from the locked state and left only at a PPS edge, the second of an interval without a missing reference, force or disabled discipline. A ``TIME_CONTROL`` write that forces holdover therefore raises a ``HOLDOVER_ENTER`` only when the time base is locked and not in holdover, and writes that force holdover and lift it again, however fast, raise at most one ``HOLDOVER_EXIT`` per PPS second and one ``HOLDOVER_ENTER`` after each. In any interval shorter than one PPS second the time base raises at most two events.

.. list-table:: Time status (2 bits in every record)
   :header-rows: 1

   * - Value
     - Name
     - Meaning
   * - 0
     - ``LOCKED``
     - disciplined
   * - 1
     - ``UNLOCKED``
     - before first lock. T equals R plus zero, and a record stamped before the first-lock step keeps this status even if it leaves after it
   * - 2
     - ``HOLDOVER``
     - a reference is missing, holdover is forced or the discipline is disabled. The last rate is held, except while the discipline is disabled
   * - 3
     - reserved
     -

Records carry the low 27 bits of T (1.07 s). The batch header carries all 48 bits of T at the moment the batch is closed. The full time of a record is the latest value not after the header time whose low 27 bits equal the record's field. Records wait far less than a second before their batch closes, so the result is exact.

Stamps are compared by their difference modulo 2^48, so the wrap of R does no harm.

Order classes
-------------

The session unit keeps, for each session, the next expected sequence N and a window of the 32 most recent sequence numbers, indexed by sequence modulo 32. Each entry holds the order's stamp, its upper sequence bits, its gateway, a valid flag, a first-acknowledged flag, a seen flag for each of ``ACCEPT``, ``REJECT`` and ``CANCEL``, and, per book side, an in-book flag. A session starts with no expected sequence.

An order with sequence S is classed as follows, with D = S − N as a signed 32-bit difference. The first matching row wins.

.. list-table:: Order classes
   :header-rows: 1

   * - Code
     - Class
     - Condition
     - Window and N
     - Example (N = 100 before the order)
   * - 6
     - ``NO_SESSION``
     - session beyond the audited range
     - untouched
     - session 4,000
   * - 0
     - ``IN_ORDER``
     - first order of the session
     - entry written, N = S + 1
     - first order, S = 7
   * - 5
     - ``BEHIND``
     - D < −32, behind the window
     - untouched
     - S = 50
   * - 2
     - ``DUPLICATE``
     - −32 ≤ D < 0 and the entry is valid and holds S
     - untouched
     - S = 99 a second time
   * - 4
     - ``OVERFLOW``
     - D ≥ 32, or the entry is valid, holds another sequence and has no acknowledgement yet
     - entry overwritten, N = S + 1 if D ≥ 0
     - S = 132 while 100 is unacknowledged, or S = 200
   * - 3
     - ``REORDER``
     - −32 ≤ D < 0, a late fill of a gap inside the window
     - entry written, N unchanged
     - S = 98 after 97 and 99 were skipped
   * - 1
     - ``GAP``
     - 0 < D < 32
     - entry written, N = S + 1
     - S = 103
   * - 0
     - ``IN_ORDER``
     - D = 0
     - entry written, N = S + 1
     - S = 100

A ``BEHIND`` order is an old sequence number that the engine will answer as a duplicate, so it is treated like a duplicate and is never added to the book.

Acknowledgement outcomes
------------------------

An acknowledgement with sequence S is matched against the window of its session, with D = S − N. The first matching row wins.

.. list-table:: Acknowledgement outcomes
   :header-rows: 1

   * - Outcome
     - Condition
     - Effect
     - Example
   * - exception ``NO_SESSION``
     - session beyond the audited range
     - exception record, no book effect
     - ack for session 4,000
   * - exception ``NEVER_SEEN``
     - the session has no expected sequence, or D ≥ 0, or −32 ≤ D < 0 and the entry does not hold S
     - exception record, no book effect
     - ack for 101 while N = 100
   * - expired
     - D < −32
     - counted per gateway as ``expired``, subtracts as if in the book
     - ack for 60 while N = 100, or for an order evicted by an overflow
   * - ordinary
     - ``DUPLICATE_REJECT`` that matches the entry
     - counted as ``later_acks``, no latency, no book effect, sets no flag
     - the engine rejects the second copy of 99
   * - exception ``REPEAT``
     - ``ACCEPT``, ``REJECT`` or ``CANCEL`` whose seen flag is already set
     - exception record, no book effect
     - a second ``CANCEL`` for 99
   * - first
     - the first-acknowledged flag is clear
     - latency = ack stamp − order stamp, into the histogram of the order's gateway, counted as ``first_acks``
     - ``ACCEPT`` for 99
   * - later
     - the first-acknowledged flag is set
     - counted as ``later_acks``
     - second ``FILL`` for 99

A matched ``ACCEPT``, ``REJECT`` or ``CANCEL`` sets its seen flag. A ``FILL`` is always ordinary, so an order can have any number of fills. An expired acknowledgement subtracts its quantity (with the clamp) because its order was added if the window evicted it, and a ``BEHIND`` order, which was not added, is answered with ``DUPLICATE_REJECT``, which subtracts nothing.

Book effect
-----------

Each side has a band base per symbol. A price P maps to tick P − base, and the order is in band when 0 ≤ P − base ≤ 255 as an unsigned 32-bit difference. A level holds a 32-bit quantity and three status bits:

* ``clamped``: a subtraction was clamped at zero, so the level may hold more than the truth. It is cleared when an update leaves the level at exactly zero without a clamp.
* ``incomplete``: the level entered the band through a band move, so orders may rest there that the book never saw. It is cleared by a level load or a clear.
* ``parity``: even parity over the level, checked on every SRAM read. An add or subtraction on a level that fails its parity check starts from the quantity and status bits as read and writes the level back with good parity.

``NEW_LIMIT`` is added (its quantity is added at its level and its window entry is marked in the book for its side) when all of these hold: its class is ``IN_ORDER``, ``GAP``, ``REORDER`` or ``OVERFLOW``, its symbol is below 1,024, it is in band, and its side's book is valid. Its record reports the level's quantity before the add. Every other order leaves the book alone and reports the level's current quantity when it has a position.

``REJECT``, ``FILL`` and ``CANCEL`` subtract when they are first or later acknowledgements of an order marked in the book, or expired, and the price is in band and the side's book is valid. A subtraction that would take a level below zero leaves zero, sets ``clamped`` and counts a clamp. A message changes at most one level.

A side's book is ``incomplete`` after every clear that is not a confirm, and whenever a tap goes down (both sides). Then orders may rest at the exchange that the book never saw. Every order record of that side reports position status ``INCOMPLETE`` until you confirm the book (``BOOK_COMMAND`` ``CONFIRM``) at a time when the exchange's book is empty, such as before the open. A confirm is a clear whose end marks the side complete.

When a clear ends, its ``CLEAR_DONE`` event reports in bit 0 whether it was a confirm and in bit 1 whether the side is still incomplete. Bit 1 is set after every clear that is not a confirm, and after a confirm if any tap was down at any time from the acceptance of the command to the end of the clear, including a tap that was already down when the command was accepted. Such a tap may have missed orders that now rest at the exchange, so the side stays incomplete, the event reports 3 and you confirm again once every tap is up (``STATUS`` bits 23:16). A core or device reset that asserts while a clear is pending or running cuts it off. That clear reports no ``CLEAR_DONE`` of its own, and the clear that follows the reset reports one with bit 0 clear and bit 1 set, so the next ``CLEAR_DONE`` of the side after a ``CONFIRM`` tells you in every case whether you must confirm again.

A clear writes zero to every level of the side (about 7 ms) and clears the in-book flag of that side in every window entry. A clear runs at power-up, after a core reset, and on ``BOOK_COMMAND``. While it runs the side's book is not valid: orders of that side report ``NOT_VALID`` and the side's book is neither read nor written.

Position status
~~~~~~~~~~~~~~~

.. list-table:: Position status (3 bits in the order record, the first matching row wins)
   :header-rows: 1

   * - Value
     - Name
     - Meaning
   * - 6
     - ``NOT_VALID``
     - the side is being cleared or is in band load mode, quantity ahead 0
   * - 5
     - ``NO_SYMBOL``
     - symbol 1,024 or above, quantity ahead 0
   * - 4
     - ``OUT_OF_BAND``
     - price outside the band, quantity ahead 0
   * - 7
     - ``PARITY``
     - the level failed its parity check, quantity ahead as read
   * - 3
     - ``INCOMPLETE_CLAMPED``
     - both of the next two
   * - 2
     - ``CLAMPED``
     - the level was clamped since it last reached zero, the figure may be high
   * - 1
     - ``INCOMPLETE``
     - the level is incomplete or the side's book is incomplete, the figure may be low
   * - 0
     - ``EXACT``
     - the quantity ahead is exact

Band move and level load
~~~~~~~~~~~~~~~~~~~~~~~~

A band base is changed only by a band move or while the side is in band load mode (``CONTROL``). A move takes effect between two messages. It waits until the merge finds no message ready to release, which means the tap FIFOs have drained the backlog of any earlier move, and until the side's in-flight updates have reached the SRAM. It then holds the merge, reads the symbol's 256 levels, writes them back shifted by the change of base, updates the base and releases the merge, about 1,045 core cycles (13.9 µs) in all. A level that stays in the band keeps its quantity and status bits. A level that enters the band is written as zero with ``incomplete`` set. The quantities of the levels that leave the band are summed, counted in ``dropped_quantity`` and reported in a ``BAND_MOVED`` event. Only one move per side can be pending. A second ``MOVE_COMMAND`` for that side is refused with status ``BUSY`` until ``STATUS.move_busy`` clears.

A level load (``LEVEL_LOAD``) sets a level's quantity and clears its ``clamped`` and ``incomplete`` bits. It is applied in a spare slot in merge order, like an update, so it is ordered with the traffic around it. ``LEVEL_LOAD`` and ``LEVEL_READ`` answer ``BUSY`` while the side is not valid and wait while a move is pending. ``MOVE_COMMAND`` answers ``BUSY`` in band load mode, and a ``BAND_BASE`` write answers ``BUSY`` during a move. An add that would take a level past 2^32 − 1 leaves it at 2^32 − 1.

While a side is in band load mode its book is not valid and band bases can be written directly. Leaving band load mode starts a clear of that side. Leaving band load mode while the side clears starts a second clear when the running one ends, and each reports its ``CLEAR_DONE``. A confirm that is pending or running when the mode is left becomes a plain clear, and its ``CLEAR_DONE`` reports 2. The mode takes effect between two messages in merge order, like a clear, so an order reports ``NOT_VALID`` when it reaches the book stage after the ``CONTROL`` write has reached the core, whatever its stamp. After a band move or a core reset, the backlog that the merge releases can hold orders stamped well before the write.

Records
-------

Every order gives exactly one order record. An acknowledgement exception gives an exception record. Tap, time and book events give event records. Records leave in merge order, and event records are placed between message records in the order the events happened at the core.

.. list-table:: Record types (bits 127:124)
   :header-rows: 1

   * - Value
     - Record
   * - 1
     - order
   * - 2
     - exception
   * - 3
     - event
   * - 4
     - loss
   * - 5
     - summary

Order record
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Width
     - Field
   * - 127:124
     - 4
     - type, 1
   * - 123:121
     - 3
     - class (see `Order classes`_)
   * - 120:119
     - 2
     - gateway
   * - 118
     - 1
     - side
   * - 117:115
     - 3
     - position status
   * - 114:113
     - 2
     - time status
   * - 112
     - 1
     - late (released behind the merge's release point)
   * - 111:102
     - 10
     - session, low 10 bits
   * - 101:70
     - 32
     - sequence
   * - 69:60
     - 10
     - symbol, low 10 bits
   * - 59
     - 1
     - 1 for ``NEW_IOC``, 0 for ``NEW_LIMIT``
   * - 58:32
     - 27
     - disciplined time of the start delimiter, low 27 bits
   * - 31:0
     - 32
     - quantity ahead

The widths add up to 4 + 3 + 2 + 1 + 3 + 2 + 1 + 10 + 32 + 10 + 1 + 27 + 32 = 128.

Exception record
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Width
     - Field
   * - 127:124
     - 4
     - type, 2
   * - 123:122
     - 2
     - reason: 0 ``NEVER_SEEN``, 1 ``REPEAT``, 2 ``NO_SESSION``
   * - 121:119
     - 3
     - acknowledgement type, the message type minus 0x10
   * - 118:117
     - 2
     - gateway of the acknowledgement's tap
   * - 116
     - 1
     - side
   * - 115:114
     - 2
     - time status
   * - 113
     - 1
     - late
   * - 112:97
     - 16
     - session, all 16 bits
   * - 96:65
     - 32
     - sequence
   * - 64:38
     - 27
     - disciplined time, low 27 bits
   * - 37:6
     - 32
     - quantity
   * - 5:0
     - 6
     - reserved, 0

The acknowledgement type is 1 for ``ACCEPT``, 2 ``REJECT``, 3 ``FILL``, 4 ``CANCEL`` and 5 ``DUPLICATE_REJECT``. The widths add up to 4 + 2 + 3 + 2 + 1 + 2 + 1 + 16 + 32 + 27 + 32 + 6 = 128.

Event record
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Width
     - Field
   * - 127:124
     - 4
     - type, 3
   * - 123:116
     - 8
     - event code
   * - 115:112
     - 4
     - unit: tap number, or side (0 bid, 1 ask), or 0
   * - 111:64
     - 48
     - disciplined time of the event
   * - 63:0
     - 64
     - argument

The widths add up to 4 + 8 + 4 + 48 + 64 = 128.

.. list-table:: Event codes
   :header-rows: 1

   * - Code
     - Event
     - Unit
     - Argument
   * - 0x01
     - ``TAP_DOWN``
     - tap
     - bit 0 clock stopped, bit 1 link down, bit 2 speed not 1000 Mb/s, bit 3 receive domain in reset, bit 4 disabled by ``CONTROL``. A receive-domain reset also clears the tap's link and speed, so it reports 0x0E. Bits 1 and 2 may be missing when the reset meets a core clock edge
   * - 0x02
     - ``TAP_UP``
     - tap
     - 0
   * - 0x10
     - ``TIME_LOCKED``
     - 0
     - the first-lock step in ticks, signed 48 bits
   * - 0x11
     - ``HOLDOVER_ENTER``
     - 0
     - bit 0 10 MHz missing, bit 1 PPS missing. Both bits are 0 when holdover is forced, when the discipline is disabled and after a stamp-domain reset
   * - 0x12
     - ``HOLDOVER_EXIT``
     - 0
     - 0
   * - 0x20
     - ``CLEAR_DONE``
     - side
     - bit 0 the clear was a confirm, bit 1 the side is incomplete after the clear (see `Book effect`_)
   * - 0x21
     - ``BAND_MOVED``
     - side
     - bits 63:48 symbol, bits 47:0 dropped quantity
   * - 0x22
     - ``BAND_LOADED``
     - side
     - 0

Event time
~~~~~~~~~~

An event record carries the disciplined time at which its event was raised, not the time at which the record is written, which can be up to a run of record slots and a core reset later. The event takes a raw count in the cycle in which it is raised, and the record stage converts that count with the conversion that message stamps use. The raise is defined for each source:

.. list-table:: Raise of each event
   :header-rows: 1

   * - Events
     - Raised
     - Raw count
   * - ``TAP_DOWN``, ``TAP_UP``
     - in the core cycle in which the liveness logic passes the tap's change of state to the record stage
     - R of the core's event copy in that cycle
   * - ``CLEAR_DONE``, ``BAND_MOVED``, ``BAND_LOADED``
     - in the core cycle in which the book engine passes the event to the record stage, at its slot phase (k = 1 for the bid side, k = 3 for the ask side)
     - R of the core's event copy in that cycle
   * - ``TIME_LOCKED``
     - when the first-lock step takes effect
     - the raw count at which the step takes effect, R(E) + 256 for the PPS edge E that armed first lock, where R(E) is P, R in the cycle in which the PPS pad rose (see `Time`_)
   * - ``HOLDOVER_ENTER``, ``HOLDOVER_EXIT``
     - in the stamp cycle in which the time base's holdover status changes
     - R in that stamp cycle

The core's event copy of R is R of the stamp domain brought into the core through a Gray-coded crossing, and only the device reset clears it, so an event raised while a core reset is held takes a valid count. The copy lags R of the stamp domain by the crossing, as the core's copy that the loss and summary records use does (see :doc:`core`).

Event records have no time status. When the time base is locked as the record is written, the raw count is converted with the offset of its time, and an event raised before first lock and written after it is converted with the first-lock step added. Every event record written while the time base is locked therefore carries a time on the disciplined scale. When the time base has not locked yet, the record carries the raw count. After a core reset the record stage writes no event record until the conversion has taken its first status word from the time base again, so that no event is converted with a cleared offset.

The conversion is exact for counts up to 524 µs old (see `Time`_). The longest time from the raise of an event to its conversion is derived in :doc:`core`, and it is well inside that window.

Loss record
~~~~~~~~~~~

A loss record is the first record after the export link returns, after a stamp-domain reset ends, or after a core reset ends, when any record was lost. A stamp-domain reset can give a second loss record with cause bit 1, after the records that waited in the record FIFO through the reset, for the records that the core could not write during it. Records are lost only while the export link is down, while the transmitter is stopped for a reset of the export PHY (see Flash and reboot registers) or while the stamp domain is in reset, and messages only when a core reset cuts them off.

.. list-table::
   :header-rows: 1

   * - Bits
     - Width
     - Field
   * - 127:124
     - 4
     - type, 4
   * - 123:120
     - 4
     - cause: bit 0 export link down, bit 1 stamp-domain reset, bit 2 core reset
   * - 119:88
     - 32
     - order records lost
   * - 87:72
     - 16
     - exception records lost
   * - 71:56
     - 16
     - event records lost
   * - 55:48
     - 8
     - summary and loss records lost
   * - 47:0
     - 48
     - disciplined time at which the loss ended

The widths add up to 4 + 4 + 32 + 16 + 16 + 8 + 48 = 128. Counts saturate at their maximum.

A core reset cuts off every message that the merge has released and the core has not finished when the reset asserts. These are the message popped on that clock edge, the message at the merge output, the messages in the session, book and record stages, and a message record held back one slot by a loss record. That makes at most four messages, or five while a record is held. Each cut-off order is counted in the order records lost, and each cut-off acknowledgement in the exception records lost, whether or not it would have given an exception record.

A cut-off message leaves its window entry and session state as far as the stage it had reached wrote them. With the pop on the clock edge that ends slot n − 1, a reset that asserts on the edge that ends k = 4 of slot n + 1 (11 edges after the pop) or later finds the window entry and, for an order, the session state written, as if the message had been audited. A reset that asserts earlier leaves both untouched, as if the message had never arrived. A cut-off first acknowledgement is counted in its histogram only when the reset asserts on the edge that ends slot n + 2, the last edge on which it is still cut off. The in-book flags are cleared by the book clears after the reset in either case. The loss record counts both kinds alike, so after a core reset an acknowledgement of a cut-off order may be matched to it or be reported ``NEVER_SEEN``, and a copy of a cut-off order may be classed ``DUPLICATE`` or be taken as new.

With slots numbered as in the core pipeline (see :doc:`core`), the merge pops a message on the clock edge that ends slot n − 1 and presents it in slot n. A reset that asserts on that edge or later cuts it off, up to the edge that ends k = 4 of slot n + 3 for an order or an exception, whose record leaves at the end of that slot, and up to the edge that ends slot n + 2 for an acknowledgement that gives no record, which has then left the book stage. The record stage keeps its loss counts through the reset, so the counts of an earlier stamp-domain reset are sent too. The first record after the core reset is the loss record, with cause bit 2 set when the reset cut off a message. The record counters (0x000400 + 5 and 6) count these messages in the same way.

While a loss record is followed by message records in every slot, each of those records leaves one slot later than it would otherwise. The record of a message that reaches the record stage in slot n + 3 then leaves at the end of slot n + 4, so a core reset cuts off such a message up to the edge that ends k = 4 of slot n + 4, and the held record is the fifth message that the reset can cut off.

A core reset loses no event and no folded exception, so neither is counted in the loss record. The record stage keeps its event queue, the event it holds for each source and its fold counts through the core reset, and it keeps taking events while the reset is held. Events queued when the reset asserts, or raised while it is held, are written after the loss record in the order they were raised, in the first slots without a message record. The exceptions folded before the reset are counted in the next summary record, together with those folded after it, and an exception folded on the edge at which the reset asserts is in those counts and is not cut off. Events held in the units that raise them survive too:

* A ``TAP_DOWN`` or ``TAP_UP`` that the liveness logic has raised and not yet passed on is passed on during or after the reset. The liveness logic sees the reset through two flops, so a tap declared down on the reset's first two edges raises its ``TAP_DOWN`` and gets its receive reset as at any other time. A tap whose link or clock is lost later in the reset is declared down when the reset ends if the loss lasts until then, and a loss that begins and ends within the reset is not seen.
* The time base sends its status to the core continuously through a handshake. After a core reset the core compares the first status it receives with the status it last reported, and reports a lock or a change of holdover that it has not reported, so a change in flight across the crossing at the reset is reported from the next status.
* A ``CLEAR_DONE``, ``BAND_MOVED`` or ``BAND_LOADED`` that a book engine has raised but not yet sent waits for the engine's slot phase (k = 1 for the bid side, k = 3 for the ask side) through the reset, and is sent at that phase during or after the reset with the argument it was raised with. Only the device reset clears it. A clear that a core reset interrupts ends without its ``CLEAR_DONE``, and the clear of both sides that the core reset starts sends its own.

Summary record
~~~~~~~~~~~~~~

When the record FIFO passes its high mark (see :doc:`core`), exception records are folded into per-gateway counts instead of being queued, so order records are never held back. A summary record carries the counts once the FIFO falls below its low mark, and the counts restart.

.. list-table::
   :header-rows: 1

   * - Bits
     - Width
     - Field
   * - 127:124
     - 4
     - type, 5
   * - 123:122
     - 2
     - time status
   * - 121:95
     - 27
     - disciplined time, low 27 bits
   * - 94:80
     - 15
     - reserved, 0
   * - 79:60
     - 20
     - exceptions folded, gateway 0
   * - 59:40
     - 20
     - gateway 1
   * - 39:20
     - 20
     - gateway 2
   * - 19:0
     - 20
     - gateway 3

The widths add up to 4 + 2 + 27 + 15 + 4 × 20 = 128. Counts saturate at 2^20 − 1.

Export port
-----------

The export port is a full-duplex gigabit RGMII port. The appliance has one MAC address and one IPv4 address (``MAC_ADDRESS``, ``IP_ADDRESS``). It answers ARP requests for its IP address, accepts register requests on UDP port ``REGISTER_PORT``, and sends record batches to ``HOST_MAC``, ``HOST_IP`` and ``HOST_PORT``. Received frames with a bad FCS, another destination, or another protocol or port are counted and dropped.

Batch frame
~~~~~~~~~~~

A batch is an Ethernet II frame with an IPv4 header (20 bytes, no options, don't-fragment set, TTL 64, header checksum filled) and a UDP header (checksum 0), whose payload is a 16-byte batch header followed by 1 to 88 records.

.. list-table:: Batch header
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 0
     - 2
     - magic, 0x4F47
   * - 2
     - 1
     - version, 1
   * - 3
     - 1
     - record count, 1 to 88
   * - 4
     - 4
     - batch sequence, one more than the previous batch's
   * - 8
     - 1
     - time status
   * - 9
     - 1
     - reserved, 0
   * - 10
     - 6
     - disciplined time when the batch was closed

A batch is closed when it holds 88 records or when its oldest record has waited ``FLUSH_TICKS`` (default 2,048 ticks, 16.4 µs). A full batch is 14 + 20 + 8 + 16 + 88 × 16 + 4 = 1,470 bytes. The IPv4 identification is the low 16 bits of the batch sequence, both UDP ports are ``PORTS`` bits 31:16, and the batch sequence counts only batches that were sent.

Register bus
~~~~~~~~~~~~

A register request is a UDP datagram to ``REGISTER_PORT`` (default 20,296). Its payload is an 8-byte header and 1 to 32 operations of 8 bytes. The appliance answers each request with one datagram to the request's source address and port, placed between batches, with the same layout: magic 0x4F53, the same tag, and each operation with its status and its data.

.. list-table:: Register request header
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 0
     - 2
     - magic, 0x4F52 (response 0x4F53)
   * - 2
     - 1
     - version, 1
   * - 3
     - 1
     - operation count, 1 to 32
   * - 4
     - 4
     - tag, echoed

.. list-table:: Register operation
   :header-rows: 1

   * - Offset
     - Size
     - Request
     - Response
   * - 0
     - 1
     - 1 read, 2 write
     - status: 0x81 read done, 0x82 write done, 0xC1 no such register, 0xC2 busy (refused), 0xC3 timed out
   * - 1
     - 3
     - register address (32-bit words)
     - the same
   * - 4
     - 4
     - write data, ignored for a read
     - read data, or the write data

Operations are carried out in order, one at a time. An operation code other than 1 or 2, a read of a write-only register or a write of a read-only one answers 0xC1 and does nothing. On 0xC1, 0xC2 or 0xC3 the data field echoes the request. The answer comes from ``REGISTER_PORT`` and uses the addresses in force when the request is taken from the request FIFO, so a request queued behind a write of an address is answered from the new value. A request with a wrong magic or version, an operation count of 0 or above 32, or IP and UDP lengths that do not match the count is counted and dropped without an answer. The UDP checksum of a request is not checked. The appliance answers an ARP request, sent to the broadcast address or to its own, whose target is its IP address. An operation on a core memory waits for a spare core slot and times out after 1 ms. An access in progress when its unit's domain is reset answers 0xC3, and one that arrives during the reset waits for its end. After the device reset, a histogram access also waits until the histograms are cleared (6.84 µs). A request that arrives while the register path is still answering an earlier one waits in the request FIFO (2 requests). When that is full, the request is dropped and counted. Register responses that become ready while the export link is down, or while the transmitter is stopped for a reset of the export PHY, are dropped.

Register map
------------

All registers are 32 bits wide. Bits outside a register's fields read 0 and are ignored when written. Addresses are word addresses. Counters wrap at 2^32. A read of a counter does not clear it. Unused addresses answer 0xC1. A write to a read-only register answers 0xC1.

General registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000000
     - ``ID``
     - R
     - 0x4F47xxxx, where the low 16 bits are the number of audited sessions (0x4F470230 for 560)
   * - 0x000001
     - ``BUILD``
     - R
     - the first 32 bits of the commit hash that the image was synthesized from (its first eight hex digits)
   * - 0x000002
     - ``STATUS``
     - R
     - bit 0 time locked, bit 1 holdover, bits 3:2 book valid (ask, bid), bits 5:4 book incomplete, bits 7:6 move busy, bits 9:8 clear busy, bit 10 export link up, bits 23:16 tap up
   * - 0x000003
     - ``CONTROL``
     - RW
     - bits 7:0 tap enable (reset 0xFF), bit 8 bid band load mode, bit 9 ask band load mode
   * - 0x000004
     - ``SCRATCH``
     - RW
     - no effect
   * - 0x000005
     - ``DOMAIN_RESET``
     - W
     - bit 0 core, bit 1 stamp, bit 2 management, bit 3 export receive, bits 15:8 tap receive domains. Each domain whose bit is 1 is held in reset for 10.24 µs, starting 20 µs after the write or once the last byte of the answer has left the export port (or the answer was dropped because the export link is down), if that is later, so that the answer leaves first, then released. The core reset starts and ends two to three core cycles after its hold. A reset is pending from its write until 0.64 µs after its start is requested, which is 20.64 µs after the write when the answer has left by then, and about 0.5 µs after the reset starts. A write while a reset is pending, or a ``PHY_CONTROL`` reset is, answers 0xC2 with its data echoed and changes nothing. The pending reset keeps its domains and its start, and no domain of the refused write is reset. A write after that starts a reset of its own, even while the domains of the earlier one are still held. See :doc:`clocks` for what each reset does
   * - 0x000006
     - ``VERSION``
     - R
     - bits 30:16 major and bits 15:0 minor version of the image (1.0 reads 0x00010000, 1.1 reads 0x00010001), bit 31 set when the checkout it was synthesized from differed from its commit
   * - 0x000008
     - ``MAC_ADDRESS_LOW``
     - RW
     - appliance MAC address, low 32 bits
   * - 0x000009
     - ``MAC_ADDRESS_HIGH``
     - RW
     - high 16 bits
   * - 0x00000A
     - ``IP_ADDRESS``
     - RW
     - appliance IPv4 address
   * - 0x00000B
     - ``HOST_MAC_LOW``
     - RW
     - record destination MAC address, low 32 bits
   * - 0x00000C
     - ``HOST_MAC_HIGH``
     - RW
     - high 16 bits
   * - 0x00000D
     - ``HOST_IP``
     - RW
     - record destination IPv4 address
   * - 0x00000E
     - ``PORTS``
     - RW
     - bits 31:16 record source and destination port, bits 15:0 ``REGISTER_PORT``
   * - 0x00000F
     - ``FLUSH_TICKS``
     - RW
     - bits 15:0, batch flush time in ticks (reset 2,048), bits 31:16 read back as written and have no effect

The reset values of the addresses are 02-00-00-00-00-01, 192.168.1.10 for the appliance and FF-FF-FF-FF-FF-FF, 192.168.1.1, port 20,295 for the host.

Book registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000010
     - ``BOOK_COMMAND``
     - W
     - bit 24 side, bits 3:0 command: 1 ``CLEAR``, 2 ``CONFIRM``. Refused with ``BUSY`` while that side clears or moves
   * - 0x000011
     - ``MOVE_BASE``
     - RW
     - new band base for the next move
   * - 0x000012
     - ``MOVE_COMMAND``
     - W
     - bit 24 side, bits 9:0 symbol. Starts a move of that symbol's band to ``MOVE_BASE``
   * - 0x000013
     - ``LEVEL_VALUE``
     - RW
     - quantity for the next level load
   * - 0x000014
     - ``LEVEL_LOAD``
     - W
     - bit 24 side, bits 17:8 symbol, bits 7:0 tick. Sets the level to ``LEVEL_VALUE``
   * - 0x000015
     - ``LEVEL_READ``
     - W
     - bit 24 side, bits 17:8 symbol, bits 7:0 tick. Reads the level into the next two registers
   * - 0x000016
     - ``LEVEL_QUANTITY``
     - R
     - quantity of the level last read
   * - 0x000017
     - ``LEVEL_STATUS``
     - R
     - bit 0 clamped, bit 1 incomplete, bit 2 parity error, bit 31 read done
   * - 0x000018
     - ``HISTOGRAM_CLEAR``
     - W
     - bits 3:0 gateways whose histograms are cleared. The write is answered when the clear ends. The clear writes zero to two bins of each named gateway in every core slot, whatever the traffic, so it ends 256 slots (20.48 µs) after the write reaches the core, and the answer comes about 21 µs after the request arrives, far inside the 1 ms timeout. Register operations after it wait for the answer, so a histogram read sent during the clear reads the cleared bins. A write of 0 is answered at once. A core reset during the clear answers the write 0xC3 and leaves the bins partly cleared, so you write it again
   * - 0x020000 + 0x400 × side + symbol
     - ``BAND_BASE``
     - R, W in band load mode
     - band base of the symbol

Time registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000020
     - ``TIME_LOW``
     - R
     - T, low 32 bits. Reading it latches the high part
   * - 0x000021
     - ``TIME_HIGH``
     - R
     - T, high 16 bits
   * - 0x000022
     - ``RAW_LOW``
     - R
     - R, low 32 bits, latched with ``TIME_LOW``
   * - 0x000023
     - ``RAW_HIGH``
     - R
     - R, high 16 bits
   * - 0x000024
     - ``TIME_SECONDS``
     - RW
     - the whole second that the next PPS marks, applied at first lock
   * - 0x000025
     - ``FREQUENCY_ERROR``
     - R
     - stamp clock cycles per 10 MHz second minus 125,000,000, signed
   * - 0x000026
     - ``PHASE_ERROR``
     - R
     - T at the last PPS minus the whole second, in ticks, signed
   * - 0x000027
     - ``TIME_CONTROL``
     - RW
     - bit 0 discipline enable (reset 1), bit 1 force holdover

Flash and reboot registers
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000040
     - ``FLASH_DATA``
     - RW
     - write: bits 7:0 byte to send, bit 8 keep chip select asserted after the byte. Read: bits 7:0 byte received, bit 31 busy
   * - 0x000041
     - ``FLASH_STATUS``
     - R
     - bit 0 the last command was refused because it addressed the golden image
   * - 0x000050
     - ``REBOOT``
     - W
     - writing 0x5EB00700 pulses ``reboot_n`` (wired to PROGRAMN) for 1 µs
   * - 0x000060
     - ``MDIO_COMMAND``
     - W
     - bit 31 bus (0 left, 1 right), bit 30 read, bits 25:21 PHY, bits 20:16 register, bits 15:0 write data. Answers 0xC2 and sends nothing while a transaction runs or while MDIO is held for the PHYs (``MDIO_STATUS`` bit 30)
   * - 0x000061
     - ``MDIO_STATUS``
     - R
     - bit 31 busy, bit 30 held for the PHYs, bits 15:0 read data
   * - 0x000062
     - ``PHY_CONTROL``
     - RW
     - write: bits 8:0 PHYs to reset (bit t tap t's PHY, bit 8 the export PHY). Read: bits 8:0 PHYs whose ``phy_reset_n`` is low, bit 31 MDIO held for the PHYs

The flash programmer sends each byte on the SPI bus as it is written, except the first four bytes of a chip-select period. It holds those back until it has the command and its 24-bit address. It refuses a program or erase (0x02, 0x32, 0x20, 0x52, 0xD8) whose address is at or above the golden boundary, a chip erase (0x60, 0xC7), a status register write (0x01, 0x31) and every command with a 4-byte address (0x12, 0x21, 0x3E, 0xDC). For a refused command it sends nothing, ends the chip-select period and sets ``FLASH_STATUS`` bit 0. Otherwise it sends the four bytes and carries on. The flash layout and the golden boundary are given under Configuration in :doc:`clocks`.

Every PHY reset is followed by a wait before MDIO may reach the PHYs. MDIO is held from the start of the device reset, and from a ``PHY_CONTROL`` write that names at least one PHY, until ``PHY_WAIT_CYCLES`` oscillator cycles after the PHYs' reset ends (20 ms of reset and 100 ms of wait in the image, see PHY reset in :doc:`clocks`). While it is held, ``MDIO_STATUS`` bit 30 and ``PHY_CONTROL`` bit 31 read 1, and an ``MDIO_COMMAND`` write answers 0xC2 and is not carried out, because no port accepts a transfer while the logic behind it is in reset. Send the command again once bit 30 reads 0. The hold covers every PHY on both buses, whichever PHYs were reset.

A ``PHY_CONTROL`` write is handled like a ``DOMAIN_RESET`` write. The PHYs it names go into reset 20 µs after the write or once its answer has left the export port or was dropped, if that is later, and once no MDIO transaction runs. A ``PHY_CONTROL`` or ``DOMAIN_RESET`` write while either is pending answers 0xC2 and changes nothing. A write of 0 is answered and does nothing.

Resetting the export PHY (bit 8) takes down the export link. At the point where the reset would start, the transmitter first stops, finishes the frame on the wire (a full batch takes 11.9 µs) and starts no other, and the PHYs go into reset only then, so the export PHY receives nothing while it is in reset. From the stop on, records are lost and counted and register answers are dropped. The export link is down (``STATUS`` bit 10 and LED 3 off) from the start of the PHY's reset until the in-band status reports the link up after the reset ends. When records were lost, the first record after that is a loss record with cause bit 0.

Tap registers
~~~~~~~~~~~~~

Tap t has a block of 16 registers at 0x000100 + 16 × t.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Description
   * - 0
     - ``TAP_STATUS``
     - bit 0 up, bit 1 link, bit 2 speed 1000 Mb/s, bit 3 clock running, bit 4 receive domain in reset, bits 15:8 the down reason that the tap's last ``TAP_DOWN`` reported, zero while the tap is up
   * - 1
     - ``frames``
     - frames accepted
   * - 2
     - ``fcs_errors``
     -
   * - 3
     - ``runts``
     -
   * - 4
     - ``oversize``
     -
   * - 5
     - ``foreign``
     -
   * - 6
     - ``bad_type``
     -
   * - 7
     - ``fifo_drops``
     -
   * - 8
     - ``late``
     - messages released behind the release point
   * - 9
     - ``down_events``
     -
   * - 10
     - ``stop_drops``
     - accepted frames whose message was not yet written when the receive clock stopped

The device reset clears every tap counter. A core reset clears only ``late``, together with the merge's release point. It keeps ``down_events``, as it keeps the admission state of every tap, and the other tap counters, which only the device reset clears.

Gateway registers
~~~~~~~~~~~~~~~~~

Gateway g has a block of 16 registers at 0x000200 + 16 × g.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Description
   * - 0
     - ``orders``
     - order records
   * - 1
     - ``first_acks``
     -
   * - 2
     - ``later_acks``
     -
   * - 3
     - ``expired``
     -
   * - 4
     - ``exceptions``
     - exception records, including folded ones
   * - 5
     - ``folded``
     - exceptions folded into summary records
   * - 8 + class
     - ``class_counts``
     - orders of each class, 0 to 6

Offsets 6, 7 and 15, and any write to the block, answer 0xC1. Orders are counted under the gateway of their tap. First and later acknowledgements are counted under the gateway of the order's entry, and expired acknowledgements and every exception under the gateway of their own tap.

Book counters
~~~~~~~~~~~~~

Side s has a block of 16 registers at 0x000300 + 16 × s: 0 ``updates``, 1 ``clamps``, 2 ``moves``, 3 ``dropped_quantity`` (low 32 bits), 4 ``parity_errors``, 5 ``clears``. ``updates`` counts every add and every subtraction, clamped or not, and no level load. ``clears`` counts every clear that ends, the power-up clear and confirms included. ``parity_errors`` counts every SRAM read that fails its check, level reads included. Offsets 6 to 15 and writes answer 0xC1.

Band bases are 0 after the device reset and survive a core reset. After the power-up clear both books are valid and incomplete.

Record counters
~~~~~~~~~~~~~~~

At 0x000400: 0 to 4 records sent by type (order, exception, event, loss, summary), 5 to 9 records lost by type, 10 batches sent, 11 register requests answered, 12 register requests dropped (malformed, or refused by a full request FIFO), 13 export frames dropped. A frame is dropped when its FCS or preamble is bad or it carries an RGMII receive error, when it is shorter than 64 bytes, is addressed to another MAC address, carries another EtherType, is not UDP, carries IP options or a fragment, has a bad IPv4 header checksum or an IPv4 total length past the end of the frame, or is for another IP address or port, when it is an ARP request for another address or meets a full request FIFO, or when it arrives during an export receive reset. A frame counts as arriving during the reset when the reset is asserted in any export receive clock cycle from the one that registers its last byte to the fourth after it, because the reset then clears the frame or its judgement. Every frame on the port is therefore taken as a request, counted in counter 12 or counted here, exactly once. Ordinary broadcasts on the port are counted too.

Histograms
~~~~~~~~~~

Gateway g's histogram is at 0x010000 + 0x200 × g + bin, 512 bins of 32 bits that saturate. A latency of L ticks goes into bin L when L < 16. Otherwise, with E the position of the highest set bit of L (E ≥ 4) and M the four bits below it, it goes into bin 16 + 16 × (E − 4) + M, so each power of two is split into 16 bins. Latencies are measured modulo 2^32 ticks (34.4 s). The highest bin reached is 16 + 16 × 27 + 15 = 463, and bins 464 to 511 stay zero.

Meeting requests
----------------

The table gives the outcome wherever two requests can meet on one address or resource.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two messages for one session, in consecutive slots
     - The second sees the first's window update. The session stage finishes its read and write of an entry within its own slot.
   * - Two updates to one level, at any spacing
     - Each update sees the result of every earlier one, in merge order. The in-flight table forwards a value from its read until a later read would return it from the SRAM.
   * - Two acknowledgements into one histogram bin
     - Both are counted, in merge order. A bin is read and written within one slot.
   * - Equal stamps on two taps
     - The lower tap is released first.
   * - A register access and traffic on one core memory
     - The access is carried out in a spare slot, between two messages, so it sees every earlier message and no later one. A level load is ordered like an update.
   * - A band move and updates of its side
     - The move runs between two messages. Every message before it was applied with the old base, every message after it with the new base.
   * - A band move and updates of the other side
     - The merge is held during the move, so they wait.
   * - A clear and updates of its side
     - Updates during the clear are not applied and their orders report ``NOT_VALID``. Messages before the clear were applied, messages after it see an empty book.
   * - A clear and a band move of one side
     - A move command is refused with ``BUSY`` while the side clears, and a clear command while it moves.
   * - A histogram clear and acknowledgements
     - The clear writes two bins of each named gateway at k = 0 and 1 of every slot, before the slot's histogram read. An acknowledgement counted in a bin before the bin is cleared is lost to the clear, one counted after it is kept, and every one counted after the answer is kept.
   * - A counter read and its increment
     - The read returns the value before or after the increment. The order is free.
   * - Two register requests
     - They are answered one at a time, in arrival order.
   * - A record and the export link going down
     - A record that has started on the wire is finished. A record not yet sent is counted as lost.
