Tomah-ME integration notes
==========================

Tomah-ME refines the decoded H.264 motion vectors of each 64x64 CTU into an HEVC CU quadtree. The chip carries four copies, one for each 2160p60 output channel, in the long slot between the decoder back end to the north and the encoder core to the south. Each copy is the flat ASAP7 block ``tomah_me``, closed at 1.0 GHz at SS (0.63 V, 100 C) with 5% OCV, with about 50,000 standard cells and eight SRAM macros. Its closing sign-off ends in SIGNOFF PASS, and three targets of the project's own stay open: the starting utilization, the clock spacing of 58 wire pairs, and the count of hold buffers (see Open items).

``make handoff`` builds the views for placing the copies, and ``views/`` holds the ones that you read: the abstract LEF, the Liberty views of both modes (``func`` and ``shift``) at SS and FF, and the standalone SDC of each mode at each corner. The GDS, the netlist and the SPEF at both corners are build products of the same target, and ``build/tomah_me/handoff/release.txt`` gives their sizes and SHA-256. ``make handoff_check`` reads each view back against the final layout (records 09, 19, 21 and 23). What the block does at its ports and registers is specified in the Tomah-ME interface.

Unless a figure names another record, it was taken on the final layout of release 2.2, which ``make`` builds from commit 01f40c9 (record 29). Release 2.2 is a new base of all layers with release 2.1's function. It mends four V5 cuts at the north ends of narrow M5 straps of the power grid, which broke the kit's enclosure rule. REVISION reads 0x30. It keeps the outline, the pins and the supply pins of release 1.5, and its abstract LEF is release 1.5's byte for byte, so a copy of release 2.2 drops into the slot that releases 1.5 to 2.1 hold. Figures marked "measured" were read off ``build/tomah_me/eco/final/6_final.def``, most of them with ``scripts/layout_figures.py`` and the macros' LEF. Figures on paths or power that touch the SRAMs are estimates, because the macros have typical-only timing views and estimated power.

Outline and orientation
-----------------------

A copy is 423.90 um wide and 84.78 um high (35,938 um2), a 5:1 rectangle with its long edges north and south. Its core of 312 rows (423.738 x 84.24 um) lies 0.27 um inside the north and south edges, 0.108 um inside the west edge and 0.054 um inside the east edge, and every standard cell and tap is in the core. The eight macros stand upright between x = 100.44 um and x = 325.49 um, and the six 256x128 banks run the full core height from y = 0.288 um to y = 84.288 um. All of these figures are measured, and they are the same as in release 1.3. The floorplan holds the die and the core to the committed pin list (``flow/pins.txt``), made from release 1.5's abstract.

=================  =======  ======================================================================
orientation        allowed  effect
=================  =======  ======================================================================
R0 (N)             yes      as built, with the input streams north, the CU stream south, and clocks, resets, register port and scan west
MY (FN)            yes      the west pins move to the east edge in the same south-to-north order, and the north and south pins keep their edges in reverse east-west order (``mv_`` then lies west of ``src_`` and ``ref_``)
MX (FS), R180 (S)  no       the input streams would face the encoder and the CU stream the decoder
R90, R270          no       a FinFET macro can't be turned by 90 degrees, and the macros' M4 supply pins run east to west
=================  =======  ======================================================================

The abstract declares SYMMETRY Y, so you can place a copy in R0 or in MY. The block already places its banks both as N and as FN, and every cell and macro of the kit allows MY. ``make mirror_check`` builds a frame of an R0 copy and an MY copy at the closest pitch given below, and checks that the MY copy's pins and M9 straps match the abstract mirrored, that its M4 and M5 pins lie on the same tracks and its gates on the same 54 nm grid as the R0 copy's, and that the kit's KLayout deck finds no marker over both east edges and the strip between them beyond those of a single copy (record 19). It passes on the layout of release 1.4 with the same offsets and pitch (record 21), on the metal revision of release 1.5 (record 23), on release 2.0 (record 25), on release 2.1 (record 27) and on release 2.2 (record 29).

