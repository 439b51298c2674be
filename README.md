Tomah-ME
========

Tomah-ME is the HEVC motion refinement engine of a broadcast H.264-to-HEVC transcoder. For each 64x64 CTU it takes the decoder's 4x4-block motion vectors, the source luma and a 128x128 reference window, searches every quadtree node from 64x64 down to 8x8 with ten SATD lanes, and sends the chosen CU quadtree with one vector and one cost for each CU. It is one flat ASAP7 block, `tomah_me`, with about 50,000 standard cells and eight SRAM macros, closed at 1.0 GHz at SS (0.63 V, 100 C). The chip carries four copies, one for each 2160p60 output channel.

![Layout](runs/layout.png)

The block is **not signed off**. The second whole sign-off (run 07), on the layout that `make` builds at commit d6f1f56, passed all 28 checks that apply and failed only on its own pending row for the figure record, which that run made stale by writing `runs/signoff.csv`. The row is now removed, and the next whole run is expected to end in SIGNOFF PASS. The starting utilization stays an open target of the project's own (see Open items). The run records under `runs/` hold the report lines.

| target | limit | measured | from | status |
|---|---|---|---|---|
| core clock `clk`, `func` at SS with 5% OCV | 1.0 ns, 30 ps setup uncertainty | setup slack +38.8 ps at SS, hold slack +4.0 ps at FF | run 07 | met |
| register port clock `cfg_clk` | 10 ns, asynchronous, crossings bounded | met with the crossings bounded to one `clk` period | run 07 | met |
| scan shift mode `shift` | 10 ns on every clock | setup slack +370 ps | run 07 | met |
| port budgets from the mean clock arrival | 400 ps in and out, 450 ps on `cu_`, 4 ns on `cfg_` | SDC, constrained and clocks checks pass; port registers at most 26 ps off their mean | run 07 | met |
| throughput | at most 8,000 cycles per CTU | 7,170 (first CTU of a row), 6,706 steady | run 07 | met |
| cells | about 50,000 (ceiling 100,000) | 50,467 synthesized at ten lanes | run 01 | met |
| scan | 16 chains balanced within 5% | 16 chains of 924 to 925 flops (0.11%), shift simulation passes through all | own check on commit d6f1f56 | met |
| clock gating | at least 90% of flops behind gates | 99.45% | own check on commit d6f1f56 | met |
| SLVT | at most 25% of cells | 6.81% | own check on commit d6f1f56 | met |
| idle power, standard cells at SS | at most 15% of full load | 9.1% (2.65 of 29.28 mW) | own check on commit d6f1f56 | met |
| quarter-load power, standard cells at SS | at most 40% of full load | 16.4% (4.80 of 29.28 mW) | own check on commit d6f1f56 | met |
| static IR drop | at most 2% per rail | 1.58% | run 07 | met |
| outline | 5:1, 52% starting utilization | 432.0 x 86.4 um; 50.3% at the floorplan | floorplan record | **open**: the 84 um bank sets the core height (DR-3) |
| pins and layers | streams north and south, the rest west; signals on M1 to M7 | layout check and sign-off routing pass | run 07, `make check_layout` | met |
| DRC, LVS, routing | clean | 0 markers outside the kit's stock rules, LVS and routing pass | run 07 | met |
| coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 28 of 30 and 15 of 20 | run 07 | met |
| gate-level simulation | every run from three random starts and all ones | all 24 runs pass on both netlists | runs 06 and 07 | met |
| record of figures | `runs/signoff.csv` | written by run 07 | run 07 | met; its pending row was removed after the run |

Open items
----------

* The 52% starting utilization can't be met at 5:1, because the 52% core would be lower than the 84 um bank (design review DR-3). The floorplan starts at 50.3%.
* No whole run has yet been made since the record's pending row was removed, so SIGNOFF PASS is still to be shown.
* Sign-off's register comparison with the RTL leaves 916 of 45,958 points in the lanes and the cost select to random cycles (run 07). `make equivalence_lanes` proves these registers one by one on the placed netlist, and it also passed on the final netlist (run 08), but sign-off's own check still reports them.

The logic of the RTL is frozen at commit b931cde. Since then only its assertions have changed, so that they hold from a random start, and the synthesized netlist stayed identical. A later RTL change needs a reason from a report, a review or a failing test, and the testbench fix of run 06 changed no RTL.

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

It runs sign-off on the sources (lock, design, bench, coverage and mutants), the flow through placement, the equivalence proof of the placed netlist against the RTL, sign-off's early check on the placed design, the layout check, and the own checks that need no routing, each with its fault run. It took 16 minutes on 8 threads at commit d6f1f56.

| target | result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco` | each stage, with a database (.odb and .def) in `build/tomah_me/STAGE/`; a stage reruns only when the content of its inputs changes |
| `make build/tomah_me/eco/final/6_final.gds` | final netlists, SPEF at both corners, DEF and GDS of the repaired layout |
| `make handoff` | the hand-off in `build/tomah_me/handoff/`: GDS, abstract LEF, netlist, Liberty and SPEF at the slow and fast corners, standalone SDC of both modes, and `release.txt` with every file's size and SHA-256 |
| `make handoff_check` | each hand-off view read back by another tool and held to the final layout; `make handoff_check_fault` shows each check failing on a damaged view |
| `make signoff` | everything above from a clean checkout, then the whole sign-off and the own checks on the final layout |
| `make checks CHECK_STAGE=final` | clock gating share, SLVT share, scan shift, power, the four-state run and the clock gate watch |

The block is flat, so there is one sign-off level, `signoff/tomah_me.toml`, which includes the locked limits `signoff/tomah_me.limits.toml`. Open items stand in `signoff/pending`.
