Hand-off views of the layout at commit 3f7850e
==============================================

``make handoff`` built the hand-off from the final layout of the ECO stage. It ran first on the layout of commit 0c2e3cb, where every stage was already built, so that only the new steps ran (1 minute 40 seconds with ``THREADS=4``), and every check below passed there too. The pin spread of commit 7d5b9b4 then changed the floorplan, and ``make handoff`` rebuilt every stage from the floorplan on in 10 minutes with ``THREADS=4``. That layout's DEF, netlist, SPEF, abstract and both Liberty views equal, byte for byte, those of a build of the same commit with 8 threads. The figures and the committed views below are those of this second layout.

A second run from an empty ``build/tomah_me/handoff/`` gave the same bytes in every file. The two Liberty views were each written in a session of their own with one corner loaded.

.. list-table::
   :header-rows: 1

   * - file
     - written by
     - read back by
     - kept
   * - ``tomah_me.gds``
     - the GDS merge
     - KLayout's Python: top cell, size, pin labels
     - build, ``release.txt``
   * - ``tomah_me.lef``
     - the layout tool, slow session
     - own parser, against the final DEF
     - ``views/``
   * - ``tomah_me.v``
     - the final stage
     - own parser, against the final DEF
     - build, ``release.txt``
   * - ``tomah_me_slow.lib``, ``tomah_me_fast.lib``
     - the layout tool, one session a corner
     - the timer (``sta``), against the final netlist and SPEF
     - ``views/``
   * - ``tomah_me_slow.spef``, ``tomah_me_fast.spef``
     - the final stage
     - the timer, inside the timing view check
     - build, ``release.txt``
   * - ``tomah_me_func.sdc``, ``tomah_me_shift.sdc``
     - ``scripts/standalone_sdc.py``
     - the timer, with the final netlist
     - ``views/``

Standalone constraints
----------------------

The constraints in ``constraints/`` take their port budgets from ``at_mean_arrival``, a procedure of the sign-off tool that measures the built clock tree. ``flow/clock_edges.tcl`` evaluates it on the final layout in both modes, and ``scripts/standalone_sdc.py`` writes each mode's SDC again with its result in place of each call. The delivered files source nothing, set no variable and give every delay as a number, and each port delay line names its clock edge in a comment::

  views: func cfg_clk u_cfg_port.request_wdata[14]$_DFF_P_/CLK slow 536.9 fast 282.6
  views: func clk g_lane[2].u_lane.column_half$_DFF_P_/CLK slow 512.1 fast 300.0

A port delay on ``clk`` therefore counts from the rising edge of ``clk`` at ``g_lane[2].u_lane.column_half$_DFF_P_/CLK``, the register nearest the tree's mean arrival (512.1 ps after the ``clk`` port at SS, 300.0 ps at FF). The generated files also propagate the clocks, which the sources leave to the flow and to sign-off.

Read-back
---------

``make -j3 handoff_check`` took 5 minutes 32 seconds, most of it in timing the netlist for each port at each corner. Every check passed::

  abstract: 483 pins in the abstract, 483 in the layout, 483 compared by direction, use and shape
  abstract: 300 pins north, 68 south and 113 west on their layers, 2 supply pins on M9
  netlist_view: 66999 instances in the netlist, 66999 in the layout besides 526018 fill and tap cells; 0 with another cell
  netlist_view: 73400 nets in the netlist, 73400 in the layout, 0 with other pins
  sdc func: the timer read it with 0 warnings and errors
  sdc func: 920 port delays taken, 920 resolved on the layout, 920 equal
  sdc shift: 509 port delays taken, 509 resolved on the layout, 509 equal
  gds_view: top cell tomah_me, 432 x 86.4 um from (0, 0); the abstract has tomah_me, 432 x 86.4 um
  gds_view: 483 of 483 pins labelled inside their shapes
  timing_view slow: 341 inputs with setup arcs and 119 outputs with clock-to-output arcs
  timing_view slow: 918 figures agree within 2 ps; the largest gap is 0.91 ps (latest output of cfg_rdata[27] ...)
  timing_view slow: 1 figures are more pessimistic in the view by at most 20 ps
  timing_view slow:   setup of mv_tvalid against clk: -108.8 ps in the view, -112.54 ps in the netlist
  timing_view fast: 918 figures agree within 2 ps; the largest gap is 0.48 ps (latest output of scan_out[15] ...)
  timing_view fast:   setup of ref_tuser against clk: -96.96 ps in the view, -99.93 ps in the netlist
  handoff_check: 7 checks passed

