Top route 6: run top-19 routed on the present outline
======================================================

Run top-19's tree database (commit a3deb11, RTL and tree of that commit; record of its placement and
tree in ``acamar_nat_cts_3.rst``) is the first on the present outline, RTL and hand-built tree to be
routed. It met the conditions set for starting the detailed route: placed -34.2 ps at SS once long
wires are split, no global-route overflow, the fullest tile at 0.80 of its M4 tracks. ``make
top-route`` on 12 threads, with no pass limit below the router's 40. A first start was killed by the
kernel for memory in the router's second pass (28.4 GB, with other runs beside it); this record is
of the second, which ran with a guard that stopped the other top run when memory fell under 4 GB.

Detailed route
--------------

The router took 65 minutes (9 h 55 min of CPU) and 30.8 GB at its peak. Violations after each pass::

    28869 4040 2451 123 35 25 19 19 7 7 7 7 6 6 9 9 5 4 3 3 3 3 8 8 6 4 4 4 4 4 5 4 4 3 3 3 3 3

Run top-11, on the earlier outline with its cells packed west of the spine SRAMs, was stopped after
two passes at 52,889 and 42,253. The spread spine (plan, Spine placement) takes this placement to
single figures in eight passes. Three violations remain after the last pass, all metal spacing on
M3 between VSS and one signal net, next to the through bus's first column (x 175.2 um)::

    violation type: Metal Spacing
        srcs: net:VSS net:net43855
        bbox = (176.1840, 223.5290) - (176.2020, 223.5430) on Layer M3

Antennas: none (0 nets, 0 pins).

Timing on the routes
--------------------

From the stage's report, extracted with the kit's rules::

    at global route, ss: setup WNS -129.2 ps, hold WNS -17.3 ps
    at global route, ff: setup WNS 98.4 ps, hold WNS -23.1 ps
    ss           -96.8 ps  -14858.5 ps     -48.9 ps   -7370.0 ps
    ff            92.5 ps       0.0 ps     -41.1 ps   -7465.4 ps

================================ ==================== ====================
Figure at SS                     after the tree       routed, extracted
================================ ==================== ====================
Setup WNS (TNS)                  -82.5 ps (-16.9 ns)  -96.8 ps (-14.9 ns)
Hold WNS at SS                   +11.2 ps             -48.9 ps (-7.4 ns)
Hold WNS at FF                   +6.4 ps              -41.1 ps (-7.5 ns)
================================ ==================== ====================

Setup ends on the configuration gates that the later RTL changes (commit 16eff4a) open from
registers, and on the punt outputs. Hold is a new class on the routes: the worst endpoints are the
first stage of the through bus, fed from its input ports with a minimum input delay of zero::

    u_thru_bus.stage_a_data[363]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  556.56  507.67  -48.88 (VIOLATED)
    u_thru_bus.stage_a_data[405]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  548.27  499.69  -48.58 (VIOLATED)

Those flops stand in their column at their pins' height, 175 um from the west edge, and the column's
clock arrives later on the routed clock wires than the tree estimated on M5 (design review R25).
The ECO stage only swaps threshold voltages, which cannot add 49 ps, so this class needs hold
buffers on the routed database.

ECO stage
---------

``make top-eco`` on the routed database (threshold swaps only, from the extracted routes)::

    routed, before repair, ss: setup WNS -96.8 ps, hold WNS -48.9 ps
    threshold swaps for hold 1704
    threshold swaps applied  2854
    ss           -87.1 ps   -6364.9 ps     -48.8 ps   -5397.4 ps
    ff            99.2 ps       0.0 ps     -41.1 ps   -5764.4 ps

The swaps take setup TNS from -14.9 to -6.4 ns and hold TNS at SS from -7.4 to -5.4 ns, and leave the
worst hold endpoints on the through bus where they were.

Open after this run
-------------------

- Hold on the through bus's first stage at both corners, and about 7.4 ns of hold TNS in all.
- The three spacing violations on M3 beside the through-bus column.
- The final stage of this run and its signoff run were started after this record.
