Releases
========

Each release is named by its commit and rebuilds from it with ``make
signoff`` beside the specification's lock and an empty build folder. A later
release's lock may hold a later bench: from release 1.3 on the locked bench
is release 1.2's, and from release 2.0 on release 1.4's, so an older
commit's ``signoff lock`` reports its bench as changed, although that commit
still builds and signs off as recorded. The records below give each
release's fresh-clone run, release runs and CI.

.. list-table::
   :header-rows: 1

   * - Version
     - Commit
     - Verdicts
     - Contents
   * - 1.0
     - 22a9bfb
     - SIGNOFF PASS at both levels, also with ``--release`` (runs p12 and t22); own checks pass but flat timing's clock bound at FF (pending)
     - frozen RTL, flow, constraints, sign-off configurations, own checks, hand-off rules, integration notes, run records
   * - 1.1
     - 23e3b3b
     - SIGNOFF PASS at both levels, also with ``--release`` (runs p15 and t29, laid out from 05f400f); a fresh clone's ``make signoff`` passes sign-off and every own check, flat timing and the floorplan check included; CI passes; pending list empty (record Release 1.0 and 1.1)
     - the partitions' planned clock feed with each instance's feed buffer trimmed on the routed wires, memory clock alignment and port register lead, fewer hold cells, port cells moved into the north band after routing, flat timing and floorplan check in the layout program, the bump grid fix, the testbench locked as released in 1.0
   * - 1.2
     - 4cb28ac
     - SIGNOFF PASS for the partition (run p15), release 1.1's top (run t29) and the changed top (run e11), the partition and the changed top also with ``--release``; a fresh clone's ``make signoff`` rebuilds release 1.1 bit for bit, applies the change and passes sign-off and every own check on both tops; CI passes; pending list empty (record Release 1.2)
     - the error sources in the result word (bits 11:4) as an engineering change on release 1.1's routed top: RTL and bench patches, the change's script, sign-off configuration with frozen table and goals, own checks and hand-off of the changed top; GDS without stream dates; review rows R45 to R54
   * - 1.3
     - 4382e7f
     - SIGNOFF PASS at both levels, also with ``--release`` (runs p17 and t33, the top on the partition's sign-off views); a fresh clone's ``make signoff`` passes sign-off and every own check in it, flat timing and the floorplan check of the final layouts included; the hand-off sets read back equal to sign-off (run h6); CI passes; pending: the partition's clock insertion (132.8 ps against 130) (record Release 1.3)
     - release 1.2's change folded into the RTL and bench; SLVT clock gates and tree buffers at both levels, the feed on new targets; spare cell groups at both levels; port cells placed in their band at placement; floorplan check by stage; the top signed off on the partition's sign-off views; hand-off constraints resolved as sign-off resolves them; review rows R55 to R64
   * - 1.4
     - eeb8958
     - SIGNOFF PASS for the partition (run p17), release 1.3's top (run t33) and the changed top (run m4), the partition and the changed top also with ``--release``; a fresh clone's ``make signoff`` rebuilds release 1.3 bit for bit, applies the change and passes sign-off and every own check on both tops; the hand-off sets read back equal to sign-off (run h7); CI passes; pending: the partition's clock insertion (132.8 ps against 130) (record Release 1.4)
     - the count of dropped headers in result bits 15:12 as a change in the metal layers only on release 1.3's spare cells: RTL and bench patches, a bench of the join chain alone, the change's script routed on M2 to M4, sign-off configuration with frozen table (layers M5 and up kept) and goals (no cell added, removed, moved or resized; 37 nets rerouted), own checks counting used spares, hand mutants all killed or proved, the change's picture; review rows R65 to R73
   * - 2.0
     - 109b564
     - SIGNOFF PASS for trie_partition, trie_partition_1250, mashhad_pcl and mashhad_pcl_1250 on one layout of each level (runs p20 and t40), each also with ``--release``; a fresh clone's ``make signoff`` passes sign-off and every own check at both grades and rebuilds p20 and t40 bit for bit; hand-off sets of both grades read back equal to sign-off (run h8); CI passes; pending list empty (record Release 2.0)
     - release 1.4's change folded into the RTL and bench; the 1.25 GHz grade: constraints by grade, the grade's partition budgets revised once, four sign-off configurations, own checks and hand-off at both grades, the top's clock balance with a four-cell delay chain; review rows R74 to R86
   * - 2.1
     - 21a1ffd
     - SIGNOFF PASS for trie_partition, trie_partition_1250, mashhad_pcl and mashhad_pcl_1250 on one new layout of each level (runs p21 and t41), each also with ``--release``; a fresh clone's ``make signoff`` passes sign-off and every own check at both grades and rebuilds p21 and t41 bit for bit; hand-off sets of both grades read back equal to sign-off (run h9); CI passes; pending list empty (record Release 2.1)
     - a node write that would land after a younger write to the same bank word is dropped, with the bench's level-name test; the 1.125 GHz partition budgets back to revision 1 as first set; interface and integration notes on reset, reserved bits and cross-level reads; release 1.4's change scripts kept outside the build

Release 1.0
-----------

Fresh clone
~~~~~~~~~~~

``make signoff`` ran in a fresh clone of commit 2cd2a6e with no build
folder, on 8 threads, and took 33 minutes 31 seconds. It synthesized and laid
out both levels to GDS, ran the floorplan check, signed off the partition and
then the top, and ran the project's own checks:

::

   FLOORPLAN CHECK PASS: trie_partition
   FLOORPLAN CHECK PASS: mashhad_pcl
   SIGNOFF PASS trie_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mashhad_pcl: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   FOUR-STATE PASS
   SCAN-SHIFT PASS
   FLAT TIMING PASS slow func
   FLAT TIMING PASS slow shift
   FLAT TIMING FAIL fast func: u_dst_low registers +8.0 ps from the top's mean, over 5
   FLAT TIMING FAIL fast shift: u_dst_low registers +8.0 ps from the top's mean, over 5

The clone lies outside the project's folder tree, so the lock check had no
locked limits to compare there and reads not applicable. The target stopped
after flat timing failed, so the SLVT share check was run by hand in the same
clone (``VT SHARE PASS: SLVT 9.6% (partition), 14.7% (top), 11.5% (whole
block)``); ``make signoff`` now runs every own check past a failing one
(commit f87f241). The flat timing miss is the row in signoff/pending.

Both final DEFs are byte for byte those of runs p12 and t22, and every figure
of both sign-off reports equals the README's, except the bench's simulation
time (3.5 s and 3.0 s against 2.9 s and 2.8 s).

Release runs
~~~~~~~~~~~~

``signoff run --release`` at both levels, each into a folder of its own, on
the layouts of runs p12 and t22:

::

   SIGNOFF PASS trie_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mashhad_pcl: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release
~~~~~~~~~~~

Release 1.0 is commit 22a9bfb. It differs from the
commit of the fresh clone only in documents, run records and the order of
the own checks in ``make signoff``; the layouts are those of runs p12 and
t22. It holds the RTL frozen at 1c2dcfc, the flow and constraints that build
both levels, the sign-off configurations with the locked limits, the
project's own checks, the hand-off rules (``make handoff``), the integration
notes and the run records. Nothing generated is committed but the pictures,
the pin tables of the integration notes and the budget tables, each with its
generator.

Both levels pass sign-off. One own check misses: flat timing's bound on clock
balance at FF, where ``u_dst_low`` sits 8.0 ps after the top's mean against
5 ps. The release is therefore not closed on every project check.

Release 1.1
-----------

The layouts of runs p14 and t26 come from commit 5f454bf. ``make signoff``
from a fresh clone of that commit, with an empty build folder, rebuilt both
levels to the same final DEFs as p14 and t26 in 29 minutes, but sign-off
failed its ``record`` check at the partition, and with it ``levels`` at the
top, because the recorded figures of p14 and t26 had not been committed:

::

   SIGNOFF FAIL trie_partition (not signed off): 27 passed; failed: record
   SIGNOFF FAIL mashhad_pcl (not signed off): 28 passed; failed: levels

Its own checks gave FOUR-STATE PASS and SCAN-SHIFT PASS, and failed the
floorplan check's port bands and flat timing's clock bound at SS, as listed
in signoff/pending. ``signoff run --release`` passed at the partition (29
checks); the top's run had not finished when this was written. The fresh
clone and the top's release run must be repeated on the commit that holds
the records before 1.1 is a release.

Commit ba6eaa3
~~~~~~~~~~~~~~

Commit 05f400f trims each partition's feed buffer on the routed wires and
moves five test-port cells into the north band (runs t28 and t29, run record
Clock feed, insertion delay and hold cells); commit ba6eaa3 records them and
empties signoff/pending. ``make signoff THREADS=8`` from a fresh clone of
ba6eaa3, with an empty build folder, took 15 minutes 45 seconds and rebuilt
both levels to the final DEFs of runs p15 and t29 (equal SHA-256 checksums):

::

   SIGNOFF PASS trie_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mashhad_pcl: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   FLOORPLAN CHECK PASS: trie_partition
   FLOORPLAN CHECK PASS: mashhad_pcl
   FOUR-STATE PASS
   SCAN-SHIFT PASS
   FLAT TIMING PASS
   VT SHARE PASS: SLVT 7.7% (partition), 14.5% (top), 10.3% (whole block), limit under 25%

In the clone, sign-off found no locked limits to compare beside the checkout
and gave ``lock`` as not applicable; in the working checkout the same layouts
pass ``lock`` (runs p15 and t29). The whole block's SLVT share reads 10.3%
here against 10.4% in run t26. ``make handoff`` and ``make handoff-check`` on
the layouts of p15 and t29 passed (HANDOFF CHECK PASS at both levels; the
read-back timer agrees with sign-off within 1.4 ps at every corner and mode).

``signoff run --release`` on the same layouts, each level into a folder of
its own, passed at both levels:

::

   SIGNOFF PASS trie_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mashhad_pcl: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's CI (``.ci/run`` from a fresh clone of ba6eaa3, with an empty
HOME) ended with CI PASS in 4 minutes on this machine. Release 1.1 was first
recorded as commit ba6eaa3, and is now commit 23e3b3b (below).

