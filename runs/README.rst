Runs
====

Each run that decided something has a record beside this table. Slacks are at the slow corner (SS, 0.63 V, 100 C) with 30 ps of setup uncertainty and the 5% derates of the constraints. Before the clock tree they use ideal clocks and placement wire estimates, and paths through an SRAM rest on its typical-only view with a 10% derate, so they are estimates.

=====================================  ===================  ===========  ========  ===========  ===============  =========  ==================================
run                                    stage reached        WNS          TNS       hold         overflow         DRC        area
=====================================  ===================  ===========  ========  ===========  ===============  =========  ==================================
`sru_module first synthesis`_          synthesis            +3 ps        none      not timed    not routed       not run    3,298 um2, 11,315 cells
`sru_module trial placement`_          detailed placement   +64.0 ps     0         +15.7 ps     0 (trial route)  not run    3,851 um2, 13,221 cells, 62%
`sru_module first route`_              GDS                  +55.8 ps     0         +5.2 ps      0                0          1,932 um2 of cells, 57.24 x 114.48
`sru_module sign-off`_                 GDS and views        +56.7 ps     0         +9.3 ps      0                0          1,899 um2 of cells, 11,587 cells
`sru_module sign-off`_, second run     SIGNOFF PASS         +56.7 ps     0         +9.3 ps      0                0          1,899 um2 of cells, 11,587 cells
`sru_top floorplan`_                   floorplan and grid   not timed    none      not timed    not routed       not run    die 334.2 x 197.6 um
`sru_top trial placement`_             placement, repair    -123.8 ps    -11,037   -1.6 ps      5,405 (trial)    not run    2,337 um2, 17,152 cells
`sru_top placement`_                   placement, repair    +59.6 ps     0         +30.5 ps     813 (trial)      not run    2,658 um2, 20,381 cells
`sru_module sign-off`_, third run      SIGNOFF PASS         +61.1 ps     0         +11.1 ps     0                0          1,927 um2 of cells, 8,487 synth
`sru_top route`_, eight partitions     GDS after ECO        +35.5 ps     0         +11.1 ps     1,353 (reserve)  0          44,946 um2, 31,013 cells
`sru_top sign-off`_, second run        SIGNOFF FAIL         +7.8 ps      0         +10.6 ps     0                33,864     3,714 um2 of cells
`sru_top sign-off`_, sixth run         SIGNOFF PASS         +40.5 ps     0         +9.7 ps      0                0          3,617 um2 of cells, 14,878 synth
`sru_top flat timing`_                 flat, both levels    +33.9 ps     0         +10.7 ps     none             none       eight partitions as netlists
`sru_module port budgets`_             second set, timing   -3.9 ps      -3.9 ps   -18.0 ps     none             not run    signed-off partition, new budgets
`sru_top closure`_                     ``--only`` runs      +56.1 ps     0         +13.3 ps     5,197 (reserve)  0          before the rules: V7, clock balance
`rules closure`_, partition v2         ``--only`` slack     +13.0 ps     0         -15.2 ps     0                not run    shift-mode hold at ``tx_in_flit``
`rules closure`_, partition v2b        ``--only`` slack     +30.7 ps     0         +8.6 ps      0                not run    hold repaired against both modes
`sru_module sign-off`_, fourth run     SIGNOFF PASS         +30.7 ps     0         +8.6 ps      0                0          1,927 um2 of cells, 8,521 synth
`sru_module sign-off`_, fifth run      SIGNOFF PASS         +30.7 ps     0         +8.6 ps      0                0          1,927 um2 of cells, 8,521 synth
`sru_top sign-off`_, eighth run        SIGNOFF FAIL         +48.2 ps     0         +9.5 ps      not read         0          3,792 um2 of cells, 15,631 synth
`sru_top flat timing`_, with rules     flat, both levels    +38.2 ps     0         +5.2 ps      none             none       eight partitions as netlists
`sru_module port budgets`_, rules      both sets, timing    -67.3 ps     not read  -9.5 ps      none             none       first set -150.6 ps, second -67.3 ps
`release run`_ 28b597d, partition      SIGNOFF PASS         +27.8 ps     0         +7.6 ps      0                0          1,922 um2 of cells, 8,525 synth
`release run`_ 28b597d, top            SIGNOFF PASS         +13.5 ps     0         +14.7 ps     0                0          4,015 um2 of cells, 15,614 synth
`release run`_ 28b597d, flat           flat, both levels    +26.8 ps     0         +7.6 ps      none             none       eight partitions as netlists
`release run`_ 28b597d, budgets        second set, timing   -49.3 ps     not read  -15.5 ps     none             none       7 of 24 groups miss
`release run`_ 8db3b64, partition      SIGNOFF PASS         +27.8 ps     0         +7.6 ps      0                0          1,922 um2 of cells, 8,525 synth
`release run`_ 8db3b64, top            SIGNOFF PASS         +10.2 ps     0         +12.6 ps     0                0          4,143 um2 of cells, 15,614 synth
`release run`_ 8db3b64, flat           flat, both levels    +18.8 ps     0         +6.6 ps      none             none       eight partitions as netlists
`release run`_ 8db3b64, budgets        second set, timing   +10.3 ps     0         +12.9 ps     none             none       24 of 24 groups met, budget views
`sru_top budget repair`_               trace of both tops   +18.8 ps     0         not read     none             none       SLVT 8.2% to 14.2%, +128.3 um2
`sru_top eco`_ 65570be                 SIGNOFF FAIL         +10.2 ps     0         +12.6 ps     5 (incremental)  0          4,148 um2 of cells, 49 cells added
`DRC windows`_, partition              DRC alone, 7 draws   not timed    none      not timed    none             0          52 of 66 windows, release layout
`DRC windows`_, top                    DRC alone, 5 draws   not timed    none      not timed    none             0          391 of 900 windows, release layout
`release run`_ e333632, partition      SIGNOFF PASS         +27.8 ps     0         +7.6 ps      0                0          1,922 um2 of cells, 8,525 synth
`release run`_ e333632, 1.0 top        SIGNOFF PASS         +10.2 ps     0         +12.6 ps     0                0          4,143 um2 of cells, DEF as 8db3b64
`release run`_ e333632, ECO'd top      SIGNOFF PASS         +10.2 ps     0         +12.6 ps     5 (incremental)  0          4,148 um2 of cells, 49 cells added
`release run`_ e333632, flat, ECO      flat, both levels    +18.9 ps     0         +6.8 ps      none             none       eight partitions as netlists
`release run`_ e333632, budgets, ECO   second set, timing   +10.3 ps     0         +12.9 ps     none             none       every port group met
`DRC windows`_, ECO'd top              DRC alone, 5 draws   not timed    none      not timed    none             0          391 of 900 windows
`sru_top hold trace`_                  trace of ECO'd top   not read     none      +11.8 ps     none             none       2,693 of 7,903 hold cells needed
`sru_top recovery`_                    17 layouts of 1.2    +11.5 ps     0         +5.3 ps      not read         not run    run 16, as released; ``--only`` slack
`release run`_ 4f38554, partition      SIGNOFF PASS         +27.8 ps     0         +7.6 ps      0                0          1,922 um2 of cells, as release 1.1
`release run`_ 4f38554, top            SIGNOFF PASS         +12.6 ps     0         +9.3 ps      0                0          3,610 um2 of cells, 15,510 synth
`release run`_ 4f38554, flat           flat, both levels    +20.8 ps     0         +7.6 ps      none             none       eight partitions as netlists
`release run`_ 4f38554, budgets        second set, timing   -95.9 ps     -95.9 ps  +13.1 ps     none             none       23 of 24 groups met, ``ring_in``
`DRC windows`_, 1.2 candidate top      DRC alone, 5 draws   not timed    none      not timed    none             0          397 of 900 windows
`release run`_ 60ab4e1, partition      SIGNOFF PASS         +27.8 ps     0         +7.6 ps      0                0          1,922 um2 of cells, as release 1.1
`release run`_ 60ab4e1, top            SIGNOFF PASS         +11.5 ps     0         +5.3 ps      0                0          3,630 um2 of cells, 15,510 synth
`release run`_ 60ab4e1, flat           flat, both levels    +19.4 ps     0         +3.8 ps      none             none       eight partitions as netlists
`release run`_ 60ab4e1, budgets        second set, timing   +17.0 ps     0         +14.4 ps     none             none       24 of 24 groups met
`sru_top hold trace`_, 1.2             trace of 1.2 top     not read     none      +5.2 ps      none             none       1,604 of 3,427 hold cells needed
`DRC windows`_, 1.2 top                DRC alone, 5 draws   not timed    none      not timed    none             0          396 of 900 windows
`release run`_ fce10df, top            ``--only`` timing    +11.8 ps     0         +8.4 ps      not read         not run    mend before the freed-entry fix
`staging and crossings`_               bench, 1.2 and 1.3   not timed    none      not timed    none             none       both new phases fail on 1.2 RTL, pass
`release run`_ 825dc9c, partition      SIGNOFF PASS         +12.1 ps     0         +9.4 ps      0                0          2,024 um2 of cells, 8,833 synth
`release run`_ 825dc9c, top            SIGNOFF PASS         +17.4 ps     0         +12.5 ps     0                0          3,633 um2 of cells, 15,625 synth
`release run`_ 825dc9c, flat           flat, both levels    +12.2 ps     0         +2.4 ps      none             none       SRAMs derated, clock balance missed
`release run`_ 825dc9c, budgets        second set, timing   +14.2 ps     0         +13.9 ps     none             none       24 of 24 groups met
`clock balance`_ f96f8ae, 1.3 layout    ``--only`` timing    +17.4 ps     0         +12.5 ps     not read         not run    clock checks fail at SS, both levels
`clock balance`_, trial 2              ``--only`` timing    +11.1 ps     0         +11.7 ps     not read         not run    all four clock checks pass
`release run`_ 02f5056, partition      SIGNOFF PASS         +21.2 ps     0         +8.4 ps      0                0          1,932 um2 of cells, 8,833 synth
`release run`_ 02f5056, top            SIGNOFF PASS         +11.1 ps     0         +11.7 ps     0                0          3,535 um2 of cells, 15,601 synth
`release run`_ 02f5056, flat           flat, both levels    +14.9 ps     0         +8.4 ps      none             none       SRAMs derated, clock balance met
`release run`_ 02f5056, budgets        second set, timing   +12.5 ps     0         +21.7 ps     none             none       23 of 23 groups met
`release run`_ 08c669a, release runs   SIGNOFF PASS, both   +21.2/+11.1  0         +8.4/+11.7   0                 0          same build, 29 and 30 checks
`sru_top hold trace`_, 1.4             trace of 1.4 top     not read     none      +11.7 ps     none             none       793 of 1,533 hold cells needed
`DRC windows`_, 1.4 partition          DRC alone, 7 draws   not timed    none      not timed    none             0          52 of 66 windows
`DRC windows`_, 1.4 top                DRC alone, 5 draws   not timed    none      not timed    none             0          398 of 900 windows
=====================================  ===================  ===========  ========  ===========  ===============  =========  ==================================

