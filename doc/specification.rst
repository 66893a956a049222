Hymettus-MFA specification
==========================

Hymettus-MFA is the frame aggregator of the inspection frame grabber. Four line-scan camera
links enter on the south edge as 32-bit AXI4-Stream, one beat per cycle. A camera partition
parses each line's header, unpacks Mono10p or Mono12p pixels to 16 bits, stores the line in
its own buffer and tags it with host time and the encoder count taken at the line's first
beat. The merge partition picks completed lines oldest first, writes each line into its
camera's ring in host memory through a 128-bit AXI4 write master, and sends one 128-bit
descriptor per line on an AXI4-Stream. The top holds the AXI4-Lite register file, the 64-bit
host-time counter on its own clock, the quadrature encoder decoder, and the bus flops between
the edge and the partitions.

We build it in ASAP7 at 1.06 GHz (943 ps) as three levels. The camera partition is hardened
once and placed four times with the same orientation, the merge partition once, and the top
is signed off with both as hard blocks and then flat. Two revisions are delivered in the same
outlines and pins: the base, and the final revision, which adds a second window and 2:1
binning to the camera. The base goes on the standard card and the final revision on the
customer's card. Release 1.0 (commit ``b92b99b``) signs off both. Release 1.1 changes the
customer's card only, by an ECO on the final revision's routed layouts (section Release 1.1).
Release 1.2 changes the customer's top again, by metal only on release 1.1's routed top
(section Release 1.2). Release 1.3 is to add a fast grade of the standard card, the same RTL
closed at 1.15 GHz (869 ps) in the same outlines and pins, not yet released (section Fast grade).

The ports and registers seen at the top, the line format on a link, the descriptor and the
layout of host memory are specified in *Hymettus-MFA interface*. What the chip must provide
is in *Hymettus-MFA integration notes*. Sizes, areas and positions in this document are first
figures. The floorplan scripts derive the final values from the first synthesis by the rules
given here, and the outlines freeze after the first routed pass.


Levels and sizes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 11 20 11 11 9 8 14

   * - Level
     - Module
     - Instances
     - First estimate
     - Synthesized
     - Placed
     - Macros
     - Sign-off configuration
   * - camera partition
     - ``camera``
     - ``u_camera0`` to ``u_camera3``
     - 21,000
     - 9,085
     - 12,021
     - 8
     - ``camera``
   * - merge partition
     - ``merge``
     - ``u_merge``
     - 19,000
     - 24,809
     - 31,287
     - 6
     - ``merge``
   * - top
     - ``hymettus``
     -
     - 12,000
     - 8,150
     - 23,654
     - 0
     - ``hymettus``

Cells are standard cells. Synthesized counts come from the synthesis netlist, placed
counts from the routed layout that sign-off reads, without fill, decap and tap cells, by
``make cell-counts``. The first estimate was 4 x 21,000 + 19,000 + 12,000 = 115,000 cells
and 4 x 8 + 6 = 38 macros. As built (run record *Release 1.4*), the standard card has
4 x 12,021 + 31,287 + 23,654 = 103,025 placed cells (69,299 synthesized). The customer's card
has 4 x 13,490 + 31,287 + 24,909 = 110,156 placed cells (71,693 synthesized) besides 768 spare
cells, 132 in each camera and 240 in the top. The table gives the standard card.
The design is sized by its function, with the tag queue at its largest accepted depth of 16,
so the estimate is corrected to these counts rather
than met: the cameras came out smaller than estimated and the merge and the top larger.
About two thirds of the top's placed cells are repair, hold and clock buffers on its long wires.
The final revision adds about 8% to the camera's logic in the same outline. The camera
takes no parameter and learns nothing from its instance number. The merge knows each
camera by the port it is on.

All memories are the kit's ``fakeram_256x64`` (256 words of 64 bits, single port,
16.72 x 42.0 um, pins on one long edge on M4), instantiated only through the wrapper
``sram_256x64``. Read data is valid in the cycle after a read and undefined after a write or
an idle cycle. The macro has a typical timing view only, so figures that rest on its timing
are estimates. Clock gates and synchronizers also sit behind wrappers
(``clock_gate``, ``bit_synchronizer``, ``reset_synchronizer``).

The camera's eight macros form its 16 KB line buffer: four bank pairs of 256 rows of
128 bits, 1,024 rows in all, which hold two 8 KB lines. The merge's six macros are the 8 KB
staging buffer (two banks of 256 rows of 128 bits, each bank two macros side by side) and
the 256-entry descriptor queue (two macros side by side).


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 36

   * - Clock
     - Source
     - Period
     - Clocks
   * - ``core_clk``
     - port
     - 0.943 ns
     - both partitions, the top's bus flops, register links, host-time conversion, encoder
   * - ``cfg_clk``
     - own port, ``core_clk`` divided by two in the chip's clock generator
     - 1.886 ns
     - AXI4-Lite slave and the top's register file
   * - ``ts_clk``
     - port, asynchronous to both
     - 4.000 ns
     - host-time counter and its load

The rising edges of ``cfg_clk`` coincide with rising edges of ``core_clk``. The constraints
define ``cfg_clk`` at its port as a clock generated from ``core_clk`` divided by two, so paths
between ``cfg_clk`` and ``core_clk`` are ordinary single-cycle paths of 943 ps without
synchronizers. The two ports must arrive within 20 ps of each other at every corner. The
constraints carry that requirement as 20 ps of clock uncertainty between the two clocks in
both directions. The AXI4-Lite ports are constrained against ``cfg_clk``.

Partitions see only ``core_clk``. Host time and the encoder count reach them already in the
core domain. The asynchronous crossings are all in the top, and each has one scheme:

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Crossing
     - Signals
     - Scheme
   * - ts to core
     - host time, 64 bits
     - registered Gray copy, two-stage synchronizer per bit, registered Gray-to-binary
       conversion in the core domain
   * - ts to core
     - ``time_valid``
     - two-stage synchronizer, delayed in the core domain to line up with the conversion
   * - cfg to ts
     - time load request and 64-bit value
     - request toggle and an arm bit, each through a two-stage synchronizer, value held
       stable until acknowledged
   * - ts to cfg
     - time load acknowledge
     - two-stage synchronizer
   * - pins to core
     - ``encoder_a``, ``encoder_b``, ``encoder_index``
     - two-stage synchronizer per pin
   * - pins to each domain
     - ``core_rst_n``, ``ts_rst_n``
     - ``reset_synchronizer`` in each domain that the pin resets

The constraints bound the skew of the Gray bus into its synchronizers to less than one core
period, and the delay of the held load value to less than one ts period, which the ts side
reads one ts cycle after the synchronized request.

Functional clock gates are ``clock_gate`` cells with the test enable on the partition's
``scan_en``. Because the flops have synchronous resets, a gated group's enable includes the
reset (enable = load or not ``rst_n``), so that reset reaches the group.


Resets
------