Rebuild at commit 84c9980
~~~~~~~~~~~~~~~~~~~~~~~~~

On a new machine, with an empty build folder, ``make signoff THREADS=8`` at
commit 84c9980 (release 1.1 plus records) took about 30 minutes, against 15
minutes 45 seconds for the fresh clone above; this machine was not compared
further. It gave SIGNOFF PASS at both levels (29 checks passed at the partition and
30 at the top, ``lock`` included), FLOORPLAN CHECK PASS at both levels,
FOUR-STATE PASS, SCAN-SHIFT PASS, FLAT TIMING PASS in all four sessions and
``VT SHARE PASS: SLVT 7.7% (partition), 14.5% (top), 10.3% (whole block)``.
Every figure of both sign-off reports that the README and the integration
notes give equals run p15's and t29's. The final DEFs' SHA-256 checksums:

::

   08d6f2024db90ea26683874fd20059558d16b071cfe28566bea8fcd3b96fe934  trie_partition final.def
   b53cd3dd66ffa569cd86132b687716148ece3b6070fb26e94a975b4bc339bb04  mashhad_pcl final.def

On this rebuild ``make clock-insertion``, ``make hold-breakdown``, ``make
handoff`` and ``make handoff-check`` passed (hand-off run h3), and the
integration notes, the budgets' flat table and the clock plan's tables were
moved to runs p15 and t29.