The table gives how near the block's own metal comes to each edge (measured). Every row was measured on the layout of release 1.4, whose power grid is that of release 1.3. The grid of releases 2.0 to 2.2 adds M5 straps at the rail ends inside the core. In release 2.2 four of them, 0.024 um wide under the source pins, run 0.024 um on past the north M6 strap, so that their last V5 cuts have M5 to the north, and end 0.142 um from the north edge (measured on release 2.2's final DEF); they change no other figure of the table. Signal wires are taken at their centre lines and the power grid at the outer edges of its shapes. Inside the pins, the wires that end on them reach 0.012 um from the edge, and the first row leaves those ends out.

.. table:: Least distance from the block's metal to each edge (um)

   =============================  =====  =====  =====  =====
   metal                          west   south  east   north
   =============================  =====  =====  =====  =====
   signal wires, M1 to M7         0.045  0.045  0.189  0.045
   M1 and M2 rails                0.108  0.261  0.054  0.261
   M3 and M4 pads of grid vias    0.356  0.253  2.240  0.253
   M5 straps                      0.348  0.247  2.232  0.142
   M6 straps                      0.348  0.626  1.320  0.166
   M7 straps                      0.836  0.626  1.320  0.166
   M8 straps                      0.836  1.470  1.320  6.110
   M9 straps, the supply pins     3.412  0      8.488  0
   =============================  =====  =====  =====  =====

The abstract blocks every layer from M1 to M9 over the whole outline around its pins, so keep your wires a layer's spacing away from it. The block needs no halo beyond that. The east edge has no pins, so a copy can face the west edge of the next copy across a channel that carries the 113 west pins of that copy. To let one M9 grid serve all four copies, place the R0 copies at a pitch that is a multiple of 43.2 um (for example 475.2 um, which leaves a 51.30 um channel). A copy in MY has its M9 straps 16.524 um further west than a copy in R0 at the same origin, so place its origin 16.524 um east (modulo 43.2 um) of the R0 copies' grid. At that origin its M5 pins lie on the R0 copies' tracks and its gates on their grid too. The closest pitch of an R0 copy and an MY copy whose east edges face each other is then 448.524 um from origin to origin, which leaves a 24.624 um gap. The kit's deck also passes the two copies when they touch, so the gap is set by the M9 grid alone.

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

Each stream's pins stand over the channels and zones whose logic takes them, and they skip the banks between them. The pitch is the most common step between neighbouring pins, which lie on the M5 tracks and keep a track (0.048 um) clear of the block's M5 supply shapes. From release 2.0 every signal pin is placed from the committed pin list, so the grid can't move them, and ``make check_pins`` holds the final layout to the list.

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

The block has one supply pair, ``VDD`` and ``VSS``, and no power switch. Its grid has M1 and M2 rails, straps on M5 to M7, and straps on M8 and M9. From release 2.0 every rail end beside a bank or the core's edge has an M5 strap of each net within 1 um. The supply pins are the M9 straps, which run the full height of the die, so your M9 straps continue them straight across the slot from the decoder to the encoder. The M8 straps end between 0.84 um and 6.72 um inside the east and west edges, so your M8 can't join them. The macros' M4 supply pins are joined by M5 straps laid over them.

=======  =================  ======  ==========  ==================  ==========
net      layer              straps  width (um)  centres (um)        pitch (um)
=======  =================  ======  ==========  ==================  ==========
``VDD``  M9 pin, vertical   10      1.6         x = 25.812 + 43.2k  43.2
``VSS``  M9 pin, vertical   10      1.6         x = 4.212 + 43.2k   43.2
``VDD``  M8, horizontal     4       1.6         y = 13.07 + 21.6k   21.6
``VSS``  M8, horizontal     4       1.6         y = 2.27 + 21.6k    21.6
=======  =================  ======  ==========  ==================  ==========

The figures are measured, and they match the layout settings. Over each copy your M9 straps must lie exactly on the block's, at a pitch of 43.2 um for each net.

Static IR drop
~~~~~~~~~~~~~~

The static analysis of the closing sign-off feeds both rails ideally at their M9 pins and loads the grid with the full-load power at TT (67.1 mW, macros included) at a supply of 0.70 V. The 2% limit on each rail is split between the block and the chip, because their drops add. These figures are estimates, since the macros' power is.

