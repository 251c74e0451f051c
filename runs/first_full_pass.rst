First full pass to GDS
======================

This pass took every level from the placed database through scan stitching,
the clock tree, repair at the slow and fast corners, global and detailed
routing, fillers, extraction and the GDS stream, and ran the whole sign-off
on each level. The records below are the runs that changed something, in
order. Figures are the flow's own reports (``build/LEVEL/STAGE_timing.txt``,
flow mode, slow and fast corners together) unless a line names the sign-off
command.

Port budgets without the tree
-----------------------------

The first routed lane and walker missed every output budget, for example::

    reg2out   -73.1 ps  depth  7  u_reader  u_reader.lp_data[0]$_SDFFE_PP0P_/QN -> lp_data[0]
                      227.8  227.8   clock network delay (propagated)
                        0.0 1176.0   clock network delay (propagated)
                     -882.0  259.0   output external delay

The capture edge had no latency, so the budget counted from an ideal clock
while the launch carried the 228 ps tree. The constraints take their
reference from ``at_mean_arrival``, which in the router's timer reads the
tree only once ``clock_tree_built`` is set, and returned ``-clock clk`` alone
before that. Every stage behind the tree now sets it before reading the SDC,
and the clock tree stage reads the SDC again once the tree stands.

============  ========================  ========================
Level         Final WNS before (ps)     Final WNS after (ps)
============  ========================  ========================
ncs_lane      -87.5                     0 (+101.3)
ncs_walker    -73.7                     0 (+48.9)
============  ========================  ========================

Top-level congestion
--------------------

The first top global route stopped with ``GRT-0116`` and 8,354 overflowing
gcells, the worst at 149% in the middle channel::

    [WARNING GRT-9012] 2% of the die asks for more than detailed routing can
    fill, up to 149% near (169.9, 119.7) um.

Two causes were found. First, ``scan_en`` and ``test_mode``, which are left
free in the layout mode, were timed from ``clk`` into the ``reg_clk`` flops
and into the partitions' scan pins, so repair put 801 buffers into the
middle channel to chase a cross-clock miss of -927 ps. Second, the placer
had spread 4,338 of the top's 15,039 cells into the middle channel, which
also carries the emit, configuration and page buses. Measured at the
placed database, 513 to 541 nets cross the channel over lanes 0 and 2,
against 467 horizontal tracks after the 0.25 estimate margin.

The constraints now give the test controls the normal port budget, and in
the layout mode their way into the ``reg_clk`` flops the shift mode's 6 ns
with no hold check (the clocks are asynchronous). Soft placement blockages
keep the top's logic out of the channels between lanes, and the top's
global routing margin is 0.15 in place of 0.25. A first try with density
limits (``-max_density 20``) in all channels failed detailed placement,
because taps are fixed under them (``DPL-9532``), and spread legalization by
119% of HPWL.

========================  ===========  ===========
Top                       Before       After
========================  ===========  ===========
Overflowing gcells        8,354        0
Detailed route markers    not reached  0
Setup WNS at final (ps)   not reached  0 (+120.6)
Hold WNS at final (ps)    not reached  +9.0
========================  ===========  ===========

First whole sign-off of the lane
--------------------------------

``signoff run signoff/ncs_lane.toml`` failed in ten groups. Four of them
(``equiv``, ``rtl``, ``gatesim``, ``power``) came from one fault::

    fail drivers: 4 nets with drivers that can fight: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    fail outputs: 1 of 106 outputs differ from the RTL: cfg_rdata[9]
    error run: the workload ... read 00000204 at 900, expected 00000004

Stitching moved each ``scan_out`` port onto its chain's last net, but the
tie cell and buffer that had driven the port stayed, on a net that kept the
port's name. The sign-off netlist joined the two, so the last flop of chain
0 (``cfg_rdata[9]``) was shorted to a constant. Stitching now removes a net
that lost its last load together with the ties and buffers that drove only
it.

The other misses and their fixes:

- ``electrical``: eight ports met logic directly. The placement stage now
  puts a buffer on every port.
- ``clocks``: 61.1 ps of clock slew at five flops (limit 60) on the leaves
  that took an SRAM clock pin (25 fF). Those leaves' drivers now take the
  largest tree buffer.
- ``drc``: 11 markers of ``V1.S.3`` (V1 corner spacing) at the grid's vias,
  which stacked straight from the M1 rails to M5. Rails on M1 and M2 with
  vias between them, as in the kit's own grid, removed them.
- ``structure``: 23 unread inputs, the unused high bits of the configuration
  data and ``test_mode``. They are listed under ``[[allow]]`` with reasons.

Second whole sign-off of each partition
---------------------------------------

