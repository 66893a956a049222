Release 1.0
===========

Release 1.0 is commit ``b92b99b``: one ``make signoff`` on a clean clone of it signs off both
revisions at every level. This record covers the changes since the base's clean run (commit
``d7561be``, run record *Base closure*), why each was made, and the release run.

Changes since the base's clean run
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change (commit)
     - Reason and effect
   * - One pin-escape strip over the whole partition row, above and below, in place of a
       strip over each partition (``b5a8e71``)
     - The final top kept 43 router markers after its ECO round, all at the channel mouths
       above the partitions, where about 530 repair buffers stood in the 10 x 8 um mouth
       between camera 3 and the merge (against 58 to 77 in boxes of that size over the
       partitions). With the row-wide strip both tops routed with 0 markers. It changes the
       base top's layout, so the base is signed off again here; its camera and merge are
       unchanged.
   * - The final camera repairs hold with a 15 ps margin in place of 5
       (``acb0c1e``, ``eco/final/flow.patch``)
     - The final camera's first whole run missed hold at FF by 2.4 ps on nine scan inputs
       of the tag queue. The margin is set in the final tree only, so the base camera is
       rebuilt unchanged. A trial at 10 ps gave +0.07 ps.
   * - ``make signoff`` builds and signs off both revisions and writes both hand-off
       folders (``b45497f``, ``1771278``)
     - The final camera is built while the base's runs go on; the sign-off runs follow one
       another. The hand-off adds the top's LEF and Liberty per corner, written one corner a
       session from an SDC that drives only the data inputs.
   * - SLVT share and IR-source checks (``65952e2``)
     - ``make slvt-check`` judges each level's routed netlist (before, only the synthesized
       one); ``make ir-source-check`` fails unless the sign-off power sources are the feed
       points of the built grid. Both failed on bad inputs (below).
   * - The final tree judges the base's merge again (``c599103``, ``b92b99b``)
     - A first release run on commit ``bb1ff35`` passed every run but the final top's, which
       failed only its ``levels`` check: the merge's report names the base camera's RTL and
       bench among its inputs (the merge's bench is the whole block's), and these differ in
       the final tree. ``signoff/merge_final.toml`` judges the same merge database there. It
       has no ``[frozen]`` table: the check refused it, since its start is the judged layout
       itself.

The first release run on ``bb1ff35`` gave the same layouts and sign-off figures as the release
run below (the later commits change no flow input of any layout). The base camera and merge
came out byte for byte as in the base's clean run (DEF, GDS and views compared).

The release run
---------------

``make -j3 signoff`` ran on a clean clone of ``b92b99b`` with an empty build folder, beside the
locked limits, from 12:31 to 14:43 on 2026-12-26 (132 min 29 s, 15 cores), and ended with exit
status 0. From its log::

    SIGNOFF PASS camera: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hymettus: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    FLOORPLAN CHECK hymettus build/hymettus/eco.def: PASS
    IR SOURCES signoff/hymettus.toml: PASS
    FLAT func SS setup 19.5 ps hold 21.3 ps
    FLAT func FF setup 241.2 ps hold 6.4 ps
    FLAT shift FF setup 860.2 ps hold 8.5 ps
    CELL COUNTS: 103,724 placed standard cells against the first estimate of about 115,000 (90%)
    SIGNOFF PASS camera_final: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS merge_final: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hymettus_final: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    SCAN SHIFT PASS: 38667 bits checked over 1546 cycles
    FLOORPLAN CHECK camera build/camera/final.def: PASS
    IR SOURCES signoff/hymettus_final.toml: PASS
    FLAT func FF setup 255.8 ps hold 6.4 ps
    FLAT shift FF setup 853.6 ps hold 9.2 ps
    CELL COUNTS: 108,218 placed standard cells against the first estimate of about 115,000 (94%)
    handoff: 37 files in build/handoff/base
    handoff: 37 files in build/handoff/final

.. list-table::
   :header-rows: 1

   * - Figure (sign-off report)
     - base camera
     - final camera
     - merge
     - base top
     - final top
   * - setup slack at SS, func / shift (ps)
     - +85.0 / +4,641
     - +63.9 / +4,637
     - +24.9 / +4,564
     - +52.5 / +622
     - +84.5 / +622
   * - hold slack at FF / SS (ps)
     - +6.9 / +27.5
     - +4.6 / +20.7
     - +6.4 / +21.6
     - +16.9 / +52.6
     - +17.0 / +52.8
   * - static IR drop, worst rail
     - 0.37%
     - 0.32%
     - 0.51%
     - 1.10% VDD, 1.13% VSS
     - 1.11% VDD, 1.13% VSS
   * - power at TT on the workload (mW)
     - 42.4
     - 42.4
     - 35.8
     - 212.0 for the whole block
     - 212.2 for the whole block
   * - clock insertion at SS / skew (ps)
     - 172.5 / 22.0
     - 161.9 / 24.3
     - 194.5 / 17.4
     - 412.6 / 43.0 (16.3 at the ports)
     - 391.2 / 38.9 (20.9 at the ports)
   * - coverage, lines / branches
     - 99.3% / 98.3%
     - 99.4% / 98.6%
     - 100% / 100%
     - 99.6% / 99.0%
     - 99.6% / 99.1%
   * - mutants caught, all / control
     - 100% / 95%
     - 100% / 95%
     - 96.7% / 90%
     - 100% / 100%
     - 100% / 100%
   * - synthesized / placed standard cells
     - 9,085 / 12,021
     - 9,640 / 13,490
     - 24,567 / 31,052
     - 8,150 / 24,588
     - 8,150 / 23,206
   * - frozen pins, pin order, outline against the base
     - (the base)
     - 0 changes each
     - same database
     - (the base)
     - 0 changes each

