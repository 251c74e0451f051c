Early sign-off on the placed levels
===================================

``signoff run --early`` holds each level's SDC and taps to the targets before
routing. We ran it on the placed DEF of every level from ``make place``:

::

    signoff run signoff/ncs_lane.toml   --early build/lane/place.def   --out build/signoff/early_lane
    signoff run signoff/ncs_walker.toml --early build/walker/place.def --out build/signoff/early_walker
    signoff run signoff/ncs_top.toml    --early build/top/place.def    --out build/signoff/early_top

Each takes about three and a half minutes here.

First run
---------

The walker and the lane failed ``exceptions`` and ``sdc``::

    FAIL  exceptions   2 of 3 items passed
            fail reasons: 2 of 2 exceptions have no reason (a comment of three words or more right above
            or after it, or -comment): set_case_analysis at constraints/ncs_lane.sdc:23, set_case_analysis at constraints/ncs_lane.sdc:24
    FAIL  sdc          10 of 20 items passed
            fail derate/func: fakeram_256x64 -early -cell_check, fakeram7_128x64 -early -cell_check: the derate helps, by 10%
            fail input_delay/func: cfg_addr[0], cfg_addr[1], cfg_addr[2] and 103 more: no [[timing.port]] gives input_ns ...
            fail driver/func: ... driven by BUFx2_ASAP7_75t_L, and no [[timing.port]] gives its driver
            fail load/func: ... no [[timing.port]] gives load_ff (the SDC has 5)

Three causes:

- The two ``set_case_analysis`` lines for ``test_mode`` and ``scan_en`` had no
  reason beside them. Each now has its own, in all three SDCs.
- The SRAMs' 10% early derate also applied to their checks, which makes the
  hold time 10% smaller, so it helped timing. The early derate now covers
  ``-cell_delay`` only. The late one keeps ``-cell_check``, which makes setup
  longer.
- The partitions' sign-off configurations give no ``[[timing.port]]`` entry,
  so the port budgets, driver and load in the SDC have nothing to be held to.
  This is a matter for the configurations, not the SDC.

Second run
----------

With the SDC fixed, the walker and the lane failed only on the missing port
entries. We first ran both from copies of their configurations, kept outside
the tree, that added the budgets the SDCs derive: three quarters of the period
on each partition port, and the top's 530 ps plus 150 ps on the walker's
record input. Both ended PARTIAL. The partitions' configurations now carry the
same entries:

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - input_ns, output_ns
     - Driver, load
   * - walker ``rec_*``
     - func / shift
     - [0, 0.68] / [0, 4.15]
     - BUFx2_ASAP7_75t_L, 5 fF
   * - every other partition port
     - func / shift
     - [0, 0.882] / [0, 7.5]
     - BUFx2_ASAP7_75t_L, 5 fF

On the placed DEFs of the last ``make place`` (commit "Lane reader: read the
close-event queue only within its twelve entries"):

.. list-table::
   :header-rows: 1

   * - Level
     - Input
     - Before the fixes
     - After
   * - walker
     - ``build/walker/place.def``
     - FAIL (exceptions, sdc)
     - PARTIAL, 5 passed
   * - lane
     - ``build/lane/place.def``
     - FAIL (exceptions, sdc)
     - PARTIAL, 5 passed
   * - top
     - ``build/top/place.def``, partition views
     - not run
     - PARTIAL, 5 passed

CI places only the lane, and only through global placement. The same run on
that DEF (``build/lane/global_place.def`` from ``make ci-flow``) also ended
PARTIAL with 5 passed, with 25,457 of 25,505 cells on a row, so CI can hold
the lane to the early checks without detailed placement.

The top reads its partitions from the new views
(``build/LEVEL/ncs_LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib`` and the
LEF), each Liberty view written in a session of its own and without the
driving cell. The views also leave out the partition's own OCV derates, since
the top derates the partition's arcs itself. The top's lines::

    PASS  constrained  19 of 19 items passed
            note: timed by set_max_delay alone, with no port budget: reg_rst_n, rst_n
    PASS  sdc          21 of 21 items passed
    figures: timed_endpoints=19953 exceptions=8 excepted_endpoints=1510 max_delays_ns=11.176
    SIGNOFF PARTIAL ncs_top (not signed off): 5 passed

Not checked
-----------

The early runs judge no slack, clock tree or legal placement. The walker and
the top have no CI placement of their own, so CI must run ``make place`` (two
minutes from an empty build folder) before their early runs on the placed DEF.