Commit 23e3b3b
~~~~~~~~~~~~~~

Commit ba6eaa3 held the layouts of release 1.1, but its integration notes
still gave figures of runs p12 and t22. Commit 23e3b3b moves the notes, the
budgets' flat table and the run records to p15 and t29, adds the review rows
R37 to R44, and escapes the flat timing table's underscores; the flow and the
layouts are unchanged. ``make signoff THREADS=8`` from a fresh clone of
23e3b3b, with an empty build folder, took 30 minutes 48 seconds and rebuilt
the same final DEFs (the checksums above):

::

   SIGNOFF PASS trie_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mashhad_pcl: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   FLOORPLAN CHECK PASS: trie_partition
   FLOORPLAN CHECK PASS: mashhad_pcl
   FOUR-STATE PASS
   SCAN-SHIFT PASS
   FLAT TIMING PASS
   VT SHARE PASS: SLVT 7.7% (partition), 14.5% (top), 10.3% (whole block), limit under 25%

As before, the clone has no locked limits beside it, so ``lock`` reads not
applicable there and passes in the working checkout. ``signoff run
--release`` on the same layouts, each level into a folder of its own:

::

   SIGNOFF PASS trie_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mashhad_pcl: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's CI (``.ci/run`` from a fresh clone of 23e3b3b, with an empty
HOME and environment) ended with CI PASS in 6 minutes 8 seconds. Release 1.1
is commit 23e3b3b; the repository holds no tag for it.

