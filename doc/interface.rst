Interface
=========

Spello-PLD is the flat block ``spello``. It takes luma from the ISP on the
west edge, reads candidate windows back from external memory over a 64-bit
AXI4 read master on the north edge, and sends rectified plates on the east
edge. Software reaches it through a request/acknowledge register port on the
south edge, and the chip's TAP reaches the memory BIST through a test data
register. Every port is driven by, or captured in, a flip-flop near its pin,
and no path runs combinationally from an input to an output.

Ports
-----

All ports are active high unless the name ends in ``_n``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 130 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, asynchronous assertion, also the AXI ARESETn
   * - ``reg_clk``
     - in
     - 1
     -
     - Register-port clock, 50 MHz
   * - ``reg_rst_n``
     - in
     - 1
     -
     - Register-port reset
   * - ``tck``
     - in
     - 1
     -
     - Test clock, 20 MHz; also the shift clock of every flip-flop in scan
   * - ``trst_n``
     - in
     - 1
     -
     - Test data register reset
   * - ``pix_valid``
     - in
     - 1
     - ``clk``
     - A pixel pair is offered
   * - ``pix_ready``
     - out
     - 1
     - ``clk``
     - The pair is taken when ``pix_valid`` and ``pix_ready`` are both high
   * - ``pix_data``
     - in
     - 16
     - ``clk``
     - Two 8-bit luma pixels; bits 7:0 hold the even pixel (x = 2k)
   * - ``pix_sof``
     - in
     - 1
     - ``clk``
     - First pair of a frame
   * - ``pix_eol``
     - in
     - 1
     - ``clk``
     - Last pair of a line
   * - ``pix_eof``
     - in
     - 1
     - ``clk``
     - Last pair of a frame (with ``pix_eol``)
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1
     - ``clk``
     - Read address handshake
   * - ``axi_araddr``
     - out
     - 32
     - ``clk``
     - Byte address, 8-byte aligned
   * - ``axi_arlen``
     - out
     - 8
     - ``clk``
     - Beats minus one, at most 31
   * - ``axi_arsize``, ``axi_arburst``
     - out
     - 3, 2
     - ``clk``
     - Always 3 (8 bytes) and 1 (INCR)
   * - ``axi_arid``
     - out
     - 4
     - ``clk``
     - Always 0
   * - ``axi_arcache``, ``axi_arprot``
     - out
     - 4, 3
     - ``clk``
     - Always 4'b0011 and 3'b000
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1
     - ``clk``
     - Read data handshake
   * - ``axi_rdata``
     - in
     - 64
     - ``clk``
     - Eight pixels; byte i is the pixel at the beat's address plus i
   * - ``axi_rresp``
     - in
     - 2
     - ``clk``
     - OKAY, or SLVERR (2) and DECERR (3) as errors
   * - ``axi_rlast``, ``axi_rid``
     - in
     - 1, 4
     - ``clk``
     - Last beat of a burst; the ID is not used
   * - ``plate_valid``, ``plate_ready``
     - out, in
     - 1
     - ``clk``
     - Plate stream handshake
   * - ``plate_data``
     - out
     - 64
     - ``clk``
     - Header or eight output pixels
   * - ``plate_last``
     - out
     - 1
     - ``clk``
     - Last beat of a plate
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1
     - ``reg_clk``
     - Four-phase request and acknowledge
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - Write when high, read when low
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - Word address of the register
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32
     - ``reg_clk``
     - Write and read data
   * - ``reg_irq``
     - out
     - 1
     - ``reg_clk``
     - Interrupt, high while an enabled sticky status bit is set, and low
       from the assertion of ``reg_rst_n`` until its release
   * - ``tdr_sel``
     - in
     - 1
     - ``tck``
     - The TAP's user instruction selects the test data register
   * - ``tdr_capture``, ``tdr_shift``, ``tdr_update``
     - in
     - 1
     - ``tck``
     - TAP controller in Capture-DR, Shift-DR and Update-DR
   * - ``tdr_tdi``, ``tdr_tdo``
     - in, out
     - 1
     - ``tck``
     - Serial data in, and the register's bit 0 out
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode; the clock muxes select ``tck`` and reset synchronizers are bypassed
   * - ``scan_en``
     - in
     - 1
     - ``tck``
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - ``tck``
     - Scan chains; ``scan_out`` is low while ``test_mode`` is low

Pixel input
-----------

A frame is a sequence of pixel pairs in raster order, with ``pix_sof`` on the
first pair, ``pix_eol`` on the last pair of each line, and ``pix_eof`` together
with ``pix_eol`` on the last pair of the frame. The frame's width ``W`` and
height ``H`` come from ``FRAME_SIZE``, latched at ``pix_sof``, and the input
must match them. A frame must leave at least 64 idle cycles between the last
pair of a line and the first pair of the next, and at least ``W/2 + 64`` idle
cycles (``W`` of the frame that ended) between the last pair of a frame and
the next ``pix_sof``.

