Pollock-PFE specification
=========================

Pollock-PFE is the payload prefilter of one 100GbE port of a packet-capture
ASIC. It hashes the 16 four-byte n-grams that end in each 16-byte payload
beat, looks each hash up as one bit of a 256-Kbit table held in 16 SRAM
banks, and writes a 64-bit resume point for every beat with a hit into a
512-entry candidate queue. The queue drains over a credited link to the
filter-VM cluster, whose bytecode threads resume at those offsets. The block
is hardened once, flat, in ASAP7 (``pollock_pfe``) and placed four times on
the capture card's ASIC.

:doc:`interface` defines the ports, the registers and every outcome that is
seen at them. This document gives the implementation that meets it.

Units and pipeline
------------------

Beats cross from ``lclk`` to ``pclk`` through an asynchronous FIFO. The
``pclk`` pipeline below counts cycles from the edge that loads the FIFO's
read-data register, without bank conflicts.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Work
   * - 1
     - beat reader
     - FIFO read-data register; packet state, byte offset, lane mask,
       enable at start of packet, closing candidates
   * - 2
     - hash
     - 16 n-grams from the beat and the last three bytes of the previous
       beat, H3 hash with the 18 seed registers
   * - 3
     - issue
     - compare the 16 addresses, keep the first lane of each distinct
       address, take the next reorder slot, write the request store and set
       the bank request bitmaps
   * - 4
     - bank pick
     - each bank picks its oldest slot's lowest pending lane, clears the
       bit and registers the grant
   * - 5
     - grant to SRAM
     - the registered grant selects the row from the request store and
       drives the bank's address pins
   * - 6
     - bank read
     - bit select by the 6-bit bit index, hit register beside the bank
   * - 7
     - return
     - hit, slot and lane back to the reorder buffer
   * - 8
     - retire
     - the oldest slot retires once all its lookups are back, one beat a
       cycle; duplicate lanes copy the hit of their first lane
   * - 9
     - candidate builder
     - forms the candidate word of a beat with a hit, or a closing candidate
   * - 10
     - queue read stage
     - the word from the queue SRAMs, the write buffer or the bypass
   * - 11
     - hand-off
     - output register to the port

The conflict-free latency from the FIFO read to the port is 11 cycles, which
leaves 7 of the 18-cycle budget of the filter-VM cluster's staging buffer.
Any stage added to the table above spends part of that budget and must be
entered here. A stage between issue and retire also lengthens the slot loop
below.

Unit boundaries
---------------

The top ``pollock_pfe`` connects the units below. Every signal is on
``pclk`` unless it is named with the ingress, and each is driven from a
register unless the table says otherwise. The 48-bit beat descriptor
(``*_meta``) holds the flow tag in bits 23:0, the byte offset in bits 39:24
and the candidate flags in bits 47:40, laid out as in the candidate word.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``read_valid``, ``read_data``, ``read_previous``, ``read_lane_mask``,
       ``read_meta``
     - beat reader, hash
     - a beat of an accepted packet or a closing candidate (lane mask zero,
       loss or truncated flag set); ``read_previous`` holds bytes 13 to 15
       of the previous beat of the packet, byte 15 in bits 23:16
   * - ``hashed_valid``, ``hashed_address``, ``hashed_lane_mask``,
       ``hashed_meta``
     - hash, conflict window
     - the same beat one cycle later, with lane ``i``'s table address in
       ``hashed_address[18*i +: 18]``
   * - ``slots_free``
     - conflict window, hash
     - free reorder slots; the hash register offers its beat to issue
       (``hashed_valid``) only while this count is not zero
   * - ``hash_ready``
     - hash, beat reader
     - the hash register takes a new beat in this cycle (combinational from
       registers); the read stage holds its beat while it is low
   * - ``retire_valid``, ``retire_hits``, ``retire_meta``, ``retire_ready``
     - conflict window, candidate builder
     - a beat retires in a cycle with both ``retire_valid`` and
       ``retire_ready`` high; ``retire_hits`` is the final hit mask, with
       duplicates filled in and masked lanes zero; ``retire_ready`` comes
       from a register
   * - ``table_request``, ``table_write``, ``table_address``,
       ``table_wdata``, ``table_done``, ``probe_bit``
     - register file, conflict window
     - a table write (``table_write`` high) or probe, held until
       ``table_done`` pulses; ``probe_bit`` is valid with ``table_done``
   * - ``access_valid``, ``access_write``, ``access_address``,
       ``access_wdata``, ``access_done``, ``access_rdata``
     - register bridge, register file
     - one access, held until ``access_done`` pulses with its read data
   * - ``enable``, ``hash_seed``, ``credit_limit``
     - register file, units
     - ``CONTROL.ENABLE``, the 18 seeds (seed ``k`` in bits ``32*k +: 32``)
       and ``HANDOFF_CREDITS``
   * - ``count_*``
     - units, register file
     - counter events of the cycle; ``count_lookups`` and ``count_dropped``
       are amounts to add
   * - ``accepting``, ``packet_open``, ``reader_busy``, ``window_empty``,
       ``output_empty``
     - units, register file
     - the fields of ``STATUS``

