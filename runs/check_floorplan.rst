Floorplan check on bad inputs
=============================

``scripts/check_floorplan.py`` was run twice on copies of the first
depth-2 run (floorplan and global placement), with inputs that must fail.

Plan with wrong targets
-----------------------

A copy of ``floorplan.json`` was edited to ask for 55% utilization, to
move the notch 20 um west and to give bank 0 the orientation R0, and one
chain was dropped from the chain order. The check reported::

   FAIL: utilization 0.494 over the L-shaped core against 0.55 +/- 0.015
   FAIL: no rows in the notch (270 found)
   FAIL: a hard placement blockage covers the notch
   FAIL: no power grid in the notch (3718 shapes found)
   FAIL: every pin on its edge (32 wrong, first ['ho_data[0] on elsewhere, not notch', ...])
   FAIL: SRAMs in their slots and orientations ([... g_bank\[0\] ... at 1.08 166.87 R180])
   FAIL: 8 chains (7)
   FAIL: chains balanced to an eighth of 9490 flops within 10% (worst 17.2%)
   FAIL: every scan flop is in a chain (9490 of 10832)
   10 passed, 11 failed

and exited with 1.

Unlegalized placement
---------------------

With the true plan, the global-placement database failed on one item::

   FAIL: no cells in the notch (90 found, first ['_094362_', '_133477_', '_133755_'])
   20 passed, 1 failed

Global placement lets about 90 cells near the inner corner spill up to
3 um over the notch edges, pulled by the hand-off pins. The notch has no
rows, so detailed placement moves them out. The check is therefore run on
the detailed-placement database (``3_place.odb``), and ``make ci-place``
runs the flow that far.
