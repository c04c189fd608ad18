DRC windows of the release layouts
==================================

The sign-off command's DRC check runs the deck on a draw of the die's 10 um windows, 36 of them or a fifth, whichever is more. The release run of commit 8db3b64 drew 36 of the partition's 66 windows and 180 of the top's 900, and ``--seed`` gives other draws. These runs repeat the check alone with further seeds on the layouts of that release, to reach windows that its draw left out. No layout, flow script or setting was changed. The project wrote no DRC check of its own, and only the sign-off command's check was run.

The layouts are those of the release build. The build folder of this checkout links ``sru_module`` and ``sru_top`` to the release build's folders, so the sign-off configurations read the same files, and the checksums that each run's report gives for the synthesized netlists, DEFs and GDS files equal those of the release report. The release build was not written to. Each run had a folder of its own and four jobs, one run at a time, beside other engineers' layout jobs (load average 11 to 13 during the top's runs):

::

    signoff run signoff/sru_module.toml --only drc --seed N -j 4 -v --out build/drc/sru_module-seedN
    signoff run signoff/sru_top.toml --only drc --seed N -j 4 -v --out build/drc/sru_top-seedN

``make drc-seeds-sru_module`` and ``make drc-seeds-sru_top`` run the same commands for the seeds in ``DRC_SEEDS_sru_module`` and ``DRC_SEEDS_sru_top``. The release run gave no ``--seed`` (``make signoff``), and its two runs at each level, the sign-off and the ``--release`` run, drew the same windows, so the default draw is fixed.

Placing the drawn windows
-------------------------

The report gives only the number of windows drawn. Each drawn window is written as ``drc/windowK.gds`` in the run's folder, holding the shapes of the window and a margin of about 0.8 um around it. The windows are taken here as the die split evenly into ceil(width / 10 um) columns and ceil(height / 10 um) rows: 6 by 11 windows of 8.46 by 9.23 um for the partition and 45 by 20 windows of 9.88 by 9.88 um for the top. ``scripts/drc_windows.py`` places each window GDS on that grid by where its shapes smaller than 1 um lie. In every window file of every run at least 59% of them fall in one window (75% on the partition), and no two window files of a run fall in the same window, which supports the grid. The grid itself is inferred from the counts and the shapes, since the check's help does not give it. ``make drc-windows`` writes the window lists of every run, in rows from the top edge down with their columns, to ``drc_windows_sru_module.txt`` and ``drc_windows_sru_top.txt`` beside this record. Its release runs were given as ``DRC_FIRST_sru_module`` and ``DRC_FIRST_sru_top``, the release build's ``signoff/sru_module`` and ``signoff/sru_top`` folders.

Partition
---------

=======  =======  ====  =======  ===============  =============  ==========  ==========  ===========
seed     drawn    new   covered  judged markers   stock markers  check time  wall time   peak memory
=======  =======  ====  =======  ===============  =============  ==========  ==========  ===========
default  36       36    36 / 66  0                24,224         348 s       not timed   not measured
1        36       13    49 / 66  0                23,420         273 s       4 min 34 s  not sampled
2        36       3     52 / 66  0                23,884         247 s       4 min 7 s   2.13 GB
3        36       0     52 / 66  0                24,118         247 s       4 min 8 s   2.13 GB
4        36       0     52 / 66  0                23,490         242 s       4 min 2 s   2.13 GB
5        36       0     52 / 66  0                23,369         233 s       3 min 53 s  2.12 GB
6        36       0     52 / 66  0                22,830         220 s       3 min 40 s  2.13 GB
=======  =======  ====  =======  ===============  =============  ==========  ==========  ===========

Every run passed its three items (the GDS against the database and the deck). The stock markers lie in 10 to 12 of the rules that stock blocks also break, and the check does not judge them. The default row is the release run's, with the check's own time. Peak memory is the sum of the resident sizes of the command and its children, sampled every 5 s, so shared pages count more than once. The largest single process held 0.50 GB.

