Spello-PLD specification
========================

Spello-PLD finds licence plates in an 8-megapixel luma stream and sends each
one out deskewed, as a 192 x 48 plate with its tilt and slant. It is one flat
block ``spello`` in IHP SG13G2, clocked at 130 MHz (7.692 ns) at the slow
corner (1.08 V, 125 C). Ports, protocols and registers are in
:doc:`interface`; this note gives the function, the sizes and the margins.

The block has two halves that run at the same time. The frame path labels
frame N at the pixel rate. The candidate path works on the boxes that frame
N-1 left, reading their windows back from external memory, voting for tilt and
slant, and warping each plate.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Work per cycle
     - Memories
   * - Edge unit
     - ``edge_unit``
     - one pixel pair in, one map pixel out
     - LB0, LB1 (row buffers), DCS (density column state)
   * - Labeler
     - ``labeler``
     - one map pixel
     - PRL (previous-row labels), EQ (equivalence table), BOX0, BOX1
   * - Candidate filter
     - ``candidate_filter``
     - one completed box at a time
     - flip-flops, 2 x 32 entries
   * - Fetch unit
     - ``fetch_unit``
     - one AXI beat
     - WB0 to WB3 (window banks)
   * - Extractor
     - ``edge_extractor``
     - one beat of 8 pixels
     - EPL (edge-point list)
   * - Hough lanes
     - ``hough_control``, ``hough_lane`` x ``LANES``
     - one edge point into every lane
     - ACC0 to ACC(LANES-1)
   * - Warp
     - ``warp_unit``
     - two output pixels
     - reads WB0 to WB3
   * - Register port
     - ``reg_port``, ``reg_file``
     - one access at a time
     - flip-flops
   * - Test access
     - ``test_register``, ``mbist_control``
     - one ``tck`` bit; BIST at 130 MHz
     - drives the BIST ports of every macro

Memories
--------

Every macro is a kit SRAM behind a wrapper (``sram_1p_512x64``,
``sram_1p_512x32``, ``sram_2p_512x32``, ``sram_2p_512x16``,
``sram_2p_256x16``). Each macro's read data goes straight into a flip-flop
with no logic in front of it, so a read takes two cycles from the address
register. ``A_DLY`` and ``B_DLY`` are tied to 1. The order below is the order
of the fail bits in the test data register (bit 3 is the first row).

.. list-table:: Macros at LANES = 12
   :header-rows: 1

   * - Fail bit
     - Name
     - Instance
     - Kit macro
     - Use
   * - 3
     - LB0
     - ``u_edge/u_row0``
     - 1P 512x64
     - luma row y-1, eight pixels a word
   * - 4
     - LB1
     - ``u_edge/u_row1``
     - 1P 512x64
     - luma row y-2
   * - 5
     - DCS
     - ``u_edge/u_density``
     - 1P 512x64
     - density of four map columns a word
   * - 6
     - PRL
     - ``u_label/u_prev``
     - 1P 512x64
     - labels of the previous map row, four 16-bit entries a word
   * - 7
     - EQ
     - ``u_label/u_equiv``
     - 2P 512x16
     - parent of each label
   * - 8
     - BOX0
     - ``u_label/u_box0``
     - 2P 512x32
     - xmin, xmax and the low part of the box
   * - 9
     - BOX1
     - ``u_label/u_box1``
     - 2P 512x32
     - ymin, ymax, xlast and the merge-list link
   * - 10 to 13
     - WB0 to WB3
     - ``u_fetch/u_bank0`` to ``u_bank3``
     - 1P 512x64
     - window tiles, by tile-row and tile-column parity
   * - 14
     - EPL
     - ``u_extract/u_points``
     - 1P 512x32
     - edge points, two a word
   * - 15 to 26
     - ACC0 to ACC11
     - ``u_hough/g_lane[k].u_lane/u_acc``
     - 2P 256x16
     - one accumulator a lane

The instance paths are those of the RTL hierarchy; the netlist flattens them
with ``/`` replaced as synthesis writes it, and the floorplan finds each
macro by its master and the lane or bank number in its name.

Frame path
----------

