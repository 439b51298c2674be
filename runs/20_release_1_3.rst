Release 1.3
===========

Release 1.3 hands integration the block of release 1.2 with its port budgets counted from each corner's reference register, timing views of both modes that carry sign-off's derates and are held to the netlist over a grid of transitions and loads, a standalone SDC for each mode at each corner, and an abstract that declares SYMMETRY Y (record 19). The logic, outline, pins and layers are those of release 1.2, and only the M9 straps moved, 0.104 um east. Its layout is the one that ``make`` builds from commit 82fd489, and its release commit is fded9e0, which adds the figure record of the closing sign-off. The commits between them change the hand-off views, their generator and their checks, documents, run records and ``runs/signoff.csv``, and build the same DEF and GDS.

Runs
----

All runs were made on one clean checkout of the repository, with an empty home folder and 8 threads, one after the other.

.. list-table::
   :header-rows: 1

   * - command
     - commit
     - duration
     - exit
     - verdict
   * - ``make signoff SIGNOFF_OPTIONS=--record``
     - 2ceb147
     - stopped after 22 min
     - stopped
     - ``rebuilt`` failed on the per-corner constraint copies in the hand-off folder (record 19)
   * - ``make signoff SIGNOFF_OPTIONS=--record``
     - c7f26f2
     - 27 min 56 s
     - 0
     - SIGNOFF PASS, 29 passed (record 19)
   * - ``signoff run signoff/tomah_me.toml --release -j 8``
     - fded9e0
     - 16 min 30 s
     - 0
     - SIGNOFF PASS, 30 passed

A release run was first started on c7f26f2, because the checkout to the release commit had stopped at the figure file that the closing run had written, and it was stopped after 5 seconds, after ``lock`` and ``rebuilt``. The file equalled the committed one, so the checkout was made again and the release run started on fded9e0.

Both completed runs ended in SIGNOFF PASS. The release run compared the figures with the ones that the closing run wrote, and at a release the mutant counts are those of the design's own bench, 28 of 30 over all modules and 15 of 20 in control logic, against 85% and 70%::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      9 of 9 items passed, 1 s
  PASS  mutants      2 of 2 items passed, 982 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS tomah_me: 30 passed; not applicable: frozen, antenna, levels, faults

Sign-off judges only rows keyed by its own checks, so the project's two rows in ``signoff/pending`` did not fail the release run. The clock buffer power at TT (6.09 mW against 6.0 mW) and the 52% starting utilization stay unmet although sign-off passes. Their rows and the README keep them in view.

Hand-off
--------

``make handoff`` writes the hand-off into ``build/tomah_me/handoff/``. The text views that integration reads are committed in ``views/``, and sign-off's ``rebuilt`` check compared them with the ones just built in the closing and release runs. The other files stay build products, and ``release.txt`` gives their sizes and SHA-256. Every checksum was the same in the repository's own build and in the clean checkout.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``tomah_me.gds``
     - 120,584,020
     - 96ac514fb3cfab840888299b24e7d05d85c8a70a95228ad219d3c4522ceb4f6e
   * - ``tomah_me.v``
     - 11,991,154
     - df59bc9f640f02c71d7011b12dbf187f05a020b1902d31d69150dc6ac3be1782
   * - ``tomah_me_slow.spef``, ``tomah_me_fast.spef``
     - 112,364,971
     - 2ff9c0049c12bee45ddce5afa539bcb43bbe6116c222b4d1e8a75f41ef881efe
   * - ``views/tomah_me.lef``
     - 77,673
     - 9a968fe15527748286891d8694333268a59aa6e2c291d0961c21cab1499f15a1
   * - ``views/tomah_me_slow.lib``
     - 1,246,942
     - 999d73fa96e6a88eb7025b8552f314f50727d720a6035deaae9f24b2e93dc7ec
   * - ``views/tomah_me_fast.lib``
     - 1,238,688
     - b92cb828bd5b66c3625aac0847d0bc703adec85ede7496dcd3ef4e06d46e7947
   * - ``views/tomah_me_shift_slow.lib``
     - 1,246,296
     - e2757e8de5eb714a2e745da155bb22cd1f0b23b926fca31e27fae473e7ae19f9
   * - ``views/tomah_me_shift_fast.lib``
     - 1,238,060
     - 681b1e5f25bdaae987e55d8188388e956940b7754ae394f2c4f2a05e4a498479
   * - ``views/tomah_me_func_slow.sdc``
     - 6,246
     - 3278609af8b0e1dd99c48f354078dc5177c5a7bcf4a39767df3c4abcf8a517ec
   * - ``views/tomah_me_func_fast.sdc``
     - 6,120
     - 9323fad8138816b8570d9fbe8d918e2481bb6010ee47d126701c11e9089c899a
   * - ``views/tomah_me_shift_slow.sdc``
     - 4,675
     - 0586552563a013fe8d2062775ae22dd0fadd97139bccc17cf71c217fc39f0156
   * - ``views/tomah_me_shift_fast.sdc``
     - 4,591
     - 3a6b4821a466a4cbdcbde52ffe7522a6d1f4f43bf39cd59f2a05abdc2775cd17

The two SPEF files are equal, because the kit has one set of extraction rules. They now come from OpenROAD's extraction with the kit's via resistance, and their date line is left empty, so that a rebuild gives the same bytes.

Release 1.2
-----------

To show that release 1.2 still builds from its commit, a clean checkout of its release commit e20115c ran ``make eco handoff`` with 8 threads and an empty home folder, in 6 minutes 50 seconds. Every hand-off file came out with the size and SHA-256 of record 18, the GDS as 6c97a1040611a91573eea4c612981dd363286d73f43aa06b97a03b22ca987f47. No sign-off was run on that rebuild.

Open at the release
-------------------

* The clock buffer power at TT, 6.09 mW against the 6.0 mW of release 1.2's target, a row of the project's own in ``signoff/pending`` (records 17 and 19). It meets release 1.3's bound of 6.10 mW.
* The 52% starting utilization, at 51.0% and at most 51.3% at 5:1 over the upright bank (design review DR-3), a row of the project's own in ``signoff/pending``.
* The flow's worst setup at SS reads 5.0 ps below sign-off's, traced to gates with tied inputs, which the layout stages time as switching together (record 19).
* The views' minimum pulse widths are the layout tool's, more pessimistic than sign-off's own check, and for ``clk`` the standalone SDCs name a reference register 0.03 ps from sign-off's (Tomah-ME integration notes, section Open items).
* Sign-off's RTL comparison rests on random cycles for 116 points, which ``make equivalence_lanes`` proves (record 08).
