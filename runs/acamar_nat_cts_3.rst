Top clock tree 3: gate enables from registers, and runs top-17 to top-19
========================================================================

Run top-17 (commit b54ecf6) was the first to build the hand-made tree on the present outline and
RTL. Its tree stage ended after that commit, so its figures are recorded here. Run top-18 carries
the RTL changes below and the tree's slew bound, and run top-19 the next changes to the issue
point, the move sequencer and the reverse map, with the removal of repair's buffer chains.

Run top-17
----------

``make top-cts`` at commit b54ecf6, pipe of run pipe-10. The tree met its targets: register mean
500.5 ps at SS and 306.5 ps at FF, every register within -34.7 to +33.6 ps of the mean at SS, port
registers within -25.9 to +21.5 ps at SS and -14.1 to +12.0 ps at FF (finding R8's 47.2 ps met),
SRAM clock pins +20.9 to +25.6 ps, hold met at both corners (+11.3 and +6.0 ps) with 6,396 hold
buffers. Setup at SS was -235.6 ps with a TNS of -212.9 ns, on the queues' key gates::

    g_queue[1].u_queue.u_head_key_gate.u_cell/ENA (ICGx5_ASAP7_75t_R) 1274.05 1509.70 -235.65 (VIOLATED)
    g_queue[2].u_queue.u_spare_key_gate.u_cell/ENA (ICGx5_ASAP7_75t_R) 1274.67 1509.18 -234.51 (VIOLATED)

The path starts at ``u_ds_rob.d2_pointer``, forms the READ offer, runs through the issue point's
priority chain over eight entries into ``offer`` and ``taken`` of a queue, and ends on its key
gate, about 880 ps of data. A gate is clocked by its own delay ahead of its registers (410.9 ps
against a launch at 532.0 ps here) and needs 74 ps of setup, so an enable has about 140 ps less
than a data pin. The same late offer reached 184 key bits of each queue through the key select
(-133.2 ps on ``head_key_n``), and the key store's entry gates through ``lk_taken`` (-199.3 ps).

Changes
-------

Listed in the plan's RTL freeze with their reasons: the queues' registers load whenever they are
free, so that the offer reaches data pins only; a queue's key select takes the first entry that
waits on its own pipe, with no term of the READ; the second-lookup choice is made for each pipe the
READ can take and for none, and the READ picks one; the key store entries load while they are free.
The tree (plan, Top clock tree) takes groups of at most 24 registers a gate and 8 loads a leaf
driver, and no size that leaves the clock slew at its loads above 75 ps at SS, since a group of 32
on ICGx4 can read 67 ps at TT against 60 (design review, R26). The top bench passes every run with
them, and the modes rates are unchanged (526.0 and 518.5 Mpps).

Run top-18
----------

``make top-cts`` on these changes (63,561 cells synthesized). Placed -101.4 ps at SS, TNS -45.9 ns,
on the move sequencer's request register (the grant from the issue point into its slot search) and
``u_ds_rebuild.out_word``. The tree's report::

    clock gates copied       122 gates, 947 copies (at most 24 registers within 40 um a gate)
    H-tree                   112 buffers to 53 taps of at most 2500 um2, 217 leaf drivers (at most 8 loads within 40 um)
    clock arrival at ss, register mean 499.4 ps, pipe insertion 192.9 ps (182.6 to 218.8)
      on top port paths                   2699     -36.6   +23.9 ps
    clock arrival at ff, register mean 304.8 ps, pipe insertion 114.8 ps (107.2 to 131.1)
      on top port paths                   2699     -21.6   +15.4 ps
    ss          -147.0 ps  -95151.4 ps      -0.6 ps      -0.6 ps
    ff           106.8 ps       0.0 ps       2.0 ps       0.0 ps
    hold buffers            6166

The worst endpoints of each group at SS after the tree, from a report of every failing endpoint
on the two tree databases (``report_checks -format end``, estimated parasitics):

=============================================== ================ ================
Endpoint group                                  top-17           top-18
=============================================== ================ ================
``g_queue[*]`` spare key gate                   -245.4 ps (66)   -18.0 ps (1)
``g_queue[*]`` head key gate                    -244.5 ps (72)   -37.1 ps (11)
``u_dist.g_entry[*]`` entry gate                -199.3 ps (147)  -87.3 ps (20)
``g_queue[*]`` spare word gate                  -198.7 ps (16)   met
``g_queue[*]`` head word register               -178.6 ps (29)   -93.7 ps (123)
``g_queue[*]`` head key register                -133.2 ps (736)  -83.0 ps (712)
``g_queue[*]`` spare key register               -131.6 ps (736)  -67.6 ps (491)
``u_dist.u_lk_gate``                            met              -148.2 ps (25)
``u_us_rebuild.u_hold.g_entry[*]``              -90.5 ps (348)   -142.2 ps (218)
``u_rev_map.g_macro[*]`` SRAM address           not listed       -138.0 ps (18)
``u_move_seq.request``                          not listed       -130.4 ps (14)
``u_us_parse.public_ip``                        -108.2 ps (32)   -117.3 ps (32)
``u_ds_rebuild.out_word``                       -116.7 ps (130)  -109.5 ps (83)
``u_cfg_regs.g_pub[*]`` gates                   -136.3 ps (29)   -98.1 ps (26)
Failing endpoints in all                        3,690            2,723
=============================================== ================ ================

The queue gates are closed. The worst path is now the reverse map's SRAM address, from
``u_move_seq.head`` through the slot search for the map write. The path to ``u_dist.u_lk_gate``
shows a chain of ten single-fanout ``rebuffer`` cells (BUFx3, about 14.5 ps each) right after the
state register ``u_dist.state[9]``, left by setup repair in the tree stage. The tree database holds
41 such links. Removing them in a copy of the database (``remove_buffers`` on every rebuffer whose
one load is another rebuffer) took the gate's path from -148.2 to -87.3 ps and the estimated TNS
from -104.2 to -85.5 ns, so the tree stage now removes them after setup repair.

The port registers stay within 47.2 ps at both corners. Hold at SS misses by 0.6 ps on one
endpoint, ``u_us_parse.word[255]``.

Run top-19
----------

``make top-cts`` on the next changes of the plan's RTL freeze list (the move request made ready for
both outcomes of the grant, map writes from registers, the reverse map's second report register on
every push, and a registered bit per entry and queue for the key select; 64,479 cells), with the
rebuffer chains removed in the tree stage (28 this time). Placed -74.3 ps at SS with a TNS of
-5.8 ns (against -101.4 ps and -45.9 ns), on ``punt_data[8]``. That output's 300 um wire has no
buffer at placement. Split at 150 um as the tree stage does first, in a copy of the placed
database, the placement reads -34.2 ps (TNS -3.6 ns), on ``ds_out_data[395]`` and the punt outputs,
within the 47 ps (5% of the period) set for starting the detailed route. Global route of the
placement (``make top-maps``) has no overflow, the fullest tile uses 0.80 of its M4 tracks, and the
fullest 10 um tile holds 44% cells (0.50 is the map's mark).

After the tree::

    rebuffer cells in series removed 28
    clock arrival at ss, register mean 499.5 ps, pipe insertion 192.9 ps (182.6 to 218.8)
      on top port paths                   2701     -30.3   +27.1 ps
    clock arrival at ff, register mean 304.9 ps, pipe insertion 114.8 ps (107.2 to 131.1)
      on top port paths                   2701     -19.2   +15.3 ps
    ss           -82.5 ps  -16928.7 ps      11.2 ps       0.0 ps
    ff            96.3 ps       0.0 ps       6.4 ps       0.0 ps
    hold buffers            7008

=============================================== ================ ================
Endpoint group after the tree                   top-18           top-19
=============================================== ================ ================
``u_dist.u_lk_gate``                            -148.2 ps        -62.5 ps
``u_us_rebuild.u_hold.g_entry[*]``              -142.2 ps        -58.5 ps
``u_rev_map.g_macro[*]`` SRAM address           -138.0 ps        met
``u_move_seq.request``                          -130.4 ps        -41.5 ps
``u_rev_map.g_age[*]`` head gate                -127.7 ps        -69.0 ps
``u_ds_rebuild.out_word``                       -109.5 ps        -58.2 ps
``u_cfg_regs.g_pub[*]`` gates                   -98.1 ps         -90.8 ps
``g_queue[*]`` head key register                -83.0 ps         -35.2 ps
``u_punt_mux.u_out_gate``                       -29.1 ps         -97.4 ps
Failing endpoints in all                        2,723            988
=============================================== ================ ================

The tree database of run top-19 is the first on the present outline and RTL to go on to the
detailed route (run with no pass limit, 12 threads).

Run top-20
----------

The next RTL of the plan's freeze list (carry-save sums and registered readies upstream, the port
allocator's op choice a cycle ahead, the configuration gates, moves that wait only for lookups of
their own port; 64,812 cells), placed through ``flow/stages.mk`` into a folder of its own beside run
top-19's route. Placed -83.5 ps at SS (TNS -5.1 ns) on ``scan_out[19]``, whose wire has no buffer
yet. With long wires split in a copy of the placed database, as for run top-19, it reads -64.4 ps
with a TNS of -8.2 ns, against -34.2 ps and -3.6 ns for run top-19::

    u_ds_rebuild.out_word[124]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  885.96  950.40  -64.44 (VIOLATED)
    u_ds_rob.g_data[4].value[40]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  865.67  908.80  -43.14 (VIOLATED)

