Top on the pipe's early views, spread placement
===============================================

Run top-11 took the top from synthesis to GDS in a build folder of its own, with the flow of commit
6876dcf: the tree script that names its nets apart from its buffers (commit e6f3170), a placement
density of 0.45 in place of 0.60, and the pipe-table checks and bench reset of that commit. It read
the pipe's placed abstract and tree views of run pipe-6 (``PIPE_VIEWS=abstract``), copied into its
folder before the pipe was routed, so that the top did not wait for the pipe. The pipe's routed views
of run pipe-6 have the same pins (their obstructions differ by 8 nm in height), and signoff timed the
top on them. ``make`` builds the top on the routed views once they exist, so it would not repeat
this run's databases.

Placement and tree
------------------

.. image:: img/acamar_nat_place_11.png
   :width: 400

::

    acamar_nat place, SS corner, func.sdc
    worst setup slack      -61.8 ps
    total negative        -108.5 ps
    cells                  66918 (no taps or macros), macros 7
    utilization             48.1% (cells, taps and macros 127043 um2 over core 264151 um2)

At 0.45 the cells still gather west of the spine SRAMs, whose pins face west, but over a wider area
than in run top-10. Placement misses only on the scan outputs ``scan_out[22]`` and ``scan_out[21]``
in functional mode.

The tree and its repair took 34 minutes::

    acamar_nat cts, corners ss ff, func.sdc, clocks propagated
    clock gates copied        83 gates, 519 copies (at most 32 registers a gate)
    clock arrival at ss, register mean 599.7 ps, pipe insertion 220.9 ps (203.3 to 249.9)
      all clk registers                  16413     -58.2  +120.7 ps
      on top port paths                   2700     -49.0  +115.1 ps
      top side of pipe pins               1972     -32.6  +102.5 ps
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    ss          -422.2 ps  -30748.0 ps       8.9 ps       0.0 ps
    ff           -61.8 ps    -176.2 ps      -0.9 ps      -0.9 ps
    hold buffers           11638

Hold after the tree is met at SS and misses by 0.9 ps at FF (run top-10: -84.2 ps). Finding R8 is
not met: port registers spread -49.0 to +115.1 ps around the mean at SS against 47 ps.

Clock gates ahead of their registers
------------------------------------

The 60 worst endpoints after the tree are, but for five scan outputs and one SRAM address, enables of
clock gates: the 16 copies of ``u_ds_rebuild.u_out_gate`` (-422.2 to -188.1 ps), the key gates of
queues 1 and 3 (-191.6 to -92.4 ps) and the copies of ``u_ds_rebuild.u_out_skid_gate`` (-103.4 ps
and less). The worst path, read on the tree database with placement parasitics::

    u_frag_plan.next_valid/CLK   758.8 ps   after clock_delay_1: delaybuf_64 to _69, then 10 buffers of clk_regs
    u_out_gate.u_cell_copy2/ENA  1742.1 ps  through 19 cells, 13 of them buffers on long nets
    u_out_gate.u_cell_copy2/CLK  449.1 ps   after clock_delay_1: 11 buffers of the gates' tree, 3 of them delay buffers
    slack                        -422.2 ps

The tree builder gives the gates and the free registers trees of their own (``clk`` and
``clk_regs``) and then balances their latency with delay buffers. The free registers' tree starts
with six of them (``delaybuf_64`` to ``delaybuf_69``, 173 ps), while the registers behind the fifth
copy of the same gate arrive at 623.9 ps (gate clock 539.0 ps, two buffer levels below it). So a gate
is clocked about 310 ps before the register that launches its enable, and the gated registers about
135 ps before the free ones. Both are left for the next run of the tree script. The enable of the
output gate is also a long path in itself: 983 ps from the launch register with no skew at all.

Routing
-------

Global route had no overflow. The top skips repair on global routes (REPAIR_ON_ROUTES = 0), and
its router stops after pass 1 (ROUTE_PASSES = 1). At 14 threads pass 0 took 36 minutes and left
42,253 violations, pass 1 took 46 minutes and left 10,205, and the stage took 87 minutes, with
38.9 GB at its peak::

    acamar_nat route, corners ss ff, func.sdc, clocks propagated
    at global route, ss: setup WNS -538.6 ps, hold WNS -15.2 ps
    at global route, ff: setup WNS -148.6 ps, hold WNS -25.2 ps
    router violations      10205
    corner      setup WNS    setup TNS     hold WNS     hold TNS      (extracted)
    ss          -398.2 ps  -59101.5 ps     -43.1 ps   -1356.7 ps
    ff            38.9 ps       0.0 ps     -36.2 ps   -2949.9 ps

