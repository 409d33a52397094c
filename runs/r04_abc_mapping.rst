.. ======================================================================
.. r04_abc_mapping.rst
.. Synthesis with ABC mapping, compared at placement
.. ======================================================================

r04: ABC mapping against the flow's mapping
===========================================

r02 placed 80,302 cells, twice the plan's 38,000, while its cell area was
on plan. The flow's synthesis skips ABC (``SYNTH_ARGS = -noabc``), which
leaves many small gates. This run used ``SYNTH_ARGS = -booth`` (ABC with
ABC_AREA) on the same RTL and floorplan to see whether ABC's larger
cells bring the count down without losing timing.

========================  =============  =============
Figure                    r02 (-noabc)   r04 (ABC)
========================  =============  =============
Synthesized cells         66,160         58,122
Synthesized area (um2)    432,119        402,098
Cells after resizing      about 80,000   88,470
Placement buffers         15,497         27,215
Setup slack at global     -3.02 ns       -8.79 ns
placement
Setup slack after         +0.17 ns       -8.83 ns
resizing or detail
========================  =============  =============

ABC's delay-blind area mapping made paths about 6 ns longer, and repair
added 27,215 buffers, so the placed count rose instead of falling. The
run also stopped in detailed placement (DPL-0017) on a unit region that
overlapped the upper macro row, from a units error in the first region
script, fixed before r05. The flow keeps ``-noabc``.
