Lane count from the first synthesis
===================================

The plan sets ``LANES`` to the value, between 6 and 12, whose synthesized cell count comes nearest 50,000. The RTL of commit b931cde was synthesized at the slow corner with the project's synthesis script, with every register kept and only scan-capable flops allowed, at three lane counts.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - cell area (um2)
     - SLVT share
   * - 8
     - 43,096
     - 6,846
     - 2.3%
   * - 10
     - 50,467
     - 7,976
     - 2.2%
   * - 12
     - 57,573
     - 9,096
     - 2.3%

Each lane adds about 3,600 cells. Ten lanes come nearest 50,000, so ``LANES`` is 10, which gives a horizontal search range of -5 to +4 pixels. The cell counts exclude the eight macros, whose Liberty area is 8,944 um2 (9,139 um2 by their LEF outlines).

At ten lanes each lane strip in the floorplan is about 15.4 um wide, just above the 14 um that taps on both well rows need.
