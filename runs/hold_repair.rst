Hold repair by endpoint class
=============================

Hold repair runs after the clock tree, after global routing and on the
extracted wires after detailed routing. Every buffer that it adds is named
``hold<N>``. The clock tree, the port buffers and the other repairs name
theirs otherwise (``clkbuf``, ``clkdelay``, ``input``, ``output``,
``rebuffer``, ``load``, ``wire``), so we tell hold cells apart by name alone.
Cells that hold repair only resized are not counted (25 and 407 in the
partition's two passes).

The figures below are from runs p9 and t15, the layouts of commit 52919d3.
Hold cells were added at these stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - p9
     - t15
   * - Repair after placement
     - 6
     - 2
   * - Clock tree
     - 2,652
     - 1,583
   * - Global routing
     - 561
     - 575
   * - Detailed routing, extracted wires
     - 0
     - 0
   * - In the final layout
     - 3,217
     - 2,158

Later repair removed two cells at each level. The earlier records give 3,307
for run p6 and 3,893 for run t11. We did not trace what took the top down to
2,158.

Counting
--------

``make hold-breakdown`` follows each hold cell's output forward through
buffers, inverters and other combinational cells to the flop, clock-gate,
memory and partition pins and the output ports that it reaches. It also times
the worst hold path through the cell at the fast corner, on the flow's own
extracted wires. A cell counts once, in the first class of the table below
that applies. It is an input-port cell when its worst path starts at an input
port. A cell that reaches a pin of no known kind, or no pin at all, fails the
check. The check was seen to fail on a missing database, on a floorplan
database with no hold cells, and on the partition with a clock leaf buffer
renamed to ``hold99999``:

::

   no class: hold99999 reaches ICG CLK
   HOLD BREAKDOWN FAIL: of 3218 hold cells, 1 in no class and 0 on no timed path

Before
------

Worst is the worst fast-corner hold slack of the paths through the class's
cells, in ps. Area is in um2.

.. list-table::
   :header-rows: 1

   * - Class
     - p9 cells
     - p9 area
     - p9 worst
     - t15 cells
     - t15 area
     - t15 worst
   * - SRAM write data
     - 1,623
     - 135.40
     - 28.8
     - 285
     - 23.59
     - 22.1
   * - SRAM address
     - 151
     - 12.67
     - 31.4
     - 260
     - 20.88
     - 24.4
   * - SRAM write enable
     - 5
     - 0.45
     - 27.3
     - 4
     - 0.35
     - 53.2
   * - SRAM chip enable
     - 2
     - 0.15
     - 24.0
     - 0
     - 0
     - -
   * - Partition pin
     - 0
     - 0
     - -
     - 0
     - 0
     - -
   * - Input port
     - 1,332
     - 118.52
     - 9.4
     - 1,176
     - 99.14
     - 24.0
   * - Scan link
     - 63
     - 4.74
     - 16.4
     - 192
     - 15.05
     - 13.0
   * - Register D or gate enable
     - 41
     - 3.25
     - 16.4
     - 241
     - 17.86
     - 17.2
   * - Other
     - 0
     - 0
     - -
     - 0
     - 0
     - -
   * - All
     - 3,217
     - 275.18
     - 9.4
     - 2,158
     - 176.87
     - 9.7

Hold cells take 20.3% of the partition's standard-cell area (1,353.5 um2
without macros, fill, decap and tap cells) and 4.9% of the top's (3,591.0
um2). The top's figure leaves out the 3,217 cells inside each of its four
partitions. Of the partition's input-port cells, 944 serve ``rx_in``, 248
``cfg_data`` and 67 ``key_chunk``. Of the top's, 1,141 serve ``hdr_data``.

Causes
------

Memories. The memories' typical view gives 50 ps of hold, which the
constraints raise by 10% because the memories have no fast view. Each memory
clock pin also has a buffer of its own, a copy of the nearest register leaf
buffer fed from the same net, and that buffer takes 41.8 ps in bank A and
35.1 ps at the top's t3 table. The registers that write the memories hang on
shallower branches behind their clock gates. Bank A's clock pin therefore
arrives 32 ps after the write-buffer register that launches its data (113.7
against 81.4 ps), and the t3 table's 37 ps after its slot register (220.6
against 183.8 ps). From the partition's report:

::

  41.8  111.0 ^ clkbuf_u_bank_a_u_macro/Y (BUFx8_ASAP7_75t_L)
   2.7  113.7 ^ u_bank_a.u_macro/clk (fakeram_256x128)
   8.0  121.7   clock uncertainty
  -3.2  118.5   clock reconvergence pessimism
  55.0  173.5   library hold time

A write-data bit of the partition carries about 4.5 cells (1,623 cells on 364
chains). The memory classes end 22 to 31 ps above zero at both levels, the
top's write enable at 53 ps, against 9.4 ps at the partition's ports. Bit 64 of bank A carries 7 cells and ends at
+39.4 ps, so some of these cells look surplus at the fast corner. We did not
trace which estimate or corner the repair went by when it placed them.

Input ports. The least input delay is 0 at the mean clock arrival, and the
registers that take the inputs are clocked after the mean. The partition's
``rx_in`` pass-through registers sit 24.6 ps after it on a far leaf, and the
top's header registers ``u_intake.input_header`` 28.9 ps after it, behind a
clock gate and two local buffers:

::

   2.4   80.8 ^ u_write_buffer.g_entry[0].stored_address[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.0   80.8 v input external delay
   ...
   2.4  105.4 ^ rx_out[100]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   8.0  113.4   clock uncertainty
   6.9  120.3   library hold time

Only the port's input buffer (11 to 18 ps) stands against that skew, the
8-ps uncertainty, the flop's hold time and the 10-ps margin. ``rx_in[100]``
takes 3 cells and ``hdr_data[5]`` takes 6.

Scan links. A flop's output goes straight to the next SI pin with no logic
between, and the chains cross clock-gate branches. In the partition,
``u_node_a.result_base_raw[5]`` is clocked 19.3 ps after the flop ahead of
it in its chain, and one cell makes up the difference.

Registers. The same skew between gated branches meets short functional paths.
At the top, 51 of these cells were in place after the clock tree and 241
after global routing.

Partition pins. The top needs no hold cells at the partition pins. The
partitions' own input-port cells lie behind those pins, and the top's worst
path into one (``rx_in[504]`` to ``u_src_low/rx_in[216]``) meets the view's
56.3-ps hold time by 16.4 ps.

Flow settings
-------------

* ``HOLD_SLACK_MARGIN = 10`` in both levels' settings. The repair aims at
  +10 ps at the fast corner, and its passes in the partition end at 10.0 and
  10.2 ps. The repair on extracted wires keeps a 5-ps margin.
* ``KIT_DONT_USE`` bars the ``*xp*`` cells and with them the kit's hold
  buffers ``HB1xp67`` to ``HB4xp67``. Repair uses ``BUFx2`` and ``BUFx4``
  instead (1,822 and 1,391 in the partition, 1,465 and 669 at the top), at 9
  to 12 ps a stage for ``BUFx2`` in the reports above. We did not measure the
  delay of the barred cells.
* The repair after the clock tree may add buffers up to 40% of the cells,
  since every port input needs some.

Changes
-------

Each class was taken at its cause as far as the flow allows:

* Hold repair alone may now take the kit's hold buffers. It runs in its own
  call, after setup repair, with ``HB1xp67`` to ``HB4xp67`` freed, and the
  global-route repair moved into a hook for that. Setup repair keeps to the
  flow's cells. It still mends the hold misses that it meets, with plain
  buffers, whatever margin it is given, so some ``BUFx2`` and ``BUFx4``
  cells remain (300 in the partition).
* The margin fell from 10 to 6 ps after the tree and on global routes. The
  hold-margin measurement (``make hold-margins``, runs p9 and t15) found that
  endpoints within 15 ps of the margin on global routes lost at most 2.4 ps
  to sign-off's extraction, and all endpoints 5.8 ps at the first percentile.
  The repair on routed wires keeps 5 ps.
* Memory write data. A write-data chain needs about 40 ps of delay: bank A's
  clock pin comes 32 to 34 ps after the write-buffer registers, behind its
  own clock buffer, and the memory asks 55 ps of hold with 8 ps of
  uncertainty against some 50 ps of clock-to-output and mux. A hold buffer
  gives 11 to 43 ps a stage against 9 to 12 ps for a ``BUFx2``, so a chain now
  takes 2.4 cells against 4.5. Earlier clocks at the memories would take the
  hold need away, but the memories' address paths bind setup in the
  partition (+12 to +17 ps), so the clock stays.

After
-----

Runs p12 and t22 (commit 7ab60f4). Cells and area are from ``make
hold-breakdown`` on the final layouts, power and hold from sign-off, router
violations from the flow's detailed routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - p9
     - p12
     - t15
     - t22
   * - Hold cells
     - 3,217
     - 1,846
     - 2,158
     - 1,536
   * - Hold cell area (um2)
     - 275.2
     - 139.6
     - 176.9
     - 104.0
   * - Placed cell area (um2)
     - 1,353.5
     - 1,211.1
     - 3,591.0
     - 3,483.1
   * - Power at the workload (mW)
     - 28.25
     - 27.65
     - 153.2
     - 149.9
   * - Worst hold at FF, sign-off (ps)
     - +9.4
     - +8.0
     - +9.4
     - +8.9
   * - Router violations
     - 0
     - 0
     - 0
     - 0

By class, after:

.. list-table::
   :header-rows: 1

   * - Class
     - p12 cells
     - p12 worst (ps)
     - t22 cells
     - t22 worst (ps)
   * - SRAM write data
     - 864
     - 28.8
     - 176
     - 31.0
   * - SRAM address
     - 99
     - 27.6
     - 164
     - 31.3
   * - SRAM write and chip enable
     - 5
     - 25.2
     - 1
     - 52.1
   * - Input port
     - 807
     - 7.9
     - 653
     - 24.2
   * - Scan link
     - 26
     - 16.6
     - 254
     - 14.6
   * - Register D or gate enable
     - 45
     - 17.6
     - 288
     - 18.3

The top's scan links rose from 192 to 254 cells, since each chain through a
partition now links the partition's scan output to a top flop and the top's
chains cross more clock branches. The memory classes still end 22 to 31 ps
above zero at FF. The write-data chain of bank A bit 86 ends at +47 ps with
four hold buffers, against the 40 ps that it needs, and the worst path of the
class at every stage from the tree on reads 26 ps or more, so the repair pads
them beyond what the fast corner's figures call for. We did not find which
view or pass drove it.

Not checked
-----------

* A cell's class follows its worst path in the final layout, not the path the
  repair saw. Between global routing and the final layout one top cell moved
  from the input-port class to the register class.
* 25 partition cells and 17 top cells reach more than one class. Each is
  counted in the first.
* The slacks come from the flow's extraction at the fast corner only, and the
  top's partitions are timed by their views. The top's worst hold reads
  9.7 ps here, against 9.4 ps at sign-off.
* The slow corner was not examined.
