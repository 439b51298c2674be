Tomah-ME
========

Tomah-ME is the HEVC motion refinement engine of a broadcast H.264-to-HEVC transcoder. For each 64x64 CTU it takes the decoder's 4x4-block motion vectors, the source luma and a 128x128 reference window, searches every quadtree node from 64x64 down to 8x8 with ten SATD lanes, and sends the chosen CU quadtree with one vector and one cost for each CU. It is one flat ASAP7 block, `tomah_me`, with about 50,000 standard cells and eight SRAM macros, closed at 1.0 GHz at SS (0.63 V, 100 C). The chip carries four copies, one for each 2160p60 output channel.

![Layout](runs/layout.png)

Release 1.3 keeps the logic and the outline of release 1.2 and makes the block time the same way in the flow, in sign-off and at the chip. The flow counts every port budget from the register that sign-off picks at each corner, and extracts its routed wires with the via resistance that sign-off's extraction has. The timing views of both modes carry sign-off's derates and are held to the netlist over a grid of transitions and loads, and the abstract declares SYMMETRY Y after a mirrored copy was checked beside an R0 one. Its layout is the one that `make` builds from commit 82fd489. The closing whole sign-off (record 19), made by `make signoff` from a clean checkout of commit c7f26f2, which builds that layout, ended in **SIGNOFF PASS**, and the release run on its release commit fded9e0 passed as well (record 20). Sign-off judges its own checks alone, and two targets of the project's own stay open: the clock buffer power at TT, 0.09 mW over release 1.2's target, and the 52% starting utilization (design review DR-3). Both are rows of `signoff/pending`, so the block is not signed off against every one of its targets. The figures below come from record 19 unless the row names another run; the run records under `runs/` hold the report lines.

