Trial placement of the three levels
===================================

The first pass took every level from synthesis through placement, with the
outlines that the plan derived from its cell estimates. All three placed with
positive setup slack at the slow corner, and the trial global route of each
copy found no overflow.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Cells
     - Cell area (um2)
     - Utilization
     - Setup WNS (ps)
   * - camera
     - 78.62 x 157.68
     - 11,552
     - 1,912.5
     - 30.5%
     - +128.3
   * - merge
     - 108.43 x 157.68
     - 27,863
     - 5,239.9
     - 42.6%
     - +14.9
   * - hymettus
     - 482.98 x 241.92
     - 25,955
     - 2,519.4
     - 5.2%
     - +79.7

Diagnosis
---------

The camera's logic came out far smaller than the plan's estimate (1,900 um2
placed against 2,700), so its outline was bound by the 13 um floor of the two
pin channels and not by area. The 1:2 aspect then gave it 157.7 um of height,
and it placed at 30.5% against the specification's 50%. The merge was sized
from the netlist with a flat 10% allowance and landed at 42.6% against 46%.

A trial clock stage on these placements added 2,837 hold buffers in the
merge. Most sat on partition inputs, whose minimum input delay is 0 at the
mean register arrival, while the tree clocked the input registers behind
clock gates up to 40 ps after that mean, and the repair padded them to a
20 ps margin at the slow corner alone.

Fix
---

* The outlines are derived from the placed and repaired area, measured in a
  trial placement inside the floorplan session, plus an allowance for the
  tree (one buffer per ten sinks) and for hold buffers (five on each net into
  a memory, four on each data input). The channel floor is 9 um.
* Setup and hold are repaired at the slow and fast corners together with a
  5 ps margin, in place of a 20 ps margin at the slow corner alone.

``outlines_and_trees.rst`` records the runs that followed.

Pictures of the three trial placements: ``camera_trial_place.png``,
``merge_trial_place.png``, ``hymettus_trial_place.png``.
