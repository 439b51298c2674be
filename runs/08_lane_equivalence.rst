Lane registers proved one by one
================================

The second whole sign-off (record 07) compared the final netlist with the RTL register by register and proved every port, clock, reset and macro pin, but its solver gave up on part of the lanes' arithmetic::

  registers  14052 of 14968 registers' next states proved equal to the RTL
  not a full proof: 916 of 45958 compare points rest on 20000 random cycles (g_lane[0].u_lane.g_accumulator[0].value[4],
  g_lane[0].u_lane.product_high[10], g_lane[0].u_lane.product_high[11] and 913 more)

Of the 916 points, 914 are lane flops: 640 bits of the first horizontal butterfly (``row_stage``), 220 of the two sums of maxima (``sum_even``, ``sum_odd``), 48 of the two partial products and 6 accumulator bits. The other 2 are bits of ``u_cost_select.lane_best[2]``. The equivalence target of the flow does not decide them either, because it proves the ports and the SRAM pins over every run with the registers free and never pairs registers.

Cause and fix
-------------

A proof that pairs registers across the whole design did not close, for two reasons. Every ASAP7 flop stores the complement of its D pin, so no flop paired until the job allowed a register to hold its partner's complement. With that allowed, 46 registers away from the lanes still found no partner (the reset synchronizers, the register port, the CTU control snapshot and the SRAM read data), and the job ended inconclusive on the placed and on the synthesized netlist alike.

The new target ``make equivalence_lanes`` therefore proves the lanes and the cost select at their own register boundary. ``scripts/cut_registers.py`` takes the reference of the RTL and the placed netlist ``build/tomah_me/place/3_place.v`` and makes every other register an input of both, by the register's name. In the netlist the flop's QN net is driven from that input, inverted as the cell's Liberty function requires. Each flop of the lanes and the cost select gets an output of its own. No cell of these units is changed, so the proof is of the laid-out netlist and needs no second link. The scan lockup latch, which the RTL lacks, is tied to 0 after the script has checked that it feeds scan inputs alone.

The outputs are needed. A first cut without them passed in 9 s with no register paired, because the checker lets off registers that nothing reads, and the swapped gate below passed too. The target now also fails if fewer registers are paired than there are kept flops.

Attempts
--------

Each attempt ran with 4 threads, ``scan_en`` and ``scan_mode`` held at 0.

.. list-table::
   :header-rows: 1

   * - attempt
     - netlist
     - result
     - time
   * - whole design, registers paired
     - placed
     - inconclusive, 23,050 registers without a partner
     - 72 s
   * - whole design, paired, complement allowed
     - placed, lockup latch bypassed
     - inconclusive, 256 register bits in 46 registers found no partner and 1,007 points differed behind them
     - 2 min 48 s
   * - the same
     - synthesized
     - inconclusive, the same 46 registers
     - 2 min 43 s
   * - lane 3 synthesized alone with the flow's settings, paired, complement allowed
     - lane alone
     - equivalent, 845 registers paired, but this netlist is not the one laid out
     - 34 s
   * - other registers made inputs, kept flops without outputs
     - placed
     - passed with 0 registers paired, and the swapped gate passed as well
     - 9 s
   * - other registers made inputs, each kept flop at an output
     - placed
     - equivalent, 9,212 registers paired for 9,023 kept flops
     - 44 s

The run that decided it::

  $ make equivalence_lanes THREADS=4
  cut_registers: 9023 flops under g_lane[, u_cost_select. seen at outputs (30 bits of the reference have none),
  5775 other flops and 352 registers of the reference made inputs, 1 scan elements tied
  equivalence_lanes: proving 9023 flops register by register
  equivalence_lanes: 9212 registers paired for 9023 kept flops
  equivalence_lanes: PASS

The checker's own verdict lines of this run and of the fault are kept in the tool notes, section Equivalence.

The 30 reference bits without a flop are ``product_low[2:0]`` of each lane, which the rate term shifts out and synthesis removed. The 189 pairs beyond the kept flops are the clock gates of these units. Every one of the 916 points is among the 9,023 paired flops (``row_stage[r][n]`` of sign-off is ``row_stage[r][n / 10][n % 10]`` here). The same job on the final netlist of the layout, ``eco/final/tomah_me.v``, was equivalent in 39 s.

The fault
---------

``make equivalence_lanes_fault`` swaps the first XOR2x2 of lane 3 (``g_lane[3].u_lane._3408_``, in the adder of ``cost``) for an XNOR2x2 in a copy of the placed netlist::

  netlist_fault: \g_lane[3].u_lane._3408_ (XOR2x2_ASAP7_75t_R) swapped for XNOR2x2_ASAP7_75t_R in .../swapped_gate.v
  equivalence_lanes: FAILED with exit 1
  equivalence_lanes_fault: PASS, the check caught the bad input

The checker found the registers unequal and named the output ``seen_g_lane_3__u_lane_cost[0]`` and six points of the cost select behind it. The fault run took 70 s.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - the 916 points
     - 20,000 random cycles in sign-off
     - proved, register by register, on the placed and the final netlist
   * - flops of the lanes and the cost select proved one by one
     - none
     - 9,023
   * - time of the proof, 4 threads
     -
     - 44 s, and 70 s for the fault

What is not covered
-------------------

The job takes each other register's value as an input, so it proves the kept flops only where those registers hold what the RTL gives them, with QN as its complement (synthesis keeps every register's polarity, and the register record gives QN as the complement for all 14,798 flops). Those registers' own next states are proved by sign-off's register comparison, not by this job. As in the flow's equivalence target, the scan inputs are held at 0 and glitches on clocks and resets are not looked for. Sign-off's own check still reports the 916 points as random cycles, since it runs its own solver.

The proof was made on the placement of commit 9048025. After the pins were spread (record 10), ``make equivalence_lanes`` passed again on the placed netlist of commit 7d5b9b4, whose layout is the one of the release, with the same 9,212 pairs for 9,023 kept flops. CI now runs the target and its fault.
