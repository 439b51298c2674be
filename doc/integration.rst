Tomah-ME integration notes
==========================

Tomah-ME refines the decoded H.264 motion vectors of each 64x64 CTU into an HEVC CU quadtree. The chip carries four copies, one for each 2160p60 output channel, in the long slot between the decoder back end to the north and the encoder core to the south. Each copy is the flat ASAP7 block ``tomah_me``, closed at 1.0 GHz at SS (0.63 V, 100 C) with 5% OCV, with about 50,000 standard cells and eight SRAM macros. Its closing sign-off ends in SIGNOFF PASS, and two targets of the project's own stay open, the starting utilization and the clock buffer power at TT (see Open items).

``make handoff`` builds the views for placing the copies, and ``views/`` holds the ones that you read: the abstract LEF, the Liberty views at SS and FF, and the SDC of both modes (``func`` and ``shift``). The GDS, the netlist and the SPEF at both corners are build products of the same target, and ``build/tomah_me/handoff/release.txt`` gives their sizes and SHA-256. ``make handoff_check`` reads each view back against the final layout (record 09). What the block does at its ports and registers is specified in the Tomah-ME interface.

Unless a figure names another record, it was taken on the final layout of release 1.2, which ``make`` builds from commit 01f505d (record 17). Figures marked "measured" were read off ``build/tomah_me/eco/final/6_final.def``, most of them with ``scripts/layout_figures.py`` and the macros' LEF. Figures on paths or power that touch the SRAMs are estimates, because the macros have typical-only timing views and estimated power.

Outline and orientation
-----------------------

A copy is 423.90 um wide and 84.78 um high (35,938 um2), a 5:1 rectangle with its long edges north and south. Its core of 312 rows (423.738 x 84.24 um) lies 0.27 um inside the north and south edges, 0.108 um inside the west edge and 0.054 um inside the east edge, and every standard cell and tap is in the core. The eight macros stand upright between x = 100.44 um and x = 325.49 um, and the six 256x128 banks run the full core height from y = 0.288 um to y = 84.288 um. All of these figures are measured.

=================  =======  ======================================================================
orientation        allowed  effect
=================  =======  ======================================================================
R0 (N)             yes      as built, with the input streams north, the CU stream south, and clocks, resets, register port and scan west
MY (FN)            untried  with SYMMETRY Y added to the abstract, the west pins move to the east edge in the same south-to-north order, and the north and south pins keep their edges in reverse east-west order (``mv_`` then lies west of ``src_`` and ``ref_``)
MX (FS), R180 (S)  no       the input streams would face the encoder and the CU stream the decoder
R90, R270          no       a FinFET macro can't be turned by 90 degrees, and the macros' M4 supply pins run east to west
=================  =======  ======================================================================

Place every copy in R0. The cells and macros would allow MY, and the block already places its banks both as N and as FN, but the abstract declares no SYMMETRY, so a placer that honours it keeps a copy in R0. No check has been run on a mirrored copy.

The table gives how near the block's own metal comes to each edge (measured). Signal wires are taken at their centre lines and the power grid at the outer edges of its shapes. Inside the pins, the wires that end on them reach 0.012 um from the edge, and the first row leaves those ends out.

.. table:: Least distance from the block's metal to each edge (um)

   =============================  =====  =====  =====  =====
   metal                          west   south  east   north
   =============================  =====  =====  =====  =====
   signal wires, M1 to M7         0.045  0.045  0.189  0.045
   M1 and M2 rails                0.108  0.261  0.054  0.261
   M3 and M4 pads of grid vias    0.356  0.253  2.240  0.253
   M5 straps                      0.348  0.247  2.232  0.166
   M6 straps                      0.348  0.626  1.320  0.166
   M7 straps                      0.836  0.626  1.320  0.166
   M8 straps                      0.836  1.470  1.320  6.110
   M9 straps, the supply pins     3.308  0      8.592  0
   =============================  =====  =====  =====  =====

The abstract blocks every layer from M1 to M9 over the whole outline around its pins, so keep your wires a layer's spacing away from it. The block needs no halo beyond that. The east edge has no pins, so a copy can face the west edge of the next copy across a channel that carries the 113 west pins of that copy. To let one M9 grid serve all four copies in R0, place them at a pitch that is a multiple of 43.2 um (for example 475.2 um, which leaves a 51.30 um channel). A copy in MY has its M9 straps 16.316 um further west than a copy in R0 at the same origin, so move its origin 16.316 um east (modulo 43.2 um) against the R0 copies.

