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
