Runs
====

Every run of the layout flow that decided something, at the slow corner (SS,
5% derates, 27 ps setup uncertainty) unless marked. Slack and TNS are in ps,
area is standard-cell area in um2 without macros. Hold is the worst hold
slack at the fast corner. Overflow is the global router's count, DRC the
router's violations after detailed routing. A dash marks a figure that the
stage does not give. The records beside this table give the cause and fix of
each step. Commit names the commit that recorded the run; up to p9 and t15
the runs were made from the working tree just before it, so their inputs may
differ slightly from that commit's. From p10 and t16 on, every run was made
from the committed tree of the commit named.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
     - Commit
   * - p1
     - trie_partition
     - placement
     - +54.4
     - 0
     - -6.2
     - 0
     - -
     - 1,055
     - place_partition
     - 9b3ae40
   * - p2
     - trie_partition
     - placement
     - +21.9
     - 0
     - -3.6
     - 0
     - -
     - 1,051
     - place_partition
     - 9b3ae40
   * - p3
     - trie_partition
     - placement
     - +11.1
     - 0
     - -3.1
     - 0
     - -
     - 1,053
     - place_partition
     - 9b3ae40
   * - t0
     - mashhad_pcl
     - placement
     - -24.5
     - not kept
     - not kept
     - not kept
     - -
     - not kept
     - place_top
     - 9b3ae40
   * - t1
     - mashhad_pcl
     - placement
     - +4.7
     - 0
     - +2.0
     - not kept
     - -
     - 2,196
     - place_top
     - 9b3ae40
   * - t2
     - mashhad_pcl
     - placement
     - +36.5
     - 0
     - -0.1
     - 18
     - -
     - 2,226
     - place_top
     - 9b3ae40
   * - t3
     - mashhad_pcl
     - placement
     - -27.5
     - -39.1
     - -0.3
     - 0
     - -
     - 2,232
     - place_top
     - 9b3ae40
   * - t4
     - mashhad_pcl
     - placement
     - -20.3
     - -20.3
     - -0.4
     - 0
     - -
     - 2,201
     - place_top
     - 9b3ae40
   * - t5
     - mashhad_pcl
     - placement
     - +64.1
     - 0
     - -0.1
     - 0
     - -
     - 2,206
     - place_top
     - 9b3ae40
   * - t6
     - mashhad_pcl
     - placement
     - +50.3
     - 0
     - 0.0
     - 0
     - -
     - 2,208
     - place_top
     - 9b3ae40
   * - t7
     - mashhad_pcl
     - placement
     - +48.8
     - 0
     - -0.3
     - 0
     - -
     - 2,217
     - place_top
     - 9b3ae40
   * - p4
     - trie_partition
     - GDS
     - -43.4
     - -258.9
     - +1.8
     - 10
     - 0
     - 1,386
     - route_partition
     - 7e85926
   * - p5
     - trie_partition
     - sign-off
     - not kept
     - not kept
     - not kept
     - not kept
     - 0
     - not kept
     - route_partition
     - 7e85926
   * - p6
     - trie_partition
     - sign-off
     - -29.9
     - -152.8
     - +5.8
     - 2
     - 0
     - 1,363
     - route_partition
     - 7e85926
   * - t8
     - mashhad_pcl
     - detailed route
     - not kept
     - not kept
     - not kept
     - not kept
     - 9 to 214
     - not kept
     - route_top
     - 7e85926
   * - t9
     - mashhad_pcl
     - sign-off
     - +18.3
     - 0
     - +9.6
     - not kept
     - 0
     - 3,637
     - route_top
     - 7e85926
   * - t10
     - mashhad_pcl
     - sign-off
     - not kept
     - not kept
     - not kept
     - not kept
     - 0
     - not kept
     - route_top
     - 7e85926
   * - t11
     - mashhad_pcl
     - sign-off
     - +10.6
     - 0
     - +9.1
     - 3
     - 0
     - 3,751
     - route_top
     - 7e85926
   * - p7
     - trie_partition
     - sign-off
     - +14.9
     - 0
     - +10.5
     - not kept
     - 0
     - 1,327
     - closure
     - 2be91cb
   * - p8
     - trie_partition
     - sign-off
     - +22.7
     - 0
     - +10.4
     - not kept
     - 0
     - 1,331
     - closure
     - 2be91cb
   * - t12
     - mashhad_pcl
     - sign-off
     - +53.6
     - 0
     - +9.8
     - not kept
     - 0
     - 3,594
     - closure
     - 2be91cb
   * - t13
     - mashhad_pcl
     - drop only
     - -
     - -
     - -
     - not kept
     - 0
     - not kept
     - closure
     - 2be91cb
   * - t14
     - mashhad_pcl
     - sign-off
     - +16.5
     - 0
     - +10.5
     - not kept
     - 0
     - 3,618
     - closure
     - 2be91cb
   * - p9
     - trie_partition
     - sign-off
     - +17.3
     - 0
     - +9.4
     - not kept
     - 0
     - 1,354
     - closure
     - 2be91cb
   * - t15
     - mashhad_pcl
     - sign-off
     - +28.9
     - 0
     - +9.4
     - not kept
     - 0
     - 3,591
     - closure
     - 2be91cb
   * - p10
     - trie_partition
     - sign-off
     - +12.3
     - 0
     - +8.0
     - not kept
     - 0
     - 1,211
     - hold_repair
     - bb9afc2
   * - t16
     - mashhad_pcl
     - sign-off, stopped
     - -
     - -
     - -
     - not kept
     - 0
     - not kept
     - balance
     - 70075c8
   * - p11
     - trie_partition
     - sign-off
     - +12.3
     - 0
     - +8.0
     - not kept
     - 0
     - 1,211
     - balance
     - 4fe3ae1
   * - t17
     - mashhad_pcl
     - sign-off, stopped
     - -
     - -
     - -
     - not kept
     - 0
     - not kept
     - balance
     - 4fe3ae1
   * - t18
     - mashhad_pcl
     - GDS
     - -0.8 (budget view)
     - -0.8
     - +9.3
     - not kept
     - 0
     - not kept
     - balance
     - 0277bbd
   * - p12
     - trie_partition
     - sign-off
     - +12.3
     - 0
     - +8.0
     - not kept
     - 0
     - 1,211
     - balance
     - 7ab60f4
   * - p14
     - trie_partition
     - sign-off
     - +13.9
     - 0
     - +6.8
     - not kept
     - 0
     - 1,179
     - clock_plan
     - 97e765d
   * - t24
     - mashhad_pcl
     - layout, flat
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - clock_plan
     - 97e765d
   * - t25
     - mashhad_pcl
     - layout
     - -51 (flow)
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - clock_plan
     - 97e765d
   * - t26
     - mashhad_pcl
     - sign-off
     - +38.1
     - 0
     - +9.9
     - not kept
     - 0
     - 3,503
     - clock_plan
     - 97e765d
   * - t27
     - mashhad_pcl
     - layout
     - -17 (flow)
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - clock_plan
     - 97e765d
   * - t28
     - mashhad_pcl
     - sign-off
     - +38.1
     - 0
     - +9.9
     - not kept
     - 0
     - 3,503
     - clock_plan
     - 05f400f
   * - p15
     - trie_partition
     - sign-off
     - +13.9
     - 0
     - +6.8
     - not kept
     - 0
     - 1,179
     - clock_plan
     - ba6eaa3
   * - t29
     - mashhad_pcl
     - sign-off
     - +38.1
     - 0
     - +9.9
     - 0
     - 0
     - 3,503
     - clock_plan
     - ba6eaa3
   * - e7
     - mashhad_pcl, changed
     - sign-off
     - +16.6
     - 0
     - -6.0 (SS)
     - 0
     - 0
     - 3,527
     - eco
     - a20bdaf
   * - e11
     - mashhad_pcl, changed
     - sign-off
     - +33.7
     - 0
     - +6.1
     - 0
     - 0
     - 3,523
     - eco
     - a20bdaf
   * - t19
     - mashhad_pcl
     - GDS, flat
     - -1.9 (budget view)
     - -1.9
     - +9.3
     - not kept
     - 0
     - not kept
     - balance
     - b1ac72f
   * - t20
     - mashhad_pcl
     - GDS, flat
     - -1.9 (budget view)
     - -1.9
     - +9.3
     - not kept
     - 0
     - 3,483
     - balance
     - 7870419
   * - t21
     - mashhad_pcl
     - GDS, flat
     - -8.7 (budget view)
     - -10.0
     - +9.3
     - not kept
     - 0
     - not kept
     - balance
     - b92ba96
   * - t22
     - mashhad_pcl
     - sign-off
     - +47.1
     - 0
     - +8.9
     - not kept
     - 0
     - 3,483
     - balance
     - 7ab60f4

