Host tools
==========

The host tools are one Python 3 package, ``host/heifer_oga_host``, with one command, ``hoga``. It speaks the register bus of the export port, updates the primary image in the configuration flash, captures the record stream raw at the full batch rate and decodes a capture afterwards. It uses the standard library only. Every register name comes from one table, ``host/heifer_oga_host/registers.json``, which a check holds against the RTL and against :doc:`interface`.

The client keeps the transport apart from the frames. ``RegisterClient`` builds requests, matches answers and decides what may be sent again, and it reaches the appliance through any object with ``send(payload)`` and ``receive(timeout)``. ``UdpTransport`` is the one for a board, and the tests plug in a model of the appliance instead (``host/tests/appliance_model.py``).

Installing
----------

Nothing needs to be installed beyond Python 3.9 or later. Run the entry script from the checkout, or link it into your path:

.. code-block:: sh

   host/hoga --help
   ln -s "$PWD/host/hoga" ~/bin/hoga
   PYTHONPATH=host python3 -m heifer_oga_host --help     # the same command as a module

The host must sit on the export link, on the subnet of the appliance's ``IP_ADDRESS``. The appliance answers register requests on UDP port 20,296 and sends batches to ``HOST_IP``, port 20,295, until you change ``PORTS`` (see Register map in :doc:`interface`). Give the appliance's address with ``--appliance`` or the ``HOGA_APPLIANCE`` variable (192.168.1.10 when neither is set).

.. list-table:: Options before the command
   :header-rows: 1

   * - Option
     - Default
     - Meaning
   * - ``--appliance``
     - ``HOGA_APPLIANCE`` or 192.168.1.10
     - the appliance's IPv4 address
   * - ``--register-port``
     - 20296
     - ``REGISTER_PORT``
   * - ``--timeout``
     - 0.25 s
     - how long to wait for one answer
   * - ``--retries``
     - 3
     - how often a read request without an answer is sent again
   * - ``--map``
     - the package's ``registers.json``
     - another register map
   * - ``-v``
     - off
     - report late answers, foreign datagrams and every send again

Commands
--------

The examples below ran against the appliance model (``python3 host/tests/appliance_model.py --update-image update.bit``) on the loopback interface at commit 6d2d158, with ``--appliance 127.0.0.1``. The values are the model's, not a board's. The model implements the register map with its reset values, the flash path, the reboot and the MDIO hold, and nothing of the core.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``status``
     - reads ID, VERSION, BUILD, every flag of ``STATUS``, ``CONTROL``, ``TIME_CONTROL``, ``MDIO_STATUS``, ``PHY_CONTROL`` and ``FLASH_STATUS``, the time base, and every counter of the taps, gateways, book sides and record path
   * - ``read NAME...``
     - reads registers by name (``STATUS``, ``frames[2]``, ``class_counts[1][4]``), by address (``0x00040A``), or every instance of a name (``frames``)
   * - ``write NAME VALUE``
     - writes one register by name or address
   * - ``reset DOMAIN...``
     - writes ``DOMAIN_RESET`` (domains ``core``, ``stamp``, ``management``, ``export_receive``, ``tap0`` to ``tap7``)
   * - ``phy-reset PHY...``
     - writes ``PHY_CONTROL`` (PHYs ``tap0`` to ``tap7``, ``export``)
   * - ``mdio-read``, ``mdio-write``
     - one MDIO transaction through ``MDIO_COMMAND``, waiting for ``MDIO_STATUS`` busy to clear
   * - ``histogram GATEWAY``
     - reads the 512 bins of a gateway and lists those that are not empty, with their latency range
   * - ``histogram-clear GATEWAY...``
     - writes ``HISTOGRAM_CLEAR``
   * - ``band-load SIDE FILE``
     - enters band load mode, writes ``BAND_BASE`` for every line of the file, then leaves band load mode, which clears the side
   * - ``band-move SIDE SYMBOL BASE``
     - writes ``MOVE_BASE`` and ``MOVE_COMMAND``, and with ``--wait`` polls ``STATUS`` until the move has ended
   * - ``flash-update IMAGE``
     - programs and verifies the primary image, reboots and reports the running image
   * - ``reboot``
     - reboots and reports the running image
   * - ``identify``
     - reads ID, VERSION and BUILD
   * - ``capture FILE``
     - writes the record stream raw to a file
   * - ``decode FILE``
     - decodes a capture, pcap or pcapng file into CSV or JSON lines

