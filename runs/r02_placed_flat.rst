.. ======================================================================
.. r02_placed_flat.rst
.. First placement of the full design
.. ======================================================================

r02: first placement, no unit regions
=====================================

The flow of commit 5df5ad5 without the unit regions (synthesis with
``-noabc -booth``, ABC_AREA, the reduced cell list, two corners) took the
full RTL at ``CP_CANDIDATES`` = 65 through detailed placement on 4
threads: synthesis 87 s, floorplan 64 s, global placement 929 s, resizing
112 s, detailed placement 155 s.

============================  ==========================
Figure                        Value
============================  ==========================
Synthesized cells             66,160 (0.432 mm2)
Die                           3,846.06 x 1,923.04 um
Utilization at floorplan      45.06%
Placed cells                  80,302 (15,497 placement buffers)
Tap cells                     58,427
Setup slack at ss             +0.17 ns (TNS 0)
Hold slack at ff              +0.14 ns
Scan chains                   7 x 1,022 or 1,023 on clk, 98 on hclk
============================  ==========================

Timing is with ideal clocks and placement parasitics. The worst setup
paths by class, from the detailed placement report::

    gi_correlator CORDIC, two iterations a cycle    +0.17 ns
    hsize[0] to the AHB size register (input)        +0.15 ns
    reset release to fe_farrow (recovery)            +6.28 ns
    AHB access registers to the core (crossing)      +4.14 ns

The floorplan check passed every item but one: a unit clock gate lay
95.9 um from the clock root, against 80 um. The picture showed the
continual-pilot correlator on the west half of the logic band and the
front end near the middle, against the plan's data-flow order, because
nothing held the units near their pins. Both led to changes for r05:
unit regions, and a clock gate placement that takes the free slot
nearest the root.

Not checked: routing, clock tree, signoff timing.
