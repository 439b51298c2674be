Spare cells, a metal-set revision field and a metal-only ECO stage
==================================================================

Release 1.3 left the block with no way to take a late fix without a new base. Its final netlist held no spare cell, INFO[15:8] read 0 with no cell that metal could change, and the only stage after routing repaired timing by adding and resizing cells. This record follows the changes that give the base 42 spare groups and an eight-bit revision field, the layouts that carried them, and a drill through the new metal-only ECO stage. The testbench is as locked, and its check of INFO holds the field at 0x00.

Unless a row names another run, the figures come from the final stage of the layout that ``make`` builds from commit b7b50ab and from sign-off runs with ``--only slack,electrical,clocks,structure`` on it. The whole closing sign-off follows under "Closing sign-off".

Revision field
--------------

REVISION is a change to the frozen RTL. ``rtl/revision.sv`` holds the value, ``rtl/revision_bit.sv`` puts a tie-high and a tie-low cell (both kept through synthesis) behind each bit, and ``rtl/cfg_regs.sv`` reads the bits into INFO[15:8]::

  rtl/cfg_regs.sv     |  8 +++++++-
  rtl/revision.sv     | 17 +++++++++++++++++
  rtl/revision_bit.sv | 25 +++++++++++++++++++++++++

  -        read_value[7:0] = 8'(LANES);
  +        read_value[7:0]  = 8'(LANES);
  +        read_value[15:8] = revision_value;

A constant 0x00 would have let synthesis fold the read logic of INFO[15:8] away. The bits are the outputs of instantiated tie cells, which synthesis keeps and can't see through, so the read path stays. The register table of the Tomah-ME interface and the model's ``info_value`` give the field.

Synthesis draws the gates anew on any change of the text. The same script on the RTL of release 1.3 gives release 1.3's netlist byte for byte, but with the new RTL 2,721 cells differ in count by unit and master (``make revision_compare``, excerpt)::

  unit                       before    after  changed
  g_lane[0]                    3040     3041      107
  u_cfg_regs                    423      441      104
  u_cluster                    3353     3275      334
  u_cost_select                3686     3704      512
  all                         50475    50446     2721

A trial that read an existing register into INFO[15:8] instead, with no tie cell, moved 3,118 cells, so the redraw follows any edit of the text and not the tie cells. The synthesis tool's option to build operators as an earlier run did kept all 662 operators as before and still moved the same cells. The netlists are therefore compared by function. ``make revision_compare`` synthesizes the RTL of 82fd489 with that commit's own script, proves the new netlist equal to it register by register, and then moves each bit in turn from its tie-low to its tie-high cell and proves that the two then differ at that bit's read register alone::

  revision_compare: REVISION 0x00: Verdict: EQUIVALENT (exit 0): ... mode strict, register by register
  revision_compare: bit 0 set, exit 1, differs at u_cfg_regs.acknowledge_rdata[8]$_DFF_P_:data
  ...
  revision_compare: bit 7 set, exit 1, differs at u_cfg_regs.acknowledge_rdata[15]$_DFF_P_:data
  revision_compare: PASS

So the netlist differs from release 1.3's in function only in the revision bits and their read path, while its gates elsewhere are a new draw of the same logic. The RTL comparison and the proof of the placed netlist (``make equivalence``) pass as before.

Spare cells
-----------

The mix follows the netlist's commonest logic cells and what a fix of a few gates and a register needs. Inverters (13,026 INVx1 at RVT alone), AO32 (3,982), NOR2 (814) and NAND2 (695) are the synthesized netlist's commonest logic cells. AO22 serves as a 2:1 multiplexer, AOI21 and OAI21 give an inverting complex gate of each kind, XOR2x2 is the XOR that the netlist uses (479), and a buffer drives a longer wire. Two SDFHx1, the scan flop of every register, and one ICGx1, the clock gate of every gated branch, let a fix add a register with a gate of its own. All are RVT at x1 or x2, and each group has a TIELOx1 for its inputs and a TIEHIx1 for a fix that needs a 1.

