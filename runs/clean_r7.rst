Clean sign-off run of the head's flow (clean_r7)
================================================

Run ``clean_r7`` is one ``make signoff`` of commit ``2496ac8`` in a fresh
clone, with an empty ``build/``, an empty ``HOME`` and 8 threads. Its flow
is that of run ``clean_r6`` (commit ``e41bb8d``): the ``cts12`` tree, whose
slot clock gates are cloned beside their flops, and the 2 ps hold margin of
the swap stage. The commits between them change the bench, the records and
``runs/signoff.csv``. A clean CI clone (16 minutes) and the clock check of
``runs/own_check.rst`` (4 threads) shared the machine for part of the run.
It took 202 min 10 s and ended::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pollock_pfe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` does not apply outside the project's folder. The stages took 13
minutes to placement, 16 for the clock trees, 34 for global routing, 44 for
detailed routing, 7 for the route fix and the swaps, 22 for the clock-pin
ECO, 6 for the slew ECO, 6 for fill and GDS, about 27 for the views and the
own checks and 27 for ``signoff run``.

Results
-------

Every one of the 15 figures of ``runs/signoff.csv`` equals that of
``clean_r6``, and so do the clock-pin ECO's lines (1 of 10,868 clock pins
over 60 ps at TT, worst 63.937 ps, then 0, worst 57.412 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clean_r7``
   * - setup at SS (func and capture; shift)
     - +4.3 ps; +171.6 ps
   * - hold at FF, every mode
     - +2.12 ps
   * - clock-pin slew
     - 57.412 ps
   * - IR drop, worst rail
     - 1.71%
   * - power
     - 114.1 mW
   * - cells (logic)
     - 84,317
   * - ``pclk`` at SS, func and capture (own check)
     - 335.3 to 383.4 ps, skew 48.1 ps
   * - ``pclk`` skew at TT and FF (own check)
     - 41.2 ps, 38.7 ps
   * - ``lclk`` at SS (own check)
     - 239.1 to 280.7 ps, skew 41.6 ps

The own checks of that commit printed::

   own_check: PASS scan_shift
   own_check: PASS reset_xcheck
   own_check: PASS occ_pulses
   own_check: PASS latency
   own_check: PASS reset_cases
   own_check: OPEN clock_tree, listed in signoff/pending
   own_check: PASS slvt_share
   own_check: PASS utilization

That commit's wrapper waived every failure of a listed check. The clock
check's only failures were ``pclk`` insertion at SS in func and capture
(383.4 ps over 350 ps). So the head's flow reads ``SIGNOFF PASS`` from a
clean checkout, and the block is still not signed off, because ``pclk``
insertion at SS stands in ``signoff/pending``.

At the new wrapper
------------------

The clone was then moved to commit ``b0e79b1``, which changes the own-check
wrapper, its tests, the pending row, ``scripts/check_clock_tree.py``'s exit
status when OpenROAD is missing and documents, and no file that a layout or
view stage reads. With the sign-off folder of the run moved aside, so that
the clock check extracted its own parasitics as in the chain, ``make
own-checks`` (14 min) and ``signoff run`` (33 min) ran again on the same
build::

   own_check: PASS scan_shift
   own_check: PASS reset_xcheck
   own_check: PASS occ_pulses
   own_check: PASS latency
   own_check: PASS reset_cases
   own_check: open: func SS: pclk insertion 383.4 ps over 350 ps
   own_check: open: capture SS: pclk insertion 383.4 ps over 350 ps
   own_check: OPEN clock_tree, 2 items listed in signoff/pending
   own_check: PASS slvt_share
   own_check: PASS utilization
   SIGNOFF PASS pollock_pfe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
