Run top-31: the age tick crossing, lost pipes and the held rate, laid out
=========================================================================

Run top-31 is built from synthesis on the pipe of run pipe-10, in a worktree of commit 8fa47ab
(``make top-final``). The flow and floorplan are those of run top-29, with the route stage's slew
repair now lifting the case analysis of ``scan_en`` and ``test_mode``. The RTL carries three
changes:

- ``age_tick``: the ``AGE`` divider setting crosses into ``ref_clk`` in a four-phase request and
  acknowledge, and after ``rst_n`` the ``epoch`` counts no tick until the reset setting has been
  acknowledged;
- ``req_queue`` and ``acamar_nat``: the request register of a pipe that is clamped or in reset
  answers each of its requests, so nothing waits for a pipe without power;
- finding R6 with both inputs offered every cycle: a second ``READ`` in each request register,
  second lookups ahead of ``READ`` s, the reorder buffer's head insert and tail give-back first, and
  sixteen headers held each way.

The UPF describes the clamps with one isolation strategy for each clamp register copy, on its
``clamp_pass[k]`` with low sense, which changes nothing in the layout.

The build folder was empty at the start of this session, so the pipe was built again from commit
f9b73c8. Its inputs are those of run pipe-10, and its final report gives the same figures (setup
+10.7 ps at SS, hold +5.4 ps at FF in the flow's report, utilization 54.5%). Run top-30 (commit 2eb5f4b, the age tick and
lost-pipe changes without the R6 change) was placed at -57.3 ps and stopped in its tree stage when
the R6 change was merged.

Stages
------

============================== ===================== =====================
Figure at SS                   run top-29            run top-31
============================== ===================== =====================
Synthesized cells              71,199                75,300
Placed WNS (TNS)               -77.4 ps (-0.46 ns)   -104.5 ps (-4.33 ns)
After the tree, setup          -46.4 ps (-1.07 ns)   -201.9 ps (-17.2 ns)
After the tree, hold SS / FF   +23.0 / +8.7 ps       +20.6 / +8.5 ps
Hold buffers                   8,755                 9,449
Port registers from the mean   -24.2 to +23.2 ps     -27.0 to +25.2 ps
Global route overflow          0                     0
Slew repair on global routes   27 buffers, 16 nets   18 buffers, 18 nets
Router violations, passes      2 after 40            0 after 20
Route stage (12 threads)       61 min                72 min (peak 40.0 GB)
Routed setup                   -42.3 ps (-1.48 ns)   -272.4 ps (-11.8 ns)
Routed hold SS / FF            +18.7 / +0.3 ps       +17.0 / -1.4 ps
After the ECO stage, setup     -29.3 ps (-0.25 ns)   -225.0 ps (-4.12 ns)
After the ECO stage, hold      +22.4 / +8.0 ps       +22.6 / +7.9 ps
Slew pins after the ECO stage  24 at SS and FF       4 at SS and FF
Utilization (final)            49.8%                 50.2%
============================== ===================== =====================

The stage times were 85 s (synthesis), 185 s (grid), 825 s (global placement), 307 s (placement),
1,822 s (tree), 4,336 s (route), 424 s (ECO) and 311 s (final). The route ran alone.

The router ended clean for the first time at the top, in 20 passes. The test enables of
``u_us_parse``'s word gate copies no longer miss slew, since the route stage's repair now lifts the
case analysis of the test inputs.

Setup is far worse than on run top-29, and the misses gather on the punt stream. After the ECO stage
the worst paths are ``u_punt_mux.punt_data[124]`` to its output (-225.0 ps) and ``punt_ready`` to
the copies of the punt output gate (-194.3 ps), as on run top-29 (-4.4 and -19.7 ps in signoff).
The punt mux stands at x 110 to 137 um, y 298 to 318 um, and the punt pins at x 256 to 268 um on
the north edge, between the two north pipes, so each of these nets runs about 300 um. On the
routed database one BUFx16f stage of the output path takes 310.7 ps (``wire48662``, 2.4 fF of pin
load at its far end), so most of that wire has no repeater. The ECO stage sizes and swaps threshold
voltages only (1,005 swaps) and cannot split such a wire. Slew repair on the global routes took the
worst setup from -305.8 to -339.5 ps before detailed routing. The R6 change added 2,322 flops
(18,509 in run top-30's synthesis, 20,831 in run top-31's), and the tree stage placed 694 more hold
buffers than on run top-29, and the utilization after the tree is 50.2%,
over the 48% target's 2 points.

