Second whole sign-off
=====================

The second whole sign-off ran with ``--record`` on the layout that ``make`` builds at commit d6f1f56, with the testbench of commit 97b797c. It took 40 minutes with eight cores. Every check passed but one::

  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  record       0 of 1 items passed, 0 s
        fail pending/*: nothing fails under the pending row tomah_me:record: remove the row
        note: 20 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL tomah_me (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The run wrote ``runs/signoff.csv``, which was what the pending row ``tomah_me:record`` waited for, and then failed on that row because nothing failed under it any more. The row has been removed. No whole run has yet been made without it, so the block is not signed off until one shows SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - record 03 (layout of 19:38)
     - this run (commit d6f1f56)
   * - setup slack, ``func`` at SS
     - +34 ps
     - +38.8 ps
   * - hold slack, worst (FF)
     - +7.6 ps
     - +4.0 ps
   * - setup slack, ``shift`` at SS
     - +363 ps
     - +370 ps
   * - port skew, clock skew, latency
     - 20, 93, 538 ps
     - 26, 84, 518 ps
   * - clock slew at TT
     - 27 ps
     - 20.8 ps
   * - static IR drop
     - 1.53%
     - 1.58%
   * - power at TT, full load (cells and macro estimates)
     - 71.2 mW
     - 73.1 mW, of which 39.8 mW macros and 11.9 mW clock
   * - utilization (cells, taps and macros over the core)
     - 54.8%
     - 55.7%
   * - DRC, router markers, LVS
     - 0 outside stock rules, 0, pass
     - 0 outside stock rules, 0, pass
   * - slew misses, gate-level runs
     - 7 pins, 0 of 24
     - none, 24 of 24
   * - mutants, coverage
     - 28 of 30 and 15 of 20, 100%
     - 28 of 30 and 15 of 20, 100%

The equivalence of the final netlist with the synthesized one was proved in full. The comparison with the RTL rests on random cycles for 916 of 45,958 points, all in the lanes' accumulators and rate products, which the prover left open.
