.. ======================================================================
.. r24_tree_stage.rst
.. Clock-tree changes judged in the tree stage on r23's placement
.. ======================================================================

r24: clock-tree power at the tree stage
=======================================

The baseline (runs/r23_power_baseline.rst) puts most of release 1.0's
clock power in three places: 237 wire cuts (3.09 mW at full load), 188
balance buffers of the tree builder (2.24 mW, and 1.14 mW of the 1.88 mW
idle power ahead of every gate) and 641 dummy loads. Each change below
was run as the tree stage alone (``make cts``, 4 threads, 8 for r24e)
on a copy of r23's detailed placement (3_place.odb), so that nothing
but the tree differs. The stage ends with the flow's own repair of
setup and hold.

The figures are on placement estimates. Tree power comes from ``make
clock_tree_power TREE_GATE_ACTIVITY=1``: each tree cell switches as the
registers below it do in r23's SAIF of the same workload windows, at
tt. r23's own tree stage, measured the same way, gives 6.150 and
1.475 mW against the 8.545 and 1.793 mW of its routed database, so the
estimates stand for comparison between these runs only. Arrivals are
the latest rise at the 7,246 register clock pins at ss.

=====  ================================================  =====  ======  ========  =======  ========  ========
Run    Tree stage                                        Cells  Stages  Mean      WNS      Full      Idle
=====  ================================================  =====  ======  ========  =======  ========  ========
r23    1.0: cuts every 250 um, dummy loads               2,476  23.3    7.269 ns  -0.48    6.150 mW  1.475 mW
r24a   cuts every 600 um, no dummy loads                 1,650  18.0    6.480 ns  -0.36    4.501 mW  1.251 mW
r24b   r24a without the builder's balance                1,414  10.7    5.449 ns  -1.05    not read  not read
r24c   r24a, unit-gate balance moved behind the gates    1,702  19.5    6.551 ns  -0.36    4.723 mW  1.217 mW
r24d   r24c, balance buffers on clkbuf_4                 1,696  19.5    6.546 ns  -0.36    3.712 mW  0.644 mW
r24f   r24a cut at 400 um, register wires at 250 um,     1,721  19.6    6.857 ns  -0.47    4.301 mW  0.786 mW
       balance buffers on clkbuf_4
r24e   r24a, register wires at 250 um, balance buffers   1,750  19.0    6.833 ns  -0.36    4.256 mW  0.811 mW
       on clkbuf_4, port taps on compact nets
r24g   r24e, small register cuts and port chains on      1,744  19.0    6.955 ns  -0.36    3.692 mW  0.506 mW
       clkbuf_4, trunk clkbuf_16 of 4 loads and 300 um
       at most on clkbuf_8
r26    r24e, port chains on clkbuf_4, register cuts on   1,748  19.0    6.847 ns  -0.36    3.998 mW  0.683 mW
       clkbuf_4 for four registers within 60 um
r24h   r26, register clusters of 30 within 150 um        1,561  18.9    6.867 ns  -0.36    4.020 mW  0.683 mW
r24i   r26, clkbuf_8 offered to the tree builder         1,748  19.0    6.848 ns  -0.36    3.998 mW  0.683 mW
r24j   r26, 257 tree buffers of 3 inputs and 200 um at   1,746  19.0    6.875 ns  -0.36    3.683 mW  0.608 mW
       most on clkbuf_8
r24k   r26, 336 tree buffers of 6 inputs and 400 um at   1,748  19.0    7.006 ns  -0.40    3.487 mW  0.567 mW
       most on clkbuf_8
r24l   r24k, 619 leaf buffers of 16 registers and 150    1,748  19.0    6.986 ns  -0.38    3.225 mW  0.549 mW
       um at most on clkbuf_8
r24m   r24l, 17 of the leaves back on clkbuf_16 for       1,748  19.0    6.985 ns  -0.38    3.245 mW  0.549 mW
       slew over 0.175 ns at ss
