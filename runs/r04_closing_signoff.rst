R04: closing round and the second whole sign-off
=================================================

The closing round (commits f32d588 and 8cc105e) made the routed ECO time on
the sign-off's calibre parasitics and via resistances, repair hold and
removal in the shift and capture modes as well, keep every port buffer, and
calibrate the placement and global-route wire estimates (0.31 fF/um, measured
from the sign-off's parasitics by ``scripts/wire_rc.py``). Its trial builds
are summarised here; the layout below was then rebuilt from commit 18d4f1f and
signed off whole with ``--record`` (``runs/signoff.csv``).

==============================  ===============  ===============
item                            R03              R04
==============================  ===============  ===============
setup func ss / tt / ff (ns)    -0.635 / +1.81   -0.730 / +1.57
                                / +2.54          / +2.41
hold func ss / tt / ff (ns)     +0.03 / -0.018   +0.13 / +0.05
                                / -0.037         / +0.005
removal, test modes             -0.712 ns        met
slew / capacitance pins over    151 / 8          27 / 5
ports without a buffer          3                0
clock slew at tt                172 ps           125 ps
antenna                         0                1 net
router violations, DRC, LVS     0, 1, pass       0, 0, pass
hold buffers (own script)       1.86%            1.15%
clock latency / skew, ss (own)  5.37 / 0.51 ns   6.88 / 0.86 ns
==============================  ===============  ===============

What passes in R04: lock, design, bench, coverage (100% of lines, 98.4% of
branches), mutants (28 of 30, 20 of 20), gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power (261 mW at
tt_025C_1v80), ir (0.63%), drc, lvs, corners, parasitics, clocks, sdc,
constrained, exceptions and goals (throughput 99.98%, hit latency 11 cycles).

What fails, each listed in ``signoff/pending`` with its figure:

- setup at ss_100C_1v60 in func mode, -0.730 ns at 149 endpoints, from
  ``u_allocator.s6_new`` to the SRAM address pins. The re-read select of the
  table's address comes from the front's advance, which depends on the S6
  hold, so one cycle holds the allocation flop, the hold logic, the select and
  the wires to all twelve macros. Across the trial builds the worst path moved
  between this one, the capture registers into S5, and ``export_ready`` into
  the clock gates of the export words, whose gated clock arrives 2.4 ns before
  the registers' mean. Registering the re-read select is an RTL change that was
  not made in this round.
- slew and capacitance on buffers that the ECO adds and then routes longer
  than its estimate (27 and 5 pins).
- one antenna violation on a met4 net into an SRAM address pin, left by the
  ECO's reroute after antenna repair.
- the project's own clock check: 6.88 ns insertion delay and 0.86 ns skew at
  the slow corner (limits 4.5 and 0.7 ns). Calibrating the tree builder's
  wire estimate to the sign-off's capacitance made the tree deeper and slower
  (R03: 5.37 ns on the sign-off's mean register arrival). The fast corner
  passes (2.53 ns, 0.28 ns).

Checks of the project on R04: equivalence of the routed netlist with the RTL
passes, the scan shift simulation flushes all 32 chains (longest 789), and the
four-state run leaves no control output unknown after reset. The layout check
passes all floorplan items (55% target, 56.5% measured on the open area, die
3,175 by 2,117 um) but its chain trace stops in chain 24 and misses 2,365 scan
flops, which the scan simulation shows shifting; that trace fault is listed.

For the B-step, ``scripts/bstep_counts.tcl`` on this layout with the
sign-off's parasitics counts 50 pins whose transition exceeds 0.8 ns at
ss_100C_1v60 (worst 2.33 ns, the ECO buffers above) and 3 hold endpoints
within 20 ps of failing at ff_n40C_1v95. The electrical check found no SRAM
output pin over its Liberty load limit (the 27.6 fF of finding R9); the load
of each output pin was not printed separately.

Lines of the sign-off report (before the pending list was written)::

    FAIL  antenna      0 of 1 items passed, 159 s
            fail nets: 1 nets break an antenna rule: net43089 on met4 at
            u_core.u_table.g_copy[0].g_macro[1].u_sram.u_macro/addr1[1] (ratio 626.00, at most 400.00)
    FAIL  electrical   19 of 28 items passed, 342 s
            fail slew/func/ss_100C_1v60: 27 pins over; worst load_slew54589/A 2.326 ns (at most 1.2)
            fail capacitance/func/ss_100C_1v60: 5 pins over; worst load_slew54579/X 456.2 fF (at most 353.4)
    FAIL  slack        71 of 72 items passed, 347 s
            fail setup/func/ss_100C_1v60: -0.72991 ns (at least 0), u_core.u_allocator.s6_new[0]$_DFFE_PP0P_/Q
            to u_core.u_table.g_copy[0].g_macro[1].u_sram.u_macro/addr0[5]; 149 of 50007 endpoints miss
    PASS  ir           2 of 2 items passed, 657 s
    PASS  mutants      2 of 2 items passed, 822 s
    PASS  lvs          10 of 10 items passed, 990 s
    PASS  drc          3 of 3 items passed, 1487 s
    SIGNOFF FAIL nru (not signed off): 26 passed; failed: antenna, slack, electrical
