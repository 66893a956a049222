Release 1.2
===========

Release 1.2 changes the customer's card's top by metal only: ENC_CTRL[3] (INDEX_FALLING) and
the ID 0x48594D03 are made of spare cells on release 1.1's routed top, with no cell added,
removed, resized or moved, and only the change's nets routed again. The camera and the merge
stay at release 1.1 and the standard card at release 1.0. This record covers the mapping
trials that chose the groups, the cones and the layers, and the sign-off runs.

The mapping
-----------

``scripts/metal_eco_plan.py`` reads release 1.1's routed netlist and writes the connections.
Each existing net that it names is checked before anything is written. Decodes are evaluated
from the cells' Liberty functions over their support (ENC_CTRL's select is true at byte 0x34
alone over ``address[11:2]``, the ID's two selects together at 0x00 alone), the write data is
``access_wdata[3]`` AND the cfg reset, and load and hold are those of ENC_CTRL[0]'s next
state. ``make metal-eco-selftest`` shows the plan failing on a decode of 0x0c, on a level net
that is not the index gate's and on a load net in place of the hold net.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Function
     - Spares (group 16 unless noted)
     - Joins
   * - ENC_CTRL[3] and its clock
     - ``flop_0`` (SDFHx1, scan enable and input on the tie), ``buf_0``, ``inv_0``
     - ``clknet_2_0__f_cfg_clk``, the net above four cfg leaves
   * - write enable and reset
     - ``oai22_0`` and ``nor2_0`` (next = load ? wdata[3] and reset : ctrl3)
     - ENC_CTRL[0]'s load and hold nets, ``access_wdata[3]`` AND reset
   * - edge select
     - ``xor2_0`` (previous level), ``aoi22_0`` with ``nand2_1`` as its inverter (level)
     - pins B and C of the AND3 that forms ``index_rise``'s D
   * - read-back
     - ``nand2_0``, ``inv_1``, ``ao22_0``
     - A2 and A3 of ``s_axil_rdata[3]``'s next-state AO332 (its high-address value)
   * - ID bit 0
     - group 15: ``nand2_0``, ``inv_0``, ``ao22_0``
     - A2 and A3 of ``s_axil_rdata[0]``'s next-state AO32

