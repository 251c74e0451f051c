Version-2 level slots
=====================

Release 1.0's second stepping gave every run entry a 12-bit count, also for
a pair that did not repeat. A column whose pair changed at almost every
entry therefore stored ``rep_bits + def_bits + 12`` bits per entry, its
pages closed after 20 to 40 entries, and with 10 bits of levels the level
SRAM's port was full at one write and one read for every two entries. The
revision-B rate runs outside the sign-off bench showed it: ``run_lists``
0.714, ``run_lists_6`` 0.952 and ``null_runs`` 0.760 entries per cycle.

The version-2 level section now holds one slot per run (Hopeite-NCS
interface specification, Second stepping: Slots). A run of one entry takes
an entry slot of ``rep_bits + def_bits + 1`` bits, and only a repeated pair
grows it into a run slot with the count. The specification and the plan's
drain bound were reviewed before the RTL (design review RC-1 to RC-5), and
the review's worst shape, nulls in runs of two, became the rate case
``null_doubles``.

Rates
-----

Revision B's figures are the bench of ``signoff run
signoff/ncs_top_revb.toml --only design,bench`` on the new lane and its
merged rate runs, the old ones the same runs on release 1.0's lane.
Revision A's figures on the second-stepping shapes come from the base
testbench in the simulator on their first-stepping vectors
(``eco/cases.py --stepping 1``), outside the sign-off.

.. list-table::
   :header-rows: 1

   * - Shape
     - Bound, first / second stepping
     - Revision A
     - Revision B, release 1.0
     - Revision B, slots
   * - ``workload``, ``wide_list``, ``wide_columns``, ``null_pairs``
     - 1 / 1
     - 1.000
     - 1.000
     - 1.000
   * - ``run_lists`` (10 level bits)
     - 1 / 1
     - 1.000
     - 0.714
     - 1.000
   * - ``run_lists_6``
     - 1 / 1
     - 1.000
     - 0.952
     - 1.000
   * - ``run_lists_4``
     - 1 / 1
     - 1.000
     - not run
     - 1.000
   * - ``null_columns``
     - 0.889 / 0.965
     - 0.865
     - 0.944
     - 0.958
   * - ``null_runs``
     - 0.955 / 0.941
     - 0.944
     - 0.760
     - 0.927
   * - ``null_doubles``
     - 0.955 / 0.889
     - 0.944
     - no case
     - 0.881

Every null shape stays about 1% under its bound in both revisions, and no
cause was found for that gap. ``null_runs`` and ``null_doubles`` are slower
in revision B than in revision A, by the kind bit and by the count of a run
of two, as the plan derives.

Lane
----

.. list-table::
   :header-rows: 1

   * - Lane
     - Synthesized cells
     - Cell area (um2)
     - Placed cells
     - Worst slack, hold (ps)
   * - Revision A
     - 33,650
     - 4,808.8
     - 37,083
     - +77.6, +9.0
   * - Revision B, release 1.0
     - 36,853
     - 5,236.0
     - 40,706
     - +61.0, +9.4
   * - Revision B, slots
     - 37,154
     - 5,283.8
     - 41,146
     - +72.7, +9.5

Synthesis gives 9.9% more cell area than the base lane, a little over the
statement of work's estimate of 8%, and the placed lane fills 56% of the
frozen outline after routing. The slack and hold figures of revision B are
the flow's own after routing; sign-off figures are in ``release_1_1.rst``.

The first route of the new lane ended with 7 M2 shorts and 1 M2 spacing
fault, all within 0.2 um of the notch's west edge (x = 120.5 um, y = 85.7 to
89.9 um). The router reported them ("8 violations are left after 19 rounds")
and the sign-off's routing check failed on them:

.. code-block:: text

   fail rules/Short/M2: 7 ... _02918_ and obstruction ... at 120.684 89.865 um
   fail rules/Metal_Spacing/M2: 1 ... net343 and obstruction ... at 120.523 85.779 um

The base cut its rows at the notch's placement blockage, which starts 0.5 um
inside the M2 to M6 routing blockage, so a cell at a row end can have its
pins under the M2 blockage. The base lane happened to place fillers there.
The revision-B floorplan now adds hard placement blockages over the M2
blockage, widened by two sites and half a row, row by row between the fixed
taps and end caps. The next route had no violation.
