Release 2.1: the stop at a row start inside a transfer, and the steady read data crossing
=========================================================================================

Release 2.0 had two defects that only an RTL change can mend. A ``tuser`` inside a transfer did not stop input, so the block went on taking beats and could start a CTU from beats of two of the host's CTUs. A register port reset reloaded the read data crossing under a read that the register port still completed, so ``cfg_rdata`` could take a torn or metastable word. Release 2.1 mends both in the RTL and takes it through the whole flow as a new base of all layers, with REVISION at 0x20. The interface was also made complete in twelve places where a reader had to guess.

Unless a row names another run, the flow's figures come from ``make eco`` on the layout commit cbe0a8a, whose layout the repository's build and the closing run's clean clone both built, and the sign-off figures from the closing run under "Closing sign-off".

Specification
-------------

Commit 3d24cd1 put into the Tomah-ME interface the clk edge that starts a CTU, the later bound on the row start's acceptance while the previous CTU is searched, the same CTU for each row start on all three streams, the stop bound of two clk edges after a ``tuser`` inside a transfer, that dropped beats are neither counted nor checked for ``tlast``, the edge at which FRAME_ERROR is set, BUSY from the start of a CTU to the edge after its last CU, that a core reset during a register port reset is not counted, the bound of eight ``cfg_clk`` cycles on ``cfg_ack``, that ``cfg_clk`` may stop between accesses, that a write is undone by a core reset even when its ``cfg_ack`` comes after it, and when a beat after a core reset is taken and when the next row may follow an abandoned one. The integration notes' reset paragraph and table, which repeated the interface's Resets section in other words, now point to it. The REVISION table gives 0x20 for release 2.1, the first value of base layer set 2 (commit cdec851), and the model and RTL followed (af99a7b).

A row start inside a transfer
-----------------------------

The lock now holds every stream, in the testbench's check of a row start inside a transfer, to taking no beat later than the second clk edge after it. Release 2.0's RTL failed ``+test=core_reset`` on it::

  BENCH FAIL: 256 vector beats taken more than 2 edges after a row start inside a transfer (test core_reset, cycle 50811, 50810750)

The stream buffer (``rtl/skid_buffer.sv``) kept a ``tuser`` beat that came while its pin count was not at a transfer's first beat as a row start with its release bit clear. Each ingress unit held it in its head entry and wrote it as beat 0 when the row-start release fired, and CTU control kept granting the other streams their banks. Now the buffer marks such a beat as stray and never stores it, and CTU control turns any stream's stray into a halt that closes all three input ports from the edge that took the stray beat on, until a core reset. The row-start release no longer fires once input has stopped. The release bit, the held row start and its path into the release are gone. The beats that came before the stray still drain, so the CTUs whose inputs were all in are still sent (commit d038595).

The stream checks (``tb/tb_stream_checks.svh``) left the lock, so that the last part of ``+test=core_reset``, two row starts on vector beats 100 and 101, could follow the stop: the block now takes neither the second beat nor any other after the first, so the host abandons the second at the core reset and offers it after the reset as a plain beat of the abandoned row. The same part now also puts a row start on the last beat of that CTU's reference strip, which carries its ``tlast``, offers it in the same cycle as vector beat 100 so that both are taken at one edge, and reads STATUS while input stands still: FRAME_ERROR must be 0. A copy of the RTL that kept the reference stray (the mutant ``skid_buffer.sv:60`` below) failed there::

  BENCH FAIL: STATUS 0x00000503 after row starts on beats framed as they should be (test core_reset, cycle 81699, 81699240)

With the mend, the run reads::

  bench: row start on source beat 100 of CTU 11 taken at cycle 41084
  bench: input stopped at mv beat 2816, src beat 2917, ref beat 8704, CTUs up to 10 sent
  bench: row start on reference beat 200 of CTU 15 taken at cycle 64864
  bench: input stopped at mv beat 4096, src beat 4096, ref beat 11977, CTUs up to 14 sent
  bench: row start on vector beat 100 of CTU 18 taken at cycle 81611
  bench: input stopped at mv beat 4709, src beat 4864, ref beat 14848, CTUs up to 17 sent

