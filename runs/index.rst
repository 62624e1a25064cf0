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
   * - t30
     - mashhad_pcl
     - routing, stopped
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - trees_spares
     - 98a4a1c
   * - p16
     - trie_partition
     - sign-off
     - +34.3
     - 0
     - +7.6
     - not kept
     - 0
     - 1,162
     - trees_spares
     - 4c7bb71
   * - t31
     - mashhad_pcl
     - routing, stopped
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - trees_spares
     - 4c7bb71
   * - f1
     - mashhad_pcl
     - routing, stopped
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - trees_spares
     - 4c7bb71
   * - f2
     - mashhad_pcl
     - routing
     - +16.5 (flow)
     - 0
     - +9.3 (flow)
     - not kept
     - not kept
     - not kept
     - trees_spares
     - 4c7bb71
   * - t32
     - mashhad_pcl
     - sign-off
     - +30.7
     - 0
     - +7.1
     - not kept
     - 0
     - 3,431
     - trees_spares
     - 4c7bb71
   * - f3
     - mashhad_pcl
     - routing
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - trees_spares
     - dc5b6db
   * - p17
     - trie_partition
     - sign-off
     - +26.4
     - 0
     - +7.8
     - not kept
     - 0
     - 1,183
     - trees_spares
     - 511a107
   * - p18
     - trie_partition
     - sign-off
     - +22.8
     - 0
     - +8.1
     - not kept
     - 0
     - 1,204
     - trees_spares
     - dc5b6db
   * - f4
     - mashhad_pcl
     - GDS
     - +12.5 (flow)
     - 0
     - +8.6 (flow)
     - not kept
     - not kept
     - not kept
     - trees_spares
     - dc5b6db
   * - t33
     - mashhad_pcl
     - sign-off
     - +46.5
     - 0
     - +8.1
     - not kept
     - 0
     - 3,543
     - trees_spares
     - 511a107
   * - t33
     - mashhad_pcl
     - sign-off on the partition's sign-off views
     - +47.3
     - 0
     - +8.1
     - not kept
     - 0
     - 3,543
     - handoff
     - 4d67a32
   * - m1 to m3
     - mashhad_pcl, changed
     - routed (trials of the change script)
     - -
     - -
     - -
     - 0
     - 0
     - 3,543
     - eco_count
     - 1f6a53d
   * - m4
     - mashhad_pcl, changed
     - sign-off
     - +47.3
     - 0
     - +8.1
     - 0
     - 0
     - 3,543
     - eco_count
     - 700c526
   * - p19
     - trie_partition
     - sign-off at 1.25 GHz
     - +13.8
     - 0
     - +5.9
     - not kept
     - 0
     - 1,201
     - grade_1250
     - 5dd79f8
   * - t34
     - mashhad_pcl
     - sign-off at 1.25 GHz
     - +29.1
     - 0
     - +8.5
     - not kept
     - 0
     - 3,539
     - grade_1250
     - 5dd79f8
   * - t34
     - mashhad_pcl
     - sign-off at 1.125 GHz
     - +108.8
     - 0
     - +8.5
     - not kept
     - 0
     - 3,539
     - grade_1250
     - 5dd79f8
   * - p20
     - trie_partition
     - sign-off at 1.25 GHz
     - +32.2
     - 0
     - +7.0
     - 0
     - 0
     - 1,198
     - grade_1250
     - 9c89f5d
   * - p20
     - trie_partition
     - sign-off at 1.125 GHz
     - +39.2
     - 0
     - +7.0
     - 0
     - 0
     - 1,198
     - grade_1250
     - 9c89f5d
   * - t35
     - mashhad_pcl
     - sign-off at 1.25 GHz
     - +22.4
     - 0
     - +8.7
     - not kept
     - 0
     - 3,553
     - grade_1250
     - 9c89f5d
   * - t36
     - mashhad_pcl
     - routing (stopped at the feed's guard)
     - -
     - -
     - -
     - not kept
     - -
     - -
     - grade_1250
     - 12cc61d
   * - t37
     - mashhad_pcl
     - GDS, flat timing on sign-off's extraction
     - +22.3 (flat)
     - 0
     - +7.0 (flat)
     - not kept
     - not kept
     - not kept
     - grade_1250
     - 12cc61d
   * - t38
     - mashhad_pcl
     - routing (stopped at the feed's guard)
     - -
     - -
     - -
     - not kept
     - -
     - -
     - grade_1250
     - 12cc61d
   * - t39
     - mashhad_pcl
     - clock tree (stopped by hand)
     - -
     - -
     - -
     - -
     - -
     - -
     - grade_1250
     - 12cc61d
   * - t40
     - mashhad_pcl
     - sign-off at 1.25 GHz
     - +22.2
     - 0
     - +9.0
     - 0
     - 0
     - 3,574
     - grade_1250
     - 12cc61d
   * - t40
     - mashhad_pcl
     - sign-off at 1.125 GHz
     - +111.1
     - 0
     - +9.0
     - 0
     - 0
     - 3,574
     - grade_1250
     - 12cc61d
   * - p21
     - trie_partition
     - sign-off at 1.25 GHz
     - +32.2
     - 0
     - +4.2
     - 0
     - 0
     - 1,228
     - write_order
     - 49bcb11
   * - p21
     - trie_partition
     - sign-off at 1.125 GHz
     - +41.1
     - 0
     - +4.2
     - 0
     - 0
     - 1,228
     - write_order
     - 49bcb11
   * - t41
     - mashhad_pcl
     - sign-off at 1.25 GHz
     - +26.3
     - 0
     - +8.3
     - 0
     - 0
     - 3,560
     - write_order
     - 49bcb11
   * - t41
     - mashhad_pcl
     - sign-off at 1.125 GHz
     - +115.2
     - 0
     - +8.3
     - 0
     - 0
     - 3,560
     - write_order
     - 49bcb11

Runs p19 and t34 to t40 are release 2.0's layouts at 800 ps, recorded in the
run record 1.25 GHz grade; p20 and t40 are release 2.0, each signed off at
both grades on one DEF and GDS. p19 and t34 were laid out from the working
tree that became 5dd79f8, p20 and t35 from that of 9c89f5d, and t36 to t40
from working trees between 16d591b and 12cc61d with the settings named in the
record; t40 is 12cc61d's layout. Hold at the top is sign-off's at FF on the
partition's views; t37's figures are flat timing's at 800 ps.

Runs p21 and t41 were laid out from 49bcb11 in an empty build folder, with
the node write order mended and the 1.125 GHz partition budgets restored to
revision 1 as first set, and each is signed off at both grades on one DEF
and GDS (run record Node write order).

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

Runs p16 to p18, t30 to t33 and f1 to f4 are release 1.3's layouts of the
source that holds release 1.2's change, recorded in the run record Release
1.3: clock trees, spare cells and port cells; p17 and t33 are release 1.3.
The f runs were judged by the flow's own figures or by flat timing on the
flow's extraction and were not signed off. Run t30 used release 1.2's flow,
and t31 and f1 stopped at the feed's guard in routing. The commit of p17 and
t33 is that of their settings; t33 was laid out from 511a107, and p17 from
the same partition settings (its DEF equals that of the rebuild from 511a107).
Runs p16, t31, f1, f2 and t32 were laid out from the working tree of
4c7bb71 and f3, f4 and p18 from that of dc5b6db, each with the settings named
in the record.

Runs m1 to m4 are the release 1.4 change, each on the routed top of t33, in
the metal layers only. m1 to m3 were trials of the change script from the
working tree of 1f6a53d with the routing layers named in the record Release
1.4 change, judged by the script's own report and a comparison of the routed
nets; m4 is release 1.4's changed top, laid out from the tree of 700c526.

Runs e1 to e11 are the release 1.2 change on the routed top of t29, each from
t29's database. Only e7 and e11 were signed off in full; the others are
described in the run record Release 1.2 change, with what the layout
program's own log showed, and their other figures were not kept. The commit
of e7 and e11 is that of the script's last form; e7 ran an earlier form of
it from the working tree.

Closure notes
-------------

These notes say what each pass of the closure changed and which figures
decided it. The run records named in each part give the failing paths, the
diagnosis and the figures before and after.

First pass
~~~~~~~~~~

Record Budgets, partition clocks and the top's power grid. The first full
pass closed setup, the top's IR drop and hold in flat scan shift.

Second pass
~~~~~~~~~~~

Records Scan balance, hold buffers and partition clocks, and Hold repair by
endpoint class.

- Flat timing now times every register in scan shift as well. With the test
  enable held at 1 the timer lost the rising edge of the kit's clock gates,
  so flat timing reads their Liberty without that condition.
- We spread the top's own flops over all 20 chains, about 600 flops each,
  behind each partition's chain, so that the partitions' scan inputs stay on
  their ports.
- Only hold repair may use the kit's hold buffers, at a 6-ps margin set from
  how far sign-off's extraction moved hold slack. Hold cells fell by 43% in
  the partition, from 3,217 in run p9 to 1,846 in run p12, and by 29% at the
  top, from 2,158 in run t15 to 1,536 in run t22. The counts of p12 and t22
  come from the `hold breakdown table of runs p12 and t22
  <clock/hold_p12_t22.rst>`_. Those of p9 and t15 stand in the run record
  Hold repair by endpoint class, from ``make hold-breakdown`` on those
  layouts, whose generated table was not committed.
- The top's layout reads the partitions' outputs at their budgets as well as
  their inputs.
- Each partition's clock delay is sized on global routes as well as after
  the tree.

Third pass
~~~~~~~~~~

Record Clock feed, insertion delay and hold cells at their cause.

- The partitions' clock pins hang on a feed of their own, an H of four
  buffer stages on M6 and M7, alike for the mirrored instances. Each
  partition's own last stage is sized on the routed wires against a trim
  read from sign-off's extraction. The delay cells ahead of the top's tree
  are sized against both corners on placement, global routes and the
  extracted wires. ``u_dst_low``, 8.0 ps late at FF in run t22, now sits with
  the others, and the four lie within 4 ps of each other.
- Each memory's clock buffer is fed and sized for the mean arrival of the
  registers that launch into it, and the partition's port registers lead the
  tree by 15 ps. Memory write-data hold cells fell from 864 to 574 in the
  partition (runs p12 to p15) and from 176 to 129 at the top (runs t22 to
  t29). At the top the cells on the partitions' pins rose from 0 to 266 and
  those on register inputs from 288 to 462, so the top's hold cells rose in
  all, from 1,536 to 1,776 (`hold breakdown tables of runs p12 and t22
  <clock/hold_p12_t22.rst>`_ and `of runs p15 and t29
  <clock/hold_p15_t29.rst>`_).
- Flat timing and the floorplan check run in the layout program. The mutant
  proof stays in Yosys, since the equivalence checker left it undecided
  (Tools, Open tools).
- The bump plan's ninth column is back on its 30-um grid. The top's drop of
  1.92% (VDD) and 1.82% (VSS) in run e11 is measured with it.
- Run t26 left two items pending, and both closed in runs t28 and t29. Flat
  timing's clock bound missed at SS by 0.5 and 0.8 ps on two partitions and
  closed with the trimmed feed buffers. The floorplan check's port bands
  missed on five test-port cells 11 to 12 um from the north edge and closed
  with the routed edit that moves them into the band.
- After release 1.1 the flow stops on a feed instance beyond 4 ps of its aim,
  on missing trims and on a port cell that may not move (commit d445f37, same
  final DEFs). The review of the trims and the port-band edit (R37 to R44)
  left three Minor items open, R40 to R42.
- We did not shorten the clock insertion delay in release 1.1. In run t29
  the top's registers see a mean of 286.6 ps at SS: 0.0 ps from the port to
  the first branch point, since the feed's root and the delay cells ahead of
  the top's tree both hang on the port's net, 217.2 ps of trunk (the port's
  net, 9.7 ps to the first cell, the three delay cells and the tree's
  buffers), 25.3 ps in the clock gates and 44.1 ps of leaves (`clock
  insertion table of run t29 <clock/t29_mashhad_pcl.rst>`_). The trunk runs
  from the port to the first clock gate, or to the input of an ungated
  register's last buffer, and the leaves from the gates to the registers.
  The delay cells are there only to meet the partitions, whose tree we did
  not rebuild.

The plan's changes were reviewed after each pass; the design review lists
them as R21 to R36.

Release 1.0 left flat timing's clock bound at FF pending. Commit ba6eaa3
carried release 1.1's layouts and checks before the integration notes were
moved, and was first recorded as release 1.1 (record Release 1.0, Commit
ba6eaa3).

Each sign-off run of the top holds a lock against the partition's, since a
top run that started while the partition's run rewrote its folder read no
power for the partitions.

The release 1.2 change
~~~~~~~~~~~~~~~~~~~~~~

Record Release 1.2 change. The change kept release 1.1's clock tree and
joined its 30 new registers to existing leaves. From t29 to e11 the top's
registers rose from 5,724 to 5,754 and their mean clock arrival from 286.6
to 286.8 ps at SS (211.5 to 211.6 at TT, 169.6 to 169.7 at FF). The 563
clock cells stayed, their wire grew from 13,890.8 to 14,068.2 um and the
clock power from 1.277 to 1.298 mW. The top's hold cells rose by 11, all on
scan links (232 to 243), from 1,776 to 1,787, and the worst hold at FF, a
scan link, fell from 9.9 to 6.1 ps. The partition is p15's and unchanged.

These are release 1.2's tables, the start of release 1.3, each from ``make
clock-insertion`` or ``make hold-breakdown`` on the layouts of p15 and e11
with their sign-off folders:

- `Clock insertion, partition, run p15 <clock/p15_trie_partition.rst>`_
- `Clock insertion, top, run e11 <clock/e11_mashhad_pcl.rst>`_
- `Hold cells by endpoint class, runs p15 and e11 <clock/hold_p15_e11.rst>`_