.. _clock balance: clock_balance.rst
.. _sru_module first synthesis: sru_module_first_synthesis.rst
.. _sru_module trial placement: sru_module_trial_placement.rst
.. _sru_module first route: sru_module_first_route.rst
.. _sru_module sign-off: sru_module_signoff.rst
.. _sru_top floorplan: sru_top_floorplan.rst
.. _sru_top trial placement: sru_top_trial_placement.rst
.. _sru_top placement: sru_top_placement.rst
.. _sru_top route: sru_top_route.rst
.. _sru_top sign-off: sru_top_signoff.rst
.. _sru_top flat timing: sru_top_flat_timing.rst
.. _sru_module port budgets: sru_module_budgets.rst
.. _sru_top closure: sru_top_closure.rst
.. _rules closure: rules_closure.rst
.. _release run: release.rst
.. _sru_top budget repair: sru_top_budget_repair.rst
.. _sru_top eco: sru_top_eco.rst
.. _DRC windows: drc_windows.rst
.. _staging and crossings: staging_and_crossings.rst
.. _sru_top hold trace: sru_top_hold_trace.rst
.. _sru_top recovery: sru_top_recovery.rst

The synthesis slack is the synthesis tool's estimate of the layout. The hold figure of the trial placement is at the slow corner with ideal clocks, so it says nothing yet about hold at sign-off.

