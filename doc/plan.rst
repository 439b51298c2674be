Tomah-ME design plan
====================

Tomah-ME refines the decoded H.264 motion vectors of one 64x64 CTU into an HEVC CU quadtree, with one refined vector and one cost for each CU. The chip places four copies, one for each 2160p60 output channel, in a long slot between the decoder back end (north) and the encoder core (south). Each copy is one flat ASAP7 block, ``tomah_me``, closed at 1.0 GHz at SS (0.63 V, 100 C) with 5% OCV. It holds about 50,000 standard cells and eight SRAM macros.

What the block shows at its ports and registers, and every result bit, is specified in the interface document. This plan gives the units, the memories, the cycle budget, the floorplan and the clocking.

Data flow
---------

For each CTU the block goes through four steps.

1. It takes 256 vectors into the vector bank, the source CTU into the free source bank, and one 64-column reference strip into the window ring (two strips at the start of a CTU row).
2. The search visits the 85 quadtree nodes in post-order, children before parents. The clustering unit builds each node's statistics from the vector bank just ahead of the search, and gives the node its seed, its predictor and its decision to be searched or skipped.
3. A searched node is tried at 3N positions, N horizontally adjacent ones around the seed at three vertical offsets. The N lanes share one broadcast of two reference rows and two source rows per cycle, and each lane accumulates the SATD of its own three candidates. Cost select writes every node's best vector and cost to the best bank, with a searched bit that is clear for a skipped node.
4. The merge unit reads the best bank in post-order, one node a cycle, decides split or no split for each node, and then sends the chosen CUs in z-order on the CU stream.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - stream ingress
     - ``mv_ingest``, ``src_ingest``, ``ref_ingest``
     - two-entry skid buffers with registered ``tready``, bank writes, ring base, row-start hold, frame check
   * - CTU control
     - ``ctu_ctrl``
     - bank states, row-start barrier, search start, configuration copy for each CTU
   * - clustering
     - ``cluster``
     - per-node sum, minimum and maximum of each component and the reference check, built bottom-up with one accumulator for each parent depth; predictor, seed, clamp, skip
   * - sequencer
     - ``search_seq``
     - node and block order, bank addresses, source prefetch, enables one cycle ahead of use
   * - aligner
     - ``aligner``
     - orders the four window words by row and column, selects two rows of N+3 pixels and drives the broadcast register
   * - broadcast stages
     - ``bcast_stage``
     - register stages halfway along each lane group
   * - lanes
     - ``satd_lane`` (N copies)
     - differences, row and column Hadamard transforms, absolute sum, halving, three accumulators, rate term and saturation
   * - cost select
     - ``cost_select``
     - best of three in each lane, registered minimum chain in the tie order, best-bank write
   * - merge
     - ``cu_merge``
     - post-order merge pass with one running sum for each parent depth, z-order emission pass
   * - register port
     - ``cfg_port`` (cfg_clk), ``cfg_regs`` (clk)
     - four-phase crossing and the register file
   * - wrappers
     - ``sram_256x128``, ``sram_256x32``, ``sram_128x64``, ``clock_gate``, ``sync_cell``, ``reset_sync``
     - the kit's macros and cells, each in one place

``LANES`` (N) is the sizing parameter, accepted from 6 to 12. It was set from the first synthesis to 10, the value whose cell count came nearest 50,000 (see the run records), so lane k searches dx = k - 5, from -5 to +4.

Memories
--------

.. list-table::
   :header-rows: 1

   * - bank
     - macro
     - contents
     - organization
   * - window 0 to 3
     - ``fakeram_256x128``
     - 128x128 reference window, a ring of two 64-column strips
     - word column P = (x/16 + ring base) mod 8, bank {y[0], P[0]}, address {y[6:1], P[2:1]}
   * - source 0 and 1
     - ``fakeram_256x128``
     - source CTU, ping-pong
     - 64 rows of 4 words, address 4·row + word
   * - vectors
     - ``fakeram7_256x32``
     - 256 vectors of one CTU
     - z-order of the 4x4 blocks
   * - best
     - ``fakeram7_128x64``
     - best vector and cost of each node
     - depth base 0, 1, 5, 21 plus the node's z-index

Two consecutive rows and two adjacent words always fall in four different window banks, so two rows of up to 16 pixels are read in one cycle. The ring base is 0 or 4. Each strip is written to the four word columns from the ring base on, and the ring base then moves on by four, so the oldest strip is always the one replaced.

Each bank sits behind a wrapper whose request registers drive the macro pins and whose output register takes the read data, ahead of any mux. A read therefore takes three cycles from request to data. The 218 ps access, plus the 10% derate of a typical-only view, leaves no room for a mux in the same cycle. The kit ships Liberty and LEF for ``fakeram7_128x64`` but no model, so the project writes its own simulation models of the three macros with the kit's pin names.

