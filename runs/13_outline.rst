Outline at the goal
===================

Release 1.0 kept 1.08 um between core and die on every side, a flow setting. Around the 312-row core that the upright 84 um bank needs, this gave a 5:1 die of 432.0 x 86.4 um (37,325 um2) against the goal of 36,125 um2. A 5:1 die of height H has an area of 5 x H x H, so the goal holds while H is at most 85.0 um, and over the 84.24 um core the north and south margins may take 0.76 um together.

The margin of each edge is now derived from what the edge carries (Tomah-ME design plan, section Floorplan). North and south take one row each, the least whole number of rows that holds the rails, the cells' layers and the ends of the straps, and keeps the die on the M2 track grid. The first layout of the new outline had no margin west and east. It routed and met timing, but the power grid then ran its M6 and M8 straps out to those edges and made supply pins of the M8 straps there, which the layout figures showed as ``VDD pin on M8 M9``. With two sites west and one east, the straps stop at their last via and the supply pins are the M9 straps alone. That layout is the one recorded here, commit ccf530f.

Two things changed with the margins. A one-row margin leaves no room to turn a wire round the end of an M5 strap, so the north and south pins now sit on M5 tracks a track pitch clear of every M5 strap, and the layout check counts them. The banks sit 18 nm higher, at y = 0.288 um, which puts their M4 pins on the M4 tracks (before, they lay half a pitch off).

The first placement on the new outline looked like that of release 1.0, both in the picture and in the estimated congestion map. The logic fills the lane strips and the channels, and the hot areas are the banks themselves, with no crowding at the north and south edges. Global routing ended without overflow and detailed routing without a marker, so the stages were not changed.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, commit b2a8a3c
     - this layout, commit ccf530f
   * - die
     - 432.0 x 86.4 um, 37,324.8 um2
     - 423.90 x 84.78 um, 35,938.2 um2
   * - core
     - 429.84 x 84.24 um
     - 423.738 x 84.24 um
   * - margins south, north, west, east
     - 1.08 um each
     - 0.27, 0.27, 0.108 and 0.054 um
   * - starting utilization
     - 50.3%
     - 51.0% (at most 51.3% at 5:1)
   * - placed utilization
     - 51.8%
     - 52.5%
   * - setup slack, ``func`` at SS
     - +38.3 ps
     - +35.6 ps
   * - hold slack, ``func`` at FF
     - +10.9 ps
     - +10.9 ps
   * - setup slack, ``shift`` at SS
     - +362 ps
     - +354 ps
   * - static IR drop, VSS and VDD
     - 1.62% and 1.40%
     - 1.20% and 1.68%
   * - routed wire length
     - 540,739 um
     - 564,812 um
   * - hold buffers in the final layout
     - 9,339
     - 9,181
   * - router markers, and sign-off's DRC outside the stock rules
     - 0 and 0 (80 of 396 windows)
     - 0 and 0 (78 of 387 windows)
   * - cell area with fill left out
     - 20,087 um2
     - 20,097 um2

The slacks of this layout come from sign-off's ``--only slack,electrical`` run on the final layout, and those of release 1.0 from its closing sign-off (record 11). The IR drop and the DRC come from a whole sign-off of this layout on a clean checkout of commit 4978229, which took 51 minutes. It passed every check but two: the pending row of the die area goal, under which nothing failed any more (``goals die_area_um2: 35938 (at most 36125)``), and the figure record, whose die area and wire length had moved. The row is now removed. The worst VDD drop moved to a clock buffer beside ``u_win2`` (188.6, 17.3 um) and the worst VSS drop to ``u_best``, both within the 2% limit.

The wire grew by 4.5% on a die 1.4% narrower, all of it on M5 to M7 (235.6 to 264.6 mm). A net-by-net comparison of the two routed layouts puts 28.8 of the 29.0 mm on nets that cross a full-height bank. The banks stand 84 um tall in a die now 84.78 um high, so the strips below and above them shrank from 1.10 and 1.30 um to 0.29 and 0.49 um. In release 1.0 those strips carried 557 crossings of the six banks on M2 and M4, and now they carry 145. The other crossings go over the banks on M6, the only horizontal layer there, and detour on M5 and M7 where M6 is full over ``u_win1`` and ``u_win2``. Nets that cross a bank within 8 um of the north or south edge account for 24.3 mm. The longer wires raised the slew violations at global route from 348 to 646, and the slew repair buffers in the final layout from 336 to 543. A fresh placement adds a smaller share, because the clustering unit spread about 33 um further west and more of its nets now cross ``u_src1``. Nets that cross no bank kept their length. The goal leaves at most 1.0 um of height beside the banks, so these crossings can't return below and above them.

Report lines::

  floorplan: die 423.90 x 84.78 um, core 312 rows, utilization 51.0%
  check: margins        ok   south 0.270, north 0.270, west 0.108, east 0.054 um, derived 0.270, 0.270, 0.108, 0.054 um
  check: start util     LIST 51.0% of the core at the floorplan, target 52%, at most 51.3% at 5:1 over the bank; listed pending row start_utilization
  check: placed util    info 52.5% of the core after placement, bound by no figure; the global route's overflow judges routability
  check: pin straps     ok   every M5 pin a track pitch clear of the 229 M5 straps
  route: global routing ends without overflow
  eco: 0 router markers after detailed routing
  PASS  electrical   13 of 13 items passed, 421 s
  PASS  slack        36 of 36 items passed, 422 s
  figures: period_ns=1 setup_slack_ns=0.035562 hold_slack_ns=0.010872

The layout check
----------------

The check held the utilization after placement to the 52% target, which the requirements set for the start alone. Placement, scan, the clock trees and hold repair add cells by nature, and on this outline the placed figure is 52.5%. The check now judges the starting figure from the floorplan's record against 52% within half a point. The miss counts as listed only while no 5:1 core over the bank can reach the target and ``signoff/pending`` names it. The placed figure is reported without a bound, because global routing, which stops the flow on any overflow, judges routability. ``make check_layout_fault`` shows the starting check failing once the pending row is taken out, and the strap check failing on a pin moved onto a strap.

Record 02 chose BUFx4 leaves for the scan enable tree to keep the placed figure under the old bound. No report of this layout asks for a change. Sign-off's electrical check passed slew and capacitance in both modes at every corner, so the leaves stay.

Hand-off
--------

``make handoff`` rebuilt the abstract, both Liberty views and both standalone SDCs, and ``views/`` holds the new ones. A second build from scratch gave the same bytes. ``make handoff_check`` then failed one of its seven checks. The GDS read-back found the top cell's 84.78 um height unequal to the abstract's, because the GDS height of 84,780 database units came back as a float that differed in its last bit. The check now compares within half a database unit, still fails against the abstract of release 1.0 (432 x 86.4 um), and all seven checks pass on the new hand-off::

  abstract: 483 pins in the abstract, 483 in the layout, 483 compared by direction, use and shape
  timing_view slow: 917 figures agree within 2 ps; the largest gap is 1.03 ps (latest output of cfg_rdata[11] against cfg_clk: 815.47 ps in the view, 814.44 ps in the netlist)
  sdc func: 920 port delays taken, 920 resolved on the layout, 920 equal
  gds_view: PASS

What is open or unchecked
-------------------------

* The starting utilization misses 52% by its bound and stays a listed pending row (design review DR-3).
* No run isolates the margins from the fresh placement, so the split of the wire growth between the two rests on the net-by-net comparison alone.
