Release 2.0: a new base of all layers
=====================================

Release 1.5 carried STATUS[3] CU_STALL in 13 spare cells of release 1.4's base and left three things that a metal fix can't mend: a VDD drop of 1.96% against the 2% limit, set by the row ends beside the bank ``u_win2``; seven re-routed wire pairs inside the clock tree's spacing; and the flag off the scan chains with four spare groups spent. Release 2.0 takes release 1.5's shipping RTL through the whole flow, with REVISION at 0x10, a power grid that feeds every rail end, and every signal pin at release 1.5's place from a committed list.

Unless a row names another run, the flow's figures come from ``make eco`` on commit 9640a9b (layout H below), and the sign-off figures from the closing run under "Closing sign-off".

Specification, model and RTL
----------------------------

The Tomah-ME interface now numbers REVISION as a base layer set in INFO[15:12] and a metal revision of it in INFO[11:8], with a table of the values by release: 0x00 for release 1.4, 0x01 for release 1.5 and 0x10 for release 2.0 (commit 3546440). The model and the RTL followed (commit 31b7c55). Against release 1.5's shipping RTL at 22797df, the diff is this, and the bench is the locked one, unchanged::

  model/tomah_model_pkg.sv | 4 ++--
  rtl/revision.sv          | 4 ++--

  -  localparam logic [7:0] REVISION = 8'h01;
  +  localparam logic [7:0] REVISION = 8'h10;

The base's synthesis now reads ``rtl/`` alone, and ``base/`` left the checkout. Synthesis gave 52,011 cells (50,551 for the same RTL at 0x01 in release 1.5), 9,161.9 um2 of cells with the flops as their scan twins. CU_STALL is the RTL's register ``u_cfg_regs.cu_stall_flag``. It is scan-swapped and stitched like every other flop (its scan input comes from ``u_cu_merge``), and it is clocked from ``clknet_leaf_206_clk_trunk_4_out``, a leaf of the ungated trunk, as a register that ``cu_tready`` reaches. Placement stands each revision pair at the tie cell that drives its bit, the tie-high cell for bit 4 and the tie-low cell for the others, 0.06 to 0.17 um from the read logic.

``make equivalence`` proves the final netlist against the RTL register by register (14,799 flops, EQUIVALENT), and ``make equivalence_lanes`` the 9,023 lane and cost select flops. ``make equivalence_fault`` fails on ``u_cfg_regs._361_`` swapped from AND2 to OR2, and ``equivalence_lanes_fault`` on an XOR2 of lane 3 swapped for an XNOR2. Sign-off's ``rtl`` and ``equiv`` passed in the closing run.

The power grid
--------------

Release 1.5's drop map (sign-off's ``ir`` on the rebuilt release 1.5, read with ``scripts/ir_report.py``) put VDD's worst node at 1.961% on the south rail 1.3 um east of ``u_win2``, and the row ends beside every bank above the rows between them (1.961% against 1.723% on VDD, 1.088% against 0.931% on VSS). The grid's own shapes gave the cause. The rails stop at each bank's halo, and the regular M5 straps of each net repeat every 5.4 um wherever their pitch puts them. East of ``u_win2`` the first VSS strap stood 1.8 um from the rail end but the first VDD strap 4.5 um, so each VDD rail end hung on up to 4.5 um of 18 nm rail fed from one side. The south rows are VDD's worst, because its lowest M6 strap lies at y = 3.47 um, and the rows beside ``u_vec``'s north end are VSS's, whose top M8 strap lies 17 um under the top.

The grid now lays the regular straps, finds each rail end (the core's west and east edges and both sides of every bank), and adds an M5 strap of each net that has none within 1 um. The strap takes the first M5 track inward that keeps a track pitch clear of the stream pins and 0.24 um from the other straps, 0.12 um wide where it fits and 0.024 um, the layer's least width, under the source channel's pins, which stand 0.192 um apart. The M2 to M5 via stacks at every crossing then feed the rail end from above. 28 straps stand at the 17 rail ends. The pins stay where they are, because the floorplan places them from the list before the grid and fails on a supply shape on M5 within a track pitch of a pin's track. The grid is laid twice, and the first version left the second pass without M9 straps, because the first pass's supply pins still stood (layout B, found by the drill's router, which reported each supply pin shape as not drawn). The grid now takes those pins up before the second pass and stops on a supply pin shape that no strap covers, which a copy of the script without the fix did at (413.812, 84.74).

The grid's change on one placement
----------------------------------