With those fixes the lane failed only ``structure`` (``test_mode``, which
the list then lacked) and ``ir``, and the walker only ``structure`` (its
reserved token and schema bits) and ``ir``::

    ncs_lane    fail drop/VDD: 1.0184 % (at most 1), 7.13 mV at clkbuf_0_clk (2.052, 1.35)
    ncs_walker  fail drop/VDD: 1.1221 % (at most 1), 7.85 mV at u_emit.em_value[45]$_SDFFE_PP0P_ (49.005, 105.57)

Setup and hold passed in both modes at every corner (lane +32.5 / +9.3 ps,
walker +2.0 / +9.5 ps by the command's figures). The partitions' M5 and M6
straps moved from a 10.8 um to a 5.4 um pitch, the kit's own, for the
static drop.

First whole sign-off of the top
-------------------------------

The top's run on the first routed top (before the partitions' new straps)
passed structure, placement, routing, power, grid, coverage, LVS and IR
drop (with the supply bumps of the power plan as sources), and failed two
groups before it was stopped in DRC to make room for the final runs::

    fail macros: 20 of 851 macro inputs differ from the synthesised netlist: u_walker/scan_in[0], ...
    fail unlisted/func: 360 crossings with no [[crossing]] entry: reg_rst_n (asynchronous) to
         u_reset.u_register_sync.u_sync.stage1 (reg_clk), rst_n (asynchronous) to ...

The first is the partitions' scan inputs, tied low in the RTL and joined into
the chains by the layout; they are now listed as inserted. Of the 360
crossings, 280 were ``rst_n`` reaching the core flops directly. Synthesis had
built the reset bypass mux (``test_mode ? rst_n : synchronized``) as an OA222
with the consensus term, through which case analysis on ``test_mode`` cannot
cut::

    OA222x2_ASAP7_75t_SL _10182_ (.A1(_05115_), .A2(net6130), .B1(net3911),
                                  .B2(net4927), .C1(net6130), .C2(net3911), ...

The bypass is now an inverter and an AO22 instantiated in
``ncs_reset_sync`` and kept by the layout (dont_touch). The register port's
crossings are listed as a synchronizer pair with the words beside them
qualified, and the resets as reset crossings in ``func``. Its ``rtl`` check
also stopped, because the RTL gained the two kit cells while the run was
going; a fresh run reads them.

Own checks
----------

``make check-reset check-scan check-flat-timing check-clock-tree
check-targets check-floorplan`` on the final layouts (commit 320f0b3)
passed. Flat timing of the top with all five partition copies, in ps:

======  =======  =========  ========
Mode    Corner   Setup WNS  Hold WNS
======  =======  =========  ========
func    slow     +2.0       +22.7
func    typical  +308.1     +12.2
func    fast     +379.7     +4.2
shift   slow     +5,493.8   +22.7
shift   typical  +5,633.0   +12.2
shift   fast     +5,707.3   +4.2
======  =======  =========  ========

The worst setup path is the top's ``rst_n`` to the first stage of a reset
synchronizer, bounded at one ``clk`` period by ``set_max_delay``. Its input
delay counts from a reference register at the mean clock arrival (about
395 ps), which uses most of the margin; the synchronizer resolves whatever
arrives late, so this is the bound of the constraint rather than a
functional path. Clock insertion at the slow corner is 173 to 231 ps in
the walker, 193 to 256 ps in a lane and 322 to 393 ps at the top (the
partitions' trees included), with skew of 27.1, 28.0 and 24.4 ps against the
plan's 59 ps. The scan shift simulation passed all 16 partition chains and
the top's eight (30,142 flops), and the four-state reset check passed on the
RTL and on the final netlists. SLVT is 5.5% of all 163,360 placed cells.

Whole sign-off of the final top
-------------------------------

On the layouts of commit 320f0b3 the top passed 27 checks, among them
equivalence, RTL, crossings, gatesim (24 of 24), slack in both modes at
every corner (setup +136.0 ps at SS, hold +9.0 ps at FF), clocks, IR drop
(1.07% against 2%, with the bump pattern of the plan as sources) and
mutants (27 of 30, 17 of 20). Two checks fail and stand in
``signoff/pending``::

    fail rule/V6.S.1-2-3: 22183 of 'Min. spacing between V6 : 45nm' at (192.71, 7.83) in ncs_top ...
    fail ncs_walker: build/signoff/ncs_walker/report.json says PASS, but changed since: rtl/top/ncs_top.sv

The V6 markers lie in the top grid's M6 to M7 vias over the partitions'
supply pins, where the connection keeps ``-cut_pitch 0.078``; a wider cut
pitch there is the next run's fix. The partitions' own runs passed on GDS
that is byte for byte the one the top reads, but the top's RTL, which their
benches read, changed after them, so both runs must be repeated.