r24n   r24m with the tree-root moves of f0892fb and      1,742  19.0    6.960 ns  -0.33    3.255 mW  0.562 mW
       leaf moves behind port gates
r24o   r24n, ungated port registers with over 500 um of   1,743  19.0    6.960 ns  -0.33    3.238 mW  0.545 mW
       their own branch move to a tap
=====  ================================================  =====  ======  ========  =======  ========  ========

Longer cuts (r24a). A ``clkbuf_16`` or ``buf_12`` stage costs about
0.25 ns at ss whatever wire it drives up to some hundreds of um, so the
250 um cuts added stages without need. At 600 um the cuts fell from 225
to 52, the mean stage count from 23.3 to 18.0 and the tree's estimate
by 1.65 mW. Registers at the far end of such a wire saw up to 159 ps at
tt (``u_delay_line.select_q[4]``), so in r24e a net that ends on
register clock pins and spans more than 250 um has its registers moved
behind a buffer at their centre (104 nets), and the port-register taps
are taken only on nets of 250 um at most (``fe_valid_q`` had reached 199
ps at tt on a 600 um tap net). r24e's worst clock pin then read 126.6
ps at tt, against r23's 122.7 ps at the same stage.

No balance (r24b). Without the tree builder's delay buffers the mean
fell to 5.449 ns, but the registers spread from 1.376 to 7.854 ns, all
94 port registers fell outside their window, and setup after repair
was -1.05 ns. The power estimate of r24b read zero on all 270 leaves and
is not used.

Balance behind the gates (r24c). The unit gates tap the balance chains
of the two port gates and of the eight ungated registers, so moving the
gates to the earliest tap freed no trunk buffer and added 54 buffers
behind the gates: +0.22 mW at full load for -0.03 mW idle. The change
was dropped. With the gates clocked early, the enables would also have
lost up to 2.4 ns of setup budget (``u_ugate_sym``: 3.032 ns of slack at
ss in r23).

Balance buffers on clkbuf_4 (r24d, r24e). A balance stage drives one
clock input a few um away. On r23's 22-stage chain ahead of the ungated
registers, the chain's end came at 5.280 ns with ``clkbuf_16``, 5.460 ns
with ``clkbuf_4`` (slew 0.117 ns), 5.121 ns with ``clkbuf_8`` and
4.626 ns with ``clkbuf_2`` (0.173 ns). The ``clkbuf_4`` keeps the
builder's balance within 3% at about a third of the power, and idle
tree power fell by half. Over longer wires it is slower: with balance
buffers resized up to 150 um away (the first start of the candidate
build, commit 202b993), the front-end port registers came 1.44 ns late
and the port balance left them 0.44 ns after the mean, so the bound
stays at 60 um.

Trunk buffers on clkbuf_8 (r24g, commit 186135c). The 24 trunk
``clkbuf_16`` that drive four inputs at most over 300 um at most became
``clkbuf_8``, and idle tree power fell by another 0.15 mW on estimates.
The trunk then ran faster than the gated subtrees, and the ``fft_data``
port registers came 0.466 ns after the mean, against the 0.5 ns of the
clock check, with routing still to come. The option was dropped.

Tree builder's clusters and cells (r24h, r24i, on the tree of the
candidate r26, commit 2c45671). Clusters of up to 30 registers within
150 um in place of the builder's own choice left 187 fewer cells but no
less power, since the leaf wires grew with them. Offered ``clkbuf_8``
beside ``clkbuf_16``, the builder built the same tree.

Light tree buffers (r24j, r24k, commit 5772bc2). A ``clkbuf_16``
of the tree that drives a few buffer or gate inputs, and no register,
becomes a ``clkbuf_8``. With up to six inputs over up to 400 um (r24k)
the estimate fell by 0.511 mW at full load and 0.116 mW idle against
r26's tree, and the mean rose by 0.16 ns. The port registers stayed
within -0.409 and +0.388 ns of the mean on estimates (r26: -0.422 and
+0.378 ns). r24k's setting is the flow's for the next candidate.

