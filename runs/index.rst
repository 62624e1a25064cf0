Runs
====

Every run of the layout flow that decided something, at the slow corner (SS,
5% derates, 27 ps setup uncertainty) unless marked. Slack and TNS are in ps,
area is standard-cell area in um2 without macros. Hold is the worst hold
slack at the fast corner. Overflow is the global router's count, DRC the
router's violations after detailed routing. A dash marks a figure that the
stage does not give. The records beside this table give the cause and fix of
each step.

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

Runs p1 to p3 and t0 to t7 were made with ``PORT_BOUNDARIES`` at 31 and ideal
clocks, before the clock tree. From p4 and t8 on, ``PORT_BOUNDARIES`` is 63,
and the figures of the sign-off runs are sign-off's own (extracted
parasitics, slow corner for setup, fast for hold). Sign-off slack at the top
times the partitions by their views, not flat.