=======  =================  ======================  =======================
rail     drop in the block  from                    left to the chip's grid
=======  =================  ======================  =======================
``VSS``  1.155% (8.1 mV)    record 29               0.845% (5.9 mV)
``VDD``  1.266% (8.9 mV)    record 29               0.734% (5.1 mV)
=======  =================  ======================  =======================

The drop of your grid from the chip's supply to the M9 pins of each copy, with all four copies at full load, must stay within the last column. The worst node of each rail is a pin of the macro ``u_best.u_macro`` near x = 317 um, y = 11 um, where the macro's own current enters the grid. Release 1.5 left 0.04% to your grid on ``VDD``, whose rails ended up to 4.5 um short of their first strap beside the banks.

Clocks
------

===========  ==============================  ===================================  ==============  ==============  ================
clock        ``func``                        ``shift``                            insertion, SS   insertion, FF   skew, SS / FF
===========  ==============================  ===================================  ==============  ==============  ================
``clk``      1.0 ns                          10 ns                                439 ps          276 ps          62 / 61 ps
``cfg_clk``  10 ns, asynchronous to ``clk``  10 ns, the same waveform as ``clk``  442 ps          234 ps          11 / 21 ps
===========  ==============================  ===================================  ==============  ==============  ================

The insertion is the mean arrival over the registers of each clock, and the skew is the spread of the registers' arrivals, both from the final stage's clock report. The macros' clock pins are not counted. They arrive from 55.8 ps to 21.6 ps before the mean at SS, and from 29.5 ps to 6.9 ps before it at FF. Setup uncertainty is 30 ps and hold uncertainty 10 ps in both modes. In ``func``, ``cfg_clk`` needs no phase relation to ``clk``, because every crossing is a four-phase handshake through two-flop synchronizers, with its wires bounded to one ``clk`` period. In ``shift`` the tester drives both pins from one edge, and the block delays its ``cfg_clk`` tree to the insertion of ``clk`` (record 02). You must then bring both pins the same edge with equal delay, because skew between them adds to the register port's crossings, whose hold was closed with the pins together.

Port budgets
~~~~~~~~~~~~

Every port budget counts from the register nearest its clock's mean arrival at the block's registers, at the corner where it is timed, not from the clock pin. Your side of each path therefore starts and ends at that mean arrival, 439.1 ps after the edge at the ``clk`` pin at SS and 276.2 ps at FF, and 442.8 ps and 233.7 ps after the ``cfg_clk`` pin. Balance your tree so that the neighbouring registers are clocked that much later than the copy's ``clk`` pin. By sign-off's ``clocks`` check, the port registers of ``clk`` lie within 18.6 ps of the mean at SS, 18.2 ps at TT and 22.8 ps at FF, and those of ``cfg_clk`` within 6.1, 9.9 and 14.5 ps (record 29). The CU_STALL flag is a port register of ``cu_tready``.

The reference register differs by corner. The table gives the registers that the flow picked on release 2.2's layout, which the standalone SDCs name; sign-off's own picks were not listed for this release. Each standalone SDC in ``views/`` is written for one mode at one corner (``tomah_me_func_slow.sdc``, ``tomah_me_func_fast.sdc``, ``tomah_me_shift_slow.sdc`` and ``tomah_me_shift_fast.sdc``) and names that corner's register, so you must read each one with the block's netlist at its own corner.

===========  ======  ==============================================
clock        corner  reference register (standalone SDC)
===========  ======  ==============================================
``clk``      SS      ``g_lane[4].u_lane.g_accumulator[2].value[5]``
``clk``      FF      ``g_lane[4].u_lane.row_stage[0][0][9]``
``cfg_clk``  SS      ``u_cfg_port.cfg_rdata[29]``
``cfg_clk``  FF      ``u_cfg_port.cfg_rdata[23]``
===========  ======  ==============================================

