.. ======================================================================
.. runs.rst
.. Table of flow runs
.. ======================================================================

====
Runs
====

The following table lists every run that decided something. Slack is
setup at ss 1.60 V 100 C and hold at ff 1.95 V -40 C, with ideal clocks
and placement parasitics, 5% OCV, 0.36 ns setup uncertainty and scan
flops in. No run has reached global routing, so overflow and DRC counts
do not exist yet. Area is the standard-cell and macro area that the
placer reports.

=====  ========  ==============  ==========  ======  ========  =========  ========  ==========  ======================
Run    Commit    Stage reached   WNS (ns)    TNS     Hold      Overflow   DRC       Area (mm2)  Decided
=====  ========  ==============  ==========  ======  ========  =========  ========  ==========  ======================
r01    5df5ad5   synthesis       -           -       -         -          -         -           CP_CANDIDATES = 65
r02    5df5ad5   detailed place  +0.17       0.00    +0.14     not run    not run   3.554       first placed result
r03    79dab4c   global place    failed      -       -         -          -         -           regions after it
r04    5df5ad5   resize          -8.83       -720    -         not run    not run   3.665       keep -noabc
r05    79dab4c   global place    stopped     -       -         -          -         -           no unit regions
r06    075ea12   detailed place  +0.11       0.00    +0.16     not run    not run   3.556       placed reference
=====  ========  ==============  ==========  ======  ========  =========  ========  ==========  ======================

r02 and r04 ran on the flow of commit 5df5ad5 before it was committed
(the same scripts without the unit regions). Each run has a record
beside this file.