A probe made outside the repository and not kept in it (a thirteenth test in a scratch copy of the bench) sent the two cases of the defect. A: one row of two CTUs at full rate with ``src_tuser`` on beat 100 of the first source transfer. B: one row of four CTUs with ``tuser`` on inner beat k of CTU 1's vector transfer, CTU 1's source transfer and reference strip 2. On release 2.0's RTL every stream went on after the first stray beat: in A the vector stream took 153 more beats and the reference stream 921, and in B, with k = 237, the three streams took 495, 512 and 1,263 more. On release 2.1's RTL, in A and in B with k = 1, 17, 128, 237 and 255, no stream took a beat after the edge that took the first stray beat, the CTUs before it were sent, no CU of the interrupted CTU appeared, and a core reset resumed work at the next row. The probe's host cleared ``tuser`` on the strays that the block had not taken when it abandoned the row at the core reset.

The read data crossing
----------------------

The clock gate in front of ``u_cfg_regs.acknowledge_rdata``, which has no reset, was forced open by the register port reset as synchronized into clk, so the core side reloaded the crossing at every edge while the register port could still complete a read from it. Nothing forces that gate now (commit 3b33086). The RTL assertion ``rdata_steady`` asks the crossing to change only at an edge that performs a read, and is armed at the first register port reset. With the gate still forced it fired in ``+test=cfg_reset`` (three times) and ``+test=regs`` (once)::

  ERROR: /work/main/rtl/cfg_regs.sv:295: [ProcAssertFail] concurrent assertion failed

With the mend all twelve runs pass in the four-state simulator and in sign-off's bench check, and ``regs``, ``cfg_reset`` and ``core_reset`` pass from random seeds 4, 5 and 6 in the four-state simulator's two-state mode. The other gates that a reset forces open were checked against the same cause: the access registers behind ``u_access_gate`` reload during the reset, but nothing reads them outside an access, and the request bundle behind ``u_cfg_port.u_bundle_gate`` reloads only once the register port reset has reached ``cfg_clk``, at least a ``cfg_clk`` period after the core side's handshake has entered reset, while the request level stays low until the forced clock has ended.

Mutants
-------