The routed rows of the partition give sign-off's figures on its own extraction, with hold at the fast corner and DRC by the kit's deck.

The top's trial placement used stand-in partition views made from the partition's port budgets, and its placement the partition's own abstract. Their overflow counts the tracks over the global router's 25% reserve, none over the tracks themselves.

The top's route row gives the flow's own timing after the ECO, with the partitions timed by their views, and its overflow counts the gcell edges over the global router's reserve, two of them over the tracks themselves. The sign-off rows of the top count the top's own cells, and their DRC the markers in rules that stock blocks keep. The flat timing row has the partitions' netlists and parasitics in all eight places. The port budgets row gives sign-off's timing of the signed-off partition under the second budget set from flat timing, against which that layout was not closed.

The closure rows of the top's grid and clocks come from ``--only`` runs on the layouts before the protocol rules. The rules rows judge the layouts built from the RTL of the rules, the eighth top run's failure is its levels check (Sign-off of the top), and its overflow was not read. The port budgets row with the rules gives the worst pin against each set, setup and hold apart. The testbench's runs on the RTL before and after the rules are recorded in Testbench with a far end (``bench_far_end.rst``). The bench of release 1.1 for ``STATUS`` bits 2 and 3 is recorded in Bench of STATUS bits 2 and 3 (``eco_status_bench.rst``), on the RTL of release 1.0 and with the ECO's RTL patch. The mutant check's survivors at release 1.0, the tests that catch them and the partition score that differed between release runs are recorded in Mutant check (``mutants.rst``).

