Worst paths by class
====================

The worst paths of the final layout were read with ``make paths``, which times the ECO stage's final database with the flow's timer, one corner in each session (SS for setup, FF for hold) and the ``func`` constraints. Each endpoint's worst path is given a class from its two ends: scan (a path into a scan input), port, bank input (address, control and write data into a bank), bank read (from a bank's output register), aligner broadcast (from the aligner and the two broadcast stages), lane, cost select, merge, cluster and control (the rest). The figures below come from the layout of commit 7d5b9b4 and are the flow's. Sign-off's figures for the same layout are in the closing record.

Two changes came out of reading these paths, and the layout was rebuilt after each.

Hold margin in the ECO stage
----------------------------

At commit d6f1f56 the thinnest hold slack at FF was +3.8 ps in the flow (+4.0 ps in sign-off, record 07). Every one of the five worst hold paths was a scan shift path from the aligner's output register to the search sequencer, with the flop's QN wired straight to the next flop's SI. The capture flop hangs on the walk's gated branch and gets its clock 44 ps after the launch flop, which sits behind the aligner's output gate, and clock reconvergence pessimism gives back 24.9 ps of that. The route stage had mended hold to its 10 ps margin on the estimated wires, but the routed wires took these paths below it, and the ECO stage mended hold only below zero. The ECO stage now mends hold up to the margin, because four copies timed flat at the chip lose a few more picoseconds. It inserted 1,540 hold buffers and rerouted 3,662 nets with no router marker.

Pin spread
----------

The integration notes' pin map showed 129 of the 132 ``ref_`` pins and 131 of the 132 ``src_`` pins within 14 um of one zone edge, at 0.096 um pitch. The pin spreader carried its offset from one zone into the next and then started the next pin from the first zone again. It now keeps its place along the edge, and the layout check counts each stream's pins over its zones. On the old floorplan that check reports ``ref_ has 129 pins over window_channel_west, not 41`` and fails.

.. list-table::
   :header-rows: 1

   * - layout
     - setup at SS
     - hold at FF
     - cells added by the ECO
   * - commit d6f1f56 (record 07)
     - +37.3 ps
     - +3.8 ps
     - 0 hold buffers
   * - hold mended to the margin, commit 0c2e3cb
     - +37.3 ps
     - +11.6 ps
     - 1,540 hold buffers
   * - pins spread over their zones, commit 7d5b9b4
     - +24.8 ps
     - +10.3 ps
     - 1,523 hold buffers

Setup at SS
-----------

The ten worst endpoints are lane costs into the cost select and one lane's rate product into its cost. The worst is a comparison of about fifteen gates from a lane's cost register into that lane's best-cost register in the cost select, with 80 ps of clock-to-output and 50 ps of fanout buffering ahead of it. The ports, which were the worst class before the pins were spread, now have +115 ps.

::

   setup at slow, func mode, 20255 endpoints
   rank     slack ps  class              startpoint                                                   endpoint
   1            24.8  cost_select        g_lane[3].u_lane.cost[25]$_DFF_P_/QN                         u_cost_select.lane_best[3][6]$_DFF_P_/D
   2            25.1  cost_select        g_lane[0].u_lane.cost[2]$_DFF_P_/QN                          u_cost_select.lane_best[0][4]$_DFF_P_/D
   3            27.4  cost_select        g_lane[5].u_lane.cost[2]$_DFF_P_/QN                          u_cost_select.lane_best[5][25]$_DFF_P_/D
   4            28.6  cost_select        g_lane[3].u_lane.cost[25]$_DFF_P_/QN                         u_cost_select.lane_best[3][20]$_DFF_P_/D
   5            28.9  cost_select        g_lane[1].u_lane.cost[49]$_DFF_P_/QN                         u_cost_select.lane_best[1][8]$_DFF_P_/D
   6            30.1  cost_select        g_lane[3].u_lane.cost[1]$_DFF_P_/QN                          u_cost_select.lane_best[3][12]$_DFF_P_/D
   7            32.1  cost_select        g_lane[5].u_lane.cost[50]$_DFF_P_/QN                         u_cost_select.lane_best[5][21]$_DFF_P_/D
   8            32.3  cost_select        g_lane[4].u_lane.cost[2]$_DFF_P_/QN                          u_cost_select.lane_best[4][14]$_DFF_P_/D
   9            32.4  cost_select        g_lane[5].u_lane.cost[50]$_DFF_P_/QN                         u_cost_select.lane_best[5][6]$_DFF_P_/D
   10           32.7  lane               g_lane[5].u_lane.g_rate[2].value[0]$_DFF_P_/QN               g_lane[5].u_lane.cost[66]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - class
     - worst slack
     - endpoints
   * - cost select
     - +24.8 ps
     - 588
   * - lane
     - +32.7 ps
     - 6,644
   * - cluster
     - +93.7 ps
     - 958
   * - merge
     - +95.7 ps
     - 203
   * - control
     - +109.7 ps
     - 700
   * - port
     - +115.4 ps
     - 774
   * - aligner broadcast
     - +125.4 ps
     - 2,995
   * - bank input
     - +132.9 ps
     - 2,753
   * - scan
     - +152.8 ps
     - 4,494
   * - bank read
     - +158.8 ps
     - 146

