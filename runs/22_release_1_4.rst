Release 1.4
===========

Release 1.4 hands integration the block of release 1.3 with 42 spare cell groups and an eight-bit revision field, REVISION at INFO[15:8], in its base layers, and a metal-only ECO stage that a drill ran once on the base (record 21). The function changes only by the revision field, which reads 0x00, and the outline, pins, layers and abstract LEF are those of release 1.3. Its layout is the one that ``make`` builds from commit c479971, and its release commit is 3924be0. The commits between them add the views of that layout, the ECO stage and its drill, checks and their tools, documents, run records and ``runs/signoff.csv``, and build the same DEF and GDS.

Runs
----

Both runs were made on one clean checkout of the repository, in a folder beside the shared tree, with an empty home folder and 8 threads, one after the other.

.. list-table::
   :header-rows: 1

   * - command
     - commit
     - duration
     - exit
     - verdict
   * - ``make signoff SIGNOFF_OPTIONS=--record``
     - 6683097
     - 34 min 5 s
     - 0
     - SIGNOFF PASS, 29 passed (record 21)
   * - ``signoff run signoff/tomah_me.toml --release -j 8``
     - 3924be0
     - 19 min 36 s
     - 0
     - SIGNOFF PASS, 30 passed

A first closing run, on commit c070432 and its layout F, had ended in SIGNOFF PASS with 28 checks in 30 minutes 11 seconds, in a folder away from the shared tree, where ``lock`` was not applicable. It measured F's clock buffers over their bound, which led to the layout of release 1.4 (record 21).

Both completed runs ended in SIGNOFF PASS. The release run compared the figures with the ones that the closing run wrote, and at a release the mutant counts are those of the design's own bench, 28 of 30 over all modules and 15 of 20 in control logic, against 85% and 70%::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      9 of 9 items passed, 2 s
  PASS  mutants      2 of 2 items passed, 1167 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS tomah_me: 30 passed; not applicable: frozen, antenna, levels, faults

Sign-off judges only rows keyed by its own checks, so the project's two rows in ``signoff/pending`` did not fail the release run. The 52% starting utilization and the SS views' minimum period of ``cfg_clk`` stay unmet although sign-off passes. Their rows and the README keep them in view.

CI (``.ci/run`` on a clean clone with an empty home folder) passed all 22 steps in 11 minutes 32 seconds on 8 threads at the release commit 3924be0.

Hand-off
--------

``make handoff`` writes the hand-off into ``build/tomah_me/handoff/``. The text views that integration reads are committed in ``views/``, and sign-off's ``rebuilt`` check compared them with the ones just built in the closing and release runs. The other files stay build products, and ``release.txt`` gives their sizes and SHA-256. Every checksum was the same in the repository's own build and in the clean checkout.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``tomah_me.gds``
     - 122,476,916
     - 660a0bd50c4a2c612b63ec2a2d030a948ef42192194f2b6dc7ee0790a72a23f7
   * - ``tomah_me.v``
     - 12,010,763
     - 2e6235062ac9c92f274deb31351d43d8873566f2694bae96b37f5126c38abf66
   * - ``tomah_me_slow.spef``, ``tomah_me_fast.spef``
     - 115,214,689
     - 57bd31c63ec670ec61228bbf7507d10baa85c741bbc18568f89b0b203e894581
   * - ``views/tomah_me.lef``
     - 77,673
     - 9a968fe15527748286891d8694333268a59aa6e2c291d0961c21cab1499f15a1
   * - ``views/tomah_me_slow.lib``
     - 1,243,892
     - 907869ba7f2b805063a5a89cd29283f941e1c9861dfed2b72b95df3ab6b9ce17
   * - ``views/tomah_me_fast.lib``
     - 1,237,316
     - 6033a39c1fa243b3d5790984dc730123ca965398e59cab111d1fe670efc77bb3
   * - ``views/tomah_me_shift_slow.lib``
     - 1,243,291
     - 63db52df5173ed9eb95cbb5f3e1227d6d05c769db76ffbc87188db48e2385d36
   * - ``views/tomah_me_shift_fast.lib``
     - 1,236,718
     - 22a1d5efac7d975c4a4950cb1911951f98e515b6c206bfd8e6504a3c2ef9b6e6
   * - ``views/tomah_me_func_slow.sdc``
     - 6,120
     - 502d59a4bcdf07877b8e83df68f8310a4484952368756861f06c4177494649e8
   * - ``views/tomah_me_func_fast.sdc``
     - 6,258
     - 7ca2808e1144abaa55cbe1a0bd15a0a7637482b43bd8cbdc560a89bee603ba41
   * - ``views/tomah_me_shift_slow.sdc``
     - 4,591
     - a7451cc7b9e6cac5f56a3481919d9dc7ab970468cceedea9e2224e3fea5be91e
   * - ``views/tomah_me_shift_fast.sdc``
     - 4,683
     - 52c9455f5629a6c0eb85e6db044318f892749eec99f259d129fc8aef0bea569f

The abstract LEF has the SHA-256 of release 1.3's (record 20), so the chip's floorplan needn't change.

Release 1.3
-----------

To show that release 1.3 still builds from its commits, a clean worktree of its layout commit 82fd489 ran ``make eco`` with 8 threads, and a worktree of its release commit fded9e0 then ran ``make eco handoff`` on the same build folder, which kept the stages whose inputs were the same and rebuilt the rest. Every hand-off file came out with the size and SHA-256 of record 20, the GDS as 96ac514fb3cfab840888299b24e7d05d85c8a70a95228ad219d3c4522ceb4f6e. No sign-off was run on that rebuild.

Open at the release
-------------------

* The 52% starting utilization, at 50.9% and at most 51.3% at 5:1 over the upright bank (design review DR-3), a row of the project's own in ``signoff/pending``.
* The SS timing views' minimum period of ``cfg_clk``, 472.17 ps against 466.82 ps on the netlist (1.15% against 1%), on the safe side, a row of the project's own in ``signoff/pending`` (record 21).
* The VDD drop of 1.96% leaves the chip 0.04 points of the 2% limit (record 21).
* The flow's worst setup in ``shift`` at SS reads 2.1 ps under sign-off's, traced to reference registers 2.2 ps apart in late arrival (record 21).
* The views' minimum pulse widths are the layout tool's, more pessimistic than sign-off's own check (Tomah-ME integration notes, section Open items).
* Sign-off's RTL comparison rests on random cycles for 105 points, which ``make equivalence_lanes`` proves (record 08).
* The drill is not released. Its edit list, RTL, configuration and record stay in the repository.
