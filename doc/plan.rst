Mashhad-PCL plan
================

Mashhad-PCL is the ingress range-and-prefix classifier of one port of a
two-port 200G SmartNIC. It classifies one header key every three cycles at
1.125 GHz (888.9 ps), which is 375 M keys/s against the 297.6 Mpps of 200GbE
at 64 bytes. Four copies of one hardened lookup partition each walk a 32-bit
address chunk through a tree-bitmap trie. A spine between them takes headers
in, searches the two L4 port ranges, maps the protocol, and joins the four
chunk classes and the three L4 classes through four cross-product tables into
one rule ID and action. The parser's 576-bit receive bus passes through the
partitions on its way to the packet buffer, registered once in each.

The block is built in ASAP7 with OpenROAD-flow-scripts and the project's own
floorplan, power grid, clock and repair scripts. The port-level behaviour is
specified in the interface specification (this folder), which this plan does
not repeat.

The trie follows the Tree Bitmap node (the encyclopedia article Longest
prefix match, section Trie-based approaches) and the pipelined lookup of
J. Matoušek, Optimalizace vyhledání nejdelšího prefixu síťové adresy s
využitím částečné dynamické rekonfigurace FPGA (section 3, Optimalizace LPM
algoritmu Tree Bitmap). Where that paper gives each pipeline stage its own
memory, a fixed slot schedule here shares two node banks among five levels.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Clock
     - 888.9 ps (1.125 GHz) or, in the faster grade, 800 ps (1.25 GHz), one
       domain; one layout serves both (Speed grades)
   * - Throughput
     - one header every 3 cycles
   * - Latency, hdr_valid to res_valid
     - 21 to 26 cycles (limit 30)
   * - Pass-through
     - exactly 2 cycles
   * - Partition
     - 5,223 cells after synthesis (21,000 planned), 4 SRAMs (3,520 um2 of macros)
   * - Top's own logic
     - 11,679 cells after synthesis (13,000 planned), 4 SRAMs (13,550 um2 of macros)
   * - Memories
     - 20 in all
   * - Routing layers
     - partition M1 to M6, top to M7 (with power straps over the partitions),
       M8 and M9 power only

Sizes and margins
-----------------

Partition size. At the first synthesis the partition came to 5,300 cells
(1,571 registers) against the estimate of 21,000. The estimate follows a
pipeline with one evaluation unit for each of the five levels, while the slot
schedule here shares one unit between the levels of each bank, and each unit
counts and corrects only what the key selects. The outline is therefore set
from the synthesized size, at the same 53% utilization.

Partition outline. The macros take 2 x 1,404.5 (256x128) + 361.2 (128x64) +
351.1 (256x32) = 3,521 um2 by their LEFs. With the planned 21,000 cells of
about 0.13 um2 the outline would have been about 115 by 102 um. The
synthesized partition takes 4,299.4 um2, macros included, so at 53% the die is
95.256 by 87.21 um (core 94.176 by 86.13 um). The 84-um banks set the least
height, and the core is 319 rows tall.

Top. The four 2048x39 tables are 20.33 by 166.6 um each (13,550 um2). The
spine is as tall as both partition rows and the channel between them, and
8-um bands of top rows run along the north and south die edges. The die is
331.592 by 203.60 um (67,512 um2), against about 370 by 232 um with the
planned partition. The partition rows stand at 8.64 and 107.712 um, so the
row channel is 11.862 um and each band 8.1 um with the core margin.

Cell counts. Synthesized cells are counted three ways on the same netlists,
here those of runs p17 and t33. Sign-off gives ``synth_cells`` for each level,
and its ``all_levels_cells`` for the whole block adds up the size check's
counts (4 x 5,223 + 11,710).

.. list-table::
   :header-rows: 1

   * - Count
     - Partition
     - Top
     - What it holds
   * - Synthesis log
     - 5,233
     - 11,723
     - Every instance, with the partition's 4 SRAMs, and the top's 4 join
       tables and 4 partition instances
   * - Sign-off, ``synth_cells``
     - 5,229
     - 11,715
     - Standard cells, with the tie cells (6 and 5) and clock gates (13 and
       183)
   * - Sign-off's size check, ``logic_cells``
     - 5,223
     - 11,710
     - Standard cells less the tie cells (the check leaves out buffers too,
       and the netlists hold none)

