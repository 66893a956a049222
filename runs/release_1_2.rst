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
