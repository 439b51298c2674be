Release 2.1
===========

Release 2.1 hands integration a new base of all layers (record 27). It mends two defects of release 2.0 in the RTL: a ``tuser`` inside a transfer stops every input stream at the edge that takes it, and a register port reset no longer reloads the read data crossing under a read that still completes. REVISION reads 0x20. The outline, the signal pins, the supply pins and the abstract LEF are release 1.5's, byte for byte, so a copy drops into the slot of releases 1.5 and 2.0. Its layout commit is cbe0a8a, from which ``make`` builds the layout, and its release commit is c02406d. The commit between them adds run record 27, documents, ``runs/signoff.csv``, pictures and the text of one pending row, and builds the same DEF and GDS.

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
     - cbe0a8a
     - 36 min 21 s
     - 0
     - SIGNOFF PASS, 30 passed (record 27)
   * - ``signoff run signoff/tomah_me.toml --release -j 8``
     - c02406d
     - 18 min 37 s
     - 0
     - SIGNOFF PASS, 31 passed

The release run compared the figures with the ones that the closing run wrote, and at a release the mutant counts are those of the design's own bench, 27 of 30 over all modules and 16 of 20 in control logic, against 85% and 70%::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      9 of 9 items passed, 2 s
  PASS  frozen       4 of 4 items passed, 166 s
  PASS  gatesim      24 of 24 items passed, 866 s
  PASS  ir           2 of 2 items passed, 1080 s
  PASS  mutants      2 of 2 items passed, 1107 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS tomah_me: 31 passed; not applicable: antenna, levels, faults

A first start of the release run, on the clean checkout before it had moved from cbe0a8a to c02406d, was stopped after about 3 s, with only ``lock`` and ``rebuilt`` run.

Sign-off judges only rows keyed by its own checks, so the project's three rows in ``signoff/pending`` (``start_utilization``, ``clock_spacing`` and ``hold_buffers``) did not fail the release run. They stay unmet although sign-off passes, and the README keeps them in view.

CI (``.ci/run`` on a clean clone of c02406d with an empty home folder) passed all 23 steps in 12 minutes 7 seconds on 6 threads, beside the release run on 8 threads.

Hand-off
--------

``make handoff`` writes the hand-off into ``build/tomah_me/handoff/``. The text views that integration reads are committed in ``views/``, and sign-off's ``rebuilt`` check compared them with the ones just built in the closing and release runs. The other files stay build products, and ``release.txt`` gives their sizes and SHA-256. Every checksum was the same in the repository's own build and in the clean checkout. The abstract LEF is release 1.5's byte for byte (record 24), so the chip's floorplan needn't change. The slow and fast SPEF are one file, because the kit gives one RC corner.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``tomah_me.gds``
     - 123,758,808
     - 520fcbb29f5c99f7d415e23077f7666c2cbd6b4c545cfd8d5e0cc90c83192fa9
   * - ``tomah_me.v``
     - 12,089,980
     - ddf2a00ec6a8069cf5b4224f4a3e4d92dcda54d5be4fa0589b6c64b0e49ab7c6
   * - ``tomah_me_slow.spef``, ``tomah_me_fast.spef``
     - 115,907,260
     - 0fc452d3d5f2c889b7e1657b51f087baa3ba34d2b58c602ea9661e1fa06b1786
   * - ``tomah_me.lef``
     - 77,673
     - 9a968fe15527748286891d8694333268a59aa6e2c291d0961c21cab1499f15a1
   * - ``tomah_me_slow.lib``
     - 1,248,934
     - 44d8535d78b3de774af1bbd153462009b8e825f7d871a9d6a7a2133a4f9f09f8
   * - ``tomah_me_fast.lib``
     - 1,243,541
     - 28b67582389a960ac2618028e2c6bbdf679a1b80cf3ca54f07b23c6914425956
   * - ``tomah_me_shift_slow.lib``
     - 1,248,334
     - a53b813d640500331242b54f1a7e88222fab0f963aabe827e0a93be7e94cdebf
   * - ``tomah_me_shift_fast.lib``
     - 1,242,941
     - 50352223adbb69e705e80af14a86ea182a9d32bad433725d6d7653d971fda798
   * - ``tomah_me_func_slow.sdc``
     - 6,246
     - 178ab186dc274395b0ab44c1b2708f580d84dff9499527ac02dfa41b3e4d7411
   * - ``tomah_me_func_fast.sdc``
     - 6,144
     - 4fe8ca8fd4ff51a3bd223b7bbfd6a72075a19e41350186fa878077b3e3a53ca1
   * - ``tomah_me_shift_slow.sdc``
     - 4,675
     - 08a35a17c2aba802928845be6d698a02eb21d28304694ccadc4117fd520c35ed
   * - ``tomah_me_shift_fast.sdc``
     - 4,607
     - 188a359f60d04cc284335e64809445f8927264fa71e9fea30265073e83f1b533

Release 2.0 stays buildable: its release commit 3249c93, built in a worktree of its own, gave all 13 hand-off files with the SHA-256 of record 26 (record 27).
