Hand-off views
==============

Each level is handed off as one set in build/handoff/LEVEL, built by ``make
handoff`` from the level's final routed database and from sign-off's
extraction of the same layout. The set is built only while the layout's DEF is
the one that sign-off read (its hash in the sign-off report), so that the
wires belong to the layout. ``make handoff-check`` reads each set back and
judges it against itself and against sign-off's figures of its level.

What a set holds
----------------

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Source
   * - LEVEL.gds
     - Layout, the top with its partitions merged
     - The flow's final GDS
   * - LEVEL.lef
     - Abstract with signal pins, VDD and VSS, and obstructions on every
       occupied layer
     - Routed database, slow session
   * - LEVEL.v
     - Routed netlist with scan, without fill, tap and decap cells
     - Routed database, slow session
   * - LEVEL_SS.lib, LEVEL_TT.lib, LEVEL_FF.lib
     - Timing model, one session a corner, clock propagated through the built
       tree, no input driver
     - Routed database, the flow's constraints and sign-off's wires
   * - LEVEL_SS.spef, LEVEL_TT.spef, LEVEL_FF.spef
     - Sign-off's extraction (the three are the same file)
     - Sign-off's parasitics folder
   * - LEVEL.MODE.CORNER.sdc
     - The func and shift constraints written back by the timer, with the
       mean-arrival reference resolved to a register clock pin
     - Final DEF, sign-off's wires and the libraries of sign-off's timing,
       one session a mode and corner in OpenROAD
   * - LEVEL.scan.json
     - Each chain by port, its length, polarity and order
     - Trace of LEVEL.v
   * - MANIFEST.txt
     - sha256 of every file, the commit, the uncommitted paths and the hash
       of the sign-off report
     - ``make handoff``

The constraints come one file a corner because the mean-arrival helper picks
the register nearest the mean clock arrival of the corner that it runs at. The
slow, typical and fast files of a mode differ only in that pin. The top's
scan file counts a partition's chain through its instance with the length
from the partition's own trace. Chains 0 to 15 run through a partition's
chain of 392 or 393 flops and then 208 of the top's, and chains 16 to 19
through 599 of the top's own registers.

What the check reads
--------------------

The open timer reads, for every mode at SS, TT and FF, the netlist, the kit's
Liberty of the corner, the memories' Liberty, at the top the partition's
handed-off Liberty, then the SPEF and the mode's SDC of the corner, with
sign-off's timing settings (propagated clocks, on-chip variation, recovery,
removal and clock-gating checks). A session fails on any warning or error
line, on a driver with loads and no wires, on a partly annotated net, and on a
log that stops early. Its worst setup and hold slacks must lie within 0.1 ps
of sign-off's report. The timer also reads the three Liberty files of the level
alone, the layout program reads the abstract with the kit's technology LEF,
and KLayout reads the GDS. The judge then compares:

- the netlist's ports with each Liberty's pins and the abstract's signal pins,
  names and directions;
- the abstract's pins, VDD and VSS included, with the GDS's pin labels, and
  every label with a pin shape under it;
- the abstract's size with the GDS boundary and with sign-off's die size, and
  the GDS extent with the boundary;
- the scan file's ports and flop count with the netlist, and each partition
  stage with the partition's own trace;
- every file with its manifest hash, and every SDC for a source or helper
  call.

The kit's clock gates carry their CLK to GCLK arc under the condition
(ENA) + (!ENA * SE). With ``scan_enable`` held at 1 the timer then passes no
rising edge through a gate, and the registers behind it go untimed in shift mode. The
read-back takes a run-time copy of the kit's sequential Liberty without that
condition, as sign-off's timing does. Any other reader of the set in shift
mode needs the same copy. Before it, the partition's shift read-back found
no path into a gated register:

.. list-table::
   :header-rows: 1

   * - Partition, shift, worst setup
     - Kit's Liberty
     - Without the condition
     - Sign-off
   * - SS
     - 9166.3 ps
     - 5722.1 ps
     - 5722.1 ps
   * - TT
     - 9308.6 ps
     - 5800.8 ps
     - 5800.8 ps
   * - FF
     - 9386.6 ps
     - 5839.7 ps
     - 5839.8 ps

Run h9, on layouts p21 and t41
------------------------------

``make signoff`` built both grades' sets from p21 and t41 and ``make
handoff-check`` read all four back against their own grade's report (48
worst slacks, all equal to sign-off's to the picosecond's thousandth). The
functional figures:

::

   1125 trie_partition  func SS setup 0.041127   func FF hold 0.004249
   1125 mashhad_pcl     func SS setup 0.115150   func FF hold 0.008292
   1250 trie_partition  func SS setup 0.032238   func FF hold 0.004249
   1250 mashhad_pcl     func SS setup 0.026261   func FF hold 0.008292
   HANDOFF CHECK PASS, grades 1125 1250, levels trie_partition mashhad_pcl

The scan files give 4 chains of 1,574 flops in the partition and 20 chains
with 5,758 of the top's own flops.

Run h8, on layouts p20 and t40 (release 2.0)
--------------------------------------------

Release 2.0 hands off one set for each speed grade, built by ``make handoff``
in build/handoff/1125 and build/handoff/1250 from the same layouts, each with
its grade's resolved constraints, the partition's Liberty written under that
grade's constraints and the extraction of that grade's sign-off run. ``make
handoff-check`` read all four sets back against their own grade's report
(48 worst slacks, all equal to sign-off's to the picosecond's thousandth).
The functional figures:

::

   1125 trie_partition  func SS setup 0.039187   func FF hold 0.007026
   1125 mashhad_pcl     func SS setup 0.111094   func FF hold 0.008982
   1250 trie_partition  func SS setup 0.032157   func FF hold 0.007026
   1250 mashhad_pcl     func SS setup 0.022205   func FF hold 0.008982
   HANDOFF CHECK PASS, grades 1125 1250, levels trie_partition mashhad_pcl

A set read back against the other grade's report fails on its setup slacks
and on the clock's period (0.888889 ns against 0.8), and so does a 1.25 GHz
set with the 1.125 GHz functional constraints. The two grades' GDS, abstract
and netlists are the same files, their shift constraints and parasitics
differ only in the files' dates, and the partition's Liberty only in its
minimum period, by less than a femtosecond. The functional constraints are
what sets the grades apart.

Run h7, on layouts p17 and m4 (release 1.4)
--------------------------------------------

``make eco-handoff`` built both sets in build/handoff_eco from the partition
of p17 and the changed top of m4 with its own sign-off run, and ``make
eco-handoff-check`` read them back (10 min 24 s in all). The manifests name
commit 700c526, with the README and the run records not yet committed. All
24 worst slacks equal sign-off's to the picosecond's thousandth, and the top's
chains hold its 5,758 own scan flops, the change's four spare registers among
them:

::

   func   SS     setup       0.047282     0.047282          0.000
   func   FF     hold        0.008057     0.008057          0.000
   scan: 20 chains, 5758 own flops, netlist 5758 scan flops
   HANDOFF CHECK trie_partition PASS
   HANDOFF CHECK mashhad_pcl PASS

The read-back counts a spare register as a scan flop once its D is off its
group's tie, as the scan shift test and the floorplan check do.

Run h6, on layouts p17 and t33 (release 1.3)
---------------------------------------------

Run h5 missed its tolerance for two causes, found by comparing each set's
constraints with the constraints that sign-off's timer wrote for the same
mode and corner:

- Reference register. The layout program's mean-arrival helper took the
  class memory's clock pin (``u_class_ram.u_macro/clk``) in the partition at
  SS, where sign-off's timer takes ``u_node_b.evaluate_best_valid``. It did so
  again with sign-off's libraries. OpenROAD, reading the final DEF with
  sign-off's wires and the sequential cells' copy without the clock gates'
  condition, picked sign-off's register in all twelve files of both levels.
  With the kit's own sequential cells the registers behind clock gates drop
  out of the shift mode's mean, which is why the earlier trial in the open
  timer moved the shift figures.
