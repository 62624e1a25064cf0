Clock feed, insertion delay and hold cells at their cause
=========================================================

Runs p12 and t22 passed sign-off, but flat timing failed its 5-ps bound on
clock balance at FF: ``u_dst_low`` sat 8.0 ps after the top's mean arrival
while it was balanced at SS. Its clock came over a long trunk of the top's
tree, mostly wire, whose delay falls less from SS to FF than the cells of the
other feeds, and a delay cell at its pin was sized at SS alone. The same runs
carried 1,846 hold cells in each partition and 1,536 at the top, most of them
on memory write data and on input ports. Runs p14 and t26 replace the tree's
partition feed with a planned one, balance it at both corners, and take the
memories' clock skew out in the tree. Both pass sign-off. Flat timing then
missed its clock bound at SS instead, by 0.5 and 0.8 ps on the eastern pair.
Runs t28 and t29 trim each partition's own feed buffer on the routed wires
(last section), and flat timing passes at both corners; runs p15 and t29 are
release 1.1.

Partition clock feed
--------------------

The partitions' clock pins now come off the top's tree before it is built.
After the tree they hang on a feed of their own, laid out as an H below the
clock port: a root buffer in the north band (165.78, 191.11), a buffer at the
top of each table channel (x = 132.80 and 198.80), a tap in each channel
midway between the pins (y = 101.78) and one buffer for each partition at the
height of its pin (y = 52.24 or 151.31), 37 um from it across the outer table.
All are BUFx16f. The feed is routed on M6 and M7, and the mirrored instances
get the same four stages, lengths and layers. The top's own tree starts at the
port as before; delay cells ahead of it bring its registers level with the
partitions'.

The shape came from four trials on the placement of run t22, each balanced on
placement estimates (offset of the partitions' mean from the top's):

.. list-table::
   :header-rows: 1

   * - Feed
     - Pins at SS / FF (ps)
     - Before delay cells, SS / FF (ps)
     - Balanced, SS / FF (ps)
     - Top's mean at SS (ps)
   * - Root and one tap a side, legs of 122 and 87 um
     - 140 / 105
     - +47.4 / +47.3
     - -11.3 / +12.0
     - 289.5
   * - Five stages, legs up to 50 um
     - 163 / 103
     - +70.5 / +45.1
     - -1.9 / +2.3
     - 303.4
   * - Four stages, legs up to 89 um (kept)
     - 148 / 95
     - +55.4 / +36.7
     - -1.3 / +2.5
     - 288.4

With long legs the feed takes its delay in wire, which is the same at both
corners, so the partitions sat 47 ps late at SS and FF alike and delay cells,
which fall by 1.7 from SS to FF, could not meet both. A feed that takes its
delay in cells scales like the partitions' trees and the top's. Four stages
balance nearly as well as five and are 15 ps shorter.

Two further points decided the flow:

- Built with skew targets (``-latency_as_skew``), the top's tree scaled 1.73
  times from FF to SS against 1.61 for the feed and the partitions' trees, and
  the partitions came 12 ps out of step at FF. The top keeps the stock tree;
  only the partition builds its port registers' lead as skew.
- Global routes and the extracted wires moved the two sides apart by 7 to 14
  ps, by different amounts at each corner. The delay cells are therefore
  sized again on the routed wires, where only their sizes change, against
  targets of -5.2 ps (SS) and -3.0 ps (FF), which flat timing read in a trial
  as the difference between the partition's real pin drive and its views.
  Every delay cell is sized in turn among BUFx2 to BUFx12f in LVT and SLVT,
  since the flavours scale differently between the corners (BUFx4: 1.73 in
  LVT, 1.65 in SLVT).

