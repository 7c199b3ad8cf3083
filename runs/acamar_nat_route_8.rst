Run top-24: the release run, and output stages beside their pins (runs top-25 and top-26)
=========================================================================================

Run top-24 is commit 7dfdd35, built from synthesis with ``make top-final`` in a fresh clone of that
commit whose ``build/`` is the project's build folder, on the pipe of run pipe-10 (its stages were
up to date by their stamps). It is the first run of the RTL that meets finding R6 on the bench
(the second lookup beside the upstream lookup, the second lookup register, pools of eight), of the
age-report and queue-head gates on register supersets, of the scanned reset synchronizers and of
the scan inputs' hold margin. Its whole signoff runs are those of ``make signoff``'s three steps,
run in that clone: ``make signoff-pipe`` beside the top's flow, then ``make signoff-top`` and ``make
own-final`` (see Signoff below).

Stages
------

============================== ===================== =====================
Figure at SS                   run top-21            run top-24
============================== ===================== =====================
Synthesized cells              65,153                70,931
Placed WNS (TNS)               -87.7 ps (-10.9 ns)   -16.3 ps (-0.45 ns)
After the tree, setup          -145.2 ps (-33.4 ns)  -71.9 ps (-9.5 ns)
After the tree, hold SS / FF   +12.3 / +8.2 ps       +24.6 / +9.2 ps
Hold buffers                   5,331                 8,041
Port registers from the mean   -24.5 to +23.0 ps     -26.0 to +23.5 ps (FF -16.6 to +13.1)
Global route overflow          0                     0
Router violations, passes      2 after 40            3 after 40
Route stage (12 threads)       69 min                71 min
Routed setup                   -130.5 ps (-20.2 ns)  -83.0 ps (-5.9 ns)
Routed hold SS / FF            -23.1 / -22.9 ps      +17.4 / -0.5 ps
After the ECO stage, setup     -130.4 ps (-13.5 ns)  -36.9 ps (-0.79 ns)
After the ECO stage, hold      -20.8 / -19.6 ps      +23.2 / +7.9 ps
Slew pins after the ECO stage  0 at SS and FF        1 at SS and FF
Utilization (final)            49.3%                 49.7%
============================== ===================== =====================

The stage times were 77 s (synthesis), 193 s (grid), 826 s (global placement), 392 s (placement),
2,647 s (tree), 4,263 s (route), 383 s (ECO) and 355 s (final). The router's counts over its 40
passes were 28,166, 4,138, 2,437, 110, 41, 26 ... 3. The three left are M3 spacing between VSS and
two nets of the through bus's first column (x 176.3 um, y 254.9 to 255.9 um), where run top-21 left
one of its two. No net has an antenna violation.

The mode copies and the gate supersets took the placed design from -87.7 ps to -16.3 ps and the
tree from -145.2 ps to -71.9 ps. The 5,778 more synthesized cells are the R6 change (about 3,700)
and the hold muxes behind the superset gates. The hold margins of the tree stage left hold met on
the routes at SS (+17.4 ps) and within 0.5 ps at FF, which the ECO stage's threshold swaps closed
(36 swaps for hold, 1,033 in all); on run top-21 the routes missed hold by 23 ps.

Setup after the ECO stage
-------------------------

Three groups are left, with -0.79 ns of negative slack in all::

    ds_out_ready (in) to u_ds_rebuild.u_out_gate.u_cell_copy2/ENA          -36.86
    u_cfg_regs.mode_pipes[0] to g_queue[1].u_queue.head_key_n[37]/D        -33.55
    u_cfg_regs.mode_move[1] to u_dist.g_key[1].waiting[2]/D                -31.56

On the tree database the first path took 420 ps of buffers from the east edge to the downstream
output gate's copies (the rebuilder's output register is placed by timing, west of its pins), and
the other two begin with 100 to 150 ps of wire from the mode copies in ``cfg_regs`` to the queues
and to the distributor's key copies, ahead of 600 to 700 ps of logic. The tree's worst endpoint
groups, read from a study of its database on the placement estimate: the downstream output gate
(-83.7 ps, 10 copies), the distributor's lookup gate (-76.7 ps, 15 copies, from its entry states
through the second lookup's bus choice), the key copies' waiting and copy registers (-58.4 ps, 90
endpoints), the downstream output and skid registers and their outputs (-49.1 ps, 135 endpoints),
the queues' head keys (-45.9 ps, 417 endpoints) and the punt outputs (-39.2 ps, 53).

Run top-25: the punt output stage in the north channel, to the tree
-------------------------------------------------------------------

Run top-25 is run top-24 with the 262 flops of the punt output register and its skid fixed by the
floorplan in the north channel's top rows, under the punt pins (57 rows, down to 15.4 um from the
edge). Placed, the punt outputs met their budgets and ``punt_ready`` no longer reached the output
gate late, but the tree hung these flops on a leaf 115 um from the nearest tap (the channel lies
outside the spine, whose sinks the H-tree counts at its edge), so they were clocked 100 ps after
the registers' mean: the port registers spread to +57.1 ps at SS and +58.1 ps at FF, over the
47 ps of finding R8. Its tree's worst setup was the distributor's lookup gate at -160.3 ps (TNS
-5.8 ns). Not adopted.

Run top-26: every output stage beside its pins, to the tree
-----------------------------------------------------------

Run top-26 fixes the output register, skid and valid flops of the punt stream in the spine's top
rows under the channel mouth (262 flops in 5 rows), and those of the downstream and upstream
rebuilders and the fragment plan in a column at the east edge, each flop in the row nearest its pin
(836, 392 and 130 flops, within 11.7 um of the edge). A skid flop takes the place of the output
flop that it feeds. It was built with ``FIXED_OUTPUT_STAGES=1`` on the floorplan stage; the
section of the floorplan script that does this is committed and off by default. Run top-25 used an
earlier form of it, with the punt stage alone and in the channel, which is not kept.

