Runs
====

Each run is named by the stage it decided and a number. Figures are at the slow corner in
``func`` unless stated. Placement timing uses ideal clocks; hold misses at the SRAM inputs wait for
the clock tree and hold repair.

=========  ========  ==============  =========  ========  =======================  ========  =====  ============================
Run        Commit    Stage reached   WNS (ns)   TNS (ns)  Hold WNS slow/fast (ns)  Overflow  DRC    Area
=========  ========  ==============  =========  ========  =======================  ========  =====  ============================
bench-1    9820806   RTL bench       n/a        n/a       n/a                      n/a       n/a    n/a
mut-1      9820806   mutants         n/a        n/a       n/a                      n/a       n/a    n/a
bench-2    5579859   RTL bench,      n/a        n/a       n/a                      n/a       n/a    n/a
                     mutants
place-1    db444e6   detailed        +0.576     0.000     -0.693 / -0.281          n/a       n/a    cells 675,612 um2, macros
                     placement                                                                        870,496 um2, core 2,921,851
                                                                                                      um2, 52.92%
place-2    5579859   detailed        +0.911     0.000     -0.699 / -0.284          n/a       n/a    cells 674,177 um2, macros
                     placement                                                                        870,496 um2, core 2,905,921
                                                                                                      um2, 53.16%
route-1    5579859   GDS, sign-off   -1.553     -23.64    -0.0002 fast (func)      0         0      cells 704,844 um2, die
                     of timing and                                                                    2,981,900 um2
                     layout
route-2    9623e1e   GDS, scan       +0.543     0.000     +0.116 / +0.037          0         0      cells 801,264 um2, die
                     (flow's own)                                                                     3,143,800 um2, 54.53%
signoff-1  e1712f5   every check     +0.697     0.000     +0.151 / +0.062 (func),  0         0      as route-2
                     on route-2                           +0.017 fast (shift)
signoff-2  a644e35   every check,    +0.697     0.000     as signoff-1             0         0      as route-2
                     --record, PASS
=========  ========  ==============  =========  ========  =======================  ========  =====  ============================