The timing view check places the view alone in a wrapper and times it in the timer from the ideal clock edge at the clock port, then times the final netlist with its SPEF the same way, port by port and clock by clock. Each port must be in the view with the netlist's direction. Each data input needs a setup arc against ``clk`` or ``cfg_clk``, and each output a clock-to-output arc, except for the inputs that are unread (``cfg_wdata[31:15]``, as the sign-off configuration lists them) or held by case analysis (``scan_en``, ``scan_mode``), which must have none. Setup, hold, latest and earliest output figures must agree within 2 ps. A view may be up to 20 ps (2% of the ``clk`` period) more pessimistic. One input at each corner uses that allowance here, and three did on the layout of commit 0c2e3cb:

.. list-table::
   :header-rows: 1

   * - layout
     - input
     - corner
     - setup in the view
     - setup in the netlist
   * - 3f7850e
     - ``mv_tvalid``
     - SS
     - -108.8 ps
     - -112.5 ps
   * - 3f7850e
     - ``ref_tuser``
     - FF
     - -97.0 ps
     - -99.9 ps
   * - 0c2e3cb
     - ``ref_tvalid``
     - SS
     - -94.9 ps
     - -106.0 ps
   * - 0c2e3cb
     - ``src_tuser``, ``mv_tvalid``
     - SS
     - -74.9, -85.9 ps
     - -80.9, -89.6 ps
   * - 0c2e3cb
     - ``ref_tvalid``, ``src_tuser``, ``ref_tuser``
     - FF
     - -70.9, -83.2, -105.6 ps
     - -74.9, -86.1, -107.9 ps

The view demands more setup time than the netlist needs on these stream controls, which is safe at the top. Their cause inside the view writer was not traced.

The view's clock-to-output arcs leave out the 5% OCV derate, while its setup and hold arcs carry it. Timed without a derate at SS, the view's latest outputs came out 5% (34 to 52 ps) earlier than the netlist's. With the derates of 0.95 and 1.05 on cell and net delays applied to the view, as the check does, they agree within 0.91 ps. Integration must therefore derate the block's arcs as it derates its own cells, or the block's outputs will look up to 52 ps faster than they are.

Damaged views
-------------

``make handoff_check_fault`` gives each check a damaged copy, and each failed on it::

  abstract: pin mv_tvalid of the layout is missing from the abstract
  handoff_check_abstract_fault: PASS, the check caught the bad input
  timing_view slow: timer: Warning 201: ... instance u_block port mv_tvalid not found.
  timing_view slow: port mv_tvalid is missing from the view
  handoff_check_timing_slow_fault: PASS, the check caught the bad input
  netlist_view: instance u_cu_merge.cu_tvalid$_DFF_P_ (SDFHx1_ASAP7_75t_R) of the layout is missing from the netlist
  handoff_check_netlist_fault: PASS, the check caught the bad input
  sdc func: timer: Warning 366: port_renamed_func.sdc line 60, port 'rst_x' not found.
  handoff_check_sdc_func_fault: PASS, the check caught the bad input
  gds_view: the top cell is tomah_me_old, not tomah_me
  handoff_check_gds_fault: PASS, the check caught the bad input
  handoff_check_fault: 7 checks failed on their damaged views

The timing view faults reuse the netlist's figures of the passing run, because the netlist session takes minutes.

The committed views in ``views/`` equal the built ones, and sign-off's ``rebuilt`` check compares them on every whole run. Run alone with ``--only rebuilt`` it passed 5 of 5 items, and with one port delay of the committed ``func`` SDC changed from 450 to 440 ps it failed on that file.

Release record
--------------

``build/tomah_me/handoff/release.txt`` lists each file's SHA-256 and size in bytes. The two SPEF files are equal, because the kit has one set of extraction rules. The GDS was still written with time stamps here, so its checksum below changes with every build. Commit b2a8a3c leaves them out, and the release record gives the checksums that a rebuild repeats.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256, first 16 digits
   * - ``tomah_me.gds``
     - 120,777,138
     - eac3dd67ec519dd2
   * - ``tomah_me.v``
     - 12,463,322
     - 9be913c187c44597
   * - ``tomah_me_slow.spef``, ``tomah_me_fast.spef``
     - 79,672,290
     - f632894ed42ad498

Not checked
-----------

* The Liberty views are compared at one point of their tables (no input or clock slew, 10 fF on each output). Other table points, output transitions, pin capacitances, power and the clock's minimum period are not compared.
* The timing views cover the functional mode only. The shift mode is given to integration as its SDC alone.
* The abstract's obstructions are not compared with the layout's metal.
* The GDS is checked for its top cell, size and pin labels only. Its content is judged by sign-off's DRC and LVS.
* The SDCs were read in one timer, with the slow libraries. No other timer was tried.
* The SPEF files are read by the timer in the timing view check, but are not compared net by net with the layout.
