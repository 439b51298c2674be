Release 2.2: the V5 enclosure at the ends of the narrow M5 straps
=================================================================

Release 2.1's GDS broke the kit's rule V5.M5.EN.1, which asks M5 to reach 11 nm past a V5 cut on at least two opposite sides, at four places on the north edge. Sign-off's layout rules had passed it, because on a die of 387 windows of 10 um they run on 78 of them. Release 2.2 mends the power grid's script, measures every via cut of the whole die with a check of its own, and takes the whole layout through the flow again as a new base of all layers, with REVISION at 0x30. The RTL is release 2.1's in every other bit.

Unless a row names another run, the flow's figures come from ``make eco`` on the layout commit 01f40c9, whose layout the repository's build and the closing run's clean clone both built, and the sign-off figures from the closing run under "Closing sign-off".

The fault
---------

Sign-off's ``drc`` with ``--seed 1`` on release 2.1's final GDS drew windows that hold two of the places::

  FAIL  drc          3 of 4 items passed, 682 s
          fail rule/V5.M5.EN.1: 2 of 'Min. enclosure of V5 by M5 on at least two opposite sides : 11nm' at (220.57, 84.47) in tomah_me, (266.84, 84.47) in tomah_me; stock blocks have none
          note: the deck ran on 78 of the die's 387 windows; --seed draws others

The grid gives each rail end an M5 strap of each net within 1 um (record 25). Under the source channel's pins only a 0.024 um strap fits. pdngen ends every M5 strap flush with the far edge of its net's outermost M6 strap and cuts a V5 of 24 x 288 nm over the whole crossing. A 0.12 um strap has 48 nm of M5 beside that cut, but a 0.024 um strap has none, so four VDD straps, at x = 220.572, 234.156, 253.260 and 266.844 um, had M5 past their last cut on the south side alone. The kit's via rules allow M5 widths of 0.024 um and 0.12 um and on in steps of 0.096 um (a 0.072 um strap stops the grid with PDN-0114), and running the straps to the die's edges made the grid lay supply pins there, which the floorplan refused against the pin list.

The via enclosure check
-----------------------

``make check_via_enclosure`` (``scripts/via_enclosure.py``, commit 28db2c6) reads the final GDS flat and in one piece. It grows each cut of V1 to V8 by the enclosure that the deck's rule asks for on two opposite sides, once across x and once across y, and reports each cut for which both grown boxes leave the metal, and each cut that is not inside its metals. A metal edge flush with a cut counts as a gap of zero, however short the edge, so the check does not rest on how the deck measures short edges. V1 by M1 is held to 2 nm, the part of its rule that applies to every cut. On release 2.1's GDS it found the four cuts and no other::

  V5 by M5    11 nm     39995 cuts       4 short  MISS
  via_enclosure: FAIL, 4 V5 cuts short of 11 nm of M5
  V5 by M5 at (220.572, 84.470) um, cut 24 x 288 nm, reach in nm W 0.00 E 0.00 S 11.25 N 0.00

``make check_via_enclosure_fault`` adds a 24 nm M5 strap that ends flush with an M6 strap, with a V5 cut over the crossing, in the first free place of the die, and passes only if the check reports that cut (commit 94b8589; a first version, which put a cut beside an existing one, found no strap with room and was replaced). ``make signoff`` runs the check after the other own checks.

The mend
--------

After the grid is laid, ``flow/power_grid.tcl`` lengthens each M5 strap of at most 46 nm (the cut and 11 nm on each side) whose end lies in an M6 strap of its net to 24 nm past that strap (commit ca195e0). The four straps now end at 84.638 um instead of 84.614 um, 0.142 um under the die's edge and a track pitch clear of the pins' tracks. The other narrow straps end in no M6 strap of their net. The specification gives REVISION 0x30 for release 2.2 (commit 37d2528), and the model and RTL followed (d6b9db1).

First layout and the closing run that failed
--------------------------------------------

The flow ran once on 034f1c8 with +30.5 ps of setup at SS and +10.1 ps of hold at FF at sign-off, ``drc`` passed in the default draw and with ``--seed 1`` (78 windows each), and the via enclosure check passed. The closing run on a clean clone of 034f1c8 then failed::

  FAIL  crossings    4 of 5 items passed, 359 s
          fail synchroniser/u_cfg_port.request: u_cfg_regs.acknowledge to u_cfg_port.u_ack_sync.stage1: stage 1 of 2 (u_cfg_port.u_ack_sync.stage1) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_0, u_cfg_port.u_ack_sync.stage2
  SIGNOFF FAIL tomah_me (not signed off): 29 passed; failed: crossings