``make grid_compare`` times the final layout at sign-off's per-instance power table (TT, full load, 67.8 mW with the macros' 17.0 mW) once with release 1.5's grid laid afresh and once with its own. Row ends are rail nodes within 3 um of a rail end::

  VDD                            release 1.5's grid      release 2.0's grid      change
  worst node                     1.818%  (220.97, 1.08)  1.290%  (317.13, 11.09) -0.528
  u_win0 west / east edge        0.997 / 1.164           0.768 / 0.830           -0.230 / -0.334
  u_win1 west / east edge        1.247 / 1.376           0.893 / 0.980           -0.354 / -0.396
  u_win2 west / east edge        1.296 / 1.464           0.973 / 0.974           -0.323 / -0.490
  u_win3 west / east edge        1.443 / 1.818           0.943 / 1.248           -0.500 / -0.570
  u_src0 west / east edge        1.428 / 1.298           1.075 / 1.000           -0.354 / -0.298
  u_src1 west / east edge        1.175 / 1.068           0.940 / 0.794           -0.235 / -0.274
  u_vec west / east edge         0.714 / 0.523           0.646 / 0.521           -0.068 / -0.002
  u_best west / east edge        1.314 / 0.940           1.130 / 0.937           -0.184 / -0.004
  row ends / rows between        1.818 / 1.430           1.248 / 1.143           -0.570 / -0.287

  VSS                            release 1.5's grid      release 2.0's grid      change
  worst node                     1.180%  (317.13, 10.70) 1.171%  (317.13, 10.70) -0.010
  u_win0 west / east edge        0.675 / 0.697           0.589 / 0.661           -0.086 / -0.037
  u_win1 west / east edge        0.753 / 0.833           0.650 / 0.830           -0.103 / -0.003
  u_win2 west / east edge        0.740 / 0.887           0.724 / 0.782           -0.016 / -0.105
  u_win3 west / east edge        0.865 / 0.721           0.805 / 0.663           -0.059 / -0.058
  u_src0 west / east edge        0.751 / 0.759           0.703 / 0.715           -0.048 / -0.043
  u_src1 west / east edge        0.796 / 0.683           0.719 / 0.678           -0.077 / -0.005
  u_vec west / east edge         1.032 / 0.552           0.781 / 0.547           -0.251 / -0.005
  u_best west / east edge        0.765 / 1.012           0.638 / 0.740           -0.127 / -0.271
  row ends / rows between        1.032 / 0.866           0.830 / 0.830           -0.203 / -0.036

The new grid lowers the worst row end beside every bank edge on both rails. With the old grid the same placement gave 1.818% on VDD, not release 1.5's 1.96%, so a new placement alone moved the figure by 0.14 points, and the grid by 0.53 more. Each rail's worst node is now the macro ``u_best.u_macro``'s own pin, where its current enters the grid. VSS's worst row end lies 0.001 points under its worst node between the row ends. VDD's lies 0.105 points above it, at ``clkbuf_0_clk_trunk_4_out``, a clock trunk buffer at the rail end beside ``u_win3``'s east edge, where only a 0.024 um strap fits between the pins. That misses the target of 0.1 points, and it stays open as ``grid_row_end`` after this one attempt. The drop maps of sign-off's own voltages are ``runs/ir_vdd.png`` and ``runs/ir_vss.png``, and ``runs/ir_vdd_release_1_5_grid.png`` is VDD on the same placement with release 1.5's grid.

The analysis (``flow/ir_drop.tcl``) reproduced sign-off's release 1.5 figures within 2 uV at every node, and release 1.5's grid laid afresh gave the same voltages as its own. It reads no Liberty, because the solver adds the timer's power of every cell with a Liberty view to the table's, and M8 and M9 take M7's sheet resistance, the last layer of the kit's table. With the settings' lower M8 and M9 figures the drop came out 0.05 points lower.

Routing and the clock spacing
-----------------------------

Global routing ended without overflow in every layout, and the detailed route without router markers. The grid's 28 new straps are 2.3 um of M5 in all (17 of 0.12 um and 11 of 0.024 um) across the core's 423.7 um, under 1% of its M5 tracks with their spacing, and the congestion of global routing stayed without overflow. Routed signal wire: 577,070 um at sign-off against release 1.5's 580,250 um, 0.5% less, with the grid's straps taking under 1% of M5 more.