Pixels ``p(x, y)`` arrive two a cycle for ``0 <= x < W`` and
``0 <= y < H``. The frame path keeps the frame's ``W``, ``H``, thresholds,
base address, stride and frame number as latched at ``pix_sof``.

Edge unit
~~~~~~~~~

For ``1 <= y <= H-2`` and ``1 <= x <= W-2`` the horizontal gradient is the
Sobel sum over three rows::

   gx(x, y) = p(x+1, y-1) - p(x-1, y-1)
            + 2 * (p(x+1, y) - p(x-1, y))
            + p(x+1, y+1) - p(x-1, y+1)

A pixel is strong when ``|gx| >= GRADIENT_THRESHOLD``. Pixels in columns 0
and ``W-1`` are never strong. The frame number is the value of ``FRAME_COUNT`` before the frame's
``pix_sof`` counts, so the first frame after reset is 0. Map column ``m``
covers pixels ``2m`` and
``2m+1``, so the map is ``Wm = W/2`` columns wide, and ``c(m, y)`` (0 to 2)
counts its strong pixels. Map row ``y`` is formed while image row ``y+1``
arrives, for ``1 <= y <= H-2``.

The density column state keeps a running vertical density for every map
column::

   D(m, 1) = 64 * c(m, 1)
   D(m, y) = D(m, y-1) - (D(m, y-1) >> 2) + 64 * c(m, y)

``D`` never exceeds 515, so 16 bits hold it. The map pixel ``b(m, y)`` is 1
when ``D(m, y) >= DENSITY_THRESHOLD``. The first map row of a frame does not
read the state, so the memory needs no clearing.

The row buffers hold rows ``y-1`` and ``y-2`` as eight pixels a word. Each
buffer and the density state are single-port, and a word serves four cycles
of input, so each memory has one read and one write in every four cycles.

Labeler
~~~~~~~

The labeler finds the 8-connected components of the map in a single pass at
one map pixel a cycle and sends each component's bounding box to the
candidate filter once the component is complete. Labels are 9 bits; label 0
is the background, so 511 labels can be in use.

For a map pixel with ``b = 1`` the neighbours are W (left), NW, N and NE (the
previous row). With 8-connectivity at most two distinct components meet at a
pixel: that of W or NW, and that of NE when N is background.

- No labelled neighbour: the pixel takes a free label. If none is free, the
  pixel is left unlabelled (it counts as background from then on),
  ``OVERFLOW_COUNT`` is incremented and ``STATUS.label_overflow`` is set.
- One component: the pixel takes its root label.
- Two components: the larger root label is merged into the smaller, whose box
  becomes the union, and the pixel takes the smaller. The union's ``xlast``
  is that of the part with the larger ``ymax``, or the larger ``xlast`` where
  the two ``ymax`` are equal.

Every pixel's label is a root at the moment it is written, and the previous
row's labels are read back from PRL.

Chains. Merges within a row form chains of any depth (7 into 5, then 5 into
3, then 3 into 1). The labeler keeps each row's merges in a list that runs
through the merged labels' own BOX1 entries, which are unused after the
merge. In the line gap after row ``y`` it flattens the table by walking that
list backwards, setting each merged label's parent to its parent's parent. A
label merged later in the row was a root at its merge, so walking backwards
finds every parent already final. After the walk, every label in row ``y``'s
PRL entries points straight at its root.

Within a row, a lookup follows parent links until it reaches a label that is
its own parent. After the walk, every previous-row label points straight at
its root as it was at the start of the row, so a lookup takes two reads of
the table (the label, then its root) unless that root has been merged in the
current row. Reads are pipelined one a cycle on EQ's read port, and a merge
reaches the lookup of the next pixels within five cycles of its map pixel's
arrival, through forwarding from the merges in flight, so back-to-back
dependent merges resolve with no stall. Each further level of a chain formed
in the current row stalls the labeler for two cycles, which the map queue
absorbs and, once that is full, ``pix_ready`` passes on.

