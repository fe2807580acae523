Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each row gives a case that failed on the plan,
its severity, the fix that the specification now carries, and the run or
test that covers it. Rows D1 to D6 are cases found in a second review of the
plan, and rows P1 onwards are faults found during the work.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A beat of zero padding hashes every offset to address 0, so all 16
       lookups queue on bank 0 for 16 cycles, against one beat every 1.5
       cycles. A 1500-byte packet of a 4-byte pattern loses most of its
       beats.
     - high
     - Issue keeps one lookup for each distinct address in a beat, and
       duplicate lanes copy the first lane's hit at retire. Payload with a
       short period can still overload one bank; it loses beats with the
       loss counted and marked, and the throughput target is stated for
       random payload.
     - bench ``test=loss``, in its merged lookups step (zero padding and
       one repeated byte) and its periodic payload step (beats lost,
       counted and closed); queueing study in the plan, periodic payload
   * - R2
     - The queue holds one candidate X whose read is issued in cycle n. The
       queue counts as empty in cycle n+1, and candidate Y takes the bypass
       on the same edge as X, so one is lost or they swap.
     - high
     - Every word passes the queue read stage, and the bypass is taken only
       when nothing is stored, buffered or being read.
     - bench ``test=queue``, in its step with a new candidate right behind
       one being read; Murphi message model (rule
       ``BYPASS_WAITS_FOR_READ``)
   * - R3
     - The FIFO entry has no room for a loss count. After a drop, later
       beats of the packet get offsets that are too early, n-grams join
       bytes of distant beats, and a drop across an end and a start merges
       two packets.
     - high
     - After a loss the ingress discards up to the next start and marks it.
       The core closes the open packet with a closing candidate. Lost beats
       are counted in a Gray-coded counter read through a synchronizer.
     - bench ``test=loss``, periodic payload step, and ``test=queue``, full
       queue step (closing candidate with the loss flag, ``BEATS_DROPPED``)
   * - R4
     - ``HANDOFF_CREDITS`` loaded only at reset holds its reset value, so a
       receiver with a 4-word buffer overflows. ``prst_n`` alone reloads 8
       credits while the receiver still holds 8 words.
     - high
     - The link sends while the uncredited count is below
       ``HANDOFF_CREDITS``, which is written only while disabled.
       ``prst_n`` is also the link reset, and the receiver is reset with it.
     - bench ``test=queue``, credit limits 1, 2, 4 and 5 and writes while
       enabled; ``test=resets``, ``prst_n`` alone with words outstanding
       and 8 words sent after it
   * - R5
     - Both FIFO pointers are at 5. ``lrst_n`` alone zeroes the write
       pointer, and the read side sees 27 entries and reads stale beats.
     - high
     - Pointers are zeroed only by the joint reset. A one-sided reset keeps
       both, and the side that leaves reset discards up to the next start.
     - bench ``test=resets``, ``lrst_n`` alone in mid-packet;
       ``test=sweep``, ``lrst_n`` in each ``lclk`` cycle of a beat crossing
   * - R6
     - The core samples ``reg_addr`` and ``reg_wdata`` from the pins about
       two ``rclk`` cycles after the request, so ``rrst_n`` in that window
       gives a torn write to a torn address.
     - high
     - The bridge loads an ``rclk`` holding register at launch, and the core
       reads only that. ``rrst_n`` drops the request, and no new request is
       accepted until the acknowledge has fallen.
     - bench ``test=resets``, ``rrst_n`` alone during accesses and during a
       table write; ``test=sweep``, ``rrst_n`` in each ``rclk`` cycle of a
       write, with the neighbouring seeds read back
   * - R7
     - The SRAM pins lie on its 42 um edge. Four face-to-face pairs with
       10 um channels need 174 um, more than the north leg of a 260 um
       outline, and pins in R0 face away from the crossbar.
     - high
     - A first outline of about 300 x 200 um shaped by the macro rows.
       North-leg pairs are MX and R180. The east leg holds a 2 x 2 block of
       pairs with a 20 um shared channel.
     - floorplan check (``scripts/check_floorplan.py``, SRAM slots and
       orientations) in ``make ci-place``, passed in the CI placement run
       and on run ``route_r3``
   * - R8
     - The crossbar and the ``pclk`` flip-flops were undercounted. The
       recount is about 68,000 cells at ``REORDER_DEPTH`` 4, which no longer
       fits 48% of the first outline.
     - medium
     - The first synthesis sets ``REORDER_DEPTH`` to come nearest 50,000
       cells, and the outline follows from that count.
     - synthesis record in runs/ (Reorder depth and cell count), where
       depth 2 comes nearest at 95,538 cells; the outline holds 48.1%
       starting utilization in run ``route_r3``
   * - R9
     - Insertion delay through the OCC to the farthest bank is about 345 ps
       on a 260 um outline and 365 to 385 ps on 300 um, against 350 ps.
     - medium
     - Budget of 60, 180 and 110 ps for OCC, trunk and leaves, SLVT allowed
       in the OCCs and the tree, trunk on M5 and above with a non-default
       rule, ``pclk`` pin below the inner corner.
     - Not met. The clock-tree check of run ``route_r4`` gives ``pclk``
       insertion 372.3 ps at SS against 350 ps (420.4 ps in ``route_r3``),
       and the miss stays listed (``clock_tree``). ``lclk`` meets at
       278.0 ps.
   * - R10
     - The slot count W + 6 ignores transport registers in the
       issue-to-retire loop. At W = 2 one added stage drops beats.
     - medium
     - Slots are W + L, with L from the latency table, and the queueing
       study sets the FIFO depth at W = 2 with the final L.
     - queueing study in the plan (rows with L = 7); bench
       ``test=workload``, 1.500 ``pclk`` cycles per beat and no beat lost
   * - D1
     - Software has written the table address and the low data half, and
       the write of the high half is in the bridge when ``prst_n`` alone is
       asserted. The core clears its state, the ``rclk`` request stays high,
       and after the reset the core takes it as new and writes a torn word
       to bank 0, row 0. Dropping it instead hangs the controller.
     - high
     - The core's reset is synchronized into ``rclk``. An access in flight
       is acknowledged and takes effect once or not at all, none starts
       while the core is in reset, and the core acts only on a request
       that it has seen low since its reset. The table bank's pending write
       and grant registers are cleared by the core reset, which the RTL of
       commit ``bb541be`` left out, so that at 2 of the 32 points below the
       write reached the SRAM as row 0 with zero data.
     - bench ``test=sweep``, ``prst_n`` in each ``rclk`` cycle of an access
       (acknowledge and seed value); ``test=resets``, its last step, which
       asserts ``prst_n`` alone at 32 points of a ``TABLE_DATA_HI`` write
       (the target word is taken whole by 29 writes and untouched by the
       other 3, and row 0 is not written)
   * - D2
     - Software loads the table while disabled and enables in the middle
       of a packet. Whether disable stalls or discards, and where the byte
       count starts, was left open, so a candidate could carry offset 0
       for byte 640.
     - medium
     - ``ENABLE`` is sampled at each start. A disabled block reads and
       discards whole packets without counting them, and a packet accepted
       at its start is processed to its end.
     - bench ``test=edges``, ``ENABLE`` cleared and set in mid-packet and
       ``STATUS`` around a discarded packet
   * - D3
     - ``lrst_n`` and ``prst_n`` overlap for 1 ns. ``pclk`` sees both and
       zeroes its pointer, ``lclk`` sees none and keeps its pointer at 5, so
       five stale entries are read as new beats.
     - high
     - The pointers are zeroed by a handshake that the ``pclk`` side starts,
       so both are zeroed or neither. The write pointer is held at zero
       only until the ``lclk`` side acknowledges, and the read side flushes
       until three ``pclk`` cycles after the acknowledge falls. In the RTL
       of commit ``bb541be`` the write pointer was held at zero for the
       whole handshake, so with ``lrst_n`` released last a start on the
       fourth or fifth ``lclk`` edge after it was lost.
     - bench ``test=sweep``, its step that overlaps the resets by 1 and
       8 ns in both orders and enables the block as the core leaves reset
       (no stale beat, and the start on the fourth edge gives its
       candidates), and its step that asserts ``lrst_n`` again 0 to 12
       ``lclk`` edges after its release, in both clock phases. A
       one-sided zeroing that the reader empties within the first 30 ns
       would still go unseen. The second step fails only when both the
       ``lrst_n`` term of the write-pointer zeroing and the three-cycle
       flush are removed. Without the ``lrst_n`` term alone it fails only
       with ``lclk`` at 3.2 ns or slower, 2.5 times its specified period,
       and without the flush alone at no ``lclk`` period or ``pclk`` phase
       tried, because the bench's synchronizers deliver the pointer, the
       drop count and the acknowledge of one ``lclk`` edge on one ``pclk``
       edge. A unit bench of the ingress and FIFO
       outside the repository (2,400 random reset sequences) saw no stale or
       skipped entry, and lost a start on the fourth edge 3 times, each
       with ``prst_n`` falling about 1 ns before ``lrst_n`` rises, where the
       core then leaves reset disabled and discards the packet anyway.
   * - D4
     - One gap bit cannot tell a FIFO loss from an ``lrst_n`` truncation, so
       one cause is always reported wrongly.
     - medium
     - The FIFO entry carries two marks (160 bits), and the closing
       candidate carries the loss flag, the truncated flag or both.
     - bench ``test=loss``, periodic payload step (loss flag alone) and its
       step with a FIFO loss and ``lrst_n`` in one packet (both flags);
       ``test=resets``, ``lrst_n`` alone in mid-packet (truncated flag
       alone)
   * - D5
     - Nothing separates ``scan_en`` edges from the launch pulse or the
       first shift edge. The ``lclk`` OCC can miss the first shift edge, and
       the ``pclk`` OCC can launch while slow flip-flops still select scan
       data.
     - medium
     - The tester keeps ``tclk`` low for 20 ns after ``scan_en`` rises, the
       OCC waits a stated launch delay after ``scan_en`` falls, and the
       capture constraints bound ``scan_en`` to every flip-flop by it.
     - OCC simulation (``make occ``) with ``tclk`` low for 20 ns, launch at
       least 5.2 periods after ``scan_en`` falls; capture-mode timing of run
       ``route_r3``, where the 10,861 paths from ``scan_en`` meet setup at
       SS (worst +741 ps)
   * - D6
     - After ``prst_n`` alone the ``lclk`` drop counter still holds 100 and
       the register reads 100 again. After ``lrst_n`` alone the counter jumps
       to 0, and a total built from differences gains a false count.
     - medium
     - The ``lclk`` counter is cleared only by the joint reset. The core
       adds differences from its last synchronized value, and ``prst_n``
       clears the total and reloads the reference.
     - bench ``test=resets``, ``prst_n`` alone in mid-traffic, where beats
       lost during the reset must not be counted; ``test=loss``, ``lrst_n``
       alone and ``prst_n`` alone after beats were dropped
   * - P1
     - The beat reader reserved a slot from the FIFO read on, so a slot was
       held for about 9 cycles instead of 6. The queueing model sustained
       only 1.61 ``pclk`` cycles per beat at ``REORDER_DEPTH`` 2.
     - high
     - Issue takes a beat only in a cycle that starts with a free slot, and
       the hash and read stages hold. The model now sustains 1.406.
     - queueing study in the plan (1.406 at W = 2); bench
       ``test=workload``, 1.500 ``pclk`` cycles per beat and no beat lost
   * - P2
     - A table request that the conflict window latches again while the
       register file still holds it is performed twice, and the second
       completion finds no request (message model counterexample).
     - medium
     - An access starts on the rising edge of ``table_request``, which falls
       for at least one cycle between accesses.
     - Murphi message and pipeline models (rule
       ``TABLE_REQUEST_TAKEN_ONCE``); bench ``test=latency``, its backlog
       step, in which a table write must cost its busy bank one cycle. An
       RTL copy that takes a held request again in bank 11 fails there with
       a gap of 23 cycles over 19.
   * - P3
     - With the slot hold in place, ``STATUS`` read idle for one cycle after
       the last beat of a packet left the read stage, because the conflict
       window registers its empty flag.
     - low
     - The reader stays busy for the beat's first cycle in the hash
       register.
     - Not covered. There is no unit test of the beat reader, and the
       bench reads ``STATUS`` only once traffic has settled, so a one-cycle
       idle is not seen.
   * - P4
     - The test enables of the FIFO and request store clock gates were tied
       low, so about 5,900 flip-flops would get no clock while scan shifts.
     - high
     - The test enables are driven from ``test_mode`` and ``scan_en``.
     - bench ``test=modes``, shift on ``tclk`` with a packet held at the
       ingress; scan shift simulation (``tests/scan/run_scan.py``) on run
       ``route_r3``, which checks the clock of every chain element. In the
       bench's shift step each one-beat packet is held for about one
       ``tclk`` period, and a word from an older flow than the word before
       shows a FIFO entry that held its beat on a shift edge.
   * - P5
     - The first placement failed by 65 ps on a path from the ``pclk``
       reset synchronizer through the read enable into 152 data flip-flops.
     - medium
     - The data registers load without the reset term.
     - placement record in runs/ (Placement at depth 2, After the beat
       reader change), +2.1 ps after placement repair
   * - P6
     - A register access that reaches the bridge in the first one or two
       ``rclk`` cycles after ``prst_n`` falls is launched before the core's
       reset has crossed into ``rclk``. The core never takes it, and when
       the reset arrives the bridge acknowledges it with ``reg_rdata`` at
       zero, so a write is lost and a read of ``ID`` returns zero, where
       the specification has it wait and be performed after the reset.
     - medium
     - The core reports each taken access to ``rclk`` through one more
       synchronizer, and the bridge withdraws an access that the core had
       not taken when the reset is seen and launches it again after the
       reset. The RTL of commit ``bb541be`` acknowledged 16 of the 100
       accesses of the case below without performing them.
     - bench ``test=sweep``, its step of register accesses raised as
       ``prst_n`` falls (writes of ``TABLE_DATA_LO`` read back after the
       reset and reads of ``ID``, at each ``rclk`` edge of the window, both
       ``rclk`` phases and two reset lengths), 100 of 100 performed
   * - P7
     - With the fix of P6, a ``TABLE_DATA_HI`` write raised from 6 ns
       before to 8.75 ns after ``prst_n`` falls is launched again after the
       reset, when ``TABLE_ADDR`` and ``TABLE_DATA_LO`` hold their reset
       values, so it writes ``{TABLE_DATA_HI, 0}`` to word 0 of bank 0 (60
       of 120 offsets in a simulation outside the repository).
     - medium
     - None in the RTL. The write is performed after the reset as the
       specification requires of an access that meets ``prst_n``, and the
       section Registers of :doc:`interface` now states the outcome and
       that software must write the address and both halves again, for
       that word and for word 0.
     - bench ``test=sweep``, its step of ``TABLE_DATA_HI`` writes raised at
       six ``rclk`` edges around the ``prst_n`` fall (both ``rclk`` phases,
       two reset lengths, 24 writes), each of which must leave the target
       written whole, both words unchanged, or word 0 at ``{HI, 0}``; with
       seed 8, 8 are written before the reset, 1 is not performed and 15 are
       performed after it in word 0
   * - P8
     - After a ``prst_n`` during which beats were lost at the FIFO,
       ``BEATS_DROPPED`` counts 2 or 3 beats more than were lost after the
       core's synchronized reset ended (a unit bench outside the
       repository, the same on the RTL of commit ``bb541be``). The lost
       beats fall near the end of the reset, and whether they came before
       or after the ``prst_n`` pin rose was not resolved.
     - low
     - None. The drop count crosses to ``pclk`` two cycles late, so the
       last drops before the release reach the total after it.
     - bench ``test=resets``, ``prst_n`` alone in mid-traffic, with beats
       lost during the reset and eight middle beats across the release:
       ``BEATS_DROPPED`` must count every beat sampled from one ``lclk``
       cycle before the rise up to the next start, and may count one more
       cycle before that and the beats up to the first start 12 edges
       after the rise (seed 7 reads 8 within 7 to 17)
