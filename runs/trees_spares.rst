Release 1.3: clock trees, spare cells and port cells
====================================================

Release 1.3 lays both levels out anew from the source that holds release
1.2's change (commit 98a4a1c). It shortens both clock trees, adds spare cell
groups at both levels and places the scan port cells in their band at
placement (plan, sections Clock trees, Spare cells and Port cells). Runs p16
to p18 and t30 to t33 are its layouts, and p17 and t33 are release 1.3. The
trials k1 to k20 were judged at the tree step on the flow's placement
estimates, and f1 to f4 after routing or by flat timing on the flow's own
extraction.

Reference layout
----------------

Run t30 laid out the source with release 1.2's change and release 1.2's flow
unchanged. The partition's netlist is byte for byte release 1.2's, and its
final DEF equals run p15's (checksum bf0eece2...). The top stopped in routing
at the feed's guard, 0.1 ps beyond it::

   clock feed: beyond the guard of 4.0 ps from the aims: u_dst_high slow -4.0, u_src_high slow -4.1

It was not taken further, since the clock trees change in this release.

Partition tree trials
---------------------

The trials rebuilt the partition's tree from the placement of the reference
layout with one setting changed at a time, on 4 threads. The mean is the
registers' clock arrival at SS on the flow's placement estimates, with the
BUFx4 port driver, after the tree step's repair. On run p15 this estimate read
171.5 ps against sign-off's 163.4 ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Mean (ps)
     - Earliest to latest (ps)
     - Hold cells
   * - k1
     - none (release 1.2's settings)
     - 171.5
     - 156.7 to 189.8
     - 750
   * - k2
     - root BUFx24, tree BUFx16f, leaves BUFx12f
     - 183.5
     - 169.7 to 206.4
     - 859
   * - k3
     - no wait for later trees (``-no_tree_balance``)
     - 171.5
     - 156.7 to 189.8
     - 750
   * - k4
     - gates ICGx2 LVT
     - 161.9
     - 149.6 to 173.6
     - 793
   * - k5
     - slew aim 24 ps
     - 183.0
     - 170.0 to 202.9
     - 801
   * - k6
     - clusters of 12 sinks, 15 um
     - 183.7
     - 169.4 to 215.7
     - 844
   * - k7
     - gates ICGx2 LVT, gates may be copied
     - 161.9
     - 149.6 to 173.6
     - 793
   * - k8
     - gates ICGx4 LVT
     - 161.7
     - 150.2 to 173.3
     - 693
   * - k9
     - gates ICGx2 LVT, no port register lead
     - 162.8
     - 152.6 to 192.0
     - 777
   * - k10
     - gates ICGx4 LVT, slew aim 45 ps
     - 161.3
     - 145.6 to 176.1
     - 713
   * - k11
     - gates ICGx4 LVT, slew aim 55 ps
     - 156.9
     - 144.7 to 173.4
     - 750
   * - k12
     - gates ICGx4 LVT, hops up to 80 um
     - 161.7
     - 150.2 to 173.3
     - 693
   * - k13
     - gates ICGx4 SLVT, SLVT buffers (kept)
     - 134.9
     - 122.9 to 148.5
     - 557
   * - k14
     - gates ICGx4 LVT, LVT inverters
     - 176.7
     - 167.9 to 195.6
     - 1,207
   * - k15
     - gates ICGx4 SLVT, SLVT inverters
     - 139.9
     - 129.8 to 160.9
     - 994
   * - k16
     - k13 with a slew aim of 45 ps
     - 137.0
     - 124.8 to 149.9
     - 745
   * - k17
     - k13 with gates ICGx2 SLVT
     - 137.4
     - 126.6 to 152.7
     - 625
   * - k18
     - k13 with a BUFx24 root
     - 135.1
     - 123.9 to 148.3
     - 578
   * - k19
     - k13 with clusters of 24 sinks
     - 137.2
     - 125.1 to 154.6
     - 568
   * - k20
     - k13 with clusters of 25 um
     - 138.7
     - 126.8 to 163.9
     - 688

Larger cells slow the stage ahead of them more than they gain, a tighter
slew aim or smaller clusters add levels, and inverters add stages. Only the
gate and the flavour of the tree's cells shorten every stage at once. Run
p16 is the partition with k13's settings, taken to sign-off: 127.6 ps at SS,
95.3 at TT and 78.7 at FF, with setup +34.3 ps and hold +7.6 ps (p15: +13.9
and +6.8). Its only failing check was ``record``, since its figures moved
more than 2% from the recorded ones.

Spare cells in the partition
----------------------------

Run p17 adds the five spare groups (155 cells, 20 of them registers) to p16.
The groups stand fixed among the registers of the units they serve, and the
main placement places the rest around them. Sign-off passes (``--record``,
which wrote the new figures), but the clock arrival rose by 5.2 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - p15 (release 1.2)
     - p16
     - p17 (kept)
     - p18 (not kept)
   * - Clock arrival SS / TT / FF (ps)
     - 163.4 / 117.4 / 92.4
     - 127.6 / 95.3 / 78.7
     - 132.8 / 99.8 / 82.9
     - 128.1 / 100.6 / 86.8
   * - Views' insertion SS / FF (ps)
     - 143.5 / 84.2
     - 107.2 / 70.2
     - 112.9 / 74.7
     - 119.6 / 82.8
   * - Setup SS / hold FF (ps)
     - +13.9 / +6.8
     - +34.3 / +7.6
     - +26.4 / +7.8
     - +22.8 / +8.1
   * - Placed cells (spares among them)
     - 7,889
     - 7,572
     - 7,799 (155)
     - 8,171 (155)
   * - Clock power (mW)
     - 0.542
     - 0.565
     - 0.578
     - 0.591

Run p18 moved the tree's root from the middle of the sinks to the clock pin,
since sign-off's BUFx4 port driver is weak. Sign-off's arrival fell to 128.1
ps, but the views' insertion, which is what the feed drives at the top, rose
by 6.7 ps at SS and scaled only 1.44 times from FF to SS, which the top's
balance cannot take (next section). p18 was not kept, and the partition's
target of 130 ps stays open on the pending list at 132.8 ps (run p17), after
the gate and cell flavour (p16, p17), the tree's shape (k16, k19, k20) and the
root's place (p18).

Top clock trials
----------------

The top's registers must meet the partitions' within flat timing's 5 ps at
SS and at FF. The partitions' path is the feed (four buffers, with 33, 89, 50
and 37 um of leg on M6 and M7) and the partition's own tree; the top's path
is the delay cells at the port and the top's tree. Sign-off's extraction gave
the feed about 23 ps of wire delay, the same at SS and FF (run t32, flat
timing at the feed's pins)::

   stage                     SS (ps)   FF (ps)
   root buffer                 22.1      13.0
   band to tap, 89 um wire      8.7       8.7
   tap buffer                  23.9      15.1
   tap to leg, 50 um wire       5.5       5.5
   leg buffer                  18.7      11.4
   leg to partition root        7.6       7.7

So the partitions' path scales less from FF to SS than the top's tree, and a
delay cell, which is slower at SS than at FF, cannot mend both corners at
once. The trials differed in the feed's cells and wires:

.. list-table::
   :header-rows: 1

   * - Run
     - Feed
     - Result
   * - t31
     - SLVT, least width, release 1.1's targets
     - stopped at the feed's guard, FF 10 to 13.5 ps from the aims
   * - f1
     - LVT, least width, release 1.1's targets
     - stopped at the guard, SS -4.5 and FF +4.8 ps from the aims
   * - f2
     - LVT, 0.16-um wires
     - within 1.1 ps of the aims; top's registers at 254.3 ps (flow)
   * - t32
     - SLVT, 0.16-um wires
     - signed off but for ``levels`` and ``record``; top at 234.5 ps; flat
       timing -7.0 to -4.0 ps at SS and +4.0 ps at FF, failing at SS
   * - f3
     - SLVT, least width, a delay cell 35 um down the spine
     - flat timing -9.1 to -4.3 ps at SS and +3.7 to +5.7 ps at FF
   * - f4
     - LVT, least width, new targets, no trims
     - flat timing on the flow's extraction within 2.1 ps at both corners
   * - t33
     - as f4 (kept)
     - see below

The wide wires of f2 and t32 balanced on the flow's extraction, but sign-off's
extraction gives them the resistance and capacitance of least-width wires
(1,384 ohms and 11.3 fF on the 89-um leg against 1,323 ohms and 11.4 fF at
least width in release 1.2; the flow reads 454 ohms and 18.5 fF), so flat
timing saw the feed of t32 as a least-width SLVT feed. The wires were not
kept. A slew aim of 45 or 55 ps for the top's tree (trials at the tree step)
made it scale more, not less.

Run t33 is f4 taken through sign-off. Flat timing on sign-off's extraction
read the instances 6.2 to 7.3 ps (SS) and 3.8 to 4.7 ps (FF) later than the
flow's own session, as release 1.1's did, against the 3.6 and 1.7 ps that
the targets were set from (flat timing on the flow's extraction of t32). The
four instances therefore sit +1.9 to +3.9 ps (SS) and +2.9 to +4.6 ps (FF)
from the top's mean, within the bound of 5 ps but not at its middle. Aiming
the feed at release 1.1's targets would centre them, and clock the top's
registers about 3 ps later, against the 255-ps target and 250.3 ps now; the
layout was kept as it is.

Port cells at placement
-----------------------

At the end of run t33's placement stage, after its repair and legalization,
four scan input cells stood outside the north band and took the free sites
nearest their pins::

   port band: scan_in[12]'s cell rebuffer3206 (BUFx6f_ASAP7_75t_SL) moved from 125.658 191.160 to 103.518 202.770, 0.69 um from its pin
   port band: scan_in[13]'s cell rebuffer3207 (BUFx6f_ASAP7_75t_SL) moved from 120.204 194.670 to 104.058 202.770, 0.75 um from its pin
   port band: scan_in[14]'s cell rebuffer3208 (BUFx6f_ASAP7_75t_SL) moved from 128.034 190.620 to 104.598 202.770, 0.77 um from its pin
   port band: scan_in[15]'s cell rebuffer3209 (BUFx3_ASAP7_75t_SL) moved from 130.356 190.620 to 105.138 202.770, 0.70 um from its pin
   port band: 4 cells moved, 1453 port nets held with their first cells fixed

Nothing moved after routing. The floorplan check passed on the placed and the
final DEFs of both levels, with no first cell outside its band, and it failed
on a copy of a placed DEF with one port cell 8.93 um from the north edge
(design review R40 to R42).

Spare cells at the top
----------------------

Run t33 holds the top's ten groups (410 cells, 60 registers). Each stands
within 10.4 um of the middle of the cells it is anchored to (the tree step's
log), and the generated table gives every group's place. The groups and
their tie cells pass sign-off unchanged: no check needed a setting for them.

Sign-off of release 1.3
-----------------------

Runs p17 and t33 both give SIGNOFF PASS (written with ``--record``, so that
the recorded figures follow the new layouts). Before and after, from
sign-off's reports and the generated tables (clock insertion and hold
breakdown, each made by its make target on these runs):

.. list-table::
   :header-rows: 1

   * - Figure
     - p15 / e11 (release 1.2)
     - p17 / t33 (release 1.3)
   * - Setup SS, partition / top (ps)
     - +13.9 / +33.7
     - +26.4 / +47.3
   * - Hold FF, partition / top (ps)
     - +6.8 / +6.1
     - +7.8 / +8.1
   * - Partition clock arrival SS / TT / FF (ps)
     - 163.4 / 117.4 / 92.4
     - 132.8 / 99.8 / 82.9
   * - Top clock arrival SS / TT / FF (ps)
     - 286.8 / 211.6 / 169.7
     - 250.3 / 191.3 / 159.9
   * - Partition clock cells (buffers, gates)
     - 125, 13
     - 105, 13
   * - Top clock cells (buffers, gates)
     - 380, 183
     - 350, 183
   * - Clock power, partition / top (mW)
     - 0.542 / 1.298
     - 0.578 / 1.463
   * - Hold cells, partition / top
     - 1,482 / 1,787
     - 1,308 / 936
   * - Whole-block power (mW)
     - 150.48
     - 150.98
   * - IR drop, partition / top VDD / top VSS
     - 0.343% / 1.915% / 1.822%
     - 0.343% / 1.920% / 1.826%
   * - Placed cells, partition / top (spares)
     - 7,889 / 20,397
     - 7,799 (155) / 19,945 (410)

The top's figures are those of its second sign-off run on layout t33, which
read the partition's views written from the partition's sign-off extraction
(`Hand-off views <handoff.rst>`_, run h6). The first run, on the layout's
views, read +46.5 ps, 1.462 mW of clock power and 151.04 mW.

The segments of each level's insertion at SS, TT and FF and the hold cells by
endpoint class are in the generated tables (`partition, run p17
<clock/p17_trie_partition.rst>`_, `top, run t33 <clock/t33_mashhad_pcl.rst>`_,
`hold, runs p17 and t33 <clock/hold_p17_t33.rst>`_, against `run p15
<clock/p15_trie_partition.rst>`_, `run e11 <clock/e11_mashhad_pcl.rst>`_ and
`runs p15 and e11 <clock/hold_p15_e11.rst>`_). At the partition the port's
stage and the leaves are shorter (port to the first branch 49.6 to 44.6 ps,
gates 21.1 to 16.6 ps, leaves 57.8 to 39.5 ps at SS). At the top the trunk,
which holds the feed's wait, fell from 217.4 to 200.7 ps, and the gates and
leaves by 6.5 and 13.3 ps. The top's hold cells fell by 48%: on the paths into the
partitions' pins from 266 to none, on register inputs from 462 to 235, on
memory inputs from 292 to 105, on input ports from 524 to 420 and on scan
links from 243 to 176. The partition's fell by 12%, most of them on register
inputs (100 to 38) and input ports (728 to 675). We did not trace each class
to its cause. The clock power rose by 7% in the partition and
13% at the top, from the SLVT cells' leakage and the larger gates.

Own checks on runs p17 and t33 all pass but the partition's clock insertion
target (``make clock-insertion`` fails on it, as listed): flat timing in
both modes at SS and FF (partitions +1.9 to +3.9 ps from the top's mean at SS,
+2.9 to +4.6 ps at FF, bound 5; least budget margin +36 ps), four-state, scan
shift (12,038 flops on the chains, 140 spares apart), the SLVT share (3.2%,
18.0% and 8.9%) and the floorplan check on both stages.
