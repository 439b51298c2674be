Clock tree power and hold buffers of release 1.1
================================================

Release 1.1 (layout commit ccf530f) spends more standard-cell power in its clock buffers than in all of its logic, and 3.7% of its cell area in hold buffers. This record measures both on that layout with the project's own reports, finds their causes, and gives the changes that the next layout makes, each with the gain that trials of the clock tree stage predicted. The layout was rebuilt from commit 62aaf8a and gave the GDS of release 1.1 byte for byte (SHA-256 73e12cef...). The reports come from ``make analysis``, ``make clock_tree`` and ``make hold_paths`` on it. The TT table is that of sign-off's ``power`` check, run alone on the same layout, and the SS table is the full load of the power check (``make check_power CHECK_STAGE=final``).

Power by group
--------------

Clock buffers are split by level: the trunk from the west pin, the gate feeds (the tree above the clock gates, which also clocks the few ungated registers), the gated trees behind the 266 gates, their leaves (every buffer that drives register clock pins), the bank buffers and the ``cfg_clk`` delay chain and tree.

.. list-table:: Full load, mW
   :header-rows: 1

   * - group
     - cells
     - area (um2)
     - TT internal
     - TT switching
     - TT leakage
     - TT total
     - SS total
   * - registers
     - 14,799
     - 5,395.0
     - 11.038
     - 2.173
     - 0.004
     - 13.215
     - 10.883
   * - clock gates
     - 266
     - 69.8
     - 0.168
     - 0.131
     - 0.000
     - 0.299
     - 0.240
   * - clock buffers, trunk
     - 5
     - 1.6
     - 0.034
     - 0.027
     - 0.000
     - 0.061
     - 0.048
   * - clock buffers, gate feeds
     - 154
     - 31.5
     - 0.619
     - 0.628
     - 0.000
     - 1.247
     - 0.975
   * - clock buffers, gated trees
     - 403
     - 114.8
     - 1.412
     - 1.481
     - 0.027
     - 2.920
     - 2.797
   * - clock buffers, leaves
     - 1,615
     - 419.9
     - 5.581
     - 2.052
     - 0.095
     - 7.728
     - 7.618
   * - clock buffers, banks and ``cfg_clk``
     - 43
     - 7.4
     - 0.030
     - 0.102
     - 0.001
     - 0.132
     - 0.110
   * - hold buffers
     - 9,181
     - 736.5
     - 0.438
     - 0.133
     - 0.001
     - 0.572
     - 0.468
   * - logic with its buffers
     - 40,470
     - 4,007.3
     - 2.289
     - 5.285
     - 0.034
     - 7.608
     - 6.688
   * - standard cells
     - 66,936
     - 10,783.8
     - 21.609
     - 12.011
     - 0.163
     - 33.783
     - 29.828

The clock buffers take 12.09 mW at TT (11.55 mW at SS), and 7.73 mW of that is in the leaves. 1,582 of the 1,615 leaves are SLVT BUFx12f, which drive 9.1 register clock pins each. Their internal power (5.53 mW) is 2.7 times the switching power of the nets that they drive, which the register pins and the wire set. The groups add up to the timer's own totals at SS (sequential 10.883 mW, clock 11.788 mW, combinational 7.157 mW).

Clock tree by level
-------------------

::

  level                   cells   depth   wire um   RVT   LVT  SLVT  sizes
  clk chain                   5     1-5     314.5     5     0     0  BUFx16f 5
  clk tree                  154    6-12    3319.8   154     0     0  BUFx12f 78, BUFx6f 50, BUFx8 15, BUFx4 11
  clk leaves                 27   12-13     291.0    27     0     0  BUFx4 27
  clk gates                 264    8-12    1876.9   264     0     0  ICGx1 264
  clk gated tree            403    9-14   18545.8     0     0   403  BUFx12f 276, BUFx16f 113, BUFx24 14
  clk gated leaves         1588   11-15   16962.3     0     0  1588  BUFx12f 1582, BUFx16f 6

.. list-table:: Insertion of ``clk``, mean over the pins where each segment ends, ps
   :header-rows: 1

   * - segment
     - SS
     - FF
   * - pin to the trunk's end (5 buffers)
     - 188.5
     - 110.9
   * - trunk's end to the gates (3 to 7 buffers)
     - 238.4 (123.4 to 281.2)
     - 134.6
   * - gate
     - 38.7
     - 18.5
   * - gated tree (1 to 5 buffers)
     - 69.4 (18.6 to 172.5)
     - 45.7
   * - pin to the registers
     - 516.2, spread 42.8
     - 299.4, spread 41.9

The builder was given RVT BUFx4 to BUFx12f, a slew of 60 ps at the registers, a skew of 30 ps and a cluster diameter of 16 um. The slowest edge at a register was 39.5 ps, so the slew did not bind. The diameter did: the largest leaf fanout that the builder allows is 64, and the leaves drive 9.2 registers on average. None of the 1,991 cells behind the gates is a cell of the list. A trial of the stage that stopped after each build showed why. The first build, of the gated trees alone, gave RVT cells of the list (leaves of 773 BUFx6f, 359 BUFx12f, 314 BUFx8 and 73 BUFx4). The second build, of the tree above the gates, balances against those trees and resized them: after it, 1,519 leaves were SLVT BUFx12f and the gated trees held 119 SLVT BUFx16f and 15 BUFx24.

