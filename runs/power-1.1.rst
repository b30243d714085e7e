power-1.1: workload power of release 1.1
========================================

Trial on route-3 (pw-1)
-----------------------

The first base of release 1.1 (run ``route-3``, commit 92c8460 less the shared tie cells, which
came after it) was taken through ``signoff run signoff/aisd.toml --only power`` (run ``pw-1``).
It gives 57.822 mW on the workload at the typical corner, against 68.483 mW for 1.0
(``signoff-3``). The table compares sign-off's per-instance power of the two runs, made by::

   python3 scripts/power_breakdown.py --before <signoff-3>/power/instances.tsv \
       --after <pw-1>/power/instances.tsv

Before the run the savings were estimated from the typical Liberty tables: about 6 mW of
internal power and 2 mW of switching in the clock tree, because the leaf buffers drove 8 clock
pins of 3 fF each from ``sg13g2_buf_8`` and ``sg13g2_buf_16``; and 3 to 5 mW at the registers'
clock pins from the bank gates, which stop 1,348 registers whenever their bank holds. The
measured savings are 7.0 mW in the tree (15.8 to 6.8 mW, gates included) and 3.9 mW at the
registers, for 0.1 mW more in hold cells (660 against 384). Sizing cells down with slack
(728 cells) moved other logic by less than 0.1 mW. The shared tie cells recover area, not
power: a tie cell draws leakage only.

.. table:: Power by part, before and after

   ============================  ================  ===============  ===========  ==========  ===========
   Part                          Instances before  Instances after  Before (mW)  After (mW)  Change (mW)
   ============================  ================  ===============  ===========  ==========  ===========
   Scan flip-flops                           5560             5560       23.560      19.664       -3.895
   Plain flip-flops and latches                 0                0        0.000       0.000        0.000
   SRAM macros                                 15               15       23.509      23.507       -0.002
   Clock tree buf_16                          381               45        7.878       1.607       -6.271
   Clock tree buf_8                           500               80        5.952       1.132       -4.820
   Clock tree buf_4                             0               35        0.000       0.411       +0.411
   Clock tree buf_2                             0              780        0.000       3.692       +3.692
   Clock gates, unit                            9                9        0.047       0.046        0.000
   Clock gates, synthesis                       0               61        0.000       0.141       +0.141
   Tie cells                                 5785             5785        0.000       0.000        0.000
   Hold and delay cells                       384              660        0.102       0.204       +0.102
   Other buffers and inverters              10123             9729        2.755       2.814       +0.059
   Other logic                              32127            30017        4.681       4.604       -0.077
   Fill and antenna                        110516           109824        0.000       0.000        0.000
   Total                                   165400           162600       68.483      57.822      -10.661
   ============================  ================  ===============  ===========  ==========  ===========


Final revisions (base11-3, flight11-2)
--------------------------------------

The clean ``make signoff`` of commit c7658fc rebuilt both revisions of release 1.1 (runs
``base11-3`` and ``flight11-2``, runs/runs.rst). Sign-off's power lines, measured as in 1.0 (bench
workload, ``func``, typical corner)::

   base11-3    power_mw=58.112
   flight11-2  power_mw=58.119

The tables below were written by::

   scripts/power_breakdown.py <clean>/build/signoff/aisd/power/instances.tsv \
       --title "Final base by part and unit (base11-3)"
   scripts/power_breakdown.py --before <clean>/build/signoff/aisd/power/instances.tsv \
       --after <clean>/build/signoff/aisd_flight/power/instances.tsv \
       --title "Flight against base (flight11-2 against base11-3)"

The per-instance table of release 1.0 was not kept, so the comparison with 1.0 below adds up the
parts of the ``signoff-3`` table in runs/power-1.0.rst and of the base11-3 table here by hand:

============================  ======================  =====================  ===========
Part                          1.0 (signoff-3, mW)     1.1 (base11-3, mW)     Change (mW)
============================  ======================  =====================  ===========
Scan flip-flops               23.560                  19.711                 -3.849
SRAM macros                   23.509                  23.502                 -0.007
Clock tree buffers            13.830 (881)            7.223 (1,018)          -6.607
Clock gates, unit and bank    0.047 (9)               0.141 (9 + 61)         +0.094
Hold and delay cells          0.102 (384)             0.151 (508)            +0.049
Other buffers and inverters   2.755                   2.767                  +0.012
Other logic                   4.681                   4.617                  -0.064
Total                         68.483                  58.112                 -10.371
============================  ======================  =====================  ===========