``make check_clock_spacing`` measures every signal wire against the clock nets' wires, now also the clock wires that the router tapered to the default rule for 1 um or more. Only the short tapers where a clock wire meets a pin are left out, and the pairs beside them are reported. Release 1.4's base, routed in full, fails it with 114 pairs beside long tapers of two register block clock nets. Release 2.0's route leaves 4 pairs at 0.032 um on M6, against the rule's 0.064 um, all beside the wire of ``clknet_2_0__f_u_bcast_east__002_`` that the router tapered over ``u_win2`` at y = 4.72 um::

  M6 _2515_ clknet_2_0__f_u_bcast_east__002_ 0.032 um, rule 0.064 um, wire to wire at (185.456, 4.720)
  M6 net1575 clknet_2_0__f_u_bcast_east__002_ 0.032 um, rule 0.064 um, wire to wire at (185.820, 4.720)
  M6 net3147 clknet_2_0__f_u_bcast_east__002_ 0.032 um, rule 0.064 um, wire to wire at (184.678, 4.720)
  M6 net944 clknet_2_0__f_u_bcast_east__002_ 0.032 um, rule 0.064 um, wire to wire at (184.980, 4.784)

Three more routes were tried in the routed repair (layouts D to G). Routing the pairs' signal nets again with the clock rule in the same rounds as the timing repair grew the pairs' nets from 2 to 8 and 32 in three rounds, because every incremental route lays new tapers. Doing it only in rounds with nothing else to repair took 4 pairs to 2 in three rounds, and to 15 and 24 nets in six. Routing the clock net again as well moved its registers' arrival, and hold repair came back with 26 misses. None converged, so the repair was taken out again and the layout is the plain route. The item stays open as ``clock_spacing`` in ``signoff/pending``. The coupling of the 4 pairs is in the extracted parasitics that sign-off times.

Spares and scan
---------------

``make check_spares CHECK_STAGE=final``: 42 complete groups of 13 cells, 546 spare cells, 1.05% of 52,011 synthesized cells, none used, REVISION 0x10 with bit 4 on its tie-high cell and each pair side by side at its read logic. ``make check_spare_reach``: every standard cell within 35.83 um of the farthest cell of a group (``u_cost_select._3922_`` from group 32), against 40 um. The 546 spares and 84 tie cells take 86.3 um2 and leak 917.9 nW at SS (``make spare_leakage``).

The layout check counts 14,799 scan flops on 16 chains of 924 to 925 flops (0.1%), with no plain flop left, so every functional flop, the CU_STALL flag among them, is on a chain, and only the 84 spare flops are off them. The closing run's scan check shifted through all 16 chains with a spread of 0.11%, and the gating check counts 98.88% of the flops behind gates.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - flow setup SS / hold FF
     - outcome
   * - A
     - new synthesis, release 1.5's grid, pins spread by the old floorplan (the same places as the list)
     - +58.0 / +10.1 ps
     - sign-off slack passed (+0.058 / +0.0101 ns); ``electrical`` failed on 13 pins over the slew limit, bank read registers driving the aligner (0.414 ns at ``u_aligner._4028_``), which the routed repair left
   * - B
     - pins from the list, the row-end straps, a fifth of the slew limit kept in hand at the global-route repair
     - +32.7 / +10.1 ps
     - no slew miss, but no M9 straps: the grid's second pass laid none under the supply pins of the first
   * - C
     - the grid's first supply pins taken up before the second pass
     - +32.7 / +10.1 ps
     - sign-off ``frozen``, ``grid``, ``power``, ``ir``, ``slack``, ``electrical`` and ``clocks`` passed: setup +0.0389 ns, hold +0.0101 ns, IR 1.29% VDD and 1.17% VSS; 4 pairs inside the clock spacing
   * - D
     - the pairs' signal nets routed again with the clock rule beside the timing repair
     - not timed
     - 2, 8 and 32 nets in three rounds, stopped
   * - E
     - the same, only in rounds with no timing repair
     - +32.7 / +10.1 ps
     - 4 pairs to 2
   * - F
     - the clock net of the pairs routed again as well
     - not timed
     - hold repair returned, 26 misses, stopped
   * - G
     - E with six rounds
     - not timed
     - 2 pairs grew to 15 and 24 nets, stopped
   * - H
     - C again, the spacing repair taken out
     - +32.7 / +10.1 ps
     - the layout of release 2.0, the same routed DEF as C

Global route's timing estimate stood at -274.6 ps at SS in every layout, against +32.7 ps in the flow's extracted timing and +38.9 ps at sign-off, so it judged nothing but overflow.

Release 1.5 rebuilt
-------------------

