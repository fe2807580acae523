Own checks against the pending list
===================================

Each of the project's own checks prints one line for each failure, either
``FAIL: text`` or ``NAME FAIL text`` (``SCAN FAIL``, ``RESET CASES FAIL``),
and exits 1 when a target is missed. ``scripts/own_check.py`` runs the
check and judges its exit status and failure lines against the row of its
key in ``signoff/pending``. The row names each failure that may stand as an
item in brackets, written as the check prints it, with the worst figure
that may stand in place of the measured one::

   clock_tree  [func SS: pclk insertion 383.4 ps over 350 ps] [capture SS: pclk insertion 383.4 ps over 350 ps] pclk at SS misses ...

A failure matches an item when every word is the same, except that the
item's first number is an upper bound on the failure's. The check is OPEN
only when it exits 1, prints at least one failure line, every failure
matches an item and every item matches a failure. It fails on a failure
that no item names, a figure above its item's, another limit, an item that
no longer fails, a check that passes while its row stands, a row without
items, exit 1 without a failure line, a Python traceback and any exit
status but 0 and 1.

Cause
-----

The wrapper that this replaces turned every exit status 1 into OPEN while
any row began with the key. ``scripts/check_clock_tree.py`` exits 1 for
every failure it finds (skew and insertion of both clocks in both modes at
three corners, and its structural checks), so the ``clock_tree`` row, which
names one miss, waived all of them. ``find_openroad`` in the same script
also exited 1 when OpenROAD was missing. It now exits 2, as the script's
other cannot-run paths do.

Stand-in checks
---------------

The stand-in of an ``lclk`` skew miss and a broken SRAM clock connection,
run from the project's root with the row above in ``signoff/pending``::

   $ python3 scripts/own_check.py clock_tree sh -c 'echo "FAIL: func SS lclk skew 95.0 ps over 80 ps"; echo "FAIL: func SS: 18 SRAM clock pins, 0 on pclk"; exit 1'
   FAIL: func SS lclk skew 95.0 ps over 80 ps
   FAIL: func SS: 18 SRAM clock pins, 0 on pclk
   own_check: not listed: func SS lclk skew 95.0 ps over 80 ps
   own_check: not listed: func SS: 18 SRAM clock pins, 0 on pclk
   own_check: FAIL clock_tree (2 failures not listed, 0 listed items not failing)
   exit 1

The old wrapper (``scripts/own_check.sh`` of commit ``2496ac8``, run
with that commit's row) printed ``own_check: OPEN clock_tree, listed in
signoff/pending`` and exited 0 on the same input.

``make own-check-test`` (``tests/own_check/test_own_check.py``, part of
``make ci``) runs the wrapper on 14 stand-in checks, each against its own
pending file: the two listed misses (OPEN, and OPEN with a better figure),
the stand-in above, a worse figure, another limit, an item that no longer
fails, a pass with the row present, a pass without it, an unlisted key, a
row without items, exit 1 without a failure line, exit 2, a traceback, and
a ``RESET CASES FAIL`` line with its own and with another count. All 14
pass. With the wrapper's final test replaced by ``if False:`` (every
listed key OPEN again), 6 of them fail.

On the head's layout
--------------------

The clock check ran through the new wrapper on the final database of run
``clean_r7`` (``runs/clean_r7.rst``), the head's flow, with its own OpenRCX
extraction and 4 threads, from commit ``b0e79b1``. Every lclk figure and
every TT and FF figure passed, and it ended::

   FAIL: func SS: pclk insertion 383.4 ps over 350 ps
   FAIL: capture SS: pclk insertion 383.4 ps over 350 ps
   own_check: open: func SS: pclk insertion 383.4 ps over 350 ps
   own_check: open: capture SS: pclk insertion 383.4 ps over 350 ps
   own_check: OPEN clock_tree, 2 items listed in signoff/pending

The same database and extraction with a skew limit of 40 ps, func at SS
only, failed::

   FAIL: func SS: lclk skew 41.6 ps over 40 ps
   FAIL: func SS: pclk skew 48.1 ps over 40 ps
   FAIL: func SS: pclk insertion 383.4 ps over 350 ps
   own_check: not listed: func SS: lclk skew 41.6 ps over 40 ps
   own_check: not listed: func SS: pclk skew 48.1 ps over 40 ps
   own_check: listed but not failing: capture SS: pclk insertion 383.4 ps over 350 ps
   own_check: FAIL clock_tree (2 failures not listed, 1 listed items not failing)