.. list-table::
   :header-rows: 1

   * - cell
     - per group
     - in 42 groups
   * - INVx1
     - 2
     - 84
   * - SDFHx1
     - 2
     - 84
   * - BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1, XOR2x2, AO22x1, AO32x1, ICGx1
     - 1 each
     - 42 each
   * - all spare cells
     - 13
     - 546 (1.08% of 50,438 synthesized cells)
   * - TIELOx1 and TIEHIx1, not counted
     - 2
     - 84

The floorplan stage places a group in each of 14 columns at three heights, at 14.2, 42.3 and 70.3 um. Four columns share the west logic and three the east logic, at most 30 um apart (``spare_pitch``), and one stands in the middle of each channel between the banks. The groups are fixed before global placement and set dont_touch, so that neither the placer, the tree builder, the hold repair nor the routed repair moves, sizes or buffers them. The spare flops' clock pins are on their group's tie-low net, so the tree builder never reaches them, and the tree was built as before. Scan stitching, the chain trace and the search for the banks' clock feeds pass them by. The picture ``runs/spares.png`` shows the groups and the banks alone, and ``runs/layout.png`` marks them over the clock tree.

.. list-table:: Spare area and leakage, ``make spare_leakage CHECK_STAGE=final``
   :header-rows: 1

   * - figure
     - one group
     - 42 groups
   * - area with the tie cells (um2)
     - 2.056
     - 86.34
   * - leakage at SS, every input low (nW)
     - 21.86
     - 917.9
   * - leakage at TT, every input low (nW)
     - 1.88
     - 78.8

The power check at SS gives the same 0.922 uW for the 630 spare and tie cells, 0.29% of the standard cells' leakage at full load.

``make check_spare_reach`` takes, for every standard cell of the design, the Manhattan distance from its centre to the farthest cell of each complete group, and the least of these. On the final layout the farthest of 60,218 cells is ``u_cost_select._3977_``, 35.83 um from group ``spare_32_``, as on the placed design. Its fault removes ``spare_00_``, the south-west group, and fails on the placed design with 35 cells over 40 um, the farthest 53.57 um (``input3964``, the buffer of ``rst_n``). ``make check_spares`` holds every group to the mix, one row, fixed cells, every input on its group's tie-low net and every output open, and it fails when one input is moved onto ``cfg_req`` or onto VSS. The layout check now leaves the spare flops out of the chains, the gating share counts them as flops not behind a gate, the scan check lists them off the chains, and the power reports give them a row of their own.

Layouts
-------

Five layouts were built from the floorplan on (rows E to I of the run table). Each rebuilt every stage from placement or the clock tree on, at 8 threads.

The first layout with the spares (E) met every limit but two of the project's. It had 3,161 hold buffers against at most 3,000, and its clock tree, which F kept unchanged, took 6.19 mW at TT against at most 6.10 mW (measured on F). Its worst setup at SS also fell to +12.0 ps.

*Hold buffers.* The global routes put the gated clocks of the input skid buffers up to 88 ps late at FF (361.4 ps at ``u_ref_ingest.u_skid.out_data[19]``, where the routed wires give about 293 ps), so the hold repair on the global routes padded 530 ends by up to 19.5 ps. The same stage of release 1.3's commit 82fd489, run again here, padded 336. Layout F left hold to the repair on the extracted wires. After detailed routing hold at FF was 1.5 ps short at one end, and the routed repair then padded the 224 ends under the 10 ps margin with 232 buffers::

  route: slow setup 25.8 ps (TNS 0.0), hold 8.9 ps (TNS 0.0)
  route: fast setup 326.1 ps (TNS 0.0), hold -1.5 ps (TNS -1.5)
  eco: slow setup 32.6 ps (TNS 0.0), hold 12.4 ps (TNS 0.0)
  eco: fast setup 325.9 ps (TNS 0.0), hold 10.1 ps (TNS 0.0)

F had 2,768 hold buffers and +33.1 ps of setup slack at SS in sign-off, but its clock buffers still took 6.19 mW. The global routes' setup estimate is still far off (-263.6 ps at ``u_cfg_regs.acknowledge_rdata[7]``). The setup repair there stays, and the routed repair takes what the extracted wires still miss.

*Clock buffer power.* Against release 1.3, E and F spent more in the tree above the gates (105 buffers, 56 of them SLVT BUFx12f, against 83 and 43) and in the leaves (1,825 against 1,786), and less in the gated trees (363 against 381). The netlist's new draw and the spare groups moved the gates and their registers, and the builder balanced the tree above the gates against the gated trees' delays with more buffers. Three changes were tried on F:

