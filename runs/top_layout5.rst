Top layout 5: supply via cut pitch
==================================

Layout 5 differs from layout 4 only in the top grid's M2 to M7 connection, which now has a
cut pitch of 0.078 um (``top_signoff.rst``). The router's own figures after routing moved:

.. list-table::
   :header-rows: 1

   * - Figure (router's extraction, SS)
     - Layout 4
     - Layout 5
   * - setup WNS
     - +64.0 ps
     - -2.2 ps
   * - cells
     - 37,084
     - 37,117
   * - utilization
     - 6.9%
     - 6.9%

The router's figures for layout 4 were 9.7 ps below sign-off's (+73.7 ps). Layout 5 was
rechecked with sign-off's ``--only drc`` and ``--only slack`` runs, each in its own output
folder: the slack check passed, with setup
+19.3 ps and hold +1.3 ps as its worst figures over both modes and corners, and the DRC check
had not finished when the session's work was committed. A whole run on layout 5 is the next
step.