============================== ===================== =====================
Figure at SS                   run top-24            run top-26
============================== ===================== =====================
Placed WNS (TNS)               -16.3 ps (-0.45 ns)   -74.5 ps (-29.6 ns)
After the tree, setup          -71.9 ps (-9.5 ns)    -101.4 ps (-65.7 ns)
After the tree, hold SS / FF   +24.6 / +9.2 ps       +22.6 / +8.7 ps
Hold buffers                   8,041                 7,657
Port registers from the mean   -26.0 to +23.5 ps     -33.9 to +21.4 ps
============================== ===================== =====================

The fixed stages took the long wire from the ready inputs to the data inputs of the output
registers, whose logic is deep: after the tree ``u_ds_rebuild.out_word[123]`` misses by 90.8 ps
from the rebuilder's hold (``u_hold.early_head[40]``), and the pull of 1,620 fixed flops at the
east edge stretched the distributor's paths as well (-94.3 ps on the key copies, -101.4 ps on the
lookup gate). Not adopted: the ready paths need a fix that keeps the output registers beside their
data, such as a shorter ready wire to a gate placed by timing, not a move of the whole stage.

Signoff
-------

``make signoff-pipe`` (recorded) ends SIGNOFF PASS on run pipe-10: 27 checks pass, setup +10.7 ps
at SS, hold +5.7 ps at FF, die 24,947 um2.

``make signoff-top`` (recorded), on run top-24's final database, as far as it had reported when
this record was written::

    PASS  size, design, structure, equiv, bench, coverage, rtl, gatesim, placement, mutants,
          crossings, power, grid, parasitics, corners
    FAIL  drc, lvs, macros   only "nothing fails under the pending row": the rows of run top-11
                             were still listed, and are now removed
    OPEN  slack              setup func/half SS -59.7 ps, 71 of 39,294 endpoints, -0.86 ns in all;
                             output setup -3.9 ps on punt_data[72] and punt_data[60]
    OPEN  electrical         1 pin over the slew limit in every mode and corner:
                             clkbuf_0_ref_clk/A, 428.6 ps at SS, 397.1 ps at TT, 382.0 ps at FF

DRC ran on 499 of the die's 2,491 windows, as the deck draws them. LVS traced the GDS's metal and
vias to the cells' pins (the kit has no LVS deck), with the pipe and the SRAMs as their LEF pins.
The failing setup endpoints by group, from the timing report of func at SS::

    u_ds_rebuild.u_out_gate copies (ENA)      4   -59.7 ps   from ds_out_ready
    g_queue[].u_queue.head_key_n             13   -33.6 ps   from u_cfg_regs.mode_pipes
    u_dist.g_key[].waiting                   14   -31.6 ps   from u_cfg_regs.mode_move
    u_dist.g_key[].copy                      22   -27.9 ps
    u_dist.u_lk_gate copies (ENA)             5   -22.9 ps   from the entry states
    u_punt_mux.u_out_gate copies (ENA)        7   -13.8 ps   from punt_ready
    u_us_parse.fail, u_dist.state,            8   -12.6 ps
    u_ds_rebuild.out_word
    punt_data outputs                         2    -3.9 ps

Hold meets in every mode: +23.2 ps at SS, +15.3 ps at TT, +7.9 ps at FF. Sign-off's gate enables
read about 23 ps worse than the flow's own final report (-59.7 against -36.9 ps on the downstream
output gate). The slew miss is the unbuffered wire from the ``ref_clk`` pin on the north edge
(262.3, 469.1 um) to the root buffer of its tree (BUFx12 at 184.6, 207.4 um), which the tree builder
placed toward the age tick's registers (x 114 to 131 um, y 203 to 211 um), about 340 um of wire;
the ECO stage leaves clock nets alone.

``make own-final`` on the same databases: the scan shift through all 41 top chains and the 8 pipe
chains, the clamp simulation on the RTL and on the top's netlist (its damaged copy fails), the power
sequence, the resets, the area, channel and SLVT check (utilization 49.7%, SLVT 12.3%) and the UPF
pass. Flat timing fails: at SS in func and half it reads -59.7 ps on inputs, -3.9 ps on outputs and
-33.6 ps between top registers, meets setup between top and pipes (+25.2 ps) and in the pipes
(+10.7 ps), and meets hold (+23.2 ps at SS, +7.9 ps at FF); in shift 15,622 top and 7,684 pipe
register pins see one clock edge only with the kit's clock-gate views, so those paths are not timed.
The own IR step was stopped after it reached 13 GB beside the signoff run, which was then at
21 GB, and has not been run on run top-24.

``make handoff`` built every view from these databases (GDS with the pipes merged, LEF, Liberty at
SS, TT and FF, netlists, SPEF, SDC of each mode, UPF). Its correlation of the views with the
database's own timing is in the integration note (Views).

Open after this run
-------------------

- Setup at SS: the downstream and punt output gates behind their ready inputs, the distributor's
  lookup gate behind the second lookup's bus choice, and the mode copies' wires to the queues and
  key copies. Runs top-25 and top-26 show that moving the whole output stage to its pins does not
  serve; the next attempts are in the RTL (a copy of the mode for each queue and key copy, and the
  lookup gate's enable from registers) and a ready wire that reaches a gate beside its registers.
- The root buffer of ``ref_clk`` must stand at its pin, or the pin's wire be buffered.
- The three M3 spacing violations at the through bus's first column.
