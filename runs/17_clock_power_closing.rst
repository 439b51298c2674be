Clock tree power, hold buffers and the closing sign-off of release 1.2
======================================================================

Record 16 measured where the layout of release 1.1 spends its clock and hold power and gave the changes that the next layout would make. This record follows those changes through seven layouts and one trial at the clock tree stage, says what each gained or broke, and gives the figures of the last one, which is the layout of release 1.2. That layout is the one that ``make`` builds from commit 01f505d. The logic is still that of commit b931cde, the testbench is as locked, and the OCV, the uncertainties, the setup margins and the flow's 10 ps hold margin are those of release 1.1.

The figures of the layouts come from the flow's own reports of the final stage, from ``make analysis`` (power by group, hold strings), ``make clock_tree`` and ``make hold_paths`` on the final layout, and from sign-off runs with ``--only slack,electrical,clocks,power`` on the same layout. The figures under "Closing sign-off" come from the whole sign-off that ``make signoff SIGNOFF_OPTIONS=--record`` made on a clean checkout of commit c72085e, which adds the views to 01f505d and builds the same layout.

Targets
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (records 14 and 16)
     - release 1.2 (this record)
     - target
     - status
   * - clock buffer power at TT, full load
     - 12.09 mW
     - 6.10 mW
     - at most 6.0 mW
     - **open**, listed in ``signoff/pending``. The best layout gave 6.02 mW but broke the port bound
   * - standard-cell power at SS, full load (own power check)
     - 29.83 mW
     - 22.88 mW (77%)
     - at most 25.4 mW
     - met
   * - hold buffers in the final layout
     - 9,181
     - 2,845
     - at most 4,590
     - met
   * - mean insertion of ``clk`` at SS
     - 516.2 ps
     - 435.1 ps
     - at most 516 ps
     - met
   * - cell area with fill left out
     - 20,097 um2
     - 19,280 um2
     - lower
     - met
   * - idle and quarter load against full load, at SS
     - 9.9% and 17.1%
     - 8.0% and 15.3%
     - at most 15% and 40%
     - met

The figures of this table come from the layout of commit 01f505d. The clock buffer power is sign-off's per-instance table at TT summed by ``make analysis`` over the trunk, the tree above the gates, the gated trees, the leaves, the bank buffers and the ``cfg_clk`` delay and tree. The SS powers come from ``make check_power CHECK_STAGE=final``, and the insertion from ``make clock_tree``.

Layouts
-------

Each row is a layout from placement to the routed repair and the final stage, on the logic of b931cde. Figures are the flow's, except the clock buffer power at TT and the sign-off verdicts.