SRAMs, clock gates, clock multiplexers and synchronizers are instantiated
only through their wrappers (``sram_256x64``, ``clock_gate``,
``clock_mux``, ``sync_2ff``, ``reset_sync``), so that the flow can find
them by module and the testbench never depends on a kit cell.

Hash and table
--------------

Each offset's n-gram is hashed by 18 parity trees of 32 inputs, one for each
address bit, each masked by its ``HASH_SEED`` register. The hash stage holds
16 x 18 trees, which is most of the block's logic. The address splits into
bank ``A[17:14]``, row ``A[13:6]`` and bit ``A[5:0]``. Each bank is one
``fakeram_256x64`` with its bit-select multiplexer and hit register beside
it.

Conflict window
---------------

The reorder buffer has ``REORDER_DEPTH + L`` slots. L is the number of
cycles from issue to the first cycle in which the slot can be reused, 6 in
the table above (cycles 3 to 8). ``REORDER_DEPTH`` (W) is a parameter of the
top, accepted from 2 to 8. The L slots cover the loop at one beat a cycle,
so that a lookup can trail its beat by W beats on top of it.

Each bank keeps a bitmap of (slot, lane) requests, which is its request
queue. The crossbar is the set of 16 grant multiplexers that read the shared
request store of slots x 16 lanes x 14 bits (row and bit). The pick loop
(bitmap, pick, bitmap update) and the grant-to-address path are single-cycle
by requirement, because each grant sets the next cycle's queue state. They
are placed in the crossbar region, with the grant registers along the path
to their bank.

Slots are taken and retired in order. Issue takes a beat only in a cycle
that starts with a free slot. Otherwise the beat waits in the hash register,
the read stage holds the next one, and the FIFO read stops, so the loop
stays at L cycles and the waiting beats are not counted against the FIFO.
The hold is decided from the registered free slot count, so no
combinational path runs from the reorder buffer into the read side.

A table write or probe from the register file is held in a pending register
for its bank. It takes the bank's next pick cycle ahead of every lookup,
and its completion is returned to the register file.

Queueing study
--------------

The queueing model (``model/queueing.py``) follows the beat FIFO, the read
and hash stages and the conflict window cycle by cycle. Beats are written on
``lclk`` at line rate. The write pointer reaches the read side after two
``pclk`` edges plus the phase, and the read pointer reaches the write side
after two ``lclk`` edges plus the phase. The read stage takes the FIFO head
while it can pass its beat on, and the hash register issues only in a cycle
that starts with a free slot. Issue keeps one lookup for each distinct
address, each bank grants its oldest slot's lowest pending lane, a hit is
back four cycles after its grant, and the oldest slot retires once all its
lookups are back. ``retire_ready`` is held high. A gap-marked start that
closes a packet sends its closing candidate through the window first.

Each configuration runs 1,000,000 beats of random payload, hashed with the
H3 hash and 18 random seeds. It runs once as unmasked beats (16 lookups a
beat before merging) and once as packets of 64 to 1518 bytes with the start
and end lanes masked (15.8 lookups a beat). ``lclk`` runs 100 ppm fast
against ``pclk``, so that the phase between the clocks sweeps through every
value in a run. A second run of each row never lets the FIFO go empty and
gives the highest rate that the window sustains.

Run the study with ``make -f model/model.mk queueing``, which runs
``python3 model/queueing.py --beats 1000000 --seed 1 --jobs 4 --out
build/model/queueing.json`` in about two minutes on four processes.

