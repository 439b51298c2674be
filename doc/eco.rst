Tomah-ME metal-only ECO guide
=============================

From release 1.4 the base layers of Tomah-ME carry spare cells and a revision field that metal sets, so that you can fix the block's function in the metal and via masks alone and tell one layout from the next. The ECO stage wires a list of edits into the routed base, routes only the nets that the edits touch, and writes the final netlist, SPEF, DEF and GDS into a build folder of its own. The base's build stays as it is.

Release 1.5 was the first metal revision, of release 1.4's base (record 23). Release 2.0 was a new base of all layers, built from the shipping RTL with release 1.5's function in the design's own logic, so every spare group was whole again (record 25). Release 2.1 was a new base again, because its two RTL mends, the stop at a row start inside a transfer and the steady read data crossing, need more logic than a metal fix (record 27). Release 2.2 is a new base as well. Its mend, the V5 enclosure at the ends of four narrow M5 straps of the power grid, lies in metal alone, but the ECO stage edits signal nets and not the grid, and a mend in the grid's script lets every later base keep it, so the whole layout was built again from that script (record 29).

``make`` builds release 2.2's base from ``rtl/``. A later metal revision of it must keep the RTL of the base, the constraints and the layout scripts as they are, because a change to any of them would rebuild the base differently.

Release 1.5's edit lists, ``eco/metal_01.eco`` with ``eco/metal_01.registers``, and release 1.4's drill name nets of release 1.4's base, which the new synthesis no longer has. They left ``make`` with release 2.0 and stay in release 1.5's release commit 22797df, from which release 1.5 is rebuilt (see the README). The drills of releases 2.0 and 2.1, which name gates of their own bases, stay in the tree as ``eco/release_2_0/drill.eco`` and ``eco/release_2_1/drill.eco``, outside the build; they run at those releases' release commits 3249c93 and c02406d.

Spare groups
------------

The base holds 42 spare groups of one mix. Each group stands in one row, with its cells side by side, and all its inputs are tied through its own tie-low cell. Its outputs are open, the flops' clock pins are tied low, and no spare is on a scan chain or a clock tree.

.. list-table:: Mix of each group
   :header-rows: 1

   * - cell
     - count
     - instances
   * - INVx1
     - 2
     - ``spare_NN_inv_0``, ``spare_NN_inv_1``
   * - BUFx2
     - 1
     - ``spare_NN_buf``
   * - NAND2x1
     - 1
     - ``spare_NN_nand2``
   * - NOR2x1
     - 1
     - ``spare_NN_nor2``
   * - AOI21x1
     - 1
     - ``spare_NN_aoi21``
   * - OAI21x1
     - 1
     - ``spare_NN_oai21``
   * - XOR2x2
     - 1
     - ``spare_NN_xor2``
   * - AO22x1
     - 1
     - ``spare_NN_ao22``
   * - AO32x1
     - 1
     - ``spare_NN_ao32``
   * - SDFHx1, the design's scan flop
     - 2
     - ``spare_NN_flop_0``, ``spare_NN_flop_1``
   * - ICGx1, the design's clock gate
     - 1
     - ``spare_NN_clock_gate``
   * - TIELOx1, drives ``spare_NN_low``
     - 1
     - ``spare_NN_tie_low``
   * - TIEHIx1, output open
     - 1
     - ``spare_NN_tie_high``

Every cell is RVT and at x1 or x2 drive. The mix follows the netlist's own cells. Inverters, AO32, NAND2 and NOR2 are among its commonest logic cells, AO22 serves as a 2:1 multiplexer, and two flops and a clock gate let a fix add a register behind a gate of its own. The 546 spare cells are 1.08% of release 2.2's 50,480 synthesized cells, and they take 86.3 um2 with their tie cells.

The groups stand in 14 columns at three heights. Four columns share the west logic and three the east logic, and one stands in each channel between the banks. Group NN is in column NN / 3 and at height NN mod 3, counted from the west and from the south.

.. list-table:: Group places, centre of each group in um from the south-west corner of an R0 copy
   :header-rows: 1

   * - columns (x)
     - heights (y)
   * - 12.7, 37.8, 62.8, 87.9 (west logic), 125.2, 159.9, 194.6, 227.4, 260.1, 296.8, 336.5 (channels), 360.3, 385.7, 411.1 (east logic)
     - 14.2, 42.3, 70.3

Every standard cell of the design lies within 40 um (Manhattan, centre to centre) of the farthest cell of some group, so a fix can take a whole group's cells without a long wire. The farthest cell of release 2.2's base is 37.26 um from the farthest cell of its nearest group (``make check_spare_reach CHECK_STAGE=final``).

Revision field
--------------

REVISION is INFO[15:8] (see the Tomah-ME interface, "Registers"): the base layer set in its upper four bits and the metal revision of that set in its lower four. Each bit i has a pair of tie cells side by side at the read logic, ``u_cfg_regs.u_revision.g_bit[i].u_bit.u_low`` (TIELOx1) and ``...u_high`` (TIEHIx1). In release 2.2's base, which reads 0x30, the nets of bits 4 and 5 hang on their tie-high cells' H pins and every other bit's on its tie-low cell's L pin, and the other cell of each pair is open. To set bit i, move its net to the tie-high cell, and to clear it, move it back to the tie-low cell:

.. code-block:: none

   move u_cfg_regs.u_revision.g_bit[0].u_bit.u_low/L u_cfg_regs.u_revision.g_bit[0].u_bit.u_high/H

