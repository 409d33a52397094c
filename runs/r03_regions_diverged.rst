.. ======================================================================
.. r03_regions_diverged.rst
.. Unit regions before the first placement
.. ======================================================================

r03: unit regions before the first placement
============================================

Two INCLUSIVE regions were created in the floorplan step, after the tap
cells: the west 30% of the logic band for the front-end registers (883
instances) and the east 38% for the pilot units and symbol timing (3,567
instances). The first global placement, which runs without pins, then
failed::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
    resulting in an invalid step length (Inf or NaN).

The region overflow of unit_west stayed at 28.3 through 1,900 iterations.
Without pins, nothing pulls the front end west except the region, and the
members started far outside it. Placing the pins in the floorplan step
first failed on the clock pins' 80 um window (PPL-0107). The regions were
moved to the hook after the first placement (post_gp_skip_io.tcl), so the
timing-driven placement, which runs with the pins placed, is the first to
see them (r05).
