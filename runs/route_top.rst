Top clock tree, routing and sign-off
====================================

The top is built from the routed partition's abstract, whose views give a
clock insertion delay of 195 ps at the slow corner. The top's tree drives the
partition clock pins early by that delay.

Run t8. Detailed routing cycled between 9 and 214 violations, M6 spacing at
the partitions' east-edge pins and M7 shorts. The top's M6 straps ended
0.14 um from the partition pins. The partition grid now has a 1.5-um halo, and
the next run routed with no violations.

Run t9. Sign-off's drc found 222 markers of M7.W.2 (widest horizontal M7) and
2,389 of V6.S.1-2-3 (V6 spacing), from M6-to-M9 via stacks as wide as the M9
straps. The stacks now keep M7 and M8 at their least width, and drc passes
from then on. Cut-split stacks were tried instead and broke M7.W.5 (879) and
M7.W.2 (440). The same run failed every netlist check, because a buffer and a
net were both named ``scan_enable_partitions``; the buffers are now named
``*_partition_buffer``.

Run t10. Sign-off's drop was 7.21% on VDD and 6.33% on VSS, worst in the north
port band at (8.45, 201.69), which the M8/M9 mesh feeds only through the
spine's M5/M6. The top's M5/M6 straps went to a 2.7-um pitch.

Run t11 is the current top: clock latency 343 ps at SS, skew 28.5 ps, port
skew 15.4 ps, 3,893 hold buffers, global-route overflow 3, no router
violations. Sign-off passes 27 checks, slack among them (+10.6 ps setup,
+9.1 ps hold, with the partitions timed by their views), drc, lvs,
equivalence, the RTL check and power (153.8 mW, partitions included). It
fails the static drop:

::

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 5.725 % (at most 2.5), 40.1 mV at u_dst_low (283.356, 50.577)
         fail drop/VSS: 5.0733 % (at most 2.5), 35.5 mV at u_src_low (283.356, 149.265)

The worst points lie inside the east partitions, under the M6-to-M9 stacks
that join the partitions' M6 pins to the top's mesh. Each V6 to V8 cut counts
6 to 8 ohm at sign-off, and stacks held to the least M7 and M8 width have few
cuts. The open choices are M7 straps of 0.544 um over the partitions, which
the plan keeps for signals, a denser M8/M9 mesh, or a tighter bump pitch. None
was tried in this run. The levels check also fails while the partition's own
run does.