Freeze. The RTL was first frozen at the commit that set
``PORT_BOUNDARIES`` to 63 (1c2dcfc), from which both levels were laid out
and signed off with budget revision 1 (runs p9 and t15, again p12 and t22
for release 1.0, and p15 and t29 for release 1.1). The outlines above are
fixed with it. The freeze moved to the commit that folds release 1.4's
change into the RTL and bench, with that change as its reason: the count of
dropped headers in result bits 15:12 (interface, Result word; record
Release 1.4 change). From here on an RTL change needs a reason from a
report, a review or a failing test, and is recorded with that reason.

Level loop. At the slow corner with 5% derate and 27 ps of setup
uncertainty, a cycle leaves about 820 ps of logic. A single cycle of bank read
(218 ps, 240 with the 10% derate of a typical-only view), syndrome, correction,
32-bit popcount, 8-bit add and address mux comes to about 1.09 ns, so the
level takes two cycles. A three-cycle loop would put all five levels on one
phase of the slot counter, and a four-cycle loop would add ten cycles of
latency. At 800 ps a cycle leaves about 735 ps, and the two-cycle level still
holds (Speed grades).

Latency. The minimum of 21 cycles is made up as follows. The bound of 30
leaves four cycles for wires that placement shows cannot cross in one cycle
over runs that keep the credit rule, and three over every run, since a
header sent without credit takes 27.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Input register
     - 1
   * - Wait for slot 0
     - 0 to 2
   * - Wait behind the one header that two credits allow ahead
     - 0 to 3
   * - Partition input register
     - 1
   * - Root read
     - 1
   * - Five levels
     - 10
   * - Level-5 evaluation, class read, partition output register
     - 2
   * - Three join steps, the last ending in the result register
     - 6
   * - Total
     - 21 to 26

Credits. Two credits are enough. With the credit pulse one cycle after issue
and a header needing one cycle into the input register, a parser that answers
within four cycles keeps the FIFO from running dry. Four credits would let a
burst queue three headers, and the last would wait up to eight cycles.

Pipeline
--------

A free-running slot counter (0, 1, 2) issues one header in slot 0 whenever one
is held. Cycle *I* below is the issue cycle. A write travels in the slot of
the lookup that it displaces and lands where that lookup would have read the
word, so writes never contend with lookups.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Partition (cycle *I* + 1 is partition cycle 0)
     - Spine
   * - *I*
     -
     - Issue mux: FIFO head or input register
   * - *I* + 1
     - Input register, root address
     - Search stage 1, protocol map, slot buffer written
   * - *I* + 2
     - Root data, correction, level-1 address
     - Search stages 2 to *n* follow, one a cycle
   * - *I* + 3, *I* + 4
     - Level 1 (bank A), loop cycles 1 and 2
     -
   * - *I* + 5, *I* + 6
     - Level 2 (bank B)
     -
   * - *I* + 7, *I* + 8
     - Level 3 (bank A)
     - L4 sum parked by cycle *I* + 8
   * - *I* + 9, *I* + 10
     - Level 4 (bank B)
     -
   * - *I* + 11, *I* + 12
     - Level 5 (bank A), class address
     -
   * - *I* + 13
     - Class data
     -
   * - *I* + 14
     - Output register
     - Class correction, T0 and T1 addresses
   * - *I* + 15
     -
     - T0 and T1 data, correction into registers
   * - *I* + 16
     -
     - T2 address
   * - *I* + 17
     -
     - T2 data, correction into a register
   * - *I* + 18
     -
     - T3 address, with the parked L4 sum
   * - *I* + 19
     -
     - T3 data, correction into the result register
   * - *I* + 20
     -
     - ``res_valid``

Bank A is read at partition edges 2, 6 and 10 and bank B at 4 and 8. Modulo 3
bank A is read in phases 2, 0 and 1 and bank B in 1 and 2, so keys three
cycles apart never meet on a port, and bank B has a free phase.

Level loop. One evaluation unit serves each bank, pipelined in two stages, and
the level is the slot phase.

* Loop cycle 1 works on the raw word as it leaves the bank: the syndrome and
  overall parity, the count of external-bitmap bits below the chunk value, and
  the five candidate counts of internal-bitmap bits below the positions that
  the chunk value can match (0, 1 + v1, 3 + v2, 7 + v3, 15 + v4, whose masks
  depend only on the key). These are registered with the raw bitmaps and
  bases.
* Loop cycle 2 decodes the syndrome to one error position, corrects only the
  bases and the bits that the key selects, moves each count by one when the
  flipped bit lies under its mask, picks the longest internal match and its
  count, adds the bases and drives the other bank's address pins (level 5
  drives the class array).

If loop cycle 1 misses with the full 32-bit counts, the node's 41 reserved
data bits can carry software-written prefix counts per byte of each bitmap, so
that the hardware counts at most eight bits.