Pins
----

Every signal pin is on the die edge, on M4 at the west edge and on M5 at the north and south edges, and no pin lies over a macro (measured). The abstract LEF gives the place of each pin. The tables give the spans that your routing must reach, in microns from the south-west corner of an R0 copy.

.. table:: North and south edges, M5, pins 0.024 x 0.084 um

   =====  ========  ====  ==========  =================================================================
   edge   ports     pins  pitch (um)  x span (um), lowest bit first
   =====  ========  ====  ==========  =================================================================
   north  ``ref_``  132   0.336       40 from 118.332 to 131.916, 52 from 150.972 to 168.828,
                                      40 from 187.884 to 201.468
   north  ``src_``  132   0.192       66 from 220.476 to 234.252, 66 from 253.164 to 266.940
   north  ``mv_``   36    0.576       286.044 to 307.500
   south  ``cu_``   68    0.288       326.604 to 346.380
   =====  ========  ====  ==========  =================================================================

Each stream's pins are spread over the channels and zones whose logic takes them, and they skip the banks between them. The pitch is the most common step between neighbouring pins, which lie on the M5 tracks and keep a track (0.048 um) clear of the block's M5 straps.

The west edge holds 113 pins at a pitch of 0.720 um, from y = 1.644 um to y = 83.148 um (measured). They run from south to north in the order of the table, each bus from bit 0 upwards.

.. table:: West edge, M4, pins 0.084 x 0.024 um

   ================  ================================================================================
   y span (um)       ports, south to north
   ================  ================================================================================
   1.644 to 4.572    ``rst_n``, ``clk``, ``cfg_clk``, ``cfg_rst_n``, ``cfg_ack``
   5.292 to 58.428   ``cfg_addr[7:0]``, ``cfg_rdata[31:0]``, ``cfg_req``, ``cfg_wdata[31:0]``, ``cfg_we``
   59.148 to 83.148  ``scan_en``, ``scan_in[15:0]``, ``scan_mode``, ``scan_out[15:0]``
   ================  ================================================================================

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, and no power switch. Its grid has M1 and M2 rails, straps on M5 to M7, and straps on M8 and M9. The supply pins are the M9 straps, which run the full height of the die, so your M9 straps continue them straight across the slot from the decoder to the encoder. The M8 straps end between 0.84 um and 6.72 um inside the east and west edges, so your M8 can't join them. The macros' M4 supply pins are joined by M5 straps laid over them.

=======  =================  ======  ==========  ==================  ==========
net      layer              straps  width (um)  centres (um)        pitch (um)
=======  =================  ======  ==========  ==================  ==========
``VDD``  M9 pin, vertical   10      1.6         x = 25.708 + 43.2k  43.2
``VSS``  M9 pin, vertical   10      1.6         x = 4.108 + 43.2k   43.2
``VDD``  M8, horizontal     4       1.6         y = 13.07 + 21.6k   21.6
``VSS``  M8, horizontal     4       1.6         y = 2.27 + 21.6k    21.6
=======  =================  ======  ==========  ==================  ==========

The figures are measured, and they match the layout settings. Over each copy your M9 straps must lie exactly on the block's, at a pitch of 43.2 um for each net.

Static IR drop
~~~~~~~~~~~~~~

The static analysis of the closing sign-off feeds both rails ideally at their M9 pins and loads the grid with the full-load power at TT (67.0 mW, macros included) at a supply of 0.70 V. The 2% limit on each rail is split between the block and the chip, because their drops add. These figures are estimates, since the macros' power is.

=======  =================  ======================  =======================
rail     drop in the block  from                    left to the chip's grid
=======  =================  ======================  =======================
``VSS``  1.18% (8.2 mV)     record 17               0.82% (5.8 mV)
``VDD``  1.47% (10.3 mV)    record 17               0.53% (3.7 mV)
=======  =================  ======================  =======================

The drop of your grid from the chip's supply to the M9 pins of each copy, with all four copies at full load, must stay within the last column.

Clocks
------

===========  ==============================  ===================================  ==============  ==============  ================
clock        ``func``                        ``shift``                            insertion, SS   insertion, FF   skew, SS / FF
===========  ==============================  ===================================  ==============  ==============  ================
``clk``      1.0 ns                          10 ns                                435 ps          270 ps          66 / 58 ps
``cfg_clk``  10 ns, asynchronous to ``clk``  10 ns, the same waveform as ``clk``  445 ps          236 ps          5 / 24 ps
===========  ==============================  ===================================  ==============  ==============  ================

