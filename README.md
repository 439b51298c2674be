Tomah-ME
========

Tomah-ME is the HEVC motion refinement engine of a broadcast H.264-to-HEVC transcoder. For each 64x64 CTU it takes the decoder's 4x4-block motion vectors, the source luma and a 128x128 reference window, searches every quadtree node from 64x64 down to 8x8 with ten SATD lanes, and sends the chosen CU quadtree with one vector and one cost for each CU. It is one flat ASAP7 block, `tomah_me`, with about 50,000 standard cells and eight SRAM macros, closed at 1.0 GHz at SS (0.63 V, 100 C). The chip carries four copies, one for each 2160p60 output channel.

![Layout](runs/layout.png)

Release 1.4 gives the base layers 42 groups of spare cells and an eight-bit revision field, REVISION at INFO[15:8], that metal sets, and adds a metal-only ECO stage that a drill ran once on the base (Tomah-ME metal-only ECO guide). The block's function changes only by the revision field, which reads 0x00, and its outline, pins and abstract are those of release 1.3. Its layout is the one that `make` builds from commit c479971. The closing whole sign-off (record 21), made by `make signoff` from a clean checkout of commit 6683097, which builds that layout, ended in **SIGNOFF PASS**, and the release run on its release commit 3924be0 passed as well (record 22). Sign-off judges its own checks alone, and two targets of the project's own stay open: the 52% starting utilization (design review DR-3) and the timing views' minimum period of `cfg_clk` at SS, 1.15% over the netlist's on the safe side. Both are rows of `signoff/pending`, so the block is not signed off against every one of its targets. The figures below come from record 21 unless the row names another run; the run records under `runs/` hold the report lines.

![Spare groups](runs/spares.png)