Per instance, from the clock insertion tables below (clock path to each
pin; stages are the buffers from the port, wire is along the path to the pin)
and flat timing on sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Instance
     - Stages, t22 / t26 / t29
     - Wire to the pin (um), t22 / t26 / t29
     - Layers, t22 / t26 / t29
     - Flat offset SS (ps), t22 / t26 / t29
     - Flat offset FF (ps), t22 / t26 / t29
   * - ``u_src_high``
     - 4 / 4 / 4
     - 203 / 228 / 227
     - M4 to M7 / M6, M7 / M6, M7
     - +3.4 / -1.7 / -2.8
     - +3.1 / +4.4 / +3.2
   * - ``u_src_low``
     - 4 / 4 / 4
     - 249 / 223 / 224
     - M4 to M7 / M6, M7 / M6, M7
     - -0.8 / -5.5 / -1.3
     - +4.3 / +1.6 / +2.8
   * - ``u_dst_high``
     - 4 / 4 / 4
     - 227 / 228 / 228
     - M4 to M7 / M6, M7 / M6, M7
     - +0.6 / -1.8 / -2.9
     - +4.4 / +4.4 / +3.4
   * - ``u_dst_low``
     - 4 and a delay cell / 4 / 4
     - 270 / 222 / 223
     - M4 to M7 / M6, M7 / M6, M7
     - +0.1 / -5.8 / -1.4
     - +8.0 / +1.3 / +2.5

In t29 the last stage of each path is BUFx12f (western pair) or BUFx10
(eastern pair) in place of BUFx16f (last section).

The four paths are now alike within 6 um and on the same layers, and at FF the
four instances lie within 3.1 ps of each other (t22: 4.9 ps). At SS the
western pair sits 3.8 ps after the eastern. The flow's extraction, on which
the feed is sized, reads the two sides 1.1 ps apart; sign-off's SPEF adds
coupling on the western legs from the band to the tap (11.4 against 10.8 fF,
12.9 against 12.2 fF), which the flow's extraction does not show:

::

   signoff SS.spef   clkfeed_west_band/Y 66.74  clkfeed_west_tap/A 76.78 (slew 35.3)
                     clkfeed_east_band/Y 66.31  clkfeed_east_tap/A 75.12 (slew 31.8)
   flow 6_final.spef clkfeed_west_band/Y 66.54  clkfeed_west_tap/A 75.40 (slew 32.2)
                     clkfeed_east_band/Y 66.06  clkfeed_east_tap/A 74.99 (slew 32.3)

Run t24 sized the feed against -5.2/-3.0 ps and put the western pair +5.6 ps
at FF; run t26 aims 2 ps earlier and puts the eastern pair -5.5 and -5.8 ps
at SS. With 3.8 ps between the sides at SS and 3.1 at FF, and the two corners
apart by what the sizing can trade, the 10-ps window leaves about 1 ps. A
trial with twice the spacing on the feed's nets (run t27) changed the top's
later repairs, which ended 17 ps short of setup, and was not kept. A run
that moved five port cells back into the north band (t25) went the same way,
51 ps short.

.. include:: clock/t26_mashhad_pcl.rst
   :start-after: .. list-table:: Partition clocks in mashhad_pcl
   :end-before: .. list-table:: Clock path to ``u_dst_high``

The clock insertion tables count each partition's own mean with its port's
driver from its own sign-off (10 to 11 ps at SS), so their offsets read that
much later than flat timing's, which drives the pin from the feed.

Insertion delay
---------------

Sign-off's clock arrival, the mean over each level's own registers:

.. list-table::
   :header-rows: 1

   * - Level
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Clock cells
     - Clock power (mW)
   * - trie_partition (p12 / p14 / p15)
     - 158.8 / 163.4 / 163.4
     - 114.8 / 117.4 / 117.4
     - 90.9 / 92.5 / 92.5
     - 95 / 138 / 138
     - 0.449 / 0.542 / 0.542
   * - mashhad_pcl (t22 / t26 / t29)
     - 285.3 / 285.6 / 286.6
     - 211.1 / 211.0 / 211.5
     - 169.3 / 169.3 / 169.6
     - 574 / 563 / 563
     - 1.131 / 1.283 / 1.277

