Edisto-SR interface
===================

This document gives what is seen at each port and register of ``edisto_sr``, and the
outcome wherever two requests meet on one address or resource. The design behind it is
in Edisto-SR specification (``doc/spec.rst``). Cycle counts are in ``core_clk`` cycles
unless a port belongs to ``axi_clk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Engine clock, 125 MHz
   * - ``axi_clk``
     - in
     - 1
     -
     - Configuration clock, 62.5 MHz, rising on every other rising edge of ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - Resets the engine, the registers and the table port, active low
   * - ``axi_rst_n``
     - in
     - 1
     - asynchronous
     - Resets the AXI4-Lite slave, active low
   * - ``pix_tdata``
     - in
     - 8
     - ``core_clk``
     - Luma
   * - ``pix_tvalid``, ``pix_tready``
     - in, out
     - 1
     - ``core_clk``
     - AXI4-Stream handshake
   * - ``pix_tuser``
     - in
     - 1
     - ``core_clk``
     - Start of frame, with the first pixel
   * - ``pix_tlast``
     - in
     - 1
     - ``core_clk``
     - End of line, with the last pixel of each row
   * - ``det_tdata``
     - out
     - 16
     - ``core_clk``
     - Detail of output pixels 2m (bits 7 to 0) and 2m + 1 (bits 15 to 8), signed
   * - ``det_tvalid``, ``det_tready``
     - out, in
     - 1
     - ``core_clk``
     - AXI4-Stream handshake
   * - ``det_tuser``
     - out
     - 1
     - ``core_clk``
     - First beat of a frame
   * - ``det_tlast``
     - out
     - 1
     - ``core_clk``
     - Last beat of each output row
   * - ``cfg_awaddr``, ``cfg_awvalid``, ``cfg_awready``
     - in, in, out
     - 16, 1, 1
     - ``axi_clk``
     - Write address, byte address
   * - ``cfg_wdata``, ``cfg_wstrb``, ``cfg_wvalid``, ``cfg_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``axi_clk``
     - Write data and byte strobes
   * - ``cfg_bresp``, ``cfg_bvalid``, ``cfg_bready``
     - out, out, in
     - 2, 1, 1
     - ``axi_clk``
     - Write response, OKAY (00) or SLVERR (10)
   * - ``cfg_araddr``, ``cfg_arvalid``, ``cfg_arready``
     - in, in, out
     - 16, 1, 1
     - ``axi_clk``
     - Read address
   * - ``cfg_rdata``, ``cfg_rresp``, ``cfg_rvalid``, ``cfg_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``axi_clk``
     - Read data and response
   * - ``cfg_irq``
     - out
     - 1
     - ``axi_clk``
     - Interrupt, active high, a level
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - both
     - Test mode, 0 in functional mode. Bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - both
     - Scan chains 0 to 7. Chain 7 is clocked by ``axi_clk``, the others by ``core_clk``

Pixel input
-----------

The pixel port takes one 8-bit pixel per transfer in raster order. ``pix_tuser`` marks
the first pixel of a frame and ``pix_tlast`` the last pixel of each row. When the engine
is enabled, it takes a frame at the first pixel that carries ``pix_tuser`` and samples
``WIDTH``, ``HEIGHT``, ``FLAT_THRESHOLD`` and ``DETAIL_LIMIT`` at that transfer. The
frame then runs by count, ``WIDTH`` x ``HEIGHT`` pixels. ``pix_tready`` falls only while
the engine cannot take the pixel yet (a full window pipeline or a search that has fallen
behind). In an all-textured scene at one pixel every 65 cycles, just above the 25
frames/s of the sensor at 125 MHz, the port takes every pixel within one cycle of its
arrival, also across the frame boundary. Fed as fast as the port takes them,
all-textured 320x240 frames follow each other at 64.01 cycles a pixel.

A frame narrower than the one before it is the exception. Its second row can only enter
once the previous frame's bottom-row pass has read the columns it needs, so at the sensor's
rate a 64-pixel frame after a 320-pixel one waits for part of that pass. The data stays
exact, and frames of one width never wait.

Pixels that are not part of a frame are taken and discarded. This happens while the
engine is disabled, after a reset, after enable, and after each frame until the next
``pix_tuser``. While enabled, each such discarded pixel sets ``STATUS.PIXEL_DROPPED``.

