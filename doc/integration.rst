Hymettus-MFA integration notes
==============================

Hymettus-MFA is a hard block of the frame-grabber chip, 466.99 x 235.44 um in ASAP7, with
all wide interfaces on its south edge and control, clocks and test on its north edge. These
notes give what the chip and the host software must provide around it. Ports, registers and
formats are in *Hymettus-MFA interface*. The standard card also comes in a fast grade, the same
block closed with ``core_clk`` at 869 ps (section Revisions and hand-off). Where a figure is a
time, the notes give it for both.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Port
     - Period
     - Fast grade
     - Requirement
   * - ``core_clk``
     - 0.943 ns
     - 0.869 ns
     - from the chip's clock generator
   * - ``cfg_clk``
     - 1.886 ns
     - 1.738 ns
     - ``core_clk`` divided by two in the chip's clock generator, on its own port, rising
       edges with rising edges of ``core_clk``
   * - ``ts_clk``
     - 4.000 ns
     - 4.000 ns
     - asynchronous to both, from the host's time reference

The periods of the second column hold for both cards, and those of the third for the
standard card's fast grade.

``cfg_clk`` must reach its port within 20 ps of ``core_clk`` at its port, early or late, at
every corner. The block's constraints carry that requirement as 20 ps of clock uncertainty
between ``core_clk`` and ``cfg_clk`` in both directions, and the paths between the two clocks are timed as ordinary
single-cycle paths on that basis. The AXI4-Lite master must run on the same ``cfg_clk``, in
the same phase.

In shift mode the tester drives every clock port at 10 ns, at either grade.


Resets
------

``core_rst_n`` resets the core and cfg domains, and ``ts_rst_n`` the ts domain. Both are
asynchronous and active low, and the block synchronizes each pin in the domains that it resets.

``core_rst_n`` is also the reset of the four links, the AXI4 write master, the descriptor
stream and the AXI4-Lite slave in the AXI sense. The logic attached to them must be reset
with it:

* A burst cut by the reset is abandoned on both sides. The interconnect must not take the
  next beats after the reset as the rest of an old burst, and it drops outstanding responses.
* Lines in flight on the links, lines stored in the block and descriptors not yet accepted
  are lost.
* The link sources restart at a line header.

.. list-table::
   :header-rows: 1
   :widths: 16 30 12 12 30

   * - Pin
     - Minimum low time
     - At 943 ps
     - Fast grade
     - Condition
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles (8 ``cfg_clk`` cycles)
     - 15.1 ns
     - 13.9 ns
     - ``core_clk`` and ``cfg_clk`` running
   * - ``ts_rst_n``
     - 4 ``ts_clk`` cycles
     - 16 ns
     - 16 ns
     - ``ts_clk`` running

The minimum lengths are counts of clock cycles. The fast grade needs the same counts, which
take less time on ``core_rst_n``.

No port accepts a transfer until the logic behind it has left reset, and the handshakes
(``linkK_tready``, ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_bready``, ``desc_tvalid``) show when. The first
access may be presented in the first cycle after the pin rises.

``ts_rst_n`` alone sets host time to 0 and leaves the rest of the block running. Lines whose
header arrives during the change are marked time invalid. ``core_rst_n`` alone leaves host
time counting.


Pins
----

Pins are on M5 and M7, in the same positions in both revisions and both grades.

South edge, west to east, LSB west within each group:

.. list-table::
   :header-rows: 1
   :widths: 18 64 18

   * - Group
     - Ports, in order
     - Pins
   * - link 0 to 3
     - ``linkK_tdata[31:0]``, ``linkK_tkeep[3:0]``, ``linkK_tuser``, ``linkK_tlast``,
       ``linkK_tvalid``, ``linkK_tready``, for K = 0, 1, 2, 3
     - 4 x 40
   * - AXI4 AW
     - ``m_axi_awid[3:0]``, ``m_axi_awaddr[63:0]``, ``m_axi_awlen[7:0]``,
       ``m_axi_awsize[2:0]``, ``m_axi_awburst[1:0]``, ``m_axi_awlock``,
       ``m_axi_awcache[3:0]``, ``m_axi_awprot[2:0]``, ``m_axi_awvalid``, ``m_axi_awready``
     - 91
   * - AXI4 W
     - ``m_axi_wdata[127:0]``, ``m_axi_wstrb[15:0]``, ``m_axi_wlast``, ``m_axi_wvalid``,
       ``m_axi_wready``
     - 147
   * - AXI4 B
     - ``m_axi_bid[3:0]``, ``m_axi_bresp[1:0]``, ``m_axi_bvalid``, ``m_axi_bready``
     - 8
   * - descriptor
     - ``desc_tdata[127:0]``, ``desc_tvalid``, ``desc_tready``
     - 130

That is 536 pins. Each link's pins stand under its camera partition, and the host pins under
and east of the merge partition at the east end, so the link PCS sits along the west and
middle of the edge and the PCIe controller at its east end.

North edge, west to east, LSB west within each group: ``core_clk``, ``cfg_clk``,
``core_rst_n``, ``ts_clk``, ``ts_rst_n``, the AXI4-Lite ports (``s_axil_aw*``,
``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``, ``s_axil_r*``, 120 pins), ``encoder_a``,
``encoder_b``, ``encoder_index``, ``irq``, ``scan_en``, ``test_mode``, ``scan_in[41:0]``,
``scan_out[41:0]``. That is 215 pins.

The block's timing assumes these budgets outside it, with a ``BUFx4_ASAP7_75t_R`` driving
each input and 10 fF on each output. The delays outside are the same at both grades, and what
is left inside is the period less 30 ps of uncertainty and the delay outside:

.. list-table::
   :header-rows: 1
   :widths: 26 12 26 18 18

   * - Ports
     - Clock
     - Delay outside the block
     - Left inside at 943 ps
     - Left inside, fast grade
   * - ``link*``
     - ``core_clk``
     - 380 ps on the inputs and on ``linkK_tready``
     - 533 ps
     - 459 ps
   * - ``m_axi_*``, ``desc_*``
     - ``core_clk``
     - 470 ps on outputs and on the ready and response inputs
     - 443 ps
     - 369 ps
   * - ``s_axil_*``, ``irq``
     - ``cfg_clk``
     - 850 ps each way
     - 1,006 ps
     - 858 ps

The delays outside count from each clock's arrival at the top's reference register: of the
top's own registers, the partitions' not counted, the one whose clock arrives nearest the mean
arrival of those registers at every corner. Sign-off of the top and the flat timing of all
three levels count from that register, and the hand-off SDC names it with every port delay.
The partitions' registers receive the clock earlier on average, so a reference taken over all
registers would come earlier and leave the inputs less hold margin.

``encoder_a``, ``encoder_b``, ``encoder_index``, ``core_rst_n`` and ``ts_rst_n`` are
asynchronous. ``irq`` is a level from a flop.

Single-beat bursts keep one write per cycle while each B arrives at the pins within 14 core
cycles of its burst's last W beat. A longer latency limits them to 32 bursts per round trip of
18 core cycles plus that latency. At the link rate of 12.5 Gb/s, four links of one-pixel
lines keep every line while each B arrives within 25 core cycles of its burst's last W beat,
and lose lines from 26 cycles on.

With the glitch filter on (ENC_CTRL[2], set by reset), the block takes an encoder pin's new
level after four successive equal samples, one per core cycle. A level must therefore hold for
about four core cycles to count, 3.77 ns at 943 ps and 3.48 ns at the fast grade, and shorter
pulses are dropped.


Power
-----

