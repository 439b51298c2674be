Tomah-ME verification
=====================

The top-level testbench ``tb/tomah_me_tb.sv`` drives the three input streams, the CU stream and the register port of ``tomah_me``, and it checks every CU that the block sends against the reference model ``model/tomah_model_pkg.sv``. Both were written from the interface specification (Tomah-ME interface) and the design review, without reference to the RTL. The testbench reads the lane count N from INFO, so it runs unchanged at any value of ``LANES``.

Reference model
---------------

The model computes one CTU at a time, bit for bit as the Results section of the specification defines it: clustering, seeds and clamps, forced splits, the 3N candidates with their Hadamard SATD and rate term, the tie order, the merge and the emission in z-order.

.. list-table::
   :header-rows: 1

   * - item
     - use
   * - ``model_ctu(vectors, source, window, settings, lanes)``
     - returns the CU words of one CTU in emission order (``cu_list_t``, a queue of 64-bit words)
   * - ``ctu_model``
     - the same as a class: set ``vectors``, ``source``, ``window`` and ``settings``, call ``run()``, and read ``words`` and the 85 node results in ``nodes``
   * - ``config_t``, ``CONFIG_RESET``
     - the five search registers, and their reset values

``vectors`` holds the 256 vector beats in z-order, ``source`` the 64x64 CTU and ``window`` the 128x128 reference window, both indexed as [row][column]. The node results give each node's seed, predictor, spread, winner, best SATD candidate, children's sum and split decision, which the runs use for their coverage checks.

Stimulus
--------

Each run builds a reference picture from a random grid at 4-pixel pitch with fine noise, and a source picture that is the reference moved by a motion field of 8x8 regions plus small noise. The decoder vectors are four times the true motion plus random errors in quarter pixels, so every node has a real SATD minimum near its seed. The testbench cuts CTUs, strips and windows from these pictures as the specification lays them out, and pads outside the picture by repeating the edge pixel. Random numbers come from the testbench's own generator seeded by ``+seed``, so a run gives the same stimulus in every simulator.

Running the testbench
---------------------

