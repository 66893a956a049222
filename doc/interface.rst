Hymettus-MFA interface
======================

Hymettus-MFA takes four camera links on the south edge and writes whole lines into four
rings in host memory through an AXI4 write master, with one descriptor per line on an
AXI4-Stream. Software controls it through an AXI4-Lite slave on the north edge. This document
gives what is seen at the top's ports and registers, fully enough to verify from. The design
behind it is in *Hymettus-MFA specification*.

The AXI4, AXI4-Stream and AXI4-Lite ports follow their protocols. Every output is driven by
a flop. No port accepts a transfer while the logic behind it is in reset, and
``core_rst_n`` resets the logic attached to the bus ports as well (see *Hymettus-MFA
integration notes*, section Resets).

Two revisions share these ports, the base on the standard card and the final revision on the
customer's card. Release 1.1 changes the customer's card only. It adds the top register
ENC_INDEX_COUNT and a top ID of its own, and no pin. Release 1.2 changes the customer's card
again. It adds ENC_CTRL[3], which makes the falling edge of ``encoder_index`` the index, and a
new top ID, and no pin.


Ports
-----

All ports are on ``core_clk`` unless the table says otherwise. The south edge is listed west
to east, LSB west, in pin order.

Links (south)
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port (K = 0 to 3)
     - Dir
     - Width
     - Meaning
   * - ``linkK_tdata``
     - in
     - 32
     - beat data
   * - ``linkK_tkeep``
     - in
     - 4
     - ignored
   * - ``linkK_tuser``
     - in
     - 1
     - 1 on a line's header beat
   * - ``linkK_tlast``
     - in
     - 1
     - 1 on a line's last payload beat
   * - ``linkK_tvalid``
     - in
     - 1
     -
   * - ``linkK_tready``
     - out
     - 1
     - 1 whenever camera K is out of reset

AXI4 write master (south)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``m_axi_awid``
     - out
     - 4
     - always 0
   * - ``m_axi_awaddr``
     - out
     - 64
     - burst start, a multiple of 16
   * - ``m_axi_awlen``
     - out
     - 8
     - beats - 1, at most 255
   * - ``m_axi_awsize``
     - out
     - 3
     - always 4 (16 bytes)
   * - ``m_axi_awburst``
     - out
     - 2
     - always 1 (INCR)
   * - ``m_axi_awlock``
     - out
     - 1
     - always 0
   * - ``m_axi_awcache``
     - out
     - 4
     - AXI_ATTR[3:0]
   * - ``m_axi_awprot``
     - out
     - 3
     - AXI_ATTR[6:4]
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     - 1
     -
   * - ``m_axi_wdata``
     - out
     - 128
     - byte b of a beat is ``wdata[8b+7:8b]``
   * - ``m_axi_wstrb``
     - out
     - 16
     - all ones, but on a line's last beat only the line's bytes
   * - ``m_axi_wlast``
     - out
     - 1
     - last beat of each burst
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - out, in
     - 1
     -
   * - ``m_axi_bid``
     - in
     - 4
     - not checked
   * - ``m_axi_bresp``
     - in
     - 2
     - other than OKAY sets the merge's error bit
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - in, out
     - 1
     - ``bready`` is 1 whenever the merge is out of reset

Descriptor stream (south)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``desc_tdata``
     - out
     - 128
     - one descriptor per beat, see Descriptor
   * - ``desc_tvalid``, ``desc_tready``
     - out, in
     - 1
     -

Clocks and resets (north)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 943 ps
   * - ``cfg_clk``
     - in
     - 1
     - ``core_clk`` divided by two, rising edges with ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous, active low, core and cfg domains
   * - ``ts_clk``
     - in
     - 1
     - 4 ns, asynchronous
   * - ``ts_rst_n``
     - in
     - 1
     - asynchronous, active low, ts domain