The groups that the changes aimed at (the upstream hold's sums, the port allocator, the
configuration gates) are off the list, but the downstream rebuilder's output word is 36 ps worse
than on run top-19 and the downstream reorder buffer's entries, which the move wait now compares
against, are a new group at -43 ps. The tree stage was first stopped by the memory guard while run
top-19's detailed route held 30 GB, and was run again after the route, with the scan chains
re-stitched along the tree (commit 16eff4a's tree script)::

    scan chains on clk     32:2150 33:2151 34:2151 35:2151 36:2150 37:2151 38:2151 39:2151
      1182 links between leaf cells, 77079 um between flops
      167 buffers of the old links removed
    rebuffer cells in series removed 24
      on top port paths                   2671     -31.6   +21.5 ps
      on top port paths                   2671     -19.7   +13.6 ps
    ss           -79.8 ps  -10805.0 ps      11.1 ps       0.0 ps
    ff           128.4 ps       0.0 ps       8.3 ps       0.0 ps
    hold buffers            2689

=================================== ================ ================
After the tree                      top-19           top-20
=================================== ================ ================
Setup at SS (TNS)                   -82.5 ps (-16.9) -79.8 ps (-10.8)
Hold at SS, FF                      +11.2, +6.4 ps   +11.1, +8.3 ps
Hold buffers                        7,008            2,689
Port registers at SS                -30.3 to +27.1   -31.6 to +21.5
Cells (no taps, fill or macros)     89,188           85,329
=================================== ================ ================

The chains now follow the tree, so only 1,182 of about 17,000 links join flops on different leaf
cells, and hold repair needs 62% fewer buffers. The worst setup endpoints are the downstream
rebuilder's result flags (``u_ds_rebuild.result_full``, -79.8 ps), which the not yet placed
downstream changes of commit 4670c54 address.
