Metal revision 0x01: STATUS[3] CU_STALL in spare cells
=======================================================

Release 1.4 froze a base with 42 spare groups, a revision field that metal sets and a metal-only ECO stage, but nothing had been released from them. This record follows the first functional change on that base. The register port gains STATUS[3] CU_STALL, which notes that the encoder held a CU beat, and REVISION moves to 0x01. The change is made in the metal and via masks alone: 13 spare cells and one tie cell are wired into the design, and no cell is added, removed or moved.

Unless a row names another run, the flow's figures come from ``make metal`` on commit 6167f38, which builds the layout of release 1.5 (commit 207ffd3 builds the same layout), and the sign-off figures from the closing run under "Closing sign-off".

Specification and RTL
---------------------

The Tomah-ME interface gained CU_STALL in the STATUS table, REVISION 0x01 in INFO, CU_STALL among the bits that a core reset restores, and the window in which an access meets a stall, with two new rows of "Requests that meet". A read or a clearing write acts at one ``clk`` edge after the ``cfg_clk`` edge that raises ``cfg_req`` and before the edge that raises ``cfg_ack``, and a stall sets the bit at its own edge, because no register stands between ``cu_tready`` and the bit. The model's REVISION is 0x01.

The RTL change came after the specification (commit 5bb662e). Release 1.4's text of the three files that changed is kept in ``base/rtl/``, from which the base layers are built::

  rtl/cfg_regs.sv | 26 ++++++++++++++++++++++++++
  rtl/revision.sv |  2 +-
  rtl/tomah_me.sv |  2 ++

  +  assign cu_stall       = cu_tvalid & ~cu_tready;
  +  assign clear_cu_stall = write & (access_addr == ADDR_STATUS) & access_wdata[3];
  +
  +  always_ff @(posedge clk) begin
  +    if (rst) begin
  +      cu_stall_flag <= 1'b0;
  +    end else if (cu_stall) begin
  +      cu_stall_flag <= 1'b1;
  +    end else if (clear_cu_stall) begin
  +      cu_stall_flag <= 1'b0;
  +    end
  +  end
  +
  +  stall_over_clear : assert property (@(posedge clk) disable iff (rst)
  +    (cu_stall && clear_cu_stall) |=> cu_stall_flag);
  +  stall_meets_clear : cover property (@(posedge clk) disable iff (rst)
  +    cu_stall && clear_cu_stall);
  ...
  +        read_value[3]    = cu_stall_flag;
  ...
  -  localparam logic [7:0] REVISION = 8'h00;
  +  localparam logic [7:0] REVISION = 8'h01;
  ...
  +    .cu_tvalid         (cu_tvalid),
  +    .cu_tready         (cu_tready),

The RTL has the layout's registers: one new flop and no pipeline register. The base still builds from release 1.4's RTL to the bytes of record 22: its synthesized netlist is unchanged byte for byte, and its routed GDS has the SHA-256 660a0bd5..., so no stage of the base ran again.

Testbench
---------

The testbench left the lock for this release. Its changes add to it, or change what it expects of STATUS[3] and INFO[15:8] (commits de8aa42, d64372a and 6167f38)::

  model/tomah_model_pkg.sv |   4 +-
  tb/tb_scoreboard.svh     |  97 ++++++++++++++++++++++++++
  tb/tb_stream_checks.svh  |  55 +++++++++++++++
  tb/tb_tests.svh          | 178 ++++++++++++++++++++++++++++++++++++++++++++---
  tb/tomah_me_tb.sv        |   1 +
  tb/tomah_me_tb_pkg.svh   | 121 ++++++++++++++++++++++++++++++++

The changed lines are the two whole-word STATUS checks, which now take bit 3 from the CU_STALL prediction, the INFO checks, which compare with ``info_value`` (REVISION 0x01), and the STATUS reads that now go through the monitor. Two row starts in a row inside a vector transfer, added as the last part of ``+test=core_reset``, kill the control mutant ``skid_buffer.sv:126`` of the second draw. They were first a run of their own, but sign-off's ``design`` check allows the bench twelve runs, which CI found. The whole diff closes this record. The verification document, "Revision field and CU_STALL", gives the prediction rule, the probes, the directed steps and the fault runs, each of which fails the bench. Every run passes with its least number of decided reads:

.. list-table:: CU_STALL reads of each run, Verilator
   :header-rows: 1

   * - run
     - reads
     - decided
     - least
   * - ``random +seed=1``, ``+seed=2``
     - 23, 59
     - 22, 57
     - 12
   * - ``backpressure``
     - 226
     - 223
     - 100
   * - ``regs``
     - 35
     - 35
     - 32
   * - ``core_reset``, ``cfg_reset``
     - 4, 5
     - 4, 5
     - 4
   * - the other six runs of release 1.4
     - 1
     - 1
     - 1

The clearing write that meets a stall in its own cycle is the RTL's cover ``stall_meets_clear``, reached in ``+test=regs`` and ``+test=backpressure``, and its assertion ``stall_over_clear`` holds there. The ports can't show that case, so the netlists carry it through their proofs against the RTL.

The edit list
-------------

``eco/metal_01.eco`` gives each edit its reason. Its logic is:

* group 30, 12 um from the CU stream's pins: the stall, ``cu_tvalid`` and not ``cu_tready``, in a NOR2 fed by ``cu_tvalid``'s register (its QN, ``_3493_``) and by ``cu_tready`` behind the base's hold buffer, its input buffer and the group's own buffer; the next state ``rst_n & (stall | flag & keep)`` in the AO32, with ``rst_n`` from ``net8712`` of the core reset tree beside the group; the flag in ``spare_30_flop_0``, and its true value from an inverter.
* group 21, beside FRAME_ERROR's clear: a write to STATUS (NOR2 of ``net8788``, the inverse of the write strobe, and ``net2631``, the inverse of the STATUS address match), and the keep term, low for a write of 1 to bit 3 (NAND2 with ``access_wdata[3]``, ``u_cfg_regs._172_``); bit 3 of the read value, the old bit or STATUS and the flag (OAI21 on the old bit's inverse ``u_cfg_regs._102_``), whose inverse from the group's inverter drives the INVx4 ``u_cfg_regs._394_``, which keeps driving the long wire to the read data register.
* groups 24 and 27: the keep term east through two buffers and the flag west through two inverters, along the row at 14 um, 112 um between the groups.
* REVISION bit 0 moved from its tie-low cell to its tie-high cell.

