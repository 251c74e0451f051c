Null scan
=========

The drain bound's first exception is a kind of stream: nulls that visit
three or more columns of one lane in turn, every cycle (interface
specification, Lane pages, Drain bound, and Second stepping, Level word
writes). The specification gives the lowest rate at which the lane takes
such streams, 0.825 entries per cycle in the first stepping and 0.798 in
the second, both at 10 bits of levels, the worst level width. The top
testbenches measure one shape of the kind at that width, ``null_levels``.
``make null-scan`` holds a wider sample of the kind to those figures.

Cases
-----

``model/null_scan.py`` writes 128 cases for each stepping. Each combines
one choice from every row of this table:

.. list-table::
   :header-rows: 1

   * - Choice
     - Values
   * - Columns
     - Three to six optional 8-bit leaves in columns 0 up of lane 0, inside
       an optional group ``k`` inside a repeated group ``g``
   * - Level bits
     - 3 to 10. ``def_bits`` is ``min(5, l - 1)`` and ``rep_bits`` takes the
       rest, so 3 is 1 + 2, 8 is 3 + 5 and 10 is 5 + 5
   * - Runs
     - Instances of ``g`` alternate between empty (every leaf a null with
       def 1) and holding an empty ``k`` (def 2), in runs of one (``r1``,
       every null a new pair) or of two (``r2``)
   * - Records
     - ``single``: one instance each, a beat with one token and
       ``rec_tlast``. ``lists``: ``64 / columns`` instances each, two tokens
       a beat

Each case holds about 24,000 entries. The case list and the logs follow the
rate regression's format, and ``scripts/rate_regression.py`` gives the
verdict. Each case runs as a ``+test=rate_case`` run of its revision's top
testbench, with the page output always ready and no gap on the record
input. The testbench fails a case whose rate, with the window's uncertainty
added, stays under the floor, which is the specification's figure for the
stepping.

Result
------

``make null-scan RATE_JOBS=12`` at commit 784b198 took 1 min 51 s and
passed all 256 cases::

    Revision A: 128 cases of fixed shapes, 389696 records, 3072048 entries
      Revision A runs_of_1_single: 32 cases, 0 at 1.000, 32 under 0.999, lowest 0.827 (n3_l10_r1_single)
      Revision A runs_of_1_lists: 32 cases, 0 at 1.000, 32 under 0.999, lowest 0.825 (n3_l10_r1_lists)
      Revision A runs_of_2_single: 32 cases, 0 at 1.000, 32 under 0.999, lowest 0.827 (n3_l10_r2_single)
      Revision A runs_of_2_lists: 32 cases, 0 at 1.000, 32 under 0.999, lowest 0.825 (n3_l10_r2_lists)
    Revision B: 128 cases of fixed shapes, 389696 records, 3072048 entries
      Revision B runs_of_1_single: 32 cases, 0 at 1.000, 32 under 0.999, lowest 0.799 (n3_l10_r1_single)
      Revision B runs_of_1_lists: 32 cases, 0 at 1.000, 32 under 0.999, lowest 0.798 (n3_l10_r1_lists)
      Revision B runs_of_2_single: 32 cases, 0 at 1.000, 32 under 0.999, lowest 0.799 (n3_l10_r2_single)
      Revision B runs_of_2_lists: 32 cases, 0 at 1.000, 32 under 0.999, lowest 0.798 (n3_l10_r2_lists)
    null scan: PASS, 0 failures, 0 listed misses

The lowest rate of each level width, over three to six columns, from the
summary of that run. Each entry is the lowest of the four column counts:

.. list-table::
   :header-rows: 1

   * - Level bits
     - A, r1 single
     - A, r1 lists
     - B, r1 single
     - B, r1 lists
     - B, r2 single
     - B, r2 lists
   * - 3
     - 0.946
     - 0.943
     - 0.929
     - 0.927
     - 0.865
     - 0.875
   * - 4
     - 0.929
     - 0.927
     - 0.906
     - 0.905
     - 0.865
     - 0.863
   * - 5
     - 0.906
     - 0.905
     - 0.889
     - 0.888
     - 0.847
     - 0.853
   * - 6
     - 0.889
     - 0.888
     - 0.878
     - 0.876
     - 0.847
     - 0.847
   * - 7
     - 0.878
     - 0.876
     - 0.865
     - 0.863
     - 0.826
     - 0.839
   * - 8
     - 0.865
     - 0.863
     - 0.847
     - 0.847
     - 0.826
     - 0.825
   * - 9
     - 0.848
     - 0.847
     - 0.826
     - 0.825
     - 0.826
     - 0.825
   * - 10
     - 0.827
     - 0.825
     - 0.799
     - 0.798
     - 0.799
     - 0.798

In revision A runs of two take exactly the cycles of runs of one, since the
first stepping codes no runs. Every width is lowest with three columns. The
lowest cases read 0.82506 +/- 0.00121 (revision A) and 0.79789 +/- 0.00131
(revision B), the same windows as ``null_levels`` in the top testbenches,
whose records they repeat. Both are the specification's figures to three
decimals. The second lies under 0.798 by less than its uncertainty, so the
testbench passes it against a floor of 0.798.

A few plain streams, as figures of their own (three columns, one instance a
record):

* Revision A, 8 bits of levels, each null a new pair: 0.865 (0.86493).
* Revision B, 3 bits of levels, each null a new run: 0.929 (0.92893).
* Revision B, 3 bits of levels, runs of two: 0.865 (0.86493).

What the scan does not cover: other value widths, other lanes, nulls that
come with present entries in the same columns, record input with gaps or a
page output that stalls, and streams over more than six columns. The
figures are measurements of the sample, not a proof over the kind.

Seen to fail
------------

``make null-scan RATE_JOBS=12 NULL_SCAN_HOLD_TO_FULL_RATE=1``, run on the
scan's code before commit 784b198, with the same case writer and summary,
holds every case to 0.999. All 256 cases failed and the target exited 2.
The testbench's line gives the rate with the window's uncertainty added::

    ERROR at 35590.000 ns: n3_l10_r1_lists: 0.82626 entries per cycle, under 0.999
    FAIL Revision A n3_l3_r1_single: BENCH FAIL, exit status 1
    null scan: FAIL, 256 failures, 0 listed misses