``core_rst_n`` resets the core and cfg domains and ``ts_rst_n`` resets the ts domain. Both
are asynchronous and active low at the pins, and both need their clocks running. Each pin
reaches only a ``reset_synchronizer``. A registered reset tree then resets the flops
synchronously, because the kit's scan flops have no asynchronous reset. Pure data pipelines
have no reset when their valid bits are reset. No memory content is cleared, because all
pointers and valid bits are reset and read data is used only after a read.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Domain
     - Reset tree
   * - core
     - ``core_rst_n`` to ``reset_synchronizer`` on ``core_clk``, then one top flop for each
       destination (each camera, the merge, the top's own core logic). A partition registers
       its ``rst_n`` port once more before use. A partition flop is reset four core edges
       after the synchronizer first samples the pin low, a top core flop three.
   * - cfg
     - ``core_rst_n`` to ``reset_synchronizer`` on ``cfg_clk``, then one cfg tree flop, three
       cfg edges in all.
   * - ts
     - ``ts_rst_n`` to ``reset_synchronizer`` on ``ts_clk``, then a control flop for
       ``time_valid`` and the load sequence, then a counter flop. The counter enters and
       leaves reset one ts cycle after the control flops, so ``time_valid`` falls before the
       counter clears.

Minimum lengths
~~~~~~~~~~~~~~~

The pin is asynchronous, so a domain may sample it one cycle late. The longest handshake
that ``core_rst_n`` must clear is the register link, whose request toggles are cfg flops and
whose sampled copies are top core flops. After the pin falls, the cfg toggles clear at most
five cfg edges (ten core cycles) later: up to one cfg cycle to the first sample, one cfg
cycle lost to a metastable sample, two synchronizer stages and the tree flop. After the pin
rises, the top core logic is held in reset for at least two more core edges. The core side is
therefore still in reset when the cfg toggles clear, and no false request is seen, when the
pin stays low for at least 8 core cycles. The credit loops and the midpoint flops lie in the
core domain alone and are reset from one synchronizer, so they need no more. We require
``core_rst_n`` low for at least 16 core cycles (8 cfg cycles), twice that figure, which also
covers the partitions' extra reset register. This is the length that the testbench uses.

In the ts domain the control flops are held in reset from at most five ts edges after
``ts_rst_n`` falls, and the counter flops one edge later. After the pin rises the control
flops are held for two more edges and the counter for three. The ts logic needs the pin low
for only 2 ts cycles, so that its synchronizer is sure to see it. We require 4 ts cycles
(16 ns), which also holds the control flops and the counter in reset together for at least
one cycle. While the ts domain is in reset ``time_valid`` is 0, and a low of 16 ns is seen by
the core synchronizer many times over.

The core tree flops are equal, so synthesis must keep them as separate registers, or it joins
them into one.

Ports in reset
~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. ``linkK_tready``,
``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``desc_tvalid``,
``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready`` are low from the cycle after their
logic enters reset until its internal reset has ended. Each of them is driven by a flop that
is itself reset, so it falls within a few cycles of the reset pin and stays low while any
flop behind it is still in reset.

``core_rst_n`` is also the reset of the links, the AXI4 master, the descriptor stream and the
AXI4-Lite slave in the AXI sense. Whatever is attached to them is reset with it, a burst cut
by reset is abandoned on both sides, and lines in flight and descriptors not yet accepted
are lost.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` alone (``ts_rst_n`` high):

* All registers of the top, the cameras and the merge return to their reset values, so the
  cameras and the merge are disabled and the rings are off. Counters read 0.
* Stored lines, lines in flight, queued descriptors and outstanding bursts are lost.
* The ts counter keeps counting. The core view restarts: ``time_valid`` (core view) is 0 and
  ``host_time`` to the partitions reads 0 for the first two core cycles after the release.
  The epoch restarts at 0.
* A time load in flight completes with the held value if the ts side saw its request before
  the arm bit fell, and is dropped otherwise. The ts side never takes the reset as a new
  request (see Host time below).
* The encoder count restarts at 0.

``ts_rst_n`` alone (``core_rst_n`` high):

* ``time_valid`` falls, the counter is 0 when the reset ends, and ``time_valid`` rises one ts
  cycle after the release.
* While the core view of ``time_valid`` is 0, ``host_time`` to the partitions holds its last
  value. The epoch counts up once at the fall of the core view.
* Lines whose header beat arrives while ``time_valid`` is 0 carry the time-invalid status
  bit. Lines keep flowing, and the core and cfg domains keep running.
* A time load whose request reaches the ts domain while it is in reset is acknowledged
  without a load, so the pending bit clears and the counter starts from 0.

A fall of the core view of ``time_valid`` that comes after a core reset has ended counts, also
when its ts reset began during the core reset, so EPOCH can then read 1.


Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - as above
   * - ``shift``
     - 1
     - 1
     - every clock port at 10 ns (100 MHz) from the tester

The RTL has the scan ports. ``scan_out`` is tied to 0 in the RTL, the flops are swapped for
scan flops after the floorplan, and the chains are stitched by location after the first
global placement. A chain never mixes clock domains.

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 26 30

   * - Level
     - Chains
     - Domain
     - Top pins
     - Base flops allowed
   * - camera K
     - 6
     - core
     - ``scan_in[6K+5:6K]``
     - 5,454
   * - merge
     - 12
     - core
     - ``scan_in[35:24]``
     - 10,908
   * - top
     - 4
     - core
     - ``scan_in[39:36]``
     - 3,636
   * - top
     - 1
     - cfg
     - ``scan_in[40]``
     - 909
   * - top
     - 1
     - ts
     - ``scan_in[41]``
     - 909

``scan_out`` follows the same map, which gives ``SCAN_CHAINS`` = 4 x 6 + 12 + 6 = 42 pins. The
rule is that no chain holds more than 1,000 flops with 10% more flops than the base, so that
the final revision fits the frozen pins. A base chain therefore holds at most
1,000 / 1.1 = 909 flops, and the last column is the chain count times 909. The counts are
first figures, confirmed after the first synthesis and frozen with the pins.

The first synthesis set the counts. A camera has 3,439 flops (1,920 of them the tag queue at
16 entries), so six chains hold about 575 each. The merge's first synthesis had 9,078 flops,
more than the 7,272 that eight chains allow, so it has twelve chains. The top's own flops are
3,071 in all, split over four core chains, one cfg chain and one ts chain. Shifting a full chain takes
1,000 x 10 ns = 10 us.


Camera partition
----------------

A camera takes one link beat per cycle and never stalls its link. It writes at most one
128-bit row every two cycles into its line buffer, and returns rows to the merge one per
cycle on request.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 16 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``, ``rst_n``
     - in
     - 1
     - ``rst_n`` comes from a top flop and is registered again inside
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     - ``scan_out`` is 0 in the RTL
   * - ``link_tdata``, ``link_tkeep``
     - in
     - 32, 4
     - ``link_tkeep`` is carried and not used
   * - ``link_tuser``, ``link_tlast``, ``link_tvalid``
     - in
     - 1
     - ``link_tuser`` marks the header beat
   * - ``link_tready``
     - out
     - 1
     - registered, 1 whenever the camera is out of reset
   * - ``host_time``
     - in
     - 64
     - core view of host time
   * - ``time_valid``
     - in
     - 1
     - 0 around a load or a ts reset
   * - ``time_epoch``
     - in
     - 4
     - counts loads and ts resets
   * - ``encoder_count``
     - in
     - 32
     -
   * - ``tag_valid``, ``tag_data``
     - out
     - 1, 120
     - at most one tag per cycle, sent only with a credit
   * - ``tag_credit``
     - in
     - 1
     - one pulse returns one credit
   * - ``row_grant``
     - in
     - 1
     - one pulse asks for the next row of the oldest unread line
   * - ``row_valid``, ``row_data``
     - out
     - 1, 128
     - exactly ``CAMERA_ROW_LATENCY`` = 3 cycles after ``row_grant``
   * - ``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 10, 32
     - one-cycle request, word address
   * - ``reg_rvalid``, ``reg_rdata``
     - out
     - 1, 32
     - exactly 2 cycles after ``reg_valid``, for reads and writes, with ``reg_rdata`` 0
       for writes
   * - ``interrupt``
     - out
     - 1
     - registered level, OR of (IRQ_STATUS and IRQ_ENABLE)

Inputs are sampled into the partition's input register and outputs are driven by flops. A
count of N cycles between ports counts the rising edges from the cycle in which the input is
at its port to the edge from which the output register drives the result. For example, a
``row_grant`` at the port in cycle t is sampled at edge t+1, and the row is driven from edge
t+3, so it is at the port in cycle t+3.

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Module
     - Contents
   * - ``camera``
     - port registers, internal reset register, unit instances
   * - ``camera_parser``
     - header checks, beat counting, line context, admission, free rows
   * - ``camera_unpacker``
     - Mono10p and Mono12p unpacking, window compare, lane compaction
   * - ``camera_packer``
     - row assembly, two-row write buffer, tag push
   * - ``camera_line_buffer``
     - eight macros, read and write arbitration, row output register
   * - ``camera_tag_queue``
     - ``TAG_ENTRIES`` tag entries in flops, credits, tag output register
   * - ``camera_registers``
     - register map, counters, interrupt status and output

Pipeline
~~~~~~~~

A beat at ``link_tdata`` in cycle t passes these stage registers:

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Stage
     - Register
     - Edge
   * - input
     - link input register
     - t+1
   * - header
     - beat register, error events, line context
     - t+2
   * - unpack
     - four pixel lanes with their keep flags
     - t+3
   * - window
     - compacted pixels and their count
     - t+4
   * - pack
     - partial row, write buffer
     - t+5
   * - write and push
     - row written to its bank pair, tag pushed
     - t+6
   * - tag output
     - ``tag_valid``, ``tag_data``
     - t+7

Without contention, ``tag_valid`` is at the port exactly 7 cycles after the line's last beat
was at the port, so a line of B payload beats sent back to back after its header gives its
tag B + 7 cycles after the header. Three cases change this:

* A last row whose write is blocked by a read on the same bank pair is written one cycle
  later, and the tag follows one cycle later (8 cycles).
* When the line's windows end before its last beat and every row of the line is already
  written, the tag is pushed when the last beat reaches the packer (6 cycles). The tag is not
  pushed before the last beat has been checked, because a short or long line is still
  dropped. A partial last row is written with the last beat, so only a line whose stored
  bytes fill whole rows takes 6 cycles.
* Without a credit, a pushed tag waits in the queue, and the first credit sends it in the
  next cycle.

Header parser
~~~~~~~~~~~~~

The parser is the only control-heavy unit. It works on the input register. The line format
and its error cases are defined in *Hymettus-MFA interface*, section Line format on a link.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - State
     - Meaning
   * - IDLE
     - No line is open. A beat without ``tuser`` is a stray beat and counts one sync error
       while CTRL.enable is 1. The parser stays in IDLE.
   * - LINE
     - A line with a good header is open. Payload beats count down from the expected
       number.
   * - SKIP
     - The line is skipped up to the next ``tuser`` beat. Used after a sync, format or width
       error, after a window or space drop, and for headers that arrive while CTRL.enable
       is 0.
   * - SKIP_LONG
     - A long line is skipped up to and including ``tlast``, or up to the next ``tuser``
       beat. The parser then returns to IDLE.

A ``tuser`` beat is parsed as a header in every state. The header stage checks sync, format
and width, loads the expected beat count, captures host time, ``time_valid``, the epoch, the
encoder count and the window settings into the line context, and computes the line's
geometry: the stored pixel count, the first and last kept column, and whether window 0
leaves no pixel.

Admission runs one cycle later from the registered line context. A window error drops the
line. Otherwise the line is admitted if its rows fit into the free rows and a tag entry is
free, and it is dropped for no space if not. The space check compares the stored pixel
count with eight times the free rows, which is the same as comparing rows. An admitted line
reserves its rows and one tag entry in the cycle after admission. Two admissions are at
least two cycles apart, so the next one already sees the reservation.

A header followed directly by another header, or a line whose first payload beat ends it, is
a short line that is dropped in its own admission cycle and reserves nothing. A header beat
that passes the header checks and carries ``tlast`` opens no line. Its admission still runs.
A window or space drop is counted and the parser skips to the next ``tuser`` beat, and
otherwise the line counts as short, reserves nothing and the parser returns to IDLE. When an
admitted line is dropped as short or long, the parser gives its rows and its tag entry back
in the cycle in which it sees the drop. A drop marker travels down the pipeline, and the
packer returns its row pointer to the line's first row when the marker arrives. Rows of that
line still in the write buffer are written anyway. They land in the dropped line's own rows,
ahead of any write of the next line, and nothing reads them because the line never pushed a
tag.

Unpacking and packing
~~~~~~~~~~~~~~~~~~~~~

The unpacker keeps the top eight bits of the previous beat and a phase code for the number of
carried bits (0, 2, 4, 6 or 8 for Mono10p, and 0, 8 or 4 for Mono12p). Each beat then yields
3 or 4 Mono10p pixels, or 2 or 3 Mono12p pixels, at fixed positions. Each lane carries its
column, and a lane is kept when its column lies between the line's first and last kept
column. Kept lanes are contiguous, so the window stage shifts them down to lane 0.

The packer places up to four pixels a cycle behind the partial row, and a full row of eight
pixels goes to the write buffer. At the end of a line the remaining pixels go out as a last
row with zero bytes after the line's length, so one cycle can deposit two rows. Pixels are
held as 12 bits, and the high four bits of every 16-bit pixel are zero on ``row_data``.

The final revision adds a second window and pair averages in the unpack stage (section
Write-packing pipeline).

Line buffer
~~~~~~~~~~~

The buffer holds 1,024 rows of 128 bits in four bank pairs. Row r is in pair r mod 4 at
address r div 4, with bytes 0 to 7 in the even bank. Lines are packed back to back in this
ring, so two 8 KB lines fit in ping-pong and short lines fit many at a time.

A read always goes first. The write buffer holds two rows and writes its oldest row when no
read uses that pair in the same cycle. Reads walk the ring one row at a time, so a blocked
write finds its pair free in the next cycle. At one Mono10p beat per cycle the packer makes
at most 0.4 rows per cycle, so two entries are enough and the link is not stalled. Assertions
check that the write buffer never overflows and that every row read belongs to a line whose
tag was pushed at least ``CAMERA_ROW_LATENCY`` cycles earlier.

A line's rows are freed one by one as the merge reads them. The free-row count is the rows
that no admitted line has reserved.

Tag queue and read port
~~~~~~~~~~~~~~~~~~~~~~~

The tag queue holds ``TAG_ENTRIES`` tags of 120 bits in flops. An entry is written with the
line context when the line's reservation is applied, becomes visible to the output when the
line's last row is written, and is freed when the tag is sent to the merge. Tags leave in line
order, one per cycle, while a credit is held. The camera holds ``HEAD_DEPTH`` = 8 credits
after reset, each tag sent uses one, and each ``tag_credit`` pulse returns one.

The merge asks for rows with one ``row_grant`` pulse per row, always for the oldest unread
line. A grant at the port in cycle g is in the input register from g+1, the macros are read in
cycle g+1, and the row output register drives ``row_valid`` and ``row_data`` from edge g+3.
The pair select behind the macros is a register, so only a four-way AND-OR sits between the
macro outputs and the row register.

Registers, reset and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request at the port in cycle r is answered from edge r+2, and a write takes effect at the
same edge. A CTRL write applies to headers at the link port from cycle r+1 on, and a window
write from cycle r+2 on, because the parser copies the window bounds and enable at edge r+3
together with the span that it computes from them, so that a header uses either the old or
the new settings whole. Error events reach the counters and IRQ_STATUS at edge t+3 for a
beat at the port in cycle t, window and space drops one cycle later. ``interrupt`` follows
IRQ_STATUS by one cycle, and LINES_STORED counts a line in the cycle after its tag is
pushed. Each 32-bit counter is two 16-bit halves, and the high half steps on a registered
flag that marks the low half as all ones, so no carry runs through 32 bits in one cycle.

``link_tready`` falls in the cycle after ``rst_n`` falls and rises two cycles after it rises,
so no beat is taken while the internal reset is active.

Clock gates sit on the tag entries, the tag output register, the write buffer rows, the row
output register, the line context, the configuration registers and each counter.

Tag layout
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [63:0]
     - host time at the header beat
   * - [95:64]
     - encoder count at the header beat
   * - [109:96]
     - stored byte length, 2 to 8,192
   * - [113:110]
     - epoch at the header beat
   * - [119:114]
     - status: [0] time invalid (``time_valid`` was 0 at the header beat), [1] Mono12p,
       [2] window applied, [3] binned (final revision), [5:4] zero

The offsets are in the package ``hymettus_pkg``.


Merge partition
---------------

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 8 14 44

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - in
     - 1
     - as the camera
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - ``scan_out`` is 0 in the RTL
   * - ``host_time``
     - in
     - 32
     - low 32 bits of the core view of host time
   * - ``time_epoch``
     - in
     - 4
     - current epoch
   * - ``camK_tag_valid``, ``camK_tag_data``
     - in
     - 1, 120
     - K = 0 to 3
   * - ``camK_tag_credit``
     - out
     - 1
     - one pulse per head popped
   * - ``camK_row_grant``
     - out
     - 1
     - one pulse per row
   * - ``camK_row_valid``, ``camK_row_data``
     - in
     - 1, 128
     - at the merge port exactly 5 cycles after ``camK_row_grant``
   * - ``reg_*``, ``interrupt``
     - 
     -
     - as the camera
   * - ``m_axi_aw*``, ``m_axi_w*``, ``m_axi_bready``
     - out
     -
     - registered, as at the top
   * - ``m_axi_awready``, ``m_axi_wready``, ``m_axi_b*``
     - in
     -
     - as at the top
   * - ``desc_tdata``, ``desc_tvalid``
     - out
     - 128, 1
     - registered
   * - ``desc_tready``
     - in
     - 1
     -

Every merge output that has a ready is a proper AXI4-Stream source: valid and data hold
until ready. The ready that the merge sees comes from a flop in the top's slice, one cycle
late, and the slice's two-entry skid buffer absorbs the beat in flight.

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Module
     - Contents
   * - ``merge``
     - partition top, reset and time input registers
   * - ``merge_head_buffer``
     - eight tags per camera, one credit returned per pop
   * - ``merge_pick``
     - registered compares, one-cycle pick, ring write pointers
   * - ``merge_descriptor_queue``
     - 256 entries in memory, bypass, registered stream output
   * - ``merge_line_queue``
     - eight picked lines per camera in pick order, with their size class
   * - ``merge_row_scheduler``
     - row grants, staging credits, grant schedule delay line
   * - ``merge_staging``
     - 512-row staging memory and the eight-row prefetch window
   * - ``merge_burst_generator``
     - camera turns, bursts split at 256-byte boundaries, pacing of long lines
   * - ``merge_burst_queue``
     - outstanding bursts, row grants, W beat counts, responses, RING_DONE
   * - ``merge_write_data``
     - W beats, ``wlast`` and the last-beat strobe
   * - ``merge_output_buffer``
     - output register with spare entries behind it (AW, W, descriptor stream)
   * - ``merge_registers``
     - register map, interrupt

Head buffers and pick
~~~~~~~~~~~~~~~~~~~~~

Each camera has a head buffer of ``HEAD_DEPTH`` = 8 tags, filled on credits. One
``camK_tag_credit`` pulse is driven in the cycle after each pop. A head entry keeps host time
bits 47:0, the encoder count, the length, the epoch and the status, because host time bits
63:48 are neither compared nor sent. Entries are clock gated one by one.

The eligibility and order rules are given in *Hymettus-MFA interface*, section Line order.
The pick is split over two cycles. The first registers every compare from the current heads,
the second entries behind them and the ring pointers:

* the six pairwise order bits between heads (stored for camera pairs i < j, the reverse being
  the complement, so the relation stays antisymmetric when two times differ by exactly 2^31),
* twelve order bits between the second entry of camera i and the head of every other camera
  j, equal times going to the lower camera,
* the aged and stale bits of the head and of the second entry,
* the ring room check of the head, and the check that the second entry fits once the head is
  written, rows(head) + rows(second) <= (RING_READ - RING_WRITE - 1) mod RING_SIZE,
* the write pointer after the head and the write pointer after the second entry,
* a one-hot register of the camera picked in the previous cycle.

The second cycle combines these bits into a one-hot pick, pops the head, advances the ring's
write pointer, returns the credit, builds and pushes the descriptor, and hands the line to the
line queue. In the cycle after camera p was picked, p's head is its former second entry, so
p's order bits, aged, stale, room and next write pointer come from the second-entry registers.
Only one camera is picked per cycle, so that is one 2:1 select per pair and per camera.

A tag waits one cycle before it can be picked only when it becomes the head at the edge at
which it is written: it arrives into an empty head buffer, or into a one-entry buffer whose
head is picked in that cycle. Every other head can be picked in the cycle after the previous
pick, so the same camera can be picked in consecutive cycles and short lines leave in time
order, one per cycle.

Two heads that are not aged lie within 2^30 ticks of each other, so their order is total and
exactly one head is picked whenever one is eligible. The wrap-safe compare is right for
heads up to 2^31 ticks (8.6 s at 250 MHz) apart, so aging at half that (4.3 s) keeps a
waiting head from ranking as the newest. The epoch has four bits, so a head that waited
through exactly 16 loads or ts resets is not seen as stale by its epoch, and the time compare
still ages it.

The descriptor queue and each camera's line queue compute their free flags one cycle ahead
and keep one entry in hand, so a pick never finds them full. The line queue's flag is one per
camera, so a camera whose lines wait behind its own long line stops only its own picks. A change of RING_READ reaches the room
check one cycle after the register takes it.

Row scheduler and staging
~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler counts free staging rows, 512 after reset. A grant takes one row and a staging
read gives one back, so staging is reserved per row at grant time, not per line. It grants
one row per cycle to the oldest burst in the burst queue that has rows left, whenever the
count is not 0, so staging holds the rows in W order. The next burst's grants follow in the
next cycle, because the burst queue is read through its own grant pointer and needs no reload
cycle, so short lines from different cameras arrive back to back. The grant decision is registered in the grant register, which drives the port
register ``camK_row_grant`` one cycle later. The row reaches the row input register exactly
``ROW_LATENCY`` cycles after the grant register, so the 4:1 row multiplexer and the staging
write are steered by the grant register delayed by seven stages. An assertion checks that the
steered camera's ``row_valid`` is set and that no row arrives unscheduled.

Staging row r is in bank r mod 2 at address (r div 2) mod 256, each bank two macros side by
side. An incoming row is written in the cycle it is in the input register. Each bank reads
its own next row when it is not written in that cycle, the row is already written, and the
row is less than eight rows ahead of the next W beat. The prefetch window has eight slots.
Slot k holds rows with r mod 8 = k, so even slots fill only from bank 0 and odd slots only
from bank 1, and the macro output loads straight into the slot register. A bank that loses a
cycle to a write is made up by the other bank reading ahead, so reads keep one row per cycle
while two rows are readable. A read issued in cycle c is in its slot in cycle c+2 and can
load the W output register at the next edge. Three slots cover the read latency and the
other five absorb write collisions and ready stalls.

AXI4 write master
~~~~~~~~~~~~~~~~~

Bursts are cut at every 16-row boundary of the ring offset, which is a 256-byte boundary of
the address because rings are 4 KB aligned. Every 4 KB boundary and the ring end are such
boundaries, so a burst that reaches the ring end is followed by one at offset 0. The
generator keeps each camera's ring offset, because a camera's lines lie back to back in its
ring, so a line queue entry holds only the rows, the length modulo 16 and the size class, and
a line of one burst takes one cycle. A ring change clears the camera's offset, as it clears
RING_WRITE. The address is RING_BASE[63:12] + o[23:8] in bits 63:12, o[7:0] in bits 11:4 and 0
in bits 3:0, for a burst that starts at ring offset o. ``awcache`` and ``awprot`` are taken
from AXI_ATTR when the burst is generated and travel with it. ``awlen`` is at most 15, so its
upper four bits are 0 at the port.

Write order
~~~~~~~~~~~

Lines are written in turns, by the rules of *Hymettus-MFA interface*, section Write order.
Each camera has its own line queue of ``LINE_DEPTH`` = 8 entries, in pick order, so a camera's
lines stay in order and the head of each queue is that camera's next line. The entry records
whether the line has at most 16, 64 or 256 rows. The generator looks at the four heads every
cycle:

* A short head (at most 16 rows) goes first. Short heads take turns burst by burst, starting
  after the camera of the last short burst.
* Otherwise, a long head of the smallest size class present goes: at most 64 rows, then at
  most 256, then longer. Within that class the line under way keeps going to its end, and a
  new line starts after the camera of the last long burst.

A line keeps its remaining rows in the generator while others take their turns, and frees its
entry with its last burst. Writing a line of one class to its end matters when every camera
has long lines: cameras that shared W burst by burst would each hold a half-written line in
their line buffer, drop lines at the header for space, and leave W idle whenever two of them
had no whole line buffered. The classes keep a camera's line of 17 to 64 rows from waiting for another camera's
4,096-pixel line, behind which its own short lines would fill its tags.

Bursts of long lines are paced: one is formed only while fewer than three of them have W beats
to send. From a burst's forming to its first W beat at the port takes about 13 cycles (grant,
``ROW_LATENCY``, staging write and read, W register), which the two bursts behind the one on W
cover, so a long line alone keeps W busy. A burst counts as sent once its last beat enters the
merge's two-entry W buffer, and the top's W slice holds two more beats. A short line then
waits behind at most 48 beats of long lines in the merge and at most 52 at the port. At the
link rate of 12.5 Gb/s a camera sends a one-row line every 5.4 cycles, so about 10 such lines
arrive meanwhile, well within its 16 tags and eight head entries.

The turns are needed because a line of 512 rows written in one piece holds W for 512 cycles,
in which a camera of one-row lines at link rate sends about 95 lines, far more than the 32 it
holds in its tags, head entries and line queue. A camera's own short lines behind its own
long line do wait for it; the camera then holds 24 tags and eight line queue entries, and
drops later lines for space.

The burst queue has 32 entries and holds each burst from its generation to its write
response, so the limit of 32 outstanding bursts is counted from generation rather than from
the AW handshake. An entry holds the camera, ``awlen``, a last-of-line flag, a long-line flag
and the line length modulo 16. It has three read pointers: the row scheduler's, the W side's
and the responses'. A camera's bursts lie back to back in its ring and complete in order, so
the response side keeps each camera's ring offset after its last response and advances it by
each response's beats, wrapping at RING_SIZE. W beats follow the bursts in generation
order and may reach the port before their AW. ``wstrb`` is all ones but on the last beat of a line
whose length is not a multiple of 16, where it covers the first (length mod 16) bytes.

``bready`` is set in the first cycle after the partition's reset register releases, and it
stays set. Every sampled ``bvalid`` pops the oldest burst. When that burst is the last of its
line, RING_DONE of its camera is set to the offset after the burst and LINES_WRITTEN of that
camera counts up. Both show in the register map in the cycle after the response is sampled.
A response other than OKAY sets IRQ_STATUS[0] and loads ERROR_INFO when IRQ_STATUS[0] is
clear or cleared in the same cycle.

Descriptor queue and outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The descriptor is built at the pick from the head, the camera number, the ring offset before
the advance (RING_WRITE), and the registered aged and stale bits used by the pick. Its layout
is in *Hymettus-MFA interface*, section Descriptor. The queue counts 256 descriptors from the
pick to the stream handshake. A descriptor goes straight to the output side when the memory
holds nothing and no memory read is on its way, and is written to memory otherwise. The
output side is the ``desc_tdata`` register and two spare entries. Memory reads are issued
while the output side, with reads in flight, has fewer than three entries, and a pick has
priority for the memory port. The memory output is registered before it enters the output
side. Descriptors leave at one per cycle in bypass. When the memory is in use, a pick in
every cycle stops the reads, so the drain rate falls to about one every two cycles until the
picks stop.

AW, W and the descriptor stream each leave through an output register with spare entries
behind it, one spare for AW and W and two for the stream. The producers look only at the
registered entry count, and the ready input reaches only the output register and its spare
pointer. Valid and payload hold until the handshake.

Registers and latencies
~~~~~~~~~~~~~~~~~~~~~~~

Register writes take effect at the edge that also drives ``reg_rvalid``, two cycles after
``reg_valid`` at the port. A write to RING_BASE_LO, RING_BASE_HI or RING_SIZE clears
RING_WRITE and RING_DONE of that camera at the same edge.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Path
     - Cycles
   * - ``camK_tag_valid`` at the port to ``desc_tvalid``
     - 3
   * - pick to ``camK_tag_credit``
     - 1
   * - grant register to ``camK_row_grant``
     - 1
   * - grant register to row input register
     - 7
   * - row input register to slot register, without collision
     - 3
   * - slot register to ``m_axi_wvalid``
     - 1
   * - ``reg_valid`` to ``reg_rvalid``
     - 2
   * - sampled ``bvalid`` to RING_DONE
     - 1

The three cycles from tag to descriptor are the head buffer write, the registered compares
and the descriptor output register.


Top
---

The top contains these units:

* The AXI4-Lite slave and register file on ``cfg_clk``. Address bits 15:12 pick the top
  (0), camera 0 to 3 (1 to 4), the merge (5) or a DECERR (6 to 15). Top registers are read
  and written in the cfg domain in one cycle. Each access to a partition goes over a
  register link (see below).
* The host-time counter and its crossing (see Host time below).
* The quadrature encoder decoder: two-stage synchronizers, a glitch filter, x4 decoding and a
  32-bit signed up and down count, with index and quadrature-error events. When both inputs
  change in one sample the count holds. Decoding starts seven cycles after reset, once the
  filter holds the input levels, so an input that is high at reset gives no false step or
  error. A pin edge reaches the count in about eight core cycles. Count clears and
  ENC_STATUS clears cross from cfg as a toggle with held fields and become one-cycle pulses
  in the core domain, so a W1C applies once. On the customer's card from release 1.1 the
  decoder also loads ENC_INDEX_COUNT at every index (section Release 1.1), and from release
  1.2 ENC_CTRL[3] makes the falling edge of the index input the index (section Release 1.2).
* Interrupt combining: each partition's ``interrupt`` is registered in the core domain, and
  ``irq`` is a cfg flop of the OR of (IRQ_STATUS and IRQ_ENABLE).
* The core reset tree and the cfg and ts reset flops.
* The bus flops. A register slice stands at each south pin group. A link slice is plain
  flops, and its ``tready`` is a flop of the camera's ``link_tready``. The slice passes a beat
  to the camera only when the pin's ``tready`` was 1 in that cycle, so a beat offered while
  ``tready`` is still low is not taken twice. The AW, W and descriptor slices are two-entry
  skid buffers. Their output register drives the pins, the ready to the merge is a flop, and
  the skid entry catches the one beat that the registered ready lets through after a stall.
  The B slice is single flops for the response, ``bvalid`` and ``bready``, and passes on
  accepted responses only. It needs no skid entry because the merge holds ``bready`` high
  out of reset. One
  midpoint flop stands on each camera-to-merge signal (``tag_valid``, ``tag_data``,
  ``tag_credit``, ``row_grant``, ``row_valid``, ``row_data``), the same for all four cameras,
  so that ``ROW_LATENCY`` is one number.

The top puts no second flop in front of a partition input register, because partition ports
are registered inside. The south slice feeds the camera's input register directly, and
the merge's input register is its head buffer.

Clock gates sit on TIME_LOAD_LO, TIME_LOAD_HI, the TIME_NOW_HI holding register, the held
load value, and the request and response fields of every register link.

Register link
~~~~~~~~~~~~~

The cfg side keeps one request toggle per link and holds the write flag, word address and
write data until the access ends. Because ``cfg_clk`` edges coincide with ``core_clk``
edges, the core side samples the toggle directly. Counting core edges from the cfg edge c
that flips the toggle:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Event
   * - c+1
     - ``reg_valid`` and the request fields leave the top's link flops, ``reg_valid`` high
       for exactly one core cycle
   * - c+3
     - the partition drives ``reg_rvalid``
   * - c+4
     - the top's link flop flips the response toggle and holds the data
   * - c+6
     - the cfg side sees the toggle and loads ``s_axil_rdata`` or raises ``s_axil_bvalid``

The response toggle and data hold until the next access, so the response is seen whatever
the phase of ``reg_rvalid`` against ``cfg_clk``. A partition sees one write per access.

Host time
~~~~~~~~~

The counter is 64 bits on ``ts_clk`` and counts once per ts cycle. Its high word takes the
carry by selection, to keep the path to the Gray register short. The Gray copy is registered
from the next count, so it always equals the Gray code of the counter. In the core domain
the pipeline is a two-stage synchronizer on every Gray bit and on ``time_valid``, the first
half of the prefix XOR (shifts 1, 2 and 4) registered with ``time_valid`` delayed beside it,
and the second half (shifts 8, 16 and 32) into ``host_time``. A count is seen at
``host_time`` within five core edges (4.7 ns) of the ts edge that set it: one core period for
sampling, one edge for a synchronizer that resolves late, and the three stages after it. The
core view is monotonic between ts resets and lags the counter by at most one ts period plus
4.7 ns, never more than two counts.

A load or a ts reset changes many Gray bits at once. The ts domain therefore drops
``time_valid`` one ts cycle before any jump and raises it one ts cycle after.
``time_valid`` crosses beside the Gray bits through its own synchronizer, delayed in the core
domain to line up with the conversion. While the core view of ``time_valid`` is 0,
``host_time`` to the partitions holds its last value. The Gray bits and ``time_valid`` pass
identical synchronizers, so their arrival differs by at most one core cycle. A jump follows
the fall of ``time_valid`` by one ts cycle (4.24 core cycles), so the core view stops loading
``host_time`` at least three core cycles before the first changed bit arrives, and the same
margin holds at the rise. The epoch is a 4-bit counter in the
core domain that counts up at each fall of the core view of ``time_valid``. It goes with
``host_time`` to the cameras and the merge.

Software loads the counter by writing TIME_LOAD_LO and TIME_LOAD_HI and then TIME_CTRL with
bit 0 set. The write copies both words into a held load value and marks the load as wanted.
The cfg side then flips the request toggle, which reaches the ts domain through a two-stage
synchronizer. The ts side drops ``time_valid``, loads the counter from the held value in the
next cycle, raises ``time_valid`` one cycle later, and returns the toggle as the acknowledge
through another synchronizer. The held value has no reset and changes only while no load is
pending, so the ts side never reads it while it moves, even across a core reset.

A plain toggle pair would turn a reset of either side into a false request. Two measures
prevent it:

* The ts side keeps a copy of the synchronized toggle that is never reset. A ts reset
  therefore makes no request, and a request that arrives during a ts reset is acknowledged
  without a load.
* The cfg side sends an arm bit beside the toggle, through its own synchronizer. In reset
  the arm bit falls one cfg cycle before the toggle clears, so the ts side sees it low no
  later than it sees the toggle move, and consumes that move without a load. The arm bit
  rises again when the acknowledge matches the toggle, and a load wanted before then
  waits.


Sizes and depths
----------------

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Constant
     - Value
     - Derivation
   * - ``TAG_ENTRIES``
     - 16
     - Sets how many short lines a camera holds while the merge cannot pick it. Allowed 8 to
       16, tuned after the first synthesis. Each entry is 120 flops.
   * - ``CAMERA_ROW_LATENCY``
     - 3
     - Input register, macro read, output register.
   * - ``ROW_LATENCY``
     - 7
     - Edges from the row scheduler's grant register to the merge's row input register.
   * - ``HEAD_DEPTH``
     - 8
     - Covers the 7-cycle credit loop.
   * - ``BUFFER_ROWS``
     - 1,024
     - Two lines of 512 rows in ping-pong.
   * - ``STAGING_ROWS``
     - 512
     - One line of 8,192 bytes.
   * - ``DESCRIPTOR_ENTRIES``
     - 256
     - The depth of two macros side by side.
   * - ``LINE_DEPTH``
     - 8 per camera
     - Picked lines waiting for their bursts. Each camera's free flag is part of its
       eligibility. With its 24 tags, a camera holds 31 lines behind its own long line.
   * - ``MAX_OUTSTANDING_BURSTS``
     - 32
     - Covers a B round trip of 32 core cycles at one single-beat burst per cycle, from a
       burst's generation until its response frees the entry: 18 cycles of pipeline, top
       slices included, and up to 14 from the last W beat to B at the pins.
   * - ``EPOCH_BITS``
     - 4
     - Sixteen epochs, far more loads or ts resets than happen while one line waits.

The B round trip is counted in core cycles only. The AXI4 port is synchronous to ``core_clk``,
and the bench's host model returns each response 1 to 3 core cycles after the burst's last W
beat (0 to 30 in ``+test=host_stall``), so the limit covers the same round trip at every
period. Bursts of two or more beats are not limited by it below a round trip of 64 cycles.

The credit loop runs through seven registered stages: the pick, the credit register, the
midpoint flop, the camera's input register, the camera's tag register, the midpoint flop
and the head buffer. A camera whose tags are queued sees its first replacement tag seven
cycles after a pick. Eight entries cover that loop at one pick per cycle, so a head with tags
behind it does not run empty and its camera is not skipped while another camera is picked.

The row loop has seven stages after the scheduler's grant register: the grant port
register, the midpoint flop, the camera's input register, the macro read, the camera's
output register, the midpoint flop and the merge's row input register. At the merge's
ports, ``camK_row_valid`` follows ``camK_row_grant`` by five cycles (one midpoint flop,
three camera cycles, one midpoint flop). The midpoint flops are the same for every camera,
so one fixed latency steers the row multiplexer and each row arrives in a known cycle
without a handshake.

A line stores at most 4,096 pixels, which is 8,192 bytes or 512 rows. The camera buffer
holds two such lines, so a long line can be written while the one before is read. The merge
reads a row per cycle, 2.5 times faster than a camera writes Mono10p at one beat per cycle,
so the line being read is gone before the next fills the buffer. Staging holds one full
line, and because it is reserved per row, lines from different cameras share it.

At link rate a camera receives a 2-beat line (1 pixel) at most every 2 / 0.37 = 5.4 cycles.
``TAG_ENTRIES`` + ``HEAD_DEPTH`` = 24 tags then cover about 130 cycles in which the merge
does not pick that camera, for example while its ring is full or the descriptor queue is
full, before the camera drops lines for want of a tag entry. The tag queue's 1,920 flops are
about 56% of the camera's flops. That cost is why the depth is tuned after the first
synthesis.


Budgets
-------

Line latency
~~~~~~~~~~~~

Line latency is counted from the cycle of a line's last beat at the top's link pins to the
first cycle of its ``desc_tvalid`` at the top's pins, with one camera active, the ring and
descriptor queue free and ``desc_tready`` high. The limit is 16 cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Stage
     - Cycles
   * - top link slice
     - 1
   * - camera input register
     - 1
   * - header parser
     - 1
   * - unpacker
     - 2
   * - packer
     - 1
   * - last row write and tag push
     - 1
   * - camera tag output register
     - 1
   * - top midpoint flop
     - 1
   * - merge head buffer
     - 1
   * - pick (registered compares)
     - 1
   * - descriptor output register
     - 1
   * - top descriptor slice
     - 1
   * - total
     - 13

The count assumes a camera that holds a credit, which is the case without contention because
the merge returns each credit at the pick. A last row whose write is blocked by a read of an
earlier line on the same bank pair adds one cycle (14). The rest of the 3 cycles of margin is
not spent.

Throughput
~~~~~~~~~~

The write master moves 16 B x 1.06 GHz = 17.0 GB/s. Four links of 12.5 Gb/s carrying Mono10
pixels unpacked to 16 bits offer 4 x 12.5 x 1.6 / 8 = 10 GB/s. A link of 12.5 Gb/s fills
12.5 / (32 x 1.06) = 0.37 of the beats of a 32-bit link at 1.06 GHz, so at link rate the
cameras offer 4 x 0.37 x 51.2 = 75 bits per cycle against the 128 that can leave, 59% of the
write master.

The bench offers one beat per cycle on all four links, 3.2 Mono10 pixels a beat, which is
4 x 3.2 x 16 = 205 bits per cycle. That is more than the 128 bits that can leave, so cameras
drop whole lines for want of space and the write master runs every cycle. The goal is at
least 990 W beats per 1,000 cycles in that window, with no cycle in which a link's
``tvalid`` is high and its ``tready`` low outside reset.

Boundary timing
~~~~~~~~~~~~~~~

Timing is closed at the slow corner (0.63 V, 100 C) with 5% OCV for setup, and at the slow
and fast corners for hold. Uncertainty is 30 ps for setup and 8 ps for hold. Every partition
port is a flop, so each partition and the top budget a fixed share of the period.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Path
     - Inside the partition
     - Outside, in the top
   * - partition input port to input register
     - 50%, 471 ps
     - 50%, 471 ps
   * - output register to partition output port
     - 50%, 471 ps
     - 50%, 471 ps

The partition constraints therefore put an external delay of 471 ps on the ``core_clk``
ports. Port flops sit at their pins, so most partition ports need far less than their half.
The exception is the merge's ready inputs (``m_axi_awready``, ``m_axi_wready``,
``desc_tready``), which, as in any AXI4 source, load the output register directly and so
reach about 150 flops' enables inside the partition. The top's half covers the longest hop,
from camera 0 to its midpoint flop, about half of the 350 um run to the merge. Scan ports
take 10% of the period outside in functional mode, where only the scan inputs of flops that
the enable holds off see them.

Each partition's clock insertion delay is a budget number, from its ``core_clk`` pin to its
flops at the slow corner, with its port registers within 5% of the period of that mean. The
first figure was 150 ps; the first routed trees, with SLVT buffers on M5, measured 178 ps in the
camera and 194.5 ps in the merge (106.5 ps and 118 ps at the fast corner), and these are now the
budget. The top's tree clocks its own boundary flops (south slices, midpoint flops,
register-link flops and the time and encoder flops) at the partitions' arrival as their views
give it, 377.5 ps from the top's ``core_clk`` pin at the slow corner, so that short boundary hops
do not become hold fixes.

Port delays count from the mean clock arrival at the registers that the ports reach, so the
insertion delay does not come out of the budgets. At the top's edge this leaves:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Pins
     - External delay
     - Left in the top
   * - ``link*`` inputs
     - 380 ps
     - 943 - 30 - 380 = 533 ps from pin to slice flop
   * - ``m_axi_*``, ``desc_*`` outputs
     - 470 ps
     - 943 - 30 - 470 = 443 ps for clock to output and wire
   * - ``m_axi_*``, ``desc_*`` inputs
     - 470 ps
     - 943 - 30 - 470 = 443 ps from pin to slice flop
   * - ``s_axil_*`` both ways
     - 850 ps
     - against ``cfg_clk``, 1,886 - 30 - 850 = 1,006 ps

The outputs to the host are the tightest, so their slice flops stand in the south band
directly above their pins. The cfg flops that talk to core flops are clocked at the same
arrival as those core flops. The 20 ps port-to-port skew between ``core_clk`` and ``cfg_clk``
is carried as clock uncertainty between the two clocks in both directions, since a source
latency on a generated clock would replace the latency that the timer measures.


Floorplan
---------

The outlines and pin positions are frozen at commit ``404a87e``, confirmed on the routed
databases of that commit. Both revisions use them unchanged, and they are inputs of the flow:
each level's die and core are numbers in its flow settings, and every pin's layer, shape and
position comes from the level's pin file (``flow/LEVEL/pins.txt``), written once from the
routed base by ``scripts/pin_file.py``. The floorplan check compares every built layout with
them, supply pins included.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Die area (um2)
     - Utilization, routed
   * - camera
     - 71.71 x 144.72
     - 69.55 x 142.56
     - 10,378
     - 49.5% (target 50%)
   * - merge
     - 120.10 x 144.72
     - 117.94 x 142.56
     - 17,380
     - 45.3% (target 46%)
   * - top
     - 466.99 x 235.44
     - 464.83 x 233.28
     - 109,948
     - 7.0%

The south pin order is the file ``flow/hymettus/south_pins.txt``, written by
``scripts/pin_order.py`` from the port table of *Hymettus-MFA interface*. The figures that
follow in this section are the first ones. From them, a trial placement of the first netlist
in a provisional outline measured the cell area that placement and repair reach, and the
outlines above were sized from it at the target utilization.

Utilization is standard-cell area (taps in, fill and decap out) over core area less macro
area, measured on the routed database with clock, repair and hold buffers included. The
camera's 50% at base becomes 54% after the final revision's 8% more logic, so the camera
outline is sized once, at base, for both revisions.

Top
~~~

The die is 2:1 with the long side south, about 446 x 223 um at first. The height is the
south band of 20 um, the partitions' 152 um, a 10 um channel and a north band of 40 um,
which is 222 um. The width then follows from the aspect ratio. The row of partitions needs
4 x 76 + 66 = 370 um plus four channels of 10 um, 410 um. The 36 um left, 18 um at each end,
are kept for the growth that the first synthesis may show.

* The four cameras stand in a row above the south band, camera K directly above link K's
  pins, all with the same orientation. The merge stands at the east end above the AXI4 and
  descriptor pins.
* The south band holds the link slices under each camera and the AW, W, B and descriptor
  slices under the merge.
* Channels between partitions are 10 um wide (limit 12 um). They carry power, the clock and
  reset and the scan wires between the bands.
* The north band holds the register file, host time, the encoder, the midpoint flops and the
  reset tree, and carries the four camera-to-merge buses east on M2, M4 and M6. About 1,000
  bus wires reach the merge. A 40 um band has 1,111 tracks on M2, 833 on M4 and 625 on M6,
  so the buses take about 40% of the horizontal tracks and leave the rest to the top's logic.
* The top crosses a partition only on M7, which runs north and south. Top pins are on M5
  and M7.
* A thin strip keeps the top's cells off the band along the partitions' north edge (8 um)
  and south edge (4 um), so that the wires of their dense north edges (about 450 pins a camera
  and 1,100 at the merge) fan out into the bands. Each strip runs the whole row, channel
  mouths included. Strips over single partitions left the mouths open, and the final
  revision's first top crowded about 530 repair buffers into the 10 x 8 um mouth between
  camera 3 and the merge, where 43 router markers stayed after its ECO round. With one strip
  over the row, both revisions' tops routed with no marker (run record *Release 1.0*).

The south edge carries 536 pins (4 x 40 link pins, then 91 AW, 147 W, 8 B and 130 descriptor
pins). The 376 host pins spread over the 84 um under the merge and the east end, 4.5 pins per
um against 36 tracks per um on M5 and M7 together.

Camera
~~~~~~

The camera core is 1:2 and about 76 x 152 um at first. Its eight macros take
8 x 16.72 x 42.0 = 5,618 um2. About 2,700 um2 of cells at 50% need 5,400 um2 beside them, so
the core needs 11,018 um2, which at 1:2 is about 74 x 148 um. At that height a column holds
three 42 um macros (126 um) but not four (168 um), so the eight banks stand in three
columns. Three columns of 16.72 um and two pin channels of about 13 um give
3 x 16.72 + 2 x 13 = 76 um, and the 1:2 aspect gives 152 um. The core is then 11,552 um2,
with 5,934 um2 beside the macros, 45.5% at 2,700 um2 of cells. The difference from 50% is
kept for the first routed pass.

* Three macros stand against the west edge (mirrored, pins east), three against the east
  edge (pins west) and two in the center column, with pins facing a channel.
* The logic areas are south of the macros (ingress, parser, unpacker, packer) and north of
  them (tag queue, read engine, port registers). The center column's free height adds to
  both.
* Link pins are on the south edge under the ingress, everything else on the north edge.
  Pins are on M3 and M5. The north edge takes about 450 pins over 76 um.
* Each macro has a placement keep-out of 1 um on all sides (first figure).

Merge
~~~~~

The merge core is as tall as the camera's (152 um) and about 66 um wide at 46%, which it
needs because it is wire-bound. Its six macros (4,213 um2) stand in two columns of three
from the south edge, west column mirrored with pins east and east column with pins west,
facing a center channel of about 32 um. That gives 2 x 16.72 + 32 = 65.4 um, so 66 um. The
core is 10,032 um2, with 5,819 um2 beside the macros, which at 46% holds about 2,680 um2 of
cells. The first synthesis sets the width.

* The camera buses enter on the north edge (M3 and M5), about 1,100 pins over 66 um, the
  densest edge of the design. That is 17 pins per um against 49 tracks per um on M3 and M5,
  about 35% of them.
* The AXI4 and descriptor ports leave on the south edge right above their top pins.
* The head buffers, pick and row scheduler sit in the 26 um north band. The staging banks
  take the lower two macros of each column, the descriptor queue the top macro of each
  column, and the row multiplexer and the write master sit in the center channel.
* Each macro has the same 1 um keep-out as in the camera.

Layers and power
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Level
     - Signal layers
     - Pins
     - Power
   * - camera, merge
     - M1 to M6
     - M3 and M5
     - M1 and M2 rails, M5 and M6 straps, supply pins on M6
   * - top
     - M1 to M7
     - M5 and M7
     - M7 to M9 straps, joins each partition from M7, fed on M9

The top is fed at the bump positions, on a 50 um pitch, along the M9 straps under each bump
pad. The supply bumps and the ground bumps each lie on a 50 um array, the ground array offset
by half a pitch in both directions, on 16 um pads (50 supply and 36 ground bumps on the top's
die). M8 and M9 carry only the supplies, in 2.0 um straps on a 6.25 um pitch, so that every
pad covers one supply and one ground strap. M7 straps run at 5.4 um, the partitions' M6 pitch. The feed points lie every 4 um along the strap of
the pad's own net and are given to sign-off as power sources, several per pad rather than one
per bump.

Static IR drop is limited to 3% per rail in all. The drops of the levels add, so the limit
is split into 0.7% inside each partition and 2.3% in the top. Each active macro is taken at
2 mW, 76 mW for the 38 macros. At 1.1 to 1.5 W/mm2 the die's 0.1 mm2 draws 110 to 150 mW,
and feeding the top along the straps under each pad rather than at one point per bump is
what the top's share needs. With M7 straps at 10.8 um and M8 and M9 at 12.5 um, the top
dropped 2.29% on VDD and 2.22% on VSS, inside its share by only 0.01%. Half of it lay on the
partitions' M6 pins: sign-off feeds a partition's current at the middle of each M6 supply
pin, and the nearest M7 strap stood up to 6 um away along the 0.29 um pin. The rest lay in
the M8 and M9 mesh between the pads. The grid above halves both, and the top now drops 1.10%
on VDD and 1.13% on VSS (``runs/base_closure.rst``), which leaves the final revision's
camera room.

At most 28% of cells are SLVT at every level. LVT is unrestricted.


Final revision
--------------

The final revision changes only the camera's write-packing path, about 8% more of its logic.
Its outline, pins, the merge's database and the top-level budgets are frozen. We re-implement
the camera in its frozen outline with the base's pin file rather than change it by an ECO,
because the change spreads over the parser, the unpacker and the registers. Its camera repairs
hold with a margin of 15 ps instead of the base's 5 ps (the final tree's flow settings, patch
``eco/final/flow.patch``): at 5 ps its first whole sign-off run missed hold at FF by 2.4 ps on
scan inputs of the tag queue. Window settings
arrive over the existing register link in words 0x007 and 0x008 and WINDOW_CTRL[2:1], which
the base reserves, so no pin is added. The merge passes tag status bits 2 and 3 to
descriptor bits 122 and 123 unchanged, so its frozen database serves both revisions.

What a line stores is specified in *Hymettus-MFA interface*, section Line format on a link.
In short:

* Window 1 (WINDOW1_FIRST, WINDOW1_LAST) is enabled by WINDOW_CTRL[1]. Stored pixels are in
  column order. Window 0 and window 1 are interchangeable.
* Windows must not share a column, so a stored line is at most 4,096 pixels (8 KB) in both
  revisions.
* Binning (WINDOW_CTRL[2]) stores the rounded average of each pixel pair of a window, or of
  the line when no window is enabled.

In the base the new words and bits read 0 and ignore writes, and the camera's ID reads
0x43414D01 instead of 0x43414D02.

Write-packing pipeline
~~~~~~~~~~~~~~~~~~~~~~

The final revision keeps the base's stages and their edges (section Pipeline). A beat at
``link_tdata`` in cycle t still leaves the window stage at t+4, and a tag still reaches the
port 7 cycles after its line's last beat. Only the work in the register unit and in the
header, unpack and window stages changes.

Pixels arrive in column order and the macros have no byte enables, so storing the windows in
register order would need a held row and two pack destinations. The register unit instead
sorts the two enabled windows by first column (one 14-bit compare and a swap of two 28-bit
bound pairs, about 70 cells), and the rest of the path sees a left and a right window. The
packer is unchanged.

Headers never read the window registers. From them the register unit computes the line
settings, which load together one edge after the window registers and are placed beside the
parser:

* two bound pairs, which are the left and the right window with two windows, that window
  twice with one, and 0 and 16,383 twice with none, so that no lane lies in two different
  windows,
* K (below) and the register-only window error,
* the binned, two-window and window-applied flags.

A write at the camera's register port in cycle r loads the window registers at edge r+2 and
the line settings at edge r+3. Headers at the link port up to cycle r+1 use the old settings
and headers from cycle r+2 on use the new ones, never a mix. A CTRL write applies from cycle
r+1 as in the base. A line in flight keeps its own context, distances and binned flag.

Let f and l be the first and last column of the right pair, p the pixels stored from the
left window (0 without two windows) and X = min(l + 1, width). Without binning the stored
count is n = X - K with K = f - p. With binning it is n = floor(X / 2) - K - c, with
K = floor(f / 2) - p, where p is then the left window's binned pixels, and c = 1 when X is
even and f is odd. K depends on the registers only. c depends on the width, so the header
applies it as the borrow of its subtractor, from width[0] or l[0] by the clip and from f[0].
The byte length is 2n and the line needs ceil(n / 8) rows.

Each window error of the interface is found in one place:

* The line settings flag an enabled window with first > last, and two enabled windows with
  the left last at or above the right first. After the sort this is the same as sharing a
  column after clipping, because a right window that clipping empties fails the next check.
* The header flags f >= width. A left window that starts at or beyond the width makes the
  right one do so too.
* Admission flags n = 0, which includes a binned line of width 1 with no window enabled.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - Work in the final revision
   * - header (t+2)
     - Compares l >= width (clip) and f >= width (error). Subtracts K with borrow c from
       X = width and from X = l + 1 in parallel, each halved when binned, and selects by the
       clip. Registers n and the flags in the line context, and loads the column distances.
       The left last is loaded clipped unless two windows apply.
   * - admission (t+3)
     - Window error from the context, or n = 0. Then the base's space check on n.
   * - unpack (t+3)
     - The base's lane select. Each lane's average (a + b + 1) >> 1 with its left neighbour,
       lane 0 with the previous-pixel register. The raw or averaged value by the binned flag.
       Keep flags from the column distances, which then step down by the beat's pixel count.
   * - window (t+4)
     - Kept lanes, now possibly with gaps, compacted to lane 0 in lane order and counted.
   * - pack, write, tag
     - As in the base.

The base compares a column per lane with both bounds, and two windows would double that to
16 compares of 14 bits. We keep instead the signed distance from lane 0's column to each of
the four bounds, loaded at the header edge. That load wins over the decrement of the
previous line's last beat at the same edge. Lane i is inside a pair when the first distance
is at most i and the last at least i, which takes a sign and a two-bit compare. Every loaded
bound of a line without window error is below 4,096, so the distances stay between -4,096
and 4,095 in 14 signed bits.

With binning, lane i is the right pixel of a pair when i and its pair's first distance
differ in their lowest bit. Only right pixels are kept, each with its pair's average, and an
unpaired last pixel is dropped by itself. The left pixel always comes just before in column
order and in the same window, even where two windows meet, because every lane takes the
parity of the one window that holds it. When a pair straddles two beats, the left pixel is
the last lane of the previous taken beat, which the previous-pixel register holds across idle
cycles. Lane 0 of a line's first beat is never a right pixel, so the register's value from
the previous line is never used. Right pixels are never adjacent, so a binned beat keeps at
most two.

The line latency stays 13 cycles (14 after a blocked last write) against 16. Two disjoint
windows keep a subset of each beat's lanes, binning halves them and no window boundary
causes a flush, so the packer never gets more than the base's whole line, at most 0.4 rows
per cycle at one Mono10p beat per cycle. The two-row write buffer absorbs that with
``link_tready`` high. With both windows covering the line and binning off, each line stores
the base's bytes, and we expect the workload to keep the base's rate.

.. list-table::
   :header-rows: 1
   :widths: 44 10 46

   * - Registers
     - Bits
     - Against the base
   * - WINDOW1_FIRST, WINDOW1_LAST, WINDOW_CTRL[2:1]
     - 30
     - new
   * - line settings: bound pairs, K, error bit, three flags
     - 74
     - replace the span and its reversed flag (15)
   * - binned and two-window flags in the line context
     - 2
     - the context's two keep bounds (28) go
   * - column distances
     - 56
     - replace the four lane columns (56)
   * - previous pixel
     - 12
     - new

That is 75 flops more, about 13 on each of the six scan chains (about 590 against 909). The
logic adds about 200 cells for K and its compares, 70 for the sort, 90 in the header and 190
for four 12-bit averages, and saves about 110 on the eight compares that the distances
replace. We expect about 650 placed cells, 5% of the camera or 90 um2, which takes
utilization from 49.1% to about 51.2%, below the 54% for which the outline was sized. The
paths to watch at 943 ps are these:

* Admission, from the free rows to the parser state, +101.7 ps on the base. The n = 0 check
  reads a register and settles beside the space compare.
* Header, from the width to n, +123.5 ps on the base. One 2:1 select (about 40 ps) is added
  ahead of the subtract, and c enters as its carry. The header now reads flops beside the
  parser instead of the window registers north of the macros.
* Window registers to line settings, new. The sort compare, the swap, a carry-save step, a
  14-bit adder and the select of K take about 650 ps from flop to flop, plus about 130 um of
  wire from the register unit north of the macros to the parser south of them. If it misses,
  K is computed for both orders and the compare only selects, which changes no cycle.
* Unpack, from the beat register through the lane select and a 12-bit average, about 650 ps.

An assertion checks that every stored line deposits exactly ceil(n / 8) rows, and another
that the line settings always equal their values computed from the window registers of the
cycle before. The final revision's runs are ``+test=final_windows`` and
``+test=final_window_write`` (section Verification).


Release 1.1
-----------

Release 1.1 changes the customer's card only. The standard card stays at release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Customer's card at release 1.1
   * - ENC_INDEX_COUNT
     - new top register at byte 0x0040 (word 0x010 of the top window), read only, reset 0
   * - top ID
     - 0x48594D02, where the standard card keeps 0x48594D01
   * - spare cells
     - 20 groups in the final top, 11 in the final camera
   * - pins, outlines
     - unchanged, no pin added
   * - merge
     - the release 1.0 database, frozen and unchanged

We build the customer's card at 1.1 by an ECO on release 1.0's routed final camera and final
top. No start cell is moved, and the new cells are placed in free sites. The camera gets only
its spare cells, so its function, pins and outline stay as they are. The merge gets nothing.
What software sees is specified in *Hymettus-MFA interface*, sections Top and Where requests
meet.

Index capture
~~~~~~~~~~~~~

ENC_INDEX_COUNT is a 32-bit core-domain register in the decoder, beside the count. In a cycle
in which the decoder's registered index flag is high, it loads the count's next value if the
registered step flag is also high, and the count as it stands otherwise. That is the value
the count would hold after the cycle with no clear applied, so neither the clear on index
(ENC_CTRL[0]) nor an ENC_CTRL[8] command in the same cycle reaches it. The register holds
between indexes and ignores count clears, ENC_CTRL[1] and quadrature errors.

The step is included because the clear on index wins over a step in the count itself. With
an index on an A edge, a capture of the count alone would read 4,095 and 4,096 by turns on a
1,024-line encoder. With the step it reads 4,096 on every turn, and an index between edges
reads the same.

The register file reads it like ENC_COUNT, all 32 bits at word 0x010 of its read multiplexer,
directly from the core domain. The top's core reset clears it. ``core_rst_n`` drives both the
core and the cfg reset and there is no cfg reset alone, so the register is 0 whenever the
register file leaves reset.

The register's 32 flops are scan flops on one of the top's core chains, like every other
functional flop.

Spare cells
~~~~~~~~~~~

The final top and the final camera of the customer's card at 1.1 carry spare cells for
later metal-only changes. The standard card and the merge carry none. Spares come in groups
of 12 cells, all of the regular threshold flavor (suffix ``_R``):

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Cell
     - Count
     - Use
   * - ``INVx2``
     - 2
     - inverter, or the select inverter of a multiplexer
   * - ``BUFx2``
     - 1
     - buffer
   * - ``NAND2x1``
     - 2
     -
   * - ``NOR2x1``
     - 1
     -
   * - ``AOI22x1``
     - 1
     -
   * - ``OAI22x1``
     - 1
     -
   * - ``XOR2x1``
     - 1
     -
   * - ``AO22x1``
     - 1
     - with one of the group's inverters on the select, a 2:1 multiplexer
   * - ``SDFHx1``
     - 1
     - the scan flop of the family in use
   * - ``TIELOx1``
     - 1
     - ties every input of the group, the flop's clock included

The kit's standard-cell library has no 2:1 multiplexer cell, so the AO22x1 takes its place.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 26 26

   * - Level
     - Groups
     - Cells
     - Placed cells at 1.0
     - Share
   * - final top
     - 20
     - 240
     - 23,206
     - 1.0%
   * - final camera
     - 11
     - 132
     - 13,490
     - 1.0%

The placed counts are without fill, decap and tap cells, from the release 1.0 run on commit
``b92b99b`` (run record *Release 1.0*).

Group centres lie on a regular grid over the core's standard-cell area, outside macros and
partitions and 2 um clear of them. Each group stands in one run of free sites in the row
nearest its centre, with the tie cell in the middle and a free site at each end, so that the
tie net stays short. No start cell moves to make room. Cells are named ``spare_GG_CELL_K``, for example ``spare_07_nand2_1`` and
``spare_07_tie``. Outputs are left open and the cells are kept from optimization. The spare
flops stay off the scan chains and the clock tree, so the project's scan check exempts
``spare_*`` by name.

A later metal-only change disconnects the inputs of the spares it uses from their group's
tie net, and connects those inputs and the outputs to the nets of the change, with new wires
and vias only. No cell is added, moved or removed. A spare flop used this way is clocked by a
new wire and stays unscanned, and the change must list it.

The ECO
~~~~~~~

No tool computes a functional patch, so the ECO finds it by comparing the synthesis netlist of
the changed RTL with release 1.0's. Registers, partitions and macros keep their names between
the two syntheses, and gates and nets do not. Every register input, output port and partition
input is an endpoint, and its cone runs back to registers, ports, partition outputs and tie
cells. An endpoint whose cone has the same structure in both netlists (buffers transparent,
inverter pairs cancelled, pins of one group interchangeable) is unchanged. Synthesis maps the
whole top again for a small change, so many cones come back in another structure. Each of
those is proved equal or different by a satisfiability check of the two cones over the same
leaves. For the 1.1 change this leaves 32 new registers and 32 changed endpoints, the D
inputs of ``s_axil_rdata``, and 376 endpoints proved equal in another structure.

The ECO copies the gates of the changed and new cones into release 1.0's routed top under
names that start with ``eco11_``, and the new registers under their synthesis names. A cone
stops at an old net of the same structure only if that net already has three loads or more.
One more load on a net of a single load, such as a carry inside the count's adder, slows a
path that the old logic needs. The changed endpoints then move to their new cones, and the
gates that drive nothing afterwards are removed. The stage writes their names, and the frozen
check of sign-off excepts them with that reason.

The new cells are placed by global placement with every start cell locked, so that a copied
cone lies together in free sites, and then legalized. Each input of a new cell that joins an
old net then moves behind that net's repair buffers, to the copy whose driver is nearest. A
load added at the root of a buffered tree, such as the core reset, slows every path through
it. The new registers are scan flops of the family in use. Each takes the clock net of the
nearest register that launches into it, at most two new flops per clock net, and follows the
nearest flop of its clock in that flop's chain, so it joins a chain of its own domain.

Two repair rounds follow on extracted wires, one with the functional constraints (setup and
hold) and one with the shift constraints (hold on the new scan nets, which the functional
round does not see). Every start cell and every net without an ECO cell is kept from
optimization during them, so the repairs only add buffers and resize ECO cells, and no clock
net takes a buffer. Wires of the nets whose pins changed are taken off and routed again, and
the fill is placed again.


Release 1.2
-----------

Release 1.2 changes the customer's card's top only. Its camera and merge stay at release 1.1,
and the standard card stays at release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Customer's card at release 1.2
   * - ENC_CTRL[3]
     - INDEX_FALLING, read-write, reset 0. With 1 the index is a falling edge of
       ``encoder_index``, with 0 a rising edge as before
   * - top ID
     - 0x48594D03, where release 1.1 reads 0x48594D02 and the standard card 0x48594D01
   * - cells
     - none added, removed, resized or moved. The change is made of spare cells and new wires
   * - pins, outlines
     - unchanged, no pin added
   * - camera, merge
     - the release 1.1 databases, unchanged

The new ID lets software tell whether ENC_CTRL[3] exists. On the standard card the bit stays
reserved, so it reads 0 and ignores writes. What software sees is specified in
*Hymettus-MFA interface*, sections Top and Where requests meet.

Index edge select
~~~~~~~~~~~~~~~~~

The decoder finds an index by comparing the filtered index level of the current cycle with
that of the cycle before. The filtered level is taken after the synchronizer and, when it is
on, after the glitch filter. At 1.1 the index flag is registered when the current level is
high and the previous one low. At 1.2 both levels first pass an XOR with ENC_CTRL[3], so with
the bit at 1 the flag is registered on a low current level after a high one, that is on a
falling edge.

Nothing after the flag changes. ENC_STATUS[0], the clear on index (ENC_CTRL[0]), the load of
ENC_INDEX_COUNT and, through ENC_STATUS, the encoder interrupt therefore all follow the chosen
edge. The load still takes the count with that cycle's step and before any clear, as at 1.1
(section Index capture).

The one bit inverts the current and the previous level in the same cycle. A level that is
held stays held through a change of the bit, so a write of ENC_CTRL[3] never makes an index by
itself, whether ``encoder_index`` is high or low. The two levels differ for one core cycle
per input edge, and that edge is judged with the value that the bit holds in that cycle,
never with one level under each setting.

ENC_CTRL[3] is a cfg flop beside the other ENC_CTRL bits and reaches the decoder the same way,
as a single-cycle path from ``cfg_clk`` to ``core_clk`` (section Clocks). The decoder uses the
written value from the core cycle that begins at the ``cfg_clk`` edge that loads it.
``core_rst_n`` resets it with the cfg domain, and it reads back in ENC_CTRL[3].

The metal-only change
~~~~~~~~~~~~~~~~~~~~~

We make 1.2's top as a metal revision is made, on release 1.1's routed top, with only wires
and vias. No cell is added, removed, resized or moved, and the fill stays. The change maps
onto the spare cells of the top's groups (section Spare cells):

* a spare ``SDFHx1`` holds ENC_CTRL[3], with its scan enable and scan input left on the tie
  net so that it works as a plain flop,
* spare gates form its write enable and its synchronous reset,
* spare gates form the edge select in front of the index flag (``index_rise``),
* spare gates add the read-back into the cone of ``s_axil_rdata[3]`` and the ID's new 1 into
  the cone of ``s_axil_rdata[0]``.

The used spares' inputs come off their group's tie net, and they and the spares' outputs join
the change's nets. The existing gate inputs that must take a spare's output, in the index
detect and in the two read cones, move off their old nets. The mapping stage writes every pin
it moves, from which net to which, and the spares it uses.

The flop's clock is a new branch of ``cfg_clk``, taken above a leaf of the tree so that no
leaf's own wires or arrival change, through a spare buffer where its length needs one. The
flop stays off the scan chains, so the project's scan check names it apart as a functional
flop of a metal-only change, left unscanned, and still exempts the unused spares.

Only the change's nets are routed: every net that gains or loses a pin, including the used
groups' tie nets and the moved inputs' old nets, whose wires are cut back from the freed pins.
Every other net keeps its wiring. Timing is repaired only with unused spares and by the choice
of group and layer. Every layer that the change leaves as it was is held. M8 and M9 carry only
the supplies, so they and their vias are among the held layers.

The change takes 14 of the top's 220 spare logic cells, 11 in group 16 and 3 in group 15, and
28 nets, and it changes M1 to M5 and the vias V1 to V4. The figures are from the release 1.2
layout (run record *Release 1.2*).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item (of the customer's top)
     - Used or changed at 1.2
     - Left or held
   * - spare groups (20)
     - group 16 (all 11 logic cells), group 15 (3 cells). Both tie cells still tie the
       unused inputs and the flop's scan enable and scan input
     - 18 groups untouched
   * - ``INVx2`` (40)
     - 3: group 16 both, group 15 one
     - 37
   * - ``BUFx2`` (20)
     - 1: group 16 (the flop's clock branch)
     - 19
   * - ``NAND2x1`` (40)
     - 3: group 16 both, group 15 one
     - 37
   * - ``NOR2x1`` (20)
     - 1: group 16
     - 19
   * - ``AOI22x1`` (20)
     - 1: group 16
     - 19
   * - ``OAI22x1`` (20)
     - 1: group 16
     - 19
   * - ``XOR2x1`` (20)
     - 1: group 16
     - 19
   * - ``AO22x1`` (20)
     - 2: groups 16 and 15
     - 18
   * - ``SDFHx1`` (20)
     - 1: group 16 (ENC_CTRL[3])
     - 19
   * - metal layers (M1 to M9)
     - M1 (the landing of new V1 vias on cell pins), M2, M3, M4, M5
     - M6, M7, M8, M9 and Pad unchanged
   * - via layers
     - V1, V2, V3, V4
     - V5, V6, V7, V8, V9 unchanged

Each changed layer had to change. V1 and M1 land the new connections on cell pins, and M2 and
M3 connect them within the groups and the cones. M4 and M5 carry the runs of 10 to 40 um
between the two groups and the register file's and the decoder's gates, and five of the
change's nets that keep their wiring have wires on M5 that their new branches join. A trial
that let the router use M6 and M7 as well put new wires there, so the change is routed on M2
to M5 only.

The camera keeps its 132 spares unused.


Fast grade
----------

Release 1.3 is to add a second speed grade of the standard card, the fast grade. It is the base's
RTL and function, cycle for cycle, closed with ``core_clk`` at 869 ps (1.15 GHz). Its
outlines, pins, pin order and floorplans are the standard card's, so the chip can take either
grade's views in the same slot, and software sees the same registers and IDs. We build it in a
tree of its own, the base with the patches of ``eco/fast`` applied, and judge it by sign-off as
``camera_fast``, ``merge_fast`` and ``hymettus_fast``. ``scripts/fast_configs.py`` writes these
configurations from the standard card's, and the ``[frozen]`` table of each holds the level's
pins, pin order and outline to the standard card's routed layout. The bench is the standard
card's, unchanged. Sign-off gives it the design description's period, 0.869 ns, but its clock
generator takes the period before the bench reads that argument, so its runs keep 0.943 ns and
sign-off's bench item fails on the fast levels, and with it the power check, which refuses
the workload's activity at 0.944 ns, and the IR drop that needs that power. These items are
open, and the grade is not released until the bench honours the period (run record
*Release 1.3*). The same runs pass at 0.869 ns on a copy whose clock generator reads the
argument itself (``make fast-bench-period``).

Apart from the clocks, the fast grade is held to the standard card's limits:

* the slow corner (0.63 V, 100 C) with 5% OCV for setup, the slow and fast corners for hold,
  and 30 ps of setup and 8 ps of hold uncertainty, with 20 ps more between ``core_clk`` and
  ``cfg_clk``,
* static IR drop within 0.7% in each partition and 2.3% in the top,
* at most 28% SLVT cells at every level, LVT unrestricted,
* signal layers M1 to M6 in the partitions and M1 to M7 in the top, channels of at most 12 um,
* utilization at most 50% in the camera and 46% in the merge, in the same outlines.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Clock
     - Standard card
     - Fast grade
     - Source
   * - ``core_clk``
     - 0.943 ns (1.06 GHz)
     - 0.869 ns (1.15 GHz)
     - port
   * - ``cfg_clk``
     - 1.886 ns
     - 1.738 ns
     - own port, ``core_clk`` divided by two
   * - ``ts_clk``
     - 4.000 ns
     - 4.000 ns
     - port, asynchronous to both
   * - every clock in ``shift``
     - 10 ns
     - 10 ns
     - tester

Paths between ``cfg_clk`` and ``core_clk`` stay single-cycle paths, now of 869 ps. The
constraints bound the asynchronous crossings and inputs to one core period, which is 869 ps
here.

Port budgets at 869 ps
~~~~~~~~~~~~~~~~~~~~~~

The external delays at the top's edge stay in picoseconds, because they stand for the
neighbours' clock to output and the wires to our pins, which do not shrink with our period.
As in section Boundary timing, what is left in the top is the period less 30 ps of setup
uncertainty and the external delay, counted from the mean clock arrival at the registers that
the ports reach.

.. list-table::
   :header-rows: 1
   :widths: 24 22 16 38

   * - Pins
     - External delay
     - Left at 943 ps
     - Left at 869 ps
   * - ``link*`` inputs
     - 380 ps
     - 533 ps
     - 869 - 30 - 380 = 459 ps from pin to slice flop
   * - ``link*_tready``
     - 380 ps
     - 533 ps
     - 459 ps for clock to output and wire
   * - ``m_axi_*``, ``desc_*`` outputs
     - 470 ps
     - 443 ps
     - 869 - 30 - 470 = 369 ps for clock to output and wire
   * - ``m_axi_*``, ``desc_*`` inputs
     - 470 ps
     - 443 ps
     - 869 - 30 - 470 = 369 ps from pin to slice flop
   * - ``s_axil_*`` both ways, ``irq``
     - 850 ps, against ``cfg_clk``
     - 1,006 ps
     - 1,738 - 30 - 850 = 858 ps
   * - ``scan_en``, ``test_mode``
     - half the core period (471.5 and 434.5 ps)
     - 441.5 ps
     - 869 - 30 - 434.5 = 404.5 ps
   * - ``scan_in``, ``scan_out`` in ``func``
     - a tenth of the core period (94.3 and 86.9 ps)
     - 818.7 ps
     - 869 - 30 - 86.9 = 752.1 ps on the core chains

A path on ``core_clk`` alone, or between ``core_clk`` and ``cfg_clk``, has 74 ps less than at
943 ps. A path on ``cfg_clk`` alone and every AXI4-Lite port have 148 ps less, because their
period is two core periods (858 ps left each way, from 1,006). Flat timing therefore reports
them apart from the core paths, in its lines ``FLAT func SS cfg_clk_only``,
``axi4_lite_inputs`` and ``axi4_lite_outputs``.

The partitions keep the 50% rule of section Boundary timing:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Path
     - Inside the partition
     - Outside, in the top
   * - partition input port to input register
     - 50%, 434.5 ps
     - 50%, 434.5 ps
   * - output register to partition output port
     - 50%, 434.5 ps
     - 50%, 434.5 ps
   * - scan ports in ``func``
     -
     - 10%, 86.9 ps

The partition constraints compute both from their period, so they move with it, and the fast
configurations carry them as 0.4345 ns and 0.0869 ns. At 943 ps they are 471.5 ps and 94.3 ps.

The clock trees are built again for 869 ps by the rule of section Boundary timing. Each
partition's insertion delay at the slow corner is a budget number taken from its own routed
tree, with its port registers within 5% of the period of that mean, which is 43.5 ps at
869 ps (47.2 ps at 943 ps). The top's tree clocks its boundary flops at the partitions'
arrival as their views give it. At 943 ps these figures are 178 ps in the camera, 194.5 ps in
the merge and 377.5 ps at the top's boundary flops. The fast grade's own figures are given in
its run record (*Release 1.3*). Port delays count from the mean arrival, so the insertion
delay does not come out of the budgets above.

Figures in time
~~~~~~~~~~~~~~~

Every size or limit that is given in time is held in one unit, the one in which the design and
the bench fix it. Most are counts of core cycles and shrink in nanoseconds with the period. The
table gives each at both grades.

.. list-table::
   :header-rows: 1
   :widths: 32 28 20 20

   * - Figure
     - Held in
     - At 943 ps
     - At 869 ps
   * - B round trip that ``MAX_OUTSTANDING_BURSTS`` covers, from a burst's generation until
       its response frees the entry
     - 32 core cycles
     - 30.2 ns
     - 27.8 ns
   * - glitch filter, a level taken after equal samples
     - 4 core cycles
     - 3.77 ns
     - 3.48 ns
   * - encoder pin edge to the count
     - about 8 core cycles
     - 7.5 ns
     - 7.0 ns
   * - encoder decoding after the core reset
     - 7 core cycles
     - 6.6 ns
     - 6.1 ns
   * - host time to the core view, from the ts edge
     - 5 core edges
     - 4.72 ns
     - 4.35 ns
   * - lag of the core view behind the counter
     - one ts period and 5 core edges
     - 8.72 ns, two counts
     - 8.35 ns, two counts
   * - ``time_valid`` ahead of a time jump
     - one ts cycle, 4 ns
     - 4.24 core cycles
     - 4.60 core cycles
   * - minimum ``core_rst_n`` low
     - 16 core cycles (8 cfg cycles)
     - 15.1 ns
     - 13.9 ns
   * - minimum ``ts_rst_n`` low
     - 4 ts cycles
     - 16 ns
     - 16 ns
   * - line latency, limit
     - 16 core cycles
     - 15.1 ns
     - 13.9 ns
   * - line latency, as built
     - 13 core cycles
     - 12.3 ns
     - 11.3 ns
   * - a 2-beat line at link rate, at most every
     - 5.12 ns at 12.5 Gb/s
     - 5.4 core cycles
     - 5.9 core cycles
   * - lines that the 24 tags of a camera cover at link rate
     - 123 ns at 12.5 Gb/s
     - 130 core cycles
     - 141 core cycles

The B round trip is counted in core cycles (section Sizes and depths), so the 32 entries of
the burst queue keep one single-beat burst per cycle at 869 ps as at 943 ps, as long as the
round trip stays within 32 core cycles, 27.8 ns at the fast grade. An interconnect whose round
trip is fixed in nanoseconds takes more cycles at the fast grade. A round trip of 30.2 ns
becomes 35 cycles, and single-beat bursts then reach 32 / 35 = 91% of one write per cycle.

The glitch filter passes an encoder level after 3.48 ns at the fast grade, still far below the
spacing of a shaft encoder's edges. The core view of host time stays monotonic and at most two
counts behind the counter. ``time_valid`` now falls 4.60 core cycles before a jump, so the
core view still stops loading at least three core cycles before a changed bit arrives. The reset
lengths are set in cycles of their clocks, and the bench holds them that way (16 core cycles
and 4 ts cycles in ``+test=reset_both``). A low of 16 ns on ``ts_rst_n`` is 18.4 core cycles at
869 ps.

Links run at 12.5 Gb/s at either grade, so at the fast grade a link fills
12.5 / (32 x 1.15) = 0.34 of the beats, and the cameras offer 4 x 0.34 x 51.2 = 70 bits per
cycle against the 128 that can leave, 54% of the write master. The 24 tags of a camera still
cover the same 123 ns, which is now 141 cycles.

Figures held in ts cycles or in the tester's time do not change: aging at 2^30 ticks (4.3 s),
the 10 ns shift clock and 10 us to shift a full chain.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

Per cycle nothing changes. Every link takes one beat per cycle, and the write master moves one
128-bit beat per cycle, 16 B x 1.15 GHz = 18.4 GB/s. The workload's goal stays at least 990 W
beats per 1,000 cycles with no link stall. Line latency stays at most 16 core cycles, 13.9 ns at
869 ps, and the pipeline of section Line latency gives 13.

What changed and why
~~~~~~~~~~~~~~~~~~~~

The fast tree differs from the standard card's in two patches, and in no RTL, model or bench
file:

* ``eco/fast/clocks.patch`` sets the periods. ``core_clk`` becomes 869 ps in
  ``constraints/camera_func.sdc``, ``constraints/merge_func.sdc`` and
  ``constraints/hymettus_func.sdc``, and in ``constraints/hymettus_shift.sdc``, where it bounds
  the functional crossings. The design descriptions (``designs/*.json``) give 0.869 ns and
  1.738 ns. ``cfg_clk`` is a generated clock of ``core_clk`` and follows it, and the partitions'
  port budgets and the crossing bounds are set from the period.
* ``eco/fast/flow.patch`` adds a second setup repair round at the top's clock stage, followed
  by a hold round and detailed placement.

A setup repair round that starts with a violation keeps every buffer that the placement's
repair put in. At 943 ps the top's round at the clock stage starts clean and removes 3,042
such buffers. At 869 ps it starts on one path in functional mode, from ``scan_in[36]`` to the
SI pin of ``u_aw_slice.out_data[42]`` (-75.1 ps), a north pin to a flop at the south edge
whose scan budget outside is 86.9 ps. That round therefore kept the buffers, and global
routing then failed with 662 gcells over capacity at the channel mouths between the
partitions. The second round starts clean, removed 2,214 buffers and put in 1,426, and hold is
then repaired again. Global routing then passed with 48 gcell edges over the adjusted capacity,
all with free tracks (run record *Release 1.3*).

No RTL change was made. The merge's placement missed by 37.7 ps, on the ``desc_tready`` port's
paths to the descriptor queue's occupancy count, and the clock stage's repair closed them
(+21.2 ps). The pick's paths were +17 to +31 ps at placement and closed in the routed merge.


Verification
------------

The self-checking testbench drives the top and checks lines, descriptors, bursts and
register accesses against the reference model. It runs twelve times, all together in under
40 s, and each run ends in ``BENCH PASS``. Mono12p lines appear in several runs. The final
revision's bench keeps the twelve entries, since the sign-off command takes no more. Two of
them run a final test after the base one, with both resets between:
``+test=time_wrap:final_windows`` (every rule of the final revision section, each review case
of F1 to F10, the window latency and throughput figures) and
``+test=reset_both:final_window_write`` (window and CTRL writes aligned with headers at r,
r+1 and r+2, and both windows moved with and without CTRL.enable at 0). Its registers run
expects the final ID and bits.

The customer's card's bench at release 1.1 chains two more tests the same way, and its
registers run expects the top ID 0x48594D02 and reads ENC_INDEX_COUNT at reset, after a write
and after an index. ``+test=axi_errors:encoder_index`` places the index one cycle before, at
and one cycle after an A or B edge and between edges, in both directions, with clear on index
on and off and the filter on and off, against a reference of the decoder; it also places an
index at a read's sample edge, an ENC_CTRL[8] clear and a quadrature error at an index, and
turns a 1,024-line encoder four times, each turn reading exactly 4,096.
``+test=reset_core:encoder_index_reset`` holds ``encoder_index`` high through a core reset and
reads ENC_INDEX_COUNT in the first accepted cycle after it (0), then resets the core during
traffic with the encoder moving. Both fail on an RTL copy whose capture drops the step or
takes the count after the clear. The twelve runs then take about 55 s.

At release 1.2 the customer's card's bench chains three more tests, and its registers run
expects the ID 0x48594D03 and ENC_CTRL's bits 3:0 read back with bit 8 and the reserved bits
at 0. ``+test=mixed_lengths:encoder_falling`` sets INDEX_FALLING and places the index one cycle
before, at and after an A or B edge and between edges, in both directions, with clear on index
on and off and the filter on and off, reads ENC_INDEX_COUNT after each turn of a 1,024-line
encoder, and writes the bit with ``encoder_index`` held high and held low (no index, status,
capture, clear or interrupt). ``+test=host_stall:encoder_falling_write`` sweeps an input edge
of each direction across writes of the bit, with the filter on and off, against the timing in
*Hymettus-MFA interface*, section Where requests meet. ``+test=reset_ts:encoder_falling_reset``
asserts ``core_rst_n`` during traffic with falling indexes and reads ENC_CTRL in the first
accepted cycle after it (0x4). On the standard card the registers run writes ENC_CTRL's bit 3
and reads it as 0. Each of five RTL copies with the bit ignored, a write that makes an index,
the bit a cycle late, no read-back or a reset value of 1 fails at least one of these runs.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - What it drives and checks
   * - ``+test=workload``
     - one Mono10p beat per cycle on all four links, host always ready, throughput figures
       and the activity for power
   * - ``+test=latency``
     - one camera at a time without contention, short and 4,096-pixel lines on every camera,
       the largest line latency, twelve queued lines of one camera picked one per cycle
   * - ``+test=host_stall``
     - random ready patterns on AW, W and the descriptor stream, delayed B responses, the
       exact STATUS counts with descriptors and B responses held back
   * - ``+test=ring_wrap``
     - ring wrap, the split at 256-byte boundaries, RING_DONE and flow control by RING_READ,
       and a ring filled to its last row with two lines waiting, of which one row freed lets
       only the first go
   * - ``+test=mixed_lengths``
     - long lines on camera 0 and short lines on cameras 1 to 3, every line delivered in age
       order, then short lines on each camera in turn right behind a 4,096-pixel line of the
       same camera, so that row writes meet row reads on one bank pair and the short lines
       wait for their camera's long line, then every link at 12.5 Gb/s (7 beats in 19
       cycles) with 4,096-pixel lines on link 1 and 1-pixel lines on the others for 20,000
       cycles, and 16-pixel lines for 10,000, with the host always ready: every line written
       and DROP_NO_SPACE 0 on every camera. Two more phases at link rate run for 20,000
       cycles each. In the first, link 3 sends 4,096-pixel lines and link 0 a 136-pixel line
       (17 rows) after every 100 one-pixel lines, and every camera must keep every line. In the
       second, link 2 sends 4,096-pixel lines and link 1 a 4,096-pixel line after every 1,500
       one-pixel lines. Cameras 0 and 3 must keep every line, and on cameras 1 and 2 every
       line sent is either written or counted in DROP_NO_SPACE
   * - ``+test=time_wrap``
     - host time loaded near the 2^32 wrap, an aged head, a stale epoch, four stale heads
       taken lowest camera first
   * - ``+test=header_errors``
     - all error cases of the line format, with counters and interrupts, lines cut at their
       second payload beat each followed by a good line (no rows or tags may stay reserved),
       and idle cycles between payload beats with and without a window
   * - ``+test=axi_errors``
     - error responses, the sticky bit, ERROR_INFO and ``irq``
   * - ``+test=registers``
     - all registers, a W1C meeting a new event, the DECERR range, then a window bound or
       enable written so that headers reach the camera in each cycle around the write's
       effect, each line taken whole with the old or the new settings, and the lines after it
       exact
   * - ``+test=reset_core``
     - ``core_rst_n`` alone mid-burst with the host models reset with it, an access in the
       first cycle after
   * - ``+test=reset_ts``
     - ``ts_rst_n`` alone mid-traffic at several phases of ``ts_clk``
   * - ``+test=reset_both``
     - both resets together at their minimum lengths, then traffic and an access in the
       first cycle after

The top's limits hold these figures as goals:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Figure
     - Goal
     - Run
   * - ``write_beats_per_kcycle``
     - at least 990
     - ``+test=workload``
   * - ``link_stall_cycles``
     - 0
     - ``+test=workload``
   * - ``line_latency_cycles``
     - at most 16
     - ``+test=latency``

The project's own scripts measure what sign-off does not: utilization by the definition
above, channel widths, SLVT share, skew and insertion delay at each level, flat timing across
the levels, scan shift through every chain, a four-state check that no control output is
unknown after reset, and identical pin positions between the two revisions.

Mutants of the sign-off runs that survive the bench while its bars pass are listed in
``signoff/pending``. Release 1.5's record runs leave the mutants below on both cards, with the
same numbers on both, except top 101, which is numbered 100 on the customer's card. No
judgement below was proved by sign-off's equivalence check; each is argued from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Mutant
     - Change
     - Judgement
   * - camera 93
     - bit 12 of the high half of ERR_SHORT stuck at 0, that is bit 28 of the counter
     - Not equivalent. Only 2^28 short lines reach that bit, since software can only clear a
       counter. At two cycles a line, that takes 5.4 x 10^8 cycles, far beyond a bench that runs
       in under 40 s, so no run can catch it.
   * - merge 15
     - bit 9 of the head-time difference stuck at 1 in ``diff < 32'h8000_0000``
     - Equivalent. A 32-bit value is below 2^31 exactly when its bit 31 is 0, so the compare
       reads no other bit of the difference.
   * - merge 93, 106
     - ``~rst_n`` stuck at 0 in the clock-gate enable of one head-buffer entry, so reset no
       longer loads the entry
     - Equivalent at the ports. Reset clears the head buffer's pointers and count, and an
       entry becomes the head or the second entry only after the load that writes it. A head
       written in the edge in which it becomes the head stays out of the pick for a cycle
       (unsettled), and the pick compares only eligible heads, so figures taken from an entry
       before its load are never used.
   * - top 24
     - ``~rst_n`` stuck at 0 in the clock-gate enable of one entry of a camera's line queue, so
       reset no longer loads the entry
     - Equivalent at the ports. Reset clears the queue's pointers, the burst generator takes a
       camera's head only while its queue holds a line, and every line in the queue was written
       by its push.
   * - top 29
     - the row scheduler's grant stuck at 1 in its count of free staging rows
     - Not equivalent. At most 32 bursts of at most 16 beats are outstanding, so staging never
       fills by itself, and the count that the mutant runs down stalls a grant only in the
       cycle in which it wraps through 0, once in 1,024 cycles, which the W-rate bar of 990
       beats per 1,000 cycles does not resolve.
   * - top 101
     - the burst generator's long-line turn pointer never moves
     - Not equivalent. The next long line of a size then goes to the lowest-numbered camera
       that has one, in place of the camera after the last one. The workload run's turn check
       (no camera more than two written lines behind another) catches it in the bench's mutant
       run; no sign-off run was made with that check.
