Tomah-ME interface
==================

Tomah-ME takes the decoded H.264 motion vectors, the source luma and the reference luma of one 64x64 CTU at a time, and returns the HEVC CU quadtree of that CTU with one refined vector and one cost for each CU. This document gives everything that you can see at the ports and registers. The build parameter ``LANES`` (N, 10 in this release) sets the horizontal search range. You can read it back from the INFO register.

Ports
-----

Every input is sampled on the rising edge of its clock, and every output comes straight from a register of that clock. No path runs from an input to an output.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``mv_tvalid``, ``mv_tready``
     - in, out
     - 1, 1
     - clk
     - vector stream handshake
   * - ``mv_tdata``
     - in
     - 32
     - clk
     - one 4x4 block's vector
   * - ``mv_tlast``, ``mv_tuser``
     - in
     - 1, 1
     - clk
     - last vector of a CTU, first vector of a CTU row
   * - ``src_tvalid``, ``src_tready``
     - in, out
     - 1, 1
     - clk
     - source stream handshake
   * - ``src_tdata``
     - in
     - 128
     - clk
     - 16 source pixels
   * - ``src_tlast``, ``src_tuser``
     - in
     - 1, 1
     - clk
     - last beat of a CTU, first beat of a CTU row
   * - ``ref_tvalid``, ``ref_tready``
     - in, out
     - 1, 1
     - clk
     - reference stream handshake
   * - ``ref_tdata``
     - in
     - 128
     - clk
     - 16 reference pixels
   * - ``ref_tlast``, ``ref_tuser``
     - in
     - 1, 1
     - clk
     - last beat of a strip, first beat of a priming strip
   * - ``cu_tvalid``, ``cu_tready``
     - out, in
     - 1, 1
     - clk
     - CU stream handshake
   * - ``cu_tdata``
     - out
     - 64
     - clk
     - one CU
   * - ``cu_tlast``, ``cu_tuser``
     - out
     - 1, 1
     - clk
     - last CU of a CTU, first CU of a CTU row
   * - ``cfg_req``, ``cfg_ack``
     - in, out
     - 1, 1
     - cfg_clk
     - four-phase request and acknowledge
   * - ``cfg_we``
     - in
     - 1
     - cfg_clk
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - cfg_clk
     - byte address of the register
   * - ``cfg_wdata``, ``cfg_rdata``
     - in, out
     - 32, 32
     - cfg_clk
     - write and read data
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - clk
     - scan shift enable and test mode, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - clk
     - scan chain ends

The streams follow AXI4-Stream. A beat is transferred on a rising edge of ``clk`` at which both ``tvalid`` and ``tready`` are 1. Once you raise ``tvalid`` you must hold it and the beat until the transfer. ``tready`` can fall or rise in any cycle, also while ``tvalid`` is low.

Stream framing
--------------

Pixels are 8-bit luma samples. In a 128-bit beat, pixel p (0 to 15, left to right) sits in bits ``[8p+7:8p]``.

.. list-table::
   :header-rows: 1

   * - stream
     - transfer
     - beat order
     - ``tlast``
     - ``tuser``
   * - ``mv_``
     - 256 beats for each CTU
     - 4x4 blocks in z-order
     - on beat 255
     - on beat 0 of the first CTU of a CTU row
   * - ``src_``
     - 256 beats for each CTU
     - row r (0 to 63) in beats 4r to 4r+3, left to right
     - on beat 255
     - on beat 0 of the first CTU of a CTU row
   * - ``ref_``
     - 512 beats for each strip
     - row r (0 to 127) in beats 4r to 4r+3, left to right
     - on beat 511
     - on beat 0 of the priming strip of a CTU row

A vector beat holds the horizontal component in bits ``[13:0]`` and the vertical one in bits ``[27:14]``, both signed two's complement in quarter pixels, and the reference index in bits ``[31:28]``. The z-order index i of the 4x4 block at column bx and row by (0 to 15 in blocks) interleaves their bits with bx lowest, so i = {by[3], bx[3], by[2], bx[2], by[1], bx[1], by[0], bx[0]}.

The block counts beats, and a transfer ends on its last beat whatever ``tlast`` says. A ``tlast`` on any other beat, or a last beat without ``tlast``, sets FRAME_ERROR in STATUS at the ``clk`` edge after the one that takes the beat.