=====================  =========================================  ===========  =========================  ===================
interface              ports                                      clock        input                      output
=====================  =========================================  ===========  =========================  ===================
decoder streams        ``mv_``, ``src_``, ``ref_``                ``clk``      400 ps                     400 ps (``tready``)
encoder stream         ``cu_``                                    ``clk``      450 ps (``cu_tready``)     450 ps
register port          ``cfg_req``, ``cfg_we``, ``cfg_addr``,     ``cfg_clk``  4 ns                       4 ns
                       ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
scan, ``shift`` only   ``scan_in``, ``scan_out``                  ``clk``      2 ns                       2 ns
=====================  =========================================  ===========  =========================  ===================

The budgets are those of the SDC of both modes. The SDCs in ``views/`` stand alone: each port delay counts from the clock pin of the named register of its corner, so you read them with the block's netlist. An input budget is the latest time after the mean arrival at which the input may reach its pin. An output budget is the time that the block leaves you from its pin to your register, setup included. The least delay is 0 in every case, so you must hold an input until the mean arrival. The budgets assume that a ``BUFx2_ASAP7_75t_R`` drives every input, the clocks and resets included, and that every output sees 10 fF.

Timing views
~~~~~~~~~~~~

There is one Liberty view for each mode at each corner: ``tomah_me_slow.lib`` and ``tomah_me_fast.lib`` for ``func``, and ``tomah_me_shift_slow.lib`` and ``tomah_me_shift_fast.lib`` for ``shift``. Each was written from the routed layout with its SPEF, in a session with its one corner loaded, from the mode's SDC without its driving cells, so that the inputs are characterized by transition. The clocks are propagated, so the arcs from ``clk`` and ``cfg_clk`` count from the clock pins and include the insertion.

Each view carries the derates that sign-off times the block with: 1.05 late and 0.95 early on cells and wires, and 1.10 late and 0.90 early on the SRAMs. The late tables carry the late derates and the early tables, which stand in the groups with an ``sdf_cond``, the early ones. The layout tool derates the setup, hold, pulse width and period arcs itself, and ``scripts/derate_view.py`` adds the derates to the clock-to-output and clock tree arcs, which the tool leaves out. Don't derate the block's arcs again. The views of release 1.2 carried no derate on their clock-to-output arcs and asked you to add it.

The output tables and ``max_capacitance`` stop at 46.08 fF. Each output is driven by a ``BUFx2_ASAP7_75t_R``, which reaches the 320 ps slew limit at SS at about 42 fF, and at the next table load, 92.16 fF, the layout tool and sign-off's timer gave earliest outputs at FF up to 5.3 ps apart (record 19).

The table gives release 1.5's figures (record 23), which were not tabulated again. Release 2.2's views give, for example, minimum periods of 967.9 ps and 623.0 ps for ``clk`` at SS and FF, and ``make handoff_check`` held every figure of the four views to the netlist (record 29).

=======================  ===================  ===================  ===================  ===================
figure                   ``clk`` at SS        ``clk`` at FF        ``cfg_clk`` at SS    ``cfg_clk`` at FF
=======================  ===================  ===================  ===================  ===================
minimum period           967.9 ps             561.7 ps             466.9 ps             264.4 ps
minimum high pulse       143.3 ps             119.9 ps             52.4 ps              45.6 ps
minimum low pulse        174.4 ps             140.4 ps             183.9 ps             63.1 ps
=======================  ===================  ===================  ===================  ===================

The minimum period is the shortest period at which the block's register, clock gate and latch paths of that clock meet setup with the 30 ps setup uncertainty and the derates, as the layout tool's timer finds it on the netlist in the session that writes the view, and it is the same in both modes. For ``cfg_clk`` at SS it is set by the clock gate path from ``u_reset_cfg.rst_late`` to the enable of ``u_cfg_port.u_bundle_gate``. Release 1.4's views took the view writer's figure, 472.2 ps, from the half-cycle scan path into the lockup latch ``scan_lockup_0``, which the writer times without credit for the common part of the tree. The minimum pulse widths are those at a clock transition of 5 ps, and the views of ``shift`` give the same figures but for the low pulse of ``cfg_clk`` at FF, 62.9 ps. They assume the worst of the two pulse width groups of each register's cell and take no credit for the common part of the tree, so they are more pessimistic than sign-off's own pulse width check, which leaves at least 415 ps of room at every clock pin in ``func`` at SS.