Completion. A root's box keeps ``xmin``, ``xmax``, ``ymin``, ``ymax`` and
``xlast``, the rightmost column of its pixels in row ``ymax``. In row ``y``,
at column position ``k`` (0 to ``Wm+1``), the labeler looks up the root of
the previous-row pixel at ``k-2``. If that root has ``ymax = y-1`` and
``xlast = k-2``, no pixel of row ``y`` can touch it any more, and it is
complete: its box is sent and its label released. Boxes therefore leave in
order of ``(ymax, xlast)``, and this order does not depend on label values.
After the frame's last map row the labeler runs one more row of background
to complete the rest.

Label release. A completed root becomes free at the end of the row in which
it completes. A merged label is still referenced by its own row's PRL
entries, so it becomes free at the end of the next row. New labels are taken
from the free list, and while it is empty, from the labels never used in the
frame. At ``pix_sof`` every label is unused.

Line-gap work and its cost. After row ``y`` the walk reads three merges per
BOX1 read and writes one table entry a cycle, and the release of the
completed roots and of row ``y-1``'s merged labels is two link writes. The
next row's first pixel can be taken ``mk(y) + 17`` cycles after the row's
last pixel is decided, against the gap of at least 64 idle cycles; with the
16-entry map queue, rows of up to about 60 merges need no stall. A row with
more holds ``pix_ready`` low until the work is done. Each further chain level
inside a row costs two cycles. The workload must show no stall
(``FIGURE pixel_stall_cycles``).

The reference model labels the map in the same single pass with the same
release rule, so it agrees with the RTL in overflow too. On maps without
overflow its boxes equal those of a flood fill.

Candidate filter
~~~~~~~~~~~~~~~~

A box in map units has width ``wm = xmax - xmin + 1`` and height
``h = ymax - ymin + 1``; in pixels it starts at ``x0 = 2 xmin``,
``y0 = ymin`` and is ``bw = 2 wm`` wide and ``h`` high. It is of plate
shape when ``wm`` and ``h`` lie within ``WIDTH_LIMITS`` and
``HEIGHT_LIMITS`` and ``amin * h <= 4 * bw <= amax * h`` with the two fields
of ``ASPECT_LIMITS``, and when its window (below) fits in 256 x 64 pixels
and in the frame.

The filter keeps up to 32 boxes in slots 0 to 31, in order of arrival while
slots are free. When all 32 are held, a new box replaces the box with the
lowest score only if its own score is higher; the score is ``wm * h``, and
among equal lowest scores the lowest slot is replaced. The new box takes the
replaced box's slot. A list with ``n`` boxes hands over slots 0 to ``n-1``.

Frame end. Once the last component of frame N is complete, the list is handed
to the candidate path, even when it is empty, with frame N's base address, stride, ``W``, ``H`` and
frame number. If the candidate path is still working on frame N-1's list, the
candidate whose fetch has completed is finished and sent; a candidate still
fetching is stopped once its outstanding beats are accepted. A candidate
that has had an error response counts as fetching until its owed beats are
accepted. Every candidate of frame N-1 that is not sent is counted in
``ABANDONED_COUNT`` and sets ``STATUS.abandoned``, and frame N's list is
taken. A frame buffer is thus read only during the frame that follows it.

Candidate path
--------------

Candidates are taken one at a time, in slot order.

Window and fetch
~~~~~~~~~~~~~~~~

With the margins ``mx`` and ``my`` of ``WINDOW_MARGIN``::

   wx0 = floor((x0 - mx) / 8) * 8      ww = ceil((x0 + bw + mx) / 8) * 8 - wx0
   wy0 = y0 - my                        wh = h + 2 * my

A box whose ``ww > 256``, ``wh > 64``, ``ww > W`` or ``wh > H`` is rejected by
the filter; the test uses the size before the move. All limits are
inclusive. The window is then moved, not cut, into the frame: a negative
``wx0`` becomes 0 and ``wx0 + ww > W`` becomes ``wx0 = W - ww``, and likewise
in y. Window row ``j`` starts at byte address
``FRAME_BASE + (wy0 + j) * LINE_STRIDE + wx0`` of the copies handed over with
the list, taken modulo 2^32, and is read with one INCR burst of ``ww / 8``
beats, split in two where it would cross a 4 KB boundary. Rows are requested
in order with up to four bursts outstanding. No burst is requested later than
two cycles after the first error beat is accepted, and the beats still owed
are taken and dropped.

