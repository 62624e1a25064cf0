Flat timing
===========

Flat timing is run in the open timer on both levels' final netlists, the top
linked with all four partition instances, the partition's extracted
parasitics from its sign-off run read for each instance and the top's from
its own, at SS and FF in both modes (``make flat-timing``). Besides the worst
paths, each run prints the mean clock arrival at the registers of every
instance and of the top, and the slow functional run checks every port of
every instance against the partition budgets of its sign-off configuration.

Runs p12 and t22
----------------

Setup and hold pass in all four runs, every register is timed in both modes,
and every port of every instance keeps its budget. The functional and shift
runs at FF fail the bound on clock balance, since ``u_dst_low`` sits 8.0 ps
after the top's mean there (signoff/pending, row ``flat_timing``).

::

   worst setup slow func: 26.1 ps, u_dst_low/u_node_b.syndrome[0] to u_dst_low/u_bank_a.u_macro/addr_in[7]
   worst hold fast func: 8.0 ps, u_dst_low/class_valid to u_dst_low/lookup_stage[12]/SI
   worst hold slow shift: 22.4 ps, u_dst_high/class_valid to u_dst_high/lookup_stage[12]/SI
   worst hold fast shift: 9.4 ps, u_l4.u_source_port.gen_stage[4]...boundary[2] to ...gen_entry[2]...boundary[11]/SI
   clock slow shift: 0 registers without a clock arrival
   clock u_src_high slow func: +3.4 ps from the top's mean
   clock u_dst_low fast func: +8.0 ps from the top's mean
   FLAT TIMING FAIL fast func: u_dst_low registers +8.0 ps from the top's mean, over 5

.. list-table::
   :header-rows: 1

   * - Instance
     - SS (ps)
     - FF (ps)
   * - ``u_src_high``
     - +3.4
     - +3.4
   * - ``u_src_low``
     - -0.8
     - +3.1
   * - ``u_dst_high``
     - -0.3
     - +4.4
   * - ``u_dst_low``
     - +0.1
     - +8.0

The least margin of each port group against revision 1, over the four
instances: ``rst_n`` and ``scan_enable`` +16 ps, ``class_*`` +35 ps (+4 ps in
t15, before the top's layout held the outputs to their budgets), ``scan_in``
+53, the configuration inputs +65, ``rx_in`` and ``rx_out`` +70, ``key_*``
+88, ``cfg_valid`` +170 and ``scan_out`` +553 ps. The table of every port
group of every instance is in Partition budgets, Final layouts.

In scan shift the kit's clock gates now pass the clock: flat timing reads
their Liberty without the condition that drops the rising arc under a test
enable held at 1 (Scan balance, hold buffers and partition clocks). Before,
10,261 registers had no arrival in shift and were left out. With the kit's
libraries as they are the check fails:

::

   FLAT TIMING FAIL fast shift: 10261 registers without a clock arrival

The bound on clock balance was seen to fail on run t20 (the same layout as
t22) and on run t21, where ``u_dst_low`` kept no delay buffer and sat 10.8 ps
before the top's mean at SS.

Runs p9 and t15
---------------

All four runs pass.

::

   worst setup slow func: 27.4 ps, u_dst_low/u_node_b.syndrome[0] to u_dst_low/u_bank_a.u_macro/addr_in[6]
   worst hold fast func: 9.4 ps, u_l4.u_source_port.gen_stage[4]...boundary[2] to ...gen_entry[2]...boundary[11]/SI
   worst hold slow shift: 28.5 ps, u_dst_high/class_error[0] to u_dst_high/class_valid/SI
   worst hold fast shift: 9.9 ps, u_src_low/rx_out[14] to u_src_low/rx_out[71]/SI
   clock top slow func: mean arrival 322.5 ps over 5728 registers
   clock u_dst_high slow func: mean arrival 338.2 ps over 1575 registers
   clock u_src_low slow func: mean arrival 321.2 ps over 1575 registers
   budget u_dst_low class_* output: the top needs 716 ps of 720 (class_data[19], +4), the partition allows 748 ps
   FLAT TIMING PASS

The instances sit 1 to 16 ps from the top's mean at SS and 1 to 10 ps at FF.
Every port keeps its budget; the class word of ``u_dst_low`` has the least
room (4 ps), and every input keeps 39 ps or more. The budget table of revision
1 gives the worst figure of each port group.

In scan shift the timer passes no edge through a clock gate whose test enable
is held at 1, so 10,261 registers behind the gates have no clock arrival
there. They are counted and left out of the mean; in the functional mode a
register without an arrival is a fault.

The budget check was seen to fail on a copy of the partition's configuration
with the key and configuration budgets cut to 400 ps:

::

   budget u_dst_high key_* input: the top needs 541 ps of 400 (key_chunk[24], -141), the partition allows 690 ps (key_valid)
   FLAT TIMING FAIL slow func: u_src_high/key_chunk[10] needs 472 ps against its budget of 400; ...

Runs p6 and t11
---------------

Before the clock fix, functional mode met (setup +16.3 ps at SS, hold +0.7
ps at FF), but scan shift missed hold on ``rst_n`` into the top's own
registers by 3.6 ps at SS and 8.4 ps at FF. The partitions' registers ran 24
to 83 ps ahead of the top's own at SS (``u_dst_low`` 260.6 ps against the
top's 343.1 ps), so the block's mean arrival, which the top's port budgets
count from, came early for the top's registers. The top's tree now delays
each partition pin to the top's mean (plan, Clocks and scan).
