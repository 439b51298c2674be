Tomah-ME
========

Tomah-ME is the HEVC motion refinement engine of a broadcast H.264-to-HEVC transcoder. For each 64x64 CTU it takes the decoder's 4x4-block motion vectors, the source luma and a 128x128 reference window, searches every quadtree node from 64x64 down to 8x8 with ten SATD lanes, and sends the chosen CU quadtree with one vector and one cost for each CU. It is one flat ASAP7 block, `tomah_me`, with about 50,000 standard cells and eight SRAM macros, closed at 1.0 GHz at SS (0.63 V, 100 C). The chip carries four copies, one for each 2160p60 output channel.

![Layout](runs/layout.png)

Release 2.1 is a new base of all layers that mends two defects of release 2.0 in the RTL. A `tuser` inside a transfer now stops every input stream at the edge that takes it, and the block never keeps or releases that beat. A register port reset no longer reloads the read data crossing under a read that still completes. REVISION reads 0x20. The outline, the signal pins, which the floorplan places from a list made from release 1.5's abstract, and the supply pins are release 1.5's, and the abstract LEF is release 1.5's byte for byte, so a copy drops into the slot of releases 1.5 and 2.0. Its layout is the one that `make` builds from commit cbe0a8a. The closing whole sign-off (record 27), made by `make signoff` from a clean checkout of that commit, ended in **SIGNOFF PASS**, and the release run on its release commit c02406d ended in SIGNOFF PASS, 31 passed as well (record 28). Sign-off judges its own checks alone, and three targets of the project's own stay open: the 52% starting utilization (design review DR-3), the clock tree's double spacing, which 58 wire pairs over and beside the bank `u_win2` miss, and the hold buffers, 3,476 against 3,000. They are rows of `signoff/pending`, so the block is not signed off against every one of its targets. The figures below come from record 27 unless the row names another run; the run records under `runs/` hold the report lines.

![VDD drop at sign-off](runs/ir_vdd.png)