The block's insertion is what the partitions' path takes: the feed, 133 to
137 ps at SS from the pin, and the partition's own tree, 143.5 ps in its
views and 163.4 ps with its port driver. The top's own tree takes 230 to 238
ps, and the three delay cells ahead of it (about 50 ps at SS) exist only to
meet the partitions. They could go only if the partition's tree were
shorter: it takes 3 to 5 buffer stages and a gate (port to first branch 49.6
ps, trunk 34.9, gates 21.1, leaves 57.8 at SS), and we did not rebuild it for
that. The feed itself now runs on M6 and M7 only, and its four cell stages
are what keep it in step with the trees at both corners; two stages with
long legs were 8 ps shorter but scaled like wire. The partition's clock cells
rose from 95 to 138 and its clock power by 21%, from the memories' clock
buffers, now sized up to BUFx16f, and the two groups that the port registers'
lead makes. At the top the nine feed buffers replace part of the tree's
trunk and the clock power rises 13%. Run t29's smaller last stages of the
feed add 1.0 ps to the block's insertion at SS and take 6 uW of clock power
off; the partition's layout of p15 is that of p14, and its tables are equal.

The generated tables of both levels, before and after (the ``make
clock-insertion`` output on runs p12 and t22, on p14 and t26, and on p15 and
t29):

- `Partition, run p12 <clock/p12_trie_partition.rst>`_, `run p14
  <clock/p14_trie_partition.rst>`_, `run p15 <clock/p15_trie_partition.rst>`_
- `Top, run t22 <clock/t22_mashhad_pcl.rst>`_, `run t26
  <clock/t26_mashhad_pcl.rst>`_, `run t29 <clock/t29_mashhad_pcl.rst>`_

Hold cells
----------

Each memory's clock buffer is now fed from the net, of its leaf's and up to
three above, and sized so that its pin meets the mean arrival of the
registers that launch into it at both corners, both taken midway between
early and late. The partition's port registers ask the tree builder for a
latency 15 ps ahead of its own, which it builds as skew. The input budgets'
least delay is 0 ps at the mean, and hold takes the register's late arrival,
14 ps (SS) after its middle through the derates, so registers at the mean
still need padding. Trials on global routes left 1,340 hold cells at a lead
of 5 ps, 1,205 at 15 and 1,617 at 30.

.. list-table::
   :header-rows: 1

   * - Class, cells at FF
     - Partition p12
     - Partition p14
     - Top t22
     - Top t26
     - Top t29
   * - SRAM write data
     - 864
     - 574
     - 176
     - 129
     - 129
   * - SRAM address
     - 99
     - 38
     - 164
     - 162
     - 162
   * - Input port
     - 805
     - 728
     - 653
     - 524
     - 524
   * - Partition pin
     - 0
     - 0
     - 0
     - 259
     - 266
   * - Register D or gate enable, scan link and the rest
     - 78
     - 142
     - 543
     - 695
     - 695
   * - All
     - 1,846
     - 1,482
     - 1,536
     - 1,769
     - 1,776
   * - Memory clock after its launching registers, FF (ps)
     - +33.9
     - +18.2
     - +45 to +49
     - +28.3
     - +28.3
   * - Worst hold, SS / FF (ps)
     - 22.4 / 8.0
     - 16.5 / 6.8
     - 23.1 / 8.9
     - 29.6 / 9.9
     - 29.6 / 9.9
   * - Hold cell power (uW)
     - 171
     - 164
     - 234
     - 368
     - 377
   * - Router violations
     - 0
     - 0
     - 0
     - 0
     - 0