Reference window
----------------

For CTU n of CTU row m, the CTU covers picture columns 64n to 64n+63 and rows 64m to 64m+63. The reference window is 128 by 128 pixels, and its pixel (0, 0) is picture pixel (64n-32, 64m-32). The CTU therefore sits at window pixels 32 to 95 in both directions.

Strip k of a CTU row covers picture columns 64k-32 to 64k+31 and rows 64m-32 to 64m+95, and the window of CTU n is strips n and n+1. You must pad every pixel that lies outside the picture. For each CTU row, send the priming strip (strip 0, with ``ref_tuser``) and strip 1 for CTU 0, and then strip n+1 for each later CTU n.

Picture edges
~~~~~~~~~~~~~

The block has no notion of the picture's size. In a CTU that crosses the right or bottom edge of the picture, give each vector of a 4x4 block outside the picture a reference index other than REF_INDEX, and keep 8x8 enabled in DEPTH_ENABLE. Every node that reaches outside the picture is then split down to 8x8, as HEVC requires at a picture edge. The 8x8 CUs that lie wholly outside the picture are still sent, and the encoder must drop them.

Order of work
-------------

The block handles one CTU at a time. The search of a CTU starts when its 256 vectors, its 256 source beats and its reference strips are all in, and the emission of the previous CTU has ended. That cycle is the start of the CTU, the second ``clk`` edge after the later of the edges that take its last input beat and the previous CTU's last CU. Once the search has ended, the block emits the CTU's CUs and takes the next CTU's vectors and reference strip, both at once. The source of the next CTU is taken during the search, because there are two source buffers.

.. list-table::
   :header-rows: 1

   * - stream
     - accepts beats of CTU k+1 while
   * - ``mv_``
     - CTU k's search has ended
   * - ``src_``
     - CTU k's search is running or has ended
   * - ``ref_``
     - CTU k's search has ended

Each of the three input streams holds its first beat of a CTU row (the beat with ``tuser``) until the other two streams also present theirs. All three are then accepted together in one cycle, at most three cycles after the last of them is presented, or after the previous CTU's search has ended if that is later. No stream can therefore run into a new CTU row ahead of the others. Start each CTU row at the same CTU on all three streams. To see the beat that you hold, each stream lowers ``tready`` at the first beat of every transfer for about two cycles. A ``tuser`` on the first beat of a transfer inside a row is taken as a row start, and that stream waits until the others reach a row start too. A ``tuser`` on any other beat is not allowed, and the block then stops taking input until a core reset. No stream takes a beat later than the second ``clk`` edge after that beat.

From the end of a reset until its first row start, each input stream accepts and drops every beat without counting it or checking its ``tlast``. The first CTU after a reset is therefore always the first CTU of a CTU row.

CU stream
---------

After each search, the block sends the chosen CUs of that CTU in z-order, one CU a beat.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[2:0]``
     - x of the CU in the CTU, in units of 8 pixels
   * - ``[5:3]``
     - y of the CU in the CTU, in units of 8 pixels
   * - ``[7:6]``
     - depth: 0 for 64x64, 1 for 32x32, 2 for 16x16, 3 for 8x8
   * - ``[21:8]``
     - horizontal vector, signed, quarter pixels
   * - ``[35:22]``
     - vertical vector, signed, quarter pixels
   * - ``[39:36]``
     - REF_INDEX at the CTU's start
   * - ``[63:40]``
     - cost

``cu_tlast`` marks the last CU of each CTU. ``cu_tuser`` marks the first CU of the first CTU of a CTU row. A CTU row starts wherever the three input streams started one together. After a core reset the next CU therefore carries ``cu_tuser``, and the encoder must drop any CTU that it had not finished and take the new CU as the start of a CTU row.

Results
-------

This section fixes each result bit for bit. The reference model follows it exactly.

Quadtree nodes
~~~~~~~~~~~~~~

The CTU has 85 nodes. A node at depth d (0 to 3) has size S = 64 >> d and z-order index j among the nodes of its depth. Its position (X, Y) in pixels follows from j as the vector block index does. The node covers the 4x4 blocks whose z-order indices run from j·K to j·K+K-1, with K = (S/4)^2.

The node's sums, minima and maxima are taken over those K vectors, component by component.

