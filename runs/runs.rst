Runs
====

One row a run that decided something; the record of each is beside this
file. Slack is the worst over modes and corners as the run measured it: the
flow's own estimate for R01, R02, R45 and R46 (R45 and R46 on the first
global route), the sign-off's for R03 to R06, R15, R16,
R19, R22, R26, R31, R34, R41, R44 and R47, the sign-off's ``--only slack,electrical,clocks`` for
the trials R07 to R14 (``--only slack,electrical`` for R42), as reported with the run for R17, and the ECO's own
extraction for the trials R18, R21, R24, R25, R27 to R30, R32, R33, R35 to R40
and R43
(R23 and R35 after their tree, R38 on the filled layout's estimates). R10
changed no figure. The records are r07_routed_eco_trials.rst,
r15_final_signoff.rst, r18_corner_clock.rst, r19_release_1_1.rst,
r23_r30_corner_clock.rst, bstep_eco.rst (R33), r34_release_1_1.rst,
r35_r41_corner_entry.rst, r42_r44_corner_release.rst and
r45_r47_ring_mend.rst.
Area is standard-cell area without fill.

===  ============================  ========================  ========  ========  =========  ========  ===========  ==========
run  commit and stage reached      what it decided           WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC markers  area (mm2)
===  ============================  ========================  ========  ========  =========  ========  ===========  ==========
R01  679dd1f, synthesis            ``LANES`` = 3             n/a       n/a       n/a        n/a       n/a          0.84
R02  c53c8fa, detailed placement   floorplan and channels    +0.83     0         n/a        0         n/a          1.05
R03  c308a1d, GDS, whole sign-off  GDS merge fault, misses   -0.635    -1.55     -0.712     0         1            1.13
R04  18d4f1f, GDS, whole sign-off  closing round             -0.730    -12.8     +0.005     0         0            1.21
R05  9185845, GDS, slack, antenna  ECO rounds, gate          -0.544    -9.75     +0.005     0         n/a          n/a
R06  7a77103, GDS, whole sign-off  SRAM pins, clock trunk    -0.935    -2.17     +0.043     0         0            1.41
R07  340ce4d+, ECO trial           routed repair in ECO      -0.133    -0.908    +0.043     0         n/a          n/a
R08  340ce4d+, ECO trial           clock leaf padding        -0.0895   -0.336    -0.007     0         n/a          n/a
R09  340ce4d+, ECO trial           typical corner in ECO     -0.083    -0.225    -0.018     0         n/a          n/a
R11  340ce4d+, ECO trial           sign-off extraction       -0.553    n/a       n/a        0         n/a          n/a
R12  caecc4c, ECO trial            B-step routed repair      -0.108    -0.403    +0.051     0         n/a          n/a
R13  771a93d+0920d28, ECO trial    input-port leaf delays    +0.013    0         +0.051     0         n/a          n/a
R14  0920d28+, ECO trial           smaller leaf delay cell   n/a       n/a       n/a        0         n/a          n/a
R15  e87392f, both steps, whole    A-step PASS, B-step OPEN  +0.013    0         +0.051     0         0            1.41
R16  b3923d9, B-step, whole        B-step PASS               +0.012    0         +0.030     0         0            1.42
R17  a320578, both steps, release  release 1.0 as released   +0.012    0         +0.030     0         0            n/a
R18  853154e and trials, ECO       clock entry at corner     -0.217    -6.89     +0.031     0         n/a          n/a
R19  39dcf3d, A-step, release      B-step lost with machine  +0.013    0         +0.051     0         0            1.41
R20  04dcb28, ECO trial            SRAM leaves, taken back   n/a       n/a       n/a        0         n/a          n/a
R21  R19 + ECO change, trial       SRAM pins to later nets   +0.004    0         +0.051     0         n/a          n/a
R22  39dcf3d, A-step to lvs        stopped for R26           +0.013    0         +0.051     0         n/a          n/a
R23  pin moved early, trial        placement changed         -9.231    -728      +0.050     42        n/a          n/a
R24  e1e3636 tree, ECO trial       corner feed               +0.042    0         +0.051     0         n/a          n/a
R25  e1e3636 tree and ECO, trial   SRAM leaves in place      +0.024    0         +0.051     0         n/a          n/a
R26  e1e3636, A-step, release      A-step FAIL, stopped      -0.033    -0.176    +0.051     0         0            1.39
R27  R25 + 39292c4, B-step trial   B-step move limit         +0.034    0         +0.031     0         n/a          n/a
R28  115dd16 without buffers       held registers            -0.096    -0.18     -0.488     0         n/a          n/a
R29  115dd16, trial                buffer feed, stopped      +0.077    0         -0.297     0         n/a          n/a
R30  b4eb341, ECO trial            SRAM leaves in place      +0.017    0         +0.051     0         n/a          n/a
R31  b4eb341, A-step, whole        A-step PASS, skew met     +0.006    0         +0.051     0         0            1.41
R32  b4eb341, B-step trial         B-step move limit         -0.018    n/a       +0.031     0         n/a          n/a
R33  9800f0b, B-step trial         B-step sizing mends       +0.019    0         +0.031     0         n/a          n/a
R34  154ae0e, both steps, release  release 1.1               +0.006    0         +0.031     0         0            1.41
R35  corner trial                  repair moves no cell      -0.284    -6.20     -0.263     0         n/a          n/a
R36  corner trial                  later leaves, hold bound  -0.133    -0.66     +0.030     0         n/a          n/a
R37  corner trial                  far pads, port reference  -0.026    -0.34     -0.495     0         n/a          n/a
R38  corner trial, to the fill     clock-gate copies joined  -0.329    -13.44    -0.089     0         n/a          n/a
R39  corner trial                  take-back costs hold      +0.078    0         -0.610     0         n/a          n/a
R40  cca5b6c's flow, ECO trial     release 1.2 candidate     +0.065    0         +0.052     0         n/a          n/a
R41  cca5b6c, A-step, release      A-step PASS, skew 0.705   +0.069    0         +0.052     0         0            1.39
R42  R41 + ECO change, trial       room beside far pads      +0.062    0         +0.051     0         n/a          n/a
R43  R41 + B-step change, trial    B-step own rounds         +0.067    0         +0.030     0         n/a          n/a
R44  789fe8b, both steps, release  nru_b fails record only   +0.087    0         +0.051     0         0            1.39
R45  mended rtl/, global route     new RTL does not route    -14.714   -1762.5   -0.137     9,336     n/a          n/a
R46  R45 + tree repair, trial      congestion stays          -4.418    -978.2    -0.137     3,934     n/a          n/a
R47  6b8ad20, both steps, release  mend as functional ECO    +0.087    0         +0.051     0         0            1.39
===  ============================  ========================  ========  ========  =========  ========  ===========  ==========

Releases
--------

A release is a commit whose clean ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` passed both steps; the other rows are candidates
that did not get there. No tag is kept.

=========  =======  ========  ======================  ======================  ==========================================
release    commit   run       A-step (nru)            B-step (nru_b)          open
=========  =======  ========  ======================  ======================  ==========================================
1.0        a320578  R17       SIGNOFF PASS (30)       SIGNOFF PASS (31)       own clock skew 0.726 ns; clock entry
candidate  39dcf3d  R19, R22  SIGNOFF PASS (30)       no verdict (lost)       own clock skew 0.726 ns; clock entry
candidate  e1e3636  R26       SIGNOFF FAIL            not run                 setup, clock-pin slew, equivalence
candidate  b4eb341  R31, R32  SIGNOFF PASS (30)       ECO fails (R32)         B-step; clock entry; clean release run
1.1        154ae0e  R34       SIGNOFF PASS (30)       SIGNOFF PASS (31)       clock entry (middle of the west edge)
candidate  cca5b6c  R41       SIGNOFF PASS (30)       ECO leaves faults       own clock skew 0.705 ns at ss; B-step
candidate  789fe8b  R44       SIGNOFF PASS (30)       FAIL on record (30)     eco_cells_changed 6 against the recorded 75
1.2        6b8ad20  R47       SIGNOFF PASS (31)       SIGNOFF PASS (31)       none
=========  =======  ========  ======================  ======================  ==========================================
