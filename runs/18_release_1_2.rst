Release 1.2
===========

Release 1.2 hands integration the block of release 1.1 with its clock tree and hold repair rebuilt for power (record 17). The outline, margins, pins, layers and logic are those of release 1.1. Its layout is the one that ``make`` builds from commit 01f505d, and its release commit is e20115c, which adds the figure record of the closing sign-off. The commits between them add the views of that layout and change only documents, run records, ``signoff/pending`` and ``runs/signoff.csv``, none of which the build reads.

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
     - c72085e
     - 39 min 36 s
     - 0
     - SIGNOFF PASS, 29 passed (record 17)
   * - ``signoff run signoff/tomah_me.toml --release -j 8``
     - e20115c
     - 25 min 2 s
     - 0
     - SIGNOFF PASS, 30 passed

A release run was first started by mistake on c72085e, before the checkout had taken the release commit, and was stopped within seconds, after the lock check. Both runs of the table ended in SIGNOFF PASS. The release run compared the figures with the ones that the closing run wrote, and at a release the mutant counts are those of the design's own bench, 28 of 30 over all modules and 15 of 20 in control logic, against 85% and 70%::

  PASS  mutants      2 of 2 items passed, 1489 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS tomah_me: 30 passed; not applicable: frozen, antenna, levels, faults

Sign-off judges only rows keyed by its own checks, so the project's two rows in ``signoff/pending`` did not fail the release run. The clock buffer power at TT (6.10 mW against 6.0 mW) and the 52% starting utilization stay unmet although sign-off passes. Their rows and the README keep them in view.

Hand-off
--------

``make handoff`` writes the hand-off into ``build/tomah_me/handoff/``. The text views that integration reads are committed in ``views/``, and sign-off's ``rebuilt`` check compared them with the ones just built in both runs. The other files stay build products, and ``release.txt`` gives their sizes and SHA-256. The GDS checksum was the same in the repository's own build and in the closing sign-off's clean checkout.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``tomah_me.gds``
     - 121,268,844
     - 6c97a1040611a91573eea4c612981dd363286d73f43aa06b97a03b22ca987f47
   * - ``tomah_me.v``
     - 11,988,271
     - ac37a0fe3d99f090c92f470b515aea42f19c8a19515870b9af27de3a91fdaa93
   * - ``tomah_me_slow.spef``, ``tomah_me_fast.spef``
     - 82,485,768
     - 0bbfdeec39e2ae869ee06b27299ec4b130efc1b280b0445ff8b8b6ee7b0047b2
   * - ``views/tomah_me.lef``
     - 77,658
     - c6ce0fa5c0217c8e2fc400f7ebd445e0360933d5bbb22af48ed8835eae83cc3b
   * - ``views/tomah_me_slow.lib``
     - 1,252,726
     - 49383bb1392e71d2981ec7d9a603afbb553e46ecee0e7ed2875b99343eb9ab84
   * - ``views/tomah_me_fast.lib``
     - 1,249,343
     - d2cda1565d45c44ac15fc2151d2339f6cc291000a33dc6bdbd869b5572cce7da
   * - ``views/tomah_me_func.sdc``
     - 6,030
     - 5e63fddbe09704b90a06793d7ea54810fb3511807cdf1b7ea207f3c2288bca56
   * - ``views/tomah_me_shift.sdc``
     - 4,481
     - 135cbd5867fb400cf7cacc7955861ee04cb85b6ecaf32bc34cc6fe02f503678f

The two SPEF files are equal, because the kit has one set of extraction rules.

Release 1.1
-----------

To show that release 1.1 still builds from its commit, a clean clone was checked out at its release commit fa94fa0, and ``make eco handoff`` was run there with 8 threads and an empty home folder, in 8 minutes 14 seconds. Every hand-off file came out with the size and SHA-256 of record 15, the GDS as 73e12cef853671ec8a6f7e349feefeb0a3197a5f2ee14f66cd94cc96a8f5712c. No sign-off was run on that rebuild.

Open at the release
-------------------

* The clock buffer power at TT, 6.10 mW against 6.0 mW, a row of the project's own in ``signoff/pending`` (record 17).
* The 52% starting utilization, at 51.0% and at most 51.3% at 5:1 over the upright bank (design review DR-3), a row of the project's own in ``signoff/pending``.
* Sign-off's worst hold slack of +4.5 ps at FF on the register port's inputs, where the flow and sign-off count the budget from different registers (record 17).
* Sign-off's RTL comparison rests on random cycles for 923 points, which ``make equivalence_lanes`` proves (record 08).
* The timing views' clock-to-output arcs need the chip's derate, and no mirrored copy has been checked (Tomah-ME integration notes, section Open items).