``pix_ready`` is low in reset, outside a frame while ``CTRL.enable`` is low
or memory BIST runs, and when the labeler's end-of-row work does not fit the
gap that the input left. ``CTRL.enable`` acts at frame boundaries: a frame in
progress when it is cleared runs to its last pair, and the next ``pix_sof``
is not taken until it is set again. A frame starts only at a pair with
``pix_sof``, so pairs seen after ``enable`` rises and before the next
``pix_sof`` are taken and dropped.

AXI read master
---------------

The block reads only. All bursts are INCR, 8-byte beats, ``arid`` 0, and at
most 32 beats; no burst crosses a 4 KB boundary, and at most four bursts are
outstanding. ``axi_rready`` may be low when the extractor's point queue is
full. An error response on any beat ends the candidate once every outstanding
beat has been accepted; the header beat is still sent with the error bit, and
no pixel beat follows. ``AXI_ERROR_COUNT`` is incremented and
``STATUS.axi_error`` is set once per failed candidate.

``rst_n`` is the AXI port's ARESETn. The interconnect port that faces the
block must be reset with it, so that no beat owed to an earlier burst arrives
after the reset. For a reset of the block alone while the fabric keeps
running, software first clears ``CTRL.enable`` and waits for
``STATUS.idle``.

Plate stream
------------

Each candidate gives one header beat and then, unless it failed, 1,152 pixel
beats, with ``plate_last`` on the last beat of the plate (on the header of a
failed candidate). The stream obeys valid/ready: ``plate_data`` and
``plate_last`` stay stable while ``plate_valid`` is high and ``plate_ready``
is low. The receiver of the stream must be reset with ``rst_n``, because a
reset cuts a plate short.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - Frame number, low 8 bits
   * - 12:8
     - Candidate index in the frame's list (0 to 31)
   * - 17:13
     - Slant index (0 to 23, slant = 2 x index - 24 degrees)
   * - 23:18
     - Tilt index (0 to 47, tilt = index - 24 degrees)
   * - 35:24
     - Box origin x, in pixels
   * - 47:36
     - Box origin y, in rows
   * - 56:48
     - Box width minus one, in pixels
   * - 62:57
     - Box height minus one, in rows
   * - 63
     - Error: the window fetch ended with an error response

A pixel beat holds eight output pixels of one plate row, pixel ``u = 8k + i``
in bits ``8i+7:8i``. Beats run in raster order over 48 rows of 24 beats.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. The requester sets
``reg_we``, ``reg_addr`` and ``reg_wdata``, raises ``reg_req``, and holds all
of them until ``reg_ack`` rises. They may change in the same ``reg_clk`` cycle
as ``reg_req`` rises. ``reg_rdata`` is valid while ``reg_ack`` is high. The
requester then lowers ``reg_req``, and the block lowers ``reg_ack``. A new
request may start once ``reg_ack`` is low.

The registers are in the ``clk`` domain. The request level crosses into
``clk`` through a synchronizer, and the access is performed there once; the
acknowledge level crosses back. An access takes about 3 ``reg_clk`` plus 4
``clk`` cycles. Reads and writes of the core and software are ordered as
follows:

- A write takes effect in one ``clk`` cycle. A hardware event in the same cycle
  as a write to a W1C bit sets the bit; the write does not clear it.
- A counter read while it is being incremented gives the value before or after
  the increment, never a mixture.
- Writes to configuration registers take effect at the next ``pix_sof``,
  except ``POINT_THRESHOLD``, which takes effect at the next candidate. A
  frame and its candidates use the copies latched at its ``pix_sof``.

Both ends of the crossing are reset by both resets. Each end is cleared
asynchronously by its own domain's reset and synchronously, through its own
clock's reset synchronizer, by the other domain's reset, so that no flop in a
running domain is cleared between its clock edges. ``reg_ack`` is low while
either side is in reset.

- ``reg_rst_n`` alone: the requester must be reset with ``reg_rst_n`` and hold
  ``reg_req`` low until the release. An access cut off by ``reg_rst_n`` is
  performed at most once and is not resumed.
- ``rst_n`` alone: the register file returns to its reset values. A request
  that is still raised is performed once after the release, on the reset
  register state, and then acknowledged.

Registers
---------