``make handoff_check`` holds each view to the final netlist with its SPEF, the mode's constraints and sign-off's derates. It times both at every combination of the input transitions 5, 40 and 319.5 ps (319.4 ps at FF), taken on every input and the clock pins, and of the output loads 0.0372, 1.44 and 46.08 fF, which span the views' tables. It asks every setup, hold, clock-to-output and clock figure to lie within 2 ps or 1% of the netlist's, whichever is larger, and every output transition and input capacitance within 5%. All four views pass with all 22,270 figures (record 23).

Resets
------

Both resets are active low, and each passes a two-flop synchronizer in every domain that it resets. No flop has an asynchronous reset, so each clock must run while its reset is low, and ``clk`` must also run while ``cfg_rst_n`` is low. When a reset may come and how long it must last, which ports close and when they open, what each reset alone does, and when you can present a beat or start an access after it, are specified in the Tomah-ME interface, section Resets.

Until the first reset has acted at power-up, ``cu_tvalid`` can be 1, as it was for the first three ``clk`` edges from one random start state (record 06). The encoder must take no CU beat until it has seen ``rst_n`` high.

Scan
----

In functional use, hold ``scan_en`` and ``scan_mode`` at 0. For shift, hold both at 1 and run ``clk`` and ``cfg_clk`` at 100 MHz with the same waveform. ``scan_en`` selects the scan input of every flop and opens every clock gate through its test enable, over a buffer tree of the block's own. Nothing in the block reads ``scan_mode``, which is kept for the chip's test controller. The block is timed in the functional and shift modes, and in no separate capture mode.

==========================================  ===========================================================  ======================
figure                                      value                                                        from
==========================================  ===========================================================  ======================
chains                                      16, from ``scan_in[i]`` to ``scan_out[i]``
chain lengths                               924 to 925 flops (spread 0.11%), 14,794 flops in all          record 29, and measured
chain 0                                     64 ``cfg_clk`` flops, the lockup latch ``scan_lockup_0``,     measured
                                            then 861 ``clk`` flops
shift simulation through all 16 chains      passes                                                       record 29
setup slack in ``shift`` at SS              +441.2 ps                                                    record 29
hold slack, both modes, worst at FF         +9.5 ps                                                      record 29
==========================================  ===========================================================  ======================

The CU_STALL flag is on a chain like every other functional flop, and the spare flops are on none. The lockup latch keeps chain 0 whole across the two clock trees. The chains are stitched on the flops' inverted outputs, so a bit is inverted at every flop that it passes, and the polarity of each chain follows from the netlist. ``scan_out`` changes in functional use, so don't rely on its value.

Power
-----

The table gives the standard cells' power of one copy at SS (0.63 V, 100 C), from the testbench's activity on the extracted wires of the final layout (``make check_power CHECK_STAGE=final``, record 29). Full load is CTUs back to back with every lane and depth enabled. Quarter load is one 1080p60 stream, a CTU every 32,680 cycles with the four centre lanes. Idle is the clock running with no CTU in flight. The clock group includes the clock cells' leakage, which the leakage column also counts. The standard cells include the 630 unused spare and tie cells, which leak 0.92 uW.

============  ==============  ===========  ========  ==================  =====
workload      standard cells  clock group  leakage   share of full load  limit
============  ==============  ===========  ========  ==================  =====
full load     22.63 mW        5.27 mW      0.31 mW   100%
quarter load  3.61 mW         1.78 mW      0.39 mW   15.9%               40%
idle          1.95 mW         1.47 mW      0.43 mW   8.6%                15%
============  ==============  ===========  ========  ==================  =====

The eight SRAM macros are kept apart, because their power is an estimate. Their Liberty views give 22.89 mW at SS at full load. The design plan's estimates of 2.5 mW for each 256x128 bank and 1.0 mW for each smaller macro give 17.0 mW for a copy. At TT, sign-off gives 67.1 mW for a copy at full load, of which 39.9 mW are macros (67.1 mW in release 2.1). Four copies at full load take 90.5 mW of standard cell power at SS, with the macros on top. SLVT cells are 4.73% of the standard cells (``make checks``), against a ceiling of 25%.