Configuration data for the partition is held in four 128-bit entries, one per
slot in flight, until it lands. Spine writes are held in an eight-entry slot
buffer, which also parks each header's tag and L4 sum.

Port search. Each field has ``PORT_BOUNDARIES`` boundaries in flops (15 to 63,
planned 31), padded with constant entries to 2^n - 1, and searched one tree
level a cycle. The count moves the top's size most. At the first synthesis
the top's own logic came to 6,900 cells with 15 boundaries, 8,700 with 31 and
12,200 with 63, so the build uses 63, nearest the planned 13,000. The search
then takes six levels, and the L4 sum is still parked by cycle *I* + 8. Each stage reads a boundary and its offset together, and a
boundary write travels down the same pipeline to the stage that compares its
entry, so a search never mixes an old boundary with a new offset.

Join chain. Each step takes two cycles: add and address into the table, then
read and correction into a register. The partitions' raw class words are
corrected on the spine side inside the first add, so no spine register stands
between a partition output and T0 or T1. T3's correction register is the
result register.

Floorplan
---------

Two rows of partitions form mirrored pairs across a north-south spine. West
instances are placed R0 and east instances MY, so every partition faces the
spine with the same edge. The rows are not flipped, so the pass-through pins
of the north and south partitions line up across the row channel.

.. list-table::
   :header-rows: 1

   * - Instance
     - Chunk
     - Place
     - Orientation
   * - ``u_src_high``
     - source bits 63:32
     - north-west
     - R0
   * - ``u_src_low``
     - source bits 31:0
     - north-east
     - MY
   * - ``u_dst_high``
     - destination bits 63:32
     - south-west
     - R0
   * - ``u_dst_low``
     - destination bits 31:0
     - south-east
     - MY

Partition (west instance). Bank A stands on the west edge in MY, with its pins
facing east. Bank B is placed MX with its pins facing west, across a loop
channel of about 30 um. Bank A has its address pins at the north end and its
data at the south, and bank B the opposite, so both hops of the loop cross
only the channel. The root and class arrays sit east of bank B, pins toward
the logic, next to the spine-facing edge, which carries the key,
configuration, class, clock, reset and scan pins on M4 and M6. The
pass-through enters on the north edge and leaves on the south edge on M5 over
the west half, and its register row sits at mid-height beside it.

Top. The spine holds the four join tables standing north-south in two facing
pairs, with the join logic in the channel of each pair. Intake and the port
searches fill a north band above the tables and the result logic a south band.
The join registers sit at the table ends rather than in the middle of the
channel, since a table is 167 um tall. The 8-um bands of top rows along the
north and south edges hold the buffers of the top ports (Port cells).

Clocks and scan
---------------

There is one clock, ``clk``. The partition builds its own tree from its
``clk`` pin at the middle of the spine-facing edge. At the top the four
partition pins are fed by a tree of their own, laid out as an H below the
clock port: a root buffer in the north band, one buffer at the top of each of
the two table channels, a tap in each channel midway between the pins, and one
buffer for each partition at the height of its pin, 37 um from it across the
outer table. The feed is routed on M6 and M7, and the mirrored instances get
the same four stages, lengths and layers. The top's tree drives the top's
registers and the tables and never sees the partition pins.

The partitions' registers must meet the top's mean clock arrival at both SS
and FF. Each partition's registers arrive at its pin's arrival plus its mean
insertion delay, which its views carry for each corner without a port driver.
Delay cells go ahead of the top's tree (or of the feed, if the partitions come
early) until the two means meet at SS, and every delay cell is then sized
among BUFx2 to BUFx12f in LVT and SLVT for the least miss at both corners,
since the flavours scale differently between the corners. This is done after
the tree, again on global routes, and on the extracted wires after detailed
routing, where only sizes change. The targets on global routes and on the
routed wires set the partitions a few picoseconds early, by what routing and
the partition's real pin drive moved them in trials. On the routed wires each
partition's own feed buffer is then sized alone (BUFx8 to BUFx24, LVT and
SLVT) against the target less a trim of its own. Sign-off's extraction reads
the western legs about 1.4 ps (SS) and 1.0 ps (FF) later than the flow's, and
the trims take that out. They were read on one layout, so they must be read
again whenever the wires beside the feed's legs move. The partition's own
sign-off counts a BUFx4 driver at ``clk``, so its mean reads some 16 ps more at
SS than its views'.