The change moves six gate inputs and connects 46 spare pins. Its nets are 28: 14 new, 8 that
only gain pins and keep their wiring (the clock branch among them), and 6 that lose a pin
(both groups' tie nets and the four old nets of the moved inputs), which are routed again whole. The
list of pins with their old and new nets is ``build/release_1_2/build/hymettus/eco12_pins.txt``
of any build, and the nets ``eco12_nets.txt``.

Routing trials
--------------

Each trial ran the plan, the connection edit and the scratch routing session on a copy of the
release 1.1 build: every other net held as special wiring, the change's nets routed by global
and detailed routing. Markers are the detailed router's after its last round.

.. list-table::
   :header-rows: 1
   :widths: 5 41 10 44

   * - Trial
     - Set-up
     - Markers
     - Cause found and next step
   * - 1
     - groups 16 and 07 (07 lies in the crowded box at x 203 to 249 um, y 173 to 196 um);
       read-back at an OR4 input of ``s_axil_rdata[3]``'s low-address terms; every change net
       routed again; M2 to M5
     - 212
     - Global routing overflowed two gcell edges beside group 07; 200 of the markers lie at
       group 07 and on ``net20441`` and ``eco11__07177_``, two decode nets of ten and three
       loads that were laid again whole. Two OR4 pins were walled in by held wires.
   * - 2
     - read-back moved to group 16; nets that only gain pins keep their wiring
     - 58
     - Markers left at group 07 (the ID's gates) and on the walled OR4 pin.
   * - 3
     - ID moved to group 15, north-west of the box; read-back at another OR4 input
     - 59
     - No marker on the ID. The OR4's other input and its driver are walled in too: every
       pin of that gate is closed to new access.
   * - 4
     - as 3, nets that lose a pin also kept
     - 56
     - Same walled pins; keeping wiring does not open them.
   * - 5
     - read-back on B2 of ``s_axil_rdata[3]``'s AO332, above the box; the OR4's output net kept
     - 2
     - Cut spacing on V4 beside the OR4. The kept net's old wiring ran on M6 and M7, which the
       router stripped at a top layer of M5.
   * - 6
     - as 5, router's top layer M7
     - 0
     - Clean, but new wires on M6 (8 nets) and M7 (2 nets).
   * - 7
     - as 6, global routing on M2 to M5 only
     - 0
     - The same wires on M6 and M7: the detailed router leaves the guides' layers.
   * - 8
     - as 5, with the kept net's M6 and M7 held as its own fixed shapes
     - 3
     - The router laid the net again on M5 and below beside the held shapes.
   * - 9
     - read-back moved to A2 and A3 of the same AO332 (the high-address value, all of whose
       nets lie on M5 and below), gated by the low terms' read gate; group 16 takes all its 11
       cells; nets that lose a pin kept
     - 0
     - Clean on M2 to M5.
   * - 10
     - as 9, nets that lose a pin routed again whole
     - 0
     - Clean on M2 to M5, and no wire is left on a freed pin. Kept.

Trial 10 is the committed flow, and the build makes it byte for byte (the build's
``eco12.def`` has the SHA-256 of the trial's, ``8eeb06ae``). On it, sign-off's ``slack``,
``electrical`` and ``clocks`` (one run of those three, 11 min) passed: setup +38.4 ps at SS, on
release 1.1's index-count path; hold +9.3 ps at FF, on the new path from ``spare_16_flop_0`` to
``index_rise`` (cfg to core); the clock slew at TT and every clock item within its limits.
``equiv``, ``rtl``, ``structure``, ``crossings`` and ``placement`` passed in a second run, and
``frozen`` in a third (14 of 14).

Against release 1.1's routed top the change's wiring adds 77 wires and 12 patches on M2, 63
wires on M3, 51 wires and 6 patches on M4, 26 wires on M5, and 67 V1, 67 V2, 48 V3 and 46 V4
vias, and takes off 67, 27, 14 and 6 wires on M2 to M5 and 52, 34, 11 and 8 vias on V1 to V4,
all on the 28 change nets. M1 changes only by the landings of the V1 vias. No shape on V5 or
above changes.

The release run
---------------

``make -j3 signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of ``3a31583`` beside the
locked limits, with an empty build folder, from 08:12:37 on 2026-12-27 to 11:00:32 (167 min 55 s,
15 cores), and ended with exit status 0. A first release run of ``8b30100``, started
at 07:09, was stopped: a CI run started beside it on the same machine ran the machine out of
memory, and the kernel killed the base top's sign-off process, which the run then counted as
a failed run. ``3a31583`` adds only a record and makes the copy of the merge's hand-off SDC
wait for its files, which the first run's order had left to chance. That prerequisite made
the top-level make write the merge's SDC too, beside ``base-handoff``'s own run of
``handoff-sdc``: the release run's log shows ``HANDOFF merge func SS write`` twice, both
sessions ending with the same 1,526 ports and ``HANDOFF SDC PASS``. A later commit makes
``release12-handoff`` wait for ``base-handoff`` itself, so that those files have one writer.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Run
     - Verdict
     - Main figures
   * - camera (standard)
     - SIGNOFF PASS, 29
     - setup +85.0 ps SS, hold +6.9 ps FF, coverage 99.3% / 98.3%, mutants 100% / 95%
   * - merge
     - SIGNOFF PASS, 29
     - setup +24.9 ps SS, hold +6.4 ps FF, coverage 100% / 100%, mutants 96.7% / 90%
   * - hymettus (standard)
     - SIGNOFF PASS, 30
     - setup +52.5 ps SS, hold +16.9 ps FF, IR 1.10% VDD and 1.13% VSS
   * - camera_1_1 (1.2 tree)
     - SIGNOFF PASS, 29
     - setup +63.9 ps SS, hold +4.6 ps FF, frozen 132 added (spares), 0 removed, resized or moved
   * - merge_1_1 (1.2 tree)
     - SIGNOFF PASS, 28
     - the base's database on 1.2's bench, the same figures as the merge
   * - hymettus_1_2
     - SIGNOFF PASS, 30
     - setup +38.4 ps SS, hold +9.3 ps FF (``spare_16_flop_0`` to ``index_rise``), frozen 0
       added, removed, resized or moved, 28 nets rerouted, V5 to Pad 0 changes, equiv and rtl
       proved, coverage 99.6% / 99.1%, mutants 100% / 100%, IR 1.11% VDD and 1.13% VSS

``signoff lock`` passed from the project's root first; runs in the 1.2 tree report ``lock``
as not applicable, as at 1.1. Every release run's ``record`` check compared its figures with
``runs/signoff.csv`` and passed, and ``scripts/signoff_verdicts.py`` printed ``SIGNOFF
VERDICTS: PASS`` for the six reports. Release 1.1's committed configurations passed their
comparison with the generator (``RELEASE CONFIGS PASS``). The 1.2 tree's ``eco12.def`` has the
SHA-256 of the trials' and of the working build's (``8eeb06ae``), and the region pictures are
byte for byte the committed ones.

The project's checks passed on both cards: floorplan targets and frozen pins, scan chains with
shift simulation (the 1.2 top's ``spare_16_flop_0 off the chains on cfg_clk: functional flop
of a metal-only change, unscanned``, 38,635 bits shifted), four-state reset at every level,
SLVT share (9.3% at the 1.2 top), IR sources, ``metal-eco-selftest`` (the plan and its three
wrong nets, the splice and its missing net) and the cell counts (103,724 placed on the standard
card; 108,582 on the customer's card besides 768 spares, 14 of the top's 240 used, 226 left).
Flat timing:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Mode and corner
     - Standard card
     - Customer's card at 1.2
   * - func SS
     - setup +19.5 ps, hold +21.3 ps
     - setup +19.5 ps, hold +21.3 ps
   * - func FF
     - setup +241.2 ps, hold +6.4 ps
     - setup +255.8 ps, hold +6.4 ps
   * - shift SS
     - setup +766.6 ps, hold +29.7 ps
     - setup +759.0 ps, hold +29.7 ps
   * - shift FF
     - setup +860.2 ps, hold +8.5 ps
     - setup +855.6 ps, hold +9.2 ps

``make handoff`` wrote ``handoff/base`` and ``handoff/final`` (release 1.2's camera, merge and
top), each with its ``MANIFEST``; the hand-off SDC of every level and mode was written by the
timer and read back with the same port slacks at SS and FF (``HANDOFF SDC PASS``: 12 cases for
the standard card, 8 for 1.2's camera and top, the merge's being the base's).

CI (``.ci/run``, ``make ci``) passed on a fresh clone of ``db08eac``, the release commit with
CI's bench runs four at a time again, with an empty HOME, in 13 min 45 s after the release run.
An earlier CI run of ``e354f01`` with five bench runs at once took 22 min 38 s beside two
sign-off runs.