The cfg_clk flops of chain 0 are stitched from west to east ahead of the lockup latch, and the new placement put ``u_cfg_port.u_ack_sync.stage1`` furthest east. The chains already moved a synchronizer's first stage away from their ends. The same move now applies to the cfg_clk part at placement and after the clock tree (commit 4033b87), and ``crossings`` passed on the result (5 of 5). The layout check's rule on chain ends looks at the chains' ends alone and passed the bad order. It was not extended in this release.

The clock tree came out as before, but the repair after it came out 8 ps lower, and the routed layout read +8.5 ps of setup at SS against the block's own +25 ps. The worst path ran from ``g_lane[2].u_lane.cost[26]`` through the cost select's OA332 and AO332 chain to ``u_cost_select.lane_best[2][2]``, launched 34 ps after the clock's mean and captured 40 ps before it. The routed repair ran only below 0 ps. It now runs, and counts a miss, below a margin of 30 ps (commit 0d95d3c). Its first round resized or added 176 cells and its second 13, the third found nothing more to change, and the flow read +28.8 ps of setup at SS and +10.1 ps of hold at FF.

Synthesis and layout
--------------------

Synthesis gave 50,480 cells (50,419 in release 2.1), and ``make equivalence`` proved the final netlist against the RTL register by register, 14,794 flops, EQUIVALENT. The placement reached +18.8 ps of setup, global routing had no overflow and detailed routing no marker. Sign-off read +32.2 ps of setup at SS and +9.5 ps of hold at FF, 3.4 ps and 0.6 ps from the flow. The flow's worst setup path is the cost select's OA332 chain, on which record 25 traced such a difference to the timing of tied inputs. Sign-off's worst is ``g_lane[5].u_lane.g_rate[1].value[0]`` to ``g_lane[5].u_lane.cost[46]``. The difference was not traced again.

``make check_spares``: 42 whole groups, 546 spare cells, 1.08% of 50,480, none used, REVISION 0x30 with bits 4 and 5 on their tie-high cells. ``make check_spare_reach``: every cell within 37.26 um of a group. The layout check counts 14,794 scan flops on 16 chains of 924 to 925, and the starting utilization is 51.0% of the core that the slot fixes. Clock gating covers 98.87% of the flops and SLVT is 4.73% of the cells.

``make check_power CHECK_STAGE=final`` gave 22.631 mW at full load, 3.608 mW (15.9%) at quarter load and 1.948 mW (8.6%) idle, within 22.88 mW, 40% and 15%. ``make analysis`` on sign-off's power table counts 2,422 hold buffers, within 3,000 (3,476 in release 2.1), 511 of them at the banks' inputs against 1,333. The banks' clock pins arrive from 55.8 ps to 21.6 ps before the registers' mean at SS and from 29.5 ps to 6.9 ps before it at FF, ahead as the plan puts them, so the row ``hold_buffers`` left the list. The same analysis gives the clock buffers 6.194 mW at TT against 6.10 mW (6.05 mW in release 2.1): 2,332 buffers, 128 of them above the clock gates (1.305 mW, against 122 and 1.253 mW) and 1,838 at the leaves (3.664 mW). The closing run found it, no attempt was made in this release, and the row ``clock_buffer_power`` lists it::

  clock buffers, gate feed           128       22.9     0.615     0.686     0.003     1.305   4.8%
  clock buffers, leaf               1838      193.0     1.578     2.084     0.001     3.664  13.4%
  clock buffers                     2332      274.7     2.650     3.540     0.004     6.194  22.7%

``make check_clock_spacing`` finds 81 signal wire pairs closer to a clock wire than the clock rule, against 58 in release 2.1: 80 on M6 and 1 on M7, each at 0.032 um against 0.064 um, beside ``clknet_3_1__f_u_bcast_west__002_`` (48), ``clknet_1_0__f_u_bcast_east__002_`` (25) and two trees of the aligner's output (8), all from x = 152.0 to 186.8 um over the bank ``u_win2`` and west of it, 72 of them below y = 5 um. No attempt was made in this release; the row ``clock_spacing`` stays open.

``make grid_compare`` on sign-off's power table puts each rail's worst node at ``u_best.u_macro``'s pin, 1.265% on VDD and 1.154% on VSS, and the worst row end under the rows between on both rails (VDD -0.019 points, VSS -0.036), against at most +0.1. Release 1.5's grid on the same placement gives 1.589% on VDD, at ``FILLER_1_3480`` beside ``u_win2``'s east edge, and the new grid lowers the worst row end beside every bank edge on both rails. The map of VDD with release 1.5's grid is ``runs/ir_vdd_release_1_5_grid.png``.