| target | limit | measured | from | status |
|---|---|---|---|---|
| whole sign-off on the new base | SIGNOFF PASS of the main configuration, bench, gate-level runs, coverage and mutants included | SIGNOFF PASS, 30 passed, `frozen` with the pins, pin order, outline and ports; the release run SIGNOFF PASS, 31 passed | records 27 and 28 | met |
| a row start inside a transfer | no stream takes a beat later than the second `clk` edge after it, no CTU starts from later beats, the CTUs before it are sent | no stream takes a beat after the edge that took it; `+test=core_reset` failed on release 2.0's RTL and passes | bench, record 27 | met |
| the read data crossing | steady from the read's acting edge until the register port has taken it, through a register port reset as well | the RTL assertion `rdata_steady` fired in `cfg_reset` and `regs` on release 2.0's RTL and holds in all twelve runs | bench, record 27 | met |
| core clock `clk`, `func` at SS with 5% OCV | 1.0 ns, 30 ps setup uncertainty, setup slack at least +25 ps | setup slack +29.9 ps at SS | record 27 | met |
| sign-off's worst hold slack at FF | at least +9.0 ps in both modes | +9.5 ps | record 27 | met |
| static IR drop | at most 1.5% per rail (the limit is 2%) | 1.295% on VDD and 1.17% on VSS, both at a pin of `u_best.u_macro` (317.1, 11.1 um and 317.1, 10.7 um), where the macro's current enters the grid; maps `runs/ir_vdd.png` and `runs/ir_vss.png` | sign-off's `ir`, record 27 | met |
| the grid alone, on one placement and one power table | the grid lowers the worst row-end drop beside every bank edge against release 1.5's, and each rail's worst row end within 0.1 points of its worst node between the row ends | lower beside all 16 bank edges on both rails; VDD 1.472% with release 1.5's grid and 1.295% with the new one; the worst row end lies 0.019 points under the rows between on VDD and 0.020 on VSS | `make grid_compare`, record 27 | met |
| clock spacing | every signal wire at the clock tree's double spacing from the clock wires, tapers at pins aside | 58 wire pairs inside the rule, 50 on M6 at 0.032 or 0.036 um against 0.064 um and 8 on M4 at 0.024 um against 0.048 um, beside four clock nets over and west of `u_win2` (4 in release 2.0) | `make check_clock_spacing`, record 27 | **open**: a listed row of `signoff/pending` (`clock_spacing`), no attempt in this release |
| CU_STALL | STATUS[3], W1C, in the design's logic, on a scan chain, on an ungated `clk` leaf, within 30 ps of the clock's mean | the RTL's register `u_cfg_regs.cu_stall_flag` on chain, on leaf `clknet_leaf_93_clk_trunk_4_out` of the trunk; every port register of `clk` within 22.6 ps of the mean | sign-off's `clocks`, record 27 | met |
| REVISION | 0x20, on tie pairs that metal can move | 0x20, bit 5 on its tie-high cell, every pair side by side at its read logic | `make check_spares CHECK_STAGE=final`, record 27 | met |
| spares | 42 whole groups of one mix, at least 1% of cells, every cell within 40 um of a group | 42 whole groups, 546 cells (1.08% of 50,419), reach 37.53 um | `make check_spares`, `check_spare_reach`, record 27 | met |
| the drill on the new base | the ECO stage, the layer comparison, sign-off's `frozen` and the stage's fault runs | REVISION 0x21 and one gate moved onto a spare; 5 nets routed again, 9 masks differ, `frozen` passes, all seven fault runs fail as they must | `make drill`, `drill_signoff`, `metal_eco_fault`, record 27 | met |
| outline, pins, supply pins | equal to release 1.5's, each signal pin from the committed list, the floorplan failing on a supply shape within a track pitch of a pin's track | die 423.90 x 84.78 um, core and 483 pins equal to the list; the abstract LEF is release 1.5's byte for byte (9a968fe1...) | sign-off's `frozen`, `make check_pins`, record 27 | met, the supply check on M5 alone (see Open items) |
| routing | no overflow at global route | no overflow, no router marker; signal wire 582,545 um (577,070 um in release 2.0) | record 27 | met |
| port registers | within 30 ps of their clock's mean at every corner | at most 22.6 ps off at SS, 21.4 ps at TT and 21.0 ps at FF | sign-off's `clocks`, record 27 | met |
| flow against sign-off, worst setup at SS and hold at FF by mode | each pair within 2 ps, or its difference traced | setup at SS within 0.2 ps (+29.7 ps in the flow), hold at FF within 0.6 ps (+10.1 ps in the flow) | record 27 | met |
| register port clock `cfg_clk` | 10 ns, asynchronous, crossings bounded | met with the crossings bounded to one `clk` period | record 27 | met |
| scan shift mode `shift` | 10 ns on every clock | setup slack +436.1 ps | record 27 | met |
| scan | 16 chains within 5%, every functional flop on a chain, shift simulation through every chain | 16 chains of 924 to 925 flops (0.11%), 14,794 flops, the CU_STALL flag among them; shift simulation passes through all | own check, record 27 | met |
| throughput | at most 8,000 cycles per CTU | 7,170 (first CTU of a row) | record 27 | met |
| cells | about 50,000 (ceiling 100,000) | 50,419 synthesized | record 27 | met |
| equivalence | final netlist equal to the RTL | proved register by register, 14,794 flops | `make equivalence`, sign-off's `equiv` and `rtl`, record 27 | met |
| clock gating | at least 90% of flops behind gates | 98.87%, with the spare flops counted as ungated | own check, record 27 | met |
| SLVT | at most 25% of cells | 4.48% | own check, record 27 | met |
| standard-cell power at SS, full load | at most 22.88 mW | 22.49 mW (23.21 mW in release 2.0), spares included | own check, record 27 | met |
| idle power, standard cells at SS | at most 15% of full load | 8.5% (1.91 of 22.49 mW) | own check, record 27 | met |
| quarter-load power, standard cells at SS | at most 40% of full load | 15.8% (3.56 of 22.49 mW) | own check, record 27 | met |
| clock buffer power at TT, full load | at most 6.10 mW | 6.05 mW (6.81 mW in release 2.0); the tree above the gates takes 1.25 mW of it | sign-off's power table by `make analysis`, record 27 | met |
| hold buffers | at most 3,000 | 3,476 (2,709 in release 2.0), 1,333 of them at the banks' inputs | `make analysis`, record 27 | **open**: a listed row of `signoff/pending` (`hold_buffers`), no attempt in this release |
| power at TT, full load | none | 67.1 mW, of which 39.9 mW are the macros' estimate | record 27 | recorded |
| outline, starting utilization | 52% at the floorplan | 50.9% of the core that the slot fixes | floorplan record, `make check_layout`, record 27 | **open**: a listed row of `signoff/pending` (DR-3) |
| mirrored copy | SYMMETRY Y once an MY copy is as good as R0 | SYMMETRY Y; `make mirror_check` passes | `make handoff_check`, record 27 | met |
| DRC, LVS, routing | clean | 0 markers outside the kit's stock rules, LVS and routing pass | record 27 | met |
| coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 28 of 30 and 18 of 20 (27 and 16 by the design's own bench) | record 27 | met |
| gate-level simulation | every run from three random starts and all ones | all 24 runs pass on both netlists | record 27 | met |
| timing views | both modes at SS and FF, every figure within 2 ps or 1% of the netlist at three transitions by three loads, the clocks' period and pulse widths held | all four views pass with 22,270 figures each | `make handoff_check`, record 27 | met |
| hand-off views | GDS, LEF, netlist, Liberty, SPEF and SDC, read back | `make handoff_check` passes all 12 checks; sign-off's `rebuilt` compares the committed views | record 27 | met |
| record of figures | `runs/signoff.csv` | written by the closing run of record 27, and compared in the release run | records 27 and 28 | met |

Open items
----------

* The 52% starting utilization can't be met in the slot. The core must be at least 312 rows (84.24 um) for the upright 84 um bank, no 5:1 core of that height is smaller than 421.2 x 84.24 um, and release 2.1 keeps release 1.5's core, which the chip fixes. Its cells and macros fill 50.9% of it (design review DR-3). It stands in `signoff/pending` as a row of the project's own, which the layout check lists. Sign-off judges only rows keyed by its own checks, so the closing and release runs pass with this row open.
* 58 signal wire pairs lie closer to a clock wire than the clock tree's double spacing, all from x = 156.2 to 192.6 um over the bank `u_win2` and west of it, beside the nets of two gated trees and one trunk leaf that the new placement took across the bank at its south end. Release 2.0 had 4 such pairs, and its four attempts at the routed repair did not converge (record 25); none was made in this release. The coupling is in the extracted parasitics that sign-off times. The row is `clock_spacing`, and `make check_clock_spacing` fails on it.
* The routed repair took 3,476 hold buffers against the target of 3,000, 1,333 of them at the banks' inputs. This placement's tree above the clock gates has 122 buffers, which brought the clock buffers within 6.10 mW, but the banks' clock pins arrive up to 13.3 ps after the registers' mean at FF instead of about 20 ps ahead, so their hold takes more padding, as in release 1.4's layout H (record 21). No layout was tried against it in this release. The row is `hold_buffers`.
* The floorplan's check of supply shapes against the pins' tracks covers M5, the pins' layer that carries straps. On M4 the via pads of the rail stacks lie within a track pitch of 80 of the 113 west pins' tracks, as in release 1.5, whose west pins routed clean.
* Sign-off's `frozen` can't take a start made from the pin list alone, because it holds no cell, so it holds the final layout's pins, pin order, outline and ports to the floorplan, and `make check_pins` holds the final layout to the list made from release 1.5's abstract.
* The specification does not say whether the `tlast` of a beat that carries a `tuser` inside a transfer is checked. The block neither writes nor checks that beat, and the bench only sends such beats with the right `tlast`. `tuser` on one inner beat of all three streams was run in a probe outside the twelve runs (record 27).
* The timing views' minimum pulse widths are the layout tool's figures, which take no credit for the common part of the tree and are about twice those of sign-off's own pulse width check. They are safe, and the check holds them to the netlist by the tool's definition.
* Sign-off's own RTL comparison still rests on random cycles for about a hundred points in the lanes and the cost select. `make equivalence`, which proves every register one by one, covers them.
* Sign-off's DRC ran on a sample of the die's windows, as it states, and the mirrored frame's DRC covers the east edges and the strip between the copies, not two whole copies. The SRAMs' timing and power are estimates from typical views. No RTL or gate-level run simulates a spare cell.
* The read and clear of CU_STALL race a stall inside an access's window, where the specification allows either outcome. The bench leaves such reads undecided, and a clearing write in the very cycle of a stall is checked only by the RTL's assertion and, on the netlists, by the proofs.
* The thin north and south margins leave no room below and above the banks, so the wires that crossed the banks there cross on M6 over them, and the routed wire grew 4.5% in release 1.1 (record 13).

The logic of the RTL was frozen at commit b931cde. Since then its assertions have changed, so that they hold from a random start, release 1.4 added the revision field (record 21), release 1.5 added CU_STALL and REVISION 0x01 (record 23), changes of the specification that the ECO stage made in metal, release 2.0 set REVISION to 0x10 and took the whole RTL through the flow (record 25), and release 2.1 mended the stop at a row start inside a transfer and the read data crossing, with REVISION 0x20 (record 27).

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
| 2.0, a new base of all layers | 9640a9b | 3249c93 | SIGNOFF PASS (record 25) | SIGNOFF PASS, 31 passed (record 26) |
| 2.1, a new base of all layers | cbe0a8a | c02406d | SIGNOFF PASS (record 27) | SIGNOFF PASS, 31 passed (record 28) |

To rebuild a past release, check out its release commit in a folder of its own beside this one, and build there:

    git worktree add ../tomah_me-1.0 ee63a71
    cd ../tomah_me-1.0
    make handoff

Every commit from a release's layout commit to its release commit builds the same bytes. Release 1.0 was rebuilt so from 5446f8f, the last commit of its records, and every hand-off file came out with the SHA-256 of record 12 (record 15). Release 1.1 was rebuilt so from its release commit fa94fa0, and every hand-off file came out with the SHA-256 of record 15 (record 18). Release 1.2 was rebuilt so from e20115c, and every hand-off file came out with the SHA-256 of record 18 (record 20). Release 1.3 was rebuilt so from its commits 82fd489 and fded9e0, and every hand-off file came out with the SHA-256 of record 20 (record 22). Release 1.4's base is built by every `make` of release 1.5, and the closing run's clean checkout gave it release 1.4's synthesized netlist and routed DEF and GDS byte for byte (record 24). Release 1.5 was rebuilt from its release commit 22797df in a worktree of its own, and all 13 hand-off files came out with the SHA-256 of record 24, the GDS with c2b52f9c... (record 25). Release 2.0 was rebuilt from its release commit 3249c93 in a worktree of its own, and all 13 hand-off files came out with the SHA-256 of record 26, the GDS with 6063b4b9... (record 27). `make` on main builds release 2.1 alone. Release 2.0's drill, which names a gate of release 2.0's synthesis, stays in the tree as `eco/release_2_0/drill.eco`, outside the build and CI; it runs at release 2.0's release commit 3249c93.

Documents
---------

| document | contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | ports, stream framing, CU word, every result bit, registers, resets: the specification |
| [doc/plan.rst](doc/plan.rst) | units, memories, cycle budget, floorplan, clocks, resets, scan and power |
| [doc/integration.rst](doc/integration.rst) | outline, orientation, pins, supplies, IR share, clocks, port budgets, resets, scan and power for placing the four copies |
| [doc/design_review.rst](doc/design_review.rst) | the review of the plan, each case with its fix and the run that covers it |
| [doc/verification.rst](doc/verification.rst) | the reference model, the testbench runs, mutants and what is not covered |
| [doc/eco.rst](doc/eco.rst) | the spare groups, the revision field, edit lists, the metal-only ECO stage and its drill on release 2.1's base |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
| [views/](views/) | the abstract, the timing views of both modes at SS and FF and the standalone constraints of each mode at each corner that integration reads, as `make handoff` builds them; sign-off compares them with each new build |
| [tools/README.rst](tools/README.rst) | which tool runs each step, and their versions |

Building
--------

You need the ASAP7 kit of OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD, KLayout, Verilator, Python 3 (with NumPy for the drop maps), GNU make, git, the four tools named in [tools/README.rst](tools/README.rst) (synthesis, layout, simulation and equivalence), and the `signoff` command, which is the project's sign-off. Make `build/` a link to a roomy folder if you like; it holds every result.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off on the sources (lock, design, bench, coverage and mutants), the flow through placement, the floorplan's pin faults, the equivalence proof of the placed design against the RTL register by register, the lane registers' proof, sign-off's early check on the placed design, the layout check, and the own checks that need no routing, the spare checks among them, each with its fault run. A run of `.ci/run` from a clean clone with an empty home folder passed all 23 steps in 12 minutes 7 seconds on 6 threads at commit c02406d, the release commit of release 2.1, beside the release run on 8 threads (record 28). The routed checks need the routed base, so CI leaves them to `make signoff`.

| target | result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco` | each stage, with a database (.odb and .def) in `build/tomah_me/STAGE/`; a stage reruns only when the content of its inputs changes |
| `make eco` | final netlists, SPEF at both corners, DEF, GDS, views and pictures of the repaired layout in `build/tomah_me/eco/final/`, which is signed off and handed off |
| `make pin_list`, `make check_pins` | the pin list `flow/pins.txt` written again from release 1.5's abstract at commit 22797df, and the final layout's pins, die and core held to it; `make floorplan_pin_fault` and `check_pins_fault` show the floorplan and the check failing on bad lists and a moved pin |
| `make check_clock_spacing` | every signal wire of the final layout against the clock wires' rule, with the pairs in `clock_spacing_pairs.txt`; `make check_clock_spacing_fault` shows it failing on a moved wire and an unreadable one |
| `make grid_compare`, `make ir_map` | the static drop of the final layout at sign-off's power table, once with release 1.5's grid laid afresh and once with its own, by rail and bank edge, with drop maps; and the same report and maps of sign-off's own voltages (`SIGNOFF_IR_DIR`); `make grid_compare_fault` shows both failing on bad inputs |
| `make handoff` | the hand-off in `build/tomah_me/handoff/`: GDS, abstract LEF, netlist, SPEF at the slow and fast corners, Liberty and standalone SDC of both modes at both corners, and `release.txt` with every file's size and SHA-256 |
| `make handoff_check` | each hand-off view read back by another tool and held to the final layout, the timing views over a grid of transitions and loads, and an MY copy beside an R0 copy (`make mirror_check`); `make handoff_check_fault` shows each check failing on a damaged view |
| `make signoff` | everything above from a clean checkout, then the whole sign-off and the own checks on the final layout (36 minutes with the whole flow on 8 threads in record 27); `SIGNOFF_OPTIONS=--record` or `--release` is passed to sign-off |
| `make paths` | the worst setup paths at SS and hold paths at FF of the final layout, by class (record 10) |
| `make equivalence`, `make equivalence_lanes` | the proof of the final netlist against the RTL, every register one by one, and of the lane and cost select registers alone; `EQUIV_STAGE=place` proves the placed netlist; `make equivalence_fault` and `equivalence_lanes_fault` show them failing on a swapped gate |
| `make checks CHECK_STAGE=final` | clock gating share, SLVT share, scan shift, power, the four-state run, the clock gate watch, the spare groups and their reach |
| `make drill`, `make drill_signoff` | the metal-only ECO stage run with `eco/drill.eco` on the base into `build/tomah_me/drill/`, with its final outputs, the GDS layers that differ, the re-routed wires' clock spacing, the touched paths and a picture, and sign-off's `frozen` on it with its own output folder; `make metal_eco_fault` and `make gds_layer_diff_fault` show the stage and the layer comparison failing on bad inputs |
| `make analysis` | power and area by cell group at TT, from sign-off's per-instance table (`SIGNOFF_POWER_TABLE`), and at SS, from the full load of `make check_power CHECK_STAGE=final`, with the clock buffers by tree level and the leaf buffers by master. It also writes the hold buffer strings by the pins that they end at, sampled endpoints in `hold_samples.txt` and a listing of every clock buffer and gate, all in `build/tomah_me/analysis/`. `make analysis_fault` shows each script failing on a bad input |

The block is flat, so there is one sign-off level, `signoff/tomah_me.toml`, which includes the locked limits `signoff/tomah_me.limits.toml`. Open items stand in `signoff/pending`.