Spare cells and metal revisions
-------------------------------

From release 1.4 the base layers hold 42 spare groups of 13 cells each, 546 spare cells in all, so that a later fix of the function can be made in the metal and via masks alone. In release 2.2 every group is whole: every input of a spare is tied low through its group's own tie cell, and every output is open. No spare cell is on a port or a scan chain, so the chains are those given under Scan. The clock pins of the 84 spare flops are tied low, so your timer will list them as unclocked register pins. That is expected, and ``make handoff_check`` finds no other unclocked pin. Release 1.5 had put CU_STALL into 13 spare cells in metal. Since release 2.0 it is in the design's own logic, on an ungated leaf of ``clk`` and on a scan chain.

REVISION (INFO[15:8], see the Tomah-ME interface, section Registers) reads 0x30 in this release, 0x20 in release 2.1, 0x10 in release 2.0, 0x01 in release 1.5 and 0x00 in release 1.4. Its upper four bits number the set of base layers and its lower four the metal revision of that set. Each of its bits is wired in metal to one of a tie-high and a tie-low cell that stand side by side, so a metal revision can give it a new value, and you can tell the revision of a part by reading INFO. STATUS[3] CU_STALL is set when the encoder holds a CU beat with ``cu_tready`` low, which is the first sign that a CTU may run past its cycle budget. Software clears it by writing 1 to it.

A metal revision changes only M1 to M7 and V1 to V6. It keeps the outline, the pins, their order and the ports, which sign-off's ``frozen`` check holds in each revision's own sign-off, so the abstract LEF and your placement of the copies stay valid. Its netlist, SPEF and GDS are new, and you must time the copies with them. Release 1.5 changed 13 masks, M1 to M7 and V1 to V6, and no layer below M1, and the drill on release 2.2's base changes 13, M1 to M7 and V1 to V6 (records 21, 23 and 29). Release 2.2 itself is a new base, as releases 2.0 and 2.1 were: every layer is new, and you must take its GDS whole. The Tomah-ME metal-only ECO guide gives the places and cells of the groups, the revision bits and the way a fix is made.

Open items
----------

* The outline meets the area goal with its derived margins (35,938 um2 against 36,125 um2), but not the 52% starting utilization. The core is release 1.5's, which the slot fixes, and release 2.2's cells and macros fill 51.0% of it (design review DR-3). The miss stays listed in ``signoff/pending`` under the project's own key ``start_utilization``.
* 81 pairs of signal wires lie closer to a clock wire than the clock tree's double spacing, 80 on M6 and 1 on M7, each at 0.032 um against 0.064 um, all over the bank ``u_win2`` and west of it. Their coupling is in the extracted parasitics that sign-off times and in the SPEF that you receive. The item stays listed in ``signoff/pending`` under the project's own key ``clock_spacing`` (record 29).
* The clock buffers of one copy draw 6.19 mW at TT at full load against the block's own target of 6.10 mW. They are in the netlist and power figures that you receive. The item is listed as ``clock_buffer_power`` (record 29).
* Sign-off's own reference registers were not listed for releases 2.0 to 2.2, so the difference in late arrival between the standalone SDCs' registers and sign-off's, 0.6 ps at most in release 1.5, was not measured again.
* The views' minimum pulse widths take no credit for the common part of the tree and are two to three times what sign-off's own check needs. They are safe for your timing, and ``make handoff_check`` holds them to the netlist by the layout tool's definition (record 19).
* Sign-off's own comparison of the final netlist with the RTL leaves about a hundred points in the lanes to random cycles. ``make equivalence`` proves every register of the final netlist one by one against the RTL, and ``make equivalence_lanes`` the lanes alone (record 29).
* The mirrored frame's DRC ran over both east edges and the strip between the copies, not over two whole copies.
* Sign-off's DRC ran on a draw of the die's windows. The via enclosure was measured over the whole die (``make check_via_enclosure``), the deck's other rules were not (record 29).