The draws reached 52 of the 66 windows after seed 2, and the four seeds after it reached none more. The 14 windows left are columns 0 and 5 of rows 2 to 8, which lie wholly over the four SRAMs (``u_tx_fifo`` at x = 1.08 um and ``u_skew_buffer`` at x = 41.31 um, from y = 17.28 to 84.48 um). They are exactly the 14 windows in which no cell of the routed DEF has its origin. Had each run drawn 36 of all 66 windows alike, a given window would have stayed out of seven draws with a chance of (30/66)^7, or 0.4%, so further seeds are not expected to reach them. The check's help does not say that windows without cells are left out of the draw, and this is an inference from the runs.

Those windows are not empty. The SRAMs are black boxes taken as their LEF pins, and over them lie the partition grid's straps and 845 of the 1,056 M4 to M5 vias onto the SRAMs' supply bars (``sram_via4_5_216_72``, written by ``flow/sru_module/pdn_sram_vias.tcl``), with the signal wires that cross the SRAMs. These vias are the shapes that once broke M4.W.3 at the top while the partition's own draw missed them (Sign-off of the top). The partition's DRC has not checked them in any of these draws.

Top
---

=======  =======  ====  =========  ===============  =============  ==========  ===========  ===========
seed     drawn    new   covered    judged markers   stock markers  check time  wall time    peak memory
=======  =======  ====  =========  ===============  =============  ==========  ===========  ===========
default  180      180   180 / 900  0                246,665        1,494 s     not timed    not measured
1        180      79    259 / 900  0                252,004        1,983 s     33 min 4 s   3.94 GB
2        180      56    315 / 900  0                245,316        1,995 s     33 min 17 s  3.95 GB
3        180      44    359 / 900  0                249,467        2,084 s     34 min 46 s  3.92 GB
4        180      32    391 / 900  0                248,885        1,866 s     31 min 7 s   3.92 GB
=======  =======  ====  =========  ===============  =============  ==========  ===========  ===========

Every run passed its three items, with the stock markers in 15 or 16 rules. One run of the top's DRC takes 31 to 35 minutes with four jobs on this machine as it was loaded, and up to 3.95 GB, of which 3.52 GB in one process. The release run's check took 1,494 s. A run on the top's next ECO layout can be planned at about 35 minutes and 4 GB for each seed.

The five draws covered 391 of the 900 windows, and each seed added fewer. The draw favours the top's own logic. Of the 180 windows of each draw, 156 to 163 lay among the 450 windows in which a cell of the top's own has its origin, and of those 297 are covered. The other 450 windows, rows 1 to 10, lie over the partitions and the channels between them, and 94 of them are covered.

The top's windows also check the partition's layout in the top's context, in whichever instance they fall on. Over the eight instances the five draws reach 24 of the partition's 66 windows whole and every one of them in part. Of the 14 windows that the partition's own draws leave out, over the SRAMs, they reach between 59% and 100% each, and 4 whole (``drc_windows_sru_top.txt`` as of commit 05ed640). Those parts of the SRAM supply vias and of the wires over the SRAMs were checked with no judged marker.

ECO'd top
---------

The ECO'd top of release 1.1 (Functional ECO of release 1.1) was checked on the build of its release run, commit e333632, with the same command on ``signoff/sru_top_eco.toml``. That command runs at commit e333632. Its cells have their origins where the 1.0 top's have them, but for the 49 new ones, and each seed drew the same windows as on the 1.0 top, so the five draws reached 391 of its 900 windows with no judged marker. Seeds 3 and 4 ran side by side, and seeds 1 and 2 likewise, beside the release runs.

=======  =======  ====  =========  ===============  =============  ===========
seed     drawn    new   covered    judged markers   stock markers  wall time
=======  =======  ====  =========  ===============  =============  ===========
default  180      180   180 / 900  0                246,818        in the sign-off run
1        180      79    259 / 900  0                252,699        36 min 3 s
2        180      56    315 / 900  0                245,462        35 min 43 s
3        180      44    359 / 900  0                249,624        35 min 35 s
4        180      32    391 / 900  0                249,040        35 min 36 s
=======  =======  ====  =========  ===============  =============  ===========