The drill on the new base
-------------------------

Release 2.1's drill named ``u_ctu_ctrl._116_`` onto group 21, which is no longer the nearest pair. ``eco/drill.eco`` now sets REVISION to 0x31 and moves ``u_ctu_ctrl._104_`` (NOR2x1, RVT), the frame control's nearest NOR2 to a spare NOR2, onto ``spare_22_nor2``, 4.5 um away (commit 034f1c8); release 2.1's list stays as ``eco/release_2_1/drill.eco``, outside the build. ``make drill`` ran the stage in 10 s: 5 nets routed again (``_0092_``, ``net2003``, ``spare_22_low``, ``u_cfg_regs._123_``, ``u_ctu_ctrl._028_``), no untouched net moved, no router marker, every instance in its place. The layers that differ from the base, by shapes::

  M1 20, V1 20, M2 88, V2 29, M3 87, V3 25, M4 65, V4 14, M5 32, V5 4, M6 9, V6 2, M7 3
  gds_layers: PASS, 13 of 42 layers differ, all allowed: M1, M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7

The re-routed wires keep the clock rule's spacing, and the touched paths keep at least 196.7 ps of setup at SS and 42.6 ps of hold at FF. ``make drill_signoff`` passed sign-off's ``frozen`` (5 of 5 items), and ``make metal_eco_fault`` and ``gds_layer_diff_fault`` failed on every bad input as they must. The picture is ``runs/drill.png``.

Closing sign-off
----------------

``make signoff SIGNOFF_OPTIONS=--record`` ran as one command on a clean clone of 01f40c9, in a folder beside the repository, with an empty home folder and 8 threads. It built every stage from an empty build folder, to the same synthesized netlist, final netlist, routed DEF and GDS as the repository's own build (compared byte for byte), and took 44 min 33 s, exit 0, beside the repository's own checks on 4 threads::

  PASS  crossings    5 of 5 items passed
  PASS  slack        36 of 36 items passed, 229 s
  PASS  clocks       16 of 16 items passed, 767 s
  PASS  gatesim      24 of 24 items passed, 888 s
  PASS  drc          3 of 3 items passed, 1056 s
  PASS  mutants      2 of 2 items passed, 1182 s
  PASS  ir           2 of 2 items passed, 1209 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  figures: bench_ctu_cycles=7170 synth_cells=50480 cell_area_um2=10001 wire_length_um=5.6743e+05 power_mw=67.14
           setup_slack_ns=0.032165 hold_slack_ns=0.00952
  SIGNOFF PASS tomah_me: 30 passed; not applicable: antenna, levels, faults, record

The ``ir`` items read ``1.2656 % (at most 2), 8.86 mV at u_best.u_macro (317.132, 11.088)`` and ``1.1546 % (at most 2), 8.08 mV at u_best.u_macro (317.132, 10.704)``; ``make ir_map`` on them wrote ``runs/ir_vdd.png`` and ``runs/ir_vss.png``. ``clocks`` put the port registers of ``clk`` within 18.6, 18.2 and 22.8 ps of the mean at SS, TT and FF, and those of ``cfg_clk`` within 6.1, 9.9 and 14.5 ps; the CU_STALL flag is clocked from ``clknet_leaf_69_clk_trunk_4_out``, a leaf of the ungated trunk. The mutants are release 2.1's draw, with the same survivors: 28 of 30 and 18 of 20, 27 and 16 by the twelve runs. The own checks that followed passed, and the via enclosure check with them::

  V5 by M5    11 nm     39826 cuts       0 short  pass
  via_enclosure: PASS, every cut of build/tomah_me/eco/final/6_final.gds has its enclosure

Sign-off's ``drc`` with ``--seed 1`` on the repository's build of the same layout drew the windows that held two of release 2.1's faults, and passed::

  PASS  drc          3 of 3 items passed, 684 s
          note: the deck ran on 78 of the die's 387 windows; --seed draws others

Also run on the repository's build: ``make handoff_check`` (12 checks, every timing view within its bounds at 22,270 figures, ``mirror_check`` passing) and ``handoff_check_fault``, ``make equivalence``, ``equivalence_lanes`` (9,023 flops) and both fault runs (``u_cfg_regs._371_`` swapped from AND2 to OR2, an XOR2 of lane 3 for an XNOR2), ``make check_pins`` and ``check_pins_fault``, ``make check_layout``, ``make floorplan_pin_fault``, ``make check_clock_spacing_fault``, ``make check_via_enclosure_fault``, ``make drill``, ``drill_signoff``, ``metal_eco_fault`` and ``gds_layer_diff_fault``, all passing, and ``make check_clock_spacing``, which fails on the 81 pairs of the open row.