Framing marks are checked against the count, and the count wins:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``pix_tuser`` on a pixel of a running frame other than its first
     - ``STATUS.FRAME_ERROR`` is set. The pixel is taken as the frame's next pixel.
       The frame ends by count, and the engine then waits for the next ``pix_tuser``,
       so the frame that began early is lost and the one after it is processed
   * - ``pix_tlast`` missing on the last pixel of a row
     - ``STATUS.FRAME_ERROR`` is set. The row ends by count
   * - ``pix_tlast`` on a pixel that is not the last of its row
     - ``STATUS.FRAME_ERROR`` is set. The pixel is taken as the row's next pixel
   * - First pixel after a frame without ``pix_tuser``
     - The pixel is discarded and ``STATUS.PIXEL_DROPPED`` is set

Detail output
-------------

Each frame leaves as 2 x ``HEIGHT`` rows of ``WIDTH`` beats, with the frame's own
sampled geometry. Beat m of a row carries output pixels 2m and 2m + 1. ``det_tuser`` is
high on the first beat of a frame and ``det_tlast`` on the last beat of each row. Once
``det_tvalid`` is high, the beat and its marks hold until ``det_tready`` takes it. With
``det_tready`` low the engine stalls. Detail already computed is kept, and the pixel port
stops taking pixels once the internal buffers are full.

The detail rows wait in the overlap-add's SRAM, which the output stage shares with the
writer that makes the rows. With ``det_tready`` high and detail words waiting in the
ring, a beat can leave every cycle while the writer leaves the SRAM alone. When
``WIDTH`` is odd, a row can start one cycle late. While the writer works on a patch row,
at least two beats leave every five cycles, and two every three while it only writes
finished words. A scaler that takes a beat every cycle therefore sees gaps in
``det_tvalid`` within a row. Each input pixel makes two beats, so even the slower rate is
well above the engine's output at 64 cycles a pixel.

Every detail sample of a frame is clamped to -L..+L, where L is the value of
``DETAIL_LIMIT`` that the frame sampled at its start. At the reset value of 128 no
sample is changed, so software that never writes the register gets the detail without a
limit. At L = 0 every sample is 0, and the frame still leaves with all its beats,
``det_tuser`` and ``det_tlast``, so the scaler sees every frame. Edisto-SR specification,
section Clamp to the detail limit, gives the rule to the bit.

AXI4-Lite port
--------------

The slave buffers one transfer on each of the AW, W and AR channels, and a channel's
ready is high while its buffer is empty and the slave is awake. The slave comes to rest
after eight ``axi_clk`` cycles with nothing to do, that is with no valid on any channel,
nothing buffered, no access in progress and no response on the port. At rest the three
readies are low. A valid on any channel wakes the slave at the next ``axi_clk`` edge, and
the readies rise then, so the first transfer after a rest is accepted at the second edge
after its valid rather than the first. For example, if ``cfg_arvalid`` rises after edge n
while the slave rests, ``cfg_arready`` rises after edge n + 1 and the address is taken at
edge n + 2. A valid that comes while the slave is awake meets a ready that is already
high. Both are ordinary AXI4-Lite behaviour, since a slave may wait for valid before it
raises ready.

Reset behaviour of the ports
----------------------------

.. list-table::
   :header-rows: 1

   * - Event
     - Pixel and detail ports
     - AXI4-Lite port
   * - ``core_rst_n`` falls
     - ``pix_tready`` and ``det_tvalid`` fall at once, through logic from the reset
       port, and stay low while the reset is held. The frame in progress is lost
     - The slave sees the reset at the second ``axi_clk`` edge after the fall, and
       transfers complete as usual until then. That edge can still complete a handshake.
       From then on the readies are low, and a transfer that is buffered or waiting for
       the core ends with SLVERR. The core registers enter reset at the next
       ``core_clk`` edge, the fourth or fifth after the fall depending on its phase, so no
       AW, W or AR handshake completes while they are in reset. While the AXI domain is
       itself in reset, they enter reset at the third ``core_clk`` edge after the fall.
       The reset clears LIMITED with the other sticky bits. A response already on the
       port stays valid until taken
   * - ``core_rst_n`` rises
     - The engine leaves reset disabled at the third ``core_clk`` edge after the rise.
       ``pix_tready`` rises at the fourth, and pixels are discarded. The next frame
       starts with ``det_tuser``
     - The slave sees the core running again at the second ``axi_clk`` edge after the
       rise, by which time the core registers have left reset, and a waiting transfer is
       accepted from the third. A valid that arrives while the slave rests waits one
       cycle more, as in AXI4-Lite port. The first access sees the registers at their
       reset values
   * - ``axi_rst_n`` falls
     - Unaffected. The engine keeps running
     - The ready and valid outputs fall at once. An outstanding transfer is lost. A
       write that had already reached the registers completes, otherwise it has no effect.
       The registers keep their values, LIMITED and the other sticky bits included
   * - ``axi_rst_n`` rises
     - Unaffected
     - Transfers are accepted from the third ``axi_clk`` edge after the rise. The slave
       leaves reset awake