Mean arrival. Every change kept the mean near 6.5 to 6.9 ns, against the
4.5 ns aimed at. The tree builder balances every subtree to the delay
line's, whose SRAM port gates and capture registers are spread over the
whole macro band, and r24b shows that even unbalanced that subtree ends
at 7.7 ns.

Light leaf buffers (r24l, r24m, commit b71738a, 3 threads). The third
attempt at the full-load target, after r27 read 12.603 mW. A leaf
``clkbuf_16`` drives five to twelve registers in most of the tree's
911 leaves (496 of five to eight, 276 of nine to twelve) over 150 um at
most in 662 of them. With every leaf of sixteen registers at most within
150 um on ``clkbuf_8`` (r24l, 619 leaves), the tree's estimate fell by
0.262 mW at full load, but the worst register clock pin read 145.3 ps at
tt on estimates (``u_sp_estimator.sum_q_q``, against 126.8 ps in r24k)
and 144 pins read over 120 ps. r24m puts a leaf back on ``clkbuf_16``
where one of its registers reads over 0.175 ns at ss on estimates
(about 115 ps at tt, by r24k's ratio of 0.193 ns at ss to 126.8 ps at
tt): 602 leaves stay on ``clkbuf_8``, the estimate falls by 0.242 mW at
full load and 0.018 mW idle, and the worst clock pin at tt is r24k's
126.8 ps again, with five pins over 120 ps. r24m's setting is the
flow's for the third candidate. The tt slew figures of r24k to r24m come
from flow/scripts/clock_pin_slew.tcl on each run's 4_cts.odb.

Late port registers behind a port gate (r24n, commit 07b8f7b, 4
threads). r29 failed sign-off's clocks check with ``car_data_q[10]``
0.533 ns after the mean (runs/r29_candidate.rst). Behind the port gate
``u_igate_car`` its 39 registers spread from -0.06 to +0.41 ns on
r24m's estimates, and the delay buffer above the gate (0.43 ns) could
not move them all without taking the early ones out of the window. In
r24n a leaf whose port registers are still late takes its input from
the net above its parent buffer where every port register below it
stays in the window: 12 leaf moves behind the ``fe``, ``car`` and
output port gates, 22 port registers outside the flow's own window
(-0.4 to +0.25 ns) against 53, and the port registers from -0.298 to
+0.344 ns of the mean against -0.341 to +0.410 ns (flow/scripts/port_offsets.tcl
on each run's 4_cts.odb). Setup
after the stage's repair is -0.33 ns, as with r29's tree. The light
leaves and the tree-root moves of r29 are in it; the tree's estimate is
3.255 mW at full load and 0.562 mW idle, against r24m's 3.245 and 0.549
mW without the root moves and leaf moves.

Ungated port registers on a long branch of their own (r24o, 4
threads). r29 read 0.976 mW idle against r27's 0.948 mW: the root moves
changed the balance, ``fe_valid_q`` came into the flow's window without
a tap move, and it kept 856 um of its own ungated branch with two
``buf_12`` cuts (runs/r29_candidate.rst). In r24o an ungated port
register whose own branch carries more than 500 um of wire (twice
HS_LEAF_WIRE_UM) takes the tap move of port_clock.tcl whether it is late
or not, and the branch's buffers are removed. ``fe_valid_q`` moved, as
in r27, to a chain from ``delaynet_138_clk`` and then to one stage from
``portclk_0_2``; it ends at -0.316 ns of the mean, and the other port
registers stay within -0.298 and +0.344 ns. The tree's estimate fell by
0.017 mW at full load and idle against r24n. Its first start also moved
the port gates, whose clock branches are long too, and stopped on a
removed buffer still listed as a tap (Tcl error in cts.tcl); the gates
are now left out of that criterion, and removed buffers are skipped as
taps.