Best-bank word
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[23:0]``
     - cost
   * - ``[37:24]``
     - vector x, quarter pixels
   * - ``[51:38]``
     - vector y, quarter pixels
   * - ``[52]``
     - searched

Cycle budget
------------

A node of size S takes (S/4)^2 blocks times 3 offsets times 2 cycles, because each offset reads four rows at two rows a cycle. The four depths take 4 x 256 x 6 = 6,144 cycles. The oldest strip is in use until the last node, so the refill runs after the search. Vector ingest and the merge and emission of the CTU just searched run beside the refill, and source ingest runs during the previous search. The next search starts when the refill and the emission have both ended, because it rewrites the best bank.

.. list-table::
   :header-rows: 1

   * - case
     - search
     - refill
     - pipeline
     - total
     - budget
   * - steady state
     - 6,144
     - 512
     - about 60
     - about 6,720
     - 8,000
   * - first CTU of a CTU row
     - 6,144
     - 1,024
     - about 60
     - about 7,230
     - 8,000

At a row start the source of the new row's first CTU waits for the row-start barrier, so it loads beside the 1,024-beat refill and adds nothing. A change of node adds no bubble: the lanes hand their accumulators to cost select at a node's last beat, and the clustering unit keeps the next node's seed ready ahead of the search. The 85 node changes at 8 cycles each would otherwise take most of the margin.

Throughput is measured by the testbench's sustained run as the largest number of cycles between the last CU beats of two successive CTUs (``FIGURE ctu_cycles``).

Cost and merge
--------------

Each lane adds its own rate term to its three SATDs, because the rate depends only on the lane's dx, the offset and the node's seed-to-predictor difference, all known when the node starts. Cost select therefore compares full costs. A 64x64 node's SATD is at most 4,177,920 and the rate term at most 16,891, so a cost never reaches the saturation value 0xFFFFFF and the lanes carry no clamp. The minimum chain runs from each end of the block towards the centre, one register for each lane, and the centre compare prefers the western result on equal cost, which keeps the tie order of the specification.

The merge keeps one running sum for each parent depth, because siblings are not adjacent in post-order above 16x16. The bank output is registered first, and the compare of the node's own cost against the children's sum is made beside both possible running sums, so the loop is one 24-bit saturating add and a select. Because the smallest enabled depth is always searched, every subtree has a searched cover with a cost below 0xFFFFFF, and an unsearched node always splits.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - 10 ns
   * - ``cfg_clk``
     - ``cfg_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns, same waveform as ``clk``

Uncertainty is 30 ps for setup and 10 ps for hold on every clock. In ``func``, ``scan_en`` and ``scan_mode`` are held at 0. In ``shift``, both are held at 1 and every clock runs at 100 MHz.

The register port crosses by a four-phase handshake. ``cfg_port`` registers the request, address and write data on ``cfg_clk``. The request level reaches ``cfg_regs`` through a two-flop synchronizer, and the held address and data are taken on its synchronized edge. The acknowledge level returns through a two-flop synchronizer, and the read data is taken on ``cfg_clk`` at that edge. Every crossing wire is bounded to one ``clk`` period.

Each reset is asserted and released through a two-flop synchronizer in its own domain, followed by one more flop. The port handshake registers (``tready``, ``cu_tvalid``, ``cfg_ack``) are cleared by the first of the two reset outputs, and all other logic by the second, one cycle later. No port therefore completes a transfer at the edge where its logic enters reset, and the neighbours see the ports close at a clock edge rather than at an arbitrary time. No flop in the design has an asynchronous reset. The core-side handshake flops and the two reset-event fields of STATUS are reset by ``cfg_rst_n``, synchronized into ``clk``, so that a core reset can't cut an acknowledge short and can be counted.

Scan and clock gating
---------------------

There are 16 scan chains, balanced within 5%. They are stitched by place after the first global placement, so that placement sees their wires, and stitched again once the clock tree is built. Each chain then takes a band of whole leaves from south to north and loops out from the west edge and back, so that most neighbours share a leaf and their scan paths need no hold cells. ASAP7's scan flops have no reset pin, which suits the synchronous resets. The ``cfg_clk`` segment joins its chain through a lockup latch, and no chain ends on a synchronizer's first stage.

Clock gates sit in the ``clock_gate`` wrapper around the kit's ICG cell, with the test enable driven by ``scan_en``. The wrapper also opens the gate while its domain's reset is asserted, so every gated flop sees the synchronous reset. Each lane stage, each ingress unit, the clustering unit, the aligner, cost select and the merge are gated by their own valid or active signal, so that at least 90% of the flops sit behind a gate. The spare flops count as flops outside any gate, and they are on no chain, because their clock, scan input and scan enable are tied low. Every functional flop is on a chain, the CU_STALL flag among them. Gate enables, bank chip enables and the operand hold of idle lanes come from registers computed one cycle ahead, never from a bank output or a lane result in the same cycle.

