Top sign-off, runs 1 and 2
==========================

Run 1 was judged on the top's layout 3 (``top_route.rst``). It ended before its DRC check,
when the session that started it stopped, and had by then failed two checks, both in the
configuration::

    FAIL  structure    5 of 6 items passed, 51 s
            fail unread_input: 14 unread inputs not listed under [[allow]] what = "unread_input": s_axil_araddr[0], ...
    FAIL  crossings    1 of 2 items passed, 312 s
            fail unlisted/func: 285 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
            u_reset_tree.u_core_sync.u_sync.stage1 (core_clk), encoder_a (asynchronous) to ...

The AXI4-Lite byte-address bits, strobes and protection bits are ignored by design, and the
crossings are the reset, encoder, host-time and time-load crossings of the specification, each
now listed with its reason. The merge's tied AXI4 attribute outputs reach the top as
unclocked pins of its view and are listed as static.

At the same time a clean CI run found a chain of the top ending on the encoder's index
synchronizer (``own_checks.rst``). The stitching was mended and the top rebuilt (layout 4).

Run 2 (``-j 8``, with ``--record``), on layout 4 and the bench of commit ``b3f75ca``, ended
in SIGNOFF FAIL with 28 checks passed and one failed::

    PASS  structure    7 of 7 items passed, 47 s
    PASS  bench        17 of 17 items passed, 272 s
    PASS  gatesim      24 of 24 items passed, 313 s
    PASS  mutants      2 of 2 items passed, 568 s
    PASS  crossings    8 of 8 items passed, 641 s
    PASS  ir           2 of 2 items passed, 1743 s      (2.23% on VSS, limit 2.3%)
    PASS  routing      6 of 6 items passed, 2021 s
    FAIL  drc          3 of 4 items passed, 2739 s
            fail rule/V6.S.1-2-3: 37939 of 'Min. spacing between V6 : 45nm' at (209.20, 186.03) ...
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL hymettus (not signed off): 28 passed; failed: drc

Its slack at SS is +73.7 ps for setup and +37.5 ps for hold, and +7.3 ps for hold at FF.

The V6 markers stand 66 nm apart in x (209.089, 209.155, 209.221), where the M6 to M7 cuts
need 45 nm of spacing. The macro grid's M6 to M7 connection already has a cut pitch of
0.078 um; the top grid's stacked connection from M2 to M7 had none, so its via arrays used
the default pitch. That connection now has the same cut pitch (layout 5). The IR drop was fed
at the top's 19 M9 pin shapes per rail, not at the planned bump points, and 2.23% against
2.3% leaves little room for that change; it is listed in ``signoff/pending``.
