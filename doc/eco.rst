Tomah-ME metal-only ECO guide
=============================

From release 1.4 the base layers of Tomah-ME carry spare cells and a revision field that metal sets, so that you can fix the block's function in the metal and via masks alone and tell one metal revision from the next. The ECO stage wires a list of edits into the routed base, routes only the nets that the edits touch, and writes the final netlist, SPEF, DEF and GDS into a build folder of its own. The base's build stays as it is. A drill ran once through the whole stage on the base of release 1.4 before the base was frozen (record 21), and release 1.5 is the first metal revision that was released (record 23).

``make`` builds the base from release 1.4's RTL, constraints and stage scripts, so that its routed DEF and GDS keep release 1.4's bytes. The files of the RTL that a revision changed keep their release 1.4 text in ``base/rtl/``, and the base's synthesis reads them in place of those in ``rtl/``, which holds the shipping function. A change to the constraints or to a script of the layout stages would rebuild the base differently, so leave them alone while a revision stands on it.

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

Every cell is RVT and at x1 or x2 drive. The mix follows the netlist's own cells. Inverters, AO32, NAND2 and NOR2 are among its commonest logic cells, AO22 serves as a 2:1 multiplexer, and two flops and a clock gate let a fix add a register behind a gate of its own. The 546 spare cells are 1.08% of the 50,438 synthesized cells, and they take 86.3 um2 with their tie cells.

The groups stand in 14 columns at three heights. Four columns share the west logic and three the east logic, and one stands in each channel between the banks. Group NN is in column NN / 3 and at height NN mod 3, counted from the west and from the south.

.. list-table:: Group places, centre of each group in um from the south-west corner of an R0 copy
   :header-rows: 1

   * - columns (x)
     - heights (y)
   * - 12.7, 37.8, 62.8, 87.9 (west logic), 125.2, 159.9, 194.6, 227.4, 260.1, 296.8, 336.5 (channels), 360.3, 385.7, 411.1 (east logic)
     - 14.2, 42.3, 70.3

Every standard cell of the design lies within 40 um (Manhattan, centre to centre) of the farthest cell of some group, so a fix can take a whole group's cells without a long wire. The farthest cell of the base is 35.8 um from the farthest cell of its nearest group (``make check_spare_reach CHECK_STAGE=final``).

Revision field
--------------

REVISION is INFO[15:8] (see the Tomah-ME interface, "Registers"). Each bit i has a pair of tie cells side by side at the read logic, ``u_cfg_regs.u_revision.g_bit[i].u_bit.u_low`` (TIELOx1) and ``...u_high`` (TIEHIx1). In the base the bit's net hangs on the tie-low cell's L pin, and the tie-high cell's H pin is open, so REVISION reads 0x00. To set bit i, move its net to the tie-high cell:

.. code-block:: none

   move u_cfg_regs.u_revision.g_bit[0].u_bit.u_low/L u_cfg_regs.u_revision.g_bit[0].u_bit.u_high/H

Give every metal revision a new value, and record it with the revision's edits. ``make check_spares`` reports which cell drives each bit, so you can read REVISION off a layout.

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

The router keeps a new wire only at the minimum spacing from a clock wire that it may not move, not at the clock tree's double spacing. The stage therefore routes the nets that the edits make with the clock tree's rule, which it takes off again afterwards. That is not enough either, and ``make check_eco_spacing`` (``scripts/ndr_spacing.py``) measures every re-routed wire against the clock wires on its layer. In release 1.5, 7 wire pairs stand closer than the rule (6 of them on ``net8788``, an old net routed again in full), so the check misses and the item stands open in ``signoff/pending`` as ``eco_clock_spacing``. The coupling of those pairs is in the extracted parasitics that sign-off times. The fill of the base stays, because no cell moves. The stage writes ``rerouted_nets.txt`` with the nets that it routed again.

``make metal`` runs the stage with release 1.5's edit list, ``eco/metal_01.eco``, into ``build/tomah_me/metal_01/``, and everything after it (the hand-off, the checks and the sign-off) reads that folder. For the drill, ``make drill`` runs the stage with ``eco/drill.eco`` and writes its results under ``build/tomah_me/drill/``, with the final outputs that the base also has, the layers whose GDS shapes differ from the base's (``scripts/gds_layer_diff.py``) and a picture with the re-routed nets marked. ``make drill_signoff`` judges it with its own sign-off configuration, ``signoff/tomah_me_drill.toml``, which includes the locked limits of the block and adds ``[frozen]``: the base layers, the pins, their order, the outline and the ports must stay those of the base's DEF. The synthesized netlist and the RTL of a metal revision are its own. A released revision's RTL is ``rtl/`` itself, which the stage synthesizes into the revision's folder, and sign-off's ``equiv`` and ``rtl`` compare the revision's final netlist with that netlist and that RTL. The drill still builds against the base. It synthesizes release 1.4's RTL with ``eco/drill/revision.sv`` in place of its revision field, and its own configuration leaves the bench out, because the bench expects the shipping REVISION.