.. list-table::
   :header-rows: 1

   * - value
     - definition
   * - ``pred``
     - (sum + K/2) >> log2(K), with an arithmetic shift, in quarter pixels
   * - ``seed0``
     - (sum + 2K) >> (log2(K) + 2), with an arithmetic shift, in whole pixels
   * - ``seed``
     - ``seed0`` clamped to [lo, hi] for each component
   * - ``spread``
     - the larger of (max x - min x) and (max y - min y), in quarter pixels

With H = N / 2 (rounded down), the clamp limits keep every candidate block inside the window.

.. list-table::
   :header-rows: 1

   * - component
     - lo
     - hi
   * - x
     - H - 32 - X
     - 97 - X - S - N + H
   * - y
     - -31 - Y
     - 95 - Y - S

Search and skip
~~~~~~~~~~~~~~~

Bit d of DEPTH_ENABLE enables depth d, and a value of 0 is taken as 8x8 alone. The smallest enabled depth d_min is the highest d whose bit is set. A node is forced to split when its spread exceeds SPLIT_THRESHOLD or any of its vectors carries a reference index other than REF_INDEX, unless the node lies at d_min. A node is searched when its depth is enabled and it is not forced to split. Every other node is skipped.

Candidates and cost
~~~~~~~~~~~~~~~~~~~

A searched node has 3N candidates. Lane k (0 to N-1) has dx = k - H, and offset i (0 to 2) has dy = i - 1. The candidate's vector in whole pixels is (seed x + dx, seed y + dy).

For each 4x4 block of the node at (bx, by) in pixels within the CTU, D is the 4x4 array of source minus reference, with D[r][c] = src(bx+c, by+r) - win(32+bx+c+seed x+dx, 32+by+r+seed y+dy), where src is the CTU's source and win the reference window. HAD is the sum of the absolute values of the 16 entries of A·D·A, with A the 4x4 Hadamard matrix whose rows are (1, 1, 1, 1), (1, -1, 1, -1), (1, 1, -1, -1) and (1, -1, -1, 1). The node's SATD is the sum over its blocks of (HAD + 1) >> 1.

The rate term uses the vector difference in quarter pixels, mvd = 4·(seed + (dx, dy)) - pred, for each component. The signed Exp-Golomb length of a value v is 2·floor(log2(c + 1)) + 1, with c = 2v - 1 for v > 0 and c = -2v otherwise. bits is the sum of the lengths of both components.

The cost is min(SATD + ((LAMBDA · bits) >> 4), 0xFFFFFF). LAMBDA is unsigned with four fraction bits, and the shift drops the remaining fraction.

The winner of a node is the candidate with the lowest cost among the lanes that LANE_MASK enables. On equal cost the lower k wins, and at equal k the lower i. LANE_MASK = 0 enables every lane.

Merge
~~~~~

Each node gets a chosen cost C and a split flag, children before parents. The children's sum of a node above depth 3 is the sum of its four children's C, saturated at 0xFFFFFF. For a node at depth 3 it is 0xFFFFFF.

* A searched node at depth 3, or a searched node whose winner's cost is not greater than its children's sum, is not split, and C is its winner's cost.
* Any other node is split, and C is its children's sum.

The chosen CUs are the nodes that are not split and have no split-free ancestor. Because the nodes at d_min are always searched, they cover the CTU. Each CU carries its node's winner vector (four times the candidate's whole-pixel vector) and its winner's cost.

Registers
---------

Registers are 32 bits wide at byte addresses that are multiples of four. Bits not listed read as 0 and ignore writes, and so do addresses that are not listed. Every access is acknowledged.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - function
   * - 0x00
     - LANE_MASK
     - [N-1:0]
     - RW
     - 0
     - lanes taking part in the search, 0 for all
   * - 0x04
     - DEPTH_ENABLE
     - [3:0]
     - RW
     - 0xF
     - depths searched, bit 0 for 64x64, 0 for 8x8 alone
   * - 0x08
     - SPLIT_THRESHOLD
     - [14:0]
     - RW
     - 0x0040
     - largest vector spread of an unsplit node, quarter pixels
   * - 0x0C
     - LAMBDA
     - [11:0]
     - RW
     - 0x010
     - rate weight, unsigned with four fraction bits
   * - 0x10
     - REF_INDEX
     - [3:0]
     - RW
     - 0
     - reference picture held in the window
   * - 0x14
     - STATUS
     - see below
     - mixed
     -
     - events and state
   * - 0x18
     - CTU_COUNT
     - [15:0]
     - RO
     - 0
     - CTUs whose last CU has been sent, modulo 2^16
   * - 0x1C
     - INFO
     - see below
     - RO
     -
     - build and revision

