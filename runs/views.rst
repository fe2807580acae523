Hand-off views
==============

The views of release 1.1 were written by the ``views`` step of run
``release_1_1`` (``runs/release_1_1.rst``), in about 10 minutes from 11:22
UTC, and its read-back checks passed::

   check_views: netlist has 334 ports
   check_views: abstract 304344 x 210060 dbu, 334 pins, 30 obstructions
   check_views: lef views pass
   check_views: liberty views pass

Its LEF equals that of run ``clean_r3`` byte for byte. The sections below
describe the views of run ``release_1_0``, which release 1.1 supersedes.

The hand-off views of run ``release_1_0`` were written by the ``views``
step of its ``make signoff``, from its routed database
``build/flow/results/asap7/pollock_pfe/base/6_final.odb`` and its
``6_final.gds``, on 2 threads and each session alone. The step took about
9 minutes, from 06:04 to 06:13 UTC, and the read-back checks at its end
passed, as they had for runs ``route_r4`` and ``route_r4s``::

   check_views: netlist has 334 ports
   check_views: abstract 304344 x 210060 dbu, 334 pins, 30 obstructions
   check_views: lef views pass
   check_views: liberty views pass

Each Liberty view was written in a session that loaded only its own corner,
from an SDC without ``set_driving_cell``. The file sizes below are those
of this build.

The abstract now has 30 obstructions, two on each of 15 layers, because Pad
is left free for the chip's grid to reach the M9 supply pins, and the check
fails when Pad is blocked (it failed on the abstract of ``route_r3``). The
arc counts, the ``ho_valid`` delays and the times of the sessions further
down are those of the first writing, from the layout of run ``route_r1``, and
were not measured again.

Earlier trials ran on the global-routed database
``build/cts/results/asap7/pollock_pfe/base/5_1_grt.odb`` with
``VIEWS_ESTIMATE=1`` (placement estimates, no SPEF).

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Size
     - Content
   * - ``pollock_pfe.gds``
     - 170.0 MB
     - copy of ``6_final.gds``
   * - ``pollock_pfe.lef``
     - 53 kB
     - abstract, 334 signal pins, VDD and VSS on M9
   * - ``pollock_pfe.v``
     - 12.9 MB
     - logical netlist without taps, fillers and decaps
   * - ``pollock_pfe_pg.v``
     - 27.1 MB
     - netlist with every cell and the supply connections, for LVS
   * - ``pollock_pfe_{SS,TT,FF}.lib``
     - 236 kB each
     - timing model of one corner each
   * - ``pollock_pfe_{SS,TT,FF}.spef``
     - 218.8 MB each
     - one OpenRCX extraction, copied for each corner
   * - ``pollock_pfe_{func,shift,capture}.sdc``
     - 152, 125 and 161 kB
     - the mode constraints as written by OpenSTA
   * - ``pollock_pfe_scan_chains.txt``
     - 962 kB
     - the order of the eight scan chains, one flop a line

Abstract and notch
------------------

``write_abstract_lef -bloat_occupied_layers`` writes one obstruction over the
whole die on every layer, which covers the notch. The plain
``write_abstract_lef`` keeps the detailed shapes, and with them the notch
keep-outs of the floorplan, so it covers the notch as well. The ASAP7
technology LEF has its OVERLAP layer commented out, and a LEF 5.8 OVERLAP
obstruction would not read against it. The notch is therefore given by the
obstructions. The script replaces the full-die rectangle on each layer by
two rectangles, ``0 0 304.344 136.080`` and
``0 136.080 182.412 210.060``, so that nothing of the abstract lies in the
notch (182.412 to 304.344 um by 136.08 to 210.06 um), and drops Pad. The
macro SIZE stays
the bounding rectangle, 304.344 by 210.06 um, because LEF has no other
outline. You must allow the neighbour's macros to overlap that rectangle in
the notch when you place the block.

Timing models
-------------

