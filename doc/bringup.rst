Bring-up guide
==============

This guide takes a new board from an empty configuration flash to an auditor that stamps, audits and exports. You build a primary and a golden image, write them into the flash, then check the taps, the time base and the export link through the register bus with the host tool ``hoga`` (see :doc:`host`).

Nothing in this guide has been tried on a board. The whole design has only been simulated (the unit testbenches and the top-level testbench with models of the PHYs, the SRAMs, the flash and the PLLs) and placed and routed. Every value below is the one that the RTL and the testbench give, and a board may differ where the models are wrong.

Building the images
-------------------

Build the bitstream of the committed seed with ``make pnr SEED=1``. It synthesizes the design, places and routes it, and writes ``build/pnr/s560_seed1/heifer_oga_top.bit`` with ``ecppack --compress``, together with the timing report and the crossing check. Build from a clean checkout, so that the image reports the commit it was built from and its dirty bit is clear (see `Identifying the image`_).

The golden image is the fallback that the device loads when the primary image does not configure. It should be an image that you have already brought up, and it should come from another commit than the primary image, so that ``BUILD`` tells you which of the two is running. For the first board both images are usually the same bitstream.

Write the flash image with

.. code-block:: sh

   python3 scripts/make_flash_image.py --primary build/pnr/s560_seed1/heifer_oga_top.bit \
       --golden golden.bit --output flash.bin

which prints the layout for a 128 Mbit flash, for example (both images from the 560-session seed 1 bitstream of ``runs/release-1.1``)::

   make_flash_image: 128 Mbit image written to flash.bin
     0x000000  primary image, 1249374 bytes after one page of FF
     0x800000  golden image, 1249374 bytes after one page of FF (golden boundary)
     0xFFFF00  jump record to 0x800000

The layout and the jump record are described under Configuration in :doc:`clocks`. The script refuses a file that is not an ``ecppack`` bitstream for the LFE5U-85F, a golden address off a 64 KB sector, and images that overlap. Use ``--flash-mbit`` for another flash size. The golden address must stay at 0x800000, the boundary built into the design's flash programmer.

Programming the flash
---------------------

First programming
~~~~~~~~~~~~~~~~~

The register bus cannot write the golden image, the jump record or the flash's status register, because the flash programmer refuses them (see `Protected commands`_). The first time, write the whole of ``flash.bin`` with a flash programmer on the board's JTAG or SPI header, and set the flash's block protection over the upper half (0x800000 to 0xFFFFFF) with the same programmer. This project provides no tool for that step.

Updating the primary image
~~~~~~~~~~~~~~~~~~~~~~~~~~

Later updates of the primary image go over the register bus. Run

.. code-block:: sh

   hoga flash-update flash.bin --build 1a2b3c4d --golden-build 7046cc27

with the first eight hex digits of the commits of the new image and of the golden image. It erases, programs and reads back the primary image, refuses anything at or above the golden boundary, then reboots and tells which image runs (see Updating the flash in :doc:`host`). When an answer is lost, it stops and says so. Run the same command again, because it starts from the beginning and first ends any chip-select period that the stopped update left open.

The client sends each step as ``FLASH_DATA`` (0x000040) writes. Each write of ``FLASH_DATA`` sends one byte on the SPI bus. Bit 8 of the write keeps the chip select asserted after the byte, so every byte of a command but the last has bit 8 set. Each read of ``FLASH_DATA`` returns, in bits 7:0, the byte received while the last byte was sent, so you read a byte by writing a dummy byte (0x100, or 0x000 for the last) and then reading ``FLASH_DATA``. Operations are carried out in order, so one request of up to 32 operations can carry a command and its reads.

.. list-table:: Register writes for the flash commands
   :header-rows: 1

   * - Step
     - Writes to ``FLASH_DATA``, in order
     - Then
   * - write enable
     - 0x006
     - before every erase and every program
   * - erase a 64 KB block at A
     - 0x1D8, 0x100 + A[23:16], 0x100 + A[15:8], A[7:0]
     - poll the status until it is idle
   * - program a page at A
     - 0x102, 0x100 + A[23:16], 0x100 + A[15:8], 0x100 + A[7:0], then up to 256 data bytes, each 0x100 + byte, the last with bit 8 clear
     - poll the status until it is idle
   * - read the status
     - 0x105, 0x000, then read ``FLASH_DATA``
     - bit 0 of the byte read is the flash's write-in-progress flag
   * - read N bytes at A
     - 0x103, 0x100 + A[23:16], 0x100 + A[15:8], 0x100 + A[7:0], then N dummy bytes, each followed by a read of ``FLASH_DATA``
     - compare with ``flash.bin``