The top's layout reads the partition's views written from the flow's
extraction, since it comes before the partition's sign-off. The top's sign-off
reads views written in the same way from the partition's sign-off extraction,
so that the top is signed off on the wires that the partition was signed off
on. The two sets differ by a few picoseconds at the partition's inputs (up to
2.9 ps of setup at the top, run h6) and by 0.6 ps in mean insertion at SS.

A memory's clock pin hangs on the register tree. Its buffer is fed from the
net, of the leaf's and up to three above it, and given the size that bring the
pin nearest the mean arrival of the registers that launch into it at both
corners, both taken midway between early and late. In the partition the
registers that take inputs ask the tree builder for a latency 15 ps ahead of
the tree's own, which it builds as skew, since the input budgets' least delay
of 0 ps counts from the mean arrival.

Clock gates through ``clock_gate`` serve every register bank with a shared
enable: boundaries, offsets, the protocol map, FIFO entries, configuration
data and the key pipeline. Their test enable is ``scan_enable``. The
pass-through register is clocked every cycle.

Full scan uses muxed-D scan flops with only an inverted output and no
asynchronous reset. They are swapped in after the floorplan and stitched by
location after global placement. Each partition has four chains of 392 or 393
flops. The top has 20 port pairs. Chains 0 to 15 are cut off the scan outputs
that the RTL wires straight to a partition, and each takes 208 of the top's
own flops after the partition's chain, on the way to its scan output. The
partition's scan input stays on its port, as the synthesized netlist has it,
since equivalence compares the partitions' pins. Chains 16 to 19 share the
rest of the top's flops, so every chain holds about 600 flops and a shift
takes about 600 cycles. The 208 follow from the frozen 63 boundaries; another
boundary count needs another share. After the tree each chain is stitched again leaf
by leaf, so that few links cross between clock branches. Shift runs at 100
MHz.

Hold repair. Hold repair alone may use the kit's hold buffers (HB1xp67 to
HB4xp67). The flow bars every ``*xp*`` cell, and setup repair keeps to that
list. Setup repair still mends the hold misses that it meets, with plain
buffers, and so does the repair on routed wires, which found nothing to
mend in runs p10 and t16. The repair margin is 6 ps after the tree and on
global routes, and 5 ps on the routed wires. Endpoints near the margin on
global routes lost at most 2.4 ps by sign-off's extraction, and memory inputs
up to 5.4 ps at any slack (runs p9 and t15). The budgeted slow view of the
partition raises its outputs' delays for early paths too, so the top's repair
sees no hold need at a partition output at the slow corner. Hold binds at
the fast corner there, which uses the real view.

Clock trees
-----------

Run p15 clocks the partition's registers 163.4 ps after its ``clk`` pin at
SS, counted with the BUFx4 driver that the partition's sign-off puts on the
port. At the top, the feed takes 133 to 137 ps to each partition pin, and
three delay cells (about 50 ps) ahead of the top's own tree hold the top's
registers back to meet the partitions, so they arrive at 286.8 ps (run e11).
The targets are at most 130 ps in the partition and 255 ps for the top's
registers, both at SS, with the partition's constraint set unchanged
(revision 1), flat timing's 5-ps clock bound at SS and FF, and every port of
the four instances within its budget.

We read the partition's tree on sign-off's SS extraction of p15. The
longest branch, through the gate of a node unit, is typical:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Delay at SS (ps)
     - Cause
   * - Port driver and net to the root
     - BUFx4 (RVT) driver
     - 14.9
     - The root stands at the middle of the sinks, 27 um from the pin.
   * - Root
     - BUFx16f
     - 34.7
     - It drives ten loads spread over 60 by 40 um, and its edge is slow.
   * - First level
     - BUFx12f
     - 25.3, and 8.4 of wire
     - Repeats the root's wire towards the bank.
   * - Clock gate
     - ICGx1 (RVT)
     - 21.9
     - The RTL's gate is the kit's smallest, in RVT.
   * - Gate's root
     - BUFx8
     - 33.2
     - Drives eight leaf buffers.
   * - Leaf
     - BUFx6f
     - 29.2
     - About 20 registers each.

Every path has five cell stages after the port's driver, at 21 to 35 ps
each in LVT at SS. 1,187 of the 1,571 registers sit behind one of the 13
clock gates, and the tree balances the ungated registers up to the gated
branches with extra buffers (four between the root and a leaf), so the gate
and its branch set the whole block's insertion. The cluster size, slew aim,
buffer sizes and hop length of the tree builder each move the stage count
or the stage delay, but not both in the same direction.

The partition's tree is therefore built faster rather than shallower:

- Each clock gate becomes ICGx4 in SLVT before the tree is built. It is the
  same function as the RTL's ICGx1, with four times the drive and a faster
  flavour, so the gate's own delay and that of the stage it drives fall.
- The tree takes its buffers from BUFx4f to BUFx16f in SLVT only. An SLVT
  buffer is about a fifth faster than the LVT one at SS, and the tree has
  about 125 of them, 1.6% of the partition's cells, against the SLVT share
  bar of 25%.
- The memories' clock buffers follow the leaf buffers they copy, and the
  port registers keep their 15-ps lead.

Both SLVT cell kinds leak more; the partition's clock cells are about 22 um2,
so the leakage added is small beside the memories' power, and sign-off's
power figure shows it. Hold needs fewer cells behind a shorter tree, since the
spread between early and late arrivals shrinks with the insertion.

At the top the clock gates and the top's own tree move to SLVT as well, and
the feed keeps its four LVT stages, places, lengths and layers. Its legs, 33,
89, 50 and 37 um long on M6 and M7, give it about 23 ps of wire delay, which
is the same at every corner, while the top's path from the port to its tree
has next to none. The partitions' path therefore scales less from FF to SS
than the top's tree, and the less so the more of its cell delay is SLVT:
built in SLVT, the feed put the partitions 5.5 ps before the top's registers
at SS and 4.0 ps after them at FF on sign-off's extraction (run t32), which
delay cells, slower at SS than at FF, cannot take out at both corners within
flat timing's 5-ps bound. LVT feed cells scale more, and with the LVT feed the
four instances lay within 2.1 ps of the top's mean at both corners (run f4).
The price is the feed's own delay, about 16 ps more at SS, which the top's
registers must wait for. The delay cells ahead of the top's tree keep their
sizing among BUFx2 to BUFx12f in LVT and SLVT, and each partition's own feed
buffer is sized again on the routed wires against targets read from flat
timing on release 1.3's wires, where the trims of release 1.1 were no longer
seen.

Two other answers were tried and not kept. The feed's nets routed 0.16 um
wide (five times the least width) balanced well on the flow's extraction, but
sign-off's extraction gives those wires the resistance and capacitance of
minimum-width ones (1,384 against 1,323 ohms on the 89-um leg, where the flow
reads 454), so flat timing saw no gain. A delay cell 35 um down the spine, to
give the top's path some wire of its own, moved the offsets the wrong way
(run f3).

At 800 ps the partition's tree came out shorter (127.8 ps at SS on p21), so the
top's registers wait less for the partitions, and the delay ahead of the
top's tree falls to about 60 ps at SS. The partitions' path, with its feed
wire, scales from SS to FF by 0.64 and the top's by 0.62, and three delay
cells ahead of the top's tree, whatever their sizes, left the two corners 9
to 12 ps apart, so flat timing's 5-ps bound failed at one corner or the
other (runs t35 and t37). The balance therefore sizes the delay cells in
rounds until a round gains nothing, and where the sizes still leave the
corners more than 2 ps from their targets it tries a chain one cell longer,
sized again, and keeps it if it gains. Four cells take larger SLVT buffers,
whose chain scales as the partitions' path does. The routed feed now aims the
partitions at the top's mean after what sign-off's extraction adds (7.7 ps
at SS and 4.7 ps at FF), with a trim for each instance, and flat timing
reads them -3.4 to -0.9 ps from the top's mean at SS and -1.6 to -1.0 ps at
FF (run t41).

A target missed after three different, well-founded attempts stays on the
pending list with the best figure and what limits it.

Spare cells
-----------

Both levels carry groups of spare cells for later changes in the metal
layers only. Release 1.2's change (record Release 1.2 change) took 30
registers and 73 gates: 30 NOR2, 14 INV, 5 OA21, 5 AO21, 3 OR2, 3 AND2, 2
AOI21, 2 AO331, 2 AND4, 2 AND3 and one each of OR3, OA33, OA211, NAND2 and
AO32. A change of that kind needs about one register and two or three gates
for each bit. The changes that such a block can expect are of four shapes,
and a group holds one of each:

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - A result or flag bit, qualified by a valid
     - 1 register, 2 NOR2, 1 INV
   * - A compare of a few bits, such as a 4-bit field against a constant or
       another field
     - 2 XNOR2, 1 AND4, 1 NAND2
   * - A select between two sources, or a merge into an existing bit
     - 2 AO22, 2 AO21, 2 OA21
   * - One more register stage on a short field
     - 3 registers
   * - Polarity, drive and spare logic around the above
     - 2 NOR2, 3 INV, 1 NAND2, 2 AND2, 2 OR2, 1 AOI21, 2 BUFx4f

