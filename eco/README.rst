Revision B lane
===============

Revision B is the second stepping of the lane, which codes the levels of
each column as runs (Hopeite-NCS interface specification, Second stepping:
run-length coded levels). The base lane RTL stays as it is, so that make
rebuilds the first stepping unchanged, and revision B is made from it by the
patches in this folder.

Changes
-------

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/lane.patch``
     - The lane with run-coded levels, against ``rtl/lane/``
   * - ``tb.patch``
     - The testbench on the version-2 vectors, with the run rules, the
       latency of nulls that only extend a run and the rate runs of run
       coding, against ``tb/``
   * - ``cases.py``
     - Writes the version-2 cases that ``tests/cases/v2`` does not hold
   * - ``eco.mk``
     - Make rules, included by the Makefile

In the lane, each column keeps the pair and the count of its open run. An
entry with the same pair adds one to the count in the level pack register,
and any other entry starts a run in the next slot of the word, or in the next
word. One shared adder makes the count increment, because the lane takes at
most one entry per cycle. Every write keeps the base pipeline: the pack edge
one cycle after the input register, and the write at most two cycles later
for a null.

A level word that a run leaves behind is written only if it changed since its
last write. It keeps the deadline of an unwritten null that it holds, or else
enters the write queue without a deadline and goes ahead of the reader's
reads. A page that closes on an entry that starts a run in the next word
leaves two level words in one cycle, so the level write queue takes two
jobs at once and is four deep.

Per bank, the column latches the run count, the entry count and the words of
the level section when the page closes. The reader sends the run-length
header from those flops right after header word 3, and counts as in a page
only once that beat has left, so a column that refills the bank behind the
reader cannot change what is still to be sent.

Building
--------

``make revb`` copies ``rtl/`` and ``tb/`` to ``$(BUILD)/revb``, applies both
patches there with ``patch -p1``, and puts the version-2 vectors under
``$(BUILD)/revb/tests/cases/v2``: links to the committed folders and the
cases written by ``cases.py``. ``make sim-revb RUN="+test=NAME +seed=N"``
runs one testbench run in that copy, and ``make synth-revb_lane``
synthesizes the revision-B lane into ``$(BUILD)/revb_lane``. The sign-off
configurations read the copy through ``designs/ncs_top_revb.json`` and
``designs/ncs_lane_revb.json``, so ``make revb`` must run first with the
default build folder.

The patches are made with ``diff -ruN`` between the base files and edited
copies, against commit 29ad051, and they must be made again whenever the
base lane or the testbench changes.

Layout
------

The revision-B lane is laid out inside the base lane's frozen outline, with
the base lane's pins, so that the top, its channels and the walker stay as
they are. Its floorplan is not derived again. ``flow/revb_geometry.tcl``
reads the base lane's routed database (``$(BUILD)/lane/final.odb``) and
writes what it finds there into ``$(BUILD)/revb_lane/geometry``: die and
core, routing layers, the rows as the base cut them at the macros and the
notch, macro places and orientations, the notch's blockage and obstructions,
taps and end caps, every pin with its layer and shape, and the power grid
down to each via. ``flow/revb_floorplan.tcl`` then reads the revision-B
netlist and builds its floorplan from those files alone. It stops if a macro
or a port of either side has no counterpart on the other.

The grid is copied shape by shape rather than built again by
``flow/power.tcl``, so the second stepping stays on the base's straps and
rails even if the grid script changes later. Vias that the grid generated
are made again from their rule and parameters, so the DEF lists them as the
base's does. The floorplan and final DEFs of the revision-B lane have the
same die, rows, tracks, vias, pins, blockages, taps, macro places and special
nets as the base lane's.

From global placement on, the revision-B lane runs the base stages with the
base inputs, and each stage reruns when its content stamp changes, as in the
base. A change of the base lane's routed database makes the revision-B
floorplan again.