Signoff of run top-31
---------------------

Run top-31 had no ``make signoff`` run. Signoff's checks were run by group on its final database in
its worktree (``--only``, each group with its own ``--out``), four groups side by side, then the
gate-level simulation::

    PASS  size, structure, equiv, rtl   the synthesized and final netlists against each other and
                                        the RTL (scan_en = 0)
    PASS  crossings    11 items, with the age tick's request and acknowledge synchronizers
    PASS  gatesim      24 of 24 runs on the synthesized and final netlists (616 s)
    PASS  placement, grid, power, macros
    PASS  lvs          metal and vias traced to the cells' pins (the kit has no LVS deck)
    PASS  drc          no marker on 499 of the die's 2,491 windows (the acamar_nat:drc row removed)
    N/A   antenna      the kit has no antenna rules
    PASS  ir           VDD 1.42% (9.92 mV), VSS 1.19% (8.30 mV), VDD_PIPE 0 mV, but the four pipes
                       drew no power in the analysis (u_pipe0 to u_pipe3 at 0 mW in its instance
                       table, against 9.73 mV of VDD_PIPE at u_pipe2 on run top-29), so the figures
                       are not a result; the cause was not traced

The timing group (slack, electrical, parasitics, corners, and the constraint checks sdc,
constrained and exceptions) reported these after 3,497 s::

    PASS  parasitics, corners
    OPEN  slack        func and half: SS -192.6 ps on 90 register endpoints (-3.58 ns), punt_ready
                       to u_punt_mux.u_out_gate.u_cell_copy4/ENA; outputs 3 of 1,463 by -0.54 ns,
                       worst punt_data[124] -226.7 ps; TT -93.9 and -144.3 ps, FF -37.9 and -97.2 ps
                       (registers and outputs); shift met; hold met in every mode and corner
    OPEN  electrical   4 pins over the 320 ps slew limit in every mode and corner, the punt wires
                       (wire48662/A 569.7 ps at SS); capacitance met

The constraint checks had not printed their verdicts when this record was written. The STA
sessions' reports give::

    mode   corner  setup ps   hold ps
    func   SS       -226.7     +22.6
    func   TT       -144.3     +14.3
    func   FF        -97.2      +7.9
    half   SS       -226.7     +22.6
    shift  SS       +709.8     +22.6

At SS in ``func``, 90 of 44,539 register endpoints miss (-3.58 ns), besides the punt outputs::

    from punt_ready                     10   -192.6 ps   8 output gate copies, skid_valid, punt_valid
    u_dist key copies, state, waiting   55   -105.4 ps
    u_rev_map SRAM addresses            11    -31.9 ps
    queue heads, pools and others       14    -22.4 ps

The routing check (about an hour alone at 13 GB on run top-29) and the clock check (2.75 hours on
run top-28) were not run on run top-31.

Own checks on the final databases of runs pipe-10 and top-31: the scan shift through all 41 top
chains and 8 pipe chains (990 s), the clamp simulation on the top's netlist (1,763 cycles, 468
clamp cells, outputs equal to the reference run) and the UPF check pass. The UPF check now traces
each clamp's enable to its strategy's isolation signal (16 strategies, 28 to 30 clamps each, no
inverter between). The area check fails on utilization, 50.2% against 48% +/- 2 (SLVT 11.7% of
102,347 cells, channels pass). Flat timing and the own IR step were not run.

Open after this run
-------------------

- Setup at SS, led by the punt stream: the punt mux is placed about 300 um from its pins, and the
  longest stage of the output path has no repeater. The next run needs the punt mux near the
  north pins, or repeaters on those nets before detailed routing, since the ECO stage only sizes.
- The distributor's key copies and waiting flags (-105 ps in signoff, -19.3 ps on run top-29).
- Utilization 50.2%, over the 48% target's 2 points, after the R6 change.
- The first window after a ``DRAIN`` or ``FILL`` write on 3 of 24 seeds of the bench's rate run.