Give every metal revision of release 2.2's base a new value from 0x31 on, and record it with the revision's edits. ``make check_spares`` reports which cell drives each bit and holds the layout's value to the RTL's value with the edits applied, so you can read REVISION off a layout.

Edit lists
----------

An edit list is a text file with one edit a line. A ``#`` starts a comment. Names are those of the final netlist, with brackets plain or escaped.

.. list-table::
   :header-rows: 1

   * - edit
     - effect
   * - ``net NAME``
     - makes a new net, for a spare's output
   * - ``connect INST/PIN NET``
     - puts the pin on the net, which must be open first
   * - ``disconnect INST/PIN``
     - takes the pin off its net
   * - ``move INST/PIN INST/PIN``
     - hands the first pin's net to the second pin, which must be open
   * - ``replace INST SPARE``
     - gives the spare each of the cell's nets, pin by pin, then ties the cell's inputs to the spare group's ``spare_NN_low`` and leaves its outputs open. Both cells must have the same function.

The stage applies the edits in their order. It stops before it routes anything if a line can't be read, if a name is unknown, if a new net's name is taken, if a spare is already in use, if an input is left open, a net without a driver or a new net without an input, or if a net gets two drivers. Registers and clock gates must be replaced by a spare of the same cell. It makes no cell and moves none, and it checks this before it writes.

Running the stage
-----------------

The stage starts from the routed base that ``make`` builds (``build/tomah_me/eco/final/6_final.odb``) and reads one edit list. It destroys the wires of the nets that the edits touch, routes them globally and in detail, and checks the route for router markers and antenna violations. It then compares every net's wiring with the base's DEF. If the router moved a net that no edit touched, the stage routes again from the base with every other net held, and fails if an untouched net still differs. Plain nets are held as special wiring, which the router may neither route nor move, and clock nets as fixed wiring. The first revision needed the fixed clock wiring: with the clock nets free, the router moved four of them around the new wires in the register block.

The router keeps a new wire only at the minimum spacing from a clock wire that it may not move, not at the clock tree's double spacing. The stage therefore routes the nets that the edits make with the clock tree's rule, which it takes off again afterwards. That is not always enough: release 1.5 left 7 wire pairs closer than the rule. ``scripts/ndr_spacing.py`` measures every re-routed wire against the clock wires on its layer (``ndr_spacing.txt`` in the revision's folder), and ``make check_clock_spacing`` measures every signal wire of the base. The fill of the base stays, because no cell moves. The stage writes ``rerouted_nets.txt`` with the nets that it routed again.

``make drill`` runs the stage with ``eco/drill.eco`` on release 2.2's base and writes its results under ``build/tomah_me/drill/``, with the final outputs that the base also has, the layers whose GDS shapes differ from the base's (``scripts/gds_layer_diff.py``), the re-routed wires' spacing to the clock wires, the touched paths before and after, and a picture with the re-routed nets marked. ``make drill_signoff`` judges it with sign-off's ``frozen`` alone, with its own configuration, ``signoff/tomah_me_drill.toml``, and its own output folder: the base layers, the pins, their order, the outline and the ports must stay those of the base's DEF. A released revision has its own RTL, synthesis and sign-off configuration, as release 1.5 had in its release commit. ``make metal_eco_fault`` and ``make gds_layer_diff_fault`` show the stage and the layer comparison failing on bad inputs on release 2.2's base.

The drill
---------

The drill on release 2.2's base sets REVISION to 0x31 and moves the NOR2x1 ``u_ctu_ctrl._104_`` of the frame control onto ``spare_22_nor2``, 4.5 um away, with this edit list (``eco/drill.eco``)::

   move u_cfg_regs.u_revision.g_bit[0].u_bit.u_low/L u_cfg_regs.u_revision.g_bit[0].u_bit.u_high/H
   replace u_ctu_ctrl._104_ spare_22_nor2

The stage took 10 seconds and routed the five touched nets again (``_0092_``, ``net2003``, ``spare_22_low``, ``u_cfg_regs._123_`` and ``u_ctu_ctrl._028_``), with no other net changed and every instance of the base in its place. Their new wires differ from the base on M1 to M7 and V1 to V6, so the fix needs 13 new masks, and every layer below M1 is the same. The re-routed wires keep the clock rule's spacing, the touched paths keep at least 196.7 ps of setup slack at SS and 42.6 ps of hold slack at FF, and ``make drill_signoff`` passed sign-off's ``frozen`` (base layers, pins, pin order, outline and ports). Record 29 gives the details.

Release 2.1's drill set REVISION to 0x21 and moved ``u_ctu_ctrl._116_`` onto ``spare_21_nor2`` (record 27). Release 2.0's drill set REVISION to 0x11 and moved ``u_ctu_ctrl._097_`` onto ``spare_12_nor2`` (record 25). Release 1.4's drill set REVISION to 0x01 and moved ``u_ctu_ctrl._122_`` onto group 12 as well (record 21), and release 1.5's metal revision 0x01 used 13 spare cells of groups 21, 24, 27 and 30 for CU_STALL (record 23). Both edit lists stay in release 1.5's release commit.

A fix that needs more than one group
------------------------------------

A fix can take cells from several groups. Each cell keeps its own group's tie net for the inputs that the fix leaves tied, and the wires between groups are as long as the groups are apart (25 to 40 um between neighbouring columns and 28 um between heights). Time the touched paths at SS and FF in the fix's own sign-off run, and mind the clock. A spare flop's clock must come from a clock net of the design, and the new branch is as long as the wire from the nearest leaf, so check its hold at FF. A fix that needs more cells of one kind than the groups within reach hold, or a cell that no group holds, can't be made in metal alone and needs a new base.