Release 1.5 was rebuilt from its release commit 22797df in a worktree of its own (``git worktree add ../tomah_me-1.5 22797df``, then ``make handoff`` on 8 threads, 20 min 9 s from an empty build folder). All 13 hand-off files came out with the SHA-256 of record 24, the GDS with c2b52f9c751757839fdbc743c2b005e7efadc6574cbe9874abdaedbd6bb6be00.

The drill on the new base
-------------------------

``eco/drill.eco`` sets REVISION to 0x11 and moves ``u_ctu_ctrl._097_`` (NOR2x1, LVT) onto ``spare_12_nor2``, 5.9 um away. ``make drill`` ran the stage in 13 s: 5 nets routed again (``net5446``, ``spare_12_low``, ``u_cfg_regs._128_``, ``u_ctu_ctrl._015_``, ``u_ctu_ctrl._017_``), no untouched net moved, no router marker, and every instance kept its master, place and orientation. The layers that differ from the base, by shapes (``layers.txt``)::

  M1 28, V1 28, M2 158, V2 58, M3 151, V3 30, M4 75, V4 15, M5 51, V5 10, M6 28, V6 8, M7 12
  gds_layers: PASS, 13 of 42 layers differ, all allowed: M1, M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7

The re-routed wires keep the clock rule's spacing (``ndr_spacing: PASS``), and the touched paths keep at least 214.0 ps of setup at SS and 76.6 ps of hold at FF. ``make drill_signoff`` ran sign-off's ``frozen`` alone, with its own output folder::

  PASS  frozen       5 of 5 items passed, 208 s

``make metal_eco_fault`` failed the stage on each of its seven bad inputs on the new base (an unreadable line, a missing pin, a floating input, a spare of another function, a taken net name, the drill's list with its spare's input left open, and an untouched net that moved), and ``make gds_layer_diff_fault`` failed the layer comparison on a box added on GATE.

Closing sign-off
----------------

``make signoff SIGNOFF_OPTIONS=--record`` ran as one command on a clean clone of 9640a9b, in a folder beside the repository, with an empty home folder and 8 threads (CI ran beside it on 6). It built every stage from an empty build folder, to the same routed DEF and GDS as the repository's own build, and took 71 min 44 s, exit 0::

  PASS  frozen       4 of 4 items passed, 260 s
  PASS  slack        36 of 36 items passed, 380 s
  PASS  equiv        6 of 6 items passed, 470 s
  PASS  gatesim      24 of 24 items passed, 1581 s
  PASS  mutants      2 of 2 items passed, 2129 s
  PASS  ir           2 of 2 items passed, 2373 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  figures: bench_ctu_cycles=7170 synth_cells=52011 cell_area_um2=10151 wire_length_um=5.7707e+05 power_mw=67.794
           setup_slack_ns=0.038947 hold_slack_ns=0.010125
  SIGNOFF PASS tomah_me: 30 passed; not applicable: antenna, levels, faults, record

The ``ir`` items read ``1.2901 % (at most 2), 9.03 mV at u_best.u_macro (317.132, 11.088)`` and ``1.1707 % (at most 2), 8.19 mV at u_best.u_macro (317.132, 10.704)``. ``clocks`` put the port registers of ``clk`` within 12.8, 16.8 and 19.4 ps of the mean at SS, TT and FF. The own checks that followed passed: clock gating 98.88%, SLVT 4.78%, scan shift through 16 chains, the four-state runs, the clock gate watch, 42 whole spare groups and a reach of 35.83 um. ``make check_power`` gave 23.205 mW at full load, 4.204 mW (18.1%) at quarter load and 2.546 mW (11.0%) idle, and ``make analysis`` on the run's power table gave the clock buffers 6.806 mW at TT and counted 2,709 hold buffers. The first two miss targets of release 1.5 (see the table). The tree above the clock gates holds 316 buffers and takes 1.965 mW at TT, against 1.145 mW in release 1.4's layout I (record 21), and its nets run to a seventh level of the builder's tree with 128 branches there, where release 1.5's tree had a few. That was found here, and no layout was tried against it in this release: the rows ``clock_buffer_power`` and ``standard_cell_power`` of ``signoff/pending`` keep it open.

Also run on the repository's build of the same layout: ``make handoff_check`` (12 checks, 18 min 29 s, every timing view within its bounds at 22,270 figures, ``mirror_check`` passing), ``make equivalence``, ``equivalence_lanes`` and both fault runs, ``make check_pins`` and ``check_pins_fault``, ``make floorplan_pin_fault``, ``make check_clock_spacing_fault``, ``make drill``, ``drill_signoff``, ``metal_eco_fault`` and ``gds_layer_diff_fault``, all passing, and ``make check_clock_spacing``, which fails on the 4 pairs of the open row.