.. list-table:: Spares used
   :header-rows: 1

   * - group
     - cells used
     - cells left, all on the group's tie-low net
   * - 21
     - NOR2, NAND2, OAI21, INV
     - 9: INV, BUF, AOI21, XOR2, AO22, AO32, 2 SDFH, ICG
   * - 24
     - BUF, INV
     - 11
   * - 27
     - BUF, INV
     - 11
   * - 30
     - BUF, NOR2, AO32, SDFH, INV
     - 8: INV, NAND2, AOI21, OAI21, XOR2, AO22, SDFH, ICG

The other 38 groups are whole (``make check_spares CHECK_STAGE=final``)::

  spares: PASS, 42 complete groups, 13 spare cells used in groups 21, 24, 27, 30, 38 groups whole, REVISION 0x01

The flop is off the 16 chains, because its scan enable and scan input stay on the group's tie-low net. The scan check lists it as a functional flop off the chains, and the gating check as a flop that no gate stands in front of. The reach from every cell to a whole group stays 35.83 um over all 42 groups. Counted over the 38 groups that stay whole it is 56.11 um (1,842 cells over 40 um, the farthest ``rebuffer9297`` from ``spare_28_``), which the check prints and does not judge.

The ECO stage
-------------

The stage needed two changes for this list. It gained a ``net`` edit, because a spare's output has no net to connect to. And the router moved untouched clock nets: with the clock nets free it re-routed four of them around the new wires in the register block, so the stage now holds the clock nets as fixed wiring and the plain nets as special wiring while it routes. It then re-routes the 26 touched nets and nothing else::

  eco: the edits touch 26 nets: _3493_, clknet_leaf_89_clk_trunk_4_out, net2631, net3797, net8712, net8788, ...
  eco: 66004 other nets held as special wiring and 512 as fixed wiring in 0.9 s
  eco: 13 new nets routed with the spacing of CTS_NDR_0
  eco: 0 router markers, 0 antenna violations
  eco: every instance of the base keeps its master, place, orientation and status
  eco: 26 nets differ from the base in their wiring, 0 of them untouched

The long wires run along the row at 14 um over the channels and banks between groups 21 and 30. The incremental global route first left an overflow of 8 there and, after rerouting with the nets around it, 2 gcell edges over their adjusted capacity by 2 tracks, all with free tracks, and the detailed route is clean.

``make metal_eco_fault`` shows the stage stopping on seven bad lists, two of them new: a ``net`` edit on a taken name, and release 1.5's list without the line that connects ``spare_30_ao32/A3``::

  eco: FAIL, line 1 of net_taken.eco: net net8788 exists already
  eco: FAIL, the edits leave input spare_30_ao32/A3 floating

The router keeps a new wire only at the minimum spacing from a clock wire that it may not move. ``make check_eco_spacing`` measures the touched nets' wires against the clock wires on each layer (``scripts/ndr_spacing.py``; ``make ndr_spacing_fault`` shows it failing on the base once the rule asks ten times its spacing). Three routes were tried:

.. list-table::
   :header-rows: 1

   * - route of the touched nets
     - wire pairs inside the clock rule
     - setup at SS, flow
   * - plain
     - 13
     - +26.7 ps
   * - all 25 signal nets with the clock tree's rule (``CTS_NDR_0``, double spacing)
     - 4
     - -39.2 ps: ``net8788`` detoured, 32.3 fF
   * - the 13 new nets with the clock tree's rule
     - 7: six on ``net8788``, one on ``u_cfg_regs.cu_stall_keep_1``
     - +32.1 ps

The last is the revision's route. Its 7 pairs stand at 0.032 um on M6 against the rule's 0.064 um. ``net8788`` is an old net that the stage routes again in full, and the router does not keep the rule's spacing from wires that it may not move. The coupling of these pairs is in the extracted parasitics that sign-off times. The item stays open as ``eco_clock_spacing`` in ``signoff/pending``.

The clock leaf
--------------

The flag must take ``clk`` from a leaf that is never gated off while the bit can be set, cleared or reset, and as a register that ``cu_tready`` reaches it is a port register, held within 30 ps of the clock's mean. The ungated leaves near group 30 are the leaves of ``cu_tvalid``'s register (``clknet_leaf_89_clk_trunk_4_out``) and of ``tail_valid``'s (leaf 88), both one sink each and at the same arrival, 2.3 ps before the mean at SS and 13.7 ps after it at FF. The leaf of FRAME_ERROR's flag near group 21 reaches 25.4 ps after the mean at FF, which leaves no room. Leaf 89 was chosen for its sink's margins: the worst paths through ``cu_tvalid``'s register kept 289.4 ps of setup at SS and 17.9 ps of hold at FF in the base, so a few picoseconds of added load cost nothing. Leaf 88 was not tried.

.. list-table:: Leaf 89 before and after the revision (``make metal``, clock_leaves.txt)
   :header-rows: 1

   * - figure
     - base
     - revision
   * - load at SS
     - 0.34 to 0.46 fF
     - 3.61 to 3.87 fF (2.96 fF of wire to the flop, 12 um north)
   * - ``cu_tvalid``'s register, arrival at SS (early / late)
     - 394.6 / 459.3 ps
     - 398.5 / 463.7 ps
   * - ``cu_tvalid``'s register, arrival at FF (early / late)
     - 261.9 / 301.8 ps
     - 263.8 / 304.0 ps
   * - the flag, arrival at SS and FF (late)
     - 
     - 464.7 ps, 304.9 ps

The CU stream's 74 registers (73 and the flag) stay within 2.7 ps of the mean at SS and 16.6 ps at FF in the flow (13.8 ps before).

The new paths
-------------

``make metal`` times every pin of every touched net, in both modes, at SS for setup and FF for hold, on the base and on the revision (``paths_before`` and ``paths``). The worst paths:

.. list-table:: Worst slack through the touched pins, ps, mode func (shift in brackets where it is the worse)
   :header-rows: 1

   * - path
     - setup SS, base
     - setup SS, revision
     - hold FF, base
     - hold FF, revision
   * - clear: write strobe to the flag (``rebuffer9320/Y`` to ``spare_30_flop_0/D``)
     - 256.8 at ``rebuffer9320/Y``
     - 35.3
     - 168.4
     - 137.5 on the keep term
   * - ``cu_tready`` to the flag
     - 
     - 187.4
     - 
     - 16.5
   * - ``cu_tready`` to ``cu_tvalid``'s register (``u_cu_merge._1485_/A``)
     - 83.1
     - 70.7
     - 20.9
     - 27.9
   * - launched at ``cu_tvalid``'s register (output port, the flag)
     - 289.4
     - 247.8
     - 17.9
     - 32.7
   * - launched at the flag (read path, next state)
     - 
     - 284.5
     - 
     - 77.4
   * - bit 3 of the read value (``u_cfg_regs._394_/A``)
     - 157.5
     - 93.5
     - 146.2
     - 161.2
   * - reset tree at the group (``rebuffer9225/Y``)
     - 202.3
     - 198.1
     - 208.5
     - 176.2