.. list-table::
   :header-rows: 1

   * - Traffic
     - W
     - L
     - Slots
     - Peak seen by reader
     - Peak seen by writer
     - Writer 99.999%
     - Lost at 8
     - Lost at 16
     - Lost at 32
     - ``pclk`` per beat, saturated
   * - beats
     - 2
     - 6
     - 8
     - 9
     - 12
     - 10
     - 125
     - 0
     - 0
     - 1.406
   * - packets
     - 2
     - 6
     - 8
     - 8
     - 10
     - 10
     - 2198
     - 0
     - 0
     - 1.396
   * - beats
     - 4
     - 6
     - 10
     - 6
     - 8
     - 7
     - 2
     - 0
     - 0
     - 1.294
   * - packets
     - 4
     - 6
     - 10
     - 5
     - 7
     - 7
     - 0
     - 0
     - 0
     - 1.285
   * - beats
     - 8
     - 6
     - 14
     - 2
     - 4
     - 4
     - 0
     - 0
     - 0
     - 1.187
   * - packets
     - 8
     - 6
     - 14
     - 1
     - 4
     - 4
     - 0
     - 0
     - 0
     - 1.177
   * - beats
     - 2
     - 7
     - 9
     - 9
     - 11
     - 9
     - 50
     - 0
     - 0
     - 1.387
   * - packets
     - 2
     - 7
     - 9
     - 7
     - 10
     - 9
     - 1078
     - 0
     - 0
     - 1.378
   * - beats
     - 2
     - 7
     - 8
     - 17
     - 19
     - 18
     - 1171
     - 16
     - 0
     - 1.465
   * - packets
     - 2
     - 7
     - 8
     - 18
     - 20
     - 19
     - 13752
     - 34
     - 0
     - 1.457

The peaks are in FIFO entries. The reader sees the entries whose write
pointer has reached ``pclk``, and the writer sees every entry whose read has
not yet reached ``lclk``. A beat is lost when the writer sees as many entries
as the FIFO holds, so the depth must exceed the writer's peak. The lost
columns count beats lost and discarded, and in the packet runs a loss
discards the rest of its packet. Line rate needs 1.5 ``pclk`` cycles per
beat, so the last column gives the margin of each configuration.

The writer sees more entries than the reader because of the two
synchronizers. A write reaches the reader 2 to 3 ``pclk`` cycles later, so
at most 2 written beats are hidden from it. A read reaches the writer 2 to 3
``lclk`` cycles (3 to 4.5 ``pclk`` cycles) later, which hides 2 or 3 reads at
line rate and up to 4 while the reader drains a backlog at one beat a cycle.
The measured difference at the peak is 2 or 3 entries, and the writer's
column already contains it.

The FIFO should keep 16 entries. At the chosen ``REORDER_DEPTH`` of 2 the
writer sees at most 12 entries, so 16 entries leave 3 entries beyond the
peak, and 8 entries lose beats at W = 2 and W = 4. The L = 7 rows show the
sensitivity to one more stage inside the issue-to-retire loop. When the slot
count follows it (9 slots), the peak stays at 11. When it does not (8
slots), the window keeps only 2.4% above line rate, the writer's peak rises
to 20, and 16 entries lose beats.

Payload with a short period is the exception that the specification
accepts. Every middle beat of a 1500-byte packet of a 4-byte pattern holds
the same 4 n-grams, so it issues 4 lookups after merging. When two of them
fall in one bank, that bank needs 2 cycles a beat against 1.5, and the
packet loses beats. The runs below place that packet between 40 random
packets on each side, at line rate, with a 16-entry FIFO and a new seed set
in each trial.

.. list-table::
   :header-rows: 1

   * - Pattern
     - Slots
     - Seed sets
     - Two addresses on one bank
     - Sets that lost beats
     - Beats lost (min, mean, max)
   * - ``47 45 54 20`` (4 bytes)
     - 8
     - 200
     - 76
     - 76
     - 18, 21.4, 53
   * - ``47 45 54 20`` (4 bytes)
     - 10
     - 200
     - 73
     - 73
     - 11, 24.4, 98
   * - ``0d 0a`` (2 bytes)
     - 8
     - 200
     - 12
     - 12
     - 18, 20.0, 25
   * - ``0d 0a`` (2 bytes)
     - 10
     - 200
     - 13
     - 13
     - 11, 37.0, 101