``status`` prints every flag by name. Its tables are shortened here::

   $ hoga status
   appliance 127.0.0.1:20296
     ID 0x4F470230 (560 sessions), VERSION 0x00010001 (1.1), BUILD 0x0A0B0C0D
     STATUS         0x00FF043D
       time_locked        1
       holdover           0
       book_valid         bid ask
       book_incomplete    bid ask
       move_busy          none
       clear_busy         none
       export_link_up     1
       tap_up             tap0 tap1 tap2 tap3 tap4 tap5 tap6 tap7
     CONTROL        0x000000FF
       tap_enable         tap0 tap1 tap2 tap3 tap4 tap5 tap6 tap7
       bid_band_load      0
       ask_band_load      0
     ...
   time base: locked, TIME_SECONDS 0, FREQUENCY_ERROR 0, PHASE_ERROR 0, FLUSH_TICKS 2048
     T 191820966 ticks, R 68364177 ticks, T - R 123456789 ticks (latched together)
   taps:
     tap  TAP_STATUS  frames  fcs_errors  runts  oversize  foreign  bad_type  fifo_drops  late  down_events  stop_drops
     0        0x000F       0           0      0         0        0         0           0     0            0           0
     ...
     tap 0: up 1, link 1, speed_1000 1, clock_running 1, in_reset 0, down_reason none
     ...
   gateways:
     gateway  orders  first_acks  later_acks  expired  exceptions  folded  IN_ORDER  GAP  DUPLICATE  REORDER  OVERFLOW  BEHIND  NO_SESSION
     0             0           0           0        0           0       0         0    0          0        0         0       0           0
     ...
   sides:
     side  updates  clamps  moves  dropped_quantity  parity_errors  clears
     bid         0       0      0                 0              0       0
     ask         0       0      0                 0              0       0
   records:
     sent order 0, exception 0, event 0, loss 0, summary 0
     lost order 0, exception 0, event 0, loss 0, summary 0
     batches_sent 0, requests_answered 0, requests_dropped 0, frames_dropped 0

``T - R`` is the offset of the disciplined time, read from ``TIME_LOW`` and ``RAW_LOW`` in one request, so both were latched together. Right after first lock it is the first-lock step (see `Time of a record`_).

Registers are read and written by name or address. Each line gives the name, the address, the value in hex and decimal, and the fields::

   $ hoga read STATUS
   STATUS                   0x000002  0x00FF043D 16712765  (time_locked 1, holdover 0, book_valid bid ask, book_incomplete bid ask, move_busy none, clear_busy none, export_link_up 1, tap_up tap0 tap1 tap2 tap3 tap4 tap5 tap6 tap7)
   $ hoga read frames
   frames[0]                0x000101  0x00000000 0
   ...
   frames[7]                0x000171  0x00000000 0
   $ hoga read ID 0x7
   ID                       0x000000  0x4F470230 1330053680
   (not in the map)         0x000007  no such register (0xC1)
   $ hoga write SCRATCH 0x12345678
   SCRATCH                  0x000004  0x12345678 written
   $ hoga write TIME_CONTROL 3
   TIME_CONTROL             0x000027  0x00000003 written  (discipline_enable 1, force_holdover 1)

