Tomah-ME
========

Tomah-ME is the HEVC motion refinement engine of a broadcast H.264-to-HEVC transcoder. For each 64x64 CTU it takes the decoder's 4x4-block motion vectors, the source luma and a 128x128 reference window, searches every quadtree node from 64x64 down to 8x8 with ten SATD lanes, and sends the chosen CU quadtree with one vector and one cost for each CU. It is one flat ASAP7 block, `tomah_me`, with about 50,000 standard cells and eight SRAM macros, closed at 1.0 GHz at SS (0.63 V, 100 C). The chip carries four copies, one for each 2160p60 output channel.

![Layout](runs/layout.png)

Release 2.2 is a new base of all layers that mends a layout fault of release 2.1. Four V5 cuts at the north ends of narrow M5 straps of the power grid had M5 past them on one side alone, against the kit's 11 nm on two opposite sides. Sign-off's layout rules, which read a fifth of the die's windows, did not show them. The grid now runs such a strap on past the M6 strap that it ends in, and `make check_via_enclosure` measures every via cut of the whole die. The RTL is release 2.1's with REVISION at 0x30. The outline, the signal pins, which the floorplan places from a list made from release 1.5's abstract, and the supply pins are release 1.5's, and the abstract LEF is release 1.5's byte for byte, so a copy drops into the slot of releases 1.5 to 2.1. Its layout is the one that `make` builds from commit 01f40c9. The closing whole sign-off (record 29), made by `make signoff` from a clean checkout of that commit, ended in **SIGNOFF PASS**, and the release run on its release commit c786369 ended in SIGNOFF PASS, 31 passed as well (record 30). Sign-off judges its own checks alone, and three targets of the project's own stay open: the 52% starting utilization (design review DR-3), the clock tree's double spacing, which 81 wire pairs over and beside the bank `u_win2` miss, and the clock buffers' power, 6.19 mW at TT against 6.10 mW. They are rows of `signoff/pending`, so the block is not signed off against every one of its targets. The figures below come from record 29 unless the row names another run; the run records under `runs/` hold the report lines.

![VDD drop at sign-off](runs/ir_vdd.png)

