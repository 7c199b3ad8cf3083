Routing check of run top-11, the pipe again from an empty folder, and the top's late paths
==========================================================================================

Routing check of run top-11
---------------------------

signoff's routing check had not been run to its end on the top. It was run alone on the final
database of run top-11 with ``signoff run signoff/acamar_nat.toml --only routing -j 6``, and ended
after 3,860 s, with nothing else heavy on the machine (the signoff process held about 6 GB and each
strip's OpenROAD session about 1.6 GB). Every net was routed, and the rule items fail::

    OPEN  routing      4 of 37 items passed, 3860 s
      pass opens: 0 of 85493 signal nets open
      fail shorts: 2865 shorts: _12396_ to _13233_ on M2 at 131.535 346.869 um, ...
      pass inside, top_layer, top_supply_layer

The check's list of violations, counted by rule and by layer:

.. list-table::
   :header-rows: 1

   * - Rule
     - Count
     - Layer
     - Count
   * - Short
     - 4,044
     - M3
     - 4,692
   * - Lef58EolKeepOut
     - 2,952
     - M2
     - 2,944
   * - Metal Spacing
     - 802
     - M4
     - 737
   * - Lef58SpacingEndOfLine
     - 774
     - V3 to V6
     - 302
   * - Lef58CutSpacingTable
     - 298
     - M1, M5 to M7
     - 200
   * - Cut Short, Corner Spacing
     - 24
     - V2
     - 19

That is 8,894 in all, against the router's own count of 10,205 after its two passes. 7,985 (90%)
lie within x 120 to 300 um and y 190 to 390 um, around and west of the spine SRAMs of ``u_rev_map``
(placed from x 219 um, y 231 um), and 668 in a band along y 170 to 210 um east of x 280 um.
``img/acamar_nat_violations_11.png`` shows them in 10 um bins, north up, darker for more (the
fullest bin holds 293). It was drawn by ``runs/violation_map.py`` from the check's
``routing/violations.txt`` with the die's size, 525.1 x 505.2 um. The script stops on a line
without a position and on one outside the die; both were tried on a one-line file.

.. image:: img/acamar_nat_violations_11.png

The pending row of the routing check now gives these figures. Every check of the top has thus
reported on the databases of run top-11, in three runs: the whole run, which stopped before ir,
clocks and routing reported, one run of ir and clocks, and this one.

Run pipe-9
----------

``make pipe-views pipe-tree BUILD=/var/cache/b15`` at commit 05ced76 built the pipe from an empty
folder. Its final netlist is byte for byte that of run pipe-8 (``cmp``), and its ``final.rpt`` is the
same file: setup +5.9 ps at SS, hold +0.9 ps at FF, 1,804 hold buffers, 50.2% utilization. The
route stage took 1,566 s and the ECO stage 1,115 s. Its tree views give the pipe insertion that
the top's tree uses::

    ss 220.7 203.3 242.7 502
    tt 163.7 150.4 180.8 502
    ff 131.4 120.4 146.3 502

Run top-14
----------

``make top-final BUILD=/var/cache/b15`` at commit 05ced76 then took the top from an empty folder on
run pipe-9's views. Its synthesis netlist is byte for byte that of run top-13 (55,946 cells, 12.0%
SLVT). After the tree (2,558 s)::

    corner      setup WNS    setup TNS     hold WNS     hold TNS
    ss          -293.6 ps  -72179.0 ps       9.5 ps       0.0 ps
    ff          -189.8 ps    -189.8 ps       4.3 ps       0.0 ps
    hold buffers 11705, clock buffers 3636, 83,167 cells, 48.8%
    port registers from the mean: -55.5 to +84.3 ps at SS, -28.7 to +48.5 ps at FF

Its worst path at both corners is ``scan_in[0]`` to pipe 0's ``scan_in[0]``: after two buffers at the
port, 99 fF of wire with a 2.03 ns slew (671.5 ps), the same kind of net as in the tree study below.
The next, -256.5 ps, is the path of run top-13's worst, from ``g_pipe_reset[3].copy`` to the enable of
``g_queue[3].u_queue.u_head_gate`` (-168.4 ps there); why it lost 88 ps on the new pipe views is not
traced. Hold is met at both corners after the tree. The route stage was still running when this
record was written, so the run has no routed figures here.

Late paths of run top-13 after its tree
---------------------------------------

