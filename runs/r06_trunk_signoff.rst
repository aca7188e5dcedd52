R06: registered SRAM pins, the clock trunk, and the third whole sign-off
=======================================================================

This round took the A-step's R04 misses to their causes. The RTL now drives
every SRAM pin from a register of its own and has a fetch cycle in S4 (hit
latency 12, the limit), the export queue's words are plain registers, and the
pending window is three advances (commits 153befe, 2569c23, 3919d82, reviewed
in ``doc/design_review.rst`` rows P1 to P9). The clock is a trunk of inverter
chains from a pin at the middle of the west edge to 26 taps, with the clock
gates copied to 120 um squares of their registers and delay cells in front of
early chains (``flow/trunk.tcl``, derived in ``doc/floorplan.rst``). The ECO
runs rounds of extraction and repair after its reroute (run R05). The whole
flow and sign-off ran from a clean checkout of commit 7a77103 with
``make signoff THREADS=8 SIGNOFF_ARGS=--record``.

Three trunk builds were judged at the tree stage before this one: the clock
pin on the north edge (6 inverters to the lane region's south end and 5.4 ns
estimated), delay cells shared behind one root per group of taps (padding one
chain moved the others, skew 1.3 ns), and small delay cells (``clkbuf_1``)
driving the chain heads (a 0.25 ns cell gave 0.9 ns). The first routed
trunk read much faster in the sign-off's timing than in the flow's, because
its nets had the same names as their driving instances and lost their
parasitics; they are now named apart. Two further tries overflowed global
routing at the west mouths of the capture bands and were dropped: taps of
their own for the SRAM clock pins, and plain flops behind muxes in place of
the enable flops.

Lines of the sign-off report (``build/signoff/nru``)::

    OPEN  electrical   25 of 28 items passed, 351 s
            fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew104480/A 1.61 ns (at most 1.2)
    OPEN  slack        71 of 72 items passed, 408 s
            fail setup/func/ss_100C_1v60: -0.93512 ns (at least 0), u_core.g_stage[2].u_capture.q[352]$_DFF_P_/Q
            to u_core.u_allocator.u_s5_row_part.q[44]$_DFF_P_/D; 27 of 57284 endpoints miss, by 2.165 ns in all
    FAIL  clocks       23 of 24 items passed, 1048 s
            fail port_skew/func/ss_100C_1v60/clk: 0.52584 ns (at most 0.5),
            u_core.g_lane[1].u_lane_back.u_result_queue.buffer_count[0]$_DFF_PP0_/CLK at 2.947, mean 3.473; 3 of 2468 port registers over
    SIGNOFF FAIL nru (not signed off): 25 passed; failed: clocks; open: slack, electrical;
    not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check reads "not applicable" in a clone that has no locked limits
beside it; CI's function run compares the lock. ``--record`` renewed
``runs/signoff.csv``.

==============================  ======================  ======================
item                            R04                     R06
==============================  ======================  ======================
setup func ss / tt / ff (ns)    -0.730 / +1.57 / +2.41  -0.935 / +1.71 / +2.62
setup endpoints missing, ss     149                     27
worst setup path                s6_new to SRAM addr0    capture payload to S5
hold, worst (ns)                +0.005 (ff)             +0.043 (ff)
slew / capacitance pins over    27 / 5                  2 / 0
antenna nets                    1                       0
port-register skew, ss          within 0.5 ns           0.526 ns, 3 registers
clock latency / skew, ss (own)  6.88 / 0.86 ns          3.74 / 1.06 ns
synthesized cells               73,955                  76,863
IR drop                         0.63%                   0.75%
power, tt                       261 mW                  318 mW
coverage lines / branches       100% / 98.4%            100% / 98.5%
mutants                         28 of 30, 20 of 20      29 of 30 (1 equivalent), 20 of 20
drc, lvs, equiv, gatesim        pass                    pass
==============================  ======================  ======================

The project's own checks in the same run: the layout check passes every item
but utilization (60.6% of the open area against 55 +- 3, listed), hold
buffers take 0.69% of the cell area, the flow gate agrees with the sign-off,
the scan shift simulation flushes 32 chains (26,676 flops, longest 857), and
the clock check passes latency (3.74 ns ss) and fails skew (1.06 ns ss, from
the export SRAM clock pins at 2.68 ns to 3.74 ns). Equivalence of the routed
netlist with the RTL was inconclusive in this run: the unpaired search found
no partner for the 2,288 clock-gate copies. With registers paired and copies
of a clock gate standing for their original (commit aa61eab), the equivalence
checker proved the same netlist equal, register by register.

What stays open, each in ``signoff/pending``: setup at ss (the capture
stage's payload into the allocator's S5 registers through nets detoured round
a macro at the west mouth of the capture bands, and ``export_ready`` into the
enable flops of the export queue), two slew pins on the same detours, the
port-register skew of three result-queue counters, the clock skew of the own
check, and utilization after the RTL change. The B-step's run is recorded in
``runs/bstep_eco.rst``.
