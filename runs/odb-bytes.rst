odb-bytes: the 134.4 MHz databases of rel4 and rel5
===================================================

``rel4`` (commit 7687e01) and ``rel5`` (commit f4f75a5) gave the same netlist, DEF and GDS for
every revision, but the OpenROAD databases of the 134.4 MHz grade differ in their bytes from
global routing on. ``rel4`` began at detailed routing, so its ``6_3_grt.odb`` is the one that
``rel3`` wrote when it rebuilt from the clock tree on at a5c7709 (file date 09:55, stage stamps
of 09:44). The stage hashes of flow/flow.mk are equal in both build folders (``grt`` d805cb01,
``repair`` 0461b86f), the flow scripts and constraints did not change from a5c7709 to f4f75a5 up
to global routing, and both runs used 8 flow threads. The input of global routing,
``6_2_repair.odb``, is equal byte for byte, and so are the two ``6_3_grt.log`` files apart from
CPU and elapsed times.

Comparison
----------

Each stage database of both builds was compared with ``cmp``. Where they differed, the bytes were
aligned to find every inserted or changed field, and both ``6_3_grt.odb`` files were dumped to
text by odb: every instance (master, place, orientation, status, flags, module, pin-access
index), every pin with its preferred access points, every net with its flags and global-route
guides, the block's access points, vias, blockages, rows, tracks, non-default rules, modules,
markers and the properties of every object. The two dumps are equal, as is the connectivity
listing of ``dbBlock debugPrintContent``.

==========================  ====================  ====================  ==================================
Database                    rel4 (bytes)          rel5 (bytes)          Difference
==========================  ====================  ====================  ==================================
2_floorplan to 6_2_repair   equal                 equal                 none
6_3_grt.odb                 46,762,176            46,762,200            six lists, one entry each
6_4_repair, 6_4_route       66,634,319            66,634,343            the same six lists
6_final.odb                 89,845,620            89,845,644            the same six lists
aisd_flight, every stage    n/a                   +24                   the same six lists
aisd_150, aisd_150_flight   equal                 equal                 none
==========================  ====================  ====================  ==================================

The 24 bytes are six 4-byte pin ids and their six counts. An odb access point stores, after its
point, layer and master pin, the list of instance pins that have been given it as their
preferred access point. The entry is appended each time a pin is assigned the point and is never
removed, so the list keeps every assignment that pin access makes, repeats included. Six such
lists, the access points of the six signal pins of ``sg13g2_sdfrbpq_1`` in its pin-access pattern
2, hold 3,433 entries in ``rel4`` and 3,434 in ``rel5``::

   cmp rel4-build/aisd/6_3_grt.odb rel5-build/aisd/6_3_grt.odb
   rel4-build/aisd/6_3_grt.odb rel5-build/aisd/6_3_grt.odb differ: byte 25473276, line 52037
   rel4  count 3433  ... 122520 46372 ...
   rel5  count 3434  ... 122520 46882 46372 ...

The extra entries are pins 46881 to 46886, all six pins of
``g_engine_2.u_engine_2/u_demod/b_din[47]_reg``. They are repeats, since the register is
already listed at entry 123 in both runs. In ``rel5`` its pins were given the same access points
once more by the incremental pin-access updates during global routing. The pins' preferred access
points and every other field are the same in both databases.

Rerun of global routing
-----------------------

To see whether this bookkeeping repeats from the same input, ``grt-1`` ran flow/groute.tcl of
f4f75a5 on ``rel5``'s ``6_2_repair.odb`` in a scratch folder on two CPUs with 2 flow threads.
A second copy was stopped before it finished, to keep within the time set for the run. The log
and every report of ``grt-1`` equal ``rel5``'s except for these lines::

   < [INFO ORD-0030] Using 2 thread(s).
   > [INFO ORD-0030] Using 8 thread(s).
   < [INFO GRT-0303] Global routing runtime = 00:00:17
   > [INFO GRT-0303] Global routing runtime = 00:00:14

===================================  ======================  ======================  ======================
6_3_grt.odb                          rel4 (8 threads)        rel5 (8 threads)        grt-1 (2 threads)
===================================  ======================  ======================  ======================
size (bytes)                         46,762,176              46,762,200              46,762,176
six access point lists (entries)     3,433                   3,434                   3,433, equal to rel4
antenna cells' pin-access indices    as rel5                 as rel4                 94 cells swapped
block access points 7427 to 7442     as rel5                 as rel4                 same 16, renumbered
places, nets, guides, access points  equal                   equal                   equal
===================================  ======================  ======================  ======================

``grt-1`` did not repeat the extra entries of ``rel5``, and it numbered the pin-access patterns
of 94 antenna cells (``sg13g2_antennanp``, R0 against MX) and 16 block access points in another
order. After removing the access point ids and pattern indices, its dump equals ``rel4``'s line
for line, so every pin still has an access point at the same place and layer.

Cause
-----

The difference comes from the pin-access bookkeeping inside OpenROAD, not from the flow or its
inputs. ``rel4``'s and ``rel5``'s global routing read the same database with the same script at
the same thread count, on a binary that reports the same version and that gave equal 150 MHz
databases in both runs, and ``rel5`` recorded one register's six pins one more time. ``grt-1``
shows that the numbering of pin-access patterns also follows the thread count. Both point to the
order in which the threads of pin access finish. This was not traced to a line of the tool's
source.

In odb's source (dbITerm.cpp and dbAccessPoint.cpp of the public OpenROAD tree, not checked
against the installed build) the list is appended by ``dbITerm::setAccessPoint`` and read only by
``dbAccessPoint::destroy``, which clears the preferred access point of each listed pin. A
repeated entry finds nothing to clear on its second visit. Routing, timing, extraction and the
DEF and GDS writers use each pin's preferred access point, which is equal. The difference
therefore cannot change timing, routing, the GDS or any sign-off figure, and ``rel5``'s
netlists, DEFs, route rounds and sign-off reports equal ``rel4``'s (runs/release-1.2.rst). It
does change the bytes of every later database, and so the database hashes that sign-off records.
Repeated runs should be compared by their DEF and netlist, or by an odb dump, not by ``cmp`` of
the databases.

Not checked
-----------

No rerun was made with 8 threads, so whether the extra entries of ``rel5`` appear again at that
thread count is not known. ``grt-1`` was not carried on to detailed routing, and whether its
renumbered antenna-cell patterns leave the routed DEF unchanged was not checked. The 150 MHz
databases were compared with ``cmp`` only. The GDS files were compared with ``cmp``, which
differs from byte 18 in the library's time stamp, and the object comparison with ``strmcmp``
was not repeated.
