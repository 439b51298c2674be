First whole sign-off
====================

The first whole sign-off ran on the ECO stage's final layout of 19:38, built from the working tree just before commit 03ee18c, with the bench of commit 8b1154e. It took 63 minutes with four cores. Of 29 checks that apply, 26 passed and three failed::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 7 pins over; worst u_cfg_regs.acknowledge_rdata[11]$_DFF_P_/SE 0.3426 ns (at most 0.32)
  FAIL  gatesim      0 of 24 items passed
        fail synth/test=workload: fails from seed2: BENCH FAIL: no register state fits the start of CTU 0
        fail synth/test=cfg_reset: fails from seed2: BENCH FAIL: 2 CU beats after the last CTU
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for tomah_me: run once with --record, and commit it
  SIGNOFF FAIL tomah_me (not signed off): 26 passed; failed: gatesim, electrical, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func`` at SS / FF
     - +34 ps / +306 ps
   * - hold slack, worst (``func`` and ``shift`` at FF)
     - +7.6 ps
   * - setup slack, ``shift`` at SS
     - +363 ps
   * - clock skew, latency, slew at TT
     - 93 ps, 538 ps, 27 ps
   * - port skew
     - 20 ps
   * - static IR drop
     - 1.53% (10.7 mV)
   * - power, full load at TT (cells and macro estimates)
     - 71.2 mW, of which 39.9 mW macros and 10.3 mW clock
   * - utilization
     - 54.8% (cells, taps and macros over the core)
   * - DRC, router markers, LVS
     - 0 outside the stock rules, 0, pass
   * - coverage, mutants
     - 100% lines and branches, 28 of 30 and 15 of 20
   * - ``bench_ctu_cycles``
     - 7,170

The seven slew misses sit on one leaf of the ``scan_en`` tree that was cut before timed placement moved its loads. The scan enable tree is now built after timed placement (commit 03ee18c), and that layout passed ``slack`` and ``electrical`` in the flow's own sign-off runs (see the table of runs).

Every run of the bench fails on both netlists from the second of sign-off's three random start states, and passes from the other two and from all ones. Two symptoms show: CUs come out with no CTU sent, and the first CTU matches no register state. The RTL passes from random starts in Verilator where the run gets past the first clock edge (RTL assertions that are disabled only by the reset fire at the first edge, before the synchronizers have carried the reset). The cause is not found yet. Some state that the netlist does not reset, or resets only through a closed clock gate, is the likely place to look. It stood open in the pending list until record 06 found it in the testbench.

The record check needs a row in ``runs/signoff.csv``, which only a whole run with ``--record`` writes. It stays open until the first run that is worth recording.