Runs p1 to p3 and t0 to t7 were made with ``PORT_BOUNDARIES`` at 31 and ideal
clocks, before the clock tree. From p4 and t8 on, ``PORT_BOUNDARIES`` is 63,
and the figures of the sign-off runs are sign-off's own (extracted
parasitics, slow corner for setup, fast for hold). Sign-off slack at the top
times the partitions by their views, not flat. Runs t18 to t21 give the
flow's last repair on its own extraction, against the budgeted view of the
partition, whose setup is stricter than the real view's. Runs p11 and p12
rebuilt the same partition layout as p10 (the DEF's checksum is equal). The
partition was rebuilt to the same DEF with every later top run, and p12 is its
sign-off at 7ab60f4, beside t22.

Runs p14, p15 and t24 to t29 are recorded in the run record Clock feed,
insertion delay and hold cells; their rows give the figures that the record
keeps, and the slack of t25 and t27 is the flow's own after its last repair.
No figures of runs p13 and t23 were kept. Run t28 was laid out from the
working tree that became commit 05f400f without the port-band edit, and t29
from 05f400f itself; p15 is the partition of 05f400f, whose sign-off,
clock and hold figures equal p14's. Runs p15 and t29 are release 1.1, signed off at ba6eaa3, and a rebuild
from an empty build folder at 84c9980 gave the same figures.

The fresh-clone run of ``make signoff`` and the release runs of both levels,
on the layouts of p12 and t22, are in the record Release 1.0.

Runs e1 to e11 are the release 1.2 change on the routed top of t29, each from
t29's database. Only e7 and e11 were signed off in full; the others are
described in the run record Release 1.2 change, with what the layout
program's own log showed, and their other figures were not kept. The commit
of e7 and e11 is that of the script's last form; e7 ran an earlier form of
it from the working tree.
