.. ======================================================================
.. r18_reports.rst
.. Idle-power breakdown and SRAM margins of r18
.. ======================================================================

r18: idle-power breakdown and SRAM margins
==========================================

The figures come from the final database of the release run r18. Its
flow is that of commit 46c8622 up to the clock tree (4_cts.odb), and
global route onward was run again at commit 8a0a045, which changes only
flow/scripts/grt_antenna.tcl. The reports were made with the scripts of
commits 841577b to 9c600df on the reports branch. They read copies of
r18's 6_final.odb, 6_final.spef, 1_2_yosys.v and SRAM view, and they
read sign-off's extraction of each corner of r18 (maximum RC at ss,
minimum RC at ff) in place.

Commands, 2 threads at most::

  POWER_THREADS=2 make idle_power
  make gated_flops
  make sram_margin SRAM_MARGIN_SIGNOFF=<r18 build>/signoff/hunter_sync/parasitics
  make sram_margin
  make sram_slack SRAM_SLACK_PARASITICS=<r18 build>/signoff/hunter_sync/parasitics

``make idle_power`` took 896 s up to the ratio (simulator build 669 s),
and each ``make sram_margin`` about 1 min.

1. Idle power
-------------

The ratio and the gated share are those of r18's own ``make
idle_power`` and ``make gated_flops`` on the same database::

  PASS  idle_power: idle standard-cell power 12.53% of full load (1.8787 of 14.9905 mW), limit 15%
  PASS  gated_flops: 99.56% of flops behind a clock gate (7313 of 7345), target at least 85%
  KEY  clock tree 8.5244 of 14.9907 mW at full load (56.9%), 1.7931 of 1.8787 mW idle (95.4%)
  KEY  clock nets 3.6118 mW at full load, 0.5341 mW idle
  KEY  gated flops 99.56% (7313 of 7345), 32 ungated in 7 register groups

The following table gives the power by class at tt (mW).

=================================  ======  =========  ======
Class                              Cells   Full load  Idle
=================================  ======  =========  ======
Clock buffers behind a gate, clk   2,162   6.5056     0.0000
Clock buffers behind a gate, hclk  15      0.0000     0.0000
Clock gates, clk                   196     0.2459     0.0203
Clock gates, hclk                  3       0.0041     0.0041
Ungated trunk buffers, clk         83      1.6049     1.6049
Ungated trunk buffers, hclk        14      0.1638     0.1638
Flops behind a gate                7,313   1.9520     0.0001
Flops on an ungated clock          32      0.0856     0.0853
Combinational cells                77,117  4.4287     0.0003
=================================  ======  =========  ======

Idle power is almost all clock tree, and 85% of it goes to the 83
ungated trunk buffers of ``clk``, which toggle in every cycle. The gated
branches draw nothing in idle, and the clock gates 0.024 mW. The
32 ungated flops fall in the seven register groups of
tests/power/ungated_flops.tsv and take 0.086 mW in either window, with
the AHB slave's 13 data-phase flops the largest group (0.030 mW).

2. SRAM margins
---------------

The following table gives the worst paths at ss with sign-off's
maximum-RC extraction, and beside them the flow's single extraction of
6_final.spef (the target's default when no sign-off folder exists).

========================  ===========  ========  =========  ======  ===========
Path                      Worst macro  Slack     Delay      Factor  Flow's SPEF
========================  ===========  ========  =========  ======  ===========
Read, clock to ``dout1``  g_col[4] lo  1.311 ns  0.532 ns   3.47    1.331 ns
``din0``                  g_col[4] lo  2.887 ns  0.103 ns   29.0    2.991 ns
``addr1``                 g_col[0] lo  2.928 ns  0.103 ns   29.4    3.017 ns
``addr0``                 g_col[0] lo  3.901 ns  0.103 ns   38.9    4.023 ns
Tap stages N, GN, G       -            7.543 ns  -          -       7.572 ns
Hold at ff, ``din0``      g_col[3] hi  0.145 ns  -0.056 ns  -       0.153 ns
Hold at ff, ``csb1``      g_col[1] lo  0.148 ns  -0.056 ns  -       0.133 ns
========================  ===========  ========  =========  ======  ===========

The worst macro's read would fail only when its clock-to-``dout1`` arc
grew to 3.47 times its derated value (1.843 ns), and an input pin when the
macro's setup time grew from 0.103 to 2.99 ns. Every slack of
``sram_margin`` equals that of ``make sram_slack`` on the same
extraction, for each pin group at both corners.

3. Checks seen to fail
----------------------

Each check was given a bad input once. The script-level cases used the
files of the final run, or of a trial run on r18's 4_cts.odb without
routed parasitics where marked (trial).

* ``sram_margin`` with ``SRAM_MARGIN_MIN_SLACK=1.5`` failed with 55
  paths below the limit, the read at 1.311 ns first.
* ``sram_margin`` with a SPEF cut at line 700,000 of 3,471,395 failed
  (``STA-1670`` syntax error, "a timing session did not finish"), and
  with a missing SPEF before any session.
* sram_margin.py failed on a slack line changed to ``MTE`` (unparsed
  line, trial), on a paths file cut short (trial), and on a path pin
  added to the list of drivers without parasitics.
* power_breakdown.py (trial) failed on a class row removed (Clock
  classes 4.80 against 6.11 mW), on a reason row removed (a flop in no
  group), on an empty gated_flops report, on a cut JSON and on a short
  ungated list.
* ``make idle_power`` with ``POWER_NETLIST`` naming a copy of the
  synthesized netlist stripped of its source attributes ran the whole
  simulation, printed the ratio's own verdict and then failed (make
  exit 2)::

    PASS  idle_power: idle standard-cell power 12.53% of full load (1.8787 of 14.9905 mW), limit 15%
    FAIL  idle_power: breakdown: no_src.v: no source attributes read

* power_ratio.py on the r18 windows with ``--limit-pct 10`` failed at
  12.53%.

4. Not checked
--------------

Sign-off was not run here. Its extraction of r18 was read while r18's
sign-off went on with its other checks, after the three corner files
were complete. The r18 rows of runs.rst and the README's results table
were left for the release record.
Power is at tt only, with the macros' typical view (0.30 mW for the ten
at full load) and not the 3 mW estimate of section 16. The flops' own
clock-pin power is counted with the flops, and the ``clk`` and ``hclk``
port nets ahead of the first buffer, which have no driving cell, are
not counted. The reasons for the ungated flops were read from the RTL
and its comments, not tested by simulation. The SRAM margins scale the
view's typical delay only, and the macro's input slew beyond the view's
0.04 ns table is still covered by the SDCs' guard band alone.
