Runs top-27 and top-28: late readies and the lookup load on data pins, split mode copies
========================================================================================

Both runs are built from synthesis on the pipe of run pipe-10, each in a worktree of its commit
with the project's build folder, ``make -f flow/stages.mk LEVEL=acamar_nat LEVEL_DIR=...`` to the
stage named. The changes answer the setup groups that signoff's timing of run top-24 left at SS
(plan, RTL freeze and outlines):

- ``ds_rebuild``: a two-entry output stage, written in turn from flops alone and read in turn at
  the port, so that ``ds_out_ready`` reaches only five flops (was the output gate's enable, -59.7 ps);
- ``distributor``: the lookup register keeps its lookup by ``lk_free`` as a select, behind a gate
  that opens on ``next_valid || us_lk_valid`` (was the gate's enable, -22.9 ps);
- ``cfg_regs``: one kept in-service flop for each queue of pipes 2 and 3, the age reports, the
  reorder buffer and the move sequencer (the shared ``mode_pipes`` and ``mode_move`` started the
  -33.6 and -31.6 ps paths);
- the tree stage: ``ref_clk``'s port drives a leg of four BUFx12f to its tree's root (the root's
  input read 428.6 ps of slew on run top-24).

Run top-27 (commit f1112b9) also clocked the punt output register every cycle, with ``punt_ready``
as its select. Run top-28 (commit 4c3362e) is run top-27 with the punt output register on its gate
again.

Stages
------

============================== ===================== ===================== =====================
Figure at SS                   run top-24            run top-27            run top-28
============================== ===================== ===================== =====================
Synthesized cells              70,931                71,508                71,199
Placed WNS (TNS)               -16.3 ps (-0.45 ns)   -132.1 ps (-3.69 ns)  -63.4 ps (-0.34 ns)
After the tree, setup          -71.9 ps (-9.5 ns)    -93.4 ps (-16.9 ns)   -32.3 ps (-1.16 ns)
After the tree, hold SS / FF   +24.6 / +9.2 ps       +23.4 / +9.4 ps       +22.5 / +8.8 ps
Hold buffers                   8,041                 7,942                 8,031
Port registers from the mean   -26.0 to +23.5 ps     -35.4 to +17.7 ps     -27.0 to +21.2 ps
Global route overflow          0                     not reached           0
Router violations, passes      3 after 40            not reached           4 after 40
Route stage (12 threads)       71 min                                      59 min
Routed setup                   -83.0 ps (-5.9 ns)                          -43.2 ps (-1.12 ns)
Routed hold SS / FF            +17.4 / -0.5 ps                             +15.4 / -10.4 ps
After the ECO stage, setup     -36.9 ps (-0.79 ns)                         -14.5 ps (-0.20 ns)
After the ECO stage, hold      +23.2 / +7.9 ps                             +18.9 / -5.1 ps
Slew pins after the ECO stage  1 at SS and FF                              55 at SS and FF
Utilization (final)            49.7%                                       49.7%
============================== ===================== ===================== =====================

Run top-27's tree, by endpoint group from a study of its database (placement estimate)::

    u_punt_mux.punt_data (D)            128   -101.3 ps   from punt_ready, about 200 ps of wire
    u_dist.g_key[].copy, waiting         88    -67.9 ps   from the queues' reply registers
    u_pipe_count valid_entries           13    -57.5 ps
    u_dist.state                         12    -55.8 ps
    punt_data outputs                    49    -48.5 ps
    u_rev_map age heads                  92    -48.2 ps
    u_ds_rebuild.entry_word              77    -37.4 ps   (the output gate -83.7 ps on run top-24)
    g_queue[].u_queue.head_key_n        124    -30.9 ps   (-45.9 ps on run top-24)

The lookup gate, -76.7 ps on run top-24's tree, no longer misses. The punt register clocked every
cycle was worse than its gate: ``punt_ready`` reaches 128 data inputs across the spine's top rows
instead of a few gate copies, and the check moves to the registers' clock without gaining what the
wire costs. Run top-27 was stopped in its first pass of detailed routing, since the router's 25 GB
and that of run top-28 would not fit side by side.

Run top-28's tree is worst on the punt output gate's copies (-32.3 ps in the stage's report, TNS
-1.16 ns). A study of its database on the placement estimate, which reads gate enables worse,
counts 224 failing endpoints::

    u_punt_mux.u_out_gate copies (ENA)    8    -51.0 ps   from punt_ready
    u_punt_mux.punt_valid, skid_valid     2    -26.2 ps
    u_dist.g_key[].copy, waiting         24    -22.1 ps
    u_dist.u_lk_gate copy (ENA)           1    -21.6 ps   from next_valid, us_lk_valid
    g_queue[].u_queue.head_key_n         74    -21.5 ps
    u_dist.state                          7    -19.6 ps
    u_us_rebuild.u_out_gate copies        5    -18.8 ps
    u_dist.lk_key                        22    -16.5 ps

Run top-28 routed
-----------------

The stage times were 72 s (synthesis), 151 s (grid), 623 s (global placement), 154 s (placement),
2,116 s (tree), 3,549 s (route), 278 s (ECO) and 295 s (final). Global route had no overflow. The
router left four M3 spacing violations to VSS, again at the through bus's first column (x 176.1 to
176.5 um, y 228.4 to 230.6 um), where runs top-21 and top-24 left theirs. No net has an antenna
violation. The ECO stage's threshold swaps (419, 206 of them for hold) took setup from -43.2 to
-14.5 ps at SS (TNS -0.20 ns) and hold at FF from -10.4 to -5.1 ps.

Two classes are left in the flow's final report that run top-24 did not have:

- Hold at FF, -5.1 ps (TNS -9.3 ps), on ``addr_in[0]`` and ``addr_in[1]`` of the port allocator's
  bitmap SRAM (``u_port_alloc.u_bitmap.u_macro``), whose typical-only view asks for hold at every
  corner.
- 55 pins over the 320 ps slew limit (worst 387.5 ps), every one a load of one net: a BUFx6f
  (``place31462``, at 275.9, 210.1 um) that drives 71 select inputs of the reverse map's read
  choice beside its SRAMs, 20 to 40 um away. The driver is already SLVT, and the ECO stage sizes up
  a driver only when the router left no violations, since a sized cell is legalized and the whole
  design routed again, so it swapped nothing. The net's load did not change with this run's RTL; on
  run top-24 the same stage left one pin.

Signoff of run top-28
---------------------

Run top-28 had no ``make signoff`` run. Signoff's checks were run by group on its final database in
a worktree of commit 4c3362e (``--only``, each group with its own ``--out``); a first timing group and
the routing, DRC and LVS groups were killed by the kernel for memory beside the others, and only
timing was run again::

    PASS  size, structure, equiv, rtl, crossings, gatesim, placement, grid, power, macros,
          parasitics, corners
    PASS  design, bench, coverage, mutants   (on the RTL of commit 4c3362e, 27 of 30 mutants)
    N/A   antenna                            the kit has no antenna rules
    OPEN  slack        func and half SS: 23 of 39,580 endpoints by -0.14 ns, worst -13.1 ps
                       (u_pipe0/req_ready to g_queue[0].u_queue.head_key_n[113]); outputs 5 of 1,463
                       by -0.04 ns, worst punt_data[48] -18.5 ps; FF hold -5.1 ps on addr_in[0] and
                       addr_in[1] of u_port_alloc.u_bitmap.u_macro (2 endpoints, every mode)
    OPEN  electrical   55 pins over the slew limit at SS and FF, 53 at TT, worst 387.5 ps at FF,
                       all on the reverse map's read select net; no ref_clk pin
    FAIL  ir           VSS 1.952%, VDD_PIPE 1.833% against 1.8%, VDD 1.617%

The punt output gate (-8.1 ps from ``punt_ready``) and the punt outputs are the last of the ready
paths; the head keys now miss only behind the pipes' ``req_ready``. The clock check, routing, DRC,
LVS and the constraint checks (sdc, constrained, exceptions) did not report on run top-28 before
this record was written. The IR figures on the east pipes are those of run top-24, since the grid
and the pipes' loads did not change.

Own checks on runs pipe-10 and top-28: gate-scan, gate-clamp, gate-clamp-top, gate-power,
gate-reset, power-area (utilization 49.7%, SLVT 11.8%) and power-upf pass; flat timing fails with
signoff's misses and passes ``shift``::

    mode   corner  setup ps      TNS ps  hold ps  bare   stopped    one edge
    func   SS         -18.5      -150.2     10.2     0       0+0         0+0
    func   FF          98.1         0.0     -5.1     0       0+0         0+0
    shift  SS         726.5         0.0     12.6     0       0+0         0+0
    shift  FF         812.6         0.0     -5.1     0       0+0         0+0

The own IR step was not run on run top-28.

Checks of run top-24 run alone
------------------------------

The clock, routing and IR checks of release 1.0's signoff run had not reported when that run was
stopped. Run alone on its final database, routing finds the router's three M3 spacing violations
(3,116 s), and IR fails on VSS (1.952%) and VDD_PIPE (1.833%) against the top's 1.8% while VDD
passes (1.476%); both levels added stay within 2.4% at peak (integration note, IR drop). The clock
check was killed twice for memory beside the routes of runs top-27 and top-28 and has not reported.

Flat timing in shift
--------------------

With the clock gates' SE pins held at 1 in ``shift``, the kit's gate view passes only the falling
edge, so the own flat timing left 15,622 top and 7,684 pipe register clock pins with one edge on run
top-24. The flat session now holds the gates' SE pins at 0 in ``shift`` (the clock reaches the
registers through the same arc, and the enable is checked as in ``func``). On run top-24's final
databases ``shift`` at SS then reads 0 such pins, setup +700.7 ps and hold +23.2 ps.

Open after these runs
---------------------

- Setup at SS: the punt output gate and outputs behind ``punt_ready`` and the north channel, and the
  queues' head keys behind the pipes' ``req_ready``.
- Hold at FF on the bitmap SRAM's address (-5.1 ps), which the ECO stage's threshold swaps did not
  close.
- Slew on the reverse map's 71-load select net: the ECO stage sizes a driver only on a clean route.
- The router's M3 spacing violations beside the through bus's first column, on every run since
  top-21; a rip-up of the two nets on run top-24's database was stopped for memory in the router's
  first pass over the design and not judged.
- IR on the east pipes, where each pipe's current is drawn at its centre: the top's share of 1.8%
  is missed on VSS and VDD_PIPE.