* G: clusters of 26 um in place of 20 behind every gate. The clock buffers took 6.00 mW and the hold buffers fell to 2,601, but the stream skid registers of ``ref_`` ended 25.9, 32.7 and 38.4 ps off the mean at SS, TT and FF, over their 30 ps.
* H: clusters of 22 um in place of 16 in the tree above the gates. The tree above the gates shrank to 99 buffers only, and the hold buffers rose to 3,618, so it was not measured further.
* I: clusters of 26 um behind the 253 gates that clock no port register, and 20 um behind the 13 that do. The clock buffers took 5.99 mW, the port registers stayed within 18.5 ps of the mean, and the hold buffers fell to 2,109, most of them at the banks (521 against 1,051), whose clocks now come from a shallower tree. This is the layout of release 1.4.

.. list-table:: Clock buffers at TT by part, mW, from sign-off's power table of each layout (``scripts/power_groups.py``)
   :header-rows: 1

   * - part
     - F
     - G
     - I
   * - tree above the gates (gate feeds)
     - 1.266
     - 1.188
     - 1.145
   * - gated trees without their leaves
     - 1.059
     - 0.977
     - 0.975
   * - leaves
     - 3.663
     - 3.633
     - 3.663
   * - trunk, bank buffers, ``cfg_clk`` delay and tree
     - 0.204
     - 0.206
     - 0.206
   * - all clock buffers
     - 6.192
     - 6.004
     - 5.989

Release 1.3 spent 6.09 mW (record 19).

.. list-table:: Hold buffers by class, ``make analysis``
   :header-rows: 1

   * - class
     - release 1.3
     - E
     - F
     - I
   * - scan input
     - 484
     - 542
     - 497
     - 432
   * - D
     - 1,234
     - 1,250
     - 931
     - 983
   * - bank
     - 938
     - 1,093
     - 1,051
     - 521
   * - logic
     - 166
     - 267
     - 247
     - 151
   * - mixed
     - 33
     - 9
     - 42
     - 22
   * - all
     - 2,855
     - 3,161
     - 2,768
     - 2,109

The release 1.3 column comes from its layout built again from 82fd489 on this machine.

Flow against sign-off
---------------------

.. list-table:: Layout I
   :header-rows: 1

   * - figure
     - flow
     - sign-off
     - apart
   * - ``func`` worst setup at SS
     - +32.1 ps
     - +32.1 ps
     - 0.0 ps
   * - ``func`` worst hold at FF
     - +10.1 ps
     - +9.8 ps
     - 0.3 ps
   * - ``shift`` worst setup at SS
     - +462.1 ps
     - +464.2 ps
     - 2.1 ps
   * - ``shift`` worst hold at FF
     - +10.1 ps
     - +9.8 ps
     - 0.3 ps

The 5.0 ps of release 1.3 came from a gate with two inputs on one net on the worst path, which this netlist doesn't have there. The ``shift`` setup pair is 2.1 ps apart. Its worst path is the ``rst_n`` input under its 1 ns bound, which starts at the reference register's late clock arrival. Both timers find the same mean arrival of ``clk`` at SS (429.2 ps) and pick registers whose mean arrivals lie 0.03 ps apart, ``g_lane[6].u_lane.cost[65]`` in the flow and ``u_aligner.span_row[0][115]`` in sign-off. The late arrival of the flow's register is 2.2 ps later (462.6 against 460.4 ps), so the flow reads 2.1 ps less slack and errs on the safe side. At FF the two registers differ by 1.0 ps in late arrival. The standalone SDCs name the flow's register.

The drill
---------

The metal-only ECO stage (``flow/metal_eco.tcl``) was run once on the base of release 1.4, the final layout of c479971, with ``eco/drill.eco``::

  move u_cfg_regs.u_revision.g_bit[0].u_bit.u_low/L u_cfg_regs.u_revision.g_bit[0].u_bit.u_high/H
  replace u_ctu_ctrl._122_ spare_12_nor2

