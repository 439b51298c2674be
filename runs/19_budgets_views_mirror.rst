Port budgets by corner, timing views held to the netlist, and a mirrored copy
=============================================================================

Release 1.2 left three gaps between the block as sign-off times it and the block as the flow and integration see it. The flow counted every port budget from one register for both corners, while sign-off takes the register nearest the mean arrival at each corner, so the flow's 10 ps hold repair stopped 5.5 ps short on the ``cfg_wdata`` inputs at FF. The timing views left the OCV derate out of their clock-to-output arcs and were compared with the netlist at one table point. The abstract declared no SYMMETRY. This record follows the changes that closed them through five layouts, and gives the figures of the last one, which is the layout of release 1.3. The logic is still that of commit b931cde, and the testbench is as locked.

Unless a row names another run, the figures come from the final stage of the layout that ``make`` builds from commit 82fd489 and from sign-off runs with ``--only slack,electrical`` and ``--only power`` on it. The whole closing sign-off follows under "Closing sign-off".

Reference registers by corner
-----------------------------

Sign-off loads one corner at a time and counts each port budget from the register nearest the clock's mean arrival at that corner. The flow loaded both corners in one mode, so ``at_mean_arrival`` gave one register for both. Every port of a clock shares its reference, so in each mode the 401 ports timed against ``clk`` and the 76 timed against ``cfg_clk`` all change reference between corners. The table gives the registers from sign-off's constraints as read (``timing/MODE/CORNER/effective.sdc``, the same in ``func`` and ``shift``) and from the flow's final timing.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - release 1.2, flow
     - release 1.2, sign-off
     - release 1.3, flow
     - release 1.3, sign-off
   * - ``clk``
     - SS
     - ``g_lane[7].u_lane.input_src[62]``
     - ``g_lane[2].u_lane.input_src[6]``
     - ``g_lane[8].u_lane.pair_stage[2][1][10]``
     - ``g_lane[7].u_lane.row_stage[0][0][8]``
   * - ``clk``
     - TT
     - not timed
     - ``g_lane[9].u_lane.block_stage[0][1][9]``
     - not timed
     - ``g_lane[5].u_lane.block_stage[0][0][2]``
   * - ``clk``
     - FF
     - ``g_lane[7].u_lane.input_src[62]``
     - ``u_cluster.leaf_min_y[4]``
     - ``g_lane[3].u_lane.pair_stage[3][1][9]``
     - ``g_lane[8].u_lane.column_offset[1]``
   * - ``cfg_clk``
     - SS
     - ``u_cfg_port.request_wdata[1]``
     - ``u_cfg_port.cfg_rdata[15]``
     - ``u_cfg_port.cfg_rdata[10]``
     - ``u_cfg_port.cfg_rdata[10]``
   * - ``cfg_clk``
     - TT
     - not timed
     - ``scan_lockup_0``
     - not timed
     - ``u_cfg_port.request_wdata[1]``
   * - ``cfg_clk``
     - FF
     - ``u_cfg_port.request_wdata[1]``
     - ``scan_lockup_0``
     - ``scan_lockup_0``
     - ``scan_lockup_0``

The flow now times each mode at each corner in a mode of its own (``func_slow``, ``func_fast``, ``shift_slow``, ``shift_fast``) and reads each one's constraints with ``[at_mean_arrival CLOCK]`` replaced by the register nearest the mean at that corner (``corner_reference`` in ``flow/modes.tcl``). The hold repair of the tree stage, the routed repair, the final timing and the hand-off's standalone SDCs all take these budgets. The mean counts flops and latches at their active edge, which brings in the lockup latch ``scan_lockup_0`` at its falling edge, as sign-off does. A first version missed the latch's falling arrival in the report, and then picked another ``cfg_clk`` register at SS. The flow and sign-off now pick the same ``cfg_clk`` register at both corners. For ``clk`` many registers lie within a few hundredths of a picosecond of the mean and the two timers break the tie differently, but in the flow's timing the two picks arrive 0.03 ps apart at SS and 0.01 ps apart at FF. The old single register, ``u_cfg_port.request_wdata[1]``, arrives 5.0 ps before the ``cfg_clk`` mean at SS and 4.2 ps after it at FF on this layout.

