Hymettus-MFA release 1.0
========================

Release 1.0 is commit ``b92b99b``.

One ``make -j3 signoff`` on a clean clone of that commit, with an empty build folder, built
both revisions from their sources and ended with exit status 0 (run record *Release 1.0*):

* the base, for the standard card: SIGNOFF PASS at the camera, the merge and the top;
* the final revision, for the customer's card (second window and 2:1 binning in the camera):
  SIGNOFF PASS at the camera, the merge (the base's database, judged again with the final
  bench) and the top, with the camera's and the top's pins, pin order and outline unchanged
  against the base (sign-off ``frozen``);
* every project check of both revisions: floorplan targets with the frozen outlines and pin
  files, scan chains with a shift simulation, four-state reset, SLVT share, the top's IR
  sources, flat timing in both modes at SS and FF, and the cell counts;
* the hand-off folders of both revisions (*Hymettus-MFA integration notes*, section
  Revisions and hand-off).

What stays on the pending list
------------------------------

``signoff/pending`` holds one row, ``surviving_mutants``: camera mutant 93 and merge mutants 15,
92 and 103 survive the bench while the mutant bars pass. The specification's verification
section judges each (93 needs 2^28 short lines; 15, 92 and 103 are equivalent at the ports).

Known limits
------------

* Hold at FF is thin inside the partitions: +6.9 ps (base camera), +4.6 ps (final camera),
  +6.4 ps (merge). Flat timing's setup at SS is +19.5 ps, in the merge's pick.
* The memories have a typical timing view only, so every memory path is an estimate.
* The base top routes clean with the base camera; a camera with more hold buffers overflowed
  its global route at the mouth between camera 3 and the merge in a trial. A change of the
  base camera needs floorplan work there first.
* The placed cell count (103,724 in the base, 108,218 in the final revision) is below the
  first estimate of about 115,000, which is corrected, not met.