A group is thus 4 SDFHx1 registers and 26 gates (4 NOR2x1, 4 INVx1, 2
NAND2x1, 2 AND2x2, 2 OR2x2, 2 XNOR2x1, 1 AND4x1, 2 AO22x1, 2 AO21x1, 2
OA21x2, 1 AOI21x1, 2 BUFx4f), all LVT, plus one TIELOx1 that ties its
inputs: 31 cells. The top's groups add a second slice (2 registers, 4 NOR2,
2 INV and 2 AO22, 41 cells with 6 registers), since a change there spans more
bits. A change as wide as release 1.2's, which took 30 registers over join
stages 15 to 19 (14 of them in stages 18 and 19), takes registers from the
join-step groups beside its own and from the result register's group, which
stand along the same tables.

Groups follow the data flow, so that a change finds one within a few
microns of the logic it touches:

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Beside
   * - trie_partition
     - 5
     - each node unit (``u_node_a``, ``u_node_b``), the write buffer, the root
       step and the class step
   * - mashhad_pcl
     - 10
     - intake, each port search, the protocol map, the slot buffer and tokens,
       each of the four join steps, and the result register

That is 155 cells in the partition, 2.0% of the 7,889 placed cells of run
p15, and 410 at the top, 2.0% of its 20,397 (run e11).

Placement. The spare step runs after the first global placement, which
places the logic without its ports, and before the main global placement.
Most gates carry no unit name, and the join chain has no hierarchy for its
steps, so each group is anchored to named registers of its unit, given as a
pattern in the level's settings (for example the status and source registers
of stages 18 and 19 for the T2 step). A group goes to the sites nearest the
middle of its anchor registers that no macro, halo, tap, edge band, blockage
or other group covers, in two or three rows, is fixed there, and gets its
supply connections. The main placement then places the logic around
the groups, so that no legal cell moves for them later and the groups stand
inside the units they serve. Spare cells are named ``spare_*``.

Connections. Every input is tied to the group's tie cell and every output is
left open. Repair, sizing, buffering and fill leave them alone (fixed and
dont_touch, the tie nets too). The spare registers' clock pins hang on the
ungated clock, so that the tree is built with them as sinks on their nearest
leaves. A register wired into a change later then already has a balanced
clock within the slew limit; hanging a new register onto a leaf in metal
alone was what broke the slew limit and hold in release 1.2's first trials.
The cost is the clock pin power of 20 registers in each partition and 60 at
the top. Their scan enable and scan input are tied low, and they stay off the
chains, so that a spare's inputs are all tied and its output open, and full
scan of the functional registers is unchanged. The stitching scripts and
both chain checks (the scan shift test and the floorplan check) leave out
the ``spare_*`` registers by name and give their count. A change that makes a
spare register functional also links it into a chain in metal, so that full
scan holds. The tree builder does not take dont_touch registers, so the spare
registers are held that way except while the tree is built.

Counting. Spares count apart from the logic. Size figures and the comparison
with the size estimates leave them out and give their count, the floorplan
check gives utilization with and without them, and the partition's outline
stays the locked one. A generated table lists each group with its level,
place, cells and the units beside it.

Port cells
----------

The first cell of every top port but ``clk`` stands in the 8-um band of top
rows along its die edge. The clock port's first cell is the feed's root, which
the feed places after the tree step (Clocks and scan). Repair at placement rebuffers some test inputs, and
legalization left five scan port cells in release 1.1 a few rows outside the
north band, where an edit after routing moved them in. Instead, at the end of
the placement stage, after its repair and legalization, each first cell that
lies outside its band moves to the free site nearest its pin within the band.
Every port's first cell is then fixed and every port net held, the moved ones
and the rest, so that later repairs buffer behind them. Nothing is moved
after routing, and a missing or empty setting for edits after routing means
none. The floorplan check
judges the port bands, and the partitions' chains at the top, on the DEFs of
the stage it is given (placed or final), which are its prerequisites: the
final DEFs in ``make signoff``, the placed partition in CI. A first cell
counts as inside its band only when its whole outline lies within 8 um of
the edge.

Power
-----

Partitions have M1/M2 followpins and M5/M6 straps, with their supply pins on
M6. The top has M5/M6 straps in the spine and M8/M9 over the whole die, joined
to the spine's M6 by stacked vias. Over each partition, M7 straps 0.544 um wide
every 5.4 um cross its M6 supply pins and the M8 straps, so M7 carries power
there and top signals elsewhere. M9 straps are 1.9 um wide every 6 um, so
that each 12-um pad covers two straps of its own net. M8 straps, 1.6 um wide
every 20 um, keep out of the edge bands and the row channel, so that the
stacks reach the M6 straps under the port buffers there. The SRAMs' M4 supply
pins are crossed by M5 straps.