Release 1.2 top
---------------

The top of release 1.2, commit 60ab4e1, was checked on the build of its release run with the same command on ``signoff/sru_top.toml``, in the release clone itself, with ``make drc-seeds-sru_top`` run twice side by side, once with ``DRC_SEEDS_sru_top="1 2"`` and once with ``"3 4"``, beside the top's ``--release`` run, the hand-off, the hold trace and CI (load average 7 to 17). The partition is that of release 1.1, and its final DEF equals the one that commit e333632 builds byte for byte, so the partition was not checked again.

=======  =======  ====  =========  ===============  =============  ==========  ===========  ============
seed     drawn    new   covered    judged markers   stock markers  check time  wall time    peak memory
=======  =======  ====  =========  ===============  =============  ==========  ===========  ============
default  180      180   180 / 900  0                259,149        4,060 s     not timed    not measured
1        180      83    263 / 900  0                264,568        3,857 s     64 min 20 s  not sampled
2        180      56    319 / 900  0                262,049        3,939 s     65 min 41 s  not sampled
3        180      46    365 / 900  0                261,046        3,706 s     61 min 47 s  not sampled
4        180      31    396 / 900  0                261,816        4,004 s     66 min 47 s  not sampled
=======  =======  ====  =========  ===============  =============  ==========  ===========  ============

Every run passed its three items, with the stock markers in 15 or 16 rules. The default row is the release run's sign-off. The wall times are from each run's start to its report, about twice those of the first candidate's seeds; the cause was not examined.

The five draws covered 396 of the 900 windows, one fewer than on the first candidate, whose cells stand in nearly the same places. Of each draw, 154 to 162 windows lay among the 450 where a cell of the top's own has its origin, and of those 297 are covered, and 99 of the 450 over the partitions and their channels. Over the eight partition instances the draws reach 25 of the partition's 66 windows whole, and of its 14 windows over the SRAMs between 59% and 100% each, and 5 whole. ``drc_windows_sru_top.txt`` holds the lists of these runs, and the lists of the first candidate and of the 1.0 top are in its history. ``make drc-windows`` was run with ``DRC_SEEDS_sru_module`` empty, since the partition's seed runs are not on this machine, and the committed partition list was kept.

Release 1.2, first candidate top
--------------------------------

The top of the first candidate, commit 4f38554, is laid out again, and its partition is that of release 1.1. It was checked on the build of the release run of commit 4f38554, with the same command on ``signoff/sru_top.toml``. The build folder linked ``sru_module`` and ``sru_top`` to that build's folders, and every seed run's report gives the checksums of the top's DEF and GDS and of the partition's GDS that the release report gives. The partition's DEF and LEF equal release 1.1's byte for byte, and its GDS differs only in the date stamps of its library and structure records, so the partition was not checked again. Seeds 1 and 2 ran side by side as soon as the top's GDS was written, beside the release run's two sign-off runs of the top, and seeds 3 and 4 after them (load average up to 34).

=======  =======  ====  =========  ===============  =============  ==========  ===========  ===========
seed     drawn    new   covered    judged markers   stock markers  check time  wall time    peak memory
=======  =======  ====  =========  ===============  =============  ==========  ===========  ===========
default  180      180   180 / 900  0                255,962        3,546 s     not timed    not measured
1        180      83    263 / 900  0                262,279        2,162 s     36 min 3 s   4.04 GB
2        180      56    319 / 900  0                258,916        2,200 s     36 min 41 s  4.06 GB
3        180      47    366 / 900  0                258,336        1,872 s     31 min 14 s  4.07 GB
4        180      31    397 / 900  0                259,032        1,905 s     31 min 46 s  4.04 GB
=======  =======  ====  =========  ===============  =============  ==========  ===========  ===========

Every run passed its three items, with the stock markers in 15 or 16 rules. The default row is the release run's sign-off, whose check took 3,546 s beside the seed runs. The largest single process held 3.30 GB.

