Run top-37 routed and mended, with clock cell swaps in the mend stage
=====================================================================

Run top-37 takes the current RTL (the issue point's rate mend) from its tree (see
``acamar_nat_place_7.rst``) through routing, the ECO, final and mend stages. Every stage of both
levels was built from the committed files in an empty build folder: the pipe's figures are run
pipe-10's (setup +10.7 ps at SS, hold +5.4 ps at FF in ``final.rpt``), and the top's synthesis,
placement (-37.2 ps, TNS -8,610 ps) and tree (-39.2 ps, TNS -7,577 ps, 9,971 hold buffers) equal
those of the first build of the same commit.

Routing
-------

From ``route.rpt`` (5,691 s, 12 router threads)::

    global route overflow      0 (worst edge 0 horizontal, 0 vertical)
    at global route, ss: setup WNS -90.6 ps, hold WNS 15.7 ps
    after slew repair on global routes, ss: setup WNS -93.0 ps, hold WNS 12.7 ps
    router violations          0
    antenna violations         0 nets
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    ss           -45.8 ps   -5103.4 ps      13.7 ps       0.0 ps
    ff           155.8 ps       0.0 ps      -6.6 ps      -6.6 ps

The detailed route does not repeat exactly from build to build: an earlier build of the same
commit in another folder routed to -50.2 ps (TNS -5,439 ps) and -6.1 ps of hold at FF, and its
mend stage (threshold swaps only, to a margin of 3 ps) ended at -5.0 ps; signoff read a third
build's mended database at -15.5 ps at SS.

ECO and final
-------------

From ``eco.rpt`` (761 s; ``final.rpt``, 540 s, gives the same figures)::

    slew pins at ss and ff 15 before, 9 after 2 swaps (0 of them sized up)
    threshold swaps for hold   28
    threshold swaps applied   602
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    ss           -21.7 ps    -112.5 ps      22.4 ps       0.0 ps
    ff           165.2 ps       0.0 ps       2.1 ps       0.0 ps

Signoff's slack check (``--only slack``) was run on the final database, given to it under the
mend stage's file names in a scratch folder. It read setup -21.7 ps at SS in ``func`` and ``half``
(23 of 48,006 endpoints, -113.6 ps in all, worst ``u_cfg_regs.g_count[1].value[0]`` to
``u_punt_mux.punt_data[55]``), +113.5 ps at TT, +161.4 ps at FF, and hold +22.4 ps at SS,
+15.7 ps at TT and +2.1 ps at FF. At SS and for hold these are the flow's figures to 0.1 ps; the
final report's fast setup figure (+165.2 ps) was read with two corners loaded.

Mend
----

The mend stage now works to a setup margin of 10 ps, loads the typical corner too, and after the
threshold swaps moves clock cells to a slower flavour for the endpoints that still miss: the
leaf's driver first, then up to two levels above it, where at most 64 registers hang below the
cell, none on a port path, and their setup, hold and TT clock slew hold (``flow/mend.tcl`` gives
the rules). From ``mend.rpt`` (2,465 s)::

    final database: clock slew at tt, 13 of 22117 register clock pins over 60.0 ps on 2 nets, worst 96.2 ps on u_ref_rst_sync.rst_out_n$_DFF_PN0_/CLK
    final database, ss: setup WNS -21.7 ps, hold WNS 22.4 ps
    final database, tt: setup WNS 112.9 ps, hold WNS 15.7 ps
    final database, ff: setup WNS 160.6 ps, hold WNS 2.1 ps
    threshold swaps for setup  667 (2 refused for hold or no faster flavour)
    registers on port paths, left out of clock cell swaps: 2279
    clock cell swaps for setup    2 (5 refused for setup, hold, clock slew or what hangs below)
      clock_tree_wenwnw_leaf8 BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R (39 registers, 5 gates), worst setup into them -2.9 to 6.5 ps, from them 387.7 to 376.2 ps
      clock_tree_eeswnw_leaf6 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_R (25 registers, 5 gates), worst setup into them 9.1 to 17.8 ps, from them 29.5 to 19.0 ps
    after clock cell swaps, ss: setup WNS -9.7 ps, hold WNS 19.6 ps
    threshold swaps for hold     0
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    ss            -9.7 ps     -61.2 ps      19.6 ps       0.0 ps
    tt           112.9 ps       0.0 ps      13.7 ps       0.0 ps
    ff           160.6 ps       0.0 ps       2.1 ps       0.0 ps
    mended database: clock slew at tt, 13 of 22117 register clock pins over 60.0 ps on 2 nets, worst 96.2 ps on u_ref_rst_sync.rst_out_n$_DFF_PN0_/CLK

So setup still misses at SS by 9.7 ps. The worst path (``mend_paths.rpt``) runs from pipe 2's
``req_ready``, which leaves 600.7 ps after the pipe's clock pin, through its clamp and a buffer
chain to a select net of 36 loads, whose wire and one OA211x2 take 146.7 ps, into
``g_queue[2].u_queue.head_key_n[114]``; every cell on it is already SLVT. The next four endpoints of
the path report miss by 4.5 to 5.1 ps. The two setup items stand in ``signoff/pending``.
Signoff's slack check (``signoff run --only slack``, 66 minutes) on the mended database, under the
mend stage's file names in a scratch checkout of this record's commit, failed only the two setup
items at SS: ``setup/func/SS`` -9.7 ps (16 of 48,006 endpoints, -61.2 ps in all, the path above)
and ``setup/half/SS`` -4.9 ps (7 of 47,952 endpoints, -23.2 ps in all, ``u_pipe0/req_ready`` into
``g_queue[0].u_queue.head_key_n[124]``). Hold read +2.1 ps at FF; every other slack item passed.

The clock slew at TT is 13 register clock pins over 60 ps on 2 nets (run top-36: 53 on 8), the
worst the reset synchronizer ``u_ref_rst_sync``'s output flop. Flat timing, signoff's other checks
and the own checks were not run on this run.

.. image:: img/acamar_nat_route_37.png
