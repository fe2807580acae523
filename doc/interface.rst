Pollock-PFE interface
=====================

Pollock-PFE receives payload beats from a 100GbE MAC on ``lclk``, looks up
every four-byte n-gram of the payload in a 256-Kbit table and sends one
64-bit candidate for every beat with a hit over a credited link on
``pclk``. Software reaches the seeds, the table and the counters through a
request and acknowledge port on ``rclk``. This document gives everything
that is seen at the ports and in the registers. :doc:`plan` gives the
internal pipeline, the floorplan and the clocking.

Ports
-----

All data ports are sampled or launched on the rising edge of their clock.
Resets are active low and asynchronous at the pin, and each enters its own
reset synchronizer.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``lclk``
     - in
     - 1
     -
     - MAC word clock, 781.25 MHz
   * - ``lrst_n``
     - in
     - 1
     -
     - ingress reset
   * - ``in_valid``
     - in
     - 1
     - lclk
     - a beat is present
   * - ``in_sop``
     - in
     - 1
     - lclk
     - the beat starts a packet
   * - ``in_eop``
     - in
     - 1
     - lclk
     - the beat ends a packet
   * - ``in_empty``
     - in
     - 4
     - lclk
     - unused bytes at the top of an end beat, ignored on other beats
   * - ``in_flow``
     - in
     - 24
     - lclk
     - flow tag, read on the start beat
   * - ``in_data``
     - in
     - 128
     - lclk
     - payload, byte 0 in ``in_data[7:0]`` and first on the wire
   * - ``pclk``
     - in
     - 1
     -
     - core clock, 1171.875 MHz
   * - ``prst_n``
     - in
     - 1
     -
     - core and hand-off link reset
   * - ``ho_valid``
     - out
     - 1
     - pclk
     - a candidate word is sent in this cycle
   * - ``ho_data``
     - out
     - 64
     - pclk
     - candidate word
   * - ``ho_credit``
     - in
     - 1
     - pclk
     - the receiver returns one credit in this cycle
   * - ``rclk``
     - in
     - 1
     -
     - register port clock, 100 MHz
   * - ``rrst_n``
     - in
     - 1
     -
     - register port reset
   * - ``reg_req``
     - in
     - 1
     - rclk
     - access request, held until ``reg_ack``
   * - ``reg_we``
     - in
     - 1
     - rclk
     - write when high, read when low
   * - ``reg_addr``
     - in
     - 16
     - rclk
     - byte address of a 32-bit register
   * - ``reg_wdata``
     - in
     - 32
     - rclk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - rclk
     - access complete
   * - ``reg_rdata``
     - out
     - 32
     - rclk
     - read data, valid while ``reg_ack`` is high
   * - ``tclk``
     - in
     - 1
     -
     - tester clock, 100 MHz, scan shift only
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test mode, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - tclk
     - scan shift enable
   * - ``test_capture_sel``
     - in
     - 1
     - static
     - capture domain, 0 for lclk and 1 for pclk
   * - ``scan_in``
     - in
     - 8
     - tclk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - tclk
     - scan chain outputs, driven low in functional operation

Ingress
-------

A beat is transferred in every ``lclk`` cycle in which ``in_valid`` is high.
There is no backpressure. A packet is a start beat (``in_sop``), any number
of middle beats and an end beat (``in_eop``), and a one-beat packet has
both flags. ``in_flow`` is taken from the start beat and applies to the whole
packet. An end beat carries ``16 - in_empty`` valid bytes, from byte 0
upwards, and every other beat carries 16.

The block accepts one beat per ``lclk`` cycle indefinitely when the table
lookups keep up, which they do on random payload (see `Throughput and loss`_).
When the beat FIFO is full, the arriving beat is lost. The ingress then
discards every beat up to the next start of packet, and counts both the lost
beat and the discarded ones in ``BEATS_DROPPED``. The next start of packet
that is written carries a loss mark, and the packet that was open at the
core is closed with a loss candidate. A packet whose start beat is lost
gives no candidate, so only ``BEATS_DROPPED`` shows its loss.

Beats that arrive out of protocol are handled as follows:

- A beat other than a start while no packet is open is discarded and not
  counted.
- A start while a packet is open ends the open packet at its last beat, with
  no candidate for the missing end.

N-grams and hits
----------------

Byte offset ``i`` of a beat (0 to 15) ends the n-gram of bytes ``i-3`` to
``i`` of the packet, where negative indices are the last bytes of the
previous beat of the same packet. The n-gram is the 32-bit little-endian
word of those four bytes, with byte ``i-3`` in bits 7:0 and byte ``i`` in
bits 31:24. An offset is masked, and issues no lookup, when any of its four
bytes is missing: offsets 0 to 2 of a start beat, and offsets above
``15 - in_empty`` of an end beat.