- Partition views. The top's sign-off read the partition's views written
  from the flow's extraction, while the top's set is read back with the
  partition's hand-off Liberty, written from sign-off's extraction. With the
  reference registers equal, the top's read-back still stood 0.8 to 2.9 ps of
  setup from sign-off's, at a partition input (``u_dst_low`` ``rst_n`` at TT).
  The top's sign-off now reads views written from the partition's sign-off
  extraction (``make signoff-views``, between the two sign-off runs). These
  equal the hand-off Liberty apart from the library's name.

The top was signed off again on layout t33 with the new views (SIGNOFF PASS,
16 min 44 s, with ``--record``). Its worst setup at SS moved from +46.5 to
+47.3 ps, on the same path (``u_dst_low`` to join table T1), and hold stayed
at +8.1 ps; power moved from 151.04 to 150.98 mW, and the drop stayed at
1.920% and 1.826%. ``make handoff`` and ``make handoff-check`` then read every
figure back equal. The sets' manifests name commit 8a5c79b with a clean tree,
where the check was run again with the same figures:

::

   mode   corner check   read-back ns  sign-off ns  difference ps
   func   SS     setup       0.026447     0.026447          0.000
   func   SS     hold        0.025296     0.025296          0.000
   func   TT     setup       0.061476     0.061476          0.000
   func   TT     hold        0.014467     0.014467          0.000
   func   FF     setup       0.080246     0.080246          0.000
   func   FF     hold        0.007776     0.007776          0.000
   shift  SS     setup       5.732656     5.732656          0.000
   shift  SS     hold        0.025296     0.025296          0.000
   shift  TT     setup       5.806822     5.806822          0.000
   shift  TT     hold        0.014467     0.014467          0.000
   shift  FF     setup       5.841631     5.841631          0.000
   shift  FF     hold        0.007776     0.007776          0.000
   HANDOFF CHECK trie_partition PASS

   func   SS     setup       0.047279     0.047279          0.000
   func   SS     hold        0.023158     0.023158          0.000
   func   TT     setup       0.188179     0.188179          0.000
   func   TT     hold        0.014744     0.014744          0.000
   func   FF     setup       0.240196     0.240196          0.000
   func   FF     hold        0.008057     0.008057          0.000
   shift  SS     setup       5.597203     5.597203          0.000
   shift  SS     hold        0.023158     0.023158          0.000
   shift  TT     setup       5.699290     5.699290          0.000
   shift  TT     hold        0.014744     0.014744          0.000
   shift  FF     setup       5.751307     5.751307          0.000
   shift  FF     hold        0.008057     0.008057          0.000
   HANDOFF CHECK mashhad_pcl PASS

The tolerance fell from 2 ps to 0.1 ps, since both sides now time the same
netlist, wires, libraries and resolved constraints. On a bad input the check
fails: a copy of the partition's set whose functional SS constraints take the
class memory's clock pin as reference, with its manifest hash renewed, was
read with ``make handoff-check HANDOFF_SET=build/handoff/damaged_ref
HANDOFF_LEVELS=trie_partition`` and failed on that file's worst setup
(-2.313 ps) and hold (-0.430 ps), with the other eleven figures equal.

Run h5, on layouts p17 and t33 (release 1.3)
--------------------------------------------

``make handoff`` and ``make -k handoff-check`` on the layouts of p17 and
t33 in the working checkout at commit 5375fae. Both sets were built, and both
read-backs fail their 2-ps tolerance on some worst setup slacks:

::

   func   SS     setup       0.024134     0.026447         -2.313
   func   SS     hold        0.024866     0.025296         -0.430
   func   TT     setup       0.061476     0.061476          0.000
   func   TT     hold        0.014467     0.014467          0.000
   func   FF     setup       0.080209     0.080246         -0.037
   func   FF     hold        0.007797     0.007776          0.021
   shift  SS     setup       5.734968     5.732656          2.312
   shift  SS     hold        0.024866     0.025296         -0.430
   shift  TT     setup       5.806822     5.806822          0.000
   shift  TT     hold        0.014467     0.014467          0.000
   shift  FF     setup       5.841668     5.841631          0.037
   shift  FF     hold        0.007797     0.007776          0.021
   scan: 4 chains, 1571 own flops, netlist 1571 scan flops
   ports: netlist 796, abstract 796 signal and 2 supply, GDS labels 798, size (95.256, 87.21), GDS boundary (95.256, 87.21)
   HANDOFF CHECK trie_partition FAIL
   func   SS     setup       0.047279     0.046497          0.782
   func   SS     hold        0.023158     0.023158          0.000
   func   TT     setup       0.188724     0.185747          2.977
   func   TT     hold        0.014744     0.014744          0.000
   func   FF     setup       0.240208     0.238844          1.364
   func   FF     hold        0.008057     0.008057          0.000
   shift  SS     setup       5.596740     5.594348          2.392
   shift  SS     hold        0.023158     0.023158          0.000
   shift  TT     setup       5.699834     5.696858          2.976
   shift  TT     hold        0.014744     0.014744          0.000
   shift  FF     setup       5.751319     5.749956          1.363
   shift  FF     hold        0.008057     0.008057          0.000
   scan: 20 chains, 5754 own flops, netlist 5754 scan flops
   ports: netlist 1454, abstract 1454 signal and 2 supply, GDS labels 1456, size (331.592, 203.6), GDS boundary (331.592, 203.6)
   HANDOFF CHECK mashhad_pcl FAIL

Five of the 24 comparisons of worst slack miss by 2.3 to 3.0 ps, all of them
setup on port paths, and hold agrees within 0.5 ps. The port delays count
from a reference register near the mean arrival, and the layout program,
which resolves the hand-off constraints, picks another register than
sign-off's timer: in the partition at SS the class memory's clock pin, where
sign-off's timer takes ``u_node_b.evaluate_best_valid``. With the shorter
trees of release 1.3 the candidates lie further apart than the 1.5 ps that
the tolerance was set from. A trial that resolved the constraints in the open
timer from the final DEF matched the partition's functional figures exactly,
but its shift-mode figures at SS moved by 2.4 ps (setup) and 3.4 ps (hold),
and the top's shift-mode setup by 5.1 to 7.3 ps, so it was not kept. The
sets are complete and consistent otherwise (scan, ports, abstract and GDS
checks pass). The check's misses are listed in the README's open items.

Run h4, on layouts p15 and e11 (release 1.2)
--------------------------------------------

``make eco-handoff`` and ``make eco-handoff-check`` on the layouts of p15
and of the changed top, run e11, in the working checkout at commit 03243f8.
The manifests name that commit and list eight changed documents and run
records in the tree, none of them an input of the sets. The top's set comes
from the change's database and its sign-off run; its GDS is the final GDS
with the stream dates cleared. Both sets pass:

::

   mode   corner check   read-back ns  sign-off ns  difference ps
   func   SS     setup       0.013903     0.013903          0.000
   func   FF     hold        0.006762     0.006790         -0.028
   HANDOFF CHECK trie_partition PASS

   func   SS     setup       0.033716     0.033716          0.000
   func   TT     setup       0.175163     0.174049          1.114
   func   FF     setup       0.240065     0.238954          1.111
   func   FF     hold        0.006137     0.006137          0.000
   shift  SS     setup       5.569087     5.569620         -0.533
   scan: 20 chains, 5754 own flops, netlist 5754 scan flops
   ports: netlist 1454, abstract 1454 signal and 2 supply, GDS labels 1456, size (331.592, 203.6), GDS boundary (331.592, 203.6)
   HANDOFF CHECK mashhad_pcl PASS