AXI4-Lite slave (north, ``cfg_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 16
     - byte address, bits 1:0 ignored
   * - ``s_axil_awprot``, ``s_axil_arprot``
     - in
     - 3
     - ignored
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     -
   * - ``s_axil_wdata``
     - in
     - 32
     -
   * - ``s_axil_wstrb``
     - in
     - 4
     - ignored, writes are full words
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     -
   * - ``s_axil_bresp``
     - out
     - 2
     - OKAY, or DECERR from 0x6000 up
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     -
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     -
   * - ``s_axil_rdata``
     - out
     - 32
     - 0 with DECERR
   * - ``s_axil_rresp``
     - out
     - 2
     - as ``s_axil_bresp``
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     -

Encoder, interrupt and test (north)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``encoder_a``, ``encoder_b``
     - in
     - 1
     - asynchronous quadrature inputs
   * - ``encoder_index``
     - in
     - 1
     - asynchronous, the rising edge is the index, or the falling edge with ENC_CTRL[3] = 1
       on the customer's card from release 1.2
   * - ``irq``
     - out
     - 1
     - level, from a ``cfg_clk`` flop
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - both 0 in function, both 1 in shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 42
     - chains as in *Hymettus-MFA specification*, section Modes and scan


Line format on a link
---------------------

A line is one header beat with ``tuser`` = 1, followed by its payload beats. The last
payload beat has ``tlast`` = 1. ``tkeep`` is ignored.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Header bits
     - Field
   * - [31:24]
     - sync, 0xA5
   * - [23:20]
     - format: 0x1 Mono10p, 0x2 Mono12p
   * - [19:13]
     - reserved, ignored
   * - [12:0]
     - width in pixels, 1 to 4,096

Pixels are packed LSB first in a little-endian bit stream, 10 bits each for Mono10p and 12
for Mono12p, with pixel 0 at bit 0 of the first payload beat. A line has
ceil(width x bits / 32) payload beats, and the unused bits of the last beat are ignored. A
pixel is stored as its value zero-extended to 16 bits. Host time, ``time_valid``, the epoch
and the encoder count are taken at the header beat.

Window 0 covers columns WINDOW0_FIRST to WINDOW0_LAST and is enabled by WINDOW_CTRL[0]. The
final revision adds window 1 (WINDOW1_FIRST to WINDOW1_LAST, enabled by WINDOW_CTRL[1]) and
2:1 binning (WINDOW_CTRL[2]). An enabled window is clipped to the line, so it covers its
first column to min(last, width - 1), inclusive. The stored columns are those of the enabled
windows, or every column when no window is enabled.

Stored pixels are in column order. Window 0 and window 1 are interchangeable. Either one
alone is the line's only window, and with both enabled the left one is stored first,
whichever register holds it. For example, a line of width 16 with windows [11, 15] and
[3, 6] stores columns 3 to 6 and then 11 to 15, 9 pixels and 18 bytes.

With binning, the stored columns of each window are taken in pairs from the window's first
column, or from column 0 when no window is enabled. A pair of pixels a and b is stored as
one pixel (a + b + 1) >> 1, and an unpaired last column of a window is dropped. Each average
counts as one stored pixel. For example, width 20 with window 0 = [3, 7] stores the averages
of columns 3 and 4 and of columns 5 and 6, 4 bytes, and drops column 7.

The window registers, CTRL.enable and the format are taken at the header beat, so a write
during a line applies from the next header.

Errors
~~~~~~

A line in error is dropped whole, and the named counter counts once. The checks at the
header beat are made in the order of the table, and only the first that fails counts, so a
line counts at most once. Each error counter has an interrupt status bit in the camera's
IRQ_STATUS.

.. list-table::
   :header-rows: 1
   :widths: 14 34 16 8 28

   * - Case
     - Condition
     - Counter
     - IRQ bit
     - Then
   * - sync
     - header beat with sync other than 0xA5
     - ERR_SYNC
     - 1
     - skip to the next ``tuser`` beat
   * - stray beat
     - beat without ``tuser`` while no line is open, one count per beat
     - ERR_SYNC
     - 1
     - still no line open
   * - format
     - format not 0x1 or 0x2
     - ERR_FORMAT
     - 1
     - skip to the next ``tuser`` beat
   * - width
     - width 0 or above 4,096
     - ERR_WIDTH
     - 1
     - skip to the next ``tuser`` beat
   * - window
     - one of the window cases listed below the table
     - ERR_WINDOW
     - 3
     - skip to the next ``tuser`` beat
   * - no space
     - fewer free rows than the line needs, or no free tag entry
     - DROP_NO_SPACE
     - 0
     - skip to the next ``tuser`` beat
   * - short
     - ``tlast`` before the expected last beat, or a ``tuser`` beat before it
     - ERR_SHORT
     - 2
     - after ``tlast`` no line is open, and a ``tuser`` beat is parsed as a header
   * - long
     - the expected last beat without ``tlast``
     - ERR_LONG
     - 2
     - skip up to and including ``tlast``, or up to the next ``tuser`` beat, which is parsed
       as a header

A window error is any of these:

* an enabled window with first > last,
* an enabled window with first >= width, which clipping leaves empty,
* two enabled windows that share a column after clipping,
* a line that stores 0 pixels, for example width 1 binned or a window of one column binned.

The last two occur only in the final revision. ERR_WINDOW can therefore count with no window
enabled, when binning leaves no pixel of a line of width 1.

A ``tuser`` beat is parsed as a header whatever the parser's state. A header beat that passes
all checks and also has ``tlast`` is a short line. A line whose header arrives while the
camera's CTRL.enable is 0 is skipped to the next ``tuser`` beat without any count, but that
header still ends an open line, which then counts as short. Stray beats are not counted while
CTRL.enable is 0. A line that passes counts in LINES_STORED when its last row is written.

Each camera has 16 tag entries, and the merge holds 8 more tags of each camera, so up to 24
admitted lines of a camera wait while it is not picked. The free rows that decide a no-space
drop include every row granted by the merge up to the cycle in which the header was at the
camera's link port, and every row given back by a line dropped in an earlier beat or in the
header's own beat.

A line needs ceil(2 x stored pixels / 16) rows of the camera's 1,024. Dropped lines do not
reach the merge and keep no buffer space.


Line order
----------

The merge picks at most one line per cycle from the heads of the four cameras' queues. A
head is eligible when all of these hold:

* the merge's CTRL.enable is 1 and the camera's RING_SIZE is not 0,
* the camera's ring has room for the whole line, (RING_READ - RING_WRITE - 1) mod RING_SIZE
  >= ceil(n / 16) rows,
* the descriptor queue (256 entries) and the camera's queue of picked lines (8 entries) have
  a free entry,
* the head was in the head buffer in the previous cycle. Only a tag that arrives into an
  empty buffer, or into a one-entry buffer whose head is picked in that cycle, becomes the
  head at once and waits one cycle. A camera can be picked in consecutive cycles.

A head is aged when (host_time - head_time) mod 2^32 >= 2^30, on the low 32 bits of host
time, or when its epoch differs from the current epoch. Both are registered compares, made
one cycle before the pick. Among eligible heads, an aged head wins, the lowest camera first.
Otherwise the head that goes before every other eligible head wins. For cameras i < j, head
i goes before head j unless (time_j - time_i) mod 2^32 >= 2^31, so equal times go to the
lower camera.

Lines therefore leave in age order, one per cycle, also from one camera. A camera whose
queue of picked lines is full, because its lines wait behind its own long line, is passed
over, and younger lines of other cameras leave meanwhile. For example, with
one-row lines at times 10, 20, 30 and 40 queued on camera 0 and one at 100 on camera 1, the
picks are 10, 20, 30, 40 and 100 in five consecutive cycles.

Descriptors leave in pick order.

Write order
~~~~~~~~~~~

The lines of one camera are written in pick order. Lines of different cameras take turns,
so that short lines keep flowing while long lines are written and no camera's line waits for
the end of another camera's line of a larger size:

* A line of at most 16 rows is short. Every other line is long.
* A camera's line waits until the earlier lines of its camera have formed their bursts.
* Short lines form their bursts ahead of every long line, the cameras taking turns burst by
  burst.
* Long lines form their bursts in the cycles in which no short line waits. A long line of at
  most 64 rows goes ahead of longer ones, and one of at most 256 rows ahead of those. Among
  long lines of one such size, the line under way is written to its end, and the next one
  starts with the camera after the last one. A burst of a long line is formed only while
  fewer than three bursts of long lines have W beats still to send.

On W, a short line whose camera has no earlier line waiting therefore waits behind at most
three 16-beat bursts of long lines, and up to four beats more at the port, besides the short
lines of other cameras formed before it. For example, while camera 3's line of 512 rows is
written, one-row lines from cameras 0 to 2 are written between its bursts, and a 17-row line
of camera 0 is written at camera 3's next burst boundary, so camera 0's later one-row lines
wait for 17 rows, not 512.


Host memory
-----------

Each camera K has a ring in host memory, set by the merge's RING_BASE and RING_SIZE for K.
The ring starts at a 4 KB aligned address and holds a multiple of 256 rows of 16 bytes
(4 KB). The merge writes lines of camera K into its ring back to back, in the order of their
descriptors.

A line whose descriptor gives ring offset o and byte length n holds ceil(n / 16) rows. Its
byte b is at::

   RING_BASE + 16 x ((o + b div 16) mod RING_SIZE) + (b mod 16)

Byte 2i is the low byte and byte 2i+1 the high byte of the line's stored pixel i, counted
from the first stored column. A line that reaches the ring end continues at RING_BASE. The
bytes of the last row past n are not written (their ``wstrb`` bits are 0).

The merge writes a line only where the ring has room for all of it, which is
(RING_READ - RING_WRITE - 1) mod RING_SIZE rows. The ring always keeps one row free.

Bursts
~~~~~~

A line is written in INCR bursts of 16-byte beats. A burst ends at the line's end or at a
256-byte boundary of the address, so it holds at most 16 beats (``awlen`` at most 15). Each
4 KB boundary and the ring end are such boundaries. A burst holds one line only. At most 32
bursts are outstanding, counted from the merge forming the burst to its B, so never more than
32 between AW and B at the pins. W beats follow the order of their bursts and may reach the
pins before their burst's AW. Each burst gets one B.

When the B of a line's last burst arrives, RING_DONE of the line's camera moves to the end of
the line, (o + ceil(n / 16)) mod RING_SIZE, and LINES_WRITTEN counts up. The lines of one
camera complete in descriptor order.

Software reads a line only after RING_DONE has passed it. Measured in rows from RING_READ,
the line's data is in host memory when::

   (o + ceil(n / 16) - RING_READ) mod RING_SIZE <= (RING_DONE - RING_READ) mod RING_SIZE

Software then frees the line's rows by writing RING_READ to the line's end. RING_READ only
moves forward, and never past RING_DONE.

Descriptor
~~~~~~~~~~

One descriptor leaves on ``desc_tdata`` for each line picked, in pick order. The line's data
can be written before or after its descriptor leaves.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [47:0]
     - host time at the line's header beat, bits 47:0
   * - [79:48]
     - encoder count at the header beat
   * - [103:80]
     - ring offset o in 16-byte rows (RING_WRITE at the pick)
   * - [117:104]
     - byte length n, twice the stored pixels (2 to 8,192)
   * - [119:118]
     - camera
   * - [127:120]
     - status: [0] time invalid (``time_valid`` was 0 at the header beat), [1] Mono12p,
       [2] window applied, [3] binned, [5:4] zero, [6] aged by time at the pick, [7] stale
       epoch at the pick

Status bit 2 (descriptor bit 122) is 1 when at least one window applies to the line, which is
WINDOW_CTRL[0] or WINDOW_CTRL[1] at the header beat. Status bit 3 (descriptor bit 123) is
WINDOW_CTRL[2] at the header beat, so a line binned without a window has bit 2 at 0 and bit 3
at 1. Bit 3 is 0 in the base.


Registers
---------

The AXI4-Lite address space has 16 bits. Registers are 32 bits at word-aligned byte
addresses. Writes are full words. Bits not listed read 0 and ignore writes, as do unmapped
words inside a window (with OKAY). Counters are 32 bits, wrap, and clear to 0 when written
with any value. W1C bits clear when written with 1.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Byte address
     - Window
   * - 0x0000 to 0x0FFF
     - top
   * - 0x1000 + 0x1000 x K
     - camera K (K = 0 to 3), 4 KB each
   * - 0x5000 to 0x5FFF
     - merge
   * - 0x6000 to 0xFFFF
     - DECERR, read data 0, writes ignored

Within a partition's window the word address is byte address bits 11:2. The tables below
give partition registers by word address.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 9 12 51

   * - Byte
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ID
     - RO
     - 0x48594D01
     - 0x48594D02 on the customer's card at release 1.1, 0x48594D03 on the customer's card
       from release 1.2
   * - 0x0008
     - IRQ_STATUS
     - RO
     - 0
     - [3:0] camera K interrupt, [4] merge interrupt, [5] encoder event, the OR of
       (ENC_STATUS and ENC_IRQ_ENABLE)
   * - 0x000C
     - IRQ_ENABLE
     - RW
     - 0
     - [5:0]. ``irq`` is a flop of the OR of (IRQ_STATUS and IRQ_ENABLE)
   * - 0x0010
     - TIME_LOAD_LO
     - RW
     - 0
     - [31:0] value to load, low word
   * - 0x0014
     - TIME_LOAD_HI
     - RW
     - 0
     - [31:0] value to load, high word
   * - 0x0018
     - TIME_CTRL
     - RW
     - 0
     - write [0] = 1 requests a load of TIME_LOAD_HI and TIME_LOAD_LO. Read [0] load
       pending, [1] ``time_valid`` (core view)
   * - 0x0020
     - TIME_NOW_LO
     - RO
     - 0
     - core view of host time, low word. A read also latches the high word
   * - 0x0024
     - TIME_NOW_HI
     - RO
     - 0
     - high word latched by the last TIME_NOW_LO read
   * - 0x0028
     - EPOCH
     - RO
     - 0
     - [3:0] epoch
   * - 0x0030
     - ENC_COUNT
     - RO
     - 0
     - signed 32-bit count, 4 counts per encoder cycle
   * - 0x0034
     - ENC_CTRL
     - RW
     - 0x4
     - [0] clear on index, [1] reverse direction, [2] glitch filter enable, [3] INDEX_FALLING,
       index on the falling edge (customer's card from release 1.2, reserved on the standard
       card). Write [8] = 1 clears the count (reads 0)
   * - 0x0038
     - ENC_STATUS
     - W1C
     - 0
     - [0] index seen, [1] quadrature error (both inputs changed in one sample)
   * - 0x003C
     - ENC_IRQ_ENABLE
     - RW
     - 0
     - [1:0]
   * - 0x0040
     - ENC_INDEX_COUNT
     - RO
     - 0
     - count taken at the last index, see below. Customer's card from release 1.1,
       reserved on the standard card

The count rises when ``encoder_a`` leads ``encoder_b`` with ENC_CTRL[1] = 0. When both inputs
change in one sample the count holds and ENC_STATUS[1] is set. With the glitch filter on, an
input level is taken after four successive equal samples. An index is a rising edge of
``encoder_index``, and with ENC_CTRL[0] = 1 it clears the count. Decoding starts seven core
cycles after the core reset ends, so an input that is already high gives no step, index or
error. Counted in core cycles from the rise of ``core_rst_n``, an input that changes within
the cycles below takes the new level as its starting level and gives no step, index or error,
and a later change is decoded. As at every asynchronous input, each bound can move by one
cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Glitch filter
     - Input
     - Starting level
     - Decoded
   * - on (reset value)
     - rising
     - cycles 0 to 3
     - from cycle 4
   * - on (reset value)
     - falling
     - cycles 0 to 4
     - from cycle 5
   * - off
     - either
     - cycles 0 to 6
     - from cycle 7

A write with [8] = 1 also writes ENC_CTRL's other bits.

On the customer's card from release 1.1, every index loads ENC_INDEX_COUNT, whether or not
ENC_CTRL[0] clears the count on it. The register takes the value that the count would hold
after the index cycle if no clear applied. A step in that cycle is included, and a clear on
index or by ENC_CTRL[8] in that cycle is not. An index on an A or B edge therefore reads the
same as one between edges, and with ENC_CTRL[0] = 1 the register reads the counts of one
revolution, 4,096 on every turn of a 1,024-line encoder. The value holds until the next
index. A count clear by ENC_CTRL[8], a change of ENC_CTRL[1] and a quadrature error leave it
as it is, and ``core_rst_n`` clears it.

On the customer's card from release 1.2, ENC_CTRL[3] = 1 makes the index a falling edge of
``encoder_index``, after the synchronizer and, when it is on, the glitch filter. Everything
that an index does follows the chosen edge: ENC_STATUS[0], the clear on index, the load of
ENC_INDEX_COUNT (with that cycle's step and before any clear, as above) and the encoder
interrupt. The bit changes the current and the previous filtered level together, so a write
of it gives no index by itself at either input level. The filtered level follows the pin two
core edges after the first synchronizer flop takes a new level with the filter off, and five
edges after it with the filter on when the level holds. An edge is judged in the core cycle
after its filtered level changes, and the index flag of that cycle sets ENC_STATUS[0], clears
the count and loads ENC_INDEX_COUNT at the second core edge after the change. On the standard
card, ENC_CTRL[3] reads 0 and ignores writes.

A read of a top register returns the value that the register holds in the core cycle before
the ``cfg_clk`` edge that raises ``s_axil_rvalid``. The slave's read data register takes the
register file's output at that edge. The encoder registers are core-domain flops, and
because the edges of ``cfg_clk`` are edges of ``core_clk`` they are read this way too,
without a crossing. An update made at that same edge is seen only by a later read.

Camera
~~~~~~

Camera K's byte address is 0x1000 + 0x1000 x K + 4 x word.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 12 48

   * - Word
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] enable
   * - 0x001
     - STATUS
     - RO
     - 0x04000000
     - [4:0] tags pushed and not yet sent to the merge, [26:16] rows that no admitted line
       has reserved
   * - 0x002
     - IRQ_STATUS
     - W1C
     - 0
     - [0] no-space drop, [1] header error (sync, format, width), [2] length error (short,
       long), [3] window error
   * - 0x003
     - IRQ_ENABLE
     - RW
     - 0
     - [3:0]
   * - 0x004
     - WINDOW0_FIRST
     - RW
     - 0
     - [13:0] first stored column
   * - 0x005
     - WINDOW0_LAST
     - RW
     - 0
     - [13:0] last stored column
   * - 0x006
     - WINDOW_CTRL
     - RW
     - 0
     - [0] window 0 enable. [1] window 1 enable and [2] binning enable are final-revision
       bits and read 0 in the base
   * - 0x007
     - WINDOW1_FIRST
     - RW (final), reserved (base)
     - 0
     - [13:0] first stored column of window 1
   * - 0x008
     - WINDOW1_LAST
     - RW (final), reserved (base)
     - 0
     - [13:0] last stored column of window 1
   * - 0x010
     - LINES_STORED
     - counter
     - 0
     - lines whose tag was pushed
   * - 0x011
     - DROP_NO_SPACE
     - counter
     - 0
     -
   * - 0x012
     - ERR_SYNC
     - counter
     - 0
     -
   * - 0x013
     - ERR_FORMAT
     - counter
     - 0
     -
   * - 0x014
     - ERR_WIDTH
     - counter
     - 0
     -
   * - 0x015
     - ERR_SHORT
     - counter
     - 0
     -
   * - 0x016
     - ERR_LONG
     - counter
     - 0
     -
   * - 0x017
     - ERR_WINDOW
     - counter
     - 0
     -
   * - 0x020
     - ID
     - RO
     - 0x43414D01
     - 0x43414D02 in the final revision

``interrupt`` of a camera is a flop of the OR of (IRQ_STATUS and IRQ_ENABLE).

Merge
~~~~~

The merge's byte address is 0x5000 + 4 x word. Camera K's ring registers are at word
0x040 + 0x10 x K + n, byte 0x5100 + 0x40 x K + 4 x n.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 12 46

   * - Word
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] enable
   * - 0x001
     - STATUS
     - RO
     - 0
     - [5:0] bursts formed and not yet answered by a B, [16:8] descriptors picked and not
       yet taken by the top's descriptor slice (see below)
   * - 0x002
     - IRQ_STATUS
     - W1C
     - 0
     - [0] write error response
   * - 0x003
     - IRQ_ENABLE
     - RW
     - 0
     - [0]
   * - 0x004
     - AXI_ATTR
     - RW
     - 0x3
     - [3:0] ``awcache``, [6:4] ``awprot``
   * - 0x005
     - ERROR_INFO
     - RO
     - 0
     - [1:0] camera of the first error response, [5:4] its ``bresp``. Cleared with
       IRQ_STATUS[0]
   * - 0x020
     - ID
     - RO
     - 0x4D524703
     -
   * - 0x040 + 0x10K
     - RING_BASE_LO
     - RW
     - 0
     - [31:12] ring base address bits 31:12, bits 11:0 read 0
   * - 0x041 + 0x10K
     - RING_BASE_HI
     - RW
     - 0
     - [31:0] ring base address bits 63:32
   * - 0x042 + 0x10K
     - RING_SIZE
     - RW
     - 0
     - [23:8] ring size in rows, bits 7:0 read 0. 0 turns the ring off
   * - 0x043 + 0x10K
     - RING_READ
     - RW
     - 0
     - [23:0] host read offset in rows, below RING_SIZE
   * - 0x044 + 0x10K
     - RING_WRITE
     - RO
     - 0
     - [23:0] offset of the next line in rows
   * - 0x045 + 0x10K
     - RING_DONE
     - RO
     - 0
     - [23:0] every line before this offset is in host memory
   * - 0x046 + 0x10K
     - LINES_WRITTEN
     - counter
     - 0
     - lines whose last B has arrived

