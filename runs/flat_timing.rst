Flat timing
===========

Flat timing was run in the open timer on both levels' final netlists, the top
linked with all four partition instances, the partition's extracted
parasitics from its sign-off run read for each instance, and the top's from
its own (run t11), at SS and FF in both modes (``make flat-timing``).

::

   worst setup slow func: 16.3 ps, u_dst_low/u_node_b.syndrome[1] to u_dst_low/u_bank_a.u_macro/addr_in[7]
   worst hold fast func: 0.7 ps, rst_n to u_l4.u_destination_port.gen_stage[5].u_stage.lookup
   worst hold slow shift: -3.6 ps, rst_n to u_l4.u_protocol.write
   worst hold fast shift: -8.4 ps, rst_n to u_l4.u_destination_port.gen_stage[5].u_stage.lookup

The functional mode meets in place at both corners. In particular the
partition's own miss of 29.9 ps on the write-buffer clock-gate enables (run
p6) does not appear flat: ``cfg_valid`` arrives well before the 650-ps budget
of revision 0, which is the figure that revision 1 of the budgets can take.
Across the partition boundaries the worst setup slack is +41.7 ps (``rst_n``
into ``u_dst_high``) and +77.7 ps on the class words into T0 and T1.

Scan shift misses hold on ``rst_n`` into the top's own registers. Their input
budget counts from the mean clock arrival, and the flat view takes that mean
over the partitions' registers too, which are clocked later than the top's
own; the same paths pass in the top's sign-off run. The miss is listed as
open.
