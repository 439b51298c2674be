Closing sign-off of release 1.1
===============================

The closing whole sign-off of release 1.1 was made on a clean checkout of commit 1bc067e, with an empty home folder and ``THREADS=8``, by one command::

  make signoff SIGNOFF_OPTIONS=--record

``make`` built every stage from the committed files, the hand-off included, and then ran the whole sign-off and the own checks on the ECO stage's final layout. It took 60 minutes 33 seconds from start to end and exited 0. The run wrote ``runs/signoff.csv``, which is committed as fa94fa0, so the ``record`` check was not compared in this run. The layout is the one of record 13, which ``make`` builds from commit ccf530f, and its GDS has the SHA-256 73e12cef853671ec8a6f7e349feefeb0a3197a5f2ee14f66cd94cc96a8f5712c, as in the discovery run of record 13 and the repository's own build.

Verdict
-------

::

  signoff 1.6d: tomah_me (block, asap7)
  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      5 of 5 items passed, 2 s
  PASS  rtl          7 of 7 items passed, 1343 s
          note: not a full proof: 923 of 45959 compare points rest on 20000 random cycles (...)
  PASS  ir           2 of 2 items passed, 1840 s
  PASS  gatesim      24 of 24 items passed, 1848 s
  PASS  drc          3 of 3 items passed, 2159 s
          note: the deck ran on 78 of the die's 387 windows; --seed draws others
          note: 50043 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 2347 s
  PASS  clocks       16 of 16 items passed, 2378 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tomah_me: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every check that applies passed, the outline goal among them (``goals die_area_um2: 35938 (at most 36125)``). The starting utilization is a row of the project's own in ``signoff/pending``, which sign-off does not judge, and the layout check lists it (record 13). The own checks that followed all passed::

  clock_gating: PASS, 99.45% gated against a floor of 90%
  vt_share: PASS, SLVT is 7.93% of 66936 standard cells against a ceiling of 25%
  scan: PASS, 16 chains shift as traced, spread 0.11%
  power: PASS, every ratio to full within its limit
  four_state: PASS, 2 runs
  gate_activity: PASS, 2 runs

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - record 11, release 1.0, commit b2a8a3c
     - this run, commit 1bc067e
   * - die
     - 432.0 x 86.4 um, 37,324.8 um2
     - 423.90 x 84.78 um, 35,938 um2
   * - setup slack, ``func`` at SS
     - +38.3 ps
     - +35.6 ps
   * - hold slack, worst corner
     - +10.9 ps (FF)
     - +10.9 ps (FF)
   * - setup slack, ``shift`` at SS
     - +362 ps
     - +354 ps
   * - port registers off their mean, ``clk`` at SS
     - 18.7 ps
     - 14.8 ps (17.5 ps at FF)
   * - clock slew at TT
     - 22.2 ps
     - 28.3 ps
   * - static IR drop, VDD and VSS
     - 1.40% and 1.62%
     - 1.68% and 1.20%
   * - power at TT, full load
     - 73.5 mW (39.8 mW macros, 12.4 mW clock)
     - 73.7 mW (39.9 mW macros, 12.4 mW clock)
   * - standard cell power at SS, full, quarter and idle
     - 29.67, 4.96 (16.7%) and 2.81 mW (9.5%)
     - 29.83, 5.10 (17.1%) and 2.95 mW (9.9%)
   * - mutants, all and control
     - 29 of 30, 17 of 20 (28 and 15 by the design's own bench)
     - 29 of 30, 17 of 20 (28 and 15 by the design's own bench)
   * - routed wire length
     - 540,739 um
     - 564,813 um
   * - cell area with fill left out
     - 20,087 um2
     - 20,097 um2

The figures moved with the outline of record 13. Setup lost 2.7 ps and the wire grew 4.5%, mostly on M5 to M7 over the banks. The worst VDD drop rose to 1.68% at a clock buffer beside ``u_win2``, and the worst VSS drop fell to 1.20% at ``u_best``. The clock slew at TT rose to 28.3 ps at ``u_cost_select.g_chain[4].g_west.west_step[7]``, within the 60 ps limit. The figure record of this run is the new ``runs/signoff.csv``, so the release run compares against it.

What is open or unchecked
-------------------------

* The 52% starting utilization is missed by its bound (51.0%, at most 51.3% at 5:1) and stands in ``signoff/pending`` as a row of the project's own (design review DR-3).
* Sign-off's own RTL comparison rests on random cycles for 923 of 45,959 points. ``make equivalence_lanes`` proves those registers one by one on the placed netlist (record 08). It passed on this layout's placement too, with 9,212 registers paired for 9,023 flops.
* Sign-off's DRC deck ran on a sample of 78 of 387 windows, and left 50,043 markers in 14 stock rules unjudged, as it states.
* The SRAM macros' timing and power are estimates, because their views are typical only.
