Scan balance, hold buffers and partition clocks
===============================================

Runs p9 and t15 passed sign-off, but a reading of them as a block's reviewer
left five points: flat timing in scan shift timed few registers, the top's
scan chains were three and a half times as long as the partitions', hold
repair used plain buffers by the thousand, the partitions' outputs were held
to their budgets by the flat check alone, and the partitions' registers sat
up to 16 ps from the top's mean clock arrival. Runs p10 to p12 and t16 to t22
take them in turn. Sign-off passed at both levels on p12 and t22.

Scan shift in flat timing
-------------------------

The kit's clock gates give CLK to GCLK a falling-only arc under the condition
``(ENA) + (!ENA * SE)`` beside their default arc. With ``scan_enable`` held
at 1 the condition is constant and the timer drops the default arc, so no
rising edge passed a gate: 10,261 registers had no clock arrival in shift.
A gate with one flop behind it shows it in the open timer:

::

   lib=asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib se=0 rise arrival at r/CLK: 1.535e-11
   lib=asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib se=1 rise arrival at r/CLK: none
   lib=mended.lib se=1 rise arrival at r/CLK: 1.535e-11

The fault lies in the model's condition, which the timer reads as written, so
flat timing reads a run-time copy of the libraries that hold clock gates with
that arc made unconditional, and fails on any register without an arrival in
either mode. With the unmended libraries it failed as it should:

::

   FLAT TIMING FAIL fast shift: 10261 registers without a clock arrival

Scan chains
-----------

The top's own 5,724 flops formed chains 16 to 19 at 1,431 flops each, against
392 or 393 in the chains through the partitions. Each chain through a
partition now takes 208 of the top's flops and chains 16 to 19 share the rest,
so every chain holds 599 to 601 flops.

Run t16 put some of the 208 ahead of the partition. A top flop then drove the
partition's ``scan_in`` pin, which the synthesized netlist wires to the port,
and sign-off's ``equiv`` and ``rtl`` checks failed on the 16 pins (design
review R21). Run t17 put all 208 after the partition, but the re-stitch after
the tree walked the empty segment's end back through the port's input buffers
and closed it onto their own output:

::

   fail loop: 16 combinational loops not listed under [[allow]] what = "loop": (input788, wire8699), ...
   fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": scan_in[0], ...

The segment now ends at the partition's pin itself (run t18 on).

Partition clocks
----------------

In run t16 the partitions lay 9 to 12 ps before the top's mean after the tree,
below the point at which a buffer is added, and the sizing on global routes
found no buffer to size. A partition without one now gets one there if that
brings it nearer, and flat timing fails on an instance more than 5 ps from the
top's mean. Targets on global routes and what flat timing then read:

.. list-table::
   :header-rows: 1

   * - Run
     - Target
     - Delay cells
     - Flat, SS (ps)
     - Flat, FF (ps)
   * - t19
     - 2 ps early
     - BUFx2 to BUFx12f, LVT and SLVT
     - +0.4 to +18.4 (flow's extraction)
     - not run
   * - t20
     - 10 ps early
     - BUFx2 to BUFx12f, LVT and SLVT
     - -0.8 to +3.4
     - +3.1 to +8.0
   * - t21
     - 12 ps early
     - BUFx2 to BUFx12f, LVT
     - -10.8 to +3.8 (flow's extraction)
     - +1.4 to +4.3 (flow's extraction)
   * - t22
     - 10 ps early
     - BUFx2 to BUFx12f, LVT and SLVT
     - -0.8 to +3.4
     - +3.1 to +8.0

Detailed routing moved the partitions 5 to 14 ps later against the top's mean
than the global-route estimate in t19. In t20 ``u_dst_low``, behind an SLVT
buffer, sat 8.0 ps late at FF while balanced at SS, and the others 3 to 4 ps
late, since the partitions' trees scale a little differently between corners:

::

   clock u_dst_low fast func: +8.0 ps from the top's mean
   FLAT TIMING FAIL fast func: u_dst_low registers +8.0 ps from the top's mean, over 5

With LVT cells alone (t21) the least delay buffer was too coarse for
``u_dst_low``, which then kept none and sat 10.8 ps early at SS. Its clock
comes over a long trunk of the top's tree, and on global routes it already
read 19.2 ps early at SS but 2.1 ps at FF, where the other partitions read
within 3 ps of each other at both corners. A cell at its pin adds delay at
both corners in the ratio of the cells (about 0.6), so no delay cell brings it
within 5 ps at both: the least reachable is about 5.2 ps with an ideal
delay of 3.7 ps at SS, and the cells at hand give 8 ps at one corner. Run t22
goes back to the cells of t20 and gives the same layout. The miss is listed
as pending. Buffering the trunk toward ``u_dst_low`` or routing the
partitions' clock trunks on higher layers would take wire delay out of that
path, and neither is tried.

The views' mean insertion delay (142.9 ps at SS) reads 15.8 ps under the
partition's own sign-off (158.7 ps). The difference is the BUFx4 driver that
the partition's sign-off puts at ``clk``, which the views leave out because
the top drives that pin from its tree. The two extractions differ by 1 ps.

Outputs in the budgeted view
----------------------------

The budgeted view now raises each output's clock-to-output delay to what
leaves the top its budget. The top's routed repair ended t18 to t20 at -0.8
to -1.9 ps against that view on ``rst_n`` into ``u_dst_high``, which the view
times against the partition's view latency. Flat timing gives the same path
+16 ps against its real budget, and the least margins of each port group are
in the budgets' table of the final layouts. Rounds for any gain in the routed
repair (run t19) gained nothing there and were taken back.

Not checked
-----------

* Runs t16, t17 and t18 to t21 were not carried through a whole sign-off run.
  t16 and t17 stopped on the faults above, t18 to t21 on flat timing.
* The balance is set at SS. FF follows from the cells' scaling alone.
