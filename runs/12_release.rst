Release 1.0
===========

Release 1.0 hands the block to chip integration. Its layout is the one that ``make`` builds from commit b2a8a3c, and its release commit is ee63a71, which the release run judged. The commits after the layout commit up to 5446f8f, the last of this record, change only documents, run records, one comment in the layout check and ``runs/signoff.csv``, which sign-off compares but the build does not read. This record first named the release by a tag, which the repository does not carry. The block is not signed off, because the outline goal stands open.

Runs
----

Both runs were made on one clean checkout of the repository, with an empty home folder and 8 threads, one after the other.

.. list-table::
   :header-rows: 1

   * - command
     - commit
     - duration
     - exit
     - verdict
   * - ``make signoff SIGNOFF_OPTIONS=--record``
     - b2a8a3c
     - 51 min 29 s
     - 0
     - SIGNOFF OPEN, 28 passed, the outline goal open (record 11)
   * - ``signoff run signoff/tomah_me.toml --release``
     - ee63a71
     - 36 min 2 s
     - 1
     - SIGNOFF FAIL, 29 passed, the outline goal failed

The release run fails because a release allows no open item, and ``signoff/pending`` lists the outline goal and the starting utilization. Every other check passed, ``record`` among them, which compared 22 figures with the ones that record 11 wrote::

  PASS  mutants      2 of 2 items passed, 2145 s
  FAIL  goals        1 of 2 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF FAIL tomah_me (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults

At a release the mutant counts are those of the design's own bench, 28 of 30 over all modules and 15 of 20 in control logic, against 85% and 70%. The clock gate watch, an extra bench, adds ``search_seq.sv:122`` and other mutants outside a release (Tomah-ME verification, section Clock gate watch).

Hand-off
--------

``make handoff`` writes the hand-off into ``build/tomah_me/handoff/``. The text views that integration reads are committed in ``views/``, and sign-off's ``rebuilt`` check compared them with the ones just built in both runs. The other files stay build products, and ``release.txt`` gives their sizes and SHA-256. Every file is written without time stamps, so a rebuild of the same commit gives the same bytes.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``tomah_me.gds``
     - 120,777,138
     - 4018dba2e24d9e3eb8c368c95cdbbb4098eeb968d000cbbd6fc0524084654e91
   * - ``tomah_me.v``
     - 12,463,322
     - 9be913c187c4459772d36c25a788909da7e0ebc6a9d14e6b6a05c88570785ece
   * - ``tomah_me_slow.spef``, ``tomah_me_fast.spef``
     - 79,672,290
     - f632894ed42ad498aea92553fd3e5b9d4cd042c51cf974b02e2b5b9410fd7970
   * - ``views/tomah_me.lef``
     - 77,163
     - 7103dc9599cd4d2cec5a6f756a27bde8de5492d1d7dd03c9c166ba8681f4e089
   * - ``views/tomah_me_slow.lib``
     - 1,262,345
     - a5d73ee56261bc2ed881d6bf2d29a1e08ec3b9dfa84a73191a91a5de7a1e8d82
   * - ``views/tomah_me_fast.lib``
     - 1,255,279
     - 663e59ecf649cdf349f64c1035acae7d2f539d675bf6b1b285f942d8b800054d
   * - ``views/tomah_me_func.sdc``
     - 6,012
     - 7f16c22f7264904545d94ad7156189bbabe9af19fefb0763bb3768889b689574
   * - ``views/tomah_me_shift.sdc``
     - 4,469
     - d56448709eaad4d7548ba5671b68cc937e788e51947a0c446c36f913511d57e2

The two SPEF files are equal, because the kit has one set of extraction rules. The GDS checksum was seen twice, once from the repository's working build and once from the clean checkout of record 11.

Open at the release
-------------------

* The outline goal and the starting utilization (design review DR-3), the only failing item of both runs.
* Sign-off's RTL comparison rests on random cycles for 916 points, which ``make equivalence_lanes`` proves (record 08).
* The timing views' clock-to-output arcs need the chip's derate, and no mirrored copy has been checked (Tomah-ME integration notes, section Open items).
