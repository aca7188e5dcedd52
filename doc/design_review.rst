Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A
second set of cases (D1 to D4) came from a later reading of the plan and the
requirements. A third set (P1 to P9) was worked through the change after RTL
freeze that drives every SRAM pin from a register of its own, adds a fetch
cycle to S4 and keeps pending inserts for three advances. A fourth set (C1
to C11) was worked through the clock's move to the southwest corner (the
spine, the branch points, the SRAM leaves and the pin move) by a reviewer who
had no part in it, on the plan and on the estimates of the trial layout of
run R18. That corner entry was given up, and the rows say which findings
still apply. A fifth set (K1 to K6) was worked through the second corner
entry, the feed to the hub of commit e1e3636, by a reviewer who had no part
in it, on the plan, the change and the layouts of runs R24 to R26; that entry
was taken back for release 1.1. A sixth set (L1 to L10) was worked through
the entry of release 1.2, the same feed with each of R26's failures mended
(trials R35 to R37 and the change up to them), by another reviewer who had
no part in it, each with a failing case taken from the trial layouts. A
seventh set (M1 to M13) was worked through the change that release 1.2's run
R44 carries (room for far clock delay cells, the B-step's own rounds) by a
reviewer who had no part in it, on the change and the logs of trials R42 and
R43 and of the replayed B-step rounds. Row E1 is a fault of the RTL found
after that layout, mended by a functional ECO. Where a case found no fault, the row
gives the reason and the evidence, with severity "none". Each row gives the
failing case, its severity, the fix (or why there is none) and the test or run
that shows it closed. Test names are the bench's runs (``tb/``), and runs are
recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Pending inserts were aged in cycles. A cold table with four new
       strings in one group holds the front for the writes, so the group
       that read its row before the first write reaches allocation after the
       entries have expired, misses, and gives the same string a second
       identifier. An export back-pressure hold does the same.
     - high
     - Entries are aged in front advances (two after allocation, three
       since the fetch cycle, see P2), and the
       group in S5 refreshes its pending compare during every hold. Sixteen
       entries, of which the re-read leaves at most two groups' inserts
       live.
     - Directed cold-start case with one name on lanes 0 and 1 a cycle
       apart, with and without ``export_ready`` low; RTL assertions on the
       queue; the bench's check that no string changes identifier.
   * - R2
     - Inserts were costed at one cycle, but a new string needs a header and
       ``ceil(n/16)`` data words on the one export write port, and nothing
       kept a one-beat name's bytes after its group moved on.
     - high
     - The group holds in S6 for ``1 + ceil(n/16)`` cycles a new string,
       and its bytes come from its own S6 registers and the staging.
     - All-new bursts of 32-byte names and 128-byte URIs, export compared
       word for word; the workload's ``throughput_pct``.
   * - R3
     - Staging claimed at acceptance. Two declarations with three-beat URIs
       back to back need four staged beats before the first URI's hit or
       miss is known.
     - high
     - Beats are staged as they pass S6, where strings are in order and a
       new string is exported during its own hold, so one string a lane is
       ever staged.
     - Directed case with ``wsse`` and ``wsu`` declarations of 81 and 82
       bytes, new and then known.
   * - R4
     - ``xml:lang`` resolved as unbound, since the prefix ``xml`` is never
       declared.
     - medium
     - Identifier 0 is reserved for the XML namespace, written by the sweep
       and never exported; ``xml`` resolves to 0 when nothing else binds it.
     - Directed case with ``xml:lang``, ``xml:space`` and an explicit
       declaration of the XML namespace URI.
   * - R5
     - A clear in mid-traffic swept the table under live strings, so a
       pending insert landed after the sweep and stacks kept old
       identifiers.
     - high
     - The clear drains the block first, then empties the stacks, sweeps
       and restarts the counter.
     - Clear in mid-traffic with inserts pending and export back-pressured.
   * - R6
     - The SRAM supply rings are closed by their obstructions on met1 to met4
       and reachable only from met5, which was empty.
     - high
     - met5 carries supply straps only, in the chip grid's pattern, landing
       on every met4 strap and each macro ring.
     - ``grid``, ``macros`` and ``lvs`` in the first whole sign-off; IR run
       with sources at the strap ends.
   * - R7
     - Utilization counted the empty channels, hiding a lane region at 69 to
       75%.
     - high
     - Utilization is taken over the area open to cells, channels blocked
       except the capture bands.
     - The layout check script at every placement; congestion map in
       ``runs/``.
   * - R8
     - The middle channel had to carry the export write bus and a lane's
       capture logic, about 200 wires, against 88 met3 tracks in 60 um.
     - medium
     - The middle channel is 120 um wide.
     - Wire count per channel at the first placement and global route.
   * - R9
     - The macro pin map was wrong, and macros flush with the core edge left
       output pins up to 340 um from any cell, beyond their 27.6 fF.
     - medium
     - Pin map corrected; a channel of at least 60 um round the macro
       block; a capture flop across from each output pin.
     - ``electrical`` at the first routed run; the layout check script.
   * - R10
     - The cell ceiling of 160,000 lets synthesis reach 240,000 cells.
     - low
     - None: the figure is a ceiling, and the size is held by choosing
       ``LANES`` at the first synthesis.
     - First synthesis record in ``runs/``.
   * - R11
     - No limit on clock insertion delay (4.5 ns) or skew (0.7 ns), and the
       sign-off's own figures leave out the SRAM clock pins.
     - low
     - None in the limits; an own script measures both over every sink,
       SRAM pins included, at every corner.
     - Clock script at the first clock tree.
   * - D1
     - ``<a xmlns="urn:x"><b xmlns=""/></a>``: the empty URI was interned
       and pushed as a binding, so ``b`` came out in a namespace named by the
       empty string.
     - medium
     - A zero-length URI pushes a "none" binding, which resolves an
       unprefixed element exactly as no declaration does.
     - Directed case in the bench; the model follows the specification.
   * - D2
     - Port budgets assumed that the port registers are clocked when
       ``clk`` reaches the pin, which leaves 0.78 ns for an output after
       4.5 ns of insertion delay and needs hold buffers on 1,072 inputs.
     - high
     - Port delays count from the mean clock arrival at the registers
       (``at_mean_arrival``), and the latency at each corner is given to
       the chip as an integration requirement.
     - ``sdc`` and ``slack`` in sign-off; :doc:`integration`, Port timing.
   * - D3
     - A clear arriving in the middle of a multi-beat URI, or between a
       declaration's prefix and its URI, hung the drain or split the string
       across the clear.
     - high
     - During a clear a lane with an open URI or declaration stays open
       until that string's last beat, and only then closes.
     - Directed clear cases in the middle of a URI and of a declaration.
   * - D4
     - After a clear the host could not tell reused identifiers from old
       ones, since a later lane's hit can leave before the new string's
       result and old exports may still be unread.
     - high
     - After the sweep the block stays closed until the export buffer has
       been read empty and the host has written RESUME.
     - Directed clear case with export back-pressure; RESUME after polling
       STATUS.
   * - P1
     - The change adds 2,105 registers (24,571 to 26,676 in synthesis,
       standard-cell area 0.837 to 0.891 mm2), most of them in the fetch
       stage (386 bits a lane), the fetch row registers (116 a lane) and the
       384 table pin registers. At detailed placement in the frozen outline
       the cells grow by 3,896 and 0.108 mm2, so utilization on the 2.03 mm2
       open to cells goes from 56.5% to 61.9%, outside 55 +- 3, and the
       layout check fails.
     - high
     - The RTL is kept. The 55% of the requirements is the figure at RTL
       freeze, met there (about 54%, run R02). For later placements the
       layout check holds utilization between 52% and 62% as a routability
       bound (:doc:`floorplan`, Outline and utilization).
     - The layout check at detailed placement, which CI runs (60.6% in runs
       R15 and R44).
   * - P2
     - A set with one way left, a new string of it in group t, and a second
       new string of it in group t+3, which is in fetch while the first is
       written and so read its row before the write. Group t+2 holds with new
       strings of its own, so the second string's pending compare in S5 is
       refreshed during that hold, one advance later than before the fetch
       cycle.
     - none
     - None needed. An entry lives for three advances, through that
       refresh. With two, the second string takes the way and overwrites the
       first. The case then fails at d = 3 with the holding group ahead, and
       nowhere else.
     - Directed run, window cases (d = 0 to 10, alone, behind an 11-cycle
       hold, and with a holding group ahead); ``pending_live_limit``.
   * - P3
     - A group held in fetch. The macro outputs go unknown 1 ns after every
       edge, so the row read where the group left S4 is on the outputs only
       in its first fetch cycle. Captured later from the macros, the group
       would see an empty row and intern a known string again.
     - none
     - None needed. The fetch row register takes the outputs in the first
       fetch cycle, and the capture register selects it for a group that
       held. A copy that always captures from the macros fails the first
       window case.
     - Directed run, window cases at d = 3; ``capture_keeps_own_row``.
   * - P4
     - A table write asked for in the last hold cycle would reach the macros
       at the advance edge, where the group in S4 takes the read that it
       captures. Port 0 would write instead, and port 1 would read the row
       being written.
     - none
     - None needed. Writes are asked for only in hold cycles 1 to k, and the
       release needs a hold cycle without one, so the last write lands at the
       end of hold cycle k+1 at the latest. Port 1 also skips every write
       edge. A copy released without the k+1 rule fires
       ``insert_lands_inside_hold``. The macro model's warning on a read and
       a write of one address at one edge appears only at the first edge of
       each run, before the reset reaches the pin registers.
     - Directed run, hold cases: STALL grows by exactly max(C, k+1) for a
       lone new empty, 4-, 16- and 20-byte string and for full groups;
       ``insert_lands_inside_hold`` and ``capture_reads_own_row``.
   * - P5
     - Export room granted a cycle late (w = 1, fewer than 27 free words)
       and a lone new empty string. The specification had the engine wait
       for room and then ask for the table writes, which gives
       w + max(C, k+1) = 3 hold cycles. The RTL asks for the table write in
       hold cycle 1 whatever the room and holds max(w + C, k+1) = 2 cycles,
       so STALL differed by one from the text.
     - low
     - The specification gives the RTL's rule (:doc:`spec`, Reads and inserts
       on the table): the table writes are asked for in the first k hold
       cycles whether or not room has been granted, and the group is
       released after max(w + C, k+1) cycles. The captured re-read follows
       the last write under both readings.
     - Directed run, hold cases with the export buffer nearly full: 2 cycles
       for the empty string and 3 for a 4-byte name, which shows w = 1.
   * - P6
     - The export read is registered, so two words are in flight between
       issue and the queue, and ``export_ready`` can fall with the queue full
       and both in flight. A word is also freed when its read is issued but
       read from the macro an edge later, so with the buffer full a new
       group might write that address first.
     - none
     - None needed. A read is issued only while the queue's words and the two
       in flight come to fewer than four. The earliest write to a freed
       address is granted in the next cycle and lands two edges later, one
       edge after the read. A reader that leaves the launched word out fires
       ``export_queue_never_overflows``.
     - Directed run, export patterns (``export_ready`` high 1 in 2, 1 in 3,
       3 in 4, 1 in 5, 2 in 7 and 8 in 9, 40 new names each); the bursts with
       ``export_ready`` held low; ``export_queue_never_overflows``.
   * - P7
     - A clear whose drain ends with a group in fetch only, or whose wait for
       RESUME ends with a word between the export macros and the queue. A
       sweep write, one edge later with the registered pins, landing on a
       group that reads the table.
     - none
     - None needed. ``front_empty`` includes the fetch stage, and the
       buffer's empty includes the launched and arriving words. The first
       beat after a sweep is accepted at the edge where the last sweep write
       lands at the earliest, and passes S1 to S3 before it reads.
     - Clear and reset runs (clear with the export held, RESUME after the
       drain, resets in traffic); ``sweep_lands_on_empty_front``.
   * - P8
     - A hit reaches the result register in cycle 12, the limit, where it
       took 11 before the fetch cycle. The floorplan's timing budget and the
       README gave 11 cycles, and the specification gave the pending queue
       16 entries where it holds four slots of one entry a lane (12 at three
       lanes).
     - low
     - None in the RTL. The limit is met with no cycle to spare, so no later
       change can add a front stage. The floorplan's budget and the README
       give 12 cycles, the specification gives the queue as built, and R1
       gives the window of three advances.
     - Workload run, ``hit_latency_cycles`` 12 (the run fails above 12).
   * - P9
     - Four lanes, where port 1 of table copy B reads for lane 3 and skips
       the write edges. The bench's runs use three lanes, so CI never
       exercises it.
     - none
     - None needed. The nine runs that the bench had then pass from a copy
       with the top's and the bench's lane count set to 4 (throughput 99.98%,
       hit latency 12), the new directed cases included. The later run
       ``reset_access`` was not run so.
     - The nine runs at ``LANES`` = 4, outside CI.
   * - C1
     - Insertion delay at ss with the clock at the southwest corner. The
       farthest tap is 4,925 um along the trunk, behind two buffers and six
       inverters. On R18's estimates the latest sink came at 5.30 ns, and
       R15's estimates read 0.615 ns above its sign-off, which projects
       4.69 ns against 4.5.
     - high
     - The pin's buffer was made to drive only the first spine inverter, and
       the SRAM feeds were kept short (C2); the ECO's extraction then read a
       latest sink of 5.11 ns and a mean of 4.30 ns. Not fixed: the entry
       stays at the middle of the west edge, listed in signoff/pending.
     - Run R18.
   * - C2
     - The SRAM leaves' feeds added 330 to 375 um of wire to tree nets that
       also clock registers, which made those registers 0.2 ns late (latest
       5.10 to 5.30 ns on R18's estimates, skew 0.96 ns).
     - high
     - Feeds within 150 um, the nearest one where none is within reach. With
       that, on the release 1.0 trunk (run R20), one SRAM leaf still came
       0.25 ns after the latest register, so the leaves are not in release
       1.1 and the finding does not apply to it.
     - Run R20.
   * - C3
     - A clock gate copy, placed at the middle of its register in a full
       capture band, was legalized 435 um away. Its ``sdlclkp_1`` then drove
       a 447 um gated net with a 2.10 ns slew at ss, and its register was
       the latest sink at both corners (ff skew 0.81 ns). The same placement
       rule stood in release 1.0.
     - high
     - A copy stands on its register nearest the middle. One that
       legalization moves more than 40 um hands its registers to the nearest
       copy of the same gate within 120 um, or becomes ``sdlclkp_4``, and the
       gates are then held in place (before they were, a copy moved 613 um in
       a later legalization of R18). Tried in R20 and taken back with the SRAM
       leaves; release 1.1 keeps release 1.0's rule, and its sign-off slew
       check and own clock check show whether any copy slipped.
     - Runs R18 and R20; the sign-off's slew check and the own clock check
       of the release run (R19).
   * - C4
     - The leaves' reach was measured from their planned place. One leaf was
       legalized 330 um away and ended 629 um from its feed.
     - ordinary
     - The second choice of feed measures from the legalized place (R20);
       not in release 1.1, which has no SRAM leaves.
     - Run R20.
   * - C5
     - A chain's head ``clkbuf_16`` drove legs of up to 1,300 um, past its
       line in the plan's table (0.73 ns of slew on the estimates, about
       0.82 ns with the measured wire resistance).
     - ordinary
     - Applies to the corner trunk only. The release's chains start with a
       ``clkbuf_4`` root beside the pin and a ``clkinv_16`` head.
     - The sign-off's slew check of both steps, release run (R19).
   * - C6
     - The corner trunk's spine saves little OCV: about 0.34 ns on the
       unshared part between the earliest and the latest sink, against 0.36
       ns before, because insertion grew by about as much. At ff a path from
       a lane tap to the far north tap needs about 0.71 ns of data delay for
       hold.
     - ordinary
     - Applies to the corner trunk only. Recorded in the floorplan's Clocks
       section as part of why the entry was not moved.
     - Run R18.
   * - C7
     - The plan took 0.16 ohm/um for the trunk. R15's sign-off parasitics
       read 0.38 ohm/um on legs of 900 um or more and up to 2.4 ohm/um on
       short ones, and the stage table is about 0.1 ns optimistic for a chain
       of equal stages.
     - low
     - The plan gives the measured resistance and the table's conditions.
     - This document.
   * - C8
     - Tap padding cannot come within 60 ps as the plan said: the smallest
       delay cell is 0.30 ns and a cell goes in only at 75% of the delay
       missing, so a tap stays up to 0.40 ns early (0.25 ns in R18).
     - low
     - The plan states the real bound; the ECO's leaf padding takes up the
       rest.
     - This document; own clock check of the release run (R19).
   * - C9
     - The second choice of feed could take a leaf's own output, a loop that
       stops the SRAM's clock, or another leaf's output.
     - low
     - Nets driven by a leaf are never feeds (R20); not in release 1.1.
     - Run R20.
   * - C10
     - Some chain inverters are planned inside blocked channels and were
       legalized up to 433 um away, so that a leg grew to 1,150 um.
     - low
     - None. The legs stay within the slew limit (0 pins over at sign-off
       in R15, whose band chains are placed by the same rule).
     - The sign-off's slew check of both steps, release run (R19).
   * - C11
     - Polarity of every path, feeds from a gated net or from outside a tap,
       the case of no feed in reach, the corner trunk's spine net (0.29 ns
       slew), and the slots of ``clk`` and ``rst_n``.
     - none
     - None needed. Every path has an even number of inverters, a feed must
       reach a tap without a clock gate above it, and the pins are clear of
       the corner keep-out and of each other.
     - Clock stage logs of R18 and R20.
   * - K1
     - The feed from the corner (commit e1e3636): the layout check runs on
       the detailed placement, where ``clk`` still holds the hub's slot, so
       its new rule for the corner fails every build (x + y = 1,056 um
       against 40).
     - high
     - The rule follows the stage: the hub's slot on the detailed
       placement, the corner on the final layout, and CI's form checks both
       (see L6).
     - Layout check of run R41.
   * - K2
     - Eighteen register clock pins came to 257 ps of slew at tt against the
       sign-off's 150 ps: the repair after the tree moved their registers up
       to 590 um from their leaves (table copy A macro 1's
       ``port1_address[7]`` from (2139.9, 1564.0) to (1989.5, 2001.9) um).
       The own clock check measures no slew, and the B-step may not move a
       register.
     - high
     - That repair moves no cell (holding registers, gates and tree cells
       in place instead, runs R28 and R29, broke hold in the ECO), and the
       own clock check reads the register clock-pin slew at tt.
     - Trial R35 (farthest register 220.8 um from its leaf), sign-off's
       clocks check and own clock check of run R41.
   * - K3
     - The feed's variation is not taken off port paths: ``export_ready`` to
       the export queue saw its launch at the hub 0.860 ns after the pin and
       its capture 0.778 ns after it, with no reconvergence credit, so port
       paths pay about 0.08 ns on the shared part against 0.04 ns before,
       more than the 0.024 ns left on the ECO's extraction.
     - medium
     - Input ends short of setup get a later leaf at the clock stage and in
       the ECO, bounded by the hold of what their registers capture, and
       every stage now judges port paths against the reference register
       that sign-off picks (see L1 and L2).
     - Sign-off's setup of run R41, port groups of run R41.
   * - K4
     - The integration notes of that change kept release 1.0's latencies
       (3.48, 1.93, 1.30 ns) where the layout gives 3.839, 2.146 and 1.452
       ns, and the pin map kept ``clk`` at 1,056 um.
     - medium
     - The notes describe the layout of the release they come with: for
       release 1.2 the pin map and latencies of run R41.
     - ``doc/integration.rst``.
   * - K5
     - The in-place retiming of an SRAM leaf destroys the wire of the
       feeding buffer's input net too, here a tap net of 679 um and 184
       sinks, whose stage then read 0.02 ns less than when the cell was
       chosen.
     - low
     - None. The router reroutes whole nets, so a new cell's input pin
       takes its net's whole wire with it; the ECO times the stage again on
       its next extraction, and the clock check measures it on the
       sign-off's parasitics. The retimed SRAM pins stayed inside the
       registers' window in runs R26 and R41; R41's earliest sink is an SRAM
       leaf that was not retimed.
     - Own clock check of runs R26 and R41.
   * - K6
     - The plan said the chain inverters stand at most 1,300 um apart, but
       capture band 0's chain has legs of 1,609 and 1,728 um behind an
       inverter placed 433 um off its path (the trunk's worst slew, 0.463 ns
       at ss), as in release 1.0 (C10); and it called the trunk's wire rule
       part of a signed-off layout, which it was not.
     - low
     - The plan's Clocks section states what was measured; the wire rule
       went with the corner entry.
     - This document.
   * - L1
     - Every stage read the constraints before its wires were known, so
       ``at_mean_arrival`` chose the port budgets' reference register on
       zero-wire timing, while sign-off reads them after its parasitics. On
       trial R37's extraction the worst ``export_ready`` end read +0.038 ns
       that way and -0.036 ns with the constraints read again; R26's ECO saw
       +0.024 ns where sign-off saw -0.033 ns.
     - high
     - The clock stage, the global route and both ECOs read the constraints
       again once the wires are estimated or extracted.
     - Trial R40 and run R41 (setup at ss).
   * - L2
     - The feed is shared by every sink, but port paths get no reconvergence
       credit for it: the late-against-early spread on the shared part is
       0.081 ns at ss against 0.038 ns with the pin at the hub, so every
       ``clk`` port path pays about 0.043 ns more (0.018 ns of hold at ff).
     - medium
     - Accepted as the cost of the entry, and stated in
       ``doc/floorplan.rst`` with each port group's worst slack; the ends
       short of margin get a later leaf within their registers' setup and
       hold.
     - Port groups of run R41 (``make port-groups``).
   * - L3
     - The clock stage judged a later leaf's hold on placement estimates,
       which moved up to 50 ps from the extraction on one leaf, with a
       30 ps guard.
     - medium
     - The clock stage's guard is 80 ps; the ECO keeps 30 ps on its
       extraction.
     - Trial R40.
   * - L4
     - The ECO's pads were bounded before legalization, which then put 19
       cells over 12 rows from their place in trial R37, one 381.7 um, and
       hold fell to -0.495 ns.
     - high
     - A pad legalized more than 40 um from the driver that it feeds comes
       out again. Taking one out can make a launching leaf early again
       (R39: -0.511 ns at an export SRAM); a recheck of every pad after the
       take-back, at every corner, mended that on a replay but is not in
       release 1.2, whose layout met hold without it (R40: +0.052 ns).
     - Trials R39 and R40, run R41.
   * - L5
     - Only the repair after the tree was kept from moving cells; the
       global route's repair still moved 79 registers by more than 10 um in
       trial R36, at most 38 um.
     - low
     - None: those moves are short, and the own clock check and sign-off
       judge the clock-pin slew at tt.
     - Run R41 (clock-pin slew at tt).
   * - L6
     - The layout check's corner rule followed the feed's instance name, so
       a final layout without the feed passed it.
     - medium
     - The rule follows the stage that the target names (``NRU_STAGE``),
       and ``test-check-layout`` sees the routed rule refuse the detailed
       placement, where ``clk`` still holds the hub's slot.
     - ``make test-check-layout``.
   * - L7
     - ``delay_input_leaves`` failed on an empty timing query, kept a pad
       whose ends gained nothing, and had no latency bound.
     - low
     - Empty results take the guard, a pad must gain 5 ps on its ends, and
       a later leaf stays within 0.1 ns of the latest sink. An end whose
       worst path starts at a register is still not looked at.
     - Trial R40.
   * - L8
     - The hold set of a padded leaf left out the clock gates under it.
     - low
     - The gates count with the registers.
     - Trial R40.
   * - L9
     - ``scripts/port_groups.tcl`` ran under no target, and its ring group
       held the clock and test ports.
     - low
     - ``make port-groups`` runs it on the sign-off's parasitics, with the
       groups as the constraints list them.
     - Run R41.
   * - L10
     - The copies' rejoin ran at the clock stage and the global route but
       not in the ECO, whose routed repair can rebuild logic too; a missing
       original was not caught.
     - medium
     - The ECO joins copies again after its routed repair, and a missing
       original stops the stage.
     - Trial R40 (0 joined in the ECO, 0 copies unlike their original).
   * - M1
     - The room made beside a far delay cell let every cell within 40 um
       move unless its master was a clock cell by name. Buffers of the gated
       trees are ``buf_16`` and the like, so a leaf driver, the delay
       cell's own driver included, could move after the leaves were
       balanced.
     - high
     - Cells that drive a clock (by the timer) and the driver itself are
       held, as are registers and held cells.
     - Run R44 (own clock check).
   * - M2
     - Trial R42's own clock check ran without sign-off's parasitics and
       read 1.476 ns of skew, which nobody had explained.
     - medium
     - That reading used the viewer's own extraction, which reads about a
       quarter of the clock nets' capacitance. On the sign-off's parasitics
       of R42 (``--only slack,electrical``) the check passed at every
       corner, 0.555 ns at ss.
     - Trial R42, run R44.
   * - M3
     - A retiming of a feed that drives several leaves never applied to the
       case that it was written for: that feed's second load is a tree
       buffer.
     - low
     - Withdrawn; the retiming takes feeds with one load, as before.
     - Run R44.
   * - M4
     - A later leaf's delay is sized from arrivals read before other leaves
       were retimed, and a retimed feed may land above the mean.
     - low
     - None yet: every retimed feed has one load, so no other leaf moves
       with it, and the own clock check judges the latest sink.
     - Run R44 (own clock check).
   * - M5
     - Delay cells in front of SRAM leaves keep hold at ff alone, while an
       SRAM's hold is worst at ss (trial R39).
     - medium
     - Open. The feed retiming checks every corner; the pads do not, to keep
       the pad choices that trial R42 verified. Sign-off's hold check covers
       every corner.
     - Run R44 (sign-off hold at every corner).
   * - M6
     - A delay cell given room could be pushed out again by a later
       legalization in the ECO.
     - medium
     - A kept cell is held in place (FIRM) from then on.
     - Run R44.
   * - M7
     - The B-step's own rounds have not run as written: trial R43 needed
       none, and the replay used another repair.
     - medium
     - Open. Their routing without a capacity limit is proved on the replay
       only.
     - Run R44 (B-step log).
   * - M8
     - A B-step round that loses setup is kept, not undone, and pins left
       over raise no error in the step itself.
     - medium
     - Open. The rounds stop when setup falls below the tolerance or pins
       grow, and ``nru_b``'s sign-off judges what is left.
     - Run R44 (``nru_b`` sign-off).
   * - M9
     - The B-step's hold figure came from a query that names no scene,
       which reads the first scene alone (slow, func), so a miss at ff
       could stop the rounds unrepaired.
     - high
     - The hold figure is the worst over every mode and corner.
     - Run R44.
   * - M10
     - The router's violation count keeps only the last route's figure.
     - low
     - None: each count is taken after a route of the whole design's
       remaining faults, and sign-off's DRC runs on the final GDS.
     - Run R44 (sign-off DRC).
   * - M11
     - ``round_route_options`` had no plain default, so the B-step failed
       without the tool options file.
     - low
     - An empty default in ``eco/bstep.tcl``.
     - Run R44.
   * - M12
     - Texts overstated the replays: the zero-adjustment replay was stopped
       at its global route, and setup fell from +0.067 to +0.034 ns rather
       than staying.
     - low
     - The tools notes and the run record say what each replay showed.
     - ``runs/r42_r44_corner_release.rst``.
   * - M13
     - The B-step's figures before the ECO are taken in the first long-net
       pass, so they would come late if no long-net layers were set. The
       last sizing mends sized an inverter down (``inv_8`` to ``inv_6``),
       though the B-step's settings keep the A-step's inverters at their
       size.
     - low
     - Open. The long-net layers are always set; the sizing mends choose
       from the cell's own family without that exclusion.
     - Trial R43.
   * - E1
     - A register write whose sixth byte is sampled up to two ``ring_clk``
       edges after ``rst_n`` falls, or which a core reset cuts before the
       core performs it. The node kept its request through the reset, so
       the core performed it afterwards and the register read the written
       value instead of 0; a CLEAR cut so was reported as a completed write.
     - high
     - The node drops a request that the core has not acknowledged while
       its copy of ``core_ready`` is low. The frozen RTL stays as it is, and
       ``eco/mend.patch`` and the ECO stage ``eco/mend.tcl`` carry the change
       (one and2 before the request flop).
     - Bench run ``reset_access``, which fails on the frozen RTL in every
       trial; ``request_dropped_in_core_reset``.
