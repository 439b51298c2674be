Closing sign-off
================

The closing whole sign-off was made on a clean checkout of commit b2a8a3c, with an empty home folder and ``THREADS=8``, by one command::

  make signoff SIGNOFF_OPTIONS=--record

``make`` built every stage from the committed files, the hand-off included, and then ran the whole sign-off and the own checks on the ECO stage's final layout. It took 51 minutes 29 seconds from start to end and exited 0. The run wrote ``runs/signoff.csv``, which is committed as ee63a71, so the ``record`` check was not compared in this run. The layout is the one of records 09 and 10, with the pins spread over their zones and hold mended to its margin.

Verdict
-------

::

  signoff 1.6d: tomah_me (block, asap7)
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      5 of 5 items passed, 1 s
  PASS  rtl          7 of 7 items passed, 1215 s
          note: not a full proof: 916 of 45958 compare points rest on 20000 random cycles (...)
  PASS  gatesim      24 of 24 items passed, 1393 s
  PASS  ir           2 of 2 items passed, 1704 s
  PASS  drc          3 of 3 items passed, 1744 s
          note: the deck ran on 80 of the die's 396 windows; --seed draws others
          note: 48770 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 1926 s
  PASS  clocks       16 of 16 items passed, 2044 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN tomah_me (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

The one failing item is the outline goal, ``goals die_area_um2: 37325 (at most 36125)``, which stands in ``signoff/pending`` with its cause (design review DR-3). Every other check that applies passed. The own checks that followed all passed::

  clock_gating: PASS, 99.45% gated against a floor of 90%
  vt_share: PASS, SLVT is 7.07% of 66991 standard cells against a ceiling of 25%
  scan: PASS, 16 chains shift as traced, spread 0.11%
  power: PASS, every ratio to full within its limit
  four_state: PASS, 2 runs
  gate_activity: PASS, 2 runs

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - record 07, commit d6f1f56
     - this run, commit b2a8a3c
   * - setup slack, ``func`` at SS
     - +38.8 ps
     - +38.3 ps
   * - hold slack, worst corner
     - +4.0 ps (FF)
     - +10.9 ps (FF)
   * - setup slack, ``shift`` at SS
     - +370 ps
     - +362 ps
   * - port registers off their mean, ``clk`` at SS
     - 26 ps
     - 18.7 ps
   * - clock slew at TT
     - 20.8 ps
     - 22.2 ps
   * - static IR drop, VDD and VSS
     - 1.58% (worse rail)
     - 1.40% and 1.62%
   * - power at TT, full load
     - 73.1 mW (39.8 mW macros)
     - 73.5 mW (39.8 mW macros, 12.4 mW clock)
   * - standard cell power at SS, full, quarter and idle
     - 29.28, 4.80 and 2.65 mW
     - 29.67, 4.96 (16.7%) and 2.81 mW (9.5%)
   * - mutants, all and control
     - 28 of 30, 15 of 20
     - 29 of 30, 17 of 20 (28 and 15 by the design's own bench)
   * - cells after synthesis
     - 50,467
     - 50,467
   * - cell area with fill left out
     - 20,170 um2
     - 20,087 um2

The worst setup path in sign-off is a lane's rate product into its cost (``g_lane[5].u_lane.g_rate[2].value[0]`` to ``cost[66]``), while the flow's timer puts the lane costs into the cost select first, at +24.8 ps (record 10). The two timers extract the wires separately, and sign-off's figure is the one that binds. The worst hold path is the scan shift path of record 10, at +10.9 ps in sign-off and +10.3 ps in the flow.

A discovery run
---------------

Before the pins were spread, the same command ran on a clean checkout of commit 0c2e3cb in a folder away from the specification's lock. It ended in SIGNOFF OPEN with the outline goal alone failing (27 passed, the lock not applicable there) in 70 minutes on a machine that other runs shared. The RTL assertions, the pin spread, the clock gate watch and the hand-off views came after it.

What is open or unchecked
-------------------------

* The outline goal fails, as listed in ``signoff/pending``.
* Sign-off's own RTL comparison still rests on random cycles for 916 of 45,958 points. ``make equivalence_lanes`` proves those registers one by one on the placed netlist (record 08), and CI runs it with its fault.
* Sign-off's DRC deck ran on a sample of 80 of 396 windows, and left 48,770 markers in 14 stock rules unjudged, as it states.
* The SRAM macros' timing and power are estimates, because their views are typical only.