The table address of an n-gram ``g`` is 18 bits, and bit ``k`` of it is the
parity of ``g & HASH_SEED[k]`` (an H3 hash). The address selects bank
``A[17:14]``, row ``A[13:6]`` and bit ``A[5:0]`` of the 16 banks of 256
words of 64 bits. Offset ``i`` hits when it is not masked and the table bit
at its address is 1.

Candidate format
----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Contents
   * - 63:40
     - flow
     - flow tag of the packet
   * - 39:24
     - byte offset
     - offset of the beat's byte 0 within its packet, 16 times the beat's
       index, modulo 65536
   * - 23:8
     - hit mask
     - bit ``i`` is set when offset ``i`` hit
   * - 7:0
     - flags
     - bit 0 start of packet, bit 1 end of packet, bit 2 loss, bit 3
       truncated, bits 7:4 zero

A beat of an accepted packet whose hit mask is not zero gives one candidate,
with the start and end flags of the beat. A packet that is cut gives one
more candidate, the closing candidate, after all the candidates of its
beats. Its flow is the packet's, its byte offset is that of the first beat
that did not arrive, its hit mask is zero, its start and end flags are zero,
and it carries the loss flag when beats were lost at the FIFO, the truncated
flag when ``lrst_n`` cut the packet, or both when both happened before the
next start. Candidates leave the block in the order of the beats that made
them, whatever order their lookups complete in.

Hand-off link
-------------

Every word is sent with ``ho_valid`` high for one ``pclk`` cycle, and
``ho_data`` keeps the last word sent while ``ho_valid`` is low, except while
``prst_n`` acts. The block counts the words that it has sent and that the
receiver has not credited yet. It sends in a cycle only while that count is
below ``HANDOFF_CREDITS``, and it sends whenever it holds a candidate and
the count allows, so exactly ``HANDOFF_CREDITS`` words leave while credits
are withheld. A cycle with ``ho_credit`` high returns one credit. A word
that waits for a credit is launched on the fourth ``pclk`` edge after the
edge that samples ``ho_credit`` high, or on the third when the word entered
the queue on the edge after that sample. A credit returned in the same cycle
as a send is counted in that cycle, so the count is unchanged. A credit that
would take the count below zero is ignored. ``prst_n`` clears the count, and
the receiver must be reset with ``prst_n``, so that its staging buffer is
empty when the count is zero. After ``prst_n`` falls, a word can still be
launched on the first three ``pclk`` edges, and the receiver's reset must
discard it. Credits are ignored while ``prst_n`` is asserted and for the
reset synchronizer's delay after.

When the queue holds 512 candidates, retirement stops, then lookup issue,
then the FIFO fills and beats are lost at the ingress as above.

Register port
-------------

An access is a four-phase handshake on ``rclk``. The controller raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds all
four until it sees ``reg_ack`` high. The block raises ``reg_ack`` once the
access has been performed in the core, with ``reg_rdata`` valid for a read,
and holds it until ``reg_req`` is low. The controller must not raise
``reg_req`` again until ``reg_ack`` is low. The controller is reset with
``rrst_n`` and holds ``reg_req`` low while it is asserted. An access takes about eight
``rclk`` cycles.

