R05: the ECO's own rounds, the gate's extraction and the chain trace
=====================================================================

R04's sign-off left 27 pins over the slew limit, 5 over the load limit and one
antenna net, all from the routed ECO. The ECO repaired slew and load on the
extraction it read at its start and then rerouted, but checked nothing after
the reroute. The buffers it added were timed on straight estimates of their new
nets, while the detailed router took some of those nets round a whole macro,
because the capture band between the two copy A rows is full at its west
mouth (``load_slew54598`` to ``load_slew54589``: 153 um apart, estimated
0.05 pF, routed 1.38 mm and 0.45 pF). The antenna net was missed because the
router's own check counts the driver's diffusion on met4 (its limit read
3,135) where sign-off's checker does not (400).

The ECO now runs up to three rounds after its first reroute. Each round
extracts both corners with the calibre rules into every scene, counts slew,
load and fanout faults, and counts antennas with the router's check and with
sign-off's checker on a DEF (``scripts/antenna_check.tcl``). It then repairs
on that extraction, puts a buffer beside each gate that sign-off's checker
still finds, and routes again. Faults left fail the stage unless the pending
list holds the sign-off's row for them. The functional constraints also get a
mode of their own, since defining the test modes had emptied the functional
one. The rounds read::

    eco: 27 slew, 1 capacitance and 0 fanout violations
    eco: round 1: 25 slew, 5 capacitance, 0 fanout violations; 0 antenna nets by the router, 1 antenna pins by sign-off's checker
    eco: round 2: 11 slew, 0 capacitance, 0 fanout violations; 0 antenna nets by the router, 0 antenna pins by sign-off's checker
    eco: round 3: 4 slew, 0 capacitance, 0 fanout violations; 0 antenna nets by the router, 0 antenna pins by sign-off's checker

The layout was rebuilt from the start with ``make gds THREADS=4`` and checked
with ``signoff run signoff/nru.toml --only slack,electrical,antenna`` (R04's
layout rebuilt at the same commit as the baseline, since the flow repeats it
exactly).

===============================  ======================  ======================
item                             R04 layout              R05
===============================  ======================  ======================
setup func ss / tt / ff (ns)     -0.730 / +1.572         -0.544 / +1.574
                                 / +2.406                / +2.408
hold func ss / tt / ff (ns)      +0.129 / +0.050         +0.128 / +0.050
                                 / +0.005                / +0.005
setup, hold shift and capture    +2.321, +0.005          +2.321, +0.005
slew pins over, ss / tt          27 (2.33 ns) / 9        5 (1.48 ns) / 0
capacitance pins over, ss        5 (456 fF)              0
antenna nets                     1 (626 / 400)           0
flow gate hold at ff (ns)        -0.044                  +0.005
===============================  ======================  ======================

The flow gate now extracts as the sign-off does and reads the constraints
after the parasitics, since the port budgets count from the registers' mean
clock arrival. It read -0.544 / +2.408 ns setup and +0.128 / +0.005 ns hold at
the slow and fast corners, the sign-off's figures to the picosecond.

The layout check's chain trace knew buffers by a list of names, which missed
``bufbuf_8`` at the start of three chains and ``bufbuf_16`` at the end of another. It now tells buffers
and inverters by their Liberty function and traces all 32 chains and every
scan flop on the placed and the final layout.

What is still open: 5 pins over the slew limit at ss_100C_1v60, on nets from
the west logic into the west part of that capture band, which the router
takes round macro copy A[0] or A[2] (about 1.7 mm for 230 um). Sizing cannot
shorten them, and two more rounds, or routing those nets first, left 3 to 5
and cost up to 0.9 ns of the ECO's own setup, so the rounds stay at three. The fix lies in
routing room at that mouth (floorplan or global-route capacity). Setup at
ss_100C_1v60 still fails (-0.544 ns, now from ``export_ready``). DRC, LVS and
the rest of the sign-off were not run on this layout.