The five draws covered 397 of the 900 windows, six more than on the 1.0 layout, whose cells stood elsewhere and drew other windows. Of each draw, 153 to 162 windows lay among the 450 where a cell of the top's own has its origin, and of those 297 are covered, and 100 of the 450 over the partitions and their channels. Over the eight partition instances the draws reach 25 of the partition's 66 windows whole. Of its 14 windows over the SRAMs they reach between 59% and 100% each, and 5 whole. ``drc_windows_sru_top.txt`` holds the lists of these runs, and the lists of the 1.0 top are in its history.

``make drc-windows`` was run with ``DRC_FIRST_sru_top`` set to the release build's ``signoff/sru_top`` and ``DRC_FIRST_sru_module`` as before. It stopped at the partition, because the partition's seed runs of release 1.0 are no longer on disk. It was run again with ``DRC_SEEDS_sru_module`` empty, the partition's default draw came out as the committed list gives it, and the committed list of the seven draws was kept.

Release 1.4
-----------

Both levels of release 1.4 were laid out again (Release run, Release 1.4) and checked on the build of that release run, in the release clone itself, after its ``--release`` runs: ``make drc-seeds-sru_module`` once, and ``make drc-seeds-sru_top`` twice side by side, once with ``DRC_SEEDS_sru_top="1 2"`` and once with ``"3 4"``, all three with 4 jobs, from 20:53 to 21:53. ``make drc-windows`` then ran with ``DRC_FIRST_sru_top`` set to the release build's ``signoff/sru_top.release``, the folder of the top's complete sign-off run, and wrote both window lists beside this record; the lists of earlier layouts are in their history.

=========  =======  ====  =========  ===============  =============  ==========
run        drawn    new   covered    judged markers   stock markers  check time
=========  =======  ====  =========  ===============  =============  ==========
partition  36       36    36 / 66    0                24,799         369 s
seed 1     36       12    48 / 66    0                24,263         203 s
seed 2     36       3     51 / 66    0                24,813         204 s
seed 3     36       1     52 / 66    0                25,016         204 s
seed 4     36       0     52 / 66    0                24,647         208 s
seed 5     36       0     52 / 66    0                24,430         204 s
seed 6     36       0     52 / 66    0                23,662         197 s
top        180      180   180 / 900  0                258,773        1,695 s
seed 1     180      84    264 / 900  0                264,801        1,654 s
seed 2     180      56    320 / 900  0                261,909        1,743 s
seed 3     180      47    367 / 900  0                259,429        1,617 s
seed 4     180      31    398 / 900  0                260,157        1,692 s
=========  =======  ====  =========  ===============  =============  ==========

Every run passed its three items. The first row of each level is the release run's sign-off. The partition's draws again leave out its 14 windows over the SRAMs, columns 0 and 5 of rows 2 to 8. The top's five draws cover 398 of its 900 windows, 298 of the 450 where a cell of the top's own has its origin and 100 of the 450 over the partitions and their channels. Over the eight partition instances they reach 28 of the partition's 66 windows whole, and of its 14 windows over the SRAMs between 59% and 100% each, and 5 whole.

Markers
-------

No run found a judged marker, so there is no violation to trace to a flow script. The stock markers were not read one by one, since the check counts them apart and does not judge them.

Not covered
-----------

- The partition's 14 windows over the SRAMs, at the partition's own level. No seed is expected to draw them, as above. Parts of them are covered only through the top's windows.
- 509 of the 1.0 top's 900 windows, of which 356 lie over the partitions and their channels. More seeds each add fewer windows (32 with the fourth), so a whole cover by draws would take many more runs of about 35 minutes.
- 502 of the 1.4 top's 900 windows, 350 of them over the partitions and their channels.
- 504 of the 1.2 top's 900 windows, of which 351 lie over the partitions and their channels. The fourth seed added 31. On the first candidate 503 were left, 350 of them over the partitions and their channels.
- The window placement is this record's inference from the window files. The check was not asked for the windows it drew, because its report does not list them.
