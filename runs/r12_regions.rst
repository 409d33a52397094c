.. ======================================================================
.. r12_regions.rst
.. Unit regions with the channel blockages lifted
.. ======================================================================

r12: unit regions, third attempt
================================

Runs r03 and r05 placed the front end in a west region and the pilot
units and output stage in an east region, and both diverged, with the
west region's overflow fixed at 28.3 from the first iteration. The log
of a first try of this run gives the cause::

    [INFO GPL-0015] Region area:                746483.442 um^2
    [INFO GPL-0017] Fixed instances area:       1137721.165 um^2
    [WARNING GPL-0302] Target density 0.4000 is too low for the available
    free area. Automatically adjusting to uniform density -0.0600.

The placer counts every placement blockage of the core as fixed area
inside each region. The fifteen soft blockages over the channels hold
1.20 mm2, more than either region, so the regions' target density came
out negative and the placement diverged (GPL-0307). With the blockages
lifted for the regioned placement and put back after it
(flow/scripts/unit_regions.tcl, unit_regions_post.tcl), the members
started at their region's centre and the initial placement skipped,
global placement converged (overflow 0.099, 1,055 s on 4 threads).

The RTL and netlist are those of the integration run of commit ae255bd
(the port registers, the SRAM test mode and the reset rework), and the
reference is the same netlist placed without regions in that run.

========================  ==============  ==============
Figure                    No regions      Regions
========================  ==============  ==============
Members (west, east)      -               884, 3,621
Final overflow            0.099           0.099
Wire length (HPWL)        2.79 m          5.73 m
========================  ==============  ==============

The picture (runs/r12_regions.png) shows why. Flat synthesis leaves unit
names on registers and gates only, so only those are members. The front
end's registers line the east edge of the west region and the pilot
units' registers the west edge of the east region, while their logic
(grey) stays in the middle of the band with the rest, and the wire
length doubles. With the blockages lifted, logic also spreads into the
middle channel. The run was not taken further.

Three attempts with different causes have now failed: r03 (members
placed without pins, divergence), r05 (negative region density, cause
then unknown) and this run (members without their logic). The flow keeps
the placement without regions, and the data-flow order stays open. A
region that holds whole units needs the units' logic named, for example
by hierarchical synthesis, which was not tried.
