Hymettus-MFA releases
=====================

Release 1.5, lines behind long lines (not released)
---------------------------------------------------

Release 1.5 changes the merge on the standard card, the customer's card and the fast grade, so
that no camera whose lines can be written loses a line at link rate while other lines wait
behind a long line. The cameras and both tops keep their function.

* Each camera has its own queue of eight picked lines in the merge, and a camera whose queue is
  full is passed over by the pick (*Hymettus-MFA interface*, section Line order). A camera's
  lines behind its own long line therefore stop only that camera.
* Short lines take turns among the cameras burst by burst, ahead of long lines. A long line of
  at most 64 rows goes ahead of longer ones, one of at most 256 rows ahead of those, and the
  line under way is written to its end within its size (section Write order). A short line
  waits behind at most three 16-beat bursts of long lines, and up to four beats more at the
  port.
* The merge's ID reads 0x4D524703.
* Flat timing counts the port budgets from the top's reference registers, as sign-off does
  (*Hymettus-MFA integration notes*, section Pins).
* The tops place no cells besides end caps in the channels between the partitions.

Record sign-off runs (run record *Release 1.5*): SIGNOFF PASS at every level of both cards, with
flat timing passing on both. The fast grade is laid out again on the new merge but not judged
by sign-off, and its nine items of release 1.3 stay open. No release run was made, so release
1.5 is not released.


Release 1.4, the merge's write order (not released)
---------------------------------------------------

Release 1.4 changes the merge on the standard card, the customer's card and the fast grade, so
that cameras of short lines at link rate keep their lines while another camera's long line is
written. The standard card's camera, the customer's camera and both tops keep their function.

* Short lines (at most 16 rows) are written between the bursts of long lines, and long lines one
  after another in pick order, each camera's lines in pick order (*Hymettus-MFA interface*,
  section Write order). The lines of different cameras no longer complete in descriptor order.
* A burst holds at most 16 beats and ends at a 256-byte boundary (``awlen`` at most 15).
* The merge's ID reads 0x4D524702.
* The customer's card is laid out from the RTL of release 1.2, with spare cells in its camera
  and top as at release 1.1, so the ECO of release 1.1 and the metal-only change of release 1.2
  are no longer its layout's steps. They run at commits ``675c9d7`` and ``3a31583``.

Record sign-off runs (run record *Release 1.4*): SIGNOFF PASS at the standard card's camera, merge and top and
at the customer's card's camera_final, merge_final and hymettus_final. The customer's card's flat timing misses
hold at FF by 9.3 ps on link 3's inputs to camera 3's link slice, a path that sign-off times at +16.1 ps with the
port budget counted from the top's own reference register; that difference is not resolved. The fast grade's
layouts were built again on the new merge but not judged by sign-off, and its nine items of release 1.3 stay
open. No release run was made, so release 1.4 is not released.

Release 1.3, the fast grade (not released)
------------------------------------------

Release 1.3 is to add the standard card's fast grade: the standard card's RTL, floorplans,
outlines, pins and pin order, closed with ``core_clk`` at 869 ps (1.15 GHz) and ``cfg_clk`` at
1,738 ps. Software sees the same registers and IDs as on the standard card. Its views are those
of ``build/handoff/fast``. It is not released, and the standard card at release 1.0 and the
customer's card at release 1.2 stay as they are.

* The grade is two patches of the base (``eco/fast``): the periods in the constraints and the
  design descriptions, and the strip above the top's partition row (8 um, where both cards take
  12 um since release 1.4). No RTL, model or bench file differs from the standard card's.
* The layouts close at 869 ps in the standard card's outlines and pins, at every level and in
  flat timing (run record *Release 1.3*).
* Sign-off's record runs of ``camera_fast``, ``merge_fast`` and ``hymettus_fast`` pass every
  item but nine. The bench runs at 0.943 ns whatever period it is given, because its
  clock generator reads the period before the bench applies ``+period_ns``. Sign-off's bench
  clock items fail on the three levels, its power check refuses a workload at 0.944 ns for a
  0.869 ns mode, and IR drop is not computed. A release run allows none of them.
* The same bench runs pass at 0.869 ns on a copy whose clock generator reads the period itself
  (``make fast-bench-period``).

The grade can be released once the bench reads ``+period_ns`` before its first clock edge, by
a release run of ``make signoff`` on a commit that takes that bench.

Release 1.2
-----------

Release 1.2 is commit ``3a31583``. It changes the customer's card's top only, by metal: the
standard card stays at release 1.0, and the customer's card's camera and merge at release 1.1.

* ENC_CTRL[3], INDEX_FALLING (read-write, reset 0), makes the falling edge of
  ``encoder_index`` the index, for ENC_STATUS[0], the clear on index, ENC_INDEX_COUNT's capture
  and the encoder interrupt alike. A write of the bit makes no index by itself at either input
  level (*Hymettus-MFA interface*, sections Top and Where requests meet). The top's ID reads
  0x48594D03 on the customer's card.
