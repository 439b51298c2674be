Release 1.5
===========

Release 1.5 hands integration metal revision 0x01 of release 1.4's base layers (record 23). It adds STATUS[3] CU_STALL, which notes that the encoder held a CU beat, and sets REVISION to 0x01, with 13 spare cells and a tie cell wired in the metal and via masks alone. The outline, pins, layers and abstract LEF are those of release 1.4. Its base is release 1.4's layout commit c479971, whose layout ``make`` still builds from release 1.4's RTL, constraints and stage scripts, and its layout commit is 6167f38, from which ``make`` builds the base and then the metal revision. Its release commit is 22797df. The commits between them add run records, documents, ``runs/signoff.csv`` and the analysis scripts' handling of the spares in use, and build the same DEF and GDS.

Runs
----

Both runs were made on one clean checkout of the repository, in folders beside the shared tree, with an empty home folder and 8 threads, one after the other.

.. list-table::
   :header-rows: 1

   * - command
     - commit
     - duration
     - exit
     - verdict
   * - ``make signoff SIGNOFF_OPTIONS=--record``
     - 6167f38
     - 40 min 17 s
     - 0
     - SIGNOFF PASS, 31 passed (record 23)
   * - ``signoff run signoff/tomah_me.toml --release -j 8``
     - 22797df
     - 15 min 29 s
     - 0
     - SIGNOFF PASS, 31 passed

A first closing run, on commit 207ffd3, reported an error at sign-off's ``size`` check and was stopped, because ``make signoff`` did not build the shipping RTL's synthesized netlist that the configuration names, which the working build already had. Commit 6167f38 adds it to the target's prerequisites.

Both runs ended in SIGNOFF PASS. The release run, on the same checkout after it moved to 22797df, compared the figures with the ones that the closing run wrote, and at a release the mutant counts are those of the design's own bench, 28 of 30 over all modules and 15 of 20 in control logic, against 85% and 70%::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      9 of 9 items passed, 2 s
  PASS  frozen       8 of 8 items passed, 202 s
  PASS  gatesim      24 of 24 items passed, 710 s
  PASS  mutants      2 of 2 items passed, 921 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS tomah_me: 31 passed; not applicable: antenna, levels, faults

Sign-off judges only rows keyed by its own checks, so the project's two rows in ``signoff/pending`` did not fail the release run. The 52% starting utilization and the clock spacing of seven re-routed wire pairs stay unmet although sign-off passes. Their rows and the README keep them in view.

CI (``.ci/run`` on a clean clone with an empty home folder) passed all 22 steps in 12 minutes 55 seconds on 6 threads at the layout commit 6167f38, while the closing run used 8 threads beside it. The release commit changes nothing that CI runs. After the release, ``.ci/run`` passed all 22 steps again in 11 minutes 28 seconds on 6 threads, on a clean clone of f63ce6e with an empty home folder, and ``make metal`` in the repository at that commit, from a build folder that started empty, built the base GDS with the SHA-256 660a0bd5... of record 22 and the metal revision with c2b52f9c... of this release. A whole ``make signoff``, without options, on a clean clone of f1397de, which adds the fourth clock spacing route of record 23 as ``make metal_keepout`` and leaves the release route alone, ended in SIGNOFF PASS with 31 passed in 36 minutes 14 seconds on 8 threads, with an empty home folder, and built the metal revision with the same SHA-256, c2b52f9c.... An earlier CI run, on 207ffd3, failed at sign-off's ``design`` check, because the bench then had thirteen runs, one more than sign-off allows, which led to folding the vector row starts into ``+test=core_reset``.

Hand-off
--------

