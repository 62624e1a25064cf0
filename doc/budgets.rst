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

Each budget lies between the two, from the worst of the four instances in
runs p7 and t12. The top's layout repairs against a budgeted copy of the
partition's slow view. In it each input's setup time is raised to what its
budget leaves (the period less the partition's mean insertion delay, the
budget and the setup uncertainty), and each output's delay from the clock pin
to the period less the uncertainty and the budget, plus the insertion delay.
The top's repair then holds every port to its budget, not only to the
partition's own paths, which allow more. ``cfg_valid`` enables the write
buffer's clock gates about 80 ps early. It is listed apart because the 1.25
GHz grade gives it less, and at this grade it shares the other configuration
inputs' 600 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Revision 0
     - Revision 1
     - Top needs (t12)
     - Partition allows (p7)
   * - ``key_*`` in
     - 650
     - 650
     - 617 (``u_dst_low``)
     - 688
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``, ``cfg_target`` in
     - 650
     - 600
     - 592 (``u_dst_low``)
     - 627
   * - ``rx_in`` in
     - 620
     - 600
     - 549 (north row, from the block edge); 210 in the south row, from the
       neighbour's ``rx_out``
     - 694
   * - ``rst_n``, ``scan_enable`` in
     - 610
     - 560
     - 548 (``u_dst_high``)
     - 591
   * - ``scan_in`` in
     - 740
     - 660
     - 636 (``u_dst_low``)
     - 707
   * - ``class_*`` out
     - 690
     - 720
     - 686 (``u_dst_low``)
     - 744
   * - ``scan_out`` out
     - 690
     - 690
     - 600 (``u_src_high``)
     - 743
   * - ``rx_out`` out
     - 560
     - 560
     - 479 (``u_dst_high``, south row, to the top's output ports)
     - 696

Every port keeps a least budget of 0 ps at both levels, in both directions.
An input may then change at the mean clock arrival, and an output need hold
only until it, which covers any path that either side builds. Hold is checked
at FF in both levels' sign-off and in flat timing.

The partition's own sign-off holds it to these budgets with a port driver,
and flat timing checks every port of every instance against them in each run
(Final layouts).

1.25 GHz grade
--------------

The 1.25 GHz grade uses the same layout as the 1.125 GHz part, so its set
must keep both grades in reach. Revision 0 of the grade is a 1.125 GHz set
scaled to 800 ps (0.9 of each budget), which keeps every share of the
period. That set is revision 1 but for 650 ps on ``cfg_addr``, ``cfg_data``
and ``cfg_target`` and 580 ps on ``rst_n`` and ``scan_enable``. It was laid out as runs p19 and t34 and then revised once,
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
     - 600
     - 511 to 600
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
     - 560
     - 471 to 520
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
in its band but one. The band of ``rst_n`` and ``scan_enable`` ends at
520 ps, 2 ps below the grade's 522 ps, so a top path that meets 522 ps at
800 ps could miss 560 ps at 888.9 ps by up to 2 ps. The grade's set is not
revised again for it, since flat timing checks every port of every
instance against revision 1 at 800 ps and against the 1.125 GHz revision 1
at 888.9 ps on every layout.

Run p19 and t34's flat table at 800 ps, against revision 0:

.. include:: budgets/flat_t34_1250.rst

Flat figures behind revision 1
------------------------------

Revision 1 was set from the slow functional flat timing of run t12 (on p7).
The table gives every port group of every instance as that run's log printed
it, before any budget was checked:

.. include:: budgets/flat_t12.rst

Final layouts
-------------

Runs p21 and t41, slow functional flat timing with sign-off's extraction,
every port group of every instance. Against the 1.125 GHz revision 1 at
888.9 ps all four instances meet every budget, and the least margin is
+24 ps, at ``u_dst_high``'s ``rst_n`` (536 ps of 560):

.. include:: budgets/flat_t41_1125.rst

Against the 1.25 GHz grade's revision 1 at 800 ps on the same layouts, the
least margin is +26 ps, at ``u_dst_high``'s ``rst_n`` (496 ps of 522):

.. include:: budgets/flat_t41_1250.rst