The whole block carries 7,697 hold cells against 8,920 (four partitions and
the top), 14% fewer. The memory classes fell most; the memory pins still sit
18 to 28 ps (FF) after the mean of their launching registers, since the
alignment aims at the mean of every launching register while the short paths
start at the earlier ones, and it was taken midway between early and late
after review R30. At the top the partition pins gained 259 hold cells: the
partitions' port registers now capture earlier, the feed shares only the port
with the top's tree so these paths get no reconvergence credit, and the top
pads them instead. Every class binds at FF; at SS no endpoint lies within 10
ps of the margin. The memory classes end 18 to 21 ps above zero at FF with no
hold cell on their worst path, which is the path's own slack. The full
tables, from ``make hold-breakdown``:

- `Runs p12 and t22 <clock/hold_p12_t22.rst>`_
- `Runs p14 and t26 <clock/hold_p14_t26.rst>`_
- `Runs p15 and t29 <clock/hold_p15_t29.rst>`_

Release 1.1 (p15 and t29) keeps the partition's classes of p14, whose layout
it is. At the top, run t29's feed trims and the moved port cells changed the
later hold repair by 7 cells, all on the partitions' pins (259 to 266).

Failed or not checked
---------------------

- At run t26, flat timing's clock bound at SS missed by 0.5 and 0.8 ps, and
  the floorplan check's port bands missed on five test ports. Both closed in
  runs t28 and t29 (last section); the pending list is empty.
- The feed's sizing rests on targets from trial layouts, and on the flow's
  extraction, which reads the western legs 2.7 ps faster than sign-off's
  (review R33). The per-instance trims of t28 and t29 were read on t26's
  wires and confirmed by flat timing on t28 and t29, which share those
  wires; a layout whose wires beside the western legs move must read them
  again.
- The partition's tree was not rebuilt for a shorter insertion, and the top's
  hold cells on the partitions' pins were not traced further.
- The hold cell power comes from sign-off's instance table at TT; the top's
  table leaves the partitions at 0 W, so the partitions' hold power is that of
  their own runs.


Runs t28 and t29: each partition's feed buffer trimmed on the routed wires
---------------------------------------------------------------------------

Run t26 left the eastern pair (``u_src_low``, ``u_dst_low``) 5.5 and 5.8 ps
before the top's mean at SS. Compared instance by instance with the flow's own
reading of the routed feed, sign-off's extraction and flat timing read all
four later, by 6.75 ps (SS) and 4.15 ps (FF) on the mean, and the western
pair 1.4 ps (SS) and 1.0 ps (FF) later than that mean, the eastern pair as much
earlier:

::

   run t26, offset from the top's mean (ps)   flow, routed      flat, sign-off SPEF
                                               SS      FF        SS      FF
   u_src_high (west)                          -9.9    -0.8      -1.7    +4.4
   u_dst_high (west)                          -9.9    -0.8      -1.8    +4.4
   u_src_low  (east)                         -10.9    -1.5      -5.5    +1.6
   u_dst_low  (east)                         -11.1    -1.8      -5.8    +1.3

The routed sizing now aims the mean at -6.8 ps (SS) and -4.2 ps (FF), the
middle of flat timing's window on that reading, and then sizes each
partition's own feed buffer (BUFx8 to BUFx24, LVT and SLVT) for its instance
alone, against the target less the instance's trim. Run t28 chose BUFx12f
(LVT) for the western buffers and BUFx10 (LVT) for the eastern ones, in place
of BUFx16f:

::

   run t28, flat timing on sign-off's SPEF     SS       FF
   u_src_high                                 -2.8     +3.2
   u_dst_high                                 -2.9     +3.4
   u_src_low                                  -1.3     +2.8
   u_dst_low                                  -1.4     +2.5
   FLAT TIMING PASS (slow and fast, func and shift)

Flat setup +34.6 ps at SS and hold +8.2 ps at FF
held. The top's sign-off of t28 passed (SIGNOFF PASS; setup +38.1 ps at SS,
hold +9.9 ps at FF, drop 1.915 % and 1.822 %, 150.4 mW), with the partition of
the same commit's flow.