The release rows come from ``make signoff`` as one command in a clean clone of the commit that each names (Release run). At 28b597d both levels gave SIGNOFF PASS, and the project's checks failed only on the second budget set, whose worst setup and hold at a partition pin its budgets row gives. At 8db3b64, whose top layout flow reads the partition's budget views, both levels gave SIGNOFF PASS and every project check passed; its budgets row gives the least setup and hold slack against the second set over every pin of every instance. The budget repair row traces, stage by stage, what the budget views cost the top against the 28b597d run, with flat timing's worst setup slack of 8db3b64. At 4f38554, the first candidate of release 1.2, both levels gave SIGNOFF PASS and the project's checks failed in the budget check and the clock balance check; at 60ab4e1, release 1.2, both levels gave SIGNOFF PASS and every project check passed. The hold trace row of 1.2 gives the trace's worst hold slack over its readings of sign-off's constraints, in ``shift`` at FF.

The ECO row is the functional ECO's own sign-off configuration before its row in ``runs/signoff.csv`` existed: every check passed but the record check, which asks for that row. Its overflow is the incremental global route's first pass, which its reroute cleared.

The equivalence of the top with release 1.1, on the netlists that exist before the new top layout, is recorded in Equivalence of the top with release 1.1 (``sru_top_equivalence.rst``), and the partition's mutant run with three times the time-outs in Time of the partition's mutant proof (``mutants_patience.rst``).