``make handoff`` writes the hand-off into ``build/tomah_me/handoff/``. The text views that integration reads are committed in ``views/``, and sign-off's ``rebuilt`` check compared them with the ones just built in the closing and release runs. The other files stay build products, and ``release.txt`` gives their sizes and SHA-256. Every checksum was the same in the repository's own build and in the clean checkout.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``tomah_me.gds``
     - 122,526,266
     - c2b52f9c751757839fdbc743c2b005e7efadc6574cbe9874abdaedbd6bb6be00
   * - ``tomah_me.v``
     - 12,011,875
     - 7099cbaa6fdd01442f1ff6dae85ca29d0bf216551e42b15a89f9ba5ecd95b96a
   * - ``tomah_me_slow.spef``, ``tomah_me_fast.spef``
     - 115,280,953
     - 8b13aab9ba97a1b38922e782572a471d07c423a4d09518f441836f6b545dfd49
   * - ``views/tomah_me.lef``
     - 77,673
     - 9a968fe15527748286891d8694333268a59aa6e2c291d0961c21cab1499f15a1
   * - ``views/tomah_me_slow.lib``
     - 1,244,242
     - adcc7119f591e0757ee0d50668d5f70727859b2df1c8bdd87a075e62dcb6a37d
   * - ``views/tomah_me_fast.lib``
     - 1,237,500
     - c96f733aaf60415ee4c3bdb7dd35496cef158fa52cccc6621f5525436f16bed1
   * - ``views/tomah_me_shift_slow.lib``
     - 1,243,641
     - 0b8d103926270fd4615495151a7ed814aaa7787ac2dfce850a3921c7fd7a9e42
   * - ``views/tomah_me_shift_fast.lib``
     - 1,236,899
     - c3d853b52b2c9bcb9f11b065abb259ccfab19ae752147501158d627c93faaae1
   * - ``views/tomah_me_func_slow.sdc``
     - 6,120
     - c0d8fa45d3038da61e468c4d1c1380e6c0281ac894db16750ce2ade30067538d
   * - ``views/tomah_me_func_fast.sdc``
     - 6,234
     - 476673b7da61c8fcc1350cf2eb653bf2bd5cef28a92f2ebfc2b3a6c9505bc67d
   * - ``views/tomah_me_shift_slow.sdc``
     - 4,591
     - 57cccfa43735e8ee2ab0feb942b1cb27e7f1151339b345574c77ab363928d066
   * - ``views/tomah_me_shift_fast.sdc``
     - 4,667
     - 8828b7cd1596ee2f6ca57aab556e38e48407b235975aa728ec2d58f593fa0164

The abstract LEF has the SHA-256 of releases 1.3 and 1.4 (records 20 and 22), so the chip's floorplan needn't change. The Liberty views differ from release 1.4's in the CU stream's arcs, in their minimum periods, which are now the timer's, and in the header that says so. The standalone SDCs name the new reference register of ``clk`` at each corner.

Release 1.4's base
------------------

The closing run's clean checkout built the base of the metal revision, and its GDS after the run, from release 1.4's RTL (``base/rtl`` in place of the three changed files), constraints and stage scripts. Its synthesized netlist and its routed DEF and GDS have release 1.4's bytes, the GDS with the SHA-256 of record 22::

  7ef5ff1e88322eec3ce495ad9cb6ea9f538f5d884916934d1471e38dbb562478  build/tomah_me/synth/tomah_me.v
  a7715e2ec7def3668a6487d9832d8f939d95dc66ad31eeb3f851e9aa2b0e5728  build/tomah_me/eco/final/6_final.def
  660a0bd50c4a2c612b63ec2a2d030a948ef42192194f2b6dc7ee0790a72a23f7  build/tomah_me/eco/final/6_final.gds

The synthesized netlist has the checksum of release 1.4's (the same file in the release 1.4 build), and the DEF is the start that sign-off's ``frozen`` check compares the revision with.

Open at the release
-------------------

* The 52% starting utilization, at 50.9% and at most 51.3% at 5:1 over the upright bank (design review DR-3), a row of the project's own in ``signoff/pending``.
* The clock tree's double spacing, which 7 wire pairs of the revision's re-routed nets don't keep, a row of the project's own in ``signoff/pending`` (``eco_clock_spacing``, record 23).
* The VDD drop of 1.96% leaves the chip 0.04 points of the 2% limit (record 23).
* The views' minimum pulse widths are the layout tool's, more pessimistic than sign-off's own check (Tomah-ME integration notes, section Open items).
* Reads and clears of CU_STALL that race a stall inside an access's window are not checked by the bench, as the specification allows either outcome, and a clear in the very cycle of a stall only by the RTL's assertion and the proofs.
* Two seed-2 control mutants rest on reasoning in the verification document.
* The drill is not released. Its edit list, RTL and configuration still build against the base.
