Top through detailed route
==========================

Run top-10 took the top on its derived outline (524 x 504 um core) through placement, the clock
tree, global and detailed route, with the clamps of pipes 2 and 3 fixed beside the pipe pins, the
spine SRAMs on M4 tracks and the R23 RTL fix, with the flow of commit ed172b1 up to the tree. The stages up to the tree
read the pipe's views of run pipe-4. The pipe's views were then written again from run pipe-5 (the
same routes, the ECO swaps kept), which changed the pipe's Liberty, so the route and later stages
were run by hand from the tree database of this run on the pipe-5 views, with the stage recipes of
``flow/stages.mk`` and the route stage of commit 7554697 (no repair on global routes, two router
passes at 14 threads). The stamps of the stages up to the tree no longer match, so ``make`` will
build the top again from global placement.

.. image:: img/acamar_nat_cts_10.png
   :width: 400

Placement and tree
------------------

::

    acamar_nat place, SS corner, func.sdc
    worst setup slack      -44.7 ps
    total negative         -45.4 ps
    cells                  66869 (no taps or macros), macros 7
    utilization             48.1% (cells, taps and macros 127010 um2 over core 264151 um2)

Placement missed only on two scan outputs in functional mode (``scan_out[23]``, ``scan_out[1]``).
The public-address paths of run top-9 (-134.3 ps) met. The cells still sit in one cluster west of
the spine SRAMs, as in run top-9.

The tree and its repair took 42 minutes::

    acamar_nat cts, corners ss ff, func.sdc, clocks propagated
    clock arrival at ss, register mean 601.1 ps, pipe insertion 221.1 ps (211.3 to 246.4)
      on top port paths                   2701     -40.0  +119.1 ps
      top side of pipe pins               1972     -47.5   +45.4 ps
      SRAM clock pins                        3    -155.5  -150.8 ps
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    ss          -396.9 ps  -23479.9 ps     -84.2 ps    -308.7 ps
    ff          -327.9 ps    -509.4 ps     -69.0 ps    -631.0 ps
    hold buffers           12801
    cells                  84357 (no taps, fill or macros)

Setup before repair was -854.1 ps at the clock-gate enable of ``u_ds_rebuild.u_out_gate`` (the
path of run top-9, whose gate is clocked 311 ps ahead of the launch register here). After repair
the worst endpoint was pipe 2's ``scan_in[7]`` in functional mode: the net from the buffer at port
``scan_in[23]`` on the south edge to the pin on pipe 2's south edge carried 108 fF with a 2.4 ns
slew, and repair_design left it unbuffered. That was not traced. Hold repair stopped with RSZ-0064
at -88.8 ps on the scan input of ``u_frag_plan.next_valid``. Finding R8 is still not met: port
registers spread -40.0 to +119.1 ps around the mean at SS against 47 ps.

Routing
-------

Global route had no overflow (12.3% of the resource). The first attempt at repair on the global
routes stopped after 25 minutes in its first setup pass::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net raw_scan_out\[14\]

The nets between the pipes' outputs and their clamps are held don't-touch, so that no VDD buffer
comes between a VDD_PIPE output and its clamp, and a move of repair_timing tried to connect to one.
Repair on global routes gained 3 ps in run top-9, so the top now skips it.

The first router pass took 42 minutes at 14 threads and left 52,889 violations; the second left
15,902. The router stops there for the top (ROUTE_PASSES = 1)::

    acamar_nat route, corners ss ff, func.sdc, clocks propagated
    at global route, ss: setup WNS -555.0 ps, hold WNS -90.3 ps
    at global route, ff: setup WNS -489.8 ps, hold WNS -76.2 ps
    router violations      15902
    corner      setup WNS    setup TNS     hold WNS     hold TNS      (extracted)
    ss          -325.3 ps -140219.8 ps     -67.2 ps   -2697.3 ps
    ff           -77.0 ps     -77.0 ps     -64.6 ps  -15153.6 ps

.. list-table:: Router violations after pass 1
   :header-rows: 1

   * - Type
     - Count
   * - Short
     - 6,604
   * - Lef58EolKeepOut
     - 4,682
   * - Metal Spacing
     - 1,970
   * - Lef58SpacingEndOfLine
     - 1,205
   * - Other (cut spacing, recheck, cut short)
     - 1,441

By layer, 8,031 are on M3, 4,752 on M2 and 1,963 on M4. In 50 um tiles, the six worst (x 150 to 300,
y 200 to 400 um) hold 10,719 of them, which is the cell cluster west of the spine SRAMs in the
picture. Global route saw no overflow there, so the cluster's pin density, not the track count,
is the likely cause, and spreading the top's placement is the first thing to try.

The worst extracted path at SS is again the enable of ``u_ds_rebuild.u_out_gate`` (-325.3 ps). At
FF it is pipe 2's ``scan_in[7]`` in functional mode (-77.0 ps).

ECO, fill and GDS
-----------------