| target | limit | measured | from | status |
|---|---|---|---|---|
| core clock `clk`, `func` at SS with 5% OCV | 1.0 ns, 30 ps setup uncertainty | setup slack +32.1 ps at SS, hold slack +9.8 ps at FF | record 21 | met |
| sign-off's worst hold slack at FF | at least +9.0 ps | +9.8 ps in both modes | record 21 | met |
| port budgets from each corner's reference register | the flow counts each budget at each corner from the register nearest the mean | the same `cfg_clk` register at SS and FF; for `clk` another register at the same mean, 2.2 ps apart in late arrival at SS and 1.0 ps at FF | record 21 | met, the difference traced |
| flow against sign-off, worst setup at SS and hold at FF by mode | each pair within 2 ps, or its difference traced | three pairs within 0.3 ps; setup in `shift` 2.1 ps apart, traced to the reference registers | record 21 | met, the one pair traced |
| register port clock `cfg_clk` | 10 ns, asynchronous, crossings bounded | met with the crossings bounded to one `clk` period | record 21 | met |
| scan shift mode `shift` | 10 ns on every clock | setup slack +464.2 ps | record 21 | met |
| port registers | within 30 ps of their clock's mean at every corner | at most 16.5 ps off at SS, 12.6 ps at TT and 18.5 ps at FF | sign-off's `clocks`, record 21 | met |
| throughput | at most 8,000 cycles per CTU | 7,170 (first CTU of a row) | record 21 | met |
| cells | about 50,000 (ceiling 100,000) | 50,438 synthesized at ten lanes | record 21 | met |
| spare cells | at least 1% of the synthesized cells, in groups of one mix | 546 (1.08%) in 42 groups of 13 cells, each with a tie-low and a tie-high cell | `make check_spares`, record 21 | met |
| spare reach | every standard cell within 40 um of a whole group | at most 35.83 um (`u_cost_select._3977_`) | `make check_spare_reach`, record 21 | met |
| spare wiring | inputs on their group's tie cell, outputs open, off the chains and the tree, own prefix | as required in every group | `make check_spares`, record 21 | met |
| revision field | INFO[15:8], a tie-high and a tie-low cell side by side for each bit, 0x00 | 0x00; the netlist equals release 1.3's register by register, and each bit reaches its own read register alone | `make revision_compare`, `make check_spares`, record 21 | met |
| metal-only ECO stage | a committed edit list, only the touched nets routed again, final views in a folder of its own | 5 nets routed again in 9 s, no other net moved | `make drill`, record 21 | met |
| ECO drill | REVISION 0x01 and one gate on a spare, `frozen` with the base layers, pins, pin order, outline and ports | 11 of the drill's checks pass, `antenna` not applicable; 13 masks change (M1 to M7, V1 to V6) | `make drill_signoff`, record 21 | met |
| scan | 16 chains balanced within 5% | 16 chains of 924 to 925 flops (0.11%), shift simulation passes through all; the 84 spare flops off the chains | own check, record 21 | met |
| clock gating | at least 90% of flops behind gates | 98.88% with the spare flops counted as ungated | own check, record 21 | met |
| SLVT | at most 25% of cells | 5.41% | own check, record 21 | met |
| standard-cell power at SS, full load | at most 22.88 mW | 22.60 mW, spares included | own check, record 21 | met |
| idle power, standard cells at SS | at most 15% of full load | 8.2% (1.84 of 22.60 mW) | own check, record 21 | met |
| quarter-load power, standard cells at SS | at most 40% of full load | 15.5% (3.50 of 22.60 mW) | own check, record 21 | met |
| clock buffer power at TT, full load | at most 6.10 mW | 5.99 mW, 6.09 mW in release 1.3 | sign-off's power table by `make analysis`, record 21 | met |
| hold buffers | at most 3,000 | 2,109, 2,855 in release 1.3 | `make analysis`, record 21 | met |
| cell area with fill left out | none | 19,320 um2 in the flow, 19,277 um2 in release 1.3 | record 21 | recorded |
| power at TT, full load | none | 67.1 mW, of which 39.9 mW are the macros' estimate and 6.0 mW clock buffers | record 21 | recorded |
| static IR drop | at most 2% per rail | 1.96% on VDD, 1.18% on VSS | record 21 | met |
| outline, die area | 5:1, die at most 36,125 um2 | 423.90 x 84.78 um, 35,938 um2 | record 21 | met |
| outline, starting utilization | 52% at the floorplan | 50.9%, at most 51.3% at 5:1 over the 84 um bank | floorplan record, `make check_layout`, record 13 | **open**: a listed row of `signoff/pending` (DR-3) |
| pins and layers | streams north and south, the rest west; signals on M1 to M7 | layout check and sign-off routing pass; the abstract LEF is byte for byte release 1.3's | record 21, `make check_layout` | met |
| mirrored copy | SYMMETRY Y once an MY copy is as good as R0 | SYMMETRY Y; an MY copy 448.524 um from an R0 copy has its pins, straps, tracks and gate grid in line and adds no DRC marker | `make mirror_check`, record 21 | met |
| DRC, LVS, routing | clean | 0 markers outside the kit's stock rules, LVS and routing pass | record 21 | met |
| coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 29 of 30 and 17 of 20 (28 and 15 by the design's own bench) | record 21 | met |
| gate-level simulation | every run from three random starts and all ones | all 24 runs pass on both netlists | record 21 | met |
| equivalence | final netlist equal to the synthesized one and to the RTL | proved; the RTL comparison leaves 105 lane points to random cycles, which `make equivalence_lanes` proves | records 08 and 21 | met |
| timing views | both modes at SS and FF, every figure within 2 ps or 1% of the netlist at three transitions by three loads, the clocks' period and pulse widths held | both FF views pass with 22,270 figures each; each SS view misses on `cfg_clk`'s minimum period, 472.17 ps against 466.82 ps (1.15%) | `make handoff_check`, record 21 | **open**: a listed row of `signoff/pending`, on the safe side |
| hand-off views | GDS, LEF, netlist, Liberty, SPEF and SDC, read back | `make handoff_check` passes its other checks; sign-off's `rebuilt` compares the committed views | record 21 | met |
| record of figures | `runs/signoff.csv` | written by the closing run of record 21, and compared in the release run | records 21 and 22 | met |

Open items
----------

* The 52% starting utilization can't be met at 5:1. The core must be at least 312 rows (84.24 um) for the upright 84 um bank, and no 5:1 core of that height is smaller than 421.2 x 84.24 um, so the start can be at most 51.3%, and the floorplan starts at 50.9% (design review DR-3). It stands in `signoff/pending` as a row of the project's own, which the layout check lists. Sign-off judges only rows keyed by its own checks, so the closing and release runs both passed with this row open.
* The timing views of both modes at SS give `cfg_clk` a minimum period of 472.17 ps, 5.35 ps over the 466.82 ps that the timer finds on the netlist (1.15% against the check's 1%). The longest `cfg_clk` path is now the half-cycle scan path to the lockup latch, on which the layout tool's figure exceeds the timer's. The view errs on the safe side at a 10 ns clock. It stands in `signoff/pending` as `timing_view_period` (record 21).
* The VDD drop, 1.96%, lies just under its 2% limit. It is set by the row ends beside the bank `u_win2` at the south edge, where the rails stop at the bank (record 21).
* In `shift` the flow's worst setup at SS reads 2.1 ps under sign-off's, because the flow and sign-off pick different registers at the same mean arrival of `clk`, 2.2 ps apart in late arrival. The standalone SDCs name the flow's register (record 21).
* Adding the revision read path made synthesis draw 2,721 cells anew across the block. `make revision_compare` proves the new netlist equal to release 1.3's except for the revision bits, but its gates are a new draw (record 21).
* The timing views' minimum pulse widths are the layout tool's figures, which take no credit for the common part of the tree and are about twice those of sign-off's own pulse width check. They are safe, and the check holds them to the netlist by the tool's definition.
* Sign-off's own RTL comparison still rests on random cycles for 105 of 46,091 points in the lanes and the cost select. `make equivalence_lanes`, which CI runs, proves those registers one by one on the placed netlist (record 08).
* Sign-off's DRC ran on a sample of 78 of the die's 387 windows, as it states, and the mirrored frame's DRC covers the east edges and the strip between the copies, not two whole copies. The SRAMs' timing and power are estimates from typical views. No bench run simulates a spare cell or a REVISION other than 0x00.
* The thin north and south margins leave no room below and above the banks, so the wires that crossed the banks there cross on M6 over them, and the routed wire grew 4.5% in release 1.1 (record 13).

The logic of the RTL was frozen at commit b931cde. Since then its assertions have changed, so that they hold from a random start, and release 1.4 added the revision field (record 21), which changes the function of INFO[15:8] alone.

Releases
--------

A release is named by two commits. The layout commit is the one whose files `make` builds the layout from, and the release commit is the one that the release run judged. The commits between them change no input of the build, and the records of a release follow its release commit.

| release | layout commit | release commit | closing sign-off | release run |
|---|---|---|---|---|
| 1.0 | b2a8a3c | ee63a71 | SIGNOFF OPEN, the outline goal open (record 11) | SIGNOFF FAIL on the outline goal (record 12) |
| 1.1 | ccf530f | fa94fa0 | SIGNOFF PASS (record 14) | SIGNOFF PASS (record 15) |
| 1.2 | 01f505d | e20115c | SIGNOFF PASS (record 17) | SIGNOFF PASS (record 18) |
| 1.3 | 82fd489 | fded9e0 | SIGNOFF PASS (record 19) | SIGNOFF PASS (record 20) |
| 1.4 | c479971 | 3924be0 | SIGNOFF PASS (record 21) | SIGNOFF PASS (record 22) |

To rebuild a past release, check out its release commit in a folder of its own beside this one, and build there:

    git worktree add ../tomah_me-1.0 ee63a71
    cd ../tomah_me-1.0
    make handoff

Every commit from a release's layout commit to its release commit builds the same bytes. Release 1.0 was rebuilt so from 5446f8f, the last commit of its records, and every hand-off file came out with the SHA-256 of record 12 (record 15). Release 1.1 was rebuilt so from its release commit fa94fa0, and every hand-off file came out with the SHA-256 of record 15 (record 18). Release 1.2 was rebuilt so from e20115c, and every hand-off file came out with the SHA-256 of record 18 (record 20). Release 1.3 was rebuilt so from its commits 82fd489 and fded9e0, and every hand-off file came out with the SHA-256 of record 20 (record 22).

Documents
---------

| document | contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | ports, stream framing, CU word, every result bit, registers, resets: the specification |
| [doc/plan.rst](doc/plan.rst) | units, memories, cycle budget, floorplan, clocks, resets, scan and power |
| [doc/integration.rst](doc/integration.rst) | outline, orientation, pins, supplies, IR share, clocks, port budgets, resets, scan and power for placing the four copies |
| [doc/design_review.rst](doc/design_review.rst) | the review of the plan, each case with its fix and the run that covers it |
| [doc/verification.rst](doc/verification.rst) | the reference model, the testbench runs, mutants and what is not covered |
| [doc/eco.rst](doc/eco.rst) | the spare groups, the revision field, edit lists and the metal-only ECO stage, and the drill |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
| [views/](views/) | the abstract, the timing views of both modes at SS and FF and the standalone constraints of each mode at each corner that integration reads, as `make handoff` builds them; sign-off compares them with each new build |
| [tools/README.rst](tools/README.rst) | which tool runs each step, and their versions |

Building
--------

You need the ASAP7 kit of OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD, KLayout, Verilator, Python 3, GNU make, the four tools named in [tools/README.rst](tools/README.rst) (synthesis, layout, simulation and equivalence), and the `signoff` command, which is the project's sign-off. Make `build/` a link to a roomy folder if you like; it holds every result.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off on the sources (lock, design, bench, coverage and mutants), the flow through placement, the equivalence proof of the placed netlist against the RTL, the lane registers' proof, sign-off's early check on the placed design, the layout check, and the own checks that need no routing, the spare checks among them, each with its fault run. A run of `.ci/run` from a clean clone with an empty home folder passed all 22 steps in 11 minutes 32 seconds on 8 threads at commit 3924be0.

| target | result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco` | each stage, with a database (.odb and .def) in `build/tomah_me/STAGE/`; a stage reruns only when the content of its inputs changes |
| `make build/tomah_me/eco/final/6_final.gds` | final netlists, SPEF at both corners, DEF and GDS of the repaired layout |
| `make handoff` | the hand-off in `build/tomah_me/handoff/`: GDS, abstract LEF, netlist, SPEF at the slow and fast corners, Liberty and standalone SDC of both modes at both corners, and `release.txt` with every file's size and SHA-256 |
| `make handoff_check` | each hand-off view read back by another tool and held to the final layout, the timing views over a grid of transitions and loads, and an MY copy beside an R0 copy (`make mirror_check`); `make handoff_check_fault` shows each check failing on a damaged view |
| `make signoff` | everything above from a clean checkout, then the whole sign-off and the own checks on the final layout (34 minutes on 8 threads in record 21); `SIGNOFF_OPTIONS=--record` or `--release` is passed to sign-off |
| `make paths` | the worst setup paths at SS and hold paths at FF of the final layout, by class (record 10) |
| `make equivalence`, `make equivalence_lanes` | the proof of the placed netlist against the RTL, and of the lane and cost select registers one by one |
| `make checks CHECK_STAGE=final` | clock gating share, SLVT share, scan shift, power, the four-state run, the clock gate watch, the spare groups and their reach |
| `make revision_compare` | the synthesized netlist proved equal to release 1.3's register by register with REVISION at 0x00, and each revision bit shown to reach its own INFO register alone |
| `make drill`, `make drill_signoff` | the metal-only ECO stage run with `eco/drill.eco` on the final layout into `build/tomah_me/drill/`, with its final outputs, the GDS layers that differ and a picture, and the drill's own sign-off; `make metal_eco_fault` and `make gds_layer_diff_fault` show both failing on bad inputs |
| `make analysis` | power and area by cell group at TT, from sign-off's per-instance table (`SIGNOFF_POWER_TABLE`), and at SS, from the full load of `make check_power CHECK_STAGE=final`, with the clock buffers by tree level and the leaf buffers by master. It also writes the hold buffer strings by the pins that they end at, sampled endpoints in `hold_samples.txt` and a listing of every clock buffer and gate, all in `build/tomah_me/analysis/`. `make analysis_fault` shows each script failing on a bad input |

The block is flat, so there is one sign-off level, `signoff/tomah_me.toml`, which includes the locked limits `signoff/tomah_me.limits.toml`. Open items stand in `signoff/pending`.