The update erases the 64 KB blocks from 0x000000 up to the end of the new image, programs ``flash.bin`` from 0x000000 to that end in 256-byte pages, checks after every command that ``FLASH_STATUS`` (0x000041) reads 0, and reads the range back and compares it.

Protected commands
~~~~~~~~~~~~~~~~~~

The flash programmer holds back the first four bytes of each chip-select period until it knows the command and its address. It refuses a program or erase at or above 0x800000, a chip erase, a status register write and every command with a 4-byte address. A refused command sends nothing to the flash, ends the chip-select period and sets ``FLASH_STATUS`` bit 0. The byte codes are listed under Flash and reboot registers in :doc:`interface`.

Reboot and fallback
-------------------

Run ``hoga reboot --build 1a2b3c4d``, which writes 0x5EB00700 to ``REBOOT`` (0x000050). The design pulls ``reboot_n`` low for 1 µs at once, so the answer to that write may be lost, and the client does not wait for it. It reads ``ID``, ``VERSION`` and ``BUILD`` until the appliance answers again. The board wires ``reboot_n`` to PROGRAMN, so the device reconfigures from the flash. Any other value written to ``REBOOT`` does nothing.

The device loads the primary image from 0x000000. When that image does not configure, for example after an erase or a program that was cut short, the device reads the jump record in the last page and loads the golden image from 0x800000. Both images answer on the same addresses, and only ``BUILD`` tells them apart, so ``hoga reboot`` and ``hoga identify`` name the running image only when you give the commits with ``--build`` and ``--golden-build``. A power cycle loads the same way.

Identifying the image
---------------------

``VERSION`` (0x000006) and ``BUILD`` (0x000001) identify the image. Synthesis sets them from the checkout that it reads (``git rev-parse HEAD`` and ``git status``), and it stops with an error when there is no repository.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Contents
   * - ``VERSION``
     - 31
     - 1 when the checkout differed from its commit (modified or untracked files)
   * - ``VERSION``
     - 30:16
     - major version, 1
   * - ``VERSION``
     - 15:0
     - minor version, 1
   * - ``BUILD``
     - 31:0
     - the first 32 bits of the commit hash, the first eight hex digits of ``git rev-parse HEAD``

An image of version 1.0 built from a clean checkout of commit 7046cc2… reads ``VERSION`` = 0x00010000 and ``BUILD`` = 0x7046CC27, and an image of version 1.1 reads ``VERSION`` = 0x00010001. An image that reads bit 31 of ``VERSION`` set was built from files that no commit holds, so its source cannot be recovered from ``BUILD`` alone.

PHY settings
------------

Before the first power-up, set the RGMII clock delays of the nine PHYs as below. The FPGA's own clock path already delays each receive clock by about 2 ns, and it sends the export transmit clock edge-aligned with its data (see :doc:`pins` and :doc:`timing`).

.. list-table::
   :header-rows: 1

   * - PHY
     - RGMII receive clock delay
     - RGMII transmit clock delay
   * - tap PHYs 0 to 7
     - off
     - either, the taps do not transmit
   * - export PHY
     - off
     - on

A PHY usually takes both settings from strap pins at reset and also holds them in a vendor-specific control register that MDIO can write. Strap the export PHY, because the register bus runs over its link and MDIO is reached only through the register bus. You can set a tap PHY through ``MDIO_COMMAND`` instead, but every device reset and every ``PHY_CONTROL`` reset of that PHY pulls its ``phy_reset_n`` low and returns it to its straps, so the writes must be repeated after each reset. A tap whose ``fcs_errors`` rises with its traffic, or an export link that comes up but answers no request, points to a wrong delay setting first.

First register reads
--------------------

