R02: first placement at three lanes
===================================

The first full pass through detailed placement at three lanes, on the RTL of
commit c53c8fa, with ideal clocks at ss_100C_1v60, 280 ps setup uncertainty
and 5% derates (flow stages 1 to 10, eight threads).

Global placement first read 10.7 ns of negative slack, on unbuffered
high-fanout nets such as a lane's back-end valid into the 32 binding-stack
entries. Repair of fanout and slew, then timing repair, and the
timing-driven detailed placement closed it:

==================  ==========  ===========
stage               WNS (ns)    TNS (ns)
==================  ==========  ===========
global placement    -10.74      -1,522.7
design repair       -10.19      -198.6
timing repair       -1.62       -42.2
legalized           -0.92       -17.5
detailed placement  +0.83       0
==================  ==========  ===========

The worst remaining setup path runs from the S1 register of lane 1 through
the hash digest into S2, at +0.83 ns. The die is 3,175 by 2,117 um
(6.72 mm2), the placed cells 1.05 mm2, and the area open to cells 2.04 mm2,
about 54%. The 32 scan chains hold at most 789 flops. A global route made for
the report has no overflow; 2% of the die lies above 100% of its tracks, at
worst in copy A's capture band near (1408, 1559).

Wires through the channels between the macro rows, at the middle of each
column, from the global-route guides, against the tracks of the channel:

======================  ======  ===========  ===========  ==============
channel                 height  met1 tracks  met3 tracks  nets, columns
======================  ======  ===========  ===========  ==============
south outer             64.2    188          94           34, 35, 43
between rows 3 and 4    66.5    195          97           102, 75, 4
middle                  121.7   357          178          93, 51, 66
between rows 1 and 2    66.5    195          97           126, 89, 0
north outer             60.0    176          88           83, 24, 35
======================  ======  ===========  ===========  ==============

The densest channel is copy A's inner one, with 126 nets on met1 and 70 on
met3 against 195 and 97 tracks, so the 60 um channels are wide enough and the
middle channel has half of its tracks free. Not run here: the clock tree
beyond a first untuned pass, routing, and every sign-off check other than the
early one.

``r02_congestion.png`` beside this record is the congestion map of this
placement (demand from net boxes over met1 to met4 supply in 20 um tiles,
drawn by ``scripts/placement_maps.py``): the hot spots are copy A's capture
band and the mouths of the channels on the west side of the macro block.
The worst placed path from the report, abridged::

    stage 10_detail: setup wns 0.825 ns, tns 0.00 ns
    Startpoint: u_core.g_front[1].u_splitter.u_s1.q[496]$_DFF_P_
    Endpoint: u_core.g_front[1].u_hash_stage.u_s2.q[341]$_DFF_P_
    slack (MET) 0.825