* The change is made of 14 spare cells of release 1.1's routed top, in groups 16 and 15, with
  new wires on M1 to M5 and vias V1 to V4 only. No cell is added, removed, resized or moved,
  the fill stays, and V5 to M9 are as release 1.1 made them (*Hymettus-MFA specification*,
  section Release 1.2). The new flop is off the scan chains and is named apart by the scan
  check.
* 206 of the top's 220 spare logic cells stay for later changes, and all the camera's 132
  spare cells.

One ``make -j3 signoff SIGNOFF_FLAGS=--release`` on a fresh clone of the release commit beside
the locked limits, with an empty build folder, ended with exit status 0 after 167 min 55 s (run
record *Release 1.2*):

* ``signoff lock`` passed;
* the standard card (release 1.0's base): SIGNOFF PASS in release runs at the camera, the merge
  and the top;
* the customer's card at 1.2: SIGNOFF PASS in release runs at the camera and the merge (release
  1.1's databases, judged on 1.2's bench) and at the top, with cells added, removed, resized
  and moved all 0, 28 nets rerouted and V5 to Pad unchanged against release 1.1's routed top
  (sign-off ``frozen``), and its netlist proved equal to the patched RTL (``equiv``, ``rtl``);
* every project check of both cards, the used spare flop named apart by the scan check;
* the hand-off folders of both cards and the layout pictures.

Known limits at 1.2: hold at FF is +9.3 ps at the top, on the new flop's path to the index
flag, and ENC_CTRL[3]'s flop is not on a scan chain.

Release 1.1
-----------

Release 1.1 is commit ``675c9d7`` (run record *Release 1.1*). A clean clone of that commit and
``make -j3 signoff`` rebuild it and sign off its camera, merge and top. At release 1.2 its
layouts are still built, as the start of 1.2's top, and its top's sign-off run has left
``make signoff``.

What release 1.1 changed, on the customer's card only:

* ENC_INDEX_COUNT, a new read-only top register at byte 0x0040, holds the encoder count taken at
  the last index, with that cycle's step and before any clear (*Hymettus-MFA interface*,
  section Top). The top's ID reads 0x48594D02 on the customer's card.
* The customer's card at 1.1 is built by an ECO on release 1.0's routed final camera and top,
  with no start cell moved: the changed cones copied in, the gates left dead removed, the new
  flops scanned and stitched, repairs that touch no start cell (*Hymettus-MFA specification*,
  section Release 1.1).
* The top carries 20 spare groups and the camera 11, 12 cells each, for later metal-only
  changes.
* The hand-off SDC of every level is the one that the timer writes on the routed netlist, so it
  names each port delay's clock and reference pin and sources no file of this machine.

One ``make -j3 signoff SIGNOFF_FLAGS=--release`` on a clean clone of the release commit, with an
empty build folder, ended with exit status 0 (run record *Release 1.1*):

* ``signoff lock`` passed;
* the standard card (release 1.0's base): SIGNOFF PASS in release runs at the camera, the merge
  and the top, with the same layouts as release 1.0;
* the customer's card at 1.1: SIGNOFF PASS in release runs at the camera, the merge (release
  1.0's database, judged on 1.1's bench) and the top, with pins, pin order, outline and every
  start cell's place unchanged against release 1.0's routed layouts (sign-off ``frozen``);
* every project check of both cards: floorplan targets with the frozen outlines and pin files,
  scan chains with a shift simulation (spare flops exempt by name), four-state reset, SLVT share,
  the top's IR sources, flat timing in both modes at SS and FF, and the cell counts;
* the hand-off folders of both cards (*Hymettus-MFA integration notes*, section Revisions and
  hand-off) and the layout pictures.

Release 1.0
-----------

Release 1.0 is commit ``b92b99b`` (run record *Release 1.0*): the base for the standard card and
the final revision for the customer's card, both signed off. A clean clone of that commit and
``make -j3 signoff`` rebuild it. At release 1.1 the standard card's layouts are the same, and
release 1.0's final revision is still built as the ECO's start (``make final-views``);
``make final-signoff`` judges it.

What stays on the pending list
------------------------------

``signoff/pending`` holds one row, ``surviving_mutants``: camera mutant 93 and merge mutants 15,
92 and 103 survive the bench while the mutant bars pass. The specification's verification
section judges each (93 needs 2^28 short lines; 15, 92 and 103 are equivalent at the ports). The
top's mutants at 1.1 all die.

Known limits
------------

* Hold at FF is thin inside the partitions: +6.9 ps (standard camera), +4.6 ps (the customer's
  camera), +6.4 ps (merge). Flat timing's setup at SS is +19.5 ps, in the merge's pick.
* The top at 1.1 has +38.2 ps of setup at SS, against +84.5 ps at 1.0, on the copied index
  logic beside the count.
* The memories have a typical timing view only, so every memory path is an estimate.
* The standard card's top routes clean with the base camera; a camera with more hold buffers
  overflowed its global route at the mouth between camera 3 and the merge in a trial. A change
  of the base camera needs floorplan work there first.
* The hand-off SDC's reference pins are chosen at SS; the FF file of the same mode names other
  pins and was checked on its own.
* The placed cell count (103,724 on the standard card, 108,582 on the customer's card at 1.1
  besides 768 spare cells) is below the first estimate of about 115,000, which is corrected,
  not met.