The window banks hold 4 x 2 pixel tiles, a tile a word. Window pixel
``(wx, wy)`` is in tile column ``wx / 4`` and tile row ``wy / 2``, in bank
``2 (tile row mod 2) + (tile column mod 2)``, at word
``(tile row / 2) * 32 + tile column / 2`` and byte ``4 (wy mod 2) + wx mod 4``.
A beat of 8 pixels writes half-words into two banks at once, by bit mask.

Edge points
~~~~~~~~~~~

The extractor works on the beats as they arrive and keeps the previous window
row in flip-flops. With ``q(wx, wy)`` the window's pixels, for
``1 <= wx <= ww-2`` and ``1 <= wy <= wh-1``::

   gx = q(wx+1, wy) - q(wx-1, wy)
   gy = q(wx, wy) - q(wx, wy-1)

A pixel is an edge point when ``|gx| + |gy| >= POINT_THRESHOLD``, with
orientation 1 (a horizontal edge, voted for tilt) when ``|gy| > |gx|`` and 0
(a vertical edge, voted for slant) otherwise. Points are listed in raster
order, at most 1,024; later ones are dropped. Each is stored as ``wx``
(8 bits), ``wy`` (6 bits) and the orientation, two to an EPL word. The
extractor queues up to 64 points and lowers ``axi_rready`` while the queue is
full, because the list takes one point a cycle.

Votes
~~~~~

Point coordinates are centred as ``xc = wx - 128`` and ``yc = wy - 32``.
Angles come from tables of 10-bit fractions, rounded to nearest::

   tilt  i = 0..47:  t(i) = i - 24 degrees      S(i) = round(1024 sin t)   C(i) = round(1024 cos t)
   slant j = 0..23:  s(j) = 2j - 24 degrees     T(j) = round(1024 tan s)

Tilt passes vote with the orientation-1 points::

   rho = yc * C(i) - xc * S(i)
   bin = ((rho + 512) >>> 10) + 128

Slant passes vote with the orientation-0 points, on coordinates corrected for
the chosen tilt ``i*``::

   xr = xc * C(i*) + yc * S(i*)
   yr = yc * C(i*) - xc * S(i*)
   rho = xr - ((yr * T(j)) >>> 10)
   bin = ((rho + 1024) >>> 11) + 128

``>>>`` is an arithmetic shift (floor). Bins outside 0 to 255 are clamped; the
coordinate ranges keep them within 42 to 214.

Lane ``k`` takes angle ``p * LANES + k`` in pass ``p`` (none when that is past
the set), so the tilt set takes ``ceil(48 / LANES)`` passes and the slant set
``ceil(24 / LANES)``. Each vote adds 1 to the bin, saturating at 2,047, and
the lane keeps the largest count of the pass. The chosen angle has the
largest count over its set; a tie takes the lower index. With no points of an
orientation, every count is 0 and index 0 is chosen. A candidate whose fetch
failed sends its header with tilt and slant 0.

An accumulator word holds an 11-bit count and a 5-bit pass tag. A word whose
tag differs from the pass's tag counts as 0, so passes follow each other with
no clearing. Tags run from 1 within a candidate. After every candidate that
has voted, however it ended, and after reset and BIST, the lanes write 0 to
all 256 words, and the next candidate's first vote waits until that clear is
done. The clear runs during the warp of a candidate that is sent.

Voting uses both ports: port A reads the bin, and port B writes the count
back two cycles later, with forwarding from the votes in flight. The first
tilt pass votes on the points as the extractor lists them; the later passes
read them back from EPL, one a cycle.

Warp
~~~~

The warp maps output pixel ``(u, v)``, ``0 <= u < 192``, ``0 <= v < 48``, to a
source point in window coordinates held with 16 fractional bits. With
``C = C(i*)``, ``S = S(i*)`` and ``T = T(j*)``::

   SX  = floor(bw * 65536 / 192)            SY  = floor(h * 65536 / 48)
   DXU = (SX * C) >>> 10                    DYU = (SX * S) >>> 10
   DXV = (SY * (((T * C) >>> 10) - S)) >>> 10
   DYV = (SY * (((T * S) >>> 10) + C)) >>> 10
   CX  = (2 (x0 - wx0) + bw) * 32768        CY  = (2 (y0 - wy0) + h) * 32768
   X00 = CX - ((191 * DXU + 47 * DXV) >>> 1)
   Y00 = CY - ((191 * DYU + 47 * DYV) >>> 1)
   X(u, v) = X00 + v * DXV + u * DXU        Y(u, v) = Y00 + v * DYV + u * DYU

