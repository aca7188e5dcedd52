Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A
second set of cases came from a later reading of the plan and the
requirements. Each row gives the failing case, its severity, the fix (or why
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
     - Entries are aged in front advances (two after allocation), and the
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
