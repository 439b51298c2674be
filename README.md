Tomah-ME
========

Tomah-ME is the HEVC motion refinement engine of a broadcast H.264-to-HEVC transcoder. For each 64x64 CTU it takes the decoder's 4x4-block motion vectors, the source luma and a 128x128 reference window, searches every quadtree node from 64x64 down to 8x8 with ten SATD lanes, and sends the chosen CU quadtree with one vector and one cost for each CU. It is one flat ASAP7 block, `tomah_me`, with about 50,000 standard cells and eight SRAM macros, closed at 1.0 GHz at SS (0.63 V, 100 C). The chip carries four copies, one for each 2160p60 output channel.

![Layout](runs/layout.png)

Release 1.5 is the first metal revision of the base that release 1.4 froze. It adds STATUS[3] CU_STALL, which notes that the encoder held a CU beat, and sets REVISION to 0x01, in the metal and via masks alone: 13 spare cells and a tie cell are wired into the design, and the base layers, outline, pins and abstract are release 1.4's (record 23, Tomah-ME metal-only ECO guide). `make` builds release 1.4's base from its own RTL to the bytes of record 22 and then the metal revision, which is handed off and signed off. Its layout is the one that `make` builds from commit 6167f38. The closing whole sign-off (record 23), made by `make signoff` from a clean checkout of that commit, ended in **SIGNOFF PASS**, and the release run on its release commit 22797df passed as well (SIGNOFF PASS, 31 passed, record 24). Sign-off judges its own checks alone, and two targets of the project's own stay open: the 52% starting utilization (design review DR-3) and the clock tree's double spacing, which 7 pairs of the revision's re-routed wires don't keep. Both are rows of `signoff/pending`, so the block is not signed off against every one of its targets. The figures below come from record 23 unless the row names another run; the run records under `runs/` hold the report lines.

![Re-routed nets of metal revision 0x01](runs/metal_revision.png)