Hold at FF from ``cu_tready``, with its 0 ps minimum input delay, is met with no new cell: the first route, with ``cu_tready`` taken straight behind the base's hold and input buffers, missed the block's 9.0 ps by 5.1 ps (3.9 ps), and the group's buffer brought it to 16.5 ps. Setup from ``cu_tready``, with its 450 ps input budget, keeps 187.4 ps. The clear path runs from the core reset's register through the write strobe, two spare gates and the 112 um east to the flag, and it keeps 35.3 ps, above the block's worst setup path. The flow's worst setup at SS is +32.1 ps and hold at FF +9.7 ps, as in release 1.4.

Masks and base layers
---------------------

The GDS of the revision differs from the base's in 13 layers, all metal or via (``layers.txt``, ``scripts/gds_layer_diff.py``)::

  gds_layers: M1 (19/0) differs in 208 shapes, 98 only in the first and 110 only in the second, allowed
  gds_layers: M2 (20/0) differs in 736 shapes, 319 only in the first and 417 only in the second, allowed
  gds_layers: V1 (21/0) differs in 208 shapes, 98 only in the first and 110 only in the second, allowed
  gds_layers: V2 (25/0) differs in 188 shapes, 67 only in the first and 121 only in the second, allowed
  gds_layers: M3 (30/0) differs in 477 shapes, 139 only in the first and 338 only in the second, allowed
  gds_layers: V3 (35/0) differs in 105 shapes, 17 only in the first and 88 only in the second, allowed
  gds_layers: M4 (40/0) differs in 333 shapes, 63 only in the first and 270 only in the second, allowed
  gds_layers: V4 (45/0) differs in 100 shapes, 20 only in the first and 80 only in the second, allowed
  gds_layers: M5 (50/0) differs in 448 shapes, 100 only in the first and 348 only in the second, allowed
  gds_layers: V5 (55/0) differs in 118 shapes, 28 only in the first and 90 only in the second, allowed
  gds_layers: M6 (60/0) differs in 330 shapes, 61 only in the first and 269 only in the second, allowed
  gds_layers: V6 (65/0) differs in 86 shapes, 12 only in the first and 74 only in the second, allowed
  gds_layers: M7 (70/0) differs in 129 shapes, 18 only in the first and 111 only in the second, allowed
  gds_layers: PASS, 13 of 42 layers differ, all allowed: M1, M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7

Every other layer, the wells, diffusion, gates, cell boundaries, threshold layers and pins among them, is equal to release 1.4's shape for shape, and the 243 cells below the top agree. Sign-off's ``frozen`` check agrees: the base layers, placement, pins, pin order, outline, ports and the clock tree but for the one new sink are those of release 1.4's routed DEF. The abstract LEF is byte for byte release 1.4's.

.. image:: metal_revision.png

The picture marks the 26 re-routed nets, the long ones along the row at 14 um between groups 21 and 30 (``runs/metal_revision.png``, from ``make metal``).

Equivalence
-----------

