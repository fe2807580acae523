Pollock-PFE release notes
=========================

Release 1.1
-----------

Release 1.1 is the first release of ``pollock_pfe`` whose layout reads
``SIGNOFF PASS``. It is built from commit ``1047227`` by run
``release_1_1``, one ``make signoff`` from a clean checkout with an empty
``build/`` and an empty ``HOME``, and ``signoff run --release`` on the same
build read ``SIGNOFF PASS``. Every view that you receive (GDS, LEF,
netlists, Liberty and SPEF for SS, TT and FF, the SDC of each mode and the
scan chain order) and every figure of :doc:`integration` comes from that
run, whose record is ``runs/release_1_1.rst``. The ``pclk`` tree misses its
insertion and skew targets at SS (see Known limits), so the block is not
signed off against every target of the specification.

Do not use release 1.0
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 (tag ``release-1.0``, run ``release_1_0``) carries three reset
faults, each of which the bench shows on its RTL:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Row
     - Fault in release 1.0
     - Behaviour in release 1.1
   * - D1
     - A table write that meets ``prst_n`` alone can reach the SRAM after
       the reset as row 0 of bank 0 with zero data, because the table
       bank's pending write and grant registers were not reset.
     - Both registers are cleared by the core reset, so the write takes
       effect once or not at all, as :doc:`interface` (Registers) states.
   * - D3
     - After overlapping ``lrst_n`` and ``prst_n`` with ``lrst_n`` released
       last, a start on the fourth or fifth ``lclk`` edge is lost.
     - The write pointer is held at zero only until the ``lclk`` side
       acknowledges the zeroing, so that start is taken.
   * - P6
     - A register access raised in the first one or two ``rclk`` cycles
       after ``prst_n`` falls is acknowledged with ``reg_rdata`` at zero and
       not performed (16 of 100 accesses in the bench's case).
     - The bridge withdraws an access that the core had not taken when the
       reset is seen and launches it again after the reset.

Release 1.0 was also never signed off: it read ``SIGNOFF OPEN`` with one data
pin 1.1 ps over the slew limit at SS.

What changed from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Change
   * - RTL
     - The three reset fixes above, in ``table_bank``, ``beat_fifo`` and
       ``reg_bridge`` (commit ``d999384``). No port, pipeline stage,
       register or timing budget at the pins changed.
   * - Netlist
     - New synthesis and layout of the fixed RTL, 84,317 logic cells
       (release 1.0: 84,515), with its clock trees built anew on the new
       placement.
   * - Pins and LEF
     - None. The LEF is identical, byte for byte, to that of run
       ``clean_r3``, the first signed-off layout of the fixed RTL, and the
       scripts that draw the outline, the pins and the grid are unchanged
       since release 1.0.
   * - Timing models
     - New Liberty for SS, TT and FF from the new layout. The ``pclk``
       outputs (``ho_data``, ``ho_valid``) switch 63 to 131 ps later at SS than in
       release 1.0; see :doc:`integration` (Hand-off link) for the figures.
       The func constraints of the models now set a rising case on the two
       OCC gate enables, so the port budgets count from the tree's
       registers as in sign-off and not from the OCC's own flip-flops.
   * - SDC
     - ``pollock_pfe_func.sdc`` gains those two case values and a comment
       on them. In every mode the port budgets refer to register clock
       pins of the new tree, so those pin names change.
   * - Parasitics
     - New SPEF from the new layout.
   * - Scan chains
     - Chains 2 to 7 are each one flip-flop longer, so the polarity of
       their ``scan_out`` against ``scan_in`` flips, and chain 2 now starts
       with 90 ``rclk`` flip-flops ahead of its lockup latch. The new
       lengths are in :doc:`integration` (Test) and the order in
       ``pollock_pfe_scan_chains.txt``.

What stays the same
~~~~~~~~~~~~~~~~~~~

The outline, the notch, the port list and the pin sides, the power grid and
its M9 supply pins, the clocks and their periods, the register map and
every protocol of :doc:`interface` are those of release 1.0. Your
floorplan, your grid and your software need no change, but software must
follow the rule of the section Registers of :doc:`interface` on a table
write that meets ``prst_n``, which release 1.0 also needed.

Known limits
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure in release 1.1
   * - ``pclk`` insertion delay at SS
     - 431.3 ps against the specification's 350 ps (378.0 ps in release
       1.0); met at TT and FF
   * - ``pclk`` skew at SS
     - 88.9 ps against 80 ps (74.5 ps in release 1.0); met at TT and FF
   * - Hold at FF
     - +0.02 ps inside the block, with no margin left for the chip's flat
       timing, so check hold on the block's paths in your flat analysis
   * - SRAM timing
     - the macro has a typical view only, so every path through an SRAM,
       the power and the IR drop are estimates

Balance your ``pclk`` tree to the block's mean arrival (363.3 ps at SS), as
:doc:`integration` (Hand-off link) explains, and not to its latest sink.