Addresses are byte addresses of 32-bit registers. ``reg_addr[1:0]`` is
ignored. An address that no register occupies reads as zero, and a write to
it is acknowledged and has no effect. Bits that the table below does not
name read as zero and ignore writes. ``reg_rdata`` is defined only for a read
while ``reg_ack`` is high.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x50464531
     - identification
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``ENABLE``
   * - 0x0008
     - ``STATUS``
     - RO
     - 0x2
     - bit 0 ``ENABLE`` as sampled at the last start of packet, bit 1 idle,
       bit 2 an accepted packet is open
   * - 0x000C
     - ``HANDOFF_CREDITS``
     - RW
     - 8
     - bits 7:0, the most words uncredited at once; writes while
       ``ENABLE`` is 1 are ignored
   * - 0x0010
     - ``TABLE_ADDR``
     - RW
     - 0
     - bits 17:0, a table bit address
   * - 0x0014
     - ``TABLE_DATA_LO``
     - RW
     - 0
     - bits 31:0 of the word to write
   * - 0x0018
     - ``TABLE_DATA_HI``
     - RW
     - 0
     - bits 63:32 of the word to write; a write also writes
       ``{TABLE_DATA_HI, TABLE_DATA_LO}`` to word ``TABLE_ADDR[17:6]``
   * - 0x001C
     - ``PROBE``
     - RW
     - 0
     - a write reads table bit ``TABLE_ADDR`` into bit 0; reads return
       bit 0 of the last probe
   * - 0x0020 + 4k
     - ``HASH_SEED[k]``
     - RW
     - 0
     - seed of address bit ``k``, k = 0 to 17 (0x0020 to 0x0064); each
       beat is hashed with the seeds as they stand in one cycle, so change
       them only while the block is disabled and idle
   * - 0x0080
     - ``BEATS``
     - counter
     - 0
     - beats accepted into the pipeline
   * - 0x0084
     - ``PACKETS``
     - counter
     - 0
     - start beats accepted
   * - 0x0088
     - ``LOOKUPS``
     - counter
     - 0
     - table lookups issued, after merging equal addresses
   * - 0x008C
     - ``CANDIDATES_WRITTEN``
     - counter
     - 0
     - candidates formed, closing candidates included
   * - 0x0090
     - ``CANDIDATES_SENT``
     - counter
     - 0
     - words sent on the hand-off link
   * - 0x0094
     - ``BEATS_DROPPED``
     - counter
     - 0
     - beats lost at the FIFO and beats discarded after such a loss
   * - 0x0098
     - ``STALL_CYCLES``
     - counter
     - 0
     - ``pclk`` cycles in which the FIFO held a beat that could not be read

Counters are 32 bits wide and wrap. A write to a counter sets it to zero,
and an event in the same cycle as that write is not counted. ``STATUS`` bit 1
(idle) is set when no accepted packet is open, no beat is in the pipeline and
the candidate queue and the hand-off output register are empty. Words that
have been sent and not credited do not count. Beats lost at the FIFO while
``prst_n`` is asserted are not counted in ``BEATS_DROPPED``.

The ``TABLE_DATA_HI`` write and the ``PROBE`` write are acknowledged only
after the table word has been written or the bit has been read.

``prst_n`` clears ``TABLE_ADDR`` and ``TABLE_DATA_LO`` but not the table. A
``TABLE_DATA_HI`` write that waits through a core reset is performed after
it with those reset values, so it writes ``{TABLE_DATA_HI, 0}`` to word 0 of
bank 0. Software that was writing the table when ``prst_n`` was asserted must
therefore write ``TABLE_ADDR`` and both data halves again, for that word and
for word 0.

Enable
------

``ENABLE`` is sampled at every start of packet that reaches the core. A
packet whose start is seen with ``ENABLE`` at 1 is accepted and processed to
its end, even if ``ENABLE`` is cleared in the middle of it. A packet whose
start is seen with ``ENABLE`` at 0 is read from the FIFO and discarded
whole, and its beats are not counted in any counter, except that
``BEATS_DROPPED`` counts those lost at the FIFO and those discarded after
such a loss. Enabling in the middle of a packet takes effect at the next
start, and the first candidate has the byte offset of a packet seen from its
start. After ``prst_n`` the block is disabled.

Table access
------------

A table write or a probe takes its bank's next cycle, ahead of any lookup
waiting for that bank. A lookup issued after the write has been
acknowledged reads the new word. A beat whose lookups are in the conflict
window while the write is performed may read the old or the new word in
each of its lookups. Software that needs a clean table loads it while the
block is disabled and idle.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two or more offsets of one beat with the same address
     - one lookup is issued; every such offset gets its result, so the hit
       mask is as if each had been looked up
   * - Several lookups of one beat, or of several beats, on one bank
     - the bank serves one a cycle, oldest beat first and lowest offset first
       within a beat; the order is not visible at the ports
   * - Table write or probe against a lookup of the same word
     - the write or probe goes first in its bank; see `Table access`_
   * - Candidate queue write and read on the same SRAM
     - the write waits in a two-entry write buffer, from which reads are also
       served; candidates leave in order
   * - A new candidate while the queue holds, buffers or is reading a word
     - the new candidate is queued behind it; the bypass to the output is
       taken only when nothing is stored, buffered or being read
   * - A credit returned in the cycle of a send
     - both are counted, and the uncredited count is unchanged
   * - A register access against ``rrst_n``
     - the access in flight is abandoned and takes effect once or not at
       all; ``reg_ack`` falls; no new access is accepted until the core's
       acknowledge has fallen
   * - A register access against ``prst_n``
     - an access that the core had taken is acknowledged, a write takes
       effect once or not at all, and a read returns either the register's
       value or zero; an access that arrives while ``prst_n`` is asserted
       waits and is performed after the reset; the core acts only on a
       request that it has seen low since its reset
   * - A register access against ``lrst_n``
     - performed as usual; the counters of the core keep their values
   * - Beats that arrive while ``lrst_n`` is asserted
     - discarded and not counted, from the fourth edge after the pin falls
   * - Beats that arrive while ``prst_n`` is asserted
     - written to the FIFO as usual, or lost when it is full; after the
       reset the core reads and discards beats up to the next start, and the
       block is disabled
   * - Beats that arrive while ``rrst_n`` is asserted
     - processed as usual
   * - A beat in the first ``lclk`` cycle after ``lrst_n`` rises
     - discarded and not counted, because the reset synchronizer holds the
       ingress in reset for three more edges; the first beat accepted is the
       first start that arrives on or after the fourth rising edge of ``lclk``
       after ``lrst_n`` rises, and it closes any packet open at the core as
       truncated
   * - A credit in the first ``pclk`` cycle after ``prst_n`` rises
     - ignored, because the link is still in reset
   * - A register access in the first ``rclk`` cycle after ``rrst_n`` rises
     - waits for the reset synchronizer and is then performed
   * - A register access in the first ``rclk`` cycle after ``prst_n`` rises
     - performed once the core has left reset