A core reset keeps the projection, dictionary and coefficient tables. A table write that
ends with SLVERR because of the reset may or may not have been made. Registers return to
their reset values. Each reset must be held low for at least four ``axi_clk`` cycles with
both clocks running.

Registers
---------

Registers are 32 bits wide. Writes honour ``cfg_wstrb`` byte by byte. Bits that are not
listed read as 0 and ignore writes, and ``WIDTH`` and ``HEIGHT`` clamp only their own field,
so writing 0xFFFFFE10 to ``WIDTH`` reads back 16. With some strobes clear, the written
bytes are merged into the field before the clamp, so a write of 0x00 to byte 0 of a
``WIDTH`` of 320 gives 256. An access to an address that is not listed, or whose bits 1
to 0 are not 0, ends with SLVERR, reads 0 and changes nothing. A write to an RO register
or bit ends with OKAY and changes nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``CTRL``
     - 0 ENABLE
     - RW
     - 0
     - Runs the engine. Clearing it aborts the frame and flushes the engine
   * -
     -
     - 1 IRQ_DONE_EN
     - RW
     - 0
     - Interrupt on FRAME_DONE
   * -
     -
     - 2 IRQ_ERROR_EN
     - RW
     - 0
     - Interrupt on FRAME_ERROR or PIXEL_DROPPED
   * - 0x0004
     - ``STATUS``
     - 0 BUSY
     - RO
     - 0
     - A frame is running, from its ``pix_tuser`` pixel until its last beat is taken,
       or a unit still holds a pixel, a result or a beat. A pixel discarded while
       ENABLE is 1 keeps BUSY at 1 for a few cycles
   * -
     -
     - 1 FRAME_DONE
     - W1C
     - 0
     - Set, and ``FRAME_COUNT`` counts the frame, at the ``core_clk`` edge after the one
       that takes the last beat of a frame
   * -
     -
     - 2 FRAME_ERROR
     - W1C
     - 0
     - Set when the line buffer takes a pixel whose framing mark is out of place,
       behind the pixels before it, and before that frame's FRAME_DONE
   * -
     -
     - 3 PIXEL_DROPPED
     - W1C
     - 0
     - An enabled engine has discarded a pixel outside a frame. Set when the line
       buffer takes the discarded pixel, behind the pixels before it
   * -
     -
     - 4 LIMITED
     - W1C
     - 0
     - Set when the packer clamps a detail sample to the frame's limit L
   * - 0x0008
     - ``WIDTH``
     - 8 to 0
     - RW
     - 320
     - Frame width. A written value below 2 reads back as 2, one above 320 as 320
   * - 0x000C
     - ``HEIGHT``
     - 7 to 0
     - RW
     - 240
     - Frame height. A written value below 2 reads back as 2, one above 240 as 240
   * - 0x0010
     - ``FLAT_THRESHOLD``
     - 10 to 0
     - RW
     - 0
     - A patch whose activity is below this value is flat
   * - 0x0014
     - ``FRAME_COUNT``
     - 15 to 0
     - RO
     - 0
     - Frames completed at the detail port, wrapping at 65,536
   * - 0x0018
     - ``ID``
     - 31 to 0
     - RO
     - 0x45535231
     - Block identifier
   * - 0x001C
     - ``DETAIL_LIMIT``
     - 7 to 0
     - RW
     - 128
     - Detail limit L, 0 to 128

