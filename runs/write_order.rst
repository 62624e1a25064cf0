Node write order
================

Bank A takes node writes under levels 1, 3 and 5 and bank B under levels 2
and 4, and each write lands at the pipeline stage of the level that it
names: stage 1, 5 or 9 in bank A and 3 or 7 in bank B. One node index can be
written under any level name of its bank. A write naming level 5, issued one
slot before a write of the same node naming level 1, therefore landed four
cycles after it and overwrote it, although both were acknowledged. Every
later lookup through the node used the older word, with no error flag, until
software wrote the node again. The same held in both banks and every
partition for level 5 then 1 two slots apart, 5 then 3, 3 then 1 and 4 then
2.

Fix
---

A node write that would land after a younger write to the same bank word
has landed is dropped (7c2bfcd). Three registered flags, one for each level
that can land late, compare the older write's buffer entry address one cycle
ahead of its landing with the writes one and two slots behind it that have
landed by then:

.. list-table::
   :header-rows: 1

   * - Older write
     - Lands at
     - Dropped after a younger write to the same word naming
   * - Level 3
     - Stage 5
     - Level 1, one slot behind
   * - Level 4
     - Stage 7
     - Level 2, one slot behind
   * - Level 5
     - Stage 9
     - Level 1 or 3 one slot behind, level 1 two slots behind

A set flag takes the write off the bank's write and enable pins. Level 1 and
level 2 writes land first in their banks and are never dropped. A lookup
issued between the two writes could read the node at the older write's level
only if the node were still linked there, which the interface
specification's rule on a node that moves does not allow, so no permitted
outcome changes.

The bench's test ``levels`` writes each pair in every partition to a node
whose parent link is first taken out, checks that the two writes issued 3 or
6 cycles apart, links the node again and looks it up twice. A second pair in
each case puts the younger write on a neighbouring word, and the older write
must then land. The ``order`` run calls it, since the bench may hold twelve
runs at most. On the RTL before the fix the test failed on the first case of
every pair that it reached (25 mismatches, the bench's limit, by partition
2); with the fix ``make bench`` passes. Sign-off's control mutants of the
partition drew 5 of their 20 from the new flags and their use, and the
bench caught all of them.

1.125 GHz partition budgets
---------------------------

Revision 1 of the 1.125 GHz partition budgets was set in 7572196 from runs p7
and t12, with 600 ps on the configuration inputs and 560 ps on ``rst_n`` and
``scan_enable``. After run t14 took 631 ps on ``cfg_addr`` and 596 ps on
``rst_n``, 934f6d0 raised the configuration address, data and target to 650
ps and the reset and scan enable to 580 ps, and added the budgeted slow view
that holds the top's layout to the budgets. With that view in place, runs p9
and t15 needed 558 and 541 ps, both within the first set, so the second change
was not needed. It is undone (49bcb11): the flow's constraints and the
partition's sign-off configuration at 1.125 GHz hold 600 and 560 ps again,
and the other budgets are unchanged.

Flat timing of t41 at 888.9 ps against the restored set:

::

   budget 1125 slow func: least margin +24 ps at u_dst_high/rst_n, which needs 536 ps of 560
   FLAT TIMING PASS 1125 slow func

The configuration inputs need 477 ps at most (``u_dst_low``, +123 ps). The
1.25 GHz grade's 522 ps on ``rst_n`` and ``scan_enable`` lies 2 ps above the
band that the restored 560 ps gives (partition budgets, 1.25 GHz grade).
t41's top needs 496 ps of it at 800 ps and 536 ps of 560 at 888.9 ps, so
both grades hold on this layout.

Runs p21 and t41
----------------

Both levels were laid out anew from 49bcb11 with the flow unchanged, in an
empty build folder, and signed off with ``--record``:

::

   SIGNOFF PASS trie_partition: 28 passed
   SIGNOFF PASS trie_partition_1250: 28 passed
   SIGNOFF PASS mashhad_pcl: 29 passed
   SIGNOFF PASS mashhad_pcl_1250: 29 passed
   FLOORPLAN CHECK PASS: trie_partition
   FLOORPLAN CHECK PASS: mashhad_pcl
   FOUR-STATE PASS
   SCAN-SHIFT PASS
   FLAT TIMING PASS at grades 1125 1250
   VT SHARE PASS: SLVT 11.7% (partition), 20.6% (top), 15.0% (whole block), limit under 25%
   CLOCK INSERTION PASS at grades 1125 1250
   HANDOFF CHECK PASS, grades 1125 1250, levels trie_partition mashhad_pcl

