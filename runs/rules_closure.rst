Closure of both levels with the protocol rules
==============================================

The RTL of the protocol rules P1 to P6 and of the review's fixes Q1, Q2, Q4 and Q14 (Design review) gave the partition four ports and the aligner about 630 cells more. Both levels were built again from it in a working checkout with ``make sru_module-final`` and ``make sru_top-eco`` on four threads, and each build was judged by ``signoff run --only`` with a folder of its own before the whole runs. The flow's grid and clock changes of Closure of the top's grid and clock balance were in from the second partition build on.

Runs
----

==================================  =======================================================================  ==========  ========  =======================================================
run                                 build                                                                    setup, SS   hold, FF  result
==================================  =======================================================================  ==========  ========  =======================================================
``try_module_rules``                partition, rule ports, old flow, second budget set of commit 1c30765     +33.8 ps    +8.7 ps   slack and electrical pass; ir stopped on the old bench
``try_module_v2``                   partition, second budget set from flat timing, grid and clock changes    +13.0 ps    -15.2 ps  425 hold misses in shift mode at ``tx_in_flit``
``try_module_v2b``                  the same, hold repaired against the lower bound of both modes            +30.7 ps    +8.6 ps   slack, electrical and clocks pass
``try_top_rules``                   top on the partition of ``try_module_v2b``                               +48.2 ps    +9.5 ps   slack, electrical and clocks pass
==================================  =======================================================================  ==========  ========  =======================================================

Hold in shift mode
------------------

The second budget set from flat timing (Partition port budgets) raised the function mode's early bound at the transmit flit inputs from 0 to 30 ps, while the shift mode kept 0, since flat timing times no path to those pins in shift. The layout repairs hold in the function mode alone, so it padded those inputs 30 ps less, and sign-off's shift mode found them short:

::

    fail hold/shift/SS: -0.015237 ns (at least 0), tx_in_flit[72] to u_tx_staging.entry[0].data[72]$_DFF_P_/D;
      425 of 6043 endpoints miss, by 2.038 ns in all

The staging registers sit behind their clock gate, 42 ps after the register that the port delays count from, so their inputs need that much of the budget's early bound. The partition's flow now reads ``constraints/sru_module/layout.sdc``, which the budget script writes from the function mode's template with the lower early bound of the two modes at each port, and the constraints check compares it with its template and set like the others. The next build passed both modes.

Top clock balance on the trial
------------------------------

The project's clock check on the views of ``try_top_rules`` passed at both corners, with every partition's registers 8.6 to 16.3 ps ahead of the strip's at the slow corner except partition 6, 27.0 ps ahead against the bar of 30 ps. Its ``clk`` pin was driven at 209.1 ps against 223 to 232 ps for the others.

Whole runs
----------

The whole runs of both levels are recorded in Sign-off of the partition (fourth run) and Sign-off of the top (eighth run).