The static IR-drop limit of 3% per rail is shared as 0.5% in the partition and
2.5% at the top, since the partition is fed over all its M6 pins while the top
is fed from bumps. Power enters from a micro-bump array, VDD and VSS in a
checkerboard at 30 um pitch with 12-um pads, modelled as several source points
per pad on the M9 straps beneath it. For IR analysis each 256x128 draws 4 mW,
each 128x64 and 256x32 2 mW and each 2048x39 5 mW. The top's analysis carries
each partition's own power, SRAMs included, from that partition's sign-off
run at its M6 supply pins.

Threshold voltage. LVT is used first, and repair takes SLVT on critical
paths. The clock gates and the tree's buffers at both levels are SLVT by
choice (Clock trees). The spare cells are LVT. SLVT stays below 25% of the
cells by the project's own count, which takes in the clock cells and the
spares.

Speed grades
------------

The NIC's faster part runs the classifier at 1.25 GHz (800 ps). It is the
same block, with the same function, memories, outline, pins and floorplan,
so each level is laid out once, closed at 800 ps, and signed off twice on
the same DEF and GDS: at 1.125 GHz against the limits that the block always
had, and at 1.25 GHz against the grade's own. A layout that meets 800 ps
meets 888.9 ps with the same port shares, so one GDS serves both parts. The
constraints read the grade from ``PCL_GRADE`` (1125 or 1250), which each
sign-off configuration sets for its modes. The layout flow takes the
1.25 GHz grade.

