Partition clock tree, routing and sign-off
==========================================

A trial clock tree on the chains stitched at placement needed hold repair at
1,291 endpoints. Chains ordered by location mixed gated and free clock
branches, SRAMs hung on leaves up to 41 um away were clocked 55 ps late
(``wd_in`` hold -53 ps), and input D pins needed about 33 ps because the
least input delay is 0 at the mean arrival. The chains are now stitched again
after the tree, leaf buffer by leaf buffer, and each SRAM clock pin gets its
own buffer beside it, copied from the nearest register leaf.

Run p4, the first GDS: WNS -43.4 ps, TNS -258.9 ps, hold +1.8 ps, 10 tracks
of global-route overflow and no router violations. Sign-off's equivalence and
RTL checks failed on four write-data pins of both banks (``wd_in[84]`` and
``wd_in[125]``). The chain reorder had walked back from ``scan_out`` through a
buffer that also drove logic and moved its load. After the fix the proof
passes, and the chains are 392, 393, 393 and 393 flops long.

Run p5. Sign-off read 0.68% of static drop on VDD and 0.69% on VSS against
the partition's 0.5%, worst at the ``rx_out`` port buffers bunched beside bank
A at (19.5, 38). The M5 straps went from a 5.4-um to a 2.7-um pitch.

Run p6 is the current partition: clock latency 157 ps, skew 18.5 ps, port
skew 9 ps, 3,307 hold buffers, global-route overflow 2, no router violations.
Sign-off passes 26 checks, drc, lvs, equivalence, the RTL check, gate-level
simulation, power (28.2 mW) and drop (0.34%) among them, and fails setup:

::

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.029917 ns (at least 0), cfg_valid to
         u_write_buffer.g_entry[3].u_gate.u_icg/ENA; 12 of 3518 endpoints miss,
         by 0.1528 ns in all

The four write-buffer clock gates take their enable from ``cfg_valid``
through a compare of the entry index. The gate's clock arrives about 130 ps
before the registers', and the gate needs about 70 ps of setup at SS, so the
650-ps input budget of revision 0 leaves no room. Three scan chain starts from
``scan_in`` (-8 to -12 ps) and a few ``cfg_data`` D pins (0 to -8 ps) miss by
little. Two fixes are open: a budget for ``cfg_valid`` of 615 ps or less in
revision 1, or an enable registered one cycle earlier in the RTL. Neither was
made in this run.