The block's top level is fed from the bumps on M9: supply and ground bumps each on a 50 um
array, the ground array offset by half a pitch in both directions, with 16 um pads over the
M9 straps. Static IR drop is held to 3% of the supply per rail in all, 2.3% in the top level
and 0.7% in each partition, with 2 mW taken for each active macro. As signed off in the
release 1.0 run (commit ``b92b99b``), with the current fed at those pads, the top drops 1.10%
on VDD and 1.13% on VSS in the base and 1.11% and 1.13% in the final revision, the camera
0.37% (base) and 0.32% (final), and the merge 0.51%. The M9 straps under the
pads are 2.0 um wide on a 6.25 um pitch, so every pad covers one supply and one ground
strap. The chip's share of the drop is outside this budget.


Host software
-------------

Rings
~~~~~

Each camera writes into its own ring. A ring's base is 4 KB aligned and its size a multiple
of 4 KB (256 rows of 16 bytes), at most 2^24 - 256 rows. A ring must hold at least one line
of the camera's largest width plus one row. A line that can never fit is never picked and
blocks the lines of its camera behind it.

To set up or change camera K's ring, software:

1. clears the camera's CTRL.enable and waits until its STATUS shows no tags queued and 1,024
   free rows, and until RING_DONE equals RING_WRITE,
2. writes RING_BASE_LO, RING_BASE_HI and RING_SIZE, which set RING_WRITE and RING_DONE to 0,
3. writes RING_READ with 0,
4. sets the merge's CTRL.enable and then the camera's CTRL.enable.

Reading lines
~~~~~~~~~~~~~

A descriptor can leave before its line's data is written. Software therefore waits until
RING_DONE of the line's camera has passed the line, by the rule in *Hymettus-MFA
interface*, section Bursts, before it reads the line. LINES_WRITTEN counts the same
completions. After reading, software writes RING_READ to the line's end, moving it forward
only and never past RING_DONE. A ring that is not read fills, and the camera then drops whole
lines and counts them in DROP_NO_SPACE.

An error response on a burst sets the merge's IRQ_STATUS[0] and ERROR_INFO. The line is
still counted as written, so software checks the error bit before trusting the data.

Host time
~~~~~~~~~

A count of host time reaches the core within five core edges of the ts edge that set it,
4.72 ns at 943 ps and 4.35 ns at the fast grade. A line's time stamp is therefore at most two
counts behind the counter at either grade.

Software aligns host time by writing TIME_LOAD_LO and TIME_LOAD_HI and then TIME_CTRL with
bit 0 set. TIME_CTRL bit 0 reads 1 until the load is done. Lines whose header arrives during
a load carry the time-invalid status bit. EPOCH counts up once per load or ts reset. A
descriptor carries no epoch. Status bit 0 marks a line whose header arrived while
``time_valid`` was 0, and bit 7 a line picked after the epoch changed.

Window settings
~~~~~~~~~~~~~~~

Each line uses the window registers as they stand at its header beat. A new setting can take
up to five writes (WINDOW0_FIRST, WINDOW0_LAST, WINDOW1_FIRST, WINDOW1_LAST and WINDOW_CTRL),
and a line whose header falls between two of them uses a mix that belongs to neither
setting. Such a line is consistent with the registers at its header, but it can store
columns that software did not ask for or count a window error. To change camera K's windows
during traffic, software therefore:

1. writes the camera's CTRL with enable 0,
2. writes the window registers,
3. writes CTRL with enable 1.

Lines whose header arrives in between are skipped and counted nowhere, and a line already
open at the first write is stored with the settings of its header. The same order applies
to the base, which has window 0 only.

Interrupts
~~~~~~~~~~

``irq`` is a level. Software reads the top's IRQ_STATUS, then the source's status, and clears
the source with its W1C register. ``irq`` follows a few cycles after the clearing write's B
response, so software rereads IRQ_STATUS instead of sampling ``irq`` at once.


Revisions and hand-off
----------------------

Both cards use the same block outline and pins. The base goes on the standard card and the
final revision on the customer's card. A driver tells them apart by the camera ID:
0x43414D01 in the base and 0x43414D02 in the final revision.

