Tomah-ME
========

Tomah-ME is the HEVC motion refinement engine of a broadcast H.264-to-HEVC transcoder. For each 64x64 CTU it takes the decoder's 4x4-block motion vectors, the source luma and a 128x128 reference window, searches every quadtree node from 64x64 down to 8x8 with ten SATD lanes, and sends the chosen CU quadtree with one vector and one cost for each CU. It is one flat ASAP7 block, `tomah_me`, with about 50,000 standard cells and eight SRAM macros, closed at 1.0 GHz at SS (0.63 V, 100 C). The chip carries four copies, one for each 2160p60 output channel.

![Layout](runs/layout.png)

Release 1.2 keeps the outline, pins and logic of release 1.1 and spends far less power in its clock tree and its hold repair: the trees behind the clock gates are RVT buffers sized for their load, the scan chains are stitched again along the built tree, and hold is repaired with the kit's delay cells. Its layout is the one that `make` builds from commit 01f505d. The closing whole sign-off (record 17), made by `make signoff` from a clean checkout of commit c72085e, which builds that layout, ended in **SIGNOFF PASS** with every check that applies passed, and the release run on its release commit e20115c passed as well (record 18). Sign-off judges its own checks alone, and two targets of the project's own stay open: the clock buffer power at TT, 0.10 mW over release 1.2's target after three different attempts, and the 52% starting utilization (design review DR-3). Both are rows of `signoff/pending`, so the block is not signed off against every one of its targets. The figures below come from record 17 unless the row names another run; the run records under `runs/` hold the report lines.