| target | limit | measured | from | status |
|---|---|---|---|---|
| whole sign-off on the metal revision | SIGNOFF PASS of the main configuration, `[frozen]` on the base, bench, gate-level runs, coverage and mutants included | SIGNOFF PASS, 30 passed, `frozen` with the base layers, placement, pins, pin order, outline, ports and clock tree (one new sink) | record 23 | met |
| core clock `clk`, `func` at SS with 5% OCV | 1.0 ns, 30 ps setup uncertainty | setup slack +32.1 ps at SS, hold slack +9.6 ps at FF | record 23 | met |
| sign-off's worst hold slack at FF | at least +9.0 ps | +9.6 ps in both modes, +9.8 ps in release 1.4 | record 23 | met |
| port budgets from each corner's reference register | the flow counts each budget at each corner from the register nearest the mean | the same `cfg_clk` register at SS and FF; for `clk` another register at the same mean, 0.4 ps apart in late arrival at SS and 0.6 ps at FF | record 23 | met, the difference traced |
| flow against sign-off, worst setup at SS and hold at FF by mode | each pair within 2 ps, or its difference traced | within 0.6 ps each | record 23 | met |
| register port clock `cfg_clk` | 10 ns, asynchronous, crossings bounded | met with the crossings bounded to one `clk` period | record 23 | met |
| scan shift mode `shift` | 10 ns on every clock | setup slack +461.5 ps | record 23 | met |
| port registers | within 30 ps of their clock's mean at every corner | at most 16.4 ps off at SS, 12.6 ps at TT and 18.5 ps at FF, the CU_STALL flag among them | sign-off's `clocks`, record 23 | met |
| throughput | at most 8,000 cycles per CTU | 7,170 (first CTU of a row) | record 23 | met |
| cells | about 50,000 (ceiling 100,000) | 50,438 synthesized for the base, 50,551 for the shipping RTL | record 23 | met |
| CU_STALL | STATUS[3], W1C, set by a held CU beat, cleared by a write of 1 and by a core reset, kept by a register port reset | in 13 spare cells and the edit list `eco/metal_01.eco`; the bench predicts every read and passes all 12 runs | records 23 and 24, the verification document | met |
| REVISION | 0x01 | 0x01, bit 0 on its tie-high cell | `make check_spares CHECK_STAGE=final`, record 23 | met |
| base layers | every layer that is not a metal or a via equal to release 1.4's | equal shape for shape; 13 masks change (M1 to M7, V1 to V6) | `layers.txt` of `make metal`, sign-off's `frozen`, record 23 | met |
| spares used | only spare cells, tie cells and existing nets; each group outside those used whole | 13 spares in groups 21, 24, 27 and 30, which keep 9, 11, 11 and 8 cells tied; 38 groups whole | `make check_spares CHECK_STAGE=final`, record 23 | met |
| the new paths | setup at SS and hold at FF of every path through an edited net or an edited clock net, before and after | worst +35.3 ps setup (the clear) and +16.5 ps hold (from `cu_tready`), both modes | `paths` and `paths_before` of `make metal`, record 23 | met |
| clock spacing of re-routed wires | the clock tree's double spacing | 7 wire pairs at the minimum spacing, 6 of them on `net8788` | `make check_eco_spacing`, record 23 | **open**: a listed row of `signoff/pending`, four attempts; the one that keeps the spacing leaves +3.8 ps of setup (`make metal_keepout`, commit f0c1501) |
| equivalence | final netlist equal to the synthesized one and to the RTL | proved register by register, 14,799 flops; the lanes again on their own | `make equivalence`, `make equivalence_lanes`, sign-off's `equiv` and `rtl`, record 23 | met |
| control mutants of the second draw | `skid_buffer.sv:126`, `bcast_stage.sv:65`, `skid_buffer.sv:96` analysed | the first caught by the last part of `+test=core_reset`, the other two change no output under the specification's inputs | the verification document, record 23 | met |
| spare reach | every standard cell within 40 um of a whole group | at most 35.83 um over all 42 groups; 56.11 um over the 38 whole ones, not judged | `make check_spare_reach`, record 23 | met over all groups |
| scan | 16 chains balanced within 5% | 16 chains of 924 to 925 flops (0.11%), shift simulation passes through all; the CU_STALL flag and 83 spare flops off the chains | own check, record 23 | met |
| clock gating | at least 90% of flops behind gates | 98.88%, with the CU_STALL flag and the 83 unused spare flops counted as ungated | own check, record 23 | met |
| SLVT | at most 25% of cells | 5.41% | own check, record 23 | met |
| standard-cell power at SS, full load | at most 22.88 mW | 22.60 mW, spares included | own check, record 23 | met |
| idle power, standard cells at SS | at most 15% of full load | 8.2% (1.85 of 22.60 mW) | own check, record 23 | met |
| quarter-load power, standard cells at SS | at most 40% of full load | 15.5% (3.50 of 22.60 mW) | own check, record 23 | met |
| clock buffer power at TT, full load | at most 6.10 mW | 5.99 mW, as in release 1.4 | sign-off's power table by `make analysis`, record 23 | met |
| hold buffers | at most 3,000 | 2,109; metal adds none | `make analysis`, record 23 | met |
| power at TT, full load | none | 67.1 mW, of which 39.9 mW are the macros' estimate | record 23 | recorded |
| static IR drop | at most 2% per rail | 1.96% on VDD, 1.18% on VSS, as in release 1.4 | record 23 | met |
| outline, die area | 5:1, die at most 36,125 um2 | 423.90 x 84.78 um, 35,938 um2 | record 23 | met |
| outline, starting utilization | 52% at the floorplan | 50.9%, at most 51.3% at 5:1 over the 84 um bank | floorplan record, `make check_layout`, record 13 | **open**: a listed row of `signoff/pending` (DR-3) |
| pins and layers | streams north and south, the rest west; signals on M1 to M7 | layout check and sign-off routing pass; the abstract LEF is byte for byte release 1.4's | record 23, `make check_layout` | met |
| mirrored copy | SYMMETRY Y once an MY copy is as good as R0 | SYMMETRY Y; `make mirror_check` passes on the revision | `make handoff_check`, record 23 | met |
| DRC, LVS, routing | clean | 0 markers outside the kit's stock rules, LVS and routing pass | record 23 | met |
| coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 29 of 30 and 17 of 20 (28 and 15 by the design's own bench) | record 23 | met |
| gate-level simulation | every run from three random starts and all ones | all 24 runs pass on both netlists | record 23 | met |
| timing views | both modes at SS and FF, every figure within 2 ps or 1% of the netlist at three transitions by three loads, the clocks' period and pulse widths held | all four views pass with 22,270 figures each; `cfg_clk`'s minimum period at SS 466.87 ps against the netlist's 466.82 ps | `make handoff_check`, record 23 | met |
| hand-off views | GDS, LEF, netlist, Liberty, SPEF and SDC, read back | `make handoff_check` passes all 12 checks; sign-off's `rebuilt` compares the committed views | record 23 | met |
| record of figures | `runs/signoff.csv` | written by the closing run of record 23, and compared in the release run, 22 of 22 | records 23 and 24 | met |

Open items
----------

* The 52% starting utilization can't be met at 5:1. The core must be at least 312 rows (84.24 um) for the upright 84 um bank, and no 5:1 core of that height is smaller than 421.2 x 84.24 um, so the start can be at most 51.3%, and the floorplan starts at 50.9% (design review DR-3). It stands in `signoff/pending` as a row of the project's own, which the layout check lists. Sign-off judges only rows keyed by its own checks, so the closing and release runs both passed with this row open.
* Seven wire pairs of the revision's re-routed nets lie at the minimum spacing from clock wires, against the clock tree's double spacing: six on `net8788`, an old net that the ECO stage routes again in full, and one on a new net. The router keeps that spacing only from clock wires that it may move, and with the clock nets free it moved four of them. A fourth route, with routing blockages beside the fixed clock wires (`make metal_keepout`, commit f0c1501), keeps the spacing, but `net8788` then runs 155.4 um instead of 107.1 um along the crowded south edge and the clear of CU_STALL keeps only +3.8 ps of setup at SS, against +32.1 ps for the block. The revision keeps its route and its 28 ps (record 23). The coupling is in the extracted parasitics that sign-off times. The row is `eco_clock_spacing` in `signoff/pending`, and `make check_eco_spacing` fails on it.
* The VDD drop, 1.96%, lies just under its 2% limit. It is set by the row ends beside the bank `u_win2` at the south edge, where the rails stop at the bank (record 23).
* The revision's gates come from release 1.4's synthesis, and the shipping RTL's synthesis draws about 2,700 cells anew. Equivalence is therefore proved register by register, with the CU_STALL flag named after its RTL register in the proof's copy of the netlist (`eco/metal_01.registers`); the proof that left registers free found no answer on the revision (record 23).
* The read and clear of CU_STALL race a stall inside an access's window, where the specification allows either outcome. The bench leaves such reads undecided, and a clearing write in the very cycle of a stall is checked only by the RTL's assertion and, on the netlists, by the proofs.
* The timing views' minimum pulse widths are the layout tool's figures, which take no credit for the common part of the tree and are about twice those of sign-off's own pulse width check. They are safe, and the check holds them to the netlist by the tool's definition.
* Sign-off's own RTL comparison still rests on random cycles for about a hundred points in the lanes and the cost select. `make equivalence`, which proves every register one by one, and `make equivalence_lanes` cover them.
* Sign-off's DRC ran on a sample of the die's windows, as it states, and the mirrored frame's DRC covers the east edges and the strip between the copies, not two whole copies. The SRAMs' timing and power are estimates from typical views. No RTL run simulates a spare cell; the gate-level runs of the revision's netlist simulate the 13 in use.
* Two of the seed-2 control survivors rest on reasoning in the verification document. Formal checks of them were made outside the repository and are not kept.
* The thin north and south margins leave no room below and above the banks, so the wires that crossed the banks there cross on M6 over them, and the routed wire grew 4.5% in release 1.1 (record 13).

The logic of the RTL was frozen at commit b931cde. Since then its assertions have changed, so that they hold from a random start, release 1.4 added the revision field (record 21), and release 1.5 added CU_STALL and REVISION 0x01 (record 23), changes of the specification that the ECO stage made in metal.

Releases
--------

A release is named by two commits. The layout commit is the one whose files `make` builds the layout from, and the release commit is the one that the release run judged. A metal revision names its base as well, the layout commit of the release whose base layers it keeps. The commits between them change no input of the build, and the records of a release follow its release commit.

| release | layout commit | release commit | closing sign-off | release run |
|---|---|---|---|---|
| 1.0 | b2a8a3c | ee63a71 | SIGNOFF OPEN, the outline goal open (record 11) | SIGNOFF FAIL on the outline goal (record 12) |
| 1.1 | ccf530f | fa94fa0 | SIGNOFF PASS (record 14) | SIGNOFF PASS (record 15) |
| 1.2 | 01f505d | e20115c | SIGNOFF PASS (record 17) | SIGNOFF PASS (record 18) |
| 1.3 | 82fd489 | fded9e0 | SIGNOFF PASS (record 19) | SIGNOFF PASS (record 20) |
| 1.4 | c479971 | 3924be0 | SIGNOFF PASS (record 21) | SIGNOFF PASS (record 22) |
| 1.5 | base c479971, metal revision 6167f38 | 22797df | SIGNOFF PASS (record 23) | SIGNOFF PASS (record 24) |

To rebuild a past release, check out its release commit in a folder of its own beside this one, and build there:

    git worktree add ../tomah_me-1.0 ee63a71
    cd ../tomah_me-1.0
    make handoff

Every commit from a release's layout commit to its release commit builds the same bytes. Release 1.0 was rebuilt so from 5446f8f, the last commit of its records, and every hand-off file came out with the SHA-256 of record 12 (record 15). Release 1.1 was rebuilt so from its release commit fa94fa0, and every hand-off file came out with the SHA-256 of record 15 (record 18). Release 1.2 was rebuilt so from e20115c, and every hand-off file came out with the SHA-256 of record 18 (record 20). Release 1.3 was rebuilt so from its commits 82fd489 and fded9e0, and every hand-off file came out with the SHA-256 of record 20 (record 22). Release 1.4's base is built by every `make` of release 1.5, and the closing run's clean checkout gave it release 1.4's synthesized netlist and routed DEF and GDS byte for byte (record 24).

Documents
---------

| document | contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | ports, stream framing, CU word, every result bit, registers, resets: the specification |
| [doc/plan.rst](doc/plan.rst) | units, memories, cycle budget, floorplan, clocks, resets, scan and power |
| [doc/integration.rst](doc/integration.rst) | outline, orientation, pins, supplies, IR share, clocks, port budgets, resets, scan and power for placing the four copies |
| [doc/design_review.rst](doc/design_review.rst) | the review of the plan, each case with its fix and the run that covers it |
| [doc/verification.rst](doc/verification.rst) | the reference model, the testbench runs, mutants and what is not covered |
| [doc/eco.rst](doc/eco.rst) | the spare groups, the revision field, edit lists, the metal-only ECO stage, the drill and release 1.5's metal revision |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
| [views/](views/) | the abstract, the timing views of both modes at SS and FF and the standalone constraints of each mode at each corner that integration reads, as `make handoff` builds them; sign-off compares them with each new build |
| [tools/README.rst](tools/README.rst) | which tool runs each step, and their versions |

Building
--------

You need the ASAP7 kit of OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD, KLayout, Verilator, Python 3, GNU make, the four tools named in [tools/README.rst](tools/README.rst) (synthesis, layout, simulation and equivalence), and the `signoff` command, which is the project's sign-off. Make `build/` a link to a roomy folder if you like; it holds every result.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off on the sources (lock, design, bench, coverage and mutants), the flow through placement, the equivalence proof of the placed base against release 1.4's RTL register by register, the lane registers' proof, sign-off's early check on the placed design, the layout check, and the own checks that need no routing, the spare checks among them, each with its fault run. A run of `.ci/run` from a clean clone with an empty home folder passed all 22 steps in 11 minutes 28 seconds on 6 threads at commit f63ce6e, the last of release 1.5 (record 24). The metal revision needs the routed base, so CI leaves it to `make signoff`.

| target | result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco` | each stage, with a database (.odb and .def) in `build/tomah_me/STAGE/`; a stage reruns only when the content of its inputs changes |
| `make build/tomah_me/eco/final/6_final.gds` | final netlists, SPEF at both corners, DEF and GDS of the base, release 1.4's repaired layout |
| `make metal` | the metal revision of `eco/metal_01.eco` on the base, in `build/tomah_me/metal_01/`: final outputs, views, the GDS layers that differ from the base's, pictures, the touched paths before and after with each touched clock leaf, and the synthesis of the shipping RTL; `make check_eco_spacing` measures the re-routed wires against the clock wires; `make metal_keepout` routes the same edits with blockages beside the clock wires into `build/tomah_me/metal_01_keepout/`, the fourth route of record 23 |
| `make handoff` | the hand-off in `build/tomah_me/handoff/`: GDS, abstract LEF, netlist, SPEF at the slow and fast corners, Liberty and standalone SDC of both modes at both corners, and `release.txt` with every file's size and SHA-256 |
| `make handoff_check` | each hand-off view read back by another tool and held to the final layout, the timing views over a grid of transitions and loads, and an MY copy beside an R0 copy (`make mirror_check`); `make handoff_check_fault` shows each check failing on a damaged view |
| `make signoff` | everything above from a clean checkout, then the whole sign-off and the own checks on the metal revision (40 minutes on 8 threads in record 23); `SIGNOFF_OPTIONS=--record` or `--release` is passed to sign-off |
| `make paths` | the worst setup paths at SS and hold paths at FF of the final layout, by class (record 10) |
| `make equivalence`, `make equivalence_lanes` | the proof of the metal revision's final netlist against the RTL, every register one by one, and of the lane and cost select registers alone; `EQUIV_STAGE=place` proves the placed base against release 1.4's RTL; `make equivalence_fault` and `equivalence_lanes_fault` show them failing on a swapped gate |
| `make checks CHECK_STAGE=final` | clock gating share, SLVT share, scan shift, power, the four-state run, the clock gate watch, the spare groups and their reach |
| `make revision_compare` | the synthesized netlist proved equal to release 1.3's register by register with REVISION at 0x00, and each revision bit shown to reach its own INFO register alone |
| `make drill`, `make drill_signoff` | the metal-only ECO stage run with `eco/drill.eco` on the base into `build/tomah_me/drill/`, with its final outputs, the GDS layers that differ and a picture, and the drill's own sign-off against release 1.4's RTL; `make metal_eco_fault`, `make gds_layer_diff_fault` and `make ndr_spacing_fault` show the stage and its checks failing on bad inputs |
| `make analysis` | power and area by cell group at TT, from sign-off's per-instance table (`SIGNOFF_POWER_TABLE`), and at SS, from the full load of `make check_power CHECK_STAGE=final`, with the clock buffers by tree level and the leaf buffers by master. It also writes the hold buffer strings by the pins that they end at, sampled endpoints in `hold_samples.txt` and a listing of every clock buffer and gate, all in `build/tomah_me/analysis/`. `make analysis_fault` shows each script failing on a bad input |

The block is flat, so there is one sign-off level, `signoff/tomah_me.toml`, which includes the locked limits `signoff/tomah_me.limits.toml`. Open items stand in `signoff/pending`.