The flags and their entry multiplexers add 244 cells to the partition's
synthesis (5,510). The partition's worst path at both grades is the class
word's output into its budget (+41.1 ps at 888.9 ps, +32.2 ps at 800 ps),
and the top's is the join chain's ``destination_offset`` into table T2's
address (+26.3 ps at 800 ps). The top's own synthesis gives 11,808 cells,
110 more than before from the same RTL, since it maps against the new
partition's views. Flat timing gives setup +115.1 ps (888.9 ps) and +26.2
ps (800 ps) at SS and hold +7.5 ps at FF, with the partitions -3.4 to -0.9
ps from the top's mean at SS and -1.6 to -1.0 ps at FF. The hand-off sets
(run h9) read back equal to sign-off.

Before and after
----------------

Sign-off figures at SS for setup and at FF for hold, power from the workload
at each grade's period.

.. list-table::
   :header-rows: 1

   * - Figure
     - p20 / t40 (release 2.0)
     - p21 / t41
   * - Setup at 1.125 GHz, partition / top
     - +39.2 / +111.1 ps
     - +41.1 / +115.2 ps
   * - Setup at 1.25 GHz, partition / top
     - +32.2 / +22.2 ps
     - +32.2 / +26.3 ps
   * - Hold at FF, partition / top
     - +7.0 / +9.0 ps
     - +4.2 / +8.3 ps
   * - Power at 1.125 GHz, partition / whole block (est.)
     - 27.81 / 151.20 mW
     - 27.79 / 151.18 mW
   * - Power at 1.25 GHz, partition / whole block (est.)
     - 30.85 / 167.72 mW
     - 30.83 / 167.70 mW
   * - Static IR drop at 1.25 GHz, partition / top VDD and VSS
     - 0.38% / 2.13% and 2.03%
     - 0.38% / 2.13% and 2.03%
   * - SLVT share, partition / top / whole block
     - 12.1% / 18.9% / 14.7%
     - 11.7% / 20.6% / 15.0%
   * - Hold cells, partition / top (``make hold-breakdown``)
     - 1,198 / 1,331
     - 1,361 / 1,072
   * - Clock insertion at SS, partition / top
     - 122.9 / 243.7 ps
     - 127.8 / 249.0 ps
   * - Synthesized cells, partition / top's own / all levels
     - 5,266 / 11,698 / 32,734
     - 5,510 / 11,808 / 33,820
   * - Cell area, partition / top's own (um2)
     - 1,198 / 3,574
     - 1,228 / 3,560
   * - Least port margin, 1.125 GHz / 1.25 GHz
     - +38 / +29 ps (against 650 and 580 ps on the changed groups)
     - +24 / +26 ps (``u_dst_high``'s ``rst_n``)
   * - Scan flops on the chains
     - 12,042
     - 12,054

Tables of this run: `Clock insertion, partition, run p21
<clock/p21_trie_partition.rst>`_, `Clock insertion, top, run t41
<clock/t41_mashhad_pcl.rst>`_ and `Hold cells by endpoint class, runs p21
and t41 <clock/hold_p21_t41.rst>`_, each at the 1.25 GHz grade.

Open
----

- The partition's hold at FF fell from +7.0 to +4.2 ps, on ``rx_in[153]``
  into its pass-through register against the least input budget of 0 ps,
  below the flow's own hold margin of 6 ps. In place, flat timing's worst
  hold is +7.5 ps at FF.
- The partition's clock insertion is 127.8 ps at SS, 2.2 ps inside its
  130-ps target.
- The partition's hold cells grew by 163 and the top's fell by 259. We did
  not break the change down by cause beyond the tables by endpoint class.
- The least port margin at 1.125 GHz is now on ``rst_n`` (+24 ps), the port
  group whose 1.25 GHz budget lies 2 ps outside its band.