Each model is written in a session that loads one corner (the platform's AO,
INVBUF, OA, SEQ and SIMPLE files in LVT, RVT and SLVT, and
``fakeram_256x64.lib``), the routed SPEF and ``views_func.sdc``. That file is
the written func SDC without its 228 ``set_driving_cell`` lines, because
``write_timing_model`` adds a port's driving cell to every arc from it,
including the clock ports. Note that the FF folder also holds
``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407.lib.gz``. A first version of the
script matched it by a wildcard and read 16 files at FF, so the names are
now those of the platform's corner lists.

Under func the OCC gate enable is held at 1 by ``test_mode``, and OpenSTA
then disables the gate's unconditional CLK to GCLK arc, which is its only
rising arc. ``report_edges`` shows it::

   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 17.87:18.75

The fix is ``set_case_analysis rising`` on the two ICG enable pins
(``u_lclk_occ.u_gate`` and ``u_pclk_occ.u_gate``) after the constraints are
read. OpenSTA warns with STA-1521 that the propagated value 1 differs, and the
arc is then enabled. Arc counts of the SS model, before the fix (global-routed
database) and after it (routed database):

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup before
     - Setup after
     - Hold after
     - Clock to output after
   * - lclk
     - 0
     - 162
     - 161
     - 0 (no lclk outputs)
   * - pclk
     - 0
     - 7
     - 6
     - 65
   * - rclk
     - 50
     - 50
     - 49
     - 33

The pclk inputs with setup arcs are ``ho_credit``, ``prst_n`` and
``scan_in[3:7]``. ``test_mode``, ``scan_en`` and ``test_capture_sel`` have no
arc, because they are held by case analysis or reach no register in func. The
TT and FF models have the same counts. The ``ho_valid`` clock-to-output delay
at the smallest load is 523 ps at SS, 394 ps at TT and 324 ps at FF, so each
model carries its own corner.

Parasitics and netlists
-----------------------

``rcx_patterns.rules`` holds a single process corner, so one extraction serves
SS, TT and FF, and the three SPEF files are identical. Every model and SDC
session reads the SPEF and fails on an unannotated driver with loads. The
865 unannotated drivers are the 863 clock-tree dummy loads and the unused
ports ``reg_addr[0]`` and ``reg_addr[1]``, which drive nothing.

The logical netlist leaves out every master without signal pins (TAPCELL,
FILLER, FILLERxp5 and DECAP in three threshold flavours), found by query.

Checks
------

``views-check`` reads the abstract on the platform technology LEF, compares
its pins with the netlist's 334 ports, and requires that no obstruction or pin
reaches into the notch and that M1 to M9 stay blocked over the L. It reads
each model in OpenSTA, compares its ports with the netlist and requires setup
and hold arcs for lclk, pclk and rclk and clock-to-output arcs for pclk and
rclk. The checks were seen failing on bad inputs: the plain abstract gave 152
failures (its obstructions reach 0.1 um into the notch), a model truncated at
120 kB failed with ``syntax error``, and a model under the wrong library name
failed with ``has no cell pollock_pfe``.

Not checked
-----------

* The GDS is a copy and was not read back.
* The SDC files were not read back in a fresh session, and no timing was
  compared between the model and the flat netlist.
* A truncated SPEF was not tried against the annotation check.
* The models inherit the func derates (5% OCV and 10% on the SRAMs), so a
  reader that derates the model again counts the variation twice.
* ``fakeram_256x64.lib`` has only a typical view, so every corner's model
  times the SRAMs with typical data.
* In the func SDC written for release 1.0 the port budgets refer to OCC
  flops on the raw clocks (the two ``u_scan_en_sync`` synchronizers),
  because test_mode holds each OCC gate's enable at 1, which disables the
  ICG's rising clock arc in OpenSTA, so the registers behind the gates had
  no clock arrival. The capture SDC refers to registers of the trees. The
  SDC step now sets a rising case value on the two enables in func before
  it reads the mode, as the model step does, and writes it into the SDC
  with a comment. On the database and SPEF of ``release_1_0`` the func SDC
  written so refers to a beat FIFO register for ``lclk``, a table bank
  register for ``pclk`` and a register bridge register for ``rclk``. The
  whole views were not written again for that run.