The change was seen to fail once. The new final timing (``flow/final_timing.tcl``) on the layout of release 1.2, which the old flow had repaired against one register, reported the ``cfg_`` inputs short of the 10 ps margin at FF, at the same endpoint and within 0.1 ps of sign-off::

  timing: cfg_clk in fast counts its port budgets from scan_lockup_0/CLK, mean arrival 236.1 ps
  final: fast setup 296.7 ps (TNS 0.0), hold 4.5 ps (TNS 0.0)
  u_cfg_port.request_wdata[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  271.97  276.52    4.55 (MET)

Extraction
----------

The routed wires were extracted by the layout tool, whose extraction leaves out the resistance of the via cuts: with the kit's figures (17.2 ohms a cut on V1 to V3 down to 6.3 on V8) set on the cut layers, it wrote the same SPEF byte for byte. Sign-off extracts with them. The routed repair and the final stage now take an OpenROAD extraction of the DEF with the kit's via resistance (``flow/extract.tcl``), whose SPEF differs from sign-off's only in its date line, which the flow leaves empty. On the layout of release 1.2 the old SPEF put setup at SS 7.3 ps better than sign-off's, and on the first layout of this record it put hold at the bank inputs at FF up to 3 ps better (+10.2 ps where the new extraction read +7.2 ps), so the routed repair needed the new extraction to keep its 10 ps margin.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - flow setup SS / hold FF (ps)
     - sign-off setup SS / hold FF (ps)
     - outcome
   * - A0: budgets by corner, with the new extraction in the final stage and the routed repair still on the layout tool's
     - 37.1 / 7.2
     - not run
     - the bank inputs' hold at FF, repaired on the layout tool's extraction, read 7.2 ps on the new one
   * - A: the routed repair on the new extraction too, commit eda86da
     - 37.0 / 10.2
     - 37.0 / 9.5
     - ``slack`` and ``electrical`` passed; sign-off picked ``u_cfg_port.cfg_rdata[10]`` at SS where the flow picked ``u_cfg_port.u_ack_sync.stage1``
   * - B: lockup latch counted at its falling edge
     - 25.3 / 10.0
     - 30.3 / 9.6
     - passed; the flow's and sign-off's ``cfg_clk`` references equal at both corners
   * - C: M9 straps 0.104 um east for MY, commit 97dc948 without its timing setting, and again from 82fd489
     - 35.2 / 10.1
     - 40.2 / 9.7
     - passed; clock buffers 6.09 mW at TT; the layout of release 1.3
   * - D: gates with tied inputs timed input by input in every stage, commit 56f7993
     - 28.2 / 10.1
     - 28.3 / 9.6
     - ``electrical`` failed at four scan enable buffers (340.5 ps against 320 ps); the ``clk`` tree grew from 456 to 477 ps at the tree stage

Layout C was built twice, and the second build, from 82fd489, gave the same DEF byte for byte.

Flow against sign-off
---------------------

The table compares the flow's final timing with sign-off's on the layout of release 1.3. Sign-off's figure is the worse of its register and output checks.

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - flow (ps)
     - sign-off (ps)
     - difference (ps)
     - sign-off's path
   * - ``func``
     - setup at SS
     - 35.2
     - 40.2
     - -5.0
     - ``g_lane[1].u_lane.cost[26]`` to ``u_cost_select.lane_best[1][15]``
   * - ``func``
     - hold at FF
     - 10.1
     - 9.7
     - +0.4
     - ``u_src0.macro_wdata[10]`` to ``u_src0.u_macro/wd_in[10]``
   * - ``shift``
     - setup at SS
     - 435.5
     - 435.5
     - 0.0
     - ``cfg_rst_n`` to ``u_reset_cfg.u_sync.stage1``
   * - ``shift``
     - hold at FF
     - 10.1
     - 9.7
     - +0.4
     - ``u_src0.macro_wdata[10]`` to ``u_src0.u_macro/wd_in[10]``

Setup at SS differs by more than 2 ps. The flow's worst path, ``g_lane[4].u_lane.cost[1]`` to ``u_cost_select.lane_best[4][5]``, reads 35.2 ps in the flow and 41.0 ps in OpenSTA on the same netlist, SPEF and resolved constraints. The first stage that differs is ``u_cost_select._4373_``, an OA331x1 with two inputs on one net, at 48.7 ps in the flow against 44.1 ps. The layout tool times tied inputs as if they switched together, and OpenSTA one input at a time. Layout D timed them input by input in every stage and brought the pair within 0.1 ps, but its tree builder grew the ``clk`` tree by 21 ps and left four scan enable buffers over the slew limit, so the stages keep the default, which errs on the safe side. The timing views take the setting (below).

Timing views
------------

The layout tool writes a view with ``write_timing_model``. Written with derates of 1.0, 1.05, 0.95, 1.5 and 0.5 on cells, on wires and on the SRAMs alone, its setup, hold, pulse width and minimum period tables moved with every derate, and its clock-to-output delays, in the late groups and in the early groups with an ``sdf_cond``, and its clock tree latencies did not move at all (484 tables in each view). ``flow/views.tcl`` therefore writes each view twice, with and without the derates, and times every output's arrival and every clock edge's latency both ways. ``scripts/derate_view.py`` then multiplies each undrated table by the cell and wire derate and adds the arc's own share of any other derate, taken as the derated figure less the plain derate of the undrated one. On this layout every clock-to-output and tree figure came out exactly 1.05 or 0.95 times its undrated figure, so no view arc passes through an SRAM and every share is 0.000 ps. The views of ``shift`` are written the same way from ``constraints/shift.sdc``.

The views asked up to 10.3 ps more setup than the netlist needs on ``ref_tvalid``, and a few picoseconds on ``src_tuser``, ``mv_tvalid``, ``cu_tready`` and ``ref_tuser`` (record 09 had found 3 to 11 ps on these inputs). Their paths pass gates with two inputs on one net, ``u_ref_ingest.u_skid._0762_`` (AO221x1) and ``_0765_`` (AO32x1) on ``ref_tvalid``, which the layout tool times as switching together, at 52.1 and 54.9 ps, where OpenSTA takes one input at a time, at 46.8 and 50.2 ps. With the layout tool's setting for single inputs in the view sessions (``VIEW_TIMING`` in ``tools/tools.mk``) the stream controls' setup agrees with the netlist within 0.12 ps.

At the largest load of the tables, 92.16 fF, the FF views gave 17 earliest outputs 4.3 to 5.3 ps earlier than the netlist (``cu_tdata[29]`` and five others, 1.01 to 1.25 times the bound), because the layout tool takes the BUFx2's effective load as 85 to 87 fF where OpenSTA takes 92.5 fF. No delay calculator of the layout tool changed its figure. The BUFx2 that drives every output reaches the 320 ps slew limit at SS at about 42 fF, so the views' output tables and ``max_capacitance`` now stop at the next table load, 46.08 fF.

The check (``make handoff_check``) times each view alone in a wrapper in OpenSTA with no derate, and the final netlist with its SPEF, the mode's constraints without their driving cells and path bounds, and sign-off's derates, one netlist session for each output load. The clock gates' clock arcs are taken without their enable condition in a copy of the sequential libraries, as sign-off takes them, because with the scan enable held at 1 the timer would stop the clock at every gate in ``shift``. A first version timed every load in one session, and its output figures then depended on the order of the loads (``scan_out[15]`` at 1.44 fF: 9.16 ps of transition after a smaller load, 12.43 ps in a fresh session). The grid is three input transitions, taken on every input and the clock pins, by three output loads, from each view's tables.

.. list-table::
   :header-rows: 1

   * - view
     - grid
     - figures
     - worst setup / hold (view against netlist, bound)
     - worst output / transition
     - clock
   * - ``func`` at SS
     - 5, 40, 319.5 ps by 0.0345, 1.44, 46.08 fF
     - 22,270, all within bounds
     - ``src_tdata[30]`` +0.24 / 2.00 ps; ``scan_in[8]`` +0.18 / 2.97 ps
     - ``cu_tdata[28]`` earliest -2.08 / 6.39 ps at 46.08 fF; fall transition -3.52 / 13.01 ps
     - ``clk`` high pulse +0.23 / 2.00 ps
   * - ``func`` at FF
     - 5, 40, 319.4 ps by 0.0345, 1.44, 46.08 fF
     - 22,270, all within bounds
     - ``ref_tdata[74]`` +0.20 / 2.00 ps; ``ref_tdata[74]`` -0.15 / 2.14 ps
     - ``cu_tdata[28]`` earliest -2.12 / 3.69 ps at 46.08 fF; fall transition -3.63 / 6.62 ps
     - ``clk`` low pulse +0.05 / 2.00 ps
   * - ``shift`` at SS
     - as ``func`` at SS
     - 22,270, all within bounds
     - ``src_tdata[30]`` +0.24 / 2.00 ps; ``scan_in[14]`` -0.12 / 2.07 ps
     - as ``func`` at SS
     - ``cfg_clk`` low pulse -0.25 / 2.00 ps
   * - ``shift`` at FF
     - as ``func`` at FF
     - 22,270, all within bounds
     - as ``func`` at FF
     - as ``func`` at FF
     - ``cfg_clk`` low pulse -0.07 / 2.00 ps

Input capacitances agree within 0.0001 fF. Each view's report in ``build/tomah_me/checks/handoff/`` lists every point with its transition and load, for example::

  timing_view func fast: point 5 ps, 46.08 fF: 2392 figures, 0 misses; worst earliest output of cu_tdata[28] against clk at 5 ps, 46.08 fF: 366.974 ps in the view, 369.093 ps in the netlist, -2.119 ps against 3.691
  timing_view func fast: PASS, 22270 figures within their bounds

The minimum period in the views is the layout tool's own figure, the period less the worst setup slack between the clock's registers with the 30 ps uncertainty and the derates. It agrees with OpenSTA's within 0.06 ps. The minimum pulse widths follow the layout tool's definition, which the check computes from the netlist: the worst over every clock pin of the cell's larger pulse width group, with the late and early latencies of the two edges and no common-path credit. OpenSTA's own pulse width check, which sign-off runs, credits the common path and reads 68.6 and 86.4 ps for ``clk`` at SS where the view gives 154.3 and 154.2 ps, so the check reports that figure beside the one it holds. On the views of release 1.2 the new check failed every one of the 1,071 clock-to-output figures at each corner, which the derates now cover.

The fault runs each failed as they should, on all four views: a view without ``mv_tvalid``, a view with one clock-to-output table divided by its late derate (``MISS latest output of cu_tvalid``, -29.9 ps against a 6.5 ps bound on the views of release 1.2 once derated), a view with one setup point moved by 50 ps, and a view without ``clk``'s pulse width.

A mirrored copy
---------------

``make mirror_check`` places the hand-off GDS as an R0 copy at x = 0 and as an MY copy whose east edge faces the R0 copy's, at the closest origin where its M9 straps lie on the chip's, and draws the chip's M9 straps over both. It compares each copy's pin shapes and labels with the abstract, placed and mirrored, checks the pins' edges and order, their M4 and M5 tracks, the gates' 54 nm grid and the straps, and runs the kit's KLayout deck over a 2 um band inside each east edge and the strip between them. The window is clipped 1.5 um wider than that, beyond the deck's longest local reach of 1 um, and flattened, and only markers that touch the window count. The deck's latch-up rule reaches 30 um, so every marker of the pair must also be one of a single R0 copy clipped alike, or its mirror image.

On the layout of release 1.2 the MY copy at the origin that puts its straps on the chip's left its 368 M5 pins 16 nm off the R0 copies' tracks and its gates 8 nm off their grid. The block is 423.9 um wide, which is no whole number of 48 nm tracks, and 43.2 um is 900 tracks, so no MY origin could keep both. Moving the block's M9 straps 0.104 um east makes the MY offset 16.524 um, where the straps, the tracks and the gate grid all line up::

  frame: R0 copy at x = 0 and MY copy at x = 448.524 um, a pitch of 448.524 um with a gap of 24.624 um
  mirror_pins: MY VDD: 10 of 10 straps on the chip's VDD straps
  mirror_pins: MY copy: 368 of 368 M5 pins on the tracks
  mirror_pins: gate centres on the 54 nm gate pitch: R0 at 27 nm and MY at 27 nm
  drc: 2278 markers in the window, 1139 on the single copy's band, 0 new, 0 of the expected missing
  mirror_check: PASS

The markers in the window are those of the copy itself, in rules that sign-off's DRC leaves unjudged because stock blocks break them too (LIG.S.4-5, M1.S.2, M4.S.5, V5.M6.AUX.2, V6.M7.AUX.2 and V7.M8.AUX.2). The deck also passes the two copies when they touch, so the 24.624 um gap comes from the M9 grid alone. The fault run moves the MY copy one grid step closer, so that the copies overlap, shifts it 0.054 um off the grid, moves a pin of the abstract, and overlaps the copies by 0.5 um, which adds 39,184 markers in 24 rules. The abstract now declares SYMMETRY Y, and the abstract check fails on one that declares X Y.

The deck ran on the window only, not on two whole copies.

Targets
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (records 17 and 18)
     - release 1.3 (this record)
     - target
     - status
   * - whole sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS
     - met
   * - sign-off's worst setup slack at SS
     - +38.4 ps
     - +40.2 ps
     - at least 0
     - met
   * - sign-off's worst hold slack at FF
     - +4.5 ps
     - +9.7 ps
     - at least +9.0 ps
     - met
   * - flow against sign-off, worst setup at SS and hold at FF by mode
     - not compared
     - three pairs within 0.4 ps, ``func`` setup 5.0 ps apart and traced
     - within 2 ps, or traced
     - met, one pair traced
   * - timing views held to the netlist
     - one point, outputs 34 to 52 ps optimistic undrated
     - four views at nine points each, every figure within its bound
     - 2 ps or 1%, transitions and capacitances 5%
     - met
   * - timing views of ``shift``
     - none
     - built, in ``views/``, held as above
     - built and held
     - met
   * - the views' clocks
     - not compared
     - minimum period and pulse widths of both clocks held within 0.25 ps
     - present and held
     - met
   * - SYMMETRY of the abstract
     - none
     - Y, with an MY copy checked
     - Y
     - met
   * - port registers off their clock's mean, SS / TT / FF
     - 14.4 / 15.6 / 17.6 ps
     - 14.5 / 17.4 / 19.4 ps
     - within 30 ps
     - met
   * - scan chains and the shift simulation
     - 16 chains, 0.11% spread, all shift
     - 16 chains, 0.11% spread, all shift
     - within 5%, all shift
     - met
   * - flops behind clock gates
     - 99.45%
     - 99.45%
     - at least 90%
     - met
   * - SLVT share
     - 5.33%
     - 5.29%
     - at most 25%
     - met
   * - static IR drop, VDD / VSS
     - 1.47% / 1.18%
     - 1.42% / 1.18%
     - at most 2%
     - met
   * - clock buffer power at TT, full load
     - 6.10 mW
     - 6.09 mW
     - at most 6.10 mW (6.0 mW in ``signoff/pending``)
     - met; the 6.0 mW row stays open
   * - standard-cell power at SS, full load
     - 22.88 mW
     - 22.51 mW
     - at most 22.88 mW
     - met
   * - idle and quarter load against full load
     - 8.0% and 15.3%
     - 8.1% and 15.4%
     - at most 15% and 40%
     - met
   * - hold buffers
     - 2,845
     - 2,855
     - at most 3,000
     - met
   * - RTL comparison points left to random cycles
     - 921 of 46,091
     - 116 of 46,091
     - none set
     - recorded
   * - routed wire
     - 569,522 um
     - 562,910 um
     - none set
     - recorded

The outline, margins, pins and layers are those of release 1.2, but for the M9 straps, which moved 0.104 um east. The logic is that of b931cde and the testbench is as locked (``signoff lock`` passed). The clock buffer power and the hold buffers come from ``make analysis`` on sign-off's power table of the closing run, and the SS powers from the own power check of the same run.

Closing sign-off
----------------

``make signoff SIGNOFF_OPTIONS=--record`` ran twice from a clean checkout with an empty home folder and 8 threads. The first run, on commit 2ceb147, failed at once in ``rebuilt``, because the session that records each corner's reference register wrote its copies of the constraints into the hand-off folder::

  FAIL  rebuilt      5 of 6 items passed, 2 s
          fail views/*.sdc: 4 files are committed and 8 built: constraints_func_fast.sdc, constraints_func_slow.sdc, ...

Every other check that had run passed, and the run was stopped after ``macros``. Commit c7f26f2 moves that session into a folder of its own. The second run, on c7f26f2, built the layout of 82fd489 again, DEF for DEF, and took 27 minutes 56 seconds in all::

  PASS  slack        36 of 36 items passed, 270 s
  PASS  clocks       16 of 16 items passed, 855 s
  PASS  mutants      2 of 2 items passed, 915 s
  SIGNOFF PASS tomah_me: 29 passed; not applicable: frozen, antenna, levels, faults, record
  clock_gating: PASS, 99.45% gated against a floor of 90%
  vt_share: PASS, SLVT is 5.29% of 60744 standard cells against a ceiling of 25%
  scan: PASS, 16 chains shift as traced, spread 0.11%
  power: PASS, every ratio to full within its limit

It wrote 20 figures to ``runs/signoff.csv``. The own checks of ``make checks CHECK_STAGE=final`` passed, the four-state run and the clock gate watch among them.

Not run
-------

The flow's setup at SS stays 5.0 ps below sign-off's, as traced above. The mirrored frame's DRC covers both east edges and the strip between them, not two whole copies. Sign-off's DRC ran on 78 of the die's 387 windows, as it states.
