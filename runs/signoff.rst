Sign-off verdicts
================

The last whole sign-off runs of both levels, on the routed partition of run p6
and the routed top of run t11, with the pending list of this commit. These
runs wrote runs/signoff.csv. The top's run read the partition's run for its
power (28.17 mW a partition) and for the levels check. The partition's run
below ended FAIL because the pending list did not exist yet; a second whole
run of the partition with the list gave SIGNOFF OPEN, with slack open at the
same -29.9 ps and every other check as below.

trie_partition
--------------

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 11 s
   PASS  grid         7 of 7 items passed, 16 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    6 of 6 items passed, 45 s
   PASS  parasitics   3 of 3 items passed, 55 s
   PASS  electrical   13 of 13 items passed, 56 s
   FAIL  slack        35 of 36 items passed, 57 s
   PASS  macros       15 of 15 items passed, 59 s
   PASS  corners      11 of 11 items passed, 63 s
   PASS  crossings    2 of 2 items passed, 64 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 70 s
   PASS  routing      6 of 6 items passed, 92 s
   PASS  coverage     3 of 3 items passed, 93 s
   PASS  bench        15 of 15 items passed, 95 s
   PASS  lvs          7 of 7 items passed, 103 s
   PASS  rtl          7 of 7 items passed, 154 s
   PASS  exceptions   3 of 3 items passed, 171 s
   PASS  constrained  19 of 19 items passed, 171 s
   PASS  clocks       10 of 10 items passed, 171 s
   PASS  sdc          20 of 20 items passed, 173 s
   PASS  power        3 of 3 items passed, 223 s
   PASS  gatesim      24 of 24 items passed, 241 s
   PASS  ir           2 of 2 items passed, 288 s
   PASS  drc          3 of 3 items passed, 349 s
   PASS  mutants      2 of 2 items passed, 352 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        the design's goal.claimed (3.0) is not judged; this run gives 3; no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL trie_partition (not signed off): 26 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

mashhad_pcl
-----------

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 32 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    6 of 6 items passed, 54 s
   PASS  grid         7 of 7 items passed, 56 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  coverage     3 of 3 items passed, 96 s
   PASS  bench        15 of 15 items passed, 97 s
   PASS  macros       11 of 11 items passed, 113 s
   PASS  crossings    2 of 2 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 129 s
   PASS  parasitics   3 of 3 items passed, 138 s
   PASS  electrical   13 of 13 items passed, 139 s
   PASS  corners      11 of 11 items passed, 139 s
   PASS  slack        36 of 36 items passed, 140 s
   PASS  gatesim      24 of 24 items passed, 242 s
   PASS  routing      6 of 6 items passed, 288 s
   PASS  mutants      2 of 2 items passed, 314 s
   PASS  rtl          7 of 7 items passed, 315 s
   PASS  power        3 of 3 items passed, 340 s
   PASS  lvs          7 of 7 items passed, 440 s
   PASS  exceptions   3 of 3 items passed, 606 s
   PASS  clocks       10 of 10 items passed, 607 s
   PASS  constrained  19 of 19 items passed, 607 s
   PASS  sdc          20 of 20 items passed, 608 s
   OPEN  ir           0 of 2 items passed, 629 s
           fail drop/VDD: 5.725 % (at most 2.5), 40.1 mV at u_dst_low (283.356, 50.577) [open: 5.73% (limit 2.5%) at u_dst_low: the least-width M6-to-
           fail drop/VSS: 5.0644 % (at most 2.5), 35.5 mV at u_src_low (283.356, 149.265) [open: 5.07% (limit 2.5%) at u_src_low, the same cause as dr
   PASS  drc          3 of 3 items passed, 1074 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail trie_partition: build/signoff/trie_partition/report.json says OPEN [open: the partition's own run fails setup by 29.9 ps (its row abov
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mashhad_pcl (not signed off): 27 passed; open: ir, levels; not applicable: frozen, antenna, rebuilt, faults, record