STATUS[16:8] counts a descriptor from the cycle after its pick until the top's register
slice on the descriptor stream takes it, so the queue memory and the merge's three output
registers are included. The slice holds up to two descriptors, which are not counted. While
``desc_tready`` is held low, the field therefore reads two less than the descriptors waiting
for the host, once two or more wait.

The merge picks a line of camera K only while CTRL.enable is 1 and K's RING_SIZE is not 0.
Writing RING_BASE_LO, RING_BASE_HI or RING_SIZE sets K's RING_WRITE and RING_DONE to 0.
Software does so only while camera K is idle: its CTRL.enable is 0, its STATUS shows no tags
queued and 1,024 free rows, and RING_DONE equals RING_WRITE. It then writes RING_READ to 0.

``interrupt`` of the merge is a flop of IRQ_STATUS[0] and IRQ_ENABLE[0].


Where requests meet
-------------------

These are the outcomes when two requests meet on one register or resource in the same
cycle, or when the order is free.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - AXI4-Lite read and write presented in the same cycle
     - The write is served first, then the read. A read of the written address returns the
       new value.
   * - AXI4-Lite read while one half of a write (AW or W) has arrived
     - The slave has taken the write and waits for its other half. The read waits with
       ``arvalid`` high.
   * - AXI4-Lite accesses in general
     - One access is in progress at a time, in the order taken. A read returns the
       register's value at some cycle between the request and the response. An update in
       that window (an event, an increment, a time step) may or may not be seen. The order
       is free.
   * - W1C of a status bit and an event on that bit (top ENC_STATUS, camera IRQ_STATUS,
       merge IRQ_STATUS)
     - The event wins and the bit stays 1.
   * - merge IRQ_STATUS[0] cleared as a new error response arrives
     - The bit stays 1 and ERROR_INFO holds the new error.
   * - counter written as it counts (camera counters, LINES_WRITTEN)
     - The write wins and the counter reads 0.
   * - ENC_CTRL[8] clear, or an index with ENC_CTRL[0] = 1, in the cycle of an encoder step
     - The clear wins and the count reads 0.
   * - index in the cycle of an encoder step (an index on an A or B edge), customer's card
       from release 1.1
     - ENC_INDEX_COUNT takes the count with the step, whatever ENC_CTRL[0] is. With
       ENC_CTRL[0] = 1 the count then reads 0.
   * - ENC_CTRL[8] count clear in the cycle of an index, customer's card from release 1.1
     - The count reads 0. ENC_INDEX_COUNT takes the count with that cycle's step, from
       before the clear.
   * - quadrature error at an index, customer's card from release 1.1
     - There is no step in that cycle, so ENC_INDEX_COUNT takes the count as it stands. The
       count holds, or reads 0 with ENC_CTRL[0] = 1, and ENC_STATUS[1] is set.
   * - index that loads ENC_INDEX_COUNT at the edge that raises ``s_axil_rvalid`` of a read of
       it, customer's card from release 1.1
     - The read returns the value from before that index. A read whose ``s_axil_rvalid``
       rises at a later edge returns the new value. ENC_COUNT behaves the same against a
       step or a clear.
   * - ``core_rst_n`` asserted during traffic, customer's card from release 1.1
     - ENC_INDEX_COUNT returns to 0 with the rest of the top and reads 0 after the reset, and
       from release 1.2 so does ENC_CTRL[3]. An AXI4-Lite access in progress is lost with the
       slave and whatever is attached to it (*Hymettus-MFA specification*, section Ports in
       reset).
   * - first accepted read of ENC_INDEX_COUNT after ``core_rst_n``, with ``encoder_index``
       held high through the reset, customer's card from release 1.1
     - Returns 0. Decoding starts on the input levels held seven core cycles after the reset
       ends, so a high input gives no index, and ENC_STATUS[0] stays 0 too.
   * - ENC_CTRL[3] written with ``encoder_index`` held high or held low, customer's card
       from release 1.2
     - No index. The write itself sets no ENC_STATUS[0], loads no ENC_INDEX_COUNT, clears no
       count and raises no interrupt, whether the bit goes to 1 or to 0, because it inverts
       the current and the previous filtered level in the same cycle.
   * - ENC_CTRL[3] written in the cycle of an ``encoder_index`` edge, customer's card from
       release 1.2
     - The ENC_CTRL flop loads at the ``cfg_clk`` edge that raises the write's
       ``s_axil_bvalid``, and the decoder uses the new value from the core cycle that begins at
       that edge. An input edge is judged with the setting of the one core cycle after its
       filtered level changes, for both levels together. An edge whose filtered level changes
       at the loading edge or later is judged with the new setting, and one that changes at an
       earlier edge with the old. The edge gives one index if it is the edge that its setting
       selects and none otherwise. For example, with the bit written from 0 to 1, a rising edge
       judged with the new setting gives no index, and the next falling edge gives the first
       one. Judged with the old setting, the rising edge gives an index and the next falling
       edge another.
   * - ENC_CTRL[1] or ENC_CTRL[2] written as an encoder input changes
     - The bits load like ENC_CTRL[3]. A step takes its direction from ENC_CTRL[1] in the core
       cycle after its filtered level changes. A change of ENC_CTRL[2] can take an edge that is
       being filtered earlier or later, never twice.
   * - TIME_CTRL[0] = 1 written while a load is pending
     - Ignored. The pending load keeps its value.
   * - TIME_LOAD_LO or TIME_LOAD_HI written while a load is pending
     - The register takes the value, which applies to the next load. The pending load keeps
       the value taken at its request.
   * - load request and ``ts_rst_n``
     - A load whose request reaches the ts domain while it is in reset is dropped. A load
       already under way is overwritten by the reset. Either way the pending bit clears, and
       ``time_valid`` is 0 around each jump.
   * - load request and ``core_rst_n`` alone
     - The pending load is abandoned. The ts domain either has taken the whole value or keeps
       counting. It never loads a partial value, and the reset itself never causes a load.
   * - TIME_NOW_HI read without a TIME_NOW_LO read before it
     - Returns the high word latched by the last TIME_NOW_LO read (0 after reset).
   * - window register or camera CTRL written during a line
     - The line uses the values taken at its header beat. A header that reaches the link pins
       after the write's B response uses the new values. A header that arrives while the
       write is in progress uses either all old or all new values, never a mix. The order is
       free.
   * - window settings changed by several writes during traffic
     - Each line uses the registers as they stand at its header beat, so a line whose header
       falls between two of the writes can use a mix of the old and the new setting, store
       columns of neither or count a window error. Software avoids this by writing the
       camera's CTRL.enable to 0 before the window writes and to 1 after them (*Hymettus-MFA
       integration notes*, section Window settings). Lines whose header arrives in between
       are skipped and counted nowhere.
   * - camera CTRL.enable cleared during a line
     - The line is finished and stored normally. Lines whose header follows are skipped.
   * - row read and row write on one bank pair of a camera
     - The read goes first and the write waits one cycle. Nothing changes at any port.
   * - staging write of an incoming row and a W-side read on one bank
     - The write goes first and the read waits one cycle behind a prefetch FIFO. W does not
       bubble.
   * - RING_READ written during traffic
     - Picks before the write's B response may use the old value, and picks after it use the
       new one. Because software only moves RING_READ forward, the old value is never too
       generous.
   * - RING_BASE_LO, RING_BASE_HI or RING_SIZE written while the camera is not idle
     - Not allowed. The outcome is undefined and the testbench never does it.
   * - AXI_ATTR written during traffic
     - Bursts formed after the write carry the new value, bursts already formed the old one.
       A line's bursts may differ.
   * - merge CTRL.enable cleared during traffic
     - No line is picked after the write's B response. Lines already picked are written and
       their descriptors sent.
   * - line header during a time load or ts reset
     - The line carries the time-invalid bit and the held host time.
