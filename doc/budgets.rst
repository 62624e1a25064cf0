Partition budgets
=================

One constraint set serves all four partition instances. The north row takes
the pass-through from the block edge, the south row from its northern
neighbour across the row channel, and every instance takes its key and
configuration from the spine's issue mux and returns its class word to the
first join step. Budgets are counted from the mean clock arrival at the
registers, in ps, with 27 ps of setup uncertainty. Revisions 0 and 1 below
are the 1.125 GHz grade's, of the 888.9-ps period. The 1.25 GHz grade has a
set of its own (1.25 GHz grade).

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

1.25 GHz grade
--------------

The 1.25 GHz grade uses the same layout as the 1.125 GHz part, so its set
must keep both grades in reach. Revision 0 of the grade is the 1.125 GHz
revision 1 scaled to 800 ps (0.9 of each budget), which keeps every share
of the period. It was laid out as runs p19 and t34 and then revised once,
from slow functional flat timing of both routed levels at 800 ps on
sign-off's extraction.

A grade's budget can move only within a band. The partition is laid out to
the 1.25 GHz set and signed off with the 1.125 GHz one, so an input budget
may fall at most 88.9 ps below its 1.125 GHz value, and an output budget
likewise. The top's side of a port keeps the same path at both grades, so a
budget may not exceed its 1.125 GHz value less what the top's own port
budget loses between the grades: 45 ps on the receive bus, 40 ps on the
reset, scan enable and scan ports, and nothing on ports that the top's own
registers drive or take.

.. list-table::
   :header-rows: 1

   * - Ports
     - 1.125 GHz
     - Band
     - Revision 0
     - Top needs (t34)
     - Partition allows (p19)
     - Revision 1
   * - ``key_*`` in
     - 650
     - 561 to 650
     - 585
     - 497 (``u_dst_low``)
     - 627
     - 585
   * - ``cfg_valid`` in
     - 600
     - 511 to 600
     - 540
     - 461 (``u_dst_low``)
     - 567
     - 540
   * - ``cfg_addr``, ``cfg_data``, ``cfg_target`` in
     - 650
     - 561 to 650
     - 585
     - 515 (``u_dst_high``, ``u_dst_low``)
     - 599
     - 565
   * - ``rx_in`` in
     - 600
     - 511 to 555
     - 540
     - 492 (north row, from the block edge)
     - 618
     - 550
   * - ``rst_n``, ``scan_enable`` in
     - 580
     - 491 to 540
     - 522
     - 487 (``u_dst_low``)
     - 538
     - 522
   * - ``scan_in`` in
     - 660
     - 571 to 620
     - 594
     - 551 (``u_dst_low``)
     - 625
     - 594
   * - ``class_*`` out
     - 720
     - 631 to 720
     - 648
     - 622 (``u_dst_low``)
     - 658
     - 640
   * - ``scan_out`` out
     - 690
     - 601 to 650
     - 621
     - 165 (``u_dst_high``)
     - 648
     - 621
   * - ``rx_out`` out
     - 560
     - 471 to 515
     - 504
     - 479 (south row, to the top's output ports)
     - 585
     - 512

The partition's allowance is read at the first cell inside it, about 20 ps
above what its own sign-off allows with the port driver. The configuration
data was the partition's tightest input at revision 0 (its sign-off setup
+13.8 ps, into the write buffer), with 70 ps to spare on the top's side, so
it takes a budget of its own, 20 ps lower than the key's. The class word had
+10 ps inside the partition and 26 ps on the top's side, so it moves 8 ps
towards the partition. The south row's ``rx_out`` had the least margin on
the top's side (+25 ps) and 100 ps inside the partition, so it moves 8 ps
to the top, and ``rx_in``, with 126 ps inside the partition, moves 10 ps to
the top. The other ports keep revision 0. Every budget of revision 1 lies
in its band. Flat timing checks every port of every instance against
revision 1 at 800 ps and against the 1.125 GHz revision 1 at 888.9 ps.

Run p19 and t34's flat table at 800 ps, against revision 0:

.. include:: budgets/flat_t34_1250.rst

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

Runs p20 and t40 (release 2.0), slow functional flat timing with sign-off's
extraction, every port group of every instance. Against the 1.25 GHz
grade's revision 1 at 800 ps the least margin is +29 ps, at ``u_dst_high``'s
``class_*`` outputs (611 ps of 640):

.. include:: budgets/flat_t40_1250.rst

Against the 1.125 GHz revision 1 at 888.9 ps on the same layouts, the least
margin is +38 ps, at ``u_dst_high``'s ``rx_out*`` outputs (522 ps of 560):

.. include:: budgets/flat_t40_1125.rst

Runs p17 and t33 (release 1.3), slow functional flat timing, every port
group of every instance against the 1.125 GHz revision 1, which the new trees meet in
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

