.. ======================================================================
.. runs.rst
.. Table of flow runs
.. ======================================================================

====
Runs
====

The following table lists every run that decided something. Slack is
setup at ss 1.60 V 100 C and hold at ff 1.95 V -40 C, with 5% OCV, 0.36
ns setup uncertainty and scan flops in. Up to detailed placement the
clocks are ideal, and up to the clock tree the parasitics are the
placer's estimates. Overflow is the global router's, DRC the detailed
router's count. Area is the standard-cell and macro area that the placer
reports.

=====  ========  ==============  ==========  ======  ========  =========  ========  ==========  ======================
Run    Commit    Stage reached   WNS (ns)    TNS     Hold      Overflow   DRC       Area (mm2)  Decided
=====  ========  ==============  ==========  ======  ========  =========  ========  ==========  ======================
r01    5df5ad5   synthesis       -           -       -         -          -         -           CP_CANDIDATES = 65
r02    5df5ad5   detailed place  +0.17       0.00    +0.14     not run    not run   3.554       first placed result
r03    79dab4c   global place    failed      -       -         -          -         -           regions after it
r04    5df5ad5   resize          -8.83       -720    -         not run    not run   3.665       keep -noabc
r05    79dab4c   global place    stopped     -       -         -          -         -           no unit regions
r06    075ea12   detailed place  +0.11       0.00    +0.16     not run    not run   3.556       placed reference
r07    662c6cd   global route    -1.135      -1.62   +0.035    19         not run   3.596       SRAM rows on the grid
r08    fc431ea   global route    -0.275      -0.50   +0.050    306 cells  not run   -           write edges, density
r09    392a2cc   global route    -0.606      -2.25   +0.051    147 cells  not run   -           pins inside the cells
r10    c99291d   sign-off        +0.030      0.00    +0.009    0          0         3.618       release run
r11    c4c2ccf   detailed place  -7.07       -452    -         not run    not run   3.658       keep the area script
r12    ae255bd   global place    -           -       -         not run    not run   -           no unit regions
r13    ae255bd   global route    -0.405      -0.41   +0.050    0          not run   -           clock plan, chain ends
r14    0caa407   global route    -5.10       -5.50   met       0          not run   -           hreadyout mask out
r15    6a933ee   sign-off        -0.202      -0.20   -0.045    0          0         3.572       release run
r16    b2b691a   synthesis       -           -       -         -          -         -           reduced list: 1.0% area
r17    8890f54   clock tree      stopped     -       -         -          -         -           drivers' nets dont_touch
r18    8a0a045   sign-off        +0.332      0.00    +0.045    0          0         3.592       release candidate
r19    8a0a045   sign-off        +0.332      0.00    +0.045    0          0         3.592       repeats r18, recorded
r20    1fd0ce6   clock tree      stopped     -       -         -          -         -           levelization fault
r21    8d1fc25   sign-off        +0.244      0.00    +0.048    0          0         -           release candidate
r22    e226b8c   sign-off        +0.194      0.00    +0.050    0          0         3.614       release build
r23    63763db   sign-off        +0.194      0.00    +0.050    0          0         3.614       release 1.0
r24    6a8c594   clock tree      -0.36       -       +0.10     not run    not run   -           600 um cuts, clkbuf_4 balance
r25    0601771   detailed place  -0.226      -0.23   -         not run    not run   3.577       no unit regions
r26    2c45671   sign-off part   +0.363      0.00    +0.076    0          0         3.677       first 1.1 candidate
r27    83d8d2a   sign-off        +0.351      0.00    +0.051    0          0         3.675       electrical fails
r29    f0892fb   sign-off        +0.325      0.00    +0.045    0          0         3.668       port window fails
r30    07b8f7b   detailed route  stopped     -       -         -          -         -           replaced by r31
r31    68f2aa0   sign-off        +0.370      0.00    +0.033    0          0         3.667       1.1 candidate passes
r32    2587d67   final, views    -           -       -         0          0         3.667       repeats r31 exactly
r33    07853e3   final           -0.15       -       -         0          0         3.668       a21oi_1 pin 0.485 ns
r34    66ad524   detailed route  stopped     -       -         -          -         -           second repair costs setup
r35    56edba1   final           -0.14       -       -         0          0         3.668       nand3_1 pin 0.485 ns
r36    cc93e53   sign-off part   +0.360      0.00    +0.010    0          0         3.678       sizing at 0.34 ns, 0.443 ns
r37    46460da   sign-off        +0.360      0.00    +0.010    0          0         3.678       release 1.1
r39    7019d96   sign-off        +0.256      0.00    +0.060    0          0         3.720       RTL repairs; clocks fail
r40    5303a48   clock tree      stopped     -       -         -          -         -           port leaves split late
r41    01bbcb0   sign-off part   +0.242      0.00    +0.055    0          0         3.721       tree stage fixes clocks
r42    998173e   sign-off        +0.242      0.00    +0.055    0          0         3.721       release 1.2
r43    03c505a   sign-off        +0.110      0.00    +0.052    0          0         3.717       tree: slew, port skew
r44    d024536   sign-off        +0.025      0.00    +0.055    0          0         3.716       release 1.3
=====  ========  ==============  ==========  ======  ========  =========  ========  ==========  ======================