``DETAIL_LIMIT`` takes bits 7 to 0 of a write when ``cfg_wstrb[0]`` is set, and a write
with ``cfg_wstrb[0]`` low changes nothing. A byte above 128 is stored as 128, in the way
``WIDTH`` and ``HEIGHT`` saturate within their fields. Bits 31 to 8 are ignored and read
as 0, so a write of 200 reads back 128, a write of 0x100 stores 0 and one of 0x180
stores 128. ``DETAIL_LIMIT`` is sampled with ``WIDTH``, ``HEIGHT`` and ``FLAT_THRESHOLD``
at the start of a frame, and one value holds for every beat of that frame. Where requests
meet gives the rule for a write near the start. A core reset returns it to 128. An AXI
reset alone resets the slave and leaves the register, as it leaves all the others. A write
that had already reached the registers completes, otherwise it has no effect. Clearing
ENABLE aborts the frame as usual and keeps the value, and the next frame samples it
again.

``STATUS.LIMITED`` tells software that the limit has changed the detail. The bit is set
when the combine stage of the overlap-add (``u_overlap``) finishes a pixel above +L or
below -L, with L the ``DETAIL_LIMIT`` that the pixel's frame sampled, and the packer
clamps that sample. At L = 128 it is never set, and at L = 0 every nonzero sample sets
it. It is set when the pixel is finished, not when its beat leaves the port, and Where
requests meet gives what follows from that. Like the other sticky bits it holds until a
W1C write of bit 4 or a core reset clears it. Only a register read of 0x0004 returns
the bit. A read of an upper table half at 0x1004, 0x2004 or 0x8004 returns table data,
and a refused read returns 0.

LIMITED came with release 1.4, and in release 1.3 bit 4 of ``STATUS`` reads 0. Release
2.0 behaves at every port and register as release 1.4 does, apart from its clocks, the
rate at which detail beats can leave (Detail output) and a table read's extra core
cycle (Tables).

``cfg_irq`` is (FRAME_DONE and IRQ_DONE_EN) or ((FRAME_ERROR or PIXEL_DROPPED) and
IRQ_ERROR_EN), registered in ``axi_clk``. It follows a change of these bits at the next
``axi_clk`` edge, one or two ``core_clk`` cycles later, whether the slave rests or not. A
write that clears the bits lowers ``cfg_irq`` at the same edge at which its response
appears. An interrupt handler that clears the bits therefore sees ``cfg_irq`` low once
the write's response has arrived, unless a new event has set a bit again. LIMITED takes
no part in ``cfg_irq``, whose rule is unchanged, and software reads it from ``STATUS``.

Tables
------

.. list-table::
   :header-rows: 1

   * - Address
     - Table
     - Word
   * - 0x1000 to 0x11FF
     - Projection, 64 words (words 0 to 7 are used)
     - address bits 8 to 3
   * - 0x2000 to 0x27FF
     - Dictionary, 256 words
     - address bits 10 to 3
   * - 0x8000 to 0xFFFF
     - Regression coefficients, patch column = address bits 14 to 13
     - address bits 12 to 3 (4 x anchor + patch row)

Each 64-bit table word is reached as two 32-bit halves. Address bit 2 selects the upper
half (bits 63 to 32). A write changes only the bytes whose strobes are set, through the
SRAM bit mask. A read returns the half as stored. Table accesses are allowed only while
``CTRL.ENABLE`` is 0 and ``STATUS.BUSY`` is 0. At any other time the access ends with
SLVERR, reads 0 and changes nothing. Because every access waits for the previous one's
response, software that clears ENABLE and then polls BUSY until 0 can load tables. A
table read waits five ``core_clk`` cycles inside the block for the SRAM word, one more
than in release 1.4, because the coefficient banks now read over two cycles. Release 3.0
keeps this map: inside the block the column and word select one of two coefficient
banks and its word, which software never sees.

Where requests meet
-------------------

