Timing of the layout at commit d6f1f56
======================================

``make`` rebuilt every stage from the committed files of commit 03ee18c (the flow has not changed since, up to d6f1f56), and sign-off then timed the ECO stage's final layout with ``--only slack,electrical,clocks``. This is the layout behind the README's figures. Its DRC, LVS, power, IR drop and gate-level runs were not repeated. Those figures come from the whole run of record 03, on the layout of 19:38, whose scan enable tree has since been rebuilt after timed placement.

.. list-table::
   :header-rows: 1

   * - figure
     - run 03 (layout of 19:38)
     - this run
   * - setup slack, ``func`` at SS
     - +34 ps
     - +38.8 ps
   * - hold slack, worst corner
     - +7.6 ps
     - +4.0 ps (FF)
   * - setup slack, ``shift`` at SS
     - +363 ps
     - +370 ps
   * - port registers off their mean, worst
     - 20 ps
     - 26 ps
   * - clock slew at TT
     - 27 ps
     - 20.8 ps
   * - slew, capacitance and fanout misses
     - 7 pins over the slew limit
     - none

The project's own checks ran on the same layout (``make checks CHECK_STAGE=final``).

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - clock gating
     - 99.45% of flops behind a gate
     - at least 90%
   * - SLVT share
     - 6.81% of 67,744 standard cells
     - at most 25%
   * - scan shift
     - 16 chains of 924 to 925 flops shift as traced, spread 0.11%
     - within 5%
   * - power at SS, standard cells
     - full load 29.28 mW, quarter load 4.80 mW (16.4%), idle 2.65 mW (9.1%)
     - quarter at most 40%, idle at most 15%
   * - four-state runs
     - ``core_reset`` and ``cfg_reset`` with no unknown control output after reset
     - none unknown

The power figures come from the power check's reports at SS (0.63 V, 100 C) with the extracted wires of this layout. Full load is the load window of the ``workload`` run, and quarter load and idle are the two windows of the ``quarter`` run. The standard cells' power is the total less the macro group, whose estimate (22.55 to 22.85 mW) is kept apart. The clock group's leakage is part of both the clock column and the leakage column below, so the two columns overlap and don't add up to the total.

.. list-table::
   :header-rows: 1

   * - workload
     - standard cells
     - clock group
     - of which clock leakage
     - leakage, all standard cells
   * - full load
     - 29.28 mW
     - 11.34 mW
     - 0.77 mW
     - 1.06 mW
   * - quarter load
     - 4.80 mW
     - 2.89 mW
     - 1.04 mW
     - 1.40 mW
   * - idle
     - 2.65 mW
     - 2.16 mW
     - 1.08 mW
     - 1.49 mW

At idle the clock group's 1.08 mW of switching and internal power is the trunk and the gated trees' roots, which keep toggling while every gate is closed. Leakage outside the clock cells adds 0.41 mW, and the switching and internal power of the other cells 0.09 mW. An earlier version of this record gave the clock group and the leakage as two parts of the idle figure, which double-counted the clock cells' leakage.