The insertion is the mean arrival over the registers of each clock, and the skew is the spread of the registers' arrivals, both from ``make clock_tree`` on the final layout. The macros' clock pins are not counted. They arrive from 33 ps before to 21 ps after the mean at SS, and from 14 ps before to 21 ps after it at FF. Setup uncertainty is 30 ps and hold uncertainty 10 ps in both modes. In ``func``, ``cfg_clk`` needs no phase relation to ``clk``, because every crossing is a four-phase handshake through two-flop synchronizers, with its wires bounded to one ``clk`` period. In ``shift`` the tester drives both pins from one edge, and the block delays its ``cfg_clk`` tree to the insertion of ``clk`` (record 02). You must then bring both pins the same edge with equal delay, because skew between them adds to the register port's crossings, whose hold was closed with the pins together.

Port budgets
~~~~~~~~~~~~

Every port budget counts from the mean arrival of its clock at the block's registers, not from the clock pin. Your side of each path therefore starts and ends at that mean arrival, 435.1 ps after the edge at the ``clk`` pin at SS and 270.4 ps at FF, and 444.5 ps and 236.4 ps after the ``cfg_clk`` pin. Balance your tree so that the neighbouring registers are clocked that much later than the copy's ``clk`` pin. By sign-off's ``clocks`` check, the port registers of ``clk`` lie within 14.4 ps of the mean at SS, 15.6 ps at TT and 17.6 ps at FF, and those of ``cfg_clk`` within 3.7, 9.1 and 14.7 ps (record 17). The Liberty views are written from the routed layout with its propagated tree, so their arcs from ``clk`` and ``cfg_clk`` include the insertion. Their setup and hold arcs carry the block's 5% OCV derate, but their clock-to-output arcs do not, so you must derate the block's arcs as you derate your own cells. Without that, the block's outputs look up to 52 ps faster at SS than they are (record 09, on the layout of release 1.0).

=====================  =========================================  ===========  =========================  ===================
interface              ports                                      clock        input                      output
=====================  =========================================  ===========  =========================  ===================
decoder streams        ``mv_``, ``src_``, ``ref_``                ``clk``      400 ps                     400 ps (``tready``)
encoder stream         ``cu_``                                    ``clk``      450 ps (``cu_tready``)     450 ps
register port          ``cfg_req``, ``cfg_we``, ``cfg_addr``,     ``cfg_clk``  4 ns                       4 ns
                       ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
scan, ``shift`` only   ``scan_in``, ``scan_out``                  ``clk``      2 ns                       2 ns
=====================  =========================================  ===========  =========================  ===================

The budgets are those of the SDC of both modes. The SDCs in ``views/`` stand alone: each port delay counts from the clock pin of one named register, the one nearest the mean arrival, so you read them with the block's netlist. An input budget is the latest time after the mean arrival at which the input may reach its pin. An output budget is the time that the block leaves you from its pin to your register, setup included. The least delay is 0 in every case, so you must hold an input until the mean arrival. The budgets assume that a ``BUFx2_ASAP7_75t_R`` drives every input, the clocks and resets included, and that every output sees 10 fF.

Resets
------

Both resets are active low and can be asserted and released at any time, because each passes a two-flop synchronizer in every domain that it resets. No flop has an asynchronous reset, so each clock must run while its reset is low, and ``clk`` must also run while ``cfg_rst_n`` is low. At power-up, assert both. What each reset alone does is specified in the Tomah-ME interface, section Resets.

=============  =====================  ==========================================  ========================================================
reset          least low time         ports that close                            what it resets
=============  =====================  ==========================================  ========================================================
``rst_n``      4 ``clk`` cycles       ``mv_tready``, ``src_tready``,              every CTU in flight, the ring base, the five search registers, FRAME_ERROR and CTU_COUNT, and it sets RESET_SEEN and counts in RESET_COUNT
                                      ``ref_tready``, ``cu_tvalid``
``cfg_rst_n``  4 ``cfg_clk`` cycles   ``cfg_ack``                                 the register port and its request in flight, RESET_SEEN and RESET_COUNT, on ``cfg_clk`` and through a synchronizer on ``clk``
=============  =====================  ==========================================  ========================================================

After ``rst_n`` falls, the ports close at a clock edge within four ``clk`` edges, and the logic behind them enters reset one cycle later. They open again no sooner than two edges after ``rst_n`` rises, one cycle after the logic has left reset. A core reset alone leaves the register port running, and an access in progress completes after it. The input streams then drop beats up to the next row start, and the next CU carries ``cu_tuser``. A register port reset alone leaves the core and the CU stream running. You can present a beat or start an access in the first cycle after either reset ends.