| target | limit | measured | from | status |
|---|---|---|---|---|
| core clock `clk`, `func` at SS with 5% OCV | 1.0 ns, 30 ps setup uncertainty | setup slack +40.2 ps at SS, hold slack +9.7 ps at FF | record 19 | met |
| sign-off's worst hold slack at FF | at least +9.0 ps (release 1.3) | +9.7 ps in both modes, +4.5 ps in release 1.2 | record 19 | met |
| port budgets from each corner's reference register | the flow counts each budget at each corner from the register that sign-off picks there | the same `cfg_clk` register at SS and FF; for `clk` registers 0.03 ps apart | record 19 | met |
| flow against sign-off, worst setup at SS and hold at FF by mode | each pair within 2 ps, or its difference traced | three pairs within 0.4 ps; setup in `func` 5.0 ps apart, traced to gates with tied inputs | record 19 | met, the one pair traced |
| register port clock `cfg_clk` | 10 ns, asynchronous, crossings bounded | met with the crossings bounded to one `clk` period | record 19 | met |
| scan shift mode `shift` | 10 ns on every clock | setup slack +435.5 ps | record 19 | met |
| port registers | within 30 ps of their clock's mean at every corner | at most 14.5 ps off at SS, 17.4 ps at TT and 19.4 ps at FF | sign-off's `clocks`, record 19 | met |
| throughput | at most 8,000 cycles per CTU | 7,170 (first CTU of a row) | record 19 | met |
| cells | about 50,000 (ceiling 100,000) | 50,467 synthesized at ten lanes | record 19 | met |
| scan | 16 chains balanced within 5% | 16 chains of 924 to 925 flops (0.11%), shift simulation passes through all | own check, record 19 | met |
| clock gating | at least 90% of flops behind gates | 99.45% | own check, record 19 | met |
| SLVT | at most 25% of cells | 5.29% | own check, record 19 | met |
| standard-cell power at SS, full load | at most 22.88 mW (release 1.3) | 22.51 mW, 22.88 mW in release 1.2 | own check, record 19 | met |
| idle power, standard cells at SS | at most 15% of full load | 8.1% (1.81 of 22.51 mW) | own check, record 19 | met |
| quarter-load power, standard cells at SS | at most 40% of full load | 15.4% (3.46 of 22.51 mW) | own check, record 19 | met |
| clock buffer power at TT, full load | at most 6.10 mW (release 1.3), 6.0 mW aimed at in release 1.2 | 6.09 mW, 6.10 mW in release 1.2 | sign-off's power table by `make analysis`, record 19 | **open** against 6.0 mW: a listed row of `signoff/pending`; met against 6.10 mW |
| hold buffers | at most 3,000 (release 1.3) | 2,855, 2,845 in release 1.2 | `make analysis`, record 19 | met |
| cell area with fill left out | none | 19,277 um2, 19,280 um2 in release 1.2 | record 19 | recorded |
| power at TT, full load | none | 67.0 mW, of which 39.9 mW are the macros' estimate and 6.3 mW clock | record 19 | recorded |
| static IR drop | at most 2% per rail | 1.42% on VDD, 1.18% on VSS | record 19 | met |
| outline, die area | 5:1, die at most 36,125 um2 | 423.90 x 84.78 um, 35,938 um2 | record 19 | met |
| outline, starting utilization | 52% at the floorplan | 51.0%, at most 51.3% at 5:1 over the 84 um bank | floorplan record, `make check_layout`, record 13 | **open**: a listed row of `signoff/pending` (DR-3) |
| pins and layers | streams north and south, the rest west; signals on M1 to M7 | layout check (pins over their zones and clear of the M5 straps) and sign-off routing pass | record 19, `make check_layout` | met |
| mirrored copy | SYMMETRY Y once an MY copy is as good as R0 | SYMMETRY Y; an MY copy 448.524 um from an R0 copy (a 24.624 um gap) has its pins, straps, tracks and gate grid in line and adds no DRC marker | `make mirror_check`, record 19 | met |
| DRC, LVS, routing | clean | 0 markers outside the kit's stock rules, LVS and routing pass | record 19 | met |
| coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 29 of 30 and 17 of 20 (28 and 15 by the design's own bench) | record 19 | met |
| gate-level simulation | every run from three random starts and all ones | all 24 runs pass on both netlists | record 19 | met |
| equivalence | final netlist equal to the synthesized one and to the RTL | proved; the RTL comparison leaves 116 lane points to random cycles, which `make equivalence_lanes` proves | records 08 and 19 | met |
| timing views | both modes at SS and FF, every arc within 2 ps or 1% of the netlist at three transitions by three loads, transitions and capacitances within 5%, the clocks' period and pulse widths held | all four views pass with 22,270 figures each; derated as sign-off times the block | `make handoff_check`, record 19 | met |
| hand-off views | GDS, LEF, netlist, Liberty, SPEF and SDC, read back | `make handoff_check` passes 12 checks; sign-off's `rebuilt` compares the committed views | record 19 | met |
| record of figures | `runs/signoff.csv` | written by record 19, and compared in the release run | records 19 and 20 | met |

Open items
----------

* The clock buffers take 6.09 mW at TT and full load against the 6.0 mW of release 1.2's target, down from 12.09 mW in release 1.1. Most of it is switching: the leaf nets charge the registers' clock pins and their wires, and the tree above the gates runs at every edge. Smaller leaves and roots, a tree above the gates without its largest buffer and clock gates that drive their trees themselves (ICGx1, which the RTL's `clock_gate` wrapper fixes, is too weak) all missed it (record 17). It stands in `signoff/pending` as a row of the project's own.
* The 52% starting utilization can't be met at 5:1. The core must be at least 312 rows (84.24 um) for the upright 84 um bank, and no 5:1 core of that height is smaller than 421.2 x 84.24 um, so the start can be at most 51.3%, and the floorplan starts at 51.0% (design review DR-3). It stands in `signoff/pending` as a row of the project's own, which the layout check lists. Sign-off judges only rows keyed by its own checks, so the closing and release runs both passed with this row open.
* The flow's worst setup at SS reads 5.0 ps below sign-off's (35.2 against 40.2 ps), because the layout tool times a gate whose two inputs share a net as if both switched together, and OpenSTA one input at a time. Timing them one by one in every stage brought the two within 0.1 ps but grew the clock tree by 21 ps and broke the slew limit at four scan enable buffers, so only the timing views use that setting (record 19). The other three pairs of the flow and sign-off lie within 0.4 ps.
* The timing views' minimum pulse widths are the layout tool's figures, which take no credit for the common part of the tree and are about twice those of sign-off's own pulse width check (154 against 69 ps for the high phase of `clk` at SS). They are safe, and the check holds them to the netlist by the tool's definition.
* For `clk`, the standalone SDCs name a different reference register from sign-off's at SS and FF, because many registers lie within hundredths of a picosecond of the mean and the two timers break the tie apart. The two registers arrive within 0.03 ps of each other (record 19).
* Sign-off's own RTL comparison still rests on random cycles for 116 of 46,091 points in the lanes and the cost select. `make equivalence_lanes`, which CI runs, proves those registers one by one on the placed netlist (record 08, and again on this layout).
* Sign-off's DRC ran on a sample of 78 of the die's 387 windows, as it states, and the mirrored frame's DRC covers the east edges and the strip between the copies, not two whole copies. The SRAMs' timing and power are estimates from typical views.
* The thin north and south margins leave no room below and above the banks, so the wires that crossed the banks there cross on M6 over them, and the routed wire grew 4.5% in release 1.1 (record 13).

The logic of the RTL is frozen at commit b931cde. Since then only its assertions have changed, so that they hold from a random start, and the synthesized netlist stayed identical.

Releases
--------

A release is named by two commits. The layout commit is the one whose files `make` builds the layout from, and the release commit is the one that the release run judged. The commits between them change no input of the build, and the records of a release follow its release commit.

| release | layout commit | release commit | closing sign-off | release run |
|---|---|---|---|---|
| 1.0 | b2a8a3c | ee63a71 | SIGNOFF OPEN, the outline goal open (record 11) | SIGNOFF FAIL on the outline goal (record 12) |
| 1.1 | ccf530f | fa94fa0 | SIGNOFF PASS (record 14) | SIGNOFF PASS (record 15) |
| 1.2 | 01f505d | e20115c | SIGNOFF PASS (record 17) | SIGNOFF PASS (record 18) |
| 1.3 | 82fd489 | fded9e0 | SIGNOFF PASS (record 19) | SIGNOFF PASS (record 20) |

To rebuild a past release, check out its release commit in a folder of its own beside this one, and build there:

    git worktree add ../tomah_me-1.0 ee63a71
    cd ../tomah_me-1.0
    make handoff

Every commit from a release's layout commit to its release commit builds the same bytes. Release 1.0 was rebuilt so from 5446f8f, the last commit of its records, and every hand-off file came out with the SHA-256 of record 12 (record 15). Release 1.1 was rebuilt so from its release commit fa94fa0, and every hand-off file came out with the SHA-256 of record 15 (record 18). Release 1.2 was rebuilt so from e20115c, and every hand-off file came out with the SHA-256 of record 18 (record 20).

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
| [views/](views/) | the abstract, the timing views of both modes at SS and FF and the standalone constraints of each mode at each corner that integration reads, as `make handoff` builds them; sign-off compares them with each new build |
| [tools/README.rst](tools/README.rst) | which tool runs each step, and their versions |

Building
--------

You need the ASAP7 kit of OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD, KLayout, Verilator, Python 3, GNU make, the four tools named in [tools/README.rst](tools/README.rst) (synthesis, layout, simulation and equivalence), and the `signoff` command, which is the project's sign-off. Make `build/` a link to a roomy folder if you like; it holds every result.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off on the sources (lock, design, bench, coverage and mutants), the flow through placement, the equivalence proof of the placed netlist against the RTL, the lane registers' proof, sign-off's early check on the placed design, the layout check, and the own checks that need no routing, each with its fault run. A run of `.ci/run` from a clean clone with an empty home folder passed all 18 steps in 9 minutes 7 seconds on 8 threads at commit 0ac4b4f.

| target | result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco` | each stage, with a database (.odb and .def) in `build/tomah_me/STAGE/`; a stage reruns only when the content of its inputs changes |
| `make build/tomah_me/eco/final/6_final.gds` | final netlists, SPEF at both corners, DEF and GDS of the repaired layout |
| `make handoff` | the hand-off in `build/tomah_me/handoff/`: GDS, abstract LEF, netlist, SPEF at the slow and fast corners, Liberty and standalone SDC of both modes at both corners, and `release.txt` with every file's size and SHA-256 |
| `make handoff_check` | each hand-off view read back by another tool and held to the final layout, the timing views over a grid of transitions and loads, and an MY copy beside an R0 copy (`make mirror_check`); `make handoff_check_fault` shows each check failing on a damaged view |
| `make signoff` | everything above from a clean checkout, then the whole sign-off and the own checks on the final layout (28 minutes on 8 threads in record 19); `SIGNOFF_OPTIONS=--record` or `--release` is passed to sign-off |
| `make paths` | the worst setup paths at SS and hold paths at FF of the final layout, by class (record 10) |
| `make equivalence`, `make equivalence_lanes` | the proof of the placed netlist against the RTL, and of the lane and cost select registers one by one |
| `make checks CHECK_STAGE=final` | clock gating share, SLVT share, scan shift, power, the four-state run and the clock gate watch |
| `make analysis` | power and area by cell group at TT, from sign-off's per-instance table (`SIGNOFF_POWER_TABLE`), and at SS, from the full load of `make check_power CHECK_STAGE=final`, with the clock buffers by tree level and the leaf buffers by master. It also writes the hold buffer strings by the pins that they end at, sampled endpoints in `hold_samples.txt` and a listing of every clock buffer and gate, all in `build/tomah_me/analysis/`. `make analysis_fault` shows each script failing on a bad input |

The block is flat, so there is one sign-off level, `signoff/tomah_me.toml`, which includes the locked limits `signoff/tomah_me.limits.toml`. Open items stand in `signoff/pending`.
