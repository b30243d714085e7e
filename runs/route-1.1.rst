Base of release 1.1: routes 3 to 5
==================================

Three bases were routed on the way to release 1.1, each with ``make gds FLOW_CPUS=0-7
FLOW_THREADS=8``. The flow's figures come from its own logs and ``make clock-report``
(extraction, slow corner); only ``route-3`` has a sign-off figure (``pw-1``, power only).

=============================  ==============  ==============  ==============  ==============
Figure                         1.0 (route-2)   route-3         route-4         route-5
=============================  ==============  ==============  ==============  ==============
commit                         9623e1e         92c8460 less    92c8460         d1bf9ac
                                               shared ties
die (um)                       2,171.52 x      2,160.48 x      2,137.44 x      2,137.44 x
                               1,447.74        1,440.18        1,425.06        1,425.06
routed cells                   54,869                                          47,705
tie cells                      5,785           5,785           880             880
hold cells                     384             658             601             489
setup WNS, flow (ns)           +0.543          +0.306          +0.097          +0.142
insertion, skew (ns)           1.704, 0.340    1.929, 0.590    2.057, 0.670    2.231, 0.643
macro lead (ns)                0.51 to 0.60    0.38 to 0.50    0.38 to 0.50    0.49 to 0.61
workload power (mW)            68.48           57.82 (pw-1)    not run         57.93
                                                                               (base11-1)
=============================  ==============  ==============  ==============  ==============

``route-3`` met the power goal but its skew came within 10 ps of the 0.6 ns limit, and
``route-4``, whose outline is smaller by the shared ties, went over it. In both the free branch of
the middle slice, which clocks the parts of the loader and packer columns beside it at both edges
of the die, arrived about 0.35 ns after the other branches. ``route-5`` balances the branch means
with delay stages (flow/cts.tcl). The means then agree within 0.09 ns at the tree stage, but the
skew is still 0.643 ns after routing: the registers behind the bank gates that drive a subtree
of their own (the 72-register and 59-register banks of ``aisd_demod``, for example) arrive up to
0.25 ns after their branch's mean, because ``sg13g2_slgcp_1`` has one size and drives the long
net to its subtree's buffers. ``make clock-report`` fails on ``route-5``.

The next step is a buffer behind every bank gate that drives a subtree, sized like the tree's
own, and balancing on the latest register arrival as well as the mean. Neither has been run.

Sign-off of ``route-5`` (``signoff run signoff/aisd.toml``, run ``base11-1``) passed 27 checks,
DRC, LVS, routing, power and the goals among them, with setup at +0.364 ns, and failed three.
``record`` fails because the run was not made with ``--record`` and the figures moved from 1.0's.
``clocks`` fails with 60 of 5,560 register clock pins over its clock slew limit of 150 ps at the
typical corner, at most 243.7 ps (``u_engine_1/u_seq/rd_addr[2]_reg/CLK``): the leaf target of
0.25 ns at the slow corner with the placement estimate is too loose for that limit, so the leaf
target must be derived from it. ``slack`` fails on the ``rst_n`` removal in shift at the fast
corner, -0.014 ns at ``u_rst_sync/sync_meta_reg/RESET_B`` (2 of 1,497 endpoints), the path that
the 1.0 base passed by 0.017 ns. ``power`` gives 57.93 mW, within the goal of 60.0 mW.

::

   FAIL  clocks  slew/func/typ_1p20V_25C: 243.66 ps (at most 150), u_engine_1/u_seq/rd_addr[2]_reg/CLK; 60 of 5560 pins over
   FAIL  slack   removal/shift/fast_1p32V_m40C: -0.014228 ns (at least 0), rst_n to u_rst_sync/sync_meta_reg/RESET_B

route-6
-------
Commit 8f3ccdf changes the clock tree and the shift-mode hold repair on the same netlist and
floorplan as ``route-5`` (same outline, 880 tie cells):

- Every bank gate drives one buffer of the tree's own sizes. A gate of up to eight registers
  takes a second-level slot with its buffer as the leaf; a gate with a subtree keeps its level,
  one buffer deeper. On ``route-5`` the five gates that each drove eight registers directly gave
  48 of the 68 register clock pins over 150 ps at the typical corner, up to 250 ps
  (``scripts/core_slew.tcl``-style timing of ``base11-1``'s extraction with the kit's Liberty).
- The leaf slew target is 0.18 ns at the slow corner (placement estimate), derived from sign-off's
  150 ps at the typical corner: on ``base11-1``'s extraction the slow corner's transition at a
  register clock pin was 1.49 to 1.68 times the typical one, and the routed leaves were up to 10%
  slower than their estimate (doc/plan.rst, Floorplan).
- The branches are balanced a second time in the tree stage, on the estimate of a global route of
  the legal placement. On it the branch means, balanced within 0.1 ns by the placement estimate,
  spread from 1.518 to 1.775 ns; after three passes (42 stages of ``sg13g2_buf_2`` in all, tree
  and macros) they lay within 0.09 ns.
- The flow's shift mode lifts the functional mode's hold exception on ``rst_n`` and ``presetn``
  and repairs their removal with the earliest arrival 0.04 ns early, the gap in reference
  register between the flow's and sign-off's extraction seen on ``route-5``.

=============================  ==============  ==============
Figure                         route-5         route-6
=============================  ==============  ==============
commit                         d1bf9ac         8f3ccdf
routed cells                   47,705          47,765
placed cells (and diodes)      47,833          47,870
clock buffers                  986             1,018
hold cells                     489 (1.10%)     504 (1.13%)
setup WNS, flow (ns)           +0.142          +0.322
insertion, skew (ns)           2.231, 0.643    2.102, 0.478
largest register clock slew,   0.404           0.199
slow (ns)
macro lead (ns)                0.49 to 0.61    0.48 to 0.61
=============================  ==============  ==============

The figures are the flow's (``make clock-report``, ``make hold-share``, extraction at the slow
corner). The macro lead reaches 0.605 ns at one macro, over the planned 0.6 ns by 5 ps, which
``make clock-report`` notes but does not fail.