The ECO stage (19 minutes) made 4,680 threshold swaps, 1,747 of them for hold, and kept every wire::

    acamar_nat eco, corners ss ff, func.sdc, clocks propagated
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    ss          -303.9 ps  -29276.5 ps     -53.9 ps   -1017.5 ps
    ff           -77.1 ps     -77.1 ps     -59.9 ps   -9897.1 ps

The final stage filled the rows (130,150 um2 of fill) and streamed the GDS with the pipe's GDS of
run pipe-5 merged in (528 MB). After fresh extraction it reads -303.9 ps setup at SS, -66.9 ps at FF
and -60.7 ps hold at FF.

.. image:: img/acamar_nat_final_10.png
   :width: 400

Own checks on the final databases
---------------------------------

Run on the final databases of runs pipe-5 and top-10:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make power-upf``
     - pass at both levels
   * - ``make power-area``, top
     - pass: 48.8%, SLVT 10.7%, channels 12.000 um and 20.048 um
   * - ``make power-area``, pipe
     - fail: utilization 50.4% against 54%; SLVT 13.9%
   * - ``make gate-clamp``, ``make gate-reset``
     - pass (RTL)
   * - ``make gate-scan``
     - the pipe's 8 chains shift; the top's netlist does not compile in Icarus
   * - ``make flat-timing``
     - fail: 50 drivers without parasitics in every mode; func SS -594.3 ps setup, -521.5 ps
       hold; FF -274.2 ps setup, -374.8 ps hold; shift SS +720.8 ps setup, -493.9 ps hold

The top's netlist has nets that share their driver's name: the buffers that the top's tree script
adds (``clock_delay_1``, ``pipe_clock_feed_2``, the legs to the pipes). Icarus and Yosys both stop
on it. The script names the nets apart from commit e6f3170, which was not built. The 50 drivers
without parasitics in flat timing were not traced, and the flat hold figures are far from the
top's own (-60.7 ps), so they are not taken as the top's hold until that is understood.

Whole signoff run
-----------------

``signoff run signoff/acamar_nat.toml --record -j 12`` was started on the final database. It had
not finished when this record was written (after 78 minutes, ir, routing and other checks were still to come), so this record holds
only the checks it had reported, and runs/signoff.csv has no top row from it::

    PASS  lock, design, bench (14 of 14), coverage, mutants, placement
    OPEN  size: 52572 cells (at most 51000), buffers and ties aside
    FAIL  gatesim: 0 of 11 items passed
      error final/build: yosys exited with 1: ... Cannot add cell `\clock_delay_1' because a signal
        with the same name was already created
      fail synth/test=workload: %Error: pipe_pending.sv:207: Assertion failed in
        acamar_nat_tb.dut.u_u_pipe2.u_pending
      fail synth/test=config: cycle 353: reset: register 0012 reads 0000000000000013, want 0000000000000003
    FAIL  lvs: 1 of 3 items passed
      fail gds/cells: 1 cells differ between the GDS and the database: bind_pipe is not drawn as in its library
    FAIL  drc: 2 of 22 items passed (541 of 2,703 windows, 52 minutes)
      fail rule/M4.W.3: 9825 of 'M4 vertical width may not be an even integer multiple of its minimum width'
      fail rule/M4.S.1: 1282 of 'Min. vertical spacing between M4 : 24nm'
      fail rule/M4.AUX.3: 504 of 'M4 may not bend'

Later it reported::

    FAIL  parasitics: 21 of 86166 loaded nets have no or partial parasitics (unrouted or open?):
      pipe_clock_feed_1, pipe_clock_feed_2, pipe_clock_north_1, pipe_clock_north_2, ...
    FAIL  electrical: slew/func/SS: 591 pins over; worst _89343_/A 2.535 ns (at most 0.32)
    FAIL  slack: 46 of 63 items passed
      fail setup/func/SS: -0.30386 ns, u_ds_rebuild.u_hold.head_select[7]$_SDFFE_PN0P_/QN to
        u_ds_rebuild.u_out_gate.u_cell/ENA; 800 of 35206 endpoints miss
      fail setup/func/FF: -0.074865 ns, scan_in[23] to u_pipe2/scan_in[7]
      fail hold/func/FF: -0.059918 ns, u_frag_plan.next_length[1]$_DFF_P_/QN to
        u_frag_plan.next_valid$_SDFFE_PN0P_/SI; 872 of 35203 endpoints miss
    PASS  corners, grid

The 21 nets without parasitics are the pipe clock legs whose nets share their buffers' names, so
the pipes' clock arrival in this run is not to be trusted either. Each failure stands in
signoff/pending. The DRC markers sit where the router left its violations.
The gate-level failures on the synthesis netlist were not traced: the pipe-table assertion fires in
every test with an all-ones start, which points at the assertion's guard (the pipe's reset comes
through the top's synchronizer one edge late), and the configuration register read is a possible
reset fault of register 0012 bit 4 that the RTL bench does not see.
