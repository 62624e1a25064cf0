Partition placement
===================

The partition was first placed at the real clock with its outline set from
53% utilization of the synthesized netlist: 5,271 cells and 1,571 registers,
859.5 um2 of logic and 3,439.9 um2 of macros, a die of 95.256 by 87.21 um.

Run p1. The first placements picked 5,228 RVT and ``xp`` cells, scan flops
among them, because the flow's floorplan and post-placement repairs did not
take the list of cells that synthesis avoids. The list is now applied by a
hook before every repair. With that the worst setup slack was +54.4 ps and
SLVT 0.4% of cells.

Runs p2 and p3. The port budgets of the partition were then set from the
placed top's arrivals at the partition pins (revision 0 of the budgets), which
took 150 to 250 ps from the partition on ``key_*``, ``cfg_*`` and the
pass-through. Slack fell to +21.9 and then +11.1 ps, the worst path ending at
``scan_out[0]`` at the end of chain 0. The level-loop paths kept about +30 ps.

::

   size: 6355 cells, 1053 um2, 1571 scan flops, SLVT 8.1%, RVT 13
   worst slack max 11.1
   tns max 0.0
   worst slack min -3.1

Hold is shown with ideal clocks and is repaired after the clock tree. Global
routing at placement showed 20.3% usage and no overflow.