``X`` is clamped to ``0 .. (ww-1) * 65536 - 1`` and ``Y`` to
``0 .. (wh-1) * 65536 - 1``. With ``wh = 1`` the plate's pixels are
undefined, but the header is exact. Then ``xs = X >> 16``,
``fx = (X >> 12) mod 16``, likewise ``ys`` and ``fy``, and::

   top = q(xs, ys) * (16 - fx)   + q(xs+1, ys) * fx
   bot = q(xs, ys+1) * (16 - fx) + q(xs+1, ys+1) * fx
   out = (top * (16 - fy) + bot * fy + 128) >> 8

Two horizontally adjacent output pixels differ by less than 1.34 in x and
0.55 in y, because ``bw <= 256`` and the tilt is at most 24 degrees, so they
need at most 4 columns and 3 rows of source. That footprint lies in 2 x 2
tiles, one word from each bank, and the warp reads every bank each cycle
without waiting.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles at LANES = 12
   * - Fetch and first tilt pass, 256 x 64 window
     - 2,048 beats plus the memory latency
   * - Further tilt passes (3) and slant passes (2)
     - 5 x 1,024 plus pipeline fill
   * - Warp
     - 4,608 (192 x 48 at two pixels a cycle)
   * - Budget ``2,048 + 1,024 x (ceil(48/LANES) + ceil(24/LANES)) + 4,608``
     - 12,800, the specification's limit at the settled lane count (14,848 at LANES = 10)

A 3840 x 2160 frame with 64-cycle line gaps takes 4.29 M cycles, 30.3 frames
a second at 130 MHz.

Lane count
----------

The lanes are the block's sizing parameter. ``LANES`` is set, within 4 to 12,
to come nearest 105,000 synthesized cells among the values whose outline at
62% utilization stays within 7 mm2. The first synthesis of the complete RTL
gave 76,531 cells at ``LANES = 10`` and 80,769 at ``LANES = 12``, and the
floorplan at 12 lanes needs a die of 6.85 mm2 (cell area after scan
1.80 mm2, macros 2.36 mm2). Twelve lanes is therefore the setting: it is the
nearest to 105,000 cells and its outline fits. The block then holds 24
macros. The run is recorded in ``runs/``.

The outline is frozen with the RTL. The specification's limit on the die is
6,960,000 um2 (``FIGURE die_area_um2``), with the cells at 62% utilization;
the die is 3,327.84 x 2,090.34 um. The planned size at 12 lanes is about
87,000 synthesized cells, an estimate from synthesis before scan, the clock
trees and repair. The requirements' aim of 105,000 cells and 22 macros was
stated at 10 lanes' worth of memories; twelve lanes give 24 macros, since
each lane adds one accumulator macro.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reaches
   * - ``clk``
     - 7.692 ns
     - every unit and every macro
   * - ``reg_clk``
     - 20 ns
     - the register-port side of the handshake
   * - ``tck``
     - 50 ns
     - the test data register; every flip-flop in scan shift

The clocks are asynchronous to each other. In test mode a clock mux in front
of each of ``clk`` and ``reg_clk`` selects ``tck``.

Each reset is asserted asynchronously in its own domain and released through
that domain's two-stage synchronizer, which test mode bypasses. Where a reset
also clears the end of a crossing in another domain, it reaches that end
through the other domain's own reset synchronizer, for assertion and
release alike, and acts there as a synchronous clear.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n``
     - the core, the ``clk`` ends of both crossings, and (through their
       synchronizers) the ``reg_clk`` end of the register crossing and the
       ``tck`` end of the BIST start
     - 200 ns: 3 cycles of ``tck`` and the ``clk`` release, with margin
   * - ``reg_rst_n``
     - the ``reg_clk`` end of the register crossing, and its ``clk`` end
       through the ``clk`` synchronizer
     - 100 ns: 3 cycles of ``reg_clk`` and of ``clk``, with margin
   * - ``trst_n``
     - the test data register and the ``tck`` end of the BIST start, and
       its ``clk`` end through the ``clk`` synchronizer
     - 200 ns: 3 cycles of ``tck`` and of ``clk``, with margin

