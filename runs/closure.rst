Budgets, partition clocks and the top's power grid
==================================================

The first full pass ended with three misses: the partition's setup at SS on
``cfg_valid`` into the write buffer's clock gates (run p6, -29.9 ps), the
top's static drop (run t11, 5.73% on VDD and 5.07% on VSS against 2.5%), and
flat timing's scan-shift hold on ``rst_n`` (-8.4 ps at FF). These runs close
all three.

Partition clocks. Flat timing on p6 and t11, now printing the mean clock
arrival of every instance, had the partitions' registers 24 to 83 ps ahead of
the top's own at SS (top 343.1 ps, ``u_dst_low`` 260.6 ps). The tree builder
had balanced each partition by its view's longest insertion delay. The
partition's views now carry its mean insertion delay (142 to 146 ps at SS),
and the top buffers each partition clock pin after the tree until the
partition's mean meets its own:

::

   clock: u_dst_low registers 86.8 ps before the top's mean after 0 buffers
   clock: u_dst_low registers 4.3 ps before the top's mean after 5 buffers

In flat timing of t12 the four instances then sat 3 to 8 ps after the top's
mean, and scan-shift hold passed at both corners (+30.5 ps at SS, +10.9 ps at
FF).

Budgets. Run p7 took a first revision 1 (``key_*`` and ``cfg_*`` at 600 ps)
and met setup by 14.9 ps. Flat timing of p7 and t12 then measured what the
top needs at each port: 617 ps on the key of ``u_dst_low``, over 600, while
``cfg_valid`` alone bound the partition. Run p8 split the two (key 650,
configuration 600) and passed the partition's sign-off with setup +22.7 ps
on ``cfg_valid``.

Power grid. Run t12 brought M7 straps over the partitions and M9 straps of
1.9 um every 6 um. The partitions fell from 5.7% to 1.5 to 1.7%, but the far
corners of the edge bands read 4.16%: the M8 straps crossed the bands, so no
stack reached the bands' M6 straps, which took their current along 95 um of
M6 from the spine. Run t13 moved M8 out of the bands and the channel's west
end then read 2.85% for the same reason. Run t14 set M8 to a 20-um pitch
clear of both bands and the channel:

::

   PASS  ir           2 of 2 items passed
   SIGNOFF PASS mashhad_pcl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - p6 / t11
     - p8 / t14
   * - Partition setup, SS
     - -29.9 ps
     - +22.7 ps
   * - Partition hold, FF
     - +5.8 ps
     - +10.4 ps
   * - Top setup, SS
     - +10.6 ps
     - +16.5 ps
   * - Top hold, FF
     - +9.1 ps
     - +10.5 ps
   * - Top drop, VDD
     - 5.73%
     - 1.92%
   * - Top power
     - 153.8 mW
     - 152.8 mW
   * - Flat scan-shift hold, FF
     - -8.4 ps
     - +10.6 ps
   * - Instances from the top's mean, SS
     - -83 to -24 ps
     - +1 to +15 ps

Flat timing of t14 still failed its budget check: the top, which repairs
against the partition's real view, took 631 ps on ``cfg_addr[2]`` and 596 ps
on ``rst_n`` into ``u_dst_high`` against budgets of 600 and 560, although the
whole paths met. The top's layout flow therefore reads a budgeted view, in
which each input's setup time is raised to what its budget leaves, and
revision 1 gives ``cfg_valid`` 600 ps of its own, the other configuration
inputs 650 ps and the reset 580 ps.

Runs p9 and t15 are the current layouts. At the clock tree the top's repair
left ``rst_n`` into ``u_dst_low`` 43 ps short of the budgeted view, and
repair after global routing closed it. Both levels pass sign-off, and flat
timing passes in both modes with every port within its budget:

::

   SIGNOFF PASS trie_partition: 27 passed
   SIGNOFF PASS mashhad_pcl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FLAT TIMING PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - p8 / t14
     - p9 / t15
   * - Partition setup, SS
     - +22.7 ps
     - +17.3 ps
   * - Top setup, SS
     - +16.5 ps
     - +28.9 ps
   * - Top hold, FF
     - +10.5 ps
     - +9.4 ps
   * - Top drop, VDD and VSS
     - 1.92%
     - 1.93% and 1.69%
   * - Top power
     - 152.8 mW
     - 153.2 mW
   * - Least input budget margin, flat
     - -36 ps (``rst_n``)
     - +39 ps (``rst_n``)
   * - Least output budget margin, flat
     - +10 ps (class word)
     - +4 ps (class word)

Not checked here: the budgeted view holds only the inputs, so the outputs'
budgets rest on the flat check alone. The fast view is left as written, so the
top's hold repair still sees the partition's real hold times.