Floorplan
---------

The die is a 5:1 rectangle with its long edges north and south. The core area follows from the first synthesis with scan flops as (cell area + macro area) / 0.52. The 256x128 bank is 16.72 um wide and 84 um tall and must stand upright, because a FinFET macro can't be turned by 90 degrees and its M4 supply pins run east to west. The eight macros take 9,139 um2. The 52% core at 5:1 comes out lower than the bank, so the core is set to 312 rows (84.24 um), the bank's height rounded up to whole rows, with the die kept at 5:1 around it. No 5:1 core of that height is smaller than 421.2 x 84.24 um, so the starting utilization can be at most 51.3% for release 1.4's cells, 51.6% for release 2.0's, 51.2% for release 2.1's and 51.3% for release 2.2's, and the measured figure is recorded as a miss with this bound. From release 2.0 the core is release 1.5's, which the chip's slot fixes, and release 2.2's cells and macros fill 51.0% of it. The banks are not split to lower the height, because the block has exactly eight macros.

Each edge's margin between die and core is derived from what that edge carries, because a 5:1 die of height H has an area of 5 x H x H, which stays within the goal of 36,125 um2 only while H is at most 85.0 um. Over the 84.24 um core that leaves 0.76 um for the north and south margins together.

* Grids. The M2 tracks repeat every row from the die's south edge, so the core's south edge lies a whole number of rows above it. The sites and the M1 and M3 tracks repeat every two sites (0.108 um) from the west edge, so the core's west edge lies a whole number of 0.108 um east of it. A die that is whole rows high and whole sites wide keeps a copy's edges on the chip's row and site grids.
* Rows and taps. The M1 and M2 rails of the first and last rows reach 0.009 um past the core, half their width, and the cells' own layers up to 0.022 um above and below their row. At the west and east ends the rails stop at the core's edge, and the end-cap taps and the cells keep every layer inside their outline.
* Power grid. The M5 and M6 straps reach 0.023 um below the core and 0.104 um above it, and four narrow M5 straps of VDD reach 0.128 um above it, as the power grid paragraphs below give. The M9 straps, which are the supply pins, run to the north and south edges at a pitch of 43.2 um from the core's west edge, so copies at a multiple of that pitch share one chip grid. With the core's west and east ends on the die edges, the grid ran its M6 and M8 straps out to those edges and made the M8 straps supply pins there as well (seen on the first layout of the new outline). With any margin there, the straps stop at their last via, at least 0.24 um inside the core's ends, and the supply pins are the M9 straps alone.
* Pins. Each pin is 0.024 x 0.084 um, from the die edge inwards. On M5 at the north and south edges, a one-row margin leaves 0.08 to 0.16 um between a pin's inner end and a strap's end, too little to turn a wire round the strap, so these pins sit on M5 tracks a track pitch clear of every M5 supply shape and run straight into the core. The 113 west pins are on M4, which carries no supply strap, so their wires run straight east over the rows. The chip's slot fixes every pin: the floorplan places each one from a committed list made from release 1.5's abstract, before the power grid, and stops if a supply shape on M5 comes within a track pitch of a pin's track.
* Banks. The banks run the full core height. Each is raised from the core's edge to the first place that puts its M4 pins on the M4 tracks, 0.018 um higher, and the stacked north macro is lowered to the last such place under the core's top. No bank wire or strap leaves the bank's outline.

.. list-table::
   :header-rows: 1

   * - edge
     - margin (um)
     - what sets it
   * - south
     - 0.27
     - one row, the least whole number of rows that holds the rails, the cells' layers and the straps' 0.023 um
   * - north
     - 0.27
     - one row, which holds the straps' 0.104 um and keeps the die a whole number of rows high (314)
   * - west
     - 0.108
     - the least margin above zero on the 0.108 um grid, so that the straps stop inside the die
   * - east
     - 0.054
     - one site, the least margin above zero, so that the straps stop inside the die. The 5:1 width of 423.90 um is exactly 7,850 sites, so whole sites leave nothing more

The die is then 423.90 x 84.78 um (35,938 um2) and the core 423.738 x 84.24 um, 7,847 sites by 312 rows.

The six 256x128 banks run the full height of the core. No row passes above or below them, M2 and M4 can't cross them, and east-west signals cross them on M6 alone. Logic between banks sits in channels wide enough for taps on both well rows (at least 14 um), and pins sit over channels and lanes, never over a bank.

.. list-table::
   :header-rows: 1

   * - zone, west to east
     - contents
   * - west end
     - register port, reset synchronizers, clock entry, scan ports
   * - west lanes
     - lanes 0 to N/2-1, one vertical strip each
   * - centre
     - window banks as two facing pairs with the aligner between them, source banks as a facing pair, a column with the vector bank (north) and the best bank (south), and the sequencer, clustering, cost select and merge in the channels beside that column
   * - east lanes
     - lanes N/2 to N-1