GDS dates
~~~~~~~~~

The release build and a second rebuild of 23e3b3b give equal final DEFs (the
checksums above) but different GDS files at both levels. Read record by
record, each pair holds the same records in the same order, with the same
structures, properties and coordinates. Only the dates in the BGNLIB record
and in every BGNSTR record differ, and each file carries one date throughout:

.. list-table::
   :header-rows: 1

   * - Level
     - Records
     - Records that differ
     - Date, release build
     - Date, second rebuild
   * - trie_partition
     - 1,402,492
     - BGNLIB and 159 BGNSTR
     - 2026-12-22 19:11:32
     - 2026-12-22 20:30:57
   * - mashhad_pcl
     - 5,468,455
     - BGNLIB and 206 BGNSTR
     - 2026-12-22 21:41:54
     - 2026-12-22 20:39:17

Each date is the time at which the final stage's stream merge wrote the file
(its log closes one to three seconds later). KLayout's GDS writer, which the
merge calls with its default options, dates the library and every structure
with the time of writing, while the DEF writer puts no date in the DEF. The
top's merge reads the partition's GDS and dates all its structures anew, the
partition's included, so the tops differ by their own merge times alone.

``scripts/gds_timestamps.py`` clears those dates, as KLayout writes them when
told to write no dates, and changes no other byte. From release 1.2 each
level's final GDS (``build/LEVEL/final.gds``, which sign-off and the top's
merge read) is the flow's stream with its dates cleared by that step. The
file keeps its modification date, so that a date-driven rule behind it sees
no change. Run on copies of both builds' files in a scratch folder:

.. list-table::
   :header-rows: 1

   * - GDS
     - SHA-256 before
     - SHA-256 after
   * - trie_partition, release build
     - d37c60b9a6a41b15099c05df81143077edc8b94056fe7d2557d66f908cc2696f
     - 67d56b1d3932f7fed5a992beba0c3a34c79a371bd607bf025f87d91bf8452b9c
   * - trie_partition, second rebuild
     - cdbb223313a16b3b7c219dc01ae7ab250b02f488c57f78fe036eab1363c49231
     - 67d56b1d3932f7fed5a992beba0c3a34c79a371bd607bf025f87d91bf8452b9c
   * - mashhad_pcl, release build
     - 6cacbfa75a4a5091cc735505a853cd95bb7d291441578dec234454fa3d4d2753
     - cef96ffd14c11d296e322bc6f18cbd9a5367a90ff0fee30ed352ba9b79b3c6f9
   * - mashhad_pcl, second rebuild
     - 5a38f5079080be157305c30861efcc07a0879a1c2c200feca7d93d6bbc43bc73
     - cef96ffd14c11d296e322bc6f18cbd9a5367a90ff0fee30ed352ba9b79b3c6f9

KLayout's layout comparison found each cleared file equal to the file it came
from, and a second run left the cleared files as they were. The step stopped
on a GDS cut at 5 MB, on a DEF and on a missing file:

::

   GDS TIMESTAMPS FAIL: .../cut.gds: record of length 26 at byte 4999994
   GDS TIMESTAMPS FAIL: .../final.def: record of length 22085 at byte 0
   GDS TIMESTAMPS FAIL: missing .../missing.gds

Not done or not checked:

- Release 1.1's own GDS files keep their dates, and sign-off's reports of
  runs p15 and t29 hold the checksums of the dated files.
- Sign-off was not run on a cleared file, so its own readers of the GDS were
  not seen to take the empty dates. KLayout reads them.
- The hand-off GDS is copied from the flow's own final GDS and keeps its
  dates.
- Only these two builds were compared. A difference that another machine or
  another KLayout version would bring is unchecked.

Release 1.2
-----------

Release 1.2 keeps release 1.1 as it was and adds the error sources to the
result word as a change on its routed top (record Release 1.2 change). Make
rebuilds release 1.1 first, then applies the change's patches to a copy of
the RTL and bench and makes the change on release 1.1's routed database.

``make signoff THREADS=8`` from a fresh clone of commit 03243f8, with an
empty build folder, took 69 minutes 25 seconds. It rebuilt release 1.1 to
the final DEFs of runs p15 and t29 (the checksums above), signed off both
levels and ran the own checks, then made the change on t29's routed database
and signed off the changed top, run e11, and ran the own checks on it:

::

   SIGNOFF PASS trie_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mashhad_pcl: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FLOORPLAN CHECK PASS: trie_partition
   FLOORPLAN CHECK PASS: mashhad_pcl
   FOUR-STATE PASS
   SCAN-SHIFT PASS
   FLAT TIMING PASS
   VT SHARE PASS: SLVT 7.7% (partition), 14.5% (top), 10.3% (whole block), limit under 25%
   SIGNOFF PASS mashhad_pcl_eco: 31 passed; not applicable: antenna, rebuilt, faults
   FLOORPLAN CHECK PASS: mashhad_pcl
   FOUR-STATE PASS
   SCAN-SHIFT PASS
   FLAT TIMING PASS
   VT SHARE PASS: SLVT 7.7% (partition), 14.4% (top), 10.3% (whole block), limit under 25%

The clone stood beside the working checkout, where sign-off found the locked
limits, so ``lock`` passed at every level. The changed top's final DEF and
GDS equal those of the working checkout's run e11:

::

   bc0a607987a41126ab0d05ae2d6f1a18124b5a802fe7b71bf81302e271f53f80  mashhad_pcl_eco final.def
   136d60010cb7b12e3ff62f8924166c7b5431a8bdcadfb26f4ad141c557aedcbd  mashhad_pcl_eco final.gds

The GDS of both release 1.1 levels now repeats as well: the clone's final
GDS equal the cleared checksums of both earlier builds (see GDS dates above,
67d56b1d... for the partition and cef96ffd... for the top). Every figure of
the three sign-off reports equals the working checkout's runs p15, t29 and
e11 but the bench's simulation time (4.1, 2.9 and 5.0 s against 4.0, 3.1 and
4.9 s), and the clone's e11 adds the coverage figures (100% of lines and
branches) that the working checkout's run lost to its coverage error. The own checks of the changed top printed
a harmless ``jq`` error in that run, since their make call pointed the design
folder at the change's, which holds no partition description; the checks now
take the changed RTL list alone (commit after 03243f8).

``signoff run --release`` on the layouts of p15 and e11, each into a folder
of its own, passed:

::

   SIGNOFF PASS trie_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mashhad_pcl_eco: 31 passed; not applicable: antenna, rebuilt, faults

``make eco-handoff`` and ``make eco-handoff-check`` passed (run h4 in the
hand-off record). The project's CI (``.ci/run`` from a fresh clone of
10a36fc, with an empty environment) ended with CI PASS in 9 minutes 30
seconds; it now also runs the change's design and bench checks.

Commit 4cb28ac
~~~~~~~~~~~~~~

Commit 4cb28ac carries these records and the own checks' make call fixed
above; the flow, the patches and the change's script are those of 03243f8.
``make signoff THREADS=8`` from a fresh clone of 4cb28ac, with an empty build
folder, took 57 minutes 59 seconds and gave the same verdict lines as above,
now without the ``jq`` error, and the same final DEFs and GDS at all three
levels:

::

   08d6f2024db90ea26683874fd20059558d16b071cfe28566bea8fcd3b96fe934  trie_partition final.def
   b53cd3dd66ffa569cd86132b687716148ece3b6070fb26e94a975b4bc339bb04  mashhad_pcl final.def
   bc0a607987a41126ab0d05ae2d6f1a18124b5a802fe7b71bf81302e271f53f80  mashhad_pcl_eco final.def
   67d56b1d3932f7fed5a992beba0c3a34c79a371bd607bf025f87d91bf8452b9c  trie_partition final.gds
   cef96ffd14c11d296e322bc6f18cbd9a5367a90ff0fee30ed352ba9b79b3c6f9  mashhad_pcl final.gds
   136d60010cb7b12e3ff62f8924166c7b5431a8bdcadfb26f4ad141c557aedcbd  mashhad_pcl_eco final.gds

The project's CI (``.ci/run`` from a fresh clone of 4cb28ac, with an empty
environment) ended with CI PASS in 7 minutes 30 seconds. Release 1.2 is
commit 4cb28ac; the repository holds no tag for it.

Release 1.3
-----------

Release 1.3 holds release 1.2's change in its RTL and bench (commit 98a4a1c,
byte for byte release 1.2's patched copies) and lays both levels out anew,
with the shorter clock trees, the spare cell groups and the port cells placed
in their band (record Release 1.3: clock trees, spare cells and port cells).
Its layouts are runs p17 and t33.

