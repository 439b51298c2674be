Gate-level runs from a random start
===================================

Record 03 left every testbench run failing on both netlists from the second of sign-off's three random start states, with two symptoms::

  fail synth/test=cfg_reset: fails from seed2: BENCH FAIL: 2 CU beats after the last CTU
  fail synth/test=workload: fails from seed2: BENCH FAIL: no register state fits the start of CTU 0

A probe bound into the flattened netlist of that gate-level run printed the CTU control and CU port flops for each cycle. From that start ``cu_tvalid`` was 1 for the first three edges, before the reset synchronizer had carried ``rst_n`` into the logic, and then 0 from the fourth edge on, as the specification allows. The search, emission and merge flops were all cleared by the fifth edge, and no CU left the block after the reset. The testbench had counted the two power-up beats as CUs, which either appeared as CUs with no CTU or were taken as the start of CTU 0.

The fault was in the testbench. Its CU receiver now takes no beat until ``rst_n`` has first been seen high. The RTL and the layout are unchanged. On the synthesized netlist from the same start state, all twelve runs then passed.

Sign-off then ran ``--only bench,gatesim`` on the layout of commit d6f1f56 with the corrected testbench::

  PASS  bench        16 of 16 items passed, 107 s
  FAIL  gatesim      24 of 25 items passed, 326 s
        fail pending/*: nothing fails under the pending row tomah_me:gatesim: remove the row

All 24 runs passed, on the synthesized and the final netlist, from three random starts and from all ones. The one failing item only asked for the pending row to go, and it has been removed.