Before and after
----------------

A figure in the release 1.5 column comes from records 23 and 24.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.5
     - release 2.0
   * - whole sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - static IR drop, VDD / VSS
     - at most 1.5% each
     - 1.96% / 1.18%
     - 1.29% / 1.17%
   * - worst row end over rows between, VDD / VSS
     - at most +0.1 points
     - +0.238 / +0.157
     - +0.105 / -0.001, open on VDD
   * - clock spacing pairs
     - none
     - 7 (re-routed wires)
     - 4 (beside one tapered clock wire), open
   * - CU_STALL
     - in the design, on a chain, ungated, within 30 ps
     - spare flop, off the chains, leaf 89
     - the RTL's register, on a chain, trunk leaf 206, the CU registers within 17 ps in the flow
   * - scan
     - 16 chains within 5%
     - 924 to 925, the flag off them
     - 924 to 925 (0.11%), 14,799 flops
   * - spares
     - 42 whole groups, 1%, reach 40 um
     - 38 whole, reach 56.11 um to whole groups
     - 42 whole, 1.05%, 35.83 um
   * - REVISION
     - 0x10
     - 0x01
     - 0x10
   * - setup at SS, ``func``
     - at least +25 ps
     - +32.1 ps
     - +38.9 ps
   * - hold at FF, both modes
     - at least +9.0 ps
     - +9.6 ps
     - +10.1 ps
   * - routing
     - no overflow
     - no overflow, 580,250 um
     - no overflow, 577,070 um
   * - outline, pins, supply pins
     - release 1.5's
     - 423.90 x 84.78 um, abstract 9a968fe1...
     - equal, abstract byte for byte 9a968fe1...
   * - port registers, SS / TT / FF
     - within 30 ps
     - 16.4 / 12.6 / 18.5 ps
     - 12.8 / 16.8 / 19.4 ps
   * - clock gating
     - at least 90%
     - 98.88%
     - 98.88%
   * - SLVT
     - at most 25%
     - 5.41%
     - 4.78%
   * - clock buffer power at TT
     - at most 6.10 mW
     - 5.99 mW
     - 6.81 mW, open
   * - standard cells at SS, full load
     - at most 22.88 mW
     - 22.60 mW
     - 23.21 mW, open
   * - idle / quarter load
     - 15% / 40%
     - 8.2% / 15.5%
     - 11.0% / 18.1%
   * - hold buffers
     - at most 3,000
     - 2,109
     - 2,709
   * - cycles per CTU
     - at most 8,000
     - 7,170
     - 7,170
   * - cells
     - ceiling 100,000
     - 50,551 synthesized (shipping RTL)
     - 52,011 synthesized
   * - timing views
     - held to the netlist
     - four pass
     - four pass, 22,270 figures each
   * - coverage, mutants
     - 90%; 85% and 70%
     - 100% / 100%; 29 of 30, 17 of 20
     - 100% / 100%; 29 of 30, 17 of 20
   * - flow against sign-off
     - within 2 ps or traced
     - within 0.6 ps
     - within 0.9 ps but setup at SS, 6.2 ps, traced to the tied-input timing of the cost select's OA332 chain (record 19)
   * - power at TT, full load
     - none
     - 67.1 mW
     - 67.8 mW

Not checked or weak
-------------------

* The floorplan's check of supply shapes against pin tracks covers the layers that carry supply straps or rails (M5). On M4 the via pads of the rail stacks lie within a track pitch of 80 of the 113 west pins' tracks, as in release 1.5, whose west pins routed clean, so M4 is left out.
* The floorplan's comparison of each placed pin with the list was never seen to fail: the layout tool placed every rectangle that the list gave it. The fault runs fail the floorplan on a pin moved onto a strap, a port left out, another core and another supply pin shape.
* Sign-off's ``frozen`` can't take a start made from the pin list alone, because such a start holds no cell, so it holds the final layout's pins, pin order, outline and ports to the floorplan, and ``make check_pins`` holds the final layout to the list, which ``check_pins_fault`` shows failing on a moved pin.
* The drop analysis reads cell pins alone, and a row end is a rail node within 3 um of a rail end. VDD's worst node between the row ends beside some banks lies just past 3 um on a rail end's stub.
* No RTL or gate-level run simulates a spare cell, and the drill's netlist is not simulated.
