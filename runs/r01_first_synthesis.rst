R01: first synthesis and the number of lanes
============================================

The first synthesis of the whole RTL (slow corner, registers kept, instantiated
clock gates kept, one module kept per unit for counting) was run at
``LANES`` = 4 and 3 on the RTL of commit 679dd1f with the work in progress on
the front stages. Counts are cells after mapping, SRAMs included, from
``make synth-units`` (``scripts/unit_cells.py``).

=====================  ===========  ===========
unit                   4 lanes      3 lanes
=====================  ===========  ===========
whole block            100,304      74,230
registers              32,516       24,574
lane back end (each)   7,570        7,500
hash stages (each)     6,190        6,210
splitter (each)        3,210        3,230
allocator and queue    not kept     6,270
input buffer           4,336        3,241
register file          2,084        2,084
cell area, SRAMs out   1.118 mm2    0.837 mm2
=====================  ===========  ===========

A lane costs about 20,500 cells and the shared part about 18,000, so four
lanes come to 100,300, twenty percent over the planned 80,000, and three lanes
to 74,200. Three lanes come nearest 80,000, so ``LANES`` is set to 3.

The floorplan agrees. At four lanes the outline that gives 55% on the open
area was 3,237 by 2,158 um, 6.98 mm2, at the 7 mm2 limit before any repair or
clock tree area. With three lanes the macro block sets the height and the lane
region shrinks, so the die has room under the limit.

With three lanes, copy B of the table serves lane 2 alone, and port 1 of its
macros is idle. The export buffer, the insert engine and the allocator are
unchanged.
