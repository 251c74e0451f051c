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
     - Writes the sixteen rate cases of the second stepping and
       ``rule_lane_nulls`` of the rate regression at the length
       of their window into ``rates/``, or with ``--stepping 1`` the long
       first-stepping pages of the second stepping's shapes for the base
       testbench
   * - ``formal/``
     - The proof that the revision-B lane's write queues never overflow
   * - ``eco.mk``
     - Make rules, included by the Makefile

In the lane, each column keeps the pair of its open run, where its slot
starts, and whether the slot is an entry slot or a run slot. A new pair takes
an entry slot of ``rep_bits + def_bits + 1`` bits after the open slot, or at
bit 0 of the next word. A repeated pair adds one to the count of a run slot,
or turns the open entry slot into a run slot with a count of 2 where its word
has room, and otherwise takes a new entry slot. A slot never moves. One
shared adder makes the count increment, because the lane takes at most one
entry per cycle, and each column compares the pair on the input register's
levels under its own masks, so that page close does not wait for the shifted
slot. Every write keeps the base pipeline: the pack edge one cycle after the
input register, and the write at most two cycles later for a null.

A page closes when the open slot lies in the last level word with no room for
one more entry slot. The look-ahead that holds ``em_ready`` before a close
counts bit positions, at most ``max(12, 2l + 1)`` bits for each entry, where
``l`` is the column's level bits.

A level word that a new slot leaves behind is written only if it changed
since its last write. It keeps the deadline of an unwritten null that it
holds, or else enters the write queue without a deadline and goes ahead of
the reader's reads.

The level write queue holds ``COLUMNS + 1`` words (seven). A spill, a push at
a page close and a null's write-through can fall due in the same few cycles,
so the queue is sized by counting words rather than jobs per cycle. Every
level word that is queued, or dirty in a column's pack register, needs one
write. An entry adds at most one such word, and the port writes one of them
in every cycle in which the queue is not empty. While the queue is empty at
most ``COLUMNS`` words are dirty, so it never holds more than ``COLUMNS + 1``.
Seven are also needed, because six columns whose words hold present entries
can close their pages in consecutive cycles on entries that start a new
word, and each close queues two words while the port writes one. The value
queues keep three slots. An entry there gives at most one value write,
either a push or a later write-through, so a value queue holds at most the
two write-throughs still due and one more.

Per bank, the column latches the run count, the entry count and the words of
the level section when the page closes. The reader sends the run-length
header from those flops right after header word 3, and counts as in a page
only once that beat has left, so a column that refills the bank behind the
reader cannot change what is still to be sent.

Building
--------

``make revb`` copies ``rtl/`` and ``tb/`` to ``$(BUILD)/revb``, applies both
patches there with ``patch -p1``, and puts the version-2 vectors under
``$(BUILD)/revb/tests/cases/v2``: links to the committed folders, and the
rate cases written by ``cases.py`` in its ``rates`` folder. ``make sim-revb RUN="+test=NAME +seed=N"``
runs one testbench run in that copy, and ``make synth-revb_lane``
synthesizes the revision-B lane into ``$(BUILD)/revb_lane``.

``make formal-revb`` proves ``no_queue_overflow`` of the revision-B lane's
level port and both value ports, into ``$(BUILD)/formal_revb``. It runs on
the whole lane as patched, with every input free and the page geometry of
each column (word and slot positions, counts, banks) left free in every
cycle, so any entry may start a word or close its page. The real columns do
a subset of that. The level port is proved by induction together with the
bound above (queued words plus dirty level words at most ``COLUMNS + 1``),
the value ports by property-directed reachability. With four level slots the
proof fails on a nine-cycle trace. The lane's clocked assertions are
rewritten as immediate ones in the proof's copy, because the open frontend
takes no clocked properties.

The sign-off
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
same die, rows, tracks, vias, pins, taps, macro places and special nets as
the base lane's, and the base's blockages. The base cut its rows at the
notch's placement blockage, 0.5 um inside its routing blockage, so
``flow/revb_floorplan.tcl`` also places hard placement blockages over the M2
routing blockage, row by row between the fixed taps and end caps, to keep
cells whose pins the router could not reach out of it
(runs/revb_slots.rst).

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
       ``$(BUILD)/revb_levels``, which hold the lane to 55% of the frozen
       outline within one point. It ends with the table of ``make signoff``
       for these two configurations and six checks, and exits with 0 only
       if both give SIGNOFF PASS and all six checks pass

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