The first edit sets REVISION to 0x01. The second moves a NOR2x1 (SLVT) of the sequencer onto the RVT NOR2x1 of group 12, whose Liberty function the stage compares as a truth table. The gate stands 10 um from the group and 3 um from bit 0's pair, and its paths had 329.1 ps of setup slack at SS and 50.4 ps of hold slack at FF in the base. ``make drill`` took about 3 minutes, of which the stage took 9 seconds::

  eco: the edits touch 5 nets: _0076_, net2139, spare_12_low, u_cfg_regs._123_, u_ctu_ctrl._050_
  eco: 66012 other nets held as special wiring in 0.5 s
  eco: 0 router markers, 0 antenna violations
  eco: every instance of the base keeps its master, place, orientation and status
  eco: 5 nets differ from the base in their wiring, 0 of them untouched (compared in 2.4 s)

Routed without holds, the router also moved six nets that no edit touched (``_4399_``, ``net1200``, ``net3006``, ``net3228``, ``net8406`` and one more), so the stage routed the touched nets again from the base, with every other net held as special wiring. Clock nets keep their own wiring, because as special wiring they lose the double spacing of their rule; the comparison shows that none moved.

.. list-table:: GDS layers that differ between the base and the drill (``build/tomah_me/drill/layers.txt``)
   :header-rows: 1

   * - layer
     - shapes that differ
   * - M1, V1
     - 37, 37
   * - M2, V2
     - 159, 51
   * - M3, V3
     - 142, 35
   * - M4, V4
     - 115, 33
   * - M5, V5
     - 172, 47
   * - M6, V6
     - 175, 64
   * - M7
     - 101

The other 29 layers, every one below M1 among them, are the same, so the drill changes 13 masks, M1 to M7 and V1 to V6. ``net2139`` runs from the sequencer to the register port and is routed again in full up to M7, so most of the shapes are its own.

.. list-table:: Slack through the pins of the touched nets, flow's final timing with the drill's extracted wires
   :header-rows: 1

   * - pins
     - base, setup at SS
     - drill, setup at SS
     - base, hold at FF
     - drill, hold at FF
   * - the NOR2's output (``u_ctu_ctrl._122_/Y``, then ``spare_12_nor2/Y``)
     - 329.1 ps
     - 292.6 ps
     - 50.4 ps
     - 58.5 ps
   * - worst setup of all touched pins (``rebuffer2139/Y``)
     - 214.0 ps
     - 213.7 ps
     -
     -
   * - worst hold of all touched pins (``u_cfg_regs.lambda[11]`` scan input)
     -
     -
     - 39.6 ps
     - 36.3 ps

The same figures hold in mode ``shift``. The revision net and the spare group's tie net carry no timed path. The whole block's worst setup at SS stays +32.1 ps and its worst hold at FF +10.1 ps in the flow.

``make drill_signoff`` judged the drill with ``signoff/tomah_me_drill.toml``, which includes the block's locked limits and adds ``[frozen]`` from the base's DEF, keeping its base layers, pins, pin order, outline and ports. ``rtl`` compares the drill's final netlist with the RTL in which ``eco/drill/revision.sv`` sets REVISION to 0x01, and ``equiv`` with the synthesized netlist of that RTL. The bench runs stay out, because the locked testbench expects REVISION 0x00. The run took 21 minutes 20 seconds on 4 threads::

  PASS  structure    7 of 7 items passed, 46 s
  N/A   antenna      the kit has no antenna rules
  PASS  frozen       5 of 5 items passed, 194 s
  PASS  equiv        6 of 6 items passed, 249 s
  PASS  lvs          7 of 7 items passed, 295 s
  PASS  electrical   13 of 13 items passed, 344 s
  PASS  parasitics   3 of 3 items passed, 347 s
  PASS  slack        36 of 36 items passed, 349 s
  PASS  routing      5 of 5 items passed, 658 s
  PASS  rtl          7 of 7 items passed, 814 s
  PASS  clocks       16 of 16 items passed, 934 s
  PASS  drc          3 of 3 items passed, 1266 s
  SIGNOFF PARTIAL tomah_me_drill (not signed off): 11 passed; not applicable: antenna

