Pipe with the ECO stage's swaps kept on the routes
==================================================

Run pipe-5 is run pipe-4 again with the ECO stage of commit ed172b1. The stages before the ECO
reran because the stage recipes changed, and came out as in run pipe-4 (the same route report, 2
router violations after 40 passes). RTL of commit ab5001d.

Open nets
---------

The 864 open nets of run pipe-4 were not caused by the threshold flavours' pins. Comparing
``route.odb`` with ``eco.odb`` showed no cell moved and every net of a swapped cell without its
wire: ending the incremental global route (``global_route -end_incremental``), which the stage
needs so that the swaps don't crash the router, destroys the detailed wires of every net that it
marked dirty. The stage now runs in two sessions. ``eco.tcl`` finds the swaps on the extracted routes
as before and writes them to ``eco_swaps.txt``. ``eco_apply.tcl`` reads ``route.odb`` in a session
that never starts the global router, makes the same swaps with ``swapMaster``, stops if any net's
wire changed, and reports from the routed SPEF::

    bind_pipe eco, corners ss ff, func.sdc, clocks propagated
    routed, before repair, ss: setup WNS -254.0 ps, hold WNS -7.3 ps
    routed, before repair, ff: setup WNS 78.2 ps, hold WNS -39.5 ps
    threshold swaps for hold  205
    threshold swaps applied   328
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    ss           -29.4 ps     -82.8 ps      14.6 ps       0.0 ps
    ff            78.2 ps       0.0 ps     -32.0 ps    -426.8 ps

The stage's summary now agrees with its paths and with signoff. The wire guard was not seen to fail
on a damaged input.

Whole signoff run
-----------------

``signoff run signoff/bind_pipe.toml --record`` on this database, about nine minutes::

    SIGNOFF FAIL bind_pipe (not signed off): 20 passed; failed: lvs, parasitics, clocks;
      open: routing, ir, drc, slack, electrical

    fail pending/*: nothing fails under the pending row bind_pipe:lvs: remove the row
    fail pending/*: nothing fails under the pending row bind_pipe:parasitics: remove the row
    fail slew/func/TT: 78.618 ps (at most 60), p0_request[1]$_DFF_P_/CLK; 2 of 1987 pins over
    fail setup/func/SS: -0.029358 ns, u_pending.g_entry[1].pend_entry[138]$_DFF_P_/QN to
      p2_hit[1]$_DFF_P_/D; 4 of 4914 endpoints miss
    fail hold/func/FF: -0.032026 ns, p0_request[104]$_DFF_P_/QN to p1_request[104]$_DFF_P_/D;
      61 of 4914 endpoints miss
    fail slew/func/SS: 211 pins over; worst _19211_/A1 0.5238 ns (at most 0.32)
    fail rule/V5.S.1-2-3: 1 of 'Min. spacing between V5 : 33nm' at (94.84, 27.79)
    fail drop/VSS: 0.77243 % (at most 0.6), 5.41 mV at sram_clock_root (137.43, 113.94)
    fail drop/VDD: 0.93286 % (at most 0.6), 6.53 mV at wire5427 (137.484, 114.21)

LVS and parasitics now pass, so their pending rows are gone. The TT clock slew is new against run
pipe-4, where its net may have been among the open ones; it was not traced. The other failures
stand in signoff/pending with these figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - pipe-4
     - pipe-5
   * - Open nets in the GDS
     - 864
     - 0
   * - Setup at SS
     - -7.9 ps (partial parasitics)
     - -29.4 ps, 4 endpoints
   * - Hold at FF
     - -58.5 ps, 161 endpoints
     - -32.0 ps, 61 endpoints
   * - Slew pins over at SS
     - 164
     - 211
   * - Clock slew at TT
     - pass
     - 78.6 ps on 2 pins

The picture is that of run pipe-4 (``img/bind_pipe_final_4.png``): ``flow/picture.py`` drew the
same image, byte for byte, from this run's final DEF.

Setup and slew after the reroute
--------------------------------

The ECO stage starts from -254.0 ps, so the route stage was taken apart step by step at global route
on a copy of the tree database. No repair command costs the setup. The incremental reroute that
follows the legalization of the repair buffers does: it rerouted 5,118 nets, 3,495 of them with no
pin moved, and the worst path's nets grew (one from 5.8 to 39.8 fF of wire) with no cell on it
moved. The same detour loaded a clock branch of the P1 registers (49.96 to 62.85 fF), which is the
hold miss on ``p0_request`` to ``p1_request``.

.. list-table::
   :header-rows: 1

   * - Step, at global route
     - Setup WNS at SS
     - Hold WNS at FF
   * - as routed globally
     - -129.7 ps
     - -56.1 ps
   * - after repair_design
     - -31.3 ps
     - -56.1 ps
   * - after setup repair
     - +12.6 ps
     - -56.1 ps
   * - after hold repair (351 buffers)
     - +12.6 ps
     - -13.9 ps
   * - after legalization and incremental reroute
     - -346.2 ps
     - -33.4 ps
   * - full global route in place of the incremental one
     - -271.1 ps
     - -31.1 ps
   * - a second round of setup and hold repair, legalization and reroute
     - +8.5 ps
     - +9.5 ps

The second round (858 buffers in all against 523) is in the route stage from commit 35c3692. It has
not been taken through the detailed route, so its extracted figures and router violations are
unknown, and nothing stops a third round of detours there.
