Pipe with the channel-end straps and the second repair round
============================================================

Run pipe-6 built the pipe from a clean build folder with the flow of commit 6876dcf: the M5 strap
pair at every channel end of the grid script (commit 2ddf833), the second round of repair on global
routes (commit 35c3692) and the pipe-table checks that start after the first reset. The stages took
about 45 minutes at the pinned thread counts, 27 of them in the route stage.

Route and ECO
-------------

The second round of repair on global routes held the setup that the first reroute used to lose,
and the router came clean in its eighth pass::

    bind_pipe route, corners ss ff, func.sdc, clocks propagated
    global route overflow      0 (worst edge 0 horizontal, 0 vertical)
    at global route, ss: setup WNS -2.3 ps, hold WNS -6.8 ps
    after first repair on global routes, ss: setup WNS 13.2 ps, hold WNS 15.2 ps
    after repair on global routes, ss: setup WNS 13.7 ps, hold WNS 21.4 ps
    after repair on global routes, ff: setup WNS 81.7 ps, hold WNS 9.6 ps
    router violations          0
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    ss           -40.3 ps    -131.3 ps       3.2 ps       0.0 ps
    ff            82.0 ps       0.0 ps       5.4 ps       0.0 ps

The router's passes left 9,715, 3,175, 2,477, 265, 94, 13, 13 and then 0 violations. The ECO stage
made 33 threshold swaps (7 of them for hold)::

    bind_pipe eco, corners ss ff, func.sdc, clocks propagated
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    ss             5.9 ps       0.0 ps      16.8 ps       0.0 ps
    ff            82.0 ps       0.0 ps       8.1 ps       0.0 ps
    hold buffers            1900
    cells                  15349 (no taps, fill or macros)
    utilization             50.2% (cells, taps and macros over core 26777 um2)

.. image:: img/bind_pipe_final_6.png
   :width: 400

Whole signoff run
-----------------

``signoff run signoff/bind_pipe.toml --record -j 8`` on the final database took about ten minutes.
The first run failed only on the pending rows of slack, routing, drc and ir, which now pass, so
those rows were removed and the run was repeated::

    SIGNOFF OPEN bind_pipe (not signed off): 26 passed; open: clocks, electrical

    fail slew/func/SS: 40 pins over; worst _19308_/B 0.4591 ns (at most 0.32)
    fail slew/func/TT: 14 pins over; worst _19308_/B 0.3314 ns (at most 0.32)
    fail slew/func/FF: 12 pins over; worst _17901_/B 0.3301 ns (at most 0.32)
    fail slew/func/TT: 103.22 ps (at most 60), p3_response[0]$_DFF_P_/CLK; 1 of 1987 pins over

Setup at SS is +5.9 ps and hold at FF +8.1 ps in signoff, as in the flow's own report. With the channel-end
straps the static drop reads 0.23% on VSS and 0.28% on VDD against 0.6%, worst at clock buffers of
the gated P1 tree and of the register tree, and the deck finds no error on the 58 windows it ran.

.. list-table::
   :header-rows: 1

   * - Figure
     - pipe-5
     - pipe-6
   * - Setup at SS
     - -29.4 ps, 4 endpoints
     - +5.9 ps
   * - Hold at FF
     - -32.0 ps, 61 endpoints
     - +8.1 ps
   * - Router violations
     - 2 after 40 passes
     - 0 after 8 passes
   * - Deck errors
     - 1 (V5 spacing)
     - 0
   * - Static drop, VSS and VDD
     - 0.77% and 0.93%
     - 0.23% and 0.28%
   * - Slew pins over at SS
     - 211
     - 40
   * - Clock slew at TT
     - 78.6 ps on 2 pins
     - 103.2 ps on 1 pin

Open
----

The slew misses sit on a few nets: two pins at 459.1 ps (``_19308_/B``, ``place3169/A``), the scan
net from ``p1_request[125]`` at 425.0 ps, and about thirty B pins of ``_178xx`` cells at 321 to
345 ps. The route stage repairs slew on the global routes before its two repair rounds, whose
reroutes then move wires again, and nothing repairs slew on the extracted wires. The clock pin of
``p3_response[0]`` misses at TT alone, which was not traced. Both stand in signoff/pending.