The register bus runs over the export port, so the export link must work before you can read anything. The appliance answers ARP for 192.168.1.10 and register requests on UDP port 20,296, and it sends record batches to the broadcast MAC address, 192.168.1.1, port 20,295, until you set the addresses (see Register map in :doc:`interface`). It does not answer ICMP echo. Until then, give the host the address 192.168.1.1 on that link, so that it receives the batches, and reach the appliance with ``hoga --appliance 192.168.1.10`` (or set ``HOGA_APPLIANCE``). ``hoga`` builds the requests of Register bus in :doc:`interface` and names every register.

Before the first request, the LEDs show the state without the register bus.

.. list-table:: LEDs (``led_n``, active low)
   :header-rows: 1

   * - LED
     - Ball
     - On when
   * - ``led_n[0]``
     - AA1
     - the time base is locked and not in holdover
   * - ``led_n[1]``
     - AB1
     - the time base is in holdover
   * - ``led_n[2]``
     - AC1
     - all eight taps are up
   * - ``led_n[3]``
     - AD1
     - the export link is up at 1000 Mb/s

All four are off while the device reset is held. The power-up order in :doc:`clocks` gives what each domain waits for.

Read the registers below in this order, for example ``hoga read ID VERSION BUILD``, ``hoga write SCRATCH 0x12345678`` and ``hoga read SCRATCH STATUS TAP_STATUS frames fcs_errors``, or all of them at once with ``hoga status``. Each row says what the value shows. Addresses are word addresses, and every read that answers at all shows that the oscillator runs, the ULC PLL has locked, the device reset has ended, the export PHY's receive clock has locked the LRC PLL and the export link works both ways.

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Expect
     - Shows
   * - ``ID``
     - 0x000000
     - 0x4F470230 (0x4F470200 in an image built with 512 sessions)
     - the register bus works, and the image's session count
   * - ``VERSION``, ``BUILD``
     - 0x000006, 0x000001
     - 0x00010001 and the commit's first eight hex digits
     - which image is running
   * - ``SCRATCH``
     - 0x000004
     - reads back what you wrote
     - writes work
   * - ``STATUS``
     - 0x000002
     - 0x00FF043D once the taps are up, the books are cleared and the time base has locked, 0x00FF040D after you confirm both books
     - see the next table
   * - ``TAP_STATUS`` of tap t
     - 0x000100 + 16 × t
     - 0x0000000F for a live tap
     - the tap's clock, link, speed and admission
   * - ``frames`` of tap t
     - 0x000101 + 16 × t
     - rises with the traffic on the link
     - the tap captures and parses frames. ``fcs_errors`` (offset 2) should stay at 0, because a rising count points to the receive timing
   * - ``RAW_LOW``, read twice
     - 0x000022
     - the second value larger by the time between the reads in 8 ns ticks
     - the stamp clock runs at 125 MHz
   * - ``FREQUENCY_ERROR``
     - 0x000025
     - within the tolerance of the clock oscillator, where ±100 ppm reads ±12,500
     - the 10 MHz reference reaches the time base
   * - ``PHASE_ERROR``
     - 0x000026
     - within ±1 after lock
     - the PPS reaches the time base and the loop holds its phase
   * - record counter 10 (batches sent)
     - 0x00040A
     - rises
     - the export transmitter sends batches
   * - record counter 13 (export frames dropped)
     - 0x00040D
     - rises only with foreign traffic on the export link
     - the export receiver's filters

After power-up the export link comes up only after the export PHY's 20 ms reset, so the stream opens with a loss record (cause bit 0) that counts the events raised before it, among them each side's ``CLEAR_DONE`` of about 7 ms. A ``TAP_UP`` event follows for each tap whose PHY came up after the export link, and a ``TIME_LOCKED`` event at the first PPS edge with the 10 MHz present. Capture the batches with ``hoga capture`` and decode them with ``hoga decode`` (see :doc:`host`) to see these events. Use ``hoga mdio-read --bus left --phy 2 --register 1``, which writes ``MDIO_COMMAND`` (0x000060) and polls ``MDIO_STATUS`` (0x000061), to read a PHY's registers when its tap does not come up. Bus 0 (``mdc[0]``) reaches the left PHYs and bus 1 the right ones, at the addresses that the board straps. MDIO is held off for 120 ms after every device reset (20 ms of PHY reset and 100 ms of wait), and a command sent meanwhile answers 0xC2, which ``hoga`` sends again once ``MDIO_STATUS`` bit 30 reads 0. A tap PHY that has locked up can be reset on its own through ``PHY_CONTROL`` (0x000062), for example with ``hoga phy-reset tap2``, which writes 0x00000004. Its tap goes down when the PHY's receive clock stops or its link drops, and comes up again after the hold time once the link is back. The export PHY (bit 8) can be reset the same way, but the register bus goes quiet until its link is back.