Fresh clone
~~~~~~~~~~~

``make signoff THREADS=8`` from a fresh clone of commit d76a047 beside the
specification's lock, with an empty build folder, took 41 minutes 38 seconds
and ended with status 0::

   SIGNOFF PASS trie_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mashhad_pcl: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FLOORPLAN CHECK PASS: trie_partition
   FLOORPLAN CHECK PASS: mashhad_pcl
   FOUR-STATE PASS
   SCAN-SHIFT PASS
   FLAT TIMING PASS
   VT SHARE PASS: SLVT 3.2% (partition), 18.0% (top), 8.9% (whole block), limit under 25%

The floorplan check judged the final DEFs. The clone's final DEFs and GDS
equal the working checkout's (sha256)::

   94122d259393727f0f33a2468ca2a25759f20b9950e52dd5c38dd231c0bc8f12  trie_partition final.def
   c6e848a6913d940cce554b1caaf7f30fc495acf03413be265fb627ea118a4ef5  mashhad_pcl final.def
   ab2dd8eb55889410c971dd5137faacbc67e75fa5ac981eea4cc1dc41675a85c4  trie_partition final.gds
   538c4341b598ec417fc824c5c1f8daabdcec672b3180792ab0066b1fcf432aab  mashhad_pcl final.gds

The commits after d76a047 change documents, run records and the hand-off
rules (a trial that was reverted), none of them an input of ``make signoff``.

Release runs
~~~~~~~~~~~~

``signoff run --release`` on the working checkout's layouts, each into a
folder of its own::

   SIGNOFF PASS trie_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mashhad_pcl: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The pending list holds one row, the partition's clock insertion target, which
is the project's own key and none of sign-off's checks.

Hand-off and CI
~~~~~~~~~~~~~~~

``make handoff`` built both sets; ``make handoff-check`` fails on five worst
setup slacks by 2.3 to 3.0 ps (run h5 in the hand-off record), a listed miss.
The project's CI (``.ci/run`` from a fresh clone of 48b40d4, with an empty
environment) ended with CI PASS in 12 minutes 42 seconds.

Commit dd8fffa was first named as release 1.3, with the hand-off read-back
failing. The release was then revised, as below, and is the later commit
named at the end of this section.

Revision: the top's sign-off views and the hand-off constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read-back's misses had two causes (run h6 in the hand-off record): the
layout program chose another mean-arrival reference register than sign-off's
timer, and the top's sign-off read partition views from the flow's extraction
while the hand-off Liberty comes from sign-off's. Commit 16c6b62 resolves the
hand-off constraints in OpenROAD with sign-off's libraries and signs the top
off on partition views written from the partition's sign-off extraction
(``make signoff-views``). The layouts are unchanged.

``make signoff THREADS=8`` from a fresh clone of commit 4d67a32 beside the
specification's lock, with an empty build folder, took 37 minutes 36 seconds
and ended with status 0::

   SIGNOFF PASS trie_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mashhad_pcl: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FLOORPLAN CHECK PASS: trie_partition
   FLOORPLAN CHECK PASS: mashhad_pcl
   FOUR-STATE PASS
   SCAN-SHIFT PASS
   FLAT TIMING PASS
   VT SHARE PASS: SLVT 3.2% (partition), 18.0% (top), 8.9% (whole block), limit under 25%

Its final DEFs and GDS have the sha256 sums given above, and its sign-off
views of the partition equal the working checkout's. Every figure of both
sign-off reports equals the working checkout's but the bench's simulation
time. The top's worst setup at SS reads +47.3 ps (+46.5 on the layout's
views) and its power 150.98 mW (151.04); hold and drop are unchanged.

``signoff run --release`` of the top on the working checkout, into a folder
of its own, with the new views::

   SIGNOFF PASS mashhad_pcl: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's configuration and layout are unchanged, so its release run
above stands.

``make handoff`` and ``make handoff-check`` at commit 8a5c79b, with a clean
tree, pass at both levels with every worst slack equal to sign-off's (run h6
in the hand-off record). The project's CI (``.ci/run`` from a fresh clone of
8a5c79b, with an empty environment) ended with CI PASS in 5 minutes 34
seconds.

The pending list still holds the partition's clock insertion target alone.
Release 1.3 is commit 4382e7f, which carries these records; the repository
holds no tag for it.

Release 1.4
-----------