.. list-table:: STATUS
   :header-rows: 1

   * - bits
     - name
     - access
     - reset by
     - function
   * - [0]
     - RESET_SEEN
     - W1C
     - ``cfg_rst_n`` to 0
     - a core reset has been asserted since the bit was last cleared
   * - [1]
     - FRAME_ERROR
     - W1C
     - ``rst_n`` to 0
     - a ``tlast`` was on the wrong beat of a transfer
   * - [2]
     - BUSY
     - RO
     - ``rst_n`` to 0
     - 1 from the start of a CTU until the ``clk`` edge after its last CU is taken
   * - [3]
     - CU_STALL
     - W1C
     - ``rst_n`` to 0
     - the CU stream has held a beat since the bit was last cleared, that is, ``cu_tvalid`` was 1 and ``cu_tready`` 0 at a rising edge of ``clk``
   * - [15:8]
     - RESET_COUNT
     - RO
     - ``cfg_rst_n`` to 0
     - core resets since the last register port reset, held at 255. A core reset that begins while ``cfg_rst_n`` is low is not counted.

.. list-table:: INFO
   :header-rows: 1

   * - bits
     - name
     - value
     - function
   * - [7:0]
     - LANES
     - N
     - number of lanes
   * - [15:8]
     - REVISION
     - 0x30 in release 2.2
     - base layer set and metal revision of the layout

REVISION tells the layouts of the block apart, so that no two releases read the same value. Its upper four bits, [15:12], number the set of base layers (the layers below the first metal, which a new base of all layers changes), counting from 0 for the base of release 1.4. Its lower four bits, [11:8], number the metal revisions of that base, counting from 0 for the base's own layout. Each of the eight bits is wired in metal to one of a tie-high and a tie-low cell that stand side by side in the base layers, so that a fix in metal alone can set any bit either way.

.. list-table:: REVISION by release
   :header-rows: 1

   * - release
     - base layer set
     - metal revision
     - REVISION
   * - 1.4
     - 0
     - 0
     - 0x00
   * - 1.5
     - 0
     - 1
     - 0x01
   * - 2.0
     - 1
     - 0
     - 0x10
   * - 2.1
     - 2
     - 0
     - 0x20
   * - 2.2
     - 3
     - 0
     - 0x30

A metal revision of release 2.2's base reads 0x31, 0x32 and so on, as its ECO record gives. The RTL of each release holds that release's value.

Register access
~~~~~~~~~~~~~~~

An access is a four-phase handshake on ``cfg_clk``.

1. You set ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and raise ``cfg_req``. Hold all four until ``cfg_ack`` rises.
2. The block performs the access and raises ``cfg_ack``. For a read, ``cfg_rdata`` holds the value while ``cfg_ack`` is high.
3. You lower ``cfg_req``.
4. The block lowers ``cfg_ack``. You can start the next access in the next cycle, or stop ``cfg_clk`` until you do.

The access reaches the core through a two-flop synchronizer in each direction. ``cfg_ack`` rises at most eight ``cfg_clk`` cycles after the edge that raises ``cfg_req``, or after the end of a core reset that the request meets. A write changes the register at once, and a read returns the register as it stands. The search and merge use a copy of LANE_MASK, DEPTH_ENABLE, SPLIT_THRESHOLD, LAMBDA and REF_INDEX taken at the start of each CTU and held until its last CU has been sent. A write that was acknowledged before a CTU's start therefore applies to that CTU. A write that is still waiting for its acknowledge at a CTU's start may or may not apply to it.

Requests that meet
~~~~~~~~~~~~~~~~~~

