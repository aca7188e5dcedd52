Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A
second set of cases came from a later reading of the plan and the
requirements. A third set (P1 to P9) was worked through the change after RTL
freeze that drives every SRAM pin from a register of its own, adds a fetch
cycle to S4 and keeps pending inserts for three advances. Where a case of that
set found no fault, the row gives the reason and the evidence, with severity
"none". Each row gives the failing case, its severity, the fix (or why
there is none) and the test or run that shows it closed. Test names are the
bench's runs (``tb/``), and runs are recorded in ``runs/``.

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
   * - C1
     - ``<a xmlns="urn:x"><b xmlns=""/></a>``: the empty URI was interned
       and pushed as a binding, so ``b`` came out in a namespace named by the
       empty string.
     - medium
     - A zero-length URI pushes a "none" binding, which resolves an
       unprefixed element exactly as no declaration does.
     - Directed case in the bench; the model follows the specification.
   * - C2
     - Port budgets assumed that the port registers are clocked when
       ``clk`` reaches the pin, which leaves 0.78 ns for an output after
       4.5 ns of insertion delay and needs hold buffers on 1,072 inputs.
     - high
     - Port delays count from the mean clock arrival at the registers
       (``at_mean_arrival``), and the latency at each corner is published
       to the chip as an integration requirement.
     - ``sdc`` and ``slack`` in sign-off; :doc:`integration`.
   * - C3
     - A clear arriving in the middle of a multi-beat URI, or between a
       declaration's prefix and its URI, hung the drain or split the string
       across the clear.
     - high
     - During a clear a lane with an open URI or declaration stays open
       until that string's last beat, and only then closes.
     - Directed clear cases in the middle of a URI and of a declaration.
   * - C4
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
       standard-cell area 0.837 to 0.891 mm2). At detailed placement in the
       frozen outline the cells grow by 3,896 and 0.108 mm2, so utilization
       on the 2.03 mm2 open to cells goes from 56.5% to 61.9%, outside
       55 +- 3, and the layout check fails. The parent commit gives 56.5% in
       the same flow, as R04 did.
     - high
     - Open, the RTL is not changed here. About 0.08 mm2 of placed cells must
       go to come back to 58%, and the outline is frozen. Most of the growth
       is the fetch stage (386 bits a lane), the fetch row registers (116 a
       lane) and the 384 table pin registers, 256 of them write data, with
       their buffers. One way is to keep S4 at two cycles and shorten the
       re-read select's path with copies, beside each table copy, of the
       registers that the hold is made from. This has not been tried.
     - The layout check at detailed placement, which CI runs. It fails at
       61.9% on the change and passes at 56.5% on its parent.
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
       and a lone new empty string. The specification has the engine wait
       for room and then ask for the table writes, which gives
       w + max(C, k+1) = 3 hold cycles. The RTL asks for the table write in
       hold cycle 1 whatever the room and holds max(w + C, k+1) = 2 cycles,
       so STALL differs by one from the text.
     - low
     - Reword the specification: the table writes are asked for in the first
       k hold cycles whether or not room has been granted, and the group is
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
       sweep write, now one edge late, landing on a group that reads the
       table.
     - none
     - None needed. ``front_empty`` includes the fetch stage, and the
       buffer's empty includes the launched and arriving words. The first
       beat after a sweep is accepted at the edge where the last sweep write
       lands at the earliest, and passes S1 to S3 before it reads.
     - Clear and reset runs (clear with the export held, RESUME after the
       drain, resets in traffic); ``sweep_lands_on_empty_front``.
   * - P8
     - A hit now reaches the result register in cycle 12, the limit, where
       it took 11. The floorplan's timing budget still gives 11 cycles, the
       README shows R04's 11, and the specification gives the pending queue
       16 entries where it holds four slots of one entry a lane (12 at three
       lanes).
     - low
     - None in the RTL. The limit is met with no cycle to spare, so no later
       change can add a front stage. The floorplan budget and the queue size
       in the specification are to be corrected, the README figure with the
       next run record, and R1 is updated here.
     - Workload run, ``hit_latency_cycles`` 12 (the run fails above 12).
   * - P9
     - Four lanes, where port 1 of table copy B reads for lane 3 and skips
       the write edges. The nine runs use three lanes, so CI never exercises
       it.
     - none
     - None needed. All nine runs pass from a copy with the top's and the
       bench's lane count set to 4 (throughput 99.98%, hit latency 12),
       the new directed cases included.
     - The nine runs at ``LANES`` = 4, outside CI.