Run t29 adds one edit after the routed repairs: the first cells of
``scan_enable`` and ``scan_in[4]``, ``[5]``, ``[12]`` and ``[13]``, which
legalization at placement had left 11 to 12 um from the north edge, move into
the band's innermost rows (four at 195.75 um, and ``scan_in[12]``'s at
196.02 um, where legalization put it), 7.6 to 7.9 um from the edge. The router
reported 0 violations and setup +4.0 ps, hold +10.0 ps on its own extraction
after the edit. The floorplan check now reads the port cells in the final
layout and passes on t29; on the placed layout it fails with the five ports,
as before. Its reading of the final layout, which runs in a session of its
own, was seen to fail on two damaged copies of t29's final DEF beside an
unchanged placed DEF: with ``scan_in[12]``'s cell moved 11.9 um south, and with
the DEF cut at 20 MB:

::

   FAULT: port scan_in[12] has no buffer in the band along its edge
   FLOORPLAN CHECK FAIL: mashhad_pcl, 1 faults

   FAULT: the port cells in .../mashhad_pcl/final.def could not be checked: child process exited abnormally
   FLOORPLAN CHECK FAIL: mashhad_pcl, 1 faults

The unchanged copy passed in the same setting.

Runs p15 and t29 passed sign-off (SIGNOFF PASS at both levels; top setup
+38.1 ps at SS, hold +9.9 ps at FF, drop 1.915% and 1.822%, 150.4 mW, 20,260
placed cells) and flat timing (offsets as t28's, FLAT TIMING PASS in both
modes at both corners), and both pending rows were removed. They are release
1.1 (record Release 1.0 and 1.1). A rebuild from an empty build folder at
commit 84c9980 gave the same figures (SIGNOFF PASS at both levels, every own
check passing, the make clock-insertion and make hold-breakdown tables
above).


Guards in the top's flow after release 1.1
------------------------------------------

The review rows R37, R38, R41 and R43 asked the flow to stop where it had gone
on silently. The routed sizing now prints each instance's miss of its aim,
which is about where flat timing will read the instance, and stops beyond
``FEED_AIM_GUARD`` (4 ps). On t29's wires the misses and flat timing's
offsets compare as follows:

::

   ps            miss of its aim (flow)    flat timing, sign-off's SPEF
                 SS      FF                SS      FF
   u_src_high   -3.0    +3.3              -2.8    +3.2
   u_dst_high   -3.1    +3.3              -2.9    +3.4
   u_src_low    -2.5    +2.6              -1.3    +2.8
   u_dst_low    -2.6    +2.4              -1.4    +2.5

Missing trims, an empty list of delay cells or feed buffers, and a port cell
that is not a placed standard cell now stop the flow too, and the Makefile
takes the routed edits script from the level's setting. Each guard was seen
to stop on a bad input: the route stage of a copy of the build with
``FEED_AIM_GUARD=1.0`` and with ``FEED_ROUTED_TRIMS`` empty, the port-band
edit on t29's global-routed database with ``scan_in[12]``'s cell set FIRM, the
sizing steps in a session with no library read, and make with
``ROUTED_EDITS_TCL`` pointed at a missing script:

::

   Error: ... clock feed: beyond the guard of 1.0 ps from the aims: u_dst_high slow -3.1, ...
   Error: ... FEED_ROUTED_TRIMS is not set: each partition's feed buffer needs its trim, 0 0 where there is none
   ERROR: port scan_in[12]'s nearest cell rebuffer3207 lies outside the band and may not be moved (CORE, FIRM)
   ERROR: clock feed: no delay cell found among the libraries read
   ERROR: clock feed: no feed buffer found among the libraries read
   Makefile:65: *** the top's routed edits script 'flow/scripts/band_moves.tcl' is not in the repository.  Stop.

``make signoff THREADS=8`` on commit d445f37, which holds the guards, rebuilt
the top from its floorplan in 31 minutes to the same final DEFs as p15 and
t29 (equal SHA-256 checksums), with SIGNOFF PASS at both levels and every own
check passing.