| target | limit | measured | from | status |
|---|---|---|---|---|
| core clock `clk`, `func` at SS with 5% OCV | 1.0 ns, 30 ps setup uncertainty | setup slack +38.4 ps at SS, hold slack +4.5 ps at FF | record 17 | met |
| register port clock `cfg_clk` | 10 ns, asynchronous, crossings bounded | met with the crossings bounded to one `clk` period | record 17 | met |
| scan shift mode `shift` | 10 ns on every clock | setup slack +436 ps | record 17 | met |
| port budgets from the mean clock arrival | 400 ps in and out, 450 ps on `cu_`, 4 ns on `cfg_`; port registers within 30 ps of their mean | SDC, constrained and clocks checks pass; port registers at most 14.4 ps off their mean at SS and 17.6 ps at FF | record 17 | met |
| throughput | at most 8,000 cycles per CTU | 7,170 (first CTU of a row) | record 17 | met |
| cells | about 50,000 (ceiling 100,000) | 50,467 synthesized at ten lanes | record 17 | met |
| scan | 16 chains balanced within 5% | 16 chains of 924 to 925 flops (0.11%), shift simulation passes through all | own check, record 17 | met |
| clock gating | at least 90% of flops behind gates | 99.45% | own check, record 17 | met |
| SLVT | at most 25% of cells | 5.33% | own check, record 17 | met |
| standard-cell power at SS, full load | at most 25.4 mW (release 1.2) | 22.88 mW, 29.83 mW in release 1.1 | own check, record 17 | met |
| idle power, standard cells at SS | at most 15% of full load | 8.0% (1.83 of 22.88 mW) | own check, record 17 | met |
| quarter-load power, standard cells at SS | at most 40% of full load | 15.3% (3.51 of 22.88 mW) | own check, record 17 | met |
| clock buffer power at TT, full load | at most 6.0 mW (release 1.2) | 6.10 mW, 12.09 mW in release 1.1; 6.02 mW at best in a trial layout that broke the port bound | sign-off's power table by `make analysis`, record 17 | **open**: a listed row of `signoff/pending` |
| hold buffers | at most 4,590 (release 1.2) | 2,845, 9,181 in release 1.1 | `make analysis`, record 17 | met |
| mean insertion of `clk` at SS | at most 516 ps (release 1.2) | 435.1 ps | `make clock_tree`, record 17 | met |
| cell area with fill left out | below 20,097 um2 (release 1.2) | 19,280 um2 | record 17 | met |
| power at TT, full load | none | 67.0 mW, of which 39.9 mW are the macros' estimate and 6.3 mW clock | record 17 | recorded |
| static IR drop | at most 2% per rail | 1.47% on VDD, 1.18% on VSS | record 17 | met |
| outline, die area | 5:1, die at most 36,125 um2 | 423.90 x 84.78 um, 35,938 um2 | record 17 | met |
| outline, starting utilization | 52% at the floorplan | 51.0%, at most 51.3% at 5:1 over the 84 um bank | floorplan record, `make check_layout`, record 13 | **open**: a listed row of `signoff/pending` (DR-3) |
| pins and layers | streams north and south, the rest west; signals on M1 to M7 | layout check (pins over their zones and clear of the M5 straps) and sign-off routing pass | record 17, `make check_layout` | met |
| DRC, LVS, routing | clean | 0 markers outside the kit's stock rules, LVS and routing pass | record 17 | met |
| coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 29 of 30 and 17 of 20 (28 and 15 by the design's own bench) | record 17 | met |
| gate-level simulation | every run from three random starts and all ones | all 24 runs pass on both netlists | record 17 | met |
| equivalence | final netlist equal to the synthesized one and to the RTL | proved; the RTL comparison leaves 921 lane points to random cycles, which `make equivalence_lanes` proves | records 08 and 17 | met |
| hand-off views | GDS, LEF, netlist, Liberty, SPEF and SDC, read back | `make handoff_check` passes 7 checks; sign-off's `rebuilt` compares the committed views | record 17 | met |
| record of figures | `runs/signoff.csv` | written by record 17, and 22 of 22 items equal in the release run | records 17 and 18 | met |

Open items
----------

* The clock buffers take 6.10 mW at TT and full load against the 6.0 mW of release 1.2's target, down from 12.09 mW. Most of it is switching: the leaf nets charge the registers' clock pins and their wires (2.03 mW), and the tree above the gates runs at every edge (1.11 mW). Smaller leaves and roots (6.04 mW), a tree above the gates without its largest buffer (6.02 mW, with the port registers out of bound) and clock gates that drive their trees themselves (ICGx1, which the RTL's `clock_gate` wrapper fixes, is too weak) all missed it (record 17). It stands in `signoff/pending` as a row of the project's own.
* Sign-off's worst hold slack is +4.5 ps at FF, on the register port's inputs, against +10.9 ps in release 1.1. Sign-off counts their budget from the `cfg_clk` register nearest the mean at each corner (`scan_lockup_0` at FF), and the flow, with both corners loaded, from `u_cfg_port.request_wdata[1]`, whose clock comes 8.5 ps later at FF, so the flow's 10 ps hold repair stops short there (record 17).
* 941 hold buffers sit at the banks' inputs, against 35 in release 1.1. The banks now stand up to 33 ps ahead of the mean at SS but at most 14 ps at FF, where hold is checked, and `u_win1` stands 21 ps after it (record 17).
* The 52% starting utilization can't be met at 5:1. The core must be at least 312 rows (84.24 um) for the upright 84 um bank, and no 5:1 core of that height is smaller than 421.2 x 84.24 um, so the start can be at most 51.3%, and the floorplan starts at 51.0% (design review DR-3). It stands in `signoff/pending` as a row of the project's own, which the layout check lists. Sign-off judges only rows keyed by its own checks, so the closing and release runs both passed with this row open (records 14 and 15).
* Sign-off's own RTL comparison still rests on random cycles for 921 of 46,091 points in the lanes and the cost select. `make equivalence_lanes`, which CI runs, proves those registers one by one on the placed netlist (record 08, and again on this layout).
* The timing views' clock-to-output arcs leave out the 5% OCV derate, so integration must derate them (record 09). The views are compared with the layout at one table point, and the standalone SDCs count from named register pins, so they are read with the block's netlist.
* The abstract declares no SYMMETRY, and no mirrored copy has been checked. Copies are placed in R0.
* Sign-off's DRC ran on a sample of 78 of the die's 387 windows, as it states, and the SRAMs' timing and power are estimates from typical views.
* The thin north and south margins leave no room below and above the banks, so the wires that crossed the banks there now cross on M6 over them, and the routed wire grew 4.5% (record 13).

The logic of the RTL is frozen at commit b931cde. Since then only its assertions have changed, so that they hold from a random start, and the synthesized netlist stayed identical.

Releases
--------

A release is named by two commits. The layout commit is the one whose files `make` builds the layout from, and the release commit is the one that the release run judged. The commits between them change no input of the build, and the records of a release follow its release commit.

| release | layout commit | release commit | closing sign-off | release run |
|---|---|---|---|---|
| 1.0 | b2a8a3c | ee63a71 | SIGNOFF OPEN, the outline goal open (record 11) | SIGNOFF FAIL on the outline goal (record 12) |
| 1.1 | ccf530f | fa94fa0 | SIGNOFF PASS (record 14) | SIGNOFF PASS (record 15) |
| 1.2 | 01f505d | e20115c | SIGNOFF PASS (record 17) | SIGNOFF PASS (record 18) |

To rebuild a past release, check out its release commit in a folder of its own beside this one, and build there:

    git worktree add ../tomah_me-1.0 ee63a71
    cd ../tomah_me-1.0
    make handoff

Every commit from a release's layout commit to its release commit builds the same bytes. Release 1.0 was rebuilt so from 5446f8f, the last commit of its records, and every hand-off file came out with the SHA-256 of record 12 (record 15). Release 1.1 was rebuilt so from its release commit fa94fa0, and every hand-off file came out with the SHA-256 of record 15 (record 18).

Documents
---------

| document | contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | ports, stream framing, CU word, every result bit, registers, resets: the specification |
| [doc/plan.rst](doc/plan.rst) | units, memories, cycle budget, floorplan, clocks, resets, scan and power |
| [doc/integration.rst](doc/integration.rst) | outline, orientation, pins, supplies, IR share, clocks, port budgets, resets, scan and power for placing the four copies |
| [doc/design_review.rst](doc/design_review.rst) | the review of the plan, each case with its fix and the run that covers it |
| [doc/verification.rst](doc/verification.rst) | the reference model, the testbench runs, mutants and what is not covered |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
| [views/](views/) | the abstract, the timing views at SS and FF and the standalone constraints of both modes that integration reads, as `make handoff` builds them; sign-off compares them with each new build |
| [tools/README.rst](tools/README.rst) | which tool runs each step, and their versions |

Building
--------

You need the ASAP7 kit of OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD, KLayout, Verilator, Python 3, GNU make, the four tools named in [tools/README.rst](tools/README.rst) (synthesis, layout, simulation and equivalence), and the `signoff` command, which is the project's sign-off. Make `build/` a link to a roomy folder if you like; it holds every result.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off on the sources (lock, design, bench, coverage and mutants), the flow through placement, the equivalence proof of the placed netlist against the RTL, the lane registers' proof, sign-off's early check on the placed design, the layout check, and the own checks that need no routing, each with its fault run. A run of `.ci/run` from a clean clone with an empty home folder passed all 18 steps in 12 minutes 44 seconds on 8 threads at commit e20115c.

| target | result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco` | each stage, with a database (.odb and .def) in `build/tomah_me/STAGE/`; a stage reruns only when the content of its inputs changes |
| `make build/tomah_me/eco/final/6_final.gds` | final netlists, SPEF at both corners, DEF and GDS of the repaired layout |
| `make handoff` | the hand-off in `build/tomah_me/handoff/`: GDS, abstract LEF, netlist, Liberty and SPEF at the slow and fast corners, standalone SDC of both modes, and `release.txt` with every file's size and SHA-256 |
| `make handoff_check` | each hand-off view read back by another tool and held to the final layout; `make handoff_check_fault` shows each check failing on a damaged view |
| `make signoff` | everything above from a clean checkout, then the whole sign-off and the own checks on the final layout (40 minutes on 8 threads in record 17); `SIGNOFF_OPTIONS=--record` or `--release` is passed to sign-off |
| `make paths` | the worst setup paths at SS and hold paths at FF of the final layout, by class (record 10) |
| `make equivalence`, `make equivalence_lanes` | the proof of the placed netlist against the RTL, and of the lane and cost select registers one by one |
| `make checks CHECK_STAGE=final` | clock gating share, SLVT share, scan shift, power, the four-state run and the clock gate watch |
| `make analysis` | power and area by cell group at TT, from sign-off's per-instance table (`SIGNOFF_POWER_TABLE`), and at SS, from the full load of `make check_power CHECK_STAGE=final`, with the clock buffers by tree level and the leaf buffers by master. It also writes the hold buffer strings by the pins that they end at, sampled endpoints in `hold_samples.txt` and a listing of every clock buffer and gate, all in `build/tomah_me/analysis/`. `make analysis_fault` shows each script failing on a bad input |

The block is flat, so there is one sign-off level, `signoff/tomah_me.toml`, which includes the locked limits `signoff/tomah_me.limits.toml`. Open items stand in `signoff/pending`.
