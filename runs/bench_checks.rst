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

Survivors 4 and 91
------------------

The mutant check's line for mutant 4 names ``slot_older[62]`` of bank 0's
pick, but the term that it changes is the ``!slot_wrapped[older]`` that
Yosys keeps for slot 6 over slot 0, and the 16 picks share it. In the
mutated netlist the selected term is ``!(6 < head)``, and it feeds only the
AND with ``0 < head``. With the head at slot 7 the picks then take slot 6
as older than slot 0 and slot 0 as older than slot 6. A bank in which both
wait and the head beat does not picks neither slot. The empty grant still
reads the bank, and its return goes to slot 0, lane 0, with bit 0 of word 0.
The one-bank bursts put every light beat in another bank, so slots 0 and 6
never waited in one bank behind a head beat that waited elsewhere. An RTL
copy with ``slot_older[62]`` stuck at 0 in bank 0 alone is not this mutant,
and it fails the old bench at once, with the same line as the copy with the
stuck bit in every bank quoted above.

``test=latency`` gained two steps after the bursts, each run on every bank:

- A backlog of 20 heavy beats, with the ``TABLE_DATA_HI`` write raised once
  all have been sampled, so that the write lands while the later beats
  still wait in the bank. The gap bound of the bursts applies. On the RTL
  the write shows as one lost cycle, and the largest gap is 2 below the
  bound in every bank.
- Eight rounds of nine beats in one packet. A heavy beat in the bank eight
  above is followed by a heavy beat in this bank, five light beats in other
  banks, a light beat in this bank that fills the window, and one more
  light beat. The head beat moves on by one slot each round, so in one
  round it sits in slot 7 while slots 0 and 6 wait in this bank. Row 0 of
  the bank holds only bit 0 during the rounds, and the heavy beat's lane 0
  is drawn to miss in row 0.

Each faulty copy below was built as the sign-off bench builds it and run
with ``+period_ns=0.853333``. A copy in which ``!slot_wrapped[older]`` is
held at 1 for slot 6 over slot 0 (``rtl/reorder_buffer.sv`` line 96), so
that the picks take slot 6 as older than slot 0 at head 7, fails
in the backlog, where the head beat is complete but not yet retired while
slots 0 and 6 wait, and the stalled bank costs four cycles. Run without
the backlog step, the same copy fails in the rounds on the stray lane 0
hit::

   [23435000] BENCH FAIL latency: packet 155 (flow 64009c, 20 beats) beat 3 left 20 pclk cycles after beat 2, over 19 for its 16 lookups in bank 0
   [22977000] BENCH FAIL packet 155 (flow 10009c, 22 beats) was cut after beat 10 but no closing candidate came; instead came candidate 10009c00b084ad00 (flow 10009c, byte offset 176, hits 84ad, flags 00), lane 0 address 00036 expected 0

A copy whose bank 11 takes a held table request again in every cycle holds
that bank for the whole request, seven cycles instead of one, and fails in
the backlog::

   [31460000] BENCH FAIL latency: packet 166 (flow 1d00a7, 20 beats) beat 2 left 23 pclk cycles after beat 1, over 19 for its 16 lookups in bank 11

The mutant check (``signoff run signoff/pollock_pfe.toml --only
design,bench,mutants -j 2``) now catches every mutant that it draws:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 154 s
   PASS  mutants      2 of 2 items passed, 362 s
   4,all,caught,"test=latency,seed=2", ...
   91,control,caught,"test=latency,seed=2", ...

.. list-table::
   :header-rows: 1

   * - Mutant check
     - Before
     - After
   * - drawn over all modules
     - 29 of 30 caught
     - 30 of 30 caught
   * - in control logic
     - 19 of 20 caught
     - 20 of 20 caught
   * - survivors
     - 4, 91
     - none

.. list-table::
   :header-rows: 1

   * - Fault in the copy
     - Run
     - Old bench
     - New bench
   * - slot 6 older than slot 0 at head 7, every bank
     - ``test=latency +seed=2``
     - pass
     - fail, gap 20 over 19 in the backlog, or the lane 0 hit in the rounds
   * - ``table_load`` of bank 11 without ``!request_seen``
     - ``test=latency +seed=2``
     - pass
     - fail, gap 23 over 19 in the backlog

``test=latency`` now simulates 51 us instead of 23 us. In the sign-off
bench on two threads the nine runs took 8.6 s of simulation together,
against 5.9 s before, and the bench check 154 s with its build, against
138 s, on a shared machine. The old bench was run on the first copy in
``test=workload``, ``latency``, ``edges``, ``loss`` and ``queue``, which all
passed, and mutant 4 had survived all nine runs.

Halves of the FIFO zeroing fix
------------------------------

The last step of ``test=sweep`` (design review row D3) was run on three
copies of the beat FIFO. In the first, the write pointer is zeroed from
``request_seen & ~zero_ack``, without the ``lrst`` term. In the second, the
flush ends with ``ack_seen``, without the three-cycle tail. The third has
both changes. Only the third fails ``test=sweep +seed=8``::

   [154538000] BENCH FAIL packet 494 (flow 3e0221, 1 beats) was cut after beat 0 but no closing candidate came; instead came candidate 01021e0000fff803 (flow 01021e, byte offset 0, hits fff8, flags 03)

Without the ``lrst`` term the pointer is zeroed one ``lclk`` edge after the
acknowledge falls. At the specified clocks that is one or two ``pclk``
edges, which the tail covers. Without the tail, the ``lrst`` term changes
the write pointer, the drop count and the acknowledge on one ``lclk``
edge, and the bench's synchronizers deliver all three on one ``pclk``
edge. The read side then finds the FIFO empty in the cycle in which the
flush ends. The drop count is already zero at that point, since the first
zeroing cleared it and the FIFO cannot fill in the few ``lclk`` cycles
before the request falls. The tail guards against a synchronizer that
resolves one cycle later than the others, which RTL simulation does not
model.

The step was then repeated alone (seed 8) on scratch copies, with the
``pclk`` phase moved, the second ``lrst_n`` fall placed from 0.1 to 1.1 ns
after its edge, and ``lclk`` slowed. The copy without the tail passed all
90 runs, with six phases, three fall times and ``lclk`` periods of 1.28,
2.0, 3.2, 4.0 and 6.4 ns. The copy without the ``lrst`` term passed 40 runs
at 1.28 ns (eight phases and five fall times) and two each at 1.6, 2.0 and
2.56 ns, and failed at 3.2 and 4.0 ns, where one ``lclk`` cycle spans more
than the tail::

   [6644000] BENCH FAIL packet 62 (flow f4004b, 1 beats) was cut after beat 0 but no closing candidate came; instead came candidate c400480000fff803 (flow c40048, byte offset 0, hits fff8, flags 03)

A period of 3.2 ns is 2.5 times the specified ``lclk`` period, so no such
step was added. Each half alone therefore stays unseen by the bench, and
design review row D3 says so. The coverage check (``--only
design,bench,coverage``) passes with the new steps, and gate-level
simulation was not run with them.
