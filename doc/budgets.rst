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

Revision 1 will be set from flat timing with extracted parasitics across both
levels, once both are routed.