Status flags
------------

.. list-table:: ``STATUS`` (0x000002)
   :header-rows: 1

   * - Bits
     - Flag
     - Meaning
   * - 0
     - time locked
     - the time base has made its first-lock step. It stays set in holdover
   * - 1
     - holdover
     - the loop holds its rate, because the 10 MHz or the PPS is missing, holdover is forced, the discipline is disabled, or the stamp domain was reset
   * - 2, 3
     - book valid (bid, ask)
     - the side's book is read and written by orders. Clear while the side is cleared and in band load mode
   * - 4, 5
     - book incomplete (bid, ask)
     - orders may rest at the exchange that the book never saw. Set after every clear that is not a confirm and whenever a tap goes down, cleared by ``BOOK_COMMAND`` ``CONFIRM``
   * - 6, 7
     - move busy (bid, ask)
     - a band move of the side is pending or running. A second ``MOVE_COMMAND`` is refused
   * - 8, 9
     - clear busy (bid, ask)
     - the side's SRAM is being cleared (about 7 ms)
   * - 10
     - export link up
     - the export PHY's in-band status reports the link up at 1000 Mb/s. While it is clear, records are counted as lost and register answers are dropped
   * - 16 to 23
     - tap up
     - tap t (bit 16 + t) is in the watermark

.. list-table:: Other flags
   :header-rows: 1

   * - Register
     - Bits
     - Meaning
   * - ``TAP_STATUS``
     - 0
     - the tap is up and in the watermark
   * - ``TAP_STATUS``
     - 1
     - the PHY's in-band status reports the link up
   * - ``TAP_STATUS``
     - 2
     - the link runs at 1000 Mb/s
   * - ``TAP_STATUS``
     - 3
     - the receive clock runs (at least 8 edges in each 1 µs)
   * - ``TAP_STATUS``
     - 4
     - the tap's receive domain is in reset
   * - ``TAP_STATUS``
     - 15:8
     - the reason of the tap's last ``TAP_DOWN`` (the argument bits of that event), 0 while the tap is up
   * - ``FLASH_DATA``
     - 31
     - the flash programmer is sending a byte
   * - ``FLASH_STATUS``
     - 0
     - the last command was refused because it addressed the golden image or was a protected command
   * - ``MDIO_STATUS``
     - 31
     - an MDIO transaction is running, and bits 15:0 are not yet valid
   * - ``MDIO_STATUS``
     - 30
     - MDIO is held for a PHY reset or the wait after it, and ``MDIO_COMMAND`` answers 0xC2
   * - ``PHY_CONTROL``
     - 8:0
     - the PHY's ``phy_reset_n`` is low (bit t tap t, bit 8 the export PHY)
   * - ``LEVEL_STATUS``
     - 0, 1, 2
     - the level read last is clamped, incomplete, or failed its parity check
   * - ``LEVEL_STATUS``
     - 31
     - the level read has finished

What has not been tried
-----------------------

Every step of this guide is untried on a board. In particular:

- No bitstream has configured a device, from the flash or otherwise.
- ``hoga`` has run only against a Python model of the appliance and on the loopback interface (see :doc:`host`).
- Programming through ``FLASH_DATA`` has run only against a flash model in the top-level testbench (``flash_program``), and the flash read timing through USRMCLK has not been checked against routed delays.
- The jump record and the fallback to the golden image have never been loaded by a device. A 128 Mbit flash is assumed.
- The PLLs, their lock and the PHYs are simulation models. The MDIO models honour ``phy_reset_n`` and the wait after it, the receive models keep their clocks and traffic through it, and their RGMII clock delay is assumed. The 20 ms reset and 100 ms wait are set from the data sheets' figures and not measured on any PHY.
- The I/O timing of the SRAMs and the RGMII ports rests on assumed figures (see :doc:`timing`).
- The 2.5 V outputs run at the device's default drive (see :doc:`pins`).