A 4-byte pattern puts two of its addresses on one bank for about one seed
set in three, and a 2-byte pattern for about one in sixteen. Every such
set lost beats, and no other set lost any. With more slots the window takes
more of the periodic packet, and the loss can move into the next random
packet, where discarding to its next start costs up to a whole packet.

All figures in this section are model estimates. They come from the cycle
model and not from the RTL, and the testbench workload run measures the
throughput of the design itself.

Protocol models
---------------

Two Murphi models in ``model/murphi`` check the ordering rules of the
conflict window and the hand-off. Run them with ``make -f model/model.mk
model``, which generates each verifier with rumur, compiles it with ``cc -O2
-mcx16`` and runs it on four threads within a five-minute limit. They are
not part of CI. ``make -f model/model.mk model-counterexamples`` builds each
model without one of the rules below and requires the error that the rule
prevents.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - Covers
   * - ``window_messages.m``
     - 2 lanes, 2 banks, 2 slots, 3 addresses, a one-entry queue, 2 credits
     - request, grant, table write or probe, return, retire, candidate and
       credit as messages with any delay
   * - ``window_pipeline.m``
     - 2 lanes, 2 banks, 3 slots, 3 addresses
     - the read stage, hash register, issue, request store, request
       bitmaps, pick, grant register, SRAM access, hit register, return,
       retire and the registered free slot count, cycle by cycle

Bank 0 holds addresses 0 and 1 and bank 1 holds address 2, so two lanes of
one beat can merge, meet on one bank, or use both banks. Table writes go to
address 0, and the other addresses stay zero. Idle fields (a free slot, an
empty stage, a granted request store entry) are undefined.

Both models check the following.

- Slot ownership: issue asserts that its slot is free and that no request,
  grant, SRAM access or return refers to it.
- Hit data: every return carries the table bit as of its grant. A table
  write changes the bit at its grant, and a lookup granted later reads the
  new value.
- Order: slots retire in issue order, and in the message model candidates
  reach the receiver in the order in which they were formed.
- Hand-off: a word is sent only while the uncredited count is below the
  limit, the receiver never holds more words than credits, and no credit
  arrives while nothing is uncredited.
- Unexpected messages: a return for a free slot or for a lane with no
  lookup, and a table completion with no request, are errors.
- Deadlock: in every state with work in flight, some rule can move it
  forward, and a bank with requests grants one in every pick.

The pipeline model keeps every stage from issue to retire, so L = 6, and
its 3 slots stand for ``REORDER_DEPTH + L``. No W fits that count, so the
window runs below line rate and the hash register holds beats most of the
time, which is the case that the hold rule must get right. The checks do
not depend on the slot count, and the queueing study gives the throughput.

The models leave out the following. Neither covers resets, ``ENABLE``,
packet framing, closing candidates or changes of ``HANDOFF_CREDITS``. The
message model has 2 slots, because a 3-slot version with a two-entry queue
passed 180 million states without finishing in ten minutes, and the
pipeline model covers 3 slots. Its queue of one entry, with one read in flight and the read stage,
stands for the two queue SRAMs and the write buffer, and it leaves out the
output register. The pipeline model leaves out probes, the candidate queue
and the hand-off, and ``retire_ready`` is a free input.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``window_messages.m``
     - 19,388,928
     - 95,657,856
     - 59 s
     - no error
   * - ``window_pipeline.m``
     - 11,019,624
     - 57,284,394
     - 186 s
     - no error

Writing the models settled three rules that the RTL and the testbench must
follow.

1. The conflict window takes a held ``table_request`` once. It sets a flag
   when it latches the request into the bank's pending register and clears
   the flag only in a cycle in which ``table_request`` is low. Without the
   flag, the request is latched again while it waits for ``table_done``, the
   write is performed twice, and the second ``table_done`` arrives with no
   request or acknowledges the next one before it is performed.
2. ``table_request`` stays low for at least one cycle between two requests.
   Otherwise the flag of rule 1 is never cleared, and the next request is
   never taken (a deadlock of the register port).
3. The queue bypass waits while a queue SRAM read is in flight. Otherwise a
   new candidate passes the one being read and leaves ahead of it, as the
   design review found.