Release 1.4 adds the count of dropped headers to the result word as a change
in the metal layers only on release 1.3's routed top (record Release 1.4
change). The partition and release 1.3's top are rebuilt as they were, and
the change is applied to the rebuilt top. Its changed top is run m4.

Fresh clone
~~~~~~~~~~~

``make signoff THREADS=8`` from a fresh clone of commit 319e7cc beside the
specification's lock, with an empty build folder, took 64 minutes 50 seconds
and ended with status 0::

   SIGNOFF PASS trie_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mashhad_pcl: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FLOORPLAN CHECK PASS: trie_partition
   FLOORPLAN CHECK PASS: mashhad_pcl
   FOUR-STATE PASS
   SCAN-SHIFT PASS
   FLAT TIMING PASS
   VT SHARE PASS: SLVT 3.2% (partition), 18.0% (top), 8.9% (whole block), limit under 25%
   SIGNOFF PASS mashhad_pcl_eco: 31 passed; not applicable: antenna, rebuilt, faults
   FLOORPLAN CHECK PASS: mashhad_pcl
   FOUR-STATE PASS
   SCAN-SHIFT PASS
   FLAT TIMING PASS
   VT SHARE PASS: SLVT 3.2% (partition), 18.0% (top), 8.9% (whole block), limit under 25%

The first group is release 1.3's two levels, the second the changed top with
its own checks on the patched RTL and the changed layout. The changed top's
sign-off compared its figures with those recorded from run m4 and passed.
The clone's final DEFs and GDS equal the working checkout's (sha256), and
release 1.3's equal those of its own release::

   94122d259393727f0f33a2468ca2a25759f20b9950e52dd5c38dd231c0bc8f12  trie_partition final.def
   c6e848a6913d940cce554b1caaf7f30fc495acf03413be265fb627ea118a4ef5  mashhad_pcl final.def
   f230bf1ab132129af9ed5706d3250c03b6a3e2be3a959a176825f2df835f6932  mashhad_pcl_eco final.def
   ab2dd8eb55889410c971dd5137faacbc67e75fa5ac981eea4cc1dc41675a85c4  trie_partition final.gds
   538c4341b598ec417fc824c5c1f8daabdcec672b3180792ab0066b1fcf432aab  mashhad_pcl final.gds
   904c1eb9f79debce2da845cec158891d822ce4419d15f7ffca520feb645b3485  mashhad_pcl_eco final.gds

The commits after 319e7cc change run records and the README, none of them an
input of ``make signoff``.