| target | limit | measured | from | status |
|---|---|---|---|---|
| whole sign-off on the new base | SIGNOFF PASS of the main configuration, bench, gate-level runs, coverage and mutants included | SIGNOFF PASS, 30 passed, `frozen` with the pins, pin order, outline and ports; the release run SIGNOFF PASS, 31 passed | records 29 and 30 | met |
| a row start inside a transfer | no stream takes a beat later than the second `clk` edge after it, no CTU starts from later beats, the CTUs before it are sent | no stream takes a beat after the edge that took it; `+test=core_reset` failed on release 2.0's RTL and passes | bench, records 27 and 29 | met |
| the read data crossing | steady from the read's acting edge until the register port has taken it, through a register port reset as well | the RTL assertion `rdata_steady` fired in `cfg_reset` and `regs` on release 2.0's RTL and holds in all twelve runs | bench, records 27 and 29 | met |
| via enclosure over the whole die | every via cut inside its metals, with the enclosure on two opposite sides that the kit's rules ask for | 0 short cuts of 3.8 million (release 2.1 had 4 V5 cuts at the north edge with M5 past them on the south side alone) | `make check_via_enclosure`, record 29 | met |
| core clock `clk`, `func` at SS with 5% OCV | 1.0 ns, 30 ps setup uncertainty, setup slack at least +25 ps | setup slack +32.2 ps at SS | record 29 | met |
| sign-off's worst hold slack at FF | at least +9.0 ps in both modes | +9.5 ps | record 29 | met |
| static IR drop | at most 1.5% per rail (the limit is 2%) | 1.266% on VDD and 1.155% on VSS, both at a pin of `u_best.u_macro` (317.1, 11.1 um and 317.1, 10.7 um), where the macro's current enters the grid; maps `runs/ir_vdd.png` and `runs/ir_vss.png` | sign-off's `ir`, record 29 | met |
| the grid alone, on one placement and one power table | the grid lowers the worst row-end drop beside every bank edge against release 1.5's, and each rail's worst row end within 0.1 points of its worst node between the row ends | lower beside all 16 bank edges on both rails; VDD 1.589% with release 1.5's grid and 1.265% with the new one; the worst row end lies 0.019 points under the rows between on VDD and 0.036 on VSS | `make grid_compare`, record 29 | met |
| clock spacing | every signal wire at the clock tree's double spacing from the clock wires, tapers at pins aside | 81 wire pairs inside the rule, 80 on M6 and 1 on M7, each at 0.032 um against 0.064 um, beside four clock nets over and west of `u_win2` (58 in release 2.1) | `make check_clock_spacing`, record 29 | **open**: a listed row of `signoff/pending` (`clock_spacing`), no attempt in this release |
| CU_STALL | STATUS[3], W1C, in the design's logic, on a scan chain, on an ungated `clk` leaf, within 30 ps of the clock's mean | the RTL's register `u_cfg_regs.cu_stall_flag` on chain, on leaf `clknet_leaf_69_clk_trunk_4_out` of the trunk; every port register of `clk` within 22.8 ps of the mean | sign-off's `clocks`, record 29 | met |
| REVISION | 0x30, on tie pairs that metal can move | 0x30, bits 4 and 5 on their tie-high cells, every pair side by side at its read logic | `make check_spares CHECK_STAGE=final`, record 29 | met |
| spares | 42 whole groups of one mix, at least 1% of cells, every cell within 40 um of a group | 42 whole groups, 546 cells (1.08% of 50,480), reach 37.26 um | `make check_spares`, `check_spare_reach`, record 29 | met |
| the drill on the new base | the ECO stage, the layer comparison, sign-off's `frozen` and the stage's fault runs | REVISION 0x31 and one gate moved onto a spare; 5 nets routed again, 13 masks differ, `frozen` passes, all seven fault runs fail as they must | `make drill`, `drill_signoff`, `metal_eco_fault`, record 29 | met |
| outline, pins, supply pins | equal to release 1.5's, each signal pin from the committed list, the floorplan failing on a supply shape within a track pitch of a pin's track | die 423.90 x 84.78 um, core and 483 pins equal to the list; the abstract LEF is release 1.5's byte for byte (9a968fe1...) | sign-off's `frozen`, `make check_pins`, record 29 | met, the supply check on M5 alone (see Open items) |
| routing | no overflow at global route | no overflow, no router marker; signal wire 567,430 um (582,545 um in release 2.1) | record 29 | met |
| port registers | within 30 ps of their clock's mean at every corner | at most 18.6 ps off at SS, 18.2 ps at TT and 22.8 ps at FF | sign-off's `clocks`, record 29 | met |
| flow against sign-off, worst setup at SS and hold at FF by mode | each pair within 2 ps, or its difference traced | setup at SS 3.4 ps apart (+28.8 ps in the flow, on the cost select's OA332 chain, where record 25 traced such a difference to the timing of tied inputs; not traced again), hold at FF within 0.6 ps (+10.1 ps in the flow) | record 29 | met, the setup difference traced in record 25 only |
| register port clock `cfg_clk` | 10 ns, asynchronous, crossings bounded | met with the crossings bounded to one `clk` period | record 29 | met |
| scan shift mode `shift` | 10 ns on every clock | setup slack +441.2 ps | record 29 | met |
| scan | 16 chains within 5%, every functional flop on a chain, no synchronizer's first stage before a change of clock, shift simulation through every chain | 16 chains of 924 to 925 flops (0.11%), 14,794 flops, the CU_STALL flag among them; sign-off's `crossings` passes; shift simulation passes through all | own check, record 29 | met |
| throughput | at most 8,000 cycles per CTU | 7,170 (first CTU of a row) | record 29 | met |
| cells | about 50,000 (ceiling 100,000) | 50,480 synthesized | record 29 | met |
| equivalence | final netlist equal to the RTL | proved register by register, 14,794 flops | `make equivalence`, sign-off's `equiv` and `rtl`, record 29 | met |
| clock gating | at least 90% of flops behind gates | 98.87%, with the spare flops counted as ungated | own check, record 29 | met |
| SLVT | at most 25% of cells | 4.73% | own check, record 29 | met |
| standard-cell power at SS, full load | at most 22.88 mW | 22.63 mW (22.49 mW in release 2.1), spares included | own check, record 29 | met |
| idle power, standard cells at SS | at most 15% of full load | 8.6% (1.95 of 22.63 mW) | own check, record 29 | met |
| quarter-load power, standard cells at SS | at most 40% of full load | 15.9% (3.61 of 22.63 mW) | own check, record 29 | met |
| clock buffer power at TT, full load | at most 6.10 mW | 6.19 mW (6.05 mW in release 2.1); the tree above the gates takes 1.31 mW of it | sign-off's power table by `make analysis`, record 29 | **open**: a listed row of `signoff/pending` (`clock_buffer_power`), no attempt in this release |
| hold buffers | at most 3,000 | 2,422 (3,476 in release 2.1), 511 of them at the banks' inputs | `make analysis`, record 29 | met |
| power at TT, full load | none | 67.1 mW, of which 39.9 mW are the macros' estimate | record 29 | recorded |
| outline, starting utilization | 52% at the floorplan | 51.0% of the core that the slot fixes | floorplan record, `make check_layout`, record 29 | **open**: a listed row of `signoff/pending` (DR-3) |
| mirrored copy | SYMMETRY Y once an MY copy is as good as R0 | SYMMETRY Y; `make mirror_check` passes | `make handoff_check`, record 29 | met |
| DRC, LVS, routing | clean | 0 markers outside the kit's stock rules in sign-off's windows (default draw and seed 1), LVS and routing pass | record 29 | met |
| coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 28 of 30 and 18 of 20 (27 and 16 by the design's own bench) | record 29 | met |
| gate-level simulation | every run from three random starts and all ones | all 24 runs pass on both netlists | record 29 | met |
| timing views | both modes at SS and FF, every figure within 2 ps or 1% of the netlist at three transitions by three loads, the clocks' period and pulse widths held | all four views pass with 22,270 figures each | `make handoff_check`, record 29 | met |
| hand-off views | GDS, LEF, netlist, Liberty, SPEF and SDC, read back | `make handoff_check` passes all 12 checks; sign-off's `rebuilt` compares the committed views | record 29 | met |
| record of figures | `runs/signoff.csv` | written by the closing run of record 29, and compared in the release run | records 29 and 30 | met |

Open items
----------

* The 52% starting utilization can't be met in the slot. The core must be at least 312 rows (84.24 um) for the upright 84 um bank, no 5:1 core of that height is smaller than 421.2 x 84.24 um, and release 2.2 keeps release 1.5's core, which the chip fixes. Its cells and macros fill 51.0% of it (design review DR-3). It stands in `signoff/pending` as a row of the project's own, which the layout check lists. Sign-off judges only rows keyed by its own checks, so the closing and release runs pass with this row open.
* 81 signal wire pairs lie closer to a clock wire than the clock tree's double spacing, all from x = 152.0 to 186.8 um over the bank `u_win2` and west of it, beside the nets of the two broadcast stages' gated trees and two trees of the aligner's output, where the placements of releases 2.1 and 2.2 took them across the bank. Release 2.1 had 58 such pairs and release 2.0 4, whose four attempts at the routed repair did not converge (record 25); none was made in releases 2.1 and 2.2. The coupling is in the extracted parasitics that sign-off times. The row is `clock_spacing`, and `make check_clock_spacing` fails on it.
* The clock buffers draw 6.19 mW at TT at full load against the target of 6.10 mW (6.05 mW in release 2.1). Release 2.2's tree has 128 buffers above the clock gates (1.31 mW) and 1,838 at the leaves (3.66 mW). The closing run found it, and no layout was tried against it in this release. The row is `clock_buffer_power`.
* The layout check's rule on scan chain ends does not look at the cfg_clk part of chain 0 before the lockup latch, which release 2.2's first closing run failed in sign-off's `crossings` (record 29). CI stops at placement and runs no `crossings`, so only the closing run catches such an order.
* The floorplan's check of supply shapes against the pins' tracks covers M5, the pins' layer that carries straps. On M4 the via pads of the rail stacks lie within a track pitch of 80 of the 113 west pins' tracks, as in release 1.5, whose west pins routed clean.
* Sign-off's `frozen` can't take a start made from the pin list alone, because it holds no cell, so it holds the final layout's pins, pin order, outline and ports to the floorplan, and `make check_pins` holds the final layout to the list made from release 1.5's abstract.
* The specification does not say whether the `tlast` of a beat that carries a `tuser` inside a transfer is checked. The block neither writes nor checks that beat, and the bench only sends such beats with the right `tlast`. `tuser` on one inner beat of all three streams was run in a probe outside the twelve runs (record 27).
* The timing views' minimum pulse widths are the layout tool's figures, which take no credit for the common part of the tree and are about twice those of sign-off's own pulse width check. They are safe, and the check holds them to the netlist by the tool's definition.
* Sign-off's own RTL comparison still rests on random cycles for about a hundred points in the lanes and the cost select. `make equivalence`, which proves every register one by one, covers them.
* Sign-off's DRC runs on 78 of the die's 387 windows in a draw, as it states. The closing run made the default draw and a run with `--seed 1` another (record 29). `make check_via_enclosure` measures every via cut of the whole die, but spacing and the deck's other rules were not run over the whole die. The mirrored frame's DRC covers the east edges and the strip between the copies, not two whole copies. The SRAMs' timing and power are estimates from typical views. No RTL or gate-level run simulates a spare cell.
* The read and clear of CU_STALL race a stall inside an access's window, where the specification allows either outcome. The bench leaves such reads undecided, and a clearing write in the very cycle of a stall is checked only by the RTL's assertion and, on the netlists, by the proofs.
* The thin north and south margins leave no room below and above the banks, so the wires that crossed the banks there cross on M6 over them, and the routed wire grew 4.5% in release 1.1 (record 13).

The logic of the RTL was frozen at commit b931cde. Since then its assertions have changed, so that they hold from a random start, release 1.4 added the revision field (record 21), release 1.5 added CU_STALL and REVISION 0x01 (record 23), changes of the specification that the ECO stage made in metal, release 2.0 set REVISION to 0x10 and took the whole RTL through the flow (record 25), release 2.1 mended the stop at a row start inside a transfer and the read data crossing, with REVISION 0x20 (record 27), and release 2.2 set REVISION to 0x30 for its new base (record 29).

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
| 2.2, a new base of all layers | 01f40c9 | c786369 | SIGNOFF PASS (record 29) | SIGNOFF PASS, 31 passed (record 30) |

To rebuild a past release, check out its release commit in a folder of its own beside this one, and build there:

    git worktree add ../tomah_me-1.0 ee63a71
    cd ../tomah_me-1.0
    make handoff

Every commit from a release's layout commit to its release commit builds the same bytes. Release 1.0 was rebuilt so from 5446f8f, the last commit of its records, and every hand-off file came out with the SHA-256 of record 12 (record 15). Release 1.1 was rebuilt so from its release commit fa94fa0, and every hand-off file came out with the SHA-256 of record 15 (record 18). Release 1.2 was rebuilt so from e20115c, and every hand-off file came out with the SHA-256 of record 18 (record 20). Release 1.3 was rebuilt so from its commits 82fd489 and fded9e0, and every hand-off file came out with the SHA-256 of record 20 (record 22). Release 1.4's base is built by every `make` of release 1.5, and the closing run's clean checkout gave it release 1.4's synthesized netlist and routed DEF and GDS byte for byte (record 24). Release 1.5 was rebuilt from its release commit 22797df in a worktree of its own, and all 13 hand-off files came out with the SHA-256 of record 24, the GDS with c2b52f9c... (record 25). Release 2.0 was rebuilt from its release commit 3249c93 in a worktree of its own, and all 13 hand-off files came out with the SHA-256 of record 26, the GDS with 6063b4b9... (record 27). Release 2.1 was rebuilt from its release commit c02406d in a worktree of its own, and all 13 hand-off files came out with the SHA-256 of record 28, the GDS with 520fcbb2... (record 29). `make` on main builds release 2.2 alone. The drills of releases 2.0 and 2.1, which name gates of their own synthesis, stay in the tree as `eco/release_2_0/drill.eco` and `eco/release_2_1/drill.eco`, outside the build and CI; they run at the release commits 3249c93 and c02406d.

Documents
---------

| document | contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | ports, stream framing, CU word, every result bit, registers, resets: the specification |
| [doc/plan.rst](doc/plan.rst) | units, memories, cycle budget, floorplan, clocks, resets, scan and power |
| [doc/integration.rst](doc/integration.rst) | outline, orientation, pins, supplies, IR share, clocks, port budgets, resets, scan and power for placing the four copies |
| [doc/design_review.rst](doc/design_review.rst) | the review of the plan, each case with its fix and the run that covers it |
| [doc/verification.rst](doc/verification.rst) | the reference model, the testbench runs, mutants and what is not covered |
| [doc/eco.rst](doc/eco.rst) | the spare groups, the revision field, edit lists, the metal-only ECO stage and its drill on release 2.2's base |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
| [views/](views/) | the abstract, the timing views of both modes at SS and FF and the standalone constraints of each mode at each corner that integration reads, as `make handoff` builds them; sign-off compares them with each new build |
| [tools/README.rst](tools/README.rst) | which tool runs each step, and their versions |

Building
--------

You need the ASAP7 kit of OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD, KLayout, Verilator, Python 3 (with NumPy for the drop maps), GNU make, git, the four tools named in [tools/README.rst](tools/README.rst) (synthesis, layout, simulation and equivalence), and the `signoff` command, which is the project's sign-off. Make `build/` a link to a roomy folder if you like; it holds every result.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off on the sources (lock, design, bench, coverage and mutants), the flow through placement, the floorplan's pin faults, the equivalence proof of the placed design against the RTL register by register, the lane registers' proof, sign-off's early check on the placed design, the layout check, and the own checks that need no routing, the spare checks among them, each with its fault run. A run of `.ci/run` from a clean clone with an empty home folder passed all 23 steps in 13 minutes 44 seconds on 6 threads at commit c786369, the release commit of release 2.2, beside the release run on 8 threads (record 30). The routed checks need the routed base, so CI leaves them to `make signoff`.

| target | result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco` | each stage, with a database (.odb and .def) in `build/tomah_me/STAGE/`; a stage reruns only when the content of its inputs changes |
| `make eco` | final netlists, SPEF at both corners, DEF, GDS, views and pictures of the repaired layout in `build/tomah_me/eco/final/`, which is signed off and handed off |
| `make pin_list`, `make check_pins` | the pin list `flow/pins.txt` written again from release 1.5's abstract at commit 22797df, and the final layout's pins, die and core held to it; `make floorplan_pin_fault` and `check_pins_fault` show the floorplan and the check failing on bad lists and a moved pin |
| `make check_via_enclosure` | every via cut of V1 to V8 in the final GDS, read flat over the whole die, inside its metals and with the enclosure on two opposite sides that the kit's rules ask for (11 nm of M5 past a V5 cut, for example), with the short cuts in `via_enclosure/short_cuts.txt`; `make check_via_enclosure_fault` shows it failing on an added strap end like those of release 2.1 |
| `make check_clock_spacing` | every signal wire of the final layout against the clock wires' rule, with the pairs in `clock_spacing_pairs.txt`; `make check_clock_spacing_fault` shows it failing on a moved wire and an unreadable one |
| `make grid_compare`, `make ir_map` | the static drop of the final layout at sign-off's power table, once with release 1.5's grid laid afresh and once with its own, by rail and bank edge, with drop maps; and the same report and maps of sign-off's own voltages (`SIGNOFF_IR_DIR`); `make grid_compare_fault` shows both failing on bad inputs |
| `make handoff` | the hand-off in `build/tomah_me/handoff/`: GDS, abstract LEF, netlist, SPEF at the slow and fast corners, Liberty and standalone SDC of both modes at both corners, and `release.txt` with every file's size and SHA-256 |
| `make handoff_check` | each hand-off view read back by another tool and held to the final layout, the timing views over a grid of transitions and loads, and an MY copy beside an R0 copy (`make mirror_check`); `make handoff_check_fault` shows each check failing on a damaged view |
| `make signoff` | everything above from a clean checkout, then the whole sign-off, the own checks and the via enclosure on the final layout (45 minutes with the whole flow on 8 threads in record 29); `SIGNOFF_OPTIONS=--record` or `--release` is passed to sign-off |
| `make paths` | the worst setup paths at SS and hold paths at FF of the final layout, by class (record 10) |
| `make equivalence`, `make equivalence_lanes` | the proof of the final netlist against the RTL, every register one by one, and of the lane and cost select registers alone; `EQUIV_STAGE=place` proves the placed netlist; `make equivalence_fault` and `equivalence_lanes_fault` show them failing on a swapped gate |
| `make checks CHECK_STAGE=final` | clock gating share, SLVT share, scan shift, power, the four-state run, the clock gate watch, the spare groups and their reach |
| `make drill`, `make drill_signoff` | the metal-only ECO stage run with `eco/drill.eco` on the base into `build/tomah_me/drill/`, with its final outputs, the GDS layers that differ, the re-routed wires' clock spacing, the touched paths and a picture, and sign-off's `frozen` on it with its own output folder; `make metal_eco_fault` and `make gds_layer_diff_fault` show the stage and the layer comparison failing on bad inputs |
| `make analysis` | power and area by cell group at TT, from sign-off's per-instance table (`SIGNOFF_POWER_TABLE`), and at SS, from the full load of `make check_power CHECK_STAGE=final`, with the clock buffers by tree level and the leaf buffers by master. It also writes the hold buffer strings by the pins that they end at, sampled endpoints in `hold_samples.txt` and a listing of every clock buffer and gate, all in `build/tomah_me/analysis/`. `make analysis_fault` shows each script failing on a bad input |

The block is flat, so there is one sign-off level, `signoff/tomah_me.toml`, which includes the locked limits `signoff/tomah_me.limits.toml`. Open items stand in `signoff/pending`.