The models also rely on the following, which the specification states or
the RTL must keep. ``table_done`` pulses after the SRAM access of the write
or probe, and a probe returns the bit as of its grant. A slot accepts a
return from every bank in one cycle. The oldest slot is found
from the retire pointer, not from the slot number. A beat with no lookup
takes a slot and retires as soon as it is the oldest.

Each counterexample is a testbench case.

.. list-table::
   :header-rows: 1

   * - Rule removed
     - Shortest failure
     - Testbench case
   * - 1, pipeline model
     - the request is latched in cycle 1, granted in cycle 2 and latched
       again in the same cycle, and the second completion in cycle 6 finds
       no request
     - a ``TABLE_DATA_HI`` write followed at once by a ``PROBE`` of a bit of
       that word, in both orders of value, checking the probe result and one
       acknowledge each
   * - 1, message model
     - the write is latched, granted and written, latched again before its
       completion, and the second completion finds no request
     - as above, with lookups of that bank in flight
   * - 2
     - the next request rises as the first completes, and it is never taken
     - back-to-back table accesses at the shortest spacing that the
       register bridge allows, each acknowledged
   * - 3
     - candidate 0 takes the bypass, candidate 1 is queued and its read is
       in flight when candidate 2 retires, and 2 is sent before 1
     - three beats with hits that retire in consecutive cycles after a
       stall, with ``ho_credit`` withheld and then returned, checking that
       the candidates leave in beat order

Candidate queue and hand-off
----------------------------

The queue holds 512 candidates in two ``fakeram_256x64`` interleaved by entry
parity. A write that meets a read on the same SRAM waits in a two-entry write
buffer, which the read side also serves, so order is kept. Every word, from
an SRAM, the write buffer or the bypass, passes the queue read stage ahead
of the output register. The bypass is taken only when nothing is stored,
buffered or being read. When the queue is full, retirement stops, then
issue, then the FIFO fills and beats are lost and counted at the ingress.

The hand-off sends one word a cycle while the count of words sent and not
yet credited is below ``HANDOFF_CREDITS``.

Register port
-------------

The ``rclk`` side of the bridge loads address, write enable and data into an
``rclk`` holding register when it accepts a request, and carries the request
to ``pclk`` by a level handshake through two-flop synchronizers. The
``pclk`` side reads only the holding register, which is stable while its
request is high. All registers, counters and table access live in ``pclk``,
so reads are coherent.

``rrst_n`` drops the request at once, and no new request is accepted until
the synchronized acknowledge has fallen, so an abandoned write takes effect
once or not at all. The ``pclk`` reset is synchronized into ``rclk``, and
so is a ``pclk`` flag that marks a request as taken by the core until the
request falls. When the reset is seen at ``rclk``, an access that the core
had taken is acknowledged, and one that it had not taken is withdrawn and
launched again once the core is out of reset. No access is started while the
core is in reset. The ``pclk`` side acts only on a request that it has seen
low since its own reset, so a request that was in flight at the reset cannot
be taken again as new.

Resets
------

Every reset pin enters a three-flop reset synchronizer on its own clock, and
the block's flip-flops take a synchronous reset from it, because ASAP7 scan
flip-flops have no asynchronous reset. In ``test_mode`` the synchronizer
outputs are held deasserted so that scan controls every flip-flop.

The FIFO pointers are zeroed by a handshake so that both sides agree. The
``pclk`` side decides. While its own reset is asserted, it samples the
``lclk`` side's synchronized reset state. If both are in reset, it zeroes
its read pointer, raises a zero request to ``lclk`` and holds the read side
in a flush state that reads nothing. The ``lclk`` side zeroes its write
pointer when it sees the request, in or out of reset, and answers with an
acknowledge on the first edge out of reset. It zeroes the pointer only until
the acknowledge rises, so the ingress takes beats again while the
acknowledge crosses to ``pclk``, and those beats wait in the FIFO. The read
side leaves the flush state three ``pclk`` cycles after the acknowledge has
risen and fallen again. The three cycles cover an ``lrst_n`` that returns
before the request falls, which zeroes the write pointer and the drop count
again on the edge that drops the acknowledge. An ``lclk`` side that zeroes
its pointer while out of reset discards beats up to the next start of
packet, which it marks truncated. A one-sided reset keeps both pointers.