You build the testbench once with Verilator and run it from the project root once for each run below, with ``+period_ns=1`` added last. ``clk`` then has a 1 ns period, and ``cfg_clk`` has a 10 ns period with a phase that never meets a ``clk`` edge and moves with the seed. For example::

   verilator --binary --timing -j 4 --timescale 1ns/1ps -Itb --top tomah_me_tb \
     model/tomah_model_pkg.sv sim/*.sv rtl/*.sv tb/tomah_me_tb.sv
   obj_dir/Vtomah_me_tb +test=core_reset +period_ns=1

Each run prints its progress, one line for each CTU that matches the model, and ends with ``BENCH PASS``. A failure prints ``BENCH FAIL`` with the reason, and a CU mismatch also prints the first differing CUs, the window in which the CTU must have started and the register states that were tried. A watchdog ends a run after 400,000 cycles. The same runs also pass in the four-state simulator (see ``tools/README.rst``), where the checks for unknown outputs have effect.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - plusargs
     - what the run does and checks
     - review findings
   * - ``+test=workload``
     - The full load. Five CTUs run back to back (a row of four, then the first CTU of the next row with its priming strip), with inputs at full rate and ``cu_tready`` held at 1. Every lane and depth is enabled, SPLIT_THRESHOLD is 0x7FFF and every vector carries REF_INDEX, so all 85 nodes of every CTU are searched (6,144 search cycles), and the run fails if the model skips a node. It prints ``FIGURE ctu_cycles``, the largest number of cycles between the last CUs of two successive CTUs, and fails above 8,000. ``FIGURE load_from_ns`` and ``load_to_ns`` bound the steady part for the full-load power figure.
     - throughput, power
   * - ``+test=random +seed=1``, ``+seed=2``
     - A random picture, random register values (LANE_MASK 0 among them), random stalls on all three input streams and on ``cu_tready``, regions whose vectors carry another reference index, and register writes at random times during the traffic. STATUS is read, and 0x8 written to it, 100 to 600 cycles apart between CU beats, with ``cu_tready`` held at 1 through half of these accesses.
     - DR-1, DR-10, SR-6, MR-4
   * - ``+test=backpressure``
     - ``cu_tready`` is held low for 16,000 cycles from the start, while the second CTU is ready to start, and again for 9,000 cycles inside the second CTU's emission. Each CTU must match the model, and its first CU must come at least 1,536 cycles (an 8x8 search alone) after the previous CTU's last CU. STATUS is probed as in ``+test=random``, mostly while the CU stream is held.
     - DR-9, MR-4
   * - ``+test=splits``
     - Sixteen CTUs with DEPTH_ENABLE 0 to 15 and LANE_MASK alternating between 0 and a random mask. The vectors force splits at every depth (a quadrant of moved 16x16 blocks, a 16x16 of moved 8x8 blocks and an 8x8 with a wide spread, SPLIT_THRESHOLD 24). The run fails if any depth has no forced node.
     - DR-1
   * - ``+test=lambda``
     - LAMBDA 0x0C0, 0x600 and 0xFFF on a low-contrast picture whose vectors are biased away from the true motion, mostly at 8x8. The run fails unless at least three CUs have different SATD and cost minima.
     - DR-2
   * - ``+test=core_reset``
     - Three core resets in mid-traffic. The first comes in mid-row with the streams on different CTUs, followed by a register read in the first ``cfg_clk`` cycle after the reset. The second comes while the source stream holds the next row start and the vector and reference streams are still in the current row, with a read in flight. The third comes after all three streams took the next row start, with a write in flight. Each time the run checks the row at which work resumes, ``cu_tuser`` on its first CU, the CUs sent before the reset, STATUS, the restored registers and CTU_COUNT. Then a ``tuser`` is put on beat 100 of a source transfer, and later on beat 200 of a reference strip. Each time the run checks that no stream takes a beat later than the second ``clk`` edge after the edge that took the stray beat, that input and CU traffic stop once the CTU before has been sent and stay stopped for a further 4,000 cycles, that no CU of the interrupted CTU appears, and that a core reset resumes work at the next row. Last, beats 100 and 101 of a vector transfer carry ``mv_tuser``, after which the vector stream offers no beat and its idle pins show a row start with ``tlast`` until the fifth core reset has ended. If the block has not taken beat 101 by that reset, the host abandons it there and offers it after the reset as a plain beat of the abandoned row. The block must come out of that reset with its buffers empty, so that STATUS shows no FRAME_ERROR and work resumes at the next CTU row.
     - DR-5, DR-6, DR-7, SR-1, SR-2, SR-3, mutant ``skid_buffer.sv:126``
   * - ``+test=cfg_reset``
     - Register port resets while CTUs run: one soon after a write request (the write may or may not take effect), one while ``cfg_ack`` is high (the write must take effect), one while ``cfg_req`` and ``cfg_ack`` are both held high, so that only the reset can lower ``cfg_ack`` (the write must take effect), and one during a read while CUs are sent. An access follows in the first cycle after each reset. The CU stream must go on unchanged, and RESET_SEEN and RESET_COUNT must return to 0. A held CU beat sets CU_STALL before a last register port reset, and the bit must still be set after it.
     - DR-5, SR-3, MR-4
   * - ``+test=quarter``
     - The quarter-load setting: LANE_MASK with the four centre lanes and one CTU of input every 9,000 cycles (``+ctu_period=N`` changes it), then 2,000 idle cycles. ``FIGURE quarter_from_ns``, ``quarter_to_ns``, ``idle_from_ns`` and ``idle_to_ns`` bound the windows for the power figures.
     - power
   * - ``+test=refidx``
     - A picture of 136 by 100 pixels, so that the CTUs cross the bottom and right edges, with REF_INDEX 3, 5 and 9 in turn, foreign reference indices in 8x8 and 16x16 regions, vectors that point outside the picture, and blocks outside the picture marked with index 15. REF_INDEX is rewritten during an emission and must reach only the next CTU. Only 8x8 CUs may reach outside the picture.
     - DR-8, DR-12, SR-5
   * - ``+test=regs``
     - Reset values, writable bits, unlisted and unaligned addresses, read-only registers, W1C bits, RESET_COUNT up to its hold at 255 with core resets as short as 4 cycles, reads and writes that arrive during a core reset, clears of RESET_SEEN and FRAME_ERROR around the events that set them, FRAME_ERROR from a stray and a missing ``tlast``, BUSY during a search, and CTU_COUNT after 3 and after 33 CTUs (the last 30 with DEPTH_ENABLE 0x8, which keeps them short). A held CU beat must set CU_STALL, writes of 0 and of 0xFFFF_FFF7 must leave it set, a clear whose whole window meets the held beat must leave it set, a clear with the stream running must clear it, and so must a core reset with a beat held.
     - DR-7, SR-6, MR-4
   * - ``+test=quadtree``
     - A CTU that moves as one block, a CTU with different motion at every depth, a random CTU and one with DEPTH_ENABLE 0x6. Then a row of four CTUs that move as one block, with SPLIT_THRESHOLD 16. In the first three, every node has a vertical spread of exactly 16 (DEPTH_ENABLE 0xF, 0xE and 0xC), so no node is forced. In the fourth, every node has a spread of 17, so every node above 8x8 is forced. The run fails unless depths 0 to 2 each have a searched node that is kept and one that loses to its children, and unless the threshold CTUs give 1, 4, 16 and 64 CUs.
     - DR-1, DR-10

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - rule
   * - CU contents
     - The CUs of each CTU, delimited by ``cu_tlast``, equal the model's list for one register state that the CTU's start allows. ``cu_tuser`` is set on the first CU of the first CTU of a row and nowhere else.
   * - ports in reset
     - ``mv_tready``, ``src_tready``, ``ref_tready`` and ``cu_tvalid`` are 0 from the fourth ``clk`` edge after ``rst_n`` falls to the second edge after it rises, and ``cfg_ack`` likewise in the ``cfg_clk`` domain.
   * - row start
     - A beat with ``tuser`` is taken on all three input streams in the same cycle or on none, except the ``tuser`` that a run puts inside a transfer.
   * - CU stream hold
     - A CU beat that is not taken stays valid and unchanged until it is taken, except across a core reset.
   * - unknown outputs
     - After each reset the ``tready`` outputs, ``cu_tvalid``, ``cfg_ack``, the CU fields while ``cu_tvalid`` is 1 and the read data are never unknown.
   * - register handshake
     - ``cfg_ack`` rises only while ``cfg_req`` is 1 and falls only after ``cfg_req`` is 0, and read data holds while ``cfg_ack`` is 1.
   * - end of run
     - FRAME_ERROR and BUSY are 0, and CTU_COUNT equals the number of CTUs sent since the last core reset.
   * - INFO
     - INFO equals ``info_value``, the lane count with REVISION 0x30, at the start of the run and wherever the run reads it.
   * - CU_STALL
     - Each read of STATUS[3] that the run's prediction decides must match it (see "CU_STALL reads" below), and the run must decide at least the number of reads that it states.

RTL assertions
--------------

The RTL holds eight concurrent assertions, which act in every run in Verilator and in the four-state simulator, and which synthesis drops. The last column gives the number of the 200 random starts of ``+test=regs`` from which each assertion fired in Verilator before the change below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 45 15

   * - assertion
     - module
     - rule
     - fired before
   * - ``emit_single``
     - ``cluster``
     - At most one of a leaf and the three parent depths loads the emit register in a cycle.
     - 72
   * - ``emit_child``
     - ``cluster``
     - A parent is never due in the cycle after the emit register loaded.
     - 16
   * - ``node_spacing``
     - ``cost_select``
     - A searched node never ends while an earlier one is still in the result pipeline.
     - 36
   * - ``lane_costs_on_time``
     - ``cost_select``
     - Every enabled lane has its costs valid when a searched node reaches the result stage.
     - 37
   * - ``output_space``
     - ``cu_merge``
     - No CU is pushed while the second output entry is full.
     - 31
   * - ``port_exclusive``
     - ``sram_256x128``, ``sram_256x32``, ``sram_128x64``
     - A bank is never read and written in the same cycle.
     - 21

Each assertion is disabled while the reset of its module is asserted. The reset reaches the logic through the two-flop synchronizer and the late flop of ``reset_sync``, and from a random start these three flops hold any value. ``rst`` can therefore read 0 at the first three ``clk`` edges, and ``rst_port`` at the first two, while every register still holds its start value. Before the change, every failure came at one of these edges.

Every module with assertions now has its own flag ``checks_armed``, which starts at 0 and is set at the first edge at which its reset is 1. An assertion only checks once the flag is set, and ``emit_child``, which reads the cycle before, only once the flag was also set in the cycle before. The flag is built from the synchronizer output alone, so it doesn't depend on the testbench. After the first reset every assertion checks exactly what it checked before. Nothing but the assertions reads the flags, so synthesis removes them, and the synthesized netlist was identical before and after the change (50,467 cells).

These runs were made after the change:

* All twelve runs in Verilator from zeros, and from the random starts ``+verilator+rand+reset+2 +verilator+seed+N`` with N from 1 to 6, on a build with ``--x-initial unique``. Seeds 1 to 3 are those of sign-off's gate-level runs. Before the change, seeds 1, 4 and 5 failed in every run.
* ``+test=regs`` from 200 random starts in Verilator, with no assertion firing.
* All twelve runs in four states, and from random seeds 4, 5 and 6 in the two-state mode of the four-state simulator.

``cfg_regs`` holds two more. ``stall_over_clear`` is described under CU_STALL below. ``rdata_steady`` asks the read data crossing ``acknowledge_rdata`` to change only at an edge that performs a read, through a register port reset too, so that the register port never takes a word that is changing. It is armed by a flag of its own at the first register port reset, since the crossing has no reset. With the clock gate in front of the crossing forced open by the register port reset, as before release 2.1, it fired three times in ``+test=cfg_reset`` and once in ``+test=regs``. With the gate no longer forced, all twelve runs pass in the four-state simulator and in sign-off's bench check, and ``regs``, ``cfg_reset`` and ``core_reset`` pass from random seeds 4, 5 and 6 in the two-state mode of the four-state simulator (record 27).

To see that the assertions still act, a scratch copy of ``cluster`` loaded ``parent_due`` from ``emit_load`` instead of ``emit_valid``, and ``emit_child`` then fired at 1,428 ns in ``+test=workload`` from zeros and from a random start. A second scratch copy read and wrote the vector bank in the first cycle after its reset, and ``port_exclusive`` fired at that cycle.

Register writes and the start of a CTU
--------------------------------------

The testbench keeps a history of the search registers in which each change is known only to lie between the request and the acknowledge of its write. It takes the start of a CTU to lie between the later of the CTU's last input beat and the previous CTU's last CU, and 64 cycles after that, and never after the CTU's first CU. A CTU must then match the model under one of the register states that the history allows in that window. Where a test needs one outcome, it lets the first vector of a CTU in, writes the registers and only then releases the rest of the CTU. After a write that a reset may have cut, the testbench reads the registers back and checks that they hold the old or the new value.

Readings of the specification
-----------------------------

* At power-up the core reset is released first and the register port reset about 150 ns later, and STATUS must then read 0.
* An address that is not a multiple of four is an unlisted address, so it reads 0 and ignores writes.
* A write of 1 to RESET_SEEN that arrives during a core reset completes after it and clears the bit that the reset set.
* The four edges after a reset falls are read as covering both steps of the Resets section. The ports close at an edge and the logic enters reset one edge later, so the ports must be low from the fourth edge on. This holds for ``cfg_ack`` in the ``cfg_clk`` domain as well.
* After a ``tuser`` inside a transfer, each stream may still take beats at the two ``clk`` edges after the edge that took it. The testbench counts every stream's beats at the second edge and requires that none takes another until a core reset.
* The CU port starts in any state at power-up, so the receiver takes no beat until ``rst_n`` has first been seen high. Before that fix, every run failed on the netlists from one of sign-off's random start states, because a random ``cu_tvalid`` was counted as CUs during the power-up reset.

Clock gate watch
----------------

A clock gate that is held open changes power alone, so no run of the testbench can see it at the ports. The watch in ``tests/gate_activity_tb.sv`` wraps the testbench and binds a monitor to every clock gate cell of the design (266 at ten lanes). It follows the CTUs and register accesses at the ports, and a run fails when a gate passes a clock edge in one of these states.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - state
     - when it holds
   * - idle
     - More than 64 cycles after the last beat offered on an input stream, the last CU and the last register access, with every CTU whose vectors went in sent out and no core or register port reset.
   * - lane left out
     - For each lane that a LANE_MASK write leaves out, from the acknowledge of that write to the next LANE_MASK write or reset. Only a write that is acknowledged while the streams are idle counts, because a write during a CTU may miss that CTU's start.

The watch reaches inside the design, so it is kept out of the bench that ``design.json`` lists, which also runs on the netlists. It binds to the kit's gate cell rather than to ``clock_gate``, because only the cell keeps its instance when the RTL is flattened for sign-off's mutants. You run it with::

   make check_gate_activity

This runs the quarter-load run at CTU periods of 9,000 and 32,680 cycles in the four-state simulator. Besides the gate pulses, it fails unless the run's idle window (``idle_from_ns`` to ``idle_to_ns``) lies in one watched idle stretch and its quarter window (``quarter_from_ns`` to ``quarter_to_ns``) in one stretch with lanes left out. In the quarter-load run lanes 0 to 2 and 7 to 9 are left out from 329 ns to the end, and the block is idle for the 2,000 cycles at the end and in the gaps between CTUs. ``make check_gate_activity_fault`` adds ``tests/gate_activity_fault.sv``, which holds the output gate of lane 0 open in one run and the walk gate of the sequencer in another, and passes only if both runs fail. For Verilator, you add ``tests/gate_activity_tb.sv`` to the command above and give ``--top gate_activity_tb``.

Sign-off runs the watch on the quarter-load run as an extra bench (``[[extra_bench]]`` in ``signoff/tomah_me.toml``) in its coverage and mutants checks. Sign-off reads only the run's verdict, so the watch itself raises an error when it finds no gate cell, or when the quarter-load run is never idle or leaves no lane out. Extra benches do not count at a release.

Revision field and CU_STALL
---------------------------

Release 1.5 added STATUS[3] CU_STALL and moved REVISION (INFO[15:8]) to 0x01 (Tomah-ME interface, "Registers", "Requests that meet" and "Resets"). Release 2.0 kept CU_STALL as it is and set REVISION to 0x10, the first value of its new set of base layers, release 2.1, a new base again, set it to 0x20, and release 2.2, whose grid mend made a new base as well, sets it to 0x30. The model gives INFO as ``info_value`` with REVISION 0x30, and the testbench compares INFO in full with it. The testbench follows CU_STALL from the ports alone, so the same checks run on the RTL and on the netlists. It notes every ``clk`` edge at which ``cu_tvalid`` is 1 and ``cu_tready`` is 0, every edge at which ``rst_n`` is low, and every register access with its window, and predicts each STATUS read that completes as set, clear or either.

The bench of release 1.5 was locked again for release 2.0, which changed only the model's REVISION. For release 2.1 the lock holds every stream to the stop bound after a row start inside a transfer, the stream checks (``tb/tb_stream_checks.svh``) left the lock, and the model changes only in REVISION. Release 2.2 changes neither the bench nor the model beyond REVISION. In release 1.5, whose bench was out of the lock, every change to ``tb/`` against release 1.4 is an addition or a change of what the bench expects of STATUS[3] and INFO[15:8] (record 23 holds the diff):

* The two checks that compared STATUS whole, after power-up and after writing ones, take bit 3 from the prediction instead of 0. The other STATUS checks compare the same bits as before.
* Every INFO check compares with ``info_value`` instead of the lane count, and every run checks INFO at its start.
* ``+test=random`` and ``+test=backpressure`` gain the STATUS probes, ``+test=regs`` and ``+test=cfg_reset`` the directed steps of the table above. The probes draw from a generator of their own, so the other draws of a run are unchanged.
* The CU_STALL monitor, its prediction and the least number of decided reads of each run are new.

The clear in ``+test=regs`` that meets a held beat is the case of the RTL's cover ``stall_meets_clear`` and assertion ``stall_over_clear`` in ``cfg_regs``. The ports can't tell whether the clear or the stall won at that edge, because the held beat sets the bit again at the next edge, so only the assertion checks it. A scratch copy of ``cfg_regs`` that printed each such edge showed the cover reached once in ``+test=regs`` and 74 times in ``+test=backpressure``.

CU_STALL reads
~~~~~~~~~~~~~~

Each ``clk`` edge is numbered by the testbench's cycle count before it. The window of an access runs from the last ``cfg_clk`` edge before ``cfg_req`` rises to the ``cfg_clk`` edge that raises ``cfg_ack``, and the access acts at one ``clk`` edge inside it. The testbench raises ``cfg_req`` 1 ns after a ``cfg_clk`` edge, so it takes that edge as the request's edge, which can only widen the window.

A clear removes every stall before the edge at which it acts and keeps a stall at that edge. The clears are:

* a write of 1 to bit 3 of STATUS, which acts at one edge of its window,
* a write of 1 to bit 3 that a register port reset abandons, which acts at one edge from its request's edge until that reset ends, or not at all,
* a core reset, which can act from its first low edge on and removes every stall up to its last low edge, because the ports are closed before the logic behind them leaves reset.

A read returns the bit as it stood before its edge. The prediction is:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - prediction
     - rule
   * - set
     - The last stall before the window comes no earlier than the latest edge at which any clear that started before the window ends can act.
   * - clear
     - A clear that certainly acted before the window removed every stall below some edge, and no stall lies from that edge to the end of the window.
   * - either
     - Any other read. It is counted but not checked.

A stall inside a read's window, or inside the window of the last clear, therefore leaves the read undecided, as the specification allows. A read whose window overlaps a core reset is also undecided when a stall came before the reset, although the specification completes a request that arrives during the reset against the reset values, because the testbench does not tell from the ports whether the request arrived before the logic entered reset.

.. list-table:: CU_STALL reads in Verilator
   :header-rows: 1

   * - run
     - reads
     - decided
     - least
   * - ``+test=workload``
     - 1
     - 1
     - 1
   * - ``+test=random +seed=1``
     - 23
     - 22
     - 12
   * - ``+test=random +seed=2``
     - 59
     - 57
     - 12
   * - ``+test=backpressure``
     - 226
     - 223
     - 100
   * - ``+test=splits``
     - 1
     - 1
     - 1
   * - ``+test=lambda``
     - 1
     - 1
     - 1
   * - ``+test=core_reset``
     - 4
     - 4
     - 4
   * - ``+test=cfg_reset``
     - 5
     - 5
     - 4
   * - ``+test=quarter``
     - 1
     - 1
     - 1
   * - ``+test=refidx``
     - 1
     - 1
     - 1
   * - ``+test=regs``
     - 35
     - 35
     - 32
   * - ``+test=quadtree``
     - 1
     - 1
     - 1

Across ``+test=random`` with seeds 1 to 150, every run passed with at least 18 decided reads, so the least number of 12 leaves room for later changes of the stimulus. The counts are the same from the random start states ``+verilator+rand+reset+2 +verilator+seed+N`` with N from 1 to 3 and in the four-state simulator (``core_reset``, ``cfg_reset``, ``regs`` and ``backpressure``). No run was added for CU_STALL, and each run takes under 2 s in Verilator.

Fault runs
~~~~~~~~~~

Each fault was put into a scratch copy of the RTL or of the testbench, outside the repository, and all twelve runs were made against it.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - fault
     - runs that fail
     - first failure
   * - CU_STALL never sets
     - ``random`` (both seeds), ``backpressure``, ``cfg_reset``, ``regs``
     - ``BENCH FAIL: CU_STALL after a held CU beat: CU_STALL reads 0, expected set, window from edge 95828 to 95878 (test regs, cycle 95888, 95888240)``
   * - a write of 1 never clears it
     - ``random`` (both seeds), ``backpressure``, ``regs``
     - ``BENCH FAIL: CU_STALL after a clear: CU_STALL reads 1, expected clear, window from edge 96638 to 96688 (test regs, cycle 96698, 96698240)``
   * - a core reset leaves it
     - ``regs``
     - ``BENCH FAIL: CU_STALL after a core reset: CU_STALL reads 1, expected clear, window from edge 98338 to 98388 (test regs, cycle 98398, 98398240)``
   * - ``cfg_rst_n`` clears it
     - ``cfg_reset``
     - ``BENCH FAIL: STATUS after a cfg reset: CU_STALL reads 0, expected set, window from edge 4618 to 4668 (test cfg_reset, cycle 4678, 4678240)``
   * - a clearing write wins over a stall at the same edge
     - ``regs``, ``backpressure``
     - ``%Error: cfg_regs.sv:195: Assertion failed in tomah_me_tb.dut.u_cfg_regs.stall_over_clear: 'assert' failed.`` (at 96,253 ns in ``regs``)
   * - REVISION 0x00 (release 1.5, against 0x01)
     - all twelve
     - ``BENCH FAIL: INFO reads 0x0000000a, expected REVISION 0x01 (test regs, cycle 269, 269240)``
   * - ``+test=random`` needs 60 decided reads (testbench copy)
     - ``random`` (both seeds)
     - ``BENCH FAIL: 22 decided CU_STALL reads, the run needs at least 60 (test random, cycle 7649, 7649240)``

With the assertion taken out as well, the design in which a clearing write wins passes all twelve runs. Its outcome differs from the correct one only when a stall falls inside the clear's window, which the specification leaves open, so on the RTL only the assertion catches it. The netlists carry it through their proofs against the RTL (sign-off's ``equiv`` and ``rtl``), not through a run. A design that sets CU_STALL one edge after the stall also passes all twelve runs for the same reason.

Not covered
-----------

* A write in exactly the ``clk`` cycle of a CTU's start can't be aimed from the ports, so the runs that come near it accept either register state.
* A ``tuser`` inside a vector transfer is tested only at the end of ``+test=core_reset`` (two in a row, then a core reset), and the bound of three cycles on the acceptance of a row start is not tested. ``tuser`` on the same inner beat of all three streams is not among the twelve runs. A probe made outside the repository and not kept in it sent it at inner beats 1, 17, 128, 237 and 255 of a row's second CTU: no stream took a beat after the first stray, the first CTU was sent, no CU of the second appeared and a core reset resumed work at the next row; on release 2.0's RTL every stream went on (record 27).
* The specification does not say whether the ``tlast`` of a beat that carries a ``tuser`` inside a transfer is checked. The block neither writes nor checks that beat, and the runs only put such a ``tuser`` on beats whose ``tlast`` is right.
* Scan, CTU_COUNT beyond 33 and its wrap, and ``cfg_rdata`` after a write are not checked.
* No RTL or gate-level run simulates a spare cell. Release 2.2's spares are all unused, with their inputs tied, and the ECO drill's netlist, which uses one, is not simulated.
* Release 1.4's revision comparison (``make revision_compare``), which proved the netlist equal to release 1.3's with REVISION at 0x00, is retired with release 1.5's edit lists: release 2.2's RTL reads 0x30 and is proved against the final netlist by ``make equivalence`` instead.
* A read with a stall inside its own window or inside the window of the last clear is counted but not checked, and the clear that meets a stall in its own cycle is checked only by the RTL assertion.

Throughput
----------

The full-load run gives these spans between the last CUs of successive CTUs.

.. list-table::
   :header-rows: 1

   * - CTU
     - reference input
     - cycles
   * - 1
     - one strip
     - 6,689
   * - 2
     - one strip
     - 6,706
   * - 3
     - one strip
     - 6,698
   * - 4
     - priming strip and strip 1
     - 7,170

``FIGURE ctu_cycles`` is therefore 7,170, against the limit of 8,000. The twelve runs take about 17 s of simulation together in sign-off's bench check, whose limit is 40 s, and they reach every line and branch of the RTL.

Mutation testing
----------------

Sign-off's mutants check runs all twelve runs against each mutant that it draws, and then the clock gate watch on the quarter-load run against each mutant that the twelve runs did not catch. The tables below come from both draws on release 2.1's RTL and testbench (record 27). Release 2.2's RTL differs from it in the REVISION value alone, and the default draw in its closing run drew the same mutants with the same outcomes (record 29); the seed-2 draw was not made again. You start it with the first command below, and the second gives another draw::

   signoff run signoff/tomah_me.toml --only mutants -j 4
   signoff run signoff/tomah_me.toml --only mutants -j 4 --seed 2

.. list-table::
   :header-rows: 1

   * - draw
     - testbench
     - all modules
     - control logic
   * - default
     - twelve runs
     - 27 of 30
     - 16 of 20
   * - default
     - twelve runs and clock gate watch
     - 28 of 30
     - 18 of 20
   * - seed 2
     - twelve runs
     - 25 of 30
     - 16 of 20
   * - seed 2
     - twelve runs and clock gate watch
     - 29 of 30
     - 18 of 20

At a release sign-off counts the design's own bench alone, so the rows of the twelve runs are what bind there, and the release runs the default draw. In the default draw sign-off proved one more control mutant, ``skid_buffer.sv:72`` (the term ``~port_synced`` of the source buffer's first beat test stuck at 0), to change no output and left it out of the 20: the beat count stays 0 until the buffer is synchronized, so the other term already covers the case. In the seed-2 draw it set aside one mutant of each kind by its RAM rule and drew others in their place.

The reference row start on a strip's last beat in the last part of ``+test=core_reset`` catches ``skid_buffer.sv:60`` (seed 2), the stray test of the reference buffer's push stuck at 1: that design keeps the stray beat and writes it as beat 0 of the strip, whose ``tlast`` then sets FRAME_ERROR while input stands still.

The clock gate watch catches these mutants, which change no output at the ports and survive the twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - mutant
     - gate that pulses
     - why no output changes
   * - ``aligner.sv:151`` (default draw), the load stage gate misses the last stage
     - the row gate of the last load stage, while idle
     - When the last load of a burst reaches the last stage alone, the load stages stop and that stage stays valid. Its row register then reloads the same source word until the next load, because the source bank output changes only on a read, and the next read reaches it only after the next load has cleared the stage.
   * - ``search_seq.sv:122`` (default draw, control), the walk gate always open
     - the walk gate, while idle
     - With no node offered and no beat in progress, the walk registers keep their values at the extra edges.
   * - ``satd_lane.sv:465`` (default draw, control) and ``satd_lane.sv:464`` (seed 2, control), a lane's ``row_valid`` stuck at 1
     - the lane's later stage and accumulator gates, while idle
     - The lane's later stages keep loading while idle. No run shows an output change, and the reason has not been analysed further.
   * - ``clock_gate.sv:12`` (seed 2), the output gate of lane 6 always open
     - the output gate of lane 6, while idle
     - The lane's cost register loads at every edge instead of only at the end of a node. The cost select takes it at the next edge, when it still holds the value loaded at the end of the node.
   * - ``satd_lane.sv:113`` (seed 2), the vector difference gate of lane 8 opens in every cycle except a node start
     - that gate, while idle and in the left-out lane 8
     - The broadcast holds the vector difference for the whole node. The lane takes it one beat late, which is still before its first use two cycles into the node.
   * - ``bcast_stage.sv:57`` (seed 2), the flag gate of the west broadcast stage always open
     - that gate, while idle
     - The flag registers also load in cycles without a beat or token.
   * - ``sram_256x32.sv:28`` (seed 2), the request gate of the vector bank always open
     - that gate, while idle
     - The address register at the bank's pins also loads while the bank is not enabled.
   * - ``skid_buffer.sv:65`` (seed 2, control), the head entry of the source buffer loads at every edge
     - the source buffer's head gate, while idle
     - The head entry is written out in the cycle after each beat, because a first beat is taken only when its bank may be written and the bank stays free to the transfer's last beat. A load without a beat therefore only changes an entry that holds no beat.

Neither the runs nor the watch catch the mutants below, because none of them changes an output under any input that the specification allows, and most of them under any input at all, and none holds a gate open. Sign-off's proof did not finish within its time limit for them, so they count as survivors. At a release the mutants of the table above count as survivors too, for the reasons given there.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - mutant
     - reason
   * - ``satd_lane.sv:465`` (default draw), a lane's last rate stage valid during reset
     - One rate register of the lane loads once more in the first cycle after reset. Every node writes all three rate registers of a lane before its costs use them.
   * - ``satd_lane.sv:113`` (default draw, control), the gate of a lane's vector difference opens on every beat except the node start
     - The broadcast holds the vector difference for the whole node. The lane takes it one beat late, which is still before its first use two cycles into the node.
   * - ``ref_ingest.sv:73`` (default draw), the drop of reference beats stuck at 1, so that the head entry is let go whether or not it is written
     - The two differ only while the head entry holds a beat that may not be written. A first beat is taken only when its bank may be written, the bank stays free to the strip's last beat, and after that beat the port stays closed until the buffer is empty and the bank is free again, so the head entry is written in the cycle after each beat. A row start inside a strip is never kept, so no beat waits in the head entry behind it.
   * - ``skid_buffer.sv:62`` (default draw, control), the reference buffer is taken as empty while its head entry is full
     - The head entry is written in the cycle after each beat, for the reasons in the row above, so it is never full while the empty test is read.
   * - ``sram_128x64.sv:59`` (seed 2), the output register of the best bank also loads after a write
     - The register then holds an undefined value until the next read, and the merge only uses it after a read of its own.
   * - ``skid_buffer.sv:130`` (seed 2, control), the tail flag of the vector buffer left out of the core reset
     - The tail entry of the vector buffer fills only while the head entry holds a beat that is not written, which, for the reasons above, never happens once a row start inside a transfer is never kept. From a known start the flag is therefore 0 at every reset anyway. The four-state simulator catches the mutant in every run, because the flag and ``mv_tready`` stay unknown after the power-up reset (``+test=workload`` fails at cycle 352 on an unknown ``tready``), but sign-off's mutant runs start from known values, so that does not count there.
   * - ``bcast_stage.sv:65`` (seed 2, control), ``out_node_start`` of the east broadcast stage left out of the core reset
     - At the first edge of a core reset the flag takes the node start of the aligner's output stage instead of 0. That stage is reset at the same edge, and the flag gate is held open through the reset, so the flag is 0 again from the second edge on. Every core reset has at least two edges, because ``rst_n`` is low for at least 4 cycles. In the cycle between, lanes 5 to 9 take the flag into their input stage, and it moves on to their column stage. A lane reads it there only together with its column valid bit, which is reset, and that bit is set again only by a beat after the reset, which brings its own flag. No output changes. A bounded formal check of the stage behind the aligner's output stage against the mutant, from any start state, made outside the repository and not kept in it, agreed that the two differ only in this flag and only in that cycle, and it failed as it should when a reset could be one edge long. Its extension to the lanes did not finish in 30 minutes, so that part rests on the argument above.