Gap at 800 ps. We first laid both levels out at 800 ps with the flow as it
stood, the partition budgets of revision 1 scaled to the period, and the
grade's top budgets (runs p19 and t34). Synthesis now builds for 800 ps. At
888.9 ps the partition's worst path ran from ``u_node_b.syndrome`` to a bank
address through the trie loop (bank read, correction, popcount and pointer
add), about 62 ps short of 800. Built for 800 ps, synthesis makes the
popcount and the pointer add wider, and the same loop came out with room to
spare. Sign-off's figures of runs p19 and t34, on the same layouts at both
grades:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, 800 ps
     - Partition, 888.9 ps
     - Top, 800 ps
   * - Setup at SS
     - +13.8 ps (``cfg_data`` into the write buffer)
     - +37.7 ps
     - +29.1 ps (the source port search's last stage)
   * - Hold at FF
     - +5.9 ps
     - +5.9 ps
     - +8.5 ps
   * - Clock insertion at SS
     - 130.3 ps
     - 130.3 ps
     -
   * - SLVT share
     - 4.7%
     -
     - 18.6% (whole block 10.0%)

Cycle budget. Each register-to-register path has the period less 27 ps of
setup uncertainty, less the 5% derate on the launch and capture clock paths
past their common point, which is about 5 ps in the partition and up to
12.5 ps where a path crosses the top's 250-ps tree. The paths that bind at
800 ps, read on sign-off's extraction of runs p19 and t34 at SS:

.. list-table::
   :header-rows: 1

   * - Path
     - What fills the cycle
     - Slack at 800 ps
   * - Trie loop, root memory to bank A address
     - Memory read (240 ps with its 10% derate), correction and the level-1
       address
     - +24.6 ps (est.)
   * - Trie loop, ``syndrome`` to bank B address
     - Correction, popcount, pointer add and the bank mux
     - +43.7 ps (est.)
   * - Configuration into the write buffer
     - ``cfg_*`` at its budget (585 ps) and one register
     - +13.8 ps
   * - Class word out
     - Clock to output against 648 ps
     - +10.2 ps
   * - Join chain, table T1 to the offset registers
     - Table read and the offset add
     - +33.9 ps (est.)
   * - Port search, last stage
     - Compare and the index step
     - +29.1 ps
   * - Header intake, ``hdr_*`` in at 360 ps
     - Input gate's enable and the FIFO's first register
     - +197 ps
   * - Result out at 320 ps, credit out at 360 ps
     - Clock to output through the port's band cell
     - +260 ps and +234 ps
   * - Receive bus, in at 400 ps
     - Port to a north-row partition's ``rx_in`` (540 ps from the mean)
     - +166 ps
   * - Receive bus, out at 400 ps
     - A south-row partition's ``rx_out`` to the south edge
     - +115 ps

Figures marked (est.) rest on a memory's typical-only view with its 10%
derate. The slack of the last six rows was read in the layout program on
sign-off's parasitics with the partition's sign-off views, not by sign-off
itself, and is that of the whole path. Against the partition budgets, flat
timing at 800 ps gave a north-row ``rx_in`` 492 ps of its 540 (+48) and a
south-row ``rx_out`` 479 ps of its 504 (+25), the least margin of any port
(Partition budgets, 1.25 GHz grade). A repair of ``rx_out`` stays inside the
cycle, since a register between a partition and the edge would make the
pass-through three cycles.

What pays for it:

- Synthesis for 800 ps. It builds the sums and compares for the period, so
  the trie loop's popcount and pointer add and the join chain's offset add
  come out wider at about the same cell count (5,306 cells in the
  partition against 5,310 before).
- SLVT on the critical cones. Repair takes SLVT where LVT misses. The share
  stays under 25% of cells at every level and for the whole block; the top
  already stands at 18.6%, so SLVT cannot replace structure there.
- Placement of the loop. The node units stand between the banks, and the
  loop channel of 30 um holds the correction and add logic next to the
  memories' pins.
- Memory clock alignment and the 15-ps port register lead, as at 1.125 GHz
  (Clocks and scan).
- A shorter tree would save 5% of what it removes on every path that
  crosses the top's tree. The present trees leave the margins above, so we
  keep them and their targets.

RTL. No report showed a path that needs an RTL change, so the grade closes
within the present stages and node format. The slot schedule (one key every
three cycles), the latency of 25 cycles for a parser that keeps the credit
rule (21 to 26 allowed, 27 without credit) and the pass-through's two cycles
stay, and the locked bench passes unchanged. The bench expects each result
exactly 20 cycles after its issue, so any added stage fails it, and the
reserved-bit fallback for loop cycle 1 (Pipeline) would change the node
format that the interface fixes; neither is open to this grade.

Constraints. The 1.25 GHz grade's partition set starts from a 1.125 GHz set
with every budget scaled to 800 ps (0.9 of its value), as the grade's
revision 0. It is revised once, from flat timing of both levels with
extracted parasitics at 800 ps, as the grade's revision 1, and the 1.125 GHz
revision 1 stays as it is. The one layout must meet both sets, so each budget of the
grade stays in a band: at most 88.9 ps below its 1.125 GHz value, and at
most that value less what the top's own port budget loses between the
grades on the port's path (Partition budgets, 1.25 GHz grade). The top's port budgets are the
specification's for each grade: the receive bus keeps 50% of the period
(400 ps in and out), the header bus, its credit and the reset 45% (360 ps),
and the result 40% (320 ps). The memory power for the drop analysis scales
by 1.25 / 1.125 (4.45, 2.23 and 5.56 mW).

Clock targets at 1.25 GHz. The partition's mean insertion stays at 130 ps
at SS at most and the top's at 255 ps, with flat timing's 5-ps bound
between each partition's registers and the top's at SS and FF. The partition
stood at 130.3 ps on run p19; the final partition, p21, meets the target at
127.8 ps, so its pending item is closed.

Hand-off. Each grade has a set of its own, with the same GDS, abstract,
netlist and scan file, and Liberty, parasitics and constraints from that
grade's sign-off run (integration notes, Hand-off views).

Figures at 1.125 GHz. The same layouts must keep every 1.125 GHz target:
sign-off at 888.9 ps with the 1.125 GHz limits, every port of the four
instances within the 1.125 GHz revision 1 at 888.9 ps in flat timing, the
IR-drop shares and the SLVT bar. Power is reported at both clocks from the
workload, run at each grade's period.

Result. The final layouts, p21 and t41, pass sign-off at both grades: setup
+32.2 ps in the partition and +26.3 ps at the top at 800 ps (+41.1 and
+115.2 ps at 888.9 ps), hold +4.2 and +8.3 ps, with every own check passing
at both grades (run record Node write order).

Verification
------------

A reference model written from the interface specification predicts every
result. The self-checking top-level testbench drives a parser that keeps the
credit rule and checks each result, the latency of each header and the
pass-through in every cycle. Its runs are a sustained workload that measures
throughput and latency and gives the activity for power, mixed IPv4 and IPv6
traffic, writes in adjacent slots under lookups, planted errors in every
memory kind, boundary writes under searches, reset in mid-traffic, light
traffic through the FIFO bypass, a burst after reset, a header without
credit, and an empty trie. The partitions are tested where they stand, by the
top's bench.
