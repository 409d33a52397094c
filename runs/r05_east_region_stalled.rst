.. ======================================================================
.. r05_east_region_stalled.rst
.. Unit regions after the first placement
.. ======================================================================

r05: unit regions after the first placement
===========================================

After r03 the regions were created in the hook that follows the first
placement without pins, so the timing-driven placement saw them with the
pins in place. With both regions it failed again::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low
    and increasing relative to minimum, and the HPWL has significantly
    worsened.

The west region's overflow stayed at exactly 28.29 from the first
iteration, as in r03, while the east region's fell from 0.71 to 0.17, so
the placer never moved the front-end registers. With the east region
alone, the placement ran, but its first timing-driven repair (66,929
nets to check) had printed no progress after 20 minutes, against 15
minutes for the whole of r02's global placement, and the run was
stopped. The cause of the stuck west region was not found. The flow
returned to r02's placement without regions (r06), and the data-flow
order of the units stays open.