Until the first reset has acted at power-up, ``cu_tvalid`` can be 1, as it was for the first three ``clk`` edges from one random start state (record 06). The encoder must take no CU beat until it has seen ``rst_n`` high.

Scan
----

In functional use, hold ``scan_en`` and ``scan_mode`` at 0. For shift, hold both at 1 and run ``clk`` and ``cfg_clk`` at 100 MHz with the same waveform. ``scan_en`` selects the scan input of every flop and opens every clock gate through its test enable, over a buffer tree of the block's own. Nothing in the block reads ``scan_mode``, which is kept for the chip's test controller. The block is timed in the functional and shift modes, and in no separate capture mode.

==========================================  ===========================================================  ======================
figure                                      value                                                        from
==========================================  ===========================================================  ======================
chains                                      16, from ``scan_in[i]`` to ``scan_out[i]``
chain lengths                               924 to 925 flops (spread 0.11%), 14,798 flops in all          record 17, and measured
chain 0                                     64 ``cfg_clk`` flops, the lockup latch ``scan_lockup_0``,     measured
                                            then 861 ``clk`` flops
shift simulation through all 16 chains      passes                                                       record 17
setup slack in ``shift`` at SS              +436 ps                                                      record 17
hold slack, both modes, worst at FF         +4.5 ps                                                      record 17
==========================================  ===========================================================  ======================

The lockup latch keeps chain 0 whole across the two clock trees. The chains are stitched on the flops' inverted outputs, so a bit is inverted at every flop that it passes, and the polarity of each chain follows from the netlist. ``scan_out`` changes in functional use, so don't rely on its value.

Power
-----

The table gives the standard cells' power of one copy at SS (0.63 V, 100 C), from the testbench's activity on the extracted wires of the final layout (``make check_power CHECK_STAGE=final``, record 17). Full load is CTUs back to back with every lane and depth enabled. Quarter load is one 1080p60 stream, a CTU every 32,680 cycles with the four centre lanes. Idle is the clock running with no CTU in flight. The clock group includes the clock cells' leakage, which the leakage column also counts.

============  ==============  ===========  ========  ==================  =====
workload      standard cells  clock group  leakage   share of full load  limit
============  ==============  ===========  ========  ==================  =====
full load     22.88 mW        5.27 mW      0.33 mW   100%
quarter load  3.51 mW         1.63 mW      0.41 mW   15.3%               40%
idle          1.83 mW         1.31 mW      0.47 mW   8.0%                15%
============  ==============  ===========  ========  ==================  =====

The eight SRAM macros are kept apart, because their power is an estimate. Their Liberty views give 22.55 to 22.91 mW at SS over the three workloads. The design plan's estimates of 2.5 mW for each 256x128 bank and 1.0 mW for each smaller macro give 17.0 mW for a copy. At TT, sign-off gives 67.0 mW for a copy at full load, of which 39.9 mW are macros and 6.3 mW clock (73.7 and 12.4 mW in release 1.1). Four copies at full load take 91.5 mW of standard cell power at SS, with the macros on top. SLVT cells are 5.33% of the 60,709 standard cells (``make checks``), against a ceiling of 25%.

Open items
----------

* The outline meets the area goal with its derived margins (35,938 um2 against 36,125 um2), but not the 52% starting utilization. At 5:1 the 52% core would be lower than the 84 um bank, so the core is raised to the bank's height, where it can start at 51.3% at most, and the floorplan starts at 51.0% (design review DR-3). The miss stays listed in ``signoff/pending`` under the project's own key ``start_utilization``.
* The clock buffers take 6.10 mW at TT and full load, against the 6.0 mW that release 1.2 aimed at. The miss stays listed in ``signoff/pending`` under the project's own key ``clock_buffer_power`` (record 17).
* Sign-off's worst hold slack is +4.5 ps, at FF on the register port's inputs, because sign-off counts their budget from the ``cfg_clk`` register nearest the mean at each corner, and the flow, with both corners loaded, from one register for both. Hold into ``cfg_`` inputs therefore has less room at FF than the flow's 10 ps margin suggests (record 17).
* Sign-off's own comparison of the final netlist with the RTL leaves 921 of 46,091 points in the lanes to random cycles (record 17). ``make equivalence_lanes`` proves those registers one by one on the placed netlist (record 08), and it passed on this layout too.
* The abstract declares no SYMMETRY, and no mirrored copy has been checked.
