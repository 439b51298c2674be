Release 1.1
===========

Release 1.1 hands the block to chip integration on the outline of record 13, a 5:1 die of 423.90 x 84.78 um within the area goal. Its layout is the one that ``make`` builds from commit ccf530f, and its release commit is fa94fa0, which adds the figure record of the closing sign-off. The commits between them add the committed hand-off views and change only documents, run records, the GDS read-back check, ``signoff/pending`` and ``runs/signoff.csv``, none of which the build reads.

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
     - 1bc067e
     - 60 min 33 s
     - 0
     - SIGNOFF PASS, 29 passed (record 14)
   * - ``signoff run signoff/tomah_me.toml --release -j 8``
     - fa94fa0
     - 38 min 53 s
     - 0
     - SIGNOFF PASS, 30 passed

Both runs ended in SIGNOFF PASS. The release run compared 22 figures with the ones that the closing run wrote, and at a release the mutant counts are those of the design's own bench, 28 of 30 over all modules and 15 of 20 in control logic, against 85% and 70%::

  PASS  mutants      2 of 2 items passed, 2302 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS tomah_me: 30 passed; not applicable: frozen, antenna, levels, faults

The release run did not fail on the project's own row in ``signoff/pending``, because sign-off judges only rows keyed by its own checks. The 52% starting utilization therefore stays unmet although the block is signed off. Its row and the layout check, which lists the miss, keep it in view (design review DR-3).

Hand-off
--------

``make handoff`` writes the hand-off into ``build/tomah_me/handoff/``. The text views that integration reads are committed in ``views/``, and sign-off's ``rebuilt`` check compared them with the ones just built in both runs. The other files stay build products, and ``release.txt`` gives their sizes and SHA-256. Every file is written without time stamps, so a rebuild of the same commit gives the same bytes. The GDS checksum was seen three times: in the repository's own build, in the discovery run of record 13 and in the closing sign-off.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``tomah_me.gds``
     - 121,643,436
     - 73e12cef853671ec8a6f7e349feefeb0a3197a5f2ee14f66cd94cc96a8f5712c
   * - ``tomah_me.v``
     - 12,463,868
     - b7168090b6544ef72c86617301239c621df4ecd940cb9e5cda42e5648adc956f
   * - ``tomah_me_slow.spef``, ``tomah_me_fast.spef``
     - 83,342,538
     - b531d51013329ae4cfc29cda13420aa3ec3ff16f52581e22c4a5ca20e85b18a9
   * - ``views/tomah_me.lef``
     - 77,658
     - c6ce0fa5c0217c8e2fc400f7ebd445e0360933d5bbb22af48ed8835eae83cc3b
   * - ``views/tomah_me_slow.lib``
     - 1,269,080
     - 9281ea5f8f41b221d2b6380b5094036e97b872a0088539451a4c2b5fe7883aa5
   * - ``views/tomah_me_fast.lib``
     - 1,253,841
     - a8dd70f0f9532e9a957ea64b2ebfea16f20fec193945c4c2ebaeef6c483e138e
   * - ``views/tomah_me_func.sdc``
     - 6,066
     - b0938c98c7902830ec56889fdb422fe454acf592510def390a6bbd56969b7e30
   * - ``views/tomah_me_shift.sdc``
     - 4,505
     - ed82cf8ce138d0e420f89b670b6f449430eb069077cd72be7487362001e83967

The two SPEF files are equal, because the kit has one set of extraction rules.

Release 1.0
-----------

Release 1.0 was named by a tag that the repository does not carry, so it is now named by its commits: layout commit b2a8a3c and release commit ee63a71 (record 12). To show that it still builds from its commit, a clean clone was checked out at 5446f8f, the last commit of its records, and ``make eco`` and ``make handoff`` were run there with 8 threads and no home folder. Every hand-off file came out with the size and SHA-256 of record 12, the GDS as 4018dba2e24d9e3eb8c368c95cdbbb4098eeb968d000cbbd6fc0524084654e91 and the netlist as 9be913c187c4459772d36c25a788909da7e0ebc6a9d14e6b6a05c88570785ece. No sign-off was run on that rebuild.

Open at the release
-------------------

* The 52% starting utilization, at 51.0% and at most 51.3% at 5:1 over the upright bank (design review DR-3), a row of the project's own in ``signoff/pending``.
* Sign-off's RTL comparison rests on random cycles for 923 points, which ``make equivalence_lanes`` proves (record 08).
* The timing views' clock-to-output arcs need the chip's derate, and no mirrored copy has been checked (Tomah-ME integration notes, section Open items).
