.. ======================================================================
.. r18_faults.rst
.. Faults of the sign-off configuration on r18
.. ======================================================================

r18: faults
===========

The ``[[fault]]`` entries of signoff/hunter_sync.toml were run with
``signoff run signoff/hunter_sync.toml --only faults -j 1`` on a copy of
r18's final database, at commit 0ba8ecb of the faults work (97 minutes,
about 16 for each copy that runs a timing session). ``ungated_unit`` and
``open_unit_gate`` were rejected in that run, because make echoed the
recipe whose no-verdict fallback holds the FAIL text on the clean copy
too. Commit 73d70cb runs both with ``make -s``, and a second run caught
both (stopped by hand once they had finished). The other six entries
did not change and were not run again.

The following table gives each fault and what caught it.

=========================  ==============================================
Fault                      Result
=========================  ==============================================
withdrawn_cell             caught: ``make cell_list`` printed instances
                           outside the reduced list (a ``buf_8`` swapped
                           to ``buf_16``)
ungated_unit               caught: ``make gated_flops`` 67.57% (4,963 of
                           7,345), limit 85%
open_unit_gate             caught: ``make idle_power`` 42.01% (6.691 of
                           15.927 mW), limit 15%
cut_scan_chain             caught: ``make scan_shift`` chain 3 broken
car_input_budget           caught: ``sdc:input_delay/func``, the carrier
                           inputs lack -max input delays
reset_exception_reasons    caught: ``exceptions:reasons``, 4 of 17
                           exceptions without a reason
exception_reason_own       caught: ``make exception_reasons``, no reason
                           at constraints/hunter_sync_func.sdc
exception_reason           missed: ``exceptions:reasons`` passed with the
                           comment above ``set_false_path -hold -from
                           $resets`` removed
=========================  ==============================================

The last miss is the sign-off command's, so it stands in
signoff/pending as a 'tool:' row, and ``make exception_reasons`` (an
own check run by ``make signoff``) stands in for it. The fault runs were
not repeated on r19's identical database.