``make equivalence`` left every register free and proved release 1.4's final netlist against its RTL in about 20 s, with synthesis's stages as hints. On the metal revision it found no relation between the registers, with the stages of either synthesis or with none, and ended without an answer after 10 to 15 minutes. The revision's gates come from release 1.4's synthesis, and the shipping RTL's synthesis draws them anew, so neither set of stages leads from one to the other. The proof now cuts every register, pairs each flop with its RTL register by name and proves its next state, as the lane proof did for the lanes. The spare flop that holds the flag takes the name of ``u_cfg_regs.cu_stall_flag`` in the proof's copy of the netlist (``eco/metal_01.registers``), and the copy keeps the 13 spares that the design reads, with group 30's tie-low cell, and drops the other 616 spare and tie cells::

  drop_instances: removed 616 of 630 instances that match spare_* ..., kept 14 in use
  rename_registers: spare_30_flop_0 holds u_cfg_regs.cu_stall_flag
  cut_registers: 14799 flops under u_, g_lane[ seen at outputs (205 bits of the reference have none), 0 other flops and 0 registers of the reference made inputs, 1 scan elements tied
  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, ...
  equivalence: 15065 registers paired for 14799 kept flops

It takes under a minute, and it proves the placed base against release 1.4's RTL as well, which CI runs. ``make equivalence_fault`` swaps the flag's stall gate for a NAND2 and sees the proof fail, and ``make equivalence_lanes`` and its fault pass on the revision as on the base. Sign-off's ``equiv`` and ``rtl`` pass on the revision.

Timing views
------------

Release 1.4 left the SS views' minimum period of ``cfg_clk`` open at 472.17 ps against the netlist's 466.82 ps. The two figures came from different paths. OpenSTA's minimum period counts flip-flop and clock gate checks only, so 466.82 ps is the clock gate path from ``u_reset_cfg.rst_late`` to the enable of ``u_cfg_port.u_bundle_gate``. The view writer times the half-cycle scan path into the lockup latch as a full cycle, with the derates on the shared root of the tree and no credit for the common path, and that gave 472.17 ps. The layout tool's own timer, in the same session, finds 466.87 ps over the register, clock gate and latch paths. The views session now times each clock's minimum period with that timer, and ``scripts/derate_view.py`` writes it in place of the writer's figure and says so in the view's header. Both SS views give 466.87 ps against the netlist's 466.82 ps, and all four views of the revision pass ``make handoff_check`` with 22,270 figures each. The row ``timing_view_period`` left ``signoff/pending``.

Mutants
-------

The three control survivors of the second draw that release 1.4 left unanalysed are closed in the verification document. ``skid_buffer.sv:126`` keeps the vector buffer's tail flag out of the core reset, and the last part of ``+test=core_reset`` catches it (STATUS reads 0x00000603 after its fifth reset, FRAME_ERROR set). ``bcast_stage.sv:65`` and ``skid_buffer.sv:96`` change no output under the inputs that the specification allows, for the reasons given there. Formal checks of both, made outside the repository, agreed, but they are not part of the project's checks.

IR drop
-------

Sign-off's static drop is 1.96% on VDD (13.7 mV at ``rebuffer5391``, x = 187.9 um at the south edge) and 1.18% on VSS, as in release 1.4. The 13 spare cells draw little, and the worst node stays where the rails stop at bank ``u_win2``.

Closing sign-off
----------------

``make signoff SIGNOFF_OPTIONS=--record`` ran as one command from a clean checkout of commit 6167f38 in a folder beside the shared tree, with an empty home folder and 8 threads. It built release 1.4's base and the metal revision from the RTL, and ended after 40 minutes 17 seconds, with the own checks on the metal revision after the sign-off::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      9 of 9 items passed, 2 s
  PASS  frozen       8 of 8 items passed, 251 s
  PASS  bench        16 of 16 items passed, 377 s
  PASS  equiv        6 of 6 items passed, 438 s
  PASS  clocks       16 of 16 items passed, 729 s
  PASS  gatesim      24 of 24 items passed, 841 s
  PASS  rtl          7 of 7 items passed, 845 s
  PASS  drc          3 of 3 items passed, 1042 s
  PASS  mutants      2 of 2 items passed, 1188 s
  PASS  ir           2 of 2 items passed, 1200 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tomah_me: 30 passed; not applicable: antenna, levels, faults, record
  clock_gating: PASS, 98.88% gated against a floor of 90%
  vt_share: PASS, SLVT is 5.41% of 60864 standard cells against a ceiling of 25%
  scan: PASS, 16 chains shift as traced, spread 0.11%
  power: PASS, every ratio to full within its limit
  spares: PASS, 42 complete groups, 13 spare cells used in groups 21, 24, 27, 30, 38 groups whole, REVISION 0x01
  spare_reach: PASS, every cell within 35.83 um of a group, limit 40 um; 56.11 um to the 38 groups that the revision leaves whole, not judged

``frozen`` judged the base layers, placement, pins, pin order, outline, ports and clock tree against release 1.4's routed DEF, with the one new clock sink allowed, and its figures give 26 nets routed again and no cell moved or resized (they also count one cell added and one removed, which no item judges). The bench, the gate-level runs of the synthesized and the final netlists from three random starts and all ones, coverage (100% of lines and branches) and the mutants ran on the shipping RTL and bench. At a release the mutant counts are those of the design's own bench, 28 of 30 and 15 of 20. The clean checkout's base came out with release 1.4's synthesized netlist and routed DEF byte for byte, and its metal revision with the DEF of the working build. It wrote the new figures to ``runs/signoff.csv``: the hold slack, the synthesized cells of the shipping RTL, one more excepted and two more timed endpoints, power and wire length.

A first closing run, on commit 207ffd3, stopped at sign-off's ``size`` check, because ``make signoff`` did not build the shipping RTL's synthesized netlist that the configuration names, which the working build already had. Commit 6167f38 adds it to the target.

``make analysis`` on the closing run's power table gives the clock buffers 5.991 mW at TT (5.989 mW in release 1.4) and counts 2,109 hold buffers, as in release 1.4. It first stopped on the flag as a clock sink that was no register, and it now places a spare that a revision wired in by its function.

Before and after
----------------

.. list-table:: Release 1.4 (records 21 and 22) against metal revision 0x01 (this record)
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - sign-off verdict, whole run with the bench
     - SIGNOFF PASS, 29 passed, ``frozen`` not applicable
     - SIGNOFF PASS, 30 passed, ``frozen`` on the base
   * - setup at SS, sign-off (flow)
     - +32.1 ps (+32.1)
     - +32.1 ps (+32.1)
   * - hold at FF, sign-off (flow)
     - +9.8 ps (+10.1)
     - +9.6 ps (+9.7)
   * - setup in ``shift`` at SS, sign-off (flow)
     - +464.2 ps (+462.1)
     - +461.5 ps (+462.1)
   * - port registers off the mean, SS / TT / FF
     - 16.5 / 12.6 / 18.5 ps
     - 16.4 / 12.6 / 18.5 ps
   * - CU stream registers off the mean at FF, flow
     - 13.8 ps (73 registers)
     - 16.6 ps (74, the flag among them)
   * - IR drop, VDD / VSS
     - 1.96% / 1.18%
     - 1.96% / 1.18%, the same worst node
   * - power at TT, full load
     - 67.06 mW
     - 67.07 mW
   * - clock buffer power at TT
     - 5.99 mW
     - 5.99 mW
   * - standard cells at SS, full / quarter / idle
     - 22.60 mW / 15.5% / 8.2%
     - 22.60 mW / 15.5% / 8.2%
   * - hold buffers
     - 2,109
     - 2,109, none added
   * - clock gating, SLVT
     - 98.88%, 5.41%
     - 98.88%, 5.41%
   * - scan chains
     - 16, 0.11%, shift simulation passes
     - 16, 0.11%, shift simulation passes, the flag off the chains
   * - spare cells in use
     - none
     - 13 in groups 21, 24, 27, 30; 38 groups whole
   * - spare reach, all groups / whole groups
     - 35.83 um / 35.83 um
     - 35.83 um / 56.11 um (not judged)
   * - REVISION
     - 0x00
     - 0x01
   * - timing views
     - both FF views pass; SS views miss on ``cfg_clk``'s period (472.17 against 466.82 ps)
     - all four pass; ``cfg_clk`` 466.87 against 466.82 ps
   * - abstract LEF
     - 9a968fe1...
     - the same bytes
   * - masks that differ from the base
     - none (the drill 13, not released)
     - 13, M1 to M7 and V1 to V6
   * - nets routed again
     - none
     - 26
   * - equivalence
     - placed netlist, registers free; lanes one by one
     - final netlist, every register one by one; lanes one by one
   * - mutants, all / control (design's own bench)
     - 29 of 30 / 17 of 20 (28 / 15)
     - 29 of 30 / 17 of 20 (28 / 15)
   * - wire length
     - 579,913 um
     - 580,250 um
   * - own rows in ``signoff/pending``
     - ``start_utilization``, ``timing_view_period``
     - ``start_utilization``, ``eco_clock_spacing``

Open
----

* ``eco_clock_spacing``: 7 wire pairs of the re-routed nets lie at the minimum spacing from clock wires against the clock rule's double spacing, after three routes. ``make check_eco_spacing`` fails on them.
* The bench leaves a read with a stall inside its own window, or inside the last clear's window, undecided, and a clear in the very cycle of a stall is checked by the RTL's assertion and, on the netlists, by the proofs alone.
* The argument for ``bcast_stage.sv:65`` rests on reasoning beyond the east stage, where the formal check did not finish, and the formal checks of the two mutants are not kept in the repository.
* The reach to a whole group is 56.11 um after the revision. A fix beside groups 21, 24, 27 or 30 must take the cells that those groups have left, or cells of a group farther away.
* The VDD drop of 1.96% is unchanged and still leaves the chip 0.04 points of the 2% limit.

Testbench diff
--------------

``git diff -U1 3924be0 6167f38 -- tb model`` writes the diff below, from release 1.4's release commit to the layout commit of release 1.5.

.. code-block:: diff

   diff --git a/model/tomah_model_pkg.sv b/model/tomah_model_pkg.sv
   index 38003e0..e6c9d4b 100644
   --- a/model/tomah_model_pkg.sv
   +++ b/model/tomah_model_pkg.sv
   @@ -23,4 +23,4 @@ package tomah_model_pkg;
    
   -  // INFO as a read returns it, with the metal revision of the base layout
   -  localparam logic [7:0] REVISION = 8'h00;
   +  // INFO as a read returns it, with the metal revision of release 1.5
   +  localparam logic [7:0] REVISION = 8'h01;
    
   diff --git a/tb/tb_scoreboard.svh b/tb/tb_scoreboard.svh
   index 99d9523..78f358e 100644
   --- a/tb/tb_scoreboard.svh
   +++ b/tb/tb_scoreboard.svh
   @@ -268 +268,98 @@
      endtask
   +
   +  // Follow CU_STALL at the ports
   +  localparam int PORT_IDLE = 0;
   +  localparam int PORT_WAIT_ACK = 1;
   +  localparam int PORT_ABANDONED = 2;
   +  localparam int PORT_WAIT_LOW = 3;
   +
   +  stall_history   cu_stalls = new();
   +  int             stall_reads = 0;
   +  int             stall_reads_decided = 0;
   +  int             stall_reads_set = 0;
   +  int             stall_reads_wrong = 0;
   +  bit             stall_summary_shown = 1'b0;
   +  stall_outcome_t status_prediction = STALL_EITHER;
   +  string          status_label = "";
   +  int             port_state = PORT_IDLE;
   +  logic           port_request_before = 1'b0;
   +  longint         port_edge_cycle = 0;
   +  longint         port_request_cycle = 0;
   +  bit             port_write = 1'b0;
   +  logic [7:0]     port_address = 8'h00;
   +  logic [31:0]    port_data = 32'h0;
   +
   +  always @(posedge clk) begin
   +    if (cu_tvalid === 1'b1 && cu_tready === 1'b0) cu_stalls.add_stall(cycle);
   +    if (rst_n !== 1'b1) cu_stalls.core_reset_edge(cycle);
   +    else cu_stalls.core_reset_end();
   +  end
   +
   +  function automatic void show_stall_summary();
   +    if (stall_summary_shown) return;
   +    stall_summary_shown = 1'b1;
   +    $display("bench: CU_STALL %0d reads, %0d decided (at least %0d), %0d wrong", stall_reads, stall_reads_decided,
   +             stall_reads_needed(), stall_reads_wrong);
   +    $display("bench: CU_STALL decided %0d set and %0d clear", stall_reads_set, stall_reads_decided - stall_reads_set);
   +  endfunction
   +
   +  final show_stall_summary();
   +
   +  // Check a STATUS read against the stalls and clears before and within its window
   +  function automatic void check_stall_read(longint request_cycle, longint ack_cycle, logic value);
   +    status_prediction = cu_stalls.predict(request_cycle, ack_cycle);
   +    stall_reads++;
   +    if (status_prediction != STALL_EITHER) stall_reads_decided++;
   +    if (status_prediction == STALL_SET) stall_reads_set++;
   +    if ($isunknown(value) || (status_prediction != STALL_EITHER && value !== (status_prediction == STALL_SET))) begin
   +      stall_reads_wrong++;
   +      show_stall_summary();
   +      $display("bench:   %s", cu_stalls.describe(request_cycle, ack_cycle));
   +      fail($sformatf("%s: CU_STALL reads %b, expected %s, window from edge %0d to %0d",
   +                     (status_label == "") ? "STATUS read" : status_label, value, outcome_text(status_prediction),
   +                     request_cycle, ack_cycle));
   +    end
   +  endfunction
   +
   +  function automatic void finish_port_access(longint ack_cycle, logic [31:0] rdata, bit port_in_reset);
   +    if (port_address != 8'h14) return;
   +    if (port_write && port_data[3]) cu_stalls.add_clear(port_request_cycle, port_request_cycle, ack_cycle - 1, 1'b0);
   +    if (!port_write && !port_in_reset) check_stall_read(port_request_cycle, ack_cycle, rdata[3]);
   +  endfunction
   +
   +  // Time each access from the last cfg_clk edge before cfg_req rose to the edge that raised cfg_ack. A clearing
   +  // write that a register port reset abandons may have acted at any edge until that reset ends, or not at all.
   +  always @(posedge cfg_clk) begin
   +    case (port_state)
   +      PORT_IDLE: begin
   +        if (cfg_req === 1'b1 && port_request_before !== 1'b1) begin
   +          port_request_cycle = port_edge_cycle;
   +          port_write = (cfg_we === 1'b1);
   +          port_address = cfg_addr;
   +          port_data = cfg_wdata;
   +          port_state = (cfg_rst_n === 1'b1) ? PORT_WAIT_ACK : PORT_ABANDONED;
   +        end
   +      end
   +      PORT_WAIT_ACK: begin
   +        if (cfg_ack === 1'b1) begin
   +          finish_port_access(port_edge_cycle, cfg_rdata, cfg_rst_n !== 1'b1);
   +          port_state = PORT_WAIT_LOW;
   +        end else if (cfg_rst_n !== 1'b1) begin
   +          port_state = PORT_ABANDONED;
   +        end
   +      end
   +      PORT_ABANDONED: begin
   +        if (cfg_rst_n === 1'b1) begin
   +          if (port_write && port_address == 8'h14 && port_data[3]) begin
   +            cu_stalls.add_clear(port_request_cycle, port_request_cycle, cycle, 1'b1);
   +          end
   +          port_state = PORT_WAIT_LOW;
   +        end
   +      end
   +      default: begin
   +        if (cfg_req !== 1'b1 && cfg_ack !== 1'b1) port_state = PORT_IDLE;
   +      end
   +    endcase
   +    port_request_before = cfg_req;
   +    port_edge_cycle = cycle;
   +  end
   diff --git a/tb/tb_stream_checks.svh b/tb/tb_stream_checks.svh
   new file mode 100644
   index 0000000..8ddd794
   --- /dev/null
   +++ b/tb/tb_stream_checks.svh
   @@ -0,0 +1,55 @@
   +// Stream checks
   +
   +  // Streams whose pins show a row start with tlast while the bench has no beat to offer
   +  bit idle_row_start[3] = '{1'b0, 1'b0, 1'b0};
   +
   +  // Index of a second stray vector row start, or -1
   +  int second_stray = -1;
   +
   +  // Drive the idle pins only at edges where the driver can offer no beat, so that the two never meet
   +  always @(posedge clk) begin
   +    for (int s = 0; s < 3; s++) begin
   +      if (idle_row_start[s] && !stream_valid[s]
   +          && (beats_sent[s] >= streams[s].size() || beats_sent[s] >= stream_limit[s])) begin
   +        stream_beat[s] <= '{data: '1, last: 1'b1, user: 1'b1};
   +      end
   +    end
   +
   +    // A beat still offered at the reset would be the next row start, which the run does not model
   +    if (second_stray >= 0 && rst_n === 1'b0 && beats_sent[MV] <= second_stray) begin
   +      fail("the vector beat after the stray row start was still offered at the core reset");
   +    end
   +  end
   +
   +  // Pass the stray mark on to the second stray once the first is taken, between clock edges
   +  always @(negedge clk) begin
   +    if (second_stray >= 0 && beats_sent[MV] == second_stray) streams[MV].stray_user = second_stray;
   +  end
   +
   +  // Put two row starts in a row inside a vector transfer, so that the vector buffer holds a row start in each
   +  // entry when the core reset comes, and stop the stream after them. Its idle pins show a row start through the
   +  // reset, and the block must come out of the reset with the buffer empty. The run counts the core reset among the
   +  // resets before it.
   +  task automatic vector_stray(int resets);
   +    int first = records.size();
   +    int index;
   +    idle_row_start = '{1'b1, 1'b1, 1'b1};
   +    schedule_row(0, 2);
   +    schedule_row(1, 2);
   +
   +    // Mark beats 100 and 101 of the row's second CTU, and offer no vector beat after them
   +    index = records[first + 1].first_beat[MV] + 100;
   +    streams[MV].beats[index + 1].user = 1'b1;
   +    second_stray = index + 1;
   +    stream_limit[MV] = index + 2;
   +    stray_row_start(MV, first + 1, 100);
   +
   +    // Keep the pins idle until the logic is out of reset
   +    wait_cycles(10);
   +    check_status(resets, 1'b1, "after the core reset behind two vector row starts");
   +    second_stray = -1;
   +    stream_limit[MV] = NO_LIMIT;
   +    idle_row_start = '{1'b0, 1'b0, 1'b0};
   +    if (expect_index != first + 2) fail($sformatf("work resumes at CTU %0d, expected CTU %0d", expect_index, first + 2));
   +    drain(200);
   +  endtask
   diff --git a/tb/tb_tests.svh b/tb/tb_tests.svh
   index d5f922e..3b1914c 100644
   --- a/tb/tb_tests.svh
   +++ b/tb/tb_tests.svh
   @@ -84,2 +84,3 @@
        if (lanes < 6 || lanes > 12) fail($sformatf("INFO reports %0d lanes, outside 6 to 12", lanes));
   +    if (info !== info_value(lanes)) fail($sformatf("INFO reads 0x%08h, expected REVISION 0x%02h", info, REVISION));
      endtask
   @@ -88,3 +89,3 @@
        logic [31:0] status;
   -    register_read(8'h14, status);
   +    read_status(status, "STATUS at the end of the run");
        if (status[1]) fail("FRAME_ERROR set by well-formed streams");
   @@ -93,2 +94,7 @@
        $display("bench: %0d CTUs and %0d CUs match the model", ctus_checked, cus_checked);
   +    show_stall_summary();
   +    if (stall_reads_decided < stall_reads_needed()) begin
   +      fail($sformatf("%0d decided CU_STALL reads, the run needs at least %0d", stall_reads_decided,
   +                     stall_reads_needed()));
   +    end
        $display("BENCH PASS");
   @@ -97,2 +103,103 @@
    
   +  // Least number of decided CU_STALL reads for each run
   +  function automatic int stall_reads_needed();
   +    case (test_name)
   +      "random": return 12;
   +      "backpressure": return 100;
   +      "core_reset": return 4;
   +      "cfg_reset": return 4;
   +      "regs": return 32;
   +      default: return 1;
   +    endcase
   +  endfunction
   +
   +  // Read STATUS under a name that the CU_STALL check reports
   +  task automatic read_status(output logic [31:0] value, input string what);
   +    int reads = stall_reads;
   +    status_label = what;
   +    register_read(8'h14, value);
   +    status_label = "";
   +    if (stall_reads == reads) fail($sformatf("%s: the STATUS read was not seen at the register port", what));
   +  endtask
   +
   +  // Compare STATUS whole, with CU_STALL as predicted from the ports
   +  task automatic status_expect(input logic [31:0] expected, input string what);
   +    logic [31:0] value;
   +    read_status(value, what);
   +    expected[3] = (status_prediction == STALL_EITHER) ? value[3] : (status_prediction == STALL_SET);
   +    if (value !== expected) fail($sformatf("%s: 0x14 reads 0x%08h, expected 0x%08h", what, value, expected));
   +  endtask
   +
   +  // Read CU_STALL where the run must decide it. The read's value is checked against the prediction as it is taken.
   +  task automatic expect_cu_stall(bit expected, string what);
   +    logic [31:0] value;
   +    read_status(value, what);
   +    if (status_prediction != (expected ? STALL_SET : STALL_CLEAR)) begin
   +      fail($sformatf("%s: CU_STALL predicted %s, the run needs %s", what, outcome_text(status_prediction),
   +                     expected ? "set" : "clear"));
   +    end
   +    $display("bench: %s reads %0d", what, value[3]);
   +  endtask
   +
   +  // Hold cu_tready low until a CU beat has waited for a few cycles
   +  task automatic hold_cu_stream(int timeout);
   +    int waited = 0;
   +    cu_hold = 1'b1;
   +    while (cu_tvalid !== 1'b1) begin
   +      tick();
   +      waited++;
   +      if (waited > timeout) fail($sformatf("no CU beat offered within %0d cycles of holding the CU stream", timeout));
   +    end
   +    wait_cycles(4);
   +  endtask
   +
   +  // Draw the CU_STALL probes from their own generator, so that the other draws of a run stay as they were
   +  int unsigned probe_state = 32'h2545_F491;
   +  bit          probes_done = 1'b0;
   +
   +  function automatic int probe_draw(int count);
   +    probe_state = xorshift(probe_state);
   +    return int'(probe_state % 32'(count));
   +  endfunction
   +
   +  // Read and clear CU_STALL at random times until the last CTU is in, and where a CU beat is offered within
   +  // the gap, soon after it. Half of the accesses hold cu_tready high from before their request to after their
   +  // acknowledge, so that their reads are decided.
   +  task automatic probe_cu_stall(int gap_low, int gap_high);
   +    logic [31:0] value;
   +    int probes = 0;
   +    probe_state = xorshift(probe_state ^ 32'(seed));
   +    while (expect_index < records.size()) begin
   +      int gap;
   +      int accesses;
   +      gap = gap_low + probe_draw(gap_high - gap_low + 1);
   +      accesses = 1 + probe_draw(4);
   +      while (gap > 0 && cu_tvalid !== 1'b1) begin
   +        tick();
   +        gap--;
   +      end
   +      if (expect_index >= records.size()) break;
   +      repeat (accesses) begin
   +        bit quiet;
   +        int action;
   +        int saved;
   +        quiet = (probe_draw(2) == 0);
   +        action = probe_draw(6);
   +        wait_cycles(probe_draw(16));
   +        saved = cu_ready_percent;
   +        if (quiet) begin
   +          cu_ready_percent = 100;
   +          wait_cycles(2);
   +        end
   +        if (action >= 4) register_write(8'h14, 32'h8);
   +        if (action <= 4) register_read(8'h14, value);
   +        // Restore the share unless the test set a new one meanwhile
   +        if (quiet && cu_ready_percent == 100) cu_ready_percent = saved;
   +      end
   +      probes++;
   +    end
   +    $display("bench: %0d CU_STALL probes", probes);
   +    probes_done = 1'b1;
   +  endtask
   +
      function automatic config_t random_config();
   @@ -206,5 +313,6 @@
          end
   +      probe_cu_stall(100, 600);
        join_none
        drain(300);
   -    while (!writer_done) tick();
   +    while (!writer_done || !probes_done) tick();
        finish_run();
   @@ -220,2 +328,5 @@
        schedule_row(0, 3);
   +    fork
   +      probe_cu_stall(100, 600);
   +    join_none
    
   @@ -237,2 +348,3 @@
        drain(300);
   +    while (!probes_done) tick();
    
   @@ -327,3 +439,3 @@
        logic [31:0] status;
   -    register_read(8'h14, status);
   +    read_status(status, what);
        if (status[0] !== reset_seen || status[15:8] !== 8'(reset_count) || status[1] !== 1'b0) begin
   @@ -479,2 +591,6 @@
        drain(200);
   +
   +    // Stop on two row starts in a row inside a vector transfer
   +    resets++;
   +    vector_stray(resets);
        check_status(resets, 1'b1, "at the end");
   @@ -520,3 +636,3 @@
        if (shadow.depth_enable != 4'hB) fail("a cfg reset changed DEPTH_ENABLE");
   -    register_read(8'h14, value);
   +    read_status(value, "STATUS after a cfg reset");
        if (value[0] !== 1'b0 || value[15:8] !== 8'h00) fail($sformatf("STATUS 0x%08h after a cfg reset", value));
   @@ -566,3 +682,14 @@
        join
   -    register_expect(8'h1C, 32'(lanes), "INFO in the first access after a cfg reset");
   +    register_expect(8'h1C, info_value(lanes), "INFO in the first access after a cfg reset");
   +    drain(200);
   +
   +    // Keep CU_STALL across a register port reset
   +    schedule_row(1, 1);
   +    hold_cu_stream(30000);
   +    expect_cu_stall(1'b1, "CU_STALL before a cfg reset");
   +    cfg_reset_assert();
   +    repeat (4) cfg_tick();
   +    cfg_reset_release();
   +    expect_cu_stall(1'b1, "CU_STALL after a cfg reset");
   +    cu_hold = 1'b0;
        drain(200);
   @@ -744,5 +871,5 @@
        register_expect(8'h10, 32'h0, "REF_INDEX reset value");
   -    register_expect(8'h14, 32'h0, "STATUS after power-up");
   +    status_expect(32'h0, "STATUS after power-up");
        register_expect(8'h18, 32'h0, "CTU_COUNT reset value");
   -    register_expect(8'h1C, 32'(lanes), "INFO");
   +    register_expect(8'h1C, info_value(lanes), "INFO");
    
   @@ -774,5 +901,5 @@
        register_expect(8'h10, 32'h0, "REF_INDEX after writes elsewhere");
   -    register_expect(8'h14, 32'h0, "STATUS after writing ones");
   +    status_expect(32'h0, "STATUS after writing ones");
        register_expect(8'h18, 32'h0, "CTU_COUNT after a write");
   -    register_expect(8'h1C, 32'(lanes), "INFO after a write");
   +    register_expect(8'h1C, info_value(lanes), "INFO after a write");
    
   @@ -917,3 +1044,3 @@
        register_expect(8'h18, 32'h3, "CTU_COUNT after three CTUs");
   -    register_read(8'h14, value);
   +    read_status(value, "STATUS after the traffic");
        if (value[2:1] !== 2'b01) fail($sformatf("STATUS 0x%08h after the traffic, expected FRAME_ERROR 1 and BUSY 0", value));
   @@ -926,2 +1053,31 @@
    
   +    // Set CU_STALL by a held CU beat, and keep it through writes that leave bit 3 at 0
   +    first = records.size();
   +    schedule_row(1, 2);
   +    hold_cu_stream(30000);
   +    expect_cu_stall(1'b1, "CU_STALL after a held CU beat");
   +    register_write(8'h14, 32'h0);
   +    expect_cu_stall(1'b1, "CU_STALL after writing 0 to STATUS");
   +    register_write(8'h14, 32'hFFFF_FFF7);
   +    expect_cu_stall(1'b1, "CU_STALL after writing ones to the other STATUS bits");
   +
   +    // Clear it while the held beat stalls at every edge of the write's window
   +    register_write(8'h14, 32'h8);
   +    expect_cu_stall(1'b1, "CU_STALL after a clear that met a stall");
   +
   +    // Clear it with the stream running
   +    cu_hold = 1'b0;
   +    wait_checked(first + 1, 30000);
   +    register_write(8'h14, 32'h8);
   +    expect_cu_stall(1'b0, "CU_STALL after a clear");
   +
   +    // Clear it by a core reset while a beat is held, which loses the second CTU
   +    hold_cu_stream(30000);
   +    expect_cu_stall(1'b1, "CU_STALL before a core reset");
   +    core_reset_pulse(6);
   +    resets++;
   +    cu_hold = 1'b0;
   +    realign_after_core_reset();
   +    expect_cu_stall(1'b0, "CU_STALL after a core reset");
   +
        // Saturate RESET_COUNT
   @@ -939,3 +1095,3 @@
        cfg_reset_release();
   -    register_read(8'h14, value);
   +    read_status(value, "STATUS after a cfg reset");
        if (value[0] !== 1'b0 || value[15:8] !== 8'h00) fail($sformatf("STATUS 0x%08h after a cfg reset", value));
   diff --git a/tb/tomah_me_tb.sv b/tb/tomah_me_tb.sv
   index cc80318..76d37f0 100644
   --- a/tb/tomah_me_tb.sv
   +++ b/tb/tomah_me_tb.sv
   @@ -120,2 +120,3 @@ module tomah_me_tb;
      `include "tb_tests.svh"
   +  `include "tb_stream_checks.svh"
    endmodule
   diff --git a/tb/tomah_me_tb_pkg.svh b/tb/tomah_me_tb_pkg.svh
   index ac061ad..e84afb8 100644
   --- a/tb/tomah_me_tb_pkg.svh
   +++ b/tb/tomah_me_tb_pkg.svh
   @@ -107,2 +107,123 @@ package tomah_me_tb_pkg;
    
   +  typedef enum int {
   +    STALL_CLEAR,
   +    STALL_SET,
   +    STALL_EITHER
   +  } stall_outcome_t;
   +
   +  // CU stream stalls and the events that clear CU_STALL
   +  // Each clk edge is numbered by the bench's cycle count before it. A clear acts at one edge from
   +  // clear_from to clear_until and removes every stall before clear_below. A write has clear_below equal to
   +  // clear_from. A core reset can act from its first low edge on, but it removes every stall up to its last
   +  // one, because the ports are closed before its logic leaves reset.
   +  class stall_history;
   +    localparam longint NEVER = 64'sh4000_0000_0000_0000;
   +
   +    longint run_first[$];
   +    longint run_last[$];
   +    longint clear_from[$];
   +    longint clear_below[$];
   +    longint clear_until[$];
   +    bit     clear_maybe[$];
   +    bit     reset_open;
   +    int     reset_index;
   +
   +    function new();
   +      reset_open = 1'b0;
   +      reset_index = -1;
   +    endfunction
   +
   +    // Note a stall, joining it to a run of stalls on consecutive edges
   +    function void add_stall(longint at);
   +      int last = run_last.size() - 1;
   +      if (last >= 0 && run_last[last] == at - 1) begin
   +        run_last[last] = at;
   +      end else begin
   +        run_first.push_back(at);
   +        run_last.push_back(at);
   +      end
   +    endfunction
   +
   +    // Note a clear, or one that may not have acted at all
   +    function void add_clear(longint earliest, longint below, longint latest, bit maybe);
   +      clear_from.push_back(earliest);
   +      clear_below.push_back(below);
   +      clear_until.push_back(latest);
   +      clear_maybe.push_back(maybe);
   +    endfunction
   +
   +    // Note an edge at which the core reset is low
   +    function void core_reset_edge(longint at);
   +      if (!reset_open) begin
   +        add_clear(at, at + 1, at + 1, 1'b0);
   +        reset_index = clear_from.size() - 1;
   +        reset_open = 1'b1;
   +      end else begin
   +        clear_below[reset_index] = at + 1;
   +        clear_until[reset_index] = at + 1;
   +      end
   +    endfunction
   +
   +    function void core_reset_end();
   +      reset_open = 1'b0;
   +    endfunction
   +
   +    function longint until_edge(int index);
   +      return (reset_open && index == reset_index) ? NEVER : clear_until[index];
   +    endfunction
   +
   +    // Last stall before an edge, or -NEVER
   +    function longint last_stall_before(longint at);
   +      for (int i = run_first.size() - 1; i >= 0; i--) begin
   +        if (run_first[i] < at) return (run_last[i] < at) ? run_last[i] : at - 1;
   +      end
   +      return -NEVER;
   +    endfunction
   +
   +    // Latest edge at which a clear may act before a read whose window ends at stop
   +    function longint latest_clear(longint stop);
   +      longint latest = -NEVER;
   +      foreach (clear_from[i]) begin
   +        if (clear_from[i] < stop && until_edge(i) > latest) latest = until_edge(i);
   +      end
   +      return latest;
   +    endfunction
   +
   +    // Edge before which every stall was certainly removed ahead of a window that starts at start
   +    function longint certain_clear(longint start);
   +      longint below = -NEVER;
   +      foreach (clear_from[i]) begin
   +        if (!clear_maybe[i] && until_edge(i) < start && clear_below[i] > below) below = clear_below[i];
   +      end
   +      return below;
   +    endfunction
   +
   +    // Outcome of a read that acts at one edge from start to stop - 1 and sees the stalls before that edge
   +    function stall_outcome_t predict(longint start, longint stop);
   +      longint seen = last_stall_before(start);
   +      if (seen != -NEVER && seen >= latest_clear(stop)) return STALL_SET;
   +      if (last_stall_before(stop) < certain_clear(start)) return STALL_CLEAR;
   +      return STALL_EITHER;
   +    endfunction
   +
   +    function string edge_text(longint at);
   +      return (at == -NEVER) ? "none" : (at == NEVER) ? "open" : $sformatf("%0d", at);
   +    endfunction
   +
   +    function string describe(longint start, longint stop);
   +      return $sformatf({"last stall before the window at edge %s, before its end at %s, ",
   +                        "latest clear at %s, stalls removed below %s"},
   +                       edge_text(last_stall_before(start)), edge_text(last_stall_before(stop)),
   +                       edge_text(latest_clear(stop)), edge_text(certain_clear(start)));
   +    endfunction
   +  endclass
   +
   +  function automatic string outcome_text(stall_outcome_t outcome);
   +    case (outcome)
   +      STALL_CLEAR: return "clear";
   +      STALL_SET: return "set";
   +      default: return "either";
   +    endcase
   +  endfunction
   +
      // Test pictures and vectors