Release 1.1 changes the customer's card only. Its top adds ENC_INDEX_COUNT (byte 0x0040, the
count taken at the last encoder index), and the top's ID reads 0x48594D02 there. The standard
card stays at release 1.0, with 0x48594D01 in the top's ID and 0 at 0x0040, so software can
also tell the cards apart by the top's ID. Apart from this register and the final revision's
window registers (section Window and binning registers below), the register map is the same
on both cards.

Release 1.2 changes the customer's card again, by metal only. ENC_CTRL[3] (INDEX_FALLING,
reset 0) makes the falling edge of ``encoder_index`` the index, and the top's ID reads
0x48594D03. Software that finds 0x48594D03 may set the bit. On the standard card, and on the
customer's card before 1.2, the bit reads 0 and ignores writes.

Release 1.4 changes the merge on both cards and the fast grade: short lines are written between
the bursts of a long line (*Hymettus-MFA interface*, section Write order), a burst holds at most
16 beats and ends at a 256-byte boundary, and the lines of different cameras no longer complete
in descriptor order, only those of one camera. The merge's ID reads 0x4D524702. The tops' IDs
stay 0x48594D01 on the standard card and 0x48594D03 on the customer's card, whose top is laid
out again from its RTL with the same function as at 1.2. The pins, the outline and the timing
budgets of the ports stay; every view is new.

Release 1.5 changes the merge again on both cards and the fast grade. Each camera has its own
queue of picked lines, so a camera whose lines wait behind its own long line is passed over by
the pick while the other cameras' lines go on, and long lines of different sizes no longer
wait for each other (*Hymettus-MFA interface*, sections Line order and Write order). Lines of
different cameras can therefore leave their descriptors out of age order while one camera is
held. The merge's ID reads 0x4D524703; the tops' IDs stay. Both tops are laid out again on the
new merge, and every view is new.

Release 1.3 is to add a fast grade of the standard card. Its RTL is the standard card's, so every
port behaves the same in every cycle and the IDs read as on the standard card
(0x48594D01 at the top). Only its timing differs. The chip's clock generator must run
``core_clk`` at 0.869 ns and ``cfg_clk`` at 1.738 ns for it, and the chip takes the fast
grade's own timing views, which are closed at those periods. The fast grade's pins, pin order
and outlines are the standard card's, so either grade's views fit the same slot. The fast grade
is not released yet. Its sign-off is open on one item, the bench's clock period, which the
bench does not apply, so its hand-off folder holds the best routed views, not released ones
(README, Status).

Views for each card
~~~~~~~~~~~~~~~~~~~

``make handoff``, which ``make signoff`` runs last, writes one folder a card under the build
folder: ``handoff/base`` for the standard card, ``handoff/final`` for the customer's card
and ``handoff/fast`` for the standard card's fast grade, each at release 1.4. Each holds a folder for the camera, the merge and the top, with a ``MANIFEST`` of
every file and its SHA-256. The fast grade's folder has the same files as the base's, written
from the fast grade's own routed layouts, with functional constraints at 869 ps and the
reports of the sign-off runs ``camera_fast``, ``merge_fast`` and ``hymettus_fast``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``LEVEL.gds``, ``LEVEL.odb``
     - the routed layout as streamed, and the routed database it came from; the top's GDS
       holds its partitions
   * - ``LEVEL.lef``
     - abstract of the level's outline, pins and blockages
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing view at each corner, each written with that corner alone loaded, from
       extracted wires, with no driving cell on the clock ports
   * - ``LEVEL.v``, ``LEVEL.spef``
     - routed netlist (no taps or fill) and its extracted parasitics
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of the functional and the scan shift mode, as the timer wrote them on the
       routed netlist at SS: every port delay stands with its clock and reference pin by
       name, and the file sources nothing. Read back, it gives every port the same slack
       as the project's constraints (``make handoff-sdc``). The reference pins are chosen
       at SS, so the file is the SS view's
   * - ``LEVEL_pins.txt``
     - the frozen pin file of the level: layer, shape and position of every pin
   * - ``LEVEL_signoff.json``
     - the report of the level's sign-off run
   * - ``south_pin_order.txt`` (top)
     - the south pin order, one file for both revisions