A read or a write acts on the registers at one rising edge of ``clk``, which comes after the ``cfg_clk`` edge that raises ``cfg_req`` and before the edge that raises ``cfg_ack``. A read returns each bit as it stood before that edge. A stall at a ``clk`` edge sets CU_STALL at that same edge, because no register stands between ``cu_tready`` and the bit. An event that comes within an access's window therefore may or may not be seen by it, and the table gives the outcome of each event outside it.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a register write in the same ``clk`` cycle as a CTU's start
     - the CTU keeps the old value, and the next CTU gets the new one
   * - a write of 1 to RESET_SEEN in the cycle where a core reset sets it
     - the bit stays set
   * - a write of 1 to FRAME_ERROR in the cycle where a ``tlast`` sets it
     - the bit stays set
   * - a write of 1 to CU_STALL in the cycle where a stall sets it
     - the bit stays set
   * - a read of STATUS, or a write of 1 to CU_STALL, while the CU stream stalls
     - a stall at a ``clk`` edge before the ``cfg_clk`` edge that raises ``cfg_req`` is seen by the read and removed by the write, a stall after the edge that raises ``cfg_ack`` is not seen by the read and stays set after the write, and a stall in between may go either way
   * - two streams that present their row start in different cycles
     - the earlier waits, and all three are accepted together once the last one has arrived
   * - a request that arrives during a core reset
     - it waits and completes after the reset, against the reset values
   * - ``cfg_req`` raised again before ``cfg_ack`` has fallen
     - not allowed, and the outcome is not defined

Resets
------

Each reset is asserted and released through a synchronizer in its own domain, so both edges of ``rst_n`` and ``cfg_rst_n`` can come at any time. Hold ``rst_n`` low for at least 4 ``clk`` cycles and ``cfg_rst_n`` low for at least 4 ``cfg_clk`` cycles. At power-up, assert both.

Within four ``clk`` edges after ``rst_n`` falls, the block lowers ``mv_tready``, ``src_tready``, ``ref_tready`` and ``cu_tvalid`` at a clock edge, and only one cycle later does the logic behind them enter reset. They stay low until at least two edges after ``rst_n`` rises. A beat transferred up to that edge is taken by logic that is still running, and then lost with the rest of the CTU. No port completes a transfer while the logic behind it is in reset. On release, the logic leaves reset one cycle before the ports can accept a beat. ``cfg_ack`` behaves the same way in the ``cfg_clk`` domain.

A core reset alone does the following:

* It discards every CTU in flight, in the banks and in the streams. The ring base returns to its start.
* It restores LANE_MASK, DEPTH_ENABLE, SPLIT_THRESHOLD, LAMBDA, REF_INDEX, FRAME_ERROR, CU_STALL and CTU_COUNT to their reset values.
* It sets RESET_SEEN and adds one to RESET_COUNT.
* Each input stream then drops beats up to its next row start, so work resumes at the next CTU row, and its first CU carries ``cu_tuser``.
* A register access in progress completes after the reset.
* A write that acted before the reset is undone by it, even when ``cfg_ack`` rises after the reset.

A register port reset alone does the following:

* The core keeps running, and the CU stream goes on.
* The request in flight is abandoned. A write whose synchronized request reached the core before the reset has taken effect, and any other has not.
* RESET_SEEN and RESET_COUNT return to 0.
* FRAME_ERROR and CU_STALL keep their values.

You can start a register access, or present a stream beat, in the first cycle after a reset ends. A beat that you present from the release on is taken by the seventh ``clk`` edge after ``rst_n`` rises, a row start once all three streams present theirs. If you abandon a row at a core reset, present the next row's first beat no earlier than the first cycle after ``rst_n`` rises.

Throughput
----------

A CTU takes at most 8,000 ``clk`` cycles from the last CU of the previous CTU to its own last CU, when the inputs arrive as fast as the block takes them and ``cu_tready`` stays high. That covers one 2160p60 stream at 1.0 GHz. A stall on the CU stream holds the next search, because the search rewrites the results that the emission reads. A stall on an input stream holds the search until its transfer is in.

Scan
----

In functional use, hold ``scan_en`` and ``scan_mode`` at 0. For scan shift, hold both at 1 and run ``clk`` and ``cfg_clk`` at 100 MHz with the same waveform. The 16 chains run from ``scan_in[i]`` to ``scan_out[i]`` and differ in length by at most 5%. ``scan_out`` is 0 in functional use only until the chains are stitched in the layout, so don't rely on its value.