Every mode and corner was read back, and the largest difference is 1.114 ps.
The ports are those of release 1.1; the top's own flops on its chains rose
from 5,724 to 5,754 with the change's 30 registers.

Run h3, on layouts p15 and t29 (release 1.1)
--------------------------------------------

``make handoff`` and ``make handoff-check`` on a rebuild from an empty build
folder at commit 84c9980, whose final DEFs give sign-off's figures of p15 and
t29. The manifests name that commit and list seven changed documents and run
records in the tree, none of them an input of the sets. Both sets pass:

::

   mode   corner check   read-back ns  sign-off ns  difference ps
   func   SS     setup       0.013903     0.013903          0.000
   func   FF     hold        0.006762     0.006790         -0.028
   shift  FF     hold        0.006762     0.006790         -0.028
   scan: 4 chains, 1571 own flops, netlist 1571 scan flops
   ports: netlist 796, abstract 796 signal and 2 supply, GDS labels 798, size (95.256, 87.21), GDS boundary (95.256, 87.21)
   HANDOFF CHECK trie_partition PASS

   func   SS     setup       0.038115     0.038115          0.000
   func   TT     setup       0.174746     0.173578          1.168
   func   FF     setup       0.240262     0.238877          1.385
   func   FF     hold        0.009854     0.009854          0.000
   shift  FF     setup       5.751374     5.749988          1.386
   scan: 20 chains, 5724 own flops, netlist 5724 scan flops
   ports: netlist 1454, abstract 1454 signal and 2 supply, GDS labels 1456, size (331.592, 203.6), GDS boundary (331.592, 203.6)
   HANDOFF CHECK mashhad_pcl PASS

The excerpt keeps the lines that differ most; every mode and corner was read
back, and the largest difference is 1.386 ps. Each partition view is written
in a session of its own corner, and its clock-to-output shows it: the
rising arc of ``class_data[4]`` at the smallest load and slew reads 203.3 ps
in the slow view, 149.6 ps in the typical and 119.8 ps in the fast.

Run h2, on layouts p12 and t22
------------------------------

Both sets pass. The top's M9 straps are now its supply pins, so its GDS
carries VDD and VSS labels. An adder's unused carry output in the top's
netlist first failed the read-back, which took the output's missing net for a
net without wires, and the check now counts such an output as unconnected:

::

   FAIL readback_shift-SS.log: 2 nets with loads have no wires in the SPEF, driven by _13481_/CON, _13592_/CON

After that fix:

::

   mode   corner check   read-back ns  sign-off ns  difference ps
   func   SS     setup       0.011667     0.012337         -0.670
   func   FF     hold        0.008008     0.008008          0.000
   scan: 4 chains, 1571 own flops, netlist 1571 scan flops
   ports: netlist 796, abstract 796 signal and 2 supply, GDS labels 798, size (95.256, 87.21), GDS boundary (95.256, 87.21)
   HANDOFF CHECK trie_partition PASS

   func   SS     setup       0.047008     0.047097         -0.089
   func   FF     setup       0.224896     0.225986         -1.090
   func   FF     hold        0.008925     0.008925          0.000
   scan: 20 chains, 5724 own flops, netlist 5724 scan flops
   ports: netlist 1454, abstract 1454 signal and 2 supply, GDS labels 1456, size (331.592, 203.6), GDS boundary (331.592, 203.6)
   HANDOFF CHECK mashhad_pcl PASS

Run h1, on layouts p9 and t15
-----------------------------

Both sets were built in about 15 s and read back in 82 s with four jobs. The
partition passes. The top fails on one point, its supply labels.