Resets, MDIO and histograms::

   $ hoga reset core
   DOMAIN_RESET 0x00000001 written: core held in reset for 10.24 us from 20 us on
   $ hoga phy-reset tap2
   PHY_CONTROL 0x00000004 written: tap2 reset for 20 ms, MDIO held a further 100 ms
   $ hoga mdio-read --bus left --phy 2 --register 2
   MDIO bus left PHY 2 register 2: 0x7949
   $ hoga mdio-write --bus left --phy 2 --register 0 --value 0x1140
   MDIO bus left PHY 2 register 0: 0x1140 written
   $ hoga histogram 0
   gateway 0: 30 latencies
      bin   ticks from           to        ns from      count
       40           48           49            384          3
       41           50           51            400         17
       42           52           53            416          9
       57          100          103            800          1
   $ hoga histogram-clear 0 1
   HISTOGRAM_CLEAR 0x3 answered: the histograms of gateway(s) 0 1 are cleared

The MDIO read above was sent while MDIO was still held after the ``phy-reset``. It answered 0xC2, and the client sent it again once ``MDIO_STATUS`` bits 31 and 30 read 0.

Band bases are loaded from a file of lines ``symbol base`` (``#`` starts a comment), and a band is moved with ``band-move``::

   $ hoga band-load bid bands.txt
   band load: bid side in band load mode, its book is not valid
   band load: 3 band base(s) written
   band load: band load mode left, which starts a clear of the bid side (about 7 ms)
   $ hoga band-move ask 42 2000 --wait
   band move: symbol 42 of the ask side moves to base 2000
   band move: done, moves 1, dropped_quantity 0

``band-load`` reads ``CONTROL`` and writes it back with the side's load bit, so the tap enables are kept. Confirm the side with ``hoga write BOOK_COMMAND 0x01000002`` (ask) or ``0x00000002`` (bid) once the clear has ended and the levels are loaded.

Status and errors
-----------------

Every answer is matched to its request by the tag and by the source address and port, which must be the appliance's ``REGISTER_PORT``. An answer with another tag is a late answer to an earlier request and is dropped, and so is a datagram from any other source. An answer with the right tag that is malformed (magic, version, count, length, an address that is not the one asked for, or an unknown status) stops the command.

.. list-table:: Operation status
   :header-rows: 1

   * - Status
     - Meaning
     - What the client does
   * - 0x81
     - read done
     - prints the value
   * - 0x82
     - write done
     -
   * - 0xC1
     - no such register: an unused address, a read of a write-only register, a write of a read-only one, or a ``BAND_BASE`` write outside band load mode
     - reports it, exit 5
   * - 0xC2
     - busy, refused, nothing changed
     - sends ``MDIO_COMMAND`` again once ``MDIO_STATUS`` bits 31 and 30 read 0, and ``DOMAIN_RESET`` or ``PHY_CONTROL`` again 1 ms later, for at most 0.5 s (``--hold-wait``) and 1 s. Every other 0xC2 is reported, exit 5: a book command or move while the side clears or moves, ``LEVEL_LOAD`` or ``LEVEL_READ`` while the side is not valid, a ``BAND_BASE`` write during a move, a ``TIME_SECONDS`` write after first lock
   * - 0xC3
     - timed out: a core memory access found no spare slot within 1 ms, the unit's domain was reset while the access was in progress, or a core reset cut a histogram clear short
     - reports it, exit 5. A cut histogram clear leaves the bins partly cleared, so run the clear again

The specification asks for ``MDIO_COMMAND`` and ``DOMAIN_RESET`` to be sent again after 0xC2. ``PHY_CONTROL`` is handled like ``DOMAIN_RESET`` in the specification, so the client treats it the same way.

A request of reads only that has no answer within ``--timeout`` is sent again with a new tag, up to ``--retries`` times, and an answer to any of its tags is taken. A request that holds a write is sent once. When its answer is lost the client stops with exit 4 and says so, because it cannot tell whether the appliance carried the request out, and commands, clears, resets and flash bytes must not be repeated.

.. list-table:: Exit codes
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - done
   * - 1
     - a file or socket error
   * - 2
     - a command-line error, an unknown register name or index, or a write of a register that the map gives as read-only
   * - 3
     - no answer to a read request, after it was sent again
   * - 4
     - the answer to a request with a write was lost; it was not sent again
   * - 5
     - an operation answered 0xC1, 0xC2 or 0xC3
   * - 6
     - a malformed answer
   * - 7
     - flash update: the image was refused, the flash programmer refused a command, the flash stayed busy, or the read-back differs; reboot with ``--build``: another image runs
   * - 8
     - decode: a datagram was refused, or the file ends inside an entry

Updating the flash
------------------

``hoga flash-update`` takes the flash image that ``scripts/make_flash_image.py`` writes, or a bitstream alone, which it places after one page of 0xFF as that script does. It programs only the primary image, from 0x000000 to the end of the bitstream rounded up to a page, and refuses an image that reaches the golden boundary at 0x800000, as the flash programmer does. The golden image and the jump record are left to the first programming (see :doc:`bringup`).

Each step is a short request of ``FLASH_DATA`` writes, as Updating the primary image in :doc:`bringup` lists them:

#. One byte without bit 8 (0x005, a status read) ends any chip-select period left open. An update stopped by a lost answer inside a page program leaves chip select asserted, and without this step the write enable of the next attempt would go out as page data. A status read is harmless as a command of its own, even while the flash is busy, and as page data its page is erased again in the next step. The client then polls the status until the flash is idle.
#. Every 64 KB block up to the end of the image is erased (write enable, 0xD8 and the address), and ``FLASH_STATUS`` is read to see that the programmer did not refuse it. The status is polled until the erase has ended.
#. Every page that is not all 0xFF is programmed: write enable, 0x02, the address and 256 data bytes, nine requests of up to 32 writes, then ``FLASH_STATUS`` and the status poll.
#. The whole range is read back, 256 bytes to a chip-select period, and compared with the image.

A lost answer anywhere stops the update with exit 4 and the step it was in. Run the same command again. It starts from the beginning and closes the open period first, and the test below shows that this ends with a verified image. The client then writes ``REBOOT`` without waiting for the answer, because the reboot line falls at once and the answer is lost, and it reads ID, VERSION and BUILD until the appliance answers, for at most ``--reboot-wait`` seconds (60 unless set)::

   $ hoga flash-update flash.bin --build 0x01020304 --golden-build 0x0A0B0C0D
   flash: flash image flash.bin, 60416 bytes to program from 0x000000
   flash: running now: ID 0x4F470230 (560 sessions), VERSION 0x00010001 (1.1), BUILD 0x0A0B0C0D
   flash: erasing 1 block(s) of 64 KB from 0x000000
   flash: programming 235 page(s) up to 0x00EC00
   flash: reading back 0x000000 to 0x00EC00
   flash: 60416 bytes verified in 2.6 s, 6839 requests
   reboot: REBOOT written, its answer is not awaited because reboot_n falls at once
   reboot: answering again: ID 0x4F470230 (560 sessions), VERSION 0x00010001 (1.1), BUILD 0x01020304
   reboot: the update image runs (BUILD matches the update's commit)

Nothing in the registers says whether the primary or the golden image runs. Both answer on the same addresses, and only ``BUILD`` differs when the two images come from different commits (see Identifying the image in :doc:`bringup`). Give the update's commit with ``--build`` (the first eight hex digits of ``git rev-parse HEAD`` of its checkout), and the golden image's with ``--golden-build``. The client then names the image that runs, and exits 7 when it is not the update. Without ``--build`` it says that the registers do not tell, and whether ``BUILD`` changed across the reboot::

   $ hoga reboot
   reboot: running now: ID 0x4F470230 (560 sessions), VERSION 0x00010001 (1.1), BUILD 0x01020304
   reboot: REBOOT written, its answer is not awaited because reboot_n falls at once
   reboot: answering again: ID 0x4F470230 (560 sessions), VERSION 0x00010001 (1.1), BUILD 0x01020304
   reboot: the registers do not tell which image runs, because no BUILD of the update image was given; BUILD is the same as before the reboot
   $ hoga identify
   ID 0x4F470230 (560 sessions), VERSION 0x00010001 (1.1), BUILD 0x01020304
   the registers do not tell which image runs, because no BUILD of the update image was given

An image whose ``VERSION`` bit 31 is set was built from a checkout that differed from its commit, and the client says that ``BUILD`` alone does not name its source. ``--verify-only`` reads the flash back and compares it without erasing, and ``--no-reboot`` leaves the running image.

A full 560-session image (the 1,249,374-byte bitstream of seed 1 of ``runs/release-1.1``) takes 20 block erases and 4,881 page programs. Against the model in the same process, at commit 6d2d158, the update sent 146,569 requests, 82,994 of them for the read-back, so on a board the update takes that count times the round trip of one request, plus the flash's own erase and program times.

Capturing the record stream
---------------------------

At the full rate the export port carries about 67,600 full batches a second (5.95 M records, 99 MB/s of payload). The decoder takes microseconds a record, so ``hoga capture`` writes the datagrams raw and leaves decoding for later. It asks for a large receive buffer (``--receive-buffer``, 64 MB unless set) and reports what the kernel granted. Linux doubles the request for its own bookkeeping and caps it at ``net.core.rmem_max``, which the capture passes with ``SO_RCVBUFFORCE`` when it runs as root. As another user, raise the cap first:

.. code-block:: sh

   sudo sysctl -w net.core.rmem_max=134217728
   hoga capture run.cap --port 20295 --duration 60

It stops after ``--count`` datagrams, ``--duration`` seconds, ``--idle`` seconds without a datagram, or on Ctrl-C. It checks the batch sequence as it goes, reading only the magic and sequence of each datagram, and it reads the kernel's count of datagrams that this host dropped on a full receive buffer, the ``SO_RXQ_OVFL`` counter carried with every datagram and the socket's line of ``/proc/net/udp`` at the end. It reports the two apart, here in the large-buffer run of ``make host-capture-test`` at commit 6d2d158::

   capture: listening on 127.0.0.1:52583, receive buffer asked 67108864 bytes, kernel granted 134217728 (forced past net.core.rmem_max, the kernel counts its bookkeeping in it)
   capture: 135199 datagrams, 192523376 bytes written to full.cap; 2.000 s from the first to the last datagram's kernel time stamp, 67601 datagrams/s arrived, read in 2.000 s, 67614 datagrams/s
   capture: host drops 0 (datagrams dropped by this host's kernel on a full receive buffer; SO_RXQ_OVFL and /proc/net/udp, which reads 0)
   capture: batch sequence 1 to 135200, 1 gap(s), 1 batch(es) missing, 0 repeated or out of order, 0 datagram(s) that are not batches
   capture: 1 missing batch(es) not dropped by this host, lost before the host socket (on the link, in a switch or in the network interface)

Missing batches beyond the host drops were lost before the socket. The appliance counts only the batches it sent, so its own losses are never gaps. They appear as loss records and in the record counters (``records_lost``). A gap at the very start of a capture is not seen, because the first sequence number is taken as it comes.

The capture file is big-endian:

.. list-table:: Capture file
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 0
     - 8
     - magic, ``HOGACAP1``
   * - 8
     - 4
     - receive buffer granted by the kernel, in bytes
   * - 12
     - 4
     - reserved, 0
   * - 16
     - 16 + length
     - one entry per datagram, then one end entry

.. list-table:: Capture entry
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 0
     - 8
     - receive time in ns since 1970, the kernel's time stamp (``SO_TIMESTAMPNS``)
   * - 8
     - 4
     - datagrams dropped by this host on this socket so far (``SO_RXQ_OVFL``), in the end entry the final count
   * - 12
     - 2
     - length of the UDP payload that follows
   * - 14
     - 2
     - kind: 0 a datagram, 1 the end entry (length 0)

The loopback test below reached the full batch rate. On a board, the network interface's receive ring and its interrupt placement decide the rest, and losses there show as batches lost before the socket. Run the capture on a core of its own (``taskset``) and write to a disk that takes 100 MB/s. A standard packet capture of the export port is an alternative, and ``hoga decode`` reads pcap and pcapng files of Ethernet, Linux cooked or raw IPv4 frames, taking the UDP datagrams to ``--port`` (20,295 unless set) and skipping the rest.

Decoding
--------

``hoga decode`` reads a capture of this tool, a pcap or a pcapng file. The example below decodes the capture of the low-rate test (``test_capture``, run by hand at commit 6d2d158), in which the capture was stopped for a burst of 300 batches and the replay left batch 450 out. It checks the magic, version and record count of every batch against its length, follows the batch sequence (gaps and repeats are reported as they are found), decodes every record into named fields and writes CSV (one column set for every type, empty where a type has no such field) or JSON lines (``--format jsonl``), or nothing (``--format none``). The summary goes to standard error::

   $ hoga decode low.cap > low.csv
   decode: sequence gap: 286 batch(es) missing before batch 401
   decode: sequence gap: 1 batch(es) missing before batch 451
   decode: capture file low.cap: 213 batches, 18744 records, 0 datagram(s) refused, 0 other packet(s) skipped
   decode: records by type: order 18744, exception 0, event 0, loss 0, summary 0
   decode: batch sequence: 2 gap(s), 287 batch(es) missing, 0 repeated or out of order
   decode: host drops recorded by the capture: 286 datagram(s) dropped by this host's kernel, so 1 missing batch(es) were lost before the host socket
   decode: records lost, as the loss records report: orders 0, exceptions 0, events 0, summaries 0 (loss records by cause: export link down 0, stamp-domain reset 0, core reset 0)
   decode: 18744 records in 0.45 s, 41999 records/s
   $ head -2 low.csv
   batch,index,type,time,time_status,time_low,class,gateway,side,position,late,session,sequence,symbol,ioc,quantity_ahead,reason,ack_type,quantity,event,unit,argument,cause,orders_lost,exceptions_lost,events_lost,summaries_lost,folded0,folded1,folded2,folded3
   1,0,order,17592186044216,LOCKED,134217528,IN_ORDER,0,0,EXACT,0,0,0,0,0,0,,,,,,,,,,,,,,,

A batch that fails a check is refused with its own message (wrong magic, wrong version, a record count outside 1 to 88, a length that disagrees with the count, a truncated record, an unknown record type), counted, and left out, and the decoder exits 8 at the end. Class, position, time status, reason, acknowledgement type and event code are written by name. The ``TIME_LOCKED`` argument is written as the signed step. Other arguments are written as numbers, so a ``BAND_MOVED`` argument holds the symbol in bits 63:48 and the dropped quantity below.

Time of a record
~~~~~~~~~~~~~~~~

Order, exception and summary records carry the low 27 bits of their time, and ``time`` is the full 48-bit value. Event and loss records carry all 48 bits. When the record's time status and its batch header's are both ``LOCKED`` or ``HOLDOVER``, or both ``UNLOCKED``, the record is in the header's time base and ``time`` is the latest value not after the header time whose low 27 bits match, as :doc:`interface` specifies.

A record stamped before first lock keeps ``UNLOCKED`` even when its batch closes after the lock. Its T is R, while the header's is R plus the first-lock step, so the decoder extends it against the header time less the step, and ``time`` stays in the record's own, unlocked, time base. It takes the step from the ``TIME_LOCKED`` event with the latest time not after the header time, looking through the whole file, so an event later in the file serves earlier batches too. When the file holds no such event, it takes ``--lock-step`` from you. Read ``T - R`` from ``hoga status`` as soon after first lock as you can. The loop steers the offset by at most 244 ppm from then on, and because an extension across the lock takes the nearest match rather than the latest, a step that is wrong by less than half of 2^27 ticks (0.5 s) still gives the exact time. When neither is known, the record's ``time`` is left empty, ``time_low`` still holds its 27 bits, and the summary counts these records and names the step's source.

Decode rate
~~~~~~~~~~~

``python3 host/tests/decode_rate.py`` decodes 10,000 full batches of mixed records (nine orders in ten). At commit 6d2d158 on this project's build machine, with a load average of 17 on its 15 cores from other work, it gave:

.. list-table::
   :header-rows: 1

   * - Output
     - Records a second
   * - none (checks and summary)
     - 193,594
   * - CSV
     - 60,329
   * - JSON lines
     - 44,059

A second of the stream at the full rate therefore takes about 100 s to write as CSV. Decode long captures in pieces or keep only the summary.

Register map
------------

``registers.json`` lists every register: name, word address, access (``R``, ``W`` or ``RW``), the unit whose decode answers it, reset value (``null`` where the register holds no value of its own, such as a status or a command), fields with their bits, and for a block its index, count and stride (``frames`` has a ``tap`` index of 8 with stride 16, ``histogram`` a ``gateway`` index with stride 0x200 and a ``bin`` index of 512). A few constants sit beside the registers: the two ports, the golden boundary, the reboot key and the session count.

``python3 host/check_register_map.py`` compares it with the address decodes of ``rtl/regbus.v`` and of every unit behind the core and stamp bridges, with the routes that ``regbus.v`` gives each address, with the reset values and constants in ``regbus.v``, and with the register tables and paragraphs of :doc:`interface`: address, name, access, the bits of every field and the reset values that the document states. It fails on any difference and on any decode or table that it cannot read. ``tests/cases/host/registers_moved_address.json`` is the map with ``SCRATCH`` moved to 0x000007, and the check fails on it with::

   RTL: 0x000004 is decoded by regbus (RW) and is not in the map
   RTL: SCRATCH at 0x000007 is decoded by no unit
   document: SCRATCH is at 0x000004, the map says 0x000007
   check_register_map: FAILED, 3 difference(s)

The record counters at 0x000400 have no names in the document, so the check compares their addresses only.

Testing
-------

``make host-test`` runs ``host/tests/run.py``, which ends with a line ``host-test: N passed, N failed``. It takes about 10 s.

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
   * - ``test_frames``
     - request and response frames typed from the register bus tables, every status, and each bad input with its own message: wrong magic or version, operation count 0 and 33, lengths that disagree with the count, a short header, an unknown status, a wrong tag or address echo
   * - ``test_records``
     - every record type typed from the record tables, the batch header, and each bad batch with its own message (magic, version, count 0 and 89, a count that disagrees with the length, a truncated record, an unknown record type); time extension across a 2^27 boundary and across first lock with the event's step, with ``--lock-step`` and with neither; gaps, repeats, host drops and loss sums; pcap and pcapng files; the CSV output and exit codes
   * - ``test_client``
     - names and addresses, a lost read sent again, a lost write never sent again, late and foreign answers dropped, 0xC2 sent again for ``MDIO_COMMAND`` and ``DOMAIN_RESET`` and not for ``MOVE_COMMAND``, the UDP transport
   * - ``test_cli``
     - ``hoga`` over UDP against the model: status, statuses and exit codes 2 to 5, a flash update with reboot
   * - ``test_register_map``
     - the check passes on the committed map, and fails on the moved address, on a changed decode in a copy of the RTL, on a changed bit in a copy of the document, and on a missing RTL file
   * - ``test_flash``
     - against the model of the flash path (chip select, write enable, page program, erase, four bytes held back, the golden area and protected commands refused): the answer inside the fifth page program is dropped, the update stops with chip select asserted, the update started again verifies, and the reboot reports the update image. The same restart without the closing byte fails its verify. A failed update reboots into the golden image, and the golden area is never written
   * - ``test_capture``
     - ``hoga capture`` on the loopback interface at 2,000 batches a second with a 16 KB receive buffer. The capture is stopped for a burst of 300 batches, and the replay leaves one batch out. The host drops and the missing batch are reported apart, and the decoder agrees

``make test`` runs ``make host-test`` among its first stages. ``make host-capture-test`` runs ``host/tests/capture_full_rate.py``, outside ``make test``, in about 10 s. Its replay (``host/tests/replay.py``) sends full batches of 88 records to the loopback interface at 67,600 a second for 2 s, leaving one out, first to a capture with a 64 KB receive buffer, which must drop, then to one with 64 MB. A third run queues 50,000 batches while the capture is stopped and measures how fast it reads them. Every run must report the host drops and the one missing batch apart.

.. list-table:: ``make host-capture-test`` at commit 70d7aa2, load average 17 on 15 cores
   :header-rows: 1

   * - Run
     - Replay
     - Granted
     - Captured
     - Host drops
     - Missing
     - Capture read rate
   * - small buffer
     - 67,050 batches/s
     - 128 KB
     - 67,313
     - 67,886
     - 67,887
     - 33,513 datagrams/s
   * - large buffer
     - 67,600 batches/s
     - 128 MB
     - 135,199
     - 0
     - 1
     - 65,032 datagrams/s, 0.08 s behind the last arrival
   * - queued
     - 112,671 batches/s
     - 128 MB
     - 49,999
     - 0
     - 1
     - 91,278 datagrams/s

The replay fell 1% short of the full rate in the first run and met it in the second. The small buffer's drops depend on the machine's load (18,609 and 82,313 in two runs at 6d2d158). The capture's own limit on this loaded machine is about 91,000 datagrams a second, 35% above the full rate, and in a 10 s run at the full rate at 6d2d158 it read 64,803 a second on average and ended 0.43 s after the last datagram without a drop. The receive buffer therefore carries the difference when other work takes the processor, and a long capture needs a core of its own.

Tested against the RTL
----------------------

``make host-tb``, a stage of ``make test``, runs the tools against the RTL in the top-level testbench (see Host tools against the RTL in :doc:`verification`). From an empty build folder it took 283 s at commit 7181c72 with three jobs on this project's build machine shared with other work (load average 3 to 13): 87 s to build the harness, 88 s for the eight captured cases, 3 s for the comparison and 105 s for the client session.

The harness writes the export port of eight cases to pcap files, and beside each the record that its comparator expects at every place in the stream. ``hoga decode`` must give every record with every field as expected, the times within ±2 ticks. At commit 7181c72 the eight cases gave 11,014 records. Of these, 10,892 order and exception records were compared with the reference model's, 116 event records with the time of their raise and the code, unit and argument of the expected event, and 3 summaries and 1 loss record with the comparator's counts and time window. 426 ``UNLOCKED`` records were extended across the first lock against a ``LOCKED`` header, 390 of them in ``event_time_first_lock``. The largest time difference was 1 tick. The 2 loss records after a stamp-domain reset are still compared with the harness's own reading of them, because the comparator checks only the sum of their counts.

``hoga`` also drives one case through a UDP bridge in the harness, with ``--appliance 127.0.0.1`` and the bridge's port, ``--timeout 3``, because a request takes the simulation up to about 0.6 s of wall time. The session reads ``status`` and the frame counters, resets the core, reads a PHY register over MDIO, has a block erase at the golden boundary refused, and runs a flash update of a 768-byte image that stops when the bridge drops the answer to the fifth request of the second page program. The update started again closes the open chip-select period, erases, programs, verifies and reboots. Its 92 requests took 56 s of wall time.

The testbench cannot load another image, so the reboot is modelled as a board reset: ``reset_n`` is held low after the ``reboot_n`` pulse, and no request passes until 60 µs after it returns. The client therefore reads ID, VERSION and BUILD of the same build again, and every other register at its reset value. That the update image configures and that its BUILD is reported are not tested.

What has not been tried
-----------------------

- The tools have not met a board. Every example and figure here comes from the model or the loopback interface.
- The client has been driven against the RTL only in the top-level testbench, through ``status``, ``read``, ``write``, ``reset``, ``mdio-read``, ``flash-update`` and its reboot. ``band-load``, ``band-move``, ``histogram``, ``histogram-clear``, ``phy-reset``, ``mdio-write`` and ``identify`` ran only against the model. The flash model of the top-level testbench and the model of the flash path in ``host/tests`` are written from :doc:`interface`, so both share its reading of the flash programmer.
- Capture and replay ran on the loopback interface only, without a network interface, its ring buffer or its interrupts.
- pcap and pcapng input was tested on files that the tests and the top-level testbench write, not on files of a packet capture tool. No capture in the tool's own format has been taken of the RTL.
- ``band-load``, ``band-move``, ``histogram-clear`` and ``phy-reset`` ran only against the model, which does not clear or move anything.
