Partition budgets
=================

One constraint set serves all four partition instances. The north row takes
the pass-through from the block edge, the south row from its northern
neighbour across the row channel, and every instance takes its key and
configuration from the spine's issue mux and returns its class word to the
first join step. Budgets are counted from the mean clock arrival at the
registers, in ps of the 888.9-ps period, with 27 ps of setup uncertainty.

Revision 0
----------

Revision 0 was first split as the plan suggests and then set from the placed
top (run t7, ideal clocks, slow corner): each input budget is the latest
arrival measured at the partition pins over the four instances plus about half
of the margin left, and each output budget leaves the top what its path from
the pin needs.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Measured at the top
     - Partition's own path
   * - ``key_*``, ``cfg_*`` in
     - 650
     - arrive at 582 to 600
     - 60 to 164 (``cfg_valid`` worst)
   * - ``class_*``, ``scan_out`` out
     - 690
     - 709 from pin to table setup
     - ``class_*`` at 122, ``scan_out`` at 161
   * - ``rx_in`` in
     - 620
     - north row 504 (445 port budget and band buffer), south row the
       neighbour's ``rx_out`` at 302 or less and a channel of 12 um or less
     - about 104
   * - ``rx_out`` out
     - 560
     - about 45 from pin to port against the 445 port budget
     - 186
   * - ``rst_n``, ``scan_enable`` in
     - 610
     - 609 and 554
     - 236 (reset tree)
   * - ``scan_in`` in
     - 740
     - 676 (ports at the spine's west end)
     - 69

All four instances met these budgets in place at run t7. Scan shift takes
4 ns on every port.

Revision 1
----------

Revision 1 is set from flat timing of both routed levels, after the top's tree
was made to delay each partition pin until the partition's registers meet the
mean arrival of the top's own (plan, Clocks and scan). Before that fix the
partitions ran 24 to 83 ps early, and figures counted from either mean were
off by that much. For every port of every instance, flat timing gives what the
top needs, which is the latest arrival at an input or the earliest time the
top must have an output, counted from the top's mean. It also gives what the
partition's own paths allow, counted from the instance's mean. The allowance
is read at the first cell inside the partition, so it is about 20 ps larger
than what the partition's own sign-off allows with its port driver.

Each budget lies between the two. The first split (runs p7 and t12) left the
top 40 to 60 ps on most inputs, but the top's layout repairs only against the
partition's real view, which allows more than the budget, so in run t14 it
took 631 ps on ``cfg_addr`` and 596 ps on ``rst_n`` against budgets of 600 and
560, while the whole paths met. Two changes followed. The top's layout flow
now reads a budgeted copy of the slow view, in which each input's setup time
is raised to what its budget leaves (the period less the partition's mean
insertion delay, the budget and the setup uncertainty). And ``cfg_valid``,
which enables the write buffer's clock gates about 80 ps early, has a budget
of its own, while the other configuration inputs share the key's.

The table gives the final set and the flat figures of runs p9 and t15, the
worst of the four instances.

.. list-table::
   :header-rows: 1

   * - Ports
     - Revision 0
     - Revision 1
     - Top needs
     - Partition allows
   * - ``key_*`` in
     - 650
     - 650
     - 541 (``u_dst_high``)
     - 688
   * - ``cfg_valid`` in
     - 650
     - 600
     - 467 (``u_dst_low``)
     - 631
   * - ``cfg_addr``, ``cfg_data``, ``cfg_target`` in
     - 650
     - 650
     - 558 (``u_dst_high``)
     - 683
   * - ``rx_in`` in
     - 620
     - 600
     - 541 (north row, from the block edge); 284 in the south row, from the
       neighbour's ``rx_out``
     - 690
   * - ``rst_n``, ``scan_enable`` in
     - 610
     - 580
     - 541 (``u_dst_high``)
     - 613
   * - ``scan_in`` in
     - 740
     - 660
     - 586 (``u_dst_low``)
     - 684
   * - ``class_*`` out
     - 690
     - 720
     - 716 (``u_dst_low``, to T1's address through the first add)
     - 745
   * - ``scan_out`` out
     - 690
     - 690
     - 651 (``u_src_high``)
     - 732
   * - ``rx_out`` out
     - 560
     - 560
     - 506 (south row, to the top's output ports)
     - 674

Every port keeps a least budget of 0 ps at both levels, in both directions.
An input may then change at the mean clock arrival, and an output need hold
only until it, which covers any path that either side builds. Hold is checked
at FF in both levels' sign-off and in flat timing.

With these budgets the partition's own sign-off passes (run p9, setup +17.3
ps on ``cfg_valid`` into the clock gates) and all four instances meet them in
place. Flat timing checks every port of every instance against them in each
run. In run t15 the class word had the least room on the top's side (4 ps),
since the budgeted view then held only the inputs. The view now raises each
output's delay from the clock pin too, to the period less the uncertainty and
the budget, plus the insertion delay, so the top's layout holds every output
to its budget as well.

Flat figures behind revision 1
------------------------------

Revision 1 was set from the slow functional flat timing of runs t12 (on p7)
and t14 (on p8). The tables give every port group of every instance as that
run's log printed it. At t12 no budget was checked yet, and at t14 the
configuration inputs still shared one budget of 600 ps.

Run t12:

.. include:: budgets/flat_t12.rst

Run t14:

.. include:: budgets/flat_t14.rst

Final layouts
-------------

Runs p17 and t33 (release 1.3), slow functional flat timing, every port
group of every instance against revision 1, which the new trees meet in
place. The least margin is +36 ps, at the ``rx_out*`` outputs of ``u_dst_high`` and ``u_dst_low``:

.. include:: budgets/flat_t33.rst

Runs p15 and e11 (release 1.2, the change on release 1.1's top), slow
functional flat timing, every port group of every instance against revision
1. The least margin is +22 ps, at ``u_dst_low``'s ``class_*`` outputs, which
now also feed the error-source logic:

.. include:: budgets/flat_e11.rst

Runs p15 and t29 (release 1.1). The least margin is +23 ps, at
``u_dst_low``'s ``rx_out`` outputs:

.. include:: budgets/flat_t29.rst

Runs p12 and t22 (release 1.0), for comparison:

.. include:: budgets/flat_t22.rst