Slack of r10, r15, r18, r19, r21, r22, r23, r26, r27, r29, r31, r37, r39 and r42 is sign-off's, with
extracted parasitics at every corner (r26: its slack check alone). r24
is a set of tree stages on r23's placement, with the worst of them in
the table (runs/r24_tree_stage.rst), and its rows r24l to r24o are
the tree stages of the later candidates. r28 (76cce75, light leaves
without the root moves) was stopped in detailed routing once r27's
electrical failure was read, and r30 in detailed routing once r29's idle
rise was read; neither has a record of its own. r31 was stopped by the
end of a working session at the start of detailed routing and went on
from its saved global-route database; it passed sign-off, and its views
and runs/signoff.csv are the committed ones. r32 repeats r31's flow from
an empty build folder, and r33 is r31's tree stage with the diode-driver
sizing of 07853e3 (both in runs/r31_candidate.rst); r33's slack is the
flow's final figure on the flow SDC, ahead of its sign-off. r34 to r36
are r31's tree stage with other global-route steps
(runs/r36_candidate.rst): r34, a second repair_design (commit 66ad524,
made in its clone on top of 07853e3 and not kept), was stopped in
detailed routing once its setup loss was read; r35's slack is the flow's
final figure; r36's is that of sign-off's slack check alone, in a
partial run (parasitics, slack, clocks and electrical), and r36's views
and runs/signoff.csv are the committed ones (the latter from a partial
run with ``--record``). r18 ran global route onward at 8a0a045 and the stages
before at 46c8622, which differs only in a script that global route
reads. runs/signoff.csv holds r44's main figures as ``signoff run
--record`` wrote them, and the check 'record' compares later runs with
it (r23's, release 1.0's, are in the file at commit 63763db, and r36's,
which r37 repeated, at 46460da). r23 rebuilt r22's databases byte for byte
(runs/r23_release.rst). r37 is the release build of 1.1, a clean clone
of 46460da beside the project's lock: its flow repeated r36's final
database, netlists and views byte for byte, and its release run
printed SIGNOFF PASS with 32 checks passed (runs/r37_release.rst).
r39 is the first layout of the RTL repairs after 1.1, a clean clone of
7019d96 beside the lock (runs/r39_candidate.rst); its sign-off failed
the clocks and faults checks. r38 (fb7d24d, the same RTL before its
cases) was stopped in global placement and has no record of its own.
r40 and r41 ran the tree stage onward from r39's placement with a new
tree stage; r41's slack is that of a partial sign-off run (parasitics,
slack, clocks, electrical, routing, antenna, power and IR)
(runs/r39_candidate.rst). r42 is the release build of 1.2, a clean
clone of main beside the lock with the flow of 998173e: its flow
repeated r41's final database and netlists byte for byte, its
recording run printed SIGNOFF PASS with 31 checks passed, and its
views and runs/signoff.csv are the committed ones (runs/r42_release.rst).
r43 is the first layout of the window-start repair, a clean clone of
03c505a beside the lock; its sign-off failed the clocks and electrical
checks on two faults of the tree stage (runs/r43_candidate.rst). r44
is the release build of 1.3, a clean clone beside the lock made at
c4a0947 and brought to d024536 before its tree stage: its synthesis and
placement repeated r43's byte for byte, its recording run printed
SIGNOFF PASS with 31 checks passed, and its views and runs/signoff.csv
are the committed ones (runs/r44_release.rst).
r02 and r04 ran on the flow of commit 5df5ad5 before it was committed
(the same scripts without the unit regions). Each run has a record
beside this file.