The slave passes one transfer at a time to the registers, and two accesses therefore
never meet inside the block. The table gives the outcome wherever an access meets
another access, a frame event or a reset.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A write and a read of one register, offered in the same cycle
     - The slave buffers both and serves a complete write (address and data) before a
       waiting read, so the read returns the new value and its response follows the
       write response. A read is served first, and returns the old value, only if the
       slave starts it before both halves of the write have arrived
   * - A write to ``WIDTH``, ``HEIGHT``, ``FLAT_THRESHOLD`` or ``DETAIL_LIMIT`` during a
       frame
     - The running frame keeps the values sampled at its start, and each unit keeps its
       own copy of them. The write takes effect at the next start of frame. A write whose
       response has arrived before the ``pix_tuser`` transfer applies to that frame, and
       a write issued after that transfer applies to the next one. In between the order
       is free
   * - A table access while ``CTRL.ENABLE`` or ``STATUS.BUSY`` is 1
     - SLVERR, reads 0, no change. Table access closes at the edge that performs the
       write setting ENABLE, and opens one cycle after the engine is idle with ENABLE at
       0. A table access and the engine therefore never share an SRAM
   * - Clearing ENABLE and a table access
     - Transfers are serialized. A table access issued after the response to the clearing
       write sees ENABLE at 0 and succeeds once BUSY is 0
   * - Setting ENABLE and a pixel with ``pix_tuser``
     - A pixel taken before the write reaches the engine is discarded. The order within the
       response's latency is free
   * - Clearing ENABLE with a group in flight
     - The frame is aborted. At the first ``core_clk`` edge with ENABLE at 0, every unit
       drops its work, including the group being collected, the group in the search, the
       record queue, the feature and patch buffers and the overlap-add. No patch of the
       dropped groups reaches the detail port, and pixels are then discarded. BUSY falls
       one cycle later, unless a detail beat is held on the port. The aborted frame
       can have set LIMITED, also for a sample whose beat is dropped, and the bit stays
       set
   * - Clearing ENABLE with a detail beat on the port
     - The beat is held until taken, and then the detail stream stops. BUSY stays 1, and
       table accesses end with SLVERR, until the beat has been taken. If it is the last
       beat of its frame, FRAME_DONE is set and ``FRAME_COUNT`` counts the frame once it
       is taken
   * - Setting ENABLE again before a held beat of an aborted frame is taken
     - That beat leaves first with its marks unchanged, and the next frame follows with
       ``det_tuser`` on its first beat. Software that must not pass the stale beat on
       waits for BUSY at 0 before it sets ENABLE
   * - A sticky status event and a W1C write of the same bit in one cycle
     - The event wins and the bit stays set. A clamp in the cycle of a W1C write of
       bit 4 likewise leaves LIMITED set
   * - A ``STATUS`` read and a sticky status event in one cycle
     - The read data is taken from the register in the cycle in which the access
       starts at the registers, and the event sets its bit at the end of that cycle.
       The read therefore returns the value from before the event, and the event shows
       on the next read
   * - LIMITED and the beat that carries the clamped sample
     - LIMITED is set before the beat that carries the clamped sample leaves the detail
       port
   * - The end of a frame and LIMITED
     - When FRAME_DONE of one frame is set, the combine stage can already be working
       on the next frame's first pass, so LIMITED can already hold an event of the
       next frame. A W1C write of bit 4 at FRAME_DONE clears such an event too
   * - The end of a frame and a W1C write of FRAME_DONE
     - In the same cycle, the bit stays set and ``cfg_irq`` stays high. A write that lands
       a cycle or more earlier clears the bit before the frame sets it again.
       ``cfg_irq`` then falls at the first ``axi_clk`` edge after the write, unless the
       frame has set the bit at an earlier ``core_clk`` edge, and rises at the first
       ``axi_clk`` edge after the frame has set it. With one ``core_clk`` cycle between
       the two, it stays high or falls for one ``axi_clk`` cycle, depending on the phase
   * - The end of a frame and a ``CTRL`` write that clears IRQ_DONE_EN
     - FRAME_DONE is set but raises no interrupt. ``cfg_irq`` rises when IRQ_DONE_EN is
       set again while FRAME_DONE is still set, at the edge that brings that write's
       response
   * - ``FRAME_COUNT`` read and a frame completing
     - Order free: the read returns the old or the new count
   * - A transfer and a core reset
     - A transfer that completes before the slave sees the core reset (at the second
       ``axi_clk`` edge after ``core_rst_n`` falls) has its usual effect, and the reset
       then returns a written register to its reset value but keeps a table word. From
       that point the readies are low, and a transfer that is buffered or waiting for the
       core ends with SLVERR and may or may not have changed its register or table word.
       No AW, W or AR handshake completes while the core registers are in reset
   * - A held response and a core reset
     - The response stays on the port, unchanged, until it is taken. A transfer buffered
       behind it ends with SLVERR
   * - A transfer and an AXI reset
     - The transfer is lost. No response is given. If it had reached the core it completes
   * - A held response and an AXI reset
     - The valid output falls at once and the response is lost. The access itself has
       already taken effect
