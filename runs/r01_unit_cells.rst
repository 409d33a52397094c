.. ======================================================================
.. r01_unit_cells.rst
.. First synthesis, cells by unit
.. ======================================================================

r01: cells by unit and CP_CANDIDATES
====================================

``make unit_cells`` (flow/scripts/unit_cells.sh) at commit 5df5ad5
synthesized each unit alone with Yosys and ABC on the ss 100 C 1.60 V
Liberty, with the withdrawn cells excluded.

======================================  ======
Unit                                    Cells
======================================  ======
fe_nco                                  962
fe_derotator                            2,376
fe_farrow                               7,477
gi_delay_line                           1,614
gi_correlator                           3,391
cp_correlator, CP_CANDIDATES = 65       14,297
cp_correlator, CP_CANDIDATES = 97       20,200
sp_estimator                            6,434
loop_filters                            2,619
sym_timing                              1,123
ahb_slave                               155
reg_bridge                              48
reg_file                                3,835
hunter_sync, CP_CANDIDATES = 65         44,120
hunter_sync, CP_CANDIDATES = 97         50,242
======================================  ======

The correlator costs about 184 cells a candidate. Even 65 candidates
leave the block above the planned 38,000 placed cells, so
``CP_CANDIDATES`` was set to 65, the allowed value nearest the plan. The
flow's own synthesis (r02) maps the same RTL to 66,160 cells of about the
same area. The flow also maps every cell with ABC (its area script), but
with ``-noabc`` it leaves out the generic ``abc -fast`` pass of Yosys's
``synth`` ahead of that, and it maps on the typical Liberty.
