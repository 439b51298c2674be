Clock tree from the west trunk
==============================

The design plan (section Floorplan) brings ``clk`` in at the west edge on a trunk to the centre, hangs the SRAMs on the register tree beside the flops that read them, and keeps each interface's port registers within 30 ps of the mean arrival. These runs chose how the clock tree stage builds that. All were made at ``LANES=10`` on the placed design of one RTL snapshot, and the figures come from the stage's own clock report at placement estimates, with each register's arrival taken midway between its early and late arrival.

Of the 14,793 ``clk`` sinks, 14,709 sit behind 260 clock gates. The layout tool builds trees only on the nets that it is given once the trunk is laid, and it balances each given net on its own.

.. list-table::
   :header-rows: 1

   * - trial
     - clk skew, slow / fast (ps)
     - worst port register off the mean (ps)
     - hold buffers
   * - trunk's last net alone
     - 1,442 by the builder, and 6.2 ns of slew at the gated registers
     - not timed
     - not repaired
   * - trunk's last net and every gated net in one call
     - 566 by ``report_clock_latency`` (derates included)
     - not timed
     - not repaired
   * - gated nets first, then the trunk's net, skew bound 30 ps
     - 39 / 57
     - 17
     - not repaired
   * - the same without the skew bound
     - 155 / 101
     - 45
     - 5,807
   * - banks tied straight to their read gate's clock net
     - 182 / 115
     - 61
     - 7,175
   * - banks through a buffer at their read registers, fed from the read gate's clock net
     - 43 / 57 at the registers, banks 60 to 80 ps late
     - 12
     - 10,654
   * - banks through a buffer at their clock pin, fed from the nearest net into a clock gate
     - 39 / 57
     - 16
     - 6,044

Building the gated trees first lets the trunk's tree balance against their delay, which took the skew from hundreds of picoseconds to 39 ps. The skew bound is needed, because without it the builder spends skew on setup and moves the port registers off the mean. A bank's clock pin loads 25 fF, so tied straight to a leaf it delayed every register on that leaf and moved the ``ref_`` registers 61 ps off the mean. Each bank therefore gets its own buffer. Fed from the read gate's net at the read registers, that buffer drove 84 um of wire to the clock pin at the bank's far end, which made the banks late and doubled the hold buffers at their inputs. The stage now feeds each bank from the nearest net into a clock gate, placed at its clock pin.

First sign-off timing
---------------------

The first routed layout met setup and hold in ``func`` at all three corners, but failed hold in ``shift``::

  fail hold/shift/SS: -0.051817 ns (at least 0), u_cfg_port.request_wdata[0]$_DFF_P_/QN to u_cfg_regs.access_wdata[0]$_DFF_P_/D; 16 of 30654 endpoints miss

In ``shift`` both clocks come from one tester edge, so the register port's crossings are timed like any other path, while the flow had repaired ``func`` alone, where they carry no hold check. ``cfg_clk`` reached its registers 175 ps ahead of ``clk`` (360 ps against 535 ps at the slow corner). The clock tree stage now delays the root of the ``cfg_clk`` tree by buffers until its mean arrival is within 20 ps of that of ``clk``. With that alone, ``shift`` hold failed by 130 ps from ``scan_in[0]`` into the first ``cfg_clk`` flop of chain 0, and 30 clock gate test enables, which hung on the ``scan_en`` port buffer outside its tree, were up to 455 ps against the 320 ps slew limit. Every stage after the tree now times both modes at both corners, so that hold repair sees the crossings and the scan inputs in ``shift``, and the ``scan_en`` tree takes in the clock gates' test enables.

The next sign-off run still failed ``shift`` hold by 43 ps at the slow corner, with ``cfg_clk`` now about 100 ps later than ``clk``, although the flow's own timing showed the two within 40 ps and 5.7 ps of hold slack. The sign-off timer had warned about the parasitics::

  [WARNING STA-1652] .../parasitics/SS.spef line 673832, pin cfg_clk_delay_8:8 not found.

682 nets (the trunk, the ``cfg_clk`` delay chain, the bank clock buffers and the ``scan_en`` tree) had the same names as the buffers that drive them. The SPEF reader took those nets' nodes for pins of the buffers and left the nets without wire, so sign-off saw the trunk faster than it is. Every net made by the flow is now named apart from its driver (``_out``).

Scan enable slew
----------------

With the wires back, sign-off failed the slew limit of 320 ps at 52 scan enable pins at the slow corner, up to 462 ps at ``u_cfg_regs.acknowledge_rdata[5]``. The flow had not seen them, because both modes hold ``scan_en`` by case analysis and the timer then leaves its nets out of the slew checks. Two things were wrong with the ``scan_en`` tree. Its clusters were cut on the first placement, before timed placement moved the ``cfg_regs`` flops about 200 um west beside the register port, so one leaf net spanned 205 um. And its BUFx4 leaves drove 24 pins each. The tree is now built after timed placement, with ``scan_en`` kept whole through it so that the placer's own repair does not buffer it, with 16 pins a buffer and leaf clusters of at most 60 um. Sign-off then passed slew and capacitance in both modes at every corner. BUFx8 throughout took the placed utilization to 52.0%, at the floorplan check's bound of 52%, so the leaves are BUFx4 and only the upper levels BUFx8, which gives 51.8%.

Clock slew
----------

On that layout sign-off's ``clocks`` check failed the 60 ps clock slew limit at the typical corner at 13 pins, up to 81.5 ps at ``u_aligner.span_row[1][2]``. Its leaf net held 11 registers from x = 170 um to 195 um, on both sides of the window bank ``u_win2`` (174 um to 191 um), so the routed leaf crossed the bank. The stage's clock report now gives the slowest edge at a register clock pin, which read 81.3 ps there at the slow corner. The tree builder now keeps each cluster within 16 um, under a channel's width, and the slowest edge fell to 27.7 ps. Setup slack on the extracted wires rose from 7 to 37 ps, and the clock buffers and hold buffers added 368 um2.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - ``clk`` insertion, mean over the registers
     - 513 ps
     - 299 ps
   * - ``clk`` skew over the registers
     - 61 ps
     - 55 ps
   * - worst ``clk`` port register off the mean (``src_``)
     - 26 ps
     - 24 ps
   * - ``cfg_clk`` insertion and skew
     - 519 ps, 7 ps
     - 273 ps, 8 ps
   * - banks off the ``clk`` mean
     - -108 to +16 ps
     - -72 to +1 ps
   * - slowest edge at a register clock pin
     - 27.7 ps
     -

These are the flow's own figures on the extracted wires of the routed layout. The port registers are not on branches of their own, but the balanced tree keeps them within 26 ps of the mean. Sign-off's ``slack``, ``electrical`` and ``clocks`` checks passed on the same layout in both modes at the three corners, with 39 ps of setup slack, 4 ps of hold slack, port registers at most 26 ps off the mean and 20.8 ps of clock slew at the typical corner. The hold repair inserted 9,997 buffers in 5,219 strings. Of these, 2,663 end at scan inputs, 2,529 at data inputs or the logic ahead of them, and 27 at bank pins.