::

   mode   corner check   read-back ns  sign-off ns  difference ps
   func   SS     setup       0.017229     0.017296         -0.067
   func   FF     hold        0.009440     0.009440          0.000
   shift  SS     setup       5.722074     5.722141         -0.067
   scan: 4 chains, 1571 own flops, netlist 1571 scan flops
   ports: netlist 796, abstract 796 signal and 2 supply, GDS labels 798, size (95.256, 87.21), GDS boundary (95.256, 87.21)
   HANDOFF CHECK trie_partition PASS

   func   SS     setup       0.030302     0.028859          1.443
   func   TT     setup       0.182747     0.184212         -1.465
   func   FF     setup       0.248023     0.247705          0.318
   FAIL mashhad_pcl.gds: labels disagree with the abstract's pins (unlabelled ['VDD', 'VSS'], unknown [])
   scan: 20 chains, 5724 own flops, netlist 5724 scan flops
   ports: netlist 1454, abstract 1454 signal and 2 supply, GDS labels 1454, size (331.592, 203.6), GDS boundary (331.592, 203.6)
   HANDOFF CHECK mashhad_pcl FAIL

Every hold slack matches sign-off's to the femtosecond. The setup
differences were traced by rerunning single sessions:

- The top's func SS setup matches sign-off exactly when the partition's
  views from the flow's own extraction are read instead of the hand-off
  Liberty. The hand-off Liberty is written from sign-off's wires, which the
  top's sign-off did not read, so 1.4 ps of the partition's model moves.
- The top's TT setup matches exactly when the SDC's reference pin is replaced
  by the pin that sign-off's timer picked. The layout program resolves the
  mean-arrival helper to another register of the near tie (SS
  ``u_intake.input_header[165]`` against sign-off's
  ``u_l4...interval_offset[8]``, and so on at each corner), up to 1.5 ps away.
  The partition shows the same at 0.07 ps.

The top's routed DEF has no VDD or VSS pin, so the GDS holds no supply
labels, and the abstract writer builds the top's supply pins from the whole
supply net (the VDD pin alone takes 75,000 lines of straps and vias). The chip's LVS needs supply
labels on the top's pads, so this was a miss of the top's layout. The top's
floorplan now makes the M9 straps supply pins (run h2).

The failure demonstrations
--------------------------

Two damaged copies of the partition's set of run h1 were read back with
``make handoff-check HANDOFF_SET=build/handoff/damaged_lef
HANDOFF_LEVELS=trie_partition`` and the same for damaged_spef. In the first,
the abstract's ``cfg_valid`` pin was renamed ``cfg_valix``:

::

   FAIL trie_partition.lef: differs from its hash in the manifest
   FAIL trie_partition.lef: pins disagree with the netlist's ports (missing ['cfg_valid'], extra ['cfg_valix'], direction [])
   FAIL trie_partition.gds: labels disagree with the abstract's pins (unlabelled ['cfg_valix'], unknown ['cfg_valid'])
   HANDOFF CHECK trie_partition FAIL

In the second, the SS SPEF was cut at half its length:

::

   FAIL trie_partition_SS.spef: differs from its hash in the manifest
   FAIL readback_func-SS.log: FAULT parasitics: Error: 1670 .../trie_partition_SS.spef line 266951, syntax error
   FAIL readback_func-SS.log: 1 drivers partly annotated
   FAIL readback_func-SS.log: worst setup slack -0.001266 ns against sign-off's 0.017296 ns
   FAIL readback_func-SS.log: 6335 nets with loads have no wires in the SPEF, driven by _05574_/Y, ...
   HANDOFF CHECK trie_partition FAIL

A third failure came unplanned. The partition was routed again after run h1
while sign-off's extraction stayed that of p9, and a set built from it failed
its read-back with thousands of SPEF nets not found in the netlist. The build
now refuses a layout whose DEF differs from the one in the sign-off report,
and the stale set was removed. No hand-off set is on disk until sign-off has
run on the new partition.

Not checked
-----------

- The Liberty's arcs are judged only through the top's slacks. The top's own
  Liberty is checked for its pins alone, since no level above reads it here.
- The abstract's obstructions are checked for presence, not against the
  GDS's shapes, and the pin shapes only for a label on them.
- The scan order is traced from the netlist that the set holds. It is not
  simulated; scan shift on the netlists is a project check of its own.
- The 2 ps tolerance also hides a change of the partition's model below it.