The total equals that of ``base11-2`` (route-6, the same flow at commit 8f3ccdf, 58.112 mW), whose
parts were noted at two decimals and agree. The flight ECO adds 0.007 mW, in its 11 slew buffers.

Final base by part and unit (base11-3)
--------------------------------------

.. table:: Power by part

   ============================  =========  =============  ==============  ============  ==========  =========
   Part                          Instances  Internal (mW)  Switching (mW)  Leakage (uW)  Total (mW)  Share (%)
   ============================  =========  =============  ==============  ============  ==========  =========
   Scan flip-flops                    5560         18.067           1.640          3.89      19.711      33.92
   Plain flip-flops and latches          0          0.000           0.000          0.00       0.000       0.00
   SRAM macros                          15         23.414           0.087          1.78      23.502      40.44
   Clock tree buf_16                    49          0.662           1.117          0.07       1.779       3.06
   Clock tree buf_8                     82          0.458           0.737          0.06       1.195       2.06
   Clock tree buf_4                    116          0.312           0.720          0.04       1.032       1.78
   Clock tree buf_2                    771          1.009           2.208          0.15       3.217       5.54
   Clock gates, unit                     9          0.027           0.007          0.00       0.034       0.06
   Clock gates, synthesis               61          0.101           0.006          0.03       0.107       0.18
   Tie cells                           880          0.000           0.000          0.05       0.000       0.00
   Hold and delay cells                508          0.118           0.033          0.20       0.151       0.26
   Other buffers and inverters        9712          0.532           2.234          1.01       2.767       4.76
   Other logic                       30017          1.784           2.830          3.61       4.617       7.95
   Fill and antenna                 105776          0.000           0.000          0.00       0.000       0.00
   Total                            153556         46.483          11.618         10.90      58.112     100.00
   ============================  =========  =============  ==============  ============  ==========  =========

.. table:: Power by engine and top-level unit

   ============================  =========  ==========  =============  ==============  ============  ==========  =========
   Engine or unit                Instances  Flip-flops  Internal (mW)  Switching (mW)  Leakage (uW)  Total (mW)  Share (%)
   ============================  =========  ==========  =============  ==============  ============  ==========  =========
   Engine 0                          14596        1682         17.039           2.588          3.31      19.630      33.78
   Engine 1                          14427        1682         12.575           2.083          3.26      14.661      25.23
   Engine 2                          14580        1682         12.597           2.084          3.31      14.684      25.27
   u_loader                            388         145          0.226           0.011          0.14       0.237       0.41
   u_packer                           1010         123          0.678           0.035          0.19       0.713       1.23
   u_prst_sync                           7           2          0.004           0.000          0.00       0.004       0.01
   u_regs                             1232         242          0.897           0.000          0.26       0.898       1.54
   u_rst_sync                            8           2          0.012           0.000          0.00       0.012       0.02
   Clock tree (top level)             1018           0          2.440           4.781          0.32       7.222      12.43
   Other top-level cells               514           0          0.015           0.036          0.10       0.051       0.09
   Fill and antenna (top level)     105776           0          0.000           0.000          0.00       0.000       0.00
   Total                            153556        5560         46.483          11.618         10.90      58.112     100.00
   ============================  =========  ==========  =============  ==============  ============  ==========  =========

.. table:: Power by unit within the engines, summed over the engines

   ==============  =========  =============  =============  =============  =============  ==============  ============  ==========  =========
   Unit            Instances  Engine 0 (mW)  Engine 1 (mW)  Engine 2 (mW)  Internal (mW)  Switching (mW)  Leakage (uW)  Total (mW)  Share (%)
   ==============  =========  =============  =============  =============  =============  ==============  ============  ==========  =========
   u_demod             25674          5.087          4.133          4.135          9.090           4.261          4.37      13.355      22.98
   u_sram_demod_a        419          4.659          3.229          3.226         10.858           0.255          0.59      11.114      19.13
   u_sram_sample         327          2.114          1.475          1.493          4.962           0.119          0.41       5.082       8.74
   u_frame              9008          1.755          1.429          1.419          3.321           1.281          1.67       4.603       7.92
   u_sram_demod_b        431          1.683          1.219          1.218          3.956           0.163          0.60       4.120       7.09
   u_sram_frame          352          1.522          1.102          1.100          3.641           0.082          0.58       3.723       6.41
   u_sram_ext            166          1.527          1.066          1.066          3.616           0.044          0.20       3.660       6.30
   u_check              3304          0.633          0.495          0.500          1.575           0.052          0.72       1.628       2.80
   u_seq                1719          0.396          0.319          0.316          0.943           0.089          0.36       1.032       1.78
   (engine level)       2194          0.241          0.183          0.200          0.223           0.401          0.38       0.624       1.07
   u_icg_ctrl              3          0.005          0.005          0.005          0.011           0.003          0.00       0.014       0.02
   u_icg_demod             3          0.003          0.003          0.003          0.008           0.002          0.00       0.010       0.02
   u_icg_frame             3          0.004          0.003          0.003          0.008           0.002          0.00       0.010       0.02
   All engines         43603         19.630         14.661         14.684         42.211           6.755          9.89      48.975      84.28
   ==============  =========  =============  =============  =============  =============  ==============  ============  ==========  =========