The revision-B top is the base top's routed database and netlist with the
revision-B lane's views. The top's scripts find each partition at
``BUILD_DIR/NAME``, so its GDS merge, views and constraints run on
``$(BUILD)/revb_levels``, a folder of links in which ``lane`` is
``$(BUILD)/revb_lane`` and ``top`` is ``$(BUILD)/revb_top``. The latter
holds links to the base top's database, DEF, netlists and parasitics, the
merged GDS, the views, the constraints of each mode and a chain table.
``flow/revb_scan_chains.tcl`` writes that table from the base top's, with
every lane segment at the revision-B lane's chain length. The walker is the
base's in both revisions.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make revb-route``
     - The revision-B lane from synthesis to ``$(BUILD)/revb_lane/final.gds``
   * - ``make revb-views``
     - Its LEF and the Liberty of each corner, each corner in a session of
       its own
   * - ``make handoff-revb``
     - GDS, LEF, Liberty of each corner, netlist, SPEF and the SDC of each
       mode for the revision-B lane and top
   * - ``make signoff-revb``
     - The hand-off views, the sign-off runs of ``ncs_lane_revb`` and
       ``ncs_top_revb`` with ``--record``, then ``check-reset-revb`` and
       ``check-scan-revb`` on the revision-B netlists and
       ``check-flat-timing-revb``, ``check-clock-tree-revb``,
       ``check-targets-revb`` and ``check-floorplan-revb`` on
       ``$(BUILD)/revb_levels``, which hold the lane to 55% in the frozen
       outline. It ends with the table of ``make signoff`` for these two
       configurations and six checks, and exits with 0 only if both give
       SIGNOFF PASS and all six checks pass

Sign-off
--------

``signoff/ncs_lane_revb.toml`` includes the locked lane limits and checks the
files under ``build/revb_lane``. Its ``[frozen]`` table starts from the base
lane's routed DEF and keeps pins, pin order and outline, so it compares
the two lane databases.
``signoff/ncs_top_revb.toml`` includes the locked top limits and the top's
power sources, takes the base top's netlist and DEF, the revision-B lane's
LEF, GDS and Liberty, and the merged GDS in ``build/revb_top``. Its levels
check therefore needs the revision-B lane's run on that GDS. The walker's
base run serves both revisions.

Both configurations name their files under ``build/``, so ``make
signoff-revb`` runs with the default build folder, as ``make signoff`` does.
The reset check runs on the patched RTL copy and on the netlists in
``$(BUILD)/revb_levels``, and the scan check on the revision-B lane and top
there. The flat timing, clock tree, target and floorplan checks run on
``$(BUILD)/revb_levels`` as the ``-revb`` targets above.

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
   * - ``flat``, ``deep_empty``, ``nested``, ``random_1``, ``random_2``,
       ``latency``, ``resets``
     - As in the base, on the version-2 vectors. ``latency`` adds
       ``run_latency``, whose nulls only extend open runs
   * - ``workload``, ``wide_list``, ``wide_columns``, ``null_pairs``
     - Sustained rate, at least 0.999 entries per cycle
   * - ``null_columns``, ``null_rates``
     - ``null_columns`` prints its rate, ``null_rates`` runs
       ``run_null_columns``, ``null_pairs`` and then ``null_columns``, so
       that its last figure is the latter's
   * - ``run_rules``
     - ``run_saturation``, ``run_across_close``, ``run_flush``,
       ``run_one_page``, ``run_refill`` and ``run_null_columns``, most under
       back-pressure, ``run_one_page`` with ``pg_tready`` low in bursts of 8
       to 32 cycles and ``run_refill`` at 5% ready; each also runs alone
       under its own name
   * - ``null_runs``
     - Nulls that start a run at every entry over three columns of one lane
       with 3-bit levels, at least 0.8 entries per cycle
   * - ``run_lists``, ``run_lists_6``, ``run_lists_4``
     - A 64-bit list in which every entry starts a run, with 10, 6 and 4
       bits of levels, at least 0.999 entries per cycle