The drop counter at ``lclk`` is a 16-bit Gray count that only the joint
reset clears. The ``pclk`` side keeps the synchronized value that it last
saw, and adds each new difference to ``BEATS_DROPPED``. ``prst_n`` clears
the total, and the first synchronized value after the reset becomes the
reference.

Clocks, modes and test
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Sinks
     - Structure
   * - ``lclk``
     - 1.280 ns
     - ingress and FIFO write side
     - west pin, ``lclk`` OCC beside it
   * - ``pclk``
     - 0.853333 ns
     - the core and all 18 SRAMs
     - south pin below the inner corner of the L, ``pclk`` OCC beside it,
       tree to both legs
   * - ``rclk``
     - 10 ns
     - ``rclk`` side of the register bridge
     - south pin, scan clock multiplexer to ``tclk``
   * - ``tclk``
     - 10 ns
     - every flip-flop in shift mode
     - south pin, into both OCCs and the ``rclk`` multiplexer

Each OCC holds a synchronizer of ``scan_en`` on its functional clock, a
pulse counter, an integrated clock gate and a clock multiplexer to ``tclk``.
The multiplexer select is retimed so that it changes only while both of its
clock inputs are low.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - OCC output
   * - ``func``
     - 0
     - 0
     - functional clock
   * - ``shift``
     - 1
     - 1
     - ``tclk``
   * - ``capture``
     - 1
     - 0
     - two functional pulses of the OCC chosen by ``test_capture_sel``; the
       other OCC holds its clock low

In capture, the chosen OCC waits for ``scan_en`` to pass its synchronizer
and a further delay before the launch pulse, so that ``scan_en`` has reached
every flip-flop. The launch pulse is the sixth functional edge after
``scan_en`` falls, and the capture pulse follows one period later. The
constraints of the capture mode bound ``scan_en`` to every flip-flop by four
periods, which leaves one period of margin.

.. list-table::
   :header-rows: 1

   * - OCC
     - Launch after ``scan_en`` falls
     - ``scan_en`` bound in capture
     - Switch to ``tclk`` after ``scan_en`` rises
   * - ``lclk``
     - at least 6.40 ns
     - 5.12 ns
     - at most 3.84 ns
   * - ``pclk``
     - at least 4.27 ns
     - 3.41 ns
     - at most 2.56 ns

The OCC's own flip-flops run on the functional clock ahead of the gate and
are left out of the scan chains. ``test_mode`` forces the functional path
whatever they hold.

Scan uses eight chains balanced to an eighth of the flip-flops, each within
one clock tree. The ``rclk`` flip-flops join a chain through a lockup latch,
as does any other chain that must cross trees. No chain ends on a
synchronizer's first stage.

Clock trees
~~~~~~~~~~~

Each OCC stands beside its clock pin, and its gate takes the pin's net with
no buffer ahead of it. The multiplexer drives a trunk to the roots of the
trees at the centre of their sinks, with one repeater on the long wire.
Below the roots, four levels of BUFx12 and BUFx16f SLVT buffers reach the
leaves, each a BUFx12 for up to 40 flip-flops within 70 um. A leaf whose
flip-flops span more than 24 um of half perimeter is split into two leaves
of the same level, because the leaf's routed wire, not its buffer, sets the
slew at the far flip-flop, and a half that still spans more than 48 um is
split again until none does. The 24 clock gates of the request store and
the beat FIFO (ICGx4 SLVT) drive subtrees of their own that the tree
builder balances against the register tree, and leaves some of their
leaves over 100 um wide. Each SRAM clock pin has a BUFx16f of its own, fed
from the nearest leaf's input net and placed halfway between that leaf's
buffer and the SRAM pin, so that neither net drives the whole distance.
The OCC's own flip-flops take the raw clock through delay buffers that
bring them to the tree's mean arrival. Clock wires are estimated on M5
while the trees are built.

The insertion delay budget at SS below is for the latest ``pclk`` sink. The
project's clock check (``make own-checks``) lists the stages from the pin
to the latest and earliest sink of each tree, and ``runs/clock_trees.rst``
compares them with the budget.

