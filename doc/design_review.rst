Tomah-ME design review
======================

The plan was reviewed against the requirements before the RTL was written, by reviewers who had no part in it. Each row gives a case that breaks the plan, its severity, the fix that the plan and the specification now carry, and the run that covers it. Runs named ``test=NAME`` are runs of the top-level testbench (see the verification document).

A second review of the plan added cases SR-1 to SR-6 after the RTL was started. They were taken the same way.

The plan of release 1.5's metal revision, which adds STATUS[3] CU_STALL in spare cells, was reviewed for faults at limits, errors and mode changes. That review added cases MR-1 to MR-5.

The plan of release 2.0, a new base of all layers with a new power grid, was reviewed against the budgets. That review added cases NB-1 to NB-4.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - One 8x8 node above SPLIT_THRESHOLD is forced to split with cost 0xFFFFFF. Its ancestors are forced too, and each one's own 0xFFFFFF is not greater than its children's saturated sum, so the CTU leaves as one unsearched 64x64 CU with a stale vector. DEPTH_ENABLE = 0, LANE_MASK = 0, and a disabled 8x8 depth with a forced 16x16 do the same.
     - serious
     - Every node's best entry is written for every CTU with a searched bit. An unsearched node always splits, and the smallest enabled depth is never forced. DEPTH_ENABLE = 0 means 8x8 alone and LANE_MASK = 0 means every lane.
     - ``test=splits``, ``test=quadtree``, ``test=random``
   * - DR-2
     - The lane minimum picks by SATD before the rate term. With LAMBDA = 1.0, dx = -4 has SATD 100 and 12 bits (cost 112) and dx = 0 has SATD 105 and 2 bits (cost 107). The chain keeps 100 and sends 112, where the model gives 107.
     - serious
     - Each lane adds its own rate term and saturates, and the chain compares full costs in the tie order.
     - ``test=lambda``
   * - DR-3
     - The 52% core at 5:1 is lower than the 84 um bank. Macros of 9,139 um2 plus about 7,000 um2 of cells give a core of 78 to 81 um.
     - serious
     - The core is 312 rows (84.24 um) at the bank's height with the die at 5:1 around it. No 5:1 core of that height is smaller than 421.2 x 84.24 um, so the 52% starting utilization is out of reach (at most 51.3%), and the measured 51.0% is a listed miss. The die area goal is reached by margins derived for each edge (one row north and south, two sites west and one east), which give a die of 423.90 x 84.78 um, 35,938 um2 against 36,125. This row first held the die area unreachable as well, because release 1.0 kept a margin of 1.08 um on every side (a die of 432.0 x 86.4 um), and that was wrong. The banks stay upright and whole, in full-height columns with channels of at least 14 um and no pins over them.
     - starting utilization: the floorplan stage's record and the layout check (record 13); die area: sign-off's goals in the closing sign-off of release 1.1 (record 14)
   * - DR-4
     - Gated flops miss the synchronous reset, because enable registers reset to 0 and the gate never opens in reset. Skid and merge state stay unknown, and a reset in mid-traffic clears only the units that happened to be enabled.
     - serious
     - The clock gate wrapper opens while its domain's reset is asserted, and the specification gives a least reset length.
     - four-state simulation of every run, gate-level runs from random starts
   * - DR-5
     - A port accepts a beat at the edge where its logic enters reset. ``rst_n`` falls 0.3 ns after an edge, ``mv_tready`` stays 1 to the next edge, and the sender retires a beat that the reset drops.
     - serious
     - The port handshake registers are cleared one cycle before the logic behind them enters reset, by the same synchronized reset (see SR-3).
     - bench assertion in ``test=core_reset`` and ``test=cfg_reset``
   * - DR-6
     - A core reset can't discard the CTU in flight, because the three input streams are on different CTUs when it comes, so any drop rule for each stream alone leaves them misaligned, and the ring loses a strip.
     - serious
     - After a core reset each ingress drops beats up to its next row start, and work resumes at the next CTU row. STATUS counts the resets.
     - ``test=core_reset``
   * - DR-7
     - A core reset can cut ``cfg_ack`` to a 1 ns pulse, which the 100 MHz side sees about one time in ten.
     - moderate
     - The core-side handshake flops are reset by ``cfg_rst_n`` synchronized into ``clk``. A request during a core reset waits and completes after it, and a sticky bit reports the core reset.
     - ``test=core_reset``
   * - DR-8
     - The CU's reference index was read from the vector bank, which the next CTU's vectors overwrite before emission.
     - moderate
     - The CU carries REF_INDEX from the CTU's copy of the registers, so nothing is read back from the vector bank.
     - ``test=refidx``
   * - DR-9
     - The next search overwrites the best bank while the CU stream is stalled, so a 470-cycle stall lets CTU k send a node of CTU k+1.
     - moderate
     - The next search starts only after the previous emission has ended.
     - ``test=backpressure``
   * - DR-10
     - Siblings are not adjacent in post-order above 16x16, so a single running sum mixes parents.
     - moderate
     - The merge keeps one running sum for each parent depth, chosen by the arriving node's depth.
     - ``test=quadtree``, ``test=random``
   * - DR-11
     - The output budget leaves about 520 ps for insertion, clock-to-output and wire, against about 370 to 420 ps of insertion through the west trunk.
     - moderate
     - Port budgets count from the mean clock arrival, and each interface's port registers hang on one balanced branch within the port-skew bound.
     - sign-off timing, port budgets and the clocks check in ``func``
   * - DR-12
     - The window holds one picture, but a node whose vectors all carry index 1 is searched in the index-0 picture and labelled 1.
     - moderate
     - The window holds REF_INDEX's picture. Nodes whose vectors don't all carry REF_INDEX split above the smallest enabled depth, and every CU carries REF_INDEX.
     - ``test=refidx``
   * - DR-13
     - The claim that the kit ships a model for ``fakeram7_128x64``.
     - none
     - No change. The kit has its Liberty and LEF but an empty model, so the project writes the simulation models.
     - sign-off macros check
   * - SR-1
     - The last CTU of a row is being searched and the source stream has already delivered the first beat of the next row. A core reset then makes the source stream drop to the row after, while the vectors and reference resume at the next row, so the source stays one row off.
     - serious
     - Each input stream holds its row-start beat until all three present one, and the three are accepted in one cycle. No stream can pass a row start alone, so after a reset all three drop to the same row.
     - ``test=core_reset``
   * - SR-2
     - After a core reset during an emission, the encoder takes the next CUs as the rest of the interrupted CTU and stays misplaced.
     - moderate
     - ``cu_tuser`` marks the first CU of every CTU row, and the specification tells the encoder to drop an unfinished CTU there.
     - ``test=core_reset``
   * - SR-3
     - An asynchronously asserted reset drops ``tready`` at any time, inside the neighbour's setup window, and reaches running synchronous logic in the same way.
     - moderate
     - Both edges of each reset pass a synchronizer. The port registers close at a clock edge, and the logic enters reset one cycle later. The specification gives the least reset length.
     - ``test=core_reset``, ``test=cfg_reset``, sign-off crossings
   * - SR-4
     - The position of the CTU inside the reference window was not defined, so the sender and the block could disagree by 32 columns and every vector would be plausible but wrong.
     - serious
     - The specification fixes window pixel (0, 0) at picture pixel (64n-32, 64m-32), strips at columns 64k-32, and padding by the sender.
     - every run, against the model
   * - SR-5
     - In the bottom CTU row a node that crosses the picture's lower edge can win and leave as one CU, which HEVC can't code.
     - moderate
     - The specification asks the sender to mark blocks outside the picture with another reference index and to keep 8x8 enabled, so every node reaching outside splits.
     - ``test=refidx``
   * - SR-6
     - The start of a CTU was not defined, so a write acknowledged while the next CTU's source is already loading could apply to either CTU.
     - moderate
     - The start is the first cycle of the search. The registers are copied there and held until the CTU's last CU. A write acknowledged before it applies, and one still waiting may or may not.
     - ``test=regs``, ``test=random``
   * - MR-1
     - The flag takes its clock from a leaf behind one of the merge unit's gates. One gate is off during every search, when a clearing write can arrive, and another is off while a beat waits, when the stall must set the flag, so both are lost.
     - serious
     - The flag is clocked from ``clknet_leaf_89_clk_trunk_4_out``, the ungated leaf of ``cu_tvalid``'s register, which no gate stands in front of.
     - gate-level runs of every test on the metal revision's netlist, the clock gating check listing the flag as not gated, sign-off frozen (clock_tree with the one new sink)
   * - MR-2
     - ``cu_tready`` has a minimum input delay of 0 ps, and a spare group's cells alone give less delay than hold at FF needs with the late derate, the uncertainty and the leaf's offset, while a new hold buffer would be a new cell.
     - serious
     - The flag takes ``cu_tready`` behind the base's hold and input buffers and then through group 30's buffer, and its setup is shown against the port's 450 ps budget.
     - sign-off slack, touched paths of record 23
   * - MR-3
     - Connecting the flag's clock pin re-routes and loads the whole leaf, so ``cu_tvalid``'s register, a port register, moves off the clock's mean and its paths change.
     - moderate
     - The leaf was chosen by the margins of its sink's paths, and its load and the sinks' arrival before and after are recorded. The CU stream's registers stay within 30 ps of the mean at each corner.
     - touched paths and clock leaves of record 23, the final clock report, sign-off clocks and slack
   * - MR-4
     - A read or a clearing write of STATUS acts at one ``clk`` edge somewhere in its handshake, so a stall that comes during the access may or may not be seen, and a bench that expects either outcome fails at random or checks nothing.
     - moderate
     - The specification gives the window from the request's edge to the acknowledge's edge and the set latency. The bench predicts every read of STATUS[3] as set, clear or either, and each run needs a least number of decided reads. A stall in the clearing write's own cycle is an assertion with a cover in the RTL.
     - ``test=regs``, ``test=random``, ``test=backpressure``, the RTL's ``stall_over_clear`` and ``stall_meets_clear``, sign-off equiv
   * - MR-5
     - The lane proof's netlist copy stops on a used spare, because the step that took out every spare refused an instance that shares a net with the design.
     - moderate
     - The copy takes out only the spares whose outputs nothing reads, and keeps those that the revision wired in.
     - ``make equivalence_lanes`` on the metal revision
   * - NB-1
     - The floorplan spreads each stream's pins over the M5 tracks that the straps leave free, so one strap more at a row end under a pin span shifts every pin of that stream, and the copy no longer fits the chip's slot.
     - serious
     - Every signal pin is placed from a committed list made from release 1.5's abstract, before the grid, and the floorplan fails on a supply shape within a track pitch of a pin's track. The grid fits its new straps between the pins.
     - the floorplan stage, ``make floorplan_pin_fault``, ``make check_pins`` and ``check_pins_fault``, sign-off frozen (pins, pin order, outline, ports against the floorplan)
   * - NB-2
     - The drop moved from 1.42% to 1.96% on one grid with only placement and repair changed, so a new placement may meet the drop target with no change to the grid, and the grid change is judged by luck.
     - serious
     - The grid is judged on one placed and repaired design with one per-instance power table, timed once with release 1.5's grid and once with the new one, rail by rail and bank edge by bank edge.
     - ``make grid_compare``, record 25
   * - NB-3
     - Global route's timing estimate was hundreds of picoseconds off on this block (-263.6 ps against +33.1 ps at sign-off in layout F of record 21), so a grid that costs tracks would be judged, and rerun, on a figure that means nothing.
     - moderate
     - Global route judges overflow and congestion alone. Setup is judged on the flow's extracted timing after the routed repair, and the drop on the routed layout with sign-off's power.
     - the route and routed repair stages' reports, sign-off slack and ir, record 25
   * - NB-4
     - A target of a whole sign-off with nothing open forbids the project's own pending rows that the rule of three attempts makes, so a missed target of the project's own either stops the release or is hidden.
     - moderate
     - The whole sign-off target is sign-off's own verdict. A target of the project's own that three attempts miss stays as a row of ``signoff/pending``, which sign-off's checks don't key, and the README and the layout check list it.
     - the closing and release runs of records 25 and 26, ``make check_layout`` listing ``start_utilization``