Which level's views belong to which card:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Card
     - Camera (four copies)
     - Merge
     - Top
   * - standard
     - base camera, ``handoff/base/camera``
     - ``handoff/base/merge``
     - base top, ``handoff/base/hymettus``
   * - standard, fast grade
     - fast camera, ``handoff/fast/camera``
     - fast merge, ``handoff/fast/merge``
     - fast top, ``handoff/fast/hymettus``
   * - customer's
     - final camera with spares, ``handoff/final/camera``
     - the base's merge in ``handoff/final/merge``: the same files with the same checksums,
       except the sign-off report, which is the customer's card's run of the same database
     - the customer's top with spares, ``handoff/final/hymettus``, laid out from the RTL of
       release 1.2

The chip places the top (``hymettus``) as one hard block and needs only its folder; the
partitions' views serve flat timing and debug. The pin files of both cards and both grades are
the same.
Sign-off's ``frozen`` check compares the pins, pin order and outline of the customer's camera
and top and of every fast level with the standard card's routed layout of that level.

Spare cells
~~~~~~~~~~~

On the customer's card the top holds 20 spare groups and the camera 11, each of 12 cells
named ``spare_GG_*`` (*Hymettus-MFA specification*, section Release 1.1), placed in free sites
after routing. Their inputs are tied low, their outputs open and the spare flops are off the
scan chains and the clock tree, so they add no timing arc and no scan cycle. A later metal-only
change of the block uses them with new wires and vias only. All 240 of the top's and the
camera's 132 are left: of each type the top has 40 INVx2, 20 BUFx2, 40 NAND2x1, 20 NOR2x1,
20 AOI22x1, 20 OAI22x1, 20 XOR2x1, 20 AO22x1 and 20 SDFHx1.

Window and binning registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final revision adds WINDOW1_FIRST (word 0x007), WINDOW1_LAST (word 0x008),
WINDOW_CTRL[1] (window 1 enable) and WINDOW_CTRL[2] (2:1 binning) in each camera's window
(*Hymettus-MFA interface*, sections Line format on a link and Camera). In the base these
words and bits read 0 and ignore writes. The rules that software needs:

* The two windows are interchangeable and must not share a column; stored pixels are in
  column order. Two enabled windows that share a column after clipping, and a line that
  stores no pixel, count ERR_WINDOW and drop the line, as do the base's window errors.
* With binning each window is stored as rounded pair averages from its first column (from
  column 0 with no window), and an unpaired last column is dropped. Descriptor status bit 2
  says that a window applied and bit 3 that the line was binned.
* A write at the camera's register port in cycle r applies to headers at the link port from
  cycle r+2 on, never as a mix of old and new settings for one header. Change windows with the
  camera disabled, as in Window settings above.

Known limits
~~~~~~~~~~~~

* The memories are the kit's ``fakeram_256x64``, which has a typical timing view only, so
  every path through a memory is an estimate at SS and FF.
* Static IR drop is computed at the typical corner on the workload, with 2 mW for each
  active macro, and with the current fed at the bump pads assumed above. The chip's own
  drop comes on top of the block's 3%.
* The block's cell count (104,085 placed standard cells on the standard card and 110,162 on
  the customer's card besides 768 spares, ``make cell-counts`` on the build of the release 1.5
  record runs) is below the first estimate of about 115,000, which was corrected, not met.
* Mutants of the sign-off bench survive while the bars pass. The *Hymettus-MFA
  specification*, section Verification, lists them with a judgement each, and
  ``signoff/pending`` with its reason.
