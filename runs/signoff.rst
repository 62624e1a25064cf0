Sign-off verdicts
=================

Runs p12 and t22
----------------

The final sign-off runs of both levels, on the layouts of commit 7ab60f4, the
partition's first, both with ``--record``, so they wrote runs/signoff.csv. The
top's run read the partition's run for its power (27.65 mW a partition) and
for the levels check. The pending list holds only the row of flat timing, a
project check that sign-off does not run.

trie_partition
~~~~~~~~~~~~~~

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 9 s
   PASS  grid         7 of 7 items passed, 11 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    6 of 6 items passed, 34 s
   PASS  parasitics   3 of 3 items passed, 37 s
   PASS  electrical   13 of 13 items passed, 38 s
   PASS  slack        36 of 36 items passed, 38 s
   PASS  corners      11 of 11 items passed, 39 s
   PASS  design       14 of 14 items passed, 44 s
   PASS  equiv        6 of 6 items passed, 45 s
   PASS  macros       15 of 15 items passed, 48 s
   PASS  crossings    2 of 2 items passed, 49 s
   PASS  bench        15 of 15 items passed, 67 s
   PASS  coverage     3 of 3 items passed, 67 s
   PASS  routing      6 of 6 items passed, 70 s
   PASS  lvs          7 of 7 items passed, 74 s
   PASS  rtl          7 of 7 items passed, 104 s
   PASS  exceptions   3 of 3 items passed, 112 s
   PASS  clocks       10 of 10 items passed, 112 s
   PASS  constrained  19 of 19 items passed, 112 s
   PASS  sdc          20 of 20 items passed, 114 s
   PASS  gatesim      24 of 24 items passed, 183 s
   PASS  power        3 of 3 items passed, 201 s
   PASS  mutants      2 of 2 items passed, 210 s
   PASS  drc          3 of 3 items passed, 211 s
   PASS  ir           2 of 2 items passed, 218 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trie_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

mashhad_pcl
~~~~~~~~~~~

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 23 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    6 of 6 items passed, 38 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  coverage     3 of 3 items passed, 64 s
   PASS  bench        15 of 15 items passed, 65 s
   PASS  crossings    2 of 2 items passed, 72 s
   PASS  macros       11 of 11 items passed, 73 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 80 s
   PASS  parasitics   3 of 3 items passed, 107 s
   PASS  electrical   13 of 13 items passed, 107 s
   PASS  corners      11 of 11 items passed, 112 s
   PASS  slack        36 of 36 items passed, 112 s
   PASS  gatesim      24 of 24 items passed, 248 s
   PASS  routing      6 of 6 items passed, 312 s
   PASS  mutants      2 of 2 items passed, 316 s
   PASS  rtl          7 of 7 items passed, 317 s
   PASS  power        3 of 3 items passed, 331 s
   PASS  lvs          7 of 7 items passed, 450 s
   PASS  ir           2 of 2 items passed, 539 s
   PASS  exceptions   3 of 3 items passed, 553 s
   PASS  clocks       10 of 10 items passed, 554 s
   PASS  constrained  19 of 19 items passed, 554 s
   PASS  sdc          20 of 20 items passed, 556 s
   PASS  drc          3 of 3 items passed, 1045 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mashhad_pcl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The drop items of the top's run:

::

   drop/VDD: 1.9003 % (at most 2.5), 13.3 mV at u_dst_high (48.204, 50.577)
   drop/VSS: 1.8177 % (at most 2.5), 12.7 mV at u_src_low (283.356, 149.265)

With ``--release``, into folders of their own, on the same layouts (record
Release 1.0):

::

   SIGNOFF PASS trie_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mashhad_pcl: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Runs p9 and t15
---------------

The sign-off runs of both levels on the routed partition of run p9 and the
routed top of run t15, both with ``--record``, so they wrote
runs/signoff.csv. The top's run read the partition's run for its power (28.25
mW a partition) and for the levels check. The pending list of these runs held
only the row of flat timing, a project check that sign-off does not run, and
flat timing of the same layouts then passed, so the list is now empty.

trie_partition
~~~~~~~~~~~~~~

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 9 s
   PASS  grid         7 of 7 items passed, 15 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    6 of 6 items passed, 43 s
   PASS  parasitics   3 of 3 items passed, 52 s
   PASS  electrical   13 of 13 items passed, 52 s
   PASS  slack        36 of 36 items passed, 53 s
   PASS  corners      11 of 11 items passed, 57 s
   PASS  macros       15 of 15 items passed, 60 s
   PASS  crossings    2 of 2 items passed, 62 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 66 s
   PASS  coverage     3 of 3 items passed, 84 s
   PASS  bench        15 of 15 items passed, 85 s
   PASS  routing      6 of 6 items passed, 92 s
   PASS  lvs          7 of 7 items passed, 100 s
   PASS  rtl          7 of 7 items passed, 122 s
   PASS  exceptions   3 of 3 items passed, 154 s
   PASS  clocks       10 of 10 items passed, 155 s
   PASS  constrained  19 of 19 items passed, 155 s
   PASS  sdc          20 of 20 items passed, 157 s
   PASS  power        3 of 3 items passed, 216 s
   PASS  gatesim      24 of 24 items passed, 223 s
   PASS  ir           2 of 2 items passed, 241 s
   PASS  mutants      2 of 2 items passed, 262 s
   PASS  drc          3 of 3 items passed, 262 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        the design's goal.claimed (3.0) is not judged; this run gives 3; no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trie_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

mashhad_pcl
~~~~~~~~~~~

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 24 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    6 of 6 items passed, 41 s
   PASS  grid         7 of 7 items passed, 41 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  coverage     3 of 3 items passed, 71 s
   PASS  bench        15 of 15 items passed, 74 s
   PASS  crossings    2 of 2 items passed, 82 s
   PASS  macros       11 of 11 items passed, 85 s
   PASS  equiv        6 of 6 items passed, 94 s
   PASS  parasitics   3 of 3 items passed, 105 s
   PASS  electrical   13 of 13 items passed, 106 s
   PASS  corners      11 of 11 items passed, 107 s
   PASS  slack        36 of 36 items passed, 108 s
   PASS  gatesim      24 of 24 items passed, 255 s
   PASS  routing      6 of 6 items passed, 330 s
   PASS  mutants      2 of 2 items passed, 332 s
   PASS  rtl          7 of 7 items passed, 332 s
   PASS  power        3 of 3 items passed, 341 s
   PASS  lvs          7 of 7 items passed, 492 s
   PASS  exceptions   3 of 3 items passed, 626 s
   PASS  clocks       10 of 10 items passed, 628 s
   PASS  constrained  19 of 19 items passed, 628 s
   PASS  ir           2 of 2 items passed, 629 s
   PASS  sdc          20 of 20 items passed, 632 s
   PASS  drc          3 of 3 items passed, 1307 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mashhad_pcl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The drop items of the top's run:

::

   drop/VDD: 1.927 % (at most 2.5), 13.5 mV at u_dst_high (48.204, 50.577)
   drop/VSS: 1.6857 % (at most 2.5), 11.8 mV at u_src_low (283.356, 149.265)

Release bars
~~~~~~~~~~~~

Both levels were also run with ``--release``, on the same layouts and into
folders of their own, and pass with the record check included:

::

   SIGNOFF PASS trie_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS mashhad_pcl: 30 passed; not applicable: frozen, antenna, rebuilt, faults