``frozen`` found no change in the base layers, pins, pin order, outline or ports, and gave ``cells_moved`` 0 and ``nets_rerouted`` 5. It counts one cell added and one removed, because the replaced NOR2 and the spare swap their roles, while both stay where they were. ``rtl`` leaves 107 of 46,091 points to random cycles, all in the lanes, as the base's own run does. The stage's own antenna check found no violation. The drill's worst setup at SS is +32.1 ps and its worst hold at FF +9.8 ps, as the base's.

The drill is not released. Its edit list, RTL, configuration and this record stay in the repository, and ``make`` still builds the base.

Closing sign-off
----------------

``make signoff SIGNOFF_OPTIONS=--record`` ran as one command from a clean checkout of commit 6683097 in a folder beside the shared tree, with an empty home folder and 8 threads. It built everything from the RTL and ended after 34 minutes 5 seconds, with the own checks on the final layout after the sign-off::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      9 of 9 items passed, 2 s
  PASS  structure    7 of 7 items passed, 42 s
  PASS  equiv        6 of 6 items passed, 258 s
  PASS  slack        36 of 36 items passed, 424 s
  PASS  clocks       16 of 16 items passed, 940 s
  PASS  rtl          7 of 7 items passed, 956 s
  PASS  drc          3 of 3 items passed, 1032 s
  PASS  mutants      2 of 2 items passed, 1149 s
  PASS  ir           2 of 2 items passed, 1171 s
  SIGNOFF PASS tomah_me: 29 passed; not applicable: frozen, antenna, levels, faults, record
  clock_gating: PASS, 98.88% gated against a floor of 90%
  vt_share: PASS, SLVT is 5.41% of 60864 standard cells against a ceiling of 25%
  scan: PASS, 16 chains shift as traced, spread 0.11%
  power: PASS, every ratio to full within its limit
  spares: PASS, 42 complete groups, REVISION 0x00
  spare_reach: PASS, every cell within 35.83 um of a group, limit 40 um

It wrote the new figures to ``runs/signoff.csv``. A first closing run, on the layout of F from commit c070432 in a folder away from the shared tree, also ended in SIGNOFF PASS (28 passed, ``lock`` not applicable there) in 30 minutes 11 seconds, and it measured F's clock buffers at 6.19 mW, which led to layouts G to I.

The drop on VDD rose to 1.96% (13.7 mV), against 1.42% in release 1.3 and 1.59% on F. Its worst nodes lie in the first row at the west end of the channel east of bank ``u_win2``, around x = 188 um, where the rails stop at the bank and the cells of the aligner's output and their repair buffers draw from one side. 217 of 595,824 nodes lie below 0.690 V. The drop on VSS is 1.18%, as before.

The timing views failed ``make handoff_check`` on one figure. The ``func`` and ``shift`` views at SS give ``cfg_clk`` a minimum period of 472.17 ps, and the netlist 466.82 ps (1.15% apart, against 1%), while the other 22,267 figures of each view and both views at FF pass::

  timing_view func slow:     MISS minimum period of cfg_clk at 5 ps: 472.170 ps in the view, 466.819 ps in the netlist, +5.351 ps against 4.668
  timing_view func slow: FAIL, 3 misses

The longest ``cfg_clk`` path is now the scan path from ``u_cfg_port.cfg_rdata[28]`` through two inverters to the lockup latch ``scan_lockup_0``, a half-cycle path to a latch, with 802.7 ps of arrival. On it the layout tool's minimum period exceeds the timer's by 5.35 ps. On F a flip-flop path set it, and the two agreed within the bound. The view errs on the safe side, and ``cfg_clk`` runs at 10 ns. The miss stays in ``signoff/pending`` as ``timing_view_period``.

