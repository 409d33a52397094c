.. ======================================================================
.. r04_abc_mapping.rst
.. Two area-script mappings compared at placement
.. ======================================================================

r04: two area-script mappings at placement
==========================================

r02 placed 80,302 cells, twice the plan's 38,000, while its cell area was
on plan. The flow maps every cell with ABC after Yosys's ``synth``;
``ABC_AREA = 1`` selects the flow's area script (strash, dch, map, then
buffering and sizing) and ``-noabc`` only leaves out the generic
``abc -fast`` pass inside ``synth``. This run dropped ``-noabc``
(``SYNTH_ARGS = -booth``, ``ABC_AREA = 1`` as before) on the same RTL
and floorplan, to see whether the extra pass brings the count down
without losing timing. Both columns are therefore mappings by the same
area script.

========================  =============  =============
Figure                    r02 (-noabc)   r04 (abc -fast)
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

With the generic ``abc -fast`` pass ahead of the area script, paths came
out about 6 ns longer and repair added 27,215 buffers, so the placed count
rose instead of falling. The
run also stopped in detailed placement (DPL-0017) on a unit region that
overlapped the upper macro row, from a units error in the first region
script, fixed before r05. The flow kept ``-noabc``. The speed script
(``ABC_AREA = 0``) was not tried here; runs/r11 compares it.
