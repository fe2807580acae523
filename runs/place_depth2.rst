Placement at depth 2
====================

The depth-2 netlist (95,538 cells, commit ``c845cec``) was placed on the
frozen outline with ``make -f flow/flow.mk flow-place flow-place-repair``
on 8 threads. Slack is read at the SS corner with the flow constraints
(``constraints/flow.sdc``: 5% OCV, 3% setup uncertainty, scan flops and
clock gates in, ideal clocks, placement parasitics) by
``make -f flow/flow.mk flow-report-place``.

.. list-table::
   :header-rows: 1

   * - Database
     - pclk setup (ps)
     - pclk TNS (ps)
     - lclk setup (ps)
     - Worst hold (ps)
     - Area (um2)
   * - ``3_place.odb`` (detailed placement)
     - -65.0
     - -1,297.5
     - +524.8
     - +38.3
     - 26,154
   * - ``3_6_place_repair_timing.odb``
     - -2.8
     - -4.3
     - +524.8
     - +38.3
     - 26,157

rclk (+4,266 ps) and tclk (+992 ps) have ample margin. The placed
design holds 93,784 cells besides taps and SRAMs, of which 10.0% are SLVT
(16.0% after synthesis), 68.0% RVT and 22.0% LVT. Global placement
ended with a weighted routing congestion of 1.15 and 5.7% of the tiles
over capacity in its own estimate. ``check_placement`` found no
violation. A first run without the rail and tie-cell fixes gave -99.6 ps
before repair and -1.8 ps after.

Worst path
----------

The worst path before repair starts at the ``pclk`` reset synchronizer
and ends on the beat reader's read-data register::

   u_prst_sync/stages[2]/QN         93.9   reset synchronizer, 7.7 fF
   u_prst_sync/_5_/Y (AND2)        149.9   rst = ~stages[2] & ~test_mode
   place18259/Y (BUFx6f)           218.4   reset buffer
   _138828_ .. _138908_            455.2   read control: OR3, OR2, INV, AND4, OAI21
   _139716_, _139717_              582.7   read enable
   place16885/76/75 (BUFx6f x3)    705.1   read enable to 159 data bits
   _140878_/Y (OR3x1)              794.6   10 fF wire, 156 ps slew
   _140879_/Y (OA21x2)             863.9   read_data[98]/D
   required                        798.9   slack -65.0

Seventeen stages stand between the synchronized reset and the FIFO
read-data register. In ``rtl/beat_reader.sv`` the registers
``read_data`` and ``read_previous`` load on ``fifo_read``, which is
``fifo_ready & room & ~prst & ~closing``, and ``closing`` decodes the
start, loss and truncation bits of the FIFO head word. The enable of the
159-bit register therefore carries the reset and a decode of the FIFO
read multiplexer before it reaches its buffer tree. If both registers
load on ``fifo_ready & room`` instead, and ``fifo_read`` keeps driving the
read pointer, ``read_valid`` and the packet state, the reset and the
head-word decode (about 190 ps) leave the path. A load in a closing or a
reset cycle only changes ``read_previous`` ahead of a start beat, whose
offsets 0 to 2 are masked, so the hash sees the same n-grams; the
testbench must confirm it. Repair at placement closes the path by
sizing and Vt swaps alone.

The next paths are the bank read (SRAM ``rd_out`` through the 64-to-1 bit
select into ``read_bit`` of banks 14 and 11, east leg, -60 ps) and the
grant-to-address path into ``addr_in`` of banks 10 and 15 (-1 ps after
repair). Both lie in the east-leg block, the farthest from the crossbar.

Without timing-driven placement
-------------------------------

A run with ``GPL_TIMING_DRIVEN=0`` placed in 99 s instead of 318 s, but
ended detailed placement at -533 ps with 3,144 failing endpoints and a
weighted congestion of 1.49. It was stopped during repair, and the flow
keeps timing-driven placement.

Without routability-driven placement
------------------------------------

A run with ``GPL_ROUTABILITY_DRIVEN=0`` placed in 246 s and ended
detailed placement at -60.3 ps (TNS -452 ps), close to the stock run.
Without it the placer gives no congestion estimate and does not spread
cells away from the crowded crossbar, so the flow keeps it until global
routing can compare the two.

Not checked
-----------

Clocks are ideal. No clock tree, routing or extraction has run, so hold
and the insertion-delay and skew targets are not judged here. The SRAMs
have only a typical view, so their timing carries a 10% derate and is an
estimate.

Picture
-------

``runs/placed.png`` shows the detailed placement of this run, drawn by
``make -f flow/flow.mk flow-image`` (``flow/layout_image.py``): cell
density in blue, the SRAMs in grey, and the notch at the northeast corner
left empty.

After the beat reader change
----------------------------

Commit ``2489572`` loads the beat reader's data registers without the reset
term. The same flow on that RTL (95,637 cells after synthesis) gave:

.. list-table::
   :header-rows: 1

   * - Database
     - pclk setup (ps)
     - pclk TNS (ps)
     - Worst hold (ps)
     - Area (um2)
   * - ``3_place.odb``
     - -74.1
     - -2,529.4
     - +39.4
     - 26,149
   * - ``3_6_place_repair_timing.odb``
     - +2.1
     - 0.0
     - +39.4
     - 26,150

The reset branch is gone, but the worst path still ends on the read-data
register, now from the FIFO read pointer::

   u_beat_fifo.read_binary[0]/QN     87.1
   place25508/Y (BUFx2, 32 loads)   192.8   pointer to the empty compare
   _139065_ .. _139083_             393.2   fifo_ready
   _139115_, _139130_ (AO21x2)      552.5   room and the load enable, 23.8 fF
   place16948, place16945           686.9   enable buffers
   _140482_/Y (OR3x1)               808.9   word multiplexer leg, 11.4 fF wire
   _140483_/Y (OA21x2)              878.4   read_data[114]/D
   required                         804.2   slack -74.1

The load enable still contains ``fifo_ready``, the compare of the read
pointer with the synchronized write pointer. Because ``read_valid``
qualifies the word, ``read_data`` can load on ``room`` alone: the head
entry is then captured whether or not it is valid, and the pointer compare
leaves the 159-bit enable. The remaining 120 ps are the weak multiplexer
leg driving a long wire, which repair sizes up. Placement repair meets
setup with 15 resizes.