.. list-table:: Router violations after pass 1
   :header-rows: 1

   * - Figure
     - top-10 (density 0.60)
     - top-11 (density 0.45)
   * - After pass 0
     - 52,889
     - 42,253
   * - After pass 1
     - 15,902
     - 10,205
   * - In the six worst 50 um tiles
     - 10,719
     - 5,794
   * - On M3, M2, M4
     - 8,031, 4,752, 1,963
     - 5,287, 3,510, 862

The worst tiles are still those of the cluster (x 150 to 300, y 200 to 400 um), so the lower density
spread the cells but did not remove the cluster. Shorts (4,076) and end-of-line keep-outs (2,950)
lead the list. The functional-mode scan net at FF of run top-10 (pipe 2's ``scan_in[7]``) no longer
misses: setup at FF is met.

ECO, fill and GDS
-----------------

The ECO stage (11 minutes) made 3,123 threshold swaps, 1,002 of them for hold, and kept every wire::

    acamar_nat eco, corners ss ff, func.sdc, clocks propagated
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    ss          -374.6 ps  -22719.2 ps     -35.6 ps    -659.0 ps
    ff            40.6 ps       0.0 ps     -33.7 ps   -2030.4 ps

The final stage filled the rows (130,182 um2 of fill) and streamed a 521 MB GDS with the pipe's GDS
of run pipe-6 merged in. After fresh extraction it reads -374.6 ps setup at SS, +40.6 ps at FF, and
hold -26.7 ps at SS and -28.9 ps at FF.

The pipe cell in that GDS was not drawn as in the pipe's own GDS, as in run top-10. Compared shape
by shape in KLayout, the only geometric difference was the via cell ``VIA_VIA45_1_2_58_58``:
120 x 46 nm in the pipe's GDS and 120 x 96 nm in the merged one. KLayout merges cells of one name
when it reads the pipe's GDS into the top's layout, and the top's DEF has a via of that name with
larger enclosures, so the pipe's vias took the union of both. The final stage now renames the via
cells of each macro's GDS after the macro before the merge (``flow/macro_gds.py``, commit b93c989).
The top's GDS was streamed again from this run's final DEF with those commands, by hand, into
``/var/cache/top11b`` (the stage's stamp covers ``flow/stages.mk``, whose change would have rebuilt
every stage). On that GDS, ``signoff run --only lvs,structure`` passed the cell comparison and left
only shorts::

    OPEN  lvs          6 of 7 items passed, 960 s
      fail shorts: 329 shorts: VDD to VSS to _00261_ to _00440_, net35708 to net46663, ...
    PASS  structure    7 of 7 items passed

The shorts lie where the router left its violations. The structure check first failed on 52
constant output bits and 304 unread input bits, which the specification fixes or ignores; they are
now listed under ``[[allow]]`` with their reasons.

Own checks on the final databases
---------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make power-upf``
     - pass at both levels
   * - ``make power-area``, top
     - pass: 48.8%, SLVT 10.1%, channels 12.000 um and 20.048 um
   * - ``make power-area``, pipe
     - fail: utilization 50.2% against 54%; SLVT 16.3%
   * - ``make gate-scan``
     - pass: 8 pipe chains and 41 top chains shift (after the trace limit was raised from 8 to 32
       pass-through cells, since repair put nine buffers on the last hop of chains 32 and 33)
   * - ``make flat-timing``
     - fail: every driver has parasitics now; func SS -649.6 ps setup, -525.9 ps hold; FF -302.2 ps
       setup, -350.7 ps hold; shift SS +691.8 ps setup, -490.7 ps hold

The worst flat paths are port paths: hold from ``us_in_data[453]`` (input delay 0 ps) to its port
register, clocked 593 ps after the port, and setup to the functional-mode ``scan_out[23]``. The flat
check times port paths against the SDC's port delays, while signoff judges them by port budgets on
the tree, so its figures are not the hierarchy's inner paths. Separating the two is left open.

Output gate enables from registers (exploration)
------------------------------------------------

To judge the RTL fix for the worst path at the tree, run top-12 took a working copy with one change
of ``ds_rebuild`` through synthesis, placement and the tree in a folder of its own, on the same pipe
views, and stopped there. Both output gates there open on a superset of their loads taken from
registers: the skid gate on ``head_valid & ~out_skid_valid``, the port gate on
``port_free & (out_skid_valid | head_valid)``. With that copy ``signoff run --only
design,bench,coverage,mutants`` passed (same survivors as the committed RTL)::

    acamar_nat cts, corners ss ff, func.sdc, clocks propagated
    clock arrival at ss, register mean 604.4 ps
      all clk registers                  16413     -61.1   +64.4 ps
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    ss          -415.8 ps  -21418.1 ps       9.4 ps       0.0 ps
    ff          -329.3 ps    -651.5 ps      -0.5 ps      -0.5 ps

The worst output-gate endpoint rose from -422.2 ps to -274.6 ps and now starts at the input port
``ds_out_ready``. The worst path of the run is instead the functional-mode scan net from
``scan_in[23]`` to pipe 2's ``scan_in[7]`` (-415.8 ps at SS, -329.3 ps at FF): 108.6 fF with a
2.4 ns slew, which repair left unbuffered, as in run top-10. The change was not committed, since
the top-11 databases that signoff judged come from the committed RTL; it is a candidate for the next
top run together with a tree that clocks the gates later.

Whole signoff run
-----------------

A first ``signoff run signoff/acamar_nat.toml --record -j 12`` on the first GDS was stopped by the
kernel's out-of-memory killer after its rtl check (its process held 29.5 GB while the flat timing,
the top-12 tree and a second lvs run shared the machine). It was started again alone at ``-j 10``
on the GDS streamed with the via renaming, with the structure allowances in place. It had not
finished when this record was written (after 115 minutes, ir was running and routing and clocks
had not reported), so runs/signoff.csv has no top row from it::

    PASS  lock, design, structure, equiv, bench (14 of 14), coverage, gatesim (20 of 20), mutants,
          crossings, power, grid, placement
    OPEN  size: 52572 cells (at most 51000), buffers and ties aside
    OPEN  rtl: 6694 of 16388 registers' next states differ from the RTL; 26 of 1632 macro inputs
    OPEN  lvs: 329 shorts
    OPEN  drc: 3 of 19 items passed (541 of 2,703 windows, 66 minutes)
      fail rule/M4.S.2: 228 of 'Min. horizontal spacing between M4 : 40nm'
      fail rule/M5.S.2: 20, M4.AUX.3: 18, M6.S.2: 12, M4.S.1: 10 and more
    PASS  parasitics, corners
    OPEN  electrical: slew/func/SS: 564 pins over; worst _89346_/A 2.055 ns (at most 0.32)
    OPEN  slack: 48 of 63 items passed
      fail setup/func/SS: -0.37461 ns, u_ds_rebuild.u_hold.head_select[4]$_SDFFE_PN0P_/QN to
        u_ds_rebuild.u_out_gate.u_cell_copy1/ENA; 800 of 35206 endpoints miss
      fail setup/func/TT: -0.1032 ns; 4 of 35206 endpoints miss
      fail output_setup/func/SS: -0.073251 ns, u_pipe_power.g_copy[0].copy$_DFF_P_/QN to scan_out[23]
      fail hold/func/FF: -0.023707 ns, us_in_data[502] to u_us_parse.word[502]$_DFF_P_/D; 75 of 35203

The gate-level runs now pass from every start. The deck's markers sit in the cell cluster (x 186 to
263 um, y 238 to 358 um), and the 9,825 M4.W.3 markers of run top-10 are gone with the merged vias.
The rtl check's registers without partners (``u_dist.state[2][0]`` in the RTL against
``u_dist.state[0][2]`` in the netlist) point at the bit names of unpacked arrays of packed types;
equiv (the final netlist against the synthesis netlist) passes. The clock legs of the pipes now have
their parasitics, and setup at FF is met. The hold misses are port registers behind ``us_in_data``.

Not done
--------

- The rest of the whole signoff run (ir, routing, clocks), and with it the IR sum of the two
  levels (``make power-ir``).
- A tree that clocks the gates later, and the output-gate enables of run top-12 with it.
- The functional-mode scan net from ``scan_in[23]`` to pipe 2, which repair leaves unbuffered in
  some runs.