Addresses are word addresses on ``reg_addr``. Unused bits read 0, and an
unused address reads 0 and ignores writes.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 64

   * - Addr
     - Name
     - Access
     - Fields (reset value 0 unless given)
   * - 0x00
     - ``CTRL``
     - RW
     - bit 0 ``enable``: the frame path takes frames
   * - 0x01
     - ``STATUS``
     - RO, W1C
     - bit 0 ``idle`` (RO): no burst outstanding, no candidate in process and
       the last plate's last beat accepted. bit 1 ``frame_active`` (RO).
       bit 2 ``candidate_busy`` (RO). bit 3 ``label_overflow`` (W1C).
       bit 4 ``axi_error`` (W1C). bit 5 ``abandoned`` (W1C).
       bit 6 ``bist_active`` (RO). bit 7 ``plate_sent`` (W1C, added in
       release 1.2): set when a plate is sent, the event that
       ``PLATE_COUNT`` counts, failed plates included
   * - 0x02
     - ``IRQ_ENABLE``
     - RW
     - bits 5:3 enable ``reg_irq`` for the sticky bits of ``STATUS``.
       bit 7 (added in release 1.2) enables it for ``STATUS.plate_sent``
   * - 0x03
     - ``FRAME_BASE``
     - RW
     - Byte address of pixel (0, 0); bits 2:0 read 0
   * - 0x04
     - ``LINE_STRIDE``
     - RW
     - bits 15:0, bytes from one line to the next; bits 2:0 read 0
   * - 0x05
     - ``FRAME_SIZE``
     - RW
     - bits 12:0 width ``W`` in pixels (multiple of 8, 16 to 4,096);
       bits 28:16 height ``H`` in rows (4 to 4,095). Reset: 1920 x 1080
   * - 0x06
     - ``GRADIENT_THRESHOLD``
     - RW
     - bits 9:0, reset 96
   * - 0x07
     - ``DENSITY_THRESHOLD``
     - RW
     - bits 15:0, reset 320
   * - 0x08
     - ``WIDTH_LIMITS``
     - RW
     - bits 10:0 least and bits 26:16 greatest box width, in map columns.
       Reset 8 and 128
   * - 0x09
     - ``HEIGHT_LIMITS``
     - RW
     - bits 10:0 least and bits 26:16 greatest box height, in rows.
       Reset 4 and 48
   * - 0x0A
     - ``ASPECT_LIMITS``
     - RW
     - bits 7:0 least and bits 15:8 greatest ratio of width in pixels to
       height, in quarters. Reset 8 (2.0) and 64 (16.0)
   * - 0x0B
     - ``WINDOW_MARGIN``
     - RW
     - bits 5:0 margin in x and bits 13:8 margin in y, in pixels. Reset 8 and 4
   * - 0x0C
     - ``POINT_THRESHOLD``
     - RW
     - bits 8:0, reset 48
   * - 0x10
     - ``FRAME_COUNT``
     - RO
     - Frames started since reset
   * - 0x11
     - ``OVERFLOW_COUNT``
     - RO
     - Map pixels that found no free label
   * - 0x12
     - ``AXI_ERROR_COUNT``
     - RO
     - Candidates ended by an error response
   * - 0x13
     - ``ABANDONED_COUNT``
     - RO
     - Candidates dropped at a frame end
   * - 0x14
     - ``PLATE_COUNT``
     - RO
     - Plates sent, failed ones included
   * - 0x15
     - ``CANDIDATE_COUNT``
     - RO
     - bits 5:0, boxes in the last list handed to the candidate path
   * - 0x16
     - ``ID``
     - RO
     - bits 7:0 the number of Hough lanes; bits 31:16 0x5D1D

Counters are 32 bits and stop at their largest value.

Test data register
------------------

The register follows the usual IEEE 1149.1 data-register scheme (IEEE
1149.1 overview, data registers; Boundary-scan board test, TAP controller).
While ``tdr_sel`` is high, on rising ``tck``: ``tdr_capture`` loads the
capture word into the 32-bit shift register, ``tdr_shift`` shifts it one bit
towards bit 0 with ``tdr_tdi`` entering at bit 31, and ``tdr_update`` copies
the shift register into the update register. ``tdr_tdo`` is bit 0 of the shift
register; the TAP retimes it.

.. list-table::
   :header-rows: 1

   * - Bits
     - Update word
     - Capture word
   * - 0
     - ``start``: a 0 to 1 change starts memory BIST
     - ``done``: the last run has ended
   * - 1
     -
     - ``refused``: the last start was refused
   * - 2
     -
     - ``pass``: the last run found no fault
   * - 26:3
     -
     - Fail bit of each macro, in the order of the macro table of the
       specification; bits past the last macro read 0
   * - 31:27
     -
     - 5'b10110, a fixed pattern

A start crosses into ``clk`` as a level four-phase handshake, reset by both
``trst_n`` and ``rst_n`` as the register port is. It is refused, and
``refused`` set, unless ``CTRL.enable`` is low, no frame is in the frame path
(from its ``pix_sof`` until its list of candidates has been handed to the
candidate path) and the candidate path is idle. The conditions are checked when the start reaches ``clk``, two ``tck``
and about three ``clk`` cycles after the update.
A run in progress completes through a ``trst_n`` reset. The result is kept
through ``trst_n``, and a new start or ``rst_n`` clears it. From the update
that starts a run, ``done``, ``refused``, ``pass`` and the fail bits read 0
until the outcome of that start. A capture taken as ``rst_n`` clears the
result reads either the whole result or the cleared word.

Memory BIST runs March C- with a solid and a checkerboard background on all 24
macros at once, and takes 10,273 ``clk`` cycles. After it the
accumulators are cleared and the frame path starts clean at the next
``pix_sof``.