Resets
------

Each reset clears its own domain and leaves the other domains running. A
reset takes effect through its synchronizer, on the third rising edge of its
own clock after the pin falls, and is released on the third rising edge
after the pin rises. A transfer on one of the first three edges after the pin
falls may therefore be accepted or refused, and it is accepted as a
transfer of the running block: a beat sampled there can still give its
candidate, and the packet is closed as truncated at the next start as
usual.
``lrst_n`` clears the ingress. ``prst_n`` clears the core pipeline, the
registers and counters, the candidate queue and the hand-off count, and
leaves the table contents as they were. ``rrst_n`` clears the ``rclk`` side
of the register port. The counter ``BEATS_DROPPED`` keeps its value through
``lrst_n`` alone.

The beat FIFO is emptied only when both ``lrst_n`` and ``prst_n`` are
asserted together. The two sides then agree on it by a handshake, so both
pointers are zeroed or neither is, however short the overlap. A reset of one
side alone keeps both pointers, and the side that leaves reset discards
beats up to the next start of packet.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What sets it
   * - ``lrst_n``
     - 16 ``lclk`` cycles (20.5 ns)
     - three-flop reset synchronizer and the FIFO handshake, which must see
       the reset at ``pclk``
   * - ``prst_n``
     - 48 ``pclk`` cycles (41 ns)
     - the register port samples the core's reset on ``rclk`` at least
       three times
   * - ``rrst_n``
     - 4 ``rclk`` cycles (40 ns)
     - three-flop reset synchronizer

Resets may be asserted in any order and in any cycle, alone or together.
When all three are asserted together for their minimum lengths, the block
starts from a known state whatever its state before.

Throughput and loss
-------------------

The block sustains one beat every ``lclk`` cycle (one beat per 1.5 ``pclk``
cycles, 100 Gb/s of payload) on random payload with no beat lost. Payload
that repeats with a short period can put two distinct addresses on one bank
in every beat, which is more than a bank serves at line rate. Such payload
loses beats at the FIFO, which are counted and marked as described in
`Ingress`_.

Latency
-------

Without bank conflicts, and with a credit free, a beat's candidate leaves
the block at most 18 ``pclk`` cycles after the beat is read from the FIFO.
Measured at the pins, ``ho_valid`` rises for it at most 26 ``pclk`` cycles
after the ``lclk`` edge that samples its end of ``in_valid``: 18 cycles from
the FIFO read and up to 8 for the input register, the FIFO write and the
pointer synchronizers.

Test modes
----------

``test_mode`` is 0 in functional operation. With ``test_mode`` at 1 and
``scan_en`` at 1, every flip-flop shifts on ``tclk`` along eight scan chains
from ``scan_in[n]`` to ``scan_out[n]``. With ``scan_en`` at 0, the clock
controller of the domain chosen by ``test_capture_sel`` issues exactly two
pulses of its functional clock, and every other flip-flop holds.

The tester must keep ``tclk`` low from the last shift edge until ``scan_en``
rises again, and must keep it low for at least 20 ns after ``scan_en`` rises,
so that both clock controllers have switched back to ``tclk`` before the
first shift edge. ``scan_en`` falls only while ``tclk`` is low, and stays low
for at least 20 ns in each capture, which covers the two ``lclk`` pulses. ``scan_en`` must reach every flip-flop within the capture
launch delay of :doc:`plan`, which the constraints of the capture mode
bound.