CI (``.ci/run``) on a clean clone of 034f1c8, with an empty home folder, passed its 23 steps in 14 min 12 s on 6 threads beside the first closing run; it stops at placement and runs no ``crossings``.

Release 2.1 was rebuilt from its release commit c02406d in a worktree of its own (``make handoff`` on 6 threads, 14 min 50 s from an empty build folder), and all 13 hand-off files came out with the SHA-256 of record 28, the GDS with 520fcbb2....

Before and after
----------------

A figure in the release 2.1 column comes from records 27 and 28.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 2.1
     - release 2.2
   * - whole sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - V5 cuts short of 11 nm of M5 on two opposite sides, whole die
     - none
     - 4
     - 0
   * - REVISION
     - 0x30
     - 0x20
     - 0x30
   * - setup at SS, ``func``
     - at least +25 ps
     - +29.9 ps
     - +32.2 ps
   * - hold at FF, both modes
     - at least +9.0 ps
     - +9.5 ps
     - +9.5 ps
   * - static IR drop, VDD / VSS
     - at most 1.5% each
     - 1.295% / 1.17%
     - 1.266% / 1.155%
   * - worst row end over rows between, VDD / VSS
     - at most +0.1 points
     - -0.019 / -0.020
     - -0.019 / -0.036
   * - clock spacing pairs
     - none
     - 58, open
     - 81, open
   * - clock buffer power at TT
     - at most 6.10 mW
     - 6.05 mW
     - 6.19 mW, open
   * - standard cells at SS, full load
     - at most 22.88 mW
     - 22.49 mW
     - 22.63 mW
   * - idle / quarter load
     - 15% / 40%
     - 8.5% / 15.8%
     - 8.6% / 15.9%
   * - hold buffers
     - at most 3,000
     - 3,476, open
     - 2,422
   * - port registers, SS / TT / FF
     - within 30 ps
     - 22.6 / 21.4 / 21.0 ps
     - 18.6 / 18.2 / 22.8 ps
   * - scan
     - 16 chains within 5%
     - 924 to 925, 14,794 flops
     - 924 to 925, 14,794 flops
   * - spares
     - 42 whole groups, 1%, reach 40 um
     - 42 whole, 1.08%, 37.53 um
     - 42 whole, 1.08%, 37.26 um
   * - clock gating / SLVT
     - at least 90% / at most 25%
     - 98.87% / 4.48%
     - 98.87% / 4.73%
   * - starting utilization
     - 52%
     - 50.9%, open
     - 51.0%, open
   * - routing
     - no overflow
     - no overflow, 582,545 um
     - no overflow, 567,430 um
   * - cells
     - ceiling 100,000
     - 50,419 synthesized
     - 50,480 synthesized
   * - cycles per CTU
     - at most 8,000
     - 7,170
     - 7,170
   * - coverage, mutants (default draw, with the watch)
     - 90%; 85% and 70%
     - 100% / 100%; 28 of 30, 18 of 20
     - 100% / 100%; 28 of 30, 18 of 20
   * - flow against sign-off
     - within 2 ps or traced
     - within 0.6 ps
     - setup 3.4 ps apart, traced in record 25 only
   * - outline, pins, abstract
     - release 1.5's
     - equal, abstract 9a968fe1...
     - equal, abstract 9a968fe1...
   * - power at TT, full load
     - none
     - 67.1 mW
     - 67.1 mW

Not checked or weak
-------------------

* Sign-off's ``drc`` ran on 78 of the die's 387 windows in each draw that was made: the default draw in the closing run and ``--seed 1``. The own check measures via enclosure over the whole die and nothing else. Spacing at short edges and every other rule of the deck were not run over the whole die.
* The own check holds V1 by M1 to 2 nm. The deck's 5 nm for a cut whose M1 has no 5 nm end cap is not measured.
* The layout check's rule on chain ends does not look at the cfg_clk part before the lockup latch, so it passed the order that sign-off's ``crossings`` failed. CI, which stops at placement, runs no ``crossings``.
* The flow's setup at SS stands 3.4 ps under sign-off's, and the difference was not traced on this layout.
* The specification does not say whether the ``tlast`` of a beat with a ``tuser`` inside a transfer is checked, and ``tuser`` on one inner beat of all three streams ran only in release 2.1's probe (record 27).
* The floorplan's check of supply shapes against pin tracks covers M5 alone; sign-off's ``frozen`` holds the pins to the floorplan, and ``make check_pins`` to the list.
* No RTL or gate-level run simulates a spare cell, and the drill's netlist is not simulated.
