Release 2.0
===========

Release 2.0 hands integration a new base of all layers (record 25). It carries release 1.5's function, STATUS[3] CU_STALL, in the design's own logic, sets REVISION to 0x10, feeds every rail end of the power grid from an M5 strap of each net, and has every spare group whole. The outline, the signal pins, the supply pins and the abstract LEF are release 1.5's, byte for byte, so a copy drops into release 1.5's slot. Its layout commit is 9640a9b, from which ``make`` builds the layout, and its release commit is 3249c93. The commits between them add run records, documents, ``runs/signoff.csv``, pictures, the pending rows of the open targets and a directory fix of ``make spare_leakage``, and build the same DEF and GDS.

Runs
----

Both runs were made on one clean checkout of the repository in a folder beside it, with an empty home folder and 8 threads, one after the other.

.. list-table::
   :header-rows: 1

   * - command
     - commit
     - duration
     - exit
     - verdict
   * - ``make signoff SIGNOFF_OPTIONS=--record``
     - 9640a9b
     - 71 min 44 s
     - 0
     - SIGNOFF PASS, 30 passed (record 25)
   * - ``signoff run signoff/tomah_me.toml --release -j 8``
     - 3249c93
     - 34 min 13 s
     - 0
     - SIGNOFF PASS, 31 passed

The release run compared the figures with the ones that the closing run wrote, and at a release the mutant counts are those of the design's own bench, 28 of 30 over all modules and 15 of 20 in control logic, against 85% and 70%::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  rebuilt      9 of 9 items passed, 5 s
  PASS  frozen       4 of 4 items passed, 324 s
  PASS  gatesim      24 of 24 items passed, 1507 s
  PASS  ir           2 of 2 items passed, 1805 s
  PASS  mutants      2 of 2 items passed, 2032 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS tomah_me: 31 passed; not applicable: antenna, levels, faults

A first start of the release run, on the clean checkout before it had moved from 9640a9b to 3249c93, was stopped after 4 s, with only ``lock`` run.

Sign-off judges only rows keyed by its own checks, so the project's three rows in ``signoff/pending`` (``start_utilization``, ``clock_spacing`` and ``grid_row_end``) did not fail the release run. They stay unmet although sign-off passes, and the README keeps them in view.

CI (``.ci/run`` on a clean clone of 9640a9b with an empty home folder) passed all 23 steps in 23 minutes 40 seconds on 6 threads, beside the closing run on 8 threads. The release commit changes nothing that CI runs.

Hand-off
--------

``make handoff`` writes the hand-off into ``build/tomah_me/handoff/``. The text views that integration reads are committed in ``views/``, and sign-off's ``rebuilt`` check compared them with the ones just built in the closing and release runs. The other files stay build products, and ``release.txt`` gives their sizes and SHA-256. Every checksum was the same in the repository's own build and in the clean checkout. The abstract LEF is release 1.5's byte for byte (record 24), so the chip's floorplan needn't change. The slow and fast SPEF are one file, because the kit gives one RC corner.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``tomah_me.gds``
     - 123,614,988
     - 6063b4b9cef9fa21956b899d7bd68fd6a06f1d0d90946e0bd0cb7eb6ff687b9c
   * - ``tomah_me.v``
     - 12,286,938
     - 64da02867361418788d79118c32977f23b060832fd61bf899c54a6ea3867f158
   * - ``tomah_me_slow.spef``, ``tomah_me_fast.spef``
     - 115,257,101
     - 06c14ab2ee3c04f27aa6b8b7863614a343a3dc72585b30ac118faa8eed0b4d3d
   * - ``tomah_me.lef``
     - 77,673
     - 9a968fe15527748286891d8694333268a59aa6e2c291d0961c21cab1499f15a1
   * - ``tomah_me_slow.lib``
     - 1,244,420
     - ab4746989d81f89f58a7b2674f096a9105759f6271f7746db3fa735fd41475c0
   * - ``tomah_me_fast.lib``
     - 1,238,294
     - dad8374547d8d1ee25b09ff09f95752f19e4e0a2a895e4fae7b31959404a036f
   * - ``tomah_me_shift_slow.lib``
     - 1,243,825
     - af8536c0c73e3ddb43e0fed08e0638828c0930d4aa9bf5cf80c2871fb408a185
   * - ``tomah_me_shift_fast.lib``
     - 1,237,689
     - 363ffd673f93f8d3c01ce6f3674afe92202c7ca132f98a7d414b30e404e2613c
   * - ``tomah_me_func_slow.sdc``
     - 6,168
     - 1deb4ab6ed42ed510ae9bcc0cf3d8e38c990798815aa5082f9d54c92b3d31308
   * - ``tomah_me_func_fast.sdc``
     - 6,120
     - f3ce8d50070b5f760dffe2610c99274805fec99b127c9fb88625a2997eeb04e3
   * - ``tomah_me_shift_slow.sdc``
     - 4,623
     - 90ea12d238c691f50fc2ad34e0f5843d9bea577879de46d798458890ab578fec
   * - ``tomah_me_shift_fast.sdc``
     - 4,591
     - 81992ac8796150e2f0fdad3e9672eaa81fca79b213882b19858049fc5397a78b

Release 1.5 stays buildable: its release commit 22797df, built in a worktree of its own, gave all 13 hand-off files with the SHA-256 of record 24 (record 25).