The input stream pins sit on the north edge over the logic that takes them, and the CU stream pins on the south edge under the merge. The broadcast leaves the aligner through a register stage, is registered again halfway along each lane group, and once more at each lane's input. Lane results return to the centre as a registered minimum chain. Each bank's pin edge faces its channel, with room for the hold buffers that the macros' 50 ps hold needs.

The clock enters at the west edge and runs on a trunk to the centre before the tree. Each clock gate stands at the centre of its registers, and the trees behind the gates are built first, of RVT buffers sized for their load. The trunk and the tree above the gates, about 200 cells, are SLVT and balance against them. The SRAMs' clock pins hang on the register tree through a buffer at each pin, fed from a net into the clock gates nearby whose arrival puts the bank about 20 ps ahead of the mean, which eases the banks' 50 ps hold. Port budgets count from the register nearest the mean clock arrival at each corner, so the trunk's delay is not charged to them, but each interface's port registers must arrive within 30 ps of their mean. The builder balances at SS, and the RVT cells behind the gates speed up more from SS to FF than the SLVT cells above them, so an ungated leaf lands late at FF. Once the trees are built, a leaf whose port registers stand more than 15 ps off the mean at either corner takes its input one level higher, where that brings them nearer at both corners.

The base carries spare cells for fixes in metal. A group of 13 spare cells (two INVx1, BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1, XOR2x2, AO22x1, AO32x1, two SDFHx1 and an ICGx1) with a tie-low and a tie-high cell stands in each of 14 columns at three heights. Four columns share the west logic and three the east logic, at most 30 um apart, and one stands in each channel between the banks, so that every standard cell lies within 40 um of the farthest cell of a group. The groups are placed and fixed before global placement, their inputs are tied to the group's tie-low cell, and their outputs are open. Each bit of the revision field INFO[15:8] has its tie-high and tie-low cell side by side at its read logic, fixed once placement has put that logic. The Tomah-ME metal-only ECO guide gives their places and use. Since release 2.0, a new base of all layers, the CU_STALL flag of STATUS[3], which release 1.5 put into a spare flop in metal, is a register of the RTL, scan-swapped and stitched like every other flop and clocked from an ungated leaf, and every spare group is whole again. Release 2.1 is a new base again, for two RTL mends that a metal fix could not carry.

The power grid has M1 and M2 rails, straps on M5 to M7, and M8 and M9 straps at the chip grid's pitch, with the supply pins on M9. The macros' M4 supply pins join M5 straps laid over them. Signals stay on M2 to M7.

The rails stop at each bank's halo and at the core's west and east edges. The regular M5 straps, one of each net every 5.4 um, fall where their pitch puts them, so a rail end could reach its first strap of a net only along up to 4.5 um of 18 nm rail, and the row ends beside the banks drew from one side and dropped furthest (1.96% on VDD beside ``u_win2`` in release 1.5). The grid therefore gives every rail end an M5 strap of each net within 1 um, on the first track inward that keeps a track pitch clear of the pins and 0.24 um from the other straps. Such a strap is 0.12 um wide where it fits between the pins, and 0.024 um under the source channel's pins, which stand 0.192 um apart. The M2 to M5 via stacks at every crossing then feed the rail end from the strap above it. The kit's rules ask M5 to reach 11 nm past a V5 cut on two opposite sides and allow M5 widths of 0.024 um, 0.12 um and on in steps of 0.096 um, so a 0.024 um strap has no M5 beside its 0.024 um cuts. Where such a strap ends in an M6 strap of its net, whose far edge the grid ends it flush with, the grid runs it on 0.024 um past that M6 strap, so that the cut there has M5 to its north and south. Four VDD straps under the source pins end so at the north edge.

Power
-----

.. list-table::
   :header-rows: 1

   * - workload
     - definition
   * - full load
     - CTUs back to back, every lane and depth enabled, inputs at full rate, output always ready (the testbench's sustained run)
   * - quarter load
     - one 1080p60 stream, a CTU every 32,680 cycles (510 CTUs a frame at 60 frames a second), the four centre lanes enabled
   * - idle
     - clock running, no CTU in flight

Idle must stay at or below 15% and quarter load at or below 40% of full load, on standard cells alone at SS. Leakage at SS is several times that at TT and counts fully in idle. RVT is the base flavour for flops, the clock buffers behind the gates and most logic, and SLVT stays at or below 25% of cells. Hold is repaired with the kit's delay cells, which give a buffer's delay for half its power. Static IR drop stays within 2% of the supply on each rail, with 2.5 mW for each 256x128 macro and 1.0 mW for each smaller one.
