Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. A second review of the plan added cases
R11 to R14. The first sign-off of both levels changed the power grid, the
clock plan and the partition budgets, and a review of those changes against
the requirements and the plan added R15 to R20. Balancing the scan chains,
hold repair with the kit's hold buffers and the sizing of the partitions'
clock delay were reviewed the same way and added R21 to R28. An independent
review of the partitions' planned clock feed, the memory clock alignment and
the port registers' lead added R29 to R36, and a review of each partition's
feed buffer trims and of the port cells moved after routing added R37 to R44.
The release 1.2 change (the error sources in the result word, its method as
a change on the routed top, its frozen table and its scan plan) was reviewed
against the requirements and the plan before its layout was signed off, and
added R45 to R54. Release 1.3's clock trees, spare cells and port cells at
placement were reviewed against the requirements and the plan's new sections
by a reviewer with no part in them, after the reference layout of the source
with release 1.2's change and clock tree trials on its placement, and before
any layout with spares or the new port cell step. That added R55 to R64.
The release 1.4 change (the count of dropped headers in the result word, as a
change in the metal layers on release 1.3's spare cells) was reviewed against
the requirements, the interface's new field and the change's plan by a
reviewer with no part in it. The review came after three trial runs of the
change script (m1 to m3) and before the run that was signed off (m4), and
added R65 to R73.
The plan of the 1.25 GHz speed grade, with its constraints and sign-off
configurations, was reviewed against the requirements, the interface
specification and the plan's Speed grades section by a reviewer with no part
in it, after the first layouts at 800 ps (runs p19 and t34) and before the
grade's next layout, and added R74 to R86.
Each row gives
the failing case, its severity, the fix now in the plan and the interface
specification, and the test or run that covers it.
Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With four credits a parser that sends on every credit queues three
       headers, and a sustained stream sees 31 to 33 cycles of latency.
     - Serious
     - Two credits, the queue wait in the latency table, and three cycles
       taken out of the pipeline (one-cycle root step, no spine register
       ahead of T0 and T1, T3's correction register is the result register).
       Worst case 26 cycles.
     - ``test=workload``, ``test=reset`` (two headers in the first two cycles
       after every reset), and the worst latency over every run
   * - R2
     - A header every six cycles always bypasses the FIFO and never returns
       its credit, so the parser stalls for good.
     - Serious
     - One credit pulse per issued header, bypassed or not.
     - ``test=light``
   * - R3
     - A reset while the parser holds credits, followed by new credit
       pulses, lets the parser overfill the FIFO, and headers are lost.
     - Serious
     - The parser's count and the block share ``rst_n`` and both start at
       two credits. ``hdr_valid`` is ignored in reset. A header without
       credit is dropped and flagged in the next result.
     - ``test=reset``, ``test=overrun``
   * - R4
     - A class write and a node write in adjacent slots landed out of issue
       order, so a lookup in flight returned a stale class.
     - Serious
     - Every write lands where the lookup that it displaced would have read
       the word.
     - ``test=order``
   * - R5
     - A boundary search compared a port against the old boundary and then
       took the new offset of the same entry.
     - Moderate
     - Each search stage reads a boundary and its offset together, and a
       boundary write lands at the stage that compares its entry.
     - ``test=ports``
   * - R6
     - A walk that matches nothing reads no class word. The unknown address
       reaches T0 and corrupts the table in simulation, and silicon returns
       a wrong rule with no flag.
     - Moderate
     - A miss reads class word 0, the chunk's default. Every memory is
       enabled only for a valid access, with its address held at zero
       otherwise. Error flags are ORed only over words actually read.
     - ``test=empty``, and the four-state run after reset
   * - R7
     - A node holding 0* and 1*, with key bits 10000, took result base + 2
       instead of + 1, since the count ran below the chunk value.
     - Moderate
     - Five candidate counts, one below each position that the key can
       match, and the count of the longest match is used.
     - ``test=trie``
   * - R8
     - The second cycle of the level loop needs about 1.09 ns at the slow
       corner against 807 ps.
     - Serious
     - All counts are made on the raw word in loop cycle 1. Loop cycle 2
       decodes one error position, corrects only the selected bits and
       bases, and moves the counts by one.
     - ``test=ecc`` (flips below, at and above the chunk value),
       ``test=sweep`` (every bit of every word kind), and the
       placed slow-corner timing of both loop cycles in the run records
   * - R9
     - With the partitions flush against the die edges, the 1,152
       pass-through port buffers could only sit in the row channel, 102 um
       away.
     - Moderate
     - An 8-um band of top rows along the north and south edges. The die is
       about 370 by 232 um.
     - The top's electrical check and the floorplan check of port buffer
       placement
   * - R10
     - The top's share of the IR limit was too small for single feed points
       on a 40-um bump checkerboard.
     - Moderate
     - 0.5% in the partition and 2.5% at the top, bumps on a 30-um
       checkerboard with several source points per pad.
     - IR analysis at both levels with the bump sources named at the top
   * - R11
     - A node unlinked from its level-4 parent by one write and reused as a
       level-1 node by the next write is overwritten before an older lookup
       reads it at level 5. That lookup returns a wrong class with valid
       check bits and no flag.
     - Serious
     - The ordering promise holds per word and level. A node that moves to
       another level is rewritten only after the acknowledgement of the
       write that unlinked it. Stated in the interface specification.
     - ``test=order`` (a level-5 node reused at level 1 under continuous
       lookups, after the acknowledgement)
   * - R12
     - A port equal to a boundary had no defined interval, and the padding
       worked only if a pass means port > boundary. Port 65535 passed the
       0xFFFF padding under the other reading.
     - Moderate
     - A pass is port > boundary, so a boundary is the last port of the
       interval below it. Stated in the interface specification.
     - ``test=ports`` (ports equal to a boundary, 0 and 65535). The padding
       itself is exercised only when ``PORT_BOUNDARIES`` is not 2^n - 1.
   * - R13
     - The plan did not say whether reset keeps the port and protocol
       configuration. A design that clears those flops returns wrong rules
       with no flag after a reset.
     - Moderate
     - Reset clears control state only. Boundaries, offsets and the
       protocol map keep their values. Writes without an acknowledgement are
       repeated.
     - ``test=reset`` (lookups after a mid-traffic reset without reloading)
   * - R14
     - The top's IR analysis had no load for the four partitions, whose
       SRAMs alone draw 48 mW, so both levels could pass while the total
       drop exceeds 3%.
     - Moderate
     - Each partition's total power, SRAMs included, is taken from its own
       sign-off run and applied at its M6 supply pins in the top's analysis.
     - The top's sign-off drop analysis, which counts each partition with
       the 28.17 mW of its own run. It reads 5.73% against 2.5% and is
       listed as open.
   * - R15
     - The top's static drop read 5.73% against its 2.5% share. Each
       partition's 28 mW entered through single-cut stacks from M9 to its M6
       pins, about 19 ohm each, and crowded into the few stacks under each
       bump (2.1 mA in one).
     - Serious
     - M7 straps over each partition cross its M6 supply pins and the M8
       straps, which gives some 270 V6 arrays and 100 V7 arrays a net and
       partition. M9 straps are 1.9 um wide every 6 um, so a pad covers two
       straps of its net.
     - The top's sign-off drop analysis (runs t12 to t14)
   * - R16
     - Flat timing had the partitions' registers 24 to 83 ps ahead of the
       top's own at the slow corner, since the tree builder balanced each
       partition by its view's longest insertion delay. Scan shift missed
       hold by 8.4 ps at FF on ``rst_n``, and the budgets counted from two
       different means.
     - Moderate
     - Each partition pin is delayed by buffers after the tree is built, to
       the partition's mean insertion delay written with its views.
     - Flat timing, both modes and corners, with the mean arrival of every
       instance and of the top
   * - R17
     - The class-word budget of 720 ps sat under the top's need of 724 ps,
       and the budgets' figures were measured while the partitions were
       clocked early, which also misstated the south row's ``rx_in``.
     - Moderate
     - Revision 1 was taken again from flat timing after the clock fix of
       R16, with ``cfg_valid`` budgeted apart from the key and the other
       configuration inputs. The top's layout flow reads a budgeted view of
       the partition, so that it keeps every input within budget, and flat
       timing checks every port of every instance against its budget.
     - Flat timing, slow corner, functional mode
   * - R18
     - Revision 1 gave only the latest arrivals, so nothing held the
       earliest arrival of a port for hold.
     - Minor
     - Every port keeps a least budget of 0 ps at both levels: an input may
       change at the mean clock arrival and an output must hold only until
       then, which covers any path that either side builds.
     - Hold at FF in both levels' sign-off and in flat timing
   * - R19
     - The edge bands and the row channel, which hold the pass-through port
       buffers, had no stacks to the M8/M9 mesh, since M8 straps crossed
       them. With the mesh of R15 the bands' far corners read 4.16%, fed
       along 95 um of M6 from the spine, and with M8 moved out of the bands
       alone the channel's west end read 2.85%.
     - Serious
     - The M8 straps stand every 20 um, clear of both edge bands and the
       channel, so stacks reach the M6 straps there every 6 um.
     - The top's sign-off drop analysis (runs t12 to t14)
   * - R20
     - The row channel was taken as 13.18 um, over the 12-um limit on plain
       channels.
     - None
     - No fault: the rows stand at 8.64 and 107.712 um, so the channel is
       11.862 um. The 8.1-um bands include the core margin.
     - The floorplan check
   * - R21
     - With the top's flops split around each partition's chain, a top flop
       drove each partition's ``scan_in`` pin, while the synthesized netlist
       and the RTL wire it to the port. Equivalence compares the partitions'
       pins with ``scan_enable`` at 0, so sign-off's ``equiv`` and ``rtl``
       checks of run t16 failed on the 16 pins.
     - Serious
     - All 208 top flops of a chain through a partition follow the
       partition's chain, so its scan input stays on its port. The re-stitch
       after the tree ends that segment at the partition's pin (run t17
       closed it onto the port's input buffer and made 16 loops).
     - Sign-off's ``equiv``, ``rtl`` and ``structure`` checks of the top
       (run t19), the scan-shift check
   * - R22
     - The partitions' clock delay did not act in run t16. After the tree the
       partitions lay 9 to 12 ps before the top's mean, below the point where
       a buffer is added, and on global routes 12 to 14 ps before it with no
       buffer to size. Flat timing printed each instance's mean with no bound,
       so the 15.7-ps lag of ``u_dst_high`` in t15 had passed.
     - Moderate
     - On global routes a partition without a delay buffer that lies more
       than 4 ps before the target gets one, sized and kept only if it comes
       nearer. Flat timing fails when an instance's mean lies more than 5 ps
       from the top's, at SS and FF. In run t22 all four lie within 3.4 ps
       at SS, but ``u_dst_low`` sits 8.0 ps late at FF: its clock trunk reads
       later at FF than at SS already on global routes, so no cell at its pin
       meets both corners. That miss stands in the pending list.
     - Flat timing, every run (runs t19 to t22)
   * - R23
     - The budgeted slow view raises each output's delay tables, which give
       the early delay too, so the top's repair sees no hold need at a
       partition output at the slow corner.
     - Minor
     - None in the flow. Hold binds at the fast corner, where the top reads
       the real view, and sign-off and flat timing check hold at both corners
       with the real views. The plan says so.
     - Sign-off hold at both corners, flat timing boundary hold lines
   * - R24
     - The routed repair keeps 5 ps of hold margin, while sign-off's
       extraction moved memory inputs by up to 5.4 ps in runs p9 and t15. It
       also pads with plain buffers, not the hold buffers.
     - Minor
     - None needed while sign-off hold keeps its margin (the routed repair
       found no hold end to mend in the runs since). The plan gives the
       drift by endpoint class and says that the routed repair uses plain
       buffers.
     - Sign-off hold at FF of both levels
   * - R25
     - ``SCAN_CROSSING_FLOPS`` is fixed at 208, which suits only the frozen
       63 boundaries. At 31 boundaries chains 0 to 15 would lie some 16% over
       the mean, and at 15 there are too few top flops.
     - Minor
     - The plan says that the 208 follow from the frozen boundary count. The
       scan-shift and floorplan checks fail on any chain more than 5% over
       the mean.
     - Scan-shift and floorplan checks
   * - R26
     - The hold buffers are ``*xp*`` cells, which the kit's flow bars, so a
       rule broken only next to them would show first at sign-off.
     - Minor
     - None needed while the router and sign-off's DRC stay clean. A
       violation class seen only at these cells would take that size out of
       the hold list.
     - The router's count and sign-off's ``drc`` at both levels
   * - R27
     - The views' mean insertion delay leaves out the port driver, while the
       partition's own sign-off counts a BUFx4 at ``clk`` (some 16 ps at SS),
       so a budget could be counted from two means.
     - None
     - No fault. Both levels count port budgets from the register nearest
       the mean, so the driver's delay drops out, and the top's balancing
       and budgeted view use the same driverless latency.
     - Partition sign-off (158.7 ps mean at SS against the view's 142.9 ps)
   * - R28
     - The documents did not match the scripts: the plan put the top's flops
       around each partition's chain and sized the clock delay "among the
       delay cells", and the interface specification named the partition
       ``p`` where its table uses ``pp``.
     - Minor
     - The plan names BUFx2 to BUFx12f in LVT and SLVT and puts the flops
       after each partition's chain. The interface specification says that
       the chains run through partition ``pp`` and then the spine. The
       hand-off's scan file gives every chain's order and length.
     - The hand-off check of the scan file
   * - R29
     - The clock plan's commit made the floorplan check's rule name a command
       variable that the tools' make include did not yet define, so
       ``make floorplan-check``, and with it CI's layout target, failed with
       "Permission denied" on the check's script.
     - Serious
     - The variable landed in the tools' own commit, and the floorplan check
       runs in the layout program at both levels.
     - ``make floorplan-check``, CI
   * - R30
     - Each memory's clock was set to the early arrival of the registers that
       launch into it, while its own arrival was taken midway between early
       and late. The join tables came 8 to 16 ps (FF) and 18 to 35 ps (SS)
       ahead of their launching registers, which cost every setup path into
       them that much.
     - Minor
     - Both sides are taken midway between early and late. The partitions'
       clock pins, which launch part of T0's and T1's addresses at the top,
       are not counted among the launching registers.
     - The flow's alignment lines and the memory rows of
       ``make hold-breakdown`` (runs p14, t24)
   * - R31
     - The search for an earlier feed of a memory's clock buffer walks up to
       three cells back and could reach the clock port's own net. A memory
       would then be clocked some 60 ps early, or the delay cells meant for
       the top's tree would land ahead of that memory alone.
     - Serious
     - The walk stops below any net that holds a port. The flow log names
       the net chosen for each memory. No check fails on a wrong choice.
     - The flow's alignment lines (runs p14, t24)
   * - R32
     - The feed's routing layers were set with a command of the layout
       program alone, outside the tools folder, so the flow's scripts no
       longer ran in OpenROAD. The port registers' lead is built only by
       that program's tree option, and another tree builder would drop it
       without a word.
     - Minor
     - The layer setting is a hook in the tools folder, which the feed
       sources. The tools' notes name the tree option and say what another
       builder would need.
     - Review of the scripts; the tools' notes
   * - R33
     - The feed's delay cells are set against targets from one trial layout,
       read on the flow's extraction, which takes vias without resistance.
       On sign-off's extraction the trial's partitions sat -1.7 to -0.4 ps
       (SS) and +2.5 to +3.7 ps (FF) from the top's mean, 1.3 ps inside the
       bound at FF.
     - Minor
     - None in the flow: the routed sizing only resizes, and no second layout
       was made to confirm the targets. Flat timing in ``make signoff`` reads
       sign-off's extraction and fails beyond 5 ps.
     - Flat timing on run t24 and on the fresh-clone run
   * - R34
     - The tree builder is asked for a 15-ps lead at every partition
       register that captures a path from a data input port (every input
       but ``clk``, ``rst_n``, ``scan_enable`` and ``scan_in*``). That is 872
       of its 1,575 registers, so the lead moves the mean arrival with them.
       At 15 ps the tree stands in two groups about 11 ps apart at SS, and
       ``rx_in`` hold at FF fell to 7.2 ps in the partition alone.
     - Minor
     - Kept at 15 ps, which left the fewest hold cells of three trials. The
       partition's sign-off and flat timing hold hold at both corners.
     - Partition sign-off hold (run p14), flat timing's hold lines
   * - R35
     - The feed and the top's tree now share only the clock port, so paths
       from the top's registers into the partitions get no reconvergence
       credit (6 to 14 ps in run t22).
     - None
     - No fault: the least margin on those paths is 36 ps of hold at FF.
     - Flat timing's boundary lines
   * - R36
     - The plan, the integration notes, rows R16, R22 and R27 and the
       pending list described the old clock scheme. The feed's nets carry no
       non-default rule, its 89-um legs exceed what a comment said, nothing
       checks that the four pin-to-tap paths stay alike, and a change to the
       feed script does not restart the partition's clock step, which reads
       it.
     - Minor
     - The documents and the pending list follow the new scheme and the
       comment gives the legs. The non-default rule, a symmetry check and a
       split of the feed script are left open; flat timing's per-instance
       offsets show any asymmetry.
     - Hand-off check, flat timing
   * - R37
     - The routed sizing leaves the partitions about 2.8 ps from their mean aim
       at both corners, in opposite directions (SS -9.6 against -6.8 ps, FF
       -1.3 against -4.2 ps on the flow's extraction), since the delay cells
       cannot meet both corners at once, and it only prints the miss. Flat
       timing then reads +2.5 to +3.4 ps at FF, 1.6 ps inside the 5-ps bound,
       and a layout whose wires move beside the feed would first show it there.
     - Minor
     - The routed sizing prints each instance's miss of its aim, which
       predicted t29's flat offsets within 1.2 ps, and stops the flow beyond
       FEED_AIM_GUARD (4 ps).
     - Flat timing in make signoff (run t29); the flow stopped with a guard of
       1 ps on t29's layout
   * - R38
     - With the trims setting missing or blank at the top the partitions' feed
       buffers are not sized at all, while a comment calls that no trim. If the
       buffer list comes back empty the buffers stay as they are without a
       message. The setting's own error messages were not seen to fail on a bad
       setting.
     - Minor
     - Missing trims and empty delay or feed buffer lists now stop the flow,
       and the comment says that a level with partitions must give every trim.
     - The flow stopped on t29's layout with FEED_ROUTED_TRIMS empty, and
       both sizing steps stopped in a session with no library read
   * - R39
     - The floorplan check reads the final layout's port cells in a session of
       its own and parses its output. That path had only been seen to pass, so
       a parse fault could let a port cell outside the band through.
     - Minor
     - The path was seen to fail on two damaged copies of t29's final DEF (a
       cell moved 11.9 um south, and the DEF cut short) and to pass on the
       unchanged copy.
     - Run record Clock feed, insertion delay and hold cells, runs t28 and t29
   * - R40
     - make floorplan-check depends on the placed DEF only and reads the final
       DEF when that file exists. After a new placement without routing it
       reads the previous run's final layout and can pass on stale port cells.
     - Minor
     - The check now takes the DEF of one stage as its prerequisite, the
       placed DEF or with ``FLOORPLAN_STAGE=final`` the final one, reads the
       partition's DEF of the same stage for its chains, and names in its log
       the DEF that it read. No other stage's file is read. A placed database
       older than its stages' inputs is placed again first. make signoff
       checks the final DEFs, and CI the placed partition.
     - make floorplan-check on the placed and on the final DEFs of both levels
       after make layout
   * - R41
     - The port-band edit moves the port's nearest cell without checking that
       it is a movable standard cell, leaves the free site to legalization,
       applies to every north and south port, and runs after the last repair,
       so a functional port's moved cell would go unrepaired until sign-off. In
       t29 nothing was lost (setup 3.962 to 3.966 ps, hold 10.03 ps on the
       flow's extraction).
     - Minor
     - The edit now runs at the end of the placement stage, after its repair
       and legalization, and nothing is moved after routing. Only a placed
       standard cell may move, and any other cell on a port's net outside the
       band stops the flow. Each moved cell is fixed, and its port's net is
       held, so that the repairs of the clock tree, hold, global routing and
       the routed wires buffer behind it and time it with the rest.
     - The edit stopped on a copy of a placed database with one port cell set
       FIRM; sign-off's slack check on the top
   * - R42
     - The moved cells keep their own x, 20 to 28 um along the edge from their
       pins, so scan_in[12]'s port wire runs about 26 um on M4. The check
       accepts cells up to 1 um beyond the 8-um band with no written reason.
       These are test ports shifting at 100 MHz, so no timing is at risk.
     - Minor
     - Each moved cell takes the free legal site nearest its pin in the band.
       The allowance is dropped: a cell is inside its band only when its whole
       outline lies within 8 um of the edge, in the edit and in the check.
     - The edit on a copy of a placed database that left five cells outside
       the band placed all five within 1 um of their pins; the check failed on
       a copy of a placed DEF with one port cell moved 8.93 um from the edge
   * - R43
     - The Makefile restarts routing on a change of the port-band script by its
       own path, not by the level's ROUTED_EDITS_TCL setting, so pointing the
       setting at another script would leave that script's edits out of the
       restart rule.
     - Minor
     - The Makefile takes the routed edits script from the level's
       ROUTED_EDITS_TCL setting and stops when that script is not in the
       repository. Since the edit moved to placement, the same holds for the
       PLACE_EDITS_TCL setting, and the script restarts the placement stage.
     - make stopped with the setting pointed at a missing script
   * - R44
     - The plan's Top and Clocks and scan sections did not describe the port
       cells moved after routing or the per-instance feed buffer sizing with
       trims, the tools' notes did not name either, and the run record put all
       five moved cells in one row.
     - Minor
     - The plan, the tools' notes and the run record now describe them.
     - Review
   * - R45
     - The specification did not say what data an uncorrectable class word or
       join table word yields. With a double error in a class word and a
       single error planted in T0 at the address that the raw bits give, the
       model and the RTL could both be right and disagree on bit 8.
     - Serious
     - Interface, Words and error codes: such a word is used with its data bits as read,
       the lookup goes on at the address that they give, and the word read
       there sets its own source bit.
     - ``test=ecc``, whose sources sequence runs a directed case for each of
       the seven join inputs, with and without an error at the address that
       the raw bits give; three RTL variants that mask a table bit after an
       uncorrectable word each fail it
   * - R46
     - The goals on cells added and removed were set below what their own
       derivation allowed if every freed filler were laid again, and one
       window of freed fillers alone holds about 300 fill cells.
     - Serious
     - The goals stand as set before the first layout. The script puts every
       freed filler that no new cell overlaps back under its own name, so
       only the fillers under new cells count, and sign-off's frozen check
       counts fillers in neither figure.
     - Sign-off's frozen and goals checks on the changed top (record Release 1.2 change)
   * - R47
     - The frozen exception ``u_join.res_data*_DFF_P__*`` also matched the tie
       cells of bits 15:12, which must stay.
     - Minor
     - The exception names the eight tie cells of bits 11:4 one by one, and
       the filler pattern, which matched no change, is gone.
     - Sign-off's frozen check (record Release 1.2 change)
   * - R48
     - The new registers move the top's mean clock arrival by about 0.7 ps at
       SS, above the 0.5-ps trigger, and sizing the feed's cells again would
       change clock cells that the frozen table keeps.
     - Minor
     - Only the partitions' own feed buffers may be sized again, and only for
       a gain. In the change's runs they stayed as released, so the clock
       tree check holds them; a sized one would have to be listed. The flow's
       4-ps guard on each instance's aim still applies, and flat timing judges
       the offsets.
     - Layout log of the change; flat timing on the changed top
   * - R49
     - Runs of new registers inserted by place into chains 0 to 15 would make
       their 208-flop share stale, and a run placed behind a link's hold
       cells could meet a clock 140 ps apart with no hold delay in shift.
     - Minor
     - The runs go into chains 16 to 19 only (606 or 607 flops). The flow's
       constraints leave ``scan_enable`` free, so the repair meets hold on the
       new shift links, and sign-off times shift mode at both corners.
     - Scan shift on the changed top; sign-off's slack check in shift mode
   * - R50
     - The method had no antenna step after the incremental routing, while
       long new nets run beside the tables.
     - Minor
     - The repair on routed wires mends antenna faults that its rounds'
       routing makes (its default). Sign-off gives antennas as not
       applicable, since the kit has no antenna rules.
     - None beyond the repair's own check
   * - R51
     - A start driver sized up by the repair has no room unless a filler
       beside it gives way, so it would be moved.
     - Minor
     - Start cells are held from sizing as well as moving. The repair may
       buffer a start net only where a start endpoint lost slack below its
       margin.
     - Sign-off's frozen check and the goal on moved cells (record Release 1.2 change)
   * - R52
     - Tying a new register to a leaf 10 ps earlier than its stage's status
       register could cost setup, and a window judged at SS alone says little
       about hold at FF.
     - Minor
     - Each new register starts beside its stage's status register and takes
       the leaf and scan enable net of its nearest start register on the
       ungated tree, at most two on a leaf. Setup and hold on every path are
       judged at both corners by the repair and sign-off.
     - Sign-off's slack and clocks checks (record Release 1.2 change)
   * - R53
     - The verification plan tested the class word alone in each partition,
       had no mixed corrected-and-uncorrectable case, no acknowledgement right
       after a lookup with errors in the same table, and no reset with source
       bits in flight.
     - Minor
     - The bench's sources sequence, run within ``test=ecc``, plants single
       and double errors in every word kind of each partition (root entry, a
       node of each bank, class word) and in each table, mixes corrected and
       uncorrectable sources in one lookup, puts lookups with errors one slot
       from clean lookups and acknowledgements, and resets with errors in
       flight. Its own check fails unless it saw each case.
     - ``test=ecc`` on the patched copy; with the release 1.1 RTL it fails
   * - R54
     - The plan said each source bit ORs a word's two status bits (a partition
       ORs four), did not say where the 2-ps and 4-ps margins come from, and
       still gave 208 top flops for every chain.
     - Minor
     - The plan's Release 1.2 change section states both ORs and names the
       released repair and guard as the margins' source. Chains 0 to 15 keep
       their 208.
     - Review
   * - R55
     - The spare registers are SDFHx1 cells kept off the chains, but both
       chain checks count every scan flop of a level. The scan shift test
       compares the flops it flushes with every ``SDF*`` cell in the netlist,
       so the partition shows 1,571 on chains against 1,591 and the top 12,008
       against 12,148 (60 top spares and 20 in each instance). The floorplan
       check faults "20 of 1591 scan flops are on no chain" on the placed
       partition, and CI's layout target runs that check, so CI fails at the
       first landing.
     - Serious
     - The spare registers stay off the chains, so that their inputs stay tied
       and their outputs open. The scan shift test and the floorplan check
       leave out the ``spare_*`` registers by name, print how many they left
       out, and fault on a spare found on a chain.
     - ``make scan-shift`` and ``make floorplan-check`` on runs p17 and t33
       (12,038 flops on the chains, 140 spares apart); each fails on a copy
       with a spare on a chain
   * - R56
     - Both stitching scripts take every ``SDFH*`` instance. If the spares
       exist before the stitch by location, it puts them on the chains. At the
       tree step the stitch by leaf disconnects the SI pin of every scan flop.
       On a spare that pin sits on a dont_touch tie net, so the flow stops on
       odb's guard (ODB-0372), or on ODB-0370 once the registers are held
       again. The plan also lets a later change leave a used spare register
       off the chains "where it needs scan", while the specification asks for
       full scan.
     - Serious
     - The stitch by leaf after the tree takes no ``spare_*`` register, so no
       tie net is disconnected. The spare registers are released from
       dont_touch while the tree is built and held again right after it, and
       the plan says that a change which makes a spare register functional
       links it into a chain, so that full scan holds.
     - The tree step's log and ``make scan-shift`` on runs p17 and t33
   * - R57
     - The top's ten groups of 41 cells hold 60 registers, not the 40 that the
       clock pin cost names. The groups are also sized from release 1.2, but
       that change does not fit them. Its 30 new registers all stood in join
       stages 15 to 19 (4, 6, 6, 7 and 7 bits). The four join-step groups hold
       24 spare registers, and the stages 18 and 19 alone took 14 registers,
       against the 6 in one step's group.
     - Minor
     - The plan gives 60 spare registers at the top and says that a change as
       wide as release 1.2's takes registers from the join-step groups beside
       its own and from the result register's group.
     - The generated table of spare groups (runs p17 and t33)
   * - R58
     - The plan does not define where a group goes. Most cells carry no unit
       name: in release 1.2's placed DEFs, 5,529 of the top's cells and 3,598
       of the partition's are synthesized gates named ``_N_``. The join is one
       module with no step hierarchy, and in the placement without ports its
       121 named cells spread from y 0.9 to 183.6 um. The first placement
       ignores the ports, and the named cells then moved on to the placed DEF:
       ``u_join`` by 16.8 um and ``u_l4.u_destination_port`` by 14.9 um at the
       top, and ``u_node_a`` by 8.4 um in the partition. "Free sites" mean
       nothing before legalization, and the new cells need a supply
       connection, without which the placed stage's flow checks fail on
       supply pins that are on no net.
     - Minor
     - Each group is anchored to named cells of its unit, given as patterns in
       the level's settings (the join steps by their stage registers and
       table), on the placement that the first global placement gives, and
       takes free sites clear of macros, halos, taps, bands, blockages and
       other groups. The new cells get their supply connections.
     - The generated table gives each group's place; in the final layouts the
       partition's groups stand 1.5 to 11.6 um from their units' middles and
       the top's 12.7 to 26.6 um, since the join logic spreads along the
       tables; the flow checks in CI pass
   * - R59
     - "Nothing is moved after routing" means removing the top's
       ``ROUTED_EDITS_TCL``. The Makefile then reads an empty script name, and
       the rule added for R43 stops make at parse time for every target, CI
       included. If the setting stays, the routed repair goes on moving port
       cells after routing, against the plan.
     - Serious
     - The routed-edits setting and its rule leave the Makefile, and the
       placement edit has a setting of its own, which stops make when it names
       a script that is not in the repository.
     - ``make -n ci`` and CI on the release commit
   * - R60
     - Only the first cells that lie outside the band are fixed and have their
       port nets held. First cells already inside it stay free. The tree
       step's repair (up to 40% of buffers), the repairs on global routes and
       the repair on routed wires can then rebuffer those ports, as the repair
       at placement did in release 1.1. The floorplan check in make signoff is
       given the placed DEF, so a first cell added or moved after placement is
       never judged. The check also counts a cell as inside when its inner
       edge lies within the band plus 1 um, so a cell that ends 8.9 um from
       the edge passes, against the plan's rule of the whole outline within
       8 um.
     - Serious
     - At the end of placement every top port's first cell is fixed and every
       port net held, the moved ones and the rest. ``make signoff`` gives the
       floorplan check the final DEFs as prerequisites, CI the placed
       partition, and the 1-um allowance is gone.
     - Floorplan check on the placed and final DEFs of run t33 (no first cell
       outside its band); it failed on a copy of a placed DEF with one port
       cell 8.93 um from the edge
   * - R61
     - The clock port breaks the rule that every top port's first cell stands
       in its band. In release 1.2's layout, the feed's root ``clkfeed_root``
       stands at y 190.75 um, 12.85 um from the north edge. At the end of
       placement ``clk`` has no first cell at all, since its loads are still
       the gates, registers and spares of the top and the four partition pins.
       The edit and the check skip ``clk`` by name, and no document says so.
     - Minor
     - The plan names ``clk`` as the one port without a first cell in its band,
       with the reason: its first cell is the feed's root, which the feed
       places after the tree step.
     - Review of the plan; floorplan check on the final DEF of run t33
   * - R62
     - When counting the chains of a partition, the top's floorplan check
       reads the partition's final DEF whenever one exists. If the partition
       is placed again but not routed, the check counts the previous
       release's chains, the same fault as R40. It matters here, since the
       spares move the partition's chain lengths (R56). The plan's sentence on
       the DEF of the stage applies only to the port bands.
     - Minor
     - The top's check counts the partition's chains in the partition's DEF of
       the same stage, a prerequisite of the target.
     - Floorplan check on both stages of run t33, which names the DEFs it read
   * - R63
     - The plan's own stage table, scaled by the kit's SS tables (SLVT 0.82
       to 0.84 of LVT for BUFx6f to BUFx16f, the new gate about half the
       old), gives about 136 ps on the longest branch and 132 ps on the mean.
       The port's 14.9 ps and the 8.4 ps of wire do not change, so the target
       of 130 ps rests on sharper edges that the plan does not count. Both
       targets are set at SS only. The FF offset follows from each segment's
       SS to FF ratio (release 1.2: feed pins 1.58, partition 1.77, top 1.69;
       kit: SLVT buffers 1.66 to 1.75, LVT 1.76 to 1.88, ICGx1 RVT 2.17,
       ICGx4 SLVT 1.71). The delay cells can do little about it. For each ps
       at SS, the LVT and SLVT BUFx12f differ by 0.032 ps at FF, so 35 to 50
       ps of delay cells shift the FF offset by only 1.1 to 1.6 ps. No project
       check fails on a missed target, so a pending row would name no script.
     - Minor
     - The partition's figure was measured, not derived: 127.6 ps at SS without
       spares (run p16) and 132.8 ps with them (run p17), against 130 ps, which
       stays on the pending list after three attempts. ``make clock-insertion``
       now fails beyond each level's target at SS. The FF offsets are judged by
       flat timing, which passes at both corners (run t33).
     - ``make clock-insertion`` on runs p17 and t33 (fails on the partition's
       target, as listed), flat timing on run t33
   * - R64
     - The documents contradict each other on SLVT. The Power section keeps
       SLVT to critical paths, while the Clock trees section puts every tree
       buffer, clock gate and feed buffer in SLVT. The settings still say
       "SLVT for repair only" and that RVT is read for the RTL's clock gate.
       The stage text calls all five stages LVT while the gate is RVT. The
       SLVT share check counts the 155 and 410 spares as LVT cells, while the
       plan counts spares apart from the logic.
     - Minor
     - The plan's Power section names the clock cells as SLVT by choice and the
       spares as LVT, the settings' comments follow, and the SLVT share check
       gives the whole levels, spares included, against the bar of 25%.
     - The SLVT share check on run t33: 3.2% partition, 18.0% top, 8.9% whole
       block
   * - R65
     - The goal of no cell removed failed on the trial layout: sign-off read
       ``cells_removed`` 4. The change script had destroyed the nets of the
       four tie cells of result bits 15:12, and sign-off counts a cell with no
       connection as removed, although placement and base layers were kept.
     - Serious
     - Each tie cell keeps its net, which loses its load and its wire. The
       plan says so.
     - The change's frozen check and goals, run m4 (``cells_removed`` 0)
   * - R66
     - The release 1.3 bench fails on the patched RTL (overrun run: bits 15:12
       seen 1, expected 0), and the plan named no bench change. The make rule
       takes the bench patch only where it exists, so its absence would pass
       unnoticed.
     - Serious
     - The bench patch predicts the field in every result and the overrun run
       covers the cases of the change. It is committed with the change, and
       the plan's sign-off section names it.
     - The change's bench, coverage and mutants checks; the patched bench
       fails on release 1.3's RTL
   * - R67
     - With the intake as built, a result reports at most 13 drops (a parser
       that sends in every cycle from the first cycle after reset; every
       opening of 14 cycles and 60,000 random patterns gave no more), so the
       hold at 15 can't be reached at the ports and no bench run shows it.
     - Minor
     - The interface and the plan give the bound of 13. The hold at 15 stays
       as the field's rule. A bench of the join chain alone drives its drop
       input through 0 to 20 drops between two result loads, so the hold is
       tested there, and it killed the four mutants that change it; they were
       not proved equivalent at the ports. The top's bench keeps the flood
       from the first cycle after reset, the only case that reaches 13.
     - The join chain's bench (``test=join_drops``, in ``make bench`` and CI);
       release 1.4's hand mutants; the overrun run
   * - R68
     - The plan gave chain 19 as 606 flops growing to 610. It holds 607 in
       release 1.3 and 611 after the change, and still inverts.
     - Minor
     - Figures corrected in the plan.
     - Scan shift on the changed top, run m4
   * - R69
     - The plan set ``nets_rerouted`` at most 50, the configuration 60, and the
       frozen table had no written reason.
     - Minor
     - The configuration takes 50 and a reason.
     - The change's goals, run m4
   * - R70
     - The plan's timing text was wrong twice: a rising drop passes an
       inverter, an AO22 and an AND, not two cells, and five shift links have
       no gate in them, not one.
     - Note
     - Both sentences corrected. Only the first link, from ``res_data[13]``,
       has the later capture clock.
     - Sign-off timing of run m4 in both modes
   * - R71
     - The interface's Reset section listed what reset clears without the
       count.
     - Note
     - The count is in the list.
     - The bench's reset case in the overrun run
   * - R72
     - The plan claimed that the flag equals "count not zero" in every cycle.
       It holds only from reset: a scan load can set them apart until the
       next reset.
     - Note
     - The plan says "from reset". The integration notes already require a
       reset after scan test.
     - Four-state after reset
   * - R73
     - The plan said that the router may reroute a touched net in full and
       that the kept layers come from the first run, while the script routes
       the change on M2 to M4.
     - Note
     - The plan gives the M2 to M4 limit, the trial runs behind it and the
       kept layers as following from it.
     - The change's frozen check, run m4
   * - R74
     - At SS with the 5% derate and 27 ps of uncertainty, the root step into
       bank A's address has +24.6 ps at 800 ps (+113.5 at 888.9 ps). The root
       memory's clock pin is at 126.4 ps and bank A's at 114.1 ps (12.3 ps
       against the path, 5.4 back as reconvergence), the read takes 239.8 ps,
       correction, entry select and the address mux 446.5 ps, and the memory's
       setup 55.0 ps, both memory figures from a typical-only view with its
       10% derate. ``u_node_a.syndrome`` to bank B has +43.7 ps (+132.6),
       launched at 147.7 ps behind the node unit's gate into bank B's clock
       at 110.3 ps. The margin is a tenth of the read, the plan's table gives
       both slacks without calling them estimates, and Sizes and margins
       derives the level loop for 888.9 ps only.
     - Minor
     - The plan marks the loop's figures as estimates that rest on the
       derate and derives the level loop at 800 ps too. The memory clocks
       keep their alignment to the launching registers' mean. Placing them
       for the least of their address and read paths (bank A to
       ``u_node_a`` +51.0 ps, bank B to ``u_node_b`` +62.4 ps) was not
       tried, since the loop meets at 800 ps; it stays the next step if the
       loop's margin falls.
     - Sign-off of ``trie_partition_1250`` and ``trie_partition`` (setup at
       SS); flat timing at each grade (worst path +24.6 ps at 800 ps, in
       ``u_dst_low``)
   * - R75
     - Flat timing at 800 ps on runs p19 and t34 gives a north-row ``rx_in``
       492 ps of its 540 (+48), the port's 400 ps and the path through the
       band cell to the pin, where the partition allows 618. Across the row
       channel a south-row ``rx_in`` needs 270 to 274 ps. A south-row
       ``rx_out`` needs 479 ps of its 504 (+25, the least margin of any port
       at either grade, and 524 of 560 at 888.9 ps on the same wires), where
       the partition allows 586. The plan's table gives +166 and +115 ps,
       which are the whole paths read on the partition's views, as if they
       were margins against the 540-ps budget.
     - Minor
     - The plan quotes flat timing's budget margins for both ports at both
       grades. A repair of ``rx_out`` stays within the cycle, in the south
       band's cells and the partition's output path, since a register
       between a partition and the edge would make the pass-through three
       cycles.
     - Flat timing at each grade (its budget table); the bench's pass-through
       figures (2 cycles at least and at most) in sign-off of every
       configuration
   * - R76
     - The result register drives ``res_*`` through its band cell with
       +260.3 ps against the 320-ps budget at 800 ps (+314.2 ps against 355
       at 888.9 ps), and the credit register drives ``hdr_credit`` with
       +234.4 ps against 360 (+283.3 ps against 400). Hold at these outputs
       is met at FF, where the top's worst is +8.5 ps.
     - Note
     - None needed. The plan gives both figures, and each grade's
       configuration holds its own output budgets.
     - Sign-off of ``mashhad_pcl_1250`` and ``mashhad_pcl`` (setup at SS, hold
       at FF)
   * - R77
     - No hold case fails, and no hold check uses the period, so both grades
       see the same figures. The partition's least hold is +5.9 ps at FF,
       ``rx_in[90]`` into its pass-through register at 0 ps from the mean
       through LVT cells (BUFx2 and HB1xp67) between SLVT tree branches. The
       top's is +8.5 ps. Flat timing at FF gives +8.5 ps at worst and at
       least +15.4 ps at every partition boundary in both modes, with the
       four instances 0.4 to 1.8 ps after the top's mean.
     - Note
     - The plan's repair margins (6 ps on global routes, 5 ps on routed
       wires) cover the 2.4 ps and 5.4 ps that sign-off's extraction took in
       earlier runs, and the repair on routed wires mends the hold misses that
       an SLVT swap for setup makes.
     - Sign-off of every configuration (hold at FF); flat timing fast func
       and fast shift at each grade
   * - R78
     - The partition's two tightest paths at 800 ps carry hold padding that
       FF does not use. ``cfg_data[108]`` into write buffer entry 2 (+13.8 ps
       at SS, the partition's worst) passes HB1xp67, BUFx2 and HB1xp67 for
       83.5 ps at SS and keeps +35.7 ps of hold at FF. The root step of R74
       ends in ``hold2603`` (BUFx2, 39.4 ps at SS) after bank A's address mux,
       which pads the write buffer's short path to ``addr_in[1]`` (+28.9 ps
       of hold at FF) for every source of that pin. Both stand in the final
       layout.
     - Minor
     - The grade's revision 1 gives the configuration data 20 ps more inside
       the partition (budget 565 ps against the key's 585), which the top's
       side leaves with 50 ps to spare. Hold repair keeps its margins, since
       a setup margin on it would also raise the setup repair's aim and the
       SLVT count at the top (R79); padding a short path on its own branch
       ahead of a shared mux is not done. The run record of the grade's last
       layout gives the partition's setup on these paths.
     - Sign-off of ``trie_partition_1250`` (setup at SS, hold at FF);
       ``make hold-breakdown`` and ``make hold-margins`` at the grade
   * - R79
     - The plan keeps SLVT to critical paths and says that the top has no
       room to replace structure with it. Of the top's 3,666 SLVT cells at
       t34, 542 are clock cells (359 tree and delay buffers, 183 ICGx4).
       1,791 of the other 3,124 lie on paths with at least 100 ps of setup
       slack at 800 ps, read with the budgeted partition view, 520 of them on
       no timed functional path. Every repair step may take SLVT, so electrical
       repair's 965 slew buffers and 890 rebuffering cells are SLVT. The share
       is 18.6% at the top (18.0% at release 1.3), 4.7% in the partition and
       10.0% for the block, which leaves the next layout 1,263 cells at the
       top under the bar.
     - Minor
     - Not changed for this grade: the share passes at every level with 6.4
       points to spare at the top, and a swap back to LVT by slack after the
       repair on routed wires, or LVT-only electrical repair, would need new
       layouts of both levels and their sign-off. It stays an open item, and
       the run record gives the share of each level.
     - ``make vt-share`` on the final DEFs (4.7%, 18.6% and 10.0% on runs p19
       and t34)
   * - R80
     - No case fails. At 800 ps the partition draws 30.90 mW and the top
       167.74 mW (27.76 and 150.98 mW at 888.9 ps), with the memories at
       4.45, 2.23 and 5.56 mW. The drop is 0.38% on VDD and 0.37% on VSS in
       the partition against 0.5%, and 2.14% and 2.03% at the top against
       2.5%, so 2.52% of the 3% per rail in all. Sign-off adds the stated
       figure to each memory's own Liberty power, so a join table counts
       9.06 mW and the partition's four memories 27.38 mW against 13.36
       stated, and the drops are pessimistic estimates. Each grade's workload
       runs at that grade's period.
     - Note
     - None needed. The plan scales the memory figures and reports power at
       both clocks. On the same grid the 1.125 GHz drop stays below the
       1.25 GHz one (1.92% at the top on run t33).
     - Sign-off of every configuration (power and IR drop)
   * - R81
     - The locked bench expects every result exactly 20 cycles after its
       issue and every credited header within 21 to 26 cycles. A cycle added
       anywhere from issue to result, such as a register between a
       partition's class output and T0 or T1 or a second root cycle, fails
       every run, and with it the interface's latency and the bound of 13
       drops per result that rests on those 20 cycles (R67). Runs under the
       credit rule give 25 cycles and the overrun run 27, the worst over all
       runs against 30, so the plan's four cycles for wires are three. The
       plan's fallback for loop cycle 1, prefix counts in the node word's
       reserved bits, changes the node format that the interface fixes.
     - Minor
     - The grade's section says that 800 ps is closed within the present
       stages and node format, by structure inside a cycle, placement, SLVT
       and the memory clocks. The latency text gives three cycles to the
       bound over every run.
     - The bench runs of every configuration (``test=workload`` 25 cycles,
       ``test=overrun`` 27); the lock check
   * - R82
     - The plan revises the grade's partition set once from flat timing at
       800 ps, but sets no bound that keeps the same layout within the
       1.125 GHz revision 1. A 1.25 GHz budget holds at both grades only from
       *b* less 88.9 ps up to *b* less *d*, where *b* is the 1.125 GHz
       budget and *d* the cut in the top port budget on its path (45 ps on
       the receive bus, 40 ps on ``rst_n``, ``scan_enable`` and ``scan_in``,
       else 0). Splitting
       t34's margins as revision 0 did gives ``rx_out`` 532 ps (the top needs
       479, the partition allows 586). A top laid out against it may take
       105 ps from a south-row pin to the port, which needs 577 ps at
       888.9 ps against 560, so flat timing at 1.125 GHz fails while every
       path meets. The same split gives ``scan_out`` 406 ps, and the
       partition may then take 394 ps to its pin where the 1.125 GHz set
       allows 199, so the partition's 1.125 GHz sign-off fails.
     - Serious
     - The plan gives each group's band, and the revision takes every budget
       inside it: ``key_*`` and the other ``cfg_*`` 561 to 650 ps,
       ``cfg_valid`` 511 to 600, ``class_*`` 631 to 720, ``rx_in`` 511 to
       555, ``rx_out`` 471 to 515, ``rst_n`` and ``scan_enable`` 491 to 540,
       ``scan_in`` 571 to 620, ``scan_out`` 601 to 690. The scaled set lies
       inside, and t34's flat figures leave room inside every band. With the
       1.125 GHz revision 1 at 600 ps on ``cfg_addr``, ``cfg_data`` and
       ``cfg_target`` and 560 ps on ``rst_n`` and ``scan_enable``, their
       bands are 511 to 600 and 471 to 520, and the grade's 522 ps on
       ``rst_n`` and ``scan_enable`` lies 2 ps above the latter (Partition
       budgets, 1.25 GHz grade).
     - Flat timing at each grade against its own set; sign-off of
       ``trie_partition`` and ``trie_partition_1250`` (port budgets)
   * - R83
     - The plan, the flow constraints and the partition's 1.25 GHz
       configuration cite a 1.25 GHz section of the partition budgets
       document that does not exist, and the configuration calls the scaled
       set revision 1 of the grade, set from flat timing. It is the 1.125 GHz
       revision 1 scaled by 0.9. Read as a revision, the planned one from
       flat timing at 800 ps would be a second, and no per-port figures stand
       behind the present set.
     - Minor
     - The budgets document gets a section for the grade with the scaled
       set as its starting set, the bands of R82, and after the one revision
       the flat figures at 800 ps that the flat timing check writes for each
       grade. The configuration's heading follows it.
     - Review of the partition budgets document; the budget table of flat
       timing at 1.25 GHz
   * - R84
     - The partition's mean insertion at SS is 130.3 ps on run p19 against
       130 ps, the same at both grades, so the clock insertion check fails at
       each grade, while the pending row still gives 132.8 ps of run p17. The
       top's mean of 248.9 ps meets its 255 ps, and flat timing puts the four
       instances 0.5 to 2.5 ps after the top's mean at SS and 0.4 to 1.8 ps at
       FF, within the 5-ps bound.
     - Minor
     - The pending row follows the grade's next layout. Run p20's tree came
       out at 122.9 ps at SS, within the target at both grades, so the row
       left the pending list.
     - ``make clock-insertion`` at each grade; flat timing at each grade
   * - R85
     - A chip that timed the faster part with the 1.125 GHz constraints or
       views would miss 88.9 ps on every path unseen, and the plan's Speed
       grades section does not say how the two parts are handed off.
     - Note
     - The integration notes give one set for each grade, with the same GDS,
       abstract, netlist and scan file, and Liberty, parasitics and
       constraints from that grade's sign-off run. The manifest names the
       grade, and the read-back judges each set against its grade's report.
       The plan's section points to them.
     - ``make handoff-check`` at both grades
   * - R86
     - The interface gives ``clk`` as 1.125 GHz only, and the plan's Main
       figures give 888.9 ps, so the specification of the faster part names
       no clock of its own outside the Speed grades section.
     - Note
     - Both name the two grades, 888.9 ps and 800 ps. Every port rule stays
       in cycles, so the bench is unchanged.
     - Review of the documents; the bench runs of every configuration
