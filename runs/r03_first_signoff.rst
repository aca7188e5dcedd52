R03: first routed layout and the first whole sign-off
======================================================

The first layout routed to GDS (flow of commit c308a1d, synthesis to merged
GDS in 2 min 40 s on eight threads) went through a whole sign-off run with
``--record``. Global routing had no overflow (28% of the tracks used), the
router left no violation and antenna repair left none. The flow's own timing
after the ECO read -0.10 ns setup and +0.008 ns hold at the slow corner.

The sign-off read worse: its parasitics come from the kit's calibre rules,
which give the wires far more capacitance than the flow's estimate and the
platform's extraction rules.

=======================================  =====================================================
item                                     sign-off figure
=======================================  =====================================================
setup, func, ss_100C_1v60                -0.635 ns, 9 endpoints, insert engine to SRAM ``din0``
hold, func, tt and ff                    -0.018 and -0.037 ns, ``name_data[70]`` into S0
removal, shift and capture, ss           -0.712 ns, ``rst_n`` into the core reset synchroniser
slew, func, ss                           151 pins over 1.2 ns, worst 2.29 ns at SRAM ``din0``
capacitance, func, ss                    8 pins over, worst 448 fF
port buffers                             3 ports without one (``ring_in_data[3:4]``, ``scan_in[27]``)
clock slew, tt                           172 ps at 200 of 24,571 clock pins (limit 150)
clock latency, ss                        5.37 ns (the specification's limit 4.5 ns)
clock skew                               0.51 ns (limit 0.7 ns)
=======================================  =====================================================

Two failures were ours and not the layout's. The GDS merge deleted library
cells recursively, which took every instance of four cells (3,437 in all)
out of the GDS, so LVS found cells missing and DRC found 10,111 markers
around the holes. ``scripts/merge_gds.py`` now prunes instead (commit 00afa99).
The gate-level simulation, mutants, power and IR checks ran against a
testbench that was being edited at the same time, and failed to build. Both
groups were run again with ``--only drc,lvs,gatesim,power,ir,mutants`` on the
same layout and the repaired GDS:

==========  ======================================================
check       result
==========  ======================================================
gatesim     pass, all nine runs on the synthesized and final netlists
mutants     pass, 28 of 30 and 20 of 20 (survivors 0 and 15)
power       254 mW at tt_025C_1v80 on the workload, 132 mW of it SRAMs (5 mW each plus Liberty)
ir          0.63% on VDD and 0.62% on VSS (limit 3%)
lvs         pass
drc         1 marker, m3.7 (met3 hole area) at (708.02, 1271.85)
==========  ======================================================

The project's own checks on this layout: the routed netlist is equivalent to
the RTL (``tools/equivalence.sh``, about one minute), hold buffers take 1.86%
of the cell area, and the scan shift simulation flushed all 32 chains.

The misses went to a closing round (commits f32d588 and 8cc105e): the ECO now
times on the calibre parasitics, repairs hold and removal in the test modes
too, and keeps the port buffers. Run R04 is the whole sign-off after it.