``ncs_lane_revb`` runs the lane testbench of ``tb/lane/`` with
``+version=2``, which reads ``tests/cases/v2`` and adds the second-stepping
cases (design plan, Verification, Lane testbench). Its ``null_columns`` run
ends with the pages of ``rule_lane_nulls`` in lane 0, where six nulls in a
row each leave a level word to the write queue, and the test
``level_bursts`` runs that case alone. ``ncs_top_revb`` runs the top
testbench patched by ``tb.patch``, in these twelve runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
   * - ``flat``, ``deep_empty``, ``nested``, ``random_1``, ``random_2``,
       ``latency``, ``resets``
     - As in the base, on the version-2 vectors. ``latency`` adds
       ``run_latency``, whose nulls only extend open runs, and ``resets``
       ends with register accesses raised during core resets
   * - ``workload``
     - The sustained rate of one shape
   * - ``wide_columns``
     - The rates of ``wide_columns``, ``narrow_columns`` and
       ``narrow_columns_spread``
   * - ``list_rates``
     - The rates of ``wide_list``, ``run_lists``, ``run_lists_6`` and
       ``run_lists_4``
   * - ``null_rates``
     - ``run_null_columns`` under the run rules, then the rates of
       ``null_pairs``, ``null_columns``, ``null_runs``, ``null_doubles``,
       ``null_levels``, ``null_columns_spread``, ``null_runs_spread``,
       ``null_doubles_spread``, ``lane_bursts`` and ``rule_lane_nulls``
   * - ``run_rules``
     - ``run_saturation``, ``run_across_close``, ``run_flush``,
       ``run_one_page``, ``run_refill`` and ``run_null_columns``, most under
       back-pressure, ``run_one_page`` with ``pg_tready`` low in bursts of 8
       to 32 cycles and ``run_refill`` at 5% ready

These twelve are the sign-off's runs. Every case of ``run_rules`` and every
rate shape also runs alone under its own name, for ``make sim-revb``.

A rate run prints one line for each of its shapes (``RATE null_runs
0.941``) and ends with a single ``FIGURE leaves_per_cycle`` line that holds
the lowest of them, so the top's goals see every shape. A shape that stops
before its measurement window ends counts as 0.000.

.. list-table::
   :header-rows: 1

   * - Shape
     - Records
     - Fails under
   * - ``workload``, ``wide_list``, ``wide_columns``, ``null_pairs``
     - The first records of the base case
     - 0.999
   * - ``run_lists``, ``run_lists_6``, ``run_lists_4``
     - A 64-bit list in which every entry starts a run, with 10, 6 and 4
       bits of levels
     - 0.999
   * - ``null_columns``
     - The first records of the base case
     - 0.833
   * - ``null_runs``
     - Nulls that start a run at every entry over three columns of lane 0,
       with 3-bit levels
     - 0.833
   * - ``null_doubles``
     - Nulls in runs of two over three columns of lane 0, with 3-bit levels
     - 0.833
   * - ``null_levels``
     - Nulls that start a run at every entry over three columns of lane 0,
       with 10-bit levels
     - 0.797
   * - ``narrow_columns``
     - The first records of the base case: two 1-bit columns of one parity
       beside a 64-bit column of lane 0
     - 0.99
   * - ``null_columns_spread``, ``null_runs_spread``,
       ``null_doubles_spread``, ``narrow_columns_spread``
     - The records of the listed shape under the host's mapping rule
       (leaf ``k`` in lane ``k mod 4``, column ``k div 4``)
     - 0.999
   * - ``lane_bursts``
     - The first records of the base case: under the mapping rule, twelve
       entries of six columns of one lane in consecutive cycles
     - 0.999
   * - ``rule_lane_nulls``
     - The rate regression's burst under the mapping rule: lane 0's six
       leaves absent in every second instance of a repeated group
     - 0.999

The drain bound keeps one entry per cycle for every shape but nulls over
three or more columns of one lane and two 1-bit columns of one parity
beside a 64-bit column. Nulls are taken at no more than ``e / (e + 1)``,
where ``e`` is the entries that a closed level word holds, and the lane
loses a few more cycles at each of its holds. The testbench fails a null
shape below 0.833, ``null_levels`` below its measured 0.798, and the
narrow-column shape below 0.99, and the top's goal judges their figures.
Under the mapping rule every shape must keep 0.999.

Every rate case holds about 33,000 entries, ``null_levels`` 24,000 and
``rule_lane_nulls`` 16,000, and its window leaves out the first and last 24
records, so that the bench's twelve runs take about 25 s of simulation. The testbench bounds each end of a window from every read of
the commit counter, to about 4 cycles, which tells 1.000 from 0.999 in
30,000 entries (design plan, Verification, Rate windows of the second
stepping). The base testbench places its windows the same way, and keeps
the long cases of its first five rate shapes.

The rate cases are read where ``make revb`` writes them, through
``+cases=build/revb/tests/cases/v2`` in the four runs that need them, and
the bench's data names that folder. They are not committed, because ``make
revb`` writes them again from the model whenever a file of ``model/``
changes.