The slow gated trees set the insertion, because the tree above the gates delays every other gate to match them. Placement leaves each clock gate beside the logic of its enable, and 30 gates stand over 50 um from the centre of their registers. The worst are ``u_cfg_regs._057_`` (199 um), ``u_ctu_ctrl._002_`` (171 um, 46 registers, a gated tree of 281 ps in the first build) and ``u_bcast_west._002_`` (148 um, 227 registers, 306 ps).

Hold buffers by class
---------------------

::

  class                 strings  buffers per string
  scan input               3143     4642       1.48
  D                        1360     3403       2.50
  bank                       32       35       1.09
  logic                     549     1005       1.83
  output port                55       55       1.00
  mixed                      18       41       2.28
  all                      5157     9181       1.78

The chains were stitched by place before the clock tree, so neighbours in a chain hang on different leaves: the ten sampled scan inputs share their clock path with the register before them only up to a point 25 ps of OCV away (a 5% derate on the unshared branches), against 4 ps of skew. The longest D strings end at the skid buffers behind the input ports, whose launch is a port delay and so gets no pessimism removal, and the others at registers under other gates (35 ps of unshared OCV on average over the samples). The sampled paths meet hold by 22 to 40 ps after their buffers, against the 10 ps margin of the repair, so the buffers overshoot::

  class        mode      rows    skew     ocv    hold buffers   no buf   slack   least
  D            func        10     2.2    35.3     4.3    53.9     31.9    36.2    28.1
  bank         func        10   -19.6    16.2     1.5    31.7     58.4    33.5    20.9
  logic        func        10    -3.6    18.3     1.0    14.7     54.3    33.6    31.3
  scan_input   func         9     4.4    24.5     3.3    43.8     32.5    31.2    22.6

The repair pads ends that meet the margin as well as those that miss it. On the routed wires, 13 ends missed the margin and the repair added 1,494 buffers; on the global routes, 271 missed and it added 1,733. Every hold buffer is a BUFx2 or BUFx4, because the kit's delay cells (HB1xp67 to HB4xp67) fall under the pattern that bars weak cells. HB1xp67 has 80% of the area of a BUFx2, half its internal power and the same delay; HB4xp67 has the area of a BUFx4, under a third of its internal power and nearly twice its delay.

Changes and their predicted gains
---------------------------------

Trials ran the clock tree stage of the flow, changed one setting at a time, on the release 1.1 placement. Their figures are the stage's own, at placement estimates before routing: insertion and hold buffers after the stage's repairs, and the power of the clock buffers at SS with the timer's default activity, which treats every gated branch as running and so reads higher than the full load.

.. list-table::
   :header-rows: 1

   * - trial
     - ``clk`` insertion at SS (ps)
     - clock buffer power (mW)
     - hold buffers
     - setup at SS (ps)
   * - release 1.1 settings
     - 551
     - 21.4
     - 5,924
     - +1.8
   * - gated trees kept as the first build made them
     - 603
     - 12.3
     - 8,438
     - +23.7
   * - and each gate moved to the centre of its registers
     - 571
     - 11.2
     - 7,555
     - +2.8
   * - release 1.1 tree, chains ordered by leaf
     - 551
     - 21.4
     - 3,862
     - +27.8
   * - and hold repair of ends that miss the margin alone
     - 551
     - 21.4
     - 3,461
     - +5.6
   * - and the delay cells freed for hold repair
     - 551
     - 21.4
     - 1,824
     - +27.8
   * - all of the above, SLVT on the trunk and above the gates
     - 438
     - 11.5
     - 2,628
     - +20.2
   * - and gated trees of RVT BUFx4 to BUFx8 with BUFx4 leaves
     - 455
     - 9.7
     - 2,082
     - +23.9
   * - and a 20 um cluster diameter behind the gates
     - 468
     - 9.4
     - 2,096
     - +21.7
   * - gated trees of BUFx4 to BUFx8, 16 um, RVT above the gates as well
     - 527
     - 9.3
     - 2,168
     - +5.0

The next layout takes the last but one row:

- Each clock gate moves to the centre of its registers before the trees are built. The gated trees lose the wire from a far gate, which took 40 to 64 ps off the slowest of them.
- The gated trees are built of RVT BUFx4, BUFx6f and BUFx8 with BUFx4 leaves and clusters of up to 20 um, and are kept as built while the tree above the gates balances. Their cells drop from SLVT BUFx12f to RVT BUFx4, which the trials priced at less than half the clock buffer power. The clusters stay about the width of a bank and its halo (18.7 um), so a leaf can reach across a bank only from registers right at both edges.
- The trunk and the tree above the gates, about 200 cells, are SLVT. They pay for the slower gated trees, and the insertion still falls by about 80 ps, which also shortens the unshared branches that the OCV acts on.
- After the trees are built the chains are stitched again, each in a band of whole leaves from south to north and a loop from the west edge, with the same lengths, the lockup latch and the ``cfg_clk`` segment of chain 0 as before. 89% of neighbours then share a leaf.
- Hold repair uses the delay cells HB1xp67 to HB4xp67 (RVT) and pads only the ends that miss the margin, in the clock tree, routing and routed repair stages. The margin stays at 10 ps.

Scaled by the TT table above, the trials predict about 5.4 mW of clock buffers at TT and about 2,100 hold buffers after the clock tree stage, of which routing adds some. Skew at the registers rose from 47 to 52 ps at FF in the trial, and the port registers stayed within 23 ps of the mean. The wider clusters and the moved gates come back to the clock slew and the enable timing, which only the routed layout shows.
