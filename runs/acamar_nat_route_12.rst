Runs top-32 and top-33: the punt stage at its pins, a 488 um core, and two short paths
=====================================================================================

Run top-31 missed setup by 225 ps after its ECO stage, on the punt stream, and stood at 50.2%
utilization. Two changes to the floorplan answer both, and run top-32 lays them out on run top-31's
RTL. Run top-33 adds the RTL that holds the rate on every seed of the bench's rate run and takes
logic out of the distributor's and the upstream reorder buffer's longest paths.

Floorplan
---------

Placed by timing, the punt mux followed its two 512-bit sources (``u_us_parse`` and the downstream
hold) to the west and stood at x 106 to 136 um, about 300 um of wire from the punt pins in the north
channel. ``punt_ready`` arrives 520 ps into the period, so that wire ate the ready paths, and the
output register drove its pins over one unrepeated stage. The floorplan now fixes the punt stage's
262 output, skid and valid flops under the north channel's mouth (``FIXED_OUTPUT_STAGES =
u_punt_mux``; 5 rows, 4.6 to 5.7 um below the spine's top), so the long wire lies between
registers, where a whole period is free. Run top-26 fixed every output stage, which stretched the
downstream rebuilder's deep data paths to the east column; the downstream, upstream and fragment
stages stay placed by timing.

Run top-31's final database held 123,100 um2 of pipe footprints, memories, cells and taps. At 48%
that gives 489 um of core height, and the core is now 524.0 x 488.2 um (die 525.1 x 489.2 um, spine
232 um). The supply bumps were placed again on the new grid (``make power-bumps``).

RTL of run top-33
-----------------

- Rate in the first window after a mode write: a move goes beside an upstream lookup to another
  pipe, a ``MOVE_OUT`` wins its pipe over a ``READ`` and frees its key entry at the grant, the move
  sequencer offers the next map write while one is written, and the upstream reorder buffer gives
  ports back oldest first from its tail. On run top-31's RTL the moves started by the mode write
  held all eight key entries on seeds 4, 14 and 17, and on seed 16 an old give-back waited behind
  younger ones while its address's pool and FIFO were full.
- Distributor: whether each entry's pipe differs from the upstream lookup's is a register
  (``entry_off``), the probe tag is compared on all four lanes at once, the second lookup's take is
  worked out per entry with the queue's vacancy last, and the entry state's next value is a case on
  the state.
- Upstream reorder buffer and port allocator: the allocator sends its registered ``give_open`` for
  each address, so the give-back take no longer goes out on ``give_addr`` and back as
  ``give_ready``; the tail has a one-hot copy.

The top bench passes (16 of 16), and ``test=rate`` holds 2,000 acceptances in every 4,000-cycle
window each way in ``FULL``, ``DRAIN`` and ``FILL`` on seeds 1 to 24. Synthesis gives 76,758 cells
(75,300 on run top-31).

Stages
------

============================== ===================== ===================== =====================
Figure at SS                   run top-31            run top-32            run top-33
============================== ===================== ===================== =====================
Synthesized cells              75,300                75,300                76,758
Placed WNS (TNS)               -104.5 ps (-4.33 ns)  -57.8 ps (-1.10 ns)   -7.3 ps (-0.01 ns)
After the tree, setup          -201.9 ps (-17.2 ns)  -51.3 ps (-3.93 ns)   -32.2 ps (-2.06 ns)
After the tree, hold SS / FF   +20.6 / +8.5 ps       +24.2 / +6.0 ps       +16.7 / +3.3 ps
Hold buffers                   9,449                 8,689                 8,494
Port registers from the mean   -27.0 to +25.2 ps     -34.6 to +24.3 ps     -31.2 to +24.1 ps
Global route overflow          0                     0                     0
Slew repair on global routes   18 buffers            9 buffers             18 buffers
Router violations, passes      0 after 20            1 after 35            41 after 6, killed
Routed setup                   -272.4 ps (-11.8 ns)  -84.1 ps (-6.32 ns)   ..
Routed hold SS / FF            +17.0 / -1.4 ps       +12.6 / -8.6 ps       ..
After the ECO stage, setup     -225.0 ps (-4.12 ns)  -63.8 ps (-2.50 ns)   ..
After the ECO stage, hold      +22.6 / +7.9 ps       +21.7 / -0.5 ps       ..
Utilization (final)            50.2%                 48.2%                 ..
============================== ===================== ===================== =====================

On run top-32 the punt paths left the list of misses: placed, ``punt_ready`` to ``skid_valid`` had
+138.5 ps, the punt data outputs +57.6 ps and ``punt_valid`` +157.4 ps. What was left is the
distributor's path from an entry's ``stored_old`` through the second lookup's choice and take to the
key copies, state and waiting flags (-57.8 ps placed, -63.8 ps after the ECO stage), and, until the
ECO stage, the reorder buffer's give-back take (-38.3 ps placed)::

    -63.83  u_dist.g_entry[5].stored_old[0] -> u_dist.state[10]          (after the ECO stage)
    -61.59  u_dist.g_entry[5].stored_old[0] -> u_dist.g_key[1].copy[10]
    -55.73  u_dist.g_entry[5].stored_old[0] -> u_dist.g_key[0].waiting[5]
     -0.52  u_ds_rob.g_in[0].value[2] -> u_ds_rob.d1_data[2]              (hold at FF)