The tree database of run top-13 was timed again at SS in functional mode with the flow's own
settings (placement parasitics, clock wires on M5). 1,800 endpoints miss:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Missing
     - Worst
   * - clock-gate enables
     - 250
     - -168.4 ps
   * - register inputs
     - 1,477
     - -92.9 ps
   * - SRAM inputs
     - 24
     - -107.5 ps
   * - output ports
     - 49
     - -99.9 ps

By start point, ``u_dist.state[3][1]`` alone reaches 725 of them, the ``spare_key`` inputs of the
four queues (worst -82.9 ps), then ``u_us_rob.tail[0]`` 263, ``u_ds_rebuild.result_read`` 219,
``g_queue[0].u_queue.flight_read[3]`` 66 and ``u_ds_rebuild.u_hold.head_select[2]`` 50. The worst
of the first kind, to ``g_queue[1].u_queue.spare_key[104]``::

    684.3  launch clock at u_dist.state[3][1] (15 tree buffers: 5 delay buffers of 137 ps from
           the tree builder's latency balancing, then 10 levels of the registers' tree)
    825.0  data: the register's 63.6 ps, then 9 gates and 10 buffers; one buffer with 27 loads
           takes 100.1 ps
    527.8  capture clock, early (the gates' tree, the gate copy and 2 buffers)
     19.4  clock reconvergence pessimism removed
    -82.9  slack

The registers' tree and the gates' tree part at the trunk's end, so the 5% early and late derates
of the SDC act on nearly all of each branch's 500 to 700 ps, and the common part returns only
19.4 ps. At the late arrival, the 14,285 registers behind clock gates arrive at 640.8 ps on average
(590.0 to 691.5 ps) and the 2,174 others at 673.2 ps (clk and ref_clk together). Several levels of
both trees are single buffers with one load. The tree's depth, and so the span that the derate acts
on, costs these paths as much as the logic does.

Tree study on the placement of run top-13
-----------------------------------------

The tree stage was run once more on run top-13's placed database, outside the flow, with
``-sink_clustering_size 30 -sink_clustering_max_diameter 80 -distance_between_buffers 100`` added to
``clock_tree_synthesis`` (the script otherwise the flow's). The gates' tree went from 8 levels to 5
and the registers' tree from 8 or 9 to 3 or 4, but the register mean hardly moved (595.3 against
607.6 ps at SS), since the pipe branch then led by 112.8 ps too much and the stage's delay for the
registers took 4 buffers in place of 2:

.. list-table::
   :header-rows: 1

   * - After the tree
     - Run top-13
     - Study
   * - Register arrivals at SS, from the mean
     - -52.9 to +100.7 ps
     - -75.0 to +67.3 ps
   * - Port registers at SS, from the mean
     - -49.7 to +100.3 ps
     - -38.8 to +59.4 ps
   * - Port registers at FF, from the mean
     - -23.9 to +58.1 ps
     - -26.6 to +34.1 ps
   * - Setup at SS, WNS and TNS
     - -168.4 ps, -57,617 ps
     - -376.1 ps, -33,852 ps
   * - Setup at FF
     - +74.9 ps
     - -307.7 ps
   * - Hold at FF
     - -9.9 ps
     - -6.4 ps
   * - Hold buffers, clock buffers
     - 11,868, 3,666
     - 11,359, 3,270

The study's worst path at both corners is one net: ``scan_in[23]`` drives pipe 2's ``scan_in[7]``
through a port buffer and then 108 fF of wire with a 2.43 ns slew, which repair left in place. Why
that net was left is not traced. The study is not in the flow: it narrows the port registers'
spread and cuts the total miss by 41%, but its worst path and its FF misses are unexplained.

Pipe insertion, routed against the tree views
---------------------------------------------

The top's tree balances the pipe pins to the insertion that the pipe's tree views give (placement
parasitics). The same measure on the routed and extracted pipe of run pipe-9 (the tree-view script
with ``read_spef`` of ``final.spef`` in place of the estimate, one corner a session):

.. list-table::
   :header-rows: 1

   * - Corner
     - Tree views
     - Routed
   * - SS
     - 220.7 ps
     - 214.7 ps
   * - TT
     - 163.7 ps
     - 159.7 ps
   * - FF
     - 131.4 ps
     - 128.7 ps

The routed pipe clocks its port registers 3 to 6 ps earlier than the top allows for.
