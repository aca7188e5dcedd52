Runs
====

One row a run that decided something; the record of each is beside this
file. Slack is the worst over modes and corners as the run measured it (the
flow's own estimate for R01 and R02, the sign-off's for R03 to R06).
Area is standard-cell area without fill.

===  ============================  =======================  ========  ========  =========  ========  ===========  ==========
run  commit and stage reached      what it decided          WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC markers  area (mm2)
===  ============================  =======================  ========  ========  =========  ========  ===========  ==========
R01  679dd1f, synthesis            ``LANES`` = 3            n/a       n/a       n/a        n/a       n/a          0.84
R02  c53c8fa, detailed placement   floorplan and channels   +0.83     0         n/a        0         n/a          1.05
R03  c308a1d, GDS, whole sign-off  GDS merge fault, misses  -0.635    -1.55     -0.712     0         1            1.13
R04  18d4f1f, GDS, whole sign-off  closing round            -0.730    -12.8     +0.005     0         0            1.21
R05  9185845, GDS, slack, antenna  ECO rounds, gate         -0.544    -9.75     +0.005     0         n/a          n/a
R06  7a77103, GDS, whole sign-off  SRAM pins, clock trunk    -0.935    -2.17     +0.043     0         0            1.41
===  ============================  =======================  ========  ========  =========  ========  ===========  ==========