Both draws ran on the new RTL and testbench (``signoff run --only mutants``, default and ``--seed 2``). By the twelve runs the default draw catches 27 of 30 and 16 of 20 control mutants, and with the clock gate watch 28 and 18; sign-off proved one control mutant, ``skid_buffer.sv:72``, to change no output. The seed-2 draw catches 25 of 30 and 16 of 20, and 29 and 18 with the watch. ``ref_ingest.sv:73`` (the drop of reference beats stuck at 1), which ``core_reset`` caught in release 2.0 through the held stray beat, and ``skid_buffer.sv:130`` (the vector buffer's tail flag left out of the core reset), which the vector row starts caught, survive: with no stray ever kept, the head entry is written in the cycle after each beat and the tail entry never fills, so neither changes an output from a known start. The four-state simulator catches the second in every run. The verification document gives every survivor's reason.

Synthesis and layout
--------------------

Synthesis gave 50,419 cells (52,011 in release 2.0), and ``make equivalence`` proved the final netlist against the RTL register by register, 14,794 flops (release 2.0's 14,799 less the six release bits of the three buffers, and the halt flag), EQUIVALENT. The flow ran once, on 8 threads, with no change of a layout script: 10.1 ps of setup slack at placement, no overflow at global route, no router marker, and three rounds of the routed repair, after which the flow read +29.7 ps of setup at SS and +10.1 ps of hold at FF. Sign-off's ``slack``, ``electrical`` and ``clocks`` on the repository's build gave +29.9 ps and +9.5 ps, within 0.2 and 0.6 ps of the flow.

``make check_spares``: 42 whole groups, 546 spare cells, 1.08% of 50,419, none used, REVISION 0x20 with bit 5 on its tie-high cell. ``make check_spare_reach``: every cell within 37.53 um of a group (``u_cost_select._3627_`` from group 30). The layout check counts 14,794 scan flops on 16 chains of 924 to 925 (0.1%), and the starting utilization is 50.9% of the core that the slot fixes. Clock gating covers 98.87% of the flops and SLVT is 4.48% of the cells.

``make check_power CHECK_STAGE=final`` gave 22.486 mW at full load, 3.557 mW (15.8%) at quarter load and 1.911 mW (8.5%) idle, within 22.88 mW, 40% and 15%. ``make analysis`` on sign-off's power table gave the clock buffers 6.050 mW at TT, within 6.10 mW. The tree above the clock gates took 122 buffers and 1.253 mW (316 and 1.965 mW in release 2.0), so both power targets that release 2.0 missed are met. The same analysis counts 3,476 hold buffers, against at most 3,000 (2,709 in release 2.0): 1,333 of them pad the banks' inputs, 1,255 the registers' data inputs and 575 the scan inputs. With the lighter tree above the gates the banks' clock pins arrive from 11.6 ps before to 13.3 ps after the registers' mean at FF (from 35 ps before to 0.4 ps after in release 2.0), where the plan puts them about 20 ps ahead, so their 50 ps of hold takes more padding, as release 1.4's layout H showed (record 21). No layout was tried against it in this release, and the row ``hold_buffers`` of ``signoff/pending`` keeps it open.

``make check_clock_spacing`` finds 58 signal wire pairs closer to a clock wire than the clock rule, against 4 in release 2.0: 50 on M6 at 0.032 or 0.036 um against 0.064 um and 8 on M4 at 0.024 um against 0.048 um, all from x = 156.2 to 192.6 um over the bank ``u_win2`` and west of it, 57 at y = 2.1 to 4.7 um. They lie beside ``clknet_3_3__f_u_bcast_west__002_`` (35), ``clknet_0_u_cfg_regs__059_``, the access gate's tree (19), ``clknet_2_0__f_u_bcast_east__002_`` (3) and ``clknet_leaf_7_clk_trunk_4_out`` (1). The new placement took two gated trees' nets across the bank there. No attempt was made in this release; the row ``clock_spacing`` stays open.

``make grid_compare`` on sign-off's power table puts each rail's worst node at ``u_best.u_macro``'s pin, 1.295% on VDD and 1.172% on VSS, and the worst row end under the rows between on both rails (VDD -0.019 points, VSS -0.020), against at most +0.1. Release 1.5's grid on the same placement gives 1.472% on VDD, at ``load_slew9665`` beside ``u_win2``'s west edge, and the new grid lowers the worst row end beside every bank edge on both rails. Release 2.0's open row ``grid_row_end`` is therefore met and left the list (commit cbe0a8a). The map of VDD with release 1.5's grid is ``runs/ir_vdd_release_1_5_grid.png``.

The drill on the new base
-------------------------

Release 2.0's drill named ``u_ctu_ctrl._097_``, which the new synthesis no longer has. ``eco/drill.eco`` now sets REVISION to 0x21 and moves ``u_ctu_ctrl._116_`` (NOR2x1, RVT), the frame control's nearest NOR2 to a spare NOR2, onto ``spare_21_nor2``, 5.2 um away (commit bcf173b); release 2.0's list stays as ``eco/release_2_0/drill.eco``, outside the build. ``make drill`` ran the stage in 11 s: 5 nets routed again (``_0067_``, ``net2011``, ``spare_21_low``, ``u_cfg_regs._126_``, ``u_ctu_ctrl._040_``), no untouched net moved, no router marker, every instance in its place. The layers that differ from the base, by shapes::

  M1 12, V1 12, M2 66, V2 22, M3 61, V3 12, M4 24, V4 4, M5 6
  gds_layers: PASS, 9 of 42 layers differ, all allowed: M1, M2, V1, V2, M3, V3, M4, V4, M5

The re-routed wires keep the clock rule's spacing, and the touched paths keep at least 182.0 ps of setup at SS and 35.1 ps of hold at FF. ``make drill_signoff`` passed sign-off's ``frozen`` (5 of 5 items), and ``make metal_eco_fault`` and ``gds_layer_diff_fault`` failed on every bad input as they must. The picture is ``runs/drill.png``.

Closing sign-off
----------------

``make signoff SIGNOFF_OPTIONS=--record`` ran as one command on a clean clone of cbe0a8a, in a folder beside the repository, with an empty home folder and 8 threads. It built every stage from an empty build folder, to the same synthesized netlist, routed DEF and GDS and the same power table as the repository's own build (compared byte for byte), and took 36 min 21 s, exit 0. The machine was faster than in record 25, which took 71 min 44 s::

  PASS  frozen       4 of 4 items passed, 167 s
  PASS  slack        36 of 36 items passed, 224 s
  PASS  equiv        6 of 6 items passed, 295 s
  PASS  clocks       16 of 16 items passed, 893 s
  PASS  gatesim      24 of 24 items passed, 957 s
  PASS  ir           2 of 2 items passed, 1155 s
  PASS  mutants      2 of 2 items passed, 1175 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  figures: bench_ctu_cycles=7170 synth_cells=50419 cell_area_um2=10110 wire_length_um=5.8254e+05 power_mw=67.065
           setup_slack_ns=0.029896 hold_slack_ns=0.00948
  SIGNOFF PASS tomah_me: 30 passed; not applicable: antenna, levels, faults, record

The ``ir`` items read ``1.295 % (at most 2), 9.06 mV at u_best.u_macro (317.132, 11.088)`` and ``1.1717 % (at most 2), 8.2 mV at u_best.u_macro (317.132, 10.704)``; ``make ir_map`` on them wrote ``runs/ir_vdd.png`` and ``runs/ir_vss.png``. ``clocks`` put the port registers of ``clk`` within 22.6, 21.4 and 21.0 ps of the mean at SS, TT and FF, and those of ``cfg_clk`` within 5.1, 11.7 and 15.6 ps; the CU_STALL flag is clocked from ``clknet_leaf_93_clk_trunk_4_out``, a leaf of the ungated trunk. The hold slack of +9.5 ps at FF is the same in both modes and stands 0.5 ps over the target of +9.0 ps. The own checks that followed passed: clock gating 98.87%, SLVT 4.48%, scan shift through 16 chains, the power shares, the four-state runs, the clock gate watch, 42 whole spare groups and a reach of 37.53 um.

Also run on the repository's build of the same layout: ``make handoff_check`` (12 checks, every timing view within its bounds at 22,270 figures, ``mirror_check`` passing), ``make equivalence``, ``equivalence_lanes`` (9,023 flops) and both fault runs (``u_cfg_regs._351_`` swapped from AND2 to OR2, an XOR2 of lane 3 for an XNOR2), ``make check_pins`` and ``check_pins_fault``, ``make check_layout``, ``make floorplan_pin_fault``, ``make check_clock_spacing_fault``, ``make drill``, ``drill_signoff``, ``metal_eco_fault`` and ``gds_layer_diff_fault``, all passing, and ``make check_clock_spacing``, which fails on the 58 pairs of the open row.

After the closing run, the row ``hold_buffers`` of ``signoff/pending`` gained the banks' clock arrivals that explain it, a change of text alone.

Release 2.0 was rebuilt from its release commit 3249c93 in a worktree of its own (``make handoff`` on 8 threads, 12 min 22 s from an empty build folder), and all 13 hand-off files came out with the SHA-256 of record 26, the GDS with 6063b4b9....

Before and after
----------------

A figure in the release 2.0 column comes from records 25 and 26.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 2.0
     - release 2.1
   * - whole sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - row start inside a transfer
     - no beat later than two edges after it
     - 256 vector beats later (``core_reset``)
     - none after the edge that took it
   * - read data crossing through a register port reset
     - steady under a read that completes
     - reloaded at every edge (``rdata_steady`` fires)
     - steady
   * - REVISION
     - 0x20
     - 0x10
     - 0x20
   * - setup at SS, ``func``
     - at least +25 ps
     - +38.9 ps
     - +29.9 ps
   * - hold at FF, both modes
     - at least +9.0 ps
     - +10.1 ps
     - +9.5 ps
   * - static IR drop, VDD / VSS
     - at most 1.5% each
     - 1.29% / 1.17%
     - 1.295% / 1.17%
   * - worst row end over rows between, VDD / VSS
     - at most +0.1 points
     - +0.105 / -0.001, open on VDD
     - -0.019 / -0.020
   * - clock spacing pairs
     - none
     - 4, open
     - 58, open
   * - clock buffer power at TT
     - at most 6.10 mW
     - 6.81 mW, open
     - 6.05 mW
   * - standard cells at SS, full load
     - at most 22.88 mW
     - 23.21 mW, open
     - 22.49 mW
   * - idle / quarter load
     - 15% / 40%
     - 11.0% / 18.1%
     - 8.5% / 15.8%
   * - hold buffers
     - at most 3,000
     - 2,709
     - 3,476, open
   * - port registers, SS / TT / FF
     - within 30 ps
     - 12.8 / 16.8 / 19.4 ps
     - 22.6 / 21.4 / 21.0 ps
   * - scan
     - 16 chains within 5%
     - 924 to 925, 14,799 flops
     - 924 to 925, 14,794 flops
   * - spares
     - 42 whole groups, 1%, reach 40 um
     - 42 whole, 1.05%, 35.83 um
     - 42 whole, 1.08%, 37.53 um
   * - clock gating / SLVT
     - at least 90% / at most 25%
     - 98.88% / 4.78%
     - 98.87% / 4.48%
   * - starting utilization
     - 52%
     - 51.3%, open
     - 50.9%, open
   * - routing
     - no overflow
     - no overflow, 577,070 um
     - no overflow, 582,545 um
   * - cells
     - ceiling 100,000
     - 52,011 synthesized
     - 50,419 synthesized
   * - cycles per CTU
     - at most 8,000
     - 7,170
     - 7,170
   * - coverage, mutants (default draw, with the watch)
     - 90%; 85% and 70%
     - 100% / 100%; 29 of 30, 17 of 20
     - 100% / 100%; 28 of 30, 18 of 20
   * - flow against sign-off
     - within 2 ps or traced
     - setup at SS 6.2 ps apart, traced
     - within 0.6 ps
   * - outline, pins, abstract
     - release 1.5's
     - equal, abstract 9a968fe1...
     - equal, abstract 9a968fe1...
   * - power at TT, full load
     - none
     - 67.8 mW
     - 67.1 mW

Not checked or weak
-------------------

* The specification does not say whether the ``tlast`` of a beat with a ``tuser`` inside a transfer is checked. The block neither writes nor checks that beat, and the bench only puts such a ``tuser`` on beats whose ``tlast`` is right.
* ``tuser`` on one inner beat of all three streams was run only in the probe above, not in the twelve runs.
* The floorplan's check of supply shapes against pin tracks covers M5 alone, as in release 2.0; sign-off's ``frozen`` holds the pins to the floorplan, and ``make check_pins`` to the list.
* No RTL or gate-level run simulates a spare cell, and the drill's netlist is not simulated.
