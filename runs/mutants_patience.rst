Time of the partition's mutant proof
====================================

The partition's mutant score read 100% or 96.7% on the same RTL because the sign-off command's proof that mutant 14, the transmit FIFO's read enable held high, changes no output ran out of time on a loaded machine (Mutant check, The changed verdict). ``signoff/sru_module.toml`` now sets ``patience = 3``, which multiplies the command's time-outs. The top's configuration does not set it, because the top's check does not try to prove its copy of that mutant (mutant 91). The partition's netlist, layout and views are unchanged.

Run
---

``signoff run signoff/sru_module.toml --only mutants -j 3 --out build/signoff/sru_module.mutants`` ran once with the setting, on the RTL and bench of commit e40849c, on the shared machine while other sessions' sign-off runs were going. The one-minute load average read 5.5 to 8.4 on its 15 cores during the run.

=====================================  ====================================
figure                                 result
=====================================  ====================================
verdict                                PASS, 2 of 2 items
all modules                            30 of 30 caught, 100%
control logic                          17 of 20 caught, 85%
mutant 14                              proved equivalent, replaced in the draw
survivors                              92, 102 and 109
wall time                              658 s
=====================================  ====================================

The two proofs of mutant 14 printed::

    Property proved.  Time =    31.54 sec
    Property proved.  Time =    29.68 sec

The first took 36 s of wall time. The survivors are those of the release draw in the mutant record, which no port of the top shows.

Not settled
-----------

Both proofs still run under ``prlimit --cpu=38`` in their command lines, as they did without the setting, so the setting does not widen that CPU limit. The proofs took 78% and 83% of it here, as they took 76% to 82% before. The log of the proof that failed in the release run of commit 8db3b64 was empty, which does not tell whether the CPU limit or a wall-clock time-out ended it. If it was the CPU limit, the score can still read 96.7% on a machine loaded enough to slow the proof's CPU time by a fifth. One run with the setting does not show that the change removes the variation.

Release 1.2
-----------

The partition's mutant check ran twice in the release run of commit 60ab4e1, in ``make signoff`` with eight jobs and in ``signoff run --release`` with four, each beside other runs (load average 8 to 17). Both read 96.7%, with mutant 14 among the survivors. Its two proofs ran under ``prlimit --cpu=20`` (``proofs/proof14``) and ``prlimit --cpu=38`` (``proofs/spread14``), with ``patience = 3`` in the configuration, and both logs are empty; the other proofs of the run also ran under limits of 20 or 38 s. So the sign-off command's CPU limits on these proofs do not follow ``patience``, and the project's configuration cannot give the proof the time it needs on a loaded machine. The bar of the check (85%) is met either way. This stays open as a limit of the sign-off command, and the design is not changed to remove the mutant.
