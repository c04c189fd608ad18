Bench of STATUS bits 2 and 3
============================

Release 1.1 adds two bits to ``STATUS`` (Interface, Masks, the paragraph from release 1.1, and Control ring). The bench side is written from those paragraphs alone. It stands in ``eco/tb.patch``, which adds ``tb/sru_tb_refusal.svh`` and seven lines of ``tb/sru_tb.sv`` and changes one more line, so that the 1.0 bench and its database stay as released. The patched bench includes the new file, so its include path must hold ``tb/`` as well as ``rtl/`` (bench ``inc`` of the design's description). ``eco/refresh_tb_patch.sh`` rebuilds the patch against ``tb/`` as it stands.

Bench
-----

A timeline in the new file holds, for every cycle, the values that bits 3:2 may have in the core. It takes each sample of this die (beat 0 of the marker plus 1,986 cycles) and decides whether it reports from the far beats 1 that passed their checks since the core reset, each in the far own-mask register from 4 cycles after its beat 1. The value comes from the ``TX_MASK`` history that the bench already keeps, with its load window. A core reset clears the timeline from 10 cycles after its assertion. Every ``STATUS`` read that the bench makes through its ring read task is now checked against the values of the timeline between the read's issue less the snapshot delay and its answer, and ``expect_status`` compares every bit but 3:2 as before. A read that returns zero within a snapshot delay of a ring reset passes.

The four phases run at the end of the ``ring_reset`` run, with the far end, since sign-off allows twelve runs and all twelve are taken. Each read named "before" is served at the last ring edge before clk edge ``s+1`` of the sample in cycle ``s``, and each read named "after" at the first ring edge 64 ``ring_clk`` cycles after edge ``s+2``. Phase 1 waits for samples at which that last edge falls in cycle ``s`` itself, which takes up to 10 marker periods, so its reads see the bits one cycle before their result is due. The bench predicts the edges from the clk period as simulated, 0.942 ns, because the 1 ps time precision rounds the half period of 0.4705 ns. Bits are given as bit 3 then bit 2.

=====  =====================================================================  ==================================================
phase  stimulus                                                               reads and expected bits
=====  =====================================================================  ==================================================
1      ``TX_MASK`` of four modules, then all modules                          00 before and 11 after, then 11 before and 00 after, read before in cycle ``s``
2      far ``TX_MASK`` of four modules, then all modules                      00 then 01 at the first sample that takes the far field, 01 then 00 at the next
3      far mask of four, a core reset timed so that the first far beat 1 to   first ring cycle after the reset 01 or 00, 00 after one snapshot delay, 00 then 01 at the sample of period 0
       pass lands 4 cycles before the sample of period 0
3      the same with the far beat 1 landing 3 cycles before                   as above, but 00 then 00 at period 0 and 00 then 01 at period 1, then 01 then 00 once the far mask is all modules
4      ``TX_MASK`` of four modules, then a ring reset of 8 ``ring_clk``       zero or 11 in the first ring cycle after the reset, 11 (non-zero) 65 cycles later, 11 then 00 at the next sample
       cycles alone
=====  =====================================================================  ==================================================

In phase 3 the far marker before the one that lands near the sample is damaged on every module, so no far beat 1 passes before it. Two faults of the bench's own (``tests/cases/eco_status_bench_faults.txt``) move that landing to 4 cycles (``refusal_lead``) or leave the earlier marker intact (``refusal_undamaged``). Both fail the patched RTL in the read after the sample of period 0::

    BENCH FAIL cycle 71280: first sample after the core reset, far register still zero, after the sample of cycle 70889: STATUS 0fffff05 served in cycle 71234 has bits 3:2 at 01, expected 00

Runs
----

The runs were made at commit 2325e45 with the ECO's RTL patch as it was handed over (sha256 ``3a660f21a61c...``), which is not yet in ``eco/``::

    make eco-bench-1.1 ECO_RTL_PATCH=<the ECO's RTL patch>
    make eco-bench-1.0
    build/eco/bench/1.0/verilator/obj/bench +test=ring_reset +max_errors=100 +period_ns=0.941

Each target copies ``rtl/`` and ``tb/`` to ``build/eco/bench/<level>``, applies ``eco/tb.patch`` and for 1.1 the RTL patch with ``patch -p1``, and runs the twelve runs of ``designs/sru_top.json`` with the simulator (``CHECK_SIMULATE``, see ``tools/``) and with Verilator built as sign-off builds it (``eco/run_bench.sh``). A run passes on a ``BENCH PASS`` line without a ``BENCH FAIL``. The release column is the unpatched bench on the 1.0 RTL through the same script. These targets and ``eco/`` run at commit e333632. Times are wall seconds on the shared machine, one run at a time, and the simulator's times include its build.

=====================  ====================  ====================  ====================  ====================  ====================
run                    release, Verilator    1.0 RTL, simulator    1.0 RTL, Verilator    1.1 RTL, simulator    1.1 RTL, Verilator
=====================  ====================  ====================  ====================  ====================  ====================
workload               pass 0.3              pass 1.2              pass 0.3              pass 1.2              pass 0.5
latency                pass 0.2              pass 0.7              pass 0.2              pass 0.9              pass 0.2
mask, full load        pass 1.1              pass 2.1              pass 1.1              pass 2.5              pass 1.2
mask, light load       pass 1.1              pass 1.7              pass 1.0              pass 1.9              pass 1.4
five                   pass 0.4              pass 1.1              pass 0.4              pass 1.0              pass 0.7
errors                 pass 1.3              pass 2.3              pass 1.2              pass 1.9              pass 2.2
skew                   pass 0.9              pass 1.5              pass 0.8              pass 1.5              pass 1.2
core_reset             pass 1.3              pass 2.0              pass 1.1              pass 2.6              pass 2.1
far_reset              pass 2.1              pass 2.1              pass 1.7              pass 2.5              pass 2.8
ring_reset             pass 0.8              FAIL 1.8              FAIL 0.9              pass 2.6              pass 1.9
ring                   pass 0.2              FAIL 0.7              FAIL 0.1              pass 0.8              pass 0.2
dead_lane              pass 2.5              pass 2.9              pass 2.2              pass 2.9              pass 2.3
total                  12.2                  20.1                  11.0                  22.3                  16.7
=====================  ====================  ====================  ====================  ====================  ====================

The phases take ``ring_reset`` from 29,500 to 81,500 cycles.

On the 1.0 RTL the ``ring`` run fails at its existing read after ``TX_MASK`` of four modules, and ``ring_reset`` at the first phase. With ``+max_errors=100`` the ``ring_reset`` run gives 16 failures, 3 in phase 1, 3 in phase 2, 5 in phase 3 and 5 in phase 4, among them::

    BENCH FAIL cycle 39497: own mask of four, after the sample of cycle 39106: STATUS ffffff03 served in cycle 39451 has bits 3:2 at 00, expected 11
    BENCH FAIL cycle 57947: own mask of all modules, before the sample of cycle 57556: STATUS ffffff03 served in cycle 57556 has bits 3:2 at 00, expected 11
    BENCH FAIL cycle 59996: far own mask of four, after the sample of cycle 59606: STATUS 0fffff03 served in cycle 59950 has bits 3:2 at 00, expected 01
    BENCH FAIL cycle 67177: first sample after the core reset, after the sample of cycle 66789: STATUS 0fffff01 served in cycle 67131 has bits 3:2 at 00, expected 01
    BENCH FAIL cycle 79932: snapshot after the ring reset: STATUS ffffff03 served in cycle 79886 has bits 3:2 at 00, expected 11
    BENCH FAIL cycle 4969: ring read: STATUS 0fffff03 has bits 3:2 at 00, where the samples from cycle 4550 to 4969 give 11

On the patched RTL every read gave the expected bits. The reads of phase 3 in the first ring cycle after each reset returned ``0fffff07`` and ``0fffff05``, snapshots from before the reset. An earlier version of the phases, timed differently, read ``00000000`` there, the reset value of ``STATUS``, which the check also takes as bits 00. Phase 4's first read returned zero, and the next ``ffffff0f``.

Sign-off's own bench build was also run on copies of commit 2325e45 with both patches applied and ``tb`` added to the bench's include path, with ``signoff run signoff/sru_top.toml --only design,bench,coverage -j 4`` for 1.1 and ``--only design,bench`` for 1.0, each into a folder of its own. On 1.1 the bench passed 16 of 16 items in 88 s and coverage reached 99.8% of lines and 98.2% of branches, with no uncovered line inside the RTL patch's hunks. On 1.0 the bench passed 14 of 16 items and failed ``ring_reset`` and ``ring`` with the lines above. The unpatched bench was run once by hand on the patched RTL, where ``ring`` fails at ``STATUS reads 0fffff0f, expected 0fffff03``, so the 1.1 database needs the patched bench.

Not checked
-----------

* Outside phase 1 the read before a sample was served in cycles ``s-4`` to ``s``, so there a change up to 4 cycles early would pass. A change after edge ``s+1`` but within the snapshot delay of 64 ``ring_clk`` cycles passes in every phase. Cycle 2,115 is therefore checked to the cycle from below in phase 1 only, and from above only to the snapshot bound.
* Interface, Masks says a sample reports when the copy has loaded "and a far beat 1 has passed its checks since then". The phases put every counted far beat 1 after the copy's load, so they do not tell whether "then" is the core reset or the load.
* A sample before the copy of ``TX_MASK`` has loaded after a core reset was not reached, because the copy loads within 64 ``ring_clk`` cycles and the first sample comes 2,114 cycles after the reset. A ring held in reset across a core reset was not run.
* The phases run only with the far end, in one run. The loopback runs see the bits only through the check of their existing reads, whose window spans the snapshot delay.
* Mutants and the gate-level runs of the ECO were not run.
