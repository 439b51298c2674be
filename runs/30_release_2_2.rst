Release 2.2
===========

Release 2.2 hands integration a new base of all layers (record 29). It mends four V5 cuts at the north ends of narrow M5 straps of the power grid, which had M5 past them on one side alone against the kit's 11 nm on two opposite sides, and keeps release 2.1's function. REVISION reads 0x30. The outline, the signal pins, the supply pins and the abstract LEF are release 1.5's, byte for byte, so a copy drops into the slot of releases 1.5 to 2.1. Its layout commit is 01f40c9, from which ``make`` builds the layout, and its release commit is c786369. The commit between them adds run record 29, documents, ``runs/signoff.csv``, pictures and the text of the pending rows, and builds the same DEF and GDS.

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
     - 01f40c9
     - 44 min 33 s
     - 0
     - SIGNOFF PASS, 30 passed (record 29)
   * - ``signoff run signoff/tomah_me.toml --release -j 8``
     - c786369
     - 21 min 18 s
     - 0
     - SIGNOFF PASS, 31 passed

The release run compared the figures with the ones that the closing run wrote, and at a release the mutant counts are those of the design's own bench, 27 of 30 over all modules and 16 of 20 in control logic, against 85% and 70%::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      9 of 9 items passed, 2 s
  PASS  frozen       4 of 4 items passed, 154 s
  PASS  gatesim      24 of 24 items passed, 955 s
  PASS  drc          3 of 3 items passed, 1117 s
  PASS  ir           2 of 2 items passed, 1185 s
  PASS  mutants      2 of 2 items passed, 1269 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS tomah_me: 31 passed; not applicable: antenna, levels, faults

Sign-off judges only rows keyed by its own checks, so the project's three rows in ``signoff/pending`` (``start_utilization``, ``clock_spacing`` and ``clock_buffer_power``) did not fail the release run. They stay unmet although sign-off passes, and the README keeps them in view.

CI (``.ci/run`` on a clean clone of c786369 with an empty home folder) passed all 23 steps in 13 minutes 44 seconds on 6 threads, beside the release run on 8 threads.

Hand-off
--------

``make handoff`` writes the hand-off into ``build/tomah_me/handoff/``. The text views that integration reads are committed in ``views/``, and sign-off's ``rebuilt`` check compared them with the ones just built in the closing and release runs. The other files stay build products, and ``release.txt`` gives their sizes and SHA-256. Every checksum was the same in the repository's own build and in the clean checkout. The abstract LEF is release 1.5's byte for byte (record 24), so the chip's floorplan needn't change. The slow and fast SPEF are one file, because the kit gives one RC corner.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``tomah_me.gds``
     - 123,563,702
     - 10522974170839aea124b26db8cdf448b76fab6882a50a85fc9285004d1ef022
   * - ``tomah_me.v``
     - 12,005,940
     - c5cdf47a4e9f78641bc0b7205ae43f08d4fe8b3eb789942b54907661719124d6
   * - ``tomah_me_slow.spef``, ``tomah_me_fast.spef``
     - 115,051,022
     - a43bcc04f8c044625f49a095828cd8163edefb3fc30fa95a9e21d7a627ad2bf2
   * - ``tomah_me.lef``
     - 77,673
     - 9a968fe15527748286891d8694333268a59aa6e2c291d0961c21cab1499f15a1
   * - ``tomah_me_slow.lib``
     - 1,243,921
     - de9bb82ff3e59f7805a03ac29e49da386acba66bb6e0c611d42494d5d601caa7
   * - ``tomah_me_fast.lib``
     - 1,236,823
     - 084ea4851aab9d5790b1f2f236ccdd9a25065a3240b0d740b03560c6c6e3221a
   * - ``tomah_me_shift_slow.lib``
     - 1,243,322
     - d5c581923d48bd63bbe37d36a4177f61190c2e2a7a9f059ee274e3733566239a
   * - ``tomah_me_shift_fast.lib``
     - 1,236,224
     - df9567509a07207a184e860d66d67790186d2b18256479693eddfc7c5899b9b7
   * - ``tomah_me_func_slow.sdc``
     - 6,306
     - d04d2e894fc5940777cfce71293e72066bd9c42f6760bc5f8f3744fc05082b0f
   * - ``tomah_me_func_fast.sdc``
     - 6,222
     - 9528db632995e61f54aff869996b4c640ddefdab6696bfbad98917b1e7c3c920
   * - ``tomah_me_shift_slow.sdc``
     - 4,715
     - ec77ec91638a8dd1f6bb3a79627dc7fe0d9121ceb239822466ac5a4db1a54b4d
   * - ``tomah_me_shift_fast.sdc``
     - 4,659
     - 38b47b2f935441f73adda54a6628df89d05abfa5315d5026997969c4b18049de

Release 2.1 stays buildable: its release commit c02406d, built in a worktree of its own, gave all 13 hand-off files with the SHA-256 of record 28 (record 29).