.. table:: Flip-flops by master

   ================  ==========  =============  ==============  ==========  ======================  ===================
   Master            Flip-flops  Internal (mW)  Switching (mW)  Total (mW)  Internal per flop (uW)  Total per flop (uW)
   ================  ==========  =============  ==============  ==========  ======================  ===================
   sg13g2_sdfrbpq_1        5508         17.874           1.606      19.484                    3.25                 3.54
   sg13g2_sdfrbpq_2          52          0.193           0.034       0.227                    3.71                 4.36
   All flip-flops          5560         18.067           1.640      19.711                    3.25                 3.55
   ================  ==========  =============  ==============  ==========  ======================  ===================

.. table:: Flip-flops by unit

   ===========================  ==========  =============  ==============  ==========  ======================  ===================
   Unit                         Flip-flops  Internal (mW)  Switching (mW)  Total (mW)  Internal per flop (uW)  Total per flop (uW)
   ===========================  ==========  =============  ==============  ==========  ======================  ===================
   u_demod, all engines               2565          7.519           0.967       8.487                    2.93                 3.31
   u_frame, all engines                951          2.846           0.351       3.198                    2.99                 3.36
   u_check, all engines                615          1.526           0.014       1.541                    2.48                 2.51
   u_sram_demod_a, all engines         144          0.918           0.129       1.047                    6.38                 7.27
   u_seq, all engines                  285          0.896           0.048       0.943                    3.14                 3.31
   u_sram_demod_b, all engines         144          0.872           0.035       0.907                    6.06                 6.30
   u_regs                              242          0.892           0.000       0.892                    3.69                 3.69
   u_sram_frame, all engines           144          0.815           0.040       0.856                    5.66                 5.94
   u_packer                            123          0.667           0.005       0.672                    5.42                 5.46
   u_sram_sample, all engines           96          0.577           0.034       0.610                    6.01                 6.36
   u_sram_ext, all engines              48          0.276           0.009       0.285                    5.76                 5.94
   u_loader                            145          0.212           0.009       0.221                    1.47                 1.52
   (engine level), all engines          54          0.034           0.000       0.034                    0.64                 0.64
   u_rst_sync                            2          0.012           0.000       0.012                    5.80                 5.80
   u_prst_sync                           2          0.004           0.000       0.004                    2.14                 2.14
   All flip-flops                     5560         18.067           1.640      19.711                    3.25                 3.55
   ===========================  ==========  =============  ==============  ==========  ======================  ===================

Flight against base (flight11-2 against base11-3)
-------------------------------------------------

.. table:: Power by part, before and after

   ============================  ================  ===============  ===========  ==========  ===========
   Part                          Instances before  Instances after  Before (mW)  After (mW)  Change (mW)
   ============================  ================  ===============  ===========  ==========  ===========
   Scan flip-flops                           5560             5560       19.711      19.711        0.000
   Plain flip-flops and latches                 0                0        0.000       0.000        0.000
   SRAM macros                                 15               15       23.502      23.502        0.000
   Clock tree buf_16                           49               49        1.779       1.780       +0.002
   Clock tree buf_8                            82               82        1.195       1.193       -0.002
   Clock tree buf_4                           116              116        1.032       1.034       +0.001
   Clock tree buf_2                           771              771        3.217       3.217       +0.001
   Clock gates, unit                            9                9        0.034       0.034        0.000
   Clock gates, synthesis                      61               61        0.107       0.107        0.000
   Tie cells                                  880              880        0.000       0.000        0.000
   Hold and delay cells                       508              508        0.151       0.151        0.000
   Other buffers and inverters               9712             9723        2.767       2.775       +0.007
   Other logic                              30017            30017        4.617       4.615       -0.003
   Fill and antenna                        105776           105751        0.000       0.000        0.000
   Total                                   153556           153542       58.112      58.119       +0.007
   ============================  ================  ===============  ===========  ==========  ===========
