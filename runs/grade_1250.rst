1.25 GHz grade
==============

Release 2.0 lays both levels out once at 800 ps and signs each off at both
grades, 1.125 GHz and 1.25 GHz, on the same DEF and GDS (plan, Speed
grades). The RTL and bench hold release 1.4's count of dropped headers; the
outline, pins, memories, floorplan, power grid and spare groups are release
1.3's. All runs used 8 threads.

First layouts at 800 ps (p19, t34)
----------------------------------

We synthesized and laid out both levels at 800 ps with the flow as it stood,
the partition budgets of the 1.125 GHz revision 1 scaled to 800 ps (the
grade's revision 0) and the grade's top budgets. Synthesis built the trie
loop's popcount and pointer add for the shorter period, and the loop that
was about 62 ps short of 800 ps at release 1.3 met with room:

::

   SIGNOFF PASS trie_partition_1250: 28 passed
   setup_slack_ns=0.013824 hold_slack_ns=0.005871 period_ns=0.8
   SIGNOFF PASS mashhad_pcl_1250: 29 passed
   setup +29.1 ps at SS, hold +8.5 ps at FF

The partition's worst path at 800 ps was ``cfg_data`` into the write
buffer (+13.8 ps), then the class word out (+10.2 ps in the layout
program's reading). The first partition run failed sign-off's power check,
since the workload ran at 888.9 ps: each 1.25 GHz configuration now runs the
workload at 0.8 ns (``power.workload``). The record check failed for want
of a recorded row, and the runs were repeated with ``--record``. Flat timing
at 800 ps passed in both modes, with the least port margin +25 ps at the
south row's ``rx_out``; those figures set the grade's revision 1 (partition
budgets, 1.25 GHz grade). The partition's clock insertion was 130.3 ps at
SS, 0.3 ps over its target. The plan's review (R74 to R86) followed these
runs and came before the next layout.

Final partition (p20) and the top's clock balance (t35 to t40)
--------------------------------------------------------------

With revision 1 the partition's configuration data has 20 ps more inside
it, and run p20 passes sign-off at 800 ps with +32.2 ps (+39.2 ps at
888.9 ps). Its tree came out shorter, 122.9 ps at SS, which meets the 130-ps
target at both grades, so that pending item is closed.

The top on p20's views (t35) passed sign-off at both grades, but flat
timing put the four partitions +5.7 to +7.1 ps after the top's mean at FF,
over the 5-ps bound, and +0.2 to +2.0 ps at SS. The partitions' path (feed
and partition tree) scales from SS to FF by 0.64, the top's tree and the
delay cells ahead of it by 0.62, and about 240 ps of each must meet at both
corners. The balance put three delay cells ahead of the top's tree and then
sized them, and no sizes of three cells brought the corners within 9 ps of
each other in the flow's own timing:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow, SS / FF (ps)
     - Flat timing, SS / FF (ps)
   * - t35
     - routed targets -3.6 / -1.7 ps, as in release 1.3
     - -6.7 / +1.6
     - +0.2 to +2.0 / +5.7 to +7.1
   * - t36
     - targets 3.5 ps earlier at both corners
     - stopped at the feed's 4-ps guard
     - not run
   * - t37
     - targets -10.6 / -1.6 ps on the line that the sizes reach, and each
       instance trimmed by what sign-off's extraction read for it on t35
     - -12.3 / -0.2
     - -5.1 to -4.0 / +4.3 to +4.8
   * - t38
     - targets -7.7 / -4.7 ps, the top's mean after sign-off's extraction
     - stopped at the guard
     - not run
   * - t40
     - sizes in rounds, and a chain one cell longer tried where the sizes
       leave the corners apart
     - -8.1 / -3.5
     - -2.0 to +1.9 / +0.4 to +1.4

Sign-off's extraction reads the partitions 7.7 ps (SS) and 4.7 ps (FF) later
on the mean than the flow does, the same within 0.3 ps a partition in t35
and t37, which sets the targets and the trims. A run t39 with sizing in
rounds alone left the placement-stage balance 6.2 ps off at both corners and
was stopped there. With a fourth cell the sizes take larger, faster SLVT
buffers (BUFx10, BUFx4, BUFx4f and BUFx10 at the end of t40), and the chain's
delay scales as the partitions' path does. The top's layout now takes 13
minutes, of which the feed's sizing takes about 7.

Runs p20 and t40 are release 2.0. All four configurations pass sign-off on
their DEF and GDS, each run with ``--record``:

::

   SIGNOFF PASS trie_partition: 28 passed
   SIGNOFF PASS trie_partition_1250: 28 passed
   SIGNOFF PASS mashhad_pcl: 29 passed
   SIGNOFF PASS mashhad_pcl_1250: 29 passed

and the project's own checks pass at both grades on the same layouts:

::

   FOUR-STATE PASS
   SCAN-SHIFT PASS (trie_partition 1571 flops on 4 chains, mashhad_pcl 20 chains)
   FLAT TIMING PASS at grades 1125 1250
   VT SHARE PASS: SLVT 12.1% (partition), 18.9% (top), 14.7% (whole block), limit under 25%
   CLOCK INSERTION PASS at grades 1125 1250
   FLOORPLAN CHECK PASS: trie_partition
   FLOORPLAN CHECK PASS: mashhad_pcl
   HANDOFF CHECK PASS, grades 1125 1250, levels trie_partition mashhad_pcl

Flat timing at 800 ps gives setup +22.2 ps at SS and hold +7.0 ps at FF, with
every register timed in both modes and the least port margin +29 ps
(``u_dst_high``'s ``class_data``, 611 ps of 640). At 888.9 ps it gives
+111.1 ps and +7.0 ps, and every port of the four instances lies within the
1.125 GHz revision 1 (partition budgets, 1.25 GHz grade). The top's worst
path at 800 ps is the join chain's ``destination_offset`` into table T2's
address (+22.2 ps); at 888.9 ps the margin is set by ports. The top's
sign-off control mutants keep their one survivor of earlier releases, in the
source port search's ``result_valid``, which ``make mutant-proof`` proves
equivalent again (induction closed at depth 19).

Before and after
----------------

Against release 1.3's layouts (p17, t33). Sign-off figures at SS for setup
and at FF for hold, with power from the workload at each grade's period.

.. list-table::
   :header-rows: 1

   * - Figure
     - p17 / t33 (release 1.3)
     - p20 / t40 (release 2.0)
   * - Setup at 1.125 GHz, partition / top
     - +26.4 / +47.3 ps
     - +39.2 / +111.1 ps
   * - Setup at 1.25 GHz, partition / top
     - not run (the partition's loop about 62 ps short, estimated)
     - +32.2 / +22.2 ps
   * - Hold at FF, partition / top
     - +7.8 / +8.1 ps
     - +7.0 / +9.0 ps
   * - Power, partition / whole block (est.)
     - 27.76 / 150.98 mW at 1.125 GHz
     - 27.81 / 151.20 mW at 1.125 GHz, 30.85 / 167.72 mW at 1.25 GHz
   * - Static IR drop, partition / top VDD and VSS
     - 0.34% / 1.92% and 1.83%
     - 0.34% / 1.92% and 1.83% at 1.125 GHz, 0.38% / 2.13% and 2.03% at
       1.25 GHz
   * - SLVT share, partition / top / whole block
     - 3.2% / 18.0% / 8.9%
     - 12.1% / 18.9% / 14.7%
   * - Hold cells, partition / top (``make hold-breakdown``)
     - 1,308 / 936
     - 1,198 / 1,331
   * - Clock insertion at SS, partition / top
     - 132.8 / 250.3 ps
     - 122.9 / 243.7 ps
   * - Cell area, partition / top's own (um2)
     - 1,183 / 3,543
     - 1,198 / 3,574
   * - Flat timing, partitions from the top's mean at SS / FF
     - +1.9 to +3.9 / +2.9 to +4.6 ps
     - -2.0 to +1.9 / +0.4 to +1.4 ps

The partition's SLVT share grew from 3.2% to 12.1%, as repair closed the
shorter period, and the top's hold cells grew by 395 (89.6 um2 in all now). Both
stay within their bars. We did not break the top's new hold cells down by
cause; ``make hold-breakdown`` gives them by endpoint class. The cell counts from synthesis are
5,266 for the partition and 11,698 for the top's own logic (32,734 in all),
against 5,229 and 11,786 in release 1.4, whose top held the count of drops
in spare cells.

Failed or unchecked
-------------------

- Runs t36 and t38 stopped at the feed's guard and t39 was stopped by
  hand. Runs t35 to t39 are not kept; their figures above come from their
  logs and from sign-off's extraction with flat timing (t35 and t37).
- The top's SLVT share rose with the grade, since repair takes SLVT for slew
  and rebuffering on paths with room (review, R79). It stays under the bar.
- The saturation at 15 of the drop count is not reachable from the ports
  (R67); the join chain's own bench kills the saturation mutants, which are
  not proved equivalent at the ports.
