Bench checks for the mutant survivors and the drop count
========================================================

Three mutants survived the bench in the sign-off mutant check of the
RTL as it stands (``signoff run signoff/pollock_pfe.toml --only
design,bench,mutants -j 4``, 28 of 30 and 19 of 20 caught):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
   * - 4
     - ``slot_older[62]`` of bank 0's pick stuck at 0 (``rtl/reorder_buffer.sv``
       line 96), so with the head at slot 7 the bank does not see slot 7 as
       older than slot 6
   * - 16
     - the test enable of FIFO entry 11's clock gate stuck at 0
   * - 91
     - ``!request_seen`` stuck at 1 in bank 11's ``table_load``, so a table
       access is taken again in every cycle while its request is held

The bench gained two checks, and the drop count after a ``prst_n``
release gained a lower bound. Each was run on a
scratch copy of the project with a small RTL fault, built as the sign-off
bench builds it, and on the unchanged RTL, where every run passes.

One-bank bursts
---------------

``test=latency`` now ends with a burst on each bank in turn: one packet of
58 beats whose heavy beats put every lookup in that bank, each followed by
six light beats in other banks, with a table write to the bank midway.
Since a bank serves the oldest beat first, the candidate of a beat that
was already waiting follows the one before it by at most its own lookups
plus three cycles. On the RTL every gap is exactly the beat's lookup
count (56 beats checked in each bank).

With mutant 4, slots 6 and 7 can both be picked in one cycle once slots 0
to 5 have nothing left in the bank. The heavy beat after six light ones
takes the slot behind the head, so each burst meets that case. The
faulty copy, with the stuck bit in every bank, fails on the double grant::

   [14974000] BENCH FAIL packet 139 (flow d6008c, 25 beats) was cut after beat 1 but no closing candidate came; instead came candidate d6008c0020c9bf00 ...

The gap bound itself did not fail on any copy. Mutant 4 still survives
in the sign-off mutant check, where the stuck bit is in bank 0's pick
alone. The copy above carries it in every bank, and its failure may come
from a light bank rather than from bank 0, so the bursts evidently miss
the case in bank 0. A variant with rounds of nine beats, each drained
before the next so that the heavy pair moves through every slot, passed
the bench and left the mutant alive too, and was not kept. Why bank 0
alone is not reached has not been found.

Mutant 91 is not caught. The copy that takes a held table request again
in every bank passes all 16 bursts with the same gaps, because the table
write lands while the bank waits for the next heavy beat and has cycles
to spare. A first version of the step, 20 heavy beats with no light ones,
showed the write's one cycle (largest gap 2 below the bound) but lost
beats at the FIFO once the light beats were added, and was not run on the
faulty copy. The mutant stays a survivor.

FIFO entries in shift
---------------------

In the shift step of ``test=modes`` each one-beat packet is now held at
the ingress for eight ``lclk`` cycles, a little over one ``tclk`` period,
with a new flow each, for 120 shift edges and with ``HANDOFF_CREDITS`` at
255. On the RTL every FIFO entry loads the ingress register on every
edge, so a read returns the newest beat and the flows of the words never
go back (83 words, none from an older flow). An entry whose clock gate
ignores its test enable keeps its own beat, as mutant 16 does::

   [14412000] BENCH FAIL modes: 3 words in shift came from an older flow than the word before, first after flow 0033, so a FIFO entry held its beat on a tclk edge

On a netlist with scan chains the step loads ``scan_in`` instead, and the
check is skipped as before.

Drop count near a prst_n release
--------------------------------

The ``prst_n`` case of ``test=resets`` (design review row P8) had an upper
bound on ``BEATS_DROPPED`` and a lower bound of zero. Eight middle beats
now cross the release, after beats were lost during the reset, so the
ingress counts them all. Each beat sampled from one ``lclk`` cycle before
the rise up to the next start must be counted, and the count may include
the cycle before that and the beats up to the first start 12 edges after
the rise. Seed 7 reads 8 within 7 to 17. A copy whose ingress counts the
lost beat but not the beats discarded after it fails::

   [9057000] BENCH FAIL after prst_n alone: BEATS_DROPPED is 0, expected 7 to 17

The old check, whose lower bound was zero, was not run on that copy.

Results
-------

The sign-off bench (``signoff run signoff/pollock_pfe.toml --only
design,bench,mutants -j 4``) passes 9 of 9 runs, and the mutant check
passes with two survivors, mutants 4 and 91, where it had three:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 309 s
           note: survivor 4 (all): rtl/reorder_buffer.sv:96: u_conflict_window.g_bank[0].u_table_bank.u_bank_pick.slot_older[62] stuck at 0 ...
           note: survivor 91 (control): rtl/table_access.sv:24: '!request_seen' stuck at 1 in 'table_request && !request_seen' ...

.. list-table::
   :header-rows: 1

   * - Mutant check
     - Before
     - After
   * - drawn over all modules
     - 28 of 30 caught
     - 29 of 30 caught
   * - in control logic
     - 19 of 20 caught
     - 19 of 20 caught
   * - survivors
     - 4, 16, 91
     - 4, 91

The nine runs take
7.9 s of simulation together, against 6.6 s before, and the bench check
125 s with its build, against 98 s, on a shared machine.

.. list-table::
   :header-rows: 1

   * - Fault in the copy
     - Run
     - Old bench
     - New bench
   * - ``slot_older`` of slot 7 over slot 6 stuck at 0, every bank
     - ``test=latency +seed=2``
     - not run (in bank 0 alone, mutant 4 survived)
     - fail, double grant
   * - ``table_load`` without ``!request_seen``
     - ``test=latency +seed=2``
     - not run (in bank 11, mutant 91 survived)
     - pass
   * - FIFO entry 11 test enable at 0
     - ``test=modes +seed=9``
     - not run (mutant 16 survived)
     - fail, older flow in shift
   * - discarded beats not counted
     - ``test=resets +seed=7``
     - not run
     - fail, ``BEATS_DROPPED`` 0

The old bench was not run on the faulty copies, and neither gate-level
simulation nor coverage was run with the new checks.
