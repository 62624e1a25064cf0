Top placement
=============

The top was placed from the placed partition's abstract with ``PORT_BOUNDARIES``
at 31: 11,744 cells of its own in a die of 331.592 by 203.60 um.

Run t0. With the tables in the order T0, T1, T2, T3 from west to east, the
north-east partition's class pins lay 117 um from T0's address pins, and the
class-to-T0 path missed by 24.5 ps. The tables were paired again as T2 with
T0 and T1 with T3, so that the source and destination joins stand back to back
in the middle of the spine. A run in between, at -155.8 ps, had setup repair
before detailed placement, and legalisation moved cells by up to 28.6 um. The
repair now runs after detailed placement.

Run t1. The flow checks reported ``u_src_low`` outside the core, because macro
placement snapped past the core edge. The placement now moves each partition
one track inward. Slack +4.7 ps, SLVT 11.7%.

Run t2. With the avoided cells applied at every repair, as in the partition,
slack rose to +36.5 ps and SLVT fell to 5.1%. Global routing found 18
overflows at the edge between T3 and the south-east partition, where the
partition's M4 pins had only 2.2 um to escape.

Run t3. A 5-um gap between the outer tables and the partitions cleared the
overflow, but the slack fell to -27.5 ps on ``rst_n`` and ``scan_enable`` into
the partitions, whose pins hung off the leaves of the top's 3,900-flop tree.

Runs t4 and t5. These ports got their own branch from the port buffer
(-20.3 ps), and then their pins moved to the middle of the spine (+64.1 ps).

Run t6. The floorplan check found 18 scan port buffers outside the port
bands, pulled inward by placement. The port buffers are now placed in the
bands and fixed. Slack +50.3 ps.

Run t7. With the partition's final budgets of revision 0 the worst path runs
from the south-west partition's ``class_data`` to T1's address, at +48.8 ps.

::

   size: 11744 cells, 2217 um2, 3891 scan flops, SLVT 6.4%, RVT 117
   worst slack max 48.8
   tns max 0.0
   worst slack min -0.3