Release runs, hand-off and CI
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` on the working checkout's layouts, each into a
folder of its own::

   SIGNOFF PASS trie_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mashhad_pcl_eco: 31 passed; not applicable: antenna, rebuilt, faults

The hand-off sets of the partition and the changed top read back equal to
sign-off in all 24 comparisons (run h7 in the hand-off record). The project's
CI (``.ci/run`` from a fresh clone of 319e7cc, with an empty environment),
which now also runs sign-off's function checks on the patched copy of the RTL
and bench, ended with CI PASS in 8 minutes 48 seconds.

The pending list holds the partition's clock insertion target alone.
Release 1.4 is commit eeb8958, which carries these records; the repository
holds no tag for it.

Release 2.0
-----------

Release 2.0 folds release 1.4's count of dropped headers into the RTL and
bench and adds the 1.25 GHz speed grade. Both levels are laid out once at
800 ps (runs p20 and t40, run record 1.25 GHz grade) and signed off at both
grades on the same DEF and GDS.

Fresh clone
~~~~~~~~~~~

``make signoff`` ran in a fresh clone of commit cf371a3 beside the
specification's lock, with an empty build folder, on 8 threads, and ended
with exit status 0 after 48 minutes 22 seconds. It synthesized and laid out
both levels, signed off the partition at both grades, wrote each grade's
partition views, signed off the top at both grades, and ran the floorplan
check, the own checks, the clock insertion tables and both grades' hand-off
sets with their read-back:

::

   SIGNOFF PASS trie_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trie_partition_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mashhad_pcl: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mashhad_pcl_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FLOORPLAN CHECK PASS: trie_partition
   FLOORPLAN CHECK PASS: mashhad_pcl
   FOUR-STATE PASS
   SCAN-SHIFT PASS
   FLAT TIMING PASS at grades 1125 1250
   VT SHARE PASS: SLVT 12.1% (partition), 18.9% (top), 14.7% (whole block), limit under 25%
   CLOCK INSERTION PASS at grades 1125 1250
   HANDOFF CHECK PASS, grades 1125 1250, levels trie_partition mashhad_pcl

The record check compared every run with the figures recorded from p20 and
t40. The clone's layouts equal those of the working checkout bit for bit:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - trie_partition final.def
     - a6f76d338e853b0e2fb931cefa46814c16112b833d43495d83c6d3169a943aab
   * - trie_partition final.gds
     - 80d81e0861eec29988050c1a7c03c72d3bb63da7b3d1db7116e50a2bff9e1c09
   * - mashhad_pcl final.def
     - 372d26a633430ab7f9fcba6144fd6df37cee8ac586675be378b86339dc85436c
   * - mashhad_pcl final.gds
     - eb9f0c7c0f0e41f47b0a36d12b4437028aa8246716a0ee780ef1c62dbc03bce2

Release runs and CI
~~~~~~~~~~~~~~~~~~~

``signoff run --release`` on the working checkout's layouts of p20 and t40,
each into a folder of its own, the tops after the partition's runs of their
grade:

::

   SIGNOFF PASS trie_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trie_partition_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mashhad_pcl_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mashhad_pcl: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's CI (``.ci/run`` from a fresh clone, with an empty
environment), with the join chain's bench and sign-off's early checks of both
grades, ended with CI PASS in 7 minutes 11 seconds on 12cc61d and in 4
minutes 27 seconds on cf371a3. The pending list is empty. Release 2.0 is
commit 109b564, which carries these records; the repository holds no tag for
it.

Release 2.1
-----------

Release 2.1 mends the order of node writes under different level names of
one bank and restores the 1.125 GHz partition budgets to one revision. Both
levels are laid out anew at 800 ps from 49bcb11 (runs p21 and t41, run
record Node write order) and signed off at both grades on the same DEF and
GDS.

Fresh clone
~~~~~~~~~~~

``make signoff`` ran in a fresh clone of commit 0de4714 beside the
specification's lock, with an empty build folder, on 8 threads, and ended
with exit status 0 after 69 minutes 42 seconds, while the working checkout's
release runs and CI shared the machine. It laid out both levels, signed off
the partition at both grades, wrote each grade's partition views, signed off
the top at both grades, and ran the floorplan check, the own checks, the
clock insertion tables and both grades' hand-off sets with their read-back:

::

   SIGNOFF PASS trie_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trie_partition_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mashhad_pcl: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mashhad_pcl_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FLOORPLAN CHECK PASS: trie_partition
   FLOORPLAN CHECK PASS: mashhad_pcl
   FOUR-STATE PASS
   SCAN-SHIFT PASS
   FLAT TIMING PASS at grades 1125 1250
   VT SHARE PASS: SLVT 11.7% (partition), 20.6% (top), 15.0% (whole block), limit under 25%
   CLOCK INSERTION PASS at grades 1125 1250
   HANDOFF CHECK PASS, grades 1125 1250, levels trie_partition mashhad_pcl

The record check compared every run with the figures recorded from p21 and
t41. The clone's layouts equal those of the working checkout bit for bit:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - trie_partition final.def
     - b9fd8a95c9d66a5b64767bae3da04cb01a4cfc4490ade49c1446eb7ef4d7ad59
   * - trie_partition final.gds
     - 51f1521f3ad4bfee3bab389cfb5acdd900a4bc6c0f69da6a7b970f1aa1890411
   * - mashhad_pcl final.def
     - e39c13435fd276c7f6ea24a689c9293be2d1a777099c38397fa0d527eb168a7e
   * - mashhad_pcl final.gds
     - ffb3207a80274026cc79c6e5450d973cfe2f6837c1079df08402d26ed4f7819d

Release runs and CI
~~~~~~~~~~~~~~~~~~~

``signoff run --release`` on the working checkout's layouts of p21 and t41,
each into a folder of its own, the partition's runs first:

::

   SIGNOFF PASS trie_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trie_partition_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mashhad_pcl: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mashhad_pcl_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's CI (``.ci/run`` from a fresh clone, with an empty environment)
ended with CI PASS in 8 minutes 12 seconds on 1b43c36 and in 4 minutes 50
seconds on bb4fa6e. The pending list is empty. Release 2.1 is commit 21a1ffd, which carries these records; the
repository holds no tag for it.