.. list-table::
   :header-rows: 1

   * - layout
     - clock buffers at TT
     - SS full load
     - ``clk`` insertion SS / FF
     - port registers off the mean
     - hold buffers
     - outcome
   * - A: record 16's settings, each gate moved to its registers at the clock tree stage, timed clustering behind the gates
     - not measured
     - 23.17 mW
     - 445 ps / -
     - -
     - 2,744
     - sign-off's ``electrical`` failed at ``u_cfg_regs.u_count_gate.u_icg/SE`` (334.5 ps against 320): the ``scan_en`` tree had been built for the gates where placement left them
   * - B: gates moved at placement, ahead of the ``scan_en`` tree (b30d0ef)
     - 6.99 mW (leaves 3.67 mW)
     - 23.89 mW
     - 477 ps / -
     - -
     - 2,957
     - ``slack``, ``electrical`` and ``power`` passed. Timed clustering had split the lane gates' 22 registers into leaves of two, 2,042 leaves in all
   * - C: gated trees clustered by place alone (fe3b900)
     - not measured alone
     - 22.96 mW
     - 435 ps / 270 ps
     - 32.4 ps at FF (sign-off)
     - 2,912
     - ``electrical`` failed at 7 pins (378.5 ps at ``u_aligner._4193_``), because the routed repair's router detoured an untouched net from 8 to 22 fF. ``clocks`` passed against its 50 ps, but the stream skid registers stood 32.4 ps off the mean at FF, over the plan's 30 ps
   * - D: the routed repair repeated while its wires miss, and late port leaves hung higher (98fe976)
     - 6.09 mW
     - 22.88 mW
     - 434 ps / 270 ps
     - 14.3 ps at SS, 14.1 ps at FF (sign-off)
     - 3,101
     - ``slack``, ``electrical``, ``clocks`` and ``power`` passed, with setup at +34.5 ps; the clock buffer target missed by 0.09 mW
   * - E: D with BUFx3 leaves and BUFx6f roots behind the gates
     - 6.04 mW
     - -
     - 437 ps / 273 ps
     - 22 ps at SS, 29 ps at FF (flow)
     - -
     - the weaker leaf took fewer registers (1,843 leaves against 1,703), which gave back most of its saving, and the leaves of the ungated skid registers could not be hung higher
   * - F: each gate driving its tree's first level without a root buffer
     - -
     - -
     - -
     - -
     - -
     - not routed. At the clock tree stage ICGx1 gave at least 58 ps of slew at SS on the inputs that its root buffer drove, and about 110 ps on a typical four leaves, against 50 ps. The RTL instantiates ICGx1 and the clock gate watch binds to it by name, so a larger gate would have needed an RTL change
   * - G: D with the tree above the gates built without BUFx12f
     - 6.02 mW
     - -
     - 478 ps / 290 ps
     - 179 ps at SS
     - -
     - the slower tree above the gates left the stream skid leaves late, and hanging them higher loaded the nets above so that the ``ref_`` skid registers ended 179 ps off the mean. The moves are now kept only where the other port registers stay in bound (441c1b0); with that guard the same tree left the ``ref_`` registers 43 ps off at SS
   * - H: D with each bank clocked from the feed nearby whose arrival puts it ahead of the mean (01f505d)
     - 6.10 mW
     - 22.88 mW
     - 435 ps / 270 ps
     - 14.4 ps at SS, 17.6 ps at FF (sign-off)
     - 2,845
     - ``slack``, ``electrical``, ``clocks`` and ``power`` passed, setup at +38.4 ps; the layout of release 1.2

A trial also gave the tree above the gates a skew bound of 15 ps in place of 30. The builder's report gave the same spread of 315.5 to 344.1 ps over its sinks as with 30 ps, so the bound does not act as a balancing target there. Layouts D and H differ only in their bank buffers, and the repair guard of G left D's layout unchanged.

