Mutant check
============

Sign-off's mutant check passed at both levels of release 1.0, but left survivors that the testbench should catch, and the partition's score differed between runs on the same RTL and bench. The testbench gained three phases, the RTL stayed that of commit 8db3b64, and the mutants that no port of the top can show are listed in Specification, Verification.

The release runs are ``make signoff`` of commit 28b597d (Release run, Earlier release run), ``make signoff`` in a clean clone of commit 8db3b64 and ``signoff run --release`` at both levels on that clone's build (Release run). The runs on this branch are ``signoff run signoff/sru_module.toml --only mutants -j 4`` and ``signoff run signoff/sru_top.toml --only mutants -j 4``, one after the other, each with an ``--out`` folder of its own, and the same with ``--only bench``, ``--only gatesim`` and ``--only coverage``.

Survivors
---------

======  =========  =======  ===================================================================  ===============================
number  level      draw     mutant                                                               verdict on this branch
======  =========  =======  ===================================================================  ===============================
92      partition  control  framer, ``row_start || !rst_n`` stuck at 1 (``command_own``)         survives, no top port shows it
93      partition  control  framer, ``!rst_n`` inverted (``command_aligned``)                    survives, no top port shows it
99      partition  control  snapshot, ``request_at_destination && !acknowledge`` stuck at 1      caught by ``ring``
102     partition  control  skew buffer, ``row_loaded`` stuck at 1 in ``out_enable``             survives, no top port shows it
109     partition  control  deframer, reset of ``align_far_aligned`` lost                        not drawn, no top port shows it
14      partition  all      transmit FIFO read enable, ``!fifo_empty`` stuck at 1                proved equivalent
9       top        all      row scheduler, bit 2 of ``sum - {1'b0, modulus}``, ``new_row_plus``  survives, no top port shows it
19      top        all      partition 7's snapshot, bit 70 of its next value stuck at 0          caught by ``five``
22      top        all      core reset synchronizer, ``test_mode`` stuck at 0 in its bypass      caught by ``ring``
91      top        control  partition 7's FIFO read enable, ``move_done`` stuck at 1             survives, no top port shows it
======  =========  =======  ===================================================================  ===============================

Numbers are those of the release runs of commit 8db3b64, except 93, which only the other runs drew. The partition's control draw was not the same in every run. The runs of commit 8db3b64 drew the deframer's ``align_far_aligned`` reset (109), and the run of commit 28b597d and the run on this branch drew the framer's ``command_aligned`` condition (93) in its place, so the skew buffer's mutant and the snapshot's stand as 103 and 100 there. The inputs that each report lists (RTL, bench, design file) have the same hashes in all of them. The draw follows the output folder as the sign-off command takes it. The runs that drew 93 wrote into a build folder reached through a link, and the command printed that folder as an absolute path. The release runs of commit 8db3b64 ran in a clone with a build folder of its own and printed ``build/signoff/...``. A copy of this branch with a build folder of its own, run with ``--only mutants -j 4 --out build/signoff/sru_module``, drew the same 50 mutants as those release runs, numbers included, and caught 30 of 30 and 17 of 20, with 92, 102 and 109 surviving (444 s).

New tests
---------

The snapshot mutant loads the ring side's copy of the counters in every ring cycle, so it serves counts that are fresher than the handshake gives, which Interface allows, and it serves zero while a core reset lasts, because the core side holds zero then. Interface keeps the ring's registers through a core reset, so the ``ring`` run now reads every partition's ``MARKERS`` 20 cycles into a core reset of 200 cycles, where the snapshot from before the reset is also within the snapshot delay of 64 ``ring_clk`` cycles, and expects the count from before it.

A read served more than 64 ``ring_clk`` cycles into a core reset still returns the snapshot from before the reset, which is then older than the snapshot delay. Interface does not say which of its two rules holds during a long core reset, and no run reads that late.

The reset synchronizer's mutant holds the core in reset whenever ``test_mode`` is high, and no run raised it. The ``ring`` run now resets the core through the pins with ``test_mode`` high. The bypass lets the core leave reset 2 edges after ``rst_n`` is sampled high, and the PHY monitor then expects the first marker 128 cycles later, as after any core reset.

Bit 70 of the snapshot is bit 6 of ``MARKERS_MISSED``, which needs 64 missed markers on partition 7. A partition misses at most one marker a period, and two missed in a row unlock it, so the count grows by one in every period only when each marker lands just after its predicted place. The ``five`` run now ends with 64 periods in which the lanes of modules 3, 6 and 7, which are outside its mask, take a skew step of one cycle in front of each marker, and then reads their ``MARKERS_MISSED``. The fabric is quiet in those periods, because the bench's flit store would not last, and the bench's marker store was raised from 64 to 128 markers. The run grew from 17,440 to 151,078 cycles and from 0.3 to 2.4 s.

Each phase was first run on a copy of the RTL with the mutant applied by hand, and then by the sign-off command's own mutant runs on this branch:

::

    99 (100 on this branch), ring: BENCH FAIL cycle 5250: MARKERS of partition 0 reads 0 during a core reset, expected 3 to 3 from before it
    22, ring:                      BENCH FAIL cycle 7562: module 0: beat 00000000000000000000000000000000 in quiet cycle 0 after a core reset is not a scrambled idle beat
    19, five:                      BENCH FAIL cycle 151025: ring read of partition 7 register 2 gave 0, expected 64 to 64 from the events injected

``--only bench`` passed at both levels on the RTL of commit 8db3b64, 16 of 16 items each, with the release run's figures (767.25 bits per cycle each way, latency 8 and 8 cycles, aligner start 3 cycles). The twelve runs took 14.1 s of CPU together at the top, against 9.9 s in the release run of commit 8db3b64, and ``rst_n`` is now low for up to 3.16% of a run.

The changed verdict
-------------------

The partition's score for all modules read 100% in the ``make signoff`` runs of commits 28b597d and 8db3b64 and 96.7% in the ``signoff run --release`` of commit 8db3b64. The only verdict that differs is that of mutant 14, the transmit FIFO's read enable held high. The bench never caught it in any run. Before it counts, the sign-off command tries to prove that it changes no output, with a CPU limit of 38 s (``prlimit --cpu=38`` in its command line):

::

    28b597d, make signoff:     Property proved.  Time =    31.10 sec
    8db3b64, make signoff:     Property proved.  Time =    28.93 sec
    8db3b64, --release:        (empty log; the next step for the mutant started 39 s later)
    this branch, --only:       Property proved.  Time =    28.86 sec
    release draw, copy:        Property proved.  Time =    31.01 sec

The proof needs 76% to 82% of its limit. In the release run it did not finish, the mutant stayed a survivor and the score fell to 29 of 30. That run shared the machine with the top's release run, started in the same minute with 8 jobs beside the partition's 4, which is the likely reason that the same proof ran out of time. Seeds, the bench and the draw play no part, since the bench never caught the mutant and its number and text are the same in every run. The mutant is equivalent at the ports, because the extra reads come while the FIFO is empty and the framer takes the FIFO's data only when a flit is in it. No test can catch it, so the partition's score for all modules will read 96.7% again whenever this proof runs out of time. The top's mutant 91 makes the same change, which the top's check does not try to prove.

Scores
------

====================================  =============  ===================  =============  ===============
run                                   partition all  partition control    top all        top control
====================================  =============  ===================  =============  ===============
28b597d, ``make signoff``             30 of 30       16 of 20             27 of 30       19 of 20
8db3b64, ``make signoff``             30 of 30       16 of 20             27 of 30       19 of 20
8db3b64, ``signoff run --release``    29 of 30       16 of 20             27 of 30       19 of 20
this branch, ``--only mutants``       30 of 30       17 of 20             29 of 30       19 of 20
this branch, release draw             30 of 30       17 of 20             not run        not run
====================================  =============  ===================  =============  ===============

On this branch that is 100% and 85% at the partition and 96.7% and 95% at the top, against bars of 26 of 30 and 14 of 20. On this branch the partition's check took 426 s and the top's 400 s with 4 jobs each.

Other checks and limits
-----------------------

Gate-level simulation ran with ``--only gatesim -j 4`` at both levels, on copies of the release build's netlists and layouts of commit 8db3b64, whose RTL is that of this branch. Both passed 24 of 24 items, the top in 204 s and the partition in 454 s. The ``five`` run now takes 17 to 20 s a start on the top's final netlist, against about 1.8 s before, and 61 to 63 s on the final netlist of the partition check, the longest of its runs (``dead_lane`` took 52 s there). ``--only coverage -j 4`` gave the release run's coverage at both levels, lines and branches 100% and 100% at the partition and 99.76% and 98.20% at the top. The other sign-off checks were not run on this branch. The equivalence of the survivors above rests on a reading of the RTL. Only the FIFO read enable at the partition was proved by the sign-off command. Mutant 109 was also applied by hand to a copy of the RTL, and all twelve runs of the new bench passed on it.