The drill
---------

The drill set REVISION to 0x01 and moved the NOR2x1 ``u_ctu_ctrl._122_`` of the sequencer onto ``spare_12_nor2``, 10 um away, with this edit list (``eco/drill.eco``)::

   move u_cfg_regs.u_revision.g_bit[0].u_bit.u_low/L u_cfg_regs.u_revision.g_bit[0].u_bit.u_high/H
   replace u_ctu_ctrl._122_ spare_12_nor2

The stage took 9 seconds and routed the five touched nets again, with no other net changed. Their new wires differ from the base on M1 to M7 and V1 to V6, so the fix needs 13 new masks, and every layer below M1 is the same. Its sign-off configuration passed ``frozen``, ``rtl`` (against the RTL with REVISION 0x01), ``equiv``, ``structure``, ``routing``, ``drc``, ``lvs``, ``parasitics``, ``slack``, ``electrical`` and ``clocks``, and the touched paths kept at least 213.7 ps of setup slack at SS and 36.3 ps of hold slack at FF. Record 21 gives the details.


Release 1.5, metal revision 0x01
--------------------------------

Release 1.5 adds STATUS[3] CU_STALL (see the Tomah-ME interface, "Registers") and sets REVISION to 0x01. The flag is a spare flop in group 30, 12 um from the CU stream's pins, and it is clocked from ``clknet_leaf_89_clk_trunk_4_out``, the ungated leaf of ``cu_tvalid``'s register, which is never gated off and which the tree holds near the clock's mean. The clearing write is decoded in group 21 beside FRAME_ERROR's, and both the clear term and the flag travel the 112 um between the groups along the row at 14 um, through spare buffers and inverters of groups 24 and 27. ``cu_tready`` reaches the flag through the base's hold and input buffers and then through group 30's buffer, which hold at FF needed. The edit list, ``eco/metal_01.eco``, gives each edit its reason.

.. list-table:: Spares used
   :header-rows: 1

   * - group
     - cell
     - function in release 1.5
   * - 21
     - ``spare_21_nor2``
     - a register write to STATUS
   * - 21
     - ``spare_21_nand2``
     - the keep term, low for a write of 1 to bit 3 of STATUS
   * - 21
     - ``spare_21_oai21``
     - bit 3 of the read value, the old bit or STATUS's flag
   * - 21
     - ``spare_21_inv_0``
     - bit 3 inverted, into the INVx4 that drives it west
   * - 24
     - ``spare_24_buf``
     - the keep term, first repeater
   * - 24
     - ``spare_24_inv_0``
     - the flag on its way west, second inversion
   * - 27
     - ``spare_27_buf``
     - the keep term, second repeater
   * - 27
     - ``spare_27_inv_0``
     - the flag on its way west, first inversion
   * - 30
     - ``spare_30_buf``
     - ``cu_tready`` delayed for hold
   * - 30
     - ``spare_30_nor2``
     - a stall, ``cu_tvalid`` and not ``cu_tready``
   * - 30
     - ``spare_30_ao32``
     - the flag's next state, rst_n and (stall or flag and keep)
   * - 30
     - ``spare_30_flop_0``
     - the CU_STALL flag
   * - 30
     - ``spare_30_inv_0``
     - the flag, true polarity

A revision that puts a register into a spare flop names the RTL register that the flop holds in a file beside its edit list (``eco/metal_01.registers``), and the equivalence proofs give the flop that name in their copy of the netlist, so that they pair it with the RTL. The revision takes 13 of the 546 spare cells and REVISION bit 0's tie-high cell. Group 21 keeps 9 of its 13 cells, groups 24 and 27 keep 11 each and group 30 keeps 8, with every cell left tied to its group's tie-low net. The other 38 groups are complete. The next revision can take inverters, NAND2, AOI21, XOR2, AO22 and a flop from group 30 beside the CU stream, and an AO32, two flops and a clock gate from group 21 beside the register block.

A fix that needs more than one group
------------------------------------

A fix can take cells from several groups. Each cell keeps its own group's tie net for the inputs that the fix leaves tied, and the wires between groups are as long as the groups are apart (25 to 40 um between neighbouring columns and 28 um between heights). Time the touched paths at SS and FF in the fix's own sign-off run, and mind the clock. A spare flop's clock must come from a clock net of the design, and the new branch is as long as the wire from the nearest leaf, so check its hold at FF. A fix that needs more cells of one kind than the groups within reach hold, or a cell that no group holds, can't be made in metal alone and needs a new base.