Release 1.3 and release 1.4
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.3
     - release 1.4
   * - whole sign-off
     - SIGNOFF PASS
     - PASS, 29 checks (closing), 30 (release run)
     - PASS, 29 checks (closing); the release run follows in record 22
   * - die, margins, pins and layers
     - as release 1.3
     - 423.90 x 84.78 um
     - the same; the abstract LEF is byte for byte release 1.3's
   * - SYMMETRY Y, ``make mirror_check``
     - passes
     - passes
     - passes
   * - worst setup at SS
     - 0 or more
     - +40.2 ps
     - +32.1 ps
   * - worst hold at FF
     - +9.0 ps or more
     - +9.7 ps
     - +9.8 ps
   * - port registers off the mean at SS, TT, FF
     - 30 ps
     - 14.5, 17.4, 19.4 ps
     - 16.5, 12.6, 18.5 ps
   * - scan chains
     - 16 within 5%, shift through all
     - 924 to 925 (0.11%), passes
     - 924 to 925 (0.11%), passes
   * - flops behind clock gates
     - 90%
     - 99.45%
     - 98.88%, with the 84 spare flops counted as ungated (99.45% of the design's flops)
   * - SLVT share
     - 25%
     - 5.29%
     - 5.41%
   * - IR drop, VDD and VSS
     - 2% each
     - 1.42%, 1.18%
     - 1.96%, 1.18%
   * - clock buffers at TT, full load
     - 6.10 mW
     - 6.09 mW
     - 5.99 mW
   * - standard cells at SS, full load
     - 22.88 mW
     - 22.51 mW
     - 22.60 mW, spares included
   * - idle and quarter load against full
     - 15% and 40%
     - 8.1%, 15.4%
     - 8.2%, 15.5%
   * - hold buffers
     - 3,000
     - 2,855
     - 2,109
   * - timing views held to the netlist
     - 2 ps or 1% a figure
     - all four pass, 22,270 figures each
     - both FF views pass; each SS view misses on ``cfg_clk``'s minimum period (3 of 22,270 figures)
   * - flow against sign-off
     - 2 ps a pair, or traced
     - three within 0.4 ps, one traced (5.0 ps)
     - three within 0.3 ps, one traced (2.1 ps)
   * - synthesized cells
     - about 50,000
     - 50,467
     - 50,438
   * - spare cells
     - 1% of the synthesized cells
     - none
     - 546 (1.08%) in 42 groups
   * - spare reach
     - 40 um
     - none
     - 35.83 um
   * - REVISION
     - 0x00
     - no field
     - 0x00, eight bit cells
   * - power at TT, full load
     - none
     - 66.96 mW
     - 67.06 mW
   * - cell area, sign-off
     - none
     - 9,965 um2
     - 10,007 um2
   * - wire length
     - none
     - 562,910 um
     - 579,913 um
   * - RTL comparison on random cycles
     - none
     - 116 of 46,091 points
     - 105 of 46,091 points
   * - mutants by the design's own bench
     - 85% and 70%
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20

Open
----

* The starting utilization, 50.9% against 52% and at most 51.3% at 5:1 over the upright bank (design review DR-3), stays a row of ``signoff/pending``.
* The SS timing views miss on ``cfg_clk``'s minimum period by 5.35 ps (1.15% against 1%), on the safe side, a new row ``timing_view_period`` of ``signoff/pending``.
* The clock buffers at TT now take 5.99 mW, under release 1.2's 6.0 mW as well, so the row ``clock_buffer_power`` left ``signoff/pending``.
* The VDD drop, 1.96%, lies 0.04 points under its limit, set by the row ends beside ``u_win2`` at the south edge.
* In ``shift`` the flow's worst setup at SS reads 2.1 ps under sign-off's, because the two pick different reference registers at the same mean, 2.2 ps apart in late arrival (1.0 ps at FF). The standalone SDCs name the flow's register.
* Synthesis drew 2,721 cells anew elsewhere for the revision read path. ``make revision_compare`` proves the function unchanged but the revision path, but the gates are not those of release 1.3.
* ``make check_spares`` reads the DEF, which writes FIRM as FIXED and holds no dont_touch, so it can't tell those apart. The reach fault relies on ``spare_00_`` staying in the south-west corner.
* Sign-off's ``frozen`` counts a replacement by a spare as one cell added and one removed. No bench run simulates a spare or a REVISION other than 0x00, and the drill's sign-off leaves the bench out for that reason.
* As before, the views' pulse widths are the layout tool's conservative figures, sign-off's DRC ran on 78 of 387 windows, the mirrored frame's DRC covers the east edges and the strip, the SRAM views are typical only, 105 RTL points rest on random cycles (``make equivalence_lanes`` proves them, with the spare cells taken out of its netlist copy, because the checker refuses their clock gates' tied enables), and three control mutants survive the design's own bench.