A ``tck`` end that is cleared through its synchronizer needs ``tck`` to run.
A BIST run in progress completes through ``trst_n``. ``rst_n`` is the AXI
ARESETn, and the interconnect port and the plate receiver are reset with it.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Constraints
     - Clocks
     - Held
   * - ``func``
     - functional
     - ``clk``, ``reg_clk``, ``tck``
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - scan shift and capture
     - ``tck`` through the clock muxes
     - ``test_mode`` = 1
   * - ``mbist``
     - memory BIST
     - as ``func``
     - BIST enable at 1 at the macros' ``*_BIST_EN`` pins

RTL freeze
----------

The RTL is frozen at commit ``4f5d3cc``, the last to change ``rtl/``. The
whole sign-off runs on the routed and filled layout (runs 004 and 005)
called for no change to it: their misses were all in the back-end scripts.
From the freeze on, an RTL change needs a reason from a report, a review or
a failing test, and is listed here with that reason and its commit.
``rtl/`` itself has not changed since.

.. list-table::
   :header-rows: 1

   * - Release
     - Change
     - Reason
     - Where
   * - 1.2
     - ``STATUS.plate_sent`` (bit 7, W1C) and its interrupt enable
       (``IRQ_ENABLE`` bit 7) in the register file
     - a feature asked for after release 1.1
     - ``eco/rtl.patch`` (``76b80b1``), applied by ``make`` to a copy;
       the enable bit loads through its own condition rather than the
       configuration clock gate
   * - 1.3
     - ``edge_unit`` takes a ``pix_sof`` pair by the state in which
       ``pix_ready`` was decided (``start_open``, ``in_start_open``), and
       ``frame_entering`` keeps the frame path busy from the handshake
       until the frame is counted
     - a failing test: a ``pix_sof`` pair accepted as ``CTRL.enable`` fell
       started no frame and stalled the input mid-frame, and a BIST start
       in the next two cycles was accepted beside the entering frame
     - ``eco/rtl.patch`` (``8d9eddb``): ``edge_unit``, ``spello``
   * - 1.3
     - ``fetch_unit`` stops issuing at the port handshake of an error beat
       (``error_accepted``), and the address slice drops a burst still in
       its skid register (``flush``, ``dropped``)
     - a failing test: bursts were requested up to nine cycles after the
       error beat was accepted, while a good beat waited ahead of it in the
       read-data slice
     - ``eco/rtl.patch`` (``8d9eddb``): ``fetch_unit``,
       ``axi_skid_buffer``
   * - 1.3
     - ``test_register`` reads ``done``, ``refused``, ``pass`` and the fail
       bits as 0 from the update that starts a run until one ``tck`` after
       its request falls, and takes ``pass`` and the fail bits only with
       the synchronized ``done``
     - a failing test: captures up to four ``tck`` after the update showed
       the last run's result, or ``done`` without ``pass``
     - ``eco/rtl.patch`` (``8d9eddb``): ``test_register``
   * - 1.4
     - ``candidate_filter`` flags a frame's list from the labeler's
       ``frame_done`` until its handover (``list_pending``), and ``spello``
       keeps ``block_idle`` low while the flag is set
     - a failing test: a BIST start that reached ``clk`` in the five cycles
       between ``frame_done`` and the handover was accepted, and the list's
       candidates were fetched and warped while BIST ran
     - ``eco/rtl.patch`` (``6d35464``): ``candidate_filter``, ``spello``
   * - 1.4
     - ``test_register`` reads ``pass`` and the fail bits from ``tck``
       copies (``pass_held``, ``fail_held``) that follow them while the
       synchronized ``done`` is low and hold while it is high
     - a failing test: a capture up to two ``tck`` after ``rst_n`` fell read
       ``done`` set with ``pass`` clear and no fail bit
     - ``eco/rtl.patch`` (``6d35464``): ``test_register``