Three different changes that the analysis supports missed the clock buffer target: smaller leaves and roots (E, 6.04 mW), a tree above the gates without its largest cell (G, 6.02 mW) and gates that drive their trees themselves (F, which ICGx1 can't do). D and H, the layouts that meet every other bound, spend 6.09 and 6.10 mW. The target therefore stays open with its best figure in a row of ``signoff/pending``.

What limits the clock buffer power
----------------------------------

By group at TT, in mW, from sign-off's table of each layout:

.. list-table::
   :header-rows: 1

   * - clock buffers
     - release 1.1 cells
     - release 1.1 power
     - release 1.2 cells
     - release 1.2 power
     - of which switching
   * - trunk
     - 5
     - 0.061
     - 5
     - 0.076
     - 0.025
   * - tree above the gates (gate feeds)
     - 154
     - 1.247
     - 83
     - 1.112
     - 0.655
   * - gated trees, without their leaves
     - 403
     - 2.920
     - 381
     - 1.185
     - 0.651
   * - leaves
     - 1,615
     - 7.728
     - 1,786
     - 3.592
     - 2.031
   * - bank buffers, ``cfg_clk`` delay and tree
     - 43
     - 0.132
     - 38
     - 0.131
     - 0.100
   * - all clock buffers
     - 2,220
     - 12.088
     - 2,293
     - 6.095
     - 3.464

Switching power is now 57% of the clock buffers' power. Most of it charges the registers' clock pins and the leaf wires (2.03 mW), which the register count and the gates' activity set. The tree above the gates runs at every edge and carries 4.6 mm of wire in 83 SLVT cells, up to 9 buffers deep, from the trunk to 264 gates spread over the die. The leaves' internal power fell from 5.58 to 1.56 mW when the SLVT BUFx12f gave way to RVT BUFx4. The rest of the internal power sits in the 253 BUFx8 roots and the SLVT cells above the gates, which balance the ungated registers against the gated trees. The next saving would come from fewer, fuller leaves or from clock gates that drive their trees' first level, and the second needs the gate cell of the ``clock_gate`` wrapper changed in the RTL.

Clock tree by level
-------------------

From ``make clock_tree`` on the layout of release 1.2, at SS (release 1.1 in record 16)::

  level                   cells   depth   wire um  um/net   RVT   LVT  SLVT  sizes
  clk chain                   5     1-5     283.2    56.6     0     0     5  BUFx16f 5
  clk tree                   83    6-15    4569.8    55.1     0     0    83  BUFx12f 43, BUFx6f 23, BUFx4 15, BUFx8 2
  clk leaves                 27   14-16     248.3     9.2     0     0    27  BUFx4 27
  clk gates                 264    6-14     604.1     2.3   264     0     0  ICGx1 264
  clk gated tree            381    7-13   14072.5    36.9   381     0     0  BUFx8 253, BUFx6f 107, BUFx4 21
  clk gated leaves         1759    9-15   16190.5     9.2  1759     0     0  BUFx4 1694, BUFx8 65
  clk bank buffers            8   13-15      13.4     1.7     8     0     0  BUFx6f 8

  level                  drivers least   mean  most  histogram (registers: drivers)
  clk leaves                  27     1    2.7     7  1-8: 27
  clk gated leaves          1759     1    8.3    24  1-8: 987, 9-16: 745, 17-24: 27

The clock buffers are RVT behind the gates and SLVT above them. The trunk was RVT BUFx16f in release 1.1 and is SLVT now, with the tree above the gates, as record 16 planned. The gated leaves drive 8.3 registers each (9.1 in release 1.1), and the leaf fanout histogram shows where the 20 um cluster diameter binds.

.. list-table:: Insertion and skew, ps, registers only
   :header-rows: 1

   * - clock
     - release 1.1, SS
     - release 1.1, FF
     - release 1.2, SS
     - release 1.2, FF
   * - ``clk`` mean insertion
     - 516.2
     - 299.4
     - 435.1
     - 270.4
   * - ``clk`` skew (spread of the registers' arrivals)
     - 42.8
     - 41.9
     - 66.1
     - 57.8
   * - ``cfg_clk`` mean insertion
     - 546
     - 287
     - 444.6
     - 236.3
   * - ``cfg_clk`` skew
     - 15
     - 17
     - 5.0
     - 24.4

By segment, at SS and FF::

  segment                                    pins  buffers     mean    least     most   spread
  clk -> clk_trunk_4/Y                  SS       1      5-5    131.9    131.9    131.9      0.0
  clk_trunk_4/Y -> gate CLK             SS     264      1-9    194.1     29.0    259.4    230.4
  gate CLK -> GCLK                      SS     264      0-0     27.4     20.7     66.5     45.8
  GCLK -> register CLK                  SS   14660      1-4    106.7     33.3    245.4    212.1
  clk_trunk_4/Y -> ungated register CLK SS      74     9-11    302.8    289.6    311.6     22.0
  clk -> register CLK                   SS   14734     9-16    435.1    409.6    475.7     66.1
  clk -> register CLK                   FF   14734     9-16    270.4    237.9    295.6     57.8

The skew rose from 43 to 66 ps at SS. The gated trees now differ more in delay (33 to 245 ps after the gate), and the builder balances the tree above the gates against them within its 30 ps bound at its own estimates. The skew costs no setup here, since setup is 2.8 ps better than in release 1.1, and hold is repaired to its margin.

Port registers and the banks
----------------------------

The builder balances at SS, and the RVT cells behind the gates speed up more from SS to FF than the SLVT cells above them. The ungated stream skid registers, whose leaves hang on the SLVT tree, therefore landed late, 20 ps at SS and 32 ps at FF by sign-off in layout C. The clock tree stage now hangs each leaf whose port registers stand more than 15 ps off the mean one level higher, where that brings them nearer at both corners and leaves the other port registers in bound. On the layout of release 1.2 sign-off's ``clocks`` check gives the port registers of ``clk`` at most 14.4 ps off the mean at SS, 15.6 ps at TT and 17.6 ps at FF (``u_ref_ingest.u_skid.port_count[8]``), and those of ``cfg_clk`` 3.7, 9.1 and 14.7 ps.

Record 02 gave each bank its own buffer at its clock pin, fed from the nearest net into a clock gate, so that the bank sees its clock a little ahead of its registers. The buffer at the pin stays. With the new tree, though, the nearest feed clocked the window banks 14 ps after the mean at SS and 19 ps at FF, and 685 hold strings of 1,074 buffers ended at bank pins, against 32 strings in release 1.1. Each bank buffer now takes, among the feeds within 40 um and the nets one level above them, the one that puts the bank nearest 20 ps ahead of the mean at both corners. The banks now stand from 33 ps ahead to 21 ps after the mean at SS (``u_win1``, the one bank with no earlier feed within reach) and from 14 ps ahead to 21 ps after it at FF. The bank strings fell to 941 buffers. They are still far more than in release 1.1, because the banks stand less far ahead of their registers at FF than at SS.

Hold buffers by class
---------------------

From ``make analysis`` (release 1.1 in record 16)::

  class                 strings  buffers per string
  scan input                398      452       1.14
  D                        1019     1329       1.30
  bank                      774      941       1.22
  logic                      69      100       1.45
  mixed                      19       23       1.21
  all                      2279     2845       1.25

  Hold buffer area 224.1 um2

Release 1.1 had 9,181 buffers in 5,157 strings (4,642 on scan inputs, 3,403 on D pins, 35 at banks, 1,005 in logic, 55 at output ports, 41 mixed) and 736.5 um2 of them. Three changes took them down. The chains are stitched again along the built tree, so that 12,959 of 14,783 scan hops stay on one leaf and need no hold cells, and the scan strings fell from 3,143 to 398. The repair pads only the ends that miss its margin. And it may use the kit's delay cells HB1xp67 to HB4xp67, which give a buffer's delay for about half its internal power: 2,731 of the 2,845 hold buffers are delay cells, and the other 114 are BUFx2 and BUFx4.

The sampled hold paths at FF (``make hold_paths``)::

  class        mode      rows    skew     ocv    hold buffers   no buf   slack   least
  D            func        10     6.2    34.0     2.2    52.9     27.2    26.4    15.9
  bank         func        10    -3.9    19.7     1.6    57.7     49.7    31.6    18.9
  logic        func        10    -1.2    28.5     2.0    43.6     50.7    31.4    22.5
  scan_input   func        10    14.6    27.0     2.1    47.5     34.6    23.0    14.7

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (record 14)
     - release 1.2
   * - setup slack, ``func`` at SS (sign-off)
     - +35.6 ps
     - +38.4 ps
   * - hold slack, worst corner (sign-off)
     - +10.9 ps (FF)
     - +4.5 ps (FF, ``cfg_wdata[14]`` to ``u_cfg_port.request_wdata[14]``)
   * - setup slack, ``shift`` at SS (sign-off)
     - +354 ps
     - +436 ps
   * - clock slew at TT (sign-off)
     - 28.3 ps
     - 36.8 ps
   * - SLVT share of standard cells (own check)
     - 7.93%
     - 5.33% of 60,709
   * - standard cells and their area (sign-off's table)
     - 66,936, 10,783.8 um2
     - 60,709, 9,967.3 um2
   * - leakage at SS, full load (own power check)
     - 1.13 mW
     - 0.33 mW
   * - static IR drop, VDD and VSS
     - 1.68% and 1.20%
     - 1.47% and 1.18%
   * - routed wire length
     - 564,813 um
     - 569,522 um
   * - scan
     - 16 chains, 0.11% spread, shift simulation passes
     - 16 chains, 0.11% spread, shift simulation passes
   * - clock gating
     - 99.45%
     - 99.45%

The worst hold path of sign-off is an input of the register port. Its budget counts from the ``cfg_clk`` register nearest the mean, and sign-off, which loads one corner at a time, picks that register at each corner: ``scan_lockup_0`` at FF, whose clock comes 8.5 ps earlier there (233.5 against 242.0 ps) than that of ``u_cfg_port.request_wdata[1]``, the register nearest the mean at SS, which the flow picks with both corners loaded. The flow therefore repaired these inputs to its 10 ps margin against a later reference, and sign-off finds 4.5 ps. In release 1.1 both picked registers closer in arrival, because ``cfg_clk``'s registers then lay within 17 ps at FF, against 24 ps now. The hold still passes at every corner; it is listed below.

Closing sign-off
----------------

The closing whole sign-off was made on a clean checkout of commit c72085e, with an empty home folder and ``THREADS=8``, by one command::

  make signoff SIGNOFF_OPTIONS=--record

``make`` built every stage from the committed files, the hand-off included, then ran the whole sign-off and the own checks on the ECO stage's final layout. It took 39 minutes 36 seconds and exited 0. The GDS has the SHA-256 6c97a1040611a91573eea4c612981dd363286d73f43aa06b97a03b22ca987f47, as in the repository's own build of 01f505d. The run wrote ``runs/signoff.csv``, so the ``record`` check was not compared in it::

  PASS  rebuilt      5 of 5 items passed, 1 s
  PASS  slack        36 of 36 items passed, 777 s
  PASS  drc          3 of 3 items passed, 1342 s
  PASS  clocks       16 of 16 items passed, 1435 s
  PASS  ir           2 of 2 items passed, 1461 s
  PASS  mutants      2 of 2 items passed, 1516 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tomah_me: 29 passed; not applicable: frozen, antenna, levels, faults, record

The items of the ``ir`` check in its report::

  drop/VDD  1.4689 % (at most 2), 10.3 mV at _5167_ (168.669, 0.54)
  drop/VSS  1.1759 % (at most 2), 8.23 mV at u_best.u_macro (317.132, 10.704)

The own checks passed after it: clock gating 99.45%, SLVT 5.33%, the shift simulation through all 16 chains, the power check (22.884, 3.509 and 1.831 mW), the four-state runs and the clock gate watch.

A first run from a clean checkout of 01f505d was stopped after sign-off's ``rebuilt`` check had failed. The views committed in 7225b0d were those of layout D, and the bank change of 01f505d had moved the timing views and the reference register of the standalone constraints. The views of 01f505d were committed as c72085e, and the run was made again.

The figures of the record changed with the layout: setup slack from 0.035562 to 0.038411 ns, hold slack from 0.010872 to 0.004469 ns, standard-cell area from 10,783.8 to 9,967.3 um2, power at TT from 73.65 to 67.05 mW and wire from 564,813 to 569,522 um (0.8% more).

What is open or unchecked
-------------------------

* The clock buffer power at TT is 6.10 mW against the target of 6.0 mW. Three different changes missed it (E, F and G above), and it stands as a row of ``signoff/pending`` of the project's own, with its best figure and what limits it.
* Sign-off's worst hold slack fell from 10.9 to 4.5 ps, on the register port's inputs, because the flow and sign-off count their budgets from different ``cfg_clk`` registers at FF (above). The flow's hold margin was not changed.
* The bank strings hold 941 hold buffers, against 35 in release 1.1, because the banks stand less far ahead of their registers at FF than at SS.
* The leaf moves for the port registers are judged on placement estimates at the clock tree stage. On the routed layout the port registers stood up to 17.6 ps off the mean at FF, against the 15 ps goal of the moves.
* ``clk``'s skew rose from 43 to 66 ps at SS, which costs no slack here but widens the window that integration sees at the port registers' neighbours.
* The items of record 14 still stand. The 52% starting utilization misses (DR-3). Sign-off's RTL comparison leaves 921 of 46,091 points to random cycles, which ``make equivalence_lanes`` proves one by one (9,212 registers paired for 9,023 flops on this layout's placement). Sign-off's DRC deck ran on 78 of the die's 387 windows and left 49,986 markers in 14 stock rules unjudged, as it states. The SRAMs' timing and power are estimates from typical views.