Hold at FF
----------

The thinnest hold slack, +10.3 ps, is the ECO stage's margin. It is set by a scan shift path from the search sequencer's issue register to the source buffer, where the capture flop is clocked 36.6 ps after the launch flop because the two hang on different gated branches (``u_search_seq.u_issue_gate`` and ``u_src_ingest.u_skid.u_tail_gate``). Clock reconvergence pessimism gives back 17.7 ps, and the flop's own clock-to-output delay of 41 ps covers the rest. No class was changed beyond the margin, because no other cause was found.

::

   hold at fast, func mode, 20161 endpoints
   rank     slack ps  class              startpoint                                                   endpoint
   1            10.3  scan               u_search_seq.issue_stage[0][52]$_DFF_P_/QN                   u_src_ingest.u_skid.tail_entry[77]$_DFF_P_/SI
   2            11.4  scan               u_cost_select.g_chain[4].g_west.west_step[17]$_DFF_P_/QN     u_win1.macro_addr[5]$_DFF_P_/SI
   3            11.4  scan               u_cost_select.lane_best[3][1]$_DFF_P_/QN                     u_ref_ingest.u_skid.out_data[31]$_DFF_P_/SI
   4            14.0  scan               scan_in[10]                                                  g_lane[0].u_lane.g_accumulator[1].value[8]$_DFF_P_/SI
   5            14.0  scan               g_lane[1].u_lane.g_accumulator[1].value[21]$_DFF_P_/QN       g_lane[1].u_lane.g_accumulator[2].value[21]$_DFF_P_/SI
   6            14.5  bank_input         u_src1.macro_we$_DFF_P_/QN                                   u_src1.u_macro/we_in
   7            14.6  scan               g_lane[3].u_lane.sum_end$_DFF_P_/QN                          g_lane[3].u_lane.block_offset[1]$_DFF_P_/SI
   8            14.7  bank_input         u_src1.macro_ce$_DFF_P_/QN                                   u_src1.u_macro/ce_in
   9            14.8  scan               u_ref_ingest.u_skid.tail_entry[92]$_DFF_P_/QN                u_win2.macro_we$_DFF_P_/SI
   10           14.9  scan               u_win3.macro_wdata[99]$_DFF_P_/QN                            u_win3.macro_wdata[97]$_DFF_P_/SI

.. list-table::
   :header-rows: 1

   * - class
     - worst slack
     - endpoints
   * - scan
     - +10.3 ps
     - 13,569
   * - bank input
     - +14.5 ps
     - 1,346
   * - port
     - +15.4 ps
     - 622
   * - lane
     - +16.2 ps
     - 2,600
   * - cost select
     - +16.3 ps
     - 389
   * - aligner broadcast
     - +18.3 ps
     - 507
   * - control
     - +19.0 ps
     - 388
   * - cluster
     - +19.7 ps
     - 423
   * - bank read
     - +20.5 ps
     - 208
   * - merge
     - +23.4 ps
     - 109

Not checked
-----------

Shift mode was not classed, since its setup slack is over 360 ps and its hold slack equals the ``func`` figure on the same scan paths. The class of a path follows its two ends only, so a bank read that reaches a lane through the aligner counts as a bank read.