On the synthesized netlist without wires, run top-33's RTL gives those paths 137 ps and 255 ps more
slack than run top-31's. Placed, run top-33 misses only one path, by 7.3 ps (``u_pipe_power``'s
first clamp copy to ``scan_out[23]``), and the distributor's copies have +1.3 ps and more. After its
tree the worst paths are the downstream hold's head select to the punt stage's data flops (-32.2 ps,
the 512-bit punt word's wire to the fixed stage) and ``u_us_parse``'s word to the new ``entry_off``
registers (-26.7 ps)::

    -32.23  u_ds_rebuild.u_hold.head_select[6] -> u_punt_mux.punt_data[92]
    -26.68  u_us_parse.word[72] -> u_dist.entry_off[4]
    -26.20  u_ds_rebuild.u_hold.head_select[6] -> u_ds_rebuild.entry_word[490]

The stage times of run top-32 were 22 s (floorplan), 245 s (grid), about 14 minutes (global
placement), 296 s (placement), 2,998 s (tree), 4,659 s (route, peak 39.0 GB), 867 s (ECO) and
484 s (final), with run top-33's stages and the benches beside them. The router's last violation on
run top-32 is an M3 spacing between VSS and a signal net at (187.0, 277.6) um.

Checks of run top-32
--------------------

Signoff's checks were run by group on run top-32's final database, in its worktree (``--only``,
each group with its own ``--out``), with the pipe's whole signoff run of run pipe-10 (SIGNOFF PASS,
48.57 mW a pipe) in the build folder::

    PASS  size, structure, equiv, rtl, crossings, levels
    PASS  gatesim      24 of 24 runs on the synthesized and final netlists (419 s)
    PASS  placement, grid, power, macros
    PASS  ir           VDD 1.67%, VDD_PIPE 1.38%, VSS 1.55% (the top's share is 1.8%)
    PASS  lvs          metal and vias traced to the cells' pins (the kit has no LVS deck)
    N/A   antenna      the kit has no antenna rules
    FAIL  drc          on 520 of the die's 2,597 windows: 56 V7.AUX.1 markers ('V7 must be inside
                       M7 and M8') at y 358.63 um from x 88.7 to 251.2 um, along the halo of the
                       north-west pipe (its edge at y 360.72 um, the halo 2 um), and 1 V1.S.2 at
                       (166.70, 310.67) um

The timing group reports slack open, electrical, parasitics and corners passing (its constraint
checks sdc, constrained and exceptions had not printed their verdicts when this record was
written)::

    OPEN  slack        setup func SS -63.8 ps on 120 of 44,573 endpoints (-2.49 ns), half SS on 34
                       (-0.87 ns); hold -0.5 ps at FF in func, half and shift on one endpoint
    PASS  electrical   no pin over the slew, capacitance or fanout limits
    PASS  parasitics, corners

    mode   corner  setup ps   hold ps
    func   SS       -63.8      +19.4
    func   TT      +111.9      +12.1
    func   FF      +161.4       -0.5
    shift  SS      +707.3      +19.4

Setup misses only at SS, on the distributor's path from ``stored_old`` to the state, key copies and
waiting flags, as in the flow's ECO report. Hold misses by 0.5 ps at FF in every mode on
``u_ds_rob.g_in[0].value[2]`` to ``u_ds_rob.d1_data[2]``. No pin is over the slew limit at SS or FF.

The power check now counts each pipe with the 48.57 mW of its own run. On run top-31 the same check
noted that the pipe's power was only what its Liberty view states, since that build folder held no
signoff run of the pipe, so its IR check drew no current in the pipes. With the pipes' power, run top-32's IR check
passes: VDD 1.67% (11.7 mV at an SRAM clock buffer), VDD_PIPE 1.38% (9.63 mV at ``u_pipe2``) and VSS
1.55% (10.8 mV at ``u_pipe3``), against the top's 1.8% share, at 260.7 mW in all.

The V7 markers are new with the 488 um core. They lie on one row where the north pipes' halo begins,
which suggests that an M8 strap now crosses the ends of the core's M7 straps there, but the grid was
not examined. The grid script must keep its M8 straps clear of the pipes' halo edges, or end its M7
straps under whole vias, before the next layout.

The own checks pass on run top-32's final database: the area check (utilization 48.2%, SLVT 11.5%
of 102,405 cells, channels and reverse-map pins), the UPF check (16 strategies, every clamp traced
to its isolation signal) and the clamp simulation on the top's netlist (1,763 cycles, 468 clamp
cells, outputs equal to the reference run). The scan shift, flat timing and the own IR step were not
run on it, and signoff's routing and clock checks were not run.

Open after these runs
---------------------

- Run top-33 has no routed database. Its detailed route reached 41 violations after six passes
  (31,934, 4,786, 2,843, 79, 41, 41), and in the seventh the router grew from 25 GB to 46.7 GB
  within three minutes and was killed by the kernel for memory, beside the paused CI clone of this
  landing. Run top-32's route peaked at 39.0 GB. Its route must run again alone, with the second
  16 GB swap file or fewer router threads, and no signoff check has run on it.
- The grid's V7 markers along the north pipes' halo on the 488 um core (56 on the windows drawn),
  to be mended in the grid script before the next layout.
- Hold at FF by 0.5 ps on one endpoint of run top-32 (``u_ds_rob.d1_data[2]``), which the ECO
  stage's swaps left.
- The router's last violation on run top-32, an M3 spacing between VSS and a signal net at (187.0,
  277.6) um, whose cause was not traced.
