Runs
====

Each row is a layout that sign-off timed with ``--only slack,electrical`` (and ``clocks`` where noted), at ``LANES=10``. Slacks are sign-off's worst over the modes and corners that it timed, in ns, and the area is the flow's cell and macro area without fillers. Global routing ended without overflow and detailed routing without router markers in every run. The runs are told in the record 02_clock_tree.

.. list-table::
   :header-rows: 1

   * - layout
     - stage reached
     - setup WNS
     - setup TNS
     - worst hold
     - area (um2)
     - outcome
   * - first routed layout, ``func`` repaired alone
     - route
     - 0 (+0.033)
     - 0
     - -0.052
     - 19,734
     - ``shift`` hold failed at the register port crossings
   * - ``cfg_clk`` delayed to the ``clk`` insertion, after the routed repair
     - eco
     - 0 (+0.026)
     - 0
     - -0.130
     - 19,863
     - ``clocks`` passed, ``shift`` hold failed from ``scan_in[0]``, and 30 clock gate test enables were over the slew limit
   * - both modes repaired, clock gates on the scan enable tree
     - final
     - 0 (+0.027)
     - 0
     - -0.043
     - 19,817
     - ``clocks`` passed, but ``shift`` hold failed on nets that sign-off read without wire
   * - nets named apart from their drivers
     - final
     - 0 (+0.027)
     - 0
     - +0.0075
     - 19,817
     - slack passed, but 52 scan enable pins were over the slew limit
   * - scan enable tree of BUFx8 with 60 um leaf clusters
     - final
     - 0 (+0.034)
     - 0
     - +0.0076
     - 19,825
     - 7 scan enable pins over the slew limit, on a leaf cut before timed placement
   * - scan enable tree built after timed placement
     - final
     - 0 (+0.032)
     - 0
     - +0.0055
     - 19,744
     - slack and electrical passed, with the placed utilization at 52.0%, the floorplan check's bound
   * - scan enable leaves of BUFx4
     - final
     - 0 (+0.020)
     - 0
     - +0.0047
     - 19,802
     - slack and electrical passed, but ``clocks`` failed the 60 ps clock slew at 13 pins (81.5 ps)
   * - clock clusters within 16 um
     - final
     - 0 (+0.039)
     - 0
     - +0.0040
     - 20,170
     - slack, electrical and ``clocks`` passed, with 26 ps of port skew and 20.8 ps of clock slew
   * - first whole sign-off (record 03), layout of 19:38
     - final, ECO
     - 0 (+0.034)
     - 0
     - +0.0076
     - 19,817
     - 26 checks passed; gate-level simulation, slew (7 scan enable pins) and the figure record failed; DRC 0 outside stock rules, LVS pass, IR drop 1.53%
   * - layout of commit d6f1f56 (record 04)
     - final, ECO
     - 0 (+0.039)
     - 0
     - +0.0040
     - 20,170
     - slack, electrical and ``clocks`` passed; own checks passed
   * - second whole sign-off (record 07), layout of commit d6f1f56
     - final, ECO
     - 0 (+0.039)
     - 0
     - +0.0040
     - 20,170
     - 28 checks passed; only the stale pending row of the record failed; DRC 0 outside stock rules, LVS pass, IR drop 1.58%
   * - hold mended to its margin in the ECO stage, commit 0c2e3cb (record 10)
     - final, ECO
     - 0 (+0.040)
     - 0
     - +0.0129
     - 20,292
     - slack, electrical and ``clocks`` passed; a whole run from a clean checkout ended in SIGNOFF OPEN with the outline goal alone failing
   * - pins spread over their zones, commit b2a8a3c (records 10 and 11)
     - final, ECO
     - 0 (+0.038)
     - 0
     - +0.0109
     - 20,087
     - closing whole sign-off from a clean checkout: 28 checks passed, SIGNOFF OPEN with the outline goal alone failing; DRC 0 outside stock rules, LVS pass, IR drop 1.62%
   * - outline 423.90 x 84.78 um with no west and east margins (record 13)
     - final, ECO
     - 0 (+0.042)
     - 0
     - +0.0110
     - not kept
     - slack and electrical passed, but the grid ran its M6 and M8 straps to the west and east edges and made M8 supply pins there
   * - margins of two sites west and one east, commit ccf530f (record 13)
     - final, ECO
     - 0 (+0.036)
     - 0
     - +0.0109
     - 20,097
     - slack and electrical passed; a whole run from a clean checkout of 4978229 passed all but the stale die area row and the figure record; DRC 0 outside stock rules, LVS pass, IR drop 1.68%
   * - closing whole sign-off of release 1.1 (records 14 and 15), layout of commit ccf530f
     - final, ECO
     - 0 (+0.036)
     - 0
     - +0.0109
     - 20,097
     - SIGNOFF PASS with 29 checks from a clean checkout of 1bc067e, and SIGNOFF PASS with 30 in the release run on fa94fa0; DRC 0 outside stock rules, LVS pass, IR drop 1.68%
   * - A: RVT gated trees, chains stitched along the tree, delay cells for hold, gates moved at the clock tree stage (record 17)
     - final, ECO
     - not kept
     - not kept
     - not kept
     - not kept
     - ``electrical`` failed at the test enable of ``u_cfg_regs.u_count_gate`` (334.5 ps against 320 ps); its slack figures were not kept
   * - B: gates moved at placement, ahead of the ``scan_en`` tree, commit b30d0ef (record 17)
     - final, ECO
     - not kept
     - not kept
     - not kept
     - 19,407
     - ``slack``, ``electrical`` and ``power`` passed; clock buffers 6.99 mW at TT
   * - C: gated trees clustered by place alone, commit fe3b900 (record 17)
     - final, ECO
     - 0 (+0.045)
     - 0
     - +0.0053
     - 19,300
     - ``electrical`` failed at 7 pins after a detour of the routed repair; ``clocks`` passed, with the stream skid registers 32.4 ps off the mean at FF
   * - D: routed repair repeated, late port leaves hung higher, commit 98fe976 (record 17)
     - final, ECO
     - 0 (+0.035)
     - 0
     - +0.0054
     - 19,309
     - ``slack``, ``electrical``, ``clocks`` and ``power`` passed; clock buffers 6.09 mW at TT
   * - H: banks clocked ahead of the mean, commit 01f505d, the layout of release 1.2 (record 17)
     - final, ECO
     - 0 (+0.038)
     - 0
     - +0.0045
     - 19,280
     - ``slack``, ``electrical``, ``clocks`` and ``power`` passed; clock buffers 6.10 mW at TT; SIGNOFF PASS with 29 checks from a clean checkout of c72085e, and SIGNOFF PASS with 30 in the release run on e20115c; DRC 0 outside stock rules, LVS pass, IR drop 1.47%
   * - A: port budgets from each corner's reference register, routed repair and final stage on OpenROAD's extraction, commit eda86da (record 19)
     - final, ECO
     - 0 (+0.037)
     - 0
     - +0.0095
     - 19,292
     - ``slack`` and ``electrical`` passed; clock buffers 6.10 mW at TT
   * - B: the lockup latch counted at its falling edge in the reference mean (record 19)
     - final, ECO
     - 0 (+0.030)
     - 0
     - +0.0096
     - not kept
     - ``slack`` and ``electrical`` passed
   * - C: M9 straps 0.104 um east for a mirrored copy, commit 97dc948 without its timing setting, built again from 82fd489, the layout of release 1.3 (record 19)
     - final, ECO
     - 0 (+0.040)
     - 0
     - +0.0097
     - 19,277
     - ``slack``, ``electrical``, ``power`` and ``drc`` passed; clock buffers 6.09 mW at TT; SIGNOFF PASS with 29 checks from a clean checkout of c7f26f2; IR drop 1.42%
   * - D: gates with tied inputs timed input by input in every stage, commit 56f7993 (record 19)
     - final, ECO
     - 0 (+0.028)
     - 0
     - +0.0096
     - not kept
     - ``electrical`` failed at four scan enable buffers (340.5 ps against 320 ps)
   * - E: 42 spare groups and the revision bits' tie cells, commit 32ae4ce (record 21)
     - final, ECO
     - 0 (+0.012)
     - 0
     - +0.0100
     - 19,467
     - ``slack``, ``electrical``, ``clocks`` and ``structure`` passed; 3,161 hold buffers, over 3,000
   * - F: hold repaired on the extracted wires alone, commit b7b50ab (record 21)
     - final, ECO
     - 0 (+0.033)
     - 0
     - +0.0100
     - 19,434
     - SIGNOFF PASS with 28 checks from a clean checkout of c070432; 2,768 hold buffers; clock buffers 6.19 mW at TT, over 6.10 mW
   * - G: clusters of 26 um behind every clock gate (record 21)
     - final, ECO
     - 0 (+0.042)
     - 0
     - +0.0099
     - 19,424
     - ``slack``, ``electrical``, ``clocks`` and ``power`` passed; clock buffers 6.00 mW, but the ``ref_`` skid registers 38.4 ps off the mean at FF, over 30 ps
   * - H: clusters of 22 um above the clock gates (record 21)
     - final, ECO
     - not timed
     -
     -
     - 19,473
     - 3,618 hold buffers in the flow, so not timed by sign-off
   * - I: clusters of 26 um behind the gates that clock no port register, commit c479971, the layout of release 1.4 (record 21)
     - final, ECO
     - 0 (+0.032)
     - 0
     - +0.0098
     - 19,320
     - ``slack``, ``electrical``, ``clocks`` and ``power`` passed; clock buffers 5.99 mW at TT; 2,109 hold buffers; SIGNOFF PASS with 29 checks from a clean checkout of 6683097; IR drop 1.96%; the SS timing views miss on the minimum period of ``cfg_clk``
   * - metal revision 0x01, first edit list, ``cu_tready`` straight behind the base's hold buffer (record 23)
     - metal ECO, final
     - not timed
     -
     -
     - 19,320
     - the flow's hold at FF 3.9 ps into the CU_STALL flag, under 9.0 ps; ``frozen``, ``equiv``, ``rtl`` and ``structure`` passed
   * - metal revision 0x01, group 30's buffer on ``cu_tready``, plain route (record 23)
     - metal ECO, final
     - 0 (+0.027)
     - 0
     - +0.0095
     - 19,320
     - ``slack``, ``electrical`` and ``clocks`` passed; 13 wire pairs inside the clock tree's spacing
   * - metal revision 0x01, every touched signal net routed with the clock rule (record 23)
     - metal ECO, final
     - not timed
     -
     -
     - 19,320
     - the flow's setup at SS -39.2 ps, ``net8788`` detoured; 4 wire pairs inside the clock tree's spacing
   * - metal revision 0x01, the new nets routed with the clock rule, commit 6167f38, the layout of release 1.5 (record 23)
     - metal ECO, final
     - 0 (+0.032)
     - 0
     - +0.0096
     - 19,320
     - SIGNOFF PASS with 30 checks from a clean checkout of 6167f38; 7 wire pairs inside the clock tree's spacing; IR drop 1.96%; every timing view passes
   * - release 2.0 layout A: the new synthesis with release 1.5's grid (record 25)
     - final
     - 0 (+0.058)
     - 0
     - +0.0101
     - not recorded
     - ``slack`` passed; ``electrical`` failed on 13 pins over the slew limit, bank read registers driving the aligner
   * - release 2.0 layout C: the row-end straps, pins from the list, a fifth of the slew limit kept at the global-route repair (record 25)
     - final
     - 0 (+0.039)
     - 0
     - +0.0101
     - 19,464
     - ``frozen``, ``grid``, ``power``, ``ir``, ``slack``, ``electrical`` and ``clocks`` passed; IR drop 1.29% VDD and 1.17% VSS; 4 wire pairs inside the clock spacing; layout H, the layout of release 2.0, is the same route
   * - release 2.1: the stop at a row start inside a transfer, the steady read data crossing, REVISION 0x20 (record 27)
     - final
     - 0 (+0.030)
     - 0
     - +0.0095
     - 19,423
     - ``slack``, ``electrical``, ``clocks``, ``power`` and ``ir`` passed; 58 wire pairs inside the clock spacing; 3,476 hold buffers; the layout of release 2.1
   * - release 2.2 first layout: narrow M5 straps run on past their last M6 strap, REVISION 0x30, commit 034f1c8 (record 29)
     - final
     - 0 (+0.031)
     - 0
     - +0.0101
     - not recorded
     - ``slack``, ``electrical`` and ``clocks`` passed, and ``drc`` in the default draw and with ``--seed 1``; the closing run failed ``crossings`` on the scan chain into the lockup latch
   * - release 2.2: the scan fix and the routed repair to a 30 ps setup margin, commit 01f40c9 (record 29)
     - final
     - 0 (+0.032)
     - 0
     - +0.0095
     - 19,313
     - SIGNOFF PASS with 30 checks from a clean checkout; 81 wire pairs inside the clock spacing; 2,422 hold buffers; clock buffers 6.19 mW at TT; the layout of release 2.2