The merge's figures are those of both trees' runs (``merge`` and ``merge_final``): one database.
The final revision's bench figures, from ``camera_final``: line latency 13 cycles with
windows and with binning (limit 16), 1,000 W beats per 1,000 cycles with both windows covering
the line and no link stall (limit 990), 831 with binning and no link stall.

Own checks of both revisions
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - base
     - final revision
   * - floorplan: utilization (target)
     - camera 49.5% (50%), merge 45.3% (46%)
     - camera 53.1% (54%), merge 45.3%
   * - floorplan: frozen outline and pins
     - 489, 1,528 and 753 pins, 0 differ
     - 489, 1,528 and 753 pins, 0 differ
   * - scan shift through every chain
     - 3,671, 9,474 and 38,907 bits
     - 3,731, 9,474 and 38,667 bits
   * - four-state reset, RTL and netlist
     - pass at every level
     - pass at every level
   * - SLVT share of the routed netlists (limit 28%)
     - 2.9%, 8.1%, 10.2%
     - 3.4%, 8.1%, 9.6%
   * - IR sources against the built grid
     - 250 VDD and 180 VSS points, 0 off
     - 250 VDD and 180 VSS points, 0 off
   * - flat timing: func SS setup, func FF hold, shift FF hold (ps)
     - +19.5, +6.4, +8.5
     - +19.5, +6.4, +9.2
   * - placed standard cells, design
     - 103,724
     - 108,218

The final camera has 6.1% more synthesized cells than the base's (9,640 against 9,085; about
8% of logic was expected) and 12.2% more placed cells, since its 15 ps hold margin adds hold
buffers. The flat func SS setup of +19.5 ps lies in the merge's pick in both revisions.

Checks seen failing on bad inputs
---------------------------------

Run on commit ``65952e2`` against the working build::

    make slvt-check-camera SLVT_NETLIST=tests/cases/checks/slvt/slvt_heavy.v
    tests/cases/checks/slvt/slvt_heavy.v: 5 cells, RVT 20.0%, LVT 20.0%, SLVT 60.0%
    SLVT share 60.0% is over the limit of 28%

    make ir-source-check CHECK_AT=routed IR_SOURCE_CONFIG=tests/cases/checks/ir_sources/hymettus_source_moved.toml
    FAIL VDD: 250 sources in tests/cases/checks/ir_sources/hymettus_source_moved.toml, 250 feed points
      in build/hymettus/eco.def, 1 missing, 1 extra; missing [('M9', 9.205, 9.72)], not on a strap
      under a pad [('M9', 10.205, 9.72)]
    IR SOURCES tests/cases/checks/ir_sources/hymettus_source_moved.toml: FAIL

Not run or open
---------------

- The final tree lies in the build folder, away from the locked limits, so its three runs
  report ``lock`` as not applicable; the base's runs compared the lock and passed. The final
  tree's limit files are the committed ones: no patch of ``eco/final`` touches ``signoff/``.
- The base top routes clean with the base camera. With a camera repaired at a 15 ps hold
  margin, a trial overflowed the base top's global route at the mouth between camera 3 and
  the merge (35 tracks against 23, run record *Base closure*). A later change of the base
  camera needs floorplan work at that mouth first.
- Four mutants survive while the bars pass (camera 93, merge 15, 92, 103), judged in the
  specification's verification section and listed in ``signoff/pending``.
- CI (``.ci/run`` on a fresh clone of ``b92b99b`` with an empty HOME) passed in 13 min 28 s,
  run while the release run's final top was being judged; the final revision's bench, coverage
  and mutants and the new SLVT and IR-source checks are in it. A later CI run of ``55a1142``
  (no build input changed) stopped in the merge's routing when the build machine's disk was
  full ("No space left on device"); with space freed, ``.ci/run`` on a fresh clone of
  ``55a1142`` with an empty HOME passed in 12 min 38 s.

Pictures: ``release_base_top.png`` (base top) and ``release_final_top.png`` (final top).