.. list-table:: ``pclk`` insertion delay budget at SS
   :header-rows: 1

   * - Segment
     - Cells
     - Budget, ps
   * - clock pin and its wire to the OCC gate
     - outside driver
     - 30
   * - OCC gate
     - ICGx4
     - 15
   * - OCC multiplexer
     - AO21x2
     - 40
   * - trunk to the roots
     - one repeater
     - 65
   * - root of the register tree
     - BUFx16f
     - 25
   * - branches
     - four levels
     - 120
   * - leaf and its wire, or SRAM buffer and its wire
     - BUFx12, BUFx16f
     - 55
   * - total
     -
     - 350

The same budget holds for ``lclk``, whose tree has 2,784 sinks against
``pclk``'s 7,989.

Floorplan
---------

The outline is a rectangle with its northeast corner notched by 40% of the
width and 35% of the height for the filter-VM cluster's SRAMs. Data flows
from the west edge to the crossbar in the body of the L and out at the
notch. The table banks stand in face-to-face pairs along the north edge of
the north leg (banks 0 to 7) and the east edge of the east leg (banks 8 to
15), with their pin edges facing channels that open toward the crossbar.
The two queue SRAMs and the hand-off sit at the inner corner of the notch,
and the register bridge and OCCs near the south edge.

North-leg pairs are placed MX and R180, so that the address and control
pins in the top 4.5 um of each SRAM face south toward the crossbar. The
east leg holds its four pairs as a 2 x 2 block with a 20.25 um shared
channel, flush with the south and east edges. The notch has no rows, a hard
placement blockage and no power grid, and the hand-off pins stand on its two
inner edges. The ingress pins and ``lclk`` are on the west edge, and the
register port, ``pclk``, the resets, ``tclk`` and the scan and test pins on
the south edge. Signals use M1 to M7.

Outline
~~~~~~~

The width follows from the north leg. A pair is two 16.72 um SRAMs with
their pin edges facing a 10.26 um channel, 43.70 um in all, and four pairs
with 2.16 um between their backs take 181.28 um. That is 60% of the core
width, so the core is 302.184 um wide and the notch 120.852 um.

The height follows from the starting utilization of 48% over the L-shaped
core. At ``REORDER_DEPTH`` 2 synthesis gives 12,301 um2 of standard cells.
The scan flip-flops add 0.0729 um2 each for 10,765 flip-flops, and taps and
end caps about 200 um2. With 12,640 um2 of SRAM the cells, taps and macros
come to about 25,930 um2, which asks for 54,010 um2 of L-shaped core at 48%.
That is 0.86 of the core rectangle, so the core is 207.9 um tall.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 304.344 x 210.060 um (63,931 um2)
   * - Core
     - 302.184 x 207.900 um, 1.08 um inside the die
   * - Notch
     - 120.852 x 72.900 um at the northeast corner
   * - L-shaped core area
     - 54,014 um2
   * - Utilization at the floorplan
     - 48.0%

``flow/floorplan.py`` derives these figures and prints the derivation from a
synthesis statistics file.

Size
~~~~

The plan estimated 50,000 cells. Synthesis at ``REORDER_DEPTH`` 4 gave
107,119 cells, and each step of the depth moves about 5,500, so the depth
was set to 2 (95,538 cells), the nearest to the estimate within the
accepted range. The request store and grant multiplexers (about 17,400
``OA22x2`` cells at depth 4), 12,100 flip-flops and about 10,600 fanout
buffers make up the difference. The queueing study above shows that depth
2 keeps line rate with the 16-entry FIFO.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
     - Measured by
   * - setup at SS, hold at SS and FF, every mode, 5% OCV, 3% setup
       uncertainty, 8 ps hold uncertainty
     - slack
     - ``signoff``
   * - one beat per 1.5 ``pclk`` cycles, no loss, on random payload
     - ``bench_pclk_per_beat``, ``bench_dropped_beats``
     - testbench workload run
   * - latency of 18 ``pclk`` cycles from the FIFO read
     - cycles
     - project script
   * - skew within ``lclk`` and within ``pclk`` of 80 ps, insertion delay of
       350 ps from the pin through the OCC
     - ps
     - project script, final layout, every corner
   * - starting utilization 48% over the L-shaped core
     - %
     - project script
   * - SLVT at most 32% of cells
     - %
     - project script, final netlist
   * - static IR drop at most 3% per rail, 1.5 mW per SRAM
     - ``ir_drop_pct``
     - ``signoff``
   * - two pulses per capture, pulse width 45% of the period
     - count, slack
     - project OCC simulation, ``signoff`` pulse width
